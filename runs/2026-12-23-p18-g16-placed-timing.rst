P16 to P18 and G14 to G16: placed timing at both levels
=======================================================

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, had
to come within about 5% of the period, a WNS no worse than -47 ps. The
partition stood at -63.6 ps (run P7) and the group at -79.2 ps (run G13).
Neither miss needed an RTL change, and the RTL stays at commit f2841f3.

Partition
---------

The partition missed on one endpoint only. The last flop of scan chain 7
also drives ``probe_req_key[42]``, and the chain's ``scan_out[7]`` pin was
joined straight to its output, 100 um away on the south edge. The flop
(``SDFHx1``, the only scan flop the flow may use) drove 23.7 fF with a
306.8 ps slew, and the repair could not split the load.

.. code-block:: text

     2   23.7  306.8  167.3  167.3 ^ probe_req_key[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.9   58.6   24.9  192.2 v _103860_/Y (INVx1_ASAP7_75t_L)
                             -63.6   slack (VIOLATED)

The chain stitcher (``flow/scan.tcl``) now ends every chain in a buffer of
its own beside the last flop. P16 placed the same netlist with that change
and met timing. P17 added a soft placement blockage over the middle of the
gap between the filter row and the first buffer row (y 67.6 to 80.24 um),
where 10,611 of the router's 14,825 violations of run P15 lay. Cells there
fell from about 66% to 536 cells on 105 um2 (5.5%) of the band.

P18 is the partition from the new synthesis (below). Its clock tree and
global routing followed: global routing now ends with 4,995 edges of
overflow against 13,071 in run P13, and took 17 minutes instead of 82.

Group
-----

The group's loop was the spine's cross-port request compare,
``present_row`` of one port's context against the other ports' rows and
back to its ``present_len``. Placement showed why it had grown from 25.2 ps
(run G5) to 79.2 ps: the contexts of ``u_port0`` and ``u_port3`` stood in
the outer channels, at x 167 and 620 um, and the loop crossed the die twice.
9,106 of the spine region's 43,416 cells lay outside it. The global placer
honours a region only through a group, and the floorplan had made none.

- G14 gave the region a group. Global placement then kept the spine's cells
  inside, and timing repair reached -3.9 ps, but the placer packed the cells
  against the banks, and the legalizer failed on 126 of them (DPL-0036).
- G15, the same with the new synthesis and a longer legalizer reach,
  legalized, and its long moves left -311.4 ps. The north of the spine was
  empty and the channel between the banks full.
- G16 drops the region and puts soft blockages over the two outer channels,
  so that the placer spreads the spine's cells over the whole spine as in
  G13, while the legalizer may still place repeaters in the channels.

G16 placed the spine's cells over the whole spine and left the outer
channels to 222 repeaters and the port buffers. Timing repair found no setup
violation and used no SLVT cell, and the worst path is the same loop, now
inside the spine, at +34.1 ps:

.. code-block:: text

   0.0    0.0 ^ u_spine.g_port[0].u_context.present_row[1][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  0.1  840.4 ^ u_spine.g_port[0].u_context.present_row[1][2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                             34.1   slack (MET)

The group's own cells fill 42.9% of the core outside the partitions, under
the floorplan check's range of 45 to 75% (the open item group-utilization).

Synthesis
---------

The sign-off comparison with the RTL failed at both levels (1,952 of 18,159
registers in P15, 2,294 of 10,170 in G13). Yosys's memory passes packed
several words of the RTL's register arrays into one wide word (for example
``u_egress.outstanding``) and moved some read registers behind the read
multiplexer, where they lost their names (``_155755_`` and 23 more). The
comparison pairs registers by name, so about 1,900 registers that depend on
them could not be compared. Synthesis now maps the arrays to flops before
those passes (``flow/synth_arrays.tcl``), and the group also keeps its state
machine's encoding (``-nofsm``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Port before
     - Port after
     - Group before
     - Group after
   * - flops
     - 18,204
     - 18,179
     - 10,729
     - 10,707
   * - RTL register bits without a flop of the same name
     - 285
     - 147
     - 450
     - 67
   * - flops without an RTL name
     - 163
     - 0
     - 405
     - 0
   * - cells
     - 90,482
     - 90,060
     - 47,998
     - 47,236
   * - area (um2, with macros)
     - 26,623
     - 26,586
     - 19,370
     - 19,312

The 147 port bits left are 37 registers that synthesis merges with an
identical twin (such as ``count_tx`` and ``sw_sop``) and 110 constant bits;
the group's 67 are the constant diagonal of the arbiters' order matrices.
The counts come from a comparison of names by a throwaway script; the
sign-off check itself has not run on the new netlists, since it reads the
final database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Placed WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - P7
     - ``ipp_port``
     - commit f2841f3, before this pass
     - -63.6
     - -0.06
     - +4.2
   * - P16
     - ``ipp_port``
     - buffer on each ``scan_out``
     - +13.7
     - 0
     - +4.2
   * - P17
     - ``ipp_port``
     - and the soft blockage in the filter gap
     - +4.3
     - 0
     - -5.2
   * - P18
     - ``ipp_port``
     - and the new synthesis
     - +3.3
     - 0
     - -7.0
   * - G13
     - ``ipp_group``
     - commit 61b8f10, before this pass
     - -79.2
     - -2.95
     - +0.1
   * - G15
     - ``ipp_group``
     - spine region with a group, new synthesis
     - -311.4
     - -48.5
     - +9.4
   * - G16
     - ``ipp_group``
     - soft blockages over the outer channels
     - +34.1
     - 0
     - -1.7

Hold is judged with ideal clocks here and repaired after the tree. The
floorplan check passes on P18 and fails on G16 only in utilization. The
group runs use the views of the routed partition of run P15. Excerpts are in
``runs/excerpts/p18_placed.txt`` and ``runs/excerpts/g16_placed.txt``.

Routing of P18
--------------

P18 went on through the clock tree (setup -11.2 ps and hold -41.3 ps at
SS), global routing (4,995 edges of overflow) and four iterations of the
detailed router on 12 threads, to a GDS and views.

.. list-table::
   :header-rows: 1

   * - Figure
     - P15
     - P18
   * - violations after iterations 0, 1, 2, 3
     - 90,105, 25,421, 22,696, 14,825
     - 65,320, 13,937, 12,314, 4,563
   * - router time, peak memory
     - 2 h 02 min, 46.6 GB
     - 1 h 53 min, 44.4 GB
   * - finish stage at SS, setup / hold (ps)
     - -32.8 / -76.8
     - +11.7 / -92.3
   * - views' mean register latency at SS, TT, FF (ps)
     - 482.6, 373.9, 311.3
     - 438.1, not recorded, 276.6

The violations left have moved east along the same gap: 2,330 of the 4,563
lie in x 100 to 120 um, y 60 to 80 um, and 683 more in the tiles on either
side, past the east end of the blockage (x 115 um) where the filters' wires
turn towards the probe pins and the link RAM. Shorts are 1,741 of them, and
M4 holds 2,046. The next placement extends the blockage east of the last
column and keeps cells off the link RAM's west side. Excerpts are in
``runs/excerpts/p18_detailed_route.txt``.

Sign-off of P18
---------------

``signoff run signoff/ipp_port.toml -j 6 --record`` on the final database
took 41 minutes and ended SIGNOFF FAIL with 18 checks passed (15 for P15).
The rtl comparison now passes; its only failing item was the open-item row
kept for it, now removed, and 268 of 57,213 compare points rest on random
cycles rather than proof. Mutants pass at this level (28 of 30). The
figures went to ``runs/signoff.csv``.

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1286 s
           fail pending/*: nothing fails under the pending row ipp_port:rtl: remove the row
   PASS  mutants      2 of 2 items passed, 2436 s
   SIGNOFF FAIL ipp_port (not signed off): 18 passed; failed: rtl, record; open: size,
     routing, ir, drc, lvs, slack, clocks, electrical

Open at sign-off: LVS 92 shorts (111 in P15), routing and DRC at the east end
of the filter gap, IR 1.92% (grid unchanged), setup -265.9 ps at SS and hold
-108.3 ps at FF, port skew 149.6 ps, clock slew and 289 pins over the slew
limit. The setup figure stands against +11.7 ps in the flow's finish report
of the same database. The worst path runs from the gated receive stage,
clocked at 507 ps, into ``u_lookup.queue_tag``, clocked at 403 ps, through
long wires; why the flow's report does not show it has not been found.
Excerpts are in ``runs/excerpts/p18_port_signoff.txt``.

Group clock tree on the new views (G17)
---------------------------------------

G17 built the group's tree on G16's placement with the views of P18. The
clock-tree stage now prints the mean register latency of both sides at SS:

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 117
   cts: mean register latency at SS, group 752.8 ps, partitions 740.1 ps

The same measurement on G13's database gives 841.2 and 834.0 ps, so the
tree is balanced, and the 150 ps of the G13 record compared one late
register with the partitions' mean. After the tree and hold repair G17 reads
setup -189.2 ps and hold -60.4 ps at SS (G13: -208.4 and -132.3). The worst
path is ``link3_valid`` into ``u_port3``, whose setup arc in the view holds
the partition's own path from the pin to its registers, so it follows the
partition's boundary timing, not the group's tree. G17 stopped after the
tree.

Not checked
-----------

The group has not been placed on views of P18, and G16 has not gone past
placement. No timing ECO ran on the routed partition.
