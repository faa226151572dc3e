# A partition's clock pin is balanced at its mean register latency.
set block_view_suffix _cts
source flow/common.tcl
read_db $build/placed.odb
source flow/session.tcl
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the clock net before the
# tree, and afterwards each gets a buffer of its own beside the pin, driven
# from the net that feeds the nearest leaf buffer of the flops on its clock.
proc flop_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "cts: net [$net getName] has no driving cell"
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set flops [flop_clock_pins $net]
  if {[llength $flops] == 0} {
    error "cts: [$inst getName] shares its clock net [$net getName] with no flop"
  }
  lappend sram_clocks [list $pin $flops]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_enable -repair_clock_nets

set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach entry $sram_clocks {
  lassign $entry pin flops
  lassign [center [$pin getBBox]] x y
  set leaves {}
  foreach flop $flops {
    set leaf [driver_of [$flop getNet]]
    dict set leaves [$leaf getName] $leaf
  }
  set nearest ""
  set best 1e18
  dict for {name leaf} $leaves {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [[$pin getInst] getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * round(($macro_halo + 1.0) * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName] clocked beside its pin from [$feed getName], leaf [$nearest getName] [format %.1f [expr {$best / double($dbu)}]] um away"
  incr index
}
global_connect

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source flow/session.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# PARTITION LATENCY
# The tree builder balances each partition's clock pin against the view's
# mean register latency. The stage prints both means at the first corner, the
# group's registers against the pin arrival plus the view's latency, midway
# between early and late as the port budgets count them.
if {[llength $blocks] > 0} {
  set file [open build/[lindex $blocks 0]/views/[lindex $blocks 0]_${corner}_cts.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} $text -> view_latency]} {
    error "cts: no clock tree path in the view of [lindex $blocks 0]"
  }
  estimate_parasitics -placement
  set group_latency [mean_clock_arrival clk $corner]
  set times {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $blocks [[$inst getMaster] getName]] < 0} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0] rise]
    lappend times [expr {[sta::time_sta_ui [dict get $arrival clk $corner]] + $view_latency}]
  }
  puts [format "cts: mean register latency at %s, group %.1f ps, partitions %.1f ps" $corner \
    $group_latency [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
write_db $build/cts.odb

# REPORTS
source flow/reports.tcl
write_reports cts
