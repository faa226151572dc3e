P28 and P29: timing repair at global route, the partition's IR pairs and the clock across macros
================================================================================================

Run P27 met setup after the tree (+0.2 ps) and missed it by 241.5 ps at
global route and by 245.1 ps after detailed routing. The global routes'
estimate was within 4 ps of the extracted route, while placement's estimate
was 245 ps off. The ECO stage of run P27e repaired against the extracted
wires and expected -74.4 ps, and the new route it made gave -222.7 ps. This
record covers the timing repair moved to global route, the ECO stage's
repair on the global routes, and two studies made on P27's databases for the
partition's IR drop and clock tree, judged at global route in P29 and P29b.

Worst path of P27
-----------------

The worst path runs from ``u_queue.g_half[1].u_write_queue.full`` through
the egress's read issue to the address pins of half 0's four buffer macros.
Its last net, one address bit for all four macros, takes 222 ps behind a
``BUFx24``::

     4   40.7   41.9  221.9 1495.5 v wire24142/Y (BUFx24_ASAP7_75t_L)
                85.6   33.0 1528.5 v u_queue.g_half[0].g_macro[3].u_ram.u_macro/addr_in[2] (fakeram_256x128)

Its driver stands at (78.5, 115.6) um and its loads at y 89.3 um, at
x 18.9, 38.9, 76.3 and 96.3 um, in the two channels of the south row's
face-to-face pairs. The routing layers are M2 to M5, the macros block M1 to
M4, and M5 runs north, so the net can cross from the east pair's channel to
the west pair's only on M2 or M4 below or above the row. Placement estimates
such a net as a straight Steiner tree, which is why it met timing there.

Repair at global route
----------------------

The first try of P28 ran setup and then hold repair in the global route's
own process, after the router's incremental pass, as the stock flow does.
Setup went from -241.5 to -82.5 ps (TNS -238.9 to -55.5 ns, 2,440
endpoints left) in 32 minutes. Hold repair then ran for 50 minutes without
ending, and a stack sample showed it in the router for each hold buffer::

  #0  grt::FastRouteCore::getOverflow3D()
  #3  grt::GlobalRouter::updateDirtyRoutes(bool)
  #4  est::EstimateParasitics::updateParasitics()
  #5  rsz::RepairHold::makeHoldDelay(...)

It was stopped. Two other forms failed:

- The repair inside the router's incremental mode, in the global route's
  process, stopped at once with ``EST-0005`` (no routes for the estimate
  after ``global_route -start_incremental``).
- A stage of its own that read P27's global-route database and entered the
  incremental mode on the saved guides placed 110 hold buffers in under a
  minute in a test, but its setup repair stopped within minutes::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net24138. The following pins are not covered: wire24138/Y .
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (47, 333) usage=65535 limit=2500

  ``wire24138`` is a repeater that the electrical repair at global route
  added, and the saved guides of its net do not reach its output pin. Why
  the router's incremental pass left them so was not looked into.

The global route stage therefore repairs setup only, in its own process
after the incremental pass, with a margin of 10 ps, and hold stays with the
clock-tree and ECO stages. The same test on P27's routed database showed
that the global routes' estimate replaces the extracted parasitics once it
is made (-245.1 ps from the SPEF, -241.5 ps from the guides), so an ECO
repair on the global routes would be possible, but it would meet the same
guides and was not tried.

P28 results
-----------

P28 is P27's tree database through the global route stage of this record
and the detailed route.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - global route and electrical repair (as P27)
     - -241.5
     - -238.9
     - -179.7
   * - after the setup repair (estimate before rerouting)
     - -82.5
     - -55.5
     -
   * - after the incremental route (the stage's report)
     - -109.5
     - -62.5
     - -179.7

The repair resized 320 cells, added 79 buffers, cloned 36 cells and
removed 5 buffers (+0.1% area), and left 2,440 endpoints. The global
route's overflow stays at 180 edges. The worst path now starts at
``u_egress.last_beat`` and ends at the data inputs of half 1's write-queue
entry 0. The egress's read issue decides whether a half's write queue pops,
and each entry's load select, which follows from the pop, fans out to the
entry's 520 data bits through a buffer tree along the macro row::

     5   23.2  173.6   48.0 1011.8 ^ _088372_/Y (NAND2x2_ASAP7_75t_L)
     3   32.0   26.2  115.3 1127.1 ^ place13487/Y (BUFx16f_ASAP7_75t_L)
     3    7.1   22.4  130.8 1257.9 ^ rebuffer24678/Y (BUFx12f_ASAP7_75t_L)

The detailed router converged as in P27: 40,901, 6,863, 5,934, 199, 35,
5, 5, 1 and 0 violations over iterations 0 to 8, in 26 minutes at a peak of
19.6 GB, on 1,100,377 um of wire (P27: 1,099,604 um, 0 after iteration
10). The finish stage, with ``eco.odb`` a copy of ``routed.odb`` as in P27,
timed the extracted route:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Hold TNS (ns)
   * - P27
     - -245.1
     - -245.4
     - -120.8
     -
   * - P28
     - -99.5
     - -62.2
     - -124.6
     - -22.9

The worst setup path after routing runs from
``u_config.reg_prefix_len[6]`` to ``u_filter.hash_position[0][8]``, and the
worst hold path is P27's, inside ``u_config.g_entry[0]`` at FF, which the
route stage does not repair. The figures and the router's counts are in
``excerpts/p28_finish.txt``.

The partition's IR pairs (study on P27)
---------------------------------------

Sign-off read 0.500% on VDD at the result RAM and 0.521% on VSS at clock
buffers near (93.8, 229.0) um on P27. The study rebuilt the grid of P27's
routed database in memory with each change and ran sign-off's own IR
scripts on a copy (the odb path changed only). The unchanged grid gave
exactly sign-off's figures (3.501 and 3.647 mV).

- The result RAM draws 3.99 mW in sign-off's power list. The check puts it
  at the middle of the RAM's M4 pins, which the east column's pairs cross
  0.9 and 1.9 um away, behind 0.096 um of M4 and two V4 cuts.
- The VSS spot is the east end of a row segment, 2.2 um past the last VSS
  strap at x 92.1 um, beside ``u_queue.g_half[1].g_macro[3]``. Four clock
  and repair buffers there share one VSS rail between two rows, while their
  VDD current splits over two rails.
- More via columns change nothing, since the 0.12 um strap's width limits
  the cuts.

.. list-table::
   :header-rows: 1

   * - Change (in memory on P27's routed database)
     - VDD (mV)
     - VSS (mV)
     - M5 tracks taken
   * - none
     - 3.501 (0.500%)
     - 3.647 (0.521%)
     - 0
   * - 0.12 um pair at the row ends (x 93.8 to 94.2 um)
     - 3.501
     - 3.271
     - 8
   * - row-end pair and a 0.408 um pair over the result RAM
     - 3.088 (0.441%)
     - 3.032 (0.433%)
     - 28

The second line of the table is not fed at landings of its own, since the
feed points come from the group's grid, so the figures understate the
change.

The clock across macros (study on P27)
--------------------------------------

91 of sign-off's 96 clock slew misses on P27 (415.4 ps at TT on
``u_config.g_entry[0].tail[1]``) lie on leaf nets whose driver and a sink
stand on opposite sides of a macro. After the global route's 30 congestion
iterations such a net of 34 um was 348 um long, mostly on M2 and M3. The
clock gates' 40 um squares straddle the SRAM columns, and the tree builder
clusters registers by distance. One gate copy of ``u_rx.u_data_gate`` held
registers at y 80 to 100 and 171 to 207 um, on both sides of the buffer
rows, which put ``u_rx.rx_data[8]`` 115.3 ps after the mean at SS. The
study split the gate squares at the SRAM columns and gave registers across
a macro from their leaf a buffer on their own side (trials P27-clock-a and
P27-clock-b from P27's placement, tree stage and a global route of three
iterations):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock-pin slew at TT, worst (pins over 60 ps)
     - Port skew at SS, all / without ``u_parse.pkt_*``
     - Hold buffers
   * - P27
     - 80.8 ps (17)
     - 101.8 / 89.9 ps
     - 4,896
   * - squares split (a)
     - 93.4 ps (24)
     - 99.2 / 22.3 ps
     - 5,445
   * - a and far-side buffers (b)
     - 52.1 ps (0)
     - 97.0 / 19.5 ps
     - 5,448

The 13 ``u_parse.pkt_*`` registers are clocked 88 ps late on purpose (their
link pin's budget), so sign-off's configuration now lists them under
``[[timing.offset]]``.

Judgement at global route (P29, P29b)
-------------------------------------

Both trials change the grid, so placement ran again from the power grid, and
P29b shares P29's placement. The overflow is that of the global route's 30
congestion iterations, before any repair, as for P27.

.. list-table::
   :header-rows: 1

   * - Run
     - Changes
     - Tree WNS / hold (ps)
     - Overflowed edges after 30 iterations
   * - P27
     - commit 8f4bb5e
     - +0.2 / -45.5 (FF)
     - 180 (M4 41, M5 137)
   * - P29
     - IR pairs, squares split, far-side buffers
     - -38.2 / -6.1
     - 741 (M2 120, M3 58, M4 300, M5 263)
   * - P29b
     - IR pairs only
     - -60.0 / -8.6
     - 491 (M2 29, M3 58, M4 237, M5 167)

P29's overflow lies over filters 2 and 3 (x 50 to 100 um, y 20 to 80 um),
409 of the report's 527 edges at gcells with no capacity, and the nets
named most often are the key store's gated clock nets, routed straight over
the filters. The tree's setup misses in both trials are the link inputs
into the receive stage's gate copies and the class flops, which placement
moved.

Neither change goes into the flow yet. On the same placement the clock
changes added 250 edges (P29 against P29b). In both runs all the overflow
lies in the filter band, where the key store's gated clock nets cross
filters 2 and 3; which of the clock changes added the crossings was not
traced. With the IR pairs the placement itself changed, and
its overflow lies again at the key store's clock nets over the filters, as
in run P26 (63 detailed-route violations, most of them there), while P27's
placement happened to route. The pairs' own share of the 491 edges is
therefore not known. The key store's clocks across the filters come first:
the key flops and their gates need to stay on one side of each filter
before either change can be judged.

What was not done
-----------------

- P28 started from P27's tree, so the repair at global route has not been
  run after a new placement.
- P28 has no ECO stage and no sign-off run; its figures after routing are
  the finish stage's.
- The IR and clock changes were judged at global route only, with no
  detailed route, DRC or sign-off, and each was measured on P27's database
  by its own study; the stack sample and the guide failure were not
  followed into the router's code.
