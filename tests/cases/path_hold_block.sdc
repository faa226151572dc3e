# Constraints of the hold repair case (tests/cases/path_hold_block.v), in ps.
create_clock -name clk -period 941.176 [get_ports clk]
set_input_delay -clock clk -max 300 [get_ports {a0 d}]
set_input_delay -clock clk -min -150 [get_ports {a0 d}]
set_output_delay -clock clk 300 [get_ports {q rd0}]
