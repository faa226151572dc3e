# CLOCK
create_clock -name clk -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
# An output on the south or north edge drives the group's wire to its port
# buffer in the nearest channel, up to 191 um for sw_data and 91 um for the
# rest, so the load is that wire and the buffer.
set_load 5 [get_ports {probe_req_* cfg_req_* arb_req_*}]
set_load 18 [get_ports {link_ready link_credit_* sw_valid sw_sop sw_eop sw_mty[*] scan_out*}]
set_load 36 [get_ports sw_data[*]]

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
set link_control [get_ports {link_valid link_sop link_eop link_mty[*]}]
set link_out [get_ports {link_ready link_credit_*}]
set_input_delay {*}$outside -max 560 [get_ports link_data[*]]
set_input_delay {*}$outside -min 0 [get_ports link_data[*]]
set_input_delay {*}$outside -max 490 $link_control
set_input_delay {*}$outside -min 0 $link_control
set_output_delay {*}$outside -max 470 $link_out
set_output_delay {*}$outside -min 0 $link_out

# SWITCH CORE, NORTH EDGE
set sw_control [get_ports {sw_valid sw_sop sw_eop sw_mty[*]}]
set_output_delay {*}$outside -max 620 [get_ports sw_data[*]]
set_output_delay {*}$outside -min 0 [get_ports sw_data[*]]
set_output_delay {*}$outside -max 560 $sw_control
set_output_delay {*}$outside -min 0 $sw_control

# SPINE, EAST EDGE
set spine_in [get_ports {probe_rsp_* cfg_rsp_* cfg_wr_* arb_gnt_* scan_en}]
set spine_out [get_ports {probe_req_key[*] probe_req_tag[*] cfg_req_* arb_req_*}]
set probe_select [get_ports {probe_req_valid probe_req_cand[*] probe_req_len[*] probe_req_idx_*}]
set_input_delay {*}$outside -max 330 $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set_output_delay {*}$outside -max 370 $spine_out
set_output_delay {*}$outside -min 0 $spine_out
# The spine picks the first candidate and its banks from these bits in the
# cycle they arrive, so most of the period belongs to the spine.
set_output_delay {*}$outside -max 680 $probe_select
set_output_delay {*}$outside -min 0 $probe_select

# The reset and the port number come from flops that may stand at the group's
# south pins under the spine, the longest runs to this edge.
set from_south [get_ports {rst_n cfg_port_id[*]}]
set_input_delay {*}$outside -max 420 $from_south
set_input_delay {*}$outside -min 0 $from_south

# SCAN, SOUTH EDGE
set_input_delay {*}$outside -max 490 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
