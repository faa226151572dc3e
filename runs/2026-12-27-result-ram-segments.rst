Result RAM write slots, final segments and P59
==============================================

Two RTL faults of the port were mended in this round, and the partition was
laid out again on the mended RTL (runs P58 and P59).

Result RAM
----------

A VL that had fallen behind its lookups read the result RAM only in the
cycles that lookup writes left (``result_read = read_request &
~result_write``). At line rate lookups write one cycle in two, so the VL's
reads got one cycle in two with nothing to spare, and a run of writes after
the banks or the probe credits had held lookups back stopped its requests.
The testbench's new setup of the workload, one VL a port under bank
contention in four fixed arrangements of keys, showed it on the RTL of
commit 55b0451::

    BENCH FAIL: one VL a port under bank contention, arrangement 3, grant
    delay 3: port 1 took 982 beats at the link pins in 1000 cycles, and 4
    of 16 port windows fell short

Port 1 took 985, 991, 991 and 982 beats in its four windows. The seeds of
the arrangements were chosen among 30 sets of four drawn the same way, of
which 12 fell short on that commit, in a private copy of the testbench.

Commit 942e33b gave the read the RAM first and put a result that met a read
in one of four write slots. After the clock tree of P58 (the placement of
that RTL, at -2.8 ps) the worst path read -27.6 ps at SS, from the lookup's
compare through the new select of the write data into the RAM's ``wd_in``,
since a result could still be written in the cycle it was done::

    u_lookup.local_head[0]$_SDFFE_PN0P_/CLK   494.8
    ...
    u_queue.u_result_ram.u_macro/wd_in[21]   1352.9 arrival

Commit 8e0b5fd puts every result into a slot, and the RAM is written only
from the oldest slot, so the write data comes from flops. Every port then
takes 1,000 beats in every window of the new setup, with the run's seeds 1
to 4 and, in the private copy, with each of the 30 sets. The coverage check
showed that no run read a result from a slot or replaced one, so
``bank_flows`` gained a setup that does both (13 slot reads and 3
replacements a port), and ``tests/cases/result_slot_read_missed.patch``
(no slot read) fails it with ``port 0 VL 1 packet differs from byte 3``.

Segments
--------

The egress pushed a segment at a packet's last beat whether or not the
4-entry segment queue had room, and ``port_fifo`` took a push into a full
queue by overwriting its oldest entry. The segment queue case, now the first
part of ``blocked_vls`` in eight fixed arrangements, failed on commit
55b0451 with::

    BENCH FAIL: port 0 VL 1 holds credit for 1 packets and 1 cells, VL 2
    for 1 packets and 1 cells, 100 cycles after the port went idle in
    arrangement 0

A first trial let a segment grow to the packet's end instead of closing it
early. ``link_gaps`` and ``blocked_vls`` then failed on corrupted packets
(``port 3 VL 7 packet differs from byte 768``), because the egress stopped
feeding the cell cache while the ingress kept taking its cells, which the
early close exists to prevent. Commit 942e33b keeps the early close, which
waits for room in its 4-entry queue, and keeps the segment of a packet's
last beat with its tag, one a tag. ``tests/cases/final_segment_queued.patch``
sends that segment to the 4-entry queue again and ``blocked_vls`` refuses
it. Every ``port_fifo`` asserts that it takes no push while full.

With the mend, ``splice_turn`` stuck at 1 no longer loses a segment, so its
case no longer fails any run and was removed from ``make bench-cases``.

Function checks
---------------

``signoff run signoff/ipp_group.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 65ad0ff passes: all twelve runs, 99.94% of lines and 99.71%
of branches, 27 of 30 mutants and 19 of 20 in control logic. The survivors
are ``port_parse.v:86``, ``spine_config.v:247``, ``port_queue.v:501`` and
``port_queue.v:392``, all known before. ``bench_lookups_per_kcycle`` reads
488.1 (eight VLs in turn, grants 19 cycles late), and ``rtl_simulation_s``
36.1 s. ``make bench-cases`` refuses every case.

The request decision model let a read wait whenever ``lk_done`` wrote the
RAM. It now leaves each lookup result that is not held the choice of
finding every write slot taken, in which cycle the read waits.
``make model-request_decision`` ends without an error at 2,540,568 states
in 267 s with four threads, and ``make model-cases`` refuses every case. A
version in which reads never wait ran in 190 s but let
``model_read_queue_full`` pass, since its read queue could no longer fill.

Layout
------

P59 is the RTL of commit 8e0b5fd with the clock tree of commit 9a71d08
(record "P58a to P58d: the partition's clock tree balanced by register
net").

P59 places at +5.4 ps of setup at SS. After its tree the stage reads
-25.7 ps of setup at SS, on the enable of a copy of a record gate
(``u_queue.g_record[16].u_gate.u_icg_copy1/ENA``), and -0.4 ps of hold. The
balance put 2,022 delay cells ahead of 278 gates and 4,968 ahead of 1,391
register nets, and the latest register net stands at 581.7 ps. The port
registers lie within 25.4 ps of the mean arrival of all registers (576.6 ps)
at SS, by the stage's estimate with the placer's parasitics::

    skew: SS 1900 port registers, mean 574.1 ps (all registers 576.6),
    worst |arrival - mean of all| 25.4 ps at rsp_select[0], 0 over 47.1

Its global route ended with overflow after 30 extra iterations, where
P57's had none after 13::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       1007813   544938     54.07%        2 /  0 /  94
    M3       1359743   917468     67.47%        0 /  2 /  61
    M4       1055748   352968     33.43%        3 /  1 / 114
    M5        969196   374435     38.63%        2 /  4 / 344
    Total    4392500  2189809     49.85%        7 /  7 / 613

Its demand is 5.5% above P57's (2,075,689), with 126,239 nets against
113,838. The tree's delay cells went from 2,245 (P57) to 6,990, and the
synthesis netlist from 100,670 to 104,664 cells. Of the 234 regions in the
congestion report, 231 lie at y 0 to 80 um and 215 of those at x 60 to
120 um, around the filter macros and the lookup unit in the south, and 94%
of the nets named in them are signal nets. In x 60 to
100 um and y 0 to 80 um the placement holds 3,427 cells against P57's
3,528 (115 clock delay cells against 19, 686 hold buffers against 582).

P60 takes P59's placement with the clock-tree stage of commit 8e0b5fd,
before the balance by register net, to separate the tree from the rest.
Its tree reads -7.3 ps of setup and +5.0 ps of hold at SS, so the balance
by register net cost P59 18.4 ps of setup on the gates' enables. Its global
route also ends with overflow after 30 extra iterations, on the same
layers::

    M2 143, M3 28, M4 76, M5 163, total 410; demand 2,137,127, 117,116 nets

so the mended RTL's placement overflows without the new tree too, and the
tree's delay cells add the rest. Both global routes were stopped in their
repairs, P59's after about two hours, once the overflow was known. The
figures of P59's congestion report above are those of its first global
route, and the report was written again by the stage's later incremental
routes.

A reading of the databases and of P60's congestion report, which no other
route rewrote, points at the lookup unit's key store (``u_lookup.g_key``,
2,080 flops), not at the mends' logic. None of the nets of the result RAM,
its write slots or the final segments appears in the overflowed regions,
which lie in the south. The placer moved part of the key store into the
band under and east of filter 3 (x 80 to 110 um, y 0 to 21.6 um), where the
link data runs north and the filters take their inputs:

.. list-table::
   :header-rows: 1

   * - Figure
     - P57
     - P59
     - P60
   * - Key store flops under the filters (x below 97.5, y below 21.6 um), placed
     - 0
     - 163
     - 163
   * - Wire demand at x 90 to 110, y 0 to 20 um, pin boxes (um)
     - 5,128
     - 8,133
     - 7,953
   * - Of which key store outputs (um)
     - 1,240
     - 3,014
     - 3,032
   * - Clock delay and hold cells at x 97.5 to 125, y below 84 um
     - 297 and 322
     - 746 and 502
     - 186 and 271

The demand figures spread each net over its pins' box and are an estimate.
Placement also differs from P57's in the scan-enable tree built at
placement since commit 338bc5a, about 1.5% of the signal demand there. The
next run is to hold the key store east of the filters in a placement region
(x from 99.5 um, y 0.5 to 84 um), which leaves the band under the filters
to the link data, and to keep the tree's delay cells out of that corner.
Neither has been tried.

The group (G29) was placed and its tree built on views written from P59's
clock-tree database. It places at +96.3 ps of setup, and the tree is
balanced on the mean, 963.4 ps at SS for the group's registers and
949.7 ps for the partitions'. After the tree it reads -68.5 ps of setup and
-86.5 ps of hold at SS, on paths into partitions whose views come from an
unrouted database.

What was not run
----------------

- Detailed routing, the ECO rounds, the finish stage and sign-off of the
  partition on the mended RTL, since its global route overflows.
- The group's global and detailed route on this RTL, its sign-off and flat
  timing over all four copies with the partition port budgets.
- The partition's own mutant check and gate-level simulation on the mended
  RTL.
- The cause of the overflow is a reading of the databases and of the
  congestion reports, not shown by a route with the key store held east of
  the filters.

The stage summaries and congestion reports are in
``runs/excerpts/p59_p60_g29_stages.txt``, and the placement of P59 is
``runs/ipp_port_placed.png``.
