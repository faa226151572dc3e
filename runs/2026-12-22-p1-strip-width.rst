P1: detailed placement fails in the first-cut strip
===================================================

The first synthesis of the full port RTL (run P0, RTL of 21:13) gave 95,182
cells with 18,321 flops and 12,400 um2 of cells, against the 25,000 cells and
4,000 um2 of the first floorplan. P1 placed that netlist in the first-cut
outline of 126.144 x 281 um. The fixed instances, macros first, took 19,190
um2 of the 35,043 um2 core, and the movable cells asked for 93.8% of the
rest. Global placement finished, but detailed placement could not
legalize 160 instances, mostly the 512-bit data flops of ``port_egress``
along the north band.

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 126.144 281.000 ) um
   [INFO IFP-0104] Effective utilization:                0.775
   [INFO GPL-0017] Fixed instances area:        19190.488 um^2
   [INFO GPL-0019] Utilization:                    93.773 %
   Total Placement Failures:        160
   [INFO DPL-0035]  u_egress.sw_data\[397\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

We widened the strip by 18.144 um to 144.288 um, 334 steps of the 0.432 um
grid, so that both orientations still land on the site and the vertical
tracks. The height stayed at 281 um. The group's die follows from the
partition's abstract (four strips, four channels of 9.936 um and a spine of
103.896 um) and grows from 649 to 720.792 um, 2.55:1 instead of about 2.3:1.
The specification, section Floorplan, carries the new outline.

.. list-table::
   :header-rows: 1

   * - Item
     - P1
     - P2
   * - Outline (um)
     - 126.144 x 281
     - 144.288 x 281
   * - Core area (um2)
     - 35,043
     - 40,119
   * - Effective utilization at floorplan
     - 77.5%
     - 67.7%
   * - Detailed placement
     - 160 instances failed
     - all legal

Unchecked. Widening was the quick way to a legal placement and not a choice
between a smaller RTL and a larger outline. At 71 to 73% (P2 to P4) the strip
is still far above the starting utilization of 52%, and the placer's
congestion estimate stays between 1.46 and 1.94. Growing the strip in height
to reach 55 to 60% has not been run. Excerpt:
``excerpts/p1_detailed_placement.txt``.
