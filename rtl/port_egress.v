// Arbiter requests and grants, buffer read, header rewrite and VCRC.
module port_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // arbiter
  output logic         arb_req_valid,
  output logic [5:0]   arb_req_dest,
  output logic [3:0]   arb_req_vl,
  output logic [6:0]   arb_req_beats,
  input  logic         arb_gnt_valid,
  input  logic [3:0]   arb_gnt_vl,

  // switch core
  output logic         sw_valid,
  output logic [511:0] sw_data,
  output logic         sw_sop,
  output logic         sw_eop,
  output logic [5:0]   sw_mty,

  // registers and lookup results
  input  logic [15:0]  reg_port_lid,
  input  logic [5:0]   reg_port_id,
  input  logic [15:0]  lk_done_dlid,
  input  logic [5:0]   lk_done_dest,

  // management response
  input  logic         resp_pending,
  output logic         resp_beat_req,
  output logic [2:0]   resp_beat_index,
  input  logic [511:0] resp_beat_data,
  output logic         resp_done,
  output logic         count_tx,

  // request candidates
  input  logic [7:0]   candidate_valid,
  input  logic [7:0]   candidate_bypass,
  input  logic [39:0]  candidate_tag,
  input  logic [55:0]  candidate_beats,
  input  logic [4:0]   bypass_tag,
  input  logic [6:0]   bypass_beats,
  output logic [7:0]   take_onehot,
  output logic         take_read,
  output logic [4:0]   read_tag,
  input  logic         result_busy,
  input  logic         result_valid,
  input  logic [15:0]  result_dlid,
  input  logic [5:0]   result_dest,

  // packet record
  output logic [4:0]   record_tag,
  input  logic [7:0]   record_first_cell,
  input  logic [6:0]   record_beats,
  input  logic [5:0]   record_mty,
  input  logic         record_lone_half,

  // buffer and chain reads
  output logic         rd_valid,
  output logic         rd_half,
  output logic [7:0]   rd_cell,
  input  logic [511:0] rd_data0,
  input  logic [511:0] rd_data1,
  output logic         chain_rd_valid,
  output logic [7:0]   chain_rd_cell,
  input  logic [7:0]   chain_rd_next,

  // released cells and packets
  input  logic         free_room,
  input  logic         free_resume,
  input  logic         segment_room,
  output logic         free_valid,
  output logic [7:0]   free_cell,
  output logic         segment_valid,
  output logic [4:0]   segment_tag,
  output logic [7:0]   segment_first,
  output logic [7:0]   segment_last,
  output logic [5:0]   segment_cells,
  output logic         done_valid,
  output logic [4:0]   done_tag
);

  localparam int SHARED_REQUESTS = 3;

  // REQUESTS
  logic [2:0]  outstanding [8];
  logic [7:0]  has_outstanding;
  logic [7:0]  has_shared;
  logic        resp_requested;
  logic [1:0]  shared_used;
  logic [7:0]  can_request;
  logic        shared_room;
  logic [7:0]  take_last;
  logic [7:0]  nonzero;
  logic [7:0]  read_open;
  logic [7:0]  eligible_bypass;
  logic [7:0]  eligible_normal;
  logic [1:0]  shared_next;
  logic        take_valid;
  logic        take_normal;
  logic [2:0]  bypass_vl;
  logic [7:0]  rr_mask;
  logic [7:0]  upper;
  logic [7:0]  pick_normal;
  logic [7:0]  take;
  logic        launch_resp;
  logic        take_bypass;
  logic [4:0]  take_tag;
  logic [6:0]  take_beats;
  logic [2:0]  pending_vl;
  logic [4:0]  pending_tag;
  logic [6:0]  pending_beats;
  logic [15:0] done_dlid;
  logic [5:0]  done_dest;
  logic        grant_pop;
  logic [2:0]  grant_vl;
  logic        fifo_push;
  logic [2:0]  fifo_push_vl;
  logic [20:0] fifo_push_data;

  // The decision sees only flops. A bypass candidate had its lookup done in
  // the previous cycle, and its route, tag and beats come from copies made
  // then. Only one VL can hold a bypass. Other candidates read the result
  // RAM in the cycle after the decision and leave two cycles later, one read
  // at a time. A bypass waits while a read of its own VL is open, to keep
  // the order of the VL.
  always_ff @(posedge clk) begin
    done_dlid <= lk_done_dlid;
    done_dest <= lk_done_dest;
  end

  for (genvar v = 0; v < 8; v++) begin : g_eligible
    assign has_outstanding[v] = nonzero[v] | take_last[v];
    assign has_shared[v] = (outstanding[v] > 3'd1);
    assign can_request[v] = ~has_outstanding[v] | shared_room;
    assign eligible_bypass[v] = candidate_bypass[v] & can_request[v] & ~read_open[v];
    assign eligible_normal[v] = candidate_valid[v] & can_request[v];
  end

  assign launch_resp = resp_pending & ~resp_requested & ~result_valid;

  function automatic logic [7:0] first_one(input logic [7:0] bits);
    for (int i = 0; i < 8; i++)
      first_one[i] = bits[i] & ((bits & 8'((1 << i) - 1)) == 8'd0);
  endfunction

  function automatic logic [7:0] above(input logic [7:0] one_hot);
    for (int i = 0; i < 8; i++)
      above[i] = ((one_hot & 8'((1 << i) - 1)) != 8'd0);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = 3'd0;
    for (int i = 0; i < 8; i++)
      encode = encode | (one_hot[i] ? 3'(i) : 3'd0);
  endfunction

  // The response goes first, then the lookup done in the previous cycle,
  // then round robin over the other VLs. A bypass comes at most every other
  // cycle over time, so the others are never starved. The round robin mask
  // follows the decision one cycle late.
  assign upper = eligible_normal & rr_mask;
  assign pick_normal = (upper != 8'd0) ? first_one(upper) : first_one(eligible_normal);
  assign take_bypass = ~launch_resp & ~result_valid & (eligible_bypass != 8'd0);
  assign take_normal = ~launch_resp & ~take_bypass & ~result_busy & (eligible_normal != 8'd0);
  assign take_valid = take_bypass | take_normal;
  assign take = take_bypass ? eligible_bypass : (take_normal ? pick_normal : 8'd0);
  assign take_onehot = take;
  assign take_read = take_normal;
  assign read_tag = pending_tag;
  assign bypass_vl = encode(eligible_bypass);

  always_comb begin
    take_tag = 5'd0;
    take_beats = 7'd0;
    for (int v = 0; v < 8; v++) begin
      take_tag = take_tag | (pick_normal[v] ? candidate_tag[5*v +: 5] : 5'd0);
      take_beats = take_beats | (pick_normal[v] ? candidate_beats[7*v +: 7] : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_req_valid <= 1'b0;
      rr_mask <= 8'hFF;
    end else begin
      arb_req_valid <= launch_resp | take_bypass | result_valid;
      if (take_last != 8'd0)
        rr_mask <= above(take_last);
    end
  end

  always_ff @(posedge clk) begin
    if (take_normal) begin
      pending_vl <= encode(pick_normal);
      pending_tag <= take_tag;
      pending_beats <= take_beats;
    end
    if (launch_resp) begin
      arb_req_dest <= reg_port_id;
      arb_req_vl <= 4'd15;
      arb_req_beats <= 7'd5;
    end else if (result_valid) begin
      arb_req_dest <= result_dest;
      arb_req_vl <= {1'b0, pending_vl};
      arb_req_beats <= pending_beats;
    end else begin
      arb_req_dest <= done_dest;
      arb_req_vl <= {1'b0, bypass_vl};
      arb_req_beats <= bypass_beats;
    end
  end

  // The order entry is written one cycle after the request leaves, which is
  // still before any grant for it can reach the grant input flop.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fifo_push <= 1'b0;
    else
      fifo_push <= take_bypass | result_valid;
  end

  always_ff @(posedge clk) begin
    fifo_push_vl <= result_valid ? pending_vl : bypass_vl;
    fifo_push_data <= result_valid ? {pending_tag, result_dlid} : {bypass_tag, done_dlid};
  end

  // Outstanding requests, and how many of them use the shared three. The
  // counters take a decision one cycle late, from take_last. The registered
  // room check counts a decision of the previous cycle as shared, which can
  // hold a VL back for one cycle but never lets more than three through.
  logic shared_pending;
  logic take_same;
  logic shared_up;
  logic shared_down;

  assign shared_pending = ((take_last & nonzero) != 8'd0);
  assign shared_next = shared_used + 2'(shared_up) - 2'(shared_down);
  assign take_same = grant_pop & take_last[grant_vl];
  assign shared_up = shared_pending & ~take_same;
  assign shared_down = grant_pop & has_shared[grant_vl] & ~take_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_last <= 8'd0;
      read_open <= 8'd0;
    end else begin
      take_last <= take;
      if (take_valid & ~take_bypass)
        read_open <= take;
      else if (result_valid)
        read_open <= 8'd0;
    end
  end

  for (genvar v = 0; v < 8; v++) begin : g_outstanding
    logic       down;
    logic [2:0] count;

    assign down = grant_pop & (grant_vl == 3'(v));
    assign count = outstanding[v] + 3'(take_last[v]) - 3'(down);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[v] <= 3'd0;
        nonzero[v] <= 1'b0;
      end else begin
        outstanding[v] <= count;
        nonzero[v] <= (count != 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_used <= 2'd0;
      shared_room <= 1'b1;
    end else begin
      shared_used <= shared_next;
      shared_room <= (shared_next != 2'(SHARED_REQUESTS)) &
                     ~(take_valid & (shared_next == 2'(SHARED_REQUESTS - 1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      resp_requested <= 1'b0;
    else if (launch_resp)
      resp_requested <= 1'b1;
    else if (resp_done)
      resp_requested <= 1'b0;
  end

  // tag and DLID of each request, in order per VL
  logic [20:0] order_entry [8][4];
  logic [1:0]  order_write [8];
  logic [1:0]  order_read [8];

  always_ff @(posedge clk) begin
    if (fifo_push)
      order_entry[fifo_push_vl][order_write[fifo_push_vl]] <= fifo_push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < 8; v++) begin
        order_write[v] <= 2'd0;
        order_read[v] <= 2'd0;
      end
    end else begin
      if (fifo_push)
        order_write[fifo_push_vl] <= order_write[fifo_push_vl] + 2'd1;
      if (grant_pop)
        order_read[grant_vl] <= order_read[grant_vl] + 2'd1;
    end
  end

  // GRANTS
  logic        gnt_valid;
  logic [3:0]  gnt_vl;
  logic        grant_resp;
  logic        grant_accept;
  logic [20:0] grant_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
      gnt_vl <= 4'd0;
    end else begin
      gnt_valid <= arb_gnt_valid;
      gnt_vl <= arb_gnt_vl;
    end
  end

  assign grant_vl = gnt_vl[2:0];
  assign grant_resp = (gnt_vl == 4'd15);
  assign grant_pop = gnt_valid & ~gnt_vl[3] & nonzero[grant_vl];
  assign grant_accept = grant_pop | (gnt_valid & grant_resp & resp_requested);
  assign grant_entry = order_entry[grant_vl][order_read[grant_vl]];
  assign record_tag = grant_entry[20:16];

  // packet context from the grant
  logic        granted_resp;
  logic [4:0]  granted_tag;
  logic [2:0]  granted_vl;
  logic [15:0] granted_dlid;
  logic [7:0]  granted_first;
  logic [6:0]  granted_beats;
  logic [5:0]  granted_mty;
  logic        granted_lone;

  assign granted_resp = grant_resp;
  assign granted_tag = grant_entry[20:16];
  assign granted_vl = grant_vl;
  assign granted_dlid = grant_entry[15:0];
  assign granted_first = record_first_cell;
  assign granted_beats = grant_resp ? 7'd5 : record_beats;
  assign granted_mty = grant_resp ? 6'd30 : record_mty;
  assign granted_lone = record_lone_half;

  // BUFFER READ
  logic        rd_active;
  logic        rd_resp;
  logic [4:0]  rd_tag;
  logic [2:0]  rd_vl;
  logic [15:0] rd_dlid;
  logic [6:0]  rd_left;       // beats still to read, this one included
  logic        rd_last;
  logic [5:0]  rd_mty;
  logic        rd_lone;
  logic [6:0]  rd_beat;
  logic [7:0]  rd_cell_reg;
  logic [7:0]  next_cell_reg;
  logic        chain_pending;
  logic        spill;
  logic [7:0]  spill_first;
  logic [7:0]  spill_last;
  logic [5:0]  spill_cells;

  logic        last_beat;
  logic        lone_now;
  logic        cell_end;
  logic        spill_open;
  logic        spill_close;
  logic        spill_extend;
  logic        rd_finish;
  logic [7:0]  next_cell_value;

  assign last_beat = rd_last;
  assign lone_now = last_beat & ~rd_beat[0];
  assign rd_half = lone_now ? rd_lone : rd_beat[0];
  assign rd_valid = rd_active & ~rd_resp;
  assign rd_cell = rd_cell_reg;
  assign resp_beat_req = rd_active & rd_resp;
  assign resp_beat_index = rd_beat[2:0];
  assign chain_rd_valid = rd_active & ~rd_resp & ~rd_beat[0] & (rd_left > 7'd2);
  assign chain_rd_cell = rd_cell_reg;
  assign cell_end = rd_valid & (rd_beat[0] | last_beat);
  assign rd_finish = rd_active & last_beat;
  assign next_cell_value = chain_pending ? chain_rd_next : next_cell_reg;

  // Cells that find the cache full are kept as a segment of the chain. The
  // segment goes back as one splice once the cache drains or the packet ends.
  assign spill_close = cell_end & spill & free_resume & segment_room;
  assign spill_open = cell_end & ~spill & ~free_room;
  assign spill_extend = cell_end & spill & ~spill_close;
  assign free_valid = cell_end & ((~spill & free_room) | spill_close);
  assign free_cell = rd_cell_reg;

  always_comb begin
    segment_valid = 1'b0;
    segment_first = spill_first;
    segment_last = spill_last;
    segment_cells = spill_cells;
    if (spill_close) begin
      segment_valid = 1'b1;
    end else if (spill_open & last_beat) begin
      segment_valid = 1'b1;
      segment_first = rd_cell_reg;
      segment_last = rd_cell_reg;
      segment_cells = 6'd1;
    end else if (spill_extend & last_beat) begin
      segment_valid = 1'b1;
      segment_last = rd_cell_reg;
      segment_cells = spill_cells + 6'd1;
    end
  end

  assign segment_tag = rd_tag;
  assign done_valid = rd_finish & ~rd_resp;
  assign done_tag = rd_tag;
  assign resp_done = rd_finish & rd_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      chain_pending <= 1'b0;
      spill <= 1'b0;
    end else begin
      chain_pending <= chain_rd_valid;
      if (grant_accept)
        rd_active <= 1'b1;
      else if (rd_finish)
        rd_active <= 1'b0;
      if (grant_accept | segment_valid)
        spill <= 1'b0;
      else if (spill_open)
        spill <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_pending)
      next_cell_reg <= chain_rd_next;
    if (grant_accept) begin
      {rd_resp, rd_tag, rd_vl, rd_dlid, rd_cell_reg, rd_left, rd_mty, rd_lone} <=
        {granted_resp, granted_tag, granted_vl, granted_dlid, granted_first, granted_beats, granted_mty, granted_lone};
      rd_last <= (granted_beats == 7'd1);
      rd_beat <= 7'd0;
    end else if (rd_active) begin
      rd_beat <= rd_beat + 7'd1;
      rd_left <= rd_left - 7'd1;
      rd_last <= (rd_left == 7'd2);
      if (cell_end & ~last_beat)
        rd_cell_reg <= next_cell_value;
      if (spill_open) begin
        spill_first <= rd_cell_reg;
        spill_cells <= 6'd1;
      end
      if (spill_open | spill_extend)
        spill_last <= rd_cell_reg;
      if (spill_extend)
        spill_cells <= spill_cells + 6'd1;
    end
  end

  // READ DATA AND REWRITE
  logic        s1_valid;
  logic        s1_resp;
  logic        s1_half;
  logic        s1_first;
  logic        s1_last;
  logic [2:0]  s1_vl;
  logic [15:0] s1_dlid;
  logic [5:0]  s1_mty;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= rd_active;
  end

  always_ff @(posedge clk) begin
    s1_resp <= rd_resp;
    s1_half <= rd_half;
    s1_first <= (rd_beat == 7'd0);
    s1_last <= last_beat;
    s1_vl <= rd_vl;
    s1_dlid <= rd_dlid;
    s1_mty <= rd_mty;
  end

  logic [511:0] s1_data;
  logic [511:0] rewritten;
  logic [63:0]  s1_keep;
  logic [5:0]   covered;

  assign s1_data = s1_resp ? resp_beat_data : (s1_half ? rd_data1 : rd_data0);

  always_comb begin
    rewritten = s1_data;
    if (s1_first & ~s1_resp) begin
      rewritten[511:508] = {1'b0, s1_vl};
      rewritten[495:480] = s1_dlid;
      rewritten[463:448] = reg_port_lid;
      rewritten[391:384] = s1_data[391:384] - 8'd1;
    end
  end

  // bytes covered by the VCRC
  assign covered = 6'd62 - s1_mty;

  for (genvar j = 0; j < 63; j++) begin : g_keep
    assign s1_keep[63-j] = ~s1_last | (6'(j) < covered);
  end

  assign s1_keep[0] = ~s1_last;

  // VCRC AND OUTPUT
  logic         rewrite_valid;
  logic         rewrite_first;
  logic         rewrite_last;
  logic [5:0]   rewrite_mty;
  logic [63:0]  rewrite_keep;
  logic [511:0] rewrite_data;
  logic         d1_valid;
  logic         d1_first;
  logic         d1_last;
  logic [5:0]   d1_mty;
  logic [511:0] d1_data;
  logic         d2_valid;
  logic         d2_first;
  logic         d2_last;
  logic [5:0]   d2_mty;
  logic [511:0] d2_data;
  logic         rewrite_clk;
  logic         d1_clk;
  logic         d2_clk;
  logic         out_clk;

  clock_gate u_rw_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (rewrite_clk)
  );

  clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (rewrite_valid),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d1_valid),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (d2_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_valid <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      sw_valid <= 1'b0;
      sw_sop <= 1'b0;
      sw_eop <= 1'b0;
      count_tx <= 1'b0;
    end else begin
      rewrite_valid <= s1_valid;
      d1_valid <= rewrite_valid;
      d2_valid <= d1_valid;
      sw_valid <= d2_valid;
      sw_sop <= d2_valid & d2_first;
      sw_eop <= d2_valid & d2_last;
      count_tx <= d2_valid & d2_first;
    end
  end

  always_ff @(posedge rewrite_clk) begin
    rewrite_data <= rewritten;
    rewrite_first <= s1_first;
    rewrite_last <= s1_last;
    rewrite_mty <= s1_mty;
    rewrite_keep <= s1_keep;
  end

  always_ff @(posedge d1_clk) begin
    d1_data <= rewrite_data;
    d1_first <= rewrite_first;
    d1_last <= rewrite_last;
    d1_mty <= rewrite_mty;
  end

  always_ff @(posedge d2_clk) begin
    d2_data <= d1_data;
    d2_first <= d1_first;
    d2_last <= d1_last;
    d2_mty <= d1_mty;
  end

  logic        crc_valid;
  logic [15:0] crc;

  port_vcrc u_vcrc (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rewrite_valid),
    .in_first  (rewrite_first),
    .in_last   (rewrite_last),
    .in_data   (rewrite_data),
    .in_keep   (rewrite_keep),
    .in_trim   (rewrite_last ? 7'(rewrite_mty) + 7'd2 : 7'd0),
    .crc_valid (crc_valid),
    .crc       (crc)
  );

  // VCRC into the last two bytes, low byte first
  logic [511:0] out_data;
  logic [5:0]   crc_low_byte;

  assign crc_low_byte = 6'd62 - d2_mty;

  for (genvar j = 0; j < 64; j++) begin : g_insert
    logic low_here;
    logic high_here;

    assign low_here = crc_valid & (crc_low_byte == 6'(j));
    assign high_here = crc_valid & (crc_low_byte == 6'(j - 1));
    assign out_data[511-8*j -: 8] = low_here ? crc[7:0] :
                                    high_here ? crc[15:8] : d2_data[511-8*j -: 8];
  end

  always_ff @(posedge out_clk) begin
    sw_data <= out_data;
    sw_mty <= d2_last ? d2_mty : 6'd0;
  end

endmodule
