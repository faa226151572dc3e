// Spine of the group: shared route table, probe contexts and configuration engine.
module ipp_spine #(
  parameter int NUM_FILTERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Probes, port i in the i-th field of each bus
  input  logic [3:0]   probe_req_valid,
  input  logic [19:0]  probe_req_tag,
  input  logic [255:0] probe_req_key,
  input  logic [31:0]  probe_req_cand,
  input  logic [223:0] probe_req_len,
  input  logic [255:0] probe_req_idx_a,
  input  logic [255:0] probe_req_idx_b,
  output logic [3:0]   probe_rsp_valid,
  output logic [19:0]  probe_rsp_tag,
  output logic [3:0]   probe_rsp_hit,
  output logic [63:0]  probe_rsp_dlid,
  output logic [23:0]  probe_rsp_dest,

  // Commands
  input  logic [3:0]   cfg_req_valid,
  input  logic [3:0]   cfg_req_write,
  input  logic [7:0]   cfg_req_space,
  input  logic [63:0]  cfg_req_addr,
  input  logic [511:0] cfg_req_data,
  output logic [3:0]   cfg_rsp_valid,
  output logic [1:0]   cfg_rsp_status,
  output logic [127:0] cfg_rsp_data,
  output logic         cfg_wr_valid,
  output logic [1:0]   cfg_wr_space,
  output logic [15:0]  cfg_wr_addr,
  output logic [63:0]  cfg_wr_data
);

  // RESET
  // Two flops here match the two in every port, so reset reaches both at one depth.
  logic [1:0] reset_pipe;
  logic       spine_rst_n;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  assign spine_rst_n = reset_pipe[1];

  // PROBE CONTEXTS
  logic [15:0]  a_req_bank;
  logic [23:0]  a_req_row;
  logic [255:0] a_compare_key;
  logic [27:0]  a_req_len;
  logic [3:0]   a_served;
  logic [3:0]   a_res_hit;
  logic [3:0]   a_res_first;
  logic [87:0]  a_res_route0;
  logic [87:0]  a_res_route1;
  logic [15:0]  b_req_bank;
  logic [23:0]  b_req_row;
  logic [255:0] b_compare_key;
  logic [27:0]  b_req_len;
  logic [3:0]   b_served;
  logic [3:0]   b_res_hit;
  logic [3:0]   b_res_first;
  logic [87:0]  b_res_route0;
  logic [87:0]  b_res_route1;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [7:0]   side_bank;
    logic [11:0]  side_row;
    logic [127:0] side_compare_key;
    logic [13:0]  side_len;

    spine_context #(.CONTEXTS(6)) u_context (
      .clk             (clk),
      .rst_n           (spine_rst_n),
      .scan_en         (scan_en),
      .probe_req_valid (probe_req_valid[p]),
      .probe_req_tag   (probe_req_tag[5*p +: 5]),
      .probe_req_key   (probe_req_key[64*p +: 64]),
      .probe_req_cand  (probe_req_cand[8*p +: 8]),
      .probe_req_len   (probe_req_len[56*p +: 56]),
      .probe_req_idx_a (probe_req_idx_a[64*p +: 64]),
      .probe_req_idx_b (probe_req_idx_b[64*p +: 64]),
      .probe_rsp_valid (probe_rsp_valid[p]),
      .probe_rsp_tag   (probe_rsp_tag[5*p +: 5]),
      .probe_rsp_hit   (probe_rsp_hit[p]),
      .probe_rsp_dlid  (probe_rsp_dlid[16*p +: 16]),
      .probe_rsp_dest  (probe_rsp_dest[6*p +: 6]),
      .req_bank        (side_bank),
      .req_row         (side_row),
      .req_len         (side_len),
      .served          ({b_served[p], a_served[p]}),
      .compare_key     (side_compare_key),
      .res_hit         ({b_res_hit[p], a_res_hit[p]}),
      .res_first       ({b_res_first[p], a_res_first[p]}),
      .res_route0      ({b_res_route0[22*p +: 22], a_res_route0[22*p +: 22]}),
      .res_route1      ({b_res_route1[22*p +: 22], a_res_route1[22*p +: 22]})
    );

    assign a_req_bank[4*p +: 4] = side_bank[3:0];
    assign a_req_row[6*p +: 6] = side_row[5:0];
    assign a_compare_key[64*p +: 64] = side_compare_key[63:0];
    assign a_req_len[7*p +: 7] = side_len[6:0];
    assign b_req_bank[4*p +: 4] = side_bank[7:4];
    assign b_req_row[6*p +: 6] = side_row[11:6];
    assign b_compare_key[64*p +: 64] = side_compare_key[127:64];
    assign b_req_len[7*p +: 7] = side_len[13:7];
  end

  // ROUTE TABLE
  logic [7:0]   maint_valid;
  logic         maint_write;
  logic [5:0]   maint_row;
  logic [255:0] maint_wdata;
  logic [255:0] maint_rdata_a;
  logic [255:0] maint_rdata_b;

  spine_subtable u_subtable_a (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .scan_en     (scan_en),
    .req_bank    (a_req_bank),
    .req_row     (a_req_row),
    .req_len     (a_req_len),
    .served      (a_served),
    .compare_key (a_compare_key),
    .res_hit     (a_res_hit),
    .res_first   (a_res_first),
    .res_route0  (a_res_route0),
    .res_route1  (a_res_route1),
    .maint_valid (maint_valid[3:0]),
    .maint_write (maint_write),
    .maint_row   (maint_row),
    .maint_wdata (maint_wdata),
    .maint_rdata (maint_rdata_a)
  );

  spine_subtable u_subtable_b (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .scan_en     (scan_en),
    .req_bank    (b_req_bank),
    .req_row     (b_req_row),
    .req_len     (b_req_len),
    .served      (b_served),
    .compare_key (b_compare_key),
    .res_hit     (b_res_hit),
    .res_first   (b_res_first),
    .res_route0  (b_res_route0),
    .res_route1  (b_res_route1),
    .maint_valid (maint_valid[7:4]),
    .maint_write (maint_write),
    .maint_row   (maint_row),
    .maint_wdata (maint_wdata),
    .maint_rdata (maint_rdata_b)
  );

  // CONFIGURATION
  spine_config #(.NUM_FILTERS(NUM_FILTERS)) u_config (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .scan_en        (scan_en),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_space  (cfg_req_space),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_data   (cfg_req_data),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_status (cfg_rsp_status),
    .cfg_rsp_data   (cfg_rsp_data),
    .cfg_wr_valid   (cfg_wr_valid),
    .cfg_wr_space   (cfg_wr_space),
    .cfg_wr_addr    (cfg_wr_addr),
    .cfg_wr_data    (cfg_wr_data),
    .maint_valid    (maint_valid),
    .maint_write    (maint_write),
    .maint_row      (maint_row),
    .maint_wdata    (maint_wdata),
    .maint_rdata_a  (maint_rdata_a),
    .maint_rdata_b  (maint_rdata_b)
  );

endmodule
