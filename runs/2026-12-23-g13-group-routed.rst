G12 and G13: the group on the routed partition's views
=====================================================

Two faults of run G10 and G11 had clear causes, and both fixes went into
the next group run:

- The clock tree balanced the group's registers against the partitions'
  latest clock tree path (650 ps at SS), while the port budgets count from
  the mean register latency. The views now come with a copy for the
  clock-tree stage only, in which every clock tree path arc holds the mean
  register latency at that corner (``mean_clock_arrival`` of the
  partition's own session): 482.6 ps at SS, 311.3 ps at FF for P15.
- Global routing overflowed on M6 (8,662 of 9,139 edges at 18.8% usage)
  over the inner partitions. M6 and M7 carry only the crossings over the
  partitions, where the group's stacked supply vias already block part of
  M6, and the flow derated them by a further 25%. The group now derates M2
  to M5 only.

G12 tried both on views of the partition's clock-tree database while the
partition's router ran. It was stopped during the tree's timing repair,
when the two runs together had used all the machine's memory; only its log
is left (142 delay buffers, setup -265.2 ps before repair).

G13 rebuilt the group from the views of the routed partition (run P15),
from floorplan to global routing, with the flow of commit 61b8f10.

.. list-table::
   :header-rows: 1

   * - Stage
     - G10 / G11
     - G13
   * - placed, setup WNS (ps)
     - -95.9
     - -79.2
   * - after the tree, setup / hold (ps)
     - -381.6 / -240.4
     - -208.4 / -132.3
   * - delay buffers of the tree
     - 26
     - 145
   * - global route overflow (edges)
     - 9,139 (M6 8,662)
     - 2,492 (M6 2,425)
   * - global route estimates, setup / hold (ps)
     - not recorded
     - -248.7 / -86.5

What is left at the tree. The worst setup path at global routing is
``link3_valid`` into ``u_port3``: the port budget counts from the group's
mean register latency, and the group's registers stand at about 923 ps
(16 delay buffers ahead of the register tree), while the partition's clock
pin is reached at 290 ps and its registers at 290 + 482.6 = 773 ps on
average. The group's registers are therefore about 150 ps late against the
partitions' mean, where the copy of the views should have put them level.
Why the tree builder overshoots by that much has not been found; the group
reads both corners' copies in its clock-tree session, and the delay
buffers come in steps of 25 ps.
