P36 to P39: the partition on the link hold RTL and the new SRAM grid
===================================================================

P36 rebuilt ``ipp_port`` from synthesis on commit 9b8e0b8: the link hold
(run record "Link hold in place of the egress read stall"), the class flops
of ``port_parse`` loaded in every cycle, the command capture's enable flop
at the header pins, and the SRAM grid's halo of 1 um.

P36: class flops without enable
-------------------------------

Placement met the period (+2.7 ps), but after the tree setup read
-232.2 ps and the route stage's repair ended at -269.9 ps::

    0* | ... | -274.665 | -4203.5 | -71113.7 | 3021 | u_rx.u_data_gate.u_icg_copy1/ENA
    final | ... | -269.899 | -1200.4 | -2324.4 | 23 | u_rx.u_data_gate.u_icg_copy1/ENA

Two causes, each read from the paths and the placement:

- ``u_rx.link_ready`` now takes ``link_hold`` from the write queues, and the
  placer put it at (115.2, 167.7) um instead of beside its pin (P34: 134.8,
  3.5). The accept gate of ``link_valid`` followed it north, and the data
  gate's copies were reached 232 ps late.
- Loaded in every cycle, the class flops kept their setup slack after the
  tree, and the tree stage's hold repair, which starts from -116 ps at
  ``u_parse.pkt_credit[2]`` as in P31, then placed 6,135 delay cells, some on
  the link pins' shared nets (``hold25164``, HB4xp67, right after the input
  buffer of ``link_data[500]``). ``pkt_queue[1]`` missed setup by 219.5 ps
  through two of them. In P31, with the enable, the same repair stopped at
  -28.0 ps, with the class flops already short of setup after the tree
  (-11 ps).

P36b placed ``link_ready`` at its pin with the class flops still without
enable. The accept logic stayed north with the data gate's first copy at
(93.9, 72.4) um, and the tree read -270.2 ps at the data gate's copies with
5,292 delay cells. P37 restores the enable (commit 8137c60) and keeps
``link_ready`` at its pin: the data gate sits at (83.6, 3.0) um and the tree
reads -14.2 ps and -21.4 ps of hold, as P31 did.

P37
---

P37 ran the committed flow from synthesis to the finish stage on commit
8137c60, with the views, GDS and a sign-off run with ``--record``. Global
routing ended with no overflow after 15 extra iterations, and the detailed
route and the ECO stage's route each converged with no violation (8 and 7
iterations; the ECO's route took 22 min and 23.3 GB).

.. list-table::
   :header-rows: 1

   * - Figure
     - P34
     - P37
   * - Setup / hold after the tree (ps)
     - -11.4 / -22.0 (P31)
     - -14.2 / -21.4
   * - Setup at the end of the route stage (ps)
     - -20.6 (P31)
     - -4.6 (TNS -4.6 ps), hold -47.1
   * - Routed, before the ECO stage (ps)
     - -42.7 (P32)
     - -97.0 (``u_queue.act_tag[1]`` to the cell cache)
   * - ECO stage's setup repair, against its 40 ps margin (ps)
     - -5.0
     - +8.6
   * - Sign-off setup at SS (ps)
     - -42.5 (30 endpoints, TNS -0.45 ns)
     - -62.7 (44 endpoints, TNS -0.66 ns)
   * - Sign-off hold at FF (ps)
     - -8.6 (4 endpoints)
     - -13.4 (8 endpoints)
   * - Static IR drop, VDD / VSS
     - 0.440% / 0.540%
     - 0.441% / 0.426%
   * - Port skew at SS, TT, FF (ps, limit 47.1)
     - 39.4, 31.1, 26.8
     - 34.5, 27.9, 26.4
   * - Clock slew at TT (ps, limit 60)
     - 53.9
     - 47.1
   * - Signal slew over 0.32 ns at SS
     - 0 pins
     - 2 pins, 0.3207 and 0.3204 ns
   * - Gate-level simulation
     - ``line_rate`` fails (egress gap)
     - passes, synthesis and final netlists
   * - Cell area at sign-off (um2)
     - 15,883
     - 15,828

Sign-off reads::

    OPEN  slack        33 of 36 items passed, 746 s
            fail setup/func/SS: -0.062723 ns (at least 0), link_data[509] to u_parse.pkt_queue[3]$_SDFFCE_PP1P_/D; 44 of 37995 endpoints miss
            fail hold/func/FF: -0.013397 ns (at least 0), u_queue.g_half[0].u_write_queue.g_entry[0].data[263]$_DFF_P_/QN to u_queue.g_half[0].g_macro[2].u_ram.u_macro/wd_in[127]; 8 of 37995 endpoints miss
    FAIL  electrical   11 of 13 items passed, 744 s
            fail slew/func/SS: 2 pins over; worst _100129_/B1 0.3207 ns (at most 0.32), _100101_/B1 0.3204 ns (at most 0.32)
    SIGNOFF FAIL ipp_port (not signed off): 24 passed; failed: gatesim, ir, electrical; open: slack

Gatesim and ir fail only on their pending rows, which are removed. The
worst setup path runs from ``link_data[509]`` through the VL compare
(``AND4x2``) and a delay cell of 149 ps (``hold25458``, HB4xp67) that the
ECO stage's hold repair inserted on the compare's output, into the
late-clocked ``pkt_queue[3]``. The compare also feeds ``pkt_vl15`` and the
credit flops, two gates from the pins and clocked late as well, whose hold
the delay cell served. The VSS drop at the east filter channel is gone with
the via stacks that the SRAM grid's new halo restores, and both rails now
read their worst at the result RAM.

P38: only the flops behind the multiplexer clocked late
-------------------------------------------------------

P38 clocked late only ``u_parse.pkt_[dlq]*`` (drop, drop reason, lookup and
queue), from P37's placement. After the tree, hold read -72.6 ps from
``link_data[511]`` into ``pkt_queue[0]`` (the repair started at -111.3 ps),
against -21.4 ps in P37, and the route stage ended at -20.4 ps of setup and
-83.9 ps of hold. The queue flops' own paths spread as wide: ``link_data[511]``
reaches ``pkt_queue`` through the VL class select in two gates and through
the VL15 compare and the queue multiplexer in five. The change was not
kept, and P38 was not routed.

P39: header flops in place of the class flops
---------------------------------------------

Every setup miss of P37 is a path from one link pin into a late-clocked
class flop whose shortest and longest paths differ by more than the window
between the pin's budgets. Commit 1356ddb therefore holds only the first
beat's fields in flops at the pins (``u_parse.head_*``): the SL2VL
multiplexer's output, the VL and its compares, and the GRH and hop-limit
flags, each at most a compare or the multiplexer from the pins. The class
(queue, credit, drop, reason, lookup) is formed from them in the cycle of
``rx_data``, two gates before its readers. The bench, coverage (99.91% and
99.79% at the partition) and mutants (28 of 30, 16 of 20, the same
survivors) pass on a scratch copy of this RTL.

P39a placed the header flops with no late clock. Synthesis had named three
of them after the outputs that equal them (``u_parse.pkt_credit``,
``pkt_drop_reason``), which the placement list missed, and with no class
flop enable at the pins the accept gate of ``link_valid`` followed the
receive control flops north. After the tree setup read -172.8 ps at the data
gate's copies and -89.1 ps at ``head_mapped_vl``, whose branch came out
about 80 ps early while the data flops of the same pins were clocked late by
their gate. P39 lists both names, places the receive control flops beside
``link_ready`` at the link's control pins, and clocks the header flops four
buffers late, as the class flops were.

.. list-table::
   :header-rows: 1

   * - Figure
     - P37
     - P39
   * - Setup / hold, placed (ps)
     - 0.0 / -0.9
     - +0.8 / -6.7
   * - Setup / hold after the tree (ps)
     - -14.2 / -21.4
     - +0.3 / -38.2
   * - Overflow, first global route
     - 0 after 15 iterations
     - 0 after 10 iterations
   * - Setup at the end of the route stage (ps)
     - -4.6 (TNS -4.6 ps)
     - -0.1 (TNS -0.1 ps)
   * - Hold at the end of the route stage (ps)
     - -47.1
     - -53.8

P39's worst setup path at the end of the route stage runs from
``u_egress.rd_active`` to a write-queue entry's clock gate, and no link pin
is among the worst. Its worst hold paths run from link pins into the
header flops (``link_data[509]`` to ``head_arrival[1]``, a flop with no logic
before it), where a delay cell costs nothing of setup, since the same pins'
longest paths are a compare or the multiplexer. The detailed route
converged with no violation after 9 iterations, and the routed block read
-35.3 ps of setup (TNS -1.85 ns) and -50.7 ps of hold before the ECO stage,
against P37's -97.0 ps. The ECO stage's hold repair ended at -44.7 ps at
``head_mapped_vl[1]``. Its route, the finish stage and sign-off had not
ended when this record was written.

What is left
------------

P39 to sign-off, and the two slew pins of P37, not traced. P37 is the
routed picture.
