source flow/common.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Each level sets the router's extra congestion iterations. More iterations
# trade overflow for detours, so a level takes many only once its placement
# leaves little to route around the macros (runs P24 and P25).
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose

# REPAIR AT GLOBAL ROUTE
# Only the electrical repair runs here. With the estimates of the overflowed
# global routes the clock-gate enables read up to 280 ps worse than after the
# tree, and a timing repair against them ran for over ten minutes without a
# pass, so setup and hold are judged on the extracted database instead.
# Repeaters on the group's crossings land over a partition, up to 80 um from
# the nearest row in a channel, beyond the legalizer's default reach.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion -congestion_report_file $build/reports/congestion_design.rpt

# FILL
# Fill and decap go in after detailed routing, as in the stock flow: their
# 160,000 instances only slowed the partition's router.
global_connect
check_placement -verbose
write_db $build/grt.odb

# REPORTS
estimate_parasitics -global_routing
source flow/reports.tcl
write_reports grt
