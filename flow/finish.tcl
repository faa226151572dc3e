source flow/common.tcl
read_db $build/$::env(FROM).odb

# CHECKS
check_antennas -report_file $build/reports/antennas.rpt
# Unrouted nets are reported and left to sign-off's routing check, so that
# the GDS of a first pass exists.
if {![design_is_routed]} {
  puts "finish: WARNING the database has unrouted nets"
}

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
global_connect
write_db $build/final.odb
write_def $build/final.def
file mkdir $build/views
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/views/$level.v

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same
# SPEF. The stage's timing reports come from a session of each corner that
# reads it (flow/one_corner.tcl). write_spef only warns when nothing was
# extracted, so an old SPEF is deleted first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/views/$level.spef
write_spef $build/views/$level.spef
