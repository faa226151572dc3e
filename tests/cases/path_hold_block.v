// Test case of the hold repairs in flow/input_hold.tcl (scripts/hold_repair_case.tcl).
// Input a0 joins one pin of a block alone, as a group pin joins a partition
// pin, and its net is held by dont_touch, as flow/place.tcl holds such a net.
// Input d reaches a flop through an inverter, a net that may change. Both
// miss hold by the SDC's negative minimum input delay.
module path_hold_block (clk, a0, d, q, rd0);
  input clk;
  input a0;
  input d;
  output q;
  output rd0;
  wire d_n;
  wire q_n;
  wire [31:0] rd;
  INVx1_ASAP7_75t_L u_inv (.A(d), .Y(d_n));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d_n), .QN(q_n));
  INVx1_ASAP7_75t_L u_out (.A(q_n), .Y(q));
  fakeram7_256x32 u_ram (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in({7'd0, a0}), .wd_in(32'd0), .rd_out(rd));
  assign rd0 = rd[0];
endmodule
