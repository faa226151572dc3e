Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it and recomputing its budgets. Rows R1 to R15
are their findings. Rows R16 to R21 come from a second reading of the plan
after those fixes. Rows R22 and R23 come from a review of the link hold that
replaced the egress's read stall (specification, section Buffer halves).
Rows R24 to R32 come from a reading, by a helper that had no part in it, of
the partition's -60 ps minimum at the link and scan inputs and of the
group's partition clock balance (specification, section Clocking and
timing; run record "P74 and G31: the partitions' clocks at the group's link
pins"); their last column gives what the trials G31e and G31f read, since no
routed layout has run with them. Each row gives the failing case, its severity, the fix in
this design (or the reason for none) and the testbench run or flow run that
covers it. The runs are those of the specification, section Verification.
The last column gives the outcome of the function run on commit 4a2f09d, in
which all twelve testbench runs passed, and of the flow runs P1 to P4, except
in row R1, which gives the function run on commit df80dbf.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 17 12

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - A port keeps one request and holds ``req_valid`` high until the
       grant. With a request-grant loop of about 5 cycles it sends one
       96-byte packet in 5 cycles, 40% of line rate, and a request still
       high when the grant lands can be granted twice.
     - serious
     - A request is a one-cycle pulse for one packet, with several
       outstanding (12, see R16). The grant names its VL and serves that
       VL's oldest request. The arbiter spaces a port's grants by the
       previous packet's beats.
     - ``workload`` (back-to-back 98-byte packets in eighteen setups: one
       VL a port under bank contention in four fixed arrangements of keys
       with 4.76% retry probes and grants 1 or 3 cycles late, all eight VLs
       and one VL a port with at least 5% retry probes, grants 1 to 5 cycles
       after the request for one VL and 18 to 21 for eight, and port 0 alone
       on one VL with cache hits and with probes), then each VL of port 0
       catching up after held grants. The scoreboard fails on a packet sent
       twice or a grant with no request.
     - Passes on commit 65ad0ff: every setup with room in the request loop
       runs at line rate, and one VL a port with grants 5 cycles late reads
       500. ``lookups_per_kcycle`` reads 488.1 against 500, from eight VLs
       in turn with grants 19 cycles late, and misses its goal.
   * - R2
     - Cells of two beats written and read on alternate cycles. Back-to-back
       3-beat packets need two cell slots per 3 cycles each way against 1.5,
       so both directions run at 75%, and the link RAM needs 4 accesses per
       3 cycles against 3.
     - serious
     - Two buffer halves with their own addresses, the odd last beat as a
       half cell in the half chosen by a toggle, VL queues as tag lists in
       flops, the link RAM only for chains within a packet, and freed and
       needed cells paired in flops. The schedule for 2 to 66 beats is
       derived in the specification, section Memories.
     - ``line_rate`` (3, 5 and mixed beats and 4 KB, ``link_ready`` high
       throughout, no beat lost)
     - Passed.
   * - R3
     - Greedy d-left insertion of 768 routes into two buckets of two slots
       loses about 34 routes a table, and most tables overflow even at 512.
     - serious
     - Entries are written by slot. Software places each route and moves an
       entry to its other bucket when both of a new route's buckets are
       full. A route standing in both sub-tables carries one result, and A
       wins.
     - ``workload`` (768 routes loaded by VL 15 Sets with relocation, every
       route looked up)
     - Passed.
   * - R4
     - A false positive retried from the port. The miss is known at edge 10
       and the retry's request reaches the pins at edge 18, over the limit
       of 16.
     - serious
     - The probe carries all candidates and the spine tries the next one
       itself, for at most three cycles a retry. One retry reaches the pins at
       edge 16, the limit.
     - ``unloaded`` (``lookup_latency_cycles`` with no retry and with one
       forced false positive)
     - Passed, 15 cycles. The re-pipelined spine gives 16.
   * - R5
     - 32 tags shared by all VLs, and ``link_ready`` dropped when they run
       out. One VL blocked at its output takes all tags within 64 cycles,
       and VL 15 and the other VLs stop with it.
     - serious
     - One tag reserved for each of the nine queues, the rest shared.
       Packets are credited per VL like cells. ``link_ready`` does not wait
       on tags. It is low in reset and initialization, and in the bounded
       hold of R22, which waits only on egress reads.
     - ``blocked_output`` (one output blocked for 2,000 cycles while the
       other VLs and VL 15 keep flowing) and ``blocked_vls``
     - Passed.
   * - R6
     - Reset leaves the SRAMs random. About half the route entries read
       valid, the filters pass one key in 8, and a random free list hands
       out one cell twice. The kit's simulation models OR each write into
       the old word.
     - serious
     - A 256-cycle sweep after reset clears the filters and the route rows
       and builds the free list, with no credits and ``link_ready`` low
       until it ends. The project's own simulation models replace the word
       on a write.
     - ``reset`` (minimum length, mid-traffic, a packet in the first cycle
       after initialization), and gate-level simulation from random start
       states
     - Passed. Gate-level simulation not run.
   * - R7
     - Three ports each sending one prefix, the prefixes in one bank but
       different rows. The bank is asked for 1.5 reads a cycle, and each
       port gets 333 lookups per 1,000 cycles.
     - serious
     - A result cache of eight entries per port serves repeated prefixes,
       cleared by any configuration write. The same-row merge stays.
     - ``bank_flows`` (three and four flows on one bank, lookup rate
       checked)
     - Passed.
   * - R8
     - ``SL2VL`` read at arrival and again at the rewrite. A map write in
       between sends the packet on a VL other than the one it was requested
       and credited on.
     - serious
     - The VL is mapped once from the first beat and carried in the tag to
       the request and the rewrite.
     - ``sl2vl_change`` (the map rewritten with packets queued, each
       packet's LRH VL checked)
     - Passed.
   * - R9
     - ``req_vl`` of three bits cannot name VL 15, so a management response
       is requested as data and can wait behind data credits.
     - serious
     - ``req_vl`` and ``gnt_vl`` have four bits. VL 15 has its own kept
       request and is served first.
     - ``management_load`` (commands under full data load) and
       ``blocked_output`` (VL 15 responses during the block)
     - Passed.
   * - R10
     - The response is a new packet but only its VCRC was to be computed, so
       its ICRC is wrong. VL 15 packets without a GRH would also be dropped
       by the data rule.
     - moderate
     - The response builder computes the ICRC and egress the VCRC. VL 15
       packets need no GRH.
     - ``management_load`` and ``config_and_drops`` (every response's ICRC
       and VCRC checked against the model)
     - Passed.
   * - R11
     - Reset reaches the spine two flops before the ports, so a probe
       launched in the last cycles of a short reset returns a stale result
       after it.
     - moderate
     - Four reset flops to each unit, and all leave reset in one cycle. The
       minimum length of 16 cycles covers the reset flops and each probe
       in flight.
     - ``reset`` (16 cycles with probes and retries in flight)
     - Passed.
   * - R12
     - With three filters, an unfiltered length longer than the filtered
       ones is probed by every lookup, 2.05 probes a lookup and 105% bank
       load.
     - moderate
     - The filters serve the longest lengths, and the shorter unfiltered
       lengths are probed last. The rate with more lengths than filters is
       stated in the specification, section Bank load.
     - ``lengths_and_cache`` (six enabled lengths on four filters). The
       testbench does not change ``NUM_FILTERS``, so the case of three
       filters is covered by the same ordering rule, not by its own run.
     - Passed. Three filters not simulated.
   * - R13
     - Budget figures of the first plan. The spine's cell area was
       understated, the strip width was off the common track grid, the M6
       crossing was taken as 50 ps, and the 1,500 SRAM hold buffers of a port
       were missing from the area.
     - moderate
     - Figures corrected. The spine's cells take 2,720 um2 and the spine is
       104 um wide. The strip is 126.144 um wide, on the 0.432 um grid. The M6
       crossing is about 80 ps, and the cell area includes hold buffers.
       The synthesized port is three times the estimated cell area, so the
       strip was widened to 144.288 um, still on the grid (specification,
       section Outline in use).
     - Placement runs P1 to P4 and the project's floorplan check
     - Open. P1 failed at 126.144 um, and P4 placed at 144.288 um and 71%.
   * - R14
     - The partition fed along its whole M5 pins. The drop along those pins
       between the top's via landings is then seen by neither level.
     - moderate
     - The partition's IR run is fed at the top's landing points.
     - Partition and top IR runs with the landing points
     - Not run.
   * - R15
     - Cut-through with a link that may pause inside a packet. A cell read
       can overtake its write, and the switch core has no backpressure to
       hold the packet.
     - moderate
     - Store and forward: a packet is requested only once its last beat is
       in the buffer.
     - ``link_gaps`` (``link_valid`` gaps inside long packets)
     - Passed.
   * - R16
     - Four outstanding requests per port, shared by all queues. Four
       packets to blocked outputs hold all four, and all other VLs of the
       port stop, VL 15 included.
     - serious
     - 12 outstanding requests per port: one kept for each of the nine
       queues (VL 0 to 7 and the management response) and three shared.
     - ``blocked_vls`` (VL 4 to 7 and VL 15 keep flowing)
     - Passed.
   * - R17
     - Credits returned on the mapped VL. When ``SL2VL`` maps the arrivals
       of one VL onto another, the arrival VL never gets its credits back
       and starves.
     - serious
     - Credits are counted and returned on the arrival VL, the VL the link
       layer spent them on.
     - ``sl2vl_change`` (every SL mapped away from its arrival VL), with the
       link-layer model's balance checked per VL in every run
     - Passed.
   * - R18
     - Fixed per-VL credit shares. 256 cells over nine queues give about 28
       cells each, short of the 33 cells of a 4 KB packet, so no VL could
       send one.
     - moderate
     - Reserves of 17 cells per data VL and 3 for VL 15, and a shared pool
       of 117 cells (code 14). A VL whose packets are 17 cells or fewer (IBA
       MTU 2,048) progresses on its own reserve. Longer packets also need
       the shared pool and can wait while blocked VLs hold it, which we
       accept.
     - ``blocked_vls`` (a VL of packets of 17 cells or fewer progresses
       while the other seven are blocked with 4 KB packets)
     - Passed.
   * - R19
     - A lookup in flight when the cache is cleared returns the old route
       and stores it. After a longer route is added for a flowing prefix,
       the cache keeps serving the old one.
     - serious
     - A lookup in flight at a clear serves its own packet but is not
       stored.
     - ``lengths_and_cache`` (longer routes added for the key of a steady
       flow, later packets checked)
     - Passed.
   * - R20
     - A reset of the group alone. The arbiter still holds requests for
       packets that no longer exist, and the link layer still holds credits
       on top of the new advertisement.
     - serious
     - The arbiter's and the link layer's state for this group are reset by
       the same ``rst_n`` and stay reset until initialization ends, an
       integration rule (integration notes, section Reset).
     - ``reset``, with the testbench's link-layer and arbiter models reset by
       the same ``rst_n``. The rule itself is checked at integration.
     - Passed. The integration rule is not checked.
   * - R21
     - The group does not know its place in the router, so a management
       response cannot be addressed back to the port the command came in
       on.
     - moderate
     - A static input ``group_id[3:0]``. Port ``i`` uses ``PORT_ID =
       {group_id, i}`` as ``req_dest`` of its responses.
     - ``config_and_drops`` (``PORT_ID`` read by Get), and ``req_dest`` of
       every request checked in every run
     - Passed.

   * - R22
     - The link hold changes the link layer's contract. While the arbiter
       grants a stock of reordered 3-beat packets, the port takes about 2/3
       of a beat a cycle, and a link layer that sized its buffer for one
       hold of 40 cycles can overflow over a long episode.
     - serious
     - The interface specification and the integration notes give the
       intake while the hold lasts and what bounds an episode. The link
       layer holds only beats of packets for which it holds the port's
       credit, so the port's credits bound what it keeps back.
     - ``line_rate`` (reordering case), bench check of the longest hold
     - Passed, longest hold 4 cycles, 16 to 18 low cycles in 100.
   * - R23
     - With the grant queue gone, a grant sooner than the previous packet's
       beat count overwrites the packet being read, which is cut short on
       ``sw`` and loses its cells and credits until reset.
     - minor
     - None. The interface specification forbids such a grant, so the
       egress keeps no queue for it.
     - None. The testbench's arbiter keeps the spacing.
     - Not tested.
   * - R24
     - At SS a copy set at the balance's target takes its link inputs in the
       group 6 to 16 ps under the partition's own slack at those inputs, so
       a partition that meets its budget can miss in the group.
     - serious
     - None yet. The target is 10 ps late at SS and the window 15 either
       side (``flow/ipp_group/settings.tcl``).
     - The group's sign-off (slack at SS) and flat timing
     - Not run. G31e, judged on the mean of SS and FF, missed setup by
       19.3 ps at ``u_port3/link_data[388]`` after the global route; G31f,
       judged at SS, met +3.5 ps over the level.
   * - R25
     - At SS the link inputs' hold of a copy set late is read at its late
       clock edge.
     - minor
     - None. The 60 ps minimum leaves 40 ps beyond the stubs' old figure.
     - The group's sign-off (hold at SS) and flat timing
     - G31e read +38 to +84 ps at the link pins at SS with the global
       routes' estimate.
   * - R26
     - The balance judges each copy at SS only, and a copy that stands late
       at FF loses hold at its link inputs by that much.
     - serious
     - None in the step: it prints the offsets at every loaded corner. The
       partition's -60 ps minimum gives 40 ps beyond G30's figures.
     - The group's sign-off (hold at FF) and flat timing
     - Not run. G31f left the copies 0.6 to 29.6 ps late at FF; its
       link-pin readings were not read.
   * - R27
     - The SLVT tree's SS to FF ratio was argued from the kit's tables and
       the tree views; a routed partition (P32) reads 1.62, so the copies
       move against the group's registers from SS to FF after the route.
     - minor
     - None.
     - The group's sign-off at SS and FF
     - Not run.
   * - R28
     - A delay cell of about 27 ps at SS is wider than a window of 10 ps
       either side, so the step can step over the window.
     - minor
     - The window is 15 ps, and a copy left early is reported as well as
       one left late.
     - The step's report in the group's tree log
     - Not run with the window of 15; G31f left ``u_port0`` one cell past a
       window of 10.
   * - R29
     - The outer copies' clock repeaters cross the inner copies' strip.
     - minor
     - None.
     - The group's routing and DRC checks
     - Not run.
   * - R30
     - A copy set late launches its outputs late, against the group's
       setup at its output pins.
     - minor
     - None. The outputs keep their budgets.
     - The group's sign-off (slack at SS) and flat timing
     - Not run.
   * - R31
     - The offsets are measured at the tree stage on placement estimates
       and can move with the routes.
     - serious
     - None. The route stage and ECO round repair the group's own paths;
       the link pins are held by ``dont_touch``.
     - The group's sign-off and flat timing
     - Not run.
   * - R32
     - The specification and the step's comments said the copies are
       judged on the mean of both corners, where the code judged at SS.
     - minor
     - The specification's paragraph and the comments give the code's rule.
     - Reading of the paragraph against the code
     - Read: both say SS.

The review also left smaller points to the specification, each settled there:
credits in reserved and shared parts (R18), the result RAM at exactly one
access a cycle with two-beat packets (section Memories), the lookup rate with
more lengths than filters (section Bank load), and the order of filter and
length changes (section Management ordering).

The first runs found three weaknesses that no review row covers. They are
listed with their figures in the specification, section Known misses:

- Egress gaps on ``sw<i>`` when the arbiter reorders odd-length packets
  across VLs, seen first in unit simulation. The link hold of R22 removed
  them.
- Mutant survivors, each waiting for a better test. On commit da88f67 the
  benches catch 25 of 30 mutants over all modules, one short of the bar.
- The size of ``ipp_port``, over the sign-off size limit, and of the group,
  about 3.5 times the requirements' estimate.
