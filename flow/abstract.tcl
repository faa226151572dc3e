source flow/common.tcl
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
read_db $build/$source.odb
if {$source ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $build/views/$level.sdc
source $platform/setRC.tcl
if {$source eq "final"} {
  read_spef $build/views/$level.spef
} else {
  estimate_parasitics -placement
}

# The LEF is written once, the Liberty once for each corner's session.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib

# CLOCK-TREE COPY
# The tree builder balances a partition's clock pin against the view's
# max_clock_tree_path, the latest register (650 ps at SS in run P12), while
# the port budgets count from the mean register latency. A copy of the view,
# read by the group's clock-tree stage only, gives every clock tree path arc
# the mean latency at this corner, so that the group's registers are clocked
# with the partition's mean. Timing after the tree reads the view itself.
# Placed views have no tree, and their copy is the view unchanged.
set file [open $build/views/${level}_$corner.lib]
set text [read $file]
close $file
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))}
if {$source ne "placed"} {
  set mean [mean_clock_arrival clk]
  if {$mean <= 0} {
    error "abstract: no mean clock latency at $corner"
  }
  set value [format %.5f $mean]
  set count [regsub -all $pattern $text "\\1$value\\2$value\\3" text]
  if {$count != 2} {
    error "abstract: expected 2 clock tree path arcs in the view, found $count"
  }
  puts "abstract: mean register latency at $corner $value ps, written to the clock-tree copy"
}
set file [open $build/views/${level}_${corner}_cts.lib w]
puts -nonewline $file $text
close $file
