# FLOORPLAN
# The first synthesis gave 12,400 um2 of cells against the 4,000 planned, so the
# strip is 18 um wider than the first cut, still on the 0.432 um grid.
set die_area {0 0 144.288 281.0}
set core_area {0.432 0.54 143.856 280.44}
set macro_halo 2.0
set pin_layers {M4 M5}

# PLACEMENT
set routing_layers M2-M5
set place_density 0.78
set utilization_range {40 75}

# SCAN
set scan_chains 8
set scan_flop DFFHQNx1_ASAP7_75t_L
set scan_cell SDFHx1_ASAP7_75t_L

# VIEWS
set vt_flavors {LVT}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram_32x46}
set blocks {}
