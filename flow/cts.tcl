# A partition's clock pin is balanced at its mean register latency.
set block_view_suffix _cts
source flow/common.tcl
read_db $build/placed.odb
source flow/session.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the clock net before the
# tree, and afterwards each gets a buffer of its own beside the pin, driven
# from the net that feeds the nearest leaf buffer of the flops on its clock.
proc flop_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "cts: net [$net getName] has no driving cell"
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set flops [flop_clock_pins $net]
  if {[llength $flops] == 0} {
    error "cts: [$inst getName] shares its clock net [$net getName] with no flop"
  }
  lappend sram_clocks [list $pin $flops]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# CLOCK GATES
# Placement leaves each gate beside the logic of its enable, and a gate's
# registers can spread over 100 um or more (u_rx.u_data_gate, the write queue
# entries). The tree builder then hangs far registers straight on long level
# wires, up to 120 ps of slew and 130 ps of skew inside one branch. A gate is
# therefore copied for each square of clock_gate_region um that holds its
# registers, a square with fewer than clock_gate_least registers joins the
# nearest one, and each gate is sized for its registers and placed at their
# median. The legalizer moves it to a free site after the tree.
#
# The SRAMs block M1 to M4, so a clock wire cannot pass over a macro from
# one side to the other. Placement sets the key store bit by bit, and about
# ten bits of each of its 32 entries stand in the channel between filters 2
# and 3 while the rest stand east of filter 3 (run P27). A gate's registers
# in each channel between two macros therefore get a copy of their own, and
# the squares are made separately in each channel and in the open area.
proc median_location {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $iterms] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# MACRO GAPS
proc macro_boxes {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

# The gap between the macros left and right of a point at its height, or
# the die's edge where there is none.
proc macro_gap {x y boxes} {
  set left 0
  set right [[[ord::get_db_block] getDieArea] xMax]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$y < $y_min || $y > $y_max} {
      continue
    }
    if {$x_max <= $x} {
      set left [expr {max($left, $x_max)}]
    } elseif {$x_min >= $x} {
      set right [expr {min($right, $x_min)}]
    }
  }
  return [list $left $right]
}

# A point just past the nearer end of the macros that bound the gap at x, y.
proc gap_end {x y boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [macro_gap $x $y $boxes] left right
  set top 1e18
  set bottom -1e18
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$y >= $y_min && $y <= $y_max && ($x_max == $left || $x_min == $right)} {
      set top [expr {min($top, $y_max)}]
      set bottom [expr {max($bottom, $y_min)}]
    }
  }
  set x [expr {min(max($x, $left + $dbu), $right - $dbu)}]
  if {$top == 1e18} {
    return [list $x $y]
  }
  set step $dbu
  if {$top - $y <= $y - $bottom || $bottom - $step < 0} {
    return [list $x [expr {round($top + $step)}]]
  }
  return [list $x [expr {round($bottom - $step)}]]
}

# Only a channel, with a macro on either side, is set apart. With every gap
# apart, the key store's registers under the filters became one gate away
# from those east of filter 3 and spread over 90 um, with 170 ps of clock
# slew at TT (run P30a).
proc in_channel {x y boxes} {
  lassign [macro_gap $x $y $boxes] left right
  return [expr {$left > 0 && $right < [[[ord::get_db_block] getDieArea] xMax]}]
}

proc gate_regions {flops size least boxes} {
  set by_gap {}
  foreach flop $flops {
    lassign [center [[$flop getInst] getBBox]] x y
    dict lappend by_gap [expr {[in_channel $x $y $boxes] ? [macro_gap $x $y $boxes] : "open"}] $flop
  }
  set regions {}
  dict for {gap members} $by_gap {
    lappend regions {*}[square_regions $members $size $least]
  }
  return $regions
}

proc square_regions {flops size least} {
  set regions {}
  foreach flop $flops {
    lassign [center [[$flop getInst] getBBox]] x y
    dict lappend regions [list [expr {$x / $size}] [expr {$y / $size}]] $flop
  }
  set kept {}
  set small {}
  dict for {key members} $regions {
    if {[llength $members] >= $least} {
      dict set kept $key $members
    } else {
      lappend small {*}$members
    }
  }
  if {[dict size $kept] == 0} {
    return [list $flops]
  }
  foreach flop $small {
    lassign [center [[$flop getInst] getBBox]] x y
    set best ""
    set distance 1e18
    dict for {key members} $kept {
      lassign [median_location $members] region_x region_y
      set d [expr {abs($region_x - $x) + abs($region_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $key
      }
    }
    dict lappend kept $best $flop
  }
  return [dict values $kept]
}

if {[info exists clock_gate_cells]} {
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set boxes [expr {[info exists clock_split_at_macros] ? [macro_boxes] : {}}]
  set copies 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set flops [flop_clock_pins $net]
    if {[llength $flops] == 0} {
      continue
    }
    set regions [gate_regions $flops [expr {round($clock_gate_region * $dbu)}] $clock_gate_least $boxes]
    set index 0
    foreach members $regions {
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
        foreach term {CLK ENA SE} {
          [$inst findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        set copy_net [odb::dbNet_create $block [$net getName]_copy$index]
        $copy_net setSigType CLOCK
        [$inst findITerm GCLK] connect $copy_net
        foreach flop $members {
          $flop disconnect
          $flop connect $copy_net
        }
        incr copies
      }
      foreach {limit cell} $clock_gate_cells {
        if {[llength $members] <= $limit} {
          break
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      $inst setLocation {*}[median_location $members]
      $inst setPlacementStatus PLACED
      incr index
    }
    puts "cts: [$gate getName] drives [llength $flops] registers through [llength $regions] gates"
  }
  puts "cts: $copies clock gates copied"
}

# CLOCK TREE
# The clock net repairs take any buffer that is not barred, and chose BUFx4f
# and BUFx6f for long clock wires in run P57. Three of them fed the latest
# branch, a copy of u_rx.u_data_gate across the filters, and a BUFx4f drove
# a lone register 51 um away, which read 72 ps of slew at TT after routing.
# Until the last clock net repair only the tree's buffers are left to them.
set barred [lmap cell [get_lib_cells $::env(DONT_USE_CELLS)] {get_name $cell}]
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
  set name [get_name $cell]
  if {$name ni $cts_buffers && $name ni $barred} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers

set tree_options [list -buf_list $cts_buffers -sink_clustering_enable -repair_clock_nets]
foreach {name option} {
  clock_root_buffer -root_buf
  clock_leaf_buffer -sink_clustering_buffer
  clock_cluster_size -sink_clustering_size
  clock_cluster_diameter -sink_clustering_max_diameter
  clock_gate_cluster_size -macro_clustering_size
  clock_gate_cluster_diameter -macro_clustering_max_diameter
  clock_ndr -apply_ndr
} {
  if {[info exists $name]} {
    lappend tree_options $option [set $name]
  }
}
clock_tree_synthesis {*}$tree_options

# LONG CLOCK WIRES
# A level buffer of the tree can drive a register 40 um or more away, and
# that wire alone gave 80 ps of slew at TT on the placement of run P19a.
if {[info exists clock_wire_length]} {
  repair_clock_nets -max_wire_length $clock_wire_length
}

# CLOCK NETS ACROSS MACROS
# The tree builder clusters sinks by distance and does not see the macros.
# A leaf of run P26 drove a key flop at x 77.7 um from x 101.1 um across
# filter 3, and the global router took it straight over the macro on M4,
# where there is no track. Wherever a clock net has pins on both sides of a
# macro at its height, the sinks on the side away from the driver, or the
# fewer of them, get a buffer of their own past the nearer end of their gap
# between macros, fed from the same net.
proc macro_crossing {points boxes} {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set west {}
    set east {}
    foreach point $points {
      lassign $point x y
      if {$y < $y_min || $y > $y_max} {
        continue
      }
      if {$x <= $x_min} {
        lappend west $point
      } elseif {$x >= $x_max} {
        lappend east $point
      }
    }
    if {[llength $west] > 0 && [llength $east] > 0} {
      return [list $west $east]
    }
  }
  return {}
}

proc separate_clock_sides {boxes master prefix counter} {
  upvar $counter index
  set block [ord::get_db_block]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set split 0
    for {set pass 0} {$pass < 4} {incr pass} {
      set points {}
      foreach iterm [$net getITerms] {
        lappend points [list {*}[center [$iterm getBBox]] $iterm]
      }
      set sides [macro_crossing $points $boxes]
      if {$sides eq {}} {
        break
      }
      lassign $sides west east
      if {[lsearch -index 2 $west $driver] >= 0} {
        set far $east
      } elseif {[lsearch -index 2 $east $driver] >= 0} {
        set far $west
      } else {
        set far [expr {[llength $west] <= [llength $east] ? $west : $east}]
      }
      set groups {}
      foreach point $far {
        lassign $point x y iterm
        dict lappend groups [macro_gap $x $y $boxes] $iterm
      }
      dict for {gap sinks} $groups {
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set side_net [odb::dbNet_create $block ${prefix}_net_$index]
        $side_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $side_net
        $buffer setLocation {*}[gap_end {*}[median_location $sinks] $boxes]
        $buffer setPlacementStatus PLACED
        foreach sink $sinks {
          $sink disconnect
          $sink connect $side_net
        }
        incr index
      }
      set split 1
    }
    incr nets $split
  }
  return $nets
}

# The tree builder leaves some buffers over a macro, and the legalizer then
# decides their side, so the split works on legal positions.
if {[info exists clock_split_at_macros]} {
  detailed_placement
  set boxes [macro_boxes]
  set side_master [[ord::get_db] findMaster $clock_leaf_buffer]
  set side_buffers 0
  set split_nets [separate_clock_sides $boxes $side_master clkside side_buffers]
  puts "cts: $split_nets clock nets split at macros with $side_buffers buffers"
}

# BRANCH BALANCE
# Whole branches land up to 40 ps either side of the mean, because the tree
# builder balances gates and leaf buffers in steps of a delay buffer against
# its own delay estimate, and the long wire repair and the split at macros
# add buffers inside a gate's tree after it was balanced. In run P58a the
# port registers of one gate spread from 418 to 478 ps at SS, and two behind
# a repair buffer of u_write_gate stood 23 ps after every other port
# register. The balance therefore works on the nets that drive registers,
# against the latest of them at the first corner. A gate whose latest
# register net is more than clock_branch_window ps ahead of that gets
# clock_delay_buffer cells ahead of the gate, one for each
# clock_buffer_delay ps. The arrivals are then timed again, and each
# register net still more than the window ahead gets cells ahead of its
# driving buffer where that drives registers only, or else ahead of its
# registers with a leaf buffer last.
proc gate_above {net} {
  global gates_above
  set name [$net getName]
  if {![info exists gates_above($name)]} {
    set gates_above($name) ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gates_above($name) [$inst findITerm CLK]
      } elseif {[$inst findITerm A] ne "NULL"} {
        set gates_above($name) [gate_above [[$inst findITerm A] getNet]]
      }
    }
  }
  return $gates_above($name)
}

# A chain of count buffers from net, placed at the loads' median, that the
# loads then hang on. The last buffer is of the master last, the others of
# master. Buffers and nets are named after prefix and the caller's counter,
# which the chain advances.
proc delay_chain {net loads count master last prefix counter} {
  upvar $counter index
  set block [ord::get_db_block]
  lassign [median_location $loads] x y
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block [expr {$step == $count - 1 ? $last : $master}] ${prefix}_$index]
    set delayed [odb::dbNet_create $block ${prefix}_net_$index]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $delayed
    incr index
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# The mean arrival at the first corner of the registers on each clock net.
proc register_nets {} {
  global corner
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set time [expr {[dict exists $corners $corner] ? [dict get $corners $corner] : [lindex $corners 1]}]
      dict lappend times $net [sta::time_sta_ui $time]
    }
  }
  return [dict map {net values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc drives_registers_only {net} {
  set registers [llength [flop_clock_pins $net]]
  return [expr {$registers > 0 && $registers == [$net getITermCount] - 1}]
}

if {[info exists clock_branch_window]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
  set delay_master [[ord::get_db] findMaster [expr {[info exists clock_delay_buffer] ? $clock_delay_buffer : $clock_leaf_buffer}]]
  set nets [register_nets]
  set latest 0
  dict for {net mean} $nets {
    if {$mean > $latest} {
      set latest $mean
      set latest_net $net
    }
  }
  set target [expr {$latest - $clock_branch_window}]

  # Gates
  set gate_latest {}
  dict for {net mean} $nets {
    set gate [gate_above $net]
    if {$gate ne "" && (![dict exists $gate_latest $gate] || $mean > [dict get $gate_latest $gate])} {
      dict set gate_latest $gate $mean
    }
  }
  set added 0
  set gates_delayed 0
  dict for {gate mean} $gate_latest {
    set count [expr {int(ceil(($target - $mean) / $clock_buffer_delay))}]
    if {$count > 0} {
      delay_chain [$gate getNet] [list $gate] $count $delay_master $delay_master clkdelay added
      incr gates_delayed
    }
  }
  set gate_cells $added

  # Register nets
  estimate_parasitics -placement
  set nets_delayed 0
  dict for {net mean} [register_nets] {
    set count [expr {int(ceil(($target - $mean) / $clock_buffer_delay))}]
    if {$count <= 0} {
      continue
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set input [[$iterm getInst] findITerm A]
      }
    }
    if {$input ne "NULL" && [drives_registers_only $net]} {
      delay_chain [$input getNet] [list $input] $count $delay_master $delay_master clkdelay added
    } else {
      delay_chain $net [flop_clock_pins $net] $count $delay_master $leaf_master clkdelay added
    }
    incr nets_delayed
  }
  puts [format "cts: latest register net at %.1f ps (%s), %d cells ahead of %d gates and %d ahead of %d register nets" \
    $latest [$latest_net getName] $gate_cells $gates_delayed [expr {$added - $gate_cells}] $nets_delayed]
}

# LATE REGISTERS
# A level may list registers whose input comes from a pin with a short budget
# and whose outputs have most of a cycle to spare, in clock_late_registers: a
# pattern of register names and the time by which their clock is delayed
# beyond their branch, in buffers of clock_buffer_delay ps on their own net.
if {[info exists clock_late_registers]} {
  set buffer_master [[ord::get_db] findMaster $clock_leaf_buffer]
  set late 0
  foreach {pattern delay} $clock_late_registers {
    set by_net {}
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict lappend by_net [[$iterm getNet] getName] $iterm
      }
    }
    if {[dict size $by_net] == 0} {
      error "cts: clock_late_registers $pattern finds no register"
    }
    set count [expr {int(ceil($delay / double($clock_buffer_delay)))}]
    dict for {name loads} $by_net {
      delay_chain [$block findNet $name] $loads $count $buffer_master $buffer_master clklate late
    }
    puts "cts: $pattern clocked $count buffers late on [dict size $by_net] nets"
  }
}

# SRAM CLOCK BUFFERS
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach entry $sram_clocks {
  lassign $entry pin flops
  lassign [center [$pin getBBox]] x y
  set leaves {}
  foreach flop $flops {
    set leaf [driver_of [$flop getNet]]
    dict set leaves [$leaf getName] $leaf
  }
  set nearest ""
  set best 1e18
  dict for {name leaf} $leaves {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [[$pin getInst] getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * round(($macro_halo + 1.0) * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName] clocked beside its pin from [$feed getName], leaf [$nearest getName] [format %.1f [expr {$best / double($dbu)}]] um away"
  incr index
}
if {[info exists clock_split_at_macros]} {
  set split_nets [separate_clock_sides $boxes $side_master clkside side_buffers]
  puts "cts: $split_nets clock nets split at macros after the SRAM clock buffers, $side_buffers buffers in all"
}
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now. The
# SDC is read again below, once the tree's nets are estimated for the repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
unset_dont_use $other_buffers
detailed_placement
if {[info exists clock_split_at_macros]} {
  set split_nets [separate_clock_sides $boxes $side_master clkside side_buffers]
  puts "cts: $split_nets clock nets split at macros after the clock net repair, $side_buffers buffers in all"
  global_connect
  detailed_placement
}

# PARTITION LATENCY
# The tree builder balances each partition's clock pin against the view's
# mean register latency. The stage prints both means at the first corner, the
# group's registers against the pin arrival plus the view's latency, midway
# between early and late as the port budgets count them.
if {[llength $blocks] > 0} {
  set file [open build/[lindex $blocks 0]/views/[lindex $blocks 0]_${corner}_cts.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} $text -> view_latency]} {
    error "cts: no clock tree path in the view of [lindex $blocks 0]"
  }
  estimate_parasitics -placement
  set group_latency [mean_clock_arrival clk $corner]
  set times {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $blocks [[$inst getMaster] getName]] < 0} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0] rise]
    lappend times [expr {[sta::time_sta_ui [dict get $arrival clk $corner]] + $view_latency}]
  }
  puts [format "cts: mean register latency at %s, group %.1f ps, partitions %.1f ps" $corner \
    $group_latency [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# PARTITION CLOCK BALANCE
# A level with partitions evens out their clock pins against its registers
# (flow/partition_clock.tcl).
if {[llength $blocks] > 0} {
  source flow/partition_clock.tcl
}

# TIMING REPAIR
estimate_parasitics -placement
read_constraints
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists input_hold]} {
  source flow/input_hold.tcl
  repair_input_hold {*}$input_hold 8 {estimate_parasitics -placement}
}
detailed_placement
check_placement -verbose
write_db $build/cts.odb

# REPORTS
source flow/reports.tcl
write_reports cts
