# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The scan enable is held high for the whole of a shift.
set_case_analysis 1 [get_ports scan_en]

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
set link_in [get_ports {link_valid link_sop link_eop link_data[*] link_mty[*]}]
set link_out [get_ports {link_ready link_credit_*}]
set_input_delay {*}$outside -max 380 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 380 $link_out
set_output_delay {*}$outside -min 0 $link_out

# SWITCH CORE, NORTH EDGE
set_output_delay {*}$outside -max 470 [get_ports sw_*]
set_output_delay {*}$outside -min 0 [get_ports sw_*]

# SPINE, EAST EDGE
set spine_in [get_ports {probe_rsp_* cfg_rsp_* cfg_wr_* cfg_port_id[*] arb_gnt_* rst_n}]
set spine_out [get_ports {probe_req_* cfg_req_* arb_req_*}]
set_input_delay {*}$outside -max 600 $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set_output_delay {*}$outside -max 740 $spine_out
set_output_delay {*}$outside -min 0 $spine_out

# SCAN
# The enable crosses the group from its south pin to this edge, so it has 300 ps more than the chains.
set_input_delay {*}$outside -max 2300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
