source flow/common.tcl
read_db $build/pdn.odb
source flow/session.tcl

# GLOBAL PLACEMENT
# A pin that joins a partition pin alone is a short stub behind the
# partition's own port buffer, so its net is left as it is.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  if {[[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
remove_buffers
buffer_ports -inputs -outputs
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
source flow/scan.tcl
stitch_scan_chains $scan_cell $scan_chains BUFx2_ASAP7_75t_L

# DESIGN REPAIR
# Repeaters on the group's crossings land over a partition and need a longer
# move than the legalizer's default to reach a row in a channel.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {2000 400}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
write_db $build/placed.odb

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl
write_reports placed
write_def $build/placed.def
