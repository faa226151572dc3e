# Figures are those of mode func, with the scan enable held low again. The
# stage's parasitics must be estimated or read before this is sourced.
proc write_reports {stage} {
  global build
  set reports $build/reports/$stage
  file mkdir $reports
  set_case_analysis 0 [get_ports scan_en]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
  report_clock_skew -digits 1 > $reports/skew.rpt
  report_cell_usage -file $reports/cells.txt
  tee -quiet -file $reports/area.txt report_design_area
  set summary [open $reports/summary.txt w]
  puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
  close $summary
  unset_case_analysis [get_ports scan_en]
}
