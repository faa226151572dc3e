# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The scan enable is left free, so that its tree to the scan flops, the clock
# gates' test enables, the SRAM enable gates and the partitions is timed at
# the shift period. Held at 1 here, it would be timed in no mode, since func
# holds it at 0.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LINK LAYER, SOUTH EDGE
set link_in [get_ports {link?_valid link?_sop link?_eop link?_data[*] link?_mty[*]}]
set link_out [get_ports {link?_ready link?_credit_*}]
set_input_delay {*}$outside -max 380 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 380 $link_out
set_output_delay {*}$outside -min 0 $link_out

# SWITCH CORE, NORTH EDGE
set_output_delay {*}$outside -max 470 [get_ports sw*]
set_output_delay {*}$outside -min 0 [get_ports sw*]

# ARBITER, NORTH EDGE
set_input_delay {*}$outside -max 610 [get_ports arb*_gnt_*]
set_input_delay {*}$outside -min 0 [get_ports arb*_gnt_*]
set_output_delay {*}$outside -max 610 [get_ports arb*_req_*]
set_output_delay {*}$outside -min 0 [get_ports arb*_req_*]

# STATIC, SOUTH EDGE
set_input_delay {*}$outside -max 380 [get_ports {group_id[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {group_id[*] rst_n}]

# SCAN, SOUTH EDGE
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
