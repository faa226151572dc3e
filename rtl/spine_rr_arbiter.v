// Round-robin arbiter with one-hot grant.
module spine_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,   // move priority past this cycle's grant
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] first;           // one-hot, requester with the highest priority

  // Two levels of logic: every grant term names the priority holder and the
  // requesters that it passes over, so no carry chain is needed.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = 1'b0;
      for (int k = 0; k < WIDTH; k++) begin
        logic passed;
        passed = 1'b0;
        for (int j = 0; j < WIDTH; j++) begin
          int distance_j;
          int distance_i;
          distance_j = (j - k + WIDTH) % WIDTH;
          distance_i = (i - k + WIDTH) % WIDTH;
          if (distance_j < distance_i)
            passed = passed | request[j];
        end
        grant[i] = grant[i] | (first[k] & request[i] & ~passed);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      first <= WIDTH'(1);
    else if (advance && request != '0)
      first <= {grant[WIDTH-2:0], grant[WIDTH-1]};
  end

endmodule
