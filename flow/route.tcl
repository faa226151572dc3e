source flow/common.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]
if {[info exists halved_layers]} {
  source flow/route_capacity.tcl
}

# GLOBAL ROUTE
# Each level sets the router's extra congestion iterations. More iterations
# trade overflow for detours, so a level takes many only once its placement
# leaves little to route around the macros (runs P24 and P25).
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations $congestion_iterations \
  -allow_congestion -verbose

# REPAIR AT GLOBAL ROUTE
# Setup is repaired against the global routes. On run P27, with 180
# overflowed edges left, their estimate (-241.5 ps) was within 4 ps of the
# extracted detailed route (-245.1 ps), where placement had read +0.2 ps:
# long nets across the macro rows, such as half 0's SRAM address, are slower
# than placement's straight estimate, and only the routes show it. Hold is
# left to the clock-tree and ECO stages. Here each hold buffer waited on the
# router, and run P28's first try stopped its hold repair after 50 minutes.
# Repeaters on the group's crossings land over a partition, up to 80 um from
# the nearest row in a channel, beyond the legalizer's default reach.
estimate_parasitics -global_routing
read_constraints
repair_design
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion -congestion_report_file $build/reports/congestion_design.rpt
estimate_parasitics -global_routing
source flow/reports.tcl
write_reports grt_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion -congestion_report_file $build/reports/congestion_timing.rpt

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
