// Receive flops at the link pins, link ready and beat numbering.
module port_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         link_valid,
  input  logic [511:0] link_data,
  input  logic         link_sop,
  input  logic         link_eop,
  input  logic [5:0]   link_mty,
  output logic         link_ready,

  input  logic         link_open,       // first credit message goes out this cycle
  input  logic         link_hold,       // a buffer half's write queue is about to fill

  output logic         rx_valid,
  output logic [511:0] rx_data,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [5:0]   rx_mty,
  output logic [6:0]   rx_beat
);

  logic       accept;
  logic       link_opened;
  logic [6:0] beat_count;
  logic       data_clk;

  assign accept = link_valid & link_ready;

  // LINK READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_opened <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      if (link_open)
        link_opened <= 1'b1;
      link_ready <= (link_opened | link_open) & ~link_hold;
    end
  end

  // CONTROL FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_sop <= 1'b0;
      rx_eop <= 1'b0;
      beat_count <= 7'd0;
    end else begin
      rx_valid <= accept;
      rx_sop <= accept & link_sop;
      rx_eop <= accept & link_eop;
      if (accept) begin
        if (link_eop)
          beat_count <= 7'd0;
        else if (link_sop)
          beat_count <= 7'd1;
        else
          beat_count <= beat_count + 7'd1;
      end
    end
  end

  // DATA FLOPS
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rx_data <= link_data;
    rx_mty <= link_mty;
    rx_beat <= link_sop ? 7'd0 : beat_count;
  end

endmodule
