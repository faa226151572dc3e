source flow/common.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $flavor 0 end-2]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.func.sdc

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS
# Columns 0 to 3 hold the buffer lanes. Each even column is
# mirrored so that its pins face those of the next column across a channel.
proc macros_of {master} {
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

# A shared channel takes the 538 signal pins of two facing buffer macros on
# M4, which leave it upwards on M3 and M5. At 20 um it offers about 700
# tracks of those layers after the router's derating, where 14 um overflowed.
# The backs of two columns need no more than the halos.
set column_x {}
set x 2.16
foreach gap {20 4 20 4} orient {MY R0 MY R0} {
  set x [grid $x 0.432]
  lappend column_x $x
  set x [expr {$x + 16.72 + $gap}]
}
set column_orient {MY R0 MY R0}

set filters [macros_of fakeram_256x64]
set buffers [macros_of fakeram_256x128]
if {[llength $filters] != 4 || [llength $buffers] != 8} {
  error "expected 4 filter and 8 buffer macros, found [llength $filters] and [llength $buffers]"
}

# Filters in the south band, above the receive flops, packed to the west in
# two face-to-face pairs. A pair has 278 signal pins, which a 12 um channel
# takes. With the filters under the lanes (run P18), the key store of
# port_lookup filled the channel of the east pair, and its wires to the probe
# pins crossed the east filter through the 20 um above it, where 2,330 of the
# router's 4,563 violations lay. Packed, they leave 24 um open beside the east
# column for the lookup.
set filter_x {}
set x 2.16
foreach gap {12 4 12 4} {
  set x [grid $x 0.432]
  lappend filter_x $x
  set x [expr {$x + 16.72 + $gap}]
}
foreach name $filters x $filter_x orient $column_orient {
  place_macro -macro_name $name -location [list $x 21.6] -orientation $orient
}
set filter_east [expr {[lindex $filter_x 3] + 16.72 + $macro_halo}]

# Buffer halves in two rows, one lane a column, so that each lane's slice of the
# beat passes both of its macros on the way north. The macros block M1 to M4,
# so nets that run east and west cross the rows only in the 12 um between them.
# Macro m of each half holds bits 511-128m down to 384-128m, in the order of
# the link and switch-core pins below.
# The buffers are also flipped north to south, so that their read data pins
# sit at the top of each macro, towards the egress in the north band. Upright,
# both halves' read data left at the foot of their rows, and each channel of
# the north row carried half 0's and half 1's read data past half 1's write
# data (about 600 nets, against about 700 tracks). Flipped, the placed
# database routed with 2,890 overflowed edges at three iterations against
# 4,803, and at 30 iterations with none and -141.9 ps against -270.3 ps
# (runs P27a and P25d).
foreach name $buffers index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set y [expr {$index < 4 ? 84.24 : 180.36}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] $y] -orientation [lindex {R180 MX R180 MX} $column]
}

# Link and result RAMs back to back with lane 3, pins towards the queue control
# along the spine-facing edge.
set control_x [grid [expr {[lindex $column_x 3] + 16.72 + 4}] 0.432]
foreach name [macros_of fakeram7_256x32] {
  place_macro -macro_name $name -location [list $control_x 123.12] -orientation MY
}
foreach name [macros_of fakeram_32x46] {
  place_macro -macro_name $name -location [list $control_x 187.92] -orientation MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# The gap between the filter row and the first buffer row carries the east-west
# wires from the filters to the probe pins on M2 and M4 only. With cells at
# about 66% there, detailed routing left 10,611 of its 14,825 violations in
# that gap (run P15), so the middle of the gap is kept free of cells by a soft
# blockage, which the global placer honours and legalization may still use.
# It is made after the rows are cut, so that the rows and taps run through it.
# East of the filters the band is left open.
set filter_top [expr {[[[$block findInst [lindex $filters 0]] getBBox] yMax] / double($dbu)}]
set blockage [odb::dbBlockage_create $block 0 [expr {round(($filter_top + $macro_halo + 2) * $dbu)}] \
  [expr {round($filter_east * $dbu)}] [expr {round((84.24 - $macro_halo - 2) * $dbu)}]]
$blockage setSoft
puts "floorplan: soft blockage [expr {[[$blockage getBBox] yMin] / double($dbu)}] to [expr {[[$blockage getBBox] yMax] / double($dbu)}] um"

# The 12 um between the two buffer rows is the only way across the lanes
# between the filter gap and the north band, and cells standing in it took
# its M2, so wires crossed over the macros where there is no track (run P19b:
# 2,743 of 2,828 overflowed edges had no capacity). It is kept free of cells
# in the same way.
set lane_east [expr {[lindex $column_x 3] + 16.72 + $macro_halo}]
set row_gap [odb::dbBlockage_create $block 0 [expr {round((84.24 + 84 + $macro_halo) * $dbu)}] \
  [expr {round($lane_east * $dbu)}] [expr {round((180.384 - $macro_halo) * $dbu)}]]
$row_gap setSoft

# The placer set the key store of port_lookup bit by bit, and about ten bits of
# every entry, their read multiplexer and the replay key stood in the channel
# of the east filter pair, with the rest east of filter 3. Every entry's
# selects then crossed filter 3 to the channel, and with the IR pairs global
# routing overflowed 289 edges over the filters (run P30b). The channel is
# kept free of cells from the filters' foot up to the gap's blockage, so the
# key store stands east of the filters. The west pair's channel holds only the
# filters' own logic and stays open.
set channel_west [expr {[[[$block findInst [lindex $filters 2]] getBBox] xMax] / double($dbu) + $macro_halo}]
set channel_east [expr {[[[$block findInst [lindex $filters 3]] getBBox] xMin] / double($dbu) - $macro_halo}]
set filter_foot [expr {[[[$block findInst [lindex $filters 2]] getBBox] yMin] / double($dbu) - $macro_halo}]
set filter_channel [odb::dbBlockage_create $block [expr {round($channel_west * $dbu)}] [expr {round($filter_foot * $dbu)}] \
  [expr {round($channel_east * $dbu)}] [expr {round(($filter_top + $macro_halo + 2) * $dbu)}]]
$filter_channel setSoft
puts "floorplan: soft blockage $channel_west to $channel_east um over the east filter channel"

# With the channel closed, the placer still set about a ninth of the key
# store under filter 3, between the receive flops at the link pins and the
# filter, where the link data runs north. After the tree the global route
# overflowed there (run P70: 494 edges, every reported one in the south
# band, most on the key store's output, key and clock nets). The strip under
# filter 3 above the receive flops is kept free of cells as well, and the
# first global route then ends without overflow (run P71).
set filter_east_foot [odb::dbBlockage_create $block [expr {round(($channel_east + $macro_halo) * $dbu)}] [expr {round(6.0 * $dbu)}] \
  [expr {round($filter_east * $dbu)}] [expr {round($filter_foot * $dbu)}]]
$filter_east_foot setSoft
puts "floorplan: soft blockage [expr {$channel_east + $macro_halo}] to $filter_east um under filter 3"

# PINS
# Link and scan on the south edge, the switch core on the north edge and
# everything towards the spine on the east edge. Buses keep their bit order,
# byte 0 of a beat, the header, at the west end. With the header at the east
# end, beside the lookup (run P22), the placer drew the key store west over
# the filters after the key's pins, and global routing overflowed 15,016
# edges against 2,656 in P20.
set width [lindex $die_area 2]

proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary -decreasing $names]
}

set_io_pin_constraint -region bottom:0.5-100 -group -order -pin_names [bus link_data*]
set_io_pin_constraint -region bottom:101-[expr {$width - 0.5}] -group -order -pin_names [concat \
  {link_valid link_sop link_eop} [bus link_mty*] {link_ready link_credit_valid} \
  [bus link_credit_vl*] [bus link_credit_cells*] [bus link_credit_packets*] [bus scan_in*] [bus scan_out*]]

set_io_pin_constraint -region top:0.5-100 -group -order -pin_names [bus sw_data*]
set_io_pin_constraint -region top:101-[expr {$width - 0.5}] -group -order -pin_names [concat {sw_valid sw_sop sw_eop} [bus sw_mty*]]

set_io_pin_constraint -region right:318-338 -group -order -pin_names [concat \
  arb_req_valid [bus arb_req_dest*] [bus arb_req_vl*] [bus arb_req_beats*] arb_gnt_valid [bus arb_gnt_vl*]]
set_io_pin_constraint -region right:182-315 -group -order -pin_names [concat \
  {cfg_req_valid cfg_req_write} [bus cfg_req_space*] [bus cfg_req_addr*] [bus cfg_req_data*] \
  cfg_rsp_valid [bus cfg_rsp_status*] [bus cfg_rsp_data*] \
  cfg_wr_valid [bus cfg_wr_space*] [bus cfg_wr_addr*] [bus cfg_wr_data*] [bus cfg_port_id*]]
set_io_pin_constraint -region right:165-176 -pin_names {rst_n scan_en}
set_io_pin_constraint -region right:2-161 -group -order -pin_names [concat \
  probe_req_valid [bus probe_req_tag*] [bus probe_req_key*] [bus probe_req_cand*] \
  [bus probe_req_len*] [bus probe_req_idx_a*] [bus probe_req_idx_b*] \
  {probe_rsp_valid probe_rsp_hit} [bus probe_rsp_tag*] [bus probe_rsp_dlid*] [bus probe_rsp_dest*]]

# The clock enters at mid-height of the spine-facing edge, where the group's tree ends.
place_pin -pin_name clk -layer M4 -location [list $width 170.124] -pin_size {0.084 0.024} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# SCAN FLOPS
source flow/scan.tcl
swap_scan_flops $scan_flop $scan_cell scan_en

write_db $build/floorplan.odb
