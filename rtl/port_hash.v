// XOR hash of a masked lookup key and its prefix length.
module port_hash #(
  parameter logic [63:0] SEED  = 64'h0,
  parameter int          WIDTH = 8
) (
  input  logic [63:0]      key,
  input  logic [6:0]       len,
  output logic [WIDTH-1:0] hash
);

  // GENERATOR STEP
  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [63:0] generator_state(input logic [63:0] seed, input int steps);
    logic [63:0] state;
    state = seed;
    for (int step = 0; step < steps; step++)
      state = xorshift(state);
    return state;
  endfunction

  // ONE PARITY PER OUTPUT BIT
  for (genvar j = 0; j < WIDTH; j++) begin : g_bit
    localparam logic [63:0] KEY_TAPS = generator_state(SEED, 2 * j + 1);
    localparam logic [63:0] LEN_STATE = generator_state(SEED, 2 * j + 2);
    localparam logic [6:0]  LEN_TAPS = LEN_STATE[6:0];

    assign hash[j] = ^(key & KEY_TAPS) ^ ^(len & LEN_TAPS);
  end

endmodule
