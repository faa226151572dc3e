G23: the group on the views of P34
==================================

G18 to G22 placed the group on the views of the routed partition of run P27.
G23 runs the committed flow of commit 984fe73 from the group's synthesis
(unchanged since G20) to the end of the route stage, on the views that the
flow wrote from P34's finish database, one corner to a session. The
partition's outline and pins are those of P27, so only the views' timing
and the abstract's obstructions changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - G20 (views of P27)
     - G23 (views of P34)
   * - Setup / hold at SS, placed (ps)
     -
     - +30.6 / -5.3
   * - Setup / hold after the tree (ps)
     -
     - 0.0 / -61.9
   * - Overflowed edges, first global route
     - 577
     - 482 (M6 288, M7 68, M3 46, M5 40, M4 30, M2 10)
   * - Setup before the route stage's repair (ps)
     - -117.2
     - -99.7 (420 endpoints)
   * - Setup at the end of the route stage (ps)
     - -21.7 (TNS -0.06 ns)
     - -24.5 (TNS -0.22 ns)
   * - Hold at the end of the route stage (ps)
     - -81.2
     - -76.4
   * - Wire length after global route (um)
     - 1,928,424
     - 1,795,216

The first global route's 499 congestion entries all lie in the spine
column (x 358 to 438 um), at y 71 to 181 um beside the banks, 219 of them
between y 100 and 120 um. That is the pattern of G20, so the spine's bank
arrangement still decides the group's routability on the new views. The
worst setup path at the end of the stage runs between two ports' contexts
(``u_spine.g_port[0].u_context.present_row[0][2]`` to the same register of
``g_port[3]``), the cross-port same-row compare, and the worst hold path
lies inside port 0's context.

The route stage's own repair read +9.4 ps before its incremental routes.
The group was not detail-routed, since its global route still overflows.
