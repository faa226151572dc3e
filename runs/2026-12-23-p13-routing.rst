P11, P13 and P14: routing the partition
=======================================

P11 ran global routing on the clock-tree database of run P10 (face-to-face
channels of 14 um and 2.4 um between the macro rows). It did not converge:
after 50 extra iterations the router dropped the clock nets' non-default
rules and began another round, and it was stopped after 73 iterations. The
congestion report of the older 71% placement (run P6) had already shown
where: of 54,807 overflowing edges, 42,404 were on cells of zero capacity, in
bands across the macro columns. The macros block M1 to M4 and the partition
routes on M2 to M5, so a net that runs east or west finds nothing over a
macro row, and each facing pair's 538 signal pins leave their channel only
upwards on M3 and M5.

P13 widened the face-to-face channels to 20 um and opened 12 um between the
two macro rows. Global routing still ended with overflow, now 13,071 edges
against 71,617 in P6, at 42.7% of the layers' capacity in use. 10,420 of the
12,535 reported edges lie on cells of zero capacity over the macros' pin
edges in columns 1 to 3 and the filter row, which the detailed router reaches
through its own pin access. The stage now stops the extra iterations at 3,
since each round of 20 took about half an hour.

.. code-block:: text

   M2             1017873        486124           47.76%            5 /  0 / 7227
   M3             1399245        829716           59.30%            2 /  3 / 245
   M4             1071284        279561           26.10%            8 /  1 / 5193
   M5             1024458        332107           32.42%            4 /  4 / 406
   Total          4512860       1927508           42.71%            19 /  8 / 13071

With the global routes' estimates the partition read -342.4 ps of setup and
-160.1 ps of hold, against -61.9 and -4.1 after the tree. The worst hold path
has 227 ps on one leaf wire of the receive stage's gated clock at FF, a
detour of the overflowed routing. A timing repair against these estimates
ran over ten minutes without finishing a pass and was taken out of the
stage, so that setup and hold are judged on extracted parasitics.

P14 ran detailed routing with 6 threads. Pin access took 8 minutes, and the
first iteration 45 minutes and 36 GB, leaving 90,177 violations. The second
iteration was still running when this pass ended, so the partition has no
routed database yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Channels and row gap (um)
     - Overflow
     - Detailed routing
   * - P6 (71%)
     - 12 and 2.4
     - 71,617
     - not run
   * - P11
     - 14 and 2.4
     - not converged, stopped
     - not run
   * - P13, P14
     - 20 and 12
     - 13,071
     - 90,177 violations after iteration 0

Next: the violations' places and rules have not been read yet. The bands of
zero-capacity cells suggest checking the macros' pin access first, and the
partition may need M6 for its east-west nets over the macro rows.
