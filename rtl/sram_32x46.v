// Single-port 32-word by 46-bit SRAM behind the fakeram_32x46 macro.
module sram_32x46 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [4:0]    addr,
  input  logic [45:0]   wdata,
  output logic [45:0]   rdata,
  input  logic          scan_en
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
