RTL freeze and the outline at 52%
=================================

The RTL is frozen at commit f2841f3. The last changes before the freeze came
from this pass: ``group_id`` is registered at its pin, because the group's
clock-tree run missed setup by 333 ps on the partitions' ``cfg_port_id``
(run G8), and ``spine_config`` no longer assigns its enumerated state from a
conditional expression, which Icarus refuses (four-state check).

The areas below are taken by ``scripts/check_targets.tcl`` from the
partition after global routing (run P13: clock tree, hold cells and repair in,
fill left out) and from the group after its clock tree (run G10). Neither
level had a detailed-routed database when this was written, and routing adds
no cells here, so the figures stand for the routed areas.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (um2)
     - Macros (um2)
     - Core at 52% (um2)
   * - ``ipp_port``
     - 15,760
     - 14,464
     - 58,123
   * - group's own cells and banks
     - 10,124
     - 12,449
     - 43,410

With four partitions, the spine and four channels of 9.936 um at 2.3:1, the
height ``H`` follows from ``2.3 H^2 = 4 x 58,123 + 43,410 + 39.744 H``, so
``H`` = 355 um. The outline at 52% is then:

.. list-table::
   :header-rows: 1

   * - Item
     - Outline (um)
     - Area (um2)
   * - ``ipp_port``
     - 163.728 x 355 (379 steps of the 0.432 um grid)
     - 58,123
   * - Spine
     - 122.3 x 355
     - 43,410
   * - ``ipp_group``
     - 816.9 x 356, 2.29:1
     - 290,800

The outline in use (161.568 x 340.2 um strips, a spine of 103.896 um and a
die of 789.912 x 341.55 um) holds the partition at 55.5% after its clock tree
and repair, and the group's own cells and banks at about 46% of the core
outside the partitions.
