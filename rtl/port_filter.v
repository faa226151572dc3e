// Bloom filters of the filtered prefix lengths and the bucket hashes of every slot.
module port_filter #(
  parameter int NUM_FILTERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [63:0] lookup_key,
  input  logic [63:0] prefix_len,

  input  logic        filter_write_valid,
  input  logic [10:0] filter_write_addr,
  input  logic [63:0] filter_write_data,

  output logic        init_done,

  output logic [7:0]  stage_cand,
  output logic [55:0] stage_len,
  output logic [63:0] stage_idx_a,
  output logic [63:0] stage_idx_b
);

  localparam logic [63:0] SEED_A = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] SEED_B = 64'hC2B2_AE3D_27D4_EB4F;
  localparam logic [63:0] SEED_F = 64'h1656_67B1_9E37_79F9;

  // MASK AND HASH
  logic [6:0]  slot_len [8];
  logic [63:0] slot_key [8];
  logic [25:0] filter_hash [NUM_FILTERS];
  logic [63:0] idx_a;
  logic [63:0] idx_b;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign slot_len[s] = prefix_len[8*s +: 7];

    for (genvar i = 0; i < 64; i++) begin : g_mask
      assign slot_key[s][i] = lookup_key[i] & (slot_len[s] > 7'(63 - i));
    end

    port_hash #(.SEED(SEED_A), .WIDTH(8)) u_hash_a (
      .key  (slot_key[s]),
      .len  (slot_len[s]),
      .hash (idx_a[8*s +: 8])
    );

    port_hash #(.SEED(SEED_B), .WIDTH(8)) u_hash_b (
      .key  (slot_key[s]),
      .len  (slot_len[s]),
      .hash (idx_b[8*s +: 8])
    );
  end

  for (genvar f = 0; f < NUM_FILTERS; f++) begin : g_filter_hash
    port_hash #(.SEED(SEED_F + 64'(f)), .WIDTH(26)) u_hash_f (
      .key  (slot_key[f]),
      .len  (slot_len[f]),
      .hash (filter_hash[f])
    );
  end

  logic [55:0] len_packed;

  for (genvar s = 0; s < 8; s++) begin : g_len
    assign len_packed[7*s +: 7] = slot_len[s];
  end

  // HASH STAGE
  logic        hash_valid;
  logic        hash_clk;
  logic [25:0] hash_filter [NUM_FILTERS];
  logic [7:0]  hash_enable;
  logic [55:0] hash_len;
  logic [63:0] hash_idx_a;
  logic [63:0] hash_idx_b;

  clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      hash_valid <= 1'b0;
    else
      hash_valid <= lookup_valid;
  end

  always_ff @(posedge hash_clk) begin
    for (int f = 0; f < NUM_FILTERS; f++)
      hash_filter[f] <= filter_hash[f];
    for (int s = 0; s < 8; s++)
      hash_enable[s] <= prefix_len[8*s+7];
    hash_len <= len_packed;
    hash_idx_a <= idx_a;
    hash_idx_b <= idx_b;
  end

  // WRITE AND CLEARING SWEEP
  // A filter write is performed one cycle after it arrives. The lookup side
  // admits no lookup in the arrival cycle, so the SRAM is then free.
  logic        write_pending;
  logic [2:0]  write_filter;
  logic [7:0]  write_word;
  logic [63:0] write_data;
  logic        sweep_active;
  logic [7:0]  sweep_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= filter_write_valid;
  end

  always_ff @(posedge clk) begin
    if (filter_write_valid) begin
      write_filter <= filter_write_addr[10:8];
      write_word <= filter_write_addr[7:0];
      write_data <= filter_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_word <= 8'd0;
    end else if (sweep_active) begin
      sweep_word <= sweep_word + 8'd1;
      if (sweep_word == 8'd255)
        sweep_active <= 1'b0;
    end
  end

  assign init_done = ~sweep_active;

  // FILTER MACROS
  logic [63:0] filter_word [NUM_FILTERS];

  for (genvar f = 0; f < NUM_FILTERS; f++) begin : g_macro
    logic       write_now;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic [63:0] wdata;

    assign write_now = write_pending & (write_filter == 3'(f));
    assign we = sweep_active | write_now;
    assign ce = we | hash_valid;
    assign addr = sweep_active ? sweep_word : write_now ? write_word : hash_filter[f][7:0];
    assign wdata = sweep_active ? 64'd0 : write_data;

    sram_256x64 u_sram (
      .clk     (clk),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (filter_word[f]),
      .scan_en (scan_en)
    );
  end

  // READ STAGE
  logic        read_valid;
  logic        read_clk;
  logic [17:0] read_position [NUM_FILTERS];
  logic [7:0]  read_enable;
  logic [55:0] read_len;
  logic [63:0] read_idx_a;
  logic [63:0] read_idx_b;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (hash_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= hash_valid;
  end

  always_ff @(posedge read_clk) begin
    for (int f = 0; f < NUM_FILTERS; f++)
      read_position[f] <= hash_filter[f][25:8];
    read_enable <= hash_enable;
    read_len <= hash_len;
    read_idx_a <= hash_idx_a;
    read_idx_b <= hash_idx_b;
  end

  // FILTER BITS AND CANDIDATES
  logic [7:0] cand;

  for (genvar s = 0; s < 8; s++) begin : g_cand
    if (s < NUM_FILTERS) begin : g_filtered
      logic [63:0] word;
      logic        hit;

      assign word = filter_word[s];
      assign hit = word[read_position[s][5:0]] & word[read_position[s][11:6]] & word[read_position[s][17:12]];
      assign cand[s] = read_enable[s] & hit;
    end else begin : g_unfiltered
      assign cand[s] = read_enable[s];
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_cand <= cand;
    stage_len <= read_len;
    stage_idx_a <= read_idx_a;
    stage_idx_b <= read_idx_b;
  end

endmodule
