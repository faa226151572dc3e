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
# Pin access first, as in the route stage: without it the router reached only
# one of the four pins of a net in run P41's third attempt, and the repair
# stopped there (RSZ-0074).
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The resizer cannot build a buffer tree from the global route of a net
# whose pins share one gcell: net _073850_ of run P41, an OR4 and four loads
# within 1 um, stopped the repair (RSZ-0074, "found route to 1 pins,
# expected 4"). Nets whose pins lie within 3 um are left out of this repair.
set local_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
      || [$net isDoNotTouch]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] > 2 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < 3 * [$block getDbUnitsPerMicron]
      && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < 3 * [$block getDbUnitsPerMicron]} {
    $net setDoNotTouch 1
    lappend local_nets $net
  }
}
puts "eco: [llength $local_nets] nets within 3 um left out of the second slew repair"
repair_design -slew_margin 20
foreach net $local_nets {
  $net setDoNotTouch 0
}
global_route -start_incremental
legalize_new_cells $block $before
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added by the second slew repair"

# NETS TO ROUTE AGAIN
# Every net has its guides from the full global route above, and the
# incremental router takes again the nets that the second slew repair
# changed. The detailed router then routes the whole block afresh from those
# guides: run on a routed database, it does not route incrementally, but
# reads every net's guides and routes them all again over the old wires (5.7
# million violations in its first iteration on run P26), and with the
# unchanged nets' guides cleared it stopped at a pin without an access point
# (DRT-1231). So every signal wire is destroyed first.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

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
