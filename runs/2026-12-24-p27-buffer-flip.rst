P26 and P27: detailed route, the ECO stage and the flipped buffer rows
=====================================================================

Run P26 (commit 1afd62e) had reached global route with 1,003 overflowed
edges and detours of up to 640 ps. This record covers its detailed route,
the first run of the ECO stage on a routed partition, the cause of the
detours, and run P27 with the buffer macros flipped north to south.

P26 detailed route
------------------

The router ran its 64 iterations on twelve threads in 1 h 57 min, with a
peak of 20.8 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 12
     - 20
     - 63
   * - Violations
     - 45,670
     - 7,728
     - 6,849
     - 547
     - 285
     - 110
     - 81
     - 63

60 of the 63 are M4 shorts, 56 lie in the filter band (y below 64 um) and
46 name a gated clock net of the key store, for example::

  violation type: Short
    srcs: inst:u_filter.g_macro\[3\].u_sram.u_macro net:clknet_3_2__leaf_u_lookup.g_key\[25\].u_gate.gated_clk
    bbox = (80.7840, 32.7360) - (83.7840, 32.7600) on Layer M4

That leaf net has one sink, a key flop at x 77.7 um in the channel west of
filter 3, and its buffer stands at x 101.1 um east of it. Global routing
took it straight across the filter on M4, which the macro blocks. 478 key
flops stand in that channel, and 98 clock sinks of the key store sit across
a macro from their driver. The tree builder clusters sinks by distance
(24 um) and does not see the macro between them.

First ECO stage on a routed partition
-------------------------------------

The ECO stage (``flow/eco.tcl``) ran on P26's routed database:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
   * - extracted routed database
     - -592.9
     - -237.5
     - -418.5
     - -52.8
   * - after setup repair (943 resized, 67 cloned)
     - -216.2
     - -4.4
     -
     -
   * - after hold repair (3,125 buffers, +1.0% area)
     -
     -
     - -28.5 (``sw_data[69]``)
     - -8.3

The incremental detailed route then failed. The routed database keeps every
net's global routing guides, so the router, in a new process, read 1.27
million guides and routed every net again over the wires already there: its
first iteration ended with 5,661,752 violations. It was stopped there at
30.8 GB, since P27's router needed the memory. A second test cleared the
guides of every net but 39 unrouted ones, and the router stopped with
``DRT-1231`` (a scan enable pin without an access point). The router's own
incremental mode, as the stock flow uses it after antenna repair, works
within the process that made the first route, so the repair has to run
there, or at global route before it. The ECO stage is therefore not usable
as written, and the message ``eco: -153638 cells added`` came from counting
the fillers, now removed before the count.

Cause of the detours
--------------------

The worst path of P26 after global route ran from a read data pin of half
0, lane 2 (x 76.3, y 109.3 um) to a gate at (86.6, 237.9 um). Its guides
went south under the macro row, east to the control column at x 137 um and
back, and the net took 1,018 ps. Counting the nets that cross a horizontal
cut gives 1,850 at the middle of the south buffer row and 2,223 at the
middle of the north row. With the read pins at the foot of each macro, each
channel of the north row carried half 0's read data (256 nets) and half 1's
(256 nets, leaving at the row's foot) past half 1's write-queue entries,
about 600 nets against about 700 tracks of M3 and M5.

Flipping both buffer rows north to south (R180 and MX) puts the read pins at
the top of each macro, towards the egress, and the address pins at the foot.
Half 1's read data then leaves at the top of its row, and only half 0's
crosses it. ``pin_column_registers`` follows the pins' bit order, so the
entries of a flipped macro run from the top.

Judgement at global route
-------------------------

Each variant was placed from the same power-grid database and
global-routed; the slack is the global routes' estimate with ideal clocks at
SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Iterations
     - Overflowed edges
     - WNS (ps)
     - TNS (ns)
   * - P25d
     - upright rows (commit 1afd62e)
     - 3 / 30
     - 4,803 / 0
     - -56.0 / -270.3
     - -3.4 / -29.7
   * - P27a
     - rows flipped (commit 8f4bb5e)
     - 3 / 30
     - 2,890 / 0
     - -87.7 / -141.9
     - -26.5 / -41.5
   * - P27b
     - P27a with the key store's 2,048 key flops spread over x 100 to 135 um, y 2 to 64 um
     - 3 / 30
     - 5,479 / 3,385
     - -34.1 / -2,607.6
     - -1.4 / -477.6
   * - P27c
     - P27a with the key flops spread over x 100 to 160 um, y 2 to 64 um
     - 3 / 30
     - 3,622 / 787
     - -26.7 / -1,267.2
     - -0.2 / -369.9

At three iterations P27a also used 5.7% fewer gcell edges (1,730,313
against 1,834,224). Its worst paths at 30 iterations are queue control
(``u_queue.u_store_fifo.read_ptr`` to ``u_queue.tag_stored``, out to a gate
at x 88 um in lane 2's channel and back), which the ECO's resizing can
reach, where P25d's were read data detours. P27b packed the key store so
tightly that the box itself overflowed (2,800 horizontal edges in x 100 to
130 um, y 0 to 40 um). The flip was committed (8f4bb5e).

P27
---

P27 is the committed flow of commit 8f4bb5e, built in a build folder of its
own from the synthesis of P26, whose inputs it shares.


.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Routing
   * - placed
     - +0.2
     - 0
     - -3.1
     -
   * - clock tree
     - +0.2
     - 0
     - -45.5 (FF, ``link_data[509]`` to ``u_parse.pkt_credit[1]``)
     -
   * - global route (estimate)
     - -241.5
     - -238.9
     - -179.7
     - 180 overflowed edges after 30 iterations (M4 41, M5 137), against 1,003 in P26
   * - detailed route, extracted (finish stage)
     - -245.1
     - -245.4
     - -120.8
     - no violations after iteration 10

The finish stage's database (with ``eco.odb`` a copy of ``routed.odb``, see
below) went to GDS and views, and ``signoff run signoff/ipp_port.toml -j 4
--record`` ran on it (``excerpts/p27_signoff.txt``). The verdict was
``SIGNOFF FAIL``, but routing, DRC and LVS failed only because their pending
rows had nothing left to cover::

  FAIL  routing      6 of 7 items passed, 2274 s
          fail pending/*: nothing fails under the pending row ipp_port:routing: remove the row
  FAIL  lvs          7 of 8 items passed, 414 s
          fail pending/*: nothing fails under the pending row ipp_port:lvs: remove the row
  FAIL  drc          3 of 4 items passed, 3187 s
          fail pending/*: nothing fails under the pending row ipp_port:drc: remove the row

The three rows are removed, so the partition's routing, its VDD-to-VSS short
and its DRC classes are closed on this database. Sign-off reads the same
worst slacks as the finish stage (setup -245.08 ps at SS, hold -120.78 ps
at FF), as on the test route of P23 (on P18 they differed by about 278 ps). Still
open: static IR 0.500% on VDD and 0.521% on VSS against 0.5%, port skew
115.3 ps at SS, clock slew 415.4 ps at TT on ``u_config.g_entry[0].tail[1]``,
197 pins over the slew limit at SS, the setup and hold misses above, and
the bench, coverage, mutant and gate-level checks that stop on the
egress-gaps case. DRC ran on 119 of the die's 595 windows, as the command
chooses.

The detailed router went 40,739, 6,866, 5,623, 270, 41, 17, 17, 5, 4, 4 and
0 over iterations 0 to 10, in 29 min 19 s at a peak of 19.6 GB, against
1 h 57 min and 63 violations left in P26. It laid 1,099,604 um of wire. The
key store's clock nets across filter 3 routed this time, with no marker
left there, although the key store stands where it stood in P26.

The worst setup paths after routing run from
``u_queue.g_half[1].u_write_queue.full`` to the address pins of half 0's
four macros (-245.1 to -221.7 ps), which the flip moved to the foot of the
south row, next to the filter gap. The worst hold path is inside the
configuration entries at FF (``u_config.g_entry[0].data[97]`` to
``u_config.g_entry[0].tail[7]``, -120.8 ps). Neither has seen a repair
after routing.

ECO stage, routing the block afresh (P27e)
------------------------------------------

Since P27's detailed route took half an hour, the ECO stage now keeps the
global router's incremental update of the changed nets and then routes the
whole block again from the guides, with the old wires removed (commit
2e48c4e). On P27's routed database:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - extracted routed database
     - -245.1
     - -245.4
     - -120.8
   * - after setup repair (572 resized, 85 cloned, estimate)
     - -74.4
     - -6.9
     -
   * - after hold repair (970 buffers, +0.7% area, estimate)
     -
     -
     - -42.7
   * - detailed route again, extracted (finish stage)
     - -222.7
     - -166.1
     - -20.9

The router converged again (42,520, 7,568, 6,399, 373, 51 and 0 after
iteration 13) in 34.6 min at a peak of 23.8 GB, on 1,107,921 um of wire.
Hold came within 21 ps, but the new route gave most of the setup back: the
worst path is now ``u_egress.last_beat`` to half 1's write-queue entry 0
(-222.7 ps). The repair judges against the old wires and cannot foresee the
new ones, so a further pass, or the repair at global route before the first
detailed route, is the next step. P27e has no sign-off run of its own.

What was not done
-----------------

- The sign-off run is of P27 without the ECO stage: its ``eco.odb`` was a
  copy of ``routed.odb``, since the ECO stage as committed at 8f4bb5e could
  not route. P27e's database was finished by the flow only.
- The key store's clock nets across filter 3 are not fixed; P27 keeps the
  key store placement of P26.
- The figures at global route are estimates of overflowed or detoured
  routes, not extracted timing.
