source flow/common.tcl
read_db $build/routed.odb
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]

# CHECKS
check_antennas -report_file $build/reports/antennas.rpt
if {![grt::have_routes]} {
  error "finish: the database has no routing"
}

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
global_connect
write_db $build/final.odb
write_def $build/final.def
file mkdir $build/views
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/views/$level.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/$level.spef

# REPORTS
source flow/reports.tcl
write_reports final
