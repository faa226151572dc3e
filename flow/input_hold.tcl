# INPUT HOLD
# An input whose paths into one register spread wider than the window between
# its budgets misses hold there, and repair_timing will not delay that
# register's input, which would break its longest path. The SL2VL
# multiplexer behind the first beat's class flops is such a case: the
# selects reach the multiplexer's last level in one gate and its first level
# in four (run P23: hold -34.5 ps, setup +3.8 ps at the same flops). In each
# pass, every input that misses hold gets one delay cell right after its port
# buffer, if its own setup slack, over all its paths, exceeds the cell's
# expected delay by the margin; the caller's refresh script then brings the
# parasitics up to date.
proc repair_input_hold {cell cell_delay setup_margin passes refresh} {
  set block [ord::get_db_block]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    foreach port [all_inputs -no_clocks] {
      set hold [get_property $port slack_min]
      set setup [get_property $port slack_max]
      if {$hold eq "" || $setup eq "" || $hold >= 0 || $setup - $cell_delay < $setup_margin} {
        continue
      }
      set net [[$block findBTerm [get_name $port]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -buffer_name input_hold_$added -net_name input_hold_net_$added
      incr added
      incr changed
    }
    if {$changed == 0} {
      break
    }
    eval $refresh
  }
  puts "input hold: $added delay cells after input buffers in $pass passes"
  return $added
}
