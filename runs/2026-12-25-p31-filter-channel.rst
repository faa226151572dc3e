P31: the east filter channel kept free of cells
===============================================

P30d's tree left the partition's global route without overflow on P27's
placement, but its worst path after the route stage's repair, ``link_data[131]``
to ``u_rx.rx_data[131]``, detoured round the channel between filters 2 and 3,
and with the IR pairs P29's placement still overflowed 289 edges over the
filters (run P30b). Both come from the key store of ``port_lookup`` standing in
that channel. P31 keeps the channel free of cells and runs the flow from the
power grid with the IR pairs, up to the route stage with its setup repair.

Cause
-----

Placement sets the key store bit by bit. About ten bits of every entry, their
read multiplexer and ``u_lookup.replay_key`` stood in the 8 um between the
halos of filters 2 and 3, and the rest of each entry east of filter 3. Each
entry's selects (``u_lookup.fetch_select`` and ``rsp_select``) then crossed
filter 3 to the multiplexer cells in the channel, as the entry clocks did
before P30. On P29's placement the channel held 979 cells, 311 of them key
flops and 310 others the read multiplexer's ``OA22x2`` and ``OAI22x1``.
The channel of the west pair held about 800 cells, nearly all wired to
filters 0 and 1 or to the receive flops, and no lookup cell.

Fix
---

``flow/ipp_port/floorplan.tcl`` puts a soft placement blockage over the channel
of the east pair, between the two macros' halos (x 70.56 to 78.784 um), from
the filters' foot up to the blockage of the filter gap (y 19.6 to 67.6 um).
The global placer keeps cells out of it, as it does for the other two soft
blockages, and the legalizer may still use it. The key store is not boxed,
so the placer spreads it east of the filters by itself. The IR pairs of the
P28 record go into ``flow/ipp_port/pdn.tcl`` in the same change.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - P29 (P30b)
     - P31
   * - Cells in the east filter channel
     - 979 (311 key flops)
     - 66 (no key flop)
   * - Key flops west of filter 3's halo (x 99.5 um)
     - 496
     - 0
   * - Signal nets with pins each side of filter 3 within its height
     - 158 (25 of them the lookup's)
     - 50 (1)
   * - Signal nets across filter 2 in the same way
     - 73
     - 56
   * - Placed setup WNS / hold WNS (ps)
     - +0.9 / -3.3
     - +0.2 / -0.8

The counts are taken from the placed databases by cell centre. Every key flop
now stands east of filter 3's halo. The band under filters 2 and 3 (x 60 to
90 um) holds 1,891 cells against 1,702.

Clock tree
----------

The tree stage copied 184 gates and split 13 clock nets at macros (P30b: 175
and 10), and no clock net has pins on both sides of a macro within its height.
The tree ends at -11.4 ps of setup and -22.0 ps of hold (P30b: -6.7 and
-46.1 ps), with the latest branch at 468.6 ps.

The clock study's measure, a global route of three iterations on the tree
database, reads:

.. list-table::
   :header-rows: 1

   * - Tree
     - Overflow, 3 iterations
     - Clock-pin slew at TT, worst (pins over 60 ps)
     - Port skew at SS, all / without ``u_parse.pkt_*``
     - Mean latency at SS (ps)
   * - P30d (P27's placement)
     - 4,259
     - 56.1 ps (0)
     - 94.6 / 68.8 ps
     - 456.2
   * - P31
     - 2,136
     - 56.8 ps (0)
     - 101.4 / 36.6 ps
     - 457.9

The port skew over all port registers is that of ``u_parse.pkt_credit[0]``,
which the tree clocks late on purpose. Without those flops the worst is
``u_rx.rx_data[20]`` (+36.6 ps).

Route stage
-----------

The stage ran in full, with its 30 congestion iterations and the setup
repair. The router found no overflow left after iteration 15 and stopped
there::

  [INFO GRT-0096] Final congestion report:
  Total          4401815       1845803           41.93%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1263301 um
  [INFO GRT-0303] Global routing runtime = 00:07:12

The repair then read::

     Iter   | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         0* | ... | -116.788 |    -2087.2 |  -171416.2 |   3190 | u_queue.g_half\[0\].u_write_queue.g_entry\[0\].data\[335\]$_DFF_P_/D
      final | ... |  -20.552 |     -959.1 |     -568.0 |     74 | u_queue.tag_stored\[19\]$_SDFFE_PP0P_/D

and the stage's report after the incremental routes agrees with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - P28 (P27's tree)
     - P30d
     - P30b (IR pairs)
     - P31 (IR pairs)
   * - Overflowed edges after 30 iterations
     - 180
     - 0
     - 289
     - 0 (none after iteration 15)
   * - Wire length after global route (um)
     - 1,307,190
     - 1,282,575
     -
     - 1,263,301
   * - Setup WNS / TNS before repair
     - -241.5 ps / -238.9 ns
     - -145.8 ps / -127.6 ns
     - -820.4 ps / -175.9 ns
     - -116.8 ps / -171.4 ns
   * - Setup WNS / TNS after the stage's repair
     - -109.5 ps / -62.5 ns
     - -178.1 ps / -1.81 ns
     - stopped
     - -20.6 ps / -0.59 ns
   * - Hold WNS (not repaired there)
     - -179.7 ps
     - -87.8 ps
     -
     - -48.0 ps

``u_rx.rx_data[131]`` now stands at (74.4, 18.1 um), south of the filters and
18 um above its pin, against 65 um in P30d. The worst path left is in the
queue control, ``u_queue.u_store_fifo.read_ptr[1]`` to
``u_queue.tag_stored[19]``, where a repeater drives nine loads::

  9    9.3   66.4  168.4  826.9 ^ place17156/Y (BUFx2_ASAP7_75t_L)

The electrical report after the repair lists seven slew violations, the worst
388.7 ps against 320 ps at ``wire19181/A`` and 387.2 ps at
``u_parse.u_first_gate.u_icg_copy9/SE``.

Without the IR pairs (P31b)
---------------------------

P31b ran the same flow with the grid of commit 91109bf, for comparison. Its
placement also leaves no key flop west of filter 3's halo and 64 cells in
the channel, and its tree (180 gate copies, 17 side buffers) crosses no
macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - P31 (IR pairs)
     - P31b (no pairs)
   * - Placed setup / hold WNS (ps)
     - +0.2 / -0.8
     - +1.1 / -1.1
   * - Tree setup / hold WNS (ps)
     - -11.4 / -22.0
     - -22.0 / -50.3
   * - Overflowed edges
     - 0 after iteration 15
     - 0 after iteration 10
   * - Wire length after global route (um)
     - 1,263,301
     - 1,242,411
   * - Setup WNS / TNS before repair
     - -116.8 ps / -171.4 ns
     - -206.1 ps / -119.8 ns
   * - Setup WNS / TNS after the stage's repair
     - -20.6 ps / -0.59 ns
     - -151.0 ps / -0.91 ns

P31b's repair expected -27.9 ps, but the report after the incremental routes
reads -151.0 ps, on ``u_parse.pkt_vl15`` to the enable of
``u_parse.u_first_gate.u_icg_copy3``, through a repeater of 245.0 ps
(``wire19044``). That path was not traced further.

What was not checked
--------------------

- The static IR drop was not measured again with the pairs on this placement.
- No run went on to detailed routing, the ECO stage or sign-off.
- Hold is not repaired at global route, so the hold figure is before any
  repair.
- The two incremental routes of the repair print no congestion report, so
  the overflow after the repair is not reported.
- P31b's clock measures were not taken, and its worst path was not traced.
- The CI floorplan check (``scripts/check_floorplan.tcl``) passes on P31's
  placed database. ``signoff run --early`` was not run.
