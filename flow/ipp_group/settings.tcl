# FLOORPLAN
# Partitions west to east: u_port0 and u_port1 in R0, the spine, u_port2 and
# u_port3 mirrored. The channel and the spine width keep every partition on the
# 0.432 um grid, and the mirrored ones a half grid off, so that their M5 pins
# land on the group's tracks.
set channel 9.936
set spine_width 103.896
set partition_y 0.54
set die_height 341.55
set core_rows {0.27 341.28}
set macro_halo 2.0
set partition_halo 1.08
set pin_layers {M5}

# PLACEMENT
set clock_layers M5-M7
set routing_layers M2-M7
# M6 and M7 carry only the crossings over the partitions and keep their full
# capacity. The global router already counts only 45% of the M6 tracks over a
# partition, because of the abstract's M5 obstruction (run G18), and a
# further 25% gave 8,662 edges of overflow on M6 (run G11).
set layer_adjustments {M2-M5 0.25 M6-M7 0.0}
set place_density 0.60
set utilization_range {40 80}

# SCAN
set scan_chains 8
set scan_flop DFFHQNx1_ASAP7_75t_L
set scan_cell SDFHx1_ASAP7_75t_L

# VIEWS
# SLVT serves only where repair_timing swaps a cell on the spine's cross-port paths.
set vt_flavors {LVT SLVT}
set macros {fakeram7_64x256}
set blocks {ipp_port}

# CLOCK TREE
# Every SRAM input needs about 50 ps of hold at each corner, so hold is
# repaired at SS and FF together.
# The tree is built of SLVT buffers. The group's registers take the
# partitions' mean latency of about 500 ps at SS through a chain of some 20
# lightly loaded buffers. An LVT BUFx4, BUFx8 or BUFx12 so loaded is 1.65 to
# 1.70 times faster at FF than at SS, against 1.53 for the partition's mean
# register latency (views of run P73): on the LVT tree of run G30 the copies'
# mean registers stood 22 to 118 ps ahead of the group's at SS and from 19
# ahead to 21 ps behind them at FF. The SLVT ones are 1.54 to 1.60 times
# faster (the kit's tables at 10 ps of slew and the second load index).
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set hold_margin 5

# Each partition's clock pin then gets repeaters from its driver, and is
# evened out against the group's registers at SS with chains of a smaller
# buffer beside the pin (flow/partition_clock.tcl).
set partition_clock_repeater BUFx8_ASAP7_75t_SL
set partition_clock_wire_length 50
set partition_clock_buffer BUFx4_ASAP7_75t_SL
# About 27 ps at SS, lightly loaded, so the window is wider than half a
# cell. The copies are set 10 ps late at SS, where the link inputs' setup
# binds (flow/partition_clock.tcl).
set partition_clock_buffer_delay 27
set partition_clock_target 10
set partition_clock_window 15

# HOLD REPAIR
# Paths between gated branches of the tree need up to 200 ps of hold, so the
# kit's delay cells, which the platform bars, serve the repair, and it may add
# up to 40% of the cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# GLOBAL ROUTE
# Extra congestion iterations of the global router (flow/route.tcl).
set congestion_iterations 3
# Layers that the router halves over a macro, each with the macro and its own
# adjustment (flow/route_capacity.tcl). M5 over the banks is halved too, but
# it stays as counted, because some M5 edges in the spine have no capacity
# and the router's reduction of them wraps around (run G20).
set halved_layers {M6 ipp_port 0.0}
# Setup margin of the timing repair at global route: on run P27 the detailed
# route read 3.6 ps worse than the global routes' estimate.
set route_setup_margin 10

# FILL
# The repair's SLVT cells need fillers of their own flavour beside them.
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
