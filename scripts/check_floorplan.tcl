set level $::env(LEVEL)
set build build/$level
source flow/$level/settings.tcl
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/placed.odb"}]

# A test case can move something in the database before it is judged.
if {[info exists ::env(PATCH)]} {
  source $::env(PATCH)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "PASS $message"
}

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# Pins of a master lie on the side of the box that holds most of their centres.
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set xs [expr {$xs + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$xs / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

# TARGETS
if {$level eq "ipp_port"} {
  set top_layer 5
  set supply_layer 5
} else {
  set top_layer 7
  set supply_layer 9
}
set utilization_target {45 75}
set chain_count 8
set chain_balance 0.10

# MACROS, HALOS AND ORIENTATION
set macros {}
set partitions {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    fail "instance [$inst getName] is not placed"
    continue
  }
  if {[$master isBlock]} {
    if {[$master getName] eq $level || [$master getName] eq "ipp_port"} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    # Fill and decap, which a routed database holds, are not utilization.
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}

set keepouts {}
foreach inst [concat $macros $partitions] {
  set halo [$inst getHalo]
  set box [$inst getBBox]
  if {$halo eq "NULL" || [$halo xMin] < $dbu || [$halo yMin] < $dbu || [$halo xMax] < $dbu || [$halo yMax] < $dbu} {
    fail "macro [$inst getName] has no keep-out of 1 um or more"
    continue
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders == 0 && [llength $keepouts] == [llength [concat $macros $partitions]]} {
  pass "keep-outs: [llength $keepouts] macros, no cell inside"
}

if {$level eq "ipp_port"} {
  # The buffer macros stand in pairs whose pins face each other across a channel.
  set buffers {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 8} {
    fail "expected 8 buffer macros, found [llength $buffers]"
  }
  set paired 0
  foreach inst $buffers {
    set box [$inst getBBox]
    set side [pin_side $inst]
    set partners 0
    foreach other $buffers {
      if {$other eq $inst} continue
      set facing [$other getBBox]
      if {abs([$facing yMin] - [$box yMin]) > $dbu} continue
      if {$side eq "east" && [pin_side $other] eq "west" && [$facing xMin] >= [$box xMax] && [$facing xMin] - [$box xMax] <= 24 * $dbu} {
        incr partners
      }
      if {$side eq "west" && [pin_side $other] eq "east" && [$facing xMax] <= [$box xMin] && [$box xMin] - [$facing xMax] <= 24 * $dbu} {
        incr partners
      }
    }
    if {$partners != 1} {
      fail "buffer macro [$inst getName] ([$inst getOrient], pins $side) has no macro facing it"
    } else {
      incr paired
    }
  }
  if {$paired == 8} {
    pass "macros: the 8 buffer macros stand in 4 face-to-face pairs"
  }
} else {
  # The west partitions are upright and the east ones mirrored about the spine,
  # whose banks all face the compares between their columns.
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $partitions {
    set box [$inst getBBox]
    set expected [expr {[$box xMax] < $middle ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      fail "partition [$inst getName] is [$inst getOrient], expected $expected"
    }
  }
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend banks $inst
    }
  }
  set spine_middle 0.0
  foreach inst $banks {
    set box [$inst getBBox]
    set spine_middle [expr {$spine_middle + ([$box xMin] + [$box xMax]) / 2.0 / [llength $banks]}]
  }
  set facing 0
  foreach inst $banks {
    set box [$inst getBBox]
    set expected [expr {([$box xMin] + [$box xMax]) / 2.0 < $spine_middle ? "east" : "west"}]
    if {[pin_side $inst] ne $expected} {
      fail "bank [$inst getName] has its pins [pin_side $inst], away from the spine's middle"
    } else {
      incr facing
    }
  }
  if {[llength $partitions] == 4 && $facing == 8} {
    pass "macros: partitions R0 R0 MY MY, 8 banks facing the spine's middle"
  } else {
    fail "macros: [llength $partitions] partitions and $facing of 8 banks as planned"
  }
}

# UTILIZATION
# At the group, the partitions are left out of both sides of the ratio.
set free [expr {double([$core dx]) * [$core dy]}]
foreach inst $partitions {
  set box [$inst getBBox]
  set free [expr {$free - double([$box getDX]) * [$box getDY]}]
}
set used $cell_area
foreach inst $macros {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / $free}]
lassign $utilization_target low high
if {$utilization < $low || $utilization > $high} {
  fail "utilization [format %.1f $utilization]% outside $low to $high%"
} else {
  pass "utilization [format %.1f $utilization]%"
}

# PIN SIDES
proc edge_of {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  set nearest ""
  set distance 1e12
  foreach {gap edge} $edges {
    if {$gap < $distance} {
      set distance $gap
      set nearest $edge
    }
  }
  return $nearest
}

set spans {}
foreach inst $partitions {
  set box [$inst getBBox]
  dict set spans [string index [$inst getName] end] [list [$box xMin] [$box xMax]]
}
if {[llength $macros] > 0 && $level eq "ipp_group"} {
  set spine_x1 [$die xMax]
  set spine_x2 [$die xMin]
  foreach inst $macros {
    set box [$inst getBBox]
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    set spine_x2 [expr {max($spine_x2, [$box xMax])}]
  }
  dict set spans spine [list $spine_x1 $spine_x2]
}

set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set box [$bterm getBBox]
  set edge [edge_of $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr checked
  if {$level eq "ipp_port"} {
    if {[regexp {^(link_|scan_in|scan_out)} $name]} {
      set expected south
    } elseif {[regexp {^sw_} $name]} {
      set expected north
    } else {
      set expected east
    }
    set span {}
  } else {
    if {[regexp {^(link|sw)([0-3])_} $name -> bus index]} {
      set expected [expr {$bus eq "sw" ? "north" : "south"}]
      set span [dict get $spans $index]
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]} $name -> direction bit] && $bit >= 8} {
      set expected south
      set span [dict get $spans [expr {($bit - 8) / 8}]]
    } elseif {[regexp {^arb} $name]} {
      set expected north
      set span [dict get $spans spine]
    } else {
      set expected south
      set span [dict get $spans spine]
    }
  }
  if {$edge ne $expected || ($span ne {} && ($x < [lindex $span 0] || $x > [lindex $span 1]))} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name is on the $edge edge at x [microns $x], expected $expected[expr {$span eq {} ? {} : " within [microns [lindex $span 0]] to [microns [lindex $span 1]]"}]"
    }
  }
  if {$level eq "ipp_group" && $edge in {east west}} {
    fail "pin $name is on the group's $edge edge"
  }
}
if {$misplaced == 0} {
  pass "pins: $checked signal pins on their designed sides"
}

# ROUTING LAYERS
regexp {M([0-9]+)-M([0-9]+)} $routing_layers -> bottom highest
if {$highest > $top_layer} {
  fail "the flow routes signals up to M$highest, above M$top_layer"
} else {
  pass "routing layers $routing_layers, within M$top_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      regexp {M([0-9]+)} [[$box getTechLayer] getName] -> number
      if {[$bterm getSigType] eq "SIGNAL" && $number > $top_layer} {
        incr high_pins
      }
      if {[$bterm getSigType] ne "SIGNAL" && $number > $supply_layer} {
        fail "supply pin [$bterm getName] on M$number, above M$supply_layer"
      }
    }
  }
}
if {$high_pins > 0} {
  fail "$high_pins signal pins above M$top_layer"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } elseif {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      regexp {M([0-9]+)} [$layer getName] -> number
      if {$number > $supply_layer} {
        fail "supply net [$net getName] uses M$number, above M$supply_layer"
        break
      }
    }
  }
}

# SCAN CHAINS
# A chain is followed from its input port through buffers and inverters to
# the scan input of the next flop, and so on to its output port. A scan flop
# is one of any size (flow/scan.tcl), as the ECO rounds leave them.
source flow/scan.tcl
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
    fail "register [$inst getName] is a $name, not a scan flop"
  }
}

proc next_link {net chain} {
  set targets {}
  set nets [list $net]
  # Hold repair after the tree strings up to a few dozen delay cells
  # into a link, so the search goes 64 cells deep.
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set following {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend targets port
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend targets $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set nets $following
  }
  return $targets
}

set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan chain $chain has no input"
    continue
  }
  set net [$port getNet]
  set length 0
  set done 0
  while {!$done} {
    set targets [next_link $net $chain]
    if {[llength $targets] != 1} {
      fail "scan chain $chain branches or stops after $length flops ([llength $targets] next links)"
      break
    }
    set target [lindex $targets 0]
    if {$target eq "port"} {
      set done 1
      break
    }
    if {[dict exists $seen [$target getId]]} {
      fail "scan chain $chain meets flop [$target getName] twice"
      break
    }
    dict set seen [$target getId] 1
    incr length
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "scan chain $chain ends at [$target getName], whose output is open"
      break
    }
  }
  if {$done} {
    lappend lengths $length
  }
}
if {$scan_chains != $chain_count} {
  fail "the flow builds $scan_chains chains, the target is $chain_count"
}
if {[llength $lengths] == $chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set total [tcl::mathop::+ {*}$lengths]
  if {$total != $scan_flops} {
    fail "the chains hold $total flops of $scan_flops"
  } elseif {$longest == 0 || ($longest - $shortest) > $chain_balance * $longest} {
    fail "scan chains of $shortest to $longest flops are not balanced within 10%"
  } else {
    pass "scan: $chain_count chains of $shortest to $longest flops, $total in all"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $level FAILED with $failures faults"
  exit 1
}
puts "check_floorplan: $level passed"
