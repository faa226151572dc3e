// Probe contexts of one port: bank requests, merge of both sub-tables, retries and responses.
module spine_context #(
  parameter int CONTEXTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Probe from the port
  input  logic         probe_req_valid,
  input  logic [4:0]   probe_req_tag,
  input  logic [63:0]  probe_req_key,
  input  logic [7:0]   probe_req_cand,
  input  logic [55:0]  probe_req_len,
  input  logic [63:0]  probe_req_idx_a,
  input  logic [63:0]  probe_req_idx_b,

  // Response to the port
  output logic         probe_rsp_valid,
  output logic [4:0]   probe_rsp_tag,
  output logic         probe_rsp_hit,
  output logic [15:0]  probe_rsp_dlid,
  output logic [5:0]   probe_rsp_dest,

  // Requests to sub-table A (index 0) and B (index 1)
  output logic [7:0]   req_bank,          // one-hot bank of each sub-table
  output logic [11:0]  req_row,
  output logic [13:0]  req_len,
  input  logic [1:0]   served,

  // Key of each request, registered at the sub-table for the compare
  output logic [127:0] compare_key,

  // Compare results, two cycles after the request
  input  logic [1:0]   res_hit,
  input  logic [1:0]   res_first,
  input  logic [43:0]  res_route0,
  input  logic [43:0]  res_route1
);

  localparam int C = CONTEXTS;

  // CONTEXT STATE
  logic [4:0]   ctx_tag [C];
  logic [63:0]  ctx_key [C];
  logic [55:0]  ctx_len [C];
  logic [63:0]  ctx_idx [2][C];
  logic [21:0]  ctx_route [C];       // stored route of sub-table B, or the final route
  logic [7:0]   todo [C];            // candidates not yet fully issued
  logic [C-1:0] busy;
  logic [C-1:0] ready;               // result waits for the response bus
  logic [C-1:0] ready_hit;
  logic [C-1:0] b_hit;               // sub-table B hit while A is outstanding
  logic [C-1:0] want [2];            // read not yet granted
  logic [C-1:0] pend [2];            // read granted, result not yet merged

  // Current candidate of each context
  logic [7:0]   cur_onehot [C];
  logic [6:0]   cur_len [C];
  logic [7:0]   cur_idx [2][C];
  logic [C-1:0] more;

  always_comb begin
    for (int c = 0; c < C; c++) begin
      for (int s = 0; s < 8; s++)
        cur_onehot[c][s] = todo[c][s] & ((todo[c] & 8'((1 << s) - 1)) == 8'd0);
      cur_len[c] = '0;
      cur_idx[0][c] = '0;
      cur_idx[1][c] = '0;
      for (int s = 0; s < 8; s++) begin
        cur_len[c] = cur_len[c] | (ctx_len[c][7*s +: 7] & {7{cur_onehot[c][s]}});
        cur_idx[0][c] = cur_idx[0][c] | (ctx_idx[0][c][8*s +: 8] & {8{cur_onehot[c][s]}});
        cur_idx[1][c] = cur_idx[1][c] | (ctx_idx[1][c][8*s +: 8] & {8{cur_onehot[c][s]}});
      end
      more[c] = todo[c] != 8'd0;
    end
  end

  // ALLOCATION
  logic [C-1:0] alloc_onehot;
  logic         alloc;
  logic [7:0]   first_onehot;
  logic [6:0]   first_len;
  logic [7:0]   first_idx [2];
  logic [3:0]   first_bank [2];      // one-hot, zero without a new probe

  assign alloc = probe_req_valid;

  // Lowest set bits as prefix masks, to avoid a carry chain
  always_comb begin
    for (int c = 0; c < C; c++)
      alloc_onehot[c] = ~busy[c] & ((~busy & C'((1 << c) - 1)) == '0);
    for (int s = 0; s < 8; s++)
      first_onehot[s] = probe_req_cand[s] & ((probe_req_cand & 8'((1 << s) - 1)) == 8'd0);
  end

  always_comb begin
    first_len = '0;
    first_idx[0] = '0;
    first_idx[1] = '0;
    for (int s = 0; s < 8; s++) begin
      first_len = first_len | (probe_req_len[7*s +: 7] & {7{first_onehot[s]}});
      first_idx[0] = first_idx[0] | (probe_req_idx_a[8*s +: 8] & {8{first_onehot[s]}});
      first_idx[1] = first_idx[1] | (probe_req_idx_b[8*s +: 8] & {8{first_onehot[s]}});
    end
  end

  // The bank is decoded per slot ahead of the select, to keep the port's path short
  always_comb begin
    first_bank[0] = '0;
    first_bank[1] = '0;
    for (int s = 0; s < 8; s++) begin
      first_bank[0] = first_bank[0] | ((4'b0001 << probe_req_idx_a[8*s +: 2]) & {4{first_onehot[s] & alloc}});
      first_bank[1] = first_bank[1] | ((4'b0001 << probe_req_idx_b[8*s +: 2]) & {4{first_onehot[s] & alloc}});
    end
  end

  // Probe store, written once per probe
  for (genvar c = 0; c < C; c++) begin : g_store
    logic store_clk;

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (alloc & alloc_onehot[c]),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    logic [4:0]  tag_q;
    logic [63:0] key_q;
    logic [55:0] len_q;
    logic [63:0] idx_a_q;
    logic [63:0] idx_b_q;

    always_ff @(posedge store_clk) begin
      tag_q <= probe_req_tag;
      key_q <= probe_req_key;
      len_q <= probe_req_len;
      idx_a_q <= probe_req_idx_a;
      idx_b_q <= probe_req_idx_b;
    end

    assign ctx_tag[c] = tag_q;
    assign ctx_key[c] = key_q;
    assign ctx_len[c] = len_q;
    assign ctx_idx[0][c] = idx_a_q;
    assign ctx_idx[1][c] = idx_b_q;
  end

  // MERGE PIPELINE
  // Stage 1 holds the contexts whose reads were granted, stage 2 meets the compare results.
  logic [1:0]   s1_valid;
  logic [C-1:0] s1_ctx [2];
  logic [1:0]   s2_valid;
  logic [C-1:0] s2_ctx [2];
  logic         s2_pair;             // both results of one context in this cycle
  logic [1:0]   s2_partner_done;     // other sub-table already resolved
  logic         s2_partner_hit;      // B resolved with a hit, seen from A
  logic [1:0]   s2_more;
  logic [5:0]   s2_next_row [2][2];  // next candidate, by pipeline and sub-table
  logic [3:0]   s2_next_bank [2][2]; // its banks, one-hot
  logic [6:0]   s2_next_len [2];
  logic         armed_pair;          // retry unless either sub-table hits
  logic         armed_a;             // retry unless A hits
  logic         armed_b;             // retry unless B hits

  logic [21:0]  route_a;
  logic [21:0]  route_b;
  logic [21:0]  stored_route_a;
  logic         fast_a;
  logic         fast_b;
  logic         finish_a;
  logic         finish_b;
  logic         finish_a_hit;
  logic [21:0]  finish_a_route;
  logic         event_b;
  logic         store_b;
  logic         fast;
  logic [C-1:0] fast_ctx;
  logic [5:0]   fast_row [2];
  logic [3:0]   fast_bank [2];
  logic [6:0]   fast_len;
  logic [C-1:0] finish_now;
  logic [C-1:0] retry_now;

  assign route_a = res_first[0] ? res_route0[21:0] : res_route1[21:0];
  assign route_b = res_first[1] ? res_route0[43:22] : res_route1[43:22];

  always_comb begin
    stored_route_a = '0;
    for (int c = 0; c < C; c++)
      stored_route_a = stored_route_a | (ctx_route[c] & {22{s2_ctx[0][c]}});
  end

  // Decisions on the result of sub-table A
  assign fast_a = (armed_pair & ~res_hit[0] & ~res_hit[1]) | (armed_a & ~res_hit[0]);
  assign finish_a = s2_valid[0] &
                    (res_hit[0] |
                     (s2_pair ? (res_hit[1] | ~s2_more[0]) :
                                (s2_partner_done[0] & (s2_partner_hit | ~s2_more[0]))));
  assign finish_a_hit = res_hit[0] | (s2_pair ? res_hit[1] : s2_partner_hit);
  assign finish_a_route = res_hit[0] ? route_a : (s2_pair ? route_b : stored_route_a);

  // Decisions on the result of sub-table B alone
  assign event_b = s2_valid[1] & ~s2_pair;
  assign fast_b = armed_b & ~res_hit[1];
  assign finish_b = event_b & s2_partner_done[1] & (res_hit[1] | ~s2_more[1]);
  assign store_b = event_b & ~s2_partner_done[1] & res_hit[1];

  // One retry a cycle takes the presented registers; a second one queues as a waiting context
  assign fast = fast_a | fast_b;
  assign fast_ctx = fast_a ? s2_ctx[0] : s2_ctx[1];
  assign fast_row[0] = fast_a ? s2_next_row[0][0] : s2_next_row[1][0];
  assign fast_row[1] = fast_a ? s2_next_row[0][1] : s2_next_row[1][1];
  assign fast_bank[0] = fast_a ? s2_next_bank[0][0] : s2_next_bank[1][0];
  assign fast_bank[1] = fast_a ? s2_next_bank[0][1] : s2_next_bank[1][1];
  assign fast_len = fast_a ? s2_next_len[0] : s2_next_len[1];

  assign finish_now = (s2_ctx[0] & {C{finish_a}}) | (s2_ctx[1] & {C{finish_b}});
  assign retry_now = (s2_ctx[0] & {C{fast_a}}) | (s2_ctx[1] & {C{fast_b}});

  // Partner state as it will stand when the result is merged
  logic b_done;
  logic b_now;
  logic a_done;
  logic a_now;
  logic pair_next;
  logic partner_done_a;
  logic partner_hit_a;
  logic partner_done_b;
  logic [1:0] valid_next;
  logic [1:0] more_next;

  assign b_done = (s1_ctx[0] & ~want[1] & ~pend[1]) != '0;
  assign b_now = s2_valid[1] & (s2_ctx[1] == s1_ctx[0]);
  assign a_done = (s1_ctx[1] & ~want[0] & ~pend[0]) != '0;
  assign a_now = s2_valid[0] & (s2_ctx[0] == s1_ctx[1]) & ~res_hit[0];
  assign pair_next = s1_valid[0] & s1_valid[1] & (s1_ctx[0] == s1_ctx[1]);
  assign partner_done_a = b_done | b_now;
  assign partner_hit_a = (b_done & ((s1_ctx[0] & b_hit) != '0)) | (b_now & res_hit[1]);
  assign partner_done_b = a_done | a_now;
  assign valid_next[0] = s1_valid[0] & ((s1_ctx[0] & finish_now) == '0);
  assign valid_next[1] = s1_valid[1] & ((s1_ctx[1] & finish_now) == '0);
  assign more_next[0] = (s1_ctx[0] & more) != '0;
  assign more_next[1] = (s1_ctx[1] & more) != '0;

  always_ff @(posedge clk) begin
    s2_pair <= pair_next;
    s2_partner_done[0] <= partner_done_a;
    s2_partner_hit <= partner_hit_a;
    s2_partner_done[1] <= partner_done_b;
  end

  // Retry conditions short of the compare result, to keep the retry's way to the SRAM short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_pair <= 1'b0;
      armed_a <= 1'b0;
      armed_b <= 1'b0;
    end else begin
      armed_pair <= valid_next[0] & pair_next & more_next[0];
      armed_a <= valid_next[0] & ~pair_next & partner_done_a & ~partner_hit_a & more_next[0];
      armed_b <= valid_next[1] & ~pair_next & partner_done_b & more_next[1];
    end
  end

  // RESPONSE
  // Contexts already waiting go first, then the result of A, then B. The
  // waiting choice comes from flops, so the compare result only steers the
  // last mux ahead of the output flop.
  logic [C-1:0] ready_onehot;
  logic         ready_any;
  logic         ready_hit_out;
  logic [21:0]  ready_route;
  logic [4:0]   ready_tag;
  logic [4:0]   tag_a;
  logic [4:0]   tag_b;
  logic [C-1:0] out_onehot;
  logic [C-1:0] final_hit;
  logic [21:0]  final_route [C];

  always_comb begin
    for (int c = 0; c < C; c++)
      ready_onehot[c] = ready[c] & ((ready & C'((1 << c) - 1)) == '0);
  end
  assign ready_any = ready != '0;

  always_comb begin
    ready_hit_out = 1'b0;
    ready_route = '0;
    ready_tag = '0;
    tag_a = '0;
    tag_b = '0;
    for (int c = 0; c < C; c++) begin
      ready_hit_out = ready_hit_out | (ready_hit[c] & ready_onehot[c]);
      ready_route = ready_route | (ctx_route[c] & {22{ready_onehot[c]}});
      ready_tag = ready_tag | (ctx_tag[c] & {5{ready_onehot[c]}});
      tag_a = tag_a | (ctx_tag[c] & {5{s2_ctx[0][c]}});
      tag_b = tag_b | (ctx_tag[c] & {5{s2_ctx[1][c]}});
    end
  end

  assign out_onehot = ready_any ? ready_onehot : (finish_a ? s2_ctx[0] : (s2_ctx[1] & {C{finish_b}}));

  always_comb begin
    for (int c = 0; c < C; c++) begin
      if (s2_ctx[0][c] & finish_a) begin
        final_hit[c] = finish_a_hit;
        final_route[c] = finish_a_route;
      end else begin
        final_hit[c] = res_hit[1];
        final_route[c] = route_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_rsp_valid <= 1'b0;
    else
      probe_rsp_valid <= ready_any | finish_a | finish_b;
  end

  always_ff @(posedge clk) begin
    if (ready_any) begin
      probe_rsp_tag <= ready_tag;
      probe_rsp_hit <= ready_hit_out;
      probe_rsp_dlid <= ready_route[21:6];
      probe_rsp_dest <= ready_route[5:0];
    end else if (finish_a) begin
      probe_rsp_tag <= tag_a;
      probe_rsp_hit <= finish_a_hit;
      probe_rsp_dlid <= finish_a_route[21:6];
      probe_rsp_dest <= finish_a_route[5:0];
    end else begin
      probe_rsp_tag <= tag_b;
      probe_rsp_hit <= res_hit[1];
      probe_rsp_dlid <= route_b[21:6];
      probe_rsp_dest <= route_b[5:0];
    end
  end

  // REQUESTS
  // The presented request of each sub-table is held in a flop so that
  // arbitration starts from registers. A retry overwrites it in the cycle after
  // the miss, and the displaced context simply waits again, since its want bit
  // is still set.
  logic [1:0]   present_valid;
  logic [C-1:0] present_ctx [2];
  logic [5:0]   present_row [2];
  logic [3:0]   present_bank [2];    // one-hot, zero when no request is held
  logic [6:0]   present_len [2];
  logic [1:0]   req_valid;
  logic [C-1:0] req_ctx [2];
  logic [C-1:0] served_ctx [2];
  logic [C-1:0] waiting [2];
  logic [C-1:0] pick [2];
  logic [1:0]   present_free;

  for (genvar x = 0; x < 2; x++) begin : g_side
    logic [5:0]  side_row;
    logic [63:0] side_key;
    logic        present_used;
    logic        present_kill;
    logic        pick_drop;
    logic [7:0]  pick_idx;
    logic [6:0]  pick_len;

    assign req_ctx[x] = present_ctx[x];
    assign req_valid[x] = present_valid[x];
    assign side_row = present_row[x];
    assign req_bank[4*x +: 4] = present_bank[x];
    assign req_row[6*x +: 6] = side_row;
    assign req_len[7*x +: 7] = present_len[x];

    always_comb begin
      side_key = '0;
      for (int c = 0; c < C; c++)
        side_key = side_key | (ctx_key[c] & {64{req_ctx[x][c]}});
    end

    assign compare_key[64*x +: 64] = side_key;
    assign served_ctx[x] = req_ctx[x] & {C{served[x] & req_valid[x]}};

    // Next presented request
    assign present_used = present_valid[x] & served[x];
    assign present_free[x] = ~present_valid[x] | present_used;
    assign waiting[x] = want[x] & busy & ~(present_ctx[x] & {C{present_valid[x]}});

    // A context that finishes now is dropped at the flop, not kept out of the
    // pick, so the compare result stays off the round robin.
    assign pick_drop = (waiting[x] != '0) & ((pick[x] & finish_now) != '0);
    assign present_kill = present_valid[x] & ((present_ctx[x] & finish_now) != '0);

    spine_rr_arbiter #(.WIDTH(C)) u_pick (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (waiting[x]),
      .advance (present_free[x]),
      .grant   (pick[x])
    );

    always_comb begin
      pick_idx = '0;
      pick_len = '0;
      for (int c = 0; c < C; c++) begin
        pick_idx = pick_idx | (cur_idx[x][c] & {8{pick[x][c]}});
        pick_len = pick_len | (cur_len[c] & {7{pick[x][c]}});
      end
    end

    // Both outcomes are prepared from flops, and the grant only selects between them
    logic        load_valid;
    logic [3:0]  load_bank;
    logic [C-1:0] load_ctx;
    logic [5:0]  load_row;
    logic [6:0]  load_len;
    logic        hold_valid;
    logic [3:0]  hold_bank;

    always_comb begin
      if (waiting[x] != '0) begin
        load_valid = 1'b1;
        load_bank = 4'b0001 << pick_idx[1:0];
        load_ctx = pick[x];
        load_row = pick_idx[7:2];
        load_len = pick_len;
      end else begin
        load_valid = alloc & (probe_req_cand != 8'd0);
        load_bank = first_bank[x];
        load_ctx = alloc_onehot;
        load_row = first_idx[x][7:2];
        load_len = first_len;
      end
      if (pick_drop) begin
        load_valid = 1'b0;
        load_bank = '0;
      end
      hold_valid = present_valid[x] & ~present_kill;
      hold_bank = present_bank[x] & {4{~present_kill}};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        present_valid[x] <= 1'b0;
        present_bank[x] <= '0;
      end else begin
        present_valid[x] <= fast | (present_free[x] ? load_valid : hold_valid);
        present_bank[x] <= fast ? fast_bank[x] : (present_free[x] ? load_bank : hold_bank);
      end
    end

    always_ff @(posedge clk) begin
      if (fast) begin
        present_ctx[x] <= fast_ctx;
        present_row[x] <= fast_row[x];
        present_len[x] <= fast_len;
      end else if (present_free[x]) begin
        present_ctx[x] <= load_ctx;
        present_row[x] <= load_row;
        present_len[x] <= load_len;
      end
    end

    // Stage 1: granted reads
    always_ff @(posedge clk) begin
      if (!rst_n)
        s1_valid[x] <= 1'b0;
      else
        s1_valid[x] <= served[x] & req_valid[x] & ((req_ctx[x] & finish_now) == '0);
    end

    always_ff @(posedge clk) begin
      s1_ctx[x] <= req_ctx[x];
    end

    // Stage 2: results, with what the merge needs to know ahead
    always_ff @(posedge clk) begin
      if (!rst_n)
        s2_valid[x] <= 1'b0;
      else
        s2_valid[x] <= valid_next[x];
    end

    always_ff @(posedge clk) begin
      logic [7:0] next_idx_a;
      logic [7:0] next_idx_b;
      logic [6:0] next_len;
      next_idx_a = '0;
      next_idx_b = '0;
      next_len = '0;
      for (int c = 0; c < C; c++) begin
        next_idx_a = next_idx_a | (cur_idx[0][c] & {8{s1_ctx[x][c]}});
        next_idx_b = next_idx_b | (cur_idx[1][c] & {8{s1_ctx[x][c]}});
        next_len = next_len | (cur_len[c] & {7{s1_ctx[x][c]}});
      end
      s2_ctx[x] <= s1_ctx[x];
      s2_more[x] <= more_next[x];
      s2_next_row[x][0] <= next_idx_a[7:2];
      s2_next_row[x][1] <= next_idx_b[7:2];
      s2_next_bank[x][0] <= 4'b0001 << next_idx_a[1:0];
      s2_next_bank[x][1] <= 4'b0001 << next_idx_b[1:0];
      s2_next_len[x] <= next_len;
    end
  end

  // CONTEXT UPDATE
  for (genvar c = 0; c < C; c++) begin : g_ctx
    logic want_a;
    logic want_b;
    logic next_want_a;
    logic next_want_b;
    logic advance;

    assign want_a = want[0][c] | retry_now[c];
    assign want_b = want[1][c] | retry_now[c];
    assign next_want_a = want_a & ~served_ctx[0][c];
    assign next_want_b = want_b & ~served_ctx[1][c];
    assign advance = (want[0][c] | want[1][c]) & (~want[0][c] | served_ctx[0][c]) &
                     (~want[1][c] | served_ctx[1][c]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[c] <= 1'b0;
        ready[c] <= 1'b0;
        want[0][c] <= 1'b0;
        want[1][c] <= 1'b0;
        pend[0][c] <= 1'b0;
        pend[1][c] <= 1'b0;
        b_hit[c] <= 1'b0;
      end else if (alloc & alloc_onehot[c]) begin
        busy[c] <= 1'b1;
        ready[c] <= probe_req_cand == 8'd0;
        want[0][c] <= probe_req_cand != 8'd0;
        want[1][c] <= probe_req_cand != 8'd0;
        pend[0][c] <= 1'b0;
        pend[1][c] <= 1'b0;
        b_hit[c] <= 1'b0;
      end else if (finish_now[c] | ready[c]) begin
        busy[c] <= ~out_onehot[c];
        ready[c] <= ~out_onehot[c];
        want[0][c] <= 1'b0;
        want[1][c] <= 1'b0;
        pend[0][c] <= 1'b0;
        pend[1][c] <= 1'b0;
      end else begin
        want[0][c] <= next_want_a;
        want[1][c] <= next_want_b;
        pend[0][c] <= (pend[0][c] & ~(s2_valid[0] & s2_ctx[0][c])) | served_ctx[0][c];
        pend[1][c] <= (pend[1][c] & ~(s2_valid[1] & s2_ctx[1][c])) | served_ctx[1][c];
        b_hit[c] <= (b_hit[c] & ~retry_now[c]) | (store_b & s2_ctx[1][c]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        todo[c] <= '0;
      else if (alloc & alloc_onehot[c])
        todo[c] <= probe_req_cand;
      else if (advance)
        todo[c] <= todo[c] & ~cur_onehot[c];
    end

    always_ff @(posedge clk) begin
      if (alloc & alloc_onehot[c]) begin
        ready_hit[c] <= 1'b0;
      end else if (finish_now[c] & ~ready[c]) begin
        ready_hit[c] <= final_hit[c];
        ctx_route[c] <= final_route[c];
      end else if (store_b & s2_ctx[1][c]) begin
        ctx_route[c] <= route_b;
      end
    end
  end

endmodule
