G20-a and G20: the global router's count of M6 over the partitions
===================================================================

Run G19's first global route overflowed 933 edges, 498 of them on M6. We
sorted the congestion report's gcells by what lies under them:

.. list-table::
   :header-rows: 1

   * - Where
     - Direction
     - Edges
     - Capacity of an edge
     - Where in y (um)
   * - Over ``u_port1``
     - horizontal
     - 140
     - 4 (3 at 16)
     - 200 to 220 (94), 100 to 120 (33)
   * - Over ``u_port2``
     - horizontal
     - 103
     - 4 (3 at 21)
     - 100 to 120 (73)
   * - Spine, over the banks
     - horizontal
     - 202
     - 8 or 9
     - 100 to 120 (128)
   * - Spine, between the bank columns
     - vertical
     - 495
     - 29 or 30 (12 or 13 over a bank)
     - 100 to 140 and 160 to 180

Over the inner strips the crossings are the outer ports' configuration and
probe nets, from the spine's ``u_config.g_port[0]`` and ``g_port[3]`` flops
to repeaters in the outer channels (``place28508`` at x 170 um, y 218 um).
In a 0.57 um gcell M6 has 8.9 tracks, yet the router gave these edges 4.

Cause
-----

The router halves a layer in every gcell where a macro obstructs the layer
below it. We measured that on G19's tree database with the signal nets
removed, by changing the partition's M5 obstruction in a copy of its
abstract:

.. list-table::
   :header-rows: 1

   * - M5 obstruction of the partition
     - M6 resources
   * - Whole partition (the abstract as written)
     - 4,051,514
   * - None
     - 7,361,482
   * - West half only
     - 5,709,422
   * - South half only
     - 5,706,498
   * - Ten vertical strips 1 um wide
     - 7,127,562
   * - Ten horizontal strips 1 um high
     - 7,267,526

The loss follows the obstructed area, about 55% of the M6 tracks over it,
in every gcell that an obstruction touches. A 1 um strip of M6 obstruction
also reduced M7 (7,338,581 to 7,318,361), so the rule is not tied to M5 or
M6. The partition uses M5 over its whole area and must keep it obstructed,
so no form of the abstract avoids the rule. The banks obstruct M1 to M4,
and the report's vertical capacity over them (12 or 13, with M5 and M7)
shows M5 halved there as well.

The group's grid leaves more than that. Over ``u_port1``, 4,993 of the 5,316
M6 tracks (93.9%) and 2,405 of the 2,525 M7 tracks (95.2%) meet no shape of
the grid, so a crossing can run straight on them. No net of the group
reaches a partition through its top, so the halving has no cause there.

Fix
---

The route stage counts M6 double (a layer adjustment of -1.0) and halves it
again in regions that cover everything outside the partitions, which are
the channels and the spine (``flow/route_capacity.tcl``, with
``halved_layers`` in the group's settings). Over a partition the router then
gives 8 of the 8.9 tracks of a gcell, and 6 where a landing stands. The
regions keep 0.6 um clear of the partitions and of the die edge:

- A gcell that a partition's edge crosses is halved by the router already.
  In G20-a the regions reached into that column at the west edge of
  ``u_port2`` (x 456.57 to 457.14 um), which was left with 2 tracks and
  overflowed 217 edges.
- The router's reduction of an edge without capacity wraps around, as its
  warnings show (``GRT-0113 Underflow in reduce: cap, reducedCap: 0,
  65531``). The part-filled gcells along the die edge have such edges, and
  G20-a gave three of them about 65,530 tracks.

M5 over the banks was left as counted. The same correction for M5 met
edges without capacity inside the spine as well, and 192 of them wrapped
around, so it was not run.

Runs
----

G20-a ran pin access and the first global route of ``flow/route.tcl`` on
G19's tree database with the first form of the correction (no margins), on
4 threads, without repair. G20 is the committed flow's grt stage with the
correction, run by make on P27's views. Make reran the tree stage, because
the settings file changed, and it wrote a database identical to G19's. The
first global route of G20 ended as follows, in 42 minutes against G19's 61::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M5             1047131        453656           43.32%             0 /  2 / 62
  M6             6804262        801915           11.79%             3 /  1 / 321
  M7             7338581        483604            6.59%             0 /  2 / 77
  Total         18465565       2940140           15.92%             5 /  9 / 577

The overflow columns below are those of the first global route. The router
does not report the overflow after the repair's incremental routes. The
setup repair then started from -117.2 ps on 365 endpoints, where G19 had
-123.1 ps on 570, and ended at -21.7 ps, with the worst path again from
bank 0 of sub-table A to ``u_spine.u_subtable_a.res_hit[1]``.

.. list-table::
   :header-rows: 1

   * - Layer
     - G19
     - G20-a
     - G20
   * - M2
     - 4
     - 9
     - 12
   * - M3
     - 102
     - 96
     - 59
   * - M4
     - 45
     - 46
     - 46
   * - M5
     - 111
     - 55
     - 62
   * - M6
     - 498
     - 643
     - 321
   * - M7
     - 173
     - 93
     - 77
   * - Total
     - 933
     - 942
     - 577
   * - Wire length (um)
     - 1,943,092
     - 1,934,832
     - 1,928,424
   * - Edges over the inner strips
     - 243
     - 217 (one column)
     - 0
   * - Edges in the spine
     - 697
     - 491
     - 481
   * - Setup at SS before the timing repair (ps)
     - -123.1 (TNS -11.9 ns)
     -
     - -117.2 (TNS -6.6 ns)
   * - Setup at SS after the stage's repair (ps)
     - -42.1 (TNS -0.4 ns)
     -
     - -21.7 (TNS -0.06 ns)
   * - Hold at SS after the stage (ps)
     - -80.0
     -
     - -81.2

What is left
------------

Every overflowed edge of G20's first route lies in the spine:

- 290 horizontal edges over the bank columns (111 over A, 146 over B, 33
  between them), 187 of them at y 100 to 120 um beside bank 2's pins, each
  with 8 or 9 tracks, which is M6 alone over a bank. Of the 870 nets in
  them, 378 are the banks' read data, 86 write data and about 100 the outer
  ports' probe buses on their way across a bank column to the context
  stores.
- 191 vertical edges, 149 of them between the bank columns at y 100 to 140
  and 160 to 180 um. 3,626 nets cross y = 170 um within the spine, 1,552 of
  them bank read data.

Neither is a matter of the router's count. Bank 2's read data run to
compare logic placed 60 to 120 um north of the bank (y 200 to 240 um),
so the next step is the spine's placement or the bank arrangement, which
needs a new placement and was not tried here. The router's halving of M5
over the banks (12 or 13 vertical tracks in a gcell over a bank, about 17
without it) adds to the vertical overflow.

Not checked
-----------

No detailed route was made, so the new count of M6 over the partitions is
not confirmed by the detailed router. Placement still sees the router's own
count, because its stage was not changed. The ECO stage's incremental route
does not apply the correction. Timing figures rest on the SRAMs' typical
views and the partition's abstract, and are estimates.
