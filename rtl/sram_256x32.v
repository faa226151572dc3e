// Single-port 256-word by 32-bit SRAM behind the fakeram7_256x32 macro.
module sram_256x32 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata,
  input  logic          scan_en
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
