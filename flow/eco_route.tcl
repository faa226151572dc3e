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
# After the repair stage of a closing round (eco_closing_rounds in the
# level's settings), nothing is repaired here: every net keeps the guides of
# the repair stage's incremental window or of the route before it.
set closing [expr {[info exists eco_closing_rounds] && [lsearch -exact $eco_closing_rounds $::env(FROM)] >= 0}]
if {[info exists halved_layers]} {
  source flow/route_capacity.tcl
}

# GUIDES KEPT
# Every net that the second slew repair below leaves alone keeps its guides:
# those of the nets that the repair stage changed come from its incremental
# window, and every other net's from the route stage. Run P41 routed every net
# globally afresh here, and the detailed route that followed moved paths that
# no repair had touched by up to about 40 ps (the worst setup path -30.9 ps at
# sign-off, against +40 ps of margin in the repair).
# The guides are saved with each net's pins, every signal wire is destroyed,
# and after the repair below the saved guides replace the new ones on every
# net whose pins and cells are unchanged. A net without guides has one pin
# only: the script stops if another has none.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set saved {}
set missing {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set pins [net_pins $net]
  if {[llength $guides] == 0 && [llength $pins] > 1} {
    lappend missing [$net getName]
  }
  dict set saved [$net getName] [list $pins $guides]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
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
# since its route detours round the macros. So every net is routed globally
# for the estimate, and the slew repaired again, as in the route stage.
# The estimate needs a full global route: started on the kept guides, the
# global router built a tree that reached 3 of net14320's 4 pin cells, and
# the repair stopped there (RSZ-0074, run P44's first attempt), as it did on
# the old wires of moved nets (nets _073850_ and _062373_ in run P41).
if {!$closing} {
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
# The repairs here are for slew and setup, so the ports are timed from the
# repair stage's SS pick (flow/eco.tcl).
read_port_references $build/$::env(FROM)/ports_SS.sdc
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_design -slew_margin 20
global_route -start_incremental
legalize_new_cells $block $before
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added by the second slew repair"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_${stage}_design.rpt

# SETUP ON THE GLOBAL ROUTES
# The repair stage's session only sizes cells for setup (flow/eco.tcl). Here
# every net, the changed ones too, is timed from its global route, as in the
# route stage, whose repair matched the extracted route within 4 ps on run
# P27, so the repair may buffer, clone and swap pins. It keeps 20 ps. It
# removes no buffer: in run P45's second round it removed 6, and hold at FF
# fell from the repair stage's margin to -29.8 ps at the link pins' delay
# cells (link_data[511] into u_parse.pkt_credit[3] and u_rx.rx_data[511]).
estimate_parasitics -global_routing
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -repair_tns 100 -setup_margin 20 -skip_buffer_removal
global_route -start_incremental
legalize_new_cells $block $before
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added by the setup repair"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_$stage.rpt
}

# GUIDES RESTORED
# Every net whose pins, cells and their places are unchanged by the repairs
# of this session gets its saved guides back.
set kept 0
set new 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $saved $name] || [lindex [dict get $saved $name] 0] ne [net_pins $net]} {
    incr new
    continue
  }
  $net clearGuides
  # The database lists a net's guides newest first, so the saved list is
  # created in reverse to keep their order.
  foreach guide [lreverse [lindex [dict get $saved $name] 1]] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $to_term
  }
  incr kept
}
puts "eco: guides kept on $kept nets, new on $new"

# DETAILED ROUTE
# Twelve threads, as in the first detailed route, since the result depends on
# the count.
set_thread_count 12
# MACRO EDGE BAND
# The routing markers that the ECO's detailed routes left came one at a
# time, each an M2 spacing between a signal net and a macro's M2
# obstruction: net25228 beside u_filter.g_macro[1] (run P41), and net25028,
# which climbs on M3 along the west edge of u_queue.g_half[1].g_macro[1] and
# jogs on M2 13 nm from it (runs P46 and P47, one violation from the
# router's 10th iteration to its last). The macros' pins are all on M4, and
# the placement halo keeps every cell 2 um from a macro, so for the detailed
# route each macro's obstruction on M2 and M3 is widened by one pitch of the
# layer; the wider obstructions are taken out again before the database is
# written. With M2 alone (run P51), net25028 kept its M3 run on the track
# 27 nm from the same macro's west edge and jogged onto it on M2 through the
# wider obstruction (a short and a spacing left from the router's 27th
# iteration to its 49th); M3 runs along the west and east edges as M2 along
# the south and north.
set band_obstructions {}
foreach layer_name {M2 M3} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set band [$layer getPitch]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend band_obstructions [odb::dbObstruction_create $block $layer \
        [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
        [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
    }
  }
}
puts "eco: [llength $band_obstructions] macro obstructions on M2 and M3 widened by one pitch"
detailed_route -output_drc $build/reports/${stage}_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1

# MARKERS LEFT
# Run P57's first two rounds each kept one M2 spacing marker beside a queue
# macro from about the router's tenth iteration to its 64th (net17914 beside
# u_queue.g_half[1].g_macro[3], then rdata[39] of g_macro[1]). Each net named
# in a marker left loses its wires and is routed again on its guides, with
# the other nets' wires kept, once. The database as first routed is saved
# beside the stage's. The report names nets as the database does, with
# escaped brackets.
proc marker_nets {report} {
  set names {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      dict set names $name 1
    }
    close $channel
  }
  return [dict keys $names]
}
set names [marker_nets $build/reports/${stage}_drc.rpt]
if {[llength $names]} {
  write_db $build/${stage}_first.odb
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: [llength $names] nets in markers left, $cleared routed again: [lrange $names 0 9]"
  detailed_route -output_drc $build/reports/${stage}_drc_again.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1
}
foreach obstruction $band_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/$stage.odb
