# Plain flops become scan flops after the floorplan and are stitched by
# location after global placement. No SDFH size has a Q output, so every
# chain inverts at each flop. The kit has no scan flop with an asynchronous
# reset.

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A scan flop is any register with a scan input and a scan enable, whatever
# its size, since the ECO rounds size some of them up from the x1 that the
# swap places.
proc is_scan_flop {master} {
  return [expr {[$master isSequential] && ![$master isBlock]
    && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc swap_scan_flops {plain scan enable} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan]
  set enable_net [port_net $enable]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $plain} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        error "scan: register [$inst getName] is a [$master getName], which has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to $scan"
  if {$swapped == 0} {
    error "scan: no $plain flops found"
  }
}

# The flops behind one clock gate can stand on both sides of a macro column
# (a write-queue entry spans all four lanes). Taken by y alone, the chain
# crossed the column at nearly every link, over the macros where M2 to M4
# have no tracks (run P23: 383 of the global router's overflowed edges on 41
# such links). The group is cut where its flops leave more than 8 um free in
# x, and the chain takes each part in turn, west to east, alternately up and
# down, starting upwards when north is true.
proc order_by_column {members north} {
  set gap [expr {8 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set parts {}
  set part {}
  set last {}
  foreach entry [lsort -integer -index 1 $members] {
    if {$last ne {} && [lindex $entry 1] - $last > $gap} {
      lappend parts $part
      set part {}
    }
    lappend part $entry
    set last [lindex $entry 1]
  }
  lappend parts $part
  set order {}
  foreach part $parts {
    if {$north} {
      lappend order {*}[lsort -integer -index 2 $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $part]
    }
    set north [expr {!$north}]
  }
  return $order
}

proc stitch_scan_chains {chains buffer_cell} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      set box [$inst getBBox]
      set clock [[[$inst findITerm CLK] getNet] getName]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
    }
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }

  # Each chain takes a vertical strip of equal count, up its west half and
  # back down its east half, so that it starts and ends at the south edge.
  # Flops behind one clock gate follow each other, because every shift path
  # between two gated branches has the skew of the two subtrees to hold.
  set flops [lsort -integer -index 1 $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
    set groups {}
    foreach entry $strip {
      dict lappend groups [lindex $entry 3] $entry
    }
    set west {}
    set east {}
    dict for {clock members} $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $members {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set count [llength $members]
      if {$sum_x / $count < $middle} {
        lappend west [list [expr {$sum_y / $count}] [order_by_column $members 1]]
      } else {
        lappend east [list [expr {$sum_y / $count}] [order_by_column $members 0]]
      }
    }
    set order {}
    foreach group [concat [lsort -integer -index 0 $west] [lsort -integer -decreasing -index 0 $east]] {
      lappend order {*}[lindex $group 1]
    }

    set net [port_net "scan_in\[$chain\]"]
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $lengths]_[$flop getId]"]
        [$flop findITerm QN] connect $net
      }
    }

    # The RTL ties scan_out low, so the port leaves its constant for the chain.
    # A constant net that keeps other loads is renamed, because a netlist
    # written with the port's name on it would drive the port twice.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
      } else {
        $old rename "scan_out_tie_$chain"
      }
    }
    # The last flop drives the port through a buffer of its own, because the
    # port's wire would otherwise load a flop that also drives logic.
    set last [lindex $order end 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    $port connect $net
    lappend lengths [llength $order]
  }
  puts "scan: $chains chains of [join $lengths {, }] flops"
}
