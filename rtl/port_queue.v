// Shared packet buffer, cell and tag lists, VL queues and credit returns.
module port_queue #(
  parameter int WRITE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // received beats and their class
  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [5:0]   rx_mty,
  input  logic [6:0]   rx_beat,
  input  logic [3:0]   pkt_queue,
  input  logic [3:0]   pkt_credit,
  input  logic         pkt_vl15,
  input  logic         pkt_lookup,
  input  logic         pkt_drop,
  input  logic [1:0]   pkt_drop_reason,
  output logic [4:0]   alloc_tag,

  // lookup results
  input  logic         lk_done_valid,
  input  logic [4:0]   lk_done_tag,
  input  logic         lk_done_route,
  input  logic [15:0]  lk_done_dlid,
  input  logic [5:0]   lk_done_dest,

  // initialization and credits
  input  logic         lookup_init_done,
  output logic         queue_init_done,
  output logic         link_open,
  output logic         link_credit_valid,
  output logic [3:0]   link_credit_vl,
  output logic [8:0]   link_credit_cells,
  output logic [5:0]   link_credit_packets,
  output logic         drop_valid,
  output logic [1:0]   drop_reason,

  // request candidates, one per data VL
  output logic [7:0]   candidate_valid,
  output logic [7:0]   candidate_bypass,
  output logic [39:0]  candidate_tag,
  output logic [55:0]  candidate_beats,
  input  logic         take_valid,
  input  logic [2:0]   take_vl,
  output logic         result_read_ok,
  output logic [15:0]  result_dlid,
  output logic [5:0]   result_dest,

  // packet record for the egress
  input  logic [4:0]   record_tag,
  output logic [7:0]   record_first_cell,
  output logic [6:0]   record_beats,
  output logic [5:0]   record_mty,
  output logic         record_lone_half,

  // buffer and chain reads
  input  logic         rd_valid,
  input  logic         rd_half,
  input  logic [7:0]   rd_cell,
  output logic [1:0]   rd_block,
  output logic [511:0] rd_data0,
  output logic [511:0] rd_data1,
  input  logic         chain_rd_valid,
  input  logic [7:0]   chain_rd_cell,
  output logic [7:0]   chain_rd_next,

  // cells and packets released by the egress
  output logic         free_room,
  output logic         free_resume,
  output logic         segment_room,
  input  logic         free_valid,
  input  logic [7:0]   free_cell,
  input  logic         segment_valid,
  input  logic [4:0]   segment_tag,
  input  logic [7:0]   segment_first,
  input  logic [7:0]   segment_last,
  input  logic [5:0]   segment_cells,
  input  logic         done_valid,
  input  logic [4:0]   done_tag
);

  localparam int QUEUES = 9;
  localparam int CACHE = 8;
  localparam int SPLICES = 8;
  localparam logic [1:0] REASON_NO_ROUTE = 2'd2;

  // INITIALIZATION SWEEP
  logic [7:0] sweep_index;
  logic       sweep_active;
  logic       sweep_last;

  assign sweep_active = ~queue_init_done;
  assign sweep_last = sweep_active & (sweep_index == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= 8'd0;
      queue_init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_last)
        queue_init_done <= 1'b1;
    end
  end

  // DECLARATIONS SHARED BY SEVERAL SECTIONS
  logic [7:0]  cache_cell [CACHE];
  logic [2:0]  cache_read;
  logic [2:0]  cache_write;
  logic [3:0]  cache_level;
  logic [7:0]  new_cell;

  logic [31:0] tag_free;
  logic [31:0] tag_stored;
  logic [31:0] tag_resolved;
  logic [31:0] tag_route;
  logic [31:0] tag_done;
  logic [2:0]  tag_splices [32];

  logic [7:0]  record_first [32];
  logic [7:0]  record_last [32];
  logic [6:0]  record_count [32];
  logic [5:0]  record_empty [32];
  logic        record_lone [32];
  logic [3:0]  record_credit [32];
  logic        record_drop [32];
  logic [1:0]  record_reason [32];
  logic        record_vl15 [32];
  logic [4:0]  next_tag [32];

  logic        head_fire;
  logic [3:0]  head_queue;
  logic [4:0]  head_tag;
  logic        head_cache_push;
  logic        head_splice_push;

  // TAG, CELL AND HALF OF EACH BEAT
  logic [4:0] current_tag;
  logic [7:0] current_cell;
  logic       toggle;
  logic [4:0] in_tag;
  logic       need_cell;
  logic [7:0] in_cell;
  logic       lone_beat;
  logic       in_half;
  logic       chain_push;
  logic       sop_fire;

  assign sop_fire = rx_valid & rx_sop;
  assign in_tag = rx_sop ? alloc_tag : current_tag;
  assign need_cell = rx_valid & ~rx_beat[0];
  assign new_cell = cache_cell[cache_read];
  assign in_cell = need_cell ? new_cell : current_cell;
  assign lone_beat = rx_eop & ~rx_beat[0];
  assign in_half = lone_beat ? toggle : rx_beat[0];
  assign chain_push = need_cell & (rx_beat != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      toggle <= 1'b0;
    else if (rx_valid & lone_beat)
      toggle <= ~toggle;
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      current_tag <= in_tag;
      current_cell <= in_cell;
    end
  end

  // BUFFER HALVES

  // The egress has the first claim on a half. A beat goes straight to its
  // half when the half is free and nothing waits before it. A write queue
  // that is full blocks egress reads of its half, so no beat is ever lost.
  logic [1:0]   in_push;
  logic [1:0]   direct;
  logic [1:0]   waiting_push;
  logic [1:0]   waiting_pop;
  logic [1:0]   waiting_empty;
  logic [1:0]   waiting_full;
  logic [511:0] waiting_data [2];
  logic [7:0]   waiting_cell [2];
  logic [4:0]   enqueued_count [2];
  logic [4:0]   written_count [2];
  logic [511:0] half_rdata [2];

  assign rd_block = waiting_full;
  assign rd_data0 = half_rdata[0];
  assign rd_data1 = half_rdata[1];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         read_here;
    logic         write;
    logic         ce;
    logic [7:0]   addr;
    logic [511:0] wdata;

    assign in_push[h] = rx_valid & (in_half == 1'(h));
    assign read_here = rd_valid & (rd_half == 1'(h));
    assign direct[h] = in_push[h] & waiting_empty[h] & ~read_here;
    assign waiting_push[h] = in_push[h] & ~direct[h];
    assign waiting_pop[h] = ~waiting_empty[h] & ~read_here;
    assign write = waiting_pop[h] | direct[h];
    assign ce = write | read_here;
    assign addr = waiting_pop[h] ? waiting_cell[h] : (direct[h] ? in_cell : rd_cell);
    assign wdata = waiting_empty[h] ? rx_data : waiting_data[h];

    port_write_queue #(
      .DEPTH (WRITE_DEPTH)
    ) u_write_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (waiting_push[h]),
      .push_data (rx_data),
      .push_cell (in_cell),
      .pop       (waiting_pop[h]),
      .head_data (waiting_data[h]),
      .head_cell (waiting_cell[h]),
      .empty     (waiting_empty[h]),
      .full      (waiting_full[h])
    );

    for (genvar m = 0; m < 4; m++) begin : g_macro
      sram_256x128 u_ram (
        .clk     (clk),
        .ce      (ce),
        .we      (write),
        .addr    (addr),
        .wdata   (wdata[511-128*m -: 128]),
        .rdata   (half_rdata[h][511-128*m -: 128]),
        .scan_en (scan_en)
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enqueued_count[h] <= 5'd0;
        written_count[h] <= 5'd0;
      end else begin
        enqueued_count[h] <= enqueued_count[h] + 5'(in_push[h]);
        written_count[h] <= written_count[h] + 5'(write);
      end
    end
  end

  // CHAIN WRITES
  logic        chain_pop;
  logic [2:0]  unused_chain_count;
  logic        chain_empty;
  logic [15:0] chain_head;
  logic [4:0]  chain_enq_count;
  logic [4:0]  chain_done_count;

  port_fifo #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_chain_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (chain_push),
    .push_data ({current_cell, new_cell}),
    .pop       (chain_pop),
    .head_data (chain_head),
    .empty     (chain_empty),
    .count     (unused_chain_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_enq_count <= 5'd0;
      chain_done_count <= 5'd0;
    end else begin
      chain_enq_count <= chain_enq_count + 5'(chain_push);
      chain_done_count <= chain_done_count + 5'(chain_pop);
    end
  end

  // STORE COMPLETION
  // A packet is stored once both halves and the chain writes have caught
  // up with the counts taken at its last beat.
  logic        store_empty;
  logic [3:0]  unused_store_count;
  logic [19:0] store_head;
  logic        store_fire;
  logic [4:0]  store_tag;
  logic        behind0;
  logic        behind1;
  logic        behindc;

  function automatic logic behind(input logic [4:0] done_count, input logic [4:0] mark);
    behind = 1'((done_count - mark) >> 4);
  endfunction

  port_fifo #(
    .WIDTH (20),
    .DEPTH (8)
  ) u_store_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rx_valid & rx_eop),
    .push_data ({in_tag,
                 enqueued_count[0] + 5'(in_push[0]),
                 enqueued_count[1] + 5'(in_push[1]),
                 chain_enq_count + 5'(chain_push)}),
    .pop       (store_fire),
    .head_data (store_head),
    .empty     (store_empty),
    .count     (unused_store_count)
  );

  assign store_tag = store_head[19:15];
  assign behind0 = behind(written_count[0], store_head[14:10]);
  assign behind1 = behind(written_count[1], store_head[9:5]);
  assign behindc = behind(chain_done_count, store_head[4:0]);
  assign store_fire = ~store_empty & ~behind0 & ~behind1 & ~behindc;

  // FREE LIST AND CELL CACHE
  logic [7:0] list_head;
  logic [7:0] list_tail;
  logic [8:0] list_count;
  logic       pop_wait;
  logic [7:0] list_head_now;
  logic       pop_fire;
  logic       pop_read;
  logic       splice_fire;
  logic       splice_empty;
  logic [38:0] splice_head;
  logic [3:0] splice_count;
  logic [7:0] splice_first;
  logic [7:0] splice_last;
  logic [5:0] splice_cells;
  logic [3:0] splice_credit;
  logic [5:0] splice_credit_cells;
  logic       splice_credit_packet;
  logic       splice_clear;
  logic [4:0] splice_clear_tag;
  logic [7:0] link_rdata;

  assign splice_first = splice_head[38:31];
  assign splice_last = splice_head[30:23];
  assign splice_cells = splice_head[22:17];
  assign splice_credit = splice_head[16:13];
  assign splice_credit_cells = splice_head[12:7];
  assign splice_credit_packet = splice_head[6];
  assign splice_clear = splice_head[5];
  assign splice_clear_tag = splice_head[4:0];

  // link RAM slot, in order of priority
  logic       link_ce;
  logic       link_we;
  logic [7:0] link_addr;
  logic [7:0] link_wdata;
  logic       slot_free_for_pop;
  logic       slot_free_for_splice;

  assign chain_pop = ~sweep_active & ~chain_rd_valid & ~chain_empty;
  assign slot_free_for_pop = ~sweep_active & ~chain_rd_valid & chain_empty;
  // Pops run back to back, because the word just read names the next head.
  assign list_head_now = pop_wait ? link_rdata : list_head;
  assign pop_fire = slot_free_for_pop & (list_count != 9'd0) & (cache_level < 4'd4);
  assign pop_read = pop_fire & (list_count != 9'd1);
  assign slot_free_for_splice = slot_free_for_pop & ~pop_fire;
  assign splice_fire = slot_free_for_splice & ~splice_empty;

  always_comb begin
    link_ce = 1'b1;
    link_we = 1'b0;
    link_addr = list_tail;
    link_wdata = splice_first;
    if (sweep_active) begin
      link_we = 1'b1;
      link_addr = sweep_index;
      link_wdata = sweep_index + 8'd1;
    end else if (chain_rd_valid) begin
      link_addr = chain_rd_cell;
    end else if (chain_pop) begin
      link_we = 1'b1;
      link_addr = chain_head[15:8];
      link_wdata = chain_head[7:0];
    end else if (pop_read) begin
      link_addr = list_head_now;
    end else if (splice_fire) begin
      link_we = 1'b1;
    end else begin
      link_ce = 1'b0;
    end
  end

  logic [31:0] link_rdata_word;

  sram_256x32 u_link_ram (
    .clk     (clk),
    .ce      (link_ce),
    .we      (link_we),
    .addr    (link_addr),
    .wdata   ({24'd0, link_wdata}),
    .rdata   (link_rdata_word),
    .scan_en (scan_en)
  );

  logic [23:0] unused_link_bits;

  assign link_rdata = link_rdata_word[7:0];
  assign unused_link_bits = link_rdata_word[31:8];
  assign chain_rd_next = link_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= 9'd0;
      pop_wait <= 1'b0;
    end else begin
      pop_wait <= pop_read;
      if (sweep_last)
        list_count <= 9'd248;
      else if (pop_fire)
        list_count <= list_count - 9'd1;
      else if (splice_fire)
        list_count <= list_count + 9'(splice_cells);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_last) begin
      list_head <= 8'd8;
      list_tail <= 8'd255;
    end else begin
      if (pop_wait)
        list_head <= link_rdata;
      else if (splice_fire & (list_count == 9'd0))
        list_head <= splice_first;
      if (splice_fire)
        list_tail <= splice_last;
    end
  end

  // cell cache, two cells in and one out per cycle
  logic       cache_push_a;
  logic       cache_push_b;
  logic [7:0] cache_cell_a;
  logic [7:0] cache_cell_b;
  logic [1:0] cache_pushes;
  logic [7:0] head_cell;

  assign free_room = (cache_level <= 4'd6);
  assign free_resume = (cache_level <= 4'd4);
  assign cache_push_a = free_valid | pop_fire | head_cache_push;
  assign cache_cell_a = free_valid ? free_cell : (pop_fire ? list_head_now : head_cell);
  assign cache_push_b = (free_valid & pop_fire) | ((free_valid | pop_fire) & head_cache_push);
  assign cache_cell_b = (free_valid & pop_fire) ? list_head_now : head_cell;
  assign cache_pushes = {1'b0, cache_push_a} + {1'b0, cache_push_b};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_read <= 3'd0;
      cache_write <= 3'd0;
      cache_level <= 4'd0;
    end else if (sweep_last) begin
      cache_level <= 4'd8;
    end else begin
      cache_read <= cache_read + 3'(need_cell);
      cache_write <= cache_write + 3'(cache_pushes);
      cache_level <= cache_level + 4'(cache_pushes) - 4'(need_cell);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active & (sweep_index < 8'd8)) begin
      cache_cell[sweep_index[2:0]] <= sweep_index;
    end else begin
      if (cache_push_a)
        cache_cell[cache_write] <= cache_cell_a;
      if (cache_push_b)
        cache_cell[cache_write + 3'd1] <= cache_cell_b;
    end
  end

  // SPLICES TO THE FREE LIST
  logic        splice_push;
  logic [38:0] splice_data;
  logic [38:0] head_splice_data;

  // The egress returns a run of cells that found the cache full as one
  // segment. Its tag keeps a count of segments not yet spliced, so that the
  // credits of the packet wait for them.
  assign splice_push = segment_valid | head_splice_push;
  assign splice_data = segment_valid ?
      {segment_first, segment_last, segment_cells, 4'd0, 6'd0, 1'b0, 1'b1, segment_tag} :
      head_splice_data;
  assign segment_room = (splice_count <= 4'(SPLICES - 2));

  port_fifo #(
    .WIDTH (39),
    .DEPTH (SPLICES)
  ) u_splice_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (splice_push),
    .push_data (splice_data),
    .pop       (splice_fire),
    .head_data (splice_head),
    .empty     (splice_empty),
    .count     (splice_count)
  );

  // TAGS
  logic [31:0] alloc_mask;
  logic [31:0] head_mask;
  logic [31:0] tag_free_next;
  logic [4:0]  lowest_free;

  assign alloc_mask = sop_fire ? (32'd1 << alloc_tag) : 32'd0;
  assign head_mask = head_fire ? (32'd1 << head_tag) : 32'd0;
  assign tag_free_next = (tag_free & ~alloc_mask) | head_mask;

  // A tag freed in this cycle is handed out one cycle later. Its credit
  // leaves later still, so the link layer never counts on it too early.
  always_comb begin
    lowest_free = 5'd0;
    for (int t = 31; t >= 0; t--) begin
      if (tag_free[t] & ~alloc_mask[t])
        lowest_free = 5'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free <= '1;
      alloc_tag <= 5'd0;
    end else begin
      tag_free <= tag_free_next;
      alloc_tag <= lowest_free;
    end
  end

  // status of each tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_stored <= '0;
      tag_resolved <= '0;
      tag_route <= '0;
      tag_done <= '0;
    end else begin
      for (int t = 0; t < 32; t++) begin
        if (sop_fire & (alloc_tag == 5'(t))) begin
          tag_stored[t] <= 1'b0;
          tag_resolved[t] <= ~pkt_lookup;
          tag_route[t] <= 1'b0;
          tag_done[t] <= 1'b0;
        end else begin
          if (store_fire & (store_tag == 5'(t)))
            tag_stored[t] <= 1'b1;
          if (lk_done_valid & (lk_done_tag == 5'(t))) begin
            tag_resolved[t] <= 1'b1;
            tag_route[t] <= lk_done_route;
          end
          if (done_valid & (done_tag == 5'(t)))
            tag_done[t] <= 1'b1;
        end
      end
    end
  end

  for (genvar t = 0; t < 32; t++) begin : g_splices
    logic up;
    logic down;

    assign up = segment_valid & (segment_tag == 5'(t));
    assign down = splice_fire & splice_clear & (splice_clear_tag == 5'(t));

    always_ff @(posedge clk) begin
      if (!rst_n)
        tag_splices[t] <= 3'd0;
      else
        tag_splices[t] <= tag_splices[t] + 3'(up) - 3'(down);
    end
  end

  // records, one clock gate per tag
  for (genvar t = 0; t < 32; t++) begin : g_record
    logic write_here;
    logic record_clk;

    assign write_here = rx_valid & (in_tag == 5'(t));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [7:0] first;
    logic [7:0] last;
    logic [6:0] count;
    logic [5:0] empty;
    logic       lone;
    logic [3:0] credit;
    logic       drop;
    logic [1:0] reason;
    logic       vl15;

    always_ff @(posedge record_clk) begin
      if (rx_sop) begin
        first <= new_cell;
        credit <= pkt_credit;
        drop <= pkt_drop;
        reason <= pkt_drop_reason;
        vl15 <= pkt_vl15;
      end
      if (need_cell)
        last <= new_cell;
      if (rx_eop) begin
        count <= rx_beat + 7'd1;
        empty <= rx_mty;
        lone <= toggle;
      end
    end

    assign record_first[t] = first;
    assign record_last[t] = last;
    assign record_count[t] = count;
    assign record_empty[t] = empty;
    assign record_lone[t] = lone;
    assign record_credit[t] = credit;
    assign record_drop[t] = drop;
    assign record_reason[t] = reason;
    assign record_vl15[t] = vl15;
  end

  assign record_first_cell = record_first[record_tag];
  assign record_beats = record_count[record_tag];
  assign record_mty = record_empty[record_tag];
  assign record_lone_half = record_lone[record_tag];

  // VL QUEUES
  logic [QUEUES-1:0] queue_valid;
  logic [4:0]        queue_head [QUEUES];
  logic [4:0]        queue_tail [QUEUES];
  logic [7:0]        request_valid;
  logic [4:0]        request_tag [8];

  always_ff @(posedge clk) begin
    if (sop_fire & queue_valid[pkt_queue])
      next_tag[queue_tail[pkt_queue]] <= alloc_tag;
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic enqueue;
    logic unlink;
    logic single;

    assign enqueue = sop_fire & (pkt_queue == 4'(q));
    assign unlink = head_fire & (head_queue == 4'(q));
    assign single = (queue_head[q] == queue_tail[q]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[q] <= 1'b0;
      end else begin
        if (enqueue)
          queue_valid[q] <= 1'b1;
        else if (unlink & single)
          queue_valid[q] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (enqueue)
        queue_tail[q] <= alloc_tag;
      if (enqueue & (~queue_valid[q] | (unlink & single)))
        queue_head[q] <= alloc_tag;
      else if (unlink & ~single)
        queue_head[q] <= next_tag[queue_head[q]];
    end

    // first packet not yet requested or skipped
    if (q < 8) begin : g_request
      logic [4:0] pointer;
      logic       skip;
      logic       take;
      logic       advance;
      logic       at_tail;

      assign pointer = request_tag[q];
      assign skip = tag_stored[pointer] & tag_resolved[pointer] & ~tag_route[pointer];
      assign take = take_valid & (take_vl == 3'(q));
      assign advance = request_valid[q] & (skip | take);
      assign at_tail = (pointer == queue_tail[q]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          request_valid[q] <= 1'b0;
        end else begin
          if (~request_valid[q] | (advance & at_tail))
            request_valid[q] <= enqueue;
        end
      end

      always_ff @(posedge clk) begin
        if (~request_valid[q] | (advance & at_tail))
          request_tag[q] <= alloc_tag;
        else if (advance)
          request_tag[q] <= next_tag[pointer];
      end

      assign candidate_valid[q] = request_valid[q] & tag_stored[pointer] &
                                  ((tag_resolved[pointer] & tag_route[pointer]) |
                                   (~tag_resolved[pointer] & lk_done_valid &
                                    (lk_done_tag == pointer) & lk_done_route));
      assign candidate_bypass[q] = ~tag_resolved[pointer];
      assign candidate_tag[5*q +: 5] = pointer;
      assign candidate_beats[7*q +: 7] = record_count[pointer];
    end
  end

  // QUEUE HEADS
  logic [QUEUES-1:0] head_ready;
  logic [3:0]        head_pointer;
  logic              head_release;
  logic [5:0]        head_cells;
  logic              head_room_cache;
  logic              head_room_splice;
  logic              head_credit_valid;
  logic [3:0]        head_credit_index;
  logic [5:0]        head_credit_cells;

  assign head_room_cache = (cache_level <= 4'd6) & ~(free_valid & pop_fire);
  assign head_room_splice = (splice_count <= 4'(SPLICES - 3)) & ~segment_valid;

  for (genvar q = 0; q < QUEUES; q++) begin : g_head
    logic [4:0] h;
    logic       release_ready;
    logic       done_ready;
    logic       one_cell;

    assign h = queue_head[q];
    assign one_cell = (record_count[h] <= 7'd2);
    assign release_ready = tag_stored[h] & tag_resolved[h] & ~tag_route[h] &
                           ((one_cell & head_room_cache) | head_room_splice);
    assign done_ready = tag_done[h] & (tag_splices[h] == 3'd0);
    assign head_ready[q] = queue_valid[q] & (release_ready | done_ready);
  end

  always_comb begin
    head_fire = 1'b0;
    head_queue = 4'd0;
    for (int k = QUEUES - 1; k >= 0; k--) begin
      int index;
      index = int'(head_pointer) + k;
      if (index >= QUEUES)
        index = index - QUEUES;
      if (head_ready[index]) begin
        head_fire = 1'b1;
        head_queue = 4'(index);
      end
    end
  end

  assign head_tag = queue_head[head_queue];
  assign head_release = ~tag_done[head_tag];
  assign head_cells = 6'((record_count[head_tag] + 7'd1) >> 1);
  assign head_cell = record_first[head_tag];
  assign head_cache_push = head_fire & head_release & (head_cells == 6'd1) & head_room_cache;
  assign head_splice_push = head_fire & head_release & ~head_cache_push;
  assign head_splice_data = {record_first[head_tag], record_last[head_tag], head_cells,
                           record_credit[head_tag], head_cells, 1'b1, 1'b0, 5'd0};

  // credits of a spliced packet wait for the splice
  assign head_credit_valid = head_fire & ~head_splice_push;
  assign head_credit_index = record_credit[head_tag];
  assign head_credit_cells = head_cells;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= 4'd0;
      drop_valid <= 1'b0;
      drop_reason <= 2'd0;
    end else begin
      if (head_fire)
        head_pointer <= (head_queue == 4'(QUEUES - 1)) ? 4'd0 : head_queue + 4'd1;
      drop_valid <= head_fire & head_release & ~record_vl15[head_tag];
      drop_reason <= record_drop[head_tag] ? record_reason[head_tag] : REASON_NO_ROUTE;
    end
  end

  // RESULT RAM
  logic        result_read;
  logic [45:0] result_word;

  assign result_read_ok = ~lk_done_valid;
  assign result_read = take_valid & ~candidate_bypass[take_vl];

  sram_32x46 u_result_ram (
    .clk     (clk),
    .ce      (lk_done_valid | result_read),
    .we      (lk_done_valid),
    .addr    (lk_done_valid ? lk_done_tag : candidate_tag[5*take_vl +: 5]),
    .wdata   ({24'd0, lk_done_dlid, lk_done_dest}),
    .rdata   (result_word),
    .scan_en (scan_en)
  );

  logic [23:0] unused_result_bits;

  assign unused_result_bits = result_word[45:22];
  assign result_dlid = result_word[21:6];
  assign result_dest = result_word[5:0];

  // CREDITS
  logic [8:0] credit_cells [QUEUES];
  logic [5:0] credit_packets [QUEUES];
  logic [3:0] advert_index;
  logic       advert_active;
  logic       advert_start;
  logic [3:0] send_pointer;
  logic       send_fire;
  logic [3:0] send_index;
  logic [QUEUES-1:0] credit_owed;

  assign advert_start = queue_init_done & lookup_init_done & ~advert_active & (advert_index == 4'd0);
  assign link_open = advert_start;

  for (genvar q = 0; q < QUEUES; q++) begin : g_credit
    logic       add_hp;
    logic       add_splice;
    logic       sent;
    logic [8:0] base_cells;
    logic [5:0] base_packets;

    assign add_hp = head_credit_valid & (head_credit_index == 4'(q));
    assign add_splice = splice_fire & splice_credit_packet & (splice_credit == 4'(q));
    assign sent = send_fire & (send_index == 4'(q));
    assign base_cells = sent ? 9'd0 : credit_cells[q];
    assign base_packets = sent ? 6'd0 : credit_packets[q];
    assign credit_owed[q] = (credit_packets[q] != 6'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_cells[q] <= 9'd0;
        credit_packets[q] <= 6'd0;
      end else begin
        credit_cells[q] <= base_cells + (add_hp ? 9'(head_credit_cells) : 9'd0)
                                      + (add_splice ? 9'(splice_credit_cells) : 9'd0);
        credit_packets[q] <= base_packets + 6'(add_hp) + 6'(add_splice);
      end
    end
  end

  always_comb begin
    send_fire = 1'b0;
    send_index = 4'd0;
    for (int k = QUEUES - 1; k >= 0; k--) begin
      int index;
      index = int'(send_pointer) + k;
      if (index >= QUEUES)
        index = index - QUEUES;
      if (credit_owed[index] & ~advert_active & (advert_index != 4'd0)) begin
        send_fire = 1'b1;
        send_index = 4'(index);
      end
    end
  end

  // advertisement of VL 0 to 7, VL 15 and the shared pool
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advert_index <= 4'd0;
      advert_active <= 1'b0;
      send_pointer <= 4'd0;
      link_credit_valid <= 1'b0;
      link_credit_vl <= 4'd0;
      link_credit_cells <= 9'd0;
      link_credit_packets <= 6'd0;
    end else begin
      link_credit_valid <= 1'b0;
      if (advert_start | advert_active) begin
        link_credit_valid <= 1'b1;
        advert_active <= (advert_index != 4'd9);
        advert_index <= advert_index + 4'd1;
        if (advert_index < 4'd8) begin
          link_credit_vl <= advert_index;
          link_credit_cells <= 9'd17;
          link_credit_packets <= 6'd1;
        end else if (advert_index == 4'd8) begin
          link_credit_vl <= 4'd15;
          link_credit_cells <= 9'd3;
          link_credit_packets <= 6'd1;
        end else begin
          link_credit_vl <= 4'd14;
          link_credit_cells <= 9'd117;
          link_credit_packets <= 6'd23;
        end
      end else if (send_fire) begin
        link_credit_valid <= 1'b1;
        link_credit_vl <= (send_index == 4'd8) ? 4'd15 : send_index;
        link_credit_cells <= credit_cells[send_index];
        link_credit_packets <= credit_packets[send_index];
        send_pointer <= (send_index == 4'(QUEUES - 1)) ? 4'd0 : send_index + 4'd1;
      end
    end
  end

endmodule
