// One port of the ingress group: receive, lookup, buffer, configuration and egress.
module ipp_port #(
  parameter int NUM_FILTERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // link layer
  input  logic         link_valid,
  input  logic [511:0] link_data,
  input  logic         link_sop,
  input  logic         link_eop,
  input  logic [5:0]   link_mty,
  output logic         link_ready,
  output logic         link_credit_valid,
  output logic [3:0]   link_credit_vl,
  output logic [8:0]   link_credit_cells,
  output logic [5:0]   link_credit_packets,

  // switch core
  output logic         sw_valid,
  output logic         sw_sop,
  output logic         sw_eop,
  output logic [511:0] sw_data,
  output logic [5:0]   sw_mty,

  // arbiter
  output logic         arb_req_valid,
  output logic [5:0]   arb_req_dest,
  output logic [3:0]   arb_req_vl,
  output logic [6:0]   arb_req_beats,
  input  logic         arb_gnt_valid,
  input  logic [3:0]   arb_gnt_vl,

  // probes to the spine
  output logic         probe_req_valid,
  output logic [4:0]   probe_req_tag,
  output logic [63:0]  probe_req_key,
  output logic [7:0]   probe_req_cand,
  output logic [55:0]  probe_req_len,
  output logic [63:0]  probe_req_idx_a,
  output logic [63:0]  probe_req_idx_b,
  input  logic         probe_rsp_valid,
  input  logic [4:0]   probe_rsp_tag,
  input  logic         probe_rsp_hit,
  input  logic [15:0]  probe_rsp_dlid,
  input  logic [5:0]   probe_rsp_dest,

  // configuration
  output logic         cfg_req_valid,
  output logic         cfg_req_write,
  output logic [1:0]   cfg_req_space,
  output logic [15:0]  cfg_req_addr,
  output logic [127:0] cfg_req_data,
  input  logic         cfg_rsp_valid,
  input  logic [1:0]   cfg_rsp_status,
  input  logic [127:0] cfg_rsp_data,
  input  logic         cfg_wr_valid,
  input  logic [1:0]   cfg_wr_space,
  input  logic [15:0]  cfg_wr_addr,
  input  logic [63:0]  cfg_wr_data,
  input  logic [5:0]   cfg_port_id
);

  assign scan_out = 8'd0;

  // RESET FLOPS
  logic reset_first;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    reset_first <= rst_n;
    port_rst_n <= reset_first;
  end

  // SPINE INPUT FLOPS
  logic         rsp_valid;
  logic [4:0]   rsp_tag;
  logic [31:0]  rsp_select;
  logic         rsp_hit;
  logic [15:0]  rsp_dlid;
  logic [5:0]   rsp_dest;
  logic         answer_valid;
  logic [1:0]   answer_status;
  logic [127:0] answer_data;
  logic         answer_clk;
  logic         write_valid;
  logic [1:0]   write_space;
  logic [15:0]  write_addr;
  logic [63:0]  write_data;
  logic         write_clk;
  logic [5:0]   port_id;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rsp_valid <= 1'b0;
      answer_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      rsp_valid <= probe_rsp_valid;
      answer_valid <= cfg_rsp_valid;
      write_valid <= cfg_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= probe_rsp_tag;
    rsp_select <= 32'd1 << probe_rsp_tag;
    rsp_hit <= probe_rsp_hit;
    rsp_dlid <= probe_rsp_dlid;
    rsp_dest <= probe_rsp_dest;
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (cfg_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_status <= cfg_rsp_status;
    answer_data <= cfg_rsp_data;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (cfg_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_space <= cfg_wr_space;
    write_addr <= cfg_wr_addr;
    write_data <= cfg_wr_data;
  end

  always_ff @(posedge clk)
    port_id <= cfg_port_id;

  // RECEIVE AND PARSE
  logic         link_open;
  logic         link_hold;
  logic         rx_valid;
  logic [511:0] rx_data;
  logic         rx_sop;
  logic         rx_eop;
  logic [5:0]   rx_mty;
  logic [6:0]   rx_beat;
  logic [63:0]  reg_sl2vl;
  logic [4:0]   alloc_tag;
  logic [3:0]   pkt_queue;
  logic [3:0]   pkt_credit;
  logic         pkt_vl15;
  logic         pkt_lookup;
  logic         pkt_drop;
  logic [1:0]   pkt_drop_reason;
  logic         lk_req_valid;
  logic [4:0]   lk_req_tag;
  logic [63:0]  lk_req_key;
  logic         cmd_valid;
  logic         cmd_short;
  logic [639:0] cmd_header;
  logic         count_rx;

  port_rx u_rx (
    .clk        (clk),
    .rst_n      (port_rst_n),
    .scan_en    (scan_en),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_sop   (link_sop),
    .link_eop   (link_eop),
    .link_mty   (link_mty),
    .link_ready (link_ready),
    .link_open  (link_open),
    .link_hold  (link_hold),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .rx_sop     (rx_sop),
    .rx_eop     (rx_eop),
    .rx_mty     (rx_mty),
    .rx_beat    (rx_beat)
  );

  port_parse u_parse (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .in_accept       (link_valid & link_ready),
    .in_sop          (link_sop),
    .in_header       (link_data[511:384]),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_sop          (rx_sop),
    .rx_eop          (rx_eop),
    .rx_beat         (rx_beat),
    .reg_sl2vl       (reg_sl2vl),
    .alloc_tag       (alloc_tag),
    .pkt_queue       (pkt_queue),
    .pkt_credit      (pkt_credit),
    .pkt_vl15        (pkt_vl15),
    .pkt_lookup      (pkt_lookup),
    .pkt_drop        (pkt_drop),
    .pkt_drop_reason (pkt_drop_reason),
    .lk_req_valid    (lk_req_valid),
    .lk_req_tag      (lk_req_tag),
    .lk_req_key      (lk_req_key),
    .cmd_valid       (cmd_valid),
    .cmd_short       (cmd_short),
    .cmd_header      (cmd_header),
    .count_rx        (count_rx)
  );

  // CONFIGURATION
  logic [15:0]  reg_port_lid;
  logic [5:0]   reg_port_id;
  logic [63:0]  reg_prefix_len;
  logic         default_valid;
  logic [5:0]   default_dest;
  logic [15:0]  default_dlid;
  logic         cache_clear;
  logic         count_tx;
  logic         drop_valid;
  logic [1:0]   drop_reason;
  logic         resp_beat_req;
  logic [2:0]   resp_beat_index;
  logic         resp_done;
  logic         resp_pending;
  logic [511:0] resp_beat_data;
  logic         command_valid;
  logic         command_write;
  logic [1:0]   command_space;
  logic [15:0]  command_addr;
  logic [127:0] command_data;

  port_config #(.NUM_FILTERS(NUM_FILTERS)) u_config (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .scan_en         (scan_en),
    .cfg_port_id     (port_id),
    .count_rx        (count_rx),
    .count_tx        (count_tx),
    .drop_valid      (drop_valid),
    .drop_reason     (drop_reason),
    .cmd_valid       (cmd_valid),
    .cmd_short       (cmd_short),
    .cmd_header      (cmd_header),
    .resp_beat_req   (resp_beat_req),
    .resp_beat_index (resp_beat_index),
    .resp_done       (resp_done),
    .resp_pending    (resp_pending),
    .resp_beat_data  (resp_beat_data),
    .reg_sl2vl       (reg_sl2vl),
    .reg_port_lid    (reg_port_lid),
    .reg_port_id     (reg_port_id),
    .reg_prefix_len  (reg_prefix_len),
    .default_valid   (default_valid),
    .default_dest    (default_dest),
    .default_dlid    (default_dlid),
    .cache_clear     (cache_clear),
    .cfg_req_valid   (command_valid),
    .cfg_req_write   (command_write),
    .cfg_req_space   (command_space),
    .cfg_req_addr    (command_addr),
    .cfg_req_data    (command_data),
    .cfg_rsp_valid   (answer_valid),
    .cfg_rsp_status  (answer_status),
    .cfg_rsp_data    (answer_data),
    .cfg_wr_valid    (write_valid),
    .cfg_wr_space    (write_space),
    .cfg_wr_addr     (write_addr),
    .cfg_wr_data     (write_data)
  );

  // LOOKUP
  logic         filter_write_valid;
  logic         lookup_init_done;
  logic         lookup_valid;
  logic [63:0]  lookup_key;
  logic [63:0]  stage_key;
  logic [7:0]   stage_cand;
  logic [55:0]  stage_len;
  logic [63:0]  stage_idx_a;
  logic [63:0]  stage_idx_b;
  logic         lk_done_valid;
  logic [4:0]   lk_done_tag;
  logic         lk_done_route;
  logic [15:0]  lk_done_dlid;
  logic [5:0]   lk_done_dest;
  logic         probe_valid;
  logic [4:0]   probe_tag;
  logic [63:0]  probe_key;
  logic [7:0]   probe_cand;
  logic [55:0]  probe_len;
  logic [63:0]  probe_idx_a;
  logic [63:0]  probe_idx_b;

  assign filter_write_valid = write_valid & (write_space == 2'd0);

  port_filter #(.NUM_FILTERS(NUM_FILTERS)) u_filter (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_key         (lookup_key),
    .prefix_len         (reg_prefix_len),
    .filter_write_valid (filter_write_valid),
    .filter_write_addr  (write_addr[10:0]),
    .filter_write_data  (write_data),
    .init_done          (lookup_init_done),
    .stage_key          (stage_key),
    .stage_cand         (stage_cand),
    .stage_len          (stage_len),
    .stage_idx_a        (stage_idx_a),
    .stage_idx_b        (stage_idx_b)
  );

  port_lookup u_lookup (
    .clk                (clk),
    .rst_n              (port_rst_n),
    .scan_en            (scan_en),
    .lk_req_valid       (lk_req_valid),
    .lk_req_tag         (lk_req_tag),
    .lk_req_key         (lk_req_key),
    .lk_done_valid      (lk_done_valid),
    .lk_done_tag        (lk_done_tag),
    .lk_done_route      (lk_done_route),
    .lk_done_dlid       (lk_done_dlid),
    .lk_done_dest       (lk_done_dest),
    .init_done          (lookup_init_done),
    .filter_write_valid (filter_write_valid),
    .cache_clear        (cache_clear),
    .default_valid      (default_valid),
    .default_dest       (default_dest),
    .default_dlid       (default_dlid),
    .lookup_valid       (lookup_valid),
    .lookup_key         (lookup_key),
    .stage_key          (stage_key),
    .stage_cand         (stage_cand),
    .stage_len          (stage_len),
    .stage_idx_a        (stage_idx_a),
    .stage_idx_b        (stage_idx_b),
    .probe_req_valid    (probe_valid),
    .probe_req_tag      (probe_tag),
    .probe_req_key      (probe_key),
    .probe_req_cand     (probe_cand),
    .probe_req_len      (probe_len),
    .probe_req_idx_a    (probe_idx_a),
    .probe_req_idx_b    (probe_idx_b),
    .probe_rsp_valid    (rsp_valid),
    .probe_rsp_tag      (rsp_tag),
    .probe_rsp_select   (rsp_select),
    .probe_rsp_hit      (rsp_hit),
    .probe_rsp_dlid     (rsp_dlid),
    .probe_rsp_dest     (rsp_dest)
  );

  // SPINE OUTPUT FLOPS
  logic probe_clk;
  logic command_clk;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      probe_req_valid <= 1'b0;
      cfg_req_valid <= 1'b0;
    end else begin
      probe_req_valid <= probe_valid;
      cfg_req_valid <= command_valid;
    end
  end

  clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (probe_valid),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_req_tag <= probe_tag;
    probe_req_key <= probe_key;
    probe_req_cand <= probe_cand;
    probe_req_len <= probe_len;
    probe_req_idx_a <= probe_idx_a;
    probe_req_idx_b <= probe_idx_b;
  end

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cfg_req_write <= command_write;
    cfg_req_space <= command_space;
    cfg_req_addr <= command_addr;
    cfg_req_data <= command_data;
  end

  // BUFFER AND QUEUES
  logic [7:0]   candidate_valid;
  logic [7:0]   candidate_bypass;
  logic [7:0]   candidate_next;
  logic [7:0]   bypass_next;
  logic [7:0]   candidate_held;
  logic [7:0]   held_next;
  logic [15:0]  candidate_slot;
  logic [15:0]  slot_next;
  logic         result_hold;
  logic [1:0]   hold_slot;
  logic [39:0]  candidate_tag;
  logic [55:0]  candidate_beats;
  logic [4:0]   bypass_tag;
  logic [6:0]   bypass_beats;
  logic [7:0]   take_onehot;
  logic         read_request;
  logic [4:0]   read_tag;
  logic         result_read;
  logic [15:0]  result_dlid;
  logic [5:0]   result_dest;
  logic [4:0]   record_tag;
  logic [7:0]   record_first_cell;
  logic [6:0]   record_beats;
  logic [5:0]   record_mty;
  logic         record_lone_half;
  logic         rd_valid;
  logic         rd_half;
  logic [7:0]   rd_cell;
  logic [511:0] rd_data0;
  logic [511:0] rd_data1;
  logic         chain_rd_valid;
  logic [7:0]   chain_rd_cell;
  logic [7:0]   chain_rd_next;
  logic         free_room;
  logic         free_resume;
  logic         segment_room;
  logic         free_valid;
  logic [7:0]   free_cell;
  logic         segment_valid;
  logic         segment_final;
  logic [4:0]   segment_tag;
  logic [7:0]   segment_first;
  logic [7:0]   segment_last;
  logic [5:0]   segment_cells;
  logic         done_valid;
  logic [4:0]   done_tag;

  port_queue u_queue (
    .clk                 (clk),
    .rst_n               (port_rst_n),
    .scan_en             (scan_en),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_sop              (rx_sop),
    .rx_eop              (rx_eop),
    .rx_mty              (rx_mty),
    .rx_beat             (rx_beat),
    .pkt_queue           (pkt_queue),
    .pkt_credit          (pkt_credit),
    .pkt_vl15            (pkt_vl15),
    .pkt_lookup          (pkt_lookup),
    .pkt_drop            (pkt_drop),
    .pkt_drop_reason     (pkt_drop_reason),
    .alloc_tag           (alloc_tag),
    .lk_done_valid       (lk_done_valid),
    .lk_done_tag         (lk_done_tag),
    .lk_done_route       (lk_done_route),
    .lk_done_dlid        (lk_done_dlid),
    .lk_done_dest        (lk_done_dest),
    .lookup_init_done    (lookup_init_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .queue_init_done     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .link_open           (link_open),
    .link_hold           (link_hold),
    .link_credit_valid   (link_credit_valid),
    .link_credit_vl      (link_credit_vl),
    .link_credit_cells   (link_credit_cells),
    .link_credit_packets (link_credit_packets),
    .drop_valid          (drop_valid),
    .drop_reason         (drop_reason),
    .candidate_valid     (candidate_valid),
    .candidate_bypass    (candidate_bypass),
    .candidate_next      (candidate_next),
    .bypass_next         (bypass_next),
    .candidate_held      (candidate_held),
    .held_next           (held_next),
    .candidate_slot      (candidate_slot),
    .slot_next           (slot_next),
    .candidate_tag       (candidate_tag),
    .candidate_beats     (candidate_beats),
    .bypass_tag          (bypass_tag),
    .bypass_beats        (bypass_beats),
    .take_onehot         (take_onehot),
    .read_request        (read_request),
    .read_tag            (read_tag),
    .result_hold         (result_hold),
    .hold_slot           (hold_slot),
    .result_read         (result_read),
    .result_dlid         (result_dlid),
    .result_dest         (result_dest),
    .record_tag          (record_tag),
    .record_first_cell   (record_first_cell),
    .record_beats        (record_beats),
    .record_mty          (record_mty),
    .record_lone_half    (record_lone_half),
    .rd_valid            (rd_valid),
    .rd_half             (rd_half),
    .rd_cell             (rd_cell),
    .rd_data0            (rd_data0),
    .rd_data1            (rd_data1),
    .chain_rd_valid      (chain_rd_valid),
    .chain_rd_cell       (chain_rd_cell),
    .chain_rd_next       (chain_rd_next),
    .free_room           (free_room),
    .free_resume         (free_resume),
    .segment_room        (segment_room),
    .free_valid          (free_valid),
    .free_cell           (free_cell),
    .segment_valid       (segment_valid),
    .segment_final       (segment_final),
    .segment_tag         (segment_tag),
    .segment_first       (segment_first),
    .segment_last        (segment_last),
    .segment_cells       (segment_cells),
    .done_valid          (done_valid),
    .done_tag            (done_tag)
  );

  // EGRESS
  port_egress u_egress (
    .clk               (clk),
    .rst_n             (port_rst_n),
    .scan_en           (scan_en),
    .arb_req_valid     (arb_req_valid),
    .arb_req_dest      (arb_req_dest),
    .arb_req_vl        (arb_req_vl),
    .arb_req_beats     (arb_req_beats),
    .arb_gnt_valid     (arb_gnt_valid),
    .arb_gnt_vl        (arb_gnt_vl),
    .sw_valid          (sw_valid),
    .sw_data           (sw_data),
    .sw_sop            (sw_sop),
    .sw_eop            (sw_eop),
    .sw_mty            (sw_mty),
    .reg_port_lid      (reg_port_lid),
    .reg_port_id       (reg_port_id),
    .lk_done_valid     (lk_done_valid),
    .lk_done_route     (lk_done_route),
    .lk_done_dlid      (lk_done_dlid),
    .lk_done_dest      (lk_done_dest),
    .resp_pending      (resp_pending),
    .resp_beat_req     (resp_beat_req),
    .resp_beat_index   (resp_beat_index),
    .resp_beat_data    (resp_beat_data),
    .resp_done         (resp_done),
    .count_tx          (count_tx),
    .candidate_valid   (candidate_valid),
    .candidate_bypass  (candidate_bypass),
    .candidate_next    (candidate_next),
    .bypass_next       (bypass_next),
    .candidate_held    (candidate_held),
    .held_next         (held_next),
    .candidate_slot    (candidate_slot),
    .slot_next         (slot_next),
    .candidate_tag     (candidate_tag),
    .candidate_beats   (candidate_beats),
    .bypass_tag        (bypass_tag),
    .bypass_beats      (bypass_beats),
    .take_onehot       (take_onehot),
    .read_request      (read_request),
    .read_tag          (read_tag),
    .result_hold       (result_hold),
    .hold_slot         (hold_slot),
    .result_read       (result_read),
    .result_dlid       (result_dlid),
    .result_dest       (result_dest),
    .record_tag        (record_tag),
    .record_first_cell (record_first_cell),
    .record_beats      (record_beats),
    .record_mty        (record_mty),
    .record_lone_half  (record_lone_half),
    .rd_valid          (rd_valid),
    .rd_half           (rd_half),
    .rd_cell           (rd_cell),
    .rd_data0          (rd_data0),
    .rd_data1          (rd_data1),
    .chain_rd_valid    (chain_rd_valid),
    .chain_rd_cell     (chain_rd_cell),
    .chain_rd_next     (chain_rd_next),
    .free_room         (free_room),
    .free_resume       (free_resume),
    .segment_room      (segment_room),
    .free_valid        (free_valid),
    .free_cell         (free_cell),
    .segment_valid     (segment_valid),
    .segment_final     (segment_final),
    .segment_tag       (segment_tag),
    .segment_first     (segment_first),
    .segment_last      (segment_last),
    .segment_cells     (segment_cells),
    .done_valid        (done_valid),
    .done_tag          (done_tag)
  );

endmodule
