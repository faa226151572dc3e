// One route table bank: arbitration, SRAM and a comparator per port.
module spine_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Probe requests in the arbitration cycle
  input  logic [3:0]   request,          // port p asks for this bank
  input  logic [23:0]  request_row,      // row of port p in bits 6p+5:6p
  input  logic [15:0]  row_equal,        // bit 4p+q: ports p and q name one row
  output logic [3:0]   served,

  // Table maintenance, ahead of probes
  input  logic         maint_valid,
  input  logic         maint_write,
  input  logic [5:0]   maint_row,
  input  logic [255:0] maint_wdata,

  // Compare cycle, keys of the served ports
  input  logic [255:0] compare_key,
  input  logic [255:0] compare_mask,
  input  logic [27:0]  compare_length,
  output logic [3:0]   active,
  output logic [3:0]   slot0_match,
  output logic [3:0]   slot1_match,
  output logic [255:0] rdata
);

  logic [3:0]   grant;
  logic [5:0]   grant_row;
  logic [3:0]   same_row;
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [3:0]   match0;
  logic [3:0]   match1;

  // ARBITRATION
  // Maintenance blocks probes at the served output, not ahead of the arbiter.
  spine_rr_arbiter #(.WIDTH(4)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (~maint_valid),
    .grant   (grant)
  );

  always_comb begin
    grant_row = '0;
    for (int p = 0; p < 4; p++)
      grant_row = grant_row | (request_row[6*p +: 6] & {6{grant[p]}});
  end

  // Same-row merge: every port on the granted row shares the read
  always_comb begin
    for (int p = 0; p < 4; p++)
      same_row[p] = |(grant & row_equal[4*p +: 4]);
  end

  assign served = request & same_row & {4{~maint_valid}};

  // SRAM
  assign sram_ce = maint_valid | (request != 4'd0);
  assign sram_we = maint_valid & maint_write;
  assign sram_addr = maint_valid ? maint_row : grant_row;

  sram_64x256 u_sram (
    .clk     (clk),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (maint_wdata),
    .rdata   (rdata),
    .scan_en (scan_en)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= '0;
    else
      active <= served;
  end

  // COMPARE
  for (genvar p = 0; p < 4; p++) begin : g_port
    spine_slot_compare u_slot0 (
      .entry_head (rdata[127:56]),
      .key        (compare_key[64*p +: 64]),
      .mask       (compare_mask[64*p +: 64]),
      .length     (compare_length[7*p +: 7]),
      .match      (match0[p])
    );

    spine_slot_compare u_slot1 (
      .entry_head (rdata[255:184]),
      .key        (compare_key[64*p +: 64]),
      .mask       (compare_mask[64*p +: 64]),
      .length     (compare_length[7*p +: 7]),
      .match      (match1[p])
    );
  end

  assign slot0_match = match0 & active;
  assign slot1_match = match1 & active;

endmodule
