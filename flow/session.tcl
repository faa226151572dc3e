# CONSTRAINTS
# The flow leaves the scan enable free, so that its tree is built and the
# shift paths are repaired too. Sign-off holds it in each mode. Its setup to
# the scan flops belongs to shift at 5 ns and is not repaired at this period.
# The SDC's at_mean_arrival picks the reference pin of the port budgets from
# the clock arrivals when it is read, so a stage reads the SDC again once
# its parasitics are estimated.
proc read_constraints {} {
  read_sdc constraints/$::level.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
read_constraints

# PORT REFERENCES
# The port delays of a one-corner session (flow/one_corner.tcl) take the
# place of those read here, with the same budgets and that corner's
# reference pin. The pin's clock arrival at each loaded corner is printed
# and returned, in ps.
proc read_port_references {file} {
  if {![file exists $file]} {
    error "session: no port delays $file"
  }
  read_sdc $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -- {-reference_pin \[get_pins (\{[^\}]+\}|\S+)\]} $text -> name]} {
    error "session: no reference pin in $file"
  }
  set name [string trim $name "{}"]
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise] clk] {
    dict set arrivals $corner [sta::time_sta_ui $time]
  }
  puts "session: ports from $name ([file tail $file]), clock at [join [lmap {corner time} $arrivals {format "%s %.1f ps" $corner $time}] {, }]"
  return $arrivals
}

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
