// Simulation model of the fakeram_32x46 macro in which a write replaces the word.
module fakeram_32x46 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [4:0]    addr_in,
  input  wire [45:0]   wd_in,
  output reg  [45:0]   rd_out
);

  reg [45:0] mem [0:31];

  // Read returns the old word on a write, as the macro does.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
