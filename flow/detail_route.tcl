source flow/common.tcl
read_db $build/grt.odb
set_routing_layers -signal $routing_layers -clock $clock_layers

# DETAILED ROUTE
# Databases written before fill moved behind this stage still hold fillers.
remove_fillers

# The partition's first iteration took 50 minutes on six threads and left
# 90,177 violations (run P14), so the router gets twelve threads, pinned here
# since its result depends on the count. It runs until it converges, and the
# violations left show in its report of each iteration and in sign-off's
# routing check.
set_thread_count 12
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
  -or_seed 1 -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/routed.odb
