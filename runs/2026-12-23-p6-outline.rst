P6: the 71% strip overflows global routing, and the outline is sized for 52%
=============================================================================

Run P4 had placed the port in a strip of 144.288 x 281 um at 71%, with a
routability estimate of 1.66. P6 ran global routing on that placement, with
the flow's layer adjustment of 0.25 on M2 to M5 and congestion allowed so that
the figure could be read. It ended after 44 minutes with 71,617 overflowing
edges, M3 at 87.9% of its derated capacity.

.. code-block:: text

   M2              617104        435317           70.54%            12 /  1 / 25459
   M3              892774        784799           87.91%             1 / 24 / 32342
   M4              685233        352387           51.43%            16 /  1 / 10323
   M5              649817        349523           53.79%             1 /  8 / 3493
   Total          2844928       1922026           67.56%            30 / 34 / 71617
   [WARNING GRT-0115] Global routing finished with congestion.

Such a placement does not route. The outline was therefore sized again for
the starting utilization of 52% from P4's placed area of 28,569 um2, keeping
the group at about 2.3:1 (the specification, section Outline in use). The
strip is now 161.568 x 340.2 um and the group's die 789.912 x 341.55 um. The
macros keep their columns and rows with wider bands between them.

.. list-table::
   :header-rows: 1

   * - Item
     - P4 and P6
     - P7
   * - Strip (um)
     - 144.288 x 281
     - 161.568 x 340.2
   * - Utilization, cells and macros over the core
     - 71%
     - 52.4%
   * - Placer's utilization of the free area
     - 69.8%
     - 41.4%
   * - Group die (um)
     - 720.792 x 282.15
     - 789.912 x 341.55

P7 places the same netlist, with the face-to-face channels later widened to
20 um (run P13), at WNS -63.6 ps (one output, ``probe_req_tag[1]``, whose flop
drives a long wire) and hold +4.2 ps before the clock tree.
