// Match of one stored route entry against a key at one prefix length.
module spine_slot_compare (
  input  logic [71:0]  entry_head,   // entry bits 127:56
  input  logic [63:0]  key,
  input  logic [63:0]  mask,
  input  logic [6:0]   length,
  output logic         match
);

  logic [63:0] difference;

  assign difference = (entry_head[63:0] ^ key) & mask;
  assign match = entry_head[71] & (entry_head[70:64] == length) & ~|difference;

endmodule
