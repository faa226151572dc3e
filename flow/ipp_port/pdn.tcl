source flow/common.tcl
read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The M5 straps are the partition's supply pins. The group lands its stacked
# vias wherever one of its M8 straps crosses them, in either orientation.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
define_pdn_grid -name sram -macro -default -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
write_db $build/pdn.odb
