source flow/common.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $flavor 0 end-2]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
  read_lef build/$block/views/$block.lef
}
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.func.sdc

# OUTLINE
# The die is as wide as four partitions, the spine and four channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[[ord::get_db] findMaster ipp_port] getWidth] / double($dbu)}]
set die_width [expr {4 * ($width + $channel) + $spine_width}]
set die_area [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $die_area -core_area [list 0 [lindex $core_rows 0] $die_width [lindex $core_rows 1]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc grid {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

# PARTITIONS
set partitions [instances_of ipp_port]
if {[llength $partitions] != 4} {
  error "expected 4 ipp_port instances, found [llength $partitions]"
}
set spine_x [expr {2 * ($width + $channel)}]
set partition_x [list 0 [expr {$width + $channel}] \
  [expr {$spine_x + $spine_width + $channel}] [expr {$spine_x + $spine_width + 2 * $channel + $width}]]
foreach name $partitions x $partition_x orient {R0 R0 MY MY} {
  place_macro -macro_name $name -location [list $x $partition_y] -orientation $orient
}

# Every partition pin on M5 must sit on a group track, in both orientations.
foreach name $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    set box [$iterm getBBox]
    if {[$iterm getSigType] ne "SIGNAL" || [$box dy] <= [$box dx]} {
      continue
    }
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($center - 12) % 48 != 0} {
      error "pin [$iterm getName] of $name is off the M5 tracks at [expr {$center / double($dbu)}]"
    }
  }
}

# SPINE SRAMS
# Sub-table A (banks 0 to 3) is the west column, mirrored, and sub-table B the
# east column, so that every bank's pins face the compares in the middle.
# The columns stand at the north end of the spine, level with the
# configuration pins, and leave the south end to the probe contexts beside the
# probe pins. Stacked from the south end, the columns lay across the probe
# buses, and every bank's read and write data ran up between them to the
# compares and the engine in the north (482 overflowed edges, run G23).
set banks [instances_of fakeram7_64x256]
if {[llength $banks] != 8} {
  error "expected 8 bank macros, found [llength $banks]"
}
set bank_master [[ord::get_db] findMaster fakeram7_64x256]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_pitch 49.68
set west_x [grid [expr {$spine_x + 1.08}] 0.432]
set east_x [expr {[grid [expr {$spine_x + $spine_width - 1.08 - $bank_width}] 0.432] - 0.432}]
# A multiple of 2.16 um is on both the rows and the pins' M4 tracks.
set south_y [expr {floor(([lindex $core_rows 1] - 2.16 - 3 * $bank_pitch - $bank_height) / 2.16) * 2.16}]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set y [expr {$south_y + ($index % 4) * $bank_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    $inst setPlacementStatus FIRM
    set halo [expr {round(([$master getName] eq "ipp_port" ? $partition_halo : $macro_halo) * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# ROWS AND TAPS
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# PINS ABOVE AND BELOW THE PARTITIONS
# A group pin that goes straight to a partition pin on the north or south
# edge is placed right over it, so the two join with a short M5 stub.
set top [lindex $die_area 3]
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "ipp_port"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box dy] <= [$box dx]} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu > $top / 2 ? $top : 0}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size {0.024 0.084} -force_to_die_boundary
    incr joined
  }
}
puts "pins: $joined placed over partition pins"

# PINS OF THE SPINE
# The arbiter pins are north above the spine, clock, reset, group number and
# the top's own scan chains south below it. No signal pin is on the east or
# west edge, where the neighbouring groups abut.
proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set spine_region "[expr {$spine_x + 2}]-[expr {$spine_x + $spine_width - 2}]"
set_io_pin_constraint -region top:$spine_region -group -order -pin_names [concat \
  [bus arb0_*] [bus arb1_*] [bus arb2_*] [bus arb3_*]]
set_io_pin_constraint -region bottom:$spine_region -group -order -pin_names [concat \
  [lrange [bus scan_in*] 0 7] [lrange [bus scan_out*] 0 7] [bus group_id*] scan_en rst_n clk]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
  -exclude left:* -exclude right:*

# SCAN FLOPS
source flow/scan.tcl
swap_scan_flops $scan_flop $scan_cell scan_en

# OUTER CHANNELS
# The outer channels carry only the repeaters of the outer partitions'
# crossings. Left open, they took the outer ports' probe contexts, and the
# spine's cross-port request loop then crossed the die (run G13, -79.2 ps).
# A region for the spine's cells packed them against the banks and left the
# north of the spine empty (run G15). Soft blockages keep the global placer
# out of the outer channels, and the legalizer may still put repeaters there.
set ordered [lsort -dictionary $partitions]
foreach {west east} [list [lindex $ordered 0] [lindex $ordered 1] [lindex $ordered 2] [lindex $ordered 3]] {
  set blockage [odb::dbBlockage_create $block [[[$block findInst $west] getBBox] xMax] \
    [expr {round([lindex $core_rows 0] * $dbu)}] [[[$block findInst $east] getBBox] xMin] \
    [expr {round([lindex $core_rows 1] * $dbu)}]]
  $blockage setSoft
}

write_db $build/floorplan.odb
