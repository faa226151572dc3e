# ECO ROUTE
# The second half of the ECO stage (flow/eco.tcl), in a session of its own:
# a full global route of the repaired database, the slew repaired again on
# every net's global route, and a detailed route of the whole block.
source flow/common.tcl
read_db $build/eco/repaired.odb
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/legalize.tcl
if {[info exists halved_layers]} {
  source flow/route_capacity.tcl
}

# SLEW ON THE NEW NETS
# Run P39's sign-off found a BUFx24 that the ECO's slew repair had put on a
# scan-enable net, whose new net ran 44 fF and 8.8 kOhm to three clock gates'
# SE pins at 0.48 ns against 0.32; run P37's two slew pins sat 124 um from a
# BUFx3 of the same repair. Estimated from the placement (run P40) that net
# read 76.5 ps, and from its global route 535.3 ps (a trial on P40's final
# database), since its route detours round the macros. So every net is
# routed globally, its parasitics estimated from its global route, and the
# slew repaired again, as in the route stage.
# Every signal wire of the routed database is destroyed first, so that the
# global router routes each net as in the route stage. Left in place, the
# old wires of nets whose cells the repairs had moved gave routes that
# reached one of a net's pins, and the slew repair stopped there (RSZ-0074
# on nets _073850_ and _062373_ in run P41, with and without pin access,
# and with the nets inside 3 um left out). The detailed router needs them
# gone as well: run on a routed database, it does not route incrementally,
# but reads every net's guides and routes them all again over the old wires
# (5.7 million violations in its first iteration on run P26).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_design -slew_margin 20
global_route -start_incremental
legalize_new_cells $block $before
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added by the second slew repair"

# NETS TO ROUTE AGAIN
# Every net has its guides from the full global route above, and the
# incremental router takes again the nets that the second slew repair
# changed. The detailed router then routes the whole block from those guides.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt

# DETAILED ROUTE
# Twelve threads, as in the first detailed route, since the result depends on
# the count.
set_thread_count 12
detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/eco.odb
