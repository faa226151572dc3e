`timescale 1ns/1ps
module four_state_tb;

  localparam RESET_CYCLES = 16;        // the shortest reset allowed
  localparam SETTLE = 5;               // four reset flops, then the output flops
  localparam INITIALIZATION = 264;     // reset release to the end of the sweeps, with margin
  localparam IDLE = 200;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Every input that a valid qualifies is unknown, and every valid is low, so
  // that no control output can rest on data that the interface leaves open.
  wire [511:0] unknown = {512{1'bx}};

`ifdef PARTITION
  localparam PORTS = 1;
  localparam CONTROLS = 6;
  wire [CONTROLS-1:0] control;
  string names [CONTROLS] = '{"link_ready", "link_credit_valid", "sw_valid", "arb_req_valid",
                               "probe_req_valid", "cfg_req_valid"};

  ipp_port dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (unknown[7:0]),
    .scan_out          (),
    .link_valid        (1'b0),
    .link_data         (unknown),
    .link_sop          (unknown[0]),
    .link_eop          (unknown[0]),
    .link_mty          (unknown[5:0]),
    .link_ready        (control[0]),
    .link_credit_valid (control[1]),
    .link_credit_vl    (),
    .link_credit_cells (),
    .link_credit_packets (),
    .sw_valid          (control[2]),
    .sw_sop            (),
    .sw_eop            (),
    .sw_data           (),
    .sw_mty            (),
    .arb_req_valid     (control[3]),
    .arb_req_dest      (),
    .arb_req_vl        (),
    .arb_req_beats     (),
    .arb_gnt_valid     (1'b0),
    .arb_gnt_vl        (unknown[3:0]),
    .probe_req_valid   (control[4]),
    .probe_req_tag     (),
    .probe_req_key     (),
    .probe_req_cand    (),
    .probe_req_len     (),
    .probe_req_idx_a   (),
    .probe_req_idx_b   (),
    .probe_rsp_valid   (1'b0),
    .probe_rsp_tag     (unknown[4:0]),
    .probe_rsp_hit     (unknown[0]),
    .probe_rsp_dlid    (unknown[15:0]),
    .probe_rsp_dest    (unknown[5:0]),
    .cfg_req_valid     (control[5]),
    .cfg_req_write     (),
    .cfg_req_space     (),
    .cfg_req_addr      (),
    .cfg_req_data      (),
    .cfg_rsp_valid     (1'b0),
    .cfg_rsp_status    (unknown[1:0]),
    .cfg_rsp_data      (unknown[127:0]),
    .cfg_wr_valid      (1'b0),
    .cfg_wr_space      (unknown[1:0]),
    .cfg_wr_addr       (unknown[15:0]),
    .cfg_wr_data       (unknown[63:0]),
    .cfg_port_id       (6'd37)
  );
`else
  localparam PORTS = 4;
  localparam CONTROLS = 16;
  wire [CONTROLS-1:0] control;
  string names [CONTROLS] = '{
    "link0_ready", "link0_credit_valid", "sw0_valid", "arb0_req_valid",
    "link1_ready", "link1_credit_valid", "sw1_valid", "arb1_req_valid",
    "link2_ready", "link2_credit_valid", "sw2_valid", "arb2_req_valid",
    "link3_ready", "link3_credit_valid", "sw3_valid", "arb3_req_valid"};

  // Pins of port i, whose control outputs are control[4i] to control[4i+3]
`define GROUP_PORT(i) \
    .link``i``_valid          (1'b0), \
    .link``i``_data           (unknown), \
    .link``i``_sop            (unknown[0]), \
    .link``i``_eop            (unknown[0]), \
    .link``i``_mty            (unknown[5:0]), \
    .link``i``_ready          (control[4*i]), \
    .link``i``_credit_valid   (control[4*i+1]), \
    .link``i``_credit_vl      (), \
    .link``i``_credit_cells   (), \
    .link``i``_credit_packets (), \
    .sw``i``_valid            (control[4*i+2]), \
    .sw``i``_sop              (), \
    .sw``i``_eop              (), \
    .sw``i``_data             (), \
    .sw``i``_mty              (), \
    .arb``i``_req_valid       (control[4*i+3]), \
    .arb``i``_req_dest        (), \
    .arb``i``_req_vl          (), \
    .arb``i``_req_beats       (), \
    .arb``i``_gnt_valid       (1'b0), \
    .arb``i``_gnt_vl          (unknown[3:0]),

  ipp_group dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .group_id (4'd9),
    `GROUP_PORT(0)
    `GROUP_PORT(1)
    `GROUP_PORT(2)
    `GROUP_PORT(3)
    .scan_en  (1'b0),
    .scan_in  (unknown[39:0]),
    .scan_out ()
  );
`endif

  // CHECK
  // The interface holds these outputs low from the cycle that reset takes
  // effect until initialization ends, so none may be unknown from then on.
  integer cycle;
  integer bit_index;
  integer faults = 0;
  integer ready [PORTS];
  integer port;
  integer never_ready = 0;
  string phase;

  initial begin
    for (port = 0; port < PORTS; port = port + 1)
      ready[port] = 0;
    for (cycle = 1; cycle <= RESET_CYCLES + INITIALIZATION + IDLE; cycle = cycle + 1) begin
      @(posedge clk);
      #0.25;
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      if (cycle < RESET_CYCLES)
        phase = "in reset";
      else if (cycle <= RESET_CYCLES + INITIALIZATION)
        phase = "initialization";
      else
        phase = "after initialization";
      for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
        if (cycle >= SETTLE && control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          faults = faults + 1;
          if (faults <= 20)
            $display("FAIL %0s is %b at cycle %0d (%0s)", names[bit_index], control[bit_index], cycle, phase);
        end
      end
      for (port = 0; port < PORTS; port = port + 1)
        if (control[4*port] === 1'b1)
          ready[port] = ready[port] + 1;
    end

    for (port = 0; port < PORTS; port = port + 1)
      if (ready[port] == 0) begin
        $display("FAIL %0s never rose", names[4*port]);
        never_ready = never_ready + 1;
      end
    if (faults > 0 || never_ready > 0) begin
      $display("four_state: FAILED with %0d unknown control outputs and %0d ports whose link ready never rose",
               faults, never_ready);
      $fatal(1);
    end
    $display("four_state: passed, %0d control outputs of %0d port(s) known from cycle %0d to %0d",
             CONTROLS, PORTS, SETTLE, RESET_CYCLES + INITIALIZATION + IDLE);
    $finish;
  end

endmodule
