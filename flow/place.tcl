source flow/common.tcl
read_db $build/pdn.odb
read_sdc constraints/$level.func.sdc
# The flow leaves the scan enable free, so that its tree is built and the
# shift paths are repaired too. Sign-off holds it in each mode. Its setup to
# the scan flops belongs to shift at 5 ns and is not repaired at this period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment $routing_layers 0.25
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
file mkdir $build/reports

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
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
source flow/scan.tcl
stitch_scan_chains $scan_cell $scan_chains

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
write_db $build/placed.odb

# REPORTS
# Figures are those of mode func, with the scan enable held low again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $build/reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/electrical.rpt
report_cell_usage -file $build/reports/cells.txt
tee -quiet -file $build/reports/area.txt report_design_area
set summary [open $build/reports/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $summary
write_def $build/placed.def
