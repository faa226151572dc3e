set level $::env(LEVEL)
set build build/$level
read_db $build/final.odb

# PARASITICS
# The kit's extraction rules hold one process corner, so the SPEF of every
# corner carries the same resistance and capacitance, and the corners differ
# only in their Liberty views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# write_spef only warns when nothing was extracted, as on an unrouted database.
foreach corner {SS TT FF} {
  set spef $build/views/${level}_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "corner_spef: nothing written to $spef"
  }
}
