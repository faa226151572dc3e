set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/$level/settings.tcl

# LIBERTY
source $platform/liberty_suppressions.tcl
# The cells' libraries come first, so that the session works in ps and fF like the SDC.
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $blocks {
  read_liberty build/$block/views/${block}_$corner.lib
}
