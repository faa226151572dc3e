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
# A south or north output drives the group's pin above it through a stub, and
# a spine-facing one a repeater within 5 um.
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
# Each south and north pin joins the group's pin right above or below it by a
# stub of M5 without a buffer, so it takes the group's own budget. The 20 ps
# either side cover the copy's mean clock against the group's, which is why
# the minimum is below 0. An input's minimum is 40 ps lower still: the group
# times its pin from its reference register's early clock and the copy's
# capture from its pin's late clock, each derated by 5% over the group's
# whole tree, and at FF the group's delay buffers leave its registers ahead
# of the copy's mean (run G30 missed hold at FF by up to 26.3 ps at -20).
# The copy holds with delay of its own on the branches to its flops.
set link_in [get_ports {link_valid link_sop link_eop link_mty[*] link_data[*]}]
set link_out [get_ports {link_ready link_credit_*}]
set_input_delay {*}$outside -max 400 $link_in
set_input_delay {*}$outside -min -60 $link_in
set_output_delay {*}$outside -max 400 $link_out
set_output_delay {*}$outside -min -20 $link_out

# SWITCH CORE, NORTH EDGE
set_output_delay {*}$outside -max 490 [get_ports sw_*]
set_output_delay {*}$outside -min -20 [get_ports sw_*]

# SPINE, EAST EDGE
# A spine-facing pin takes the spine flop's part, the wires and repeaters of
# the crossing and the allowance. The spine's own hold is repaired on its side.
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
# The chains' pins join the group's pins by stubs, as the link pins do, and
# the inputs take the link inputs' minimum.
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min -60 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
