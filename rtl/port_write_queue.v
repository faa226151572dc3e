// Beats waiting for a write slot in one buffer half.
module port_write_queue #(
  parameter int DEPTH = 4,
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [511:0] push_data,
  input  logic [7:0]   push_cell,
  input  logic         pop,
  output logic [511:0] head_data,
  output logic [7:0]   head_cell,
  output logic         empty,
  output logic         crowded
);

  logic [CW-1:0] count;
  logic [CW-1:0] slot;
  logic [CW-1:0] count_next;

  assign slot = count - CW'(pop);
  assign head_data = g_entry[0].data[519:8];
  assign head_cell = g_entry[0].data[7:0];

  // OCCUPANCY
  // Crowded holds the link for the next cycle. A beat accepted in the cycle
  // in which the hold is decided still arrives, so holding at DEPTH - 1
  // entries never lets the queue overflow.
  assign count_next = count + CW'(push) - CW'(pop);
  assign crowded = (count_next >= CW'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
    end else begin
      count <= count_next;
      empty <= (count_next == '0);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [519:0] data;
    logic         load_new;
    logic         entry_clk;

    assign load_new = push & (slot == CW'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_new | pop),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk)
        data <= {push_data, push_cell};
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        if (load_new)
          data <= {push_data, push_cell};
        else
          data <= g_entry[i+1].data;
      end
    end
  end

endmodule
