P25: what crosses the lane columns
==================================

P23's global route left 10,140 overflowed edges after the tree and 7,311 on
its placed database alone, almost all of them horizontal edges over the
buffer macros, where M2 to M4 have no tracks (the report gives
``capacity:0``). The earlier records read this as a shortage of east-west
room. This time we read the congestion report net by net, on P23's placed
database, and labelled each net's driver and loads by the registers around
them.

Cause
-----

677 nets carried all 7,311 edges. They were not a broad flow of east-west
traffic but a few groups of cells that the placer, which weighs wire length
only, had put in a channel while their wires ran across a column:

.. list-table::
   :header-rows: 1

   * - Driver and loads
     - Nets
     - Edges
   * - ``u_parse.header_second`` (placed at x 25 to 31 um, y 211 to 249 um, in lane 0's channel) to ``u_config.g_entry.data`` (x 86 to 132 um)
     - 28
     - 2,322
   * - ``u_parse.header_second`` scan links, alternating between the two ends of its group
     - 23
     - 882
   * - write-queue entries to write-queue entries, scan links of one clock gate's flops in both channels
     - 41
     - 383
   * - buffer macro read and write data, on lanes whose entries stood on the far side of their column
     - 145
     - about 1,700
   * - configuration data between the east channel and the east column
     - about 40
     - about 650

The placer had no reason to prefer the north band over the channel for the
second header beat, since the two give the same wire length. The two east
lanes' write-queue entries were pulled east by their controls: a quarter of
lane 3's entries in the north half stood east of column 3 (192 of 512) or in
the north band, and their write data then crossed the macro.

Fixes
-----

- ``place_registers`` spreads a register group over a box, fixed through
  global placement. The second header beat goes to the north band above lane
  3, beside the command entries.
- ``pin_column_registers`` sets each write-queue bit's four entries in one
  row beside the macro that they feed, bits spread evenly over the macro's
  height, entries 2 um apart, entry 0 nearest.
- The scan stitcher cuts a clock gate's flops where they leave more than 8
  um free in x and takes each part in turn, so that a chain crosses a column
  once per part and not at every link.

Judgement at global route
-------------------------

Each variant was placed from P23's power-grid database and global-routed
with three congestion iterations; the slack is the global routes' estimate
with ideal clocks at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Overflowed edges
     - WNS (ps)
     - TNS (ns)
   * - P23
     - committed flow of d1ffabb
     - 7,311 (M2 4,738, M4 2,516)
     -
     -
   * - P25a
     - second header beat in the north band, scan links cut
     - 5,634 (M2 3,207, M4 2,244)
     - -96.1
     - -18.5
   * - P25b
     - P25a with the command entries and slot data also fixed in the north band
     - 6,578
     - -145.9
     - -60.5
   * - P25c
     - P25a with each bit's entries packed at its own data pin's row
     - 91,150 (M3 54,676)
     - -256.7
     - -82.5
   * - P25d
     - P25a with the entries spread over the macro's height
     - 4,803 (M2 2,151, M4 2,269)
     - -56.0
     - -3.4
   * - P25e
     - P25d with the key store spread east of the filters
     - 4,872 (M2 2,963, M4 1,732)
     - -46.5
     - -1.2

P25c packed 512 flops of a lane into a strip 5.4 um wide along the data pins
and overflowed M3 everywhere around it, so the entries are spread. In P25d
the two east lanes' entries all stand in their channel, and the overflow at
x 90 to 120 um over the north row fell from about 2,300 edges to about 400.

With more iterations P25d's placement routes: 10 iterations leave 113 edges
(-202.6 ps, TNS -26.4 ns) and 30 leave none (-270.3 ps, TNS -29.7 ns,
1,284,310 um of wire, 20 minutes). P24's tree database kept 976 edges after
30 iterations. P25e routes worse with 10 iterations (1,240 edges and -692.3
ps, on the half-0 address nets to all four macros), so the key store stays
where the placer puts it, and the partition takes 30 iterations from P25d's
placement on (commit 1afd62e).

What is left
------------

- About 2,000 of P25d's edges at three iterations are read-data and control
  nets that the router sent west over column 0 and back, or across columns 1
  and 2 towards the north band, although a path up the channel was free.
  More iterations remove them at a cost of up to 200 ps on single nets.
- The key store still reaches into the east filters' channel, and its wires
  cross filter 3 (about 800 edges at three iterations).

P26: the committed flow on that placement
-----------------------------------------

The full flow of commit 1afd62e ran from the floorplan to global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflowed edges
   * - placed
     - +0.5
     - 0
     - -7.5
     -
   * - tree
     - -8.7
     - -0.02
     - -17.0
     -
   * - global route, 30 iterations, after the electrical repair
     - -641.1
     - -204.5
     - -562.6
     - 1,003 (M2 88, M3 113, M4 505, M5 297)

On the tree database the 30 iterations did not reach the placed database's
zero, and the detours came back: the worst setup path runs from
``u_queue.g_half[0].g_macro[2]`` read data to ``u_egress.rewrite_data[215]``,
and the worst hold path from ``u_queue.current_cell[5]`` to a write-queue
entry's cell bits, both on single detoured wires. Wire grew from 1,284,310
um (P25d, 30 iterations on the placed database) to 1,404,775 um. The first
two rows improve on P24 (-3.6 / -12.2 ps after the tree, P24 kept -656.2 /
-323.5 ps and 976 edges after global route), the last does not.

Detailed routing did not start: the session had no time left for it, and
the rule is to start it only without overflow. What comes next:

- the half-0 read data goes north to the egress through the row gap and the
  north channels; its read logic should stand in the channel beside the
  macros' read pins, as the entries now do beside the write pins;
- the global router's detours over column 0 (west and back) on read-data
  nets, although the channel is free, are not understood;
- the key store in the east filters' channel.
