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
  input  logic         lk_done_valid,
  input  logic         lk_done_route,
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
  input  logic [7:0]   candidate_next,
  input  logic [7:0]   bypass_next,
  input  logic [7:0]   candidate_held,
  input  logic [7:0]   held_next,
  input  logic [15:0]  candidate_slot,
  input  logic [15:0]  slot_next,
  input  logic [39:0]  candidate_tag,
  input  logic [55:0]  candidate_beats,
  input  logic [4:0]   bypass_tag,
  input  logic [6:0]   bypass_beats,
  output logic [7:0]   take_onehot,
  output logic         read_request,
  output logic [4:0]   read_tag,
  output logic         result_hold,
  output logic [1:0]   hold_slot,
  input  logic         result_read,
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
  output logic         segment_final,   // pushed at the packet's last beat
  output logic [4:0]   segment_tag,
  output logic [7:0]   segment_first,
  output logic [7:0]   segment_last,
  output logic [5:0]   segment_cells,
  output logic         done_valid,
  output logic [4:0]   done_tag
);

  localparam int SHARED_REQUESTS = 3;

  // DECISION
  // A request is decided from flops only. A bypass takes the route of a
  // lookup done in the previous cycle. A request whose result is held here
  // takes it in the next cycle, and any other reads the result RAM, the
  // reads in decision order. A decided request waits among its VL's two
  // prepared requests until a request slot is free, so decisions never wait
  // for grants and a VL that has fallen behind can be decided in consecutive
  // cycles.
  logic [7:0]  take_last;
  logic [7:0]  candidate;
  logic [7:0]  bypass_ready;
  logic [7:0]  held;
  logic [1:0]  slot [8];
  logic [7:0]  eligible_held;
  logic [7:0]  pick_held;
  logic        take_held;
  logic [1:0]  reads_open [8];
  logic [1:0]  prepared [8];
  logic [7:0]  decide_room;
  logic [7:0]  eligible_bypass;
  logic [7:0]  eligible_normal;
  logic [7:0]  rr_mask;
  logic [7:0]  pick_normal;
  logic        take_normal;
  logic [7:0]  take;
  logic [4:0]  take_tag;
  logic [6:0]  take_beats;
  logic [15:0] done_dlid;
  logic [5:0]  done_dest;

  always_ff @(posedge clk) begin
    done_dlid <= lk_done_dlid;
    done_dest <= lk_done_dest;
  end

  function automatic logic [7:0] first_one(input logic [7:0] bits);
    for (int i = 0; i < 8; i++)
      first_one[i] = bits[i] & ((bits & 8'((1 << i) - 1)) == 8'd0);
  endfunction

  function automatic logic [7:0] above(input logic [7:0] one_hot);
    for (int i = 0; i < 8; i++)
      above[i] = ((one_hot & 8'((1 << i) - 1)) != 8'd0);
  endfunction

  function automatic logic [7:0] rotate_pick(input logic [7:0] bits, input logic [7:0] mask);
    rotate_pick = ((bits & mask) != 8'd0) ? first_one(bits & mask) : first_one(bits);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = 3'd0;
    for (int i = 0; i < 8; i++)
      encode = encode | (one_hot[i] ? 3'(i) : 3'd0);
  endfunction

  // The candidate flags of the following packet stand in for a VL taken in
  // the previous cycle, whose pointer has moved on.
  for (genvar v = 0; v < 8; v++) begin : g_eligible
    assign candidate[v] = take_last[v] ? candidate_next[v] : candidate_valid[v];
    assign bypass_ready[v] = take_last[v] ? bypass_next[v] : candidate_bypass[v];
    assign held[v] = take_last[v] ? held_next[v] : candidate_held[v];
    assign slot[v] = take_last[v] ? slot_next[2*v +: 2] : candidate_slot[2*v +: 2];
    assign decide_room[v] = (3'(reads_open[v]) + 3'(prepared[v])) < 3'd2;
    assign eligible_bypass[v] = bypass_ready[v] & decide_room[v] & (reads_open[v] == 2'd0);
    assign eligible_held[v] = candidate[v] & held[v] & decide_room[v] & (reads_open[v] == 2'd0) &
                              ~eligible_bypass[v];
    assign eligible_normal[v] = candidate[v] & ~held[v] & decide_room[v] & ~eligible_bypass[v];
  end

  // Only one VL can hold a bypass. A bypass, a held result and a read, each
  // of another VL, are decided in one cycle.
  logic [1:0] read_count;
  logic [4:0] held_tag;
  logic [6:0] held_beats;
  logic [1:0] held_slot;

  assign pick_normal = rotate_pick(eligible_normal, rr_mask);
  assign pick_held = rotate_pick(eligible_held, rr_mask);
  assign take_normal = (read_count != 2'd2) & (eligible_normal != 8'd0);
  assign take_held = (eligible_held != 8'd0);
  assign take = eligible_bypass | pick_held | (take_normal ? pick_normal : 8'd0);
  assign take_onehot = take;

  always_comb begin
    take_tag = 5'd0;
    take_beats = 7'd0;
    held_tag = 5'd0;
    held_beats = 7'd0;
    held_slot = 2'd0;
    for (int v = 0; v < 8; v++) begin
      take_tag = take_tag | (pick_normal[v] ? candidate_tag[5*v +: 5] : 5'd0);
      take_beats = take_beats | (pick_normal[v] ? candidate_beats[7*v +: 7] : 7'd0);
      held_tag = held_tag | (pick_held[v] ? candidate_tag[5*v +: 5] : 5'd0);
      held_beats = held_beats | (pick_held[v] ? candidate_beats[7*v +: 7] : 7'd0);
      held_slot = held_slot | (pick_held[v] ? slot[v] : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_last <= 8'd0;
      rr_mask <= 8'hFF;
    end else begin
      take_last <= take;
      if (take_normal)
        rr_mask <= above(pick_normal);
      else if (take_held)
        rr_mask <= above(pick_held);
    end
  end

  // HELD RESULTS
  // Up to four routes of lookups done ahead of their turn are kept in flops
  // and never reach the RAM, which then has room for the reads of a VL that
  // has fallen behind.
  logic [3:0]  hold_valid;
  logic [21:0] hold_word [4];
  logic        done_held;
  logic [1:0]  done_slot;
  logic [3:0]  hold_clear;
  logic        held_arrive;
  logic [2:0]  held_arrive_vl;
  logic [4:0]  held_arrive_tag;
  logic [6:0]  held_arrive_beats;
  logic [21:0] held_arrive_word;

  assign hold_slot = hold_valid[0] ? (hold_valid[1] ? (hold_valid[2] ? 2'd3 : 2'd2) : 2'd1) : 2'd0;
  assign result_hold = lk_done_valid & lk_done_route & (hold_valid != 4'hF);
  assign hold_clear = (take_held ? (4'd1 << held_slot) : 4'd0) |
                      ((eligible_bypass != 8'd0) & done_held ? (4'd1 << done_slot) : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 4'd0;
      done_held <= 1'b0;
      held_arrive <= 1'b0;
    end else begin
      hold_valid <= (hold_valid & ~hold_clear) | (result_hold ? (4'd1 << hold_slot) : 4'd0);
      done_held <= result_hold;
      held_arrive <= take_held;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= hold_slot;
    if (result_hold)
      hold_word[hold_slot] <= {lk_done_dlid, lk_done_dest};
    if (take_held) begin
      held_arrive_vl <= encode(pick_held);
      held_arrive_tag <= held_tag;
      held_arrive_beats <= held_beats;
      held_arrive_word <= hold_word[held_slot];
    end
  end

  // RESULT READS
  logic [14:0] read_entry [2];    // VL, tag and beats
  logic        read_head;
  logic        result_valid;
  logic [2:0]  result_vl;
  logic [4:0]  result_tag;
  logic [6:0]  result_beats;

  assign read_request = (read_count != 2'd0);
  assign read_tag = read_entry[read_head][11:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= 2'd0;
      read_head <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_count <= read_count + 2'(take_normal) - 2'(result_read);
      if (result_read)
        read_head <= ~read_head;
      result_valid <= result_read;
    end
  end

  always_ff @(posedge clk) begin
    if (take_normal)
      read_entry[read_head ^ read_count[0]] <= {encode(pick_normal), take_tag, take_beats};
    if (result_read)
      {result_vl, result_tag, result_beats} <= read_entry[read_head];
  end

  // PREPARED REQUESTS
  // Every arrival is written into the pair, and a launch pops the pair's
  // head, which is the arrival itself when the pair was empty. The write
  // then never waits on the launch, which the grant input steers late.
  // tag, DLID, destination and beats
  logic [33:0] bypass_request;
  logic [33:0] result_request;
  logic [33:0] held_request;
  logic [33:0] prepared_entry [8][2];
  logic [7:0]  prepared_head;
  logic [7:0]  want;
  logic [33:0] head_request [8];
  logic [7:0]  launch;

  assign bypass_request = {bypass_tag, done_dlid, done_dest, bypass_beats};
  assign result_request = {result_tag, result_dlid, result_dest, result_beats};
  assign held_request = {held_arrive_tag, held_arrive_word, held_arrive_beats};

  for (genvar v = 0; v < 8; v++) begin : g_prepared
    logic        arrive_result;
    logic        arrive_held;
    logic        arrive;
    logic [33:0] arrival;
    logic        pop;
    logic        store;

    assign arrive_result = result_valid & (result_vl == 3'(v));
    assign arrive_held = held_arrive & (held_arrive_vl == 3'(v));
    assign arrive = eligible_bypass[v] | arrive_held | arrive_result;
    assign arrival = eligible_bypass[v] ? bypass_request : arrive_held ? held_request : result_request;
    assign want[v] = (prepared[v] != 2'd0) | arrive;
    assign head_request[v] = (prepared[v] != 2'd0) ? prepared_entry[v][prepared_head[v]] : arrival;
    assign pop = launch[v];
    assign store = arrive;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prepared[v] <= 2'd0;
        prepared_head[v] <= 1'b0;
        reads_open[v] <= 2'd0;
      end else begin
        prepared[v] <= prepared[v] + 2'(store) - 2'(pop);
        if (pop)
          prepared_head[v] <= ~prepared_head[v];
        reads_open[v] <= reads_open[v] + 2'(take_normal & pick_normal[v]) + 2'(pick_held[v]) -
                         2'(arrive_result) - 2'(arrive_held);
      end
    end

    always_ff @(posedge clk) begin
      if (store)
        prepared_entry[v][prepared_head[v] ^ prepared[v][0]] <= arrival;
    end
  end

  // LAUNCH
  // A request slot is taken when the request flop is loaded and given back
  // by the grant at the port's grant input, which can refill it in the same
  // cycle. The grant inputs come from the capture flop beside the arbiter
  // pins with most of the period left, so they may steer this choice.
  logic [2:0]  outstanding [8];
  logic [7:0]  nonzero;
  logic [7:0]  has_shared;
  logic [1:0]  shared_used;
  logic        shared_room;
  logic        resp_requested;
  logic        launch_resp;
  logic [7:0]  slot_free;
  logic [7:0]  launch_rr_mask;
  logic [2:0]  release_vl;
  logic        release_valid;
  logic        release_shared;
  logic [7:0]  release_onehot;
  logic        launch_valid;
  logic [2:0]  launch_vl;
  logic [33:0] launch_request;
  logic        shared_up;
  logic        grant_pop;
  logic [2:0]  grant_vl;
  logic        fifo_push;
  logic [2:0]  fifo_push_vl;
  logic [20:0] fifo_push_data;

  assign release_vl = arb_gnt_vl[2:0];
  assign release_valid = arb_gnt_valid & ~arb_gnt_vl[3] & nonzero[release_vl];
  assign release_shared = release_valid & has_shared[release_vl];
  assign release_onehot = release_valid ? (8'd1 << release_vl) : 8'd0;
  assign shared_room = (shared_used != 2'(SHARED_REQUESTS));
  assign launch_resp = resp_pending & ~resp_requested;

  for (genvar v = 0; v < 8; v++) begin : g_slot
    assign has_shared[v] = (outstanding[v] > 3'd1);
    assign slot_free[v] = ~nonzero[v] | shared_room;
  end

  // The response goes first, then the VLs in round robin. With every slot
  // taken, a grant frees one of its own VL's slots, or a shared one. Both
  // picks and their requests come from flops, so the grant input only
  // steers the last selects.
  logic [7:0]  free_pick;
  logic [7:0]  want_pick;
  logic        any_free;
  logic        refill;
  logic [33:0] free_request;
  logic [33:0] want_request;

  assign free_pick = rotate_pick(want & slot_free, launch_rr_mask);
  assign want_pick = rotate_pick(want, launch_rr_mask);
  assign any_free = ((want & slot_free) != 8'd0);
  assign refill = release_valid & want[release_vl];

  always_comb begin
    free_request = 34'd0;
    want_request = 34'd0;
    for (int v = 0; v < 8; v++) begin
      free_request = free_request | (free_pick[v] ? head_request[v] : 34'd0);
      want_request = want_request | (want_pick[v] ? head_request[v] : 34'd0);
    end
  end

  always_comb begin
    launch = 8'd0;
    launch_request = want_request;
    if (launch_resp) begin
      launch = 8'd0;
    end else if (any_free) begin
      launch = free_pick;
      launch_request = free_request;
    end else if (refill) begin
      launch = release_onehot;
      launch_request = head_request[release_vl];
    end else if (release_shared) begin
      launch = want_pick;
    end
  end

  assign launch_valid = (launch != 8'd0);
  assign launch_vl = encode(launch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_req_valid <= 1'b0;
      launch_rr_mask <= 8'hFF;
    end else begin
      arb_req_valid <= launch_resp | launch_valid;
      if (launch_valid)
        launch_rr_mask <= above(launch);
    end
  end

  always_ff @(posedge clk) begin
    if (launch_resp) begin
      arb_req_dest <= reg_port_id;
      arb_req_vl <= 4'd15;
      arb_req_beats <= 7'd5;
    end else begin
      arb_req_dest <= launch_request[12:7];
      arb_req_vl <= {1'b0, launch_vl};
      arb_req_beats <= launch_request[6:0];
    end
  end

  // The order entry is written one cycle after the request leaves, which is
  // still before any grant for it can reach the grant input flop.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fifo_push <= 1'b0;
    else
      fifo_push <= launch_valid;
  end

  always_ff @(posedge clk) begin
    fifo_push_vl <= launch_vl;
    fifo_push_data <= launch_request[33:13];
  end

  // Outstanding requests, and how many of them use the shared three
  assign shared_up = ((launch & (has_shared | (nonzero & ~release_onehot))) != 8'd0);

  for (genvar v = 0; v < 8; v++) begin : g_outstanding
    logic [2:0] count;

    assign count = outstanding[v] + 3'(launch[v]) - 3'(release_onehot[v]);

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
      grant_pop <= 1'b0;
    end else begin
      shared_used <= shared_used + 2'(shared_up) - 2'(release_shared);
      grant_pop <= release_valid;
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
  // segment goes back as one splice once the cache drains, if its queue has
  // room, or else after the last beat, which is then the segment's last cell.
  assign spill_close = cell_end & spill & ~last_beat & free_resume & segment_room;
  assign spill_open = cell_end & ~spill & ~free_room;
  assign spill_extend = cell_end & spill & ~spill_close;
  assign free_valid = cell_end & ((~spill & free_room) | spill_close);
  assign free_cell = rd_cell_reg;

  always_comb begin
    segment_valid = 1'b0;
    segment_final = 1'b0;
    segment_first = spill_first;
    segment_last = spill_last;
    segment_cells = spill_cells;
    if (spill_close) begin
      segment_valid = 1'b1;
    end else if (spill_open & last_beat) begin
      segment_valid = 1'b1;
      segment_final = 1'b1;
      segment_first = rd_cell_reg;
      segment_last = rd_cell_reg;
      segment_cells = 6'd1;
    end else if (spill_extend & last_beat) begin
      segment_valid = 1'b1;
      segment_final = 1'b1;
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
