package ipp_model_pkg;

  // SIZES
  localparam int NUM_FILTERS = 4;
  localparam int NUM_PORTS = 4;
  localparam int NUM_SLOTS = 8;
  localparam int TABLE_ENTRIES = 1024;
  localparam int FILTER_WORDS = 256;
  localparam int RESPONSE_BYTES = 290;

  // HASH SEEDS
  localparam logic [63:0] SEED_A = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] SEED_B = 64'hC2B2_AE3D_27D4_EB4F;
  localparam logic [63:0] SEED_F0 = 64'h1656_67B1_9E37_79F9;

  // MANAGEMENT CODES
  localparam logic [7:0] MGMT_CLASS = 8'h0A;
  localparam logic [7:0] METHOD_GET = 8'h01;
  localparam logic [7:0] METHOD_SET = 8'h02;
  localparam logic [7:0] METHOD_RESPONSE = 8'h81;
  localparam logic [15:0] ATTR_FILTER = 16'hFF10;
  localparam logic [15:0] ATTR_REGISTER = 16'hFF11;
  localparam logic [15:0] ATTR_ROUTE = 16'hFF12;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_UNSUPPORTED = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  // PORT REGISTERS
  localparam logic [7:0] REG_PORT_LID = 8'h00;
  localparam logic [7:0] REG_SL2VL = 8'h01;
  localparam logic [7:0] REG_PREFIX_LEN = 8'h02;
  localparam logic [7:0] REG_DEFAULT_ROUTE = 8'h03;
  localparam logic [7:0] REG_PORT_ID = 8'h04;
  localparam logic [7:0] REG_RX_PACKETS = 8'h10;
  localparam logic [7:0] REG_TX_PACKETS = 8'h11;
  localparam logic [7:0] REG_DROP_NO_GRH = 8'h12;
  localparam logic [7:0] REG_DROP_HOP_LIMIT = 8'h13;
  localparam logic [7:0] REG_DROP_NO_ROUTE = 8'h14;
  localparam logic [7:0] REG_DROP_BAD_VL = 8'h15;
  localparam logic [7:0] REG_DROP_VL15 = 8'h16;
  localparam logic [63:0] SL2VL_RESET = 64'h7654_3210_7654_3210;

  // FORWARD OUTCOMES
  localparam int FORWARDED = 0;
  localparam int DROP_NO_GRH = 1;
  localparam int DROP_HOP_LIMIT = 2;
  localparam int DROP_NO_ROUTE = 3;
  localparam int DROP_BAD_VL = 4;
  localparam int MANAGEMENT = 5;

  typedef byte unsigned bytes_t[$];

  typedef struct {
    logic [15:0] attribute;
    logic [15:0] address;
    logic [127:0] data;
  } config_op_t;

  // KEY AND HASH
  function automatic logic [63:0] prefix_mask(int len);
    if (len <= 0)
      return 64'h0;
    if (len >= 64)
      return '1;
    return ~(64'hFFFF_FFFF_FFFF_FFFF >> len);
  endfunction

  function automatic logic [63:0] hash_step(logic [63:0] x);
    logic [63:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 7);
    y = y ^ (y << 17);
    return y;
  endfunction

  function automatic logic [63:0] spec_hash(logic [63:0] seed, int nbits, logic [63:0] masked_key, logic [6:0] len);
    logic [63:0] x;
    logic [63:0] q;
    logic [6:0] r;
    logic [63:0] result;
    x = seed;
    result = '0;
    for (int j = 0; j < nbits; j++) begin
      x = hash_step(x);
      q = x;
      x = hash_step(x);
      r = x[6:0];
      result[j] = (^(masked_key & q)) ^ (^(len & r));
    end
    return result;
  endfunction

  // Bucket of one sub-table as the address of its slot 0, {sub, bank, row, slot}.
  function automatic int bucket_address(bit sub_table, logic [63:0] key, logic [6:0] len);
    logic [7:0] index;
    logic [63:0] h;
    h = spec_hash(sub_table ? SEED_B : SEED_A, 8, key & prefix_mask(int'(len)), len);
    index = h[7:0];
    return (int'(sub_table) << 9) | (int'(index[1:0]) << 7) | (int'(index[7:2]) << 1);
  endfunction

  function automatic logic [25:0] filter_hash(int filter, logic [63:0] key, logic [6:0] len);
    logic [63:0] h;
    h = spec_hash(SEED_F0 + 64'(filter), 26, key & prefix_mask(int'(len)), len);
    return h[25:0];
  endfunction

  function automatic logic [127:0] route_entry(logic [6:0] len, logic [63:0] prefix, logic [15:0] dlid, logic [5:0] dest);
    return {1'b1, len, prefix, dlid, dest, 34'h0};
  endfunction

  // CRC
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, byte unsigned data);
    crc = crc ^ {24'h0, data};
    for (int b = 0; b < 8; b++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, byte unsigned data);
    crc = crc ^ {8'h0, data};
    for (int b = 0; b < 8; b++)
      crc = crc[0] ? ((crc >> 1) ^ 16'hD008) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc;
    crc = '1;
    foreach (data[i])
      crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] icrc32(bytes_t pkt);
    logic [31:0] crc;
    byte unsigned value;
    byte unsigned header;
    bit global_route;
    int last;
    header = pkt[1];
    global_route = header[1:0] == 2'd3;
    last = pkt.size() - 7;
    crc = '1;
    for (int i = 0; i <= last; i++) begin
      value = pkt[i];
      if (global_route) begin
        if (i <= 11 || i == 15 || i == 52)
          value = 8'hFF;
      end else begin
        if (i == 0)
          value = value | 8'hF0;
        if (i == 12)
          value = 8'hFF;
      end
      crc = crc32_byte(crc, value);
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] vcrc16(bytes_t pkt);
    logic [15:0] crc;
    crc = '1;
    for (int i = 0; i < pkt.size() - 2; i++)
      crc = crc16_byte(crc, pkt[i]);
    return ~crc;
  endfunction

  function automatic bytes_t seal(bytes_t pkt);
    logic [31:0] icrc;
    logic [15:0] vcrc;
    int n;
    n = pkt.size();
    icrc = icrc32(pkt);
    pkt[n-6] = icrc[7:0];
    pkt[n-5] = icrc[15:8];
    pkt[n-4] = icrc[23:16];
    pkt[n-3] = icrc[31:24];
    vcrc = vcrc16(pkt);
    pkt[n-2] = vcrc[7:0];
    pkt[n-1] = vcrc[15:8];
    return pkt;
  endfunction

  function automatic bit icrc_ok(bytes_t pkt);
    int n;
    n = pkt.size();
    return icrc32(pkt) == {pkt[n-3], pkt[n-4], pkt[n-5], pkt[n-6]};
  endfunction

  function automatic bit vcrc_ok(bytes_t pkt);
    int n;
    n = pkt.size();
    return vcrc16(pkt) == {pkt[n-1], pkt[n-2]};
  endfunction

  // BEATS AND CELLS
  function automatic int cells(int beats);
    return (beats + 1) / 2;
  endfunction

  function automatic int num_beats(int nbytes);
    return (nbytes + 63) / 64;
  endfunction

  function automatic int last_mty(int nbytes);
    return num_beats(nbytes) * 64 - nbytes;
  endfunction

  // Bytes past the end of the packet are zero.
  function automatic logic [511:0] beat_data(bytes_t pkt, int beat);
    logic [511:0] data;
    int base;
    data = '0;
    base = beat * 64;
    for (int i = 0; i < 64; i++)
      if (base + i < pkt.size())
        data[511 - 8*i -: 8] = pkt[base + i];
    return data;
  endfunction

  function automatic logic [63:0] key_of(bytes_t pkt);
    logic [63:0] key;
    for (int i = 0; i < 8; i++)
      key[63 - 8*i -: 8] = pkt[32 + i];
    return key;
  endfunction

  // Deterministic byte stream for packet contents, independent of the simulator's generator.
  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // PACKET BUILDERS
  function automatic bytes_t make_data_packet(int vl, int sl, logic [15:0] dlid, logic [15:0] slid, bit grh, int hop,
                                             logic [63:0] dgid_prefix, int total_bytes, int seed);
    bytes_t pkt;
    logic [63:0] state;
    logic [63:0] word;
    logic [10:0] words;
    logic [15:0] payload;
    int bth;

    if (total_bytes < (grh ? 54 : 26) || total_bytes > 4224)
      $error("make_data_packet: %0d bytes is outside the packet sizes", total_bytes);

    // random fill
    state = mix64(64'(seed) ^ 64'h5DEE_CE66_D1A4_F00D);
    for (int i = 0; i < total_bytes; i++) begin
      if (i % 8 == 0) begin
        state = state + 64'h9E37_79B9_7F4A_7C15;
        word = mix64(state);
      end
      pkt.push_back(word[8*(i%8) +: 8]);
    end

    // LRH
    words = 11'((total_bytes - 2) / 4);
    pkt[0] = {4'(vl), 4'h0};
    pkt[1] = {4'(sl), 2'b00, grh ? 2'd3 : 2'd2};
    pkt[2] = dlid[15:8];
    pkt[3] = dlid[7:0];
    pkt[4] = {5'h0, words[10:8]};
    pkt[5] = words[7:0];
    pkt[6] = slid[15:8];
    pkt[7] = slid[7:0];

    // GRH
    bth = 8;
    if (grh) begin
      payload = 16'(total_bytes - 50);
      pkt[8] = {4'h6, pkt[8][3:0]};
      pkt[12] = payload[15:8];
      pkt[13] = payload[7:0];
      pkt[14] = 8'h1B;
      pkt[15] = 8'(hop);
      for (int i = 0; i < 8; i++)
        pkt[32 + i] = dgid_prefix[63 - 8*i -: 8];
      bth = 48;
    end

    // BTH opcode: RC send only
    pkt[bth] = 8'h04;
    return seal(pkt);
  endfunction

  function automatic bytes_t make_command(int sl, logic [15:0] slid, logic [15:0] dlid, logic [63:0] tid, bit set,
                                          logic [15:0] attribute, logic [15:0] address, logic [127:0] data);
    bytes_t pkt;
    for (int i = 0; i < RESPONSE_BYTES; i++)
      pkt.push_back(8'h00);

    // LRH, VL 15 and local
    pkt[0] = 8'hF0;
    pkt[1] = {4'(sl), 4'h2};
    pkt[2] = dlid[15:8];
    pkt[3] = dlid[7:0];
    pkt[5] = 8'd72;
    pkt[6] = slid[15:8];
    pkt[7] = slid[7:0];

    // BTH and DETH, UD send only to QP 1
    pkt[8] = 8'h64;
    pkt[10] = 8'hFF;
    pkt[11] = 8'hFF;
    pkt[15] = 8'h01;
    pkt[16] = tid[7:0];
    pkt[18] = tid[15:8];
    pkt[19] = tid[23:16];
    pkt[20] = 8'h80;
    pkt[21] = 8'h01;
    pkt[27] = 8'h01;

    // MAD header
    pkt[28] = 8'h01;
    pkt[29] = MGMT_CLASS;
    pkt[30] = 8'h01;
    pkt[31] = set ? METHOD_SET : METHOD_GET;
    for (int i = 0; i < 8; i++)
      pkt[36 + i] = tid[63 - 8*i -: 8];
    pkt[44] = attribute[15:8];
    pkt[45] = attribute[7:0];
    pkt[50] = address[15:8];
    pkt[51] = address[7:0];

    // data
    for (int i = 0; i < 16; i++)
      pkt[64 + i] = data[127 - 8*i -: 8];
    return seal(pkt);
  endfunction

  // ROUTE TABLE AND FILTERS
  class route_state;
    logic [127:0] route[TABLE_ENTRIES];
    logic [63:0] filter[NUM_FILTERS][FILTER_WORDS];

    function void clear_tables();
      foreach (route[i])
        route[i] = '0;
      foreach (filter[f, w])
        filter[f][w] = '0;
    endfunction

    function bit filter_hit(int f, logic [63:0] key, logic [6:0] len);
      logic [25:0] h;
      logic [63:0] word;
      h = filter_hash(f, key, len);
      word = filter[f][h[7:0]];
      return word[h[13:8]] && word[h[19:14]] && word[h[25:20]];
    endfunction

    function void filter_set(int f, logic [63:0] key, logic [6:0] len);
      logic [25:0] h;
      h = filter_hash(f, key, len);
      filter[f][h[7:0]][h[13:8]] = 1'b1;
      filter[f][h[7:0]][h[19:14]] = 1'b1;
      filter[f][h[7:0]][h[25:20]] = 1'b1;
    endfunction

    function bit entry_matches(logic [127:0] entry, logic [63:0] key, logic [6:0] len);
      return entry[127] && entry[126:120] == len && ((entry[119:56] ^ key) & prefix_mask(int'(len))) == 64'h0;
    endfunction

    // One probe reads both buckets; A before B, slot 0 before slot 1.
    function bit probe(logic [63:0] key, logic [6:0] len, output logic [15:0] dlid, output logic [5:0] dest);
      logic [127:0] entry;
      int base;
      dlid = '0;
      dest = '0;
      for (int sub_table = 0; sub_table < 2; sub_table++) begin
        base = bucket_address(sub_table[0], key, len);
        for (int slot = 0; slot < 2; slot++) begin
          entry = route[base + slot];
          if (entry_matches(entry, key, len)) begin
            dlid = entry[55:40];
            dest = entry[39:34];
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction
  endclass

  // REFERENCE MODEL
  class ipp_model extends route_state;
    logic [3:0] group_id;
    logic [15:0] port_lid[NUM_PORTS];
    logic [63:0] sl2vl[NUM_PORTS];
    logic [63:0] prefix_len[NUM_PORTS];
    logic [63:0] default_route[NUM_PORTS];
    logic [31:0] rx[NUM_PORTS];
    logic [31:0] tx[NUM_PORTS];
    logic [31:0] drop_no_grh[NUM_PORTS];
    logic [31:0] drop_hop_limit[NUM_PORTS];
    logic [31:0] drop_no_route[NUM_PORTS];
    logic [31:0] drop_bad_vl[NUM_PORTS];
    logic [31:0] drop_vl15[NUM_PORTS];

    function new();
      group_id = '0;
      reset();
    endfunction

    function void reset();
      clear_tables();
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_lid[p] = '0;
        sl2vl[p] = SL2VL_RESET;
        prefix_len[p] = '0;
        default_route[p] = '0;
        rx[p] = '0;
        tx[p] = '0;
        drop_no_grh[p] = '0;
        drop_hop_limit[p] = '0;
        drop_no_route[p] = '0;
        drop_bad_vl[p] = '0;
        drop_vl15[p] = '0;
      end
    endfunction

    function logic [5:0] port_id(int port);
      return {group_id, 2'(port)};
    endfunction

    function int map_vl(int port, int sl);
      return int'(sl2vl[port][4*sl +: 4]);
    endfunction

    // Register value as a Get reads it; exists is 0 for an address without a register.
    function logic [63:0] read_register(int port, logic [7:0] address, output bit exists);
      exists = 1'b1;
      case (address)
        REG_PORT_LID: return {48'h0, port_lid[port]};
        REG_SL2VL: return sl2vl[port];
        REG_PREFIX_LEN: return prefix_len[port];
        REG_DEFAULT_ROUTE: return default_route[port];
        REG_PORT_ID: return {58'h0, port_id(port)};
        REG_RX_PACKETS: return {32'h0, rx[port]};
        REG_TX_PACKETS: return {32'h0, tx[port]};
        REG_DROP_NO_GRH: return {32'h0, drop_no_grh[port]};
        REG_DROP_HOP_LIMIT: return {32'h0, drop_hop_limit[port]};
        REG_DROP_NO_ROUTE: return {32'h0, drop_no_route[port]};
        REG_DROP_BAD_VL: return {32'h0, drop_bad_vl[port]};
        REG_DROP_VL15: return {32'h0, drop_vl15[port]};
        default: begin
          exists = 1'b0;
          return 64'h0;
        end
      endcase
    endfunction

    // Returns the status of a Set of one register in one port.
    function logic [1:0] write_register(int port, logic [7:0] address, logic [63:0] value);
      case (address)
        REG_PORT_LID: port_lid[port] = value[15:0];
        REG_SL2VL: sl2vl[port] = value;
        REG_PREFIX_LEN: prefix_len[port] = value;
        REG_DEFAULT_ROUTE: default_route[port] = value & 64'h0000_0001_003F_FFFF;
        default: return STATUS_BAD_ADDRESS;
      endcase
      return STATUS_OK;
    endfunction

    // Status and read data of one Get or Set, as the group executes it.
    function logic [1:0] execute(int port, logic [7:0] method, logic [15:0] attribute, logic [15:0] address,
                                 logic [127:0] data, output logic [127:0] read_data);
      bit set;
      bit exists;
      logic [63:0] value;
      logic [3:0] target;
      read_data = '0;
      if (method != METHOD_GET && method != METHOD_SET)
        return STATUS_UNSUPPORTED;
      set = method == METHOD_SET;
      case (attribute)
        ATTR_FILTER: begin
          if (!set)
            return STATUS_UNSUPPORTED;
          if (int'(address) >= NUM_FILTERS * FILTER_WORDS)
            return STATUS_BAD_ADDRESS;
          filter[int'(address) >> 8][address[7:0]] = data[127:64];
          return STATUS_OK;
        end
        ATTR_REGISTER: begin
          if (!set) begin
            value = read_register(port, address[7:0], exists);
            if (!exists)
              return STATUS_BAD_ADDRESS;
            read_data = {value, 64'h0};
            return STATUS_OK;
          end
          target = address[15:12];
          if (target > 4'd3 && target != 4'd15)
            return STATUS_BAD_ADDRESS;
          if (address[11:8] != 4'd0)
            return STATUS_BAD_ADDRESS;
          if (!(address[7:0] inside {REG_PORT_LID, REG_SL2VL, REG_PREFIX_LEN, REG_DEFAULT_ROUTE}))
            return STATUS_BAD_ADDRESS;
          for (int p = 0; p < NUM_PORTS; p++)
            if (target == 4'd15 || int'(target) == p)
              void'(write_register(p, address[7:0], data[127:64]));
          return STATUS_OK;
        end
        ATTR_ROUTE: begin
          if (int'(address) >= TABLE_ENTRIES)
            return STATUS_BAD_ADDRESS;
          if (set)
            route[address[9:0]] = data;
          else
            read_data = route[address[9:0]];
          return STATUS_OK;
        end
        default: return STATUS_UNSUPPORTED;
      endcase
    endfunction

    function bytes_t command(int port, bytes_t cmd, output bit answered);
      bytes_t response;
      byte unsigned header;
      logic [7:0] method;
      logic [15:0] attribute;
      logic [15:0] address;
      logic [127:0] data;
      logic [127:0] read_data;
      logic [127:0] response_data;
      logic [1:0] status;

      answered = 1'b0;
      rx[port] = rx[port] + 1;

      // screening
      header = cmd.size() > 1 ? cmd[1] : 8'h00;
      if (cmd.size() <= 64 || header[1:0] != 2'd2 || cmd[29] != MGMT_CLASS) begin
        drop_vl15[port] = drop_vl15[port] + 1;
        return response;
      end

      // fields, bytes past the end taken as zero
      method = cmd[31];
      attribute = {cmd[44], cmd[45]};
      address = {cmd[50], cmd[51]};
      data = '0;
      for (int i = 0; i < 16; i++)
        if (64 + i < cmd.size())
          data[127 - 8*i -: 8] = cmd[64 + i];

      status = execute(port, method, attribute, address, data, read_data);
      response_data = method == METHOD_SET ? data : read_data;

      // response
      for (int i = 0; i < RESPONSE_BYTES; i++)
        response.push_back(8'h00);
      response[0] = 8'hF0;
      response[1] = {header[7:4], 4'h2};
      response[2] = cmd[6];
      response[3] = cmd[7];
      response[5] = 8'd72;
      response[6] = port_lid[port][15:8];
      response[7] = port_lid[port][7:0];
      for (int i = 8; i < 32; i++)
        response[i] = cmd[i];
      response[31] = METHOD_RESPONSE;
      response[33] = {6'h0, status};
      for (int i = 34; i < 52; i++)
        response[i] = cmd[i];
      for (int i = 0; i < 16; i++)
        response[64 + i] = response_data[127 - 8*i -: 8];

      tx[port] = tx[port] + 1;
      answered = 1'b1;
      return seal(response);
    endfunction

    // A command dropped because two commands already wait in its port.
    function void command_overflow(int port);
      rx[port] = rx[port] + 1;
      drop_vl15[port] = drop_vl15[port] + 1;
    endfunction

    // Slot-order lookup without the result cache, which never changes a result.
    function void lookup(int port, logic [63:0] key, output bit found, output logic [15:0] dlid, output logic [5:0] dest,
                         output int probes);
      logic [7:0] field;
      found = 1'b0;
      dlid = '0;
      dest = '0;
      probes = 0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        field = prefix_len[port][8*s +: 8];
        if (!field[7])
          continue;
        if (s < NUM_FILTERS && !filter_hit(s, key, field[6:0]))
          continue;
        probes++;
        if (probe(key, field[6:0], dlid, dest)) begin
          found = 1'b1;
          return;
        end
      end
    endfunction

    function int forward(int port, bytes_t pkt, output bytes_t out, output int mapped_vl, output logic [5:0] dest);
      return forward_with_map(port, pkt, sl2vl[port], out, mapped_vl, dest);
    endfunction

    // Forwarding with the SL2VL map that was in force when the first beat arrived.
    function int forward_with_map(int port, bytes_t pkt, logic [63:0] map, output bytes_t out, output int mapped_vl,
                                  output logic [5:0] dest);
      byte unsigned header;
      byte unsigned hop;
      logic [15:0] dlid;
      bit found;
      int probes;
      int arrival_vl;
      int n;

      out = {};
      dest = '0;
      header = pkt[0];
      arrival_vl = int'(header[7:4]);
      header = pkt[1];
      mapped_vl = int'(map[4*header[7:4] +: 4]);
      if (arrival_vl == 15)
        return MANAGEMENT;
      rx[port] = rx[port] + 1;

      // checks in counter order
      if (header[1:0] != 2'd3) begin
        drop_no_grh[port] = drop_no_grh[port] + 1;
        return DROP_NO_GRH;
      end
      hop = pkt[15];
      if (hop < 8'd2) begin
        drop_hop_limit[port] = drop_hop_limit[port] + 1;
        return DROP_HOP_LIMIT;
      end
      if (mapped_vl >= 8) begin
        drop_bad_vl[port] = drop_bad_vl[port] + 1;
        return DROP_BAD_VL;
      end
      lookup(port, key_of(pkt), found, dlid, dest, probes);
      if (!found) begin
        if (!default_route[port][32]) begin
          drop_no_route[port] = drop_no_route[port] + 1;
          return DROP_NO_ROUTE;
        end
        dlid = default_route[port][15:0];
        dest = default_route[port][21:16];
      end
      // rewrite
      out = pkt;
      header = out[0];
      out[0] = {4'(mapped_vl), header[3:0]};
      out[2] = dlid[15:8];
      out[3] = dlid[7:0];
      out[6] = port_lid[port][15:8];
      out[7] = port_lid[port][7:0];
      out[15] = hop - 8'd1;
      n = out.size();
      {out[n-1], out[n-2]} = vcrc16(out);
      tx[port] = tx[port] + 1;
      return FORWARDED;
    endfunction

    function int cells(int beats);
      return (beats + 1) / 2;
    endfunction
  endclass

  // ROUTE LOADER
  class route_loader extends route_state;
    int lengths[NUM_SLOTS];           // length of each PREFIX_LEN slot, -1 when disabled
    logic [6:0] route_len[$];
    logic [63:0] route_prefix[$];
    logic [15:0] route_dlid[$];
    logic [5:0] route_dest[$];
    int route_address[$];
    int owner[TABLE_ENTRIES];         // route held by each entry, -1 when free
    config_op_t ops[$];
    int search_bound;                 // longest move chain tried
    int relocated_routes;             // routes that needed at least one move
    int moves;                        // entry moves over all insertions
    int longest_chain;
    int failures;
    logic [63:0] random_state;

    function new(int seed = 1);
      reseed(seed);
      search_bound = 12;
      clear();
    endfunction

    function void reseed(int seed);
      random_state = mix64(64'(seed));
    endfunction

    function void clear();
      clear_tables();
      foreach (lengths[s])
        lengths[s] = -1;
      foreach (owner[i])
        owner[i] = -1;
      route_len.delete();
      route_prefix.delete();
      route_dlid.delete();
      route_dest.delete();
      route_address.delete();
      ops.delete();
      relocated_routes = 0;
      moves = 0;
      longest_chain = 0;
      failures = 0;
    endfunction

    function logic [63:0] next_random();
      random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(random_state);
    endfunction

    // Lengths in slot order, longest first as software must fill them.
    function void set_lengths(int lens[$]);
      foreach (lengths[s])
        lengths[s] = s < lens.size() ? lens[s] : -1;
    endfunction

    function logic [63:0] prefix_len_value();
      logic [63:0] value;
      value = '0;
      foreach (lengths[s])
        if (lengths[s] >= 0)
          value[8*s +: 8] = {1'b1, 7'(lengths[s])};
      return value;
    endfunction

    function int slot_of_length(int len);
      foreach (lengths[s])
        if (lengths[s] == len)
          return s;
      return -1;
    endfunction

    function int num_routes();
      return route_len.size();
    endfunction

    function logic [127:0] entry_of(int r);
      return route_entry(route_len[r], route_prefix[r], route_dlid[r], route_dest[r]);
    endfunction

    function void write_entry(int address, int r);
      route[address] = r < 0 ? 128'h0 : entry_of(r);
      owner[address] = r;
      if (r >= 0)
        route_address[r] = address;
      ops.push_back('{ATTR_ROUTE, 16'(address), route[address]});
    endfunction

    function int other_bucket(int r, int address);
      int base_a;
      base_a = bucket_address(1'b0, route_prefix[r], route_len[r]);
      if ((address & ~1) == base_a)
        return bucket_address(1'b1, route_prefix[r], route_len[r]);
      return base_a;
    endfunction

    function int free_slot(int base);
      for (int slot = 0; slot < 2; slot++)
        if (owner[base + slot] < 0)
          return base + slot;
      return -1;
    endfunction

    function int free_count(int base);
      return int'(owner[base] < 0) + int'(owner[base + 1] < 0);
    endfunction

    // Places route r. Free room goes to the emptier bucket, A on a tie. With both buckets full a
    // breadth-first search finds the shortest chain of moves, each entry to its other bucket.
    function bit place(int r);
      int base[2];
      int node_slot[$];
      int node_parent[$];
      int node_depth[$];
      bit visited[TABLE_ENTRIES];
      int chain[$];
      int target;
      int found;
      int other;
      int free;

      base[0] = bucket_address(1'b0, route_prefix[r], route_len[r]);
      base[1] = bucket_address(1'b1, route_prefix[r], route_len[r]);
      if (free_count(base[0]) > 0 || free_count(base[1]) > 0) begin
        target = free_count(base[1]) > free_count(base[0]) ? free_slot(base[1]) : free_slot(base[0]);
        write_entry(target, r);
        return 1'b1;
      end

      if (search_bound < 1) begin
        failures++;
        return 1'b0;
      end

      // search
      foreach (visited[i])
        visited[i] = 1'b0;
      for (int b = 0; b < 2; b++)
        for (int slot = 0; slot < 2; slot++) begin
          node_slot.push_back(base[b] + slot);
          node_parent.push_back(-1);
          node_depth.push_back(1);
          visited[base[b] + slot] = 1'b1;
        end
      found = -1;
      free = -1;
      for (int n = 0; n < node_slot.size() && found < 0; n++) begin
        other = other_bucket(owner[node_slot[n]], node_slot[n]);
        free = free_slot(other);
        if (free >= 0) begin
          found = n;
        end else if (node_depth[n] < search_bound) begin
          for (int slot = 0; slot < 2; slot++)
            if (!visited[other + slot]) begin
              visited[other + slot] = 1'b1;
              node_slot.push_back(other + slot);
              node_parent.push_back(n);
              node_depth.push_back(node_depth[n] + 1);
            end
        end
      end
      if (found < 0) begin
        failures++;
        return 1'b0;
      end

      // moves from the free end back to the new route, so every moved route stays visible
      for (int n = found; n >= 0; n = node_parent[n])
        chain.push_front(node_slot[n]);
      for (int i = chain.size() - 1; i >= 0; i--)
        write_entry(i == chain.size() - 1 ? free : chain[i + 1], owner[chain[i]]);
      write_entry(chain[0], r);
      relocated_routes++;
      moves += chain.size();
      if (chain.size() > longest_chain)
        longest_chain = chain.size();
      return 1'b1;
    endfunction

    // Adds one route and queues its entry Sets, then its filter word Set.
    function bit insert(int len, logic [63:0] prefix, logic [15:0] dlid, logic [5:0] dest);
      logic [15:0] old_dlid;
      logic [5:0] old_dest;
      logic [25:0] h;
      int r;
      int s;
      if (probe(prefix, 7'(len), old_dlid, old_dest))
        return 1'b0;
      r = route_len.size();
      route_len.push_back(7'(len));
      route_prefix.push_back(prefix & prefix_mask(len));
      route_dlid.push_back(dlid);
      route_dest.push_back(dest);
      route_address.push_back(-1);
      if (!place(r)) begin
        void'(route_len.pop_back());
        void'(route_prefix.pop_back());
        void'(route_dlid.pop_back());
        void'(route_dest.pop_back());
        void'(route_address.pop_back());
        return 1'b0;
      end
      s = slot_of_length(len);
      if (s >= 0 && s < NUM_FILTERS) begin
        filter_set(s, prefix, 7'(len));
        h = filter_hash(s, prefix, 7'(len));
        ops.push_back('{ATTR_FILTER, 16'((s << 8) | int'(h[7:0])), {filter[s][h[7:0]], 64'h0}});
      end
      return 1'b1;
    endfunction

    // Random routes spread evenly over the enabled lengths; returns how many were placed.
    function int load_random(int count);
      int enabled[$];
      int placed;
      int tries;
      int len;
      logic [63:0] value;
      foreach (lengths[s])
        if (lengths[s] >= 0)
          enabled.push_back(lengths[s]);
      placed = 0;
      tries = 0;
      while (placed < count && tries < 4 * count && enabled.size() > 0) begin
        len = enabled[placed % enabled.size()];
        value = next_random();
        if (insert(len, value & prefix_mask(len), value[15:0] ^ value[63:48], value[37:32]))
          placed++;
        tries++;
      end
      return placed;
    endfunction

    // Sets whole words of one filter to ones, so keys hashing there pass that slot falsely.
    function void add_decoy_words(int f, int count);
      logic [7:0] word;
      int added;
      added = 0;
      for (int tries = 0; tries < 4096 && added < count; tries++) begin
        word = next_random()[7:0];
        if (filter[f][word] != '1) begin
          filter[f][word] = '1;
          ops.push_back('{ATTR_FILTER, 16'((f << 8) | int'(word)), {64'hFFFF_FFFF_FFFF_FFFF, 64'h0}});
          added++;
        end
      end
    endfunction

    // Fills filter f with ones, as needed before its slot's length changes.
    function void fill_filter(int f);
      for (int w = 0; w < FILTER_WORDS; w++) begin
        filter[f][w] = '1;
        ops.push_back('{ATTR_FILTER, 16'((f << 8) | w), {64'hFFFF_FFFF_FFFF_FFFF, 64'h0}});
      end
    endfunction

    function bytes_t op_command(int index, int sl, logic [15:0] slid, logic [15:0] dlid, logic [63:0] tid);
      return make_command(sl, slid, dlid, tid, 1'b1, ops[index].attribute, ops[index].address, ops[index].data);
    endfunction

    // A key inside route r's prefix, with random bits below its length.
    function logic [63:0] key_for(int r);
      return route_prefix[r] | (next_random() & ~prefix_mask(int'(route_len[r])));
    endfunction

    // Filter slot f passes the key although no route of its length matches it.
    function bit false_positive(logic [63:0] key, int f);
      logic [15:0] dlid;
      logic [5:0] dest;
      if (f >= NUM_FILTERS || lengths[f] < 0)
        return 1'b0;
      if (!filter_hit(f, key, 7'(lengths[f])))
        return 1'b0;
      return !probe(key, 7'(lengths[f]), dlid, dest);
    endfunction

    // Probes of a lookup with this loader's lengths and tables, as the model counts them.
    function int probes_for(logic [63:0] key);
      logic [15:0] dlid;
      logic [5:0] dest;
      int probes;
      probes = 0;
      foreach (lengths[s]) begin
        if (lengths[s] < 0)
          continue;
        if (s < NUM_FILTERS && !filter_hit(s, key, 7'(lengths[s])))
          continue;
        probes++;
        if (probe(key, 7'(lengths[s]), dlid, dest))
          return probes;
      end
      return probes;
    endfunction

    // A key of route r whose lookup takes at least one retry probe, searched over its free low bits.
    function logic [63:0] retry_key_for(int r, int max_tries, output bit ok);
      logic [63:0] key;
      ok = 1'b0;
      key = route_prefix[r];
      for (int i = 0; i < max_tries; i++) begin
        key = key_for(r);
        if (probes_for(key) > 1) begin
          ok = 1'b1;
          return key;
        end
      end
      return key;
    endfunction
  endclass

endpackage
