source flow/common.tcl
read_db $build/routed.odb
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/eco

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/routed.spef
foreach corner_name $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}] $build/eco/routed.spef
}
source flow/reports.tcl
write_reports routed

# CELLS BEFORE THE REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SETUP, THEN HOLD AT EVERY LOADED CORNER
# The hold margin of 6 ps leaves inside the partition what flat timing loses
# against the partition alone (4 to 6 ps).
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 6 -max_buffer_percent 10
# Inputs whose own paths spread wider than their window (flow/input_hold.tcl).
# The new nets have no parasitics until they are routed, so the passes see
# each cell's own delay only.
if {[info exists input_hold]} {
  source flow/input_hold.tcl
  repair_input_hold {*}$input_hold 8 {}
}

# LEGALIZATION
# Only new and resized cells may move, so every other cell is locked around
# the legalizer and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wires, so that the
# incremental router connects it afresh.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt

# INCREMENTAL ROUTE
# Twelve threads, as in the first detailed route, since the result depends on
# the count.
set_thread_count 12
detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed 1 -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/eco.odb
