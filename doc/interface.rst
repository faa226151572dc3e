Anglesey-IPP interface
======================

This note gives everything that is seen at the pins of ``ipp_group`` and of its
partition ``ipp_port``: the ports, the packet formats, the credit and arbiter
protocols, the management commands with their registers, and the outcome
wherever two requests meet on one resource. A testbench can be written from it
alone. Times are in cycles of ``clk`` (941.176 ps in mode ``func``).

Group ports
-----------

Port ``i`` is 0 to 3, west to east. Every port is sampled or driven on the
rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - The only clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low
   * - ``group_id``
     - 4
     - in
     - Number of this group in the router, static while out of reset
   * - ``link<i>_valid``
     - 1
     - in
     - A beat is offered
   * - ``link<i>_data``
     - 512
     - in
     - Beat; packet byte 0 of the beat is ``data[511:504]``
   * - ``link<i>_sop``, ``link<i>_eop``
     - 1, 1
     - in
     - First and last beat of a packet
   * - ``link<i>_mty``
     - 6
     - in
     - Empty bytes at the end of the last beat (0 to 63), 0 on other beats
   * - ``link<i>_ready``
     - 1
     - out
     - Low in reset and initialization, and while the buffer's writes catch up
   * - ``link<i>_credit_valid``
     - 1
     - out
     - A credit message
   * - ``link<i>_credit_vl``
     - 4
     - out
     - VL of the message: 0 to 7, 15, or 14 for the shared pool
   * - ``link<i>_credit_cells``
     - 9
     - out
     - Cells (128 bytes) returned
   * - ``link<i>_credit_packets``
     - 6
     - out
     - Packets returned
   * - ``sw<i>_valid``, ``sw<i>_sop``, ``sw<i>_eop``
     - 1, 1, 1
     - out
     - Beat to the switch core, first and last beat
   * - ``sw<i>_data``
     - 512
     - out
     - Beat, same byte order as ``link<i>_data``
   * - ``sw<i>_mty``
     - 6
     - out
     - Empty bytes of the last beat, 0 on other beats
   * - ``arb<i>_req_valid``
     - 1
     - out
     - One-cycle request for one packet
   * - ``arb<i>_req_dest``
     - 6
     - out
     - Router output port
   * - ``arb<i>_req_vl``
     - 4
     - out
     - VL of the packet (0 to 7, or 15)
   * - ``arb<i>_req_beats``
     - 7
     - out
     - Beats of the packet (1 to 66)
   * - ``arb<i>_gnt_valid``
     - 1
     - in
     - One-cycle grant
   * - ``arb<i>_gnt_vl``
     - 4
     - in
     - VL whose oldest outstanding request is granted
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, low in mode ``func``
   * - ``scan_in``, ``scan_out``
     - 40, 40
     - in, out
     - Chains 0 to 7 of the top, chains 8+8i to 15+8i of port ``i``

A transfer on ``link<i>`` takes place in a cycle with ``valid`` and ``ready``
both high. The link layer never offers a beat without credit for its packet.
Outside reset and initialization, ``link<i>_ready`` falls when the packets
that the arbiter grants read one buffer half more often than the other, so
that beats wait for a write slot. It can fall in any beat of a packet, and it
stays low for at most 40 cycles at a time. While the arbiter grants a stock
of odd-length packets out of their arrival order, the port can take as little
as 2/3 of a beat a cycle. The link layer holds back only beats of packets for
which it already holds this port's credit, so the advertised credits bound
what it must keep.

Packets
-------

Packets are 1 to 66 beats long, and 4n+2 bytes long as every InfiniBand
packet is (LRH ``PktLen`` words, then the VCRC), so the last beat holds 2 to
62 bytes. Bytes are numbered from the first byte of the first beat. The
fields used here are those of the InfiniBand local route header (LRH, bytes
0 to 7) and, when LRH ``LNH`` is 3, the global route header (GRH, bytes 8 to
47).

.. list-table::
   :header-rows: 1

   * - Field
     - Bytes and bits
   * - LRH ``VL``
     - byte 0, bits 7:4
   * - LRH ``SL``
     - byte 1, bits 7:4
   * - LRH ``LNH``
     - byte 1, bits 1:0 (2 local, 3 global)
   * - LRH ``DLID``, ``SLID``
     - bytes 2 to 3, bytes 6 to 7
   * - GRH ``HopLmt``
     - byte 15
   * - GRH DGID subnet prefix (the lookup key)
     - bytes 32 to 39, byte 32 in ``key[63:56]``
   * - ICRC
     - the 4 bytes before the VCRC
   * - VCRC
     - the last 2 bytes of the packet

The arrival VL is LRH ``VL`` as received. A packet on VL 0 to 7 is a data
packet. A packet on VL 15 is a management packet. The link layer has no
credits for VL 8 to 14 and never sends on them.

Forwarding
----------

A data packet is forwarded when it has a GRH, its ``HopLmt`` is 2 or more,
its mapped VL (``SL2VL[SL]``, read when the first beat is received) is
below 8, and its lookup gives a route. Otherwise it is dropped and counted in
one of the counters below, by the first of these checks that fails. Only
packets that pass the first three are looked up. The packet leaves with these
changes and no other:

- LRH ``VL`` becomes the mapped VL.
- LRH ``DLID`` becomes the route's DLID, LRH ``SLID`` becomes ``PORT_LID``.
- GRH ``HopLmt`` is decremented by one.
- The VCRC is computed anew over the rewritten packet.

The ICRC is not changed, because it masks these fields. Packets of one port
and one mapped VL leave in the order in which they arrived. The request for a
packet is raised only once its last beat is in the buffer.

Lookup
------

The lookup key is the DGID subnet prefix. Up to eight prefix lengths are
configured in ``PREFIX_LEN`` slots 0 to 7, which software must fill in
strictly descending order of length, so two enabled slots never hold one
length. Slots 0 to ``NUM_FILTERS``-1 (0 to 3 in this build) each have a
Bloom filter. A slot is a candidate when it is enabled and
either has no filter or its filter gives a hit. Candidates are probed in slot
order, and the first probe that hits gives the route. With no hit the
``DEFAULT_ROUTE`` is used when it is valid, and otherwise the packet is
dropped (``DROP_NO_ROUTE``).

``mask(len)`` keeps the top ``len`` bits of the 64-bit key
(``mask(0)`` is 0). A route entry matches candidate length ``len`` and key
``k`` when it is valid, its length equals ``len``, and
``(prefix ^ k) & mask(len)`` is 0.

Route table
~~~~~~~~~~~

The table has two sub-tables, A and B, of four banks each. A bank holds 64
buckets of two 128-bit slots, so the table holds 1,024 entries. For a
candidate length, the key gives one bucket in each sub-table:
``idx_a = hash(seed_a, 8)`` and ``idx_b = hash(seed_b, 8)`` over the masked
key and the length. ``idx[1:0]`` is the bank and ``idx[7:2]`` the row. A
probe reads both buckets. When more than one entry matches, A wins over B, and
within a sub-table slot 0 wins over slot 1.

.. list-table:: Route entry (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - valid
   * - 126:120
     - length (0 to 64)
   * - 119:56
     - prefix
   * - 55:40
     - DLID
   * - 39:34
     - destination (router output port)
   * - 33:0
     - reserved, stored and read back as written

Greedy insertion cannot place 768 routes in this table, so entries are
written by slot and software places each route, moving an entry to its other
bucket when both of a new route's buckets are full. During such a move the
route can be present in both sub-tables with the same result.

Bloom filters
~~~~~~~~~~~~~

Filter ``f`` holds 256 words of 64 bits. For slot ``f`` with length ``len``,
``h = hash(seed_f, 26)`` over the masked key and the length gives the word
``h[7:0]`` and the bit positions ``h[13:8]``, ``h[19:14]`` and ``h[25:20]``.
The filter hits when all three bits of that word are 1. Software must set
these three bits for every route of that length. It writes a route's entry
before its filter bits, so that a lookup that sees the bits also finds the
entry, and it fills a filter with ones before its slot's length changes.

Hash
~~~~

``hash(seed, n)`` gives ``n`` bits. Starting from ``x = seed``, for each
output bit ``j`` from 0 upwards, ``x`` is stepped once to give ``q[j] = x``
and once more to give ``r[j] = x[6:0]``. Bit ``j`` is the parity of
``masked_key & q[j]`` XOR the parity of ``len & r[j]``. One step of ``x``
(64 bits, modulo 2^64) is::

    x = x ^ (x << 13)
    x = x ^ (x >> 7)
    x = x ^ (x << 17)

.. list-table:: Seeds
   :header-rows: 1

   * - Function
     - Seed
   * - ``seed_a``
     - ``64'h9E37_79B9_7F4A_7C15``
   * - ``seed_b``
     - ``64'hC2B2_AE3D_27D4_EB4F``
   * - ``seed_f`` for filter ``f``
     - ``64'h1656_67B1_9E37_79F9 + f``

Result cache
~~~~~~~~~~~~

Each port keeps the results of its last eight lookups that hit a route,
keyed by the full 64-bit prefix, and serves repeated prefixes from them
without a probe. Any configuration write that takes effect in that port, and
every route entry write, clears the cache. A lookup that was in flight when
the cache was cleared is used for its own packet but not stored. For an
unloaded two-beat packet served from the cache, ``arb<i>_req_valid`` is at the
pins 8 cycles after the first beat at the link pins, against 13 for a probe
without a retry.

Credits
-------

The buffer holds 256 cells of 128 bytes and 32 packets. A packet of ``n``
beats takes ``ceil(n/2)`` cells and one packet. Each VL has a reserve, and
the rest is a shared pool that any VL can spend.

.. list-table::
   :header-rows: 1

   * - Pool
     - Cells
     - Packets
   * - VL 0 to 7, each
     - 17
     - 1
   * - VL 15
     - 3
     - 1
   * - Shared (code 14)
     - 117
     - 23

The link layer keeps, for each VL, its reserve of cells and of packets, and
the shared pool. It sends a packet on VL ``v`` only when the reserve of ``v``
and the shared pool together hold enough cells and a packet. It spends the
reserve first and the shared pool for the rest. A credit message for VL ``v``
refills the reserve of ``v`` up to its size, and the rest goes to the shared
pool. A message with code 14 adds to the shared pool.

The port returns the cells and the packet of every packet, forwarded or
dropped, on its arrival VL, once its last beat has left the buffer or it has
been dropped. Returns wait in counters and leave one message a cycle. When
initialization ends, the port advertises every pool in ten messages, VL 0 to
7, VL 15, then the shared pool, and ``link_ready`` rises with the first of
them. A credit message in cycle ``t`` can be spent by the link layer from
cycle ``t+1``.

The credit message of a forwarded packet normally leaves 2 cycles after the
packet's last beat on ``sw<i>``. It waits longer when the packet's cells, or
those of a dropped packet ahead of it on its mapped VL, go back to the free
list in a splice, because a splice takes the link RAM only in a cycle that
chain reads, chain writes and free-list pops leave free (specification,
section Link RAM). With packets of 65 beats written and read at line rate, one
cycle in 65 is free, and the credit can come about 67 cycles after the last
beat. While the egress frees fewer cells than the link takes, pops that refill
the cell cache can take every remaining cycle, and a splice can wait until the
link pauses. The delay therefore has no fixed bound, and the link layer must
not rely on one.

Because a reserve refills first, a VL whose packets are all 17 cells or
fewer (an IBA MTU of 2,048 bytes) always progresses on its own reserve,
whatever the other VLs hold. Longer packets, up to 4 KB, also need the
shared pool, and can wait while blocked VLs hold it.

Arbiter
-------

A request is one cycle of ``arb<i>_req_valid`` for one packet, naming its
destination, VL and beats. A port has at most 12 requests outstanding: one
kept for each of the nine queues (VL 0 to 7 and VL 15), and three shared.
So four blocked VLs never stop the others.

A grant names a VL. It grants the oldest outstanding request of that VL from
this port. The arbiter grants a port no sooner than the previous granted
packet's beat count after that grant. The packet's first beat leaves on
``sw<i>`` at most 9 cycles after the grant is at the pins, and its beats
leave on consecutive cycles. The switch core has no backpressure.

Queues are served VL 15 first, then VL 0 to 7 in round robin. A queue whose
head is not yet looked up or not yet stored waits; queues do not pass each
other's packets.

Management
----------

Commands are vendor management packets on VL 15 with a local header
(``LNH`` 2). Only the first two beats are read.

.. list-table:: Command fields
   :header-rows: 1

   * - Bytes
     - Field
   * - 8 to 27
     - BTH and DETH, copied into the response
   * - 28
     - MAD base version, copied
   * - 29
     - Management class, must be ``8'h0A``
   * - 31
     - Method: ``8'h01`` Get, ``8'h02`` Set
   * - 36 to 43
     - Transaction ID, copied
   * - 44 to 45
     - Attribute: ``16'hFF10`` filter word, ``16'hFF11`` port register,
       ``16'hFF12`` route entry
   * - 50 to 51
     - Address (attribute modifier, low half)
   * - 64 to 79
     - Data, byte 64 most significant; 64-bit data in bytes 64 to 71

A VL 15 packet that is shorter than two beats, is not local, or has another
class is dropped and counted in ``DROP_VL15``. So is a command that arrives
while two commands already wait in its port. A command whose response waits
in the response slot no longer counts as waiting, so a port holds one
response and two waiting commands and drops the next. Every other command
gets one response.

.. list-table:: Address spaces
   :header-rows: 1

   * - Attribute
     - Address
     - Get
     - Set
   * - ``FF10`` filter word
     - ``addr[15:11]`` zero, ``addr[10:8]`` filter, ``addr[7:0]`` word
     - not supported
     - writes the word in all four ports, status 2 and nothing written if
       ``addr[15:11]`` is not zero
   * - ``FF11`` port register
     - ``addr[15:12]`` port (0 to 3, or 15 for all), ``addr[11:8]`` zero,
       ``addr[7:0]`` register
     - reads the register of the receiving port, ``addr[15:8]`` ignored
     - writes the named ports, status 2 and nothing written if
       ``addr[15:12]`` is 4 to 14 or ``addr[11:8]`` is not zero
   * - ``FF12`` route entry
     - ``addr[9]`` sub-table, ``addr[8:7]`` bank, ``addr[6:1]`` row,
       ``addr[0]`` slot
     - reads the entry
     - writes the entry

Status is 0 for success, 1 for an unsupported method or attribute, and 2 for
an address outside the space (a filter above ``NUM_FILTERS``-1, a register
that does not exist, a Set of a read-only register, a route address above
1,023). Status 1 takes precedence over status 2.

Response
~~~~~~~~

The response is a 290-byte packet (5 beats, ``mty`` 30 on the last) sent on
VL 15 from the receiving port's north bus, with ``req_dest`` set to that
port's router number ``PORT_ID`` and ``req_beats`` 5.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - ``8'hF0`` (VL 15, LVer 0)
   * - 1
     - command's SL in bits 7:4, ``LNH`` 2
   * - 2 to 3
     - DLID: the command's SLID
   * - 4 to 5
     - packet length: 72 words
   * - 6 to 7
     - SLID: ``PORT_LID`` of the receiving port, the new value after a Set
       of it
   * - 8 to 31
     - command's bytes 8 to 31, with byte 31 (method) ``8'h81``
   * - 32 to 33
     - status, byte 33 least significant
   * - 34 to 51
     - command's bytes 34 to 51
   * - 52 to 63
     - zero
   * - 64 to 79
     - Set: the command's data. Get: the data read, with bytes 72 to 79
       zero for a port register. Zero for a Get or another method with
       status 1 or 2
   * - 80 to 283
     - zero
   * - 284 to 287
     - ICRC
   * - 288 to 289
     - VCRC

CRCs
~~~~

Both CRCs are computed over bytes fed least significant bit first, from an
initial value of all ones, and the result is inverted. The ICRC uses the
polynomial ``32'h04C11DB7`` (``32'hEDB88320`` in reflected form) and the
VCRC ``16'h100B`` (``16'hD008`` reflected). Each is stored least significant
byte first. The group computes the ICRC only for its responses, which are
local. It covers bytes 0 to the last byte before it, with LRH ``VL`` and BTH
byte 4 (packet byte 12) taken as all ones. The VCRC covers every byte before
it.

Port registers
~~~~~~~~~~~~~~

All registers are 64 bits wide in the command; unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``8'h00``
     - ``PORT_LID``
     - RW
     - 0
     - bits 15:0, the SLID of forwarded packets and responses
   * - ``8'h01``
     - ``SL2VL``
     - RW
     - SL ``s`` to VL ``s mod 8``
     - VL of SL ``s`` in bits ``4s+3:4s``
   * - ``8'h02``
     - ``PREFIX_LEN``
     - RW
     - 0
     - slot ``s`` in bits ``8s+7:8s``: bit 7 enable, bits 6:0 length
   * - ``8'h03``
     - ``DEFAULT_ROUTE``
     - RW
     - 0
     - bit 32 valid, bits 21:16 destination, bits 15:0 DLID
   * - ``8'h04``
     - ``PORT_ID``
     - RO
     - 
     - bits 5:0, ``{group_id, i}``
   * - ``8'h10``
     - ``RX_PACKETS``
     - RO
     - 0
     - packets received, each counted at its first beat, so that a Get
       counts its own packet. 32 bits, wrapping, as are the counters below
   * - ``8'h11``
     - ``TX_PACKETS``
     - RO
     - 0
     - packets sent on ``sw``, responses included
   * - ``8'h12``
     - ``DROP_NO_GRH``
     - RO
     - 0
     - data packets without a GRH
   * - ``8'h13``
     - ``DROP_HOP_LIMIT``
     - RO
     - 0
     - data packets with ``HopLmt`` 0 or 1
   * - ``8'h14``
     - ``DROP_NO_ROUTE``
     - RO
     - 0
     - data packets with no route and no default route
   * - ``8'h15``
     - ``DROP_BAD_VL``
     - RO
     - 0
     - mapped VL 8 or more
   * - ``8'h16``
     - ``DROP_VL15``
     - RO
     - 0
     - VL 15 packets dropped as above

A Get reports the counters as they stand when the command is executed. A
packet is counted when it is dropped at the head of its queue.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A probe and a route entry write on one bucket
     - The write is a read-modify-write. A probe whose bucket read is granted
       before the write sees the old bucket, and one granted after sees the
       new. The cache is cleared after the write.
   * - Two ports on one bucket
     - One read serves the probes of every port queued for that bucket, and
       each is compared on its own. Two probes of one port take two reads.
   * - A filter write during a lookup
     - The write takes the filter for one cycle. A lookup that reads the
       word later sees the new word. Lookups in flight keep the bit they
       read, and are not cached.
   * - An ``SL2VL`` write with packets queued
     - Packets whose first beat was received before the write keep their
       VL. Later packets use the new map.
   * - A grant and a new request of the same VL in one cycle
     - The grant is for the oldest request the arbiter had. The new request
       is queued behind it.
   * - A credit return and a new packet in one cycle
     - Independent. The returned credit can be spent from the next cycle.
   * - Two commands from different ports
     - Executed one at a time, ports taken in turn. Their order is free.
   * - A command and a data packet of the same port
     - Independent. A configuration write takes effect for lookups that
       start after it.

Reset and initialization
------------------------

``rst_n`` must be low for at least 16 cycles. Reset passes four flops to
every part of the group. Counting the first rising edge of ``clk`` that
samples ``rst_n`` low as edge 0, ``link_ready``, ``link_credit_valid``,
``sw_valid`` and ``arb_req_valid`` are driven low from edge 4 until
initialization ends, and grants are ignored. A packet leaving on ``sw``
when reset takes effect is cut short, so the switch core's input for this
group is reset with it. Registers return to their
reset values, the buffer is emptied and every lookup and command in flight is
lost. Initialization then
takes 256 cycles, in which the filters, the route table and the free list are
cleared, after which credits are advertised. Counting the first edge that
samples ``rst_n`` high as edge 0, the first credit message and ``link_ready``
are driven high at edge 260. The link layer and the arbiter
are reset by the same ``rst_n``, so no credit or request from before the reset
survives it.

Scan
----

``scan_en`` high shifts the chains from ``scan_in`` to ``scan_out``, at most
200 MHz. The chains are inserted after synthesis. In the RTL, ``scan_out`` is
0, and ``scan_en`` holds every SRAM's chip enable off and opens every clock
gate.

Partition ports
---------------

``ipp_port`` has the group's ``link``, ``sw`` and ``arb`` ports without the
index, ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
and these ports to the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``probe_req_valid``
     - 1
     - out
     - A lookup
   * - ``probe_req_tag``
     - 5
     - out
     - Packet tag, returned with the response
   * - ``probe_req_key``
     - 64
     - out
     - DGID subnet prefix, unmasked
   * - ``probe_req_cand``
     - 8
     - out
     - Candidate slots
   * - ``probe_req_len``
     - 56
     - out
     - Length of slot ``s`` in bits ``7s+6:7s``
   * - ``probe_req_idx_a``, ``probe_req_idx_b``
     - 64, 64
     - out
     - Bucket index of slot ``s`` in bits ``8s+7:8s``
   * - ``probe_rsp_valid``
     - 1
     - in
     - Result of one lookup
   * - ``probe_rsp_tag``
     - 5
     - in
     - Its tag
   * - ``probe_rsp_hit``
     - 1
     - in
     - A candidate hit
   * - ``probe_rsp_dlid``, ``probe_rsp_dest``
     - 16, 6
     - in
     - The route, when ``hit``
   * - ``cfg_req_valid``, ``cfg_req_write``
     - 1, 1
     - out
     - A command for the spine, and whether it writes
   * - ``cfg_req_space``
     - 2
     - out
     - 0 filter word, 1 port register, 2 route entry
   * - ``cfg_req_addr``, ``cfg_req_data``
     - 16, 128
     - out
     - Address and data as in the command
   * - ``cfg_rsp_valid``, ``cfg_rsp_status``, ``cfg_rsp_data``
     - 1, 2, 128
     - in
     - Answer to the port's command
   * - ``cfg_wr_valid``, ``cfg_wr_space``
     - 1, 2
     - in
     - A write sent to every port: space 0 filter word, 1 port register,
       2 route entry written (no data)
   * - ``cfg_wr_addr``, ``cfg_wr_data``
     - 16, 64
     - in
     - Its address and data
   * - ``cfg_port_id``
     - 6
     - in
     - ``{group_id, i}``, static

A port has at most six lookups in the spine and gets one response for each,
in any order. It has at most one command in the spine, and the spine answers
it once its writes have been sent on ``cfg_wr``. Port register Gets are
answered in the port and never reach the spine. A port takes a ``cfg_wr``
port register write when ``addr[15:12]`` is its index ``i`` or 15.
