G21a to G21c: the banks' read data and their compare logic
==========================================================

Run G20's first global route left 577 overflowed edges, every one in the
spine, most of them beside the banks. The nets in them are mainly the banks'
read data. We traced where those nets go on G20's tree database.

Cause
-----

Each bank's compare logic (eight slot comparators in ``spine_bank``) reads
72 bits of the bank's read data and the sub-table's key, mask and length
registers (``key_port``, ``mask_port`` and ``len_q`` in ``spine_subtable``).
Those registers are one set for each sub-table, and all four banks share
them. The hit, slot and route bits of the four banks are ORed into one set
of result flops for each sub-table (``res_hit``, ``res_first``,
``res_route0``, ``res_route1``). A comparator has 72 inputs from its bank
and 135 from the shared registers. On G20's tree database the mask and length registers stand at y
200 to 265 um, and so do the result flops. The key registers are spread from
y 6 to 255 um (median 61 um in sub-table A, 65 um in B). The placer
therefore puts every bank's compare logic together with the mask registers
and the result flops, north of the banks.

The sinks of the read data nets, traced through buffers on G20's tree
database, lie as follows (the banks span y 2 to 198 um, bank 0 at the south
end):

.. list-table::
   :header-rows: 1

   * - Bank
     - Bank's y (um)
     - Sinks
     - Sinks at y 140 um and above
     - Sinks at y 200 um and above
   * - Sub-table A, bank 0
     - 2 to 49
     - 1,008
     - 940 (93%)
     - 432 (43%)
   * - Sub-table A, bank 2
     - 102 to 148
     - 1,008
     - 940 (93%)
     - 435 (43%)
   * - Sub-table B, bank 2
     - 102 to 148
     - 1,008
     - 940 (93%)
     - 940 (93%)

Every bank's read data therefore run from their pins to the north end of
the spine, about 200 um for bank 0. Counted on the pins of G20's tree
database, 3,562 nets cross y = 170 um within the spine, and 1,015 of them
are driven straight by a bank's read data pin. The spine has 6,500 to 6,900
cells in each 20 um band from y 200 to 240 um, and 850 to 2,300 in each band
beside the banks.

Trials
------

G21a and G21b added a step to the group's placement. It finds the logic
that one bank alone feeds, up to the first register, and holds it beside
the bank's pin edge, 14 um wide, through global placement. It then releases
the cells to the legalizer. This logic is 929 to 1,059 cells a bank, 7,701
cells and 1,139 um2 in all. G21a packed the cells in rows at the height of
their pins, half filled. G21b spread them evenly over the 14 um beside the
bank, which is about 21% of that area. The floorplan and grid were the
committed ones.

Both global placements diverged after the placer's routability step
reverted to its snapshot. The first routability pass estimated far more
overflow than G20's (G20 2,364, G21a 5,500, G21b 5,787). The density
overflow then stopped falling near 0.33 and rose again. G21b::

   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty
         610 |   0.3347 |  1.756266e+06 |   -0.23% |  1.68e-06
         660 |   0.6002 |  7.418105e+06 | +114.48% |  7.27e-06
        1010 |   0.9107 |  2.543488e+07 |  +25.84% |  8.37e-04

Both runs were stopped in global placement, with no database. Holding the
cells this way does not work with the placer's routability mode, so the step
was left out of the flow.

G21c is a study on G20's tree database, with the same step applied to the
placed cells and then legalized (largest move 18.6 um). On that database the
step takes 8,713 cells, because the repair buffers and hold cells on the read
data nets count too. The route stage's capacity correction, pin access and
first global route were then run on 6 threads, without repair. The moved
compare logic lies far from the shared registers and from the result flops.
The placement estimate of setup at SS therefore fell from -0.7 ps to
-638.9 ps (TNS -40.4 ns), and G21c shows only the routing demand. Its
congestion loop took nearly two minutes a round where G20's took 45
seconds, and it was stopped before its first global route finished (33
rounds in 60 minutes, against G20's 54 rounds in 42 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - G20
     - G21c
   * - Overflowed edges, first global route
     - 577
     - not finished
   * - Setup at SS, placement estimate (ps)
     - -0.7
     - -638.9

What follows
------------

The compares cannot stand beside their banks while the sub-table shares one
set of key, mask and length registers and one set of result flops. Keeping
the read data short needs either a register copy for each bank in the RTL or
a bank arrangement at the north end of the spine, next to the compare and
merge logic. Neither was tried here.

Not checked
-----------

No clock tree, setup repair or detailed route was run on a new placement,
and no placement with the step converged. The step's search gives a cell
that lies past a shared cell to the first bank searched, so one bank of each
sub-table also held about 130 cells of the shared read multiplexer (1,058
cells instead of 930), and the bank that took them changed from run to run.
G21c's figures come from a database whose timing repair was made for the old
placement.
