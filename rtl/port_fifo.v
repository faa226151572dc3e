// Small first-in first-out queue in flops.
module port_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int PTR = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic [PTR:0]     count
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR-1:0]   read_ptr;
  logic [PTR-1:0]   write_ptr;

  assign head_data = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      if (push & ~pop) begin
        count <= count + 1'b1;
        empty <= 1'b0;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
        empty <= (count == (PTR+1)'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_ptr] <= push_data;
  end

  // every producer checks room or has a queue deep enough for its worst case
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (port_checks::scan_since_reset | !(push & ~pop & (count == (PTR+1)'(DEPTH))));
      assert (port_checks::scan_since_reset | !(pop & empty));
    end
  end

endmodule
