source flow/common.tcl
read_db $build/placed.odb
read_sdc $build/views/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# The LEF is written once, the Liberty once for each corner's session.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
