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

  // The order is kept decoded: ahead[i][j] is set when requester j goes before i,
  // so a grant is a single AND over the other requests.
  logic [WIDTH-1:0] ahead [WIDTH];
  logic [WIDTH-1:0] first_next;      // one-hot, next holder of the highest priority
  logic [WIDTH-1:0] ahead_next [WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      grant[i] = request[i] & ((request & ahead[i]) == '0);
  end

  assign first_next = {grant[WIDTH-2:0], grant[WIDTH-1]};

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      ahead_next[i] = '0;
      for (int j = 0; j < WIDTH; j++)
        for (int k = 0; k < WIDTH; k++)
          if ((j - k + WIDTH) % WIDTH < (i - k + WIDTH) % WIDTH)
            ahead_next[i][j] = ahead_next[i][j] | first_next[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < WIDTH; i++)
        for (int j = 0; j < WIDTH; j++)
          ahead[i][j] <= j < i;
    end else if (advance && request != '0) begin
      for (int i = 0; i < WIDTH; i++)
        ahead[i] <= ahead_next[i];
    end
  end

endmodule
