module ipp_group_tb;
  import ipp_model_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  // BENCH CONSTANTS
  localparam int PORTS = 4;
  localparam logic [3:0] GROUP_ID = 4'd9;
  localparam int RESET_MIN = 16;
  localparam int OUTPUT_SETTLE = 5;         // four reset flops, then the output flops
  localparam int INIT_EARLIEST = 260;       // reset release to link_ready: four flops and 256 cycles
  localparam int INIT_LATEST = 264;
  localparam int OUTSTANDING_LIMIT = 12;
  localparam int SHARED_REQUESTS = 3;
  localparam int GRANT_LIMIT = 9;
  localparam int STALL_LIMIT = 5000;
  localparam int RETRO_WINDOW = 24;
  localparam int RESPONSE_LIMIT = 1000;     // command to response under load, with the arbiter granting at once
  localparam int BUFFER_CELLS = 256;
  localparam int BUFFER_PACKETS = 32;
  localparam int SHARED_CELLS = 117;
  localparam int SHARED_PACKETS = 23;
  localparam int SHARED_CODE = 14;
  localparam int LONE_HEAVY = 8;            // heavy packets that fill a write queue once
  localparam int REORDER_STOCK = 20;        // heavy packets stocked before the reordered grants
  localparam int HOLD_LIMIT = 40;           // link_ready low in a row outside reset, at most
  localparam int HOLD_STOCK = 30;           // one-beat packets stocked in half 0, all data credits but VL 0's
  localparam int FULL_QUEUE_STOCK = 16;     // one-beat packets stocked in half 0, leaving shared credits
  localparam int FULL_QUEUE_OFFSET = 5;     // release of that stock to the link's next packets, mid-way in 1 to 10
  localparam int BACKLOG_PACKETS = 24;      // one-beat packets stocked on one VL, its reserved tag and the 23 shared
  localparam int BACKLOG_SETTLE = 80;       // last beat of the stock to its release, every lookup done
  localparam int BACKLOG_RUN = 12;          // requests of the stock read from the result RAM
  localparam int BACKLOG_SPAN = 17;         // their first to last request at two in every three cycles
  localparam int SLOW_COMMAND_WAIT = 40;    // first beat of a slow command to its second
  localparam int FULL_LAST_BYTES = 2814;    // 44 beats, the 22 cells left to VL 7 once VL 0 to 6 hold 4 KB each
  localparam int LATE_WRITE_OFFSET = 3;     // release of a half 0 stock to the next one-beat packets
  localparam int SPLICE_STOCK = 10;         // three-beat packets that go back as segments, on VL 0 to 3
  localparam int SPLICE_DROPS = 17;         // dropped four-beat packets on VL 4 to 6, the shared packet credits left
  localparam int SPLICE_SETTLE = 20;        // last beat of the drops to the release, every drop stored
  localparam int OVERFLOW_ROUNDS = 8;       // arrangements of held VLs, one-beat packets and drops
  localparam logic [63:0] OVERFLOW_SEED = 64'h5E6;  // draws the arrangements after the first
  localparam int OVERFLOW_SETTLE = 80;      // last beat of the drops to the release, the cell cache refilled
  localparam int CREDIT_IDLE_WINDOW = 100;  // port idle to its last credit message, at most
  localparam int SLOT_HOLDERS = 10;         // VL 7 packets to a blocked output, four requests, two prepared, four held
  localparam int SLOT_PAIRS = 40;           // pairs of one-beat packets, VL 0 and VL 1 in turn
  localparam int SLOT_DROP_EVERY = 4;       // routed packets between two dropped ones
  localparam int SLOT_STOCK = 13;           // one-beat packets on VL 0 behind held grants, three of them in the RAM
  localparam int SLOT_DROPS = 24;           // dropped one-beat packets held at the link behind the stock
  localparam int SLOT_LINK_DELAY = 2;       // release of the grants to the link's first drop
  localparam int CONTENTION_SEED = 28;      // loader seed of the first arrangement of keys
  localparam int CONTENTION_BLOCK = 21;     // keys among which one takes a retry probe, 4.76%
  localparam int CONTENTION_BLOCKS = 12;    // blocks a port, 252 keys
  localparam int CONTENTION_SETTLE = 300;   // traffic start to the first window
  localparam int CONTENTION_WINDOW = 1000;  // cycles of each window, one beat a cycle at line rate
  localparam int SCAN_ARRANGEMENTS = 3;     // mid-traffic scan shifts, each followed by a reset
  localparam int SCAN_SEED = 4000;          // $urandom seed of the first arrangement
  localparam int SCAN_CYCLES = 80;          // scan_en high
  localparam int SCAN_TO_RESET = 2;         // scan_en falling to rst_n falling

  // CLOCK, RESET AND PINS
  real period_ns;
  logic clk;
  logic rst_n;

  logic         link_valid     [PORTS];
  logic [511:0] link_data      [PORTS];
  logic         link_sop       [PORTS];
  logic         link_eop       [PORTS];
  logic [5:0]   link_mty       [PORTS];
  logic         link_ready     [PORTS];
  logic         credit_valid   [PORTS];
  logic [3:0]   credit_vl      [PORTS];
  logic [8:0]   credit_cells   [PORTS];
  logic [5:0]   credit_packets [PORTS];
  logic         sw_valid       [PORTS];
  logic         sw_sop         [PORTS];
  logic         sw_eop         [PORTS];
  logic [511:0] sw_data        [PORTS];
  logic [5:0]   sw_mty         [PORTS];
  logic         req_valid      [PORTS];
  logic [5:0]   req_dest       [PORTS];
  logic [3:0]   req_vl         [PORTS];
  logic [6:0]   req_beats      [PORTS];
  logic         gnt_valid      [PORTS];
  logic [3:0]   gnt_vl         [PORTS];
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  ipp_group dut (
    .clk(clk),
    .rst_n(rst_n),
    .group_id(GROUP_ID),
    .link0_valid(link_valid[0]),
    .link0_data(link_data[0]),
    .link0_sop(link_sop[0]),
    .link0_eop(link_eop[0]),
    .link0_mty(link_mty[0]),
    .link0_ready(link_ready[0]),
    .link0_credit_valid(credit_valid[0]),
    .link0_credit_vl(credit_vl[0]),
    .link0_credit_cells(credit_cells[0]),
    .link0_credit_packets(credit_packets[0]),
    .sw0_valid(sw_valid[0]),
    .sw0_sop(sw_sop[0]),
    .sw0_eop(sw_eop[0]),
    .sw0_data(sw_data[0]),
    .sw0_mty(sw_mty[0]),
    .arb0_req_valid(req_valid[0]),
    .arb0_req_dest(req_dest[0]),
    .arb0_req_vl(req_vl[0]),
    .arb0_req_beats(req_beats[0]),
    .arb0_gnt_valid(gnt_valid[0]),
    .arb0_gnt_vl(gnt_vl[0]),
    .link1_valid(link_valid[1]),
    .link1_data(link_data[1]),
    .link1_sop(link_sop[1]),
    .link1_eop(link_eop[1]),
    .link1_mty(link_mty[1]),
    .link1_ready(link_ready[1]),
    .link1_credit_valid(credit_valid[1]),
    .link1_credit_vl(credit_vl[1]),
    .link1_credit_cells(credit_cells[1]),
    .link1_credit_packets(credit_packets[1]),
    .sw1_valid(sw_valid[1]),
    .sw1_sop(sw_sop[1]),
    .sw1_eop(sw_eop[1]),
    .sw1_data(sw_data[1]),
    .sw1_mty(sw_mty[1]),
    .arb1_req_valid(req_valid[1]),
    .arb1_req_dest(req_dest[1]),
    .arb1_req_vl(req_vl[1]),
    .arb1_req_beats(req_beats[1]),
    .arb1_gnt_valid(gnt_valid[1]),
    .arb1_gnt_vl(gnt_vl[1]),
    .link2_valid(link_valid[2]),
    .link2_data(link_data[2]),
    .link2_sop(link_sop[2]),
    .link2_eop(link_eop[2]),
    .link2_mty(link_mty[2]),
    .link2_ready(link_ready[2]),
    .link2_credit_valid(credit_valid[2]),
    .link2_credit_vl(credit_vl[2]),
    .link2_credit_cells(credit_cells[2]),
    .link2_credit_packets(credit_packets[2]),
    .sw2_valid(sw_valid[2]),
    .sw2_sop(sw_sop[2]),
    .sw2_eop(sw_eop[2]),
    .sw2_data(sw_data[2]),
    .sw2_mty(sw_mty[2]),
    .arb2_req_valid(req_valid[2]),
    .arb2_req_dest(req_dest[2]),
    .arb2_req_vl(req_vl[2]),
    .arb2_req_beats(req_beats[2]),
    .arb2_gnt_valid(gnt_valid[2]),
    .arb2_gnt_vl(gnt_vl[2]),
    .link3_valid(link_valid[3]),
    .link3_data(link_data[3]),
    .link3_sop(link_sop[3]),
    .link3_eop(link_eop[3]),
    .link3_mty(link_mty[3]),
    .link3_ready(link_ready[3]),
    .link3_credit_valid(credit_valid[3]),
    .link3_credit_vl(credit_vl[3]),
    .link3_credit_cells(credit_cells[3]),
    .link3_credit_packets(credit_packets[3]),
    .sw3_valid(sw_valid[3]),
    .sw3_sop(sw_sop[3]),
    .sw3_eop(sw_eop[3]),
    .sw3_data(sw_data[3]),
    .sw3_mty(sw_mty[3]),
    .arb3_req_valid(req_valid[3]),
    .arb3_req_dest(req_dest[3]),
    .arb3_req_vl(req_vl[3]),
    .arb3_req_beats(req_beats[3]),
    .arb3_gnt_valid(gnt_valid[3]),
    .arb3_gnt_vl(gnt_vl[3]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // TRANSACTIONS
  // Members start from stated values, because gate-level runs fill the bench's variables at random.
  class outcome;
    bytes_t bytes = {};
    logic [5:0] dest = '0;
  endclass

  // A packet the group must send on sw, from its arrival to its last beat there.
  class flight;
    int port = 0;
    int vl = 0;
    int arrival_vl = 0;
    int beats = 0;
    int cells = 0;
    bit response = 1'b0;
    bit changes_state = 1'b0;
    int counter = -1;                       // counter register offset of a counter Get
    longint low = 0;
    longint high = 0;
    outcome outcomes[$] = {};
    longint arrival = -1;
    longint first_beat = -1;
    longint last_beat = -1;
    longint requested = -1;
    longint granted = -1;
  endclass

  // A packet offered by the link layer.
  class offer;
    int port = 0;
    bytes_t bytes = {};
    int vl = 0;
    int beats = 0;
    int cells = 0;
    int gap_percent = 0;
    int second_beat_wait = 0;               // cycles from the first beat to the second, at least
    bit management = 1'b0;
    longint first_beat = -1;
    longint last_beat = -1;
    int reason = -1;
    int mapped_vl = -1;
    flight expected = null;
  endclass

  // STATE
  ipp_model model;
  ipp_model model_before;                   // state before the oldest unanswered Set
  int sets_pending;
  string test_name;
  longint now;
  longint serial;
  longint cycle_limit;
  longint last_progress;

  // reset sequencer
  int reset_length_request;
  int reset_left;
  bit ever_reset;
  longint reset_cycle;
  longint release_cycle;
  bit next_rst_n;
  bit next_scan_en;
  bit outputs_unchecked;                    // from scan_en rising to the next reset, when the outputs mean nothing

  // link layer
  offer data_queue[PORTS][8][$];
  offer command_queue[PORTS][$];
  offer current[PORTS];
  int beat_index[PORTS];
  int reserve_cells[PORTS][16];
  int reserve_packets[PORTS][16];
  int shared_cells[PORTS];
  int shared_packets[PORTS];
  int flight_cells[PORTS][16];
  int flight_packets[PORTS][16];
  longint returnable_cells[PORTS][16];
  longint returnable_packets[PORTS][16];
  longint returned_cells[PORTS][16];
  longint returned_packets[PORTS][16];
  int advertised[PORTS];
  bit vls_in_turn;                          // data VLs sent in round robin, not at random
  int turn_vl[PORTS];
  int send_order[PORTS][$];                 // data VLs to send from in this order, ahead of any other
  bit ready_seen[PORTS];
  longint ready_cycle[PORTS];
  int ready_low_run[PORTS];
  longint ready_fell[PORTS];                // first cycle of the latest run of link_ready low
  int ready_low_longest[PORTS];
  longint ready_low_cycles[PORTS];
  bit data_paused[PORTS];
  int command_limit[PORTS];
  int unanswered[PORTS];
  bit next_link_valid[PORTS];
  logic [511:0] next_link_data[PORTS];
  bit next_link_sop[PORTS];
  bit next_link_eop[PORTS];
  logic [5:0] next_link_mty[PORTS];

  // traffic generators
  bit traffic_on[PORTS];
  int traffic_depth;
  int traffic_vls[PORTS][$];
  int traffic_min_bytes[PORTS][8];
  int traffic_max_bytes[PORTS][8];
  logic [63:0] traffic_keys[PORTS][8][$];
  int traffic_key_next[PORTS][8];
  int traffic_gap[PORTS];
  int traffic_hop;
  int traffic_retry_probes;
  int traffic_lookups;
  bit count_probes;

  // expectations
  flight unrequested[PORTS][16][$];
  flight outstanding[PORTS][$];
  flight granted_list[PORTS][$];
  offer recent[$];

  // switch-core monitor
  bit sw_busy[PORTS];
  bytes_t sw_bytes[PORTS];
  flight sw_flight[PORTS];
  int sw_beats[PORTS];
  longint delivered[PORTS][16];
  longint dest_count[PORTS][64];

  // arbiter model
  bit fastest;
  int grant_percent;
  int grant_delay;                          // cycles from a request at the pins to its grant, 0 for off
  bit dest_blocked[64];
  longint grant_allowed[PORTS];
  bit grants_held[PORTS];
  int grant_order[PORTS][$];               // VLs to grant in this order, whatever their destinations
  int favored_vl[PORTS];                    // VL granted ahead of the others when it has a request, -1 for none
  bit next_gnt_valid[PORTS];
  logic [3:0] next_gnt_vl[PORTS];

  // counters as the bench sees them
  longint rx_started[PORTS];
  longint rx_done[PORTS];
  longint tx_started[PORTS];
  longint tx_done[PORTS];
  longint drops[PORTS][5];
  longint drops_idle[PORTS][5];
  longint lookup_starts[PORTS];
  longint beats_accepted[PORTS];
  longint odd_packets[PORTS];               // packets of an odd beat count since reset, each with a lone beat

  // figures
  int latency_max;
  int grant_to_data_max;
  int response_max;
  int response_limit;                       // 0 while the arbiter may hold responses back

  // CHECKS
  function automatic void fail(string message);
    $display("[cycle %0d] %s: %s", now, test_name, message);
    $display("BENCH FAIL: %s", message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic string show_bytes(bytes_t b, int from, int count);
    string s;
    s = "";
    for (int i = from; i < from + count && i < b.size(); i++)
      s = {s, $sformatf("%02x", b[i])};
    return s;
  endfunction

  function automatic int first_difference(bytes_t a, bytes_t b);
    int n;
    n = a.size() < b.size() ? a.size() : b.size();
    for (int i = 0; i < n; i++)
      if (a[i] != b[i])
        return i;
    if (a.size() != b.size())
      return n;
    return -1;
  endfunction

  // CREDITS
  function automatic int reserve_size_cells(int vl);
    return vl == 15 ? 3 : 17;
  endfunction

  function automatic bit can_send(int p, int vl, int need);
    return reserve_cells[p][vl] + shared_cells[p] >= need && reserve_packets[p][vl] + shared_packets[p] >= 1;
  endfunction

  function automatic void spend(int p, int vl, int need);
    int from_reserve;
    from_reserve = need < reserve_cells[p][vl] ? need : reserve_cells[p][vl];
    reserve_cells[p][vl] -= from_reserve;
    shared_cells[p] -= need - from_reserve;
    if (reserve_packets[p][vl] > 0)
      reserve_packets[p][vl]--;
    else
      shared_packets[p]--;
    flight_cells[p][vl] += need;
    flight_packets[p][vl]++;
  endfunction

  function automatic void refill(int p, int code, int cells_in, int packets_in);
    int room;
    if (code == SHARED_CODE) begin
      shared_cells[p] += cells_in;
      shared_packets[p] += packets_in;
    end else begin
      room = reserve_size_cells(code) - reserve_cells[p][code];
      room = cells_in < room ? cells_in : room;
      reserve_cells[p][code] += room;
      shared_cells[p] += cells_in - room;
      room = 1 - reserve_packets[p][code];
      room = packets_in < room ? packets_in : room;
      reserve_packets[p][code] += room;
      shared_packets[p] += packets_in - room;
    end
    if (shared_cells[p] > SHARED_CELLS || shared_packets[p] > SHARED_PACKETS)
      fail($sformatf("port %0d shared pool holds %0d cells and %0d packets, more than the buffer has",
                     p, shared_cells[p], shared_packets[p]));
  endfunction

  function automatic void check_conservation(int p);
    int total_cells;
    int total_packets;
    total_cells = shared_cells[p];
    total_packets = shared_packets[p];
    for (int v = 0; v < 16; v++) begin
      total_cells += reserve_cells[p][v] + flight_cells[p][v];
      total_packets += reserve_packets[p][v] + flight_packets[p][v];
    end
    if (total_cells != BUFFER_CELLS || total_packets != BUFFER_PACKETS)
      fail($sformatf("port %0d credits add up to %0d cells and %0d packets, not %0d and %0d",
                     p, total_cells, total_packets, BUFFER_CELLS, BUFFER_PACKETS));
  endfunction

  function automatic void credit_message(int p, int code, int cells_in, int packets_in);
    int expected_code;
    int expected_cells;
    int expected_packets;
    last_progress = now;

    // initial advertisement
    if (advertised[p] < 10) begin
      expected_code = advertised[p] < 8 ? advertised[p] : advertised[p] == 8 ? 15 : SHARED_CODE;
      expected_cells = advertised[p] < 8 ? 17 : advertised[p] == 8 ? 3 : SHARED_CELLS;
      expected_packets = advertised[p] < 9 ? 1 : SHARED_PACKETS;
      if (code != expected_code || cells_in != expected_cells || packets_in != expected_packets)
        fail($sformatf("port %0d advertisement message %0d is VL %0d, %0d cells, %0d packets; expected VL %0d, %0d, %0d",
                       p, advertised[p], code, cells_in, packets_in, expected_code, expected_cells, expected_packets));
      advertised[p]++;
      refill(p, code, cells_in, packets_in);
      if (advertised[p] == 10)
        check_conservation(p);
      return;
    end

    // returns
    if (!(code <= 7 || code == 15))
      fail($sformatf("port %0d returned credit on VL code %0d after its advertisement", p, code));

    // Cells come back only with their packet, and a message returns at least one packet.
    if (packets_in < 1 || cells_in < packets_in)
      fail($sformatf("port %0d credit message on VL %0d returns %0d cells and %0d packets", p, code, cells_in,
                     packets_in));
    if (cells_in > flight_cells[p][code] || packets_in > flight_packets[p][code])
      fail($sformatf("port %0d returned %0d cells and %0d packets on VL %0d, which has %0d and %0d in flight",
                     p, cells_in, packets_in, code, flight_cells[p][code], flight_packets[p][code]));
    returned_cells[p][code] += cells_in;
    returned_packets[p][code] += packets_in;
    if (returned_cells[p][code] > returnable_cells[p][code] || returned_packets[p][code] > returnable_packets[p][code])
      fail($sformatf("port %0d returned VL %0d credit before its packet was granted or dropped (%0d of %0d cells returnable)",
                     p, code, returned_cells[p][code], returnable_cells[p][code]));
    flight_cells[p][code] -= cells_in;
    flight_packets[p][code] -= packets_in;
    refill(p, code, cells_in, packets_in);
    check_conservation(p);
  endfunction

  function automatic bit credits_home(int p);
    if (advertised[p] < 10)
      return 1'b0;
    for (int v = 0; v < 16; v++)
      if (flight_cells[p][v] != 0 || flight_packets[p][v] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // EXPECTATIONS
  function automatic int counter_value(int p, int counter, bit upper);
    case (counter)
      0: return int'(upper ? rx_started[p] : rx_done[p]);
      1: return int'(upper ? tx_started[p] : tx_done[p]);
      default: return int'(upper ? drops[p][counter - 2] : drops_idle[p][counter - 2]);
    endcase
  endfunction

  function automatic void add_outcome(flight f, bytes_t out, logic [5:0] dest);
    outcome o;
    foreach (f.outcomes[i])
      if (f.outcomes[i].dest == dest && first_difference(f.outcomes[i].bytes, out) < 0)
        return;
    if (f.requested >= 0 && f.outcomes.size() > 0 && f.outcomes[0].dest != dest)
      return;
    o = new;
    o.bytes = out;
    o.dest = dest;
    f.outcomes.push_back(o);
  endfunction

  function automatic void same_fate(offer o, int reason, int mapped_vl);
    if (reason != o.reason || (reason == FORWARDED && mapped_vl != o.mapped_vl))
      fail($sformatf("bench: port %0d packet has outcomes %0d/VL %0d and %0d/VL %0d across a configuration write",
                     o.port, o.reason, o.mapped_vl, reason, mapped_vl));
  endfunction

  function automatic void data_arrived(int p, offer o);
    bytes_t out;
    int mapped_vl;
    int reason;
    logic [5:0] dest;
    flight f;
    bit found;
    logic [15:0] dlid;
    logic [5:0] route_dest;
    int probes;

    if (count_probes) begin
      model.lookup(p, key_of(o.bytes), found, dlid, route_dest, probes);
      traffic_lookups++;
      if (probes > 1)
        traffic_retry_probes += probes - 1;
    end

    reason = model.forward(p, o.bytes, out, mapped_vl, dest);
    o.reason = reason;
    o.mapped_vl = mapped_vl;
    lookup_starts[p]++;
    if (reason == FORWARDED) begin
      f = new;
      f.port = p;
      f.vl = mapped_vl;
      f.arrival_vl = o.vl;
      f.beats = o.beats;
      f.cells = o.cells;
      f.arrival = now - 1;
      f.first_beat = now - 1;
      add_outcome(f, out, dest);
      o.expected = f;
      unrequested[p][mapped_vl].push_back(f);
    end else begin
      drops[p][reason - 1]++;
    end

    // a Set still unanswered may or may not have reached this lookup
    if (model_before != null) begin
      reason = model_before.forward(p, o.bytes, out, mapped_vl, dest);
      same_fate(o, reason, mapped_vl);
      if (reason == FORWARDED)
        add_outcome(o.expected, out, dest);
    end
    recent.push_back(o);
  endfunction

  // Packets whose lookups may start after a Set arrived take its result as a second outcome.
  function automatic void retro(longint since);
    ipp_model after;
    bytes_t out;
    int mapped_vl;
    int reason;
    logic [5:0] dest;
    after = null;
    foreach (recent[i]) begin
      if (recent[i].first_beat < since - RETRO_WINDOW)
        continue;

      // settled already: requested, or dropped with every credit of its VL back
      if (recent[i].expected != null ? recent[i].expected.requested >= 0 :
          recent[i].last_beat >= 0 && flight_packets[recent[i].port][recent[i].vl] == 0)
        continue;
      if (after == null)
        after = new model;
      reason = after.forward(recent[i].port, recent[i].bytes, out, mapped_vl, dest);
      same_fate(recent[i], reason, mapped_vl);
      if (reason == FORWARDED)
        add_outcome(recent[i].expected, out, dest);
    end
  endfunction

  function automatic void command_arrived(int p, offer o);
    bit answered;
    bit is_set;
    bytes_t response;
    ipp_model previous;
    flight f;
    logic [7:0] register;

    previous = null;
    is_set = o.bytes.size() > 31 && o.bytes[31] == METHOD_SET;
    if (is_set)
      previous = new model;
    response = model.command(p, o.bytes, answered);
    if (!answered) begin
      drops[p][4]++;
      unanswered[p]--;
      return;
    end

    f = new;
    f.port = p;
    f.vl = 15;
    f.arrival_vl = 15;
    f.beats = 5;
    f.cells = 3;
    f.response = 1'b1;
    f.arrival = now - 1;
    add_outcome(f, response, model.port_id(p));
    if (is_set && response[33] == 8'h00) begin
      f.changes_state = 1'b1;
      if (sets_pending == 0)
        model_before = previous;
      sets_pending++;
      retro(o.first_beat);
    end
    register = o.bytes[51];
    if (!is_set && o.bytes[31] == METHOD_GET && {o.bytes[44], o.bytes[45]} == ATTR_REGISTER && response[33] == 8'h00 &&
        register >= REG_RX_PACKETS && register <= REG_DROP_VL15) begin
      f.counter = int'(register - REG_RX_PACKETS);
      f.low = counter_value(p, f.counter, 1'b0);
    end
    unrequested[p][15].push_back(f);
  endfunction

  // LINK LAYER
  function automatic void beat_accepted(int p);
    offer o;
    o = current[p];
    beats_accepted[p]++;
    last_progress = now;
    if (beat_index[p] == 0) begin
      o.first_beat = now - 1;
      rx_started[p]++;
      if (!o.management)
        data_arrived(p, o);
    end
    beat_index[p]++;
    if (beat_index[p] == o.beats) begin
      o.last_beat = now - 1;
      if (o.expected != null)
        o.expected.last_beat = now - 1;
      rx_done[p]++;
      if (o.beats % 2 == 1)
        odd_packets[p]++;
      if (o.management) begin
        returnable_cells[p][15] += o.cells;
        returnable_packets[p][15]++;
        command_arrived(p, o);
      end else if (o.reason != FORWARDED) begin
        returnable_cells[p][o.vl] += o.cells;
        returnable_packets[p][o.vl]++;
      end
      current[p] = null;
    end
  endfunction

  function automatic offer pick_offer(int p);
    offer o;
    int choices[$];
    int v;
    if (command_queue[p].size() > 0 && unanswered[p] < command_limit[p] &&
        can_send(p, 15, command_queue[p][0].cells)) begin
      o = command_queue[p].pop_front();
      unanswered[p]++;
      spend(p, 15, o.cells);
      return o;
    end
    if (data_paused[p])
      return null;
    if (send_order[p].size() > 0) begin
      v = send_order[p][0];
      if (data_queue[p][v].size() == 0 || !can_send(p, v, data_queue[p][v][0].cells))
        return null;
      void'(send_order[p].pop_front());
      o = data_queue[p][v].pop_front();
      spend(p, v, o.cells);
      return o;
    end
    for (int vl = 0; vl < 8; vl++)
      if (data_queue[p][vl].size() > 0 && can_send(p, vl, data_queue[p][vl][0].cells))
        choices.push_back(vl);
    if (choices.size() == 0)
      return null;
    if (vls_in_turn) begin
      v = choices[0];
      foreach (choices[i])
        if ((choices[i] - turn_vl[p] + 8) % 8 < (v - turn_vl[p] + 8) % 8)
          v = choices[i];
      turn_vl[p] = (v + 1) % 8;
    end else begin
      v = choices[$urandom_range(choices.size() - 1)];
    end
    o = data_queue[p][v].pop_front();
    spend(p, v, o.cells);
    return o;
  endfunction

  function automatic void drive_link(int p);
    offer o;
    int n;
    logic [511:0] beat;

    // A beat that was offered and not taken stays on the pins as it was, padding included.
    if (current[p] != null && link_valid[p] && !link_ready[p])
      return;

    next_link_valid[p] = 1'b0;
    next_link_data[p] = {16{$urandom}};
    next_link_sop[p] = 1'($urandom);
    next_link_eop[p] = 1'($urandom);
    next_link_mty[p] = 6'($urandom);
    if (current[p] == null && ready_seen[p]) begin
      current[p] = pick_offer(p);
      beat_index[p] = 0;
    end
    if (current[p] == null)
      return;
    o = current[p];
    if (beat_index[p] > 0 && o.gap_percent > 0 && $urandom_range(99) < o.gap_percent)
      return;
    if (beat_index[p] == 1 && now - o.first_beat < o.second_beat_wait)
      return;
    beat = beat_data(o.bytes, beat_index[p]);
    n = o.bytes.size() - 64 * beat_index[p];
    for (int i = n; i < 64; i++)
      beat[511 - 8*i -: 8] = 8'($urandom);
    next_link_valid[p] = 1'b1;
    next_link_data[p] = beat;
    next_link_sop[p] = beat_index[p] == 0;
    next_link_eop[p] = beat_index[p] == o.beats - 1;
    next_link_mty[p] = beat_index[p] == o.beats - 1 ? 6'(last_mty(o.bytes.size())) : 6'd0;
  endfunction

  // ARBITER MODEL
  function automatic void request_seen(int p, int vl, logic [5:0] dest, int beats);
    flight f;
    int count[16];
    int total;
    int shared;
    outcome kept[$];
    last_progress = now;
    foreach (count[v])
      count[v] = 0;
    if (!(vl <= 7 || vl == 15))
      fail($sformatf("port %0d requested VL %0d", p, vl));
    if (unrequested[p][vl].size() == 0)
      fail($sformatf("port %0d requested VL %0d to %0d with no packet of that VL waiting", p, vl, dest));
    f = unrequested[p][vl].pop_front();
    if (beats != f.beats)
      fail($sformatf("port %0d VL %0d request names %0d beats, the packet has %0d", p, vl, beats, f.beats));
    foreach (f.outcomes[i])
      if (f.outcomes[i].dest == dest)
        kept.push_back(f.outcomes[i]);
    if (kept.size() == 0)
      fail($sformatf("port %0d VL %0d request to destination %0d, expected %0d", p, vl, dest, f.outcomes[0].dest));
    f.outcomes = kept;
    f.requested = now - 1;
    if (!f.response && (f.last_beat < 0 || f.requested <= f.last_beat))
      fail($sformatf("port %0d VL %0d request came before the packet's last beat was in", p, vl));
    if (!f.response && f.requested - f.first_beat > latency_max)
      latency_max = int'(f.requested - f.first_beat);
    outstanding[p].push_back(f);

    // one kept request per queue and three shared
    total = 0;
    shared = 0;
    foreach (outstanding[p][i])
      count[outstanding[p][i].vl]++;
    foreach (count[v]) begin
      total += count[v];
      if (count[v] > 1)
        shared += count[v] - 1;
    end
    if (total > OUTSTANDING_LIMIT || shared > SHARED_REQUESTS)
      fail($sformatf("port %0d has %0d requests outstanding, %0d beyond one per queue", p, total, shared));
  endfunction

  function automatic int outstanding_of(int p, int vl);
    int count;
    count = 0;
    foreach (outstanding[p][i])
      if (outstanding[p][i].vl == vl)
        count++;
    return count;
  endfunction

  function automatic void arbitrate(int p);
    bit seen[16];
    int choices[$];
    int pick;
    flight f;
    foreach (seen[v])
      seen[v] = 1'b0;
    next_gnt_valid[p] = 1'b0;
    next_gnt_vl[p] = 4'($urandom);

    // stray grants while reset holds the group, which must ignore them
    if (!ready_seen[p]) begin
      if (ever_reset && now >= reset_cycle + OUTPUT_SETTLE && now < release_cycle + INIT_EARLIEST - 8)
        next_gnt_valid[p] = $urandom_range(3) == 0;
      return;
    end

    if (outstanding[p].size() == 0 || grants_held[p] || now < grant_allowed[p])
      return;

    // A grant driven now is at the pins in cycle now, so a request of cycle t is granted in t + grant_delay.
    if (grant_delay > 0) begin
      if (now - outstanding[p][0].requested >= grant_delay)
        choices.push_back(0);
    end else begin
      if (!fastest && $urandom_range(99) >= grant_percent)
        return;
      if (grant_order[p].size() > 0) begin
        foreach (outstanding[p][i])
          if (choices.size() == 0 && outstanding[p][i].vl == grant_order[p][0])
            choices.push_back(i);
        if (choices.size() == 0)
          return;
        void'(grant_order[p].pop_front());
      end else begin
        foreach (outstanding[p][i]) begin
          if (seen[outstanding[p][i].vl])
            continue;
          seen[outstanding[p][i].vl] = 1'b1;
          if (!dest_blocked[outstanding[p][i].outcomes[0].dest])
            choices.push_back(i);
        end
      end
    end
    if (choices.size() == 0)
      return;
    pick = fastest || grant_delay > 0 ? choices[0] : choices[$urandom_range(choices.size() - 1)];
    foreach (choices[i])
      if (outstanding[p][choices[i]].vl == favored_vl[p])
        pick = choices[i];
    f = outstanding[p][pick];
    outstanding[p].delete(pick);
    f.granted = now;
    granted_list[p].push_back(f);
    grant_allowed[p] = now + f.beats;
    if (!f.response) begin
      returnable_cells[p][f.arrival_vl] += f.cells;
      returnable_packets[p][f.arrival_vl]++;
    end
    next_gnt_valid[p] = 1'b1;
    next_gnt_vl[p] = 4'(f.vl);
  endfunction

  // SWITCH-CORE MONITOR
  function automatic void packet_left(int p, flight f, bytes_t actual);
    bytes_t expected;
    logic [63:0] value;
    int at;
    int match;
    if (f.counter >= 0) begin
      for (int i = 0; i < 8; i++)
        value[63 - 8*i -: 8] = actual.size() > 64 + i ? actual[64 + i] : 8'h00;
      if (value < 64'(f.low) || value > 64'(f.high))
        fail($sformatf("port %0d counter %02x read %0d, expected %0d to %0d", p, f.counter + int'(REG_RX_PACKETS),
                       value, f.low, f.high));
      expected = f.outcomes[0].bytes;
      for (int i = 0; i < 8; i++)
        expected[64 + i] = value[63 - 8*i -: 8];
      f.outcomes[0].bytes = seal(expected);
    end
    match = -1;
    foreach (f.outcomes[i])
      if (match < 0 && first_difference(f.outcomes[i].bytes, actual) < 0)
        match = i;
    if (match < 0) begin
      at = first_difference(f.outcomes[0].bytes, actual);
      fail($sformatf("port %0d VL %0d packet differs from byte %0d (%0d bytes, expected %0d, own ICRC %0s, own VCRC %0s): got %s expected %s",
                     p, f.vl, at, actual.size(), f.outcomes[0].bytes.size(), icrc_ok(actual) ? "right" : "wrong",
                     vcrc_ok(actual) ? "right" : "wrong", show_bytes(actual, at - at % 16, 32),
                     show_bytes(f.outcomes[0].bytes, at - at % 16, 32)));
    end
    if (!f.response)
      dest_count[p][f.outcomes[match].dest]++;
    if (f.response) begin
      if (!icrc_ok(actual) || !vcrc_ok(actual))
        fail($sformatf("port %0d response has a bad ICRC or VCRC", p));
      if (now - 1 - f.arrival > response_max)
        response_max = int'(now - 1 - f.arrival);
      unanswered[p]--;
      if (f.changes_state) begin
        sets_pending--;
        if (sets_pending == 0)
          model_before = null;
      end
    end
    delivered[p][f.vl]++;
  endfunction

  function automatic void sw_beat(int p);
    flight f;
    int count;
    last_progress = now;
    if (!sw_busy[p]) begin
      if (!sw_sop[p])
        fail($sformatf("port %0d sw beat without sop outside a packet", p));
      if (granted_list[p].size() == 0)
        fail($sformatf("port %0d sent a packet on sw without a grant", p));
      f = granted_list[p].pop_front();
      if (now - 1 - f.granted < 1 || now - 1 - f.granted > GRANT_LIMIT)
        fail($sformatf("port %0d first beat %0d cycles after its grant", p, now - 1 - f.granted));
      if (now - 1 - f.granted > grant_to_data_max)
        grant_to_data_max = int'(now - 1 - f.granted);
      if (f.counter >= 0)
        f.high = counter_value(p, f.counter, 1'b1);
      tx_started[p]++;
      sw_busy[p] = 1'b1;
      sw_flight[p] = f;
      sw_bytes[p] = {};
      sw_beats[p] = 0;
    end else if (sw_sop[p]) begin
      fail($sformatf("port %0d sw sop inside a packet", p));
    end
    if (!sw_eop[p] && sw_mty[p] != 6'd0)
      fail($sformatf("port %0d sw mty %0d on a beat that is not the last", p, sw_mty[p]));
    count = sw_eop[p] ? 64 - int'(sw_mty[p]) : 64;
    for (int i = 0; i < count; i++)
      sw_bytes[p].push_back(sw_data[p][511 - 8*i -: 8]);
    sw_beats[p]++;
    if (sw_beats[p] > sw_flight[p].beats)
      fail($sformatf("port %0d sw packet runs past its %0d beats", p, sw_flight[p].beats));
    if (sw_eop[p]) begin
      if (sw_beats[p] != sw_flight[p].beats)
        fail($sformatf("port %0d sw packet has %0d beats, expected %0d", p, sw_beats[p], sw_flight[p].beats));
      tx_done[p]++;
      sw_busy[p] = 1'b0;
      packet_left(p, sw_flight[p], sw_bytes[p]);
    end
  endfunction

  // BENCH RESET
  function automatic void clear_bench();
    outputs_unchecked = 1'b0;
    model.reset();
    model.group_id = GROUP_ID;
    model_before = null;
    sets_pending = 0;
    recent.delete();
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < 8; v++)
        data_queue[p][v].delete();
      command_queue[p].delete();
      current[p] = null;
      beat_index[p] = 0;
      shared_cells[p] = 0;
      shared_packets[p] = 0;
      for (int v = 0; v < 16; v++) begin
        reserve_cells[p][v] = 0;
        reserve_packets[p][v] = 0;
        flight_cells[p][v] = 0;
        flight_packets[p][v] = 0;
        returnable_cells[p][v] = 0;
        returnable_packets[p][v] = 0;
        returned_cells[p][v] = 0;
        returned_packets[p][v] = 0;
        unrequested[p][v].delete();
      end
      advertised[p] = 0;
      ready_seen[p] = 1'b0;
      ready_low_run[p] = 0;
      unanswered[p] = 0;
      outstanding[p].delete();
      granted_list[p].delete();
      grant_order[p].delete();
      send_order[p].delete();
      favored_vl[p] = -1;
      grant_allowed[p] = 0;
      grants_held[p] = 1'b0;
      sw_busy[p] = 1'b0;
      rx_started[p] = 0;
      rx_done[p] = 0;
      odd_packets[p] = 0;
      tx_started[p] = 0;
      tx_done[p] = 0;
      for (int c = 0; c < 5; c++) begin
        drops[p][c] = 0;
        drops_idle[p][c] = 0;
      end
    end
  endfunction

  // Gate-level runs fill uninitialized variables at random, so every one is set here.
  function automatic void init_state();
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    model = new;
    model.group_id = GROUP_ID;
    model_before = null;
    sets_pending = 0;
    test_name = "none";
    now = 0;
    serial = 0;
    cycle_limit = 200000;
    last_progress = 0;
    reset_length_request = 0;
    reset_left = 0;
    ever_reset = 1'b0;
    reset_cycle = 0;
    release_cycle = 0;
    next_rst_n = 1'b1;
    next_scan_en = 1'b0;
    traffic_depth = 2;
    traffic_hop = 64;
    traffic_retry_probes = 0;
    traffic_lookups = 0;
    count_probes = 1'b0;
    fastest = 1'b1;
    grant_percent = 100;
    grant_delay = 0;
    vls_in_turn = 1'b0;
    latency_max = 0;
    grant_to_data_max = 0;
    response_max = 0;
    response_limit = 0;
    recent.delete();
    foreach (dest_blocked[d])
      dest_blocked[d] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      link_valid[p] = 1'b0;
      link_data[p] = '0;
      link_sop[p] = 1'b0;
      link_eop[p] = 1'b0;
      link_mty[p] = '0;
      gnt_valid[p] = 1'b0;
      gnt_vl[p] = '0;
      next_link_valid[p] = 1'b0;
      next_link_data[p] = '0;
      next_link_sop[p] = 1'b0;
      next_link_eop[p] = 1'b0;
      next_link_mty[p] = '0;
      next_gnt_valid[p] = 1'b0;
      next_gnt_vl[p] = '0;
      command_limit[p] = 2;
      data_paused[p] = 1'b0;
      ready_cycle[p] = 0;
      turn_vl[p] = 0;
      ready_fell[p] = -1;
      ready_low_longest[p] = 0;
      ready_low_cycles[p] = 0;
      traffic_on[p] = 1'b0;
      traffic_vls[p].delete();
      traffic_gap[p] = 0;
      sw_flight[p] = null;
      sw_beats[p] = 0;
      sw_bytes[p] = {};
      lookup_starts[p] = 0;
      beats_accepted[p] = 0;
      for (int v = 0; v < 8; v++) begin
        traffic_min_bytes[p][v] = 98;
        traffic_max_bytes[p][v] = 98;
        traffic_keys[p][v].delete();
        traffic_key_next[p][v] = 0;
      end
      for (int v = 0; v < 16; v++)
        delivered[p][v] = 0;
      for (int d = 0; d < 64; d++)
        dest_count[p][d] = 0;
    end
    clear_bench();
  endfunction

  // TRAFFIC
  // Every InfiniBand packet is 4n+2 bytes long.
  function automatic int length_below(int nbytes);
    return nbytes - (nbytes - 2) % 4;
  endfunction

  function automatic offer data_offer(int p, int vl, int sl, logic [63:0] key, int nbytes, int hop, bit grh, int gap);
    offer o;
    if (nbytes % 4 != 2)
      fail($sformatf("bench: data packet of %0d bytes", nbytes));
    o = new;
    serial++;
    o.port = p;
    o.vl = vl;
    o.bytes = make_data_packet(vl, sl, 16'($urandom), 16'($urandom), grh, hop, key, nbytes, int'(serial));
    o.beats = num_beats(nbytes);
    o.cells = cells(o.beats);
    o.gap_percent = gap;
    return o;
  endfunction

  function automatic offer vl15_offer(int p, bytes_t bytes);
    offer o;
    o = new;
    o.port = p;
    o.vl = 15;
    o.bytes = bytes;
    o.beats = num_beats(bytes.size());
    o.cells = cells(o.beats);
    o.management = 1'b1;
    return o;
  endfunction

  function automatic offer command_offer(int p, bit set, logic [15:0] attribute, logic [15:0] address, logic [127:0] data);
    serial++;
    return vl15_offer(p, make_command(int'($urandom_range(15)), 16'hC000 | 16'(serial), model.port_lid[p],
                                      {32'h5EED_0000, 32'(serial)}, set, attribute, address, data));
  endfunction

  function automatic void send(offer o);
    if (o.management)
      command_queue[o.port].push_back(o);
    else
      data_queue[o.port][o.vl].push_back(o);
  endfunction

  function automatic offer traffic_packet(int p, int vl);
    int nbytes;
    logic [63:0] key;
    nbytes = length_below(int'($urandom_range(traffic_max_bytes[p][vl], traffic_min_bytes[p][vl])));
    if (traffic_keys[p][vl].size() > 0) begin
      key = traffic_keys[p][vl][traffic_key_next[p][vl] % traffic_keys[p][vl].size()];
      traffic_key_next[p][vl]++;
    end else begin
      key = {$urandom, $urandom};
    end
    return data_offer(p, vl, vl, key, nbytes, traffic_hop, 1'b1, traffic_gap[p]);
  endfunction

  function automatic void generate_traffic();
    int v;
    for (int p = 0; p < PORTS; p++) begin
      if (!traffic_on[p])
        continue;
      foreach (traffic_vls[p][i]) begin
        v = traffic_vls[p][i];
        while (data_queue[p][v].size() < traffic_depth)
          send(traffic_packet(p, v));
      end
    end
  endfunction

  // STATUS
  // nothing sent, requested, granted or waiting to be sent
  function automatic bit port_drained(int p);
    if (current[p] != null || sw_busy[p] || outstanding[p].size() > 0 || granted_list[p].size() > 0)
      return 1'b0;
    for (int v = 0; v < 16; v++)
      if (unrequested[p][v].size() > 0)
        return 1'b0;
    for (int v = 0; v < 8; v++)
      if (data_queue[p][v].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit port_quiet(int p);
    if (command_queue[p].size() > 0 || unanswered[p] != 0)
      return 1'b0;
    return port_drained(p) && credits_home(p);
  endfunction

  function automatic bit all_quiet();
    for (int p = 0; p < PORTS; p++)
      if (!port_quiet(p))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit work_waiting();
    for (int p = 0; p < PORTS; p++) begin
      if (!ready_seen[p])
        return 1'b0;
      if (!port_quiet(p))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // EVERY CYCLE
  function automatic void check_outputs(int p);
    longint t;
    t = now - 1;
    if (!ready_seen[p]) begin
      if (!link_ready[p]) begin
        if (credit_valid[p] || sw_valid[p] || req_valid[p])
          fail($sformatf("port %0d drives credit, sw or request during reset or initialization", p));
        if (reset_left == 0 && t - release_cycle > INIT_LATEST)
          fail($sformatf("port %0d link_ready still low %0d cycles after reset", p, t - release_cycle));
        return;
      end
      if (t < release_cycle)
        fail($sformatf("port %0d link_ready high while rst_n is low", p));
      if (t - release_cycle < INIT_EARLIEST || t - release_cycle > INIT_LATEST)
        fail($sformatf("port %0d link_ready rose %0d cycles after reset, outside %0d to %0d",
                       p, t - release_cycle, INIT_EARLIEST, INIT_LATEST));
      if (!credit_valid[p])
        fail($sformatf("port %0d link_ready rose without a credit message", p));
      ready_seen[p] = 1'b1;
      ready_cycle[p] = t;
    end else if (!link_ready[p]) begin
      if (ready_low_run[p] == 0)
        ready_fell[p] = t;
      ready_low_run[p]++;
      ready_low_cycles[p]++;
      if (ready_low_run[p] > ready_low_longest[p])
        ready_low_longest[p] = ready_low_run[p];
      if (ready_low_run[p] > HOLD_LIMIT)
        fail($sformatf("port %0d link_ready low for %0d cycles in a row, more than %0d", p, ready_low_run[p],
                       HOLD_LIMIT));
    end else begin
      ready_low_run[p] = 0;
    end

    if (credit_valid[p])
      credit_message(p, int'(credit_vl[p]), int'(credit_cells[p]), int'(credit_packets[p]));
    if (link_valid[p] && link_ready[p]) begin
      if (current[p] == null)
        fail("bench: beat accepted with no packet offered");
      beat_accepted(p);
    end
    if (req_valid[p])
      request_seen(p, int'(req_vl[p]), req_dest[p], int'(req_beats[p]));
    if (sw_valid[p])
      sw_beat(p);
    else if (sw_busy[p])
      fail($sformatf("port %0d sw_valid fell inside a packet", p));
  endfunction

  function automatic void step();
    now++;

    // reset sequencer
    if (reset_length_request > 0) begin
      reset_left = reset_length_request;
      reset_length_request = 0;
      reset_cycle = now;
      release_cycle = now + reset_left;
      ever_reset = 1'b1;
      last_progress = now;
      clear_bench();
    end
    next_rst_n = 1'b1;
    if (reset_left > 0) begin
      next_rst_n = 1'b0;
      reset_left--;
    end

    // pins of the cycle that just ended
    if (ever_reset && now - 1 >= reset_cycle + OUTPUT_SETTLE && !outputs_unchecked)
      for (int p = 0; p < PORTS; p++)
        check_outputs(p);

    // next cycle
    generate_traffic();
    for (int p = 0; p < PORTS; p++) begin
      drive_link(p);
      arbitrate(p);
      if (ready_seen[p] && port_quiet(p))
        for (int c = 0; c < 5; c++)
          drops_idle[p][c] = drops[p][c];
    end
    while (recent.size() > 0 && recent[0].first_beat < now - 4 * RETRO_WINDOW)
      void'(recent.pop_front());

    // watchdog
    if (now > cycle_limit)
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    if (work_waiting() && now - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no beat, request or credit for %0d cycles with work waiting", STALL_LIMIT));
  endfunction

  always @(posedge clk) begin
    step();
    rst_n <= next_rst_n;
    scan_en <= next_scan_en;
    for (int p = 0; p < PORTS; p++) begin
      link_valid[p] <= next_link_valid[p];
      link_data[p] <= next_link_data[p];
      link_sop[p] <= next_link_sop[p];
      link_eop[p] <= next_link_eop[p];
      link_mty[p] <= next_link_mty[p];
      gnt_valid[p] <= next_gnt_valid[p];
      gnt_vl[p] <= next_gnt_vl[p];
    end
  end

  // RUNS
  class bench_runs;

    // MANAGEMENT SOFTWARE
    route_loader loader;

    function offer data(int p, int vl, int sl, logic [63:0] key, int nbytes, int hop, bit grh, int gap);
      return data_offer(p, vl, sl, key, nbytes, hop, grh, gap);
    endfunction

    function offer command(int p, bit set, logic [15:0] attribute, logic [15:0] address, logic [127:0] value);
      return command_offer(p, set, attribute, address, value);
    endfunction

    function logic [15:0] lid_of(int p);
      return 16'h0040 + 16'(p);
    endfunction

    function logic [15:0] register_address(int target, logic [7:0] register);
      return {4'(target), 4'h0, register};
    endfunction

    function void set_register(int from, int target, logic [7:0] register, logic [63:0] value);
      send(command(from, 1'b1, ATTR_REGISTER, register_address(target, register), {value, 64'h0}));
    endfunction

    function void get_register(int p, logic [7:0] register);
      send(command(p, 1'b0, ATTR_REGISTER, register_address(p, register), '0));
    endfunction

    function int op_port(config_op_t op);
      return (int'(op.address) + (op.attribute == ATTR_FILTER ? 1 : 0)) % PORTS;
    endfunction

    // Writes to one address always leave from one port, so they keep the loader's order. With only_port every
    // write does, which keeps a route's entry ahead of its filter bits while traffic runs.
    function void send_ops(int first, int only_port);
      for (int i = first; i < loader.ops.size(); i++)
        send(command(only_port >= 0 ? only_port : op_port(loader.ops[i]), 1'b1, loader.ops[i].attribute,
                           loader.ops[i].address, loader.ops[i].data));
    endfunction

    function void force_false_positive(int slot, logic [63:0] key);
      logic [25:0] h;
      int len;
      len = loader.lengths[slot];
      loader.filter_set(slot, key, 7'(len));
      h = filter_hash(slot, key, 7'(len));
      loader.ops.push_back('{ATTR_FILTER, 16'((slot << 8) | int'(h[7:0])), {loader.filter[slot][h[7:0]], 64'h0}});
    endfunction

    function void compare_tables();
      foreach (loader.route[i])
        if (model.route[i] != loader.route[i])
          fail($sformatf("bench: route entry %0d of the model differs from the loader's", i));
      foreach (loader.filter[f, w])
        if (model.filter[f][w] != loader.filter[f][w])
          fail($sformatf("bench: filter %0d word %0d of the model differs from the loader's", f, w));
    endfunction

    task wait_commands();
      bit busy;
      do begin
        @(posedge clk);
        busy = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (command_queue[p].size() > 0 || unanswered[p] > 0)
            busy = 1'b1;
      end while (busy);
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task drain();
      for (int p = 0; p < PORTS; p++)
        traffic_on[p] = 1'b0;
      do
        @(posedge clk);
      while (!all_quiet());
    endtask

    // Returns once the bench has taken the request, so packets queued after it survive.
    task start_reset(int length);
      reset_length_request = length;
      do
        @(posedge clk);
      while (reset_length_request != 0);
    endtask

    task reset_group(int length);
      bit ready;
      start_reset(length);
      do begin
        @(posedge clk);
        ready = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (!ready_seen[p] || advertised[p] < 10)
            ready = 1'b0;
      end while (!ready);
    endtask

    task configure(logic [63:0] prefix_len, logic [63:0] default_route);
      for (int p = 1; p < PORTS; p++)
        set_register(0, p, REG_PORT_LID, 64'(lid_of(p)));
      wait_commands();
      set_register(1, 0, REG_PORT_LID, 64'(lid_of(0)));
      set_register(1, 15, REG_PREFIX_LEN, prefix_len);
      set_register(1, 15, REG_DEFAULT_ROUTE, default_route);
      wait_commands();
    endtask

    task load_routes(int first);
      send_ops(first, -1);
      wait_commands();
      compare_tables();
    endtask

    task check_counters();
      drain();
      for (int p = 0; p < PORTS; p++)
        for (int r = int'(REG_RX_PACKETS); r <= int'(REG_DROP_VL15); r++)
          get_register(p, 8'(r));
      wait_commands();
      drain();
    endtask

    function void traffic_setup(int vls[$], int min_bytes, int max_bytes);
      for (int p = 0; p < PORTS; p++) begin
        traffic_vls[p] = vls;
        for (int v = 0; v < 8; v++) begin
          traffic_min_bytes[p][v] = min_bytes;
          traffic_max_bytes[p][v] = max_bytes;
        end
      end
    endfunction

    function void keys_for_all(int p, logic [63:0] keys[$]);
      for (int v = 0; v < 8; v++) begin
        traffic_keys[p][v] = keys;
        traffic_key_next[p][v] = int'($urandom_range(keys.size() > 0 ? keys.size() - 1 : 0));
      end
    endfunction

    // Keys inside random routes of the loader, one per route picked.
    function void route_keys(int count, output logic [63:0] keys[$]);
      keys = {};
      for (int i = 0; i < count; i++)
        keys.push_back(loader.key_for(int'($urandom_range(loader.num_routes() - 1))));
    endfunction

    function void start_traffic();
      for (int p = 0; p < PORTS; p++)
        traffic_on[p] = 1'b1;
    endfunction

    task poll_commands(int cycles, int registers[$]);
      for (int c = 0; c < cycles; c++) begin
        @(posedge clk);
        for (int p = 0; p < PORTS; p++)
          if (command_queue[p].size() == 0 && unanswered[p] < command_limit[p] && $urandom_range(15) == 0)
            get_register(p, 8'(registers[$urandom_range(registers.size() - 1)]));
      end
    endtask

    function longint delivered_sum(int p, int vls[$]);
      longint sum;
      sum = 0;
      foreach (vls[i])
        sum += delivered[p][vls[i]];
      return sum;
    endfunction

    task finish_run();
      drain();
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < 16; v++)
          if ((v <= 7 || v == 15) && (reserve_cells[p][v] != reserve_size_cells(v) || reserve_packets[p][v] != 1))
            fail($sformatf("port %0d VL %0d reserve not refilled at the end", p, v));
        if (shared_cells[p] != SHARED_CELLS || shared_packets[p] != SHARED_PACKETS)
          fail($sformatf("port %0d shared pool not refilled at the end", p));
      end
      if (response_limit > 0 && response_max > response_limit)
        fail($sformatf("a response took %0d cycles after its command", response_max));
      $display("info: %0d cycles, %0d packets received, %0d sent, longest response %0d cycles", now,
               rx_done[0] + rx_done[1] + rx_done[2] + rx_done[3], tx_done[0] + tx_done[1] + tx_done[2] + tx_done[3],
               response_max);
      for (int p = 0; p < PORTS; p++)
        $display("info: port %0d link_ready low for %0d cycles outside reset, at most %0d in a row", p,
                 ready_low_cycles[p], ready_low_longest[p]);
      $display("FIGURE grant_to_data_cycles %0d", grant_to_data_max);
      $display("BENCH PASS");
      $finish;
    endtask

    // RUN: UNLOADED LOOKUPS
    function int lookup_cycles(offer o);
      return int'(o.expected.requested - o.expected.first_beat);
    endfunction

    task run_unloaded();
      logic [63:0] keys[$];
      int retries[$];
      logic [63:0] key;
      logic [63:0] empty_keys[$];
      logic [63:0] burst_keys[$];
      offer first;
      offer again;
      offer lone[PORTS];
      int probe_fastest;
      int unloaded_latency;
      int first_op;
      loader = new(11);
      loader.set_lengths('{48, 40, 32, 24});
      configure(loader.prefix_len_value(), 64'h0);
      void'(loader.load_random(32));

      // zero retries on the first slot, one retry behind a forced false positive in slot 0
      for (int r = 0; r < loader.num_routes(); r++) begin
        key = loader.key_for(r);
        if (loader.route_len[r] == 48) begin
          keys.push_back(key);
          retries.push_back(0);
        end else if (loader.route_len[r] == 40) begin
          force_false_positive(0, key);
          keys.push_back(key);
          retries.push_back(1);
        end
      end

      // routes found only by the last filter
      for (int r = 0; r < loader.num_routes(); r++) begin
        key = loader.key_for(r);
        if (loader.route_len[r] == 24 && loader.probes_for(key) == 1) begin
          keys.push_back(key);
          retries.push_back(0);
        end
      end
      load_routes(0);
      foreach (keys[i])
        if (loader.probes_for(keys[i]) != retries[i] + 1)
          fail($sformatf("bench: key %0d takes %0d probes, planned %0d", i, loader.probes_for(keys[i]), retries[i] + 1));

      // One packet at a time. The same prefix again right after is served by the result cache, without a
      // probe, so its request must come sooner than the first one's.
      probe_fastest = 1000;
      foreach (keys[i]) begin
        first = data(i % PORTS, i % 8, i % 8, keys[i], 98, 64, 1'b1, 0);
        send(first);
        drain();
        again = data(i % PORTS, i % 8, i % 8, keys[i], 98, 64, 1'b1, 0);
        send(again);
        drain();
        if (lookup_cycles(again) >= lookup_cycles(first))
          fail($sformatf("port %0d repeated prefix %016x took %0d cycles to its request, no sooner than the first lookup's %0d",
                         i % PORTS, keys[i], lookup_cycles(again), lookup_cycles(first)));
        if (retries[i] == 0 && lookup_cycles(first) < probe_fastest)
          probe_fastest = lookup_cycles(first);
      end
      $display("info: fastest request after one probe %0d cycles", probe_fastest);

      // A lookup without candidates skips the spine, so with a default route its request comes sooner than
      // that of any lookup with a probe.
      set_register(0, 15, REG_DEFAULT_ROUTE, 64'h1_0033_0D33);
      wait_commands();
      while (empty_keys.size() < 8) begin
        key = {$urandom, $urandom};
        if (loader.probes_for(key) == 0)
          empty_keys.push_back(key);
      end
      foreach (empty_keys[i]) begin
        for (int p = 0; p < PORTS; p++) begin
          lone[p] = data(p, (i + p) % 8, (i + p) % 8, empty_keys[i], 98, 64, 1'b1, 0);
          send(lone[p]);
        end
        drain();
        for (int p = 0; p < PORTS; p++)
          if (lookup_cycles(lone[p]) >= probe_fastest)
            fail($sformatf("port %0d prefix %016x without candidates took %0d cycles to its request, a probe takes %0d",
                           p, empty_keys[i], lookup_cycles(lone[p]), probe_fastest));
      end
      unloaded_latency = latency_max;

      // Eight keys with three retries each arrive back to back right after a filter write has cleared the
      // cache. They hold the probe credits long enough that the last ones wait in the pending queue, and
      // each must still be cached, so that the same keys one at a time skip the spine.
      first_op = loader.ops.size();
      for (int r = 0; r < loader.num_routes() && burst_keys.size() < 8; r++)
        if (loader.route_len[r] == 24) begin
          key = loader.key_for(r);
          for (int s = 0; s < 3; s++)
            force_false_positive(s, key);
          burst_keys.push_back(key);
        end
      if (burst_keys.size() != 8)
        fail($sformatf("bench: %0d routes of length 24 for the burst, planned 8", burst_keys.size()));
      send_ops(first_op, -1);
      wait_commands();
      foreach (burst_keys[i])
        if (loader.probes_for(burst_keys[i]) != 4)
          fail($sformatf("bench: burst key %0d takes %0d probes, planned 4", i, loader.probes_for(burst_keys[i])));
      for (int p = 0; p < PORTS; p++)
        foreach (burst_keys[i])
          send(data(p, 0, 0, burst_keys[(i + p) % burst_keys.size()], 98, 64, 1'b1, 0));
      drain();
      foreach (burst_keys[i]) begin
        for (int p = 0; p < PORTS; p++) begin
          lone[p] = data(p, 1, 1, burst_keys[(i + p) % burst_keys.size()], 98, 64, 1'b1, 0);
          send(lone[p]);
        end
        drain();
        for (int p = 0; p < PORTS; p++)
          if (lookup_cycles(lone[p]) >= probe_fastest)
            fail($sformatf("port %0d prefix %016x of the burst took %0d cycles to its request, not served from the cache",
                           p, burst_keys[(i + p) % burst_keys.size()], lookup_cycles(lone[p])));
      end
      check_counters();
      $display("FIGURE lookup_latency_cycles %0d", unloaded_latency);
      finish_run();
    endtask

    // RUN: WORKLOAD
    real slowest_rate;                      // lookups per 1,000 cycles, slowest port of any setup
    real lowest_retry_pct;                  // over the setups with bank contention
    string missed_setups[$];
    int setups;

    // Lookup starts of each port against one every two cycles, counted at the link pins after a settling
    // time. A setup with bank contention must carry at least 5% retry probes.
    task line_rate_setup(string setup, int ports[$], int settle, int window, bit contention, bit counted = 1'b1,
                         bit required = 1'b1);
      longint start[PORTS];
      longint count;
      real rate;
      real slowest;
      real retry_pct;
      traffic_retry_probes = 0;
      traffic_lookups = 0;
      count_probes = 1'b1;
      wait_cycles(settle);
      foreach (ports[i])
        start[ports[i]] = lookup_starts[ports[i]];
      wait_cycles(window);
      slowest = 1000.0;
      foreach (ports[i]) begin
        count = lookup_starts[ports[i]] - start[ports[i]];
        rate = 1000.0 * real'(count) / real'(window);
        if (rate < slowest)
          slowest = rate;
        $display("info: %s, port %0d started %0d lookups in %0d cycles", setup, ports[i], count, window);
      end
      drain();
      count_probes = 1'b0;
      setups++;
      retry_pct = 100.0 * real'(traffic_retry_probes) / real'(traffic_lookups);
      $display("info: %s, slowest port %0.1f lookups per 1,000 cycles, %0.2f%% retry probes", setup, slowest,
               retry_pct);
      if (contention && retry_pct < 5.0)
        fail($sformatf("bench: %s gave %0.2f%% retry probes, below 5%%", setup, retry_pct));
      if (contention && retry_pct < lowest_retry_pct)
        lowest_retry_pct = retry_pct;
      if (counted && slowest < slowest_rate)
        slowest_rate = slowest;
      if (required && slowest < 500.0)
        missed_setups.push_back($sformatf("%s (%0.1f)", setup, slowest));
    endtask

    // Port 0 stocks one-beat packets on one VL, one for each of its tags, while its grants are held back. At the
    // release its four request slots and two prepared requests are full and at most four results wait in the
    // egress, so the rest of the stock is read from the result RAM, which no lookup writes by then. A VL reading
    // the RAM is decided in two of every three cycles, and grants at once leave the request loop room for that.
    // Each VL has its own candidate flags, so every VL takes its turn.
    task backlog_catch_up(logic [63:0] keys[$]);
      offer stock[$];
      longint released;
      longint span;
      longint shortest;
      fastest = 1'b1;
      grant_delay = 0;
      for (int vl = 0; vl < 8; vl++) begin
        drain();
        grants_held[0] = 1'b1;
        stock = {};
        for (int i = 0; i < BACKLOG_PACKETS; i++) begin
          stock.push_back(data(0, vl, vl, keys[(vl * BACKLOG_PACKETS + i) % keys.size()], 58, 64, 1'b1, 0));
          send(stock[i]);
        end
        do
          @(posedge clk);
        while (current[0] != null || data_queue[0][vl].size() > 0);
        wait_cycles(BACKLOG_SETTLE);
        released = now;
        grants_held[0] = 1'b0;
        drain();

        // fastest run of requests after the release
        shortest = -1;
        for (int i = 0; i + BACKLOG_RUN <= stock.size(); i++) begin
          if (stock[i].expected.requested < released)
            continue;
          span = stock[i + BACKLOG_RUN - 1].expected.requested - stock[i].expected.requested;
          if (shortest < 0 || span < shortest)
            shortest = span;
        end
        $display("info: port 0 behind on VL %0d, fastest %0d requests after the release span %0d cycles, at most %0d",
                 vl, BACKLOG_RUN, shortest, BACKLOG_SPAN);
        if (shortest < 0 || shortest > BACKLOG_SPAN)
          fail($sformatf("port 0 behind on VL %0d took %0d cycles for %0d requests, more than %0d", vl, shortest,
                         BACKLOG_RUN, BACKLOG_SPAN));
      end
    endtask

    // one VL a port under bank contention
    function logic [63:0] key_with_probes(int probes);
      logic [63:0] key;
      do
        key = loader.key_for(int'(loader.next_random() % 64'(loader.num_routes())));
      while (loader.probes_for(key) != probes);
      return key;
    endfunction

    // Each block of keys holds one key with exactly one retry probe, at a random place, and the others are found by
    // the first probe. The loader's own generator draws them from the arrangement's seed, so that an arrangement
    // does not change with the run's seed.
    function void contention_keys(int seed, output logic [63:0] keys[PORTS][$]);
      int retry_at;
      loader.reseed(seed);
      for (int p = 0; p < PORTS; p++) begin
        keys[p] = {};
        for (int b = 0; b < CONTENTION_BLOCKS; b++) begin
          retry_at = int'(loader.next_random() % 64'(CONTENTION_BLOCK));
          for (int i = 0; i < CONTENTION_BLOCK; i++)
            keys[p].push_back(key_with_probes(i == retry_at ? 2 : 1));
        end
      end
    endfunction

    // Every port sends back-to-back two-beat packets on a VL of its own. Each arrangement of keys has one window
    // at its grant delay, and the traffic runs on from one window into the next, so a VL that has fallen behind
    // must catch up in a later window.
    task bank_contention(int delays[$]);
      logic [63:0] keys[PORTS][$];
      longint beats_mark[PORTS];
      longint lookups_mark[PORTS];
      int beats;
      int short_windows;
      int worst_beats;
      string worst;
      string counts;
      string setup;
      real rate;
      real retry_pct;
      traffic_retry_probes = 0;
      traffic_lookups = 0;
      count_probes = 1'b1;
      short_windows = 0;
      worst_beats = CONTENTION_WINDOW;
      worst = "";
      foreach (delays[a]) begin
        contention_keys(CONTENTION_SEED + a, keys);
        for (int p = 0; p < PORTS; p++) begin
          traffic_vls[p] = '{p};
          traffic_keys[p][p] = keys[p];
          traffic_key_next[p][p] = 0;
        end
        grant_delay = delays[a];
        if (a == 0) begin
          start_traffic();
          wait_cycles(CONTENTION_SETTLE);
        end
        for (int p = 0; p < PORTS; p++) begin
          beats_mark[p] = beats_accepted[p];
          lookups_mark[p] = lookup_starts[p];
        end
        wait_cycles(CONTENTION_WINDOW);

        // beats at the link pins
        setup = $sformatf("one VL a port under bank contention, arrangement %0d, grant delay %0d", a, delays[a]);
        counts = "";
        for (int p = 0; p < PORTS; p++) begin
          beats = int'(beats_accepted[p] - beats_mark[p]);
          counts = {counts, $sformatf(" %0d", beats)};
          if (beats < CONTENTION_WINDOW)
            short_windows++;
          if (beats < worst_beats) begin
            worst_beats = beats;
            worst = $sformatf("%s: port %0d took %0d beats at the link pins in %0d cycles", setup, p, beats,
                              CONTENTION_WINDOW);
          end
          rate = 1000.0 * real'(lookup_starts[p] - lookups_mark[p]) / real'(CONTENTION_WINDOW);
          if (rate < slowest_rate)
            slowest_rate = rate;
        end
        $display("info: %s, beats of ports 0 to 3:%s in %0d cycles", setup, counts, CONTENTION_WINDOW);
        setups++;
      end
      drain();
      count_probes = 1'b0;
      grant_delay = 0;

      retry_pct = 100.0 * real'(traffic_retry_probes) / real'(traffic_lookups);
      $display("info: one VL a port under bank contention, %0.2f%% retry probes", retry_pct);
      if (retry_pct < 4.5 || retry_pct > 5.0)
        fail($sformatf("bench: one VL a port under bank contention gave %0.2f%% retry probes, outside 4.5 to 5%%",
                       retry_pct));
      if (short_windows > 0)
        fail($sformatf("%s, and %0d of %0d port windows fell short", worst, short_windows, PORTS * delays.size()));
    endtask

    task run_workload();
      int placed;
      int order[$];
      logic [63:0] keys[PORTS][8][$];
      logic [63:0] port_keys[PORTS][$];
      logic [63:0] one_probe_keys[$];
      logic [63:0] saved_random;
      logic [63:0] key;
      string misses;
      bit ok;

      loader = new(21);
      loader.set_lengths('{56, 48, 40, 32});
      configure(loader.prefix_len_value(), 64'h0);
      placed = loader.load_random(768);
      if (placed != 768)
        fail($sformatf("bench: the loader placed %0d of 768 routes", placed));
      loader.add_decoy_words(0, 16);
      loader.add_decoy_words(1, 8);
      $display("info: 768 routes, %0d placed by relocation with %0d moves, %0d Sets", loader.relocated_routes,
               loader.moves, loader.ops.size());
      load_routes(0);
      slowest_rate = 1000.0;
      lowest_retry_pct = 100.0;
      missed_setups = {};
      setups = 0;

      // Each port on a VL of its own under bank contention, keys of fixed arrangements. The loader's generator is
      // put back afterwards, so that the keys of the later setups stay as they were.
      saved_random = loader.random_state;
      bank_contention('{1, 1, 3, 3});
      loader.random_state = saved_random;

      // every route on every port, with a retry key every sixteenth
      for (int p = 0; p < PORTS; p++) begin
        order = {};
        for (int r = 0; r < 768; r++)
          order.push_back(r);
        order.shuffle();
        foreach (order[i]) begin
          key = loader.key_for(order[i]);
          if (i % 16 == 0) begin
            key = loader.retry_key_for(order[i], 64, ok);
            if (!ok)
              key = loader.key_for(order[i]);
          end
          keys[p][i % 8].push_back(key);
          port_keys[p].push_back(key);
        end
        for (int v = 0; v < 8; v++) begin
          traffic_keys[p][v] = keys[p][v];
          traffic_key_next[p][v] = 0;
        end
      end

      // back-to-back two-beat packets on all eight VLs, fastest grants
      traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 98, 98);
      fastest = 1'b1;
      start_traffic();
      line_rate_setup("eight VLs, grant delay 1", '{0, 1, 2, 3}, 2000, 10000, 1'b1);
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < 8; v++)
          if (traffic_key_next[p][v] < traffic_keys[p][v].size())
            fail($sformatf("bench: port %0d VL %0d did not reach every route", p, v));

      // Each port on a VL of its own under bank contention with grants 5 cycles late. The four requests of the VL
      // then cover the loop exactly, so lookups that bank contention delays cost the VL for good, and the setup
      // counts towards the figure without failing the run.
      for (int p = 0; p < PORTS; p++) begin
        traffic_vls[p] = '{p};
        traffic_keys[p][p] = port_keys[p];
        traffic_key_next[p][p] = 0;
      end
      grant_delay = 5;
      start_traffic();
      line_rate_setup("one VL a port, grant delay 5", '{0, 1, 2, 3}, 400, 1600, 1'b1, 1'b1, 1'b0);

      // Port 0 alone on VL 0, first with one repeated key, then with a new key every packet, all found by one
      // probe. Each repeated key is new to the cache, so its first lookup probes and the hits behind it finish
      // before their turn.
      foreach (port_keys[0][i])
        if (loader.probes_for(port_keys[0][i]) == 1)
          one_probe_keys.push_back(port_keys[0][i]);
      for (int hits = 1; hits >= 0; hits--)
        for (int delay = 2; delay <= 5; delay++) begin
          traffic_keys[0][0] = one_probe_keys;
          if (hits) begin
            do
              key = loader.key_for(int'($urandom_range(767)));
            while (loader.probes_for(key) != 1);
            traffic_keys[0][0] = '{key};
          end
          traffic_vls[0] = '{0};
          grant_delay = delay;
          traffic_on[0] = 1'b1;
          line_rate_setup($sformatf("port 0 alone on one VL, %0s, grant delay %0d", hits ? "cache hits" : "probes",
                                    delay), '{0}, 300, 1000, 1'b0);
        end

      // All eight VLs in turn with late grants. The 11 data requests cover 22 cycles, so grants up to 19 cycles
      // late count towards the figure, and later ones are only reported.
      traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 98, 98);
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < 8; v++)
          traffic_keys[p][v] = keys[p][v];
      vls_in_turn = 1'b1;
      for (int delay = 18; delay <= 21; delay++) begin
        grant_delay = delay;
        start_traffic();
        line_rate_setup($sformatf("eight VLs in turn, grant delay %0d", delay), '{0, 1, 2, 3}, 400, 1600, 1'b1,
                        delay <= 19, 1'b0);
      end
      vls_in_turn = 1'b0;
      grant_delay = 0;
      backlog_catch_up(one_probe_keys);

      check_counters();
      $display("FIGURE lookups_per_kcycle %0.1f", slowest_rate);
      $display("FIGURE retry_probe_pct %0.2f", lowest_retry_pct);
      if (missed_setups.size() > 0) begin
        misses = missed_setups[0];
        for (int i = 1; i < missed_setups.size(); i++)
          misses = {misses, ", ", missed_setups[i]};
        fail($sformatf("%0d of %0d setups below 500 lookups per 1,000 cycles: %s", missed_setups.size(), setups,
                       misses));
      end
      finish_run();
    endtask

    // Three-beat packets whose lone beats all lie in half 0 are read back to back while the link writes two-beat
    // packets at line rate. Half 0 is then asked for 7 accesses in 6 cycles, and link_ready falls while its writes
    // catch up. The lone half is taken to be half 0 for the first odd packet after reset, so the heavy packets are
    // every other odd one and the others are dropped.
    task lone_beats_in_one_half(logic [63:0] heavy_keys[$], logic [63:0] stream_keys[$]);
      bit busy;
      drain();
      dest_blocked[60] = 1'b1;
      dest_blocked[61] = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        dest_blocked[36 + p] = 1'b1;
        get_register(p, REG_PORT_ID);
      end
      for (int i = 0; i < 2 * LONE_HEAVY; i++) begin
        do begin
          @(posedge clk);
          busy = 1'b0;
          for (int p = 0; p < PORTS; p++)
            if (current[p] != null || command_queue[p].size() > 0 || data_queue[p][1].size() > 0 ||
                data_queue[p][2].size() > 0)
              busy = 1'b1;
        end while (busy);
        for (int p = 0; p < PORTS; p++)
          if (odd_packets[p] % 2 == 0)
            send(data(p, 1, 1, heavy_keys[i % heavy_keys.size()], 162, 64, 1'b1, 0));
          else
            send(data(p, 2, 2, heavy_keys[i % heavy_keys.size()], 162, 1, 1'b1, 0));
      end
      wait_cycles(60);

      // the written stream starts with dropped packets, so that the forwarded ones meet the full queue
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 18; i++)
          send(data(p, 5, 5, stream_keys[i % stream_keys.size()], 98, i < 8 ? 1 : 64, 1'b1, 0));
        for (int i = 0; i < LONE_HEAVY; i++)
          grant_order[p].push_back(1);
        grant_order[p].push_back(15);
      end
      wait_cycles(3 * LONE_HEAVY + 80);
      dest_blocked[60] = 1'b0;
      dest_blocked[61] = 1'b0;
      for (int p = 0; p < PORTS; p++)
        dest_blocked[36 + p] = 1'b0;
      drain();
    endtask

    // Three-beat packets arrive on one VL, and their SLs map them in turn to a VL of the heavy group (1, 3, 5),
    // whose lone beats then all lie in half 0, and to one of the other group (2, 4, 6). The heavy group is held
    // until it has stocked REORDER_STOCK packets and is then granted back to back while the other group waits and
    // the link keeps writing. Half 0 is asked for 7 accesses in 6 cycles for as long as the stock lasts.
    function int heavy_held(int p);
      int count;
      count = 0;
      for (int v = 1; v <= 5; v += 2)
        count += unrequested[p][v].size() + outstanding_of(p, v);
      return count;
    endfunction

    task cross_vl_reorder(logic [63:0] heavy_keys[$], logic [63:0] other_keys[$]);
      bit stocked;
      drain();
      dest_blocked[60] = 1'b1;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 4 * REORDER_STOCK; i++)
          if ((odd_packets[p] + i) % 2 == 0)
            send(data(p, 3, 1 + 2 * (i / 2 % 3), heavy_keys[i % heavy_keys.size()], 162, 64, 1'b1, 0));
          else
            send(data(p, 3, 2 + 2 * (i / 2 % 3), other_keys[i % other_keys.size()], 162, 64, 1'b1, 0));

      do begin
        @(posedge clk);
        stocked = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (heavy_held(p) < REORDER_STOCK)
            stocked = 1'b0;
      end while (!stocked);

      dest_blocked[60] = 1'b0;
      dest_blocked[61] = 1'b1;
      wait_cycles(3 * REORDER_STOCK + 40);
      dest_blocked[61] = 1'b0;
      drain();
    endtask

    // One-beat packets are stocked in half 0 one at a time, so that the bench knows the toggle.
    task stock_half_zero(int count, logic [63:0] keys[$]);
      int stocked[PORTS];
      int vl;
      int nbytes;
      bit busy;
      foreach (stocked[p])
        stocked[p] = 0;
      do begin
        do begin
          @(posedge clk);
          busy = 1'b0;
          for (int p = 0; p < PORTS; p++) begin
            if (current[p] != null)
              busy = 1'b1;
            for (int v = 0; v < 8; v++)
              if (data_queue[p][v].size() > 0)
                busy = 1'b1;
          end
        end while (busy);
        for (int p = 0; p < PORTS; p++) begin
          if (stocked[p] == count)
            continue;
          busy = 1'b1;
          vl = 1 + stocked[p] % 7;
          nbytes = length_below(int'($urandom_range(62, 54)));
          if (odd_packets[p] % 2 == 0) begin
            send(data(p, vl, stocked[p] == count - 1 ? 0 : vl, keys[stocked[p] % keys.size()], nbytes, 64, 1'b1, 0));
            stocked[p]++;
          end else begin
            send(data(p, 0, 0, keys[0], nbytes, 1, 1'b1, 0));
          end
        end
      end while (busy);
    endtask

    // One-beat packets whose lone beats all lie in half 0 are stocked on VL 1 to 7 while their partners, which put
    // theirs in half 1, arrive on VL 0 and are dropped by hop limit. No held packet may stand ahead of a partner in
    // its queue, or the partner's credit waits for it, so only the last stocked packet maps to VL 0, where it takes
    // the eleventh request slot. The stock takes every data packet credit but VL 0's, which then carries a 4 KB
    // packet. The stock is granted one packet a cycle while that packet is offered, so that half 0 is read in
    // every cycle that the requests allow and its writes can only wait.
    task lone_beats_back_to_back(logic [63:0] heavy_keys[$], logic [63:0] stream_keys[$]);
      int longest[PORTS];
      bit started;
      drain();
      dest_blocked[60] = 1'b1;
      dest_blocked[61] = 1'b1;
      stock_half_zero(HOLD_STOCK, heavy_keys);
      wait_cycles(60);

      // burst
      for (int p = 0; p < PORTS; p++)
        send(data(p, 0, 0, stream_keys[p % stream_keys.size()], 4222, 64, 1'b1, 0));
      do begin
        @(posedge clk);
        started = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (current[p] == null || beat_index[p] < 2)
            started = 1'b0;
      end while (!started);
      dest_blocked[60] = 1'b0;
      foreach (longest[p])
        longest[p] = 0;
      for (int c = 0; c < 3 * HOLD_STOCK + 60; c++) begin
        @(posedge clk);
        for (int p = 0; p < PORTS; p++)
          if (ready_low_run[p] > longest[p])
            longest[p] = ready_low_run[p];
      end
      for (int p = 0; p < PORTS; p++)
        $display("info: one-beat packets of half 0 granted back to back, port %0d link_ready low for at most %0d cycles in a row",
                 p, longest[p]);
      dest_blocked[61] = 1'b0;
      drain();
    endtask

    // A smaller stock of one-beat packets in half 0 is granted one packet a cycle, so that half 0 is read in every
    // cycle for a while. The link meanwhile writes a five-beat packet whose lone beat lies in half 0 and then the
    // first beat of a two-beat packet, which also goes to half 0. The lone beat is the third beat waiting in the
    // write queue of half 0, and the first beat, which the link hands over in the cycle in which the hold is
    // decided, is the fourth. A one-beat packet ahead of them puts its beat in half 1 and leaves the toggle at 0.
    // The case is reached when the two beats are taken in consecutive cycles and link_ready falls in the next.
    task write_queue_to_four(logic [63:0] heavy_keys[$], logic [63:0] stream_keys[$]);
      offer lone[PORTS];
      offer next[PORTS];
      bit reached[PORTS];
      longint fell[PORTS];
      drain();
      dest_blocked[60] = 1'b1;
      dest_blocked[61] = 1'b1;
      stock_half_zero(FULL_QUEUE_STOCK, heavy_keys);
      wait_cycles(60);

      dest_blocked[60] = 1'b0;
      wait_cycles(FULL_QUEUE_OFFSET);
      for (int p = 0; p < PORTS; p++) begin
        send(data(p, 0, 0, heavy_keys[0], 58, 1, 1'b1, 0));
        lone[p] = data(p, 0, 0, stream_keys[p % stream_keys.size()], 302, 64, 1'b1, 0);
        next[p] = data(p, 0, 0, stream_keys[p % stream_keys.size()], 98, 64, 1'b1, 0);
        send(lone[p]);
        send(next[p]);
        reached[p] = 1'b0;
        fell[p] = -1;
      end
      for (int c = 0; c < 2 * FULL_QUEUE_STOCK + 20; c++) begin
        @(posedge clk);
        for (int p = 0; p < PORTS; p++)
          if (fell[p] < 0 && next[p].first_beat >= 0 && now > next[p].first_beat + 3) begin
            fell[p] = ready_fell[p];
            reached[p] = lone[p].last_beat + 1 == next[p].first_beat && fell[p] == next[p].first_beat + 1;
          end
      end

      for (int p = 0; p < PORTS; p++) begin
        $display("info: port %0d lone beat of half 0 taken in cycle %0d, next first beat in %0d, link_ready fell in %0d",
                 p, lone[p].last_beat, next[p].first_beat, fell[p]);
        if (!reached[p])
          fail($sformatf("port %0d write queue of half 0 not brought to four beats", p));
      end
      dest_blocked[61] = 1'b0;
      drain();
    endtask

    // A smaller stock of one-beat packets in half 0 is granted one a cycle again, and a one-beat packet of VL 0 in
    // half 0 arrives as the reads begin, so its beat waits in the write queue of half 0. Its key is cached and VL 0
    // is granted first, so that its request could be granted while half 0 is still read in every cycle. The
    // request must wait until the beat is written, or the packet leaves with the cell's old bytes.
    task late_write_of_half_zero(logic [63:0] heavy_keys[$], logic [63:0] stream_keys[$]);
      drain();

      // late packet's key into the cache
      for (int p = 0; p < PORTS; p++)
        send(data(p, 0, 0, stream_keys[p % stream_keys.size()], 58, 64, 1'b1, 0));
      drain();
      dest_blocked[60] = 1'b1;
      stock_half_zero(FULL_QUEUE_STOCK, heavy_keys);
      wait_cycles(60);

      dest_blocked[60] = 1'b0;
      for (int p = 0; p < PORTS; p++)
        favored_vl[p] = 0;
      wait_cycles(LATE_WRITE_OFFSET);
      for (int p = 0; p < PORTS; p++) begin
        send(data(p, 0, 0, heavy_keys[0], 58, 1, 1'b1, 0));
        send(data(p, 0, 0, stream_keys[p % stream_keys.size()], 58, 64, 1'b1, 0));
      end
      drain();
      for (int p = 0; p < PORTS; p++)
        favored_vl[p] = -1;
    endtask

    // RUN: LINE RATE
    task run_line_rate();
      logic [63:0] keys[$];
      logic [63:0] heavy_keys[$];
      logic [63:0] stream_keys[$];
      longint start[PORTS];
      int window;
      int sizes[5][2];
      sizes = '{'{162, 162}, '{302, 302}, '{130, 574}, '{66, 4222}, '{4222, 4222}};
      window = 1600;
      loader = new(31);
      loader.set_lengths('{48, 32});
      configure(loader.prefix_len_value(), 64'h0);
      void'(loader.load_random(64));
      routes_to(4, 48, '{60}, heavy_keys);
      routes_to(4, 48, '{61}, stream_keys);
      load_routes(0);
      for (int p = 0; p < PORTS; p++) begin
        route_keys(256, keys);
        keys_for_all(p, keys);
      end
      traffic_depth = 1;
      fastest = 1'b1;

      foreach (sizes[phase]) begin
        traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, sizes[phase][0], sizes[phase][1]);
        start_traffic();
        wait_cycles(400);
        for (int p = 0; p < PORTS; p++)
          start[p] = beats_accepted[p];
        wait_cycles(window);
        for (int p = 0; p < PORTS; p++) begin
          $display("info: %0d to %0d bytes, port %0d took %0d beats in %0d cycles", sizes[phase][0], sizes[phase][1], p,
                   beats_accepted[p] - start[p], window);
          if (beats_accepted[p] - start[p] < window * 98 / 100)
            fail($sformatf("port %0d took %0d beats in %0d cycles of %0d to %0d byte packets", p,
                           beats_accepted[p] - start[p], window, sizes[phase][0], sizes[phase][1]));
        end
      end
      lone_beats_in_one_half(heavy_keys, stream_keys);
      check_counters();
      cross_vl_reorder(heavy_keys, stream_keys);
      lone_beats_back_to_back(heavy_keys, stream_keys);
      write_queue_to_four(heavy_keys, stream_keys);
      late_write_of_half_zero(heavy_keys, stream_keys);
      check_counters();
      finish_run();
    endtask

    // RUN: LINK GAPS
    task run_link_gaps();
      logic [63:0] keys[$];
      int p;
      loader = new(41);
      loader.set_lengths('{48, 32});
      configure(loader.prefix_len_value(), 64'h1_0007_0777);
      void'(loader.load_random(64));
      load_routes(0);
      for (int q = 0; q < PORTS; q++) begin
        route_keys(96, keys);
        for (int i = 0; i < 32; i++)
          keys.push_back({$urandom, $urandom});
        keys.shuffle();
        keys_for_all(q, keys);
        traffic_gap[q] = 30;
      end
      traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 66, 4222);
      traffic_depth = 1;
      fastest = 1'b0;
      grant_percent = 40;
      start_traffic();
      for (int i = 0; i < 20; i++) begin
        wait_cycles(200);
        p = i % PORTS;
        send(data(p, i % 8, i % 8, {$urandom, $urandom}, length_below(int'($urandom_range(62, 26))), 64, 1'b0, 30));
        send(data(p, (i + 3) % 8, (i + 3) % 8, keys[i], length_below(int'($urandom_range(4222, 66))), i % 2, 1'b1, 30));
      end
      check_counters();

      // one-beat and two-beat packets back to back, every one-beat packet dropped
      fastest = 1'b1;
      for (int q = 0; q < PORTS; q++) begin
        for (int i = 0; i < 160; i++)
          if ($urandom_range(1) == 0)
            send(data(q, i % 8, i % 8, keys[i % keys.size()], length_below(int'($urandom_range(62, 26))), 64, 1'b0, 0));
          else
            send(data(q, i % 8, i % 8, keys[i % keys.size()], length_below(int'($urandom_range(126, 66))), 64, 1'b1, 0));
        send(vl15_offer(q, seal(command(q, 1'b0, ATTR_REGISTER, register_address(q, REG_PORT_ID), '0).bytes[0:61])));
      end
      check_counters();
      finish_run();
    endtask

    // Routes with chosen destinations; returns their keys. Fixed routes take their prefixes from the loader's own
    // sequence, the same for every +seed.
    function void routes_to(int count, int len, int dests[$], output logic [63:0] keys[$], input bit fixed = 1'b0);
      logic [63:0] value;
      int placed;
      keys = {};
      placed = 0;
      while (placed < count) begin
        value = fixed ? loader.next_random() : {$urandom, $urandom};
        if (loader.insert(len, value & prefix_mask(len), 16'($urandom), 6'(dests[placed % dests.size()]))) begin
          keys.push_back(value);
          placed++;
        end
      end
    endfunction

    // RUN: ONE OUTPUT BLOCKED
    task run_blocked_output();
      int blocked_dest = 5;
      logic [63:0] blocked_keys[$];
      logic [63:0] free_keys[$];
      longint before_other[PORTS];
      longint before_blocked[PORTS];
      longint before_vl15[PORTS];
      int others[$];
      int free_dests[$];
      for (int d = 0; d < 64; d++)
        if (d != blocked_dest)
          free_dests.push_back(d);
      others = '{1, 2, 3, 4, 5, 6, 7};
      loader = new(51);
      loader.set_lengths('{48, 32});
      configure(loader.prefix_len_value(), 64'h0);
      routes_to(16, 48, '{blocked_dest}, blocked_keys);
      routes_to(48, 32, free_dests, free_keys);
      load_routes(0);
      for (int p = 0; p < PORTS; p++) begin
        keys_for_all(p, free_keys);
        traffic_keys[p][0] = blocked_keys;
      end
      traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 66, 300);
      fastest = 1'b1;
      dest_blocked[blocked_dest] = 1'b1;
      start_traffic();
      wait_cycles(200);
      for (int p = 0; p < PORTS; p++) begin
        before_other[p] = delivered_sum(p, others);
        before_blocked[p] = delivered[p][0];
        before_vl15[p] = delivered[p][15];
      end
      poll_commands(2000, '{REG_PORT_ID, REG_PORT_LID, REG_RX_PACKETS, REG_TX_PACKETS});
      for (int p = 0; p < PORTS; p++) begin
        $display("info: port %0d with destination %0d blocked: %0d packets on VL 1 to 7, %0d responses", p, blocked_dest,
                 delivered_sum(p, others) - before_other[p], delivered[p][15] - before_vl15[p]);
        if (delivered[p][0] != before_blocked[p])
          fail("bench: a packet to the blocked destination left");
        if (delivered_sum(p, others) - before_other[p] < 100 || delivered[p][15] - before_vl15[p] < 10)
          fail($sformatf("port %0d stalled behind blocked destination %0d", p, blocked_dest));
      end
      dest_blocked[blocked_dest] = 1'b0;
      check_counters();
      finish_run();
    endtask

    // Each port holds a forwarded packet at the arbiter in tag 0 and then takes a command in tag 1 whose second beat
    // comes SLOW_COMMAND_WAIT cycles after its first. The packet is granted once the first beat is in, so it leaves
    // the buffer while the command waits, and the command's credit must not come back before its last beat.
    task slow_command_after_held_packet(logic [63:0] held_keys[$]);
      offer slow[PORTS];
      longint released;
      bit waiting;
      drain();
      dest_blocked[10] = 1'b1;
      for (int p = 0; p < PORTS; p++)
        send(data(p, 0, 0, held_keys[p % held_keys.size()], 98, 64, 1'b1, 0));
      do begin
        @(posedge clk);
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (outstanding[p].size() == 0)
            waiting = 1'b1;
      end while (waiting);

      for (int p = 0; p < PORTS; p++) begin
        slow[p] = command(p, 1'b0, ATTR_REGISTER, register_address(p, REG_PORT_ID), '0);
        slow[p].second_beat_wait = SLOW_COMMAND_WAIT;
        send(slow[p]);
      end
      do begin
        @(posedge clk);
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (slow[p].first_beat < 0)
            waiting = 1'b1;
      end while (waiting);
      dest_blocked[10] = 1'b0;
      released = now;
      drain();
      for (int p = 0; p < PORTS; p++)
        $display("info: port %0d slow command in cycles %0d to %0d, the packet ahead of it released in %0d", p,
                 slow[p].first_beat, slow[p].last_beat, released);
    endtask

    // With every grant held, each port takes one 4 KB packet on each of VL 0 to 6 and one of 22 cells on VL 7, which
    // spends every data credit. The 253 cells leave the free list empty and the cell cache below its refill level.
    // A second round follows, so that a cell handed out twice in the first would be written twice in the second.
    task full_buffer(logic [63:0] keys[$]);
      int held;
      bit waiting;
      for (int round = 0; round < 2; round++) begin
        drain();
        for (int p = 0; p < PORTS; p++) begin
          grants_held[p] = 1'b1;
          for (int v = 0; v < 8; v++)
            send(data(p, v, v, keys[(8 * round + 2 * p + v) % keys.size()], v < 7 ? 4222 : FULL_LAST_BYTES, 64, 1'b1,
                      0));
        end
        do begin
          @(posedge clk);
          waiting = 1'b0;
          for (int p = 0; p < PORTS; p++)
            if (current[p] != null || unrequested[p][7].size() > 0 || outstanding[p].size() < 8)
              waiting = 1'b1;
        end while (waiting);

        for (int p = 0; p < PORTS; p++) begin
          held = 0;
          for (int v = 0; v < 8; v++)
            held += flight_cells[p][v];
          if (held != BUFFER_CELLS - reserve_size_cells(15))
            fail($sformatf("bench: port %0d holds %0d cells of data, not every data credit", p, held));
          grants_held[p] = 1'b0;
        end
        drain();
      end
    endtask

    // With every grant held, each port takes a one-beat packet on each of VL 4 to 6, then three-beat packets on VL 0
    // to 3, and dropped four-beat packets that queue behind the one-beat ones. The one-beat packets are granted first
    // and fill the cell cache, so each packet of the stock goes back to the free list as a segment of its chain, one
    // in three cycles, while the drops reach their queue heads and return their chains as head splices in every cycle
    // that the link RAM leaves free. The two kinds of splice take turns. Were head splices always taken first, the
    // segment queue would pass its four entries, and a packet whose segment was overwritten would never return its
    // credit.
    task segments_among_head_splices(logic [63:0] keys[$]);
      int stock_vls[$];
      longint stock_before[PORTS];
      longint drops_before[PORTS];
      longint drops_meanwhile[PORTS];
      longint released;
      bit waiting;
      stock_vls = '{0, 1, 2, 3};
      drain();
      for (int p = 0; p < PORTS; p++) begin
        grants_held[p] = 1'b1;
        for (int v = 4; v < 7; v++)
          send(data(p, v, v, keys[(p + v) % keys.size()], 62, 64, 1'b1, 0));
      end
      do begin
        @(posedge clk);
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (outstanding[p].size() < 3)
            waiting = 1'b1;
      end while (waiting);

      // stock, then the drops
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < SPLICE_STOCK; i++)
          send(data(p, i % 4, i % 4, keys[(p + i) % keys.size()], 190, 64, 1'b1, 0));
        for (int i = 0; i < SPLICE_DROPS; i++)
          send(data(p, 4 + i % 3, 4 + i % 3, keys[0], 254, 1, 1'b1, 0));
      end
      do begin
        @(posedge clk);
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (current[p] != null)
            waiting = 1'b1;
          for (int v = 0; v < 7; v++)
            if (data_queue[p][v].size() > 0)
              waiting = 1'b1;
        end
      end while (waiting);
      wait_cycles(SPLICE_SETTLE);

      // release, and the drops credited while the stock leaves
      for (int p = 0; p < PORTS; p++) begin
        stock_before[p] = delivered_sum(p, stock_vls);
        drops_before[p] = returned_packets[p][4] + returned_packets[p][5] + returned_packets[p][6];
        drops_meanwhile[p] = -1;
        grants_held[p] = 1'b0;
      end
      released = now;
      do begin
        @(posedge clk);
        waiting = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (delivered_sum(p, stock_vls) - stock_before[p] < SPLICE_STOCK)
            waiting = 1'b1;
          else if (drops_meanwhile[p] < 0)
            drops_meanwhile[p] = returned_packets[p][4] + returned_packets[p][5] + returned_packets[p][6] -
                                 drops_before[p];
      end while (waiting);
      drain();
      $display("info: segments among head splices, every credit back %0d cycles after the release", now - released);
      for (int p = 0; p < PORTS; p++) begin
        $display("info: port %0d sent its stock of %0d packets with %0d packets of VL 4 to 6 credited meanwhile", p,
                 SPLICE_STOCK, drops_meanwhile[p]);
        if (drops_meanwhile[p] < SPLICE_DROPS / 2)
          fail($sformatf("bench: port %0d credited only %0d packets of VL 4 to 6 while its stock left", p,
                         drops_meanwhile[p]));
      end
    endtask


    // Arrangement 0 is the one in which the overflow was found: VL 5 and 3 held, 13 one-beat packets on the other six
    // VLs in turn and five drops. Arrangement r after it takes 10 + (r - 1) % 7 one-beat packets and 3 + r % 4
    // drops, so seven of them cover 10 to 16 and 3 to 6. Their held VLs and the VLs of their one-beat packets are
    // drawn from OVERFLOW_SEED, so every +seed runs the same list.
    function void overflow_arrangement(int round, output int held[$], output int stock[$], output int dropped[$]);
      logic [63:0] draw;
      int others[$];
      int count;
      int drops;
      int pick;
      draw = mix64(OVERFLOW_SEED + 64'(round));
      if (round == 0)
        held = '{5, 3};
      else
        held = '{int'(draw[2:0]), (int'(draw[2:0]) + 1 + int'(draw[5:3]) % 7) % 8};
      others = {};
      for (int v = 0; v < 8; v++)
        if (v != held[0] && v != held[1])
          others.push_back(v);
      count = round == 0 ? 13 : 10 + (round - 1) % 7;
      drops = round == 0 ? 5 : 3 + round % 4;

      stock = {};
      for (int i = 0; i < count; i++) begin
        draw = mix64(draw);
        pick = round == 0 ? i % 6 : int'(draw[7:0]) % 6;
        stock.push_back(others[pick]);
      end
      dropped = {};
      for (int i = 0; i < drops; i++)
        dropped.push_back(held[i % 2]);
    endfunction

    // With every grant held, each port takes a one-beat packet on each of two VLs, whose requests reach the arbiter,
    // then one-beat packets on the other six VLs and dropped four-beat packets that queue behind the two heads. On
    // the release the two heads are granted first and fill the cell cache, so every later one-beat packet returns its
    // cell as a segment, one a cycle, while the drops reach their heads and go back as head splices, which take every
    // other turn of the splice register. A segment lost from a full segment queue leaves its packet's credit out.
    // Once a port has sent every packet and its link is idle, its link RAM serves only the queued chain writes (4),
    // pops until the cache holds 4 cells, and the splices, one for each of the 32 tags and the 8 entries of the splice
    // queues at most. Credit messages then leave one a cycle for the nine queues, so about 60 cycles return every
    // credit, and CREDIT_IDLE_WINDOW leaves 40 more.
    task segment_queue_overflow(logic [63:0] keys[$]);
      int held[$];
      int stock[$];
      int dropped[$];
      longint idle_since[PORTS];
      int slowest;
      int longest;
      bit waiting;
      string owed;

      longest = 0;
      for (int round = 0; round < OVERFLOW_ROUNDS; round++) begin
        overflow_arrangement(round, held, stock, dropped);
        drain();

        // held heads
        for (int p = 0; p < PORTS; p++) begin
          grants_held[p] = 1'b1;
          foreach (held[i]) begin
            send(data(p, held[i], held[i], keys[(round + p + i) % keys.size()], 62, 64, 1'b1, 0));
            send_order[p].push_back(held[i]);
          end
        end
        do begin
          @(posedge clk);
          waiting = 1'b0;
          for (int p = 0; p < PORTS; p++)
            if (outstanding[p].size() < held.size())
              waiting = 1'b1;
        end while (waiting);

        // stock, then the drops, back to back
        for (int p = 0; p < PORTS; p++) begin
          foreach (stock[i]) begin
            send(data(p, stock[i], stock[i], keys[(round + p + i + 2) % keys.size()], 54 + 4 * (i % 3), 64, 1'b1,
                      0));
            send_order[p].push_back(stock[i]);
          end
          foreach (dropped[i]) begin
            send(data(p, dropped[i], dropped[i], keys[0], 254, 1, 1'b1, 0));
            send_order[p].push_back(dropped[i]);
          end
        end
        do begin
          @(posedge clk);
          waiting = 1'b0;
          for (int p = 0; p < PORTS; p++)
            if (current[p] != null || send_order[p].size() > 0)
              waiting = 1'b1;
        end while (waiting);
        wait_cycles(OVERFLOW_SETTLE);

        // release, then every credit within the window
        foreach (idle_since[p])
          idle_since[p] = -1;
        for (int p = 0; p < PORTS; p++)
          grants_held[p] = 1'b0;
        slowest = 0;
        do begin
          @(posedge clk);
          waiting = 1'b0;
          for (int p = 0; p < PORTS; p++) begin
            if (!port_drained(p)) begin
              idle_since[p] = -1;
              waiting = 1'b1;
              continue;
            end
            if (idle_since[p] < 0)
              idle_since[p] = now;
            if (credits_home(p))
              continue;
            waiting = 1'b1;
            if (now - idle_since[p] > slowest)
              slowest = int'(now - idle_since[p]);
            if (now - idle_since[p] <= CREDIT_IDLE_WINDOW)
              continue;
            owed = "";
            for (int v = 0; v < 16; v++)
              if (flight_packets[p][v] > 0 || flight_cells[p][v] > 0)
                owed = {owed, owed == "" ? $sformatf("VL %0d holds credit for", v) : $sformatf(", VL %0d for", v),
                        $sformatf(" %0d packets and %0d cells", flight_packets[p][v], flight_cells[p][v])};
            fail($sformatf("port %0d %s, %0d cycles after the port went idle in arrangement %0d", p, owed,
                           CREDIT_IDLE_WINDOW, round));
          end
        end while (waiting);
        $display("info: arrangement %0d, VL %0d and %0d held, %0d one-beat packets, %0d drops, credits %0d cycles late",
                 round, held[0], held[1], stock.size(), dropped.size(), slowest);
        if (slowest > longest)
          longest = slowest;
      end
      $display("info: segment queue in %0d arrangements, every credit back at most %0d cycles after its port went idle",
               OVERFLOW_ROUNDS, longest);
    endtask

    // RUN: BLOCKED VLS
    task run_blocked_vls();
      logic [63:0] blocked_keys[7][$];
      logic [63:0] free_keys[$];
      longint earlier[PORTS][16];
      int free_dests[$];
      int first_op;
      for (int d = 20; d < 40; d++)
        free_dests.push_back(d);

      // The segment queue case comes first, from the state that reset leaves, so that it runs the same for every
      // +seed. Its routes are the free ones, all found in slot 0.
      loader = new(61);
      loader.set_lengths('{48, 40, 32, -1, 16});
      configure(loader.prefix_len_value(), 64'h1_0017_0717);
      routes_to(32, 48, free_dests, free_keys, 1'b1);
      load_routes(0);
      fastest = 1'b1;
      segment_queue_overflow(free_keys);

      // routes of the blocked destinations
      first_op = loader.ops.size();
      for (int v = 0; v < 7; v++)
        routes_to(4, 48, '{10 + v}, blocked_keys[v]);
      load_routes(first_op);

      // four VLs blocked, 12 requests outstanding at most
      for (int p = 0; p < PORTS; p++) begin
        keys_for_all(p, free_keys);
        for (int v = 0; v < 4; v++)
          traffic_keys[p][v] = blocked_keys[v];
      end
      traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 66, 602);
      for (int d = 10; d < 14; d++)
        dest_blocked[d] = 1'b1;
      start_traffic();
      wait_cycles(300);
      foreach (earlier[p, v])
        earlier[p][v] = delivered[p][v];
      poll_commands(1500, '{REG_PORT_ID, REG_SL2VL});
      for (int p = 0; p < PORTS; p++)
        for (int v = 4; v < 16; v++)
          if ((v < 8 || v == 15) && delivered[p][v] - earlier[p][v] < 10)
            fail($sformatf("port %0d VL %0d stalled with VL 0 to 3 blocked (%0d packets)", p, v,
                           delivered[p][v] - earlier[p][v]));
      for (int d = 10; d < 14; d++)
        dest_blocked[d] = 1'b0;
      drain();

      // seven VLs blocked with 4 KB packets, VL 7 at 17 cells or fewer
      for (int p = 0; p < PORTS; p++)
        for (int v = 0; v < 7; v++) begin
          traffic_keys[p][v] = blocked_keys[v];
          traffic_min_bytes[p][v] = 4222;
          traffic_max_bytes[p][v] = 4222;
        end
      for (int p = 0; p < PORTS; p++) begin
        traffic_min_bytes[p][7] = 1026;
        traffic_max_bytes[p][7] = 2174;
      end
      for (int d = 10; d < 17; d++)
        dest_blocked[d] = 1'b1;
      start_traffic();
      wait_cycles(600);
      foreach (earlier[p, v])
        earlier[p][v] = delivered[p][v];
      poll_commands(1000, '{REG_PORT_ID, REG_PORT_LID});
      for (int p = 0; p < PORTS; p++)
        if (delivered[p][7] - earlier[p][7] < 10 || delivered[p][15] - earlier[p][15] < 5)
          fail($sformatf("port %0d VL 7 or VL 15 stalled with VL 0 to 6 blocked (%0d and %0d packets)", p,
                         delivered[p][7] - earlier[p][7], delivered[p][15] - earlier[p][15]));

      // The 4 KB packets that the link layer has not begun would only drain, so they are never sent.
      for (int p = 0; p < PORTS; p++) begin
        traffic_on[p] = 1'b0;
        for (int v = 0; v < 8; v++)
          data_queue[p][v].delete();
      end
      for (int d = 10; d < 17; d++)
        dest_blocked[d] = 1'b0;
      slow_command_after_held_packet(blocked_keys[0]);
      full_buffer(free_keys);
      segments_among_head_splices(free_keys);
      check_counters();
      finish_run();
    endtask

    function int bank_of(int sub_table, logic [63:0] key);
      return (bucket_address(sub_table[0], key, 7'd48) >> 7) & 3;
    endfunction

    // RESULT SLOTS
    // Each port's link takes the offers in the given order, one VL at a time.
    task send_in_order(offer order[PORTS][$]);
      bit busy;
      bit other;
      int vl;
      do begin
        @(posedge clk);
        busy = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          if (order[p].size() == 0)
            continue;
          busy = 1'b1;
          vl = order[p][0].vl;
          other = 1'b0;
          for (int v = 0; v < 8; v++)
            if (v != vl && data_queue[p][v].size() > 0)
              other = 1'b1;
          if (!other && data_queue[p][vl].size() < 2)
            send(order[p].pop_front());
        end
      end while (busy);
    endtask

    // VL 7 sends to a blocked output until its requests and prepared requests are full, and the four routes behind
    // them stay held in the egress, so every later result goes to the result RAM. VL 7 also holds the three shared
    // request slots, and the pairs of one-beat packets on VL 0 and VL 1 come faster than one slot each can carry.
    // Some of their requests then read the RAM while later lookups finish, whose results wait in the write slots,
    // and some of those are still there when their own requests read them.
    task slot_reads(logic [63:0] held_key, logic [63:0] keys[$], logic [63:0] miss);
      offer order[PORTS][$];
      int routed;
      dest_blocked[30] = 1'b1;
      for (int p = 0; p < PORTS; p++)
        repeat (SLOT_HOLDERS)
          send(data(p, 7, 7, held_key, 58, 64, 1'b1, 0));
      wait_cycles(60);
      for (int p = 0; p < PORTS; p++) begin
        routed = 0;
        for (int i = 0; i < SLOT_PAIRS; i++)
          repeat (2) begin
            order[p].push_back(data(p, i % 2, i % 2, keys[routed % keys.size()], 58, 64, 1'b1, 0));
            routed++;
            if (routed % SLOT_DROP_EVERY == 1 && routed > 1)
              order[p].push_back(data(p, 4, 4, miss, 58, 64, 1'b1, 0));
          end
      end
      send_in_order(order);
      wait_cycles(100);
      dest_blocked[30] = 1'b0;
      drain();
    endtask

    // With every grant held, VL 0 stocks more packets than its requests and held routes can take, and dropped
    // packets wait at the link behind it. The release reads the rest of the stock from the RAM while the drops'
    // lookups finish, so their results wait in the write slots and are never read. A drop's tag comes back a few
    // packets later, and a slot above a busy one is drained last, so the tag's next result can find its old slot.
    task slot_replace(logic [63:0] keys[$], logic [63:0] miss);
      for (int p = 0; p < PORTS; p++) begin
        grants_held[p] = 1'b1;
        for (int i = 0; i < SLOT_STOCK; i++)
          send(data(p, 0, 0, keys[i % keys.size()], 58, 64, 1'b1, 0));
      end
      for (int p = 0; p < PORTS; p++)
        while (data_queue[p][0].size() > 0 || current[p] != null)
          @(posedge clk);
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++) begin
        data_paused[p] = 1'b1;
        repeat (SLOT_DROPS)
          send(data(p, 4, 4, miss, 58, 64, 1'b1, 0));
      end
      for (int p = 0; p < PORTS; p++)
        grants_held[p] = 1'b0;
      wait_cycles(SLOT_LINK_DELAY);
      for (int p = 0; p < PORTS; p++)
        data_paused[p] = 1'b0;
      drain();
    endtask

    // Every key is cached before the setups and the dropped key has no candidate, so no lookup probes and the
    // timing does not change with the seed.
    task result_slots(logic [63:0] held_key, logic [63:0] keys[$]);
      logic [63:0] miss;
      do
        miss = loader.next_random();
      while (loader.probes_for(miss) != 0);
      drain();
      fastest = 1'b1;
      grant_delay = 0;
      vls_in_turn = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        send(data(p, 0, 0, held_key, 58, 64, 1'b1, 0));
        foreach (keys[k])
          send(data(p, 0, 0, keys[k], 58, 64, 1'b1, 0));
      end
      drain();
      slot_reads(held_key, keys, miss);
      slot_replace(keys, miss);
      vls_in_turn = 1'b0;
    endtask

    // RUN: HEAVY FLOWS ON ONE BANK
    task run_bank_flows();
      logic [63:0] flow_keys[$];
      logic [63:0] value;
      logic [63:0] prefix;
      logic [63:0] spare_keys[$];
      logic [63:0] slot_keys[$];
      int address_a;
      int address_b;
      int rows[$];
      int plan[3][PORTS];
      longint start[PORTS];
      int window;
      int bucket;
      int foreign;
      int first;
      logic [63:0] prefixes[$];
      logic [63:0] keys[$];
      logic [127:0] entry;
      logic [63:0] other;
      logic [63:0] missing;
      int carriers;
      window = 2000;
      loader = new(71);
      loader.set_lengths('{48});
      configure(loader.prefix_len_value(), 64'h0);

      // four prefixes in bank 1 of A and bank 2 of B, each in its own rows
      while (flow_keys.size() < 4) begin
        value = {$urandom, $urandom};
        prefix = value & prefix_mask(48);
        address_a = bucket_address(1'b0, prefix, 7'd48);
        address_b = bucket_address(1'b1, prefix, 7'd48);
        if (((address_a >> 7) & 3) != 1 || ((address_b >> 7) & 3) != 2)
          continue;
        if (((address_a >> 1) & 63) inside {rows} || (((address_b >> 1) & 63) + 64) inside {rows})
          continue;
        if (!loader.insert(48, prefix, 16'($urandom), 6'(20 + flow_keys.size())))
          continue;
        rows.push_back((address_a >> 1) & 63);
        rows.push_back(((address_b >> 1) & 63) + 64);
        flow_keys.push_back(value);
      end
      routes_to(28, 48, '{30, 31, 32}, spare_keys);
      load_routes(0);

      // results read from the write slots and replaced there, on keys to output 31
      slot_keys = '{spare_keys[1], spare_keys[4], spare_keys[7], spare_keys[10]};
      result_slots(spare_keys[0], slot_keys);

      // three flows, four flows, then two ports on each of two buckets
      plan = '{'{0, 1, 2, -1}, '{0, 1, 2, 3}, '{0, 0, 1, 1}};
      traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 98, 98);
      fastest = 1'b1;
      foreach (plan[phase]) begin
        for (int p = 0; p < PORTS; p++) begin
          traffic_on[p] = plan[phase][p] >= 0;
          if (plan[phase][p] >= 0)
            keys_for_all(p, '{flow_keys[plan[phase][p]]});
        end
        wait_cycles(300);
        for (int p = 0; p < PORTS; p++)
          start[p] = lookup_starts[p];
        wait_cycles(window);
        for (int p = 0; p < PORTS; p++) begin
          if (plan[phase][p] < 0)
            continue;
          $display("info: flows %0d, port %0d started %0d lookups in %0d cycles", phase, p, lookup_starts[p] - start[p], window);
          if (lookup_starts[p] - start[p] < window / 2 * 98 / 100)
            fail($sformatf("port %0d started %0d lookups in %0d cycles with heavy flows on one bank", p,
                           lookup_starts[p] - start[p], window));
        end
        drain();
      end

      // Every port probes with fresh keys, so the cache never helps: the first flow's bucket holds a second
      // route in slot 1 and is probed by a prefix that misses in it, among the other flows' prefixes.
      bucket = bucket_address(1'b0, flow_keys[0], 7'd48);
      first = loader.ops.size();
      prefixes = '{flow_keys[0], flow_keys[1], flow_keys[2], flow_keys[3]};
      while (prefixes.size() < 6) begin
        value = {$urandom, $urandom};
        if (bucket_address(1'b0, value, 7'd48) != bucket)
          continue;
        force_false_positive(0, value);
        prefixes.push_back(value);
      end
      entry = route_entry(7'd48, prefixes[4] & prefix_mask(48), 16'h0C01, 6'd34);
      loader.route[bucket + 1] = entry;
      loader.ops.push_back('{ATTR_ROUTE, 16'(bucket + 1), entry});

      // An entry for the missing prefix, written into a bucket of bank 0 that is not its own, must never be
      // found, although that bucket is read all the time for another prefix.
      do
        value = {$urandom, $urandom};
      while (((bucket_address(1'b0, value, 7'd48) >> 7) & 3) != 0);
      force_false_positive(0, value);
      prefixes.push_back(value);
      foreign = bucket_address(1'b0, value, 7'd48);
      entry = route_entry(7'd48, prefixes[5] & prefix_mask(48), 16'h0D00, 6'd35);
      loader.route[foreign] = entry;
      loader.ops.push_back('{ATTR_ROUTE, 16'(foreign), entry});
      entry = route_entry(7'd48, value & prefix_mask(48), 16'h0D01, 6'd36);
      loader.route[foreign + 1] = entry;
      loader.ops.push_back('{ATTR_ROUTE, 16'(foreign + 1), entry});

      // The same in every bank and slot of both sub-tables. A second missing prefix stands in for the banks of
      // the first one's own buckets, since a foreign entry there would share their reads.
      do
        other = {$urandom, $urandom};
      while (bank_of(0, other) == bank_of(0, prefixes[5]) || bank_of(1, other) == bank_of(1, prefixes[5]));
      force_false_positive(0, other);
      prefixes.push_back(other);
      carriers = 0;
      for (int sub_table = 0; sub_table < 2; sub_table++)
        for (int bank = 0; bank < 4; bank++)
          for (int slot = 0; slot < 2; slot++) begin
            if (sub_table == 0 && bank == 0 && slot == 0)
              continue;
            missing = bank_of(sub_table, prefixes[5]) == bank ? other : prefixes[5];
            do begin
              value = {$urandom, $urandom};
              foreign = bucket_address(sub_table[0], value, 7'd48);
            end while (bank_of(sub_table, value) != bank || loader.route[foreign][127] || loader.route[foreign + 1][127] ||
                       foreign == bucket_address(sub_table[0], prefixes[5], 7'd48) ||
                       foreign == bucket_address(sub_table[0], other, 7'd48));
            force_false_positive(0, value);
            prefixes.push_back(value);
            entry = route_entry(7'd48, missing & prefix_mask(48), 16'h0E00 + 16'(carriers), 6'd35);
            loader.route[foreign + slot] = entry;
            loader.ops.push_back('{ATTR_ROUTE, 16'(foreign + slot), entry});
            entry = route_entry(7'd48, value & prefix_mask(48), 16'h0F00 + 16'(carriers), 6'(40 + carriers));
            loader.route[foreign + 1 - slot] = entry;
            loader.ops.push_back('{ATTR_ROUTE, 16'(foreign + 1 - slot), entry});
            carriers++;
          end
      set_register(0, 15, REG_DEFAULT_ROUTE, 64'h1_0021_0C21);
      send_ops(first, 0);
      wait_commands();
      for (int p = 0; p < PORTS; p++) begin
        keys = {};
        foreach (prefixes[i])
          for (int k = 0; k < (i == 5 || i == 7 ? 32 : i >= 6 ? 12 : 8); k++)
            keys.push_back(prefixes[i] ^ 64'($urandom_range(65535)));
        keys.shuffle();
        keys_for_all(p, keys);
      end
      start_traffic();
      wait_cycles(1500);
      check_counters();
      finish_run();
    endtask

    // RUN: SL2VL REWRITTEN WITH PACKETS QUEUED
    task run_sl2vl_change();
      int blocked_dest = 20;
      logic [63:0] blocked_keys[$];
      logic [63:0] free_keys[$];
      logic [63:0] map;
      logic [63:0] new_map;
      int free_dests[$];
      longint earlier[16];
      for (int d = 30; d < 40; d++)
        free_dests.push_back(d);
      loader = new(81);
      loader.set_lengths('{48});
      configure(loader.prefix_len_value(), 64'h0);
      routes_to(8, 48, '{blocked_dest}, blocked_keys);
      routes_to(24, 48, free_dests, free_keys);
      load_routes(0);

      // every SL maps away from its arrival VL
      for (int s = 0; s < 16; s++)
        map[4*s +: 4] = 4'(s < 8 ? (s + 3) % 8 : s % 8);
      set_register(0, 15, REG_SL2VL, map);
      wait_commands();
      for (int p = 0; p < PORTS; p++)
        keys_for_all(p, free_keys);
      traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 66, 402);
      traffic_vls[1] = '{4};
      fastest = 1'b1;
      dest_blocked[blocked_dest] = 1'b1;
      start_traffic();
      wait_cycles(100);
      foreach (earlier[v])
        earlier[v] = delivered[1][v];

      // six packets queued on mapped VL 0, arriving on VL 2 with SL 5
      for (int i = 0; i < 6; i++)
        send(data(1, 2, 5, blocked_keys[i], 202, 64, 1'b1, 0));
      wait_cycles(300);

      // new map for port 1 only while its link is paused
      data_paused[1] = 1'b1;
      while (current[1] != null)
        @(posedge clk);
      wait_cycles(2 * RETRO_WINDOW);
      new_map = map;
      new_map[4*5 +: 4] = 4'd6;
      set_register(0, 1, REG_SL2VL, new_map);
      wait_commands();
      wait_cycles(2 * RETRO_WINDOW);
      data_paused[1] = 1'b0;
      for (int i = 0; i < 6; i++)
        send(data(1, 2, 5, blocked_keys[i + 2], 202, 64, 1'b1, 0));
      wait_cycles(400);
      dest_blocked[blocked_dest] = 1'b0;
      get_register(1, REG_SL2VL);
      get_register(2, REG_SL2VL);
      drain();
      if (delivered[1][0] - earlier[0] != 6 || delivered[1][6] - earlier[6] != 6)
        fail($sformatf("bench: port 1 sent %0d packets on VL 0 and %0d on VL 6, planned 6 and 6",
                       delivered[1][0] - earlier[0], delivered[1][6] - earlier[6]));
      check_counters();
      finish_run();
    endtask

    // RUN: COMMANDS UNDER FULL LOAD
    task run_management_load();
      logic [63:0] keys[$];
      logic [63:0] misses[$];
      int free_entries[$];
      int registers[$];
      int filter_index;
      int word;
      int address;
      logic [127:0] entry;
      registers = '{REG_PORT_LID, REG_SL2VL, REG_PREFIX_LEN, REG_DEFAULT_ROUTE, REG_PORT_ID, REG_RX_PACKETS, REG_TX_PACKETS};
      loader = new(91);
      loader.set_lengths('{48, 40, 32});
      configure(loader.prefix_len_value(), 64'h1_0011_0999);
      void'(loader.load_random(128));
      load_routes(0);
      for (int a = 0; a < 512; a++)
        if (!loader.route[a][127])
          free_entries.push_back(a);
      free_entries.shuffle();
      for (int p = 0; p < PORTS; p++) begin
        route_keys(200, keys);
        for (int i = 0; i < 20; i++)
          keys.push_back({$urandom, $urandom});
        keys.shuffle();
        keys_for_all(p, keys);
      end
      traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 66, 318);
      fastest = 1'b1;
      response_max = 0;
      response_limit = RESPONSE_LIMIT;
      start_traffic();

      // Gets on every port, filter Sets from port 3 only and entry Sets from port 2 only, so each keeps its order
      for (int c = 0; c < 4000; c++) begin
        @(posedge clk);
        for (int p = 0; p < PORTS; p++) begin
          if (command_queue[p].size() > 0 || unanswered[p] >= command_limit[p])
            continue;
          case ($urandom_range(3))
            0: get_register(p, 8'(registers[$urandom_range(registers.size() - 1)]));
            1: send(command(p, 1'b0, ATTR_ROUTE, 16'($urandom_range(1023, 512)), '0));
            default: begin
              if (p == 3) begin
                filter_index = int'($urandom_range(3));
                word = int'($urandom_range(255));
                loader.filter[filter_index][word][$urandom_range(63)] = 1'b1;
                send(command(p, 1'b1, ATTR_FILTER, 16'((filter_index << 8) | word),
                                   {loader.filter[filter_index][word], 64'h0}));
              end else if (p == 2 && free_entries.size() > 0) begin
                address = free_entries.pop_front();
                entry = {1'b1, 7'd100, $urandom, $urandom, $urandom, 2'($urandom)};
                loader.route[address] = entry;
                send(command(p, 1'b1, ATTR_ROUTE, 16'(address), entry));
              end else begin
                get_register(p, REG_RX_PACKETS);
              end
            end
          endcase
        end
      end
      drain();
      compare_tables();
      check_counters();
      finish_run();
    endtask

    function offer reseal_command(offer o, int index, byte unsigned value);
      o.bytes[index] = value;
      o.bytes = seal(o.bytes);
      return o;
    endfunction

    // RUN: CONFIGURATION AND DROPS
    task run_config_and_drops();
      logic [7:0] every_register[$];
      logic [63:0] keys[$];
      logic [63:0] map;
      offer o;
      bytes_t short_bytes;
      logic [127:0] entry;
      logic [63:0] key;
      logic [63:0] near[$];
      int address_a;
      int address_b;
      logic [63:0] cached[$];
      int first;
      every_register = '{REG_PORT_LID, REG_SL2VL, REG_PREFIX_LEN, REG_DEFAULT_ROUTE, REG_PORT_ID, REG_RX_PACKETS,
                         REG_TX_PACKETS, REG_DROP_NO_GRH, REG_DROP_HOP_LIMIT, REG_DROP_NO_ROUTE, REG_DROP_BAD_VL,
                         REG_DROP_VL15, 8'h05, 8'h0F, 8'h17, 8'h80, 8'hFF};

      // reset values and absent registers, one command at a time
      for (int p = 0; p < PORTS; p++) begin
        command_limit[p] = 1;
        foreach (every_register[i])
          get_register(p, every_register[i]);
      end
      wait_commands();
      for (int p = 0; p < PORTS; p++)
        command_limit[p] = 2;

      // Sets with unused bits, read back on every port
      for (int p = 1; p < PORTS; p++)
        set_register(0, p, REG_PORT_LID, {48'hDEAD_BEEF_A5A5, lid_of(p)});
      wait_commands();
      set_register(1, 0, REG_PORT_LID, {48'h1234_5678_9ABC, lid_of(0)});
      set_register(1, 15, REG_SL2VL, 64'hFEDC_BA98_7654_3210);
      set_register(2, 15, REG_PREFIX_LEN, 64'h0000_0000_9CA0_B0C0);
      set_register(3, 2, REG_DEFAULT_ROUTE, 64'hFFFF_FFFF_FFFF_FFFF);
      wait_commands();
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 5; i++)
          get_register(p, every_register[i]);
      wait_commands();
      send(command(0, 1'b0, ATTR_REGISTER, register_address(2, REG_PORT_LID), '0));
      send(command(3, 1'b0, ATTR_REGISTER, register_address(15, REG_PORT_ID), '0));
      wait_commands();

      // statuses
      set_register(0, 0, REG_PORT_ID, 64'h1);
      set_register(0, 1, REG_RX_PACKETS, 64'h1);
      set_register(1, 2, REG_DROP_VL15, 64'h1);
      set_register(1, 3, 8'h05, 64'h1);
      set_register(2, 4, REG_PORT_LID, 64'h7);
      set_register(2, 14, REG_PORT_LID, 64'h7);
      send(command(3, 1'b1, ATTR_REGISTER, 16'h1200, {64'h0000_0000_0000_0777, 64'h0}));
      send(command(0, 1'b1, ATTR_REGISTER, 16'hF801, {64'h0123_4567_0123_4567, 64'h0}));
      send(command(3, 1'b0, ATTR_FILTER, 16'h0105, '0));
      send(command(3, 1'b1, ATTR_FILTER, 16'h0400, {64'hFFFF_0000_FFFF_0000, 64'h0}));
      send(command(0, 1'b1, ATTR_FILTER, 16'h07FF, {64'h1, 64'h0}));
      send(command(0, 1'b1, ATTR_FILTER, 16'h02A7, {64'h8000_0000_0000_0001, 64'h0}));
      send(command(1, 1'b1, ATTR_ROUTE, 16'd5, {$urandom, $urandom, $urandom, $urandom}));
      entry = {$urandom, $urandom, $urandom, $urandom};
      entry[127:120] = {1'b1, 7'd64};
      send(command(1, 1'b1, ATTR_ROUTE, 16'd1023, entry));
      send(command(2, 1'b0, ATTR_ROUTE, 16'd1024, '0));
      send(command(2, 1'b1, ATTR_ROUTE, 16'hFFFF, '1));
      send(command(3, 1'b0, 16'hFF13, 16'd0, '0));
      send(command(3, 1'b0, 16'h0011, 16'd0, '0));
      wait_commands();
      send(command(0, 1'b0, ATTR_ROUTE, 16'd5, '0));
      send(command(1, 1'b0, ATTR_ROUTE, 16'd1023, '0));
      send(reseal_command(command(2, 1'b0, ATTR_REGISTER, register_address(2, REG_PORT_ID), '0), 31, 8'h03));
      send(reseal_command(command(3, 1'b1, ATTR_REGISTER, register_address(3, REG_PORT_LID), '1), 31, 8'h81));
      get_register(1, REG_PORT_LID);
      get_register(2, REG_SL2VL);
      wait_commands();

      // VL 15 packets that are dropped, and a command of exactly two beats
      o = command(0, 1'b0, ATTR_REGISTER, register_address(0, REG_PORT_ID), '0);
      short_bytes = o.bytes[0:61];
      send(vl15_offer(0, seal(short_bytes)));
      send(reseal_command(command(1, 1'b0, ATTR_REGISTER, register_address(1, REG_PORT_ID), '0), 1, 8'h03));
      send(reseal_command(command(2, 1'b0, ATTR_REGISTER, register_address(2, REG_PORT_ID), '0), 29, 8'h81));
      o = command(3, 1'b0, ATTR_REGISTER, register_address(3, REG_PORT_LID), '0);
      short_bytes = o.bytes[0:125];
      send(vl15_offer(3, seal(short_bytes)));
      wait_commands();
      check_counters();

      // one key matched by entries in both buckets: slot 0 wins over slot 1, and A over B
      reset_group(RESET_MIN);
      loader = new(101);
      loader.set_lengths('{48});
      configure(loader.prefix_len_value(), 64'h0);
      key = {$urandom, $urandom};
      force_false_positive(0, key);
      send_ops(0, 0);
      address_a = bucket_address(1'b0, key, 7'd48);
      address_b = bucket_address(1'b1, key, 7'd48);
      entry = route_entry(7'd48, key & prefix_mask(48), 16'h0B00, 6'd50);
      send(command(1, 1'b1, ATTR_ROUTE, 16'(address_b + 1), entry));
      wait_commands();
      send(data(2, 3, 3, key, 98, 64, 1'b1, 0));
      drain();
      entry = route_entry(7'd48, key & prefix_mask(48), 16'h0A01, 6'd51);
      send(command(1, 1'b1, ATTR_ROUTE, 16'(address_a + 1), entry));
      wait_commands();
      send(data(2, 3, 3, key, 98, 64, 1'b1, 0));
      drain();
      entry = route_entry(7'd48, key & prefix_mask(48), 16'h0A00, 6'd52);
      send(command(1, 1'b1, ATTR_ROUTE, 16'(address_a), entry));
      entry = route_entry(7'd48, key & prefix_mask(48), 16'h0B01, 6'd53);
      send(command(1, 1'b1, ATTR_ROUTE, 16'(address_b), entry));
      wait_commands();
      send(data(3, 4, 4, key, 98, 64, 1'b1, 0));
      drain();
      if (dest_count[2][50] != 1 || dest_count[2][51] != 1 || dest_count[3][52] != 1)
        fail("bench: the entry priority packets went elsewhere");

      // lengths at the end of the key, with keys that differ from their routes in the last bits
      reset_group(RESET_MIN);
      loader = new(103);
      loader.set_lengths('{64, 63, 62, 61});
      configure(loader.prefix_len_value(), 64'h1_0036_0036);
      keys = {};
      for (int len = 61; len <= 64; len++) begin
        routes_to(2, len, '{len - 20, len - 10}, near);
        keys = {keys, near};
      end
      load_routes(0);
      foreach (keys[i])
        for (int b = -1; b < 4; b++)
          send(data(i % PORTS, b + 1, b + 1, b < 0 ? keys[i] : keys[i] ^ (64'h1 << b), 98, 64, 1'b1, 0));
      drain();

      // Eight routes of length 64 fill every entry of each port's result cache, and then all 64 neighbours of
      // each prefix, one bit away, take the default route without touching the cache. The second round
      // stores the complements in the same entries, so every stored bit is tried at both values. The
      // prefixes go one at a time, because the cache fills its entries in the order the lookups end.
      for (int i = 0; i < 8; i++)
        cached.push_back({$urandom, $urandom});
      for (int round = 0; round < 2; round++) begin
        first = loader.ops.size();
        foreach (cached[i]) begin
          if (round == 1)
            cached[i] = ~cached[i];
          if (!loader.insert(64, cached[i], 16'h6400 + 16'(8 * round + i), 6'(16 + i)))
            fail("bench: a route for a cached prefix did not fit");
        end
        send_ops(first, 0);
        wait_commands();
        foreach (cached[i]) begin
          for (int p = 0; p < PORTS; p++)
            send(data(p, i, i, cached[i], 98, 64, 1'b1, 0));
          drain();
        end
        for (int p = 0; p < PORTS; p++)
          foreach (cached[i])
            for (int b = 0; b < 64; b++)
              send(data(p, b % 8, b % 8, cached[i] ^ (64'h1 << b), 98, 64, 1'b1, 0));
        drain();
      end

      // every drop reason, then the default route
      reset_group(RESET_MIN);
      loader = new(111);
      loader.set_lengths('{48, 32});
      configure(loader.prefix_len_value(), 64'h0);
      void'(loader.load_random(16));
      load_routes(0);
      for (int s = 0; s < 16; s++)
        map[4*s +: 4] = 4'(s == 9 ? 8 : s == 10 ? 15 : s % 8);
      set_register(0, 15, REG_SL2VL, map);
      wait_commands();
      route_keys(16, keys);
      for (int p = 0; p < PORTS; p++) begin
        send(data(p, 0, 0, keys[p], 26, 64, 1'b0, 0));
        send(data(p, 1, 1, keys[p], 202, 64, 1'b0, 0));
        send(reseal_command(data(p, 2, 2, keys[p], 122, 64, 1'b1, 0), 1, 8'h21));
        send(data(p, 3, 3, keys[p], 98, 0, 1'b1, 0));
        send(data(p, 4, 4, keys[p], 98, 1, 1'b1, 0));
        send(data(p, 5, 5, keys[p], 98, 2, 1'b1, 0));
        send(data(p, 6, 6, {$urandom, $urandom}, 98, 64, 1'b1, 0));
        send(data(p, 7, 9, keys[p + 4], 98, 64, 1'b1, 0));
        send(data(p, 0, 10, keys[p + 8], 302, 64, 1'b1, 0));
        send(data(p, 1, 1, keys[p + 12], 4222, 255, 1'b1, 0));
      end
      check_counters();
      set_register(3, 15, REG_DEFAULT_ROUTE, 64'h1_0023_4567);
      wait_commands();
      for (int p = 0; p < PORTS; p++) begin
        send(data(p, 6, 6, {$urandom, $urandom}, 98, 64, 1'b1, 0));
        send(data(p, 2, 2, {$urandom, $urandom}, 1002, 3, 1'b1, 0));
        send(data(p, 7, 9, {$urandom, $urandom}, 98, 64, 1'b1, 0));
      end
      check_counters();
      finish_run();
    endtask

    // RUN: RESET
    task run_reset();
      logic [63:0] keys[$];
      offer first[PORTS];
      logic [63:0] random_keys[$];

      // a packet in the first cycle after initialization, after a reset of minimum length
      start_reset(RESET_MIN);
      for (int p = 0; p < PORTS; p++) begin
        first[p] = data(p, 0, 0, {$urandom, $urandom}, 98, 64, 1'b1, 0);
        send(first[p]);
      end
      drain();
      for (int p = 0; p < PORTS; p++)
        if (first[p].first_beat != ready_cycle[p] + 1)
          fail($sformatf("bench: port %0d first packet went in cycle %0d, link_ready rose in %0d", p,
                         first[p].first_beat, ready_cycle[p]));

      // every cell taken soon after initialization: 7 x 33 + 22 data cells and a command's 3, then released
      set_register(0, 15, REG_DEFAULT_ROUTE, 64'h1_0015_0021);
      wait_commands();
      dest_blocked[21] = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < 7; v++)
          send(data(p, v, v, {$urandom, $urandom}, 4222, 64, 1'b1, 0));
        send(data(p, 7, 7, {$urandom, $urandom}, 2814, 64, 1'b1, 0));
      end
      wait_cycles(800);
      for (int p = 0; p < PORTS; p++) begin
        if (shared_cells[p] != 0 || data_queue[p][7].size() != 0)
          fail($sformatf("bench: port %0d still holds %0d shared cells", p, shared_cells[p]));
        get_register(p, REG_PORT_ID);
      end
      wait_commands();
      dest_blocked[21] = 1'b0;
      check_counters();

      // reset in mid-traffic with retries in flight
      loader = new(121);
      loader.set_lengths('{48, 40, 32, 24});
      configure(loader.prefix_len_value(), 64'h0);
      void'(loader.load_random(64));
      loader.add_decoy_words(0, 32);
      loader.add_decoy_words(1, 32);
      load_routes(0);
      for (int p = 0; p < PORTS; p++) begin
        route_keys(64, keys);
        keys_for_all(p, keys);
      end
      traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 66, 642);
      fastest = 1'b1;
      for (int d = 0; d < 32; d++)
        dest_blocked[d] = 1'b1;
      start_traffic();
      poll_commands(600, '{REG_PORT_ID, REG_RX_PACKETS});

      // Reset falls while port 0 sends a packet and requests wait at the arbiter. The same keys keep
      // coming after it, and with empty tables every one must be dropped.
      for (int c = 0; c < 2000 && !(sw_busy[0] && sw_beats[0] >= 2); c++)
        @(posedge clk);
      if (!(sw_busy[0] && sw_beats[0] >= 2) || outstanding[0].size() == 0)
        fail("bench: no packet leaving or no request waiting when reset falls");
      start_reset(RESET_MIN);
      for (int d = 0; d < 32; d++)
        dest_blocked[d] = 1'b0;
      do
        @(posedge clk);
      while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3]));
      poll_commands(400, '{REG_PORT_ID, REG_DROP_NO_ROUTE});
      check_counters();
      for (int p = 0; p < PORTS; p++)
        for (int r = 0; r < 5; r++)
          get_register(p, 8'(r));
      wait_commands();

      // reset while routes load, with traffic that misses
      configure(loader.prefix_len_value(), 64'h0);
      for (int i = 0; i < 64; i++)
        random_keys.push_back({$urandom, $urandom});
      for (int p = 0; p < PORTS; p++)
        keys_for_all(p, random_keys);
      start_traffic();
      send_ops(0, -1);
      wait_cycles(int'($urandom_range(300, 150)));
      reset_group(RESET_MIN);
      wait_cycles(200);
      drain();

      // a longer reset in mid-traffic, then a full load and traffic
      configure(loader.prefix_len_value(), 64'h1_0003_0333);
      for (int p = 0; p < PORTS; p++)
        keys_for_all(p, random_keys);
      start_traffic();
      wait_cycles(int'($urandom_range(500, 300)));
      reset_group(40);
      drain();
      configure(loader.prefix_len_value(), 64'h1_0003_0333);
      load_routes(0);
      for (int p = 0; p < PORTS; p++) begin
        route_keys(64, keys);
        keys_for_all(p, keys);
      end
      start_traffic();
      poll_commands(1000, '{REG_PORT_ID, REG_TX_PACKETS});
      check_counters();
      scan_in_traffic();
      finish_run();
    endtask

    // SCAN SHIFT IN MID-TRAFFIC
    // Route Sets go from port 2 to free entries of sub-table A, and route Gets to sub-table B, so that no Get
    // meets a Set on one entry.
    task route_commands(int cycles, int free_entries[$]);
      int address;
      logic [127:0] entry;
      for (int c = 0; c < cycles; c++) begin
        @(posedge clk);
        for (int p = 0; p < PORTS; p++) begin
          if (command_queue[p].size() > 0 || unanswered[p] >= command_limit[p] || $urandom_range(7) != 0)
            continue;
          if (p == 2 && free_entries.size() > 0 && $urandom_range(1) == 0) begin
            address = free_entries.pop_front();
            entry = {1'b1, 7'd100, $urandom, $urandom, $urandom, 2'($urandom)};
            loader.route[address] = entry;
            send(command(p, 1'b1, ATTR_ROUTE, 16'(address), entry));
          end else begin
            send(command(p, 1'b0, ATTR_ROUTE, 16'($urandom_range(1023, 512)), '0));
          end
        end
      end
    endtask

    // The link layer stops at a packet's end while grants still come. scan_en is then high for SCAN_CYCLES
    // with rst_n high, and rst_n falls SCAN_TO_RESET cycles after it.
    task scan_then_reset();
      bit sending;
      int held;
      for (int p = 0; p < PORTS; p++) begin
        traffic_on[p] = 1'b0;
        data_paused[p] = 1'b1;
        command_queue[p].delete();
      end
      do begin
        @(negedge clk);
        sending = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (current[p] != null)
            sending = 1'b1;
      end while (sending);

      held = 0;
      for (int p = 0; p < PORTS; p++) begin
        held += outstanding[p].size() + granted_list[p].size();
        for (int v = 0; v < 16; v++)
          held += unrequested[p][v].size();
      end
      if (held == 0)
        fail("bench: no packet in the buffers when scan_en rises");
      $display("info: scan_en rises in cycle %0d with %0d packets in the group", now + 1, held);

      next_scan_en = 1'b1;
      @(negedge clk);
      outputs_unchecked = 1'b1;
      repeat (SCAN_CYCLES - 1) @(negedge clk);
      next_scan_en = 1'b0;
      repeat (SCAN_TO_RESET) @(negedge clk);
      reset_group(RESET_MIN);
      for (int p = 0; p < PORTS; p++)
        data_paused[p] = 1'b0;
    endtask

    // Each arrangement configures the group, loads routes and runs traffic of 2 to 10 beats on every VL with
    // route commands, then shifts and resets in mid-traffic. Its traffic follows a seed of its own, so every
    // arrangement is the same for every +seed. The traffic after the last reset drains and is counted.
    task scan_in_traffic();
      logic [63:0] keys[$];
      int free_entries[$];
      int resume_seed;
      resume_seed = int'($urandom);
      reset_group(RESET_MIN);
      for (int a = 0; a <= SCAN_ARRANGEMENTS; a++) begin
        void'($urandom(a < SCAN_ARRANGEMENTS ? SCAN_SEED + a : resume_seed));
        loader = new(SCAN_SEED + a);
        loader.set_lengths('{48, 40, 32, 24});
        configure(loader.prefix_len_value(), 64'h1_0005_0555);
        void'(loader.load_random(8));
        load_routes(0);
        free_entries = {};
        for (int e = 0; e < 512; e++)
          if (!loader.route[e][127])
            free_entries.push_back(e);
        free_entries.shuffle();
        for (int p = 0; p < PORTS; p++) begin
          route_keys(16, keys);
          for (int i = 0; i < 4; i++)
            keys.push_back({$urandom, $urandom});
          keys.shuffle();
          keys_for_all(p, keys);
        end
        traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 66, 638);
        fastest = 1'b0;
        grant_percent = int'($urandom_range(60, 20));
        start_traffic();
        route_commands(int'($urandom_range(300, 150)), free_entries);
        if (a < SCAN_ARRANGEMENTS)
          scan_then_reset();
      end
      check_counters();
      compare_tables();
    endtask

    // RUN: MORE LENGTHS THAN FILTERS, AND THE RESULT CACHE
    task run_lengths_and_cache();
      logic [63:0] keys[$];
      logic [63:0] flow_key;
      int first;
      longint earlier[64];
      int route;
      int address;
      logic [127:0] entry;
      longint moved;
      loader = new(131);
      loader.set_lengths('{60, 52, 44, 36, 28, 20});
      configure(loader.prefix_len_value(), 64'h1_0009_0099);
      void'(loader.load_random(144));
      load_routes(0);
      for (int p = 0; p < PORTS; p++) begin
        route_keys(300, keys);
        for (int i = 0; i < 30; i++)
          keys.push_back({$urandom, $urandom});
        keys.shuffle();
        keys_for_all(p, keys);
      end
      traffic_setup('{0, 1, 2, 3, 4, 5, 6, 7}, 66, 402);
      fastest = 1'b1;
      start_traffic();
      wait_cycles(2500);
      drain();

      // a steady flow of one key on port 1, first on its length-20 route
      flow_key = {$urandom, $urandom};
      first = loader.ops.size();
      if (!loader.insert(20, flow_key & prefix_mask(20), 16'h2020, 6'd40))
        fail("bench: the flow's first route did not fit");
      send_ops(first, 0);
      wait_commands();
      for (int p = 0; p < PORTS; p++)
        traffic_on[p] = 1'b0;
      traffic_vls[1] = '{3};
      traffic_keys[1][3] = '{flow_key};
      traffic_min_bytes[1][3] = 98;
      traffic_max_bytes[1][3] = 98;
      traffic_on[1] = 1'b1;
      wait_cycles(300);

      // a longer unfiltered length, then a longer filtered one, each added during the flow
      foreach (earlier[d])
        earlier[d] = dest_count[1][d];
      first = loader.ops.size();
      if (!loader.insert(28, flow_key & prefix_mask(28), 16'h2828, 6'd41))
        fail("bench: the flow's second route did not fit");
      send_ops(first, 0);
      wait_commands();
      wait_cycles(300);
      first = loader.ops.size();
      if (!loader.insert(52, flow_key & prefix_mask(52), 16'h5252, 6'd42))
        fail("bench: the flow's third route did not fit");
      send_ops(first, 0);
      wait_commands();
      wait_cycles(300);
      drain();
      $display("info: flow packets to destinations 40, 41, 42: %0d, %0d, %0d", dest_count[1][40] - earlier[40],
               dest_count[1][41] - earlier[41], dest_count[1][42] - earlier[42]);
      if (dest_count[1][41] - earlier[41] < 100 || dest_count[1][42] - earlier[42] < 100)
        fail("bench: the flow did not reach its new routes");

      // three cached flows whose entries are rewritten in place, one Set at a time
      for (int q = 1; q < PORTS; q++) begin
        traffic_vls[q] = '{q};
        traffic_keys[q][q] = '{loader.key_for(q - 1)};
        traffic_min_bytes[q][q] = 98;
        traffic_max_bytes[q][q] = 98;
        traffic_on[q] = 1'b1;
      end
      command_limit[0] = 1;
      wait_cycles(200);
      for (int n = 0; n < 24; n++) begin
        route = n % 3;
        address = loader.route_address[route];
        entry = route_entry(loader.route_len[route], loader.route_prefix[route], 16'(n), 6'(44 + n % 8));
        loader.route[address] = entry;
        send(command(0, 1'b1, ATTR_ROUTE, 16'(address), entry));
        wait_commands();
        wait_cycles(int'($urandom_range(60, 20)));
      end
      command_limit[0] = 2;
      drain();
      for (int q = 1; q < PORTS; q++) begin
        moved = 0;
        for (int d = 44; d < 52; d++)
          moved += dest_count[q][d];
        if (moved < 100)
          fail($sformatf("bench: port %0d flow saw only %0d packets on rewritten routes", q, moved));
      end
      check_counters();

      // all eight slots enabled, at lengths off the byte boundaries, every route looked up on every port
      reset_group(RESET_MIN);
      loader = new(137);
      loader.set_lengths('{63, 57, 50, 46, 43, 38, 31, 12});
      configure(loader.prefix_len_value(), 64'h1_003E_0E3E);
      void'(loader.load_random(96));
      load_routes(0);
      for (int p = 0; p < PORTS; p++) begin
        keys = {};
        for (int r = 0; r < loader.num_routes(); r++)
          keys.push_back(loader.key_for(r));
        for (int i = 0; i < 16; i++)
          keys.push_back({$urandom, $urandom});
        keys.shuffle();
        foreach (keys[i])
          send(data(p, i % 8, i % 8, keys[i], 98, 64, 1'b1, 0));
      end
      check_counters();
      finish_run();
    endtask

    task run(string name);
      case (name)
        "workload": run_workload();
        "unloaded": run_unloaded();
        "line_rate": run_line_rate();
        "link_gaps": run_link_gaps();
        "blocked_output": run_blocked_output();
        "blocked_vls": run_blocked_vls();
        "bank_flows": run_bank_flows();
        "sl2vl_change": run_sl2vl_change();
        "management_load": run_management_load();
        "config_and_drops": run_config_and_drops();
        "reset": run_reset();
        "lengths_and_cache": run_lengths_and_cache();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask
  endclass

  // MAIN
  initial begin
    int seed;
    bench_runs runs;
    init_state();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    runs = new;
    runs.reset_group(RESET_MIN);
    runs.run(test_name);
  end

endmodule
