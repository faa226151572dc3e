// Single-port 256-word by 128-bit SRAM behind the fakeram_256x128 macro.
module sram_256x128 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata,
  input  logic          scan_en
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
