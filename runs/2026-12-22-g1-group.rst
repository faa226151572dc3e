G1 to G5: first placements of the group
=======================================

G1 placed ``ipp_group`` on the RTL of 21:13 with the four partitions as
blocks of the P3 abstract, on a die of 720.792 x 282.15 um. The spine and the
boundary flops synthesized to 45,015 cells with 9,411 flops. Placement
finished with a WNS of -167.8 ps and a TNS of -38.0 ns, and 464 endpoints
still failed after repair. The placer diverged near the end and fell back to
an earlier snapshot with an overflow of 0.190.

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 720.792 282.150 ) um
   [INFO IFP-0105] Number of instances:                  45015
   [WARNING GPL-0999] Revert to iter:  871 overflow: 0.190 HPWL: 1027793550
   [INFO RSZ-0094] Found 607 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   -167.839294 u_spine.g_port[3].u_context.present_row[0][5]$_DFFE_PP_/QN u_spine.g_port[0].u_context.present_len[0][5]$_DFFE_PP_/D

Every failing path lies in the spine. The worst runs from the presented
request of port 3 through the arbitration of a bank, which serves all four
ports, back into the presented registers of port 0. It takes 21 stages, and
two of its wires, of 131 and 142 ps, join the contexts of ports at opposite
sides of the spine. The next groups are the compare results of sub-table B
into the contexts (-135.3 ps, 143 endpoints) and the contexts into the
compare flops of both sub-tables (-98.3 ps and less). The loop is the one that
unit synthesis had named as the path to watch (18 generic levels), now
stretched across the 104 um spine. Nothing kept the spine's logic out of the
10 um channels between the partitions of each pair, where its paths stretch
over 150 um.

The fix changed the spine, not the ports. The key and the mask are
registered at the sub-table with the request, so the compare no longer reads
the context store across the spine. The response and the retry are prepared
from flops, so the compare result only steers the last mux ahead of the
output flop. A retry now takes three cycles, its budget. Five group runs
followed.

- G2 placed the earlier spine RTL of 22:22 on the abstract of P5 (a repeat of
  P4), with only the spine's 115 pins given port buffers. It missed by
  203.8 ps.
- G2b added soft blockages over the two outer channels to keep the spine's
  logic out of them, with the re-pipelined spine RTL of 22:55. Global
  placement diverged and was stopped, and the blockages were taken out.
- G3 placed the spine RTL of 22:55 without the blockages and missed by
  169.9 ps.
- G4 placed the final spine RTL (commit f4d0c90) with the top's own cells
  held in an inclusive region over the spine column, while the repeaters
  stay free for the outer channels. It missed by 103.0 ps.
- G5 repeated G4 with SLVT cells open to the timing repair, which swapped
  505 cells to SLVT (502 in the placed top, under 1% of its cells). It
  missed by 25.2 ps with 103 failing endpoints.

The placer of G2b at iteration 3300 (overflow 0.80, wire length 19 m um
against 1.18 m um in G3), then the repair of G3:

.. code-block:: text

      3300 |   0.7975 |  1.911302e+07 |  -11.28% |  5.14e+19 |
   [INFO RSZ-0094] Found 531 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.

In G2 and G3 the worst paths are bound by wires, not by logic. The path from
``u_spine.u_subtable_b.res_hit[3]`` to
``u_spine.g_port[3].u_context.ctx_route[0][16]`` carries four buffered wires
of 100 to 173 ps. The spine's port-facing flops are pulled out toward the
partitions' pins in the outer channels, 150 um from the logic they feed, so
the long wire falls inside a spine path with logic, not on the flop-to-flop
crossing that the budgets give it.

G4 addresses this with the region. In G4 the spine's input flops sit in the spine, so
the crossing from an outer partition's probe flop takes the whole cycle that
the partition budgets give it, and the wires inside the spine's paths fall to
110 to 140 ps. The 19 worst endpoints of G4 all start at
``u_spine.g_port[*].u_context.present_row`` and end at ``todo``,
``g_side[*].u_pick.ahead``, ``present_len`` and ``present_bank``. That is
the same-row compare of every port's presented row against the other ports',
which still crosses the spine twice in one cycle (presented request, bank,
grant, context). It needs an RTL change, such as request registers at the
bank with a registered grant return and two presented slots per sub-table.

.. code-block:: text

   setup_wns_ps -103.0
   setup_tns_ps -21585.8
   floorplan: 46310 cells in the spine region
   Startpoint: u_spine.g_port[0].u_context.present_row[1][2]$_DFFE_PP_
   Endpoint: u_spine.g_port[0].u_context.g_side[1].u_pick.ahead[0][20]$_SDFFCE_PN1P_

.. list-table::
   :header-rows: 1

   * - Item
     - G1
     - G3
     - G4
     - G5
   * - Spine RTL
     - 21:13
     - 22:55, re-pipelined
     - commit f4d0c90
     - commit f4d0c90
   * - Port abstract
     - P3
     - P5
     - P5
     - P5
   * - Spine region
     - no
     - no
     - yes
     - yes
   * - Cell flavours
     - LVT
     - LVT
     - LVT
     - LVT, 502 SLVT
   * - WNS (ps)
     - -167.8
     - -169.9
     - -103.0
     - -25.2
   * - TNS (ns)
     - -38.0
     - -36.1
     - -21.6
     - -1.13
   * - Failing endpoints after repair
     - 464
     - 562
     - 443
     - 103
   * - Hold WNS (ps)
     - -9.5
     - -10.5
     - -10.6
     - -9.8
   * - Cells without taps (flops)
     - 50,336 (9,411)
     - 49,593 (10,443)
     - 50,459 (10,725)
     - 50,508 (10,725)
   * - Utilization outside the partitions
     - 50.9%
     - 51.4%
     - 51.8%
     - 51.8%
   * - Slew violations
     - 48
     - 62
     - 3
     -

Unchecked. The partitions in these runs are abstracts of placed runs, so the
crossings were timed against the partition's budgets and not flat. No clock
tree, global route or flat timing over both levels has been run, and the
remaining slew violations are not repaired. Excerpts:
``excerpts/g1_summary.txt``, ``excerpts/g1_worst_paths.txt``,
``excerpts/g3_summary.txt``, ``excerpts/g4_summary.txt``,
``excerpts/g4_worst_path.txt`` and ``excerpts/g5_summary.txt``.
