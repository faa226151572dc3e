// Header parsing of the first beat, SL-to-VL mapping and command capture.
module port_parse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // the beat at the link pins, as it enters the input flops of port_rx
  input  logic         in_accept,
  input  logic         in_sop,
  input  logic [127:0] in_header,       // link_data[511:384]

  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [6:0]   rx_beat,

  input  logic [63:0]  reg_sl2vl,
  input  logic [4:0]   alloc_tag,       // tag the queue hands to the next packet

  // packet class, valid with rx_valid & rx_sop
  output logic [3:0]   pkt_queue,       // 0-7 data queues, 8 the VL15 queue
  output logic [3:0]   pkt_credit,      // credit counter, 8 for VL15
  output logic         pkt_vl15,
  output logic         pkt_lookup,
  output logic         pkt_drop,
  output logic [1:0]   pkt_drop_reason,

  output logic         lk_req_valid,
  output logic [4:0]   lk_req_tag,
  output logic [63:0]  lk_req_key,

  output logic         cmd_valid,
  output logic         cmd_short,
  output logic [639:0] cmd_header,

  output logic         count_rx
);

  localparam logic [1:0] REASON_NO_GRH = 2'd0;
  localparam logic [1:0] REASON_HOP_LIMIT = 2'd1;
  localparam logic [1:0] REASON_BAD_VL = 2'd3;

  logic [3:0] arrival_vl;
  logic [3:0] sl;
  logic [1:0] lnh;
  logic [7:0] hop_limit;
  logic [3:0] mapped_vl;
  logic       is_vl15;
  logic       is_data;
  logic       no_grh;
  logic       hop_expired;
  logic [1:0] class_drop_reason;

  // SL2VL COPY
  // The map is copied beside the link pins, one cycle after the register, so
  // that the map's multiplexer stands at the header's pins and not at the
  // port's registers across the partition (run P22, second placement: 230 ps
  // of wire from link_data[501] to the multiplexer).
  logic [63:0] sl2vl_copy;

  always_ff @(posedge clk)
    sl2vl_copy <= reg_sl2vl;

  // FIELDS OF THE FIRST BEAT
  // The beat's fields are taken at the link pins, in the cycle in which it
  // enters the input flops, so that the lookup request, the key store's
  // write and the pending queue start two gates after flops. Classified from
  // rx_data, the beat took about eight levels of logic and the wire from the
  // header's pins to the lookup (run P20: -257.9 ps at the key store's clock
  // gates at global route).
  assign arrival_vl = in_header[127:124];    // link_data[511:508]
  assign sl = in_header[119:116];            // link_data[503:500]
  assign lnh = in_header[113:112];           // link_data[497:496]
  assign hop_limit = in_header[7:0];         // link_data[391:384]
  assign mapped_vl = sl2vl_copy[{sl, 2'b00} +: 4];

  // HEADER FLOPS
  // The fields of the first beat are held in flops at the link pins, loaded
  // in every cycle and read only with rx_valid and rx_sop. Each is at most a
  // compare or the SL2VL multiplexer from the pins, and the class is formed
  // after them in the cycle of rx_data. With the whole class formed ahead of
  // the flops, the paths from one pin spread wider than its window, and the
  // hold repair's delay cells left setup 62.7 ps short (run P37).
  assign is_vl15 = (arrival_vl == 4'd15);
  assign is_data = ~arrival_vl[3];
  assign no_grh = (lnh != 2'd3);
  assign hop_expired = (hop_limit < 8'd2);

  always_comb begin
    if (no_grh)
      class_drop_reason = REASON_NO_GRH;
    else if (hop_expired)
      class_drop_reason = REASON_HOP_LIMIT;
    else
      class_drop_reason = REASON_BAD_VL;
  end

  logic       head_vl15;
  logic       head_data;
  logic       head_routable;     // data VL with a GRH and hops left
  logic       head_refused;      // dropped whatever the map gives
  logic [2:0] head_arrival;
  logic [3:0] head_credit;
  logic [1:0] head_reason;
  logic [3:0] head_mapped_vl;

  always_ff @(posedge clk) begin
    head_vl15 <= is_vl15;
    head_data <= is_data;
    head_routable <= is_data & ~no_grh & ~hop_expired;
    head_refused <= ~is_vl15 & (~is_data | no_grh | hop_expired);
    head_arrival <= arrival_vl[2:0];
    head_credit <= is_vl15 ? 4'd8 : {1'b0, arrival_vl[2:0]};
    head_reason <= class_drop_reason;
    head_mapped_vl <= mapped_vl;
  end

  // CLASS
  // Packets that can never be forwarded wait in their arrival VL queue.
  always_comb begin
    if (head_vl15)
      pkt_queue = 4'd8;
    else if (head_mapped_vl[3] | ~head_data)
      pkt_queue = {1'b0, head_arrival};
    else
      pkt_queue = head_mapped_vl;
  end

  assign pkt_credit = head_credit;
  assign pkt_vl15 = head_vl15;
  assign pkt_drop = head_refused | (~head_vl15 & head_mapped_vl[3]);
  assign pkt_drop_reason = head_reason;
  assign pkt_lookup = head_routable & ~head_mapped_vl[3];

  // The command capture's clock gate takes its enable straight from a flop,
  // because the gate's copies are clocked early.
  logic capture_first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_first <= 1'b0;
    else
      capture_first <= in_accept & in_sop & is_vl15;
  end

  // LOOKUP REQUEST
  assign lk_req_valid = rx_valid & rx_sop & pkt_lookup;
  assign lk_req_tag = alloc_tag;
  assign lk_req_key = rx_data[255:192];

  // COMMAND CAPTURE
  logic in_vl15;
  logic capture_second;
  logic first_clk;
  logic second_clk;
  logic [511:0] header_first;
  logic [127:0] header_second;

  assign capture_second = rx_valid & ~rx_sop & in_vl15 & (rx_beat == 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_vl15 <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_short <= 1'b0;
      count_rx <= 1'b0;
    end else begin
      if (rx_valid & rx_sop)
        in_vl15 <= head_vl15 & ~rx_eop;
      else if (rx_valid & rx_eop)
        in_vl15 <= 1'b0;
      cmd_valid <= (capture_first & rx_eop) | capture_second;
      cmd_short <= capture_first & rx_eop;
      count_rx <= rx_valid & rx_sop;
    end
  end

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (capture_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (capture_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk)
    header_first <= rx_data;

  always_ff @(posedge second_clk)
    header_second <= rx_data[511:384];

  assign cmd_header = {header_first, header_second};

endmodule
