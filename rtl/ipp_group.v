// Four-port ingress group: four port partitions around the spine.
module ipp_group (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   group_id,

  // Port 0
  input  logic         link0_valid,
  input  logic [511:0] link0_data,
  input  logic         link0_sop,
  input  logic         link0_eop,
  input  logic [5:0]   link0_mty,
  output logic         link0_ready,
  output logic         link0_credit_valid,
  output logic [3:0]   link0_credit_vl,
  output logic [8:0]   link0_credit_cells,
  output logic [5:0]   link0_credit_packets,
  output logic         sw0_valid,
  output logic         sw0_sop,
  output logic         sw0_eop,
  output logic [511:0] sw0_data,
  output logic [5:0]   sw0_mty,
  output logic         arb0_req_valid,
  output logic [5:0]   arb0_req_dest,
  output logic [3:0]   arb0_req_vl,
  output logic [6:0]   arb0_req_beats,
  input  logic         arb0_gnt_valid,
  input  logic [3:0]   arb0_gnt_vl,

  // Port 1
  input  logic         link1_valid,
  input  logic [511:0] link1_data,
  input  logic         link1_sop,
  input  logic         link1_eop,
  input  logic [5:0]   link1_mty,
  output logic         link1_ready,
  output logic         link1_credit_valid,
  output logic [3:0]   link1_credit_vl,
  output logic [8:0]   link1_credit_cells,
  output logic [5:0]   link1_credit_packets,
  output logic         sw1_valid,
  output logic         sw1_sop,
  output logic         sw1_eop,
  output logic [511:0] sw1_data,
  output logic [5:0]   sw1_mty,
  output logic         arb1_req_valid,
  output logic [5:0]   arb1_req_dest,
  output logic [3:0]   arb1_req_vl,
  output logic [6:0]   arb1_req_beats,
  input  logic         arb1_gnt_valid,
  input  logic [3:0]   arb1_gnt_vl,

  // Port 2
  input  logic         link2_valid,
  input  logic [511:0] link2_data,
  input  logic         link2_sop,
  input  logic         link2_eop,
  input  logic [5:0]   link2_mty,
  output logic         link2_ready,
  output logic         link2_credit_valid,
  output logic [3:0]   link2_credit_vl,
  output logic [8:0]   link2_credit_cells,
  output logic [5:0]   link2_credit_packets,
  output logic         sw2_valid,
  output logic         sw2_sop,
  output logic         sw2_eop,
  output logic [511:0] sw2_data,
  output logic [5:0]   sw2_mty,
  output logic         arb2_req_valid,
  output logic [5:0]   arb2_req_dest,
  output logic [3:0]   arb2_req_vl,
  output logic [6:0]   arb2_req_beats,
  input  logic         arb2_gnt_valid,
  input  logic [3:0]   arb2_gnt_vl,

  // Port 3
  input  logic         link3_valid,
  input  logic [511:0] link3_data,
  input  logic         link3_sop,
  input  logic         link3_eop,
  input  logic [5:0]   link3_mty,
  output logic         link3_ready,
  output logic         link3_credit_valid,
  output logic [3:0]   link3_credit_vl,
  output logic [8:0]   link3_credit_cells,
  output logic [5:0]   link3_credit_packets,
  output logic         sw3_valid,
  output logic         sw3_sop,
  output logic         sw3_eop,
  output logic [511:0] sw3_data,
  output logic [5:0]   sw3_mty,
  output logic         arb3_req_valid,
  output logic [5:0]   arb3_req_dest,
  output logic [3:0]   arb3_req_vl,
  output logic [6:0]   arb3_req_beats,
  input  logic         arb3_gnt_valid,
  input  logic [3:0]   arb3_gnt_vl,

  // Scan
  input  logic         scan_en,
  // Chains 0 to 7 of the top are stitched after synthesis, so their inputs are open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // RESET
  // Two flops at the pin; the spine and every port add two more of their own.
  logic [1:0] reset_pipe;
  logic       group_rst_n;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  assign group_rst_n = reset_pipe[1];

  // GROUP NUMBER
  // The static pin is registered beside it, so that its route to the four
  // partitions starts from a flop and not from the input budget.
  logic [3:0] group_id_q;

  always_ff @(posedge clk) begin
    group_id_q <= group_id;
  end

  assign scan_out[7:0] = 8'd0;

  // SPINE
  logic [3:0]   probe_req_valid;
  logic [19:0]  probe_req_tag;
  logic [255:0] probe_req_key;
  logic [31:0]  probe_req_cand;
  logic [223:0] probe_req_len;
  logic [255:0] probe_req_idx_a;
  logic [255:0] probe_req_idx_b;
  logic [3:0]   probe_rsp_valid;
  logic [19:0]  probe_rsp_tag;
  logic [3:0]   probe_rsp_hit;
  logic [63:0]  probe_rsp_dlid;
  logic [23:0]  probe_rsp_dest;
  logic [3:0]   cfg_req_valid;
  logic [3:0]   cfg_req_write;
  logic [7:0]   cfg_req_space;
  logic [63:0]  cfg_req_addr;
  logic [511:0] cfg_req_data;
  logic [3:0]   cfg_rsp_valid;
  logic [1:0]   cfg_rsp_status;
  logic [127:0] cfg_rsp_data;
  logic         cfg_wr_valid;
  logic [1:0]   cfg_wr_space;
  logic [15:0]  cfg_wr_addr;
  logic [63:0]  cfg_wr_data;

  ipp_spine u_spine (
    .clk             (clk),
    .rst_n           (group_rst_n),
    .scan_en         (scan_en),
    .probe_req_valid (probe_req_valid),
    .probe_req_tag   (probe_req_tag),
    .probe_req_key   (probe_req_key),
    .probe_req_cand  (probe_req_cand),
    .probe_req_len   (probe_req_len),
    .probe_req_idx_a (probe_req_idx_a),
    .probe_req_idx_b (probe_req_idx_b),
    .probe_rsp_valid (probe_rsp_valid),
    .probe_rsp_tag   (probe_rsp_tag),
    .probe_rsp_hit   (probe_rsp_hit),
    .probe_rsp_dlid  (probe_rsp_dlid),
    .probe_rsp_dest  (probe_rsp_dest),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_space   (cfg_req_space),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_data    (cfg_req_data),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_status  (cfg_rsp_status),
    .cfg_rsp_data    (cfg_rsp_data),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_space    (cfg_wr_space),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data)
  );

  // PORT 0
  logic         arb0_gnt_valid_q;
  logic [3:0]   arb0_gnt_vl_q;
  logic         port0_req_valid;
  logic [5:0]   port0_req_dest;
  logic [3:0]   port0_req_vl;
  logic [6:0]   port0_req_beats;

  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      arb0_gnt_valid_q <= 1'b0;
      arb0_req_valid <= 1'b0;
    end else begin
      arb0_gnt_valid_q <= arb0_gnt_valid;
      arb0_req_valid <= port0_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    arb0_gnt_vl_q <= arb0_gnt_vl;
    arb0_req_dest <= port0_req_dest;
    arb0_req_vl <= port0_req_vl;
    arb0_req_beats <= port0_req_beats;
  end

  ipp_port u_port0 (
    .clk                 (clk),
    .rst_n               (group_rst_n),
    .link_valid          (link0_valid),
    .link_data           (link0_data),
    .link_sop            (link0_sop),
    .link_eop            (link0_eop),
    .link_mty            (link0_mty),
    .link_ready          (link0_ready),
    .link_credit_valid   (link0_credit_valid),
    .link_credit_vl      (link0_credit_vl),
    .link_credit_cells   (link0_credit_cells),
    .link_credit_packets (link0_credit_packets),
    .sw_valid            (sw0_valid),
    .sw_sop              (sw0_sop),
    .sw_eop              (sw0_eop),
    .sw_data             (sw0_data),
    .sw_mty              (sw0_mty),
    .arb_req_valid       (port0_req_valid),
    .arb_req_dest        (port0_req_dest),
    .arb_req_vl          (port0_req_vl),
    .arb_req_beats       (port0_req_beats),
    .arb_gnt_valid       (arb0_gnt_valid_q),
    .arb_gnt_vl          (arb0_gnt_vl_q),
    .probe_req_valid     (probe_req_valid[0]),
    .probe_req_tag       (probe_req_tag[4:0]),
    .probe_req_key       (probe_req_key[63:0]),
    .probe_req_cand      (probe_req_cand[7:0]),
    .probe_req_len       (probe_req_len[55:0]),
    .probe_req_idx_a     (probe_req_idx_a[63:0]),
    .probe_req_idx_b     (probe_req_idx_b[63:0]),
    .probe_rsp_valid     (probe_rsp_valid[0]),
    .probe_rsp_tag       (probe_rsp_tag[4:0]),
    .probe_rsp_hit       (probe_rsp_hit[0]),
    .probe_rsp_dlid      (probe_rsp_dlid[15:0]),
    .probe_rsp_dest      (probe_rsp_dest[5:0]),
    .cfg_req_valid       (cfg_req_valid[0]),
    .cfg_req_write       (cfg_req_write[0]),
    .cfg_req_space       (cfg_req_space[1:0]),
    .cfg_req_addr        (cfg_req_addr[15:0]),
    .cfg_req_data        (cfg_req_data[127:0]),
    .cfg_rsp_valid       (cfg_rsp_valid[0]),
    .cfg_rsp_status      (cfg_rsp_status),
    .cfg_rsp_data        (cfg_rsp_data),
    .cfg_wr_valid        (cfg_wr_valid),
    .cfg_wr_space        (cfg_wr_space),
    .cfg_wr_addr         (cfg_wr_addr),
    .cfg_wr_data         (cfg_wr_data),
    .cfg_port_id         ({group_id_q, 2'd0}),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  // PORT 1
  logic         arb1_gnt_valid_q;
  logic [3:0]   arb1_gnt_vl_q;
  logic         port1_req_valid;
  logic [5:0]   port1_req_dest;
  logic [3:0]   port1_req_vl;
  logic [6:0]   port1_req_beats;

  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      arb1_gnt_valid_q <= 1'b0;
      arb1_req_valid <= 1'b0;
    end else begin
      arb1_gnt_valid_q <= arb1_gnt_valid;
      arb1_req_valid <= port1_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    arb1_gnt_vl_q <= arb1_gnt_vl;
    arb1_req_dest <= port1_req_dest;
    arb1_req_vl <= port1_req_vl;
    arb1_req_beats <= port1_req_beats;
  end

  ipp_port u_port1 (
    .clk                 (clk),
    .rst_n               (group_rst_n),
    .link_valid          (link1_valid),
    .link_data           (link1_data),
    .link_sop            (link1_sop),
    .link_eop            (link1_eop),
    .link_mty            (link1_mty),
    .link_ready          (link1_ready),
    .link_credit_valid   (link1_credit_valid),
    .link_credit_vl      (link1_credit_vl),
    .link_credit_cells   (link1_credit_cells),
    .link_credit_packets (link1_credit_packets),
    .sw_valid            (sw1_valid),
    .sw_sop              (sw1_sop),
    .sw_eop              (sw1_eop),
    .sw_data             (sw1_data),
    .sw_mty              (sw1_mty),
    .arb_req_valid       (port1_req_valid),
    .arb_req_dest        (port1_req_dest),
    .arb_req_vl          (port1_req_vl),
    .arb_req_beats       (port1_req_beats),
    .arb_gnt_valid       (arb1_gnt_valid_q),
    .arb_gnt_vl          (arb1_gnt_vl_q),
    .probe_req_valid     (probe_req_valid[1]),
    .probe_req_tag       (probe_req_tag[9:5]),
    .probe_req_key       (probe_req_key[127:64]),
    .probe_req_cand      (probe_req_cand[15:8]),
    .probe_req_len       (probe_req_len[111:56]),
    .probe_req_idx_a     (probe_req_idx_a[127:64]),
    .probe_req_idx_b     (probe_req_idx_b[127:64]),
    .probe_rsp_valid     (probe_rsp_valid[1]),
    .probe_rsp_tag       (probe_rsp_tag[9:5]),
    .probe_rsp_hit       (probe_rsp_hit[1]),
    .probe_rsp_dlid      (probe_rsp_dlid[31:16]),
    .probe_rsp_dest      (probe_rsp_dest[11:6]),
    .cfg_req_valid       (cfg_req_valid[1]),
    .cfg_req_write       (cfg_req_write[1]),
    .cfg_req_space       (cfg_req_space[3:2]),
    .cfg_req_addr        (cfg_req_addr[31:16]),
    .cfg_req_data        (cfg_req_data[255:128]),
    .cfg_rsp_valid       (cfg_rsp_valid[1]),
    .cfg_rsp_status      (cfg_rsp_status),
    .cfg_rsp_data        (cfg_rsp_data),
    .cfg_wr_valid        (cfg_wr_valid),
    .cfg_wr_space        (cfg_wr_space),
    .cfg_wr_addr         (cfg_wr_addr),
    .cfg_wr_data         (cfg_wr_data),
    .cfg_port_id         ({group_id_q, 2'd1}),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  // PORT 2
  logic         arb2_gnt_valid_q;
  logic [3:0]   arb2_gnt_vl_q;
  logic         port2_req_valid;
  logic [5:0]   port2_req_dest;
  logic [3:0]   port2_req_vl;
  logic [6:0]   port2_req_beats;

  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      arb2_gnt_valid_q <= 1'b0;
      arb2_req_valid <= 1'b0;
    end else begin
      arb2_gnt_valid_q <= arb2_gnt_valid;
      arb2_req_valid <= port2_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    arb2_gnt_vl_q <= arb2_gnt_vl;
    arb2_req_dest <= port2_req_dest;
    arb2_req_vl <= port2_req_vl;
    arb2_req_beats <= port2_req_beats;
  end

  ipp_port u_port2 (
    .clk                 (clk),
    .rst_n               (group_rst_n),
    .link_valid          (link2_valid),
    .link_data           (link2_data),
    .link_sop            (link2_sop),
    .link_eop            (link2_eop),
    .link_mty            (link2_mty),
    .link_ready          (link2_ready),
    .link_credit_valid   (link2_credit_valid),
    .link_credit_vl      (link2_credit_vl),
    .link_credit_cells   (link2_credit_cells),
    .link_credit_packets (link2_credit_packets),
    .sw_valid            (sw2_valid),
    .sw_sop              (sw2_sop),
    .sw_eop              (sw2_eop),
    .sw_data             (sw2_data),
    .sw_mty              (sw2_mty),
    .arb_req_valid       (port2_req_valid),
    .arb_req_dest        (port2_req_dest),
    .arb_req_vl          (port2_req_vl),
    .arb_req_beats       (port2_req_beats),
    .arb_gnt_valid       (arb2_gnt_valid_q),
    .arb_gnt_vl          (arb2_gnt_vl_q),
    .probe_req_valid     (probe_req_valid[2]),
    .probe_req_tag       (probe_req_tag[14:10]),
    .probe_req_key       (probe_req_key[191:128]),
    .probe_req_cand      (probe_req_cand[23:16]),
    .probe_req_len       (probe_req_len[167:112]),
    .probe_req_idx_a     (probe_req_idx_a[191:128]),
    .probe_req_idx_b     (probe_req_idx_b[191:128]),
    .probe_rsp_valid     (probe_rsp_valid[2]),
    .probe_rsp_tag       (probe_rsp_tag[14:10]),
    .probe_rsp_hit       (probe_rsp_hit[2]),
    .probe_rsp_dlid      (probe_rsp_dlid[47:32]),
    .probe_rsp_dest      (probe_rsp_dest[17:12]),
    .cfg_req_valid       (cfg_req_valid[2]),
    .cfg_req_write       (cfg_req_write[2]),
    .cfg_req_space       (cfg_req_space[5:4]),
    .cfg_req_addr        (cfg_req_addr[47:32]),
    .cfg_req_data        (cfg_req_data[383:256]),
    .cfg_rsp_valid       (cfg_rsp_valid[2]),
    .cfg_rsp_status      (cfg_rsp_status),
    .cfg_rsp_data        (cfg_rsp_data),
    .cfg_wr_valid        (cfg_wr_valid),
    .cfg_wr_space        (cfg_wr_space),
    .cfg_wr_addr         (cfg_wr_addr),
    .cfg_wr_data         (cfg_wr_data),
    .cfg_port_id         ({group_id_q, 2'd2}),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  // PORT 3
  logic         arb3_gnt_valid_q;
  logic [3:0]   arb3_gnt_vl_q;
  logic         port3_req_valid;
  logic [5:0]   port3_req_dest;
  logic [3:0]   port3_req_vl;
  logic [6:0]   port3_req_beats;

  always_ff @(posedge clk) begin
    if (!group_rst_n) begin
      arb3_gnt_valid_q <= 1'b0;
      arb3_req_valid <= 1'b0;
    end else begin
      arb3_gnt_valid_q <= arb3_gnt_valid;
      arb3_req_valid <= port3_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    arb3_gnt_vl_q <= arb3_gnt_vl;
    arb3_req_dest <= port3_req_dest;
    arb3_req_vl <= port3_req_vl;
    arb3_req_beats <= port3_req_beats;
  end

  ipp_port u_port3 (
    .clk                 (clk),
    .rst_n               (group_rst_n),
    .link_valid          (link3_valid),
    .link_data           (link3_data),
    .link_sop            (link3_sop),
    .link_eop            (link3_eop),
    .link_mty            (link3_mty),
    .link_ready          (link3_ready),
    .link_credit_valid   (link3_credit_valid),
    .link_credit_vl      (link3_credit_vl),
    .link_credit_cells   (link3_credit_cells),
    .link_credit_packets (link3_credit_packets),
    .sw_valid            (sw3_valid),
    .sw_sop              (sw3_sop),
    .sw_eop              (sw3_eop),
    .sw_data             (sw3_data),
    .sw_mty              (sw3_mty),
    .arb_req_valid       (port3_req_valid),
    .arb_req_dest        (port3_req_dest),
    .arb_req_vl          (port3_req_vl),
    .arb_req_beats       (port3_req_beats),
    .arb_gnt_valid       (arb3_gnt_valid_q),
    .arb_gnt_vl          (arb3_gnt_vl_q),
    .probe_req_valid     (probe_req_valid[3]),
    .probe_req_tag       (probe_req_tag[19:15]),
    .probe_req_key       (probe_req_key[255:192]),
    .probe_req_cand      (probe_req_cand[31:24]),
    .probe_req_len       (probe_req_len[223:168]),
    .probe_req_idx_a     (probe_req_idx_a[255:192]),
    .probe_req_idx_b     (probe_req_idx_b[255:192]),
    .probe_rsp_valid     (probe_rsp_valid[3]),
    .probe_rsp_tag       (probe_rsp_tag[19:15]),
    .probe_rsp_hit       (probe_rsp_hit[3]),
    .probe_rsp_dlid      (probe_rsp_dlid[63:48]),
    .probe_rsp_dest      (probe_rsp_dest[23:18]),
    .cfg_req_valid       (cfg_req_valid[3]),
    .cfg_req_write       (cfg_req_write[3]),
    .cfg_req_space       (cfg_req_space[7:6]),
    .cfg_req_addr        (cfg_req_addr[63:48]),
    .cfg_req_data        (cfg_req_data[511:384]),
    .cfg_rsp_valid       (cfg_rsp_valid[3]),
    .cfg_rsp_status      (cfg_rsp_status),
    .cfg_rsp_data        (cfg_rsp_data),
    .cfg_wr_valid        (cfg_wr_valid),
    .cfg_wr_space        (cfg_wr_space),
    .cfg_wr_addr         (cfg_wr_addr),
    .cfg_wr_data         (cfg_wr_data),
    .cfg_port_id         ({group_id_q, 2'd3}),
    .scan_en             (scan_en),
    .scan_in             (scan_in[39:32]),
    .scan_out            (scan_out[39:32])
  );

endmodule
