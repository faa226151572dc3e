# FLOORPLAN
# The strip is sized for the starting utilization of 52% with the placed cell
# area of run P4, and kept on the 0.432 um grid.
set die_area {0 0 161.568 340.2}
set core_area {0.432 0.54 161.136 339.66}
set macro_halo 2.0
set pin_layers {M4 M5}

# PLACEMENT
set clock_layers M4-M5
set routing_layers M2-M5
set place_density 0.55
set utilization_range {40 65}
# The first beat's header flops, the command capture's enable and the copy of
# SL2VL stand at the header's pins. The placer pulled them to the queue and
# the registers, 160 to 290 um north, and the wire from link_data[501] then
# took 230 ps of its 380 ps (run P22, second placement). Left free, the
# capture's enable stood 150 ps of wire from link_data[508] (run P36a).
# Synthesis names a header flop after the output that it drives where one
# is equal to it (u_parse.pkt_credit, u_parse.pkt_drop_reason).
set pin_registers {
  {u_parse.head_* u_parse.pkt_* u_parse.capture_first* u_parse.sl2vl_copy*} link_data 384 511 4
}
# The placer, which sees wire length only, put the second header beat's
# capture in lane 0's channel, from where its 128 wires ran east across three
# columns to the command entries. It goes to the north band above lane 3.
# The link_ready flop and the receive control flops stand at the link's
# control pins, so that link_valid's accept gate stays there. Left free,
# link_ready, whose hold input comes from the write queues, stood 168 um
# north with the accept gate behind it, 232 ps late at the data gate's
# copies after the tree (run P36), and with no class flop enable at the
# pins the accept gate followed the receive control flops north (run P39a).
set place_registers {
  {u_parse.header_second*} 95 266.5 115 272
  {u_rx.link_ready* u_rx.rx_valid* u_rx.rx_sop* u_rx.rx_eop* u_rx.beat_count*} 98 0.6 110 2.8
}
# Write-queue entries beside their buffer macros, 2 um apart, entry 0 (which
# drives the write data) nearest.
set pin_column_registers {}
foreach half {0 1} {
  foreach lane {0 1 2 3} {
    lappend pin_column_registers "u_queue.g_half\\\[$half\\\].g_macro\\\[$lane\\\].u_ram.u_macro" wd_in 128 \
      [lmap entry {0 1 2 3} {string cat "u_queue.g_half\[$half\].u_write_queue.g_entry\[$entry\].data\[%d\]"}] \
      [expr {392 - 128 * $lane}] 2.0
  }
}

# SCAN
set scan_chains 8
set scan_flop DFFHQNx1_ASAP7_75t_L
set scan_cell SDFHx1_ASAP7_75t_L

# VIEWS
set vt_flavors {LVT}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram_32x46}
set blocks {}

# CLOCK TREE
# Every SRAM input needs about 50 ps of hold at each corner, so hold is
# repaired at SS and FF together.
set sram_clock_buffer BUFx8_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_cluster_size 16
set clock_cluster_diameter 24
set clock_wire_length 50
# The tree builder gives every tree's root nets double spacing by default
# (463 clock nets in run P20), and each of the key store's 32 gated trees
# spans the whole key store. In P20's marker report after the fourth
# iteration of detailed routing, 2,513 of 3,421 markers lay in the key
# store's band and 633 of those named a clock net of the key store's gates.
# The clock nets are routed at the normal spacing.
set clock_ndr none
set hold_margin 5
# An input that misses hold after the repair gets BUFx2 cells (about 15 ps
# each at SS) behind its port buffer while its own setup slack keeps 5 ps
# (flow/input_hold.tcl). On the tree of run P23 this added 16 cells and took
# hold from -35.7 to -12.8 ps at the first beat's class flops, then clocked
# late; cells of 45 ps (HB1xp67) overshot and cost 5.5 ps of setup.
set input_hold {BUFx2_ASAP7_75t_L 15 5}

# Clock gates
set clock_gate_region 40
set clock_gate_least 16
set clock_gate_cells {64 ICGx2_ASAP7_75t_L 200 ICGx4_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L}
set clock_gate_cluster_size 4
set clock_gate_cluster_diameter 40
# Gate copies for each channel between macros and a buffer for sinks across
# a macro (flow/cts.tcl). The group's tree has not been tried with them.
set clock_split_at_macros 1

# Branch balance
# The padded nets land between the window and the window less a step below
# the latest. A window of 40 ps put the mean register 27 ps below the latest
# branch and left port registers 47.7 ps from the mean at SS after the tree
# (run P57), so the window is about one step. The delay cells toggle every
# cycle, and P57's 2,245 BUFx8 of them held the worst static drop of the
# partition. A BUFx2 takes about 19 ps at SS for a quarter of the BUFx8's
# internal energy.
set clock_branch_window 20
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_buffer_delay 19

# HOLD REPAIR
# Paths between gated branches of the tree need up to 200 ps of hold, so the
# kit's delay cells, which the platform bars, serve the repair, and it may add
# up to 40% of the cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# ECO rounds whose repair stage repairs only slew and hold (flow/eco.tcl),
# and whose route stage repairs nothing before its detailed route
# (flow/eco_route.tcl). The partition's third round is one: in run P46 a
# full third round's route
# stage sized seven HB4xp67 and one HB2xp67 of the hold repairs up to BUFx2
# in its setup repair, and hold at FF, met to its margin by the repair stage,
# read -19.5 ps in the finish stage at the link pins; its slew repair added
# 42 buffers, one of whose nets left a routing marker beside a macro, and 15
# pins read up to 0.3272 ns of slew at FF at sign-off. Fixing the hold cells
# against that setup repair (set_dont_touch) stopped it as soon as it
# buffered a net that one of them loads (ODB-0370, a trial of run P47).
# Its slew repair works on the extraction: a third round that repaired hold
# only (run P48) left 13 pins at FF over 0.32 ns at sign-off, up to 0.3312
# ns, the far loads of net25056 (a BUFx16f of the first round's slew repair
# to 68 loads), which the finish stage read at 0.3312 ns too.
set eco_closing_rounds {repaired3}

# GLOBAL ROUTE
# Extra congestion iterations of the global router (flow/route.tcl).
set congestion_iterations 30
# Setup margin of the timing repair at global route: on run P27 the detailed
# route read 3.6 ps worse than the global routes' estimate.
set route_setup_margin 10

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
