source flow/common.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Each level sets the router's extra congestion iterations. More iterations
# trade overflow for detours: on the partition's tree database of run P24,
# 3 left 10,107 overflowed edges with setup -206.5 ps and hold -77.1 ps at
# the global routes' estimates, 10 left 1,393 with -305.1 and -215.7 ps, and
# 30 left 976, after which the stage read -656.2 and -323.5 ps, with single
# wires, clock wires among them, of 300 ps to 1 ns. The overflow lies over the
# buffer macros, where M2 to M4 have no tracks, and more iterations route it
# around them at that price, so the level keeps few and the overflow is left
# to the congestion report and the detailed router.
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
