P55 to P57: the partition on the new request path
==================================================

The request path of run record "Request path at line rate on one VL" and the
south and north budgets of commit 8017bea (400 ps for the link pins, 490 ps
for ``sw``, minimum -20 ps) were laid out from synthesis. The machine had no
build left from earlier sessions, so every run starts from the RTL.

Grant input into the prepared pairs
-----------------------------------

The first placement (P55a, commit 0f02749 with the earlier budgets) read
-17.9 ps at SS, TNS -577 ps, from ``arb_gnt_vl`` through the launch pick and
an 8-way request multiplexer into the order entry and request flops. Commit
fbf2c27 forms both round-robin picks and their requests from flops, so the
grant input only steers the last selects. P55 (that RTL, the new budgets)
then placed at -6.9 ps, but after the tree it read -49.3 ps, TNS -15.4 ns,
on the 544 bits of the prepared pairs::

    Startpoint: arb_gnt_vl[0] (input port clocked by clk)
    Endpoint: u_egress.prepared_entry[2][48]$_DFFE_PP_
        330.0  814.4 ^ input external delay
               1363.0   data arrival time
               -49.3   slack (VIOLATED)

The pair's write enable was the arrival unless the same cycle launched it
from an empty pair, so it followed the launch and the grant input. Commit
5b42ee9 writes every arrival into the pair and lets every launch pop the
head, which is the arrival itself when the pair was empty. The requests are
the same (bench 15 of 15, ``lookups_per_kcycle`` 485.6), and P55 was
stopped in its route stage.

P56
---

Commit 5b42ee9 with the budgets of commit 8017bea, on 6 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
   * - Placed
     - +3.2
     - 0
     - -26.3
   * - Tree
     - -4.7
     - -0.005
     - -74.4 at SS
   * - Route stage
     - -26.9
     - -0.31
     - -187.4 at SS

Synthesis gave 100,004 cells against 95,697 for the first version of the
path without the held routes. The global route left no overflow after its
extra iterations (47% of the routing resources used, 1,428,686 um). The
route stage's worst setup paths run from ``u_egress.gnt_vl[1]`` to the
reader's registers, as in the earlier layouts. Its hold misses are
``link_data`` into the header flops (``u_parse.head_arrival[0]`` worst),
which the tree clocks 88 ps late on their early branch, and which the
minimum of -20 ps now lets change 20 ps before the mean clock. The tree
stage's input hold step added no delay cell.

P56's detailed route converged with no violation after 9 iterations (47,468,
8,585, 6,944, 429, 54, 6, 5, 5, 0) in 1 h 9 min at a peak of 20.5 GB, on a
machine loaded by a CI rehearsal. P56 is superseded by P57, and its routed
database was not taken further.

P57: the header flops without their late clock
----------------------------------------------

The late clock was set so that ``link_data`` met its budget of 560 ps. At
400 ps the header flops have room on their early branch, and the late clock
only costs hold. P57 is P56's synthesis netlist with ``clock_late_registers`` taken out
of the settings, which the commit after this record's adopts, and the flow
scripts of commit a3eabf6. Its placement equals P56's (+3.2 ps of setup,
-26.3 ps of hold, TNS 0 and -2.65 ns), which shows that the scan-flop test
and the one-corner sessions of those scripts leave the placement as it was.

.. list-table::
   :header-rows: 1

   * - After the tree
     - P56 (late clock)
     - P57 (no late clock)
   * - Setup at SS
     - -4.7 ps
     - +0.6 ps
   * - Hold at SS
     - -74.4 ps (TNS -0.27 ns)
     - +5.0 ps (TNS 0)
   * - Buffers ahead of early branches
     - 2,245
     - 2,245
   * - Area added by the hold repair
     - 2.0%
     - 2.0%

The two trees differ only in the header flops' four late buffers on each of
their 8 nets, and without them the tree stage's hold repair meets every
endpoint. P57's route stage was
running when this record was written.

Not run
-------

The ECO rounds, the finish stage, the views and sign-off have not run on
this RTL. P56's stages ran on the scripts before commits 1febba5 and
684cbd4 and with the late clock, so P57 is the run that the committed chain
continues.
