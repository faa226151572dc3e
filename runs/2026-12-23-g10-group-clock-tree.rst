G8 to G10: the group in the taller outline and its clock tree
=============================================================

The group was placed and given its clock tree with views of the partition's
clock-tree database (runs P10 and P12), because the routed partition did not
exist yet. A first try with views of the placed partition (G7) stopped at
once: with no tree, the view's latest clock tree path was 1,374.7 ps, and the
group's hold read -6,557 ps.

Placement. In the taller outline the spine's cross-port loop got longer. With
the banks spread over the column at a pitch of 60.48 um the group placed at
-72.5 ps (G7). Back at the pitch of 49.68 um and with ``group_id`` now
registered it placed at -95.9 ps (G10, against -25.2 ps in the old outline,
G5). The loop's path crosses the spine twice, with wires of 97 to 179 ps.
A placement density of 0.80, to pull the spine's cells together, made the
placer diverge (G9, GPL-0305 after inflating cells by 120%).

Clock tree. The tree builder takes the partitions' insertion delay from the
views' clock tree paths, 373 ps early and 650 ps late at SS, and balanced the
group's registers against the late one. It put 26 delay buffers ahead of the
group's registers, which then stand at about 1.1 ns, about 250 ps behind the
partitions' registers at their mean.

.. code-block:: text

     1    1.3   11.1   24.2  921.2 ^ delaybuf_66_clk/Y (BUFx8_ASAP7_75t_L)
     5   22.0   43.3   40.0  961.2 ^ clkbuf_leaf_5_clk/Y (BUFx8_ASAP7_75t_L)
   Endpoint: u_port1 (rising edge-triggered flip-flop clocked by clk)
                            -381.6   slack (VIOLATED)
   [INFO RSZ-0046] Found 12139 endpoints with hold violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - G8
     - P10's tree
     - placed
     - -118.5
     - +1.9
   * - G10
     - P12's tree
     - placed
     - -95.9
     - -7.4
   * - G10
     - P12's tree
     - clock tree, hold repaired with 5,636 cells
     - -381.6
     - -240.4

Unchecked: the fix is to balance the group's registers against the
partitions' mean register arrival, either from a view that gives it or by
building the tree without insertion delay and adding the difference by hand.
Neither was run in this pass, and the group was routed with this tree.

Global routing (G11). The group's global route on G10's tree ended with
9,139 edges of overflow, 8,662 of them on M6 over the two inner partitions
between 200 and 300 um from the south edge. That is where the outer
partitions' configuration and grant buses cross the inner strips: their pins
stand between 182 and 338 um on the partition's spine-facing edge, and the
horizontal crossings have M6 alone, since M8 carries the supply mesh. The
probe buses, whose pins spread over 2 to 161 um, left no overflow. Spreading
the configuration pins over the lower half of the edge, or moving the mesh's
first horizontal layer, is the next step. With the global routes' estimates
the group read -445.5 ps of setup and -274.5 ps of hold. The group's
detailed routing was started and stopped unfinished in this pass, to leave
the machine's memory to the partition's router.

.. code-block:: text

   M6             2848038        535404           18.80%            5 /  0 / 8662
   M7             4970286        358820            7.22%            2 /  1 / 372
   Total         12193046       2790273           22.88%            11 /  4 / 9139
