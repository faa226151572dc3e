# ONE-CORNER READING
# The database $FROM is timed at one corner with the SDC read after the SPEF,
# as sign-off reads it, so that the SDC's at_mean_arrival picks the port
# budgets' reference pin from this corner's extracted clock arrivals.
source flow/common.tcl
if {[llength $corners] != 1} {
  error "one_corner: CORNERS names [llength $corners] corners, not one"
}
set from $::env(FROM)
set spef $::env(SPEF)
read_db $build/$from.odb
set ::clock_tree_built 1

# PARASITICS
# With EXTRACT the routed database is extracted here, and the SPEF is left
# for the other corners' sessions and the repairs. An old SPEF is deleted
# first, since write_spef only warns when nothing was extracted.
if {[info exists ::env(EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir [file dirname $spef]
  file delete $spef
  write_spef $spef
}
if {![read_spef $spef]} {
  error "one_corner: $spef was not read"
}

# CONSTRAINTS
read_sdc constraints/$level.func.sdc

# PORT DELAYS
# With PORTS the port delays as read are written for a session of several
# corners, which reads the SDC itself and then these, to time its ports from
# this corner's pin (read_port_references in flow/session.tcl).
if {[info exists ::env(PORTS)]} {
  set ports $::env(PORTS)
  write_sdc -no_timestamp $ports.all
  set file [open $ports.all]
  set lines [split [read $file] "\n"]
  close $file
  file delete $ports.all
  set kept {}
  set command ""
  foreach line $lines {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay } $command]} {
      append kept $command
    }
    set command ""
  }
  if {![regexp -- {-reference_pin \[get_pins (\{[^\}]+\}|\S+)\]} $kept -> pin]} {
    error "one_corner: no port delay with a reference pin at $corner"
  }
  set file [open $ports w]
  puts -nonewline $file $kept
  close $file
  puts "one_corner: [llength [regexp -all -inline -line {^set_(?:input|output)_delay } $kept]] port delays at $corner from [string trim $pin "{}"]"
}

# REPORTS
source flow/reports.tcl
write_reports ${from}_$corner
