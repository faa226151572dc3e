proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# RUN
set mode [setting MODE func]
if {$mode ni {func shift}} {
  error "MODE is $mode, and only func and shift are timed"
}
set corner [setting CORNER SS]
if {$corner ni {SS FF}} {
  error "CORNER is $corner, and only SS and FF are timed"
}
set out [setting FLAT_OUT build/flat]/$mode/$corner
file mkdir $out
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set parasitics [setting FLAT_PARASITICS spef]
set clocks [setting FLAT_CLOCKS propagated]
if {$parasitics ni {spef none} || $clocks ni {propagated ideal}} {
  error "FLAT_PARASITICS is spef or none, FLAT_CLOCKS propagated or ideal"
}

# SUMMARY
# The summary says incomplete until the last line is written, so a run that
# stops anywhere leaves no pass behind.
set figures {}
set failures {}

proc figure {name value} {
  lappend ::figures [list $name $value]
}

proc fail {message} {
  lappend ::failures $message
}

proc write_summary {file result} {
  set summary [open $file w]
  foreach item $::figures {
    puts $summary [join $item " "]
  }
  foreach message [lrange $::failures 0 199] {
    puts $summary "fail $message"
  }
  if {[llength $::failures] > 200} {
    puts $summary "fail and [expr {[llength $::failures] - 200}] more"
  }
  puts $summary "result $result"
  close $summary
}

# LIBERTY
# Cells and macros of both levels. The partition's own Liberty view is never
# read, because it would take the place of the partition's netlist.
set flavors {}
set macro_names {}
foreach level {ipp_port ipp_group} {
  source flow/$level/settings.tcl
  set flavors [lsort -unique [concat $flavors $vt_flavors]]
  set macro_names [lsort -unique [concat $macro_names $macros]]
}
suppress_msg 1212
foreach flavor $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      error "missing input: no $group $flavor Liberty at $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macro_names {
  read_liberty [need $platform/lib/NLDM/$macro.lib]
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the session does not work in ps"
}

# SHARED STEPS
proc read_constraints {sdc} {
  if {$::clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc [need $sdc]
}

# The worst slack of a report, which is also kept in full. A report that
# finds no path gives "none".
proc worst_of {file label args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  set report [open $file a]
  puts $report "# [string toupper $label]\n$text"
  close $report
  if {[regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  if {[string match "*No paths found*" $text]} {
    return none
  }
  error "unparsed report_checks output for $label"
}

proc worst_slack {side} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "unparsed report_worst_slack: $text"
  }
  return $slack
}

proc total_negative_slack {side} {
  sta::redirect_string_begin
  report_tns -$side -digits 2
  set text [sta::redirect_string_end]
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> total]} {
    error "unparsed report_tns: $text"
  }
  return $total
}

# Arrivals and requireds of a pin by transition, in ps. Untimed sides are
# left out, so an empty dict means the pin carries no timed path.
proc pin_times {pin} {
  set times {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${side}_$edge]
      set slack [get_property $pin slack_${side}_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        dict set times arrival_${side}_$edge $arrival
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          dict set times required_${side}_$edge [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        }
      }
    }
  }
  return $times
}

# Leaf pins on the net of a pin, across the hierarchy, with top ports.
proc leaf_pins {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# A net without parasitics is timed as if it had no wire. Drivers whose net
# has no load (an unused macro output, an unused input port) have no wire to
# extract and are only counted. A few others may stand, and all are listed.
proc check_annotation {file prefix} {
  set limit [setting FLAT_UNANNOTATED_LIMIT 10]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set report [open $file w]
  puts $report $text
  close $report
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text -> missing names partial others]} {
    error "unparsed report_parasitic_annotation, see $file"
  }
  set names [split [string trim $names] \n]
  if {[llength $names] != $missing} {
    error "unparsed report_parasitic_annotation, see $file"
  }
  set unloaded 0
  foreach name $names {
    set pin [sta::find_pin [string trim $name]]
    if {$pin ne "NULL" && $pin ne ""
        && ![llength [lmap leaf [leaf_pins $pin] {expr {[$leaf is_load] ? $leaf : [continue]}}]]} {
      incr unloaded
    }
  }
  figure ${prefix}unannotated_drivers "$missing ($unloaded without a load)"
  figure ${prefix}partially_unannotated_drivers $partial
  set counted [expr {$missing - $unloaded + $partial}]
  if {$counted > $limit} {
    fail "parasitics: $counted loaded drivers not or not fully annotated, more than $limit, see $file"
  }
}
