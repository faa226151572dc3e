// One sub-table: four banks behind a 4x4 crossbar from the ports.
module spine_subtable (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Port requests, one per port and cycle
  input  logic [15:0]  req_bank,         // one-hot bank of port p in bits 4p+3:4p
  input  logic [23:0]  req_row,
  input  logic [27:0]  req_len,
  output logic [3:0]   served,

  // Key of each port's request, with the request
  input  logic [255:0] compare_key,

  // Compare results, one cycle after the read
  output logic [3:0]   res_hit,
  output logic [3:0]   res_first,         // slot 0 matched
  output logic [87:0]  res_route0,
  output logic [87:0]  res_route1,

  // Table maintenance
  input  logic [3:0]   maint_valid,
  input  logic         maint_write,
  input  logic [5:0]   maint_row,
  input  logic [255:0] maint_wdata,
  output logic [255:0] maint_rdata
);

  logic [3:0]   bank_request [4];
  logic [3:0]   bank_served [4];
  logic [3:0]   bank_active [4];
  logic [3:0]   bank_match0 [4];
  logic [3:0]   bank_match1 [4];
  logic [255:0] bank_rdata [4];
  logic [15:0]  row_equal;
  logic [27:0]  len_q;
  logic [255:0] key_q;
  logic [255:0] mask_q;
  logic [255:0] mask;
  logic [3:0]   read_select;
  logic [3:0]   hit;
  logic [3:0]   first;
  logic [87:0]  route0;
  logic [87:0]  route1;

  // CROSSBAR
  always_comb begin
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 4; p++)
        bank_request[b][p] = req_bank[4*p+b];
  end

  always_comb begin
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++)
        row_equal[4*p+q] = req_row[6*p +: 6] == req_row[6*q +: 6];
  end

  always_comb begin
    served = '0;
    for (int b = 0; b < 4; b++)
      served = served | bank_served[b];
  end

  // Length, key and mask of each port for the compare cycle
  always_ff @(posedge clk) begin
    len_q <= req_len;
  end

  // mask(len) keeps the top len bits
  for (genvar p = 0; p < 4; p++) begin : g_mask
    assign mask[64*p +: 64] = req_len[7*p+6] ? '1 : ~({64{1'b1}} >> req_len[7*p +: 6]);
  end

  for (genvar p = 0; p < 4; p++) begin : g_key
    logic key_clk;

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (req_bank[4*p +: 4] != 4'd0),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    logic [63:0] key_port;
    logic [63:0] mask_port;

    always_ff @(posedge key_clk) begin
      key_port <= compare_key[64*p +: 64];
      mask_port <= mask[64*p +: 64];
    end

    assign key_q[64*p +: 64] = key_port;
    assign mask_q[64*p +: 64] = mask_port;
  end

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    spine_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .request        (bank_request[b]),
      .request_row    (req_row),
      .row_equal      (row_equal),
      .served         (bank_served[b]),
      .maint_valid    (maint_valid[b]),
      .maint_write    (maint_write),
      .maint_row      (maint_row),
      .maint_wdata    (maint_wdata),
      .compare_key    (key_q),
      .compare_mask   (mask_q),
      .compare_length (len_q),
      .active         (bank_active[b]),
      .slot0_match    (bank_match0[b]),
      .slot1_match    (bank_match1[b]),
      .rdata          (bank_rdata[b])
    );
  end

  // RESULTS
  // Both routes are registered and the slot is chosen after the flop, so that
  // nothing but the compare follows the SRAM read.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hit[p] = 1'b0;
      first[p] = 1'b0;
      route0[22*p +: 22] = '0;
      route1[22*p +: 22] = '0;
      for (int b = 0; b < 4; b++) begin
        hit[p] = hit[p] | bank_match0[b][p] | bank_match1[b][p];
        first[p] = first[p] | bank_match0[b][p];
        route0[22*p +: 22] = route0[22*p +: 22] | (bank_rdata[b][55:34] & {22{bank_active[b][p]}});
        route1[22*p +: 22] = route1[22*p +: 22] | (bank_rdata[b][183:162] & {22{bank_active[b][p]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    res_hit <= hit;
    res_first <= first;
    res_route0 <= route0;
    res_route1 <= route1;
  end

  // MAINTENANCE READ
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_select <= '0;
    else
      read_select <= maint_valid & {4{~maint_write}};
  end

  always_comb begin
    maint_rdata = '0;
    for (int b = 0; b < 4; b++)
      maint_rdata = maint_rdata | (bank_rdata[b] & {256{read_select[b]}});
  end

endmodule
