// VCRC over 64-byte beats, with a byte-count-dependent last beat.
module port_vcrc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,         // bytes covered, byte 0 in bit 63
  input  logic [6:0]   in_trim,         // bytes after the covered ones, last beat only
  output logic         crc_valid,
  output logic [15:0]  crc
);

  // The beat is reduced with its uncovered bytes as zeros, and the trailing
  // zeros are then stepped back out of the state, because the CRC step is
  // invertible. This keeps every beat on the same 512-bit XOR tree.
  localparam logic [15:0] POLY = 16'hD008;

  // MATRICES, BUILT AT ELABORATION
  function automatic logic [15:0] step_zero(input logic [15:0] state);
    step_zero = state[0] ? ((state >> 1) ^ POLY) : (state >> 1);
  endfunction

  function automatic logic [15:0] unstep_zero(input logic [15:0] state);
    logic [14:0] shifted;
    shifted = state[15] ? (state[14:0] ^ POLY[14:0]) : state[14:0];
    unstep_zero = {shifted, state[15]};
  endfunction

  // data bits that feed each state bit
  function automatic logic [16*512-1:0] data_rows();
    logic [15:0] column;
    int          position;
    data_rows = '0;
    column = POLY;
    for (int t = 511; t >= 0; t--) begin
      if (t != 511)
        column = step_zero(column);
      position = 504 - 8 * (t / 8) + (t % 8);
      for (int r = 0; r < 16; r++)
        data_rows[r*512 + position] = column[r];
    end
  endfunction

  function automatic logic [255:0] forward_rows(input int bits);
    logic [15:0] column;
    forward_rows = '0;
    for (int k = 0; k < 16; k++) begin
      column = 16'(1) << k;
      for (int s = 0; s < bits; s++)
        column = step_zero(column);
      for (int r = 0; r < 16; r++)
        forward_rows[r*16 + k] = column[r];
    end
  endfunction

  function automatic logic [255:0] backward_rows(input int bits);
    logic [15:0] column;
    backward_rows = '0;
    for (int k = 0; k < 16; k++) begin
      column = 16'(1) << k;
      for (int s = 0; s < bits; s++)
        column = unstep_zero(column);
      for (int r = 0; r < 16; r++)
        backward_rows[r*16 + k] = column[r];
    end
  endfunction

  function automatic logic [15:0] apply(input logic [255:0] rows, input logic [15:0] state);
    for (int r = 0; r < 16; r++)
      apply[r] = ^(state & rows[r*16 +: 16]);
  endfunction

  function automatic logic [255:0] compose(input logic [255:0] outer, input logic [255:0] inner);
    compose = '0;
    for (int r = 0; r < 16; r++)
      for (int c = 0; c < 16; c++)
        for (int k = 0; k < 16; k++)
          compose[r*16 + c] = compose[r*16 + c] ^ (outer[r*16 + k] & inner[k*16 + c]);
  endfunction

  function automatic logic [15:0] initial_beat();
    logic [15:0] state;
    state = 16'hFFFF;
    for (int s = 0; s < 512; s++)
      state = step_zero(state);
    initial_beat = state;
  endfunction

  localparam logic [16*512-1:0] DATA_ROWS = data_rows();
  localparam logic [255:0] BEAT_ROWS = forward_rows(512);
  localparam logic [15:0] INIT_BEAT = initial_beat();

  // PARTIAL OF THE BEAT
  logic [511:0] masked;
  logic [15:0]  partial;
  logic         partial_valid;
  logic         partial_first;
  logic         partial_last;
  logic [6:0]   partial_trim;

  for (genvar j = 0; j < 64; j++) begin : g_mask
    assign masked[511-8*j -: 8] = in_data[511-8*j -: 8] & {8{in_keep[63-j]}};
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++)
      partial[r] <= ^(masked & DATA_ROWS[r*512 +: 512]);
    partial_first <= in_first;
    partial_last <= in_last;
    partial_trim <= in_trim;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= in_valid;
  end

  // RUNNING STATE AND COARSE TRIM
  logic [15:0] state;
  logic [15:0] state_next;
  logic [15:0] coarse [9];
  logic [15:0] coarse_state;
  logic [2:0]  coarse_trim;
  logic        coarse_valid;

  assign state_next = (partial_first ? INIT_BEAT : apply(BEAT_ROWS, state)) ^ partial;

  // Each trim is applied to the old state and to the partial separately,
  // with the beat step folded into the trim, to keep the path short.
  for (genvar n = 0; n < 9; n++) begin : g_coarse
    localparam logic [255:0] ROWS = backward_rows(64 * n);
    localparam logic [255:0] STEP_ROWS = compose(ROWS, BEAT_ROWS);
    localparam logic [15:0] FIRST = apply(ROWS, INIT_BEAT);

    assign coarse[n] = (partial_first ? FIRST : apply(STEP_ROWS, state)) ^ apply(ROWS, partial);
  end

  always_ff @(posedge clk) begin
    if (partial_valid)
      state <= state_next;
    coarse_state <= coarse[partial_trim[6:3]];
    coarse_trim <= partial_trim[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      coarse_valid <= 1'b0;
    else
      coarse_valid <= partial_valid & partial_last;
  end

  // FINE TRIM
  logic [15:0] fine [8];

  for (genvar n = 0; n < 8; n++) begin : g_fine
    localparam logic [255:0] ROWS = backward_rows(8 * n);
    assign fine[n] = apply(ROWS, coarse_state);
  end

  assign crc_valid = coarse_valid;
  assign crc = ~fine[coarse_trim];

endmodule
