# ECO ROUTE
# The second half of an ECO round (Makefile, eco_round), in a session of its
# own: the repaired database $FROM gets the slew repaired again on every
# net's global route, and a detailed route of the whole block from the
# guides; it is written as $STAGE.
source flow/common.tcl
set stage $::env(STAGE)
read_db $build/$::env(FROM).odb
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/legalize.tcl
if {[info exists halved_layers]} {
  source flow/route_capacity.tcl
}

# GUIDES KEPT
# Every net keeps its global route: the nets that the first session changed
# have new guides from its incremental window, and every other net has the
# route stage's. Run P41 routed every net globally afresh here, and the
# detailed route that followed moved paths that no repair had touched by up
# to about 40 ps (the worst setup path -30.9 ps at sign-off, against +40 ps
# of margin in the repair). Every signal wire is destroyed, and the guides
# kept: the detailed router, run on a routed database, routes every net again
# from its guides over the old wires (5.7 million violations in its first
# iteration on run P26), and the global router, started on wires, builds
# trees from the old wires of moved nets that reach one of a net's pins
# (RSZ-0074 on nets _073850_ and _062373_ in run P41).
# A net without guides has one pin only: the script stops if another has none.
set missing {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing [$net getName]
  }
}
if {[llength $missing]} {
  error "eco: [llength $missing] nets of two or more pins have no guides: [lrange $missing 0 9]"
}

# SLEW ON THE NEW NETS
# Run P39's sign-off found a BUFx24 that the ECO's slew repair had put on a
# scan-enable net, whose new net ran 44 fF and 8.8 kOhm to three clock gates'
# SE pins at 0.48 ns against 0.32; run P37's two slew pins sat 124 um from a
# BUFx3 of the same repair. Estimated from the placement (run P40) that net
# read 76.5 ps, and from its global route 535.3 ps (a trial on P40's final
# database, and again from the kept guides on P41's repaired database),
# since its route detours round the macros. So the parasitics are estimated
# from every net's global route, and the slew repaired again, as in the
# route stage.
global_route -start_incremental
estimate_parasitics -global_routing
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_design -slew_margin 20
legalize_new_cells $block $before
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added by the second slew repair"

# NETS TO ROUTE AGAIN
# The incremental router takes again the nets that the second slew repair
# changed; the detailed router then routes the whole block from the guides.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_$stage.rpt

# DETAILED ROUTE
# Twelve threads, as in the first detailed route, since the result depends on
# the count.
set_thread_count 12
detailed_route -output_drc $build/reports/${stage}_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/$stage.odb
