G18 and G18-a: global route over the spine's M5 grid
====================================================

Run G18 built the group with the flow of commit 775fb65 on the views of the
partition's run P27, with a first form of the timing repair at global route
(run P28's first attempt, described in that run's record). Its first global route, with three congestion
iterations, ended with 10,907 overflowed edges in 32 minutes, where G13 had
2,492 on the earlier grid::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3             1204812        573677           47.62%             0 /  5 / 1890
  M5              925872        430876           46.54%             1 / 10 / 3818
  M6             4047718        840690           20.77%             4 /  2 / 1379
  M7             7326881        533425            7.28%             1 /  9 / 3595

Cause
-----

We sorted the congestion report's gcells by the strips under them. Of its
9,929 edges of overflow, 8,439 are vertical and lie in the spine between y
80 and 200 um, beside the banks. The partitions' abstract blocks M1 to M5 and
the banks block M1 to M4, so over the bank columns only M5 and M7 run
vertically, and M3 only in the 37.5 um between them. About 3,600 nets cross
the line y = 180 um within the spine's width, 913 of them bank read data
and most of the rest repeater nets, towards the spine's logic, which stands
mostly north of the banks (6,000 to 7,300 cells in each 20 um band from y 200 to 280 um, 2,000
to 2,900 beside the banks).

Since G13 the grid had put a pair of 0.216 um M5 straps in the spine every
2.688 um instead of 0.12 um straps every 5.4 um. With G18's tree database
stripped of its signal nets and the grid rebuilt, the router's own count of
resources shows what the straps and their stacks from the rails take:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pairs every 2.688 um
     - Pairs every 5.376 um
     - 2.688 um, no stacks from the rails
   * - M3
     - 1,623,440
     - 1,715,395
     - 1,794,480
   * - M4
     - 1,316,082
     - 1,343,185
     - 1,365,227
   * - M5
     - 1,268,010
     - 1,425,907
     -

The landings from M5 to M8 do not change the router's count of M6 and M7.
Over the partitions the router counts M6 at 45% of its tracks: without the
M5 obstruction in the abstract, M6 rose from 4,047,718 to 7,357,686. That
pessimism lies in the router alone, and the remaining M6 overflow over the
inner strips should be read with it.

Trial
-----

G18-a rebuilt the grid on G18's tree database with the spine's pairs every
5.376 um (``pdngen -ripup``, then the grid of ``flow/ipp_group/pdn.tcl``) and
ran pin access and the same global route, on 4 threads, without timing
repair. The new straps are every second strap of the old grid, so they stay
on the M5 tracks, and every bank still gets its M4 to M5 vias.

.. list-table::
   :header-rows: 1

   * - Layer
     - G18
     - G18-a
   * - M2
     - 90
     - 35
   * - M3
     - 1,890
     - 88
   * - M4
     - 135
     - 50
   * - M5
     - 3,818
     - 87
   * - M6
     - 1,379
     - 769
   * - M7
     - 3,595
     - 147
   * - Total
     - 10,907
     - 1,176
   * - Wire length (um)
     - 1,965,529
     - 1,929,313

Of G18-a's 1,161 overflowed edges in the report, 442 are M6 over the inner
strips (most at y 200 to 220 um, beside the configuration pins), 398 are M6
over the banks at y 80 to 180 um, and 321 are vertical in the spine. The
router still turned off the tree's spacing rule on 53 clock nets, and its
congestion loop took 57 minutes instead of 33.

Static IR drop
--------------

``analyze_power_grid`` ran on G18's tree database with each grid, with the
default activity, M8 and M9 at 8.4e-3 and 8.9e-3 ohm a square, and bumps of
16 um every 50 um on both rails. This model is coarser than sign-off's, so
only the change counts. The worst point stays in the spine's channel beside
bank column A (x 380 um).

.. list-table::
   :header-rows: 1

   * - Rail
     - Pairs every 2.688 um
     - Pairs every 5.376 um
   * - VDD
     - 4.55 mV (0.72%)
     - 5.77 mV (0.92%)
   * - VSS
     - 4.47 mV (0.71%)
     - 5.44 mV (0.86%)

Both stay well inside the group's share of 2.5%.

G19
---

G19 is the committed flow with the sparser spine grid (commit 47bc275), from
the grid through placement, the tree and the global route, on P27's views.
Placement met setup (+2.1 ps, hold -9.6 ps) and the tree left setup at
0.0 ps and hold at -79.0 ps (TNS -10.8 ns, against -39.1 ns in G18). Its
first global route, at three congestion iterations, overflowed 933 edges:

.. list-table::
   :header-rows: 1

   * - Layer
     - G18
     - G19
   * - M2
     - 90
     - 4
   * - M3
     - 1,890
     - 102
   * - M4
     - 135
     - 45
   * - M5
     - 3,818
     - 111
   * - M6
     - 1,379
     - 498
   * - M7
     - 3,595
     - 173
   * - Total
     - 10,907
     - 933

M6 now carries half of the overflow, which the router's count of M6 over
the partitions overstates (above). After the stage's setup repair the global
routes read -42.1 ps at SS (TNS -0.4 ns) and hold -80.0 ps, which the stage
no longer repairs. No detailed route has run.

Not checked
-----------

The grid change went through neither placement nor the timing repair at
global route, and no detailed route was made. The IR figures above are
estimates on the flow's own analysis; sign-off's ir check has not run with
this grid. The grid has not been through DRC.
