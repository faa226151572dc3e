// Single-port 256-word by 64-bit SRAM behind the fakeram_256x64 macro.
module sram_256x64 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata,
  input  logic          scan_en
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
