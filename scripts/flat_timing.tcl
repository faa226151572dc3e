source scripts/flat_timing_common.tcl
set summary_file $out/summary.txt
write_summary $summary_file incomplete
file delete -force $out/paths.rpt
figure mode $mode
figure corner $corner
figure parasitics $parasitics
figure clocks $clocks

# PARTITION ALONE
source [need $out/partition_delays.tcl]
foreach item $partition_figures {
  figure {*}$item
}

# NETLISTS
read_verilog [need [setting PORT_NETLIST build/ipp_port/views/ipp_port.v]]
read_verilog [need [setting GROUP_NETLIST build/ipp_group/views/ipp_group.v]]
if {![link_design -no_black_boxes ipp_group]} {
  error "ipp_group does not link"
}
set copies {u_port0 u_port1 u_port2 u_port3}
foreach copy $copies {
  set instance [get_cells -quiet $copy]
  if {$instance eq "" || [$instance is_leaf] || [get_property $instance ref_name] ne "ipp_port"} {
    error "$copy is not linked to the ipp_port netlist"
  }
}

# PARASITICS
# The partition's SPEF is read once for each copy, under its instance, and
# joins the group's nets at the partition pins.
if {$parasitics eq "spef"} {
  if {![read_spef [need [setting GROUP_SPEF build/ipp_group/views/ipp_group_$corner.spef]]]} {
    error "the group's SPEF was not read"
  }
  set port_spef [need [setting PORT_SPEF build/ipp_port/views/ipp_port_$corner.spef]]
  foreach copy $copies {
    if {![read_spef -path $copy $port_spef]} {
      error "the partition's SPEF was not read for $copy"
    }
  }
  check_annotation $out/parasitics.txt ""
} else {
  fail "parasitics: none read, so wires have no delay and the run serves development only"
}

# CONSTRAINTS
# The group's port budgets here count from the register nearest the mean of
# every register in the flat design, partitions and SRAMs included, whereas
# sign-off of the group counts its own flops only. The chosen pin is recorded.
read_constraints [setting GROUP_SDC constraints/ipp_group.$mode.sdc]
write_sdc $out/constraints.sdc
set file [open $out/constraints.sdc]
set written [read $file]
close $file
if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $written -> group_reference]
    || [regexp -- {-reference_pin \[get_pins (\S+)\]} $written -> group_reference]} {
  figure group_reference_pin $group_reference
} else {
  figure group_reference_pin none
}
if {![regexp {set_clock_uncertainty -setup (-?[0-9.]+)} $written -> setup_uncertainty]
    || ![regexp {set_clock_uncertainty -hold (-?[0-9.]+)} $written -> hold_uncertainty]} {
  error "no clock uncertainty found in $out/constraints.sdc"
}
set period [get_property [get_clocks clk] period]

# FLAT TIMING
set setup [worst_slack max]
set hold [worst_slack min]
figure setup_worst_ps $setup
figure setup_tns_ps [total_negative_slack max]
figure hold_worst_ps $hold
figure hold_tns_ps [total_negative_slack min]
if {$setup < 0} {
  fail "setup: worst slack $setup ps"
}
if {$hold < 0} {
  fail "hold: worst slack $hold ps"
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# CLOCK AT EACH COPY
# A partition's budgets count from the clock at its own registers. Each copy
# is therefore measured from its register nearest the copy's mean clock
# arrival, at that register's late arrival for max and its early one for min,
# as a -reference_pin is applied. The macros are left out, as in the
# partition's own constraints.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set group [expr {[regexp {^(u_port[0-3])/} [get_full_name $pin] -> copy] ? $copy : "top"}]
  dict lappend clock_pins $group $pin
}
set reference {}
dict for {group pins} $clock_pins {
  set late 0.0
  set early 0.0
  set name ideal
  if {$clocks eq "propagated"} {
    set middles {}
    foreach pin $pins {
      lappend middles [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set nearest 0
    for {set index 1} {$index < [llength $middles]} {incr index} {
      if {abs([lindex $middles $index] - $mean) < abs([lindex $middles $nearest] - $mean)} {
        set nearest $index
      }
    }
    set pin [lindex $pins $nearest]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set name [get_full_name $pin]
  }
  dict set reference $group [list $late $early]
  figure ${group}_clock_ps "[format %.1f $late] late [format %.1f $early] early at $name"
}

# PORT BUDGETS
# Entries of [[timing.port]] in their order. For each pin and key the first
# entry of the run's mode whose name matches binds, as in sign-off.
set budget_file [need [setting BUDGETS signoff/ipp_port.toml]]
set entries {}
set entry ""
set in_port 0
set file [open $budget_file]
foreach line [split [read $file] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[string index $line 0] eq "\["} {
    if {$in_port} {
      lappend entries $entry
    }
    set in_port [expr {$line eq "\[\[timing.port\]\]"}]
    set entry {}
    continue
  }
  if {!$in_port} {
    continue
  }
  if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
    error "unparsed line in $budget_file: $line"
  }
  if {[regexp {^\[(.*)\]$} $value -> items]} {
    set value [lmap item [split $items ,] {string trim [string trim $item] \"}]
  } else {
    set value [string trim $value \"]
  }
  dict set entry $key $value
}
close $file
if {$in_port} {
  lappend entries $entry
}
if {![llength $entries]} {
  error "no \[\[timing.port\]\] entry in $budget_file"
}

proc budget {name key} {
  regsub {\[\d+\]$} $name "" bus
  foreach entry $::entries {
    if {![dict exists $entry $key] || ([dict exists $entry modes] && $::mode ni [dict get $entry modes])} {
      continue
    }
    if {[string match [dict get $entry name] $name] || [string match [dict get $entry name] $bus]} {
      return [lmap value [dict get $entry $key] {expr {$value * 1000.0}}]
    }
  }
  return {}
}

# The interfaces between partition and group, each to be found in every
# copy. Any pin that carries a timed path in the partition alone must carry
# one here too.
set interfaces {link_ sw_ arb_ probe_req_ probe_rsp_ cfg_ rst_n}

proc arrival {times side edge} {
  return [dict get $times arrival_${side}_$edge]
}

# CHECK AT EACH PARTITION PIN
# Inputs: the flat arrival at the partition's first cells, less the delay
# from the pin to them that the partition saw alone, from the copy's clock.
# Outputs: what the group needs after the pin, from the required time at
# each group load carried back over the flat wire to the partition's last
# cell and on to the pin by the partition's own wire. The required time at
# that cell itself is not used, because a scan output shares its net with
# the partition's logic.
set table [open $out/budgets.txt w]
puts $table [format "%-40s %-6s %-8s %9s %9s %9s %9s  %s" pin dir status max budget min budget note]
set misses 0
set checked 0
set budget_misses {}
foreach copy $copies {
  lassign [dict get $reference $copy] late early
  set worst {}
  set counts {timed 0 constant 0 unused 0 failed 0}
  set found {}
  foreach pin [get_pins $copy/*] {
    set name [$pin port_name]
    if {$name eq "clk"} {
      continue
    }
    foreach prefix $interfaces {
      if {[string match $prefix* $name]} {
        dict incr found $prefix
      }
    }
    set input [expr {[get_property $pin direction] eq "input"}]
    set direction [expr {$input ? "input" : "output"}]
    set limits [budget $name [expr {$input ? "input_ns" : "output_ns"}]]
    set drivers {}
    set loads {}
    foreach leaf [leaf_pins $pin] {
      set inside [string match $copy/* [get_full_name $leaf]]
      if {[$leaf is_driver]} {
        lappend drivers $leaf
      } elseif {$input == $inside} {
        lappend loads $leaf
      }
    }
    set status ok
    set note ""
    set highs {}
    set lows {}
    set alone_checked 0
    if {[llength $drivers] != 1} {
      set status failed
      set note "[llength $drivers] drivers"
      fail "net: $copy/$name has [llength $drivers] drivers: [lmap one $drivers {get_full_name $one}]"
    } elseif {[is_constant [lindex $drivers 0]]} {
      set status constant
    } elseif {![llength $limits]} {
      set status failed
      set note "no budget"
      fail "budget: no \[\[timing.port\]\] entry of mode $mode for $name"
    } elseif {!$input && ![string match $copy/* [get_full_name [lindex $drivers 0]]]} {
      set status failed
      set note "driven from outside"
      fail "net: output $copy/$name is driven from outside the partition"
    } else {
      set driver [lindex $drivers 0]
      set from_driver [pin_times $driver]
      foreach cell [expr {$input ? $loads : [list $driver]}] {
        set local [string range [get_full_name $cell] [string length $copy/] end]
        set times [pin_times $cell]
        if {![dict exists $partition_delays $name $local]} {
          if {[dict size $times]} {
            set note "not timed alone at $local"
            fail "reference: $copy/$name is timed here but not in the partition alone at $local"
          }
          continue
        }
        set delay [dict get $partition_delays $name $local]
        set alone_checked [expr {$alone_checked || [dict get $delay checked]}]
        foreach side {max max min min} edge {rise fall rise fall} {
          set key arrival_${side}_$edge
          if {![dict exists $delay $key]} {
            continue
          }
          set shift [dict get $delay $key]
          set clock [expr {$side eq "max" ? $late : $early}]
          if {$input} {
            if {[dict exists $times required_${side}_$edge]} {
              lappend [expr {$side eq "max" ? "highs" : "lows"}] [expr {[arrival $times $side $edge] - $shift - $clock}]
            }
            continue
          }
          foreach load $loads {
            set at_load [pin_times $load]
            if {![dict exists $at_load required_${side}_$edge] || ![dict exists $times $key]} {
              continue
            }
            set wire [expr {[arrival $at_load $side $edge] - [arrival $times $side $edge]}]
            set required [expr {[dict get $at_load required_${side}_$edge] - $wire + $shift}]
            if {$side eq "max"} {
              lappend highs [expr {$period + $clock - $setup_uncertainty - $required}]
            } else {
              lappend lows [expr {$clock + $hold_uncertainty - $required}]
            }
          }
        }
      }
      if {![llength $highs] || ![llength $lows]} {
        set status unused
        if {$alone_checked} {
          set status failed
          set note "not timed here"
          fail "coverage: $copy/$name carries a timed path in the partition alone but not here"
        }
      }
    }
    set high [expr {[llength $highs] ? [tcl::mathfunc::max {*}$highs] : ""}]
    set low [expr {[llength $lows] ? [tcl::mathfunc::min {*}$lows] : ""}]
    if {$status eq "ok"} {
      lassign $limits lowest highest
      incr checked
      foreach side {max min} value [list $high $low] limit [list $highest $lowest] {
        set margin [expr {$side eq "max" ? $limit - $value : $value - $limit}]
        set key $direction,$side
        if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $margin $name]
        }
        if {$margin < 0} {
          set status miss
          lappend budget_misses [list $margin "budget $copy/$name $direction $side [format %.1f $value] ps against [format %.1f $limit] ps"]
        }
      }
      if {$status eq "miss"} {
        incr misses
      }
    }
    dict incr counts [expr {$status in {ok miss} ? "timed" : $status}]
    puts $table [format "%-40s %-6s %-8s %9s %9s %9s %9s  %s" $copy/$name $direction $status \
      [expr {$high eq "" ? "-" : [format %.1f $high]}] [expr {[llength $limits] ? [format %.1f [lindex $limits 1]] : "-"}] \
      [expr {$low eq "" ? "-" : [format %.1f $low]}] [expr {[llength $limits] ? [format %.1f [lindex $limits 0]] : "-"}] $note]
  }
  foreach prefix $interfaces {
    if {![dict exists $found $prefix]} {
      fail "coverage: $copy has no pin $prefix*"
    }
  }
  figure ${copy}_pins [join [dict values [dict map {kind count} $counts {string cat "$count $kind"}]] ", "]
  foreach key {input,max input,min output,max output,min} {
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] margin name
      figure ${copy}_margin_[string map {, _} $key]_ps "[format %.1f $margin] at $name"
    }
  }
}
close $table
figure budget_pins_checked $checked
figure budget_pins_missed $misses
foreach miss [lsort -real -index 0 $budget_misses] {
  fail [lindex $miss 1]
}

# PATHS ACROSS EACH BOUNDARY
# Through the copy's pins into and out of it, and inside it from its own
# registers and macros to its own. Hold inside reads a few ps worse here
# than in the partition alone, because of the clock and the real loads.
set registers [all_registers -cells]
foreach copy $copies {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $copy/*] {
    if {[$pin port_name] eq "clk"} {
      continue
    }
    lappend [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}] $pin
  }
  set own {}
  foreach register $registers {
    if {[string match $copy/* [get_full_name $register]]} {
      lappend own $register
    }
  }
  foreach side {max min} check {setup hold} {
    figure ${copy}_${check}_in_ps [worst_of $out/paths.rpt "$copy $check into" -path_delay $side -through $inputs]
    figure ${copy}_${check}_out_ps [worst_of $out/paths.rpt "$copy $check out of" -path_delay $side -through $outputs]
    figure ${copy}_${check}_inside_ps [worst_of $out/paths.rpt "$copy $check inside" -path_delay $side -from $own -to $own]
  }
  set flat [lindex [lsearch -inline -index 0 $figures ${copy}_hold_inside_ps] 1]
  set alone [lindex [lsearch -inline -index 0 $partition_figures partition_hold_inside_ps] 1]
  if {[string is double -strict $flat] && [string is double -strict $alone]} {
    figure ${copy}_hold_inside_change_ps [format %.1f [expr {$flat - $alone}]]
  }
}

write_summary $summary_file [expr {[llength $failures] ? "fail" : "pass"}]
exit [expr {[llength $failures] > 0}]
