source scripts/flat_timing_common.tcl
set summary_file $out/partition_summary.txt
write_summary $summary_file incomplete
file delete -force $out/partition_paths.rpt

# NETLIST
read_verilog [need [setting PORT_NETLIST build/ipp_port/views/ipp_port.v]]
if {![link_design -no_black_boxes ipp_port]} {
  error "ipp_port does not link"
}

# PARASITICS
if {$parasitics eq "spef"} {
  if {![read_spef [need [setting PORT_SPEF build/ipp_port/views/ipp_port_$corner.spef]]]} {
    error "the partition's SPEF was not read"
  }
  check_annotation $out/partition_parasitics.txt partition_
}

# CONSTRAINTS
read_constraints [setting PORT_SDC constraints/ipp_port.$mode.sdc]

# TIMING ALONE
# get_property on a pin before the first timing update crashes this sta, so
# the worst slacks come first.
figure partition_setup_worst_ps [worst_slack max]
figure partition_hold_worst_ps [worst_slack min]
set registers [all_registers -cells]
figure partition_setup_inside_ps [worst_of $out/partition_paths.rpt "setup inside" -path_delay max -from $registers -to $registers]
figure partition_hold_inside_ps [worst_of $out/partition_paths.rpt "hold inside" -path_delay min -from $registers -to $registers]

# PORT DELAYS
# The delay between each port and its first or last cell, as the partition is
# timed alone with the budget's driver and load. The flat run takes it off its
# own arrivals and requireds at those cells, so that both are compared at the
# pin and the driver model is not counted twice.
set delays {}
set top [sta::top_instance]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [$top find_pin $name]
  set input [expr {[get_property $port direction] eq "input"}]
  if {[sta::is_clock_src $pin]} {
    continue
  }
  set at_port [pin_times $pin]
  if {![dict size $at_port]} {
    continue
  }
  foreach leaf [leaf_pins $pin] {
    if {[$leaf is_top_level_port] || ($input && ![$leaf is_load]) || (!$input && ![$leaf is_driver])} {
      continue
    }
    set at_leaf [pin_times $leaf]
    set timed [expr {$input ? $at_leaf : $at_port}]
    set delay [list checked [expr {[dict exists $timed required_max_rise] || [dict exists $timed required_max_fall]}]]
    foreach key {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      if {[dict exists $at_port $key] && [dict exists $at_leaf $key]} {
        set difference [expr {[dict get $at_leaf $key] - [dict get $at_port $key]}]
        dict set delay $key [expr {$input ? $difference : -$difference}]
      }
    }
    dict set delays $name [get_full_name $leaf] $delay
  }
}
figure partition_ports_timed [dict size $delays]

set reference [open $out/partition_delays.tcl w]
puts $reference [list set partition_delays $delays]
puts $reference [list set partition_figures $figures]
close $reference

write_summary $summary_file [expr {[llength $failures] ? "fail" : "pass"}]
exit [expr {[llength $failures] > 0}]
