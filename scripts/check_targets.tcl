set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/final.odb"}]
read_db $database

# A test case can change the database before it is judged.
if {[info exists ::env(PATCH)]} {
  source $::env(PATCH)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults 0

proc verdict {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    incr ::faults
    puts "FAIL $message"
  }
}

proc square_microns {area} {
  return [expr {$area / $::dbu / $::dbu}]
}

# LIMITS
set slvt_limit 28.0
set channel_limit 10.0

# CELLS
# Taps count as placed cells. Fillers and decaps have no signal pin and fill
# whatever is left after routing, so they are left out.
set partitions {}
set macros {}
set cells 0
set slvt 0
set flops {}
set gates {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name eq "ipp_port"} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals == 0 && [$master getType] ne "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {$signals == 0} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match ICG* $name]} {
    lappend gates $inst
  } elseif {[$master isSequential]} {
    lappend flops $inst
  }
}

# UTILIZATION
# Two figures: cells and macros over the core, and cells over the core that
# is left free by the macros, the partitions and their keep-outs. The
# specification gives a starting utilization and no limit, so both are
# reported only.
proc box_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0.0
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $x1 && $bx2 >= $x2} {
        lappend spans [list $by1 $by2]
      }
    }
    set covered 0
    set top -1e18
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      set y1 [expr {max($y1, $top)}]
      if {$y2 > $y1} {
        set covered [expr {$covered + $y2 - $y1}]
        set top $y2
      }
    }
    set area [expr {$area + double($x2 - $x1) * $covered}]
  }
  return $area
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set blocked {}
foreach inst [concat $macros $partitions] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lappend blocked [list \
    [expr {max([$box xMin] - [lindex $margin 0], [$core xMin])}] [expr {max([$box yMin] - [lindex $margin 1], [$core yMin])}] \
    [expr {min([$box xMax] + [lindex $margin 2], [$core xMax])}] [expr {min([$box yMax] + [lindex $margin 3], [$core yMax])}]]
}
set free_area [expr {$core_area - [box_area $blocked]}]
puts [format "utilization %.1f%%: %.0f um2 of cells and %.0f um2 of macros in a core of %.0f um2" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [square_microns $cell_area] [square_microns $macro_area] [square_microns $core_area]]
puts [format "cell utilization %.1f%% of the %.0f um2 that macros and keep-outs leave free" \
  [expr {100.0 * $cell_area / $free_area}] [square_microns $free_area]]

# SLVT
set share [expr {$cells == 0 ? 100.0 : 100.0 * $slvt / $cells}]
verdict [expr {$cells > 0 && $share <= $slvt_limit}] [format "SLVT %.2f%% of %d cells (%d), limit %.0f%%" $share $cells $slvt $slvt_limit]

# CLOCK GATING
# A clock or a test enable is followed back from its pin through buffers and
# inverters to a port or to the output of a clock gate. Each net is followed
# once, because the clock nets have thousands of pins.
set origins [dict create]

proc origin_of {net} {
  if {$net eq "NULL"} {
    return {open 0}
  }
  set id [$net getId]
  if {[dict exists $::origins $id]} {
    return [dict get $::origins $id]
  }
  set origin {undriven 0}
  if {[llength [$net getBTerms]] > 0} {
    set origin [list [[lindex [$net getBTerms] 0] getName] 0]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set origin {gate 0}
    } elseif {[regexp {^(BUF|HB|INV)} $name]} {
      lassign [origin_of [[$inst findITerm A] getNet]] origin inverted
      set origin [list $origin [expr {[string match INV* $name] ? !$inverted : $inverted}]]
    } else {
      set origin [list [$inst getName] 0]
    }
  }
  dict set ::origins $id $origin
  return $origin
}

proc source_of {iterm} {
  return [origin_of [$iterm getNet]]
}

set gated 0
set strays 0
foreach flop $flops {
  lassign [source_of [$flop findITerm CLK]] origin
  if {$origin eq "gate"} {
    incr gated
  } elseif {$origin ne "clk"} {
    incr strays
    if {$strays <= 5} {
      verdict 0 "flop [$flop getName] is clocked from $origin"
    }
  }
}
set gated_share [expr {[llength $flops] == 0 ? 0.0 : 100.0 * $gated / [llength $flops]}]
puts [format "clock gating: %d of %d flops (%.1f%%) behind %d clock gates" $gated [llength $flops] $gated_share [llength $gates]]

set open_gates 0
foreach gate $gates {
  lassign [source_of [$gate findITerm SE]] origin inverted
  if {$origin ne "scan_en" || $inverted} {
    incr open_gates
    if {$open_gates <= 5} {
      verdict 0 "clock gate [$gate getName] has its test enable on $origin[expr {$inverted ? " inverted" : ""}], not on scan_en"
    }
  }
}
if {$strays == 0 && $open_gates == 0} {
  verdict [expr {[llength $gates] > 0}] "clock gates: [llength $gates], every test enable on scan_en, every flop clocked from clk"
}

# CHANNELS
# The gaps between neighbouring partitions are channels, except the one
# that holds the spine's macros.
if {$level eq "ipp_group"} {
  set strips [lsort -integer -index 1 [lmap inst $partitions {list $inst [[$inst getBBox] xMin]}]]
  set channels {}
  foreach west [lrange $strips 0 end-1] east [lrange $strips 1 end] {
    set x1 [[[lindex $west 0] getBBox] xMax]
    set x2 [[[lindex $east 0] getBBox] xMin]
    set pair "[[lindex $west 0] getName] and [[lindex $east 0] getName]"
    set spine 0
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] >= $x1 && [$box xMax] <= $x2} {
        set spine 1
      }
    }
    set width [expr {($x2 - $x1) / $dbu}]
    if {$spine} {
      puts [format "spine: %.3f um between %s" $width $pair]
    } else {
      lappend channels $width
      verdict [expr {$width >= 0 && $width <= $channel_limit}] [format "channel %.3f um between %s, limit %.0f um" $width $pair $channel_limit]
    }
  }
  verdict [expr {[llength $partitions] == 4 && [llength $channels] == 2}] \
    "[llength $partitions] partitions with [llength $channels] channels and the spine between them"
}

# MACRO ORIENTATION
# The filter columns alternate MY and R0 from the west, so that each pair
# faces across its channel. The buffer columns do the same flipped north to
# south, R180 and MX, with their read data pins at the top. The link and result RAMs
# are mirrored, with their pins towards the control column along the
# spine-facing edge.
if {$level eq "ipp_port"} {
  set columns {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master in {fakeram7_256x32 fakeram_32x46}} {
      verdict [expr {[$inst getOrient] eq "MY"}] "macro [$inst getName] is [$inst getOrient], expected MY"
    } else {
      dict lappend columns "$master [[$inst getBBox] xMin]" $inst
    }
  }
  set wrong 0
  set counts {}
  foreach {master pair} {fakeram_256x64 {MY R0} fakeram_256x128 {R180 MX}} {
    set index 0
    foreach key [lsort -integer -index 1 [dict keys $columns "$master *"]] {
      set expected [lindex $pair [expr {$index % 2}]]
      foreach inst [dict get $columns $key] {
        if {[$inst getOrient] ne $expected} {
          incr wrong
          verdict 0 "macro [$inst getName] in column $index of $master is [$inst getOrient], expected $expected"
        }
      }
      incr index
    }
    lappend counts $index
  }
  verdict [expr {$wrong == 0 && $counts eq {4 4}}] "macros: [lindex $counts 0] columns of filters and [lindex $counts 1] of buffers, each pair facing its channel"
}

if {$faults > 0} {
  puts "check_targets: $level FAILED with $faults faults"
  exit 1
}
puts "check_targets: $level passed"
