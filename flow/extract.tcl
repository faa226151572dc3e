# EXTRACTION
# The technology LEF gives the cut layers no resistance, so the extraction
# counted every via at 0 ohm, while sign-off extracts with the kit's cut
# resistances, the same that the platform's RC script gives the estimates
# (set_layer_rc -via). The flow's figures stood about 7 ps off sign-off's,
# setup above and hold below: +20.0 and -29.8 ps in the finish stage against
# +12.8 ps at SS and -23.2 ps at FF (run P45), -19.5 against -12.3 ps of hold
# (P46), and +15.1 and -10.0 against +12.4 and -3.2 ps (P47). Each cut layer
# takes the RC script's resistance before the extraction. The script names
# V1 to V8; signal routes end at M5.
# platform: the platform's folder.
proc extract_routed {platform} {
  set tech [ord::get_db_tech]
  set f [open $platform/setRC.tcl]
  set text [read $f]
  close $f
  set cuts 0
  foreach {line layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer_db [$tech findLayer $layer]
    if {$layer_db eq "NULL" || ![string is double -strict $kohm]} {
      error "extract: cannot read '$line' in $platform/setRC.tcl"
    }
    $layer_db setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
  if {$cuts == 0} {
    error "extract: no via resistance in $platform/setRC.tcl"
  }
  puts "extract: $cuts cut layers take the RC script's resistance"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
