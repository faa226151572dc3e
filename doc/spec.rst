Anglesey-IPP specification
==========================

Anglesey-IPP is the ingress group of a 64-port NDR InfiniBand router. It
takes packets from four links, looks up each packet's route by its DGID
subnet prefix, queues it by VL in a shared buffer, asks the router's central
arbiter for a path and, once granted, sends the rewritten packet north to the
switch core. Sixteen groups stand around the switch core. The group runs on
one clock of 1.0625 GHz (941.176 ps) in ASAP7 and holds 64 SRAM macros. The
requirements estimated about 117,000 cells. The design as synthesized is about
407,000, three and a half times that (section Area).

The group has two levels. The port partition ``ipp_port`` holds one port and
is hardened once and placed four times (``u_port0`` to ``u_port3``, west to
east). The spine (``ipp_spine``) holds the route table shared by the four
ports and the configuration engine. It is flattened into the top
``ipp_group``, which also holds the boundary flops. Everything seen at the
pins, with the packet formats, the registers, the hashes and the CRCs, is
given in the interface specification (Anglesey-IPP interface), which this
document follows and does not repeat.

A packet passes these steps:

- Its beats enter ``port_rx`` at the south edge, one 512-bit beat a cycle,
  and are written into the buffer two beats to a cell.
- ``port_parse`` reads the LRH and GRH from the first beat, maps SL to VL
  once, and starts a lookup for a data packet with a GRH.
- ``port_filter`` tests the masked key against the Bloom filters, and
  ``port_lookup`` sends one probe with the candidate lengths to the spine, or
  answers from its cache of recent results.
- The spine reads one bucket in each sub-table, compares at the bank, tries
  the next candidate itself on a miss, and returns the route by tag.
- Once the route is known and the packet's last beat is stored,
  ``port_egress`` raises one request to the arbiter. On the grant it reads
  the packet, rewrites DLID, SLID, hop limit and VL, regenerates the VCRC and
  sends it north, one beat a cycle.
- The cells and the tag go back to the free lists and the credit returns to
  the link layer on the packet's arrival VL.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 46 20

   * - Unit
     - Level
     - Function
     - Macros
   * - ``port_rx``
     - port
     - Input flops at the south pins, ``link_ready``, beat numbering
     -
   * - ``port_parse``
     - port
     - LRH and GRH fields, SL to VL, drop class known at arrival, lookup
       start, capture of VL 15 commands
     -
   * - ``port_queue``
     - port
     - Buffer, cell chains and free list, 32 packet tags, VL queues, route
       results, credit returns, free-list sweep
     - 8 x 256x128, 1 x 256x32, 1 x 32x46
   * - ``port_filter``
     - port
     - Key masks, filter and bucket hashes, filter words, filter sweep
     - 4 x 256x64
   * - ``port_lookup``
     - port
     - Candidate set, result cache, probe credits, ``lk_done`` with the
       default route
     -
   * - ``port_egress``
     - port
     - VL arbitration, requests and grants, buffer read, rewrite, VCRC,
       north output flops
     -
   * - ``port_config``
     - port
     - Port registers and counters, command FIFO, local Gets, commands to the
       spine, response builder with ICRC
     -
   * - request network (``spine_subtable``, ``spine_bank``)
     - spine
     - Two 4x4 crossbars (sub-tables A and B), round-robin arbitration at
       each bank, same-row merge
     -
   * - bank compare (``spine_bank``, ``spine_slot_compare``)
     - spine
     - Bank read and the compare of both slots against each probe served
       by that read
     - 8 x 64x256
   * - response merge (``spine_context``)
     - spine
     - Six probe contexts a port, merge of A and B per probe, retry of the
       next candidate, response by tag
     -
   * - configuration engine (``spine_config``)
     - spine
     - Commands from the four ports in turn, route entry read-modify-write,
       broadcast writes, route sweep
     -
   * - boundary flops (``ipp_group``)
     - top
     - Reset flops, grant capture and request flops beside the arbiter pins
     -

Port partition
~~~~~~~~~~~~~~

``port_rx`` registers each link pin in a flop at the south edge and numbers
the beats of each packet. ``link_ready`` is low in reset and initialization,
and for a few cycles at a time when the buffer's writes fall behind its reads
(section Buffer halves). A low ready stops all VLs at once, so it never waits
on a VL's progress, only on egress reads, which never wait. The link layer
offers a beat only with credit for its packet.

``port_parse`` takes VL, SL, LNH, DLID and SLID from the LRH and, when LNH is
3, ``HopLmt`` and the DGID subnet prefix from the GRH, all from the first
beat. It takes the first beat's fields at the link pins, in the cycle in
which the beat enters the input flops, maps SL to VL in that cycle with a
copy of ``SL2VL`` that it keeps beside the link pins and that follows a map
write one cycle later, and holds the mapped VL and the header's flags in
flops beside ``rx_data``. The class (queue, credit counter, drop and
reason, lookup) is formed from those flops in the cycle of ``rx_data``, so
that the lookup request, the key store's write and the pending queue start
two gates after flops. The mapped VL goes in the tag to the request
and to the rewrite. A later map write cannot split one packet between two
VLs. A data packet is checked in this order, and the
first check that fails gives its drop reason and counter:

- no GRH (``DROP_NO_GRH``),
- ``HopLmt`` below 2 (``DROP_HOP_LIMIT``),
- mapped VL of 8 or more (``DROP_BAD_VL``),
- no route and no valid default route (``DROP_NO_ROUTE``).

The first three are known at the first beat. Such a packet is not looked up
and is marked for a drop at the head of its queue. Every other data packet
raises ``lk_req`` with its tag and key in the cycle its header is parsed, and
the last check follows from its lookup. For a VL 15 packet, bytes 0 to 79 go
to ``port_config`` as a command at the end of its second beat.

``port_queue`` holds the 32 KB buffer (256 cells of 128 bytes), the link RAM
with the cell chains and the free list, and the 32 packet tags. A tag holds
the packet's first and last cell, beat count, the half of an odd last beat,
arrival VL, mapped VL and status. One tag is reserved for each of the nine
queues (VL 0 to 7 and VL 15) and 23 are shared, matching the packet credits.
The VL queues are linked lists of tags in flops. The route result of a tag is
written into the result RAM when its lookup is done and read when the packet
is requested. Cells and tags are freed, and credit is returned on the arrival
VL, when the last beat has left the buffer or the packet has been dropped.

``port_filter`` masks the key to each slot's length and computes, in one
stage, the filter hash of each filtered slot and the two bucket indices of all
eight slots. Each filter is one 256x64 macro. A lookup reads one word in each
filter and ANDs the three addressed bits.

``port_lookup`` forms the candidate set (a slot that is enabled and either
has no filter or hits in it) and sends one probe with the key, the candidate
slots, their lengths and their bucket indices. A port holds six probe
credits. A credit is taken when a lookup enters the pipeline and comes back
with its ``lk_done``. The result cache holds the last eight routes found,
keyed by the whole 64-bit prefix, and serves a repeated prefix without a
probe. A lookup with no candidates ends at once. ``lk_done`` is driven
straight from the input flops of ``probe_rsp`` through the default-route mux,
so the request is decided in the next cycle and leaves in the one after
(section Result RAM).

``port_egress`` decides the requests of VL 0 to 7 in round robin over
queues whose next packet is looked up and stored, up to two ahead of the
arbiter in each VL. It raises the response of ``port_config`` first and then
the decided requests in round robin, one per packet, and keeps at most 12
outstanding: one for each of the nine queues and three shared. On a grant it reads the head packet of the granted
VL, rewrites the header, recomputes the VCRC over the whole rewritten packet
and sends the beats on consecutive cycles.

``port_config`` holds the port registers and counters. It queues up to two
commands, checks them, answers Gets of port registers itself and sends every
other command to the spine, one at a time. It takes the broadcast writes of
the spine and builds the 290-byte response with its ICRC. The VCRC of the
response is written by ``port_egress``, like that of any packet.

Common modules hold the hash (``port_hash``), the VCRC (``port_vcrc``), the
write queues of the buffer halves (``port_write_queue``) and small queues in
flops (``port_fifo``).

The packet path and the lookup side of the port meet at these signals.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - From
     - Meaning
   * - ``lk_req_valid``, ``lk_req_tag``, ``lk_req_key``
     - ``port_parse``
     - Start a lookup for this tag and key
   * - ``lk_done_valid``, ``lk_done_tag``, ``lk_done_route``,
       ``lk_done_dlid``, ``lk_done_dest``
     - ``port_lookup``
     - Result of one lookup, exactly one per ``lk_req``, in any order
   * - ``cmd_valid``, ``cmd_short``, ``cmd_header``
     - ``port_parse``
     - Bytes 0 to 79 of a VL 15 packet
   * - ``resp_pending``, ``resp_beat_req``, ``resp_beat_index``,
       ``resp_beat_data``, ``resp_done``
     - both
     - Response waiting, beat fetch (data one cycle after the request),
       slot freed
   * - ``count_rx``, ``count_tx``, ``drop_valid``, ``drop_reason``
     - packet path
     - Counter events
   * - ``reg_sl2vl``, ``reg_port_lid``, ``reg_port_id``
     - ``port_config``
     - Register values
   * - ``queue_init_done``, ``lookup_init_done``
     - both
     - End of the two sweeps. Credits wait for both

Spine
~~~~~

The route table is two sub-tables, A (banks 0 to 3) and B (banks 4 to 7), of
one 64x256 macro a bank. A bucket is one 256-bit word of two 128-bit slots,
so the table holds 1,024 entries. A probe for one candidate reads one bucket
in each sub-table.

The request network is one 4x4 crossbar per sub-table. Probes wait in their
contexts, and each bank picks one port a cycle in round robin among those
waiting for it. Accesses of the configuration engine go ahead of probes. All
probes of different ports waiting for the same bank and row are served by one
read, and the bank has one comparator per port. Two probes of one port on one
bucket take two reads, with the same results. The spine keeps six probe
contexts per port, one for each of the port's credits, and a probe does not
wait for a context.

Bank compare checks both slots of the bucket against the probe's masked key
and length. The key and the mask are registered at the sub-table with the
request, so the compare starts from the SRAM and local flops only. Response
merge takes A over B and slot 0 over slot 1. On a miss in both with
candidates left, the next candidate in slot order takes the presented
request registers of both sub-tables in the cycle after the miss, without a
round trip to the port. A request that it displaces is not lost, because its
context still wants the bank and is picked again. On a hit, or with no
candidates left, the result goes back to its port by tag. A context that is
already ready is sent first, so responses can leave in another order than
the probes came, which the partition ports allow.

The configuration engine takes commands from the four ports in turn, one
outstanding per port, and runs them one at a time. A route entry Set is a
read-modify-write of its bucket and takes two bank slots, arbitrated with
lookups. Once the bank write is done, the engine broadcasts a route-written
notice (``cfg_wr`` space 2) that clears the cache of all four ports. Filter
word Sets and port register Sets are broadcast on ``cfg_wr`` to all four
ports. The engine answers on ``cfg_rsp`` one cycle after its last write has
been sent. After reset it clears the 64 rows of each bank in 64 cycles.

Group top
~~~~~~~~~

``ipp_group`` holds the four ports, the spine and the boundary flops.
``rst_n`` passes two flops at its pin, then two more inside each port and
inside the spine. All units see the reset in the same cycle.
``arb<i>_gnt_*`` is captured in a flop beside its pins and passed to port
``i``, and ``arb<i>_req_*`` leave from flops beside their pins. The link and
switch-core buses go straight to the partition pins, without top flops.
Port ``i`` gets ``cfg_port_id = {group_id, i}``, which is also its
``PORT_ID`` register and the ``req_dest`` of its management responses.

Pipeline
--------

Lookup
~~~~~~

Edges count from the first beat at the link pins (edge 0), for an unloaded
lookup of a two-beat packet.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Step
     - Unit
   * - 1
     - Input flop
     - ``port_rx``
   * - 2
     - Key, mask and hash flop
     - ``port_parse``, ``port_filter``
   * - 3
     - Filter SRAM address
     - ``port_filter``
   * - 4
     - Filter bits
     - ``port_filter``
   * - 5
     - Candidate set and probe flop at the partition edge
     - ``port_lookup``
   * - 6
     - Spine input flop
     - request network
   * - 7
     - Bank arbitration, bank SRAM address
     - request network
   * - 8
     - Bank read and compare, result flop
     - bank compare
   * - 9
     - Merge, spine output flop
     - response merge
   * - 10
     - ``probe_rsp`` input flop in the port, ``lk_done``
     - ``port_lookup``
   * - 11
     - Bypass candidate flag and copy of ``lk_done``, request decision
     - ``port_queue``, ``port_egress``
   * - 12
     - Request flop in the port
     - ``port_egress``
   * - 13
     - Request flop beside the arbiter pins, ``arb<i>_req_valid`` at the pins
     - top

The request is decided from flops only, which costs edge 11 (section Result
RAM). A miss on a candidate is known at edge 8. The next candidate takes the
presented registers at edge 9, its bank address is set at 10, its compare is
done at 11, and the merged response leaves the spine at 12, so each retry
adds three cycles, the budget. The arbiter request of a lookup with one retry
then reaches the pins at edge 13 + 3 = 16, exactly at the limit, and one with
two retries at 19, over it. A lookup without a retry has three cycles in
hand. A cache hit or an
empty candidate set skips the spine. The function run on commit 4a2f09d,
whose spine still retried in two cycles, measured 15 cycles for the unloaded
run with one forced false positive. The testbench measured 16 on the
re-pipelined spine, which was committed as f4d0c90 and has no sign-off run
yet. The
limit is measured at the pins by the unloaded run, from the first beat to
``arb<i>_req_valid``, because the testbench cannot see inside.

The last beat of a two-beat packet is at the pins at edge 1 and in the buffer
well before edge 10, and store and forward does not delay its request. For a
longer packet the request waits for the last beat, and the latency counts
from there.

Grant
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Step
     - Unit
   * - 0
     - ``arb<i>_gnt_*`` at the pins
     - top
   * - 1
     - Grant capture flop beside the pins
     - top
   * - 2
     - Grant input flop in the port
     - ``port_egress``
   * - 3
     - Reader loaded with the packet, first cell taken from the tag, buffer
       address of beat 0
     - ``port_egress``
   * - 4
     - Buffer read of beat 0
     - ``port_queue``
   * - 5
     - Read data flop, half select and header rewrite
     - ``port_egress``
   * - 6
     - Partial VCRC of the beat
     - ``port_vcrc``
   * - 7
     - Running VCRC, coarse trim of the last beat
     - ``port_vcrc``
   * - 8
     - North output flop with the VCRC in place, first beat at the pins
     - ``port_egress``

The first beat leaves at edge 8 against the limit of 9, and the function run
on commit 4a2f09d measured 8. All beats pass the
same VCRC stages and stay on consecutive cycles. The buffer read never waits,
because the link is held instead when the buffer's writes fall behind
(section Buffer halves). The grant
arrives 610 ps into the cycle, which leaves 941 - 610 - 30 = 301 ps for the
path from the pin to the capture flop. That flop must stand beside the pins.
The flop at edge 1 then has a full cycle to reach the far port, including the
crossing of the inner strip (section Floorplan).

Requests, tags and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back two-beat packets bring one packet every two cycles. A port must
then start a lookup, raise a request and accept a grant every two cycles.

- Lookups. Six probe credits, each held for 9 cycles on an unloaded lookup,
  give 6 / 9 = 0.67 lookups a cycle. The rate of 0.5 holds while the mean time
  a credit is held stays under 12 cycles, which leaves three cycles for bank
  queueing and retries (section Bank load).
- Requests. A request holds its slot from the cycle its request flop in the
  port is loaded until its grant reaches the port's grant input, the output
  of the capture flop beside the arbiter pins. That input frees the slot in
  time to load the request flop with the next request of the VL in the same
  cycle as the grant flop. With the arbiter answering ``d`` cycles after the
  request is at the pins, the loop holds the port's request flop, the
  group's request flop, the ``d`` cycles and the capture flop, ``d + 3``
  cycles in all. The decision and the result RAM read lie outside the loop,
  because a decided request waits for its slot among the two prepared
  requests of its VL. One VL can hold four requests (its own and the three
  shared), which cover 8 cycles at one packet every two cycles, so a single
  VL keeps line rate while ``d`` is at most 5. With several VLs the 11 data
  requests (the twelfth is kept for the response) cover 22 cycles, which
  allows ``d`` up to 19. At either bound the loop has no cycle to spare, and
  a request that comes late because bank contention delayed its lookup
  costs the VL that time for good.
- Tags. A packet holds its tag from its first beat until its credit is back
  with the link layer. Of this, the group takes about 21 cycles for a two-beat
  packet (13 to the request at the pins, about 5 from the grant to the read of
  its last beat, and about 3 to return the credit and make it usable). One VL
  can reach 24 tags (its reserved one and the 23 shared), enough for line rate
  while the tag is held for at most 48 cycles, which leaves about 28 cycles
  for the arbiter.
- Cells. One VL can reach 134 cells (17 reserved and 117 shared). A packet's
  cells are credited back once its last beat has left the buffer, about ``2n +
  L`` cycles after its first beat, where ``L`` is the time from its last
  beat's arrival to its first read. At line rate a VL then holds about ``n +
  L/2`` cells, and at ``n`` = 66 this allows ``L`` up to 2 x (134 - 66) = 136
  cycles.

These figures assume the arbiter grants at a steady rate.

Credits are returned on the arrival VL, which is the VL the link layer spent
them on. The reserves and the shared pool follow the interface specification,
section Credits. Eight reserves of 17 cells, 3 for VL 15 and a shared pool of
117 make up the 256 cells (136 + 3 + 117), and one packet each with 23 shared
make up the 32 tags. Seventeen cells (2,176 bytes) hold a packet with an IBA
MTU of 2,048 bytes and its 66 bytes of headers and CRCs. A VL with such
packets progresses on its reserve whatever the others hold. Three cells hold
one 290-byte command.

Memories
--------

Every macro is single ported and serves one access a cycle, a read or a write,
with the read data in the next cycle. The access schedules below count demand
at line rate in and out, one beat a cycle each way, for every packet length
from 2 to 66 beats (66 to 4,222 bytes). Every packet is 4n+2 bytes long, so a
last beat holds 2 to 62 bytes, never one byte, and the VCRC never straddles
two beats. An IBA packet with a GRH is at least 66 bytes long, which is 2
beats, and a shorter packet with a GRH is forwarded like any other. The
requirements' line rate from 96 bytes is therefore the two-beat
class, which the workload runs with 98-byte packets.

Buffer halves
~~~~~~~~~~~~~

The eight 256x128 macros form two halves of four. A half stores one 512-bit
beat at each of its 256 addresses, has its own address and serves one access
a cycle. A cell is one address in both halves. Beat ``2k`` of a packet goes
to half 0 and beat ``2k+1`` to half 1 of the packet's cell ``k``, each
written and read on its own. The odd last beat of a packet is a lone beat in
one half, named by a toggle that flips with every odd-length packet and is
kept in the tag. The toggle is 0 after reset, so the first odd-length packet
puts its lone beat in half 0.

At line rate each beat is written once and read once. The two halves must then
serve two accesses a cycle, which is all they have. With no spare access at
full rate in both directions, the schedule must use both halves in each cycle.

- Even ``n``. Each half takes ``n/2`` writes and ``n/2`` reads per ``n``
  cycles, one access a cycle.
- Odd ``n``, with the toggle. Two packets put ``n`` beats into each half, so
  each half again takes one access a cycle on average.
- Odd ``n`` without the toggle. Half 0 would take ``(n+1)/2`` beats of every
  packet, which for ``n`` = 3 is 2/3 of a write and 2/3 of a read a cycle
  (4/3 accesses), and both directions would fall to 75% of line rate.

The egress has the first claim on a half, because the beats of a granted
packet leave on consecutive cycles with no backpressure. It reads one beat a
cycle in packet order. Within a packet the halves alternate, and the egress
takes one half for at most two cycles in a row (a lone beat next to a beat of
the same half). An incoming beat is written in the cycle it leaves the receive
flops when its half is not being read and nothing of that half waits before
it. Otherwise it waits in the write queue of its half, which writes its oldest
beat in each cycle in which the egress does not read that half. Each queue
holds ``WRITE_DEPTH`` beats (4), and each extra entry costs 1,040 flops for
both halves.

For a steady stream of one length, read in arrival order at any phase
between the two directions, each write queue holds at most 2 beats, for every
length from 1 to 66 beats. The toggle is what bounds it for back-to-back odd
lengths, since the lone beats of consecutive odd packets then alternate halves
in both the write and the read stream.

When the egress serves the VLs in another order than the packets arrived, the
lone beats of the read stream no longer alternate. Every beat is written once
and read once, in the half chosen when it arrived, so the accesses that a
half must serve over any stretch of cycles are fixed whatever the schedule.
Egress reading back-to-back 3-beat packets whose lone beats are all in half 0
takes 2/3 of a read a cycle from half 0. The link meanwhile writes 1/2 a cycle
to it, which makes 7/6 accesses a cycle for as long as such packets remain
stored. The switch core has no backpressure, so the link waits:

- A write queue that will hold ``WRITE_DEPTH - 1`` beats (3) or more in the
  next cycle raises ``link_hold``, and ``link_ready`` is low in that cycle.
- The beat that the link layer transfers in the cycle in which the hold is
  decided still arrives, so a queue holds at most its 4 entries and no beat
  waits for room.
- While the case lasts, the link runs at the rate that the free cycles of
  half 0 leave, about 2/3 of a beat a cycle for 3-beat packets.

The egress reads one half for at most two cycles in a row when every packet
has two beats or more. Only one-beat packets whose beats lie in one half,
granted back to back, can take a half for longer, at most one cycle for each
of the 32 tags. A full queue needs two free cycles to fall below 3 beats, so
``link_ready`` stays low for at most 40 cycles at a time, as the interface
specification states. The port's 11 data requests and its rate of one
request in two cycles cut such a run of grants to about 15 in practice. In
``line_rate`` the longest hold was 4 cycles in the reordering case and 10 in
the case of one-beat packets (section Verification).

Before this hold, a full write queue stopped the egress read of its half for
a cycle, and ``line_rate`` failed with a one-cycle gap inside a packet on
``sw`` (run record "Egress gap at the group pins, and tests left from the
freeze"). Queues deep enough to absorb
the case without a hold would have needed about 33 entries, about 30,000
more flops. Since the read never waits, the egress no longer needs the queue
that held grants arriving while a read ran late. The arbiter grants a port
no sooner than the previous packet's beat count, so each grant finds the
reader free.

Link RAM
~~~~~~~~

The 256x32 link RAM holds the next-cell pointer of each cell in bits 7:0. The
same pointers chain the cells of a packet and the free list. The VL queues are
lists of tags in flops, and a tag holds its packet's first and last cell. A
one-cell packet does not touch the link RAM.

New cells come from a cache of eight cells in flops, and the cells that the
egress reads go back into that cache. In steady traffic in both directions a
freed cell and a needed cell therefore pair up without a RAM access. A cell
freed while the cache is full starts a segment of its chain, and the later
cells of the packet join it. The segment returns to the free list in one
write (a splice) once the cache has room again, if the queue of such early
segments has room, or else after the packet's last beat. A dropped packet or a VL 15 command returns its whole chain in one
splice. Pops refill the cache back to back, since the word just read names the
next head. The cache then refills at one cell a cycle when the RAM is free.

.. list-table::
   :header-rows: 1

   * - User, in order of priority
     - Access
     - Rate at line rate
   * - Initialization sweep
     - write ``link[i] = i + 1``
     - 256 cycles after reset
   * - Egress chain read
     - read the pointer of each cell but the last
     - at most one in 2 cycles
   * - Ingress chain write
     - write the pointer of each cell but the first, through a 4-entry queue
     - at most one in 2 cycles
   * - Free-list pop
     - read the head to refill the cache
     - while the cache holds fewer than 4 cells
   * - Splice
     - write the free list's tail to a returned chain, from the 4-entry
       queue of early segments, the tags' final segments or the 4-entry
       queue of released chains
     - one per dropped packet or returned segment

A packet of ``n`` beats takes ``c = ceil(n/2)`` cells and costs ``2(c - 1)``
accesses at line rate both ways. Since ``2(c - 1) <= n - 1`` for every
``n``, each packet leaves at least one slot for pops and splices.

.. list-table::
   :header-rows: 1

   * - ``n`` (beats)
     - 2
     - 3
     - 4
     - 5
     - 17
     - 65
     - 66
   * - Accesses
     - 0
     - 2
     - 2
     - 4
     - 16
     - 64
     - 64
   * - Cycles
     - 2
     - 3
     - 4
     - 5
     - 17
     - 65
     - 66

The tightest length is 65 beats, with one free slot in 65 cycles. Without
the cache, pushing and popping the free list would add ``2c`` accesses a
packet and the RAM would fall behind for any packet of more than one cell.

A chain read never meets a chain write that is still queued. A packet is
marked stored only once both write queues and the chain-write queue have
passed the counts taken at its last beat, and requests and drops wait for
that mark.

Queues of the port
~~~~~~~~~~~~~~~~~~

No queue of the port takes an entry while it is full. A producer that can
wait checks the queue's room, and a producer that cannot wait has a queue
deep enough for its worst case. Every ``port_fifo`` asserts both in
simulation, as does the cell cache for a cell taken while it is empty.
These and the other assertions of the port are held off after the first
clock edge that finds ``scan_en`` high, until the next reset. Over that
time the SRAMs are held off and the clock gates are open, so functional
operation does not build the state. The first edge still checks state
built with ``scan_en`` low. A flag in package ``port_checks`` marks the
time. It is written and read only by assertions, so synthesis, which
leaves the assertions out, sees none of it.

.. list-table::
   :header-rows: 1

   * - Queue
     - Entries
     - Producer
     - Bound
   * - Chain writes
     - 4
     - ingress, one per cell after the first, cannot wait
     - 2 entries, below
   * - Store marks
     - 8
     - ingress, one per packet at its last beat, cannot wait
     - 8 entries, below
   * - Early segments
     - 4
     - egress, closes a segment only while the queue holds 2 or fewer
     - room checked
   * - Final segments
     - one a tag
     - egress, at a packet's last beat, cannot wait
     - a tag has at most one
   * - Released chains
     - 4
     - queue heads, release only while the queue holds 1 or fewer, since
       three releases can be on their way
     - room checked

A chain write is pushed only at an even beat of a packet that is not its
first, so two pushes are at least two cycles apart. The queue writes its
oldest entry in every cycle without an egress chain read, and the egress
reads a chain pointer only at an even beat with more than two beats left,
so two chain reads are also at least two cycles apart. Each push therefore
meets a free cycle within two cycles, and the queue holds at most 2 entries.

A store mark leaves once its packet and every packet ahead of it are
written, since the counts are cumulative, and the marks leave one a cycle.
A packet's mark therefore waits only while a beat of it or of an earlier
packet waits in a write queue, or while one of its chain writes waits (two
cycles at most). From the oldest waiting beat on, the queue of that beat's
half holds at most 4 beats, since the link is held once it would hold 3
(section Buffer halves). Every packet puts a beat into each half, except
one-beat packets, whose lone beats alternate halves, so at most 8 packets
arrive before the link is held, and the 8 marks cover them. This bound is
derived here and checked by the assertion in every testbench run, not
proved.

The egress cannot hold back a packet's last beat, because the beats of a
granted packet leave on consecutive cycles. A segment that is still open at
that beat is therefore never queued: its first cell and cell count are kept
with the tag, its last cell is the packet's last cell in the tag's record,
and the tag does not retire until the segment is spliced. A tag has one
packet, so it holds at most one such segment. The splice register takes a
segment and a released chain in turn, and an early segment ahead of a final
one.

Result RAM
~~~~~~~~~~

The 32x46 result RAM holds one word per tag, the DLID in bits 21:6 and the
destination in bits 5:0. It is written from ``lk_done`` for each lookup
whose route is not held in the egress (below), and read once per packet when
the packet's request is decided. Responses and VL 15
commands do not use it. With two-beat packets a port takes one packet every
two cycles. The RAM then takes one write and one read every two cycles, one
access a cycle. Longer packets leave room (2/3 of an access a cycle at 3
beats).

Every result that the egress does not hold waits in one of four write slots,
and a result whose tag already has a slot replaces it there. The oldest slot
is written in each cycle without a read, so a read has the RAM first and the
RAM's write data comes from flops. A read whose result still waits in a slot
takes it from the slot, which is then free, since each result is read once.
A result that finds all four slots taken, none of them by its tag, takes the
slot written in that cycle, and a read in that cycle waits. The request
decision sees only flops. A lookup done in cycle ``t`` makes its packet a
bypass candidate in cycle ``t+1`` (one VL at most), with a copy of the DLID
and destination of ``lk_done``, and the request leaves the port at edge
``t+2``, edge 12 for an unloaded lookup. This is the normal case for an
unloaded lookup, and the RAM then sees only the writes, half an access a
cycle with two-beat packets. Any other candidate is read from the RAM or a
write slot, in the order of the decisions, at most two reads waiting. The
read is in the cycle after the decision, unless all four slots are full, and
the request leaves two cycles after the read. A bypass waits while a read of
its own VL is open, so the requests of one VL keep their order. A decided
request that finds no free request slot waits among the two prepared
requests of its VL, and a VL with two prepared requests or reads is not
decided. The DLID of a request waits with its tag in a queue of outstanding
requests of its VL (four a VL), where the grant finds it.

The egress holds up to four routes in flops. A lookup that carries a route
while an entry is free puts it there and does not write the RAM, and its
request takes the route in the cycle after its decision and frees the
entry, or frees it as a bypass. Such a request waits, as a bypass does,
while a read of its own VL is open.

Lookups and requests are each one in two cycles at line rate, so without the
held routes the RAM is full when every request reads it, as on a VL whose
later lookups have finished before its earlier requests were decided. Such a
VL can be decided in consecutive cycles, since the flags of its next packet
stand in once a packet is taken. Its reads then take the RAM in consecutive
cycles, while the results of lookups that the banks or the probe credits
have bunched together wait in the slots, and the slots drain in the cycles
that the reads leave. Results held in the egress or read from a slot never
take a RAM access, which gives the VL the room to catch up.

Filters and route banks
~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads one word in each filter. A filter macro takes at most 0.5 reads
a cycle from lookups. A filter word write takes its macro for one cycle, in
which no lookup enters the pipeline. The route banks are covered in section
Bank load.

Initialization
~~~~~~~~~~~~~~

After reset three sweeps run at once. ``port_filter`` writes zero into the 256
words of each filter, one word a cycle in all four macros together.
``port_queue`` writes the 256 entries of the free list into the link RAM, one
a cycle. The spine writes zero into the 64 rows of each bank. The longest
sweep is 256 cycles, set by the 256-word macros. The buffer and the result RAM
need no clearing, since each word is written before it is read. When both
sweeps of a port have ended, it advertises its credits in ten messages and
``link_ready`` rises with the first, at least 260 cycles (4 reset flops and
256) after ``rst_n`` rises.

Bank load
---------

Each port starts at most 0.5 lookups a cycle. A lookup on four filtered
lengths makes one probe plus a retry for each false positive on a longer
length, up to 5% of lookups. A probe reads one bucket in each sub-table, so
each sub-table sees 4 x 0.5 x 1.05 = 2.1 requests a cycle over its four
banks, 2.1 / 4 = 52.5% of their rate, for random keys.

In unit simulation of the re-pipelined ``ipp_spine`` with random keys
offered at 0.525 probes a cycle by each port, 0.521 were issued and each
sub-table read 2.03 to 2.19 buckets a cycle. A probe took 6.25 cycles on
average from the port's probe flop to its input flop (5 unloaded), and 6.92
with 5.2% retries, at most 29. A port's credits are then held about 9 + 1.92
= 10.9 cycles, which gives 6 / 10.9 = 0.55 lookups a cycle, 10% above the
rate needed. With a probe offered every cycle, the spine served 0.639 probes
a cycle to each port. That bounds the probes a lookup at 0.639 / 0.5 = 1.28
for line rate with two-beat packets.

Lengths in slots at or above ``NUM_FILTERS`` have no filter. They are the
shortest lengths and are probed last. A lookup reaches an unfiltered slot only
when no filtered slot hit, and then probes the unfiltered slots in turn down
to its hit. A lookup whose route is in the ``k``-th unfiltered slot takes
``k`` probes, and one with no route (or the default route) takes one probe for
each unfiltered slot, where filters alone would give it none. Each probe
beyond the first adds three cycles in the spine.

With six enabled lengths on four filters, a lookup routed by slot 0 to 4 takes
one probe, and one routed by slot 5 or by the default route takes two. Line
rate with two-beat packets therefore holds while fewer than about a fifth of
the lookups end in slot 5 or without a route (1.05 + 0.2 = 1.25 probes a
lookup). When all lookups of all four ports end there (2.05 probes a lookup),
a port gets at most 0.639 / 2.05 = 0.31 lookups a cycle. This is the
specification's statement of the rate with more lengths than filters. The
``lengths_and_cache`` run checks every route with six lengths and passed on
commit 4a2f09d, but it does not measure this rate.

A few heavy flows whose prefixes share a bank in different rows would load
that bank beyond its rate (three ports at 0.5 lookups a cycle ask for 1.5
reads a cycle). The result cache serves repeated prefixes without a probe, so
such flows reach the banks only on their first lookup after a clear.

Clocking and timing
-------------------

One clock, ``clk``, drives the whole group and is shared with the link layer
and the arbiter. Nothing is asynchronous.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Mode ``func``
     - 941.176 ps (1.0625 GHz, the 106.25 Gb/s lane rate over 100)
   * - Mode ``shift``
     - 5.000 ns (200 MHz), functional ports keep their ``func`` budgets
   * - Uncertainty
     - setup 30 ps, hold 8 ps
   * - On-chip variation
     - 5% early and late on cells and nets, 10% on the SRAMs
   * - Corners
     - SS (0.63 V, 100 C) and FF, setup and hold at both
   * - Budgets
     - from the mean clock arrival at the registers, minimum delays 0,
       driver ``BUFx4_ASAP7_75t_L``, load 5 fF

The SRAM macros have only a typical timing view (clock to output 218 ps, setup
and hold 50 ps). They are timed with the 10% derate, and the figures that rest
on them are estimates. A path from an SRAM output has about 941 - 30 - 240 =
671 ps (estimate) for logic and the capture flop's setup, which is why an SRAM
output feeds only a few levels of logic before a flop. Against a fast-corner
flop output of about 30 ps, the 55 ps of derated hold (estimate) takes one or
two hold buffers on each SRAM input, about 1,500 inputs in a port and 2,100 in
the spine.

The top's clock tree starts at the ``clk`` pin on the south edge under the
spine. It drives the spine's flops and macros and the four partition clock
pins, which stand at mid-height of each partition's spine-facing edge. The
partition's insertion delay is taken from the partition's views, and the top
balances its own flops against it. The group's registers take the copies'
mean latency of about 500 ps at SS through chains of lightly loaded buffers,
which speed up more from SS to FF than the copy's own tree: an LVT
``BUFx8`` so loaded is 1.68 times faster at FF than at SS in the kit's
tables, against 1.53 for the copy's mean register latency in the views of
run P73. On the LVT tree of run G30 the copies' mean registers stood 22 to
118 ps ahead of the group's at SS and from 19 ps ahead to 21 ps behind them
at FF. The group's tree is therefore built of SLVT buffers (1.54 to 1.60
times faster). After the tree each copy's clock pin gets repeaters from its
driver to a place beside the pin, at most 50 um apart, since on the first
SLVT tree (run G31a) a leaf buffer drove ``u_port1``'s pin over 163 um with
302 ps of slew. The copies' mean registers are then set 10 ps after the
group's mean at SS, within 15 ps either side, because at SS the link header
bits' setup binds and at FF the link inputs hold with the 40 ps that the
lower minimum adds (section Partition port budgets). A copy that stands
later takes its repeaters' input from nearer the tree's root, and one that
stands earlier gets a chain of SLVT ``BUFx4`` cells (about 27 ps each at
SS) beside its pin (``flow/partition_clock.tcl``). The offsets are measured
at the clock-tree stage only: for the late copies on placement estimates,
and for the delay cells on a global route of the level made for the
purpose, since placement estimates time the copies' long pin wires slower
than the routes do (run G32: the copies moved 7 to 35 ps earlier at SS
from the one estimate to the other).

At both levels the SRAM clock pins are taken off the clock before the tree is
built, because the tree builder would give them a macro tree of their own,
clocked well ahead of the flops. Afterwards each SRAM gets a ``BUFx8`` beside
its clock pin, driven from the net that feeds the nearest leaf buffer of the
flops on its clock, so that it is clocked at the level of the leaves. Scan
chains follow the clock gates (section Scan), and hold is repaired at SS and
FF together with the kit's delay cells (run P12).

The SDC names the budgets' reference pin when it is read: the register clock
pin nearest the mean arrival over the corners that are loaded. Sign-off reads
it after the SPEF with one corner loaded, so each corner has its own pin.
The clock-tree and global-route stages read the SDC again once their
parasitics are estimated. On extracted parasitics, the ECO repair stage and
the finish stage take the port delays from a session of one corner that
reads the SDC after the SPEF. The repairs for slew and setup use the SS pin,
and those for hold use the FF pin, with their setup margins widened by the
two pins' gap at SS. The ECO route stage keeps the SS pin.

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

A gate's registers can spread far from each other, because placement puts
each bit beside its consumers. The receive stage's 525 registers cover about
90 by 125 um behind ``u_rx.u_data_gate``, and the tree builder then hangs far
registers straight on long level wires. Before the tree is built we therefore
copy each clock gate once for every 40 um square that holds at least 16 of
its registers, and fewer registers join the nearest square. The SRAMs block
M1 to M4, so no clock wire can pass over a macro from one side to the other.
A gate's registers in each channel between two macros are therefore set
apart from the rest before the squares are made, and a channel with fewer
than 16 of them still gets a copy of its own. Placement sets the key store of
``port_lookup`` bit by bit, with about ten bits of each of its 32 entries in
the channel between filters 2 and 3, so each entry gets a copy for that
channel. The partition's 101 gates become 291 on the placement of run P27.
Each gate is placed at the median of its registers and sized for them:

.. list-table::
   :header-rows: 1

   * - Registers behind the gate
     - Cell
   * - up to 64
     - ``ICGx2``
   * - 65 to 200
     - ``ICGx4``
   * - above 200
     - ``ICGx5``

The tree starts at a ``BUFx16f`` root and uses ``BUFx8`` to ``BUFx16f``.
Leaves are ``BUFx8`` with at most 16 registers within 24 um, the gates are
grouped four to a leaf within 40 um, and clock wires are estimated on M5. A
clock wire longer than 50 um gets a buffer, because one such wire alone gave
80 ps of slew at TT, and the clock net repairs use only the tree's own
buffers. The tree builder clusters sinks by distance and does not see the
macros. Wherever a clock net then has pins on both sides of a macro
within the macro's height, the sinks on the side away from the driver get a
``BUFx8`` of their own, fed from the same net and placed 1 um past the nearer
end of their gap, where the router reaches them round the macro. This is
checked after the tree, after the SRAM clock buffers and after the last clock
net repair. The tree builder leaves whole branches up to 40 ps either
side of the mean, and the wire repair and the side buffers, which come
after its balance, leave single leaf nets of a gate up to 60 ps apart
(run P58a). The flow therefore balances the nets that drive registers
against the latest of them at SS. A gate whose latest register net is more
than 20 ps ahead gets ``BUFx2`` cells ahead of it, one for each 19 ps, and
every register net still more than 20 ps ahead then gets its own, ahead of
its leaf buffer. ``BUFx2`` draws a quarter of the ``BUFx8``'s energy a
cycle, and these cells toggle every cycle. Clocking the early gates later
also gives their enables time.

The partition's clock nets are routed at the normal spacing. The tree
builder gives the root nets of each tree double spacing by default, 463 clock
nets in run P20, and each of the key store's 32 gated trees spans the whole
key store; after the fourth iteration of P20's detailed route, 633 of the
2,513 markers in the key store's band named one of those clock nets.

Up to run P38 the first beat's class flops in ``port_parse`` took
``link_data``, whose budget was then 560 ps after the mean register clock,
through the SL2VL multiplexer and the class logic, and hung on four ``BUFx8``
of their own, 88 ps late. Their paths from one link pin spread wider than that
pin's window between its budgets (run P23), and hold repair on them cost setup
at every sign-off (runs P34 and P37). The header flops that replace them take
at most a compare or the multiplexer, whose paths are about as long from every
pin. They hung on the same four buffers while ``link_data``'s budget was
560 ps, since their branch came out about 80 ps early (run P39a). With the
budget of 400 ps they have room on their own branch, and the late clock only
cost hold against the minimum of -20 ps, so it is gone: after the tree stage
run P57 reads +0.6 ps of setup and +5.0 ps of hold at SS, where P56, the same
placement with the late clock, read -4.7 ps and -74.4 ps.

The figures below are the clock-tree stage on the placement of run P19a, timed
with the placer's parasitics. The port registers are the 1,804 registers on
paths from inputs or to outputs, and their skew is taken against the mean of
all registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed tree
   * - Port skew at SS, FF, TT (ps)
     - 111.8, 62.4, 80.0
     - 30.3, 17.5, 22.1
   * - Worst clock-pin slew at TT (ps)
     - 91.2 (183 pins over 60)
     - 45.3
   * - Mean register latency at SS, FF, TT (ps)
     - 428.1, 254.5, 317.8
     - 382.2, 233.7, 287.2
   * - Register clock arrivals at SS (ps)
     - 316 to 510
     - 343 to 417
   * - Hold cells after repair
     - 8,049 (7.3% of cells)
     - 4,735 (4.4% of cells)
   * - Hold WNS after repair (ps)
     - -41.3
     - +5.0
   * - Setup WNS at SS after repair (ps)
     - -11.2
     - -100.4

Most of the hold cells sit on SRAM inputs. The setup misses are all at
clock-gate enables. A gate now sits at its registers, away from its enable
logic, and is clocked up to 150 ps ahead of the mean register. The worst is
``link_valid`` into the copies of ``u_rx.u_data_gate``.

The tree of commit 145088c, with the gate copies for each channel and the
side buffers, was routed on P31's placement and signed off as run P32. The
figures below are sign-off's, on the database after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Port skew against the mean, limit 47.1 ps (ps)
     - 43.2
     - 33.8
     - 28.9
   * - Mean register latency (ps)
     - 453.1
     - 341.9
     - 279.1

The worst clock-pin slew is 53.4 ps at TT, and no pin is over 60 ps. Run P34,
with the ECO stage of the same record, read 39.4, 31.1 and 26.8 ps of port
skew and 53.9 ps of slew. The
latest port register is ``write_addr[12]``. The flops of the first beat
clocked late on purpose are left out of the port skew, as sign-off's
configuration lists them.

The arbiter's budgets leave 941 - 610 = 331 ps inside the group each way, 301
ps after uncertainty. Requests therefore leave from flops beside the north
pins, and grants are captured there. The link budgets leave 531 ps and the
switch-core output 441 ps after uncertainty at the group pins, which the
partitions' own edge flops meet without top flops. Each of these group pins
joins its partition pin by a short stub, so the partition's pins keep all of
it less the clock allowance (section Partition port budgets). The
constraints hold no timing exception. Any later one gets its written reason
beside it in the constraints.

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` leaves it free, so that
its paths to the scan flops, the clock gates' test enables and the SRAM
enable gates are timed at 5 ns against its budget. Held at 1 there, it would
be timed in no mode. The flow frees it as well, so that its tree is built
and its hold repaired, and leaves out its setup at the functional period.
With ``scan_en`` free, mode ``shift`` also times the functional paths at 5
ns, more loosely than ``func`` for setup and alike for hold.

Reset
-----

``rst_n`` is synchronous and active low. It passes two flops at the group pin
and two more in each port and in the spine. The reset takes effect in every
unit four cycles after ``rst_n`` falls and ends four cycles after it rises,
in the same cycle for all units. A reset clears every register to its
reset value, empties the buffer and the queues, and loses every lookup, probe
and command in flight. Registers that carry no control state (data paths) are
not reset. The link layer and the arbiter are reset by the same ``rst_n``, and
no credit, request or grant from before the reset survives it on either side.
While the units are in reset and until initialization ends, ``link_ready``,
``link_credit_valid``, ``sw_valid`` and ``arb_req_valid`` are low and grants
are ignored. A packet that is leaving on ``sw<i>`` when the reset takes effect
is cut.

``rst_n`` must be low for at least 16 cycles. The first four pass the reset
flops, and the internal reset then holds all units for at least 12 cycles.
Every stage that can hold a probe, a request or a grant (probe flops, spine
contexts, boundary flops, probe credits) has a reset valid bit, and the ports
and the spine leave reset together. A probe launched before the reset cannot
return after it. A reset that reached the spine before the ports would let a
probe launched in the last cycles of the reset return a stale result. The 12
cycles exceed the longest probe in the spine with one retry (8 cycles from the
probe flop at edge 5 to the port's input flop at edge 13) and the two flops
each way to the arbiter. Whatever was launched before the reset took effect
has also left the data path flops while the reset is held.

After reset the three sweeps run for 256 cycles (section Initialization).
No credit is advertised and ``link_ready`` stays low until both sweeps of the
port have ended.

Scan
----

The group has full scan with eight chains in each partition and eight at the
top, 40 in all. Chains 0 to 7 of the group pins are the top's, and chains
``8+8i`` to ``15+8i`` are port ``i``'s. Scan is inserted by the project's own
script on the database, because the stock replacement fails on this kit. Each
plain flop (``DFFHQNx1``) is swapped for ``SDFHx1`` after the floorplan, with
its scan enable on ``scan_en``. The ECO rounds may size a scan flop up to
``SDFHx4``, and the scan checks count and trace every size. After global
placement the flops are stitched by location into eight chains a level,
balanced within 10%. Within the
vertical strip of each chain the flops behind one clock gate follow each
other, so that few shift paths cross between gated branches of the tree. The scan flop has
only an inverted output. Each stage of a chain inverts, and the shift
simulation expects that. No scan flop has an asynchronous reset, which is one
reason the design uses none.

Large register banks with an enable sit behind ``clock_gate``, an integrated
clock gate whose test enable is tied to ``scan_en``, and gated registers shift
with the rest. The SRAM wrappers hold each chip enable off while ``scan_en``
is high, to avoid writing a macro during shift. In the RTL the scan outputs
are tied to 0. The ports stand in the netlist from the start, and the RTL and
the partition's abstract agree. In shift mode the scan ports have 2.0 ns in
and out at 200 MHz. The chains stay within their level and do not cross a
partition edge. The last flop of each chain drives its ``scan_out`` pin
through a buffer of its own. Without it the pin's wire loaded a flop that
also drives a port output, and that output missed its budget by 63.6 ps
(run P7).

Floorplan
---------

Area
~~~~

Cells are taken at 0.16 um2 each on average, after scan flops, hold buffers
and repair. Macro areas come from the kit's SRAM abstracts. Utilization is
the area of macros and cells over the core area.

.. list-table:: First cut from the estimates
   :header-rows: 1

   * - Region
     - Macros (um2)
     - Cells
     - Cells (um2)
     - Area at 52% (um2)
     - Outline (um)
     - Utilization
   * - ``ipp_port``
     - 14,464
     - 25,000
     - 4,000
     - 35,500
     - 126.144 x 281
     - 52.1%
   * - spine
     - 12,449
     - 17,000
     - 2,720
     - 29,170
     - 104 x 281
     - 51.9%
   * - ``ipp_group``
     -
     -
     -
     - 183,000
     - 649 x 282
     -

A port's macros are 4 x 702.24 (256x64, 16.72 x 42 um), 8 x 1,404.48
(256x128, 16.72 x 84 um), 351.12 (256x32, 8.36 x 42 um) and 68.10 (32x46,
6.08 x 11.2 um), 14,464 um2 in all. The spine's eight 64x256 macros (33.25 x
46.8 um) are 12,449 um2. A port's area at 52% is (14,464 + 4,000) / 0.52 =
35,508 um2, the spine's (12,449 + 2,720) / 0.52 = 29,171 um2.

The strips share one height ``H``. With four ports, the spine and four 10 um
channels in a row at 2.3:1, ``(4 x 35,500 + 29,170) / H + 40 = 2.3 H``, so
``H`` = 281.6 um. We take ``H`` = 281 um, which makes a port 35,500 / 281 =
126.3 um wide and the spine 29,170 / 281 = 103.8 um. The port is trimmed to
126.144 um, the nearest multiple of 0.432 um below, and the spine is 104 um.
The group is then 4 x 126.144 + 104 + 4 x 10 = 648.6 um wide, taken as 649
um, and 282 um high, which leaves 0.5 um above and below the strips. 649 /
282 is 2.30:1.

The table above is the first cut, made from the requirements' estimates. The
RTL synthesizes to far more, and the flow now uses a wider strip (section
Outline in use).

.. list-table:: Size as synthesized (LVT, before placement)
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Synthesized (cells)
     - Flops
     - Cells (um2)
   * - ``ipp_port``, first synthesis (run P0)
     - 25,000
     - 95,182
     - 18,321
     - 12,400
   * - ``ipp_port``, after the timing rework (run P4)
     - 25,000
     - 90,482
     - 18,204
     - 12,160
   * - ``ipp_group`` own logic, spine and boundary flops (run G1)
     - 17,000
     - 45,015
     - 9,411
     - 6,700
   * - ``ipp_group`` own logic, re-pipelined spine (run G4)
     - 17,000
     - 46,322
     - 10,725
     -
   * - ``ipp_port``, register arrays mapped before synthesis (run P18)
     - 25,000
     - 90,060
     - 18,179
     - 12,122
   * - ``ipp_group`` own logic, register arrays mapped before synthesis
     - 17,000
     - 47,236
     - 10,707
     - 6,863
   * - ``ipp_group`` with four ports
     - 117,000
     - 406,943
     -
     -

The design is about 3.5 times the estimate (4 x 90,482 + 45,015 = 406,943
cells, and 408,250 with the re-pipelined spine). Synthesis now maps the
RTL's register arrays to flops before its memory passes, which would pack
several words into one wide word or move a read register behind its
multiplexer. Every flop then keeps the name of its array word, which the
sign-off comparison with the RTL needs, and the port loses 422 cells and the
group's own logic 762 (4 x 90,060 + 47,236 = 407,476 cells). Nothing was added to reach a
size, and the excess is in storage and width that the function needs:

- Data stages 512 bits wide. The receive flops, the read data, the rewrite and
  the two VCRC stages each hold a whole beat (1,536 flops in the data stages
  of ``port_egress`` and 536 in ``port_rx``), and the VCRC is a 512-bit XOR
  tree per beat.
- The write queues of the buffer halves, 4 beats each (4,166 flops).
- The 32 tag records (1,184 flops) and the VL queues of tags in flops.
- The key store of ``port_lookup`` (32 x 64 bits, 2,048 flops), which keeps
  the key of every queued lookup and fills the cache.
- In the spine, 24 probe contexts of 253 stored bits each and 64 slot
  comparators of 64 bits.

The planned size now follows the measured design: 90,000 cells for
``ipp_port`` and 48,000 for the group's own logic, so the sign-off size limits
are 1.5 times those (135,000 and 72,000 logic cells, buffers and ties aside).
The partition's 82,710 logic cells at sign-off (run P18) lie within its limit.
The corrected estimate for the whole group is 4 x 90,000 + 48,000 = 408,000
cells, which the reasons above explain against the first 117,000.
We keep ``NUM_FILTERS`` at 4 and do not trade a filter for cells. With 3
filters and four configured lengths, every lookup that ends on the fourth
length or without a route probes that length unfiltered. When most lookups do
(2.05 probes a lookup and 105% bank load) the lookup rate breaks (section
Bank load), and a filter saves only about 2% of the port's cells.

Strips and grid
~~~~~~~~~~~~~~~

West to east the group holds ``u_port0`` (R0), ``u_port1`` (R0), the spine,
``u_port2`` (MY) and ``u_port3`` (MY), each a full-height strip, with channels
of 10 um at most. The east pair is the same abstract mirrored about the spine,
and one netlist and one abstract serve both orientations. Mirroring moves the
x coordinates, and the port's width and its pin offsets therefore lie on the
0.432 um grid, the least common multiple of the site width (0.054 um, 8 sites)
and the pitches of the vertical layers M1 and M3 (0.036 um, 12 tracks) and M5
(0.048 um, 9 tracks). The first cut's 126.144 um is 292 steps of that grid,
and the strip in use, 144.288 um, is 334 steps, so both orientations land on
the site and on all vertical tracks.

Outline in use
~~~~~~~~~~~~~~

At 126.144 um detailed placement of the port failed, with the movable cells
asking for 94% of the free area (run P1). A strip of 144.288 x 281 um then
placed at 71% (run P4), but global routing of that placement ended with
71,617 overflowing edges after 44 minutes, 87.9% of M3 in use (run P6). The
outline is therefore sized again for the starting utilization of 52% from the
placed areas of run P4: 14,464 um2 of macros and about 14,100 um2 of cells,
28,569 um2 in all, need a core of 54,940 um2.

With four strips of width ``W`` and height ``H``, the spine of 103.896 um and
four channels of 9.936 um, the group is ``4 W + 143.64`` um wide. At 2.3:1 and
``W H`` = 54,940 um2 that gives ``H`` = 342 um and ``W`` = 161 um. We take a
strip of 161.568 x 340.2 um (374 steps of the 0.432 um grid, and 1,256 rows in
its core), whose core of 160.704 x 339.12 um holds the placed area at 52.4%.
The group's die is 789.912 x 341.55 um, 2.31:1.

.. list-table::
   :header-rows: 1

   * - Item
     - First cut
     - Run P4
     - In use
   * - ``ipp_port`` strip (um)
     - 126.144 x 281
     - 144.288 x 281
     - 161.568 x 340.2
   * - Spine width (um)
     - 104
     - 103.896
     - 103.896
   * - Channels (um)
     - 10
     - 9.936
     - 9.936
   * - ``ipp_group`` die (um)
     - 649 x 282
     - 720.792 x 282.15
     - 789.912 x 341.55
   * - Aspect ratio
     - 2.30:1
     - 2.55:1
     - 2.31:1
   * - ``ipp_port`` utilization
     - 52% (estimate)
     - 71%
     - 52.4% placed (run P7)

The extra height goes to the bands around the macros. The filters stand at
21.6 um and the buffer rows at 84.24 and 180.36 um, which leaves the north band
75.8 um for the egress. The macros block M1 to M4, and the partition routes on
M2 to M5 only, so a net that runs east or west can cross the macro rows only
between them, where 12 um are kept free. The face-to-face channels are 20 um
wide. Each takes the 538 signal pins of two 256x128 macros on M4, which must
leave upwards on M3 and M5, and 20 um offer about 700 tracks of those layers
after the router's derating of 25% (14 um overflowed, run P11). The
spine-facing pin groups keep their order and move up in proportion, and the
partition's clock pin stays at mid-height (170.124 um). The spine's banks keep
their pitch of 49.68 um, because spreading them over the taller column
lengthened the cross-port loop of the spine (run G7).

The channel is 23 steps of 0.432 um and the spine 240.5 steps, which keeps the
west pair on the grid and the mirrored pair half a step off, so that the M5
pins of both land on the group's tracks. Soft placement blockages over the
two outer channels keep the group's own cells out of them, which the global
placer honours and legalization may still use for repeaters (run G16). A
region over the spine column did not serve, because the global placer ignores
a region without a group, and with a group it packed the spine against the
banks (runs G14 and G15). The spine's input flops then stay in the spine, and
each crossing from an outer partition gets the whole cycle that the partition
port budgets give it.

Macro placement
~~~~~~~~~~~~~~~

The port's macros are placed from the data flow, with R0 as drawn (the
spine-facing edge east). The kit's macros have their pins on their west edge
on M4 and block M1 to M4, so M5 passes over it.

- South band. The link pins, ``port_rx``, ``port_parse`` and the four filter
  macros (42 um high), which the key reaches two cycles after the pins. The
  filters stand apart from the lanes above them, packed to the west in two
  face-to-face pairs with 12 um channels (278 signal pins a pair), so that
  the 24 um beside the east column stay open for ``port_lookup``.
- Middle. The eight buffer macros in two rows of face-to-face pairs (one
  R180 and one MX, pins facing a shared channel), 4 x 16.72 = 66.9 um wide
  and 2 x 84 = 168 um high. The 512-bit beats run north over the macros on
  M5, which offers about 1,390 tracks across the column (66.9 um at
  0.048 um), less the power straps. The macros are flipped north to south so
  that their read data pins sit at the top, towards the egress, and their
  address pins at the foot (run P27).
- North band. ``port_egress`` with the rewrite, the VCRC and the output flops
  under the ``sw`` pins.
- East column, along the spine-facing edge. ``port_lookup``, the queue
  control and ``port_config``, with the link RAM (8.36 x 42 um) and the
  result RAM (6.08 x 11.2 um), next to the probe and configuration pins.

The 20 um between the filter row and the first buffer row carries the
east-west wires from the filters to the probe pins, on M2 and M4 only.
A soft placement blockage keeps the middle 12.6 um of that gap free of cells,
over the filters' width. The 12 um between the two buffer rows is the only
other way across the lanes below the north band, and a second soft blockage
keeps it free of cells between the halos. A third keeps the channel of the
east filter pair free of cells, from the filters' foot up to the first
blockage. Placement set the key store there bit by bit, about ten bits of
every entry with their read multiplexer, and each entry's clock and read
selects then crossed filter 3 (run P31). The channel of the west pair holds
only the filters' own logic and stays open.

With the filters under the lanes (run P18), the key store of
``port_lookup`` (2,048 flops) filled the channel of the east filter pair,
and its wires to the probe pins crossed the east filter through the gap
above it. Global routing then overflowed 4,995 edges, and 2,330 of the
detailed router's 4,563 violations lay at the east end of that gap. With
the filters packed west and the placement density lowered from 0.65 to
0.55, global routing overflowed 2,997 edges (run P19b). 2,743 of the 2,828
overflowed edges are then wires that cross the lanes over a macro, where
M2 and M4 have no track, mostly between the two lane channels (write-queue
clocks and enables, the parse registers' outputs).

The filters and the buffer take 42 + 168 = 210 um of the 281 um height,
which leaves 71 um for the receive logic, the north band and the halos. The
buffer column takes 66.9 um of the 144.288 um width, which leaves 77.4 um for
the pin channels, halos and the east column.

In the spine, sub-table A stands in a west column mirrored (MY) and B in an
east column (R0), and the pins of all eight banks face a central channel that
holds the compares and the crossbars. Each column is 4 x 46.8 = 187.2 um high
and 33.25 um wide, which leaves 104 - 66.5 = 37.5 um for the channel. The
columns stand at the north end (142.56 to 338.4 um), level with the
configuration pins, and the configuration engine stands in the channel
between them. The south end, 142 um high, holds the probe contexts beside
the probe pins (53.5 to 109.2 um), so that no probe bus crosses a bank
column. With the columns at the south end, every bank's read and write data
ran north between the columns, past the other banks' pins, to the compares
and the engine, and the first global route overflowed 482 edges there (run
G23, none in run G24). The outer channels carry
only the repeaters of the outer partitions' crossings, and soft blockages
keep the placer's other cells out of them, so that every probe context
stays in the spine.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge of ``ipp_port`` (R0)
     - Pins
     - Count
   * - South
     - ``link_*`` in and out, ``scan_in``, ``scan_out``
     - 558
   * - North
     - ``sw_*``
     - 521
   * - East (spine-facing)
     - ``probe_*``, ``cfg_*``, ``arb_*``, ``clk``, ``rst_n``, ``scan_en``
     - 685
   * - West
     - none
     - 0

On the south edge 558 pins share 144.288 um, one every 0.259 um or 5.4 M5
tracks. On the north edge 521 pins get one every 0.277 um. The 685 pins of
the east edge take about 131 um at four M4 tracks (0.192 um) a pin, under
half the height. The partition's clock pin stands at mid-height of its east
edge. The group's pins are listed in the integration notes, which give the
north pin order. No signal pin stands on the group's east or west edge,
because the neighbouring groups abut there.

Crossings
~~~~~~~~~

The probe, configuration and grant buses of ``u_port0`` and ``u_port3`` cross
the inner strip on M6 to reach the spine. In the first cut that was about 150
um (126.144 um and two channels). Unbuffered, that is 1.7 kohm and 26 fF, an
Elmore delay of 0.5 x 1.7 kohm x 26 fF = 22 ps in the wire, and about 80 ps
with the driving ``BUFx4`` at SS. With the strip in use the crossing is about
164 um (144.288 um and two channels of 9.936 um), a tenth longer, which the
margins below absorb. Each of these paths runs from a flop to a flop in one
full cycle. The whole path, about 300 um with the runs inside the spine and
along the edges, took about 160 ps with repeaters in this first estimate.
The budgets derived from the floorplan give the group 287 ps of such a path
into the partitions and up to 658 ps for the probe selection into the spine's
bank logic (section Partition port budgets).

Power grid
----------

The partitions use M1 to M5, with M1 and M2 rails under the cell rows and
supply straps on M5 that are also their supply pins. The top routes signals up
to M7 and carries power on an M8 and M9 mesh. Stacked vias join the mesh to
the partitions' M5 pins and to the spine's M5 straps wherever a top M8 strap
crosses an M5 strap. We call these points the landings.

The static IR limit of 3% per rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Path
   * - ``ipp_port``
     - 0.5%
     - 3.5 mV
     - from the top's landings to each cell and macro
   * - ``ipp_group``
     - 2.5%
     - 17.5 mV
     - from the feed points to the landings and to the spine's cells

Macro power is taken as 3 mW for each 64x256 and 256x128, 2 mW for each 256x64
and 1 mW for the rest. A port's macros draw 8 x 3 + 4 x 2 + 2 x 1 = 34 mW, the
spine's 24 mW and the group's 4 x 34 + 24 = 160 mW. The IR figures rest on
these macro powers and are estimates.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Tracks in a pitch
     - Level
   * - M1, M2 rails
     - 0.018
     - 0.54 (two rows)
     -
     - both
   * - M5
     - 0.12
     - 5.376
     - 112
     - ``ipp_port``
   * - M5, east column of ``ipp_port`` (x from 115.884 um)
     - 0.216, between the 0.12 um pairs
     - 5.376
     - 112
     - ``ipp_port``
   * - M5, spine and channels
     - 0.216
     - 5.376
     - 112
     - ``ipp_group``
   * - M8
     - 1.2
     - 5.44
     - 68
     - ``ipp_group``
   * - M9
     - 1.6
     - 7.2
     - 90
     - ``ipp_group``

Every strap is centred on a track of its layer. The kit gives M5 0.46 ohm a
square, M8 0.34 and M9 0.4, so a 0.12 um M5 strap has 3.9 ohm/um and one of
0.216 um 2.1 ohm/um.

Over the spine's banks M5 and M7 are the only vertical layers, and the
spine's pairs are therefore no denser than a partition's. With a pair every
2.688 um, the straps and their stacks from the rails took 11% of the spine's
M5 and 5% of its M3, and global routing overflowed 10,907 edges, most of them
vertical over the bank columns (run G18). At 5.376 um it overflowed 1,176
(run G18-a), and the group's worst drop on G18's placement rose from 0.72% to
0.92% on VDD and from 0.71% to 0.86% on VSS (estimates with the default
activity).

M5 is the partition's only vertical layer over the macros, and the beats run
north on it, so the straps over the lanes stay narrow and sparse. A pair of
0.216 um straps every 2.688 um everywhere cut the drop at the result RAM to a
fifth, but took 27% of the M5 tracks, and global routing then overflowed 8,951
edges instead of 2,997 (run P19c). The east column, with the link and result
RAMs, gets the wider pair between each two, so that two pairs of each net
cross the narrowest SRAM (6.08 um). The SRAMs get no straps of their own,
because a macro grid with M5 straps cuts the core straps over the macro and
leaves it unconnected.

Between two landings a strap is fed at both ends. Under a load of i per um,
its largest drop is i x R x L^2 / 8, with R the strap's resistance per um and
L the landing pitch. A partition at 150 mW over 55,000 um2 loads each 0.12 um
strap of the lanes with about 0.021 mA/um, which gives 0.3 mV with landings
5.44 um apart and 1.2 mV with landings 10.88 um apart. Clusters of busy cells
draw several times the average. We therefore land every 5.44 um, which is the
M8 pair pitch.

The rails reach a strap through three cuts of V2, V3 and V4, where pdngen
would put six, so that the M3 landing of each stack stays 0.132 um wide.

Landings and the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outer ports' probe, configuration and grant buses cross the inner strips
on M6. Their pins stand on the partition's east edge at one every 0.192 um, so
a crossing that runs straight needs one M6 track in three (pitch 0.064 um)
over its band. A stack fills the width of its M8 strap on M6 unless it is
limited. Under 1.6 um straps at a 10.8 um pair pitch, as in run G13, the
stacks take 30% of the M6 height over ``u_port1``, in every band.

The group's stacks from M5 to M8 are therefore one cut row high, at a cut
pitch of 0.078 um, which keeps V6 spacing. A 0.12 um strap takes one cut a
layer, a 0.216 um strap three. On M6 such a stack is 0.054 um tall and takes
two tracks. Two M8 straps in each 5.44 um then block 4.9% of the M6 height
over the inner strip, measured on the group's grid over ``u_port1``, and leave
the crossings 95%. On M7 the stacks block 7.1% of the tracks over the strip.

The global router counts only half of those M6 tracks, because it halves a
layer in every gcell where a macro obstructs the layer below, and the
partition obstructs M5 over its whole area. The route stage therefore counts
M6 over the partitions double, which gives the router 8 of the 8.9 tracks of
a gcell (run G20).

A one-cut stack has about 28 ohm. A partition of 100.8 mW draws 144 mA a rail
over about 2,450 landings, 0.06 mA each, so a stack drops about 1.7 mV, which
counts in the top's share. M8 and M9 join through arrays at a cut pitch of
0.114 um.

The partition's supply pins are cut into pieces of 5.4 um along each strap.
The top's IR analysis draws a hardened block's current from the middle of each
pin shape, so pins that run the whole height put all of a partition's current
at mid-height (run G13, worst at (79.2, 170.7) um in ``u_port0``). The pieces
spread it over the height, as the cells draw it, and leave the drop along the
M5 straps to the partition's own share.

Feed points
~~~~~~~~~~~

The partition's IR run is fed at the landings that the group's grid gives,
2,418 for VDD and 2,457 for VSS in each partition's own frame. They are the
same in R0 and MY, because the M8 straps run the whole width of the die.

The top's run is fed at a model of the router's bump array. The VDD and VSS
bumps each stand on a 50 um grid, the VSS grid offset by 25 um in both
directions, the VDD grid starting at (12.5, 12.5) um. That gives each rail 112
bumps over the die. A bump is a 16 um pad and feeds every M9 strap of its net
whose centre lies under it, at four points 4 um apart along the pad. M9 is
thin, and a single point at each bump overstates the drop.

``make power-sources`` writes both levels' feed points from the group's grid.

VDD and VSS
~~~~~~~~~~~

The rails differed for two reasons.

- At the top, the bump grids of run G13 started at (25, 25) um for VDD and
  (50, 50) um for VSS, which gave 112 VDD bumps and 90 VSS bumps and no VSS
  bump within 50 um of the south edge, where the spine's first banks stand.
  VSS was worst there. Both grids now start a quarter pitch in from the corner.
  The rest follows the bumps' places. The banks of sub-table A (x 361 um)
  stand under VDD bumps and 24 um from the nearest VSS bumps, and those of
  sub-table B (x 429 um) the other way round, so VDD is worst at B and VSS
  at A.
- In a partition, VDD and VSS landings lie 2.72 um apart in y, so a local hot
  spot sees different spans to its nearest landings on the two rails. The
  result RAM also has eight VSS pins and seven VDD pins.

Results
~~~~~~~

The figures below, except those of the sign-off runs, come from OpenROAD's
``analyze_power_grid`` at TT with the macro powers above and the feed points
that sign-off uses. No workload activity was available for them, so the cells
take OpenSTA's default activity, which gives a partition 150 to 168 mW where
the workload of run P18 gave 100.8 mW. The partition's figures were taken on
the placements of runs P19a (earlier grid and the dense trial grid, rebuilt on
it) and P20 (this grid). The group's were taken on its floorplan over P20's
placed abstract, with each partition at 100.8 mW and the spine's cells not
placed.

.. list-table::
   :header-rows: 1

   * - Level, grid and case
     - VDD
     - VSS
   * - ``ipp_port``, earlier grid, sign-off of run P18
     - 1.92%
     - 1.79%
   * - ``ipp_port``, earlier grid, P19a, macros only
     - 13.4 mV, result RAM
     - 12.5 mV, result RAM
   * - ``ipp_port``, earlier grid, P19a, worst and 99th percentile cell pin
     - 119.0 and 15.1 mV
     - 105.7 and 15.6 mV
   * - ``ipp_port``, 0.216 um pairs every 2.688 um, P19a, worst and 99th percentile cell pin
     - 33.5 and 2.7 mV
     - 26.2 and 2.6 mV
   * - ``ipp_port``, this grid, P20, macros only
     - 0.50% (3.50 mV, result RAM)
     - 0.48% (3.35 mV, result RAM)
   * - ``ipp_port``, this grid, P20, worst and 99th percentile cell pin
     - 66.1 and 7.3 mV
     - 72.5 and 7.0 mV
   * - ``ipp_group``, earlier grid, sign-off of run G13
     - 12.2%
     - 16.3%
   * - ``ipp_group``, this grid, spine cells not placed
     - 0.66% (4.6 mV, spine bank)
     - 0.83% (5.8 mV, spine bank)

At the top the partitions' pins sit at 2.6 to 3.0 mV, and the worst points are
the spine's banks nearest the south edge.

The partition's worst cell pins lie in clusters of busy cells. The worst is
about 430 ``XNOR2x2`` cells of the VCRC near (47, 292) um, and others stand
at (100 to 110, 0 to 10) um and (90 to 110, 300 to 320) um. With the earlier
grid the same activity gave 119 mV in the VCRC cluster, while P18's workload
put the worst point at the result RAM, so the workload draws at most a ninth
of the default activity there. That bound still leaves about 7 mV in this
grid, so the partition is expected to miss its share until those clusters get
more straps or a lower cell density. The group's placement diverged in our
trial, so the spine's cells are not counted at the top. Neither grid has been
through DRC.

Partition port budgets
----------------------

A partition pin's budget is the group's part on its side of the pin plus an
allowance for the clock, and the partition may use the rest of the period
less the setup uncertainty. One constraint set serves ``u_port0`` and
``u_port1`` in R0 and ``u_port2`` and ``u_port3`` in MY, so each figure is
the worst of the four copies. We derive the group's part at SS in LVT with
the 5% late derate.

The group's rows are cut under the partitions, so its cells stand only in the
channels and in the spine. That sets the length of every path.

- A south or north group pin that joins one partition pin is placed right
  over it (``flow/ipp_group/floorplan.tcl``), and the two meet in an M5 stub
  0.54 um long. The group's placement leaves these nets as they are before it
  buffers its ports, so the partition's own port buffer is the only one on
  the path. The stub adds under 0.2 ps at SS, which is not counted, and the
  group's part is the group's own budget at its pin. This covers the link,
  ``sw`` and scan chain pins.
- A spine-facing pin of an outer strip crosses the inner strip and its
  channel on M6. No repeater can stand over the inner strip, which leaves
  176.5 um between a repeater in the outer channel and one at the spine's
  edge. The group's design repair puts repeaters on these crossings, and the
  legalizer moves them into the channels (run G20). Inside the spine we allow
  up to 180 um on M5 to or from the flop, which covers half the spine's width
  and 130 um along it.
- The reset and the port number (``cfg_port_id``) come from flops that may
  stand at the group's south pins under the spine. In the spine they run
  about 225 um to the reset pin at mid-height and 365 um to the
  configuration pins before the crossing.
- ``scan_en`` leaves the group's port buffer under the spine. That net has
  many loads, so the group's placement buffers the port and its design
  repair builds the tree. It takes the reset's route to mid-height without
  the flop, at least 175 um.

Every spine-facing input of the partition leaves a spine flop through one
inverter. Most spine-facing outputs end in a flop or a clock gate after a
gate or two, but ``probe_req_valid``, ``probe_req_cand``, ``probe_req_len``
and ``probe_req_idx_a`` and ``_b`` select the first candidate and its banks
in the spine's context in the cycle they arrive. Timed in the group's
synthesized netlist without wires, that logic takes up to 361 ps after the
pin (``probe_req_cand[1]`` of ``u_port0`` into ``present_len``), and the
configuration request valid reaches the clock gate of its command register
after 22 ps.

Each path was timed in OpenSTA as a chain of the kit's LVT cells, with each
wire as distributed RC in 5 um sections from the platform's layer figures
(M5 19.3 ohm and 0.172 fF per um, M6 11.9 ohm and 0.176 fF per um). Port
buffers and the repeaters on M6 are ``BUFx12f``, and the repeaters in the
spine are ``BUFx6f``, one every 75 um. A group input is driven by the
``BUFx4`` of the group's constraints, and a group output carries 5 fF. The
spine flop is ``SDFHx1`` with a ``BUFx6f`` beside it. These figures come from
that model, not from a placed group.

.. list-table:: Group's part at SS, outer strip
   :header-rows: 1

   * - Pin group
     - Path on the group's side
     - Group's part (ps)
   * - Link, ``sw`` and scan chain pins
     - group pin and budget, 0.54 um stub
     - the group's budget
   * - Spine-facing inputs
     - flop (61), 180 um in the spine, 176.5 um crossing, 5 um
     - 287
   * - Probe request key and tag, ``arb_req_*``, ``cfg_req_*`` except valid
     - 5 um, 176.5 um crossing, 180 um in the spine, flop setup (37)
     - 217
   * - ``cfg_req_valid``
     - as above with one gate (22), clock gate setup (41) and its clock up
       to 100 ps ahead of the registers
     - 343
   * - ``probe_req_valid``, ``_cand``, ``_len``, ``_idx_a``, ``_idx_b``
     - as above with the spine's selection logic (361) and 80 ps for its
       wires, which the synthesized netlist does not have
     - 658
   * - ``rst_n``
     - flop, 225 um in the spine, crossing
     - 306
   * - ``cfg_port_id``
     - flop, 365 um in the spine, crossing
     - 392
   * - ``scan_en``
     - group pin and budget, port buffer, 225 um in the spine, crossing
     - the group's budget and 228

For an inner strip the spine-facing parts of the wires and buffers are 206 ps
in and 143 ps out, against 287 and 217 ps.

The budget adds 20 ps to the group's part and is rounded up to 10 ps. The 20
ps cover the difference between the group's mean register latency, from which
the group's budgets count, and the copy's mean, from which the partition's
count. Run G17 balanced the two within 13 ps, and the group's clock tree must
keep them within 20 ps at SS.

.. list-table:: Budgets in ``func`` (ps)
   :header-rows: 1

   * - Pin group
     - Group's part
     - Maximum
     - Minimum
     - Left to the partition
     - Load
   * - ``link_valid``, ``link_sop``, ``link_eop``, ``link_mty``,
       ``link_data``, ``scan_in``
     - 380
     - 400
     - -60
     - 511
     -
   * - ``link_ready``, ``link_credit_*``, ``scan_out``
     - 380
     - 400
     - -20
     - 511
     - 5 fF
   * - ``sw_data``, ``sw_valid``, ``sw_sop``, ``sw_eop``, ``sw_mty``
     - 470
     - 490
     - -20
     - 421
     - 5 fF
   * - Spine-facing inputs
     - 287
     - 330
     - 0
     - 581
     -
   * - Other spine-facing outputs
     - 343
     - 370
     - 0
     - 541
     - 5 fF
   * - Probe selection outputs
     - 658
     - 680
     - 0
     - 231
     - 5 fF
   * - ``rst_n``, ``cfg_port_id``
     - 392
     - 420
     - 0
     - 491
     -

- The spine-facing inputs take 330 ps instead of 310, because the
  configuration writes (``cfg_wr``) reach all four strips, and the branches
  of that net add about 20 ps that the chain does not have.
- The probe selection outputs leave the partition's probe flops beside the
  pins, about 170 ps from the clock to the pin at run P19a's placement, so
  the 231 ps left to the partition are enough. The spine needs the rest of
  the cycle, and the 80 ps for its wires are an estimate that a placed
  group must confirm.
- Every output carries 5 fF. A south or north output drives the group's pin
  and its 5 fF through the stub, and a spine-facing output sees a repeater
  within 5 um. Inputs keep the ``BUFx4`` driver, which is also the group's
  driver at its own pins.
- The minimum of a south or north output is -20 ps. The group's minimum at
  its pin is 0 and nothing lies between the pins, so with the copy's clock
  up to 20 ps early an output must hold 20 ps past the copy's mean. The
  partition meets it with delay of its own.
- The minimum of a south input (``link_*`` and ``scan_in``) is -60 ps. With
  the copy's clock up to 20 ps late an input can change 20 ps before the
  copy's mean, and the group's timing of these pins adds two terms that the
  partition's own does not see: it launches the pin's data from its
  reference register's clock derated early and captures at the copy's clock
  pin derated late, each by 5% over the group's whole tree and with no
  common path credited, and at FF its delay buffers leave its registers
  ahead of the copy's mean (section Clocking and timing). With -20 ps the
  link inputs of run G30 missed hold at FF by up to 26.3 ps at the group, at
  220 pins whose stubs no cell may enter. The partition meets the minimum
  with delay cells of its own.
- A spine-facing input keeps a minimum of 0. At FF the spine flop's clock to
  output, its inverter (``INVx2``) and 10 um of wire to the nearer strip take
  32 ps in the chain model, so the pin holds while the launching flop is
  clocked no more than 12 ps ahead of the group's mean. The spine's capture
  flops can be clocked later than the copy's mean by the allowance and by
  their own port skew. The group repairs hold on its own side of these pins,
  where its timing sees the partition's views.
- In mode ``shift`` the functional pins keep these budgets. The scan chains
  have 2,020 ps in and out (the group's 2,000 ps and the allowance), with a
  minimum of -60 ps in, as the link inputs have, and -20 ps out. ``scan_en`` has 2,300 ps, the group's 2,000 ps, 228 ps and
  the allowance, rounded up to leave room for the branches of its tree,
  which the chain does not have. Its minimum is 0, because at FF its port
  buffer and 175 um with repeaters take 59 ps in the chain model.

These budgets are the partition's own and are not locked. Flat timing over
both levels (``make flat-timing``) compares the group's arrival and required
time at every pin of the four copies with the budgets of each mode, in
``func`` and ``shift`` at SS and FF, and any excess is a miss. No layout of
either level and no flat run has been made with these budgets (run F1 used
earlier ones).

Management ordering
-------------------

Commands are handled in this order.

- A port queues up to two commands in arrival order. A third that arrives
  while two wait is dropped and counted in ``DROP_VL15``.
- A port answers its commands in arrival order, one at a time, and has one
  response slot. Gets of port registers are answered in the port. Every
  other command goes to the spine, and the port sends no further command
  until the spine has answered.
- The spine takes commands from the four ports in turn and executes one at a
  time. The order between ports is free.
- The spine answers a command only after its writes are done and sent on
  ``cfg_wr``. Once a command's response has left, later lookups see its effect.
- A route entry Set is a read-modify-write of its bucket. A probe granted the
  bank before the write sees the old bucket, and one granted after sees the
  new. The caches of all ports are cleared once the bank write is done.
- A filter word write takes the filter macro for one cycle. Lookups that
  read the word later see the new word. Lookups in flight keep the bit they
  read and their results are not cached.
- Any configuration write that a port takes clears that port's cache. A
  lookup in flight at the clear serves its own packet but is not stored, so
  the cache never refills with a route from before the write.

Software keeps routing correct during traffic by this order.

- A route's entry is written before its filter bits, so that a lookup that
  sees the bits also finds the entry. Until the bits are written the entry is
  not found, and the lookup ends on a shorter length or the default route as
  it did before the route existed. A route is relied on only once both are
  written.
- A route moved to its other bucket is written there before it is cleared from
  the first. While it stands in both, both carry the same result, and A wins.
- A filter is filled with ones before its slot's length changes, and rewritten
  for the new length after. While it holds ones every lookup probes that slot,
  which is correct but costs a probe.

Protocol models
---------------

The credit protocol, the arbiter's requests and grants and the result cache
against configuration writes are ordering rules that the port must keep. We
check them with Murphi models (``model/``) in rumur, run by ``make model``
outside CI. Each model is sized at the smallest point where requests meet on
a shared resource, and each takes its rules from this specification, the
interface specification and the RTL. A run fails when a model reports an
error or runs past five minutes, and ``make model`` then shows every case in
``tests/cases/model_*.patch`` refused.

Messages
~~~~~~~~

``model/port_messages.m`` holds one port with VL 0, VL 1 and VL 15, its link
layer and the arbiter, and treats each packet, credit message, request and
grant as one message. The link layer keeps the reserves and the shared pool,
spends the reserve first and refills it first. The port holds cells and tags,
queues packets on their mapped VL (either data VL, whatever the arrival VL),
drops packets without a route at the queue head and owes their credit to the
arrival VL. It advertises its pools after initialization and returns credit
only after the advertisement. Requests follow the port's own rules: one kept
for each queue, a shared one beside it, in order per VL, the management
response first. Commands wait in the port and are answered through one
response slot. ``rst_n`` can fall in any state. The link layer and the
arbiter are reset at once, and the port a few steps later.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Cells
     - 256 (8 x 17 and 3 kept, 117 shared)
     - 5 (1 kept for each queue, 2 shared)
   * - Tags
     - 32 (9 kept, 23 shared)
     - 4 (3 kept, 1 shared)
   * - Outstanding requests
     - 12 (9 kept, 3 shared)
     - 4 (3 kept, 1 shared)
   * - Data packet
     - 1 to 33 cells
     - 1 or 2 cells, so that a long packet needs the shared pool
   * - Commands waiting
     - 2
     - 1

A message that the receiving state does not expect is an error: a packet
without a free cell or tag (buffer overrun), a credit message that overfills
a pool, a request over a VL's or the port's limit, and a grant for a VL
without a counted request. The invariants are that cells and tags are
conserved between the link layer, the port and the credits owed, that no
reserve falls short by more than its own VL's packets hold (credit loss), and
that the port's count of requests matches the arbiter's. A packet may leave
only when no older packet of its mapped VL can still be forwarded. For
deadlock the traffic can stop in any state, after which the port must drain
and give every credit back, and a state in which no rule changes anything is
an error.

Lookup pipeline
~~~~~~~~~~~~~~~

The pipeline from ``lk_req`` to the arbiter is modelled cycle by cycle, one
register per RTL register. A single model of it ran past 49 million states
without finishing, so it is split at ``lk_done`` into two models.

``model/lookup_pipeline.m`` covers admission with its pending queue and
replay, the probe credits, the compare, select and decide stages of the cache
(with the dropped match of an entry refilled at the end of the compare), the
stale bit of each tag, local completions and the spine. A probe reaches its
bank two cycles after the decision and may wait there for other ports. A miss
retries three cycles after the read, and the response reaches the port four
cycles after the read. The configuration engine runs its states as the RTL
does. A route write blocks the bank in the read and the write cycle of its
read-modify-write, and the port takes its ``cfg_wr`` two cycles after the
bank write. A filter write stalls admission in the cycle the port takes it
and reaches the macro one cycle later. The model has 3 tags, 2 probe credits
and spine contexts, one cache entry and two keys. Key 0 has a short route and
a long route whose entry and filter bit any write can toggle. Key 1 keeps a
long route and has no short one, so its fills collide with key 0 in the
single entry.

``model/request_decision.m`` covers the request candidates, which are one
cycle old, with the flags of the following packet standing in for a VL taken
in the previous cycle. It holds the bypass of a lookup done in the previous
cycle, the two reads that can wait for the result RAM, the bypass waiting
for a read of its own VL, the two prepared requests of each VL with the
decision room, and the round robin of decisions and of launches. Routes can
be held in the egress instead of the RAM. A route takes the lowest free hold
entry. Every other result waits in a write slot, and a read waits only in a
cycle in which such a result finds every slot taken, which the model allows
whenever a result is not held, since packets outside the model can take the
slots. A held packet is decided without a read while no read of its VL is
open, its word arrives one cycle later, and its entry is freed at the
decision, or by the bypass of its lookup. The launch puts the management
response first. Request slots are taken at the launch and freed by the grant
at the port's grant input, which can refill a slot of its own VL or a shared
one in the same cycle. The model also holds the order entries written a
cycle after their launch, the request and grant flops beside the arbiter
pins, and grants. It has 4 tags on two VLs, one kept and one shared request,
so that one VL can hold both its slots and fill its prepared pair. It has
two hold entries, against four in the design. A route may also find no free
entry, because packets outside the model can hold every entry. Without that
choice four tags could not fill the read queue, and the case
``model_read_queue_full`` passed. Tags are a scalarset, so states that
differ only in the names of the tags are counted once. A lookup can end in
any cycle for any tag, with or without a route, which covers every order the
lookup model can produce. The response can take the request flop in any
cycle. The arbiter may grant from the cycle after a request is at its pins,
and at any time later.

The properties are:

- No stale route. A lookup started after the last write that the port has
  taken returns the route of the configuration, unless a route write is in
  the bank and not yet taken by the port. No lookup reads the filter macro
  in the cycle it is written, and none started after the port took a filter
  write reads the old word.
- The cache never holds a route from before a write that the port has taken.
- Probe credits balance, and every ``lk_req`` gets one ``lk_done``.
- The requests of one VL leave in the order of its packets, passing only
  dropped ones, and each carries its own packet's route.
- Requests stay within their limits as the arbiter holds them, from its pins
  to its grant. The port's slot counts match the requests on their way and
  at the arbiter, the shared count matches them, and a grant always finds a
  counted request and serves the oldest of its VL.
- The read queue, the prepared pairs and the order entries never overflow,
  and the open reads of each VL match the reads and held words on their way.
- A held packet keeps its entry until its decision, which takes its own
  packet's route and frees the entry once, and no entry outlives its
  packet's decision. No packet is decided through the RAM unless its route
  was written there, and two requests never arrive for one VL in one cycle.
- Deadlock, as in the message model.

Results
~~~~~~~

Measured by ``make model`` with four threads on the RTL of commit b6682d7,
and ``request_decision`` by ``make model-request_decision`` with four
threads on the model of this round's result RAM (run record "Result RAM
write slots, final segments and P59"). Every model ends without an error.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``port_messages``
     - 6,121,482
     - 24,910,934
     - 25 s
   * - ``lookup_pipeline``
     - 14,717,394
     - 47,116,200
     - 77 s
   * - ``request_decision``
     - 2,540,568
     - 30,225,820
     - 267 s

Each case breaks one rule, and its model must refuse it with the line given.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Refused with
   * - ``model_credit_mapped_vl``
     - Credit returned on the mapped VL (design review, R17)
     - ``no credit lost from a reserve``
   * - ``model_response_slot_kept``
     - Response slot never freed
     - ``deadlock``
   * - ``model_fill_stale``
     - A lookup in flight at a clear fills the cache (design review, R19)
     - ``cache holds a route from before a write the port took``
   * - ``model_bypass_read_open``
     - Bypass does not wait for a read of its own VL
     - ``requests of one VL out of order`` or ``two requests of one VL arrive
       together``, whichever a thread finds first
   * - ``model_shared_room``
     - Room check takes a VL holding one request as having a free slot
     - ``shared requests over their limit``
   * - ``model_refill_kept_slot``
     - A grant that frees the kept slot of one VL is refilled by another
     - ``requests of one VL over its limit``
   * - ``model_read_queue_full``
     - Decision with two reads waiting
     - ``result reads overflow``
   * - ``model_prepared_room``
     - Decision room leaves out the open reads
     - ``prepared requests of a VL overflow``
   * - ``model_held_read_open``
     - Held decision does not wait for a read of its own VL
     - As ``model_bypass_read_open``
   * - ``model_held_read_ram``
     - Decision through the RAM ignores the held flag
     - ``result read from the RAM without a write``
   * - ``model_bypass_hold_kept``
     - Bypass does not free the hold entry of its lookup
     - ``hold entry kept after its decision``
   * - ``model_hold_overwrite``
     - Route put in a hold entry that is taken
     - ``held result lost before its decision``

What we decided
~~~~~~~~~~~~~~~

- A lookup starts when it is admitted into the pipeline. A lookup that waits
  in the pending queue while a write is taken starts after the write. A
  lookup admitted in the cycle of a clear is in flight at it, as in the RTL.
- A clear drops the cache's valid bits only, so a lookup that matched an
  entry in the cycle before the clear still gets that entry's route. It is
  in flight at the clear and its route is not stored.
- This specification says that no lookup enters the pipeline in the cycle
  a filter word write takes its macro. The RTL stalls admission one cycle
  earlier, in the cycle the port takes the write. A lookup reads the macro
  one cycle after its admission, so the two agree, and the model checks that
  no read meets the write.
- The RTL ignores a grant for a VL without a counted request and a grant for
  VL 8 to 14. The interface specification does not say what the port does
  with such a grant. The models treat it as an error, because the arbiter
  never sends one.
- A command is released when it arrives. In the RTL it leaves the buffer a
  few cycles later at the head of the VL 15 queue, which the link layer sees
  only through the credit message.
- A packet without a route is passed by the request pointer in the cycle its
  lookup ends and released at its queue head later, as in the RTL.
- In the message model the arbiter's spacing of grants by beats means that
  the previous packet has been read when the next grant arrives.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Beats. Packets are whole messages, so ``link_valid`` gaps, cut packets at
  reset and the buffer halves with their write queues are not modelled.
  The hold of the link when a write queue fills is left out too.
- Other ports appear only as bank contention. The same-row merge, the two
  sub-tables as separate reads and more than two candidates are left out, as
  are port register writes (``PREFIX_LEN``, ``DEFAULT_ROUTE``). The default
  route is taken as not valid.
- In the lookup model a tag is freed at ``lk_done``, sooner than the egress
  would free it. Resets are checked in the message model only.
- In the request model the response only takes the request flop for a
  cycle. Its own slot and grant are checked in the message model.
- With two VLs the request model decides a bypass, a held packet and a read
  in one cycle only in pairs, not all three.
- The sizes are those of the tables above, not the design's.

What they found
~~~~~~~~~~~~~~~

The models found no counterexample on the rules as the specification and
the RTL give them, so no testbench run follows from them. While the lookup
model was written, its first property asked every lookup to return the route
that some configuration between its start and its end would give. A lookup
in flight across a filter write and a route write broke it. It read the
filter bit before a write cleared it and the entry after the next write set
it, and returned the new entry, which no single configuration would have
given because the cleared bit hides it. The entry is in the table and the
filter only decides which lengths are probed, so the route is a true match.
The rule for lookups in flight allows it, the route serves only that packet,
and it is never cached. The property was then restated as above.

Verification
------------

The self-checking testbench of ``ipp_group`` is written from this
specification and the interface specification by engineers who do not write
the RTL, against a transaction-level reference model
(``tb/ipp_model_pkg.sv``). It runs under Verilator, checks each packet leaving
on ``sw`` (bytes, ``sop``, ``eop``, ``mty``, order per port and mapped VL),
each drop through the counters read by Get, each response, the credits (the
link-layer model never goes negative and gets all credits back when the group
is idle) and the requests (at most 12 outstanding, destination, VL and beats).
Gate-level simulation runs the same testbench on the netlists from random
start states, so no output is judged before reset and initialization have
ended. All runs together stay under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Run
     - Load and checks
     - Figures
   * - ``workload``
     - 768 routes loaded through VL 15 Sets with relocating insertion, then
       back-to-back 98-byte packets in eighteen setups, each checked for
       line rate (table below), and each VL catching up after held grants
     - ``lookups_per_kcycle``, ``retry_probe_pct``,
       ``grant_to_data_cycles``
   * - ``unloaded``
     - One packet at a time, lookups with no retry and with one forced false
       positive, lookups without candidates, and a burst of keys with three
       retries each that fills the pending queue and must leave every key
       cached
     - ``lookup_latency_cycles``, ``grant_to_data_cycles``
   * - ``line_rate``
     - 3-beat, 5-beat, mixed and 4 KB packets at line rate with no beat
       lost, one write queue filled once, then odd-length packets granted
       out of request order across VLs at minimum spacing, which holds the
       link, and a packet granted while its beat waits to be written
     - ``grant_to_data_cycles``
   * - ``link_gaps``
     - ``link_valid`` gaps inside long packets
     - ``grant_to_data_cycles``
   * - ``blocked_output``
     - One destination blocked for 2,000 cycles while the other VLs and
       VL 15 flow
     - ``grant_to_data_cycles``
   * - ``blocked_vls``
     - One-beat packets granted one a cycle after two held VLs in eight
       arrangements, each with every credit back within 100 cycles of the
       port going idle, then four blocked VLs while VL 4 to 7 and VL 15
       flow, a VL of packets of 17 cells or fewer beside seven VLs blocked
       with 4 KB packets, a slow command behind a held packet, and the
       buffer filled twice to every data credit
     - ``grant_to_data_cycles``
   * - ``bank_flows``
     - Results read from the write slots of the result RAM and replaced
       there, then three and four heavy flows on one bank, lookup rate
     - ``grant_to_data_cycles``
   * - ``sl2vl_change``
     - ``SL2VL`` rewritten with packets queued, every SL mapped away from
       its arrival VL
     - ``grant_to_data_cycles``
   * - ``management_load``
     - VL 15 commands under full data load, responses and their CRCs
     - ``grant_to_data_cycles``
   * - ``config_and_drops``
     - Get and Set of every space and status (port register Sets with
       ``addr[11:8]`` not zero among them), dropped commands, every drop
       reason with its counter, the default route, and every one-bit
       neighbour of a full result cache taking the default route
     - ``grant_to_data_cycles``
   * - ``reset``
     - Reset of 16 cycles with probes in flight, in mid-traffic and while
       routes load, a packet in the first cycle after initialization, and
       ``scan_en`` raised in mid-traffic ahead of a reset in three
       arrangements
     - ``grant_to_data_cycles``
   * - ``lengths_and_cache``
     - Six enabled lengths on four filters, longer routes added for the
       key of a steady flow, and all eight slots enabled at lengths off the
       byte boundaries
     - ``grant_to_data_cycles``

The workload's setups follow one another, each after the group has drained,
except the four windows of one VL a port under bank contention, which run
on one stream of traffic. The grant delay ``d`` counts the cycles from a
request at the pins to its grant there: the request is sampled at edge
``c`` and the grant at edge ``c+d``. The testbench's arbiter grants each port's oldest request at that
delay, and never sooner than the previous grant's beat count. The link layer
spends its credits as the interface specification says.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Traffic
     - Ports
     - Grant delay
     - Counted
   * - One VL a port (VL ``p`` on port ``p``) under bank contention, four
       fixed arrangements of keys, one in 21 with exactly one retry probe
     - All four
     - 1 (arrangements 0 and 1) and 3 (2 and 3)
     - 1,000 cycles for each arrangement, after 300
   * - All eight VLs, at random, every route with a retry key every
       sixteenth
     - All four
     - 1
     - 10,000 cycles after 2,000
   * - One VL a port (VL ``p`` on port ``p``), the same keys
     - All four
     - 5
     - 1,600 cycles after 400
   * - VL 0, one repeated key, new to the cache in each setup
     - Port 0 alone
     - 2, 3, 4 and 5
     - 1,000 cycles after 300
   * - VL 0, a new key every packet, each found by one probe
     - Port 0 alone
     - 2, 3, 4 and 5
     - 1,000 cycles after 300
   * - All eight VLs in turn, the keys of the first setup
     - All four
     - 18, 19, 20 and 21
     - 1,600 cycles after 400

A setup meets line rate when every port starts one lookup every two cycles
at the link pins over its counted window. The run fails when a setup with
room in the request loop misses it: one VL a port under bank contention,
all eight VLs at delay 1, and port 0 alone. Eight VLs in turn at 18 and 19
have one cycle of room or none (section Requests, tags and credits), and
they count only towards the figure. Delays 20 and 21 are beyond the 11 data
requests and are reported alone. One VL a port at delay 5 has no cycle of
room either, and counts only towards the figure. ``lookups_per_kcycle`` is
the slowest port's rate over the counted setups, taken in each window for
the bank contention setup, and must be at least 500.
``lookup_latency_cycles`` is the largest time from a first beat at the link
pins to ``arb<i>_req_valid`` and must be at most 16. ``grant_to_data_cycles``
is the largest time from a grant at the pins to the first beat and must be at
most 9. ``retry_probe_pct`` is the lowest share of retry probes among the
workload's setups on all four ports with every route's keys, each of which
must carry at least 5%.
The runs and what each covers are listed against the review's findings in
the design review.

One VL a port under bank contention runs first, once the routes are loaded.
Each port's keys come in blocks of 21, in which one key at a random place
takes exactly one retry probe and the others are found by the first probe,
so 4.76% of the lookups carry a retry, and the run fails outside 4.5 to 5%.
The route loader's own generator draws the keys, and with them the banks
they probe, from a fixed seed for each arrangement (28 to 31), so the setup
does not change with the seed of the run. After 300 cycles each
arrangement has one window of 1,000 cycles, in which every port must take
1,000 beats at the link pins. The traffic runs on from one window into the
next, so a VL that has fallen behind must catch up in a later window.

The workload ends with port 0 behind on each VL in turn, since every VL
has its own candidate flags. Its grants are held back while it stocks 24
one-beat packets on the VL, one for each tag the VL can reach, and are then
given at once, one a cycle. At the release the four request slots and both
prepared requests are full and at most four results wait in the egress, so
at least 14 requests are read from the result RAM, which no lookup writes by
then. A read is open for two cycles after its decision and the VL can be
decided in consecutive cycles, so these requests reach the pins two in every
three cycles. On every VL some 12 requests in a row must therefore span at
most 17 cycles from first to last, against 22 at one every two cycles. On
the RTL of commit 1f04d11 they span 16 on all eight VLs. With the next
packet's flags taken only from a lookup done in that cycle
(``tests/cases/request_next_resolved.patch``) they span 21 on VL 0 and the run
fails.

.. list-table:: Function run on commit 4a2f09d, all twelve runs passed
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``lookups_per_kcycle``
     - at least 500
     - 500
   * - ``retry_probe_pct``
     - at least 5
     - 11.15
   * - ``lookup_latency_cycles``
     - at most 16
     - 15
   * - ``grant_to_data_cycles``
     - at most 9
     - 8

The workload offers exactly one two-beat packet every two cycles on each
port, so a lookup rate of 500 is the whole offered load and shows no margin.
The margin comes from the spine's unit simulation (section Bank load). The
mutant check on the same commit caught 26 of 30 mutants over all modules and
15 of 20 in control logic, which passes its thresholds, and left nine
survivors (section Known misses). The testbench's own runs on the
re-pipelined spine (commit f4d0c90) gave 500, 11.3, 16 and 8, so
``lookup_latency_cycles`` rose to 16, at the limit. On commit da88f67,
with that spine and the testbench's new checks, the runs gave 500, 10.01,
16 and 8, and the new draw of mutants caught 25 of 30 over all modules,
one short of the bar, while control logic passed.

On the frozen RTL (commit f2841f3) the runs give 500, 10.01, 16 and 8, and
the testbench has four more checks from the surviving mutants: every key of
``unloaded`` is sent again and must reach the arbiter sooner from the cache,
``bank_flows`` places an entry in every bank and slot for a prefix of another
bucket and expects it never to match, and ``line_rate`` fills a write queue
on every port with three-beat packets whose odd beat stays in one half, which
stalls one buffer read within the 9-cycle grant-to-data limit (the run's own
worst figure is 9). The benches catch 27 of 30 mutants over all modules and
18 of 20 in control logic. Coverage is 99.8% of lines and 99.4% of branches
at the group and 99.9% and 99.8% in the partition, with no exclusion. The
points left are a ``default`` arm and two checks in the spine that only
commands the port has already refused would reach, and a port register Set
with ``addr[11:8]`` not zero, which no run sent at the time. Gate-level
simulation has not been run.

At the partition's own level the sign-off run of P15 caught only 23 of 30
mutants over all modules, against the bar of 26. Five of the seven survivors
now fail the testbench, which checks that every credit message returns at
least one packet and no fewer cells than packets, that a lookup without
candidates reaches its request sooner than any probed lookup, that keys
which waited in the pending queue are still cached, that every one-bit
neighbour of a cached prefix takes the default route, and that routes at
eight slot lengths off the byte boundaries are found. The same RTL with this
testbench catches 28 of 30 at the partition (17 of 20 in control logic) and
27 of 30 at the group (18 of 20), and the twelve runs take 13.0 s. The two
survivors left have no test: the top bit of drop counter 3 stuck at 0 shows
only after 2^31 drops, and a wrong reset value of the credit-return mask
changes only the order of credit messages after reset, which the interface
specification leaves free.

On every run the testbench checks three rules of the interface
specification. A packet's first beat must leave ``sw<i>`` 1 to 9 cycles
after its grant at the pins, ``sw_valid`` must stay high from ``sop`` to
``eop``, and outside reset ``link_ready`` may stay low for at most 40 cycles
in a row. The link model holds a beat that was not taken, unchanged, until
it is taken. Each run prints how long each port's ready was low.
``line_rate`` ends with the reordering case of section Buffer halves. The
three-beat packets arrive on one VL, and their SLs map them in turn to
VLs 1, 3 and 5 (lone beat in half 0) and to VLs 2, 4 and 6 (lone beat in
half 1). The first group is held until each port has 20 of its packets, and
then it is granted back to back at minimum spacing while the second group
waits and the link keeps writing. Before the link hold, the run failed with
``port 0 sw_valid fell inside a packet`` at cycle 17,566. After it comes a
case of one-beat packets (54 to 62 bytes, with a GRH) whose beats all lie in
half 0. Each port stocks 30 of them while their partners in half 1 are
dropped by hop limit, and the stock is then granted one packet a cycle while
the link offers a 4 KB packet. The port's 11 data requests and its request
rate limit such a run of grants to about 15, so ready stays low for at most
10 cycles in a row there.
The last case brings a write queue to its 4 beats on every port. It stocks
16 one-beat packets in half 0, releases their grants, and 5 cycles later
sends a lone beat of half 0 followed at once by a first beat, while half 0
is read in three cycles in a row. The run checks at the pins that the two
beats were taken in consecutive cycles and that ``link_ready`` fell in the
cycle after. With the slot compare of a queue's last entry inverted
(``tests/cases/write_queue_last_slot.patch``) the run fails on the bytes of
the next packet.

``config_and_drops`` now also sends two port register Sets with
``addr[11:8]`` not zero, one to port 1 and one to all ports, and reads the
registers back. Each must get status 2 and write nothing, and the run fails
against a reference model that accepts them. This reaches the spine's answer
to a refused Set (``spine_config.v:304``).

We also measured a copy of the testbench with the reordering case taken out,
which is not the committed bench. On commit 4fc7bfb all twelve runs of that
copy pass, with 19.4 s of simulation in the bench check. Coverage is 99.94%
of lines and 99.68% of branches at the group (1,565 of 1,566 and 622 of 624)
and 99.91% and 99.79% in the partition (1,089 of 1,090 and 485 of 486). The
points left are the ``default`` arm of ``port_config.v:84`` and the route
arm of ``spine_config.v:171``, which only a command that the port has
already refused would reach. Without the two Sets above, the same copy also
leaves ``spine_config.v:304`` and the refusal arm of ``spine_config.v:175``
uncovered. The mutant check catches 28 of 30 (17 of 20 in control logic) at
the partition and 27 of 30 (18 of 20) at the group, with the same survivors
as before. The two survivors without a test stay open:

- ``port_config.v:128``, the top bit of drop counter 3 (``DROP_HOP_LIMIT``)
  stuck at 0. The counters are read-only at the pins and clear only in
  reset, so a test cannot load one near its top. The bit therefore changes
  only after 2^31 drops, which is about 4 s of traffic at line rate and
  about five days of simulation at the bench's speed.
- ``port_queue.v:1079``, bit 2 of the reset value of the credit-return mask
  inverted. It changes only which owed queue's credit message leaves first
  after reset, an order that the interface specification leaves free, so no
  check written from it can catch the mutant.

``blocked_vls`` begins with one-beat packets returned as segments among
head splices, from the state that reset and the route load leave, so that
it runs alike for every ``+seed``. ``PREFIX_LEN`` enables slots 0, 1, 2
and 4 at lengths 48, 40, 32 and 16, the run's 32 free routes are loaded,
``DEFAULT_ROUTE`` is valid and ``SL2VL`` keeps its reset value. In each
arrangement every grant is held while each port takes a one-beat packet
(54 to 62 bytes, with a GRH) on each of two VLs, until both requests are at
the arbiter pins. Back to back there follow one-beat packets on the other
six VLs and four-beat packets with ``HopLmt`` 1 on the two held VLs, which
queue behind the held packets and are dropped. 80 cycles after the last beat
the arbiter grants the oldest request in every cycle. The two held packets
fill the cell cache, so every later one-beat packet returns its cell as a
segment, one a cycle, while the drops return their chains as head splices.

- Arrangement 0 holds VL 5 and 3 and sends 13 one-beat packets on VL 0, 1,
  2, 4, 6 and 7 in turn, then five drops on VL 5, 3, 5, 3 and 5.
- Arrangement ``r`` of the seven after it sends ``10 + (r - 1) mod 7``
  one-beat packets and ``3 + r mod 4`` drops, so together they cover 10 to
  16 and 3 to 6. The held VLs and the VL of each one-beat packet are drawn
  from a constant of the testbench.

Once a port has sent every packet and its link is idle, its link RAM serves
only the chain writes still queued (at most 4), the pops until the cache
holds 4 cells (at most 4) and the splices, at most one for each of the 32
tags and each of the 8 entries of the splice queues (section Link RAM).
Credit messages then leave one a cycle for the nine queues (interface
specification, section Credits), which makes about 60 cycles. The run fails
when a port still holds credit 100 cycles after it went idle, and names the
port and each VL with its missing packets and cells. On the RTL of commit
55b0451 it fails in arrangement 0 with ``port 0 VL 1 holds credit for 1
packets and 1 cells, VL 2 for 1 packets and 1 cells, 100 cycles after the
port went idle in arrangement 0``, with ``+seed`` 1 to 6, 14 or none. A
private copy of the testbench that starts at a later arrangement saw
arrangements 3, 5, 6 and 7 fail on that RTL as well. On the RTL of commit
942e33b, which keeps a segment open at a packet's last beat with its tag,
all eight pass with every credit back at most 9 cycles after the port went
idle (``+seed`` 1 to 6 and none, and two random start states). With that
commit's last segments sent to the 4-entry queue again
(``tests/cases/final_segment_queued.patch``) the run fails with the line
above. To pay for the eight arrangements, VL 7 and VL 15 are counted over
1,000 cycles instead of 1,500 with seven VLs blocked, and the 4 KB packets
that the link layer has not begun by then are not sent. On commit 942e33b
the run takes 13,921 cycles, against 13,602 with the earlier testbench.

``blocked_vls`` ends with a slow command behind a held packet. Each port
takes a forwarded packet to a blocked destination, in tag 0, and then a Get
in tag 1 whose second beat comes 40 cycles after its first. The packet is
granted as soon as the command's first beat is in, so its tag finishes
while the command is still arriving, and the link layer model fails the run
if the command's credit comes back before its last beat. With the VL 15
queue's head taken as ready when the even tag below it has finished
(``tests/cases/vl15_head_finished_even.patch``, the survivor
``port_queue.v:936``) the command is released early with the record of an
earlier packet in its tag, and the run fails with ``port 3 returned 5 cells
and 1 packets on VL 15, which has 3 and 1 in flight``.

``blocked_vls`` then fills the buffer twice. With every grant held, each
port takes a 4 KB packet on each of VL 0 to 6 and a 44-beat packet on VL 7,
which spends every data credit: 7 x 33 + 22 = 253 cells. The free list then
runs empty while the cell cache stays below its refill level of 4, and the
bench checks that the link layer holds exactly those 253 cells before it
releases the grants. A second round follows, so that a cell handed out twice
in the first is written by two packets in the second. With ``list_three``
stuck at 1 (``tests/cases/free_list_three_stuck.patch``, the partition's
survivor ``port_queue.v:453``) the pop at two listed cells leaves
``list_more`` set, the last pop reads a stale word as the next head, and the
run fails with ``port 0 VL 2 packet differs from byte 384``.

``blocked_vls`` ends with segments and head splices in the same cycles.
With every grant held, each port takes a one-beat packet on each of VL 4 to
6, then ten three-beat packets on VL 0 to 3 and 17 dropped four-beat packets
on VL 4 to 6, which spend the shared packet credits. The drops queue behind
the one-beat packets. These are granted first and fill the cell cache, so
every packet of the stock goes back to the free list as a segment, one in
three cycles, while the drops return their chains as head splices in the
cycles that the link RAM leaves free. The bench checks that at least 8
packets of VL 4 to 6 are credited while the stock leaves, and with seeds 1
to 6 there are 12 or 13 on every port. The two splice queues take turns, and
with the sign-off command's seed a private copy of the testbench saw no
segment queue hold more than one entry. With ``splice_turn`` stuck at 1
head splices always go first, and segments wait until no released chain
waits. Every credit still comes back, since every segment has a place
(section Queues of the port), so no run refuses this fault, which only
delays the credits of segments. It is listed among the open items.

``line_rate`` ends with a one-beat packet whose beat waits in the write queue
of half 0. A stock of 16 one-beat packets in half 0 is granted one a cycle,
and 3 cycles after the release a dropped one-beat packet puts the toggle
back to half 0 and a one-beat packet of VL 0 follows it. Its key was looked
up just before the stock, so it is served from the cache, and the bench's
arbiter grants VL 0 ahead of the other VLs. The packet's request must wait
until its beat is written. With ``store_fire`` not waiting for the writes of
half 0 (``tests/cases/store_before_half_zero.patch``, the partition's
survivor ``port_queue.v:332``) the packet is read from its cell before the
write, and the run fails with ``port 0 VL 0 packet differs from byte 1``.

``bank_flows`` begins with the write slots of the result RAM (section Result
RAM). Every key of this setup is cached first, and the dropped packets carry
a key without a candidate, so no lookup probes and the traffic does not
change with the seed. Each port sends ten one-beat packets on VL 7 to a
blocked output. They take VL 7's request slot, the three shared ones and
both prepared requests, and the four routes behind them stay held in the
egress, so every later result goes to the RAM. VL 0 and VL 1 then take 40
pairs of one-beat packets in turn, with a dropped packet after every fourth,
faster than one request slot each can carry. Some of their requests read the
RAM while later lookups finish, and some of those results are still in their
slots when their own requests read them. Next, with every grant held, VL 0
stocks 13 one-beat packets, of which three have their results in the RAM,
and 24 dropped packets wait at the link. The grants are released two cycles
before the link, so the three reads meet the drops' lookups and their
results wait in the slots. A dropped result is never read, and the upper
slots are drained last while the lower ones stay busy. A drop's tag comes
back a few packets later, so its next result finds the old slot and replaces
it. With this setup the sign-off command's coverage check on commit 65ad0ff
reaches every line and branch of the slots, and leaves only
``port_config.v:84`` and ``spine_config.v:171`` uncovered (1,706 of 1,707
lines and 688 of 690 branches). The setup reaches the slots through the
exact cycles of the decision and launch, and twelve packets on VL 7
instead of ten missed them on commit 182da31, so only the coverage check
shows whether a later RTL still reaches them. With the slot read taken out
(``tests/cases/result_slot_read_missed.patch``), a request whose result
waits in a slot reads an older word of its tag from the RAM, and the run
fails with ``port 0 VL 1 packet differs from byte 3``.

The group's mutant check on commit 11eb8c5 left three more survivors that
no stimulus within the interface specification can show at the pins:

- ``spine_config.v:247``, ``state[2]`` stuck at 1 in ``state == CAPTURE``
  for ``maint_valid``. The compare then also holds in ``SWEEP``, whose own
  branch takes every sweep cycle but the last. So ``maint_valid`` can only
  differ in the first cycle after the sweep, about 65 cycles after reset,
  as one maintenance read of the bank of the last route command. Every port
  is still in its 256-cycle initialization then, so no probe or command
  exists, and the read only loads the bank's output and ``read_select``,
  which the next access loads again before a compare or a capture.
- ``port_queue.v:501``, ``sweep_last`` stuck at 0 in the logic of
  ``cache_write`` alone. In the cycle of ``sweep_last`` the mutant adds
  ``cache_pushes`` to ``cache_write`` instead of holding it. A push needs a
  pop, which the sweep blocks, or a cell from the egress or a queue head,
  and no packet can be in the port before initialization ends, so the sum
  is zero.
- ``port_queue.v:392``, ``link_we`` stuck at 1 for a pop's read, so that a
  pop writes ``splice_first`` into the word of the cell that it pops. The
  macro returns the old word on a write, so the next head is still read
  right. The popped cell's word is written again before it is read: chain
  reads follow only cells that are not a packet's last, whose words the
  packet's chain writes set, and a pop reads a listed cell's word only when
  a later splice has written it as the list's tail or it lies inside a
  spliced chain.

``reset`` ends with ``scan_en`` raised in mid-traffic. Each of three
arrangements configures ``PREFIX_LEN`` and the default route, loads 8
routes and sends packets of 2 to 10 beats on every VL of every port, with
route Sets from port 2 to free entries of sub-table A and route Gets to
sub-table B among them, while the arbiter grants in 20 to 60% of the
cycles. After 150 to 300 cycles the link layer stops at a packet's end
with 32 to 47 packets in the group, and grants still come. ``scan_en`` is
then high for 80 cycles with ``rst_n`` high, and ``rst_n`` falls two cycles
after it for 16 cycles. The bench judges no output from the first cycle
with ``scan_en`` high until that reset, and everything from there on, as
at any reset. The next arrangement's traffic follows the initialization,
and after the last one the traffic is drained and the counters are read
back. Each arrangement draws its traffic from a seed of its own,
so it is the same for every ``+seed``. With the assertions of the port
checked through the shift, the run stops in every arrangement a few cycles
after ``scan_en`` rises, at the assertion that a final segment ends at its
packet's last cell. The three arrangements add about 8,600 cycles to the
run. They are part of ``reset`` because the sign-off command allows twelve
runs and the bench has twelve.

The project's own scripts cover what the sign-off command does not: a shift
simulation through each chain, a four-state simulation from an unknown start
in which no control output is unknown after reset and every port's
``link_ready`` rises after initialization, flat timing over both levels with
each copy's parasitics, the floorplan targets (utilization, channels, SLVT
share, clock-gating share, pin sides, macro orientation), and a case of the
flow's hold repairs in which a net held by ``dont_touch`` joins an input to a
block's pin alone, as at the group's link pins. Each is seen to fail on a bad
case in ``tests/cases/`` (``make check-script-cases``; the four-state
simulation and the hold repairs' case need no database, and CI runs them with
their cases, ``make early-cases``). The testbench is seen to fail on the RTL
patches there (``make bench-cases``, which builds the testbench on a patched
copy of the RTL for each, without the RTL's assertions, starts it with every
register and memory bit at 1, and runs the run that must fail).

The sign-off command's testbench starts from zeros. A lost reset on a
register whose reset value is also where it rests after its count ends
changes no output from that start. The free list's sweep index is one: it
wraps to 0 at the end of the sweep, and a reset during the sweep leaves
the words already written intact, so with the index not reset every run
passes from zeros (``tests/cases/sweep_index_no_reset.patch``). From an
unknown start its sweep never ends, and the four-state simulation fails
with ``link_ready never rose`` at both levels. From all ones it ends at once
with the link RAM and the cell cache unwritten, and ``workload`` reads a
packet that differs at port 0.

RTL freeze
----------

The RTL is frozen at commit f2841f3. Later RTL changes need a reason from a
report, a review or a failing test, and CI runs coverage from the freeze on.
The outline that 52% utilization gives from the routed areas is in the run
record of the freeze (``runs/2026-12-23-freeze.rst``).

Known misses
------------

These are the known weaknesses of the design as it stands. Each is open.

- Throughput with late grants. ``lookups_per_kcycle`` reads 488.1 against
  500 (commit 65ad0ff), on eight VLs in turn with grants 19 cycles late,
  where the request loop has no cycle to spare and a request that comes
  late because the banks delayed its lookup costs the VL that time for
  good. Every setup with room in the loop runs at line rate, among them one
  VL a port under bank contention in its four arrangements of keys, and
  one VL a port with grants 5 cycles late reads 500 (section
  Verification). The keys of the eight-VL setups are drawn from the run's
  seed, and with ``+seed=2`` and ``3`` the figure read 498.1 and 498.8
  (commit 182da31).
- Partition layout on the mended RTL. The RTL of commit 8e0b5fd with the
  clock tree balanced by register net (commit 9a71d08) places at +5.4 ps
  of setup at SS and reads -25.7 ps after the tree (run P59), and its
  global route ends with 613 edges of overflow after 30 extra iterations,
  in the south around the filter macros and the lookup unit, so it has not
  been routed in detail. With the earlier tree the same placement reads
  -7.3 ps after the tree and still overflows 410 edges (run P60). Part of
  the lookup unit's key store was placed under filter 3, where the link
  data runs north, which a reading of the databases points at as the
  cause. The last
  routed partition, P57, is of
  the RTL before this round. Its sign-off misses setup by 18.0 ps at SS, on
  the egress's grant flops into the reader's ``chain_rd_cell``, and its
  electrical check fails on the slew at the inputs of the scan-enable
  tree's top buffers. The paragraphs below on partition timing describe
  the layouts of the earlier RTL.
- Mutant survivors. The group's mutant check catches 27 of 30 mutants and
  19 of 20 in control logic (commit 65ad0ff, section Verification). The
  partition's own check has not run on this RTL, and caught 29 of 30 (19 of
  20) in P57's sign-off on the RTL before this round. No test catches a
  drop counter's top bit stuck at 0, which shows only after 2^31 drops. The
  open items list every survivor of each level.
- Cell cache behind a full queue of early segments. A segment is closed
  early only while its queue holds 2 or fewer, so that the cells freed
  after it go back into the cache. While the queue is fuller, the segment
  stays open, the egress feeds the cache nothing, and the ingress takes the
  cache's cells and the free list's pops. No run has reached this case, and
  no bound shows that the cache keeps a cell in it. The cache asserts in
  simulation that no cell is taken while it is empty (section Queues of the
  port). This weakness is found by reasoning, and has no test.
- Lookup latency. With the re-pipelined spine a retry takes its budget of
  three cycles, so a lookup with one retry reaches the arbiter pins at
  exactly 16 cycles, the limit, with no margin (section Lookup).
- Group timing. The spine's cross-port arbitration loop, the same-row
  compare of every port's presented row against the other ports', missed
  placement by 167.8 ps in the first group (run G1) and by 79.2 ps in the
  taller outline (run G13), where the outer ports' contexts stood in the
  outer channels. With the placer kept out of those channels it meets
  placement at +34.1 ps (run G16). After routing, G13 missed setup by
  149.9 ps on paths into the partitions.
- Group clock tree. The group's clock-tree stage reads a copy of the views
  whose clock tree paths hold the partition's mean register latency
  (482.6 ps at SS). On the database of run G13 the group's registers have a
  mean latency of 841.2 ps at SS and the partitions' registers 834.0 ps, so
  the tree is balanced. The group still misses setup by 208.4 ps and hold by
  132.3 ps after its tree (run G13), on paths into the partitions whose view
  arcs carry the routed partition's own boundary misses.
  On the current RTL the tree is balanced on the mean as well (run G28,
  views of P57's first ECO round: 858.8 ps at SS for the group's registers
  and 862.3 ps for the partitions'), and after the route stage hold misses
  by 51.6 ps at SS on the arbiter grants' capture flops and the link pins,
  which the group's ECO round has yet to repair. Flat timing with P57's
  final partition (run F3) clocks the partitions at 875.3 to 918.5 ps at SS
  against 916.7 ps for the group.
- Partition timing. The first beat is now classified at the link pins and
  held in flops (commit ecb94e9), so the key store's gates and the pending
  queue take the lookup request from flops; after the tree setup reads
  -3.6 ps at SS (run P24), where P20 read -97.5 ps at those gates. The class
  flops' paths from one link pin spread wider than that pin's window between
  its budgets (the SL2VL multiplexer's selects reach its last level in one
  gate and its first in four), and hold there is -12.2 ps after delay cells
  behind the input buffers. After routing (run P27) the finish stage and
  sign-off both read setup -245.1 ps at SS, from
  ``u_queue.g_half[1].u_write_queue.full`` to the address pins of half 0's
  macros, and hold -120.8 ps at FF inside ``u_config.g_entry``. The ECO
  stage repairs both and routes the block again, which leaves -222.7 ps and
  -20.9 ps in the finish stage (run P27e), since the new route gives most
  of the setup repair back. The last net of that path, one address bit for
  half 0's four macros, runs from one face-to-face channel of the south row
  to the other and can cross only on M2 or M4 beside the row, which
  placement's straight estimate does not see. The global routes' estimate
  matched the extracted route within 4 ps, so the route stage repairs setup
  against them: -82.5 ps at global route on P27's tree and -109.5 ps at
  the end of the stage (run P28), with the write queues' load selects
  worst. They follow from the egress's read issue and fan out to an
  entry's 520 data bits along a macro row. Routed, P28 reads -99.5 ps at
  SS and -124.6 ps of hold at FF in the finish stage, without the ECO
  stage. After the ECO stage sign-off reads -114.6 ps at SS and -11.3 ps
  of hold at FF (run P28 ECO). Its worst path now runs from
  ``u_egress.gnt_vl[1]``, whose select net of 132 loads is routed afresh
  by every ECO, and its delay to one far buffer was 151.3, 194.6 and
  251.7 ps in three routes of the same placement (runs P28, P28 ECO and
  P28b). The ECO's new buffers and clones are timed on an estimate of
  their wires until the next extraction. With the east filter channel kept
  free of cells (run P31) the route stage's repair reads -20.6 ps, and
  the routed block -42.7 ps before the ECO stage. After it sign-off reads
  -46.8 ps at SS (TNS -1.93 ns) and -19.5 ps of hold at FF (run P32). The
  hold misses are first-beat inputs into the class flops, whose input
  delay would break their setup from the other inputs. The ECO's repair
  read -5.0 ps, and the new route gave about 42 ps back, on nets of many
  loads and on scan flops of size x1 that the dont-use list keeps the
  resizer from sizing up (runs P32, P33). The ECO stage now allows the
  larger scan flops and repairs slew to a margin of 20% and setup to a
  margin of 40 ps. Sign-off then reads -42.5 ps at SS (30 endpoints, TNS
  -0.45 ns) and -8.6 ps of hold at FF, and every signal slew is within its
  limit (run P34). Every miss ends in the first beat's logic of
  ``port_parse``, where the class flops, clocked late on purpose, take link
  inputs whose paths spread wider than their window and feed clock-gate
  enables that are clocked early. The command capture's gate now takes its
  enable from its own flop at the header pins (commit 7275d58). On the RTL
  with the link hold, sign-off reads -62.7 ps at SS (44 endpoints) and
  -13.4 ps of hold at FF (run P37). The worst path runs through a delay
  cell of 149 ps that the ECO stage's hold repair put on the VL compare,
  which feeds the late queue flops and the VL15 and credit flops alike.
  Loading the class flops in every cycle (run P36) or clocking only the
  flops behind the multiplexer late (run P38) made hold worse. Commit
  1356ddb holds only the first beat's header fields at the pins and forms
  the class after them: sign-off reads -32.0 ps at SS and -30.7 ps of hold
  at FF (run P39), where a hold cell of the ECO stage before 24 loads of one
  SL bit's branch cost the header flops' setup and their short paths were
  left short. With the ECO stage's hold repair kept 20 ps from setup and a
  path hold on the short branches, sign-off reads -30.9 ps at SS (40
  endpoints, TNS -0.35 ns) and -7.7 ps of hold at FF (run P41). A third of
  those setup misses still run from an SL bit into ``head_mapped_vl``
  through two of the path hold's cells, since the SL2VL multiplexer's
  selects reach its last level in one gate and its first in four; the
  rest move between runs, because the ECO stage routes the whole block
  again after its repairs. The ECO is now made of rounds that keep every
  untouched net's guides, each a repair stage on the extraction that sizes
  only for setup and a route stage that repairs setup on every net's global
  route, since the extraction times a net whose pins a repair changed from
  its old pins (a pin swap hid 88 ps on one net, run P44). After two rounds
  setup passes at every corner at sign-off (+12.8 ps at SS) and hold misses
  by 23.2 ps at FF, 14.5 ps at TT and 3.2 ps at SS (run P45, 11 endpoints at
  the link pins, where the second round's setup repair removed delay
  cells); a third round that removes no buffer reads +11.0 ps and -19.5 ps
  of hold at FF in the finish stage (run P46), where its setup repair sized
  eight of the hold repairs' delay cells up to BUFx2. The third round is
  now a closing round that repairs only slew and hold on the extraction and
  routes again without a repair: hold then passes at every corner at
  sign-off (+2.7 ps at FF in run P48, +0.6 ps in run P53). Setup passes at
  every corner in P48 (+4.2 ps at SS) and misses by 6.1 ps at SS in P53 on
  two header flops, ``u_parse.head_mapped_vl[2]`` and ``[1]`` from
  ``link_data[501]``, through a delay cell of an earlier round's hold
  repair shared by 4 loads. The flow's figures stood 3 to 12 ps above
  sign-off's for setup and about 7 ps below for hold in runs P45 to P54,
  on the same SPEF, since the flow read its SDC, whose ``at_mean_arrival``
  picks the link pins' reference pin, with several corners loaded and
  before its SPEF (12.2 ps earlier at SS than sign-off's pin on P54's
  database). The flow now takes the port delays of its ECO and finish
  stages from one-corner sessions (section Clocking and timing), which
  has not yet been run on a routed database.
- Routing. With both buffer rows upright, each channel of the north row
  carried both halves' read data past half 1's write-queue entries, and
  global routing kept 1,003 edges after the tree with detours of up to
  640 ps (run P26), whose detailed route stopped at 63 violations after 64
  iterations. With the rows flipped north to south, so that read data
  leaves each macro at its top, the partition's global route keeps 180
  edges and its detailed route converges to none after ten iterations (run
  P27); sign-off's routing, DRC and LVS checks pass. The group routes with
  259 violations left (run G13), after its global routing overflow fell
  from 9,139 to 2,492 edges once M6 and M7 were no longer derated. On the
  routed partition's views of P27 it overflowed 10,907 edges at three
  iterations (run G18), most of them vertical over the spine's bank
  columns, until the spine's M5 pairs went from every 2.688 um to every
  5.376 um (933 edges in run G19, half of them M6 over the partitions).
  Those were the router's halving of M6 over the partitions. Counted at its
  free tracks, M6 leaves 577 edges, all in the spine, at the banks' pins
  and between the bank columns (run G20). The partition's 180 edges lay
  over filters 2 and 3, at the key store's gated clocks, and with a gate
  copy for each channel between macros the partition's global route has
  none (run P30d). With the east filter channel also kept free of cells,
  global routing ends with no overflow after 15 iterations (run P31), and
  the detailed route converges with no violation after 8 iterations (run
  P32). The ECO stage's route of run P41 kept one M2 spacing marker beside
  a filter macro from its 9th iteration to its last, and the third ECO
  round of run P46 one beside a queue macro, each on a net of the route
  stage's own slew repair. Runs P43 and P44 kept one M2 corner-to-corner
  marker between a scan flop's SE pin and a via of the same net, which the
  router counts as one shape. Run P45 passes routing and DRC. Runs P47 and
  P51 kept one or two markers of ``net25028``, a net of an earlier round's
  slew repair that climbs on M3 along a queue macro's west edge, 27 nm from
  it; with each macro's M2 and M3 obstructions widened by one pitch for the
  ECO's detailed routes, the closing round converges with no violation
  (run P53), and routing and DRC pass at sign-off.
- Partition IR and clocks. At sign-off (run P28 ECO) static IR reads
  0.500% on VDD and 0.516% on VSS against 0.5%, port skew 120.8 ps at SS
  against 47 ps, clock slew up to 430.2 ps at TT in the configuration
  entries, and 132 pins exceed the signal slew limit at SS. The result RAM's 3.99 mW
  enters the grid at the middle of its M4 pins, 0.9 and 1.9 um from the
  nearest straps, and the VSS spot is a row end 2.2 um past the last VSS
  strap. Most clock misses lie on leaf nets that cross a macro, since a
  clock gate's 40 um square can straddle an SRAM column. A pair of straps at
  those row ends and a wide pair over the RAM, and clock gates split at the
  SRAM columns with buffers on the far side of a macro, each cure their own
  figure on P27's database, but the placements that followed them routed
  worse over the filters (runs P29 and P29b), where the key store's gated
  clocks cross filters 2 and 3. With a gate copy for each channel the
  clocks no longer cross (run P30d, slew 56.1 ps and port skew 94.6 ps in
  a global route's estimate), but with the strap pairs 289 edges still
  overflow there, at a read select of the key store whose bits stand in
  the channel between filters 2 and 3 (run P30b). With that channel kept
  free of cells the strap pairs route cleanly (run P31). Routed, sign-off
  reads 0.440% on VDD and 0.540% on VSS, at a clock buffer inside the east
  filter channel. The SRAM grid's halo of 2 um had put its edge on the VSS
  strap at the channel's west edge, and pdngen dropped 60 of the channel's
  89 VSS via stacks there. With a halo of 1 um every rail has its stack,
  and sign-off reads 0.441% on VDD and 0.426% on VSS (run P37). Every
  clock item passes: port skew 43.2 ps at SS,
  33.8 at TT and 28.9 at FF, clock slew 53.4 ps at TT. 36 pins exceed the
  signal slew limit at SS, worst 0.404 ns (run P32), and none once the ECO
  stage repairs slew to a margin of 20% (run P34, with port skew 39.4 ps
  at SS).
- Flat timing. Over the placed netlists, the bits of ``cfg_port_id`` that
  come from ``group_id`` arrived 19 to 167 ps past the partition's input
  budget, and ``probe_req_valid`` and ``probe_req_cand`` of the outer
  partitions needed 776 to 797 ps against their 740. ``group_id`` is now
  registered at its pin. Over the routed netlists with extracted parasitics
  of every copy (run F1) 5,102 of 7,036 budgeted partition pins miss their
  budgets at SS and 4,598 at FF, the worst by 161.1 ps on the hold side of
  ``u_port3``'s probe request outputs.
