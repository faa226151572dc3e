source flow/common.tcl
read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M5 straps are the partition's supply pins, and the group lands a via
# stack wherever one of its M8 straps crosses them. Over the lanes a pair
# every 5.376 um (112 M5 tracks) leaves M5 to the beats. A pair every 2.688 um
# everywhere cut the drop at the result RAM to a fifth but took 27% of the M5
# tracks, and global routing overflowed 8,951 edges instead of 2,997 (run
# P19c). The east column, with the link and result RAMs, gets a wider pair
# between each two, so that two pairs of each net cross the narrowest SRAM
# (6.08 um). Every strap is centred on an M5 track.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.376 -offset [expr {0.3 + 2.688 + 21 * 5.376}] -number_of_straps 9

# The IR check puts the result RAM's 4 mW at the middle of its M4 pins, which
# the east column's pairs cross 0.9 and 1.9 um away. A wide pair runs over the
# middle, with VDD on the centre track. On run P27's routed database, with this
# pair and the next added in memory, the worst drop fell from 3.50 to 3.09 mV
# on VDD and from 3.65 to 3.03 mV on VSS, fed only at the old straps' landings.
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 5.376 -offset [expr {0.3 + 22 * 5.376 + 13 * 0.048}] -number_of_straps 1
# The rows beside lane 3's pins end 2.2 um past the last pair, and the clock
# buffers there drew their current through the M1 and M2 rails alone. This pair
# stands at those row ends and halves the span of the rails under the input
# buffers along the south edge.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset [expr {0.3 + 17 * 5.376 + 37 * 0.048}] -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
# Three cuts a layer from the rails to a strap, where pdngen would put six:
# the M3 landing stays 0.132 um wide and leaves the vertical tracks beside
# each strap to the router.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3

# SRAM GRID
# The core straps pass over the SRAMs and take their M4 supply pins. A macro
# grid with straps of its own would cut the core straps there.
# The grid's halo is 1 um, inside the 2 um that the rows keep from a macro.
# At 2 um the grid's edge lay on the strap at a row end, and pdngen dropped
# the rails' via stacks to it (run P31: 60 of 89 VSS rails at the east filter
# channel's west edge, and all 85 VDD rails east of the link RAM).
define_pdn_grid -name sram -macro -default -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# PIN SEGMENTS
# The group's IR analysis draws a block's current from the middle of each pin
# shape. Each strap's pin is therefore cut into 5.4 um pieces, one for each
# pair of M8 straps above it, so that the group sees the current spread over
# the partition's height as the cells draw it, not at mid-height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set segment [expr {round(5.4 * $dbu)}]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    for {set y $y0} {$y < $y1} {incr y $segment} {
      odb::dbBox_create $bpin $layer $x0 $y $x1 [expr {min($y + $segment, $y1)}]
    }
  }
  puts "pdn: [llength $boxes] straps of $name cut into [llength [$bpin getBoxes]] pin shapes"
}

write_db $build/pdn.odb
