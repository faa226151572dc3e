# HOLD REPAIR CASE
# Runs the two hold repairs of flow/input_hold.tcl (or of the copy that
# INPUT_HOLD names) on tests/cases/path_hold_block.v, with the path hold's
# cells and margins of an ECO round (flow/eco.tcl), and checks that:
# - both repairs end without an error;
# - the net held by dont_touch, which joins input a0 to the block's pin
#   alone, keeps exactly those two pins;
# - each repair puts at least one cell on the paths of input d, whose nets
#   may change;
# - the block's pin, which no repair may reach, still misses hold, and the
#   flop's hold is met.
# It prints "hold_repair_case: passed" or a FAIL line for each miss, and
# exits with 1 on any FAIL or error.
set platform $::env(FLOW_HOME)/platforms/asap7
set input_hold [expr {[info exists ::env(INPUT_HOLD)] ? $::env(INPUT_HOLD) : "flow/input_hold.tcl"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog tests/cases/path_hold_block.v
link_design path_hold_block
initialize_floorplan -die_area {0 0 120 120} -core_area {1 1 119 119} -site asap7sc7p5t
set block [ord::get_db_block]
set ram [$block findInst u_ram]
$ram setOrigin 20000 20000
$ram setPlacementStatus FIRM
read_sdc tests/cases/path_hold_block.sdc
set_dont_touch [get_nets a0]

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}
proc hold_slack {pin} {
  return [get_property [get_pins $pin] slack_min]
}
foreach pin {u_ram/addr_in[0] u_flop/D} {
  puts [format "hold_repair_case: hold at %s before the repairs %.1f ps" $pin [hold_slack $pin]]
}

source $input_hold
if {[catch {repair_input_hold BUFx2_ASAP7_75t_L 15 5 8 {}} result]} {
  fail "input hold stopped: $result"
  set result 0
}
if {$result < 1} {
  fail "input hold added no cell on input d"
}
if {[catch {repair_path_hold {BUFx2_ASAP7_75t_L 15 34 HB2xp67_ASAP7_75t_L 26 59 HB4xp67_ASAP7_75t_L 36 82} 20 10 20 2000 {}} result]} {
  fail "path hold stopped: $result"
  set result 0
}
if {$result < 1} {
  fail "path hold added no cell on the paths of input d"
}

set net [$block findNet a0]
set pins [lsort [concat [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
  [lmap bterm [$net getBTerms] {$bterm getName}]]]
if {$pins ne [lsort {a0 u_ram/addr_in[0]}]} {
  fail "the net held by dont_touch changed: $pins"
}
set ram_hold [hold_slack {u_ram/addr_in[0]}]
set flop_hold [hold_slack u_flop/D]
puts [format "hold_repair_case: hold at u_ram/addr_in\[0\] after the repairs %.1f ps, at u_flop/D %.1f ps" $ram_hold $flop_hold]
if {$ram_hold >= 0} {
  fail "the block's pin meets hold, which no repair may give it"
}
if {$flop_hold < 0} {
  fail "the flop still misses hold"
}
if {[llength $failures]} {
  puts "hold_repair_case: [llength $failures] failures"
  exit 1
}
puts "hold_repair_case: passed"
