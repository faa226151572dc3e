# GLOBAL-ROUTE ESTIMATE
# A level that is not yet routed in detail is written as a netlist with its
# global routes' estimate as its SPEF, for flat timing ahead of its
# extraction. The estimate is one for every corner.
source flow/common.tcl
read_db $build/$::env(FROM).odb
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]
if {[info exists halved_layers]} {
  source flow/route_capacity.tcl
}
pin_access
global_route -congestion_iterations $congestion_iterations -allow_congestion
file mkdir $build/estimate
estimate_parasitics -global_routing -spef_file $build/estimate/$level.spef
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/estimate/$level.v
