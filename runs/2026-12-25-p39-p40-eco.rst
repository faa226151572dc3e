P39's sign-off and the ECO stage of P40
======================================

Run P39 (commit 1356ddb: the header flops at the link pins) was taken
through the ECO and finish stages, the GDS and the views, and signed off
with ``--record`` from a checkout of commit c6b5e0a, whose flow and RTL
equal commit 1356ddb's. The excerpt is ``runs/excerpts/p39_signoff.txt``.

P39 at sign-off
---------------

The ECO stage's detailed route converged with no violation after 7
iterations. The finish stage read -20.6 ps of setup at SS (TNS -0.14 ns)
and -37.0 ps of hold at FF. Sign-off passes 25 checks, among them DRC, LVS,
routing, IR, gate-level simulation, the rtl comparison and mutants, and
misses three:

.. list-table::
   :header-rows: 1

   * - Check
     - P37
     - P39
   * - slack: setup at SS
     - -62.7 ps, 44 endpoints, TNS -0.66 ns
     - -32.0 ps, 22 endpoints, TNS -0.31 ns
   * - slack: hold at FF
     - -13.4 ps, 8 endpoints
     - -30.7 ps, 8 endpoints
   * - electrical: slew over 0.32 ns
     - 2 pins, 0.3207 ns
     - 2 pins at SS and TT, 12 at FF; 0.4837 ns
   * - clocks: clock-pin slew at TT
     - 47.1 ps, pass
     - 66.9 ps, 5 pins over 60 ps

Each miss was traced on P39's final database.

- **Setup and hold at the header flops.** Every setup miss but one, and the
  worst hold miss, lie on ``u_parse.head_mapped_vl[*]`` and
  ``head_refused`` from ``link_data[500]`` (an SL bit). The ECO stage's
  hold repair put one BUFx2 (``hold25281``, 74 ps at SS) before 24 loads of
  that pin's branch, which took the flops' longest paths to -32.0 ps, and it
  still left the shortest at -37.0 ps, since the D pin of
  ``head_mapped_vl[1]`` had -2.6 ps of setup. On that hold path the NAND
  gate's input that starts the short branch had +167.3 ps of setup. The SL2VL
  multiplexer leaves the pin's net by several such branches.
- **Slew at the clock gates' SE pins.** ``wire24915``, a BUFx24 that the ECO
  stage's slew repair had put on the scan-enable net, drives three clock
  gates' SE pins over a new net of 44 fF and 8.8 kOhm (M2 and M3). The
  repair timed that net with no wire, since the extraction predates it. The
  twelve pins at FF (0.325 ns) hang on ``wire25056``, a BUFx16f of the same
  repair driving 68 loads. P37's two slew pins sat 124 um from ``wire25237``,
  a BUFx3 of the same repair: one class in both runs.
- **Clock slew.** All five pins over 60 ps, and all 16 leaf nets over 50 ps
  at SS, belong to the record gates (``u_queue.g_record[*].record_clk``). Each
  leaf buffer stands at one end of its registers, up to 38 um away, and the
  router runs the last stretch on M2 and M3 (3.6 kOhm, 17 fF): the buffer's
  output slew is 12.7 ps, the far register's 66.9 ps. The extraction before
  the ECO stage's route gives the same net within 2%, so the tree stage
  placed it so.

The flow's finish stage and sign-off agree within 0.1 ps on
``u_config.slot_data[74]`` (-20.6 ps, a long net from a placement buffer
into the slot multiplexer), the fifth worst setup endpoint at sign-off.

Changes to the ECO stage
------------------------

Commits 315b285 to aa1e774, each tried as below.

- The hold repair keeps 20 ps of setup (``-setup_margin 20``), so that it no
  longer delays an endpoint at its common input.
- A path hold (``repair_path_hold`` in ``flow/input_hold.tcl``) takes each
  endpoint still missing hold, walks its worst hold path, and puts one delay
  cell at the input pin with the most setup slack on it. The cell is the
  smallest of BUFx2, HB2xp67 and HB4xp67 whose fast delay covers the miss
  plus 10 ps, where the pin's setup slack less the cell's slow delay keeps
  20 ps. The delays come from ``report_dcalc`` on P39's block: BUFx2 15 to
  17 ps at FF and 32 to 34 ps at SS, HB2xp67 26 to 31 and 54 to 59 ps,
  HB4xp67 36 to 41 and 67 to 82 ps, unloaded. Other loads of the same net
  that miss hold share the cell only while the setup slack at its output,
  timed with their pins, keeps the margin.
- The tree stage's input hold no longer runs in the ECO stage. It puts a
  BUFx2 after an input's port buffer and counts 15 ps for it against the
  input's setup slack, where ``report_dcalc`` gives 32 to 34 ps at SS. The
  tree stage still runs it with that figure (``flow/ipp_port/settings.tcl``),
  which is listed as a weakness and not changed, since that would rebuild
  the partition from its tree.
- A leaf buffer or inverter of the clock tree whose registers see more than
  50 ps of slew at the slowest loaded corner moves to the median of its
  loads (not where it clocks a macro), and the legalizer places it. On P39's
  routed database this moves 16 drivers.
- The slew is repaired a second time on every net's global route, in a
  session of its own (``flow/eco_route.tcl``) that routes the repaired
  database globally from scratch and then in detail.
- ``flow/input_hold.tcl`` is now an input of the tree and ECO stages' keys
  at both levels, where both had sourced it without keying it.

Trials of the path hold on P39's final database, with its own extraction
and the new cells timed without wires:

.. list-table::
   :header-rows: 1

   * - Form
     - Cells, passes
     - Hold at FF after (ps)
     - Setup at SS after (ps)
   * - every endpoint under +10 ps, one cell on the best pin, 4 passes
     - 1,532 in 4
     - -26.8
     - -20.6 (unchanged)
   * - endpoints under 0 ps only, otherwise the same
     - 23 in 4
     - -26.8
     - -20.6
   * - shared among the net's failing loads, untested
     - 20 in 7, then 4 in 4
     - 0.0
     - -20.6
   * - one load a cell, 10 and 20 passes
     - 45 in 10, 66 in 20
     - -7.8, -3.6
     - -20.6
   * - shared while the cell's output keeps the margin (committed)
     - 30 in 10
     - 0.0
     - -20.6

The second form looked converged only because the cells' new nets had no
wires: run P40 showed it shared an HB4xp67 among 13 loads.

Trials of the second slew repair, each stopped and rerun:

- from placement estimates (run P40): the SE net read 76.5 ps and passed,
  and reached 0.4785 ns at sign-off;
- from global-route estimates after the incremental router's window (P40's
  first attempt): RSZ-0074, routes only for the nets it took again;
- after a full global route in the same session (P41's second attempt):
  RSZ-0074 again, most pins without a route;
- repairs without the incremental window (a trial on P39's final database):
  the setup repair crashed in the router (signal 11 in
  ``GlobalRouter::getPinGridPositions``);
- a session of its own (committed): the SE net reads 535.3 ps from its
  global route (a trial on P40's final database), and only the two SE pins
  violate.

P40: the ECO stage of commit 285c80d on P39's routed database
-------------------------------------------------------------

P40 reran the ECO stage of commit 285c80d (leaf drivers moved, path hold
shared without the test, input hold, slew repaired again on placement
estimates) on P39's routed database, then the finish stage, the GDS and the
views, and ``signoff run --only clocks,electrical,slack``. Its detailed route
converged with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - P39
     - P40
   * - clocks
     - 66.9 ps at TT, 5 pins over 60 ps
     - pass
   * - setup at SS, sign-off
     - -32.0 ps, 22 endpoints
     - -92.2 ps, 34 endpoints
   * - hold at FF, sign-off
     - -30.7 ps, 8 endpoints
     - -8.5 ps, 2 endpoints
   * - slew over 0.32 ns
     - 0.4837 ns at the SE pins
     - 0.4785 ns at the same pins

Moving the 16 leaf drivers closed the clock slew. The worst setup path ran
through an input-hold BUFx2 of 46 ps after ``link_data[500]``'s port buffer
and an HB4xp67 of the path hold shared by 13 loads at 163 ps; the worst
hold miss is ``u_parse.header_second[127]`` to
``u_config.g_entry[1].data[127]``, a direct flop-to-flop path that the new
route left 8.5 ps short.

P41: the ECO stage of commits a8fcda3 to 1a2871d on P39's routed database
------------------------------------------------------------------------

P41 ran the ECO stage's first session (``flow/eco.tcl``) of commit aa1e774
through make on P39's routed database. Its second session
(``flow/eco_route.tcl``) stopped three times with RSZ-0074 and was changed
each time (commits fe62761, 8bc713d, 1a2871d); the last form ran by hand on
the first session's database, with the stage's environment, and make then
took the finish stage, the GDS and the views on from it. ``flow/eco.tcl``
is the same at commits aa1e774 and 1a2871d. The stage's figures:

- clock leaf drivers moved: 16;
- hold repair: 3 buffers; path hold: 55 cells in 12 passes;
- the second slew repair on global routes: 99 violations, 160 buffers in
  98 nets;
- detailed route: 40,413 violations after the first iteration, 7,461,
  5,961, 315, 40, 8, and 1 from iteration 9 to the router's last (60); the
  one left is an M2 spacing between a new net and the macro
  ``u_filter.g_macro[1]`` at (31.09, 52.22) um.

.. list-table::
   :header-rows: 1

   * - Check
     - P39
     - P41
   * - slack: setup at SS (sign-off)
     - -32.0 ps, 22 endpoints, TNS -0.31 ns
     - -30.9 ps, 40 endpoints, TNS -0.35 ns
   * - slack: hold at FF (sign-off)
     - -30.7 ps, 8 endpoints
     - -7.7 ps, 34 endpoints (-1.6 ps at TT)
   * - finish stage, setup / hold
     - -20.6 / -37.0 ps
     - -25.5 / -15.3 ps
   * - electrical
     - 2 pins over at SS, 12 at FF
     - pass
   * - clocks
     - 66.9 ps of clock slew at TT
     - see the excerpt

The slew fixes hold: every pin is within its limit. The timing misses are
now spread: 12 of the 40 setup misses are still link pins into the header
flops (``link_data[501]`` to ``head_mapped_vl[2]``, -30.9 ps), whose path
carries two path-hold cells in series, an HB2xp67 that drives 9 loads at
96 ps and 112 ps of slew and an HB4xp67 of 106 ps. The ECO stage timed the
shared cell with its loads' pins but no wire, and the new route costs that.
The others run into the filter's hash clock gate (-25.5 ps), the filter's
hash positions from ``u_lookup.replay_valid`` (-14.5 ps), and the store
FIFO's tags (-12.8 ps), and they move from run to run, since the ECO stage
routes the whole block again. The hold misses (-7.7 ps) are scan and data
inputs of ``u_rx`` with ample setup slack, which the new route took below
the repair's margin.

A fix stage on the final database, repairing the last misses and routing
again only the nets of new, resized and moved cells, was tried three times
on P41 (script kept outside the repository): with the incremental global
router opened first, the setup repair stopped with RSZ-0074 on a net whose
tree from the final wires reached 1 of 48 pins, with and without the
database's guides cleared; without the router and with sizing moves only,
the router's database callback crashed on the first resize (signal 11 in
``GlobalRouter::addDirtyNet``). It is not committed.

What is left
------------

- The header flops' window. ``head_mapped_vl`` is the SL2VL multiplexer of
  the SL bits at the pins, whose selects reach its last level in one gate
  and its first in four, so a pin's shortest and longest paths into one flop
  differ by more than the window between its budgets, and the hold cells on
  the short branches cost setup once routed. Holding the SL bits themselves
  at the pins and mapping them a cycle later would take that spread out of
  the pins' paths; it is not done.
- The ECO stage's reroute of the whole block moves paths by up to about
  40 ps after its repairs; a repair that routes only the touched nets again
  needs a form that the tools accept.
- The router's one M2 spacing marker beside ``u_filter.g_macro[1]``.
- The tree stage's input hold counts 15 ps for a BUFx2 where
  ``report_dcalc`` gives 32 to 34 ps at SS (settings of the partition).
