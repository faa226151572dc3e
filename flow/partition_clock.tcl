# PARTITION CLOCK BALANCE
# Sourced by flow/cts.tcl at a level with partitions, after the tree and its
# clock net repairs. The tree builder balances each partition's clock pin
# against the view's mean register latency, but coarsely: on the tree of run
# G30 the four copies' mean registers stood 22 to 118 ps ahead of the group's
# mean at SS, and the link inputs of u_port3, which join the group's pins by
# stubs that no cell may enter, missed setup by 93 ps after the global route.
# On the SLVT tree of run G31a a leaf buffer drove u_port1's clock pin over a
# wire of 100 ps, with 302 ps of slew at the pin, the same at SS and FF, so
# that the copy stood 6.5 ps ahead of the group's registers at SS and 43.4 ps
# behind them at FF.
#
# Each partition's clock pin therefore first gets a chain of
# partition_clock_repeater cells from its driver to a place beside the pin,
# no link of it longer than partition_clock_wire_length um, in a straight
# line.
#
# A copy's offset is then its clock pin's arrival plus the view's mean
# register latency, less the level's mean register arrival, at each loaded
# corner, and it is judged at the first corner, on placement estimates for
# the late copies and on a global route for the balance (below). With the
# repeaters u_port1 stood 41.6 ps late at SS in run G31b, so a copy whose
# offset lies more than partition_clock_window ps above
# partition_clock_target takes its repeaters' input from nearer the tree's
# root. Each copy whose offset then
# lies more than the window below the target gets a chain of
# partition_clock_buffer cells ahead of its clock pin, one for each
# partition_clock_buffer_delay ps, beside the pin; the arrivals are timed
# again after each pass. A copy still outside the window is reported.
set partition_clock_estimate -placement

proc partition_view_latency {block corner} {
  set file [open build/$block/views/${block}_${corner}_cts.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} $text -> latency]} {
    error "partition clock: no clock tree path in the view of $block at $corner"
  }
  return $latency
}

# A dict of partition instance names, each a dict of corner and offset in ps.
proc partition_offsets {} {
  global blocks corners partition_clock_estimate
  set block [ord::get_db_block]
  estimate_parasitics $partition_clock_estimate
  # The means come first: they time the design, which the pins' arrivals
  # read.
  set means {}
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set offsets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $blocks $master] < 0} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0] rise]
    foreach corner $corners {
      if {![dict exists $arrival clk $corner]} {
        error "partition clock: no arrival at [$inst getName]/clk at $corner"
      }
      set pin [sta::time_sta_ui [dict get $arrival clk $corner]]
      dict set offsets [$inst getName] $corner \
        [expr {$pin + [partition_view_latency $master $corner] - [dict get $means $corner]}]
    }
  }
  return $offsets
}

# A copy is judged by its offset at the first corner. At SS the link
# header bits' setup binds: in run G31e, judged on the mean of SS and FF,
# u_port3 stood 17.7 ps ahead at SS and its link inputs missed setup by
# 19.3 ps after the global route, while at FF one link input missed hold,
# by 2.1 ps, on views whose minimum was still -20 ps. The level's target
# therefore sets the copies a little late at SS.
proc offset_measure {by_corner} {
  global corner
  return [dict get $by_corner $corner]
}

proc print_offsets {label offsets} {
  dict for {name by_corner} $offsets {
    puts "partition clock: $label $name [join [lmap {corner offset} $by_corner {format "%s %+.1f ps" $corner $offset}] {, }]"
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach name {partition_clock_buffer partition_clock_repeater} {
  if {[[ord::get_db] findMaster [set $name]] eq "NULL"} {
    error "partition clock: no cell [set $name] ($name)"
  }
}
set chain_master [[ord::get_db] findMaster $partition_clock_buffer]
set repeater_master [[ord::get_db] findMaster $partition_clock_repeater]
set chain_cells 0

# A cell of master, placed at x y in database units, between net and a new
# net, which it returns.
proc chain_cell {master net x y} {
  global chain_cells
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master partition_clkdelay_$chain_cells]
  set delayed [odb::dbNet_create $block partition_clkdelay_net_$chain_cells]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  incr chain_cells
  return $delayed
}

proc net_driver {net} {
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      return [$other getInst]
    }
  }
  return NULL
}

# Repeaters from net's driver to a place beside the copy's clock pin, no
# link longer than partition_clock_wire_length um, in a straight line; the
# copy's pin then hangs on the last. Their names are kept for a rebuild.
proc repeat_to_pin {name net} {
  global partition_clock_wire_length repeater_master pin_places repeaters dbu chain_cells
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm clk]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "partition clock: [$net getName] has no driving cell"
  }
  lassign [$driver getLocation] dx dy
  lassign [dict get $pin_places $name] px py
  set length [expr {double(abs($px - $dx) + abs($py - $dy)) / $dbu}]
  set count [expr {max(1, int(ceil($length / $partition_clock_wire_length)))}]
  set cells {}
  for {set step 1} {$step <= $count} {incr step} {
    lappend cells partition_clkdelay_$chain_cells
    set net [chain_cell $repeater_master $net [expr {$dx + ($px - $dx) * $step / double($count)}] \
      [expr {$dy + ($py - $dy) * $step / double($count)}]]
  }
  $iterm disconnect
  $iterm connect $net
  dict set repeaters $name $cells
  puts [format "partition clock: %d repeaters over %.1f um from %s to %s/clk" $count $length \
    [$driver getName] $name]
}

# A buffer whose output net has lost its last load is taken out, and so on
# up the tree.
proc remove_dead {net} {
  set block [ord::get_db_block]
  set removed 0
  while {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $up
  }
  return $removed
}

# Pin drivers
print_offsets tree [partition_offsets]
set pin_places {}
set repeaters {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $blocks [[$inst getMaster] getName]] < 0} {
    continue
  }
  lassign [[$inst findITerm clk] getAvgXY] found px py
  if {!$found} {
    error "partition clock: [$inst getName]/clk has no shape"
  }
  dict set pin_places [$inst getName] [list $px $py]
  repeat_to_pin [$inst getName] [[$inst findITerm clk] getNet]
}
global_connect
detailed_placement

# Late copies
# A copy whose offset stands late by more than the window gets its repeaters
# again from the tree nearer the root: from the first net up the tree,
# through buffers alone, whose arrival at the first corner is earlier than
# that of the net they start from by at least the copy's lateness. The old
# repeaters, and the tree's buffers that drove nothing else, are taken out.
# The new repeaters' delay differs from the old, so the copies are timed
# again and moved up to three times.
proc net_arrival {net} {
  global corner
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrival clk $corner]} {
        return [list [$iterm getInst] [sta::time_sta_ui [dict get $arrival clk $corner]]]
      }
    }
  }
  return {}
}
for {set pass 0} {$pass < 3} {incr pass} {
  set offsets [partition_offsets]
  print_offsets "repeated, pass $pass" $offsets
  set moved 0
  dict for {name by_corner} $offsets {
    set late [expr {[offset_measure $by_corner] - $partition_clock_target}]
    if {$late <= $partition_clock_window} {
      continue
    }
    set first [$block findInst [lindex [dict get $repeaters $name] 0]]
    set net [[$first findITerm A] getNet]
    set start [net_arrival $net]
    if {$start eq ""} {
      continue
    }
    lassign $start driver from
    set tap ""
    while {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
      set up [[$driver findITerm A] getNet]
      set found [net_arrival $up]
      if {$found eq ""} {
        break
      }
      lassign $found driver time
      if {$from - $time >= $late} {
        set tap $up
        break
      }
    }
    if {$tap eq ""} {
      puts "partition clock: no net up the tree clocks $name/clk [format %.1f $late] ps earlier"
      continue
    }
    set iterm [[$block findInst $name] findITerm clk]
    $iterm disconnect
    foreach cell [dict get $repeaters $name] {
      set inst [$block findInst $cell]
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
    set old_name [$net getName]
    repeat_to_pin $name $tap
    set dead [remove_dead $net]
    puts [format "partition clock: %s/clk from %s, %.1f ps ahead of %s, %d buffers of the tree taken out" \
      $name [$tap getName] [expr {$from - $time}] $old_name $dead]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  global_connect
  detailed_placement
}

# Global route
# The balance below times the copies on a global route of the level, made
# here and made again by the route stage. Placement estimates time the
# copies' long pin wires slower than the routes do: in run G32, balanced on
# them, the four copies stood +14.9, +11.0, -0.2 and +2.7 ps from the
# level's mean at SS after this step, and -7.2, +4.3, -15.2 and -32.0 ps on
# the route stage's estimate, where u_port3's link inputs missed setup by
# 24.4 ps. The repeaters and the late copies above are placed on
# placement estimates, which is coarse enough for them.
if {[info exists halved_layers]} {
  source flow/route_capacity.tcl
}
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion
set partition_clock_estimate -global_routing

# Balance
set offsets [partition_offsets]
print_offsets before $offsets
for {set pass 0} {$pass < 3} {incr pass} {
  set added 0
  dict for {name by_corner} $offsets {
    set offset [offset_measure $by_corner]
    if {$offset >= $partition_clock_target - $partition_clock_window} {
      continue
    }
    set count [expr {int(round(($partition_clock_target - $offset) / $partition_clock_buffer_delay))}]
    if {$count < 1} {
      continue
    }
    set iterm [[$block findInst $name] findITerm clk]
    lassign [dict get $pin_places $name] x y
    set net [$iterm getNet]
    for {set step 0} {$step < $count} {incr step} {
      set net [chain_cell $chain_master $net $x $y]
    }
    $iterm disconnect
    $iterm connect $net
    puts "partition clock: pass $pass, $count cells ahead of $name/clk"
    incr added
  }
  if {$added == 0} {
    break
  }
  global_connect
  detailed_placement
  set offsets [partition_offsets]
}
dict for {name by_corner} $offsets {
  set offset [offset_measure $by_corner]
  if {$offset > $partition_clock_target + $partition_clock_window} {
    puts "partition clock: $name stands late and is left"
  } elseif {$offset < $partition_clock_target - $partition_clock_window} {
    puts "partition clock: $name stands early and is left"
  }
}
print_offsets after $offsets
puts "partition clock: $chain_cells cells in all"
