source flow/common.tcl
read_db $build/grt.odb
set_routing_layers -signal $routing_layers -clock $clock_layers

# DETAILED ROUTE
lassign [split $routing_layers -] bottom top
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -or_seed 1 -verbose 1
write_db $build/routed.odb
