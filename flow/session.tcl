# CONSTRAINTS
# The flow leaves the scan enable free, so that its tree is built and the
# shift paths are repaired too. Sign-off holds it in each mode. Its setup to
# the scan flops belongs to shift at 5 ns and is not repaired at this period.
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# PARASITICS AND LAYERS
# Clock wires are estimated on M5, which carries the trunks, and not at the
# platform's average of all layers.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_layers
# A level may derate its layers apart; the default is the platform's 0.25.
if {![info exists layer_adjustments]} {
  set layer_adjustments [list $routing_layers 0.25]
}
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
