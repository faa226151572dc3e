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
