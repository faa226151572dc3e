// Simulation model of the fakeram_256x64 macro in which a write replaces the word.
module fakeram_256x64 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]    addr_in,
  input  wire [63:0]   wd_in,
  output reg  [63:0]   rd_out
);

  reg [63:0] mem [0:255];

  // Read returns the old word on a write, as the macro does.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
