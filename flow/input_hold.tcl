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
# parasitics up to date. A net that may not change takes no cell (see
# may_change below), and the inputs left so are printed.
proc repair_input_hold {cell cell_delay setup_margin passes refresh} {
  set block [ord::get_db_block]
  set added 0
  set held {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set changed 0
    foreach port [all_inputs -no_clocks] {
      if {[dict exists $held [get_name $port]]} {
        continue
      }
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
      if {[$net isDoNotTouch]} {
        dict set held [get_name $port] [$net getName]
        continue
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
  if {[dict size $held]} {
    puts "input hold: [dict size $held] inputs missing hold are left, their nets held by dont_touch: [lrange [dict keys $held] 0 9]"
  }
  return $added
}

# A net held by dont_touch takes no cell: insert_buffer stops on it, with
# RSZ-3017 before a load and RSZ-3003 after the driver (the hold repairs'
# case, scripts/hold_repair_case.tcl). The group holds so each net that
# joins a group pin to one partition pin alone (flow/place.tcl).
proc may_change {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  return [expr {$net eq "" || ![[sta::sta_to_db_net $net] isDoNotTouch]}]
}

# PATH HOLD
# repair_timing delays a hold-failing endpoint at its own input, where every
# path into it arrives, so it leaves an endpoint whose longest path has no
# setup slack to spare. In run P39 the header flop head_mapped_vl[1] missed
# hold by 37.0 ps at FF from link_data[500] with -2.6 ps of setup at its D
# pin, while the NAND gate that starts the short branch had +167.3 ps of
# setup at the pin on that path. In each pass, every endpoint that misses
# hold by more than the margin gets one cell at the input pin of its worst
# hold path that has the most setup slack: the smallest cell of the list
# whose fast-corner delay covers the miss, or the largest one, and only where
# that pin's setup slack, less the cell's slow-corner delay, keeps the setup
# margin. The other loads of that pin's net that miss hold share the cell
# only while the setup slack at its output, timed with their pins, keeps the
# margin: shared by 13 loads of link_data[500]'s branch in run P40 without
# that test, an HB4xp67 took 163 ps at SS instead of about 80, and the
# header flops missed setup by 80 ps. A pin takes one cell a pass. The caller's refresh script then
# brings the parasitics up to date.
# cells: {cell fast-corner delay slow-corner delay ...} from the smallest,
# delays and margins in the library's unit (ps).
# share: 0 gives every cell one pin, whatever the other loads' setup.
# A pin on a net that may not change (may_change above) takes no cell, and
# the endpoints left with no pin that may take one are printed.
proc repair_path_hold {cells setup_margin hold_margin passes endpoints refresh {share 1}} {
  set added 0
  set held {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    # The path objects do not survive another timing query, so each path's
    # pins are read first and their setup slack afterwards.
    set rows {}
    foreach path [find_timing_paths -path_delay min -group_path_count $endpoints \
                    -endpoint_path_count 1 -slack_max 0] {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"
            || [get_property $pin is_register_clock] || [get_property $pin is_clock]} {
          continue
        }
        lappend pins [get_full_name $pin]
      }
      lappend rows [list [get_property $path slack] $pins]
    }
    set open_rows {}
    foreach row $rows {
      lassign $row slack pins
      set open {}
      foreach pin $pins {
        if {[may_change $pin]} {
          lappend open $pin
        }
      }
      if {[llength $pins] > 0 && [llength $open] == 0} {
        dict set held [lindex $pins end] $slack
      }
      lappend open_rows [list $slack $open]
    }
    set rows $open_rows
    set taken {}
    foreach row $rows {
      lassign $row slack pins
      set need [expr {$hold_margin - $slack}]
      set best ""
      set best_setup -1e9
      foreach pin $pins {
        if {[dict exists $taken $pin]} {
          set best ""
          break
        }
        set setup [get_property [get_pins $pin] slack_max]
        if {![string is double -strict $setup]} {
          continue
        }
        if {$setup > $best_setup} {
          set best $pin
          set best_setup $setup
        }
      }
      if {$best eq ""} {
        continue
      }
      set chosen ""
      foreach {cell fast slow} $cells {
        if {$best_setup - $slow >= $setup_margin} {
          set chosen $cell
          set chosen_slow $slow
          if {$fast >= $need} {
            break
          }
        }
      }
      if {$chosen eq ""} {
        continue
      }
      # The other loads of the same net that miss hold and keep the margin
      # through the cell share it, as long as the setup slack at the cell's
      # output, timed with the loads' pins, keeps the margin; otherwise the
      # cell is taken out again and drives the one pin.
      set loads [list $best]
      foreach pin [expr {$share ? [get_pins -of_objects [get_nets -of_objects [get_pins $best]] -filter "direction == input"] : {}}] {
        set name [get_full_name $pin]
        if {$name eq $best || [dict exists $taken $name]} {
          continue
        }
        set pin_hold [get_property $pin slack_min]
        set pin_setup [get_property $pin slack_max]
        if {[string is double -strict $pin_hold] && [string is double -strict $pin_setup]
            && $pin_hold < 0 && $pin_setup - $chosen_slow >= $setup_margin} {
          lappend loads $name
        }
      }
      # insert_buffer appends a number to the name that it is given.
      set cell_name [get_full_name [insert_buffer -buffer_cell $chosen -load_pins [get_pins $loads] \
        -buffer_name path_hold_$added -net_name path_hold_net_$added]]
      if {[llength $loads] > 1} {
        set out_setup [get_property [get_pins $cell_name/Y] slack_max]
        if {![string is double -strict $out_setup] || $out_setup < $setup_margin} {
          if {[llength [get_cells -quiet $cell_name]] != 1} {
            error "path hold: no cell $cell_name to take out"
          }
          remove_buffers [list $cell_name]
          set loads [list $best]
          insert_buffer -buffer_cell $chosen -load_pins [get_pins $loads] \
            -buffer_name path_hold_$added -net_name path_hold_net_$added
        }
      }
      if {[info exists ::path_hold_verbose]} {
        puts "path hold: $slack at [lindex $pins end], $chosen at $loads ($best_setup)"
      }
      foreach name $loads {
        dict set taken $name 1
      }
      incr added
    }
    if {[dict size $taken] == 0} {
      break
    }
    eval $refresh
  }
  puts "path hold: $added delay cells in $pass passes"
  if {[dict size $held]} {
    puts "path hold: [dict size $held] endpoints missing hold are left, every pin of their paths on a net held by dont_touch:"
    dict for {pin slack} $held {
      puts [format "path hold:   %s %.1f" $pin $slack]
    }
  }
  return $added
}
