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
  output logic         link_hold,
  output logic         link_credit_valid,
  output logic [3:0]   link_credit_vl,
  output logic [8:0]   link_credit_cells,
  output logic [5:0]   link_credit_packets,
  output logic         drop_valid,
  output logic [1:0]   drop_reason,

  // request candidates, one per data VL
  output logic [7:0]   candidate_valid,
  output logic [7:0]   candidate_bypass,
  output logic [7:0]   candidate_next,
  output logic [7:0]   bypass_next,
  output logic [7:0]   candidate_held,
  output logic [7:0]   held_next,
  output logic [15:0]  candidate_slot,
  output logic [15:0]  slot_next,
  output logic [39:0]  candidate_tag,
  output logic [55:0]  candidate_beats,
  output logic [4:0]   bypass_tag,
  output logic [6:0]   bypass_beats,
  input  logic [7:0]   take_onehot,
  input  logic         read_request,
  input  logic [4:0]   read_tag,
  input  logic         result_hold,
  input  logic [1:0]   hold_slot,
  output logic         result_read,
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
  input  logic         segment_final,
  input  logic [4:0]   segment_tag,
  input  logic [7:0]   segment_first,
  input  logic [7:0]   segment_last,
  input  logic [5:0]   segment_cells,
  input  logic         done_valid,
  input  logic [4:0]   done_tag
);

  localparam int QUEUES = 9;
  localparam int CACHE = 8;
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

  logic        head_cache_push;
  logic        head_splice_push;
  logic [25:0] head_splice_data;
  logic        act_valid;
  logic [4:0]  act_tag;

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

  // The egress has the first claim on a half, so its reads never wait. A
  // beat goes straight to its half when the half is free and nothing waits
  // before it. A write queue that is nearly full holds the link instead.
  logic [1:0]   in_push;
  logic [1:0]   direct;
  logic [1:0]   waiting_push;
  logic [1:0]   waiting_pop;
  logic [1:0]   waiting_empty;
  logic [1:0]   waiting_crowded;
  logic [511:0] waiting_data [2];
  logic [7:0]   waiting_cell [2];
  logic [4:0]   enqueued_count [2];
  logic [4:0]   written_count [2];
  logic [511:0] half_rdata [2];

  assign link_hold = |waiting_crowded;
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
      .crowded   (waiting_crowded[h])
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
  logic [8:0] list_in;
  logic [8:0] list_out;
  logic [8:0] list_in_next;
  logic [8:0] list_out_next;
  logic       list_some;    // list_count is 1 or more
  logic       list_more;    // list_count is 2 or more
  logic       list_three;   // list_count is 3 or more
  logic       pop_wait;
  logic [7:0] list_head_now;
  logic       pop_fire;
  logic       pop_read;
  logic       splice_fire;
  logic       splice_ready;
  logic       splice_load;
  logic       splice_from_head;
  logic [7:0] splice_first;
  logic [7:0] splice_last;
  logic [5:0] splice_cells;
  logic [3:0] splice_credit;
  logic [5:0] splice_credit_cells;
  logic       splice_credit_packet;
  logic       splice_clear;
  logic [4:0] splice_clear_tag;
  logic [7:0] link_rdata;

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
  assign pop_fire = slot_free_for_pop & list_some & (cache_level < 4'd4);
  assign pop_read = pop_fire & list_more;
  assign slot_free_for_splice = slot_free_for_pop & ~pop_fire;
  assign splice_fire = slot_free_for_splice & splice_ready;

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

  // The free list counts cells spliced in and cells popped in two counters
  // of one adder each, and the flags below are their difference.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_in <= 9'd0;
      list_out <= 9'd0;
      list_some <= 1'b0;
      list_more <= 1'b0;
      pop_wait <= 1'b0;
    end else begin
      pop_wait <= pop_read;
      if (sweep_last) begin
        list_in <= 9'd248;
        list_out <= 9'd0;
        list_some <= 1'b1;
        list_more <= 1'b1;
      end else if (pop_fire) begin
        list_out <= list_out_next;
        list_some <= list_more;
        list_more <= list_three;
      end else if (splice_fire) begin
        list_in <= list_in_next;
        list_some <= 1'b1;
        list_more <= list_some | (splice_cells > 6'd1);
      end
    end
  end

  assign list_in_next = list_in + 9'(splice_cells);
  assign list_out_next = list_out + 9'd1;
  assign list_count = list_in - list_out;
  assign list_three = (list_count > 9'd2);

  always_ff @(posedge clk) begin
    if (sweep_last) begin
      list_head <= 8'd8;
      list_tail <= 8'd255;
    end else begin
      if (pop_wait)
        list_head <= link_rdata;
      else if (splice_fire & ~list_some)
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
  assign cache_pushes = {cache_push_a & cache_push_b, cache_push_a ^ cache_push_b};

  // level after each possible change, ready before the pushes are known
  logic [3:0] level_down;
  logic [3:0] level_up;
  logic [3:0] level_up2;

  assign level_down = cache_level - 4'd1;
  assign level_up = cache_level + 4'd1;
  assign level_up2 = cache_level + 4'd2;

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
      case ({cache_pushes, need_cell})
        3'b001:  cache_level <= level_down;
        3'b010:  cache_level <= level_up;
        3'b100:  cache_level <= level_up2;
        3'b101:  cache_level <= level_up;
        default: cache_level <= cache_level;
      endcase
    end
  end

  // a cell is taken only from a cache that holds one
  always_ff @(posedge clk) begin
    if (rst_n & ~sweep_active)
      assert (port_checks::scan_since_reset | ~need_cell | (cache_level != 4'd0));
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

  // ONE-HOT HELPERS
  function automatic logic [31:0] lowest_one(input logic [31:0] bits);
    lowest_one[0] = bits[0];
    for (int t = 1; t < 32; t++)
      lowest_one[t] = bits[t] & ((bits & ((32'd1 << t) - 32'd1)) == 32'd0);
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    encode = 5'd0;
    for (int t = 0; t < 32; t++)
      encode = encode | (one_hot[t] ? 5'(t) : 5'd0);
  endfunction

  // SPLICES TO THE FREE LIST
  // Segments closed early by the egress and chains released at the queue
  // heads wait in queues of their own, so both can be pushed in one cycle.
  // The egress waits for room before it closes a segment early. It cannot
  // wait at a packet's last beat, so that segment is kept with its tag,
  // which has at most one, and it ends at the packet's last cell.
  logic        close_empty;
  logic [26:0] close_head;
  logic [2:0]  close_count;
  logic [31:0] final_pending;
  logic [7:0]  final_first [32];
  logic [5:0]  final_cells [32];
  logic [31:0] final_pick;
  logic [4:0]  final_tag;
  logic        segment_empty;
  logic [26:0] segment_head;
  logic        head_splice_empty;
  logic [25:0] head_splice_head;
  logic [2:0]  head_splice_count;
  logic        splice_turn;
  logic        segment_load;

  assign segment_room = (close_count <= 3'd2);

  port_fifo #(
    .WIDTH (27),
    .DEPTH (4)
  ) u_segment_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (segment_valid & ~segment_final),
    .push_data ({segment_first, segment_last, segment_cells, segment_tag}),
    .pop       (segment_load & ~close_empty),
    .head_data (close_head),
    .empty     (close_empty),
    .count     (close_count)
  );

  // final segments, one a tag
  assign final_pick = lowest_one(final_pending);
  assign final_tag = encode(final_pick);
  assign segment_empty = close_empty & (final_pending == 32'd0);
  assign segment_head = close_empty ? {final_first[final_tag], record_last[final_tag], final_cells[final_tag], final_tag}
                                    : close_head;
  assign segment_load = splice_load & ~splice_from_head;

  always_ff @(posedge clk) begin
    if (!rst_n)
      final_pending <= 32'd0;
    else
      final_pending <= (final_pending & ~((segment_load & close_empty) ? final_pick : 32'd0)) |
                       ((segment_valid & segment_final) ? (32'd1 << segment_tag) : 32'd0);
  end

  always_ff @(posedge clk) begin
    if (segment_valid & segment_final) begin
      final_first[segment_tag] <= segment_first;
      final_cells[segment_tag] <= segment_cells;
    end
  end

  // a final segment ends at the last cell of its packet's record
  always_ff @(posedge clk) begin
    if (rst_n & segment_valid & segment_final) begin
      assert (port_checks::scan_since_reset | (segment_last == record_last[segment_tag]));
      assert (port_checks::scan_since_reset | ~final_pending[segment_tag]);
    end
  end

  port_fifo #(
    .WIDTH (26),
    .DEPTH (4)
  ) u_head_splice_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (head_splice_push),
    .push_data (head_splice_data),
    .pop       (splice_load & splice_from_head),
    .head_data (head_splice_head),
    .empty     (head_splice_empty),
    .count     (head_splice_count)
  );

  // The next splice waits in a register, so the link RAM and the list
  // counters see it from flops.
  assign splice_load = (~splice_ready | splice_fire) & ~(segment_empty & head_splice_empty);
  assign splice_from_head = ~head_splice_empty & (segment_empty | splice_turn);
  assign splice_credit_cells = splice_cells;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      splice_ready <= 1'b0;
      splice_turn <= 1'b0;
    end else begin
      if (splice_load) begin
        splice_ready <= 1'b1;
        splice_turn <= ~splice_from_head;
      end else if (splice_fire) begin
        splice_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (splice_load) begin
      splice_first <= splice_from_head ? head_splice_head[25:18] : segment_head[26:19];
      splice_last <= splice_from_head ? head_splice_head[17:10] : segment_head[18:11];
      splice_cells <= splice_from_head ? head_splice_head[9:4] : segment_head[10:5];
      splice_credit <= head_splice_head[3:0];
      splice_credit_packet <= splice_from_head;
      splice_clear <= ~splice_from_head;
      splice_clear_tag <= segment_head[4:0];
    end
  end

  // TAGS
  logic [31:0] alloc_mask;
  logic [31:0] alloc_onehot;
  logic [31:0] head_mask;
  logic [31:0] tag_free_next;
  logic [4:0]  lowest_free;

  assign alloc_mask = sop_fire ? alloc_onehot : 32'd0;
  assign head_mask = act_valid ? (32'd1 << act_tag) : 32'd0;
  assign tag_free_next = (tag_free & ~alloc_mask) | head_mask;

  // A tag freed in this cycle is handed out one cycle later. Its credit
  // leaves later still, so the link layer never counts on it too early.
  // lowest free tag, with and without the tag handed out in this cycle
  logic [31:0] lowest_kept;
  logic [31:0] lowest_taken;
  logic [31:0] lowest_onehot;

  assign lowest_kept = lowest_one(tag_free);
  assign lowest_taken = lowest_one(tag_free & ~alloc_onehot);
  assign lowest_onehot = sop_fire ? lowest_taken : lowest_kept;
  assign lowest_free = sop_fire ? encode(lowest_taken) : encode(lowest_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free <= '1;
      alloc_tag <= 5'd0;
      alloc_onehot <= 32'd1;
    end else begin
      tag_free <= tag_free_next;
      alloc_tag <= lowest_free;
      alloc_onehot <= lowest_onehot;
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

  // results kept in the egress instead of the RAM
  logic [31:0] tag_held;
  logic [1:0]  tag_slot [32];

  always_ff @(posedge clk) begin
    if (lk_done_valid) begin
      tag_held[lk_done_tag] <= result_hold;
      tag_slot[lk_done_tag] <= hold_slot;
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
  // A packet joins its queue in the cycle after its first beat, from flops.
  logic              enqueue_valid;
  logic [3:0]        enqueue_queue;
  logic [4:0]        enqueue_tag;
  logic [QUEUES-1:0] queue_valid;
  logic [4:0]        queue_head [QUEUES];
  logic [4:0]        queue_tail [QUEUES];
  logic [7:0]        request_valid;
  logic [4:0]        request_tag [8];
  logic [QUEUES-1:0] head_pick;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enqueue_valid <= 1'b0;
    else
      enqueue_valid <= sop_fire;
  end

  always_ff @(posedge clk) begin
    if (sop_fire) begin
      enqueue_queue <= pkt_queue;
      enqueue_tag <= alloc_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_valid & queue_valid[enqueue_queue])
      next_tag[queue_tail[enqueue_queue]] <= enqueue_tag;
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic enqueue;
    logic unlink;
    logic single;

    assign enqueue = enqueue_valid & (enqueue_queue == 4'(q));
    assign unlink = head_pick[q];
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
        queue_tail[q] <= enqueue_tag;
      if (enqueue & (~queue_valid[q] | (unlink & single)))
        queue_head[q] <= enqueue_tag;
      else if (unlink & ~single)
        queue_head[q] <= next_tag[queue_head[q]];
    end

    // first packet not yet requested or skipped
    if (q < 8) begin : g_request
      logic [4:0] pointer;
      logic       found;
      logic       skip;
      logic       take;
      logic       advance;
      logic       at_tail;

      assign pointer = request_tag[q];
      assign found = lk_done_valid & (lk_done_tag == pointer);
      assign skip = tag_stored[pointer] & tag_resolved[pointer] & ~tag_route[pointer];
      assign take = take_onehot[q];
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
          request_tag[q] <= enqueue_tag;
        else if (advance)
          request_tag[q] <= next_tag[pointer];
      end

      // The flags are one cycle old. Those of the following packet stand in
      // for a VL taken in the previous cycle, whose pointer has moved on, so
      // that a VL can be taken in consecutive cycles. A bypass candidate had
      // its lookup done in the previous cycle, and the egress still holds
      // its route.
      logic [4:0] following;
      logic       found_next;
      logic       has_following;

      assign following = next_tag[pointer];
      assign found_next = lk_done_valid & (lk_done_tag == following);
      assign has_following = request_valid[q] & ~at_tail & tag_stored[following];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          candidate_valid[q] <= 1'b0;
          candidate_bypass[q] <= 1'b0;
          candidate_next[q] <= 1'b0;
          bypass_next[q] <= 1'b0;
          candidate_held[q] <= 1'b0;
          held_next[q] <= 1'b0;
        end else begin
          candidate_valid[q] <= request_valid[q] & tag_stored[pointer] & tag_resolved[pointer] & tag_route[pointer];
          candidate_bypass[q] <= request_valid[q] & tag_stored[pointer] & found & lk_done_route;
          candidate_next[q] <= has_following & ((tag_resolved[following] & tag_route[following]) |
                                                (found_next & lk_done_route));
          bypass_next[q] <= has_following & found_next & lk_done_route;
          candidate_held[q] <= tag_held[pointer];
          held_next[q] <= found_next ? result_hold : tag_held[following];
        end
      end

      always_ff @(posedge clk) begin
        candidate_slot[2*q +: 2] <= tag_slot[pointer];
        slot_next[2*q +: 2] <= found_next ? hold_slot : tag_slot[following];
      end

      assign candidate_tag[5*q +: 5] = pointer;
      assign candidate_beats[7*q +: 7] = record_count[pointer];
    end
  end

  // QUEUE HEADS
  function automatic logic [QUEUES-1:0] first_one(input logic [QUEUES-1:0] bits);
    for (int i = 0; i < QUEUES; i++)
      first_one[i] = bits[i] & ((bits & QUEUES'((1 << i) - 1)) == '0);
  endfunction

  function automatic logic [QUEUES-1:0] above(input logic [QUEUES-1:0] one_hot);
    for (int i = 0; i < QUEUES; i++)
      above[i] = ((one_hot & QUEUES'((1 << i) - 1)) != '0);
  endfunction

  // Readiness is registered, the pick is registered, and the released tag
  // acts in the cycle after its pick. A queue just picked is left out for a
  // cycle while its head moves on.
  logic [31:0]       tag_release;
  logic [31:0]       tag_finished;
  logic [31:0]       tag_one_cell;
  logic [QUEUES-1:0] head_finished_now;
  logic [QUEUES-1:0] head_one_now;
  logic [QUEUES-1:0] head_finished;
  logic [QUEUES-1:0] head_one;
  logic              head_room;
  logic [QUEUES-1:0] head_ready_now;
  logic [QUEUES-1:0] head_ready;
  logic [QUEUES-1:0] head_mask_rr;
  logic [QUEUES-1:0] head_upper;
  logic [QUEUES-1:0] head_upper_first;
  logic [QUEUES-1:0] head_lower_first;
  logic [4:0]        head_pick_tag;
  logic [QUEUES-1:0] act_pick;
  logic              act_release;
  logic              act_one_cell;

  // three releases can be on their way to the splice queue
  assign head_room = (head_splice_count <= 3'd1);

  for (genvar t = 0; t < 32; t++) begin : g_status
    assign tag_release[t] = tag_stored[t] & tag_resolved[t] & ~tag_route[t];
    assign tag_finished[t] = tag_done[t] & (tag_splices[t] == 3'd0);
    assign tag_one_cell[t] = (record_count[t] <= 7'd2);
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_head
    logic [4:0] h;

    assign h = queue_head[q];
    assign head_ready_now[q] = queue_valid[q] & (tag_finished[h] | (tag_release[h] & head_room));
    assign head_finished_now[q] = tag_finished[h];
    assign head_one_now[q] = tag_one_cell[h];
  end

  assign head_upper = head_ready & head_mask_rr;
  assign head_upper_first = first_one(head_upper);
  assign head_lower_first = first_one(head_ready);
  assign head_pick = (head_upper != 9'd0) ? head_upper_first : head_lower_first;

  always_comb begin
    head_pick_tag = 5'd0;
    for (int q = 0; q < QUEUES; q++)
      head_pick_tag = head_pick_tag | (head_pick[q] ? queue_head[q] : 5'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= '0;
      head_mask_rr <= '1;
      act_pick <= '0;
      act_valid <= 1'b0;
    end else begin
      head_ready <= head_ready_now & ~head_pick;
      if (act_pick != 9'd0)
        head_mask_rr <= above(act_pick);
      act_pick <= head_pick;
      act_valid <= (head_ready != 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    head_finished <= head_finished_now;
    head_one <= head_one_now;
    act_tag <= head_pick_tag;
    act_release <= ((head_pick & head_finished) == '0);
    act_one_cell <= ((head_pick & head_one) != '0);
  end

  // release or retirement of the picked tag
  logic [6:0] act_count;
  logic [5:0] act_cells;
  logic       head_room_cache;
  logic       head_credit_valid;
  logic [QUEUES-1:0] credit_add;
  logic [5:0]        credit_add_cells;
  logic [QUEUES-1:0] splice_add;
  logic [5:0]        splice_add_cells;

  assign act_count = record_count[act_tag];
  assign act_cells = 6'((act_count + 7'd1) >> 1);
  assign head_room_cache = (cache_level <= 4'd6) & ~(free_valid & pop_fire);
  assign head_cell = record_first[act_tag];
  assign head_cache_push = act_valid & act_release & act_one_cell & head_room_cache;
  assign head_splice_push = act_valid & act_release & ~head_cache_push;
  assign head_splice_data = {record_first[act_tag], record_last[act_tag], act_cells, record_credit[act_tag]};

  // credits of a spliced packet wait for the splice
  assign head_credit_valid = act_valid & ~head_splice_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_add <= '0;
      splice_add <= '0;
      drop_valid <= 1'b0;
      drop_reason <= 2'd0;
    end else begin
      credit_add <= head_credit_valid ? (QUEUES'(1) << record_credit[act_tag]) : '0;
      splice_add <= (splice_fire & splice_credit_packet) ? (QUEUES'(1) << splice_credit) : '0;
      drop_valid <= act_valid & act_release & ~record_vl15[act_tag];
      drop_reason <= record_drop[act_tag] ? record_reason[act_tag] : REASON_NO_ROUTE;
    end
  end

  always_ff @(posedge clk) begin
    credit_add_cells <= act_cells;
    splice_add_cells <= splice_credit_cells;
  end

  // RESULT RAM
  // A result that the egress keeps is not written. Every other result waits
  // in one of four write slots, which are written in the cycles that reads
  // leave, so the RAM's write data comes from flops and a read has the RAM
  // first. A read of a result still in a slot takes it from there. Each
  // result is read once, so a slot read is cleared. A result that finds
  // every slot taken, none by its tag, takes the slot written in that cycle,
  // and a read then waits.
  localparam int WRITE_SLOTS = 4;

  logic [45:0]            result_word;
  logic                   result_new;
  logic [WRITE_SLOTS-1:0] wait_valid;
  logic [4:0]             wait_tag [WRITE_SLOTS];
  logic [21:0]            wait_word [WRITE_SLOTS];
  logic [WRITE_SLOTS-1:0] same_tag;       // slot holds the new result's tag
  logic [WRITE_SLOTS-1:0] read_match;     // slot holds the result to read
  logic [WRITE_SLOTS-1:0] oldest_slot;
  logic [WRITE_SLOTS-1:0] fill_slot;
  logic [WRITE_SLOTS-1:0] drain_slot;
  logic                   read_hit;
  logic                   must_drain;
  logic                   ram_read;
  logic                   drain;
  logic [4:0]             drain_tag;
  logic [21:0]            drain_word;
  logic [21:0]            hit_word;
  logic                   hit_last;
  logic [21:0]            hit_word_last;

  function automatic logic [WRITE_SLOTS-1:0] lowest_slot(input logic [WRITE_SLOTS-1:0] bits);
    for (int i = 0; i < WRITE_SLOTS; i++)
      lowest_slot[i] = bits[i] & ((bits & WRITE_SLOTS'((1 << i) - 1)) == '0);
  endfunction

  always_comb begin
    drain_tag = 5'd0;
    drain_word = 22'd0;
    hit_word = 22'd0;
    for (int i = 0; i < WRITE_SLOTS; i++) begin
      same_tag[i] = wait_valid[i] & (wait_tag[i] == lk_done_tag);
      read_match[i] = wait_valid[i] & (wait_tag[i] == read_tag);
      drain_tag = drain_tag | (oldest_slot[i] ? wait_tag[i] : 5'd0);
      drain_word = drain_word | (oldest_slot[i] ? wait_word[i] : 22'd0);
      hit_word = hit_word | (read_match[i] ? wait_word[i] : 22'd0);
    end
  end

  assign result_new = lk_done_valid & ~result_hold;
  assign oldest_slot = lowest_slot(wait_valid);
  assign read_hit = read_request & (read_match != '0);
  assign must_drain = result_new & (same_tag == '0) & (wait_valid == '1);
  assign ram_read = read_request & ~read_hit & ~must_drain;
  assign drain = ~ram_read & (wait_valid != '0);
  assign drain_slot = drain ? oldest_slot : '0;
  assign fill_slot = ~result_new ? '0 :
                     (same_tag != '0) ? same_tag :
                     (wait_valid == '1) ? oldest_slot : lowest_slot(~wait_valid);
  assign result_read = read_hit | ram_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      hit_last <= 1'b0;
    end else begin
      wait_valid <= (wait_valid & ~drain_slot & ~(read_hit ? read_match : '0)) | fill_slot;
      hit_last <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITE_SLOTS; i++)
      if (fill_slot[i]) begin
        wait_tag[i] <= lk_done_tag;
        wait_word[i] <= {lk_done_dlid, lk_done_dest};
      end
    if (read_hit)
      hit_word_last <= hit_word;
  end

  // tag and beats of a lookup just done, for a bypass request
  always_ff @(posedge clk) begin
    bypass_tag <= lk_done_tag;
    bypass_beats <= record_count[lk_done_tag];
  end

  sram_32x46 u_result_ram (
    .clk     (clk),
    .ce      (ram_read | drain),
    .we      (drain),
    .addr    (drain ? drain_tag : read_tag),
    .wdata   ({24'd0, drain_word}),
    .rdata   (result_word),
    .scan_en (scan_en)
  );

  logic [23:0] unused_result_bits;

  assign unused_result_bits = result_word[45:22];
  assign result_dlid = hit_last ? hit_word_last[21:6] : result_word[21:6];
  assign result_dest = hit_last ? hit_word_last[5:0] : result_word[5:0];

  // CREDITS
  // The queue to send is picked one cycle ahead and left out of the next
  // pick, because its counters clear only when the message leaves. The
  // round robin mask follows the message.
  logic [8:0]        credit_cells [QUEUES];
  logic [5:0]        credit_packets [QUEUES];
  logic [3:0]        advert_index;
  logic              advert_active;
  logic              advert_start;
  logic              advert_over;
  logic [QUEUES-1:0] credit_owed;
  logic [QUEUES-1:0] send_mask;
  logic [QUEUES-1:0] send_upper;
  logic [QUEUES-1:0] send_pick;
  logic [QUEUES-1:0] send_chosen;
  logic              send_fire;
  logic [3:0]        send_index;

  assign advert_start = queue_init_done & lookup_init_done & ~advert_active & (advert_index == 4'd0);
  assign link_open = advert_start;

  for (genvar q = 0; q < QUEUES; q++) begin : g_credit
    logic       add_head;
    logic       add_splice;
    logic       sent;
    logic [8:0] base_cells;
    logic [5:0] base_packets;

    assign add_head = credit_add[q];
    assign add_splice = splice_add[q];
    assign sent = send_chosen[q];
    assign base_cells = sent ? 9'd0 : credit_cells[q];
    assign base_packets = sent ? 6'd0 : credit_packets[q];

    assign credit_owed[q] = (credit_packets[q] != 6'd0) & ~send_chosen[q] & advert_over;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_cells[q] <= 9'd0;
        credit_packets[q] <= 6'd0;
      end else begin
        credit_cells[q] <= base_cells + (add_head ? 9'(credit_add_cells) : 9'd0)
                                      + (add_splice ? 9'(splice_add_cells) : 9'd0);
        credit_packets[q] <= base_packets + 6'(add_head) + 6'(add_splice);
      end
    end
  end

  assign send_upper = credit_owed & send_mask;
  assign send_pick = (send_upper != 9'd0) ? first_one(send_upper) : first_one(credit_owed);
  assign send_fire = (send_chosen != 9'd0);

  always_comb begin
    send_index = 4'd0;
    for (int q = 0; q < QUEUES; q++)
      send_index = send_index | (send_chosen[q] ? 4'(q) : 4'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_chosen <= '0;
      send_mask <= '1;
    end else begin
      send_chosen <= send_pick;
      if (send_chosen != 9'd0)
        send_mask <= above(send_chosen);
    end
  end

  // advertisement of VL 0 to 7, VL 15 and the shared pool
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advert_index <= 4'd0;
      advert_active <= 1'b0;
      advert_over <= 1'b0;
      link_credit_valid <= 1'b0;
      link_credit_vl <= 4'd0;
      link_credit_cells <= 9'd0;
      link_credit_packets <= 6'd0;
    end else begin
      link_credit_valid <= 1'b0;
      if (advert_start | advert_active) begin
        link_credit_valid <= 1'b1;
        advert_active <= (advert_index != 4'd9);
        advert_over <= (advert_index == 4'd9);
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
      end
    end
  end

  // ASSERTION ENABLE
  // scan_en holds the SRAM chip enables off and opens the clock gates, so
  // the state is not functional from the first edge that finds scan_en high
  // until the next reset, and the assertions are held off over that time.
  // The flag is written in assertion actions, which synthesis drops, so the
  // netlist does not change. The four ports share it, because scan_en and
  // the reset reach every port in the same cycle.
  import port_checks::scan_since_reset;

  always @(posedge clk) begin
    assert (rst_n) else scan_since_reset <= 1'b0;
    assert (~rst_n | ~scan_en) else scan_since_reset <= 1'b1;
  end

endmodule
