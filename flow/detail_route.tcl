source flow/common.tcl
read_db $build/grt.odb
set_routing_layers -signal $routing_layers -clock $clock_layers

# DETAILED ROUTE
# The partition's first iteration takes 25 minutes and leaves tens of
# thousands of violations, so this first pass stops after it. What is left
# shows in the router's report and in sign-off's routing check.
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 1 -or_seed 1 -verbose 1
write_db $build/routed.odb
