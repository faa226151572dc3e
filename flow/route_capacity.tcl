# CAPACITY OVER BLOCKS AND MACROS
# The global router halves a layer in every gcell where a macro obstructs the
# layer below it. No net of the group vias down into a partition, so M6 over
# the partitions is counted at half its free tracks (run G20). Such a layer is
# counted double and halved again outside those macros, which leaves every
# gcell at the layer's own adjustment.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
# The halving keeps 0.6 um, a little more than one gcell, clear of the die
# edge and of the macros. A gcell that a macro edge crosses is halved by the
# router already, and the router's reduction of an edge without capacity, as
# in the part-filled gcells along the die edge, wraps around to about 65,530
# tracks.
set margin [expr {round(0.6 * $dbu)}]
foreach {layer master adjustment} $halved_layers {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend boxes [$inst getBBox]
    }
  }
  set_global_routing_layer_adjustment $layer [expr {2 * $adjustment - 1}]

  # Free spans of each column between the macros' x edges
  set edges [list [$die xMin] [$die xMax]]
  foreach box $boxes {
    lappend edges [$box xMin] [$box xMax]
  }
  set edges [lsort -integer -unique $edges]
  set free {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $x0 $y $x1 $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < [$die yMax]} {
      lappend free [list $x0 $y $x1 [$die yMax]]
    }
  }

  set regions 0
  foreach rect $free {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {$x0 + $margin}]
    set y0 [expr {$y0 + $margin}]
    set x1 [expr {$x1 - $margin}]
    set y1 [expr {$y1 - $margin}]
    if {$x1 > $x0 && $y1 > $y0} {
      set_global_routing_region_adjustment [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}] \
        -layer $layer -adjustment 0.5
      incr regions
    }
  }
  puts "capacity: $layer counted double, halved again in $regions regions outside [llength $boxes] $master"
}
