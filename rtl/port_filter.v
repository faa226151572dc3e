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

  input  logic [63:0] stage_key,            // key of the lookup in the stage flops
  output logic [7:0]  stage_cand,
  output logic [55:0] stage_len,
  output logic [63:0] stage_idx_a,
  output logic [63:0] stage_idx_b
);

  localparam logic [63:0] SEED_A = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] SEED_B = 64'hC2B2_AE3D_27D4_EB4F;
  localparam logic [63:0] SEED_F = 64'h1656_67B1_9E37_79F9;

  // MASK AND FILTER HASH
  logic [6:0]  slot_len [8];
  logic [25:0] filter_hash [NUM_FILTERS];

  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign slot_len[s] = prefix_len[8*s +: 7];
  end

  for (genvar f = 0; f < NUM_FILTERS; f++) begin : g_filter_hash
    logic [63:0] key;

    for (genvar i = 0; i < 64; i++) begin : g_mask
      assign key[i] = lookup_key[i] & (slot_len[f] > 7'(63 - i));
    end

    port_hash #(.SEED(SEED_F + 64'(f)), .WIDTH(26)) u_hash_f (
      .key  (key),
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
  logic [17:0] hash_position [NUM_FILTERS];
  logic [7:0]  hash_enable;
  logic [55:0] hash_len;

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
      hash_position[f] <= filter_hash[f][25:8];
    for (int s = 0; s < 8; s++)
      hash_enable[s] <= prefix_len[8*s+7];
    hash_len <= len_packed;
  end

  // CLEARING SWEEP
  logic       sweep_active;
  logic [7:0] sweep_word;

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
  // Every macro input comes from a flop loaded the cycle before, the address
  // through one mux. A filter write is loaded in the cycle it arrives, in
  // which no lookup is admitted, so it reaches the macro when the lookup hash
  // would have.
  logic [63:0] filter_word [NUM_FILTERS];
  logic        pin_write;
  logic [7:0]  pin_write_addr;
  logic [63:0] pin_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_write <= 1'b0;
    else
      pin_write <= sweep_active | filter_write_valid;
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      pin_write_addr <= sweep_word;
      pin_wdata <= 64'd0;
    end else if (filter_write_valid) begin
      pin_write_addr <= filter_write_addr[7:0];
      pin_wdata <= filter_write_data;
    end
  end

  for (genvar f = 0; f < NUM_FILTERS; f++) begin : g_macro
    logic       write_next;
    logic       pin_ce;
    logic       pin_we;
    logic [7:0] pin_hash;

    assign write_next = sweep_active | (filter_write_valid & (filter_write_addr[10:8] == 3'(f)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_ce <= 1'b0;
        pin_we <= 1'b0;
      end else begin
        pin_ce <= write_next | lookup_valid;
        pin_we <= write_next;
      end
    end

    always_ff @(posedge hash_clk)
      pin_hash <= filter_hash[f][7:0];

    sram_256x64 u_sram (
      .clk     (clk),
      .ce      (pin_ce),
      .we      (pin_we),
      .addr    (pin_write ? pin_write_addr : pin_hash),
      .wdata   (pin_wdata),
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
      read_position[f] <= hash_position[f];
    read_enable <= hash_enable;
    read_len <= hash_len;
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
  end

  // BUCKET HASHES
  // Both bucket indices of every slot are hashed from the key held in the
  // lookup's stage flops rather than carried through the filter stages.
  for (genvar s = 0; s < 8; s++) begin : g_bucket
    logic [6:0]  len;
    logic [63:0] key;

    assign len = stage_len[7*s +: 7];

    for (genvar i = 0; i < 64; i++) begin : g_mask
      assign key[i] = stage_key[i] & (len > 7'(63 - i));
    end

    port_hash #(.SEED(SEED_A), .WIDTH(8)) u_hash_a (
      .key  (key),
      .len  (len),
      .hash (stage_idx_a[8*s +: 8])
    );

    port_hash #(.SEED(SEED_B), .WIDTH(8)) u_hash_b (
      .key  (key),
      .len  (len),
      .hash (stage_idx_b[8*s +: 8])
    );
  end

endmodule
