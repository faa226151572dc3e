G22 to G22c: a copy of the compare registers in each bank
==========================================================

Run G20's first global route left 577 overflowed edges, all in the spine at
the banks. Its cause is in the record of G21a to G21c: each sub-table had one
set of key, mask and length registers and one set of result flops, shared by
its four banks, so every bank's compare logic stood beside them north of the
banks and every bank's read data ran there.

Change
------

The change was tried in a copy of the RTL and is not committed, since the
group's global route came out worse with it (below). Each bank registered its own copy of every port's key and length, and its
own results (``spine_bank``). The mask was decoded from the registered length
while the SRAM reads, so no mask was registered. The sub-table kept only the
OR over its four banks, after their flops, and the slot was chosen after that
in the contexts as before. No cycle was added.

Each key copy was clocked by its own gate, enabled by a request of its port
for that bank. The four copies of one key therefore had different clocks,
and Yosys's ``opt_merge`` could not merge them. The synthesized netlist had
2,048 key flops (64 for each bank and port), 224 length flops, 352 route
flops and 64 match flops under ``g_bank[b].u_bank``, and none of the old
shared registers:

.. list-table::
   :header-rows: 1

   * - Synthesis of ``ipp_group``
     - Commit 984fe73
     - G22
   * - Cells
     - 47,236
     - 50,196
   * - Flops
     - 10,707
     - 11,979
   * - Clock gates
     - 38
     - 70
   * - Cell area without the banks (um2)
     - 6,863
     - 7,399

Function
--------

We ran ``make four-state`` and ``signoff run --only lock,design,bench -j 3``
on ``ipp_group``. The four-state run passes at both levels. Eleven bench
runs pass and ``line_rate`` fails as before::

  fail run/test=line_rate: BENCH FAIL: port 0 sw_valid fell inside a packet, after: [cycle 17566]
  figures: bench_lookups_per_kcycle=500 bench_retry_probe_pct=10.01 bench_grant_to_data_cycles=8 bench_lookup_latency_cycles=16

In a scratch copy whose ``line_rate`` leaves out the reordering case (the call
of ``cross_vl_reorder`` removed, not committed), ``signoff run --only
bench,coverage,mutants -j 3`` passed all twelve runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 4fc7bfb
     - G22
   * - Lines covered
     - 99.94% (1,565 of 1,566)
     - 99.94% (1,565 of 1,566)
   * - Branches covered
     - 99.68% (622 of 624)
     - 99.68% (622 of 624)
   * - Mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 18 of 20

The uncovered points and the five survivors are the same as before. One
mutant fell in the changed code, a bit of the route OR after the banks'
flops stuck at 1 (``spine_subtable.v:98``), and ``bank_flows`` caught it,
so no test was added.

G22
---

G22 is the committed flow run by make from synthesis to the route stage, on
P27's views as in G20, with NUM_CORES at 6. The first global route ended as
follows, in 26 minutes against G20's 42::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4             1003947        309881           30.87%             3 /  0 / 174
  M5             1047131        473049           45.18%             1 /  2 / 121
  M6             6804262        842820           12.39%             4 /  1 / 935
  M7             7338581        501358            6.83%             0 /  3 / 213
  Total         18457965       3046228           16.50%             9 /  8 / 1543

Every entry of the congestion report lies in the spine, 787 horizontal and
332 vertical (G20 264 and 326), at y 100 to 180 um beside banks 2 and 3. The
horizontal edges over the bank columns (379 over A, 337 over B) have 8 or 9
tracks and carry mostly sub-table A's read data.

The placer put sub-table B's copies for banks 0 and 1 beside their banks,
and every other copy north of the banks, with its compares. The sinks of the
read data nets, traced through buffers on the tree database (the banks span
y 2 to 198 um, bank 0 at the south end):

.. list-table::
   :header-rows: 1

   * - Bank
     - Sinks, G20
     - At y 200 um and above, G20
     - Sinks, G22
     - At y 200 um and above, G22
     - Median y of the key copies, G22 (um)
   * - A, bank 0
     - 1,008
     - 432 (43%)
     - 880
     - 367 (42%)
     - 202
   * - A, bank 2
     - 1,008
     - 435 (43%)
     - 879
     - 667 (76%)
     - 233
   * - B, bank 0
     - 1,008
     - 940 (93%)
     - 880
     - 88 (10%)
     - 74
   * - B, bank 1
     - 1,008
     - 940 (93%)
     - 880
     - 88 (10%)
     - 95
   * - B, bank 2
     - 1,008
     - 940 (93%)
     - 879
     - 667 (76%)
     - 221

The route flops of all eight banks stand at y 240 to 280 um, beside the
contexts. Of A's 576 compare nets, 542 reach y 200 um (309 in
G20), and of B's, 288 (576). 3,635 nets cross y = 170 um within the spine
(G20 3,626), 850 of them straight from a bank pin (1,015). At y = 150 um
the read data nets fell from 1,293 to 1,115, while 380 key nets to the
copies in B's banks 0 and 1 and more context logic took their place.

Cause
-----

A copy is pulled two ways. Its key arrives from the port's context, and
every key net reaches the copies of all four banks of its sub-table. Its
compares read 144 read data bits from the bank's pins. A copy beside
bank 0 makes the key net span the column, and a copy in the north makes the
read data nets span it, so the wire length is about even either way and the
placer has no reason to prefer the bank. The timing paths at both ends of a
copy, the key from the context and the results to it, lead north as well,
where the contexts of ports 1 and 2 stand. The maintenance read does not
pull, since the read data bits that only it reads have no sink at y 200 um
and above.

Before the route stage's repair, the read from A's bank 0 to its match flops
in the north was -106.9 ps. After the repair the compare paths meet setup
(+7.8 ps, bank 0 of A to ``slot1_match[1]``), and no path from the new result flops
is among the 20 worst endpoints, the last of which has +11.0 ps. The worst
path runs from ``u_port0``'s ``probe_req_valid`` across ``u_port1`` to the
store gates of port 0's contexts, with 131 ps in one wire and a 301 ps slew
at the gate::

  622.7 1149.8 v u_port0/probe_req_valid (ipp_port)
  131.0 1322.6 v place28906/Y (BUFx12f_ASAP7_75t_SL)
  100.2 1564.5 v u_spine.g_port[0].u_context.g_store[5].u_store_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                 -86.9   slack (VIOLATED)

The same path read -116.8 ps after the tree, where G20 met setup.

Trials
------

G22b held each bank's 256 key, 28 length and 8 match registers in the
channel beside the lower half of the bank (where the read data pins are),
through the flow's ``place_registers`` step, 2,336 registers in all. The
placer's first routability pass estimated 2,942 (G22 2,110). Global
placement then diverged as in G21a and G21b, with the overflow rising from
0.30 to 0.87 and the wire length from 1.8e6 to 3.1e7 um, and it was stopped
at iteration 3,000, with no database.

G22c held only the 64 match registers, in the lowest 12 um of each bank's
channel edge. Placement converged, but the key copies and compares stayed in
the north (568 of A's 576 compare nets reach y 200 um, G22 542), so the
compare outputs now run south to the held flops. The spine's cells moved
north (8,062 cells beside banks 2 and 3 at y 100 to 200 um, against 9,756
in G22), and port 0's contexts split between y 0 to 100 um and the north
end. The first global route
overflowed 416 edges (M6 243, M5 58, M7 55, M3 36, M4 18, M2 6), all in the
spine, but the setup repair ended at -101.1 ps (TNS -3.0 ns) on
``u_port0``'s probe paths into port 0's contexts, from -150.2 ps on 984
endpoints. Neither placement step is kept in the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - G20
     - G22
     - G22c
   * - Overflowed edges, first global route
     - 577
     - 1,543
     - 416
   * - M6 / M7 / M5 / M4 / M3 / M2
     - 321 / 77 / 62 / 46 / 59 / 12
     - 935 / 213 / 121 / 174 / 67 / 33
     - 243 / 55 / 58 / 18 / 36 / 6
   * - Wire length (um)
     - 1,928,424
     - 1,984,838
     - 2,026,758
   * - Setup at SS, placement estimate (ps)
     - +2.1
     - +1.9
     - +0.1
   * - Setup at SS before the route stage's repair (ps)
     - -117.2 (TNS -6.6 ns)
     - -115.0 (TNS -28.8 ns)
     - -150.2 (TNS -60.4 ns)
   * - Setup at SS after the repair (ps)
     - -21.7 (TNS -0.06 ns)
     - -86.9 (TNS -0.34 ns)
     - -101.1 (TNS -3.0 ns)
   * - Hold at SS after the stage (ps)
     - -81.2
     - -92.7
     - -127.1

What follows
------------

The copies are needed for the compares to stand beside their banks, but the
placer does not put them there on its own, and holding the copies breaks
global placement. With G21 this makes three attempts at the spine's
overflow by placement and by the registers (G21a and G21b, G22, G22c), and
the class stays open. What is left is a bank arrangement in which the copies'
pull and the banks' pins agree, such as banks at the north end of the spine
beside the contexts, or a placement step that holds cells without the
routability mode's divergence. Neither was tried.

Not checked
-----------

No detailed route, sign-off run or gate-level simulation was made on the new
RTL. The overflow columns are those of the first global route. The edge
counts by place come from the entries of the congestion report, which the
router writes for the first route, and differ a little from its totals. G22c
is one placement with one change, so its lower overflow cannot be told
apart from the placer's spread between runs. Timing figures rest on the
SRAMs' typical views and the partition's abstract, and are estimates.
