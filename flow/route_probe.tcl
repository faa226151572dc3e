source flow/common.tcl
read_db $build/placed.odb
source flow/session.tcl

# ROUTE PROBE
# The placed database, without its clock tree, routed globally with five
# congestion iterations, so that placements can be compared in minutes.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/route_probe.rpt -congestion_iterations 5 -allow_congestion -verbose
