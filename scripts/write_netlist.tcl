read_db $::env(DATABASE)

# A test case can change the database before it is written.
if {[info exists ::env(PATCH)]} {
  source $::env(PATCH)
}

# Taps, fillers and decaps have no signal pin and no simulation model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
