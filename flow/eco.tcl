# ECO REPAIR
# The first half of an ECO round (Makefile, eco_round): the routed database
# $FROM is extracted, repaired and legalized, and written as $STAGE for the
# round's route (flow/eco_route.tcl).
source flow/common.tcl
set from $::env(FROM)
set stage $::env(STAGE)
read_db $build/$from.odb
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/$stage
# A round named in eco_closing_rounds (the level's settings) repairs slew
# and hold only: no clock leaf driver moves and no setup repair but the
# long-wire repeaters and the scan-enable tree.
set closing [expr {[info exists eco_closing_rounds] && [lsearch -exact $eco_closing_rounds $stage] >= 0}]
puts "eco: [expr {$closing ? {slew and hold} : {setup, slew and hold}}]"

# PARASITICS
# The SS session ahead of this one extracted $FROM, and the reports of $FROM
# come from the one-corner sessions (flow/one_corner.tcl).
foreach corner_name $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}] $build/$stage/input.spef
}

# PORT REFERENCES
# The SDC's at_mean_arrival picks the port budgets' reference pin from the
# corners loaded when it is read, and OpenSTA keeps one such pin a port for
# every corner. Read before the SPEF with several corners, it stood 12.2 ps
# earlier at SS than sign-off's on run P54's database. So the ports are
# timed from the pin of a one-corner session that read the SDC after the
# SPEF: SS's for the slew and setup repairs, FF's for hold. The hold repairs
# then read the ports' setup at SS from FF's pin, so their setup margins
# grow by the two pins' gap at SS.
set ff_reference [read_port_references $build/$stage/ports_FF.sdc]
set ss_reference [read_port_references $build/$stage/ports_SS.sdc]
set reference_gap [expr {abs([dict get $ss_reference SS] - [dict get $ff_reference SS])}]
puts [format "eco: the picks of SS and FF lie %.1f ps apart at SS" $reference_gap]

# CELLS BEFORE THE REPAIR
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# INCREMENTAL WINDOW
# Every change below, the clock leaf drivers' moves too, happens inside the
# global router's incremental window, so that each net it touches is routed
# again and its guides are saved. flow/eco_route.tcl keeps every other net's
# guides from the route stage. Moved ahead of this window, the leaf drivers'
# nets kept their old guides, which missed the moved pins (a trial on run
# P41's repaired database: five clock nets).
global_route -start_incremental

# CLOCK LEAF DRIVERS
# The record gates' leaf nets reach registers up to 38 um from their driver,
# and the router takes them on M2 and M3 near the pins. Run P39's sign-off
# read up to 66.9 ps of clock slew at TT against 60 ps, all on
# u_queue.g_record[*] leaf nets (12 nets over 50 ps at SS). A leaf buffer or
# inverter whose registers see more than 50 ps at the slowest loaded corner
# moves to the median of its loads, which halves its longest wire, unless
# it also clocks a macro; the
# legalizer below then places it, and the repairs time the new arrivals.
set moved_drivers 0
set leaf_nets {}
foreach pin [expr {$closing ? {} : [get_pins -of_objects [all_registers] -filter "is_clock == 1"]}] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > 50} {
    set net [get_nets -of_objects $pin]
    dict set leaf_nets [get_full_name $net] [sta::sta_to_db_net $net]
  }
}
dict for {name net} $leaf_nets {
  set driver ""
  set xs {}
  set ys {}
  set macro 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isBlock]} {
      set macro 1
    } else {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$driver eq "" || $macro || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [$driver getBBox]
  set x [expr {[lindex $xs [expr {[llength $xs] / 2}]] - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {[lindex $ys [expr {[llength $ys] / 2}]] - ([$box yMax] - [$box yMin]) / 2}]
  puts "eco: [$driver getName] moves from [$driver getLocation] to $x $y"
  $driver setLocation $x $y
  incr moved_drivers
}
puts "eco: $moved_drivers clock leaf drivers moved"

# CLOCK TRUNK REPEATERS
# The tree stage puts a macro side's buffer at the end of the gap that its
# wire crosses. In run P57 one of them (clkside_7) stood 91 um from its
# driver and read 368 ps of input slew at SS on the global route, against
# 123 ps at the next worst buffer or gate input of the tree, so its
# registers were clocked up to 150 ps late and hold read -109.8 ps after the
# route stage. Each such input over 150 ps at the slowest loaded corner gets
# a BUFx16f halfway from its driver. repair_design leaves clock nets alone,
# and insert_buffer for a single load crashed in the legalizer here.
set trunk_repeaters 0
if {!$closing} {
  set dbu [$block getDbUnitsPerMicron]
  set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set slow_inputs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > 150} {
        dict lappend slow_inputs [$net getName] [list $inst [[$iterm getMTerm] getName] $slew]
      }
    }
  }
  dict for {name loads} $slow_inputs {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign $load inst terminal slew
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
      puts [format "eco: clock input [$inst getName] reads %.1f ps of slew" $slew]
    }
    set box [$driver getBBox]
    set x [expr {round(($x + ([$box xMin] + [$box xMax]) / 2.0) / 2.0)}]
    set y [expr {round(($y + ([$box yMin] + [$box yMax]) / 2.0) / 2.0)}]
    set repeater [odb::dbInst_create $block $repeater_master clock_repeater_${stage}_$trunk_repeaters]
    set repeated [odb::dbNet_create $block clock_repeater_net_${stage}_$trunk_repeaters]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    foreach load $loads {
      lassign $load inst terminal slew
      set iterm [$inst findITerm $terminal]
      $iterm disconnect
      $iterm connect $repeated
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts "eco: clock repeater on $name for [llength $loads] loads at [expr {$x / $dbu}] [expr {$y / $dbu}]"
    incr trunk_repeaters
  }
}
puts "eco: $trunk_repeaters clock trunk repeaters"

# LONG WIRES ON FAILING PATHS
# The extraction times some long nets far slower than the estimates that the
# route stage and the ECO route repaired against. After run P57's first ECO
# round the worst setup path (u_egress.gnt_vl[1] to u_egress.chain_rd_cell[4],
# -59.3 ps at SS) crossed 104 um from place14996 to rebuffer27426 in 61.3 ps
# of wire (188 ps of slew at the load) and 56 um from place14995 to clone29030
# in 103.2 ps (314 ps of slew), where the placement's estimate read the path
# at +95.3 ps; the sizing repair below cannot shorten a wire. So, ahead of
# every other repair and from the extraction alone, each net on a path that
# misses setup, whose wire from its driver to the path's load takes 30 ps or
# more over 40 um or more, gets a repeater halfway between its driver and
# the centre of its far loads (those whose wire takes at least half the path
# load's), which then drives them. Nets with a port or a clock are left
# alone. On the first round's database this chose 8 nets, both of those
# among them. It runs in closing rounds too, and names its cells after the
# round. The new nets have no extraction, so the repairs below read no
# wire on them, and the route stage times them from their global routes.
proc pin_arrival {pin} {
  set latest ""
  foreach transition {rise fall} {
    set time [get_property $pin arrival_max_$transition]
    if {[string is double -strict $time] && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return $latest
}
proc repair_long_wires {cell threshold min_distance max_nets prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  # The paths' pins are read first: a path found is no longer valid once
  # arrivals are asked for (a trial crashed), and the pins only until the
  # netlist changes. A path lists its pins from the endpoint back.
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend paths [lreverse [[$path_end path] pins]]
  }
  set chosen {}
  foreach pins $paths {
    for {set i 1} {$i < [llength $pins]} {incr i} {
      set driver [lindex $pins [expr {$i - 1}]]
      set load [lindex $pins $i]
      if {[get_property $load direction] ne "input" || [get_property $driver direction] ne "output"} {
        continue
      }
      set sta_net [get_nets -of_objects $load]
      set name [get_full_name $sta_net]
      if {[dict exists $chosen $name] || [dict size $chosen] >= $max_nets} {
        continue
      }
      set start [pin_arrival $driver]
      set wire [expr {[pin_arrival $load] - $start}]
      if {$wire < $threshold} {
        continue
      }
      set net [sta::sta_to_db_net $sta_net]
      if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $dx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $dy)) / $dbu}]
      if {$distance < $min_distance} {
        continue
      }
      set far {}
      set lx 0.0
      set ly 0.0
      set count 0
      foreach pin [get_pins -of_objects $sta_net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        incr count
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set time [pin_arrival $pin]
        if {[string is double -strict $time] && $time - $start >= $wire / 2.0} {
          lappend far $iterm
          set b [$inst getBBox]
          set lx [expr {$lx + ([$b xMin] + [$b xMax]) / 2.0}]
          set ly [expr {$ly + ([$b yMin] + [$b yMax]) / 2.0}]
        }
      }
      set x [expr {round(($dx + $lx / [llength $far]) / 2.0)}]
      set y [expr {round(($dy + $ly / [llength $far]) / 2.0)}]
      dict set chosen $name [list $net $far $x $y]
      puts [format "eco: long wire %s, %.1f ps over %.1f um to %s: a repeater for %d of its %d loads at %.2f %.2f um" \
        $name $wire $distance [get_full_name $load] [llength $far] $count [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  set added 0
  dict for {name item} $chosen {
    lassign $item net far x y
    set repeater [odb::dbInst_create $block $master ${prefix}_$added]
    set repeated [odb::dbNet_create $block ${prefix}_net_$added]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $repeated
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    incr added
  }
  puts "eco: $added long-wire repeaters"
}
repair_long_wires BUFx12f_ASAP7_75t_L 30 40 50 long_wire_$stage

# SCAN-ENABLE TREE
# A scan enable built as chains is rebuilt as a tree (flow/scan_enable_tree.tcl),
# in closing rounds too; once it is a tree, later rounds leave it.
source flow/scan_enable_tree.tcl
rebuild_scan_enable_tree scan_en 6 48 12 BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L scan_en_tree_$stage

# SETUP, THEN HOLD AT EVERY LOADED CORNER
# The detailed route below routes the whole block again, which moved the
# worst setup path by 42 to 47 ps against the repair's own figure (runs P28
# and P32), so setup is repaired to a margin of 40 ps. The hold margin of 6 ps
# leaves inside the partition what flat timing loses against the partition
# alone (4 to 6 ps).
# The dont-use list keeps scan flops out of synthesis, and with them the
# resizer's larger scan flops. Scan insertion has placed the x1 by then, which
# drove the worst path's 21 fF at 271 ps of slew (run P33), so the larger
# sizes are allowed here.
# Slew is repaired to a margin of 20%, since the new route raised the worst
# slew to 0.404 ns against 0.32 (run P32's sign-off).
unset_dont_use [get_lib_cells {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}]
repair_design -slew_margin 20
# LOAD SLEW
# repair_design times a net's wire from its own estimate, not from the
# extraction, so a routed net whose far loads see a slow slew stays as it
# is. After run P45's two rounds net25056 (a BUFx16f to 68 loads and 31 fF
# of wire) reached 0.309 ns at its far loads at FF, and the closing round's
# detailed routes of runs P46 to P48 took them to 0.326 to 0.331 ns against
# 0.32. In a closing round every net whose loads, timed from the extraction,
# exceed 80% of the Liberty's 320 ps (the margin of repair_design above) gets
# one buffer halfway between its driver and the centre of those loads, which
# drives them; on P45's second-round database that is 20 nets, 40 of
# net25056's loads among them. Nets of tie cells carry a constant and are
# left out.
proc repair_load_slew {cell threshold} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $threshold && ![get_property $pin is_clock]} {
      set net [get_nets -of_objects $pin]
      dict lappend far [get_full_name $net] $pin
    }
  }
  set added 0
  dict for {name pins} $far {
    set db_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^TIE} [[$driver getMaster] getName]]} {
      continue
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set lx 0.0
    set ly 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set lx [expr {$lx + ([$box xMin] + [$box xMax]) / 2.0}]
      set ly [expr {$ly + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {($dx + $lx / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($dy + $ly / [llength $pins]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name far_slew_$added -net_name far_slew_net_$added
    puts "eco: far-load slew buffer on $name for [llength $pins] loads at $x $y"
    incr added
  }
  puts "eco: $added far-load slew buffers"
}
if {$closing} {
  repair_load_slew BUFx6f_ASAP7_75t_L 256
}
if {!$closing} {
# The setup repair here only sizes cells. The extraction times a net from its
# old pins, so a move that changes a net's pins reads no wire on it: after a
# pin swap on _100891_, whose load had moved from pin C to pin B, the 137 um
# net from place13243 read 0 ps of wire against about 100 ps once routed, and
# the nets of inserted cells have no estimate at all (EST-0027). Run P44's
# second round left +40 ps here and -34.8 ps once routed, at
# u_config.slot_data[79]. A session that estimated every net from the
# placement ahead of the extraction, so that the resizer would estimate the
# nets it changes, stopped at the first repair (EST-0104, inconsistent
# parasitics state). Buffering, cloning and pin swaps are left to the route
# stage's session, which times every net from its global route.
repair_timing -setup -repair_tns 100 -setup_margin 40 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
}
unset_dont_use [get_lib_cells $hold_cells]
# Ports from FF's pick
read_port_references $build/$stage/ports_FF.sdc
# Hold repair keeps 20 ps of setup. Without that margin, in run P39, it put
# one BUFx2 before 24 loads of link_data[500]'s branch (74 ps at SS), and the
# header flops behind it missed setup by 32 ps at sign-off; the path hold
# below delays only the short branches.
repair_timing -hold -hold_margin 6 -setup_margin [expr {20 + $reference_gap}] -max_buffer_percent 10
# Endpoints whose longest path leaves no setup for a cell at the endpoint get
# one on the branch of the short path (flow/input_hold.tcl). The cells' delays
# were read with report_dcalc on P39's routed block (fast rise, slow fall),
# and a hold margin of 10 ps covers the route that follows. On P39's final
# database this took the header flops from -37.0 ps to 0.0 ps with 30 cells in 10 passes,
# and left setup as it was. It serves the inputs too: the tree stage's input
# hold, which puts a BUFx2 after an input's port buffer, counts 15 ps for it
# against the input's setup slack, while report_dcalc gives 32 to 34 ps at SS
# (15 to 17 ps at FF), so this stage no longer runs it.
# In a closing round the path hold keeps 10 ps of setup instead of 20:
# nothing after that round times or moves a cell but its own new nets, each
# of which drives one pin unless the loads' own setup allows more, and the
# flow's figures stood 7 ps above sign-off's for setup and 7 ps below for
# hold (run P45: +20.0 and -29.8 ps in the finish stage, +12.8 ps at SS and
# -23.2 ps at FF at sign-off; run P46: -19.5 and -12.3 ps of hold). With 20
# ps, the third round of run P47 left -12.2 ps at u_parse.head_refused from
# link_data[387], whose pin has 44.7 ps of setup, short of the 54 ps that a
# BUFx2 and the margin need.
set hold_setup_margin [expr {($closing ? 10 : 20) + $reference_gap}]
source flow/input_hold.tcl
# In a closing round each path-hold cell drives one pin: run P51's closing
# round shared an HB4xp67 among 5 loads of link_data[501]'s branch, timed
# without its new net's wire, which took 110 ps at SS in the finish stage
# against the 82 ps counted, and setup read -23.3 ps there at
# u_parse.head_mapped_vl[2] with the path hold's 10 ps of margin.
repair_path_hold {BUFx2_ASAP7_75t_L 15 34 HB2xp67_ASAP7_75t_L 26 59 HB4xp67_ASAP7_75t_L 36 82} $hold_setup_margin 10 20 2000 {} [expr {!$closing}]
# The repairs' own figures, with the new cells' nets still unwired.
puts "eco: after the repairs, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# LEGALIZATION
# Only new, resized and moved cells may move (flow/legalize.tcl).
source flow/legalize.tcl
legalize_new_cells $block $before
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed cells new, resized or moved"
global_route -end_incremental -allow_congestion

# ROUTE IN A SESSION OF ITS OWN
# The repairs above time the nets that they create without wires, since the
# extraction predates them, and the slew is repaired again on every net's
# global route in flow/eco_route.tcl. The global router cannot route every
# net afresh in this session: after the incremental window it left most pins
# without a route (RSZ-0074 in run P41's second attempt), and without that
# window the setup repair crashed in the router (a trial on P39's final
# database). So the repaired database is routed by a stage of its own.
write_db $build/$stage.odb
