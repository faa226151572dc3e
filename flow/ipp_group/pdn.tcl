source flow/common.tcl
read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5 straps serve the spine and the channels. The M8 and M9 mesh
# spans the die and is the group's supply pin layer. Its offsets put every
# strap's centre on a track of its layer.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The spine's M5 pairs stand every 5.376 um, as in a partition. Every 2.688 um
# they and their stacks from the rails took 11% of the spine's M5 and 5% of
# its M3, and global routing overflowed 10,907 edges across the bank columns
# (run G18, 1,176 with this pitch in G18-a).
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.376 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.52 -pitch 5.44 -offset 1.926
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 4.036
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3

# LANDINGS
# A stack from M8 to M5 is one row of cuts high, so that on M6 it takes a few
# tracks under each M8 strap instead of the strap's whole width. The outer
# ports' crossings run on those M6 tracks. The cut pitch keeps V6 spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
define_pdn_grid -name partitions -macro -cells ipp_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 1

# SRAM GRID
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
write_db $build/pdn.odb
