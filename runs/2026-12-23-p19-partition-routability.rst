P19: partition routability at global route
===========================================

Runs P19a to P19c took the partition of run P18 (same RTL, same synthesis
of 90,060 cells) through placement, the clock tree and global routing, one
change at a time, to find why global routing overflows. P19a repeats P18 on
a new machine and gives the same figures (placed +3.3 ps, 4,995 edges).

Cause
-----

The congestion report of P19a lists 4,317 overflowed edges, and 3,870 of
them have a capacity of 0. These are wires that cross a macro on M2 or M4,
which the macros block, because the gaps between the macro rows were full:

::

    violation type: Horizontal congestion
        srcs: net:rx_data\[41\] net:u_filter.g_macro\[0\].u_sram.wdata\[39\] ... net:u_lookup.g_key\[25\].u_gate.enable ...
        comment: capacity:17 usage:18 overflow:1
        bbox = (111.7200, 75.8100) - (112.2900, 76.3800) on Layer -

Binned by 20 um, 3,500 of the overflow lay at x 80 to 120 um, over the east
filter and the east buffer column, and most of the rest over the middle two
buffer columns. The placed cells by name showed the first cause. The key
store of ``port_lookup`` (2,048 flops) stood in the channel of the east
filter pair and in the gap above it, 894 of its flops between x 77 and 121
um, and its wires to the probe pins and the queue control in the east column
had to cross the east filter.

Fixes
-----

- P19b: the filters stand apart from the lanes, packed to the west in two
  face-to-face pairs with 12 um channels (a pair has 278 signal pins), which
  leaves 24 um beside the east column open. The placement density went from
  0.65 to 0.55, nearer the free area's average (utilization 43% of the free
  area in the placer's count).
- P19c: a soft blockage also keeps cells out of the 12 um between the two
  buffer rows, the only way across the lanes below the north band. P19c also
  carried a denser power grid (M5 pairs of 0.216 um every 2.688 um) and the
  new partition port budgets, so its figures mix three changes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - After the tree (ps)
     - Overflow (edges)
     - M2 / M3 / M4 / M5
     - Edges without capacity
   * - P19a (as P18)
     - +3.3
     - -11.2
     - 4,995
     - 3,274 / 188 / 1,414 / 119
     - 3,870 of 4,317
   * - P19b (filters west, density 0.55)
     - +0.8
     - -23.9
     - 2,997
     - 1,652 / 97 / 1,099 / 149
     - 2,743 of 2,828
   * - P19c (and row gap, dense grid, new budgets)
     - +0.6
     - -143.9
     - 8,951
     - 4,308 / 1,562 / 2,383 / 698
     -
   * - P19d (P19b and the row gap only)
     - +3.4
     - 
     - 2,135
     - 1,253 / 74 / 708 / 100
     - 1,823 of 1,953

In P19b the overflow over the east filter is gone, and what is left lies
over the middle two buffer columns (x 40 to 80 um, y 100 to 260 um): the
write-queue entries' clocks and enables, and the outputs of parse registers
that the placer put in the west lane channel while their loads stand in the
east one.

The denser grid of P19c took 27% of the M5 tracks and about 13% of M3, and
the router's capacity fell from 1,398,245 to 1,230,648 on M3 and from
1,023,348 to 874,657 on M5. Its worse setup after the tree is the new input
budget of ``link_valid`` (490 ps from the mean register arrival) into the
receive stage's clock gate, which the tree clocks about 300 ps ahead of the
mean. The dense grid was therefore not kept. The partition grid of the next
run keeps pairs every 5.376 um over the lanes and adds a wider pair between
each two over the east column only, where the link and result RAMs stand.

A fence for the parse registers was tried and failed at once: the global
placer treats a region with a group as exclusive, and the other cells then
filled the lanes to 222% (GPL-0301).

P19d judged the row-gap blockage alone, on four threads: the overflow fell
from 2,997 to 2,135 edges. What is left lies over the buffer rows (x 40 to
120 um at y 100 to 140 and 200 to 240 um) and over the east filter.

Not done
--------

Global routing still overflows in every run, so no detailed route was
started from these runs. The next run (P20) takes P19d's floorplan with the
new grid, budgets and clock tree.
