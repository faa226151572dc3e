source flow/common.tcl
read_db $build/pdn.odb
source flow/session.tcl

# GLOBAL PLACEMENT
# A pin that joins a partition pin alone is a short stub behind the
# partition's own port buffer, so its net is left as it is.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  if {[[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
remove_buffers
buffer_ports -inputs -outputs

# REGISTERS SET IN ROWS
# A register whose input comes from a pin with a short budget and whose
# output has a whole cycle is pulled by the placer towards its many loads, far
# from the pin. A level lists such registers in pin_registers: patterns of
# register names, the bus and the range of its bits whose mean x they stand
# at, and the height above the core's bottom edge. A register group that the
# placer, which sees only wire length, would put in a channel between macro
# columns while its wires run across a column, is listed in place_registers:
# patterns and a box in um, over whose rows it is spread evenly, bit by bit.
# Both are fixed through global placement and then legalized with the rest.
proc registers_matching {patterns} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    error "place: $patterns finds no register"
  }
  return $registers
}

proc by_bit {a b} {
  set name_a [$a getName]
  set name_b [$b getName]
  regexp {(\d+)\\?\][^\[]*$} $name_a -> bit_a
  regexp {(\d+)\\?\][^\[]*$} $name_b -> bit_b
  if {[info exists bit_a] && [info exists bit_b] && $bit_a != $bit_b} {
    return [expr {$bit_a - $bit_b}]
  }
  return [string compare $name_a $name_b]
}

proc set_in_rows {registers centre height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
  set width [tcl::mathop::+ {*}[lmap inst $registers {[$inst getMaster] getWidth}]]
  set per_row [expr {max(1, int(ceil(sqrt([llength $registers]) * 1.5)))}]
  set row_width [expr {$width / [llength $registers] * $per_row}]
  set x0 [expr {round($centre - $row_width / 2)}]
  set row_index 0
  while {[lindex $rows $row_index 1] < round($height * $dbu)} {
    incr row_index
  }
  set index 0
  set x $x0
  foreach inst $registers {
    if {$index > 0 && $index % $per_row == 0} {
      incr row_index
      set x $x0
    }
    set row [lindex $rows $row_index 0]
    set site [[$row getSite] getWidth]
    set origin [$row getOrigin]
    set x [expr {max([[$row getBBox] xMin], [lindex $origin 0] + (($x - [lindex $origin 0] + $site - 1) / $site) * $site)}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex $origin 1]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr index
  }
}

set pinned {}
set dbu [$block getDbUnitsPerMicron]
if {[info exists pin_registers]} {
  foreach {patterns bus low high height} $pin_registers {
    set xs {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      set bterm [$block findBTerm "$bus\[$bit\]"]
      if {$bterm eq "NULL"} {
        error "place: no pin $bus\[$bit\]"
      }
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set registers [registers_matching $patterns]
    set_in_rows $registers [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $height
    lappend pinned {*}$registers
    puts "place: [llength $registers] registers of $patterns set at $bus\[$low:$high\]"
  }
}
if {[info exists place_registers]} {
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
  foreach {patterns x0 y0 x1 y1} $place_registers {
    set registers [lsort -command by_bit [registers_matching $patterns]]
    set box_rows {}
    foreach entry $rows {
      set box [[lindex $entry 0] getBBox]
      if {[$box yMin] >= $y0 * $dbu && [$box yMax] <= $y1 * $dbu && [$box xMin] <= $x0 * $dbu && [$box xMax] >= $x1 * $dbu} {
        lappend box_rows [lindex $entry 0]
      }
    }
    if {[llength $box_rows] == 0} {
      error "place: no whole row in ($x0, $y0) to ($x1, $y1) um"
    }
    set per_row [expr {int(ceil([llength $registers] / double([llength $box_rows])))}]
    set pitch [expr {($x1 - $x0) * $dbu / $per_row}]
    set index 0
    foreach inst $registers {
      set row [lindex $box_rows [expr {$index / $per_row}]]
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set x [expr {round($x0 * $dbu + ($index % $per_row) * $pitch)}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$origin + (($x - $origin) / $site) * $site}] [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      lappend pinned $inst
      incr index
    }
    puts "place: [llength $registers] registers of $patterns spread over ($x0, $y0) to ($x1, $y1) um, $per_row a row"
  }
}

# REGISTERS BESIDE MACRO PINS
# Left to the placer, a quarter of the two east lanes' write-queue entries
# went east of their macro column or into the north band, and their write
# data crossed the column over the macros, where M2 to M4 have no tracks
# (run P23). Each bit's entries are therefore set in one row beside the macro
# that they feed, on its pin side, bits spread evenly over the macro's height
# and entries a step apart, the first nearest the macro. Packed at the data
# pins' own rows instead, the entries filled the strip and global routing
# overflowed 91,000 edges. A level lists the macro, a pin that shows its
# side, the bit count, the register names with %d for the bit, the bit of
# the macro's first pin and the step in um. Bits run the way the pins do, so
# in a macro flipped north to south the first bit is at the top.
proc plain_name {name} {
  regsub {\$_.*$} [string map {\\ {}} $name] {} name
  return $name
}

if {[info exists pin_column_registers]} {
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [plain_name [$inst getName]] $inst
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set rows [$block getRows]
  foreach {macro pin count names offset step} $pin_column_registers {
    set macro_inst [$block findInst $macro]
    if {$macro_inst eq "NULL"} {
      error "place: no macro $macro"
    }
    set macro_box [$macro_inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set pin_box [[$macro_inst findITerm "$pin\[0\]"] getBBox]
    set west [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]}]
    set rising [expr {[$pin_box yMin] < [[[$macro_inst findITerm "$pin\[[expr {$count - 1}]\]"] getBBox] yMin]}]
    set placed 0
    for {set index 0} {$index < $count} {incr index} {
      set offset_y [expr {round(($index + 0.5) * [$macro_box getDY] / $count)}]
      set pin_y [expr {$rising ? [$macro_box yMin] + $offset_y : [$macro_box yMax] - $offset_y}]
      set edge [expr {$west ? [$macro_box xMin] - $halo : [$macro_box xMax] + $halo}]
      set row NULL
      foreach candidate $rows {
        set box [$candidate getBBox]
        if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMin] <= $edge + $dbu && $edge - $dbu <= [$box xMax]} {
          set row $candidate
          break
        }
      }
      if {$row eq "NULL"} {
        error "place: no row beside $macro $pin\[$index\]"
      }
      set row_y [lindex [$row getOrigin] 1]
      set edge [expr {$west ? min($edge, [[$row getBBox] xMax]) : max($edge, [[$row getBBox] xMin])}]
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set column 0
      foreach format $names {
        set name [format $format [expr {$index + $offset}]]
        if {![dict exists $by_name $name]} {
          error "place: no register $name"
        }
        set inst [dict get $by_name $name]
        set width [[$inst getMaster] getWidth]
        set x [expr {round($west ? $edge - $width - $column * $step * $dbu : $edge + $column * $step * $dbu)}]
        while 1 {
          set x [expr {$origin + (($x - $origin + ($west ? 0 : $site - 1)) / $site) * $site}]
          set clash {}
          foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
            if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
              set clash $span
              break
            }
          }
          if {$clash eq {}} break
          set x [expr {$west ? [lindex $clash 0] - $width : [lindex $clash 1]}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $x [expr {$x + $width}]]
        lappend pinned $inst
        incr placed
        incr column
      }
    }
    puts "place: $placed registers beside $macro $pin"
  }
}

global_placement -density $place_density -timing_driven -routability_driven

foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source flow/scan.tcl
stitch_scan_chains $scan_chains BUFx2_ASAP7_75t_L

# SCAN-ENABLE TREE
# Built ahead of the design repair, which would make the enable's fanout into
# chains (flow/scan_enable_tree.tcl).
source flow/scan_enable_tree.tcl
rebuild_scan_enable_tree scan_en -1 48 12 BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L scan_en_tree

# DESIGN REPAIR
# Repeaters on the group's crossings land over a partition and need a longer
# move than the legalizer's default to reach a row in a channel.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {2000 400}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
write_db $build/placed.odb

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
write_reports placed
write_def $build/placed.def
