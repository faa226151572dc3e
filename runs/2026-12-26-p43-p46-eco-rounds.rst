ECO rounds with kept guides (P43 to P46)
========================================

Runs P43 to P46 start from P39's routed database (commit 1356ddb's RTL
and stages up to the detailed route) and change only the ECO stage. Each
section names the commits whose ECO scripts made it.

Why P41's ECO moved untouched paths
-----------------------------------

P41's second session routed every net globally afresh and then in detail,
so paths that no repair had touched moved by up to about 40 ps between the
repair's figure and sign-off. The detailed router reads each net's guides
from the database. P41's repaired database (a trial script run on it) held
guides for 103,872 nets; the 49 nets without guides each have one pin (the
SRAMs' unused read bits and ``cfg_wr_addr[11]``). With every signal wire
destroyed and the guides kept, the global router, started incrementally,
found routes for every net but five clock nets: the leaf drivers that the
repair session moves had moved before its incremental window opened, so
their nets kept guides that missed the moved pins (EST-0026 on
``clkbuf_2_3__f_u_queue.g_record[28].record_clk`` and four more).

Commit 3f3cca6 therefore opens the repair session's incremental window
before the leaf drivers move, and the route session destroys every signal
wire, keeps the guides and repairs the slew on global routes started from
them.

P43: one round with the guides kept (commit 3f3cca6)
----------------------------------------------------

P43 ran the ECO stage of commit 3f3cca6 through make, then the finish
stage, the GDS, the views and ``signoff run --record`` (from a checkout that
moved to commit 91634b3 during the run; the two differ only in how the ECO
stage is split into stages, and sign-off reads none of it).

- The repair session's figures equal P41's (16 leaf drivers moved, 282 slew
  buffers, setup repaired to +37.0 ps against its 40 ps margin, 3 hold
  buffers, 55 path-hold cells in 12 passes): the repair is unchanged.
- The second slew repair, on the kept guides' global routes, found 31 slew
  violations and inserted 48 buffers in 30 nets, among them the SE net of
  ``u_parse.u_first_gate`` (535 ps estimated).
- Detailed route: 40,932 violations after the first iteration, then 7,611,
  6,048, 406, 137, 63, 31, 31 and none after iteration 8, in 24 min 54 s at
  a peak of 21.8 GB.
- Finish stage: setup -20.2 ps at SS (TNS -0.11 ns), hold -7.5 ps at FF.
- Sign-off (``runs/excerpts/p43_signoff.txt``): 24 checks pass, among them
  electrical (every slew), clocks (every item, so the pending row
  ``ipp_port:clocks`` failed as stale), LVS, IR, gatesim and mutants.
  Setup misses by 25.5 ps at SS (24 endpoints, TNS -0.21 ns), hold by
  7.5 ps at FF (2 endpoints, ``u_parse.header_second[127]`` to
  ``u_config.g_entry[1].data[127]``). Routing and DRC each hold one M2
  corner-to-corner spacing (M2.S.6) at (36.50, 4.38) um on ``net18620``, a
  scan-enable net of ``u_rx``, among a cluster of HB4xp67 hold cells at the
  south edge; the router reported none.

Against P41 the worst setup improved by 5.4 ps, the setup TNS by 40%, and
the hold misses fell from 34 endpoints to 2. The remaining setup misses are
the header flops from ``link_data[496:509]`` and ``u_config.fifo_head`` to
``u_config.slot_data[*]``.

P44: a second round (commits 91634b3 and 1f6663c)
-------------------------------------------------

Commit 91634b3 splits an ECO round into two make stages, a repair stage
(``flow/eco.tcl``, database ``repaired``) and a route stage
(``flow/eco_route.tcl``, database ``eco``), so that the repair session's
memory is free while the router runs and a round's route restarts alone,
and gives the partition a second round (``repaired2``, ``eco2``) on the first
round's extraction. The stage's name and its input reach the scripts as
``STAGE`` and ``FROM``.

P44 is P43's ``eco`` database taken through the second round. Its first
attempt at the route stage (commit 91634b3, guides kept, incremental global
route started on them) stopped in the second slew repair: the global router
built a tree from ``net14320``'s kept guides that reached 3 of its 4 pin
cells (RSZ-0074), although the guides, read back, cover every pin. Commit
1f6663c then routes every net globally afresh for the estimate only, as in
P41, and after the repair restores the saved guides on every net whose pins,
cells and places are unchanged (104,052 nets; 201 nets keep new guides).

- Repair stage: 4 leaf drivers moved, 29 slew buffers, setup repaired to
  +40.0 ps with one endpoint under its margin, 1 hold buffer, 29 path-hold
  cells in 6 passes.
- Route stage: 78 slew violations on the fresh global route, 120 buffers in
  78 nets. Detailed route: 40,715, 7,729, 6,475, 360, 70, 11, 11 and none
  after iteration 8, in 26 min 17 s at a peak of 25.2 GB.
- Finish stage: setup -34.8 ps at SS (TNS -0.09 ns), hold -3.5 ps at FF.
- Sign-off (``runs/excerpts/p44_signoff.txt``): 24 checks pass, hold among
  them at every corner, and electrical and every clock item (so the pending
  row ``ipp_port:clocks`` failed as stale again). Setup misses by 34.8 ps at
  SS (10 endpoints, TNS -0.12 ns, ``u_config.fifo_head`` to
  ``u_config.slot_data[79]``). Routing and DRC hold the same M2
  corner-to-corner marker as P43, at (36.50, 4.38) um on ``net18620``.

The header flops' paths met (+0.3 ps at ``head_mapped_vl[1]``), and every
remaining setup miss but one starts at ``u_config.fifo_head``.

Why the repair's figure was 75 ps off
-------------------------------------

P44's repair stage left ``u_config.slot_data[79]`` at +73.6 ps (its own
session, read again from its database and input extraction) and the routed
block read -34.8 ps. The difference sits on one net: ``place13243``
(BUFx5) drives ``_100891_`` (OA211x2) 137 um away. On P43's extraction, read
on P43's database, the wire delays the load pin C by 54.7 ps at 169.6 ps of
slew, and the gate then takes 99.5 ps: 154.2 ps in all. In the repair
session the setup repair had swapped the gate's inputs, so the net now ends
on pin B, which the extraction of the old wires does not name: the timer
gives the wire 0.0 ps to pin B and the gate 66.4 ps, 87.8 ps less on the
same wires. Routed again, the net took 165.1 ps.
The same holds for every net whose pins a repair changes: the nets of
inserted cells carry no estimate at all (EST-0027 in every repair session
since P28). A session that estimated every net from the placement ahead of
reading the extraction, so that the resizer would estimate again each net
it changes, stopped at the first repair (EST-0104, inconsistent parasitics
state; a trial on P44's database).

Commit 8dacf49 therefore lets the repair stage size cells only for setup
(``-skip_pin_swap -skip_gate_cloning -skip_buffering
-skip_buffer_removal``), where the extraction still holds, and adds a setup
repair to the route stage's session, on every net's fresh global route, with
every move allowed and a margin of 20 ps, as the route stage does.

P45: two rounds of commit 8dacf49
---------------------------------

P45 is P39's routed database through both rounds of commit 8dacf49 by make,
then the finish stage, the GDS and the views.

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1
     - Round 2
   * - repair stage: setup, sizing only (margin 40 ps)
     - 260 cells resized, +19.9 ps, 9 endpoints under the margin
     - 139 resized, +13.3 ps, 26 under the margin
   * - repair stage: hold repair, path hold
     - 5 buffers; 66 cells in 12 passes
     - 1 buffer; 38 cells in 12 passes
   * - route stage: slew on the fresh global route
     - 150 buffers in 95 nets
     - 66 buffers in 43 nets
   * - route stage: setup on the global routes (margin 20 ps)
     - 3 buffers removed, 49 resized, 40 inserted, 4 cloned, 24 pin swaps;
       +9.8 ps
     - 6 removed, 10 resized, 3 inserted, 1 cloned, 16 pin swaps; +20.4 ps
   * - guides kept, new
     - 103,708; 407
     - 104,178; 174
   * - detailed route (violations after each iteration)
     - 41,198, 7,605, 6,348, 282, 39, 3, 3, 0; 22 min 54 s, 25.7 GB
     - 41,078, 7,876, 6,374, 308, 61, 7, 7, 2 (iterations 8 to 13), 1
       (14 to 18), 0 after 19; 22 min 21 s, 25.7 GB
   * - extracted afterwards
     - setup -6.6 ps (3 endpoints, TNS -8.3 ps), hold -22.1 ps at FF
       (the next round's repair stage)
     - setup +20.0 ps, hold -29.8 ps at FF (finish stage)

The split closed setup: after the first round the extraction read -6.6 ps
where P43's one round had read -20.2 ps, and after the second +20.0 ps,
the route stage's margin. Hold did not hold: each route stage's setup
repair removed delay cells (3 and 6), and after the second round hold at
FF reads -29.8 ps from ``link_data[511]`` into ``u_parse.pkt_credit[3]``,
-27.5 ps into ``u_rx.rx_data[511]`` and -24.5 ps into
``u_parse.head_mapped_vl[1]``. Commit 3f29fce therefore lets the route
stage's setup repair remove no buffer, and gives the partition a third
round.

P45's sign-off run (``runs/excerpts/p45_signoff.txt``, with ``--record``)
passes 25 checks. Setup passes at every corner and mode, and so do
electrical, every clock item, routing (no marker: ``net18620``'s route
changed), DRC, LVS, IR, gatesim, rtl and mutants; clocks and routing failed
only on their pending rows, which nothing fails under. Only slack is open:
hold misses by 23.2 ps at FF (11 endpoints, TNS -0.17 ns,
``link_data[511]`` into ``u_parse.pkt_credit[3]``), 14.5 ps at TT (10) and
3.2 ps at SS (1, ``link_data[511]`` into ``u_rx.rx_data[511]``).

P46: a third round (commit 3f29fce)
-----------------------------------

P46 is P45's second-round database through the third round of commit
3f29fce by make, then the finish stage, the GDS, the views and ``signoff
run --record``. Rounds 1 and 2 are P45's (commit 8dacf49): make on commit
3f29fce would run them with the route stage that removes no buffer.

- Repair stage: no leaf driver moved; 10 slew buffers; setup sizing
  resized 39 cells, +21.6 ps with 2 endpoints under the 40 ps margin; the
  hold repair inserted nothing and left -25.2 ps at
  ``u_parse.head_mapped_vl[0]`` (RSZ-0064, held by its 20 ps of setup);
  path hold 21 cells in 7 passes.
- Route stage: 42 slew buffers in 32 nets on the fresh global route; the
  setup repair resized 8 cells and ended at +21.3 ps; guides kept on
  104,393 nets, new on 90.
- Detailed route: 41,235, 7,964, 6,397, 340, 66, 13, 13, then 2 from the
  8th iteration to the 36th and 1 (2 once) from the 37th to the 49th, its
  last; 26 min 19 s at a peak of 25.9 GB. The marker left is an M2 spacing
  between ``net25028`` and the macro ``u_queue.g_half[1].g_macro[1]`` at
  (38.87, 231.19) um: ``wire25028``, a BUFx3 of this round's second slew
  repair at (33.2, 197.1) um, drives ``_095720_`` 76 um north along the
  macro's west edge (at x = 38.88 um). P41's marker was of the same kind, a
  net of the ECO's own repair beside a filter macro.
- Finish stage: setup +11.0 ps at SS, hold -19.5 ps at FF
  (``link_data[511]`` into ``u_parse.pkt_credit[3]``).
- Sign-off (``runs/excerpts/p46_signoff.txt``): setup passes at every
  corner; hold misses by 12.3 ps at FF (14 endpoints, the same pin) and
  1.3 ps at TT (1); electrical fails at FF on 15 pins at up to 0.3272 ns
  against 0.32 ns (``_135351_/C``), which P45 passed; routing holds the router's marker
  (sign-off's routing check finds it at (38.87, 231.20) um), while DRC
  passes; clocks failed only on the stale pending row. 24 checks pass,
  among them DRC, LVS, IR, gatesim, rtl and mutants.

The third round halved hold at FF against P45, and cost an electrical item
and a routing marker that P45 did not have; P45 stays the partition's
sign-off reference.

Group
-----

G26's detailed route (commit 285c80d, P39's views) was started three times
in this work and stopped each time in its second iteration, to give the
partition's router the memory (the group's router reached 22 GB and the
partition's 25 GB, on 47 GB). Its first iteration left 30,481 violations
both times. The group has still not been detail-routed on this floorplan.

Weaknesses found
----------------

- The repair stage's hold repair and path hold insert cells whose nets are
  timed without wires, and the slew repair's buffers likewise; the route
  stage's second slew repair catches slew, but the setup lost to hold cells
  is seen only in the next round.
- The route stage's setup repair times every net from a fresh global route,
  while the detailed router follows the kept guides on unchanged nets.
- Single M2 markers that the router does not report (P41: spacing to a
  macro; P43: corner-to-corner) appear in about every other run.
