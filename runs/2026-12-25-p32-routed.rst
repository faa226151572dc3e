P32 to P35: the partition routed from P31, and the ECO stage's repair
===================================================================

Run P31 left the partition's global route without overflow and the route
stage's repair at -20.6 ps (TNS -0.59 ns). P32 takes P31's global-route
database through the detailed route, the ECO stage, the finish stage, the
views and a full sign-off run with ``--record``, all as committed in commit
1b95b0b. P33 and P34 run two changed forms of the ECO stage on P32's routed
database, and P35 a third.

P32: detailed route and sign-off
--------------------------------

The detailed route converged with no violation after 8 iterations (37,935
after the first) in 26 minutes on 12 threads, with a peak of 19.2 GB. The
three M4 shorts that P30d kept near the filters' west edges did not appear.
The ECO stage's own lines::

  [INFO RSZ-0038] Inserted 47 buffers in 47 nets.
  repair_timing -setup
       0* | ... |  -39.420 | -1060.0 | -2588.3 |  277 | u_parse.u_first_gate.u_icg_copy2/ENA
    final | ... |   -4.964 |  -818.4 |    -5.0 |    1 | u_rx.u_data_gate.u_icg/ENA
  repair_timing -hold
        0 | ... | -45.339 | -828.397 | u_parse.pkt_credit[2]$_SDFFCE_PP0P_/D
    final | ... | -40.766 | -328.371 | u_parse.pkt_vl15$_DFFE_PP_/D
  input hold: 20 delay cells after input buffers in 5 passes
  eco: 870 cells added, 911 cells new, resized or moved

Its detailed route reached no violation after 9 iterations (22 minutes, 23.3
GB). Sign-off agreed with the finish stage on setup (-46.8 ps in both).

.. list-table::
   :header-rows: 1

   * - Item
     - P28 ECO
     - P32
   * - Setup at SS
     - -114.6 ps, 1,611 endpoints, TNS -35.0 ns
     - -46.8 ps, 152 endpoints, TNS -1.93 ns
   * - Setup at TT / FF
     - met
     - met (+76.8 / +130.0 ps)
   * - Hold at SS / TT / FF
     - met / met / -11.3 ps
     - +4.6 / -9.2 / -19.5 ps (10 endpoints at FF, ``link_data[385]`` to
       ``u_parse.pkt_drop``)
   * - Port skew at SS / TT / FF
     - 120.8 / 95.5 / 82.3 ps
     - 43.2 / 33.8 / 28.9 ps (limit 47.1)
   * - Clock slew at TT
     - 430.2 ps, 93 pins
     - 53.4 ps, no pin over 60 ps
   * - Slew over 0.32 ns at SS / TT / FF
     - 132 / 89 / 94 pins
     - 36 / 3 / 1 pins, worst 0.404 ns at ``_095096_`` A2
   * - Static IR drop VDD / VSS
     - 0.500% / 0.516%
     - 0.440% / 0.540%
   * - Wire length
     - 1,107,010 um
     - 1,074,067 um
   * - Routing, DRC, LVS
     - pass
     - pass

Every clock item passes. The check therefore fails on the pending row of the
clocks, which must go: ``SIGNOFF FAIL ipp_port (not signed off): 20 passed;
failed: clocks; open: bench, coverage, mutants, gatesim, ir, slack,
electrical``. Bench, coverage, mutants and gatesim stay open on the
egress-gaps case alone. The lines of the run are in
``excerpts/p32_signoff.txt`` and its figures in ``runs/signoff.csv``.

The VDD drop at the result RAM fell from 0.500% to 0.440% with the strap pair
over it. The worst VSS drop moved to ``clkbuf_5_1_0_clk_regs`` at (71.28,
58.86) um, a clock buffer that the tree placed inside the east filter channel,
which the soft blockage keeps free of the placer's cells only. The channel is
8.2 um wide between the filters' halos, and its rows begin at x 70.578 um,
just inside the pair of M5 straps at x 70.56 (VSS) and 70.752 um (VDD). On
P34's power-grid database, 89 of the channel's VDD rails have a via stack to
their strap there, but only 29 of its VSS rails, so most VSS rails in the
channel draw their current from the next pair, 5.4 um east. Why the grid
generator left out the other 60 stacks has not been traced.

The worst setup path starts at ``u_queue.act_tag[1]``, whose clock arrives
80 ps after the capturing flop's (37.3 ps of it given back as
reconvergence pessimism). Its data go through a buffer of 57 loads whose wire
to one far load takes about 150 ps, which the line of the next gate
shows::

    57   52.4   87.2   58.7  787.9 v place16859/Y (BUFx6f_ASAP7_75t_L)
     1    0.6   27.9  196.4  984.2 v _109940_/Y (OA211x2_ASAP7_75t_L)

The hold misses are all on first-beat inputs into the class flops
(``u_parse.pkt_*``), which the tree clocks late on purpose. The hold repair
stops there (``RSZ-0064``), because a delay at the flop's input would break
its setup from the other inputs, and the input hold pass adds delay cells
only while the input's own setup slack allows.

Parasitics of the ECO's new nets
--------------------------------

The P28 record read the warning ``EST-0027`` as the new nets being timed with
no wire. A study on P28's routed database ran ``repair_design`` twice, once
as committed and once after ``estimate_parasitics -global_routing`` ahead of
``read_spef``. The warning appears in the first form only, but both give the
same wire capacitance on the new buffers' nets (7.5, 10.8, 10.3, 3.8 and
6.9 fF on the first five) and the same slack. The new nets therefore get
an estimated wire in both forms, and P28's 77 ps came from the route of the
net against that estimate, not from a missing wire. Which estimate the
resizer used was not traced. The ECO
stage is not changed for it, and the P28 record is corrected.

P33: setup repaired to a margin
-------------------------------

The ECO stage's repair read -5.0 ps, and the new route gave -46.8 ps. P28
gave back 47 ps in the same way. P33 ran the ECO stage on P32's routed
database with ``repair_timing -setup -setup_margin 40``, so that paths
within 40 ps of the period were repaired as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - P32
     - P33
   * - Endpoints under the repair's target
     - 277
     - 1,574
   * - Repair, WNS / endpoints left under the target
     - -5.0 ps / 1
     - -5.0 ps / 167
   * - Resized, cloned, pin swaps
     - 51, 3, 34
     - 364, 42, 213
   * - Detailed route
     - 0 after 9 iterations
     - 0 after 9 iterations
   * - Finish, setup at SS
     - -46.8 ps, TNS -1.88 ns
     - -47.9 ps, TNS -1.63 ns
   * - Finish, hold
     - -26.9 ps
     - -15.0 ps

The margin lowered TNS by 13% and left the worst path where it was. P33's
worst path starts at ``u_lookup.replay_valid``, a scan flop of size x1 that
drives 21 fF at 271 ps of slew::

     6   21.0  270.7  168.5  655.6 ^ u_lookup.replay_valid$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)

The repair could neither size it up nor buffer its output
(``RSZ-0075 makeBufferedNet failed for driver u_lookup.replay_valid``). The
dont-use list names ``SDF*``, so that synthesis maps no scan flop, and with
it the resizer may not use ``SDFHx2`` to ``SDFHx4`` after scan insertion has
placed every flop as ``SDFHx1``. The repair's worst endpoint, the input
``link_valid`` to the receive clock gate's enable, cannot be repaired from
inside the partition, so the repair's WNS stayed at -5.0 ps in both runs.
No sign-off run was made on P33.

P34: larger scan flops and a slew margin
----------------------------------------

P34 adds two changes to P33's ECO stage. The resizer may use ``SDFHx2`` to
``SDFHx4``, which the library lists as equivalent to ``SDFHx1``, and
``repair_design`` repairs slew to a margin of 20%, since P32's new route left
pins at 0.404 ns against 0.32 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - P33
     - P34
   * - Slew repair
     - 47 buffers in 47 nets
     - 67 resized, 222 buffers in 205 nets
   * - Endpoints under the repair's target
     - 1,574
     - 1,483
   * - Repair, WNS / endpoints left under the target
     - -5.0 ps / 167
     - -5.0 ps / 7
   * - Hold repair, final estimate
     - -41.9 ps
     - -41.9 ps
   * - Input hold delay cells
     - 30
     - 30

The resizer took 75 scan flops to ``SDFHx2`` and 29 to ``SDFHx4``. The
detailed route reached no violation after 9 iterations. The finish stage
then read:

.. list-table::
   :header-rows: 1

   * - Finish stage
     - P32
     - P33
     - P34
   * - Setup at SS
     - -46.8 ps, TNS -1.88 ns
     - -47.9 ps, TNS -1.63 ns
     - -41.3 ps, TNS -0.41 ns
   * - Hold
     - -26.9 ps
     - -15.0 ps
     - -15.8 ps

P34's worst setup paths all end in the first beat's logic of ``port_parse``.
The worst runs from the class flop ``u_parse.pkt_vl15``, clocked late on
purpose (588.5 ps), through three buffers of about 22 fF each, to the
enable of a copy of the first-beat clock gate, clocked at 344 ps. The next
run from ``link_valid`` into ``u_parse.pkt_drop_reason``, and the worst hold
paths from ``link_data[500]`` into ``u_parse.pkt_lookup``. The class flops'
window between their inputs' setup and hold is therefore what limits the
partition now, in both directions.

P34 then went through the views and a sign-off run with ``--record``:

.. list-table::
   :header-rows: 1

   * - Item
     - P32
     - P34
   * - Setup at SS
     - -46.8 ps, 152 endpoints, TNS -1.93 ns
     - -42.5 ps, 30 endpoints, TNS -0.45 ns (``link_valid`` to
       ``u_parse.pkt_drop_reason[1]``)
   * - Hold at TT / FF
     - -9.2 / -19.5 ps
     - met / -8.6 ps (4 endpoints, ``link_data[500]`` to
       ``u_parse.pkt_lookup``)
   * - Port skew at SS / TT / FF
     - 43.2 / 33.8 / 28.9 ps
     - 39.4 / 31.1 / 26.8 ps
   * - Clock slew at TT
     - 53.4 ps
     - 53.9 ps
   * - Slew over 0.32 ns at SS / TT / FF
     - 36 / 3 / 1 pins
     - none
   * - Static IR drop VDD / VSS
     - 0.440% / 0.540%
     - 0.440% / 0.540%
   * - Cell area
     - 15,844.4 um2
     - 15,882.9 um2
   * - Routing, DRC, LVS
     - pass
     - pass

The run ended ``SIGNOFF FAIL ipp_port (not signed off): 20 passed; failed:
clocks, electrical; open: bench, coverage, mutants, gatesim, ir, slack``. The
clocks and electrical checks failed only on their pending rows, since every
item under them passed, and the rows are removed. The lines of the run are in
``excerpts/p34_signoff.txt`` and its figures in ``runs/signoff.csv``. The
ECO stage of P34 is committed with this record. P32 and P33 used the stage
as it stood before.

P35: hold repair with the same setup margin
-------------------------------------------

P34's worst setup path, ``link_valid`` to ``u_parse.pkt_drop_reason[1]``,
carries two ``HB4xp67`` delay cells that the ECO stage's hold repair put on
it. Routed, the first drives 9.2 fF with a slew of 181 ps and takes 163 ps,
the second 86 ps::

     3    9.1907    0.1812    0.1630    1.2718 ^ hold25996/Y (HB4xp67_ASAP7_75t_L)
     1    0.7477    0.0282    0.0859    1.3978 v hold25997/Y (HB4xp67_ASAP7_75t_L)

P35 ran P34's ECO stage on the same routed database with
``repair_timing -hold -setup_margin 40``, so that hold cells would keep the
setup repair's margin. The hold repair still put two ``HB4xp67`` on the same
path (``hold25942`` with 162.1 ps and ``hold25943`` with 86.8 ps), and the
finish stage read -42.1 ps of setup (TNS -0.47 ns) and -15.1 ps of hold,
against P34's -41.3 ps (TNS -0.41 ns) and -15.8 ps. The margin changed
nothing there, so the repair's estimate of those cells' delay must have
been far below the routed one. That estimate was not read. The change is not
kept, and no sign-off run was made on P35.

What was not done
-----------------

- The missing VSS via stacks in the east filter channel were not traced
  further. A strap pair over the channel's middle, or the tree's buffers
  kept out of it, would change the placement, and neither was tried.
- The hold misses into the class flops need a delay on the first-beat paths
  ahead of the SL2VL multiplexer, where the long paths don't pass. The ECO
  stage has no such step.
- The 57-load buffer on P32's worst path, and the other nets of many loads
  whose routes decide the worst path, have not been given a buffer tree
  ahead of the route.
- Why the hold repair takes delay cells of about 160 ps, once routed, onto
  a path with 40 ps of setup slack to spare was not traced.
- The larger scan flops are allowed in the ECO stage only. The earlier
  stages still repair without them.
