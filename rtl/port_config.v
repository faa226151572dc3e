// Port registers, counters, management commands and the response packet.
module port_config #(
  parameter int NUM_FILTERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   cfg_port_id,

  input  logic         count_rx,
  input  logic         count_tx,
  input  logic         drop_valid,
  input  logic [1:0]   drop_reason,

  input  logic         cmd_valid,
  input  logic         cmd_short,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [639:0] cmd_header,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         resp_beat_req,
  input  logic [2:0]   resp_beat_index,
  input  logic         resp_done,
  output logic         resp_pending,
  output logic [511:0] resp_beat_data,

  output logic [63:0]  reg_sl2vl,
  output logic [15:0]  reg_port_lid,
  output logic [5:0]   reg_port_id,
  output logic [63:0]  reg_prefix_len,
  output logic         default_valid,
  output logic [5:0]   default_dest,
  output logic [15:0]  default_dlid,
  output logic         cache_clear,

  output logic         cfg_req_valid,
  output logic         cfg_req_write,
  output logic [1:0]   cfg_req_space,
  output logic [15:0]  cfg_req_addr,
  output logic [127:0] cfg_req_data,
  input  logic         cfg_rsp_valid,
  input  logic [1:0]   cfg_rsp_status,
  input  logic [127:0] cfg_rsp_data,

  input  logic         cfg_wr_valid,
  input  logic [1:0]   cfg_wr_space,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cfg_wr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  cfg_wr_data
);

  localparam logic [15:0] ATTR_FILTER = 16'hFF10;
  localparam logic [15:0] ATTR_REGISTER = 16'hFF11;
  localparam logic [15:0] ATTR_ROUTE = 16'hFF12;
  localparam logic [7:0]  METHOD_GET = 8'h01;
  localparam logic [7:0]  METHOD_SET = 8'h02;

  // PORT REGISTERS
  logic take_register;

  assign take_register = cfg_wr_valid & (cfg_wr_space == 2'd1) &
                         ((cfg_wr_addr[15:12] == {2'b00, cfg_port_id[1:0]}) | (cfg_wr_addr[15:12] == 4'hF));
  assign cache_clear = cfg_wr_valid & ((cfg_wr_space == 2'd0) | (cfg_wr_space == 2'd2) | take_register);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_port_lid <= 16'd0;
      reg_sl2vl <= 64'h7654_3210_7654_3210;
      reg_prefix_len <= 64'd0;
      default_valid <= 1'b0;
      default_dest <= 6'd0;
      default_dlid <= 16'd0;
    end else if (take_register) begin
      case (cfg_wr_addr[7:0])
        8'h00: reg_port_lid <= cfg_wr_data[15:0];
        8'h01: reg_sl2vl <= cfg_wr_data;
        8'h02: reg_prefix_len <= cfg_wr_data;
        8'h03: begin
          default_valid <= cfg_wr_data[32];
          default_dest <= cfg_wr_data[21:16];
          default_dlid <= cfg_wr_data[15:0];
        end
        default: ;
      endcase
    end
  end

  assign reg_port_id = cfg_port_id;

  // COUNTERS
  // Events are counted one cycle after they occur. Each counter is split into
  // bytes whose carries come from all-ones flags, to keep the increment shallow.
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0] count_event;
  logic [31:0]         counter [COUNTERS];
  logic                command_drop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_event <= '0;
    else
      count_event <= {command_drop,
                      drop_valid & (drop_reason == 2'd3),
                      drop_valid & (drop_reason == 2'd2),
                      drop_valid & (drop_reason == 2'd1),
                      drop_valid & (drop_reason == 2'd0),
                      count_tx,
                      count_rx};
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [31:0] value;
    logic [3:0]  carry;

    assign carry[0] = count_event[c];
    for (genvar b = 0; b < 3; b++) begin : g_carry
      assign carry[b+1] = carry[b] & (&value[8*b +: 8]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        value <= 32'd0;
      else
        for (int b = 0; b < 4; b++)
          if (carry[b])
            value[8*b +: 8] <= value[8*b +: 8] + 8'd1;
    end

    assign counter[c] = value;
  end

  // COMMAND CHECK
  logic [3:0]  cmd_sl;
  logic [1:0]  cmd_lnh;
  logic [7:0]  cmd_class;
  logic [7:0]  cmd_method;
  logic [15:0] cmd_attribute;
  logic [15:0] cmd_address;
  logic        cmd_get;
  logic        cmd_set;
  logic        cmd_filter;
  logic        cmd_register;
  logic        cmd_route;
  logic        register_exists;
  logic        register_writable;
  logic        register_port_ok;
  logic        unsupported;
  logic        out_of_range;
  logic [1:0]  cmd_status;
  logic        cmd_accept;

  assign cmd_sl = cmd_header[631:628];
  assign cmd_lnh = cmd_header[625:624];
  assign cmd_class = cmd_header[407:400];
  assign cmd_method = cmd_header[391:384];
  assign cmd_attribute = cmd_header[287:272];
  assign cmd_address = cmd_header[239:224];

  assign cmd_get = cmd_method == METHOD_GET;
  assign cmd_set = cmd_method == METHOD_SET;
  assign cmd_filter = cmd_attribute == ATTR_FILTER;
  assign cmd_register = cmd_attribute == ATTR_REGISTER;
  assign cmd_route = cmd_attribute == ATTR_ROUTE;

  assign register_exists = (cmd_address[7:0] <= 8'h04) | ((cmd_address[7:0] >= 8'h10) & (cmd_address[7:0] <= 8'h16));
  assign register_writable = cmd_address[7:0] <= 8'h03;
  assign register_port_ok = (cmd_address[15:12] <= 4'd3) | (cmd_address[15:12] == 4'hF);

  assign unsupported = ~(cmd_get | cmd_set) | ~(cmd_filter | cmd_register | cmd_route) | (cmd_filter & cmd_get);
  assign out_of_range = (cmd_filter & (cmd_address[15:8] >= 8'(NUM_FILTERS))) |
                        (cmd_register & cmd_get & ~register_exists) |
                        (cmd_register & cmd_set & ~(register_writable & register_port_ok)) |
                        (cmd_route & (cmd_address[15:10] != 6'd0));
  assign cmd_status = unsupported ? 2'd1 : out_of_range ? 2'd2 : 2'd0;

  // COMMAND FIFO
  logic [1:0]   fifo_count;
  logic         fifo_head;
  logic         fifo_tail;
  logic         fifo_pop;
  logic [1:0]   entry_status [2];
  logic         entry_local [2];
  logic         entry_get [2];
  logic         entry_set [2];
  logic [3:0]   entry_sl [2];
  logic [15:0]  entry_slid [2];
  logic [175:0] entry_bth [2];
  logic [143:0] entry_tail [2];
  logic [127:0] entry_data [2];

  assign cmd_accept = cmd_valid & ~cmd_short & (cmd_lnh == 2'd2) & (cmd_class == 8'h0A) & (fifo_count != 2'd2);
  assign command_drop = cmd_valid & ~cmd_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      fifo_head <= 1'b0;
      fifo_tail <= 1'b0;
    end else begin
      if (cmd_accept)
        fifo_tail <= ~fifo_tail;
      if (fifo_pop)
        fifo_head <= ~fifo_head;
      fifo_count <= fifo_count + 2'(cmd_accept) - 2'(fifo_pop);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [1:0]   status;
    logic         local_answer;
    logic         get;
    logic         set;
    logic [3:0]   sl;
    logic [15:0]  slid;
    logic [175:0] bth;
    logic [143:0] tail;
    logic [127:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cmd_accept & (fifo_tail == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      status <= cmd_status;
      local_answer <= (cmd_status != 2'd0) | (cmd_register & cmd_get);
      get <= cmd_get;
      set <= cmd_set;
      sl <= cmd_sl;
      slid <= cmd_header[591:576];
      bth <= {cmd_header[575:408], cmd_header[399:392]};
      tail <= cmd_header[367:224];
      data <= cmd_header[127:0];
    end

    assign entry_status[e] = status;
    assign entry_local[e] = local_answer;
    assign entry_get[e] = get;
    assign entry_set[e] = set;
    assign entry_sl[e] = sl;
    assign entry_slid[e] = slid;
    assign entry_bth[e] = bth;
    assign entry_tail[e] = tail;
    assign entry_data[e] = data;
  end

  // EXECUTION
  logic         head_valid;
  logic [143:0] head_tail;
  logic [7:0]   head_register;
  logic         waiting_spine;
  logic         slot_busy;
  logic         execute_local;
  logic         fill;
  logic [63:0]  register_value;
  logic [1:0]   fill_status;
  logic [127:0] fill_data;

  assign head_valid = fifo_count != 2'd0;
  assign head_tail = entry_tail[fifo_head];
  assign head_register = head_tail[7:0];

  assign execute_local = head_valid & ~slot_busy & ~waiting_spine & entry_local[fifo_head];
  assign cfg_req_valid = head_valid & ~slot_busy & ~waiting_spine & ~entry_local[fifo_head];
  assign cfg_req_write = entry_set[fifo_head];
  assign cfg_req_space = head_tail[49:48];
  assign cfg_req_addr = head_tail[15:0];
  assign cfg_req_data = entry_data[fifo_head];

  assign fill = execute_local | (waiting_spine & cfg_rsp_valid);
  assign fifo_pop = fill;

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting_spine <= 1'b0;
    else if (cfg_req_valid)
      waiting_spine <= 1'b1;
    else if (cfg_rsp_valid)
      waiting_spine <= 1'b0;
  end

  always_comb begin
    case (head_register)
      8'h00: register_value = {48'd0, reg_port_lid};
      8'h01: register_value = reg_sl2vl;
      8'h02: register_value = reg_prefix_len;
      8'h03: register_value = {31'd0, default_valid, 10'd0, default_dest, default_dlid};
      8'h04: register_value = {58'd0, cfg_port_id};
      8'h10: register_value = {32'd0, counter[0]};
      8'h11: register_value = {32'd0, counter[1]};
      8'h12: register_value = {32'd0, counter[2]};
      8'h13: register_value = {32'd0, counter[3]};
      8'h14: register_value = {32'd0, counter[4]};
      8'h15: register_value = {32'd0, counter[5]};
      8'h16: register_value = {32'd0, counter[6]};
      default: register_value = 64'd0;
    endcase
  end

  always_comb begin
    if (execute_local) begin
      fill_status = entry_status[fifo_head];
      if (entry_status[fifo_head] == 2'd0)
        fill_data = {register_value, 64'd0};
      else if (entry_set[fifo_head])
        fill_data = entry_data[fifo_head];
      else
        fill_data = 128'd0;
    end else begin
      fill_status = cfg_rsp_status;
      fill_data = entry_get[fifo_head] ? cfg_rsp_data : entry_data[fifo_head];
    end
  end

  // RESPONSE SLOT
  logic         slot_clk;
  logic [3:0]   slot_sl;
  logic [15:0]  slot_slid;
  logic [15:0]  slot_lid;
  logic [175:0] slot_bth;
  logic [1:0]   slot_status;
  logic [143:0] slot_tail;
  logic [127:0] slot_data;
  logic [639:0] response_head;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (fill),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_sl <= entry_sl[fifo_head];
    slot_slid <= entry_slid[fifo_head];
    slot_lid <= reg_port_lid;
    slot_bth <= entry_bth[fifo_head];
    slot_status <= fill_status;
    slot_tail <= head_tail;
    slot_data <= fill_data;
  end

  // Bytes 0 to 79 of the response. Every later byte up to the ICRC is zero.
  assign response_head = {8'hF0, slot_sl, 4'b0010, slot_slid, 16'd72, slot_lid,
                          slot_bth[175:8], 8'h0A, slot_bth[7:0], 8'h81, 14'd0, slot_status, slot_tail, 96'd0, slot_data};

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_busy <= 1'b0;
    else if (fill)
      slot_busy <= 1'b1;
    else if (resp_done)
      slot_busy <= 1'b0;
  end

  // ICRC
  // The 284 bytes before the ICRC are fed four a cycle, 71 words, before the
  // response is offered. LRH VL and BTH byte 4 (packet byte 12) count as ones.
  logic        crc_active;
  logic [6:0]  crc_index;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word;
  logic [31:0] word_next;
  logic [31:0] crc_state;
  logic        crc_done;
  logic [31:0] icrc;
  logic [639:0] crc_head;

  assign crc_head = response_head | {8'hF0, 88'd0, 8'hFF, 536'd0};

  always_comb begin
    word_next = 32'd0;
    for (int w = 0; w < 20; w++) begin
      if (crc_index == 7'(w))
        word_next = crc_head[639 - 32*w -: 32];
    end
  end

  function automatic logic [31:0] crc32_word(input logic [31:0] state, input logic [31:0] data);
    logic [31:0] next;
    next = state;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) begin
        if (next[0] ^ data[31 - 8*b - 7 + i])
          next = (next >> 1) ^ 32'hEDB8_8320;
        else
          next = next >> 1;
      end
    end
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_active <= 1'b0;
      crc_index <= 7'd0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
      crc_done <= 1'b0;
    end else begin
      word_valid <= crc_active;
      word_last <= crc_active & (crc_index == 7'd70);
      if (fill) begin
        crc_active <= 1'b1;
        crc_index <= 7'd0;
        crc_done <= 1'b0;
      end else if (crc_active) begin
        crc_index <= crc_index + 7'd1;
        if (crc_index == 7'd70)
          crc_active <= 1'b0;
      end
      if (word_valid && word_last)
        crc_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (crc_active)
      word <= word_next;
  end

  always_ff @(posedge clk) begin
    if (fill)
      crc_state <= 32'hFFFF_FFFF;
    else if (word_valid)
      crc_state <= crc32_word(crc_state, word);
  end

  assign icrc = ~crc_state;
  assign resp_pending = slot_busy & crc_done;

  // RESPONSE BEATS
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (resp_beat_req),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    case (resp_beat_index)
      3'd0: resp_beat_data <= response_head[639:128];
      3'd1: resp_beat_data <= {response_head[127:0], 384'd0};
      3'd4: resp_beat_data <= {224'd0, icrc[7:0], icrc[15:8], icrc[23:16], icrc[31:24], 256'd0};
      default: resp_beat_data <= 512'd0;
    endcase
  end

endmodule
