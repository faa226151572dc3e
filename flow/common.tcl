set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner [lindex $corners 0]
source flow/$level/settings.tcl

# LIBERTY
# The cells' libraries come first, so that the session works in ps and fF like
# the SDC. The SRAMs have one view, which serves every corner.
source $platform/liberty_suppressions.tcl
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner_name $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner_name]
  }
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_option [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner_name}_nldm_*.lib*] 0]
    }
  }
  foreach macro $macros {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  # The clock-tree stage reads the copies of the partitions' views that put
  # the clock tree path at the mean register latency (flow/abstract.tcl).
  set view_suffix [expr {[info exists ::block_view_suffix] ? $::block_view_suffix : ""}]
  foreach block $blocks {
    read_liberty {*}$corner_option build/$block/views/${block}_$corner_name$view_suffix.lib
  }
}
