// Lookup control: admission, result cache, probe credits and completion.
module port_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lk_req_valid,
  input  logic [4:0]  lk_req_tag,
  input  logic [63:0] lk_req_key,

  output logic        lk_done_valid,
  output logic [4:0]  lk_done_tag,
  output logic        lk_done_route,
  output logic [15:0] lk_done_dlid,
  output logic [5:0]  lk_done_dest,

  input  logic        init_done,
  input  logic        filter_write_valid,
  input  logic        cache_clear,
  input  logic        default_valid,
  input  logic [5:0]  default_dest,
  input  logic [15:0] default_dlid,

  output logic        lookup_valid,
  output logic [63:0] lookup_key,
  output logic [63:0] stage_key,
  input  logic [7:0]  stage_cand,
  input  logic [55:0] stage_len,
  input  logic [63:0] stage_idx_a,
  input  logic [63:0] stage_idx_b,

  output logic        probe_req_valid,
  output logic [4:0]  probe_req_tag,
  output logic [63:0] probe_req_key,
  output logic [7:0]  probe_req_cand,
  output logic [55:0] probe_req_len,
  output logic [63:0] probe_req_idx_a,
  output logic [63:0] probe_req_idx_b,

  input  logic        probe_rsp_valid,
  input  logic [4:0]  probe_rsp_tag,
  input  logic [31:0] probe_rsp_select,     // probe_rsp_tag, one-hot
  input  logic        probe_rsp_hit,
  input  logic [15:0] probe_rsp_dlid,
  input  logic [5:0]  probe_rsp_dest
);

  localparam int PROBE_CREDITS = 6;

  // KEY STORE
  // Every tag keeps its key until the lookup ends, for the pending queue and
  // for filling the cache when the probe response returns.
  logic [63:0] tag_key [32];

  for (genvar t = 0; t < 32; t++) begin : g_key
    logic        write_clk;
    logic [63:0] key;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lk_req_valid & (lk_req_tag == 5'(t))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk)
      key <= lk_req_key;

    assign tag_key[t] = key;
  end

  // PENDING QUEUE
  // Every term that does not depend on lk_req_valid comes from flops, so the
  // late request signal passes at most two gates before the queue and admission.
  logic [4:0] queue_tag [32];
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic       queue_empty;
  logic       queue_push;
  logic       queue_pop;

  logic        fetch_valid;
  logic [4:0]  fetch_tag;
  logic [31:0] fetch_select;
  logic        fetch_move;
  logic [63:0] fetch_key;

  logic        replay_valid;
  logic [4:0]  replay_tag;
  logic [63:0] replay_key;

  // ADMISSION
  logic [2:0] credits;
  logic       credit_release;
  logic       admit_open;
  logic       admit_direct;
  logic       admit;
  logic [4:0] admit_tag;

  assign credit_release = lk_done_valid;
  assign admit_open = init_done & ~filter_write_valid & ((credits != 3'd0) | credit_release);
  assign admit_direct = admit_open & ~replay_valid & ~fetch_valid & queue_empty;
  assign admit = (admit_open & replay_valid) | (lk_req_valid & admit_direct);
  assign admit_tag = replay_valid ? replay_tag : lk_req_tag;

  assign lookup_valid = admit;
  assign lookup_key = replay_valid ? replay_key : lk_req_key;

  assign queue_push = lk_req_valid & ~admit_direct;
  assign fetch_move = fetch_valid & (~replay_valid | admit_open);
  assign queue_pop = ~queue_empty & (~fetch_valid | fetch_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 5'd0;
      queue_tail <= 5'd0;
      queue_empty <= 1'b1;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 5'd1;
      if (queue_pop)
        queue_head <= queue_head + 5'd1;
      if (queue_push)
        queue_empty <= 1'b0;
      else if (queue_pop)
        queue_empty <= (queue_head + 5'd1 == queue_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_tag[queue_tail] <= lk_req_tag;
  end

  // REPLAY
  // A queued lookup is replayed in two steps, the tag from the queue and then
  // its key, to keep both reads within one cycle each.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else if (queue_pop)
      fetch_valid <= 1'b1;
    else if (fetch_move)
      fetch_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      fetch_tag <= queue_tag[queue_head];
      fetch_select <= 32'd1 << queue_tag[queue_head];
    end
  end

  always_comb begin
    fetch_key = 64'd0;
    for (int t = 0; t < 32; t++)
      fetch_key = fetch_key | (tag_key[t] & {64{fetch_select[t]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else if (fetch_move)
      replay_valid <= 1'b1;
    else if (admit)
      replay_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fetch_move) begin
      replay_tag <= fetch_tag;
      replay_key <= fetch_key;
    end
  end

  logic [2:0] credits_up;
  logic [2:0] credits_down;

  assign credits_up = credits + 3'd1;
  assign credits_down = credits - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'(PROBE_CREDITS);
    else if (credit_release & ~admit)
      credits <= credits_up;
    else if (admit & ~credit_release)
      credits <= credits_down;
  end

  // STALE TAGS
  // A cache clear marks every lookup already started, so that its result is
  // used for its own packet but never stored. A clear in the cycle of the
  // admission wins.
  logic [31:0] stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '0;
    end else if (cache_clear) begin
      stale <= '1;
    end else begin
      if (admit_open & replay_valid)
        stale[replay_tag] <= 1'b0;
      if (lk_req_valid & admit_direct)
        stale[lk_req_tag] <= 1'b0;
    end
  end

  // RESULT CACHE
  logic [7:0]  cache_valid;
  logic [63:0] cache_key [8];
  logic [15:0] cache_dlid [8];
  logic [5:0]  cache_dest [8];
  logic [2:0]  fill_pointer;
  logic        fill;
  logic [7:0]  fill_last;

  logic [63:0] fill_key;

  assign fill = probe_rsp_valid & probe_rsp_hit & ~|(stale & probe_rsp_select) & ~cache_clear;

  always_comb begin
    fill_key = 64'd0;
    for (int t = 0; t < 32; t++)
      fill_key = fill_key | (tag_key[t] & {64{probe_rsp_select[t]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 8'd0;
      fill_pointer <= 3'd0;
      fill_last <= 8'd0;
    end else begin
      fill_last <= 8'd0;
      if (cache_clear) begin
        cache_valid <= 8'd0;
      end else if (fill) begin
        cache_valid[fill_pointer] <= 1'b1;
        fill_pointer <= fill_pointer + 3'd1;
        fill_last[fill_pointer] <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_cache
    logic        entry_clk;
    logic [63:0] key;
    logic [15:0] dlid;
    logic [5:0]  dest;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill & (fill_pointer == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= fill_key;
      dlid <= probe_rsp_dlid;
      dest <= probe_rsp_dest;
    end

    assign cache_key[e] = key;
    assign cache_dlid[e] = dlid;
    assign cache_dest[e] = dest;
  end

  // COMPARE STAGE
  logic        compare_valid;
  logic [4:0]  compare_tag;
  logic [63:0] compare_key;
  logic        compare_clk;
  logic [7:0]  compare_match;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= admit;
  end

  always_ff @(posedge compare_clk) begin
    compare_tag <= admit_tag;
    compare_key <= lookup_key;
  end

  for (genvar e = 0; e < 8; e++) begin : g_match
    assign compare_match[e] = cache_valid[e] & (cache_key[e] == compare_key);
  end

  // SELECT STAGE
  // An entry refilled at the edge that ends the compare no longer holds the
  // key it matched, so its match is dropped.
  logic        select_valid;
  logic [4:0]  select_tag;
  logic [63:0] select_key;
  logic [7:0]  select_match;
  logic        select_clk;
  logic [7:0]  select_hits;
  logic        select_hit;
  logic [15:0] select_dlid;
  logic [5:0]  select_dest;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= compare_valid;
  end

  always_ff @(posedge select_clk) begin
    select_tag <= compare_tag;
    select_key <= compare_key;
    select_match <= compare_match;
  end

  assign select_hits = select_match & ~fill_last;

  always_comb begin
    select_hit = 1'b0;
    select_dlid = 16'd0;
    select_dest = 6'd0;
    for (int e = 7; e >= 0; e--) begin
      if (select_hits[e]) begin
        select_hit = 1'b1;
        select_dlid = cache_dlid[e];
        select_dest = cache_dest[e];
      end
    end
  end

  // DECISION STAGE
  logic        decide_valid;
  logic [4:0]  decide_tag;
  logic [63:0] decide_key;
  logic        decide_hit;
  logic [15:0] decide_dlid;
  logic [5:0]  decide_dest;
  logic        decide_clk;
  logic        finish_local;

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= select_valid;
  end

  always_ff @(posedge decide_clk) begin
    decide_tag <= select_tag;
    decide_key <= select_key;
    decide_hit <= select_hit;
    decide_dlid <= select_dlid;
    decide_dest <= select_dest;
  end

  assign stage_key = decide_key;

  assign finish_local = decide_valid & (decide_hit | (stage_cand == 8'd0));

  assign probe_req_valid = decide_valid & ~finish_local;
  assign probe_req_tag = decide_tag;
  assign probe_req_key = decide_key;
  assign probe_req_cand = stage_cand;
  assign probe_req_len = stage_len;
  assign probe_req_idx_a = stage_idx_a;
  assign probe_req_idx_b = stage_idx_b;

  // LOCAL COMPLETIONS
  // Cache hits and lookups without candidates wait here while probe responses
  // take the completion port. Each holds its credit, so six entries suffice.
  logic [4:0]  local_tag [PROBE_CREDITS];
  logic        local_hit [PROBE_CREDITS];
  logic [15:0] local_dlid [PROBE_CREDITS];
  logic [5:0]  local_dest [PROBE_CREDITS];
  logic [2:0]  local_head;
  logic [2:0]  local_tail;
  logic [2:0]  local_count;
  logic        local_pop;

  assign local_pop = ~probe_rsp_valid & (local_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_head <= 3'd0;
      local_tail <= 3'd0;
      local_count <= 3'd0;
    end else begin
      if (finish_local)
        local_tail <= (local_tail == 3'(PROBE_CREDITS - 1)) ? 3'd0 : local_tail + 3'd1;
      if (local_pop)
        local_head <= (local_head == 3'(PROBE_CREDITS - 1)) ? 3'd0 : local_head + 3'd1;
      local_count <= local_count + 3'(finish_local) - 3'(local_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (finish_local) begin
      local_tag[local_tail] <= decide_tag;
      local_hit[local_tail] <= decide_hit;
      local_dlid[local_tail] <= decide_dlid;
      local_dest[local_tail] <= decide_dest;
    end
  end

  // COMPLETION
  logic        found;
  logic [15:0] found_dlid;
  logic [5:0]  found_dest;

  assign found = probe_rsp_valid ? probe_rsp_hit : local_hit[local_head];
  assign found_dlid = probe_rsp_valid ? probe_rsp_dlid : local_dlid[local_head];
  assign found_dest = probe_rsp_valid ? probe_rsp_dest : local_dest[local_head];

  assign lk_done_valid = probe_rsp_valid | (local_count != 3'd0);
  assign lk_done_tag = probe_rsp_valid ? probe_rsp_tag : local_tag[local_head];
  assign lk_done_route = found | default_valid;
  assign lk_done_dlid = found ? found_dlid : default_dlid;
  assign lk_done_dest = found ? found_dest : default_dest;

endmodule
