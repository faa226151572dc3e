# SCAN-ENABLE TREE
# repair_design builds the scan enable's fanout as it repairs slew and wire
# length, and on run P57 that gave chains: after the first ECO round the
# deepest of the 19,363 loads (SE pins of scan flops and clock gates, and the
# SRAM enable gates) sat 30 buffers below the port buffer, through 475
# buffers, and the partition alone missed setup in mode shift by 1,194.9 ps
# at SS (flat run F2). Where the deepest load lies more than max_depth
# buffers below the port's own cells (always with a max_depth of -1, as at
# placement, where the loads share one net), every buffer below those cells
# is taken out. The loads then get a tree built by recursive bisection of
# their pins' places: leaves of up to leaf_size loads, each within one macro
# column and driven by a buffer at their centre, and branches of up to branch_size buffers above
# them, until the port's cells drive a single level. The port's own cells
# are the single-load buffers right after the port (its hold buffer and port
# buffer), and they stay so that the port keeps its minimum delay.
# A load more than 60 um from its driver is reached through repeaters on
# the line between them: in an ECO round the repairs read no wire on the
# new nets, and P57's closing round left the top level's inputs at up to
# 879 ps of slew at SS against 320 (sign-off's electrical check). The new
# cells are left in place for the caller to legalize. A partition's load is
# its scan_en pin, on its edge.

# Splits items, each {object x y}, into groups of at most size items, halving
# along the wider side each time.
proc bisect_places {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_places [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [bisect_places [lrange $sorted $half end] $size]]
}

# Joins a load at (x, y) to a net driven from (from_x, from_y), through
# repeaters of master at most reach apart on the straight line between them.
# Returns the number of repeaters.
proc join_within_reach {block master name net from_x from_y item reach} {
  lassign $item iterm x y
  set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set count [expr {int(ceil(double($distance) / $reach)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set repeater [odb::dbInst_create $block $master ${name}_r$index]
    set next [odb::dbNet_create $block ${name}_r${index}_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    set fraction [expr {double($index) / ($count + 1)}]
    $repeater setLocation [expr {round($from_x + ($x - $from_x) * $fraction)}] [expr {round($from_y + ($y - $from_y) * $fraction)}]
    $repeater setPlacementStatus PLACED
    set net $next
  }
  $iterm connect $net
  return [expr {max($count, 0)}]
}

# Splits items between the macro columns: an item's column counts the macro
# centres to its west. A leaf that spans a macro column crosses it on M2 or
# M4, which have no track over the macros (run P64's global route).
proc split_by_columns {items} {
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set columns [dict create]
  foreach item $items {
    set column 0
    foreach centre $centres {
      if {$centre < [lindex $item 1]} {
        incr column
      }
    }
    dict lappend columns $column $item
  }
  return [dict values $columns]
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc rebuild_scan_enable_tree {port max_depth leaf_size branch_size leaf_cell branch_cell prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [expr {60 * [$block getDbUnitsPerMicron]}]
  set root [[$block findBTerm $port] getNet]
  # The port's own cells: single-load buffers right after the port, at most two.
  set kept 0
  while {$kept < 2} {
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_tree_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    incr kept
  }
  # The buffers below them, and their loads, level by level.
  set buffers {}
  set sinks {}
  set frontier [list $root]
  set depth 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          set box [$iterm getBBox]
          lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set frontier $next
  }
  puts "scan enable: [llength $sinks] loads, [llength $buffers] buffers below the port's $kept cells, $depth deep"
  if {$depth <= $max_depth} {
    return 0
  }
  # Out with the old buffers and their nets.
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  # The new tree, from the leaves up.
  set items $sinks
  set size $leaf_size
  set master [$db findMaster $leaf_cell]
  set level 0
  set added 0
  while {[llength $items] > $branch_size} {
    set next {}
    if {$level == 0} {
      set groups {}
      foreach column [split_by_columns $items] {
        lappend groups {*}[bisect_places $column $size]
      }
    } else {
      set groups [bisect_places $items $size]
    }
    foreach group $groups {
      set name ${prefix}_${level}_[llength $next]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set repeater_master [$db findMaster $branch_cell]
      foreach item $group {
        incr added [join_within_reach $block $repeater_master ${name}_[[[lindex $item 0] getInst] getId] $net $x $y $item $reach]
      }
      set box [$buffer getBBox]
      $buffer setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr added
    }
    puts "scan enable: level $level, [llength $groups] buffers ([$master getName]) for [llength $items] loads"
    set items $next
    set size $branch_size
    set master [$db findMaster $branch_cell]
    incr level
  }
  set driver_x 0
  set driver_y 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  foreach bterm [$root getBTerms] {
    set box [$bterm getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach item $items {
    incr added [join_within_reach $block [$db findMaster $branch_cell] ${prefix}_top_[[[lindex $item 0] getInst] getId] $root $driver_x $driver_y $item $reach]
  }
  puts "scan enable: [llength $items] loads on the port's cells; [llength $buffers] buffers taken out, $added added"
  return [expr {[llength $buffers] + $added}]
}
