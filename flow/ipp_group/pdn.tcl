source flow/common.tcl
read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps serve the spine and the channels. The M8 and M9 mesh
# spans the die and is the group's supply pin layer.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias take the cut pitches that the kit's deck passes above M6.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each crossing of an M8 strap with a partition's M5 supply pin gets a stack.
define_pdn_grid -name partitions -macro -cells ipp_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}

# SRAM GRID
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
write_db $build/pdn.odb
