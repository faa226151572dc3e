// Single-port 64-word by 256-bit SRAM behind the fakeram7_64x256 macro.
module sram_64x256 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata,
  input  logic          scan_en
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
