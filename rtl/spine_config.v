// Configuration engine: commands from the ports, route table access and broadcast writes.
module spine_config #(
  parameter int NUM_FILTERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Commands, one outstanding per port
  input  logic [3:0]   cfg_req_valid,
  input  logic [3:0]   cfg_req_write,
  input  logic [7:0]   cfg_req_space,
  input  logic [63:0]  cfg_req_addr,
  input  logic [511:0] cfg_req_data,

  // Answers, bus shared by the ports
  output logic [3:0]   cfg_rsp_valid,
  output logic [1:0]   cfg_rsp_status,
  output logic [127:0] cfg_rsp_data,

  // Broadcast writes
  output logic         cfg_wr_valid,
  output logic [1:0]   cfg_wr_space,
  output logic [15:0]  cfg_wr_addr,
  output logic [63:0]  cfg_wr_data,

  // Route table maintenance, banks 0 to 3 in A and 4 to 7 in B
  output logic [7:0]   maint_valid,
  output logic         maint_write,
  output logic [5:0]   maint_row,
  output logic [255:0] maint_wdata,
  input  logic [255:0] maint_rdata_a,
  input  logic [255:0] maint_rdata_b
);

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    DECODE,
    READ,
    CAPTURE,
    WRITE,
    RESPOND
  } state_t;

  state_t state;
  logic [5:0]   sweep_row;

  // PENDING COMMANDS
  logic [3:0]   pending;
  logic [3:0]   pending_write;
  logic [1:0]   pending_space [4];
  logic [15:0]  pending_addr [4];
  logic [127:0] pending_data [4];
  logic [3:0]   pick;
  logic         take;

  assign take = (state == IDLE) & (pending != 4'd0);

  spine_rr_arbiter #(.WIDTH(4)) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pending),
    .advance (take),
    .grant   (pick)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic capture;
    logic command_clk;

    assign capture = cfg_req_valid[p] & ~pending[p];

    clock_gate u_command_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    logic         write_q;
    logic [1:0]   space_q;
    logic [15:0]  addr_q;
    logic [127:0] data_q;

    always_ff @(posedge command_clk) begin
      write_q <= cfg_req_write[p];
      space_q <= cfg_req_space[2*p +: 2];
      addr_q <= cfg_req_addr[16*p +: 16];
      data_q <= cfg_req_data[128*p +: 128];
    end

    assign pending_write[p] = write_q;
    assign pending_space[p] = space_q;
    assign pending_addr[p] = addr_q;
    assign pending_data[p] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending[p] <= 1'b0;
      else if (capture)
        pending[p] <= 1'b1;
      else if (take & pick[p])
        pending[p] <= 1'b0;
    end
  end

  // ACTIVE COMMAND
  logic [3:0]   active_port;
  logic         active_write;
  logic [1:0]   active_space;
  logic [15:0]  active_addr;
  logic [127:0] active_data;
  logic [127:0] bucket_half;         // the addressed slot for a Get, the other slot for a Set
  logic         active_clk;
  logic         bucket_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    logic         write;
    logic [1:0]   space;
    logic [15:0]  addr;
    logic [127:0] data;
    write = 1'b0;
    space = '0;
    addr = '0;
    data = '0;
    for (int p = 0; p < 4; p++) begin
      write = write | (pending_write[p] & pick[p]);
      space = space | (pending_space[p] & {2{pick[p]}});
      addr = addr | (pending_addr[p] & {16{pick[p]}});
      data = data | (pending_data[p] & {128{pick[p]}});
    end
    active_port <= pick;
    active_write <= write;
    active_space <= space;
    active_addr <= addr;
    active_data <= data;
  end

  // DECODE
  logic         filter_space;
  logic         register_space;
  logic         route_space;
  logic         unsupported;
  logic         out_of_range;
  logic [1:0]   status;
  logic [3:0]   register_target;

  assign filter_space = active_space == 2'd0;
  assign register_space = active_space == 2'd1;
  assign route_space = active_space == 2'd2;
  assign register_target = active_addr[15:12];

  // Filter and register Gets never need the table, so the spine does not serve them.
  assign unsupported = (active_space == 2'd3) | ((filter_space | register_space) & ~active_write);

  always_comb begin
    out_of_range = 1'b0;
    if (filter_space)
      out_of_range = (active_addr[15:11] != 5'd0) | (active_addr[10:8] >= 3'(NUM_FILTERS));
    else if (register_space)
      out_of_range = ((register_target > 4'd3) & (register_target != 4'hF)) |
                     (active_addr[11:8] != 4'd0) | (active_addr[7:0] > 8'h03);
    else if (route_space)
      out_of_range = active_addr[15:10] != 6'd0;
  end

  assign status = unsupported ? 2'd1 : (out_of_range ? 2'd2 : 2'd0);

  // STATE MACHINE
  logic [1:0]   status_q;
  logic [7:0]   bank_q;              // bank of a route access, one-hot
  logic [7:0]   bank_next;
  logic         route_access;

  assign route_access = route_space & (status == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP;
      sweep_row <= '0;
    end else begin
      case (state)
        SWEEP: begin
          sweep_row <= sweep_row + 6'd1;
          if (sweep_row == 6'd63)
            state <= IDLE;
        end
        IDLE:
          if (take)
            state <= DECODE;
        DECODE:
          if (route_access)
            state <= READ;
          else
            state <= RESPOND;
        READ:
          state <= CAPTURE;
        CAPTURE:
          if (active_write)
            state <= WRITE;
          else
            state <= RESPOND;
        WRITE:
          state <= RESPOND;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++)
      bank_next[b] = route_access & (active_addr[9:7] == b[2:0]);
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      status_q <= status;
      bank_q <= bank_next;
    end
  end

  // ROUTE TABLE ACCESS
  // The maintenance request comes from flops because it overrides every probe at the bank.
  logic         route_write;
  logic [255:0] merged;

  assign route_write = state == WRITE;
  assign merged = active_addr[0] ? {active_data, bucket_half} : {bucket_half, active_data};

  // Bank requests for the READ and WRITE states and the sweep, set on entry
  always_ff @(posedge clk) begin
    if (!rst_n)
      maint_valid <= 8'hFF;
    else if (state == SWEEP && sweep_row != 6'd63)
      maint_valid <= 8'hFF;
    else if (state == DECODE && route_access)
      maint_valid <= bank_next;
    else if (state == CAPTURE && active_write)
      maint_valid <= bank_q;
    else
      maint_valid <= '0;
  end

  always_comb begin
    if (state == SWEEP) begin
      maint_write = 1'b1;
      maint_row = sweep_row;
      maint_wdata = '0;
    end else begin
      maint_write = route_write;
      maint_row = active_addr[6:1];
      maint_wdata = merged;
    end
  end

  clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (state == CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    logic [255:0] read_bucket;
    read_bucket = active_addr[9] ? maint_rdata_b : maint_rdata_a;
    bucket_half <= (active_addr[0] ^ active_write) ? read_bucket[255:128] : read_bucket[127:0];
  end

  // BROADCAST WRITES
  // The cache clear leaves with the bank write, so the port sees it the cycle after.
  logic         broadcast;

  assign broadcast = ((state == DECODE) & (filter_space | register_space) & (status == 2'd0)) |
                     route_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_wr_valid <= 1'b0;
    else
      cfg_wr_valid <= broadcast;
  end

  always_ff @(posedge clk) begin
    if (broadcast) begin
      cfg_wr_space <= active_space;
      cfg_wr_addr <= active_addr;
      cfg_wr_data <= active_data[127:64];
    end
  end

  // ANSWER
  logic [127:0] answer_data;

  always_comb begin
    if (status_q != 2'd0)
      answer_data = '0;
    else if (route_space & ~active_write)
      answer_data = bucket_half;
    else
      answer_data = active_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rsp_valid <= '0;
    else
      cfg_rsp_valid <= active_port & {4{state == RESPOND}};
  end

  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      cfg_rsp_status <= status_q;
      cfg_rsp_data <= answer_data;
    end
  end

endmodule
