P61 to P72: placement trials on the mended RTL
==============================================

The partition's global route on the mended RTL overflowed in P59 (613
edges with the tree balanced by register net) and P60 (410 with the earlier
tree). The reading of P59's databases in the record "Result RAM write
slots, final segments and P59" put the cause at the lookup key store
(``u_lookup.g_key``, 2,048 flops), 163 of whose flops stood under filter 3.
These runs tried to move the store, and then measured where the overflow
really lies. Every run is of the RTL of commit 8e0b5fd through the
synthesis of commit f3427d6, which is the same netlist byte for byte, at 6
threads. The machine was new, so every stage was rebuilt from the committed
files.

Route probe
-----------

A global route with 30 extra iterations takes about an hour on this
partition, so placements are compared with ``make route-probe-port``: the
placed database, without its clock tree, routed globally with five
congestion iterations at SS (``flow/route_probe.tcl``), and the overflow
summed in 20 um squares (``flow/congestion_map.py``).

P64 repeats P59's placement with the committed flow. It reads +5.4 ps of
setup and -25.2 ps of hold at SS, as P59 did, so placement repeats exactly
at a fixed thread count. Its probe::

    1322 overflow in 1259 gcells, 1223 where the capacity is 0; horizontal 1291, vertical 31
    y \ x      0     20     40     60     80    100
      220      0     12    114    135     56    176
      200      0      9     80     27     42    132
      120      0      0      0      0     28     88
      100      0      3     28     27     14     44
       20      0      0      0      0     65      2
        0      0      0      0      0     17     38

Nine in ten of the overflowed edges are horizontal, on gcells over the
buffer macros, where M2 and M4 have no track. They lie in the rows of the
buffer lanes (y 100 to 130 and 200 to 240 um), not in the south band. The
south band beside filter 3 holds about 110. The nets most often named in
the upper row (x 0 to 130 um, y 180 to 270 um) are synthesis and repair
nets, the scan-enable tree's leaves and top repeaters (266 gcells), the
command header (``cmd_header``, 94) and buffer read data (59). Their drivers
and loads are mostly the command path's registers: the command entries
(``u_config.g_entry``, 948 flops) stand from x 6 to 129 um and y 202 to
291 um, and the first header beat's copy (``u_parse.header_first``, 358
flops) from x 5 to 91 um and y 186 to 289 um, partly inside the upper row's
lane channels. Their wires to each other then cross the macros. The
scan-enable tree's leaves are made by bisection of their loads' places, so
a leaf can hold loads on both sides of a macro column.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the flow of commit a9ff157
     - Placed WNS (ps)
     - Probe overflow
     - Clock tree
     - Global route, 30 extra iterations
   * - P61
     - key store flops set in rows bit by bit, 10 a row, in x 100 to 140 um and y 3.5 to 62 um
     - -6.7
     - not run
     - -19.0 ps, 4,521 hold buffers
     - 12,103 (M2 5,833, M3 1,321, M4 3,392, M5 1,557), stopped in its repairs
   * - P62
     - P61's placement, the tree of commit 8e0b5fd
     - 
     - 
     - +0.2 ps, 6,562 hold buffers
     - 10,163 (M2 4,943, M3 1,039, M4 3,052, M5 1,129), stopped in its repairs
   * - P63
     - key store and its two read multiplexers in a region x 100 to 161 um, y 3.5 to 82 um, during global placement
     - -3.7
     - 2,489
     - not run
     - not run
   * - P64
     - none (P59's placement)
     - +5.4
     - 1,322
     - not run
     - not run
   * - P65
     - command entries, slots and first header copy with their output logic in a region over the north band
     - +0.7
     - 63,601
     - not run
     - not run
   * - P66
     - P65, and scan-enable leaves kept within one macro column
     - +0.7
     - 66,292
     - not run
     - not run
   * - P67
     - scan-enable leaves kept within one macro column
     - +5.4
     - 1,045
     - not run
     - not run
   * - P68
     - P67, with the command entries and the first header copy (1,304 flops) set in rows in the north band, x 2 to 94 um, y 266.5 to 277 um
     - -54.9
     - 5,134
     - not run
     - not run
   * - P69
     - P67's placement, tree balanced by register net
     - +5.4
     - 1,045
     - -25.1 ps, 124 hold buffers
     - 1,062 (M2 312, M3 149, M4 267, M5 334), stopped in its repairs
   * - P70
     - P67's placement, the tree of commit 8e0b5fd
     - +5.4
     - 1,045
     - -7.3 ps, 2,656 hold buffers
     - 494 (M2 85, M3 70, M4 171, M5 168), stopped in its repairs
   * - P71
     - P67, and a soft blockage under filter 3 above the receive flops, x 80.8 to 99.5 um, y 6 to 19.6 um; tree balanced by register net
     - +13.0
     - 1,095
     - -15.5 ps, 2,252 hold buffers
     - none, after 15 extra iterations; -29.1 ps after the route stage's repair; detailed route with no violation after 10 iterations
   * - P72
     - P71's placement, the tree of commit 8e0b5fd
     - +13.0
     - 1,095
     - +0.4 ps, 2,257 hold buffers
     - none, after 12 extra iterations; -185.8 ps after the route stage's repair

Key store in rows (P61, P62). Set bit by bit, each bit's 32 flops share
three rows across 40 um, and each bit's two read multiplexers gather from
all of them, so their wires run along the rows. The global route then
overflowed twenty times as much as P60, mostly over the lane macros
(7,297 of 9,670 reported edges on gcells of no capacity in P62), since the
rest of the placement moved round the fixed store. Both trees also gave
thousands of hold buffers, most at the write-queue entries and
``u_rx.rx_data``. In P62 the entry shift from ``g_entry[1]`` to
``g_entry[0]`` launches at 409.1 ps and captures at 487.1 ps at SS, the
two entries' gates hanging on different branches of the tree.

Regions (P63, P65, P66). A first fence, a box of 2,340 um2 for the store
and its multiplexers (4,832 cells, 1,127 um2), stopped global placement::

    [INFO GPL-0017] Fixed instances area:         2640.832 um^2
    [INFO GPL-0019] Utilization:                  -388.659 %
    [ERROR GPL-0307] RePlAce divergence detected

The placer counts 2,640.8 um2 of fixed cells into every region, wherever
its box lies (the same figure for four boxes tried), and it takes the whole
region out of the top level's area: P65's top level read 35,208.8 um2 of
fixed cells and 71.6% utilization, where P64's read 23,536.4 um2 and 48.0%. A
region therefore works as an exclusive fence. Over the SE quadrant (P63) it
pushed the rest of the lookup and the queue out and doubled the probe's
overflow. Over the north band (P65) the egress went into the lanes and
the probe read 63,601 edges. Regions were not committed.

Scan-enable leaves (P66, P67). ``flow/scan_enable_tree.tcl`` groups each
leaf's loads within one macro column, counting the macro centres to a
load's west. P66 built 655 leaves where P65 built 512, and on P65's
broken placement it read slightly worse. On P59's placement (P67), whose
global placement it leaves as it was, the probe reads 1,045 edges against
P64's 1,322, and the lower lane row's overflow is gone::

    1045 overflow in 1015 gcells, 942 where the capacity is 0; horizontal 1007, vertical 38
    y \ x      0     20     40     60     80    100
      240      0      0      0      0     28     88
      220      0     13    110     81     28     88
      200      0     18    164    108     28     88
       20      0      3      0      0     71      1
        0      0      0      0      0     19     42

The change is kept.

Command registers in rows (P68). Set in the north band, the command
entries and the first header copy left the lane channels, but the egress,
whose band it is, moved into the upper lane row, and the probe read 5,134
edges, 3,906 of them over the macros. Placement also read -54.9 ps on the
configuration counters (``u_config.count_event[6]`` to
``u_config.g_counter[6].value[30]``). Not committed.

After the tree (P69, P70). P67's placement was taken through the clock
tree and the global route with 30 extra iterations, with the tree balanced
by register net (P69, -25.1 ps of setup after the tree) and with the
earlier tree (P70, -7.3 ps). The first global route overflowed 1,062 and
494 edges, against P59's 613 and P60's 410 on P59's placement. The lane
rows are now nearly clear, and the overflow lies in the south band over
and under the filters. In P70 every one of the 297 reported edges is
there, at x 60 to 120 um and y 0 to 80 um, and the nets named most are
the key store's own (its flops' outputs in 277 gcells, ``lk_req_key`` in
102, its gated clocks in 88), with the filters' write data and the
receive flops. P67 set 237 of the 2,048 key flops at x 80 to 100 um, y 0
to 40 um, that is under filter 3. So the earlier reading of P59 holds
for what is left after the tree, while the probe's overflow over the
lanes, which the extra iterations clear, was a different matter. With the
tree balanced by register net the south band also carries its delay
cells' nets and the key store's gated clocks, and the overflow spreads
over filters 1 and 2.

Soft blockage under filter 3 (P71, P72). With the strip under filter 3
above the receive flops kept free of cells during global placement, the
key store stands east of the filters, and placement reads +13.0 ps of
setup at SS. The probe reads 1,095 edges, none of them in the south band,
and the full global route after the tree ends with no overflow::

    [INFO GRT-0096] Final congestion report:
    M2             1007795        506440           50.25%             0 /  0 /  0
    M3             1359743        855090           62.89%             0 /  0 /  0
    M4             1055748        352564           33.39%             0 /  0 /  0
    M5              969196        390367           40.28%             0 /  0 /  0
    Total          4392482       2104461           47.91%             0 /  0 /  0

That is P71, with the tree balanced by register net, after 15 extra
iterations; P72, with the earlier tree, ends alike after 12. The
blockage is committed, and the flow keeps the tree balanced by register
net, which P59 showed to put the port registers within 25.4 ps of the
mean.

P71's route stage repairs against the global routes and ends at -29.1 ps
of setup at SS (TNS -0.33 ns, ``arb_gnt_vl[0]`` into
``u_egress.nonzero[2]``) and -20.5 ps of hold, which the stage leaves to the
ECO rounds, with no overflow after its incremental routes. P57's route
stage, on the RTL before, read -34.4 ps. With the earlier tree the stage
reads -185.8 ps (P72) on wires that cross the lanes through the gap
between the buffer rows: the store queue's read pointer logic stands at
x 31 um, y 83 um, and one repeater wire from x 78.5 um, y 113.4 um to x 142
um, y 199.5 um takes 298.6 ps.

Not done
--------

P71's detailed route converges with no violation after 10 iterations::

    [INFO DRT-0199]   Number of violations = 50347.
    [INFO DRT-0199]   Number of violations = 10370.
    [INFO DRT-0199]   Number of violations = 8640.
    [INFO DRT-0199]   Number of violations = 651.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 56.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Extracted and timed in a one-corner session at SS (``flow/one_corner.tcl``
with EXTRACT), the routed database reads -60.5 ps of setup (TNS -3.17 ns,
``u_queue.request_tag[4][1]`` into ``u_egress.read_entry[0][5]``) and
-4.9 ps of hold. P57, on the RTL before, read -58.2 ps at the same point.
It has not been repaired in the ECO rounds or signed off, and the group has not been laid out on the
partition's new views. The tree balanced by register net costs setup after
the tree (-15.5 ps against +0.4 ps with the earlier tree on the same
placement), and the ECO rounds must recover the -29.1 ps of the route
stage. Port skew was not read on P71's tree.
