source flow/common.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The router's overflow at the macro edges stays after its extra iterations,
# so the stage goes on with it, and the congestion report and the detailed
# router's violations show what is left.
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_timing.rpt

# FILL
# Fill and decap go in before detailed routing, so that the router sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/grt.odb

# REPORTS
estimate_parasitics -global_routing
source flow/reports.tcl
write_reports grt
