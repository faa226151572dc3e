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

# REGISTERS AT THE PINS
# A register whose input comes from a pin with a short budget and whose
# output has a whole cycle is pulled by the placer towards its many loads, far
# from the pin. A level lists such registers in pin_registers: patterns of
# register names, the bus and the range of its bits whose mean x they stand
# at, and the height above the core's bottom edge. They are set in rows
# there, fixed through global placement, and then legalized with the rest.
set pinned {}
if {[info exists pin_registers]} {
  set dbu [$block getDbUnitsPerMicron]
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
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
    set registers {}
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend registers $inst
          break
        }
      }
    }
    if {[llength $registers] == 0} {
      error "place: pin_registers $patterns finds no register"
    }
    set width [tcl::mathop::+ {*}[lmap inst $registers {[$inst getMaster] getWidth}]]
    set per_row [expr {max(1, int(ceil(sqrt([llength $registers]) * 1.5)))}]
    set row_width [expr {$width / [llength $registers] * $per_row}]
    set x0 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $row_width / 2}]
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
      lappend pinned $inst
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      incr index
    }
    puts "place: [llength $registers] registers of $patterns set at $bus\[$low:$high\]"
  }
}

global_placement -density $place_density -timing_driven -routability_driven

foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source flow/scan.tcl
stitch_scan_chains $scan_cell $scan_chains BUFx2_ASAP7_75t_L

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
