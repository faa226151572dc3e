P75, G32 and G33: the partition with the -60 ps input minimum, and the group's clock balance on its tree views
==============================================================================================================

The machine that held P74's build was replaced, so the partition is laid out
again from synthesis as P75, from commit dc1b49e (the flow of commit
cf0e89d, the group's balance of commit bc0aaa8). Both levels ran on 6
threads and the detailed routes on 12, as pinned in the flow.

P75: the partition
------------------

``make build/ipp_port/final.odb`` in the project's checkout. The synthesis
netlist is byte for byte P74's (and commit 8e0b5fd's), and P75 repeats P74
exactly through its route stage.

.. list-table:: P75 (mode func; SS unless stated)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placed
     - +13.0
     - -71.1
     - hold is repaired from the tree on
   * - clock tree
     - -15.5 (TNS -0.08 ns)
     - -56.2 (FF)
     - ``link_data[500]`` into ``u_rx.rx_data[500]``; 12 input hold cells,
       35 hold buffers; 126,791 cells with taps, 32,390 um2
   * - route stage
     - -104.8
     - -66.6
     - no overflow after 13 extra iterations; the setup repair stopped at
       2,200 moves; worst path a queue SRAM's read data over a 61.4 fF
       wire into ``u_egress.rewrite_data[143]``
   * - detailed route, extracted
     - -49.6 (TNS -3.56 ns)
     - -63.7 (SS), -62.8 (FF)
     - 0 violations after 19 iterations (52,479, 9,817, 8,732, 469, 74, ...),
       32 min 49 s, 20.9 GB peak
   * - first ECO round, extracted
     - -43.9 (TNS -1.60 ns)
     - +8.2 (SS), -22.3 (FF)
     - repairs: 50 long-wire repeaters, 1,505 cells added, -32.6 ps and
       +0.7 ps by their own reading; route: 1 violation left after 60
       iterations and after the marker's net was routed again, 29.1 GB
       peak; worst setup ``u_queue.u_store_fifo.read_ptr[1]`` into
       ``u_queue.tag_stored``, worst hold at FF a ``u_rx`` flop into a
       queue SRAM, then ``link_data[502]`` into ``u_parse.head_mapped_vl``
       (-19.9 ps against the -60 ps minimum)

The second round's repairs added 194 cells (8 long-wire repeaters; -18.6 ps of setup and +0.7 ps of hold by their own reading). Its route again left the one M4 spacing marker of ``net21139`` beside ``u_queue.g_half[1].g_macro[3]``'s macro, at (96.28, 252.82) um, after 60 iterations and a second route of that net. Extracted, at SS, setup -26.1 ps (TNS -0.85 ns), worst ``arb_gnt_vl[0]`` into ``u_egress.shared_used[1]`` and ``u_egress.nonzero``, and hold +8.9 ps; at FF hold -14.4 ps (TNS -0.03 ns), worst ``link_data[511]`` into ``u_parse.head_data`` (then ``link_data[500]``, -5.0 ps, and ``link_data[386]``, -3.2 ps, against the -60 ps minimum). The closing round, which repairs slew and hold only, was running when the session stopped, so P75 has no final database, sign-off or gate-level simulation on a final netlist yet; the figures of this section come from the rounds' one-corner readings, which extract the routed database.

G32: the group on P75's tree views
----------------------------------

G32 is the group's trial on views written from P75's clock-tree database
(``make ABSTRACT_SOURCE=cts -o build/ipp_port/cts.odb
build/ipp_group/grt.odb``, in a checkout of its own at commit dc1b49e), from
the group's floorplan to its global route. The views' mean register latency
is 500.9 ps at SS, 390.0 ps at TT and 326.6 ps at FF, as for P73's.

.. list-table:: G32 (SS, mode func; placement estimates, then the global routes)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placed
     - +77.4
     - +4.8
     -
   * - clock tree
     - -6.6
     - -61.6
     - setup at ``arb3_gnt_vl_q[0]`` into ``u_port3``
   * - global route
     - -103.1
     - -69.3 (FF)
     - no overflow; setup ``arb3_gnt_vl_q[0]`` into ``u_port3``, whose
       grant flop stands far from the copy's pin (179 ps through the last
       inverter); hold on the arbiter grant inputs into their capture
       flops, which the group's ECO round repairs

The balance step (``flow/partition_clock.tcl``, target 10 ps late at SS,
window 15) printed these offsets of each copy's mean register against the
group's (ps, SS / FF):

.. list-table::
   :header-rows: 1

   * - Copy
     - After the tree
     - Repeated from the pin's driver
     - After the step
   * - ``u_port0``
     - -15.5 / +0.4
     - -11.5 / +6.4
     - +14.9 / +22.5
   * - ``u_port1``
     - -14.0 / +36.3
     - +34.1 / +45.2, then -161.8 / -103.1 once rebuilt from nearer the root
     - +11.0 / +6.9
   * - ``u_port2``
     - -18.6 / -6.6
     - -0.2 / +4.1
     - -0.2 / +4.1
   * - ``u_port3``
     - -46.4 / -8.1
     - -24.1 / +5.1
     - +2.7 / +21.4

The step added 18 cells; the rebuild took ``u_port1``'s repeaters from a net
74.6 ps ahead of its leaf, and eight delay cells brought it back. SLVT cells
are 2,686 of the group's 54,502 cells without taps, macros and partitions
(4.9%) after the global route; the partition has none.

The copies' pins with the global routes' estimate, read in a session of one
corner each on the estimate of ``make estimate-group FROM=grt`` (an ad hoc
reading of each copy pin's worst slack, not a project script):

.. list-table:: Worst slack at each copy's pins (ps), G32
   :header-rows: 1

   * - Pins
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - link inputs, setup at SS
     - -1.4 (``link_sop``)
     - +9.8
     - -8.6 (2 pins)
     - -24.4 (5 pins, ``link_sop``)
   * - link inputs, hold at SS
     - +10.5
     - -1.4 (``link_data[500]``)
     - +19.2
     - +37.1
   * - link inputs, hold at FF
     - -11.2 (``link_data[500]``)
     - -8.6 (``link_data[500]``)
     - +1.9
     - +1.8
   * - ``arb`` inputs, setup at SS
     - -77.5
     - +72.9
     - +35.9
     - -102.0
   * - ``arb`` outputs, hold at FF
     - +19.5
     - +1.5
     - -24.4 (``arb_req_valid``)
     - +15.6

The ``sw`` outputs hold by +43.2 ps or more and meet setup by +213.0 ps or
more in every copy, and ``scan_in`` holds by +47.8 ps or more at FF.

- With the -60 ps minimum every link input holds at FF but one pin of two
  copies, ``link_data[500]``, which is also the partition's own worst hold
  endpoint on these views: P75's tree left ``u_rx.rx_data[500]`` 56.2 ps
  short of hold at FF, for its ECO rounds to repair (below). G30, on views
  with the -20 ps minimum, left 220 link pins missing hold by up to 26.3 ps.
- The link inputs' setup at SS misses on ``link_sop`` and a few header bits
  in three copies, by up to 24.4 ps in ``u_port3``, set 2.7 ps late. This is
  the design review's row R24.
- The ``arb`` input setup misses are the group's own grant flops placed far
  from the copies' pins, as in the global route's worst path.

G32 stops at its global route.

Where the copies stood after G32's route stage
----------------------------------------------

On the global routes' estimate (one-corner sessions, as above) the copies'
mean registers stood -7.2, +4.3, -15.2 and -32.0 ps from the group's mean
of 921.7 ps at SS, and +2.9, +0.7, -9.3 and -9.2 ps from 600.9 ps at FF,
where the balance step had put them at +14.9, +11.0, -0.2 and +2.7 ps at SS
on placement estimates. Placement estimates time the copies' long pin wires
(up to 163 um, on repeaters) slower than the global routes do, and the
group's own registers, reached through short links of a deep tree, hardly
move. ``u_port3``, moved 34.7 ps earlier, is the copy whose ``link_sop``
missed setup by 24.4 ps.

G33: the balance timed on a global route
----------------------------------------

Commit 9d3bfb0 makes the balance step route the level globally (with the
capacity adjustments of the route stage) and time the copies for the delay
cells on the global routes' estimate; the repeaters and the late copies
stay on placement estimates. G33 ran it from G32's placement, on the same
views, through the group's route stage.

- On the global route, before the delay cells, the copies stood -37.4,
  -173.7, -17.0 and -61.0 ps at SS (``u_port1`` rebuilt from nearer the
  root, as in G32). The step added 22 cells and left them at +17.4, +3.9,
  +17.0 and +14.3 ps at SS and +17.3, -0.8, +9.4 and +19.5 ps at FF.
- After the route stage, read as above: +14.9, +5.5, +14.6 and +13.6 ps
  at SS from the group's mean of 920.7 ps, and +17.5, +1.6, +9.3 and +20.6
  ps at FF from 600.0 ps, within 3 ps of the step's own figures.
- The tree stage reads +0.1 ps of setup and -66.0 ps of hold, and the route
  stage +9.7 ps of setup (worst ``link1_sop`` into ``u_port1``) and -74.0
  ps of hold at SS, with no overflow (G32: -103.1 ps of setup).

.. list-table:: Worst slack at each copy's pins (ps), G33
   :header-rows: 1

   * - Pins
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - link inputs, setup at SS
     - +19.0
     - +10.4
     - +19.1
     - +18.2
   * - link inputs, hold at SS
     - -13.3 (1 pin)
     - -3.0 (1 pin)
     - -12.6 (1 pin)
     - -11.5 (1 pin)
   * - link inputs, hold at FF
     - -26.2 (2 pins)
     - -9.3 (1 pin)
     - -17.4 (2 pins)
     - -29.3 (2 pins)
   * - ``arb`` outputs, hold at FF
     - +33.8
     - +3.3
     - -25.6 (14 pins)
     - +46.0

Every link input's worst hold is ``link_data[500]``, the partition's own
worst input-hold endpoint on these views (``u_rx.rx_data[500]``, 56.2 ps
short at FF after P75's tree, before its ECO rounds). The ``arb`` output
misses are hold at the group's request flops, on nets that the group's ECO
round may change. In this reading, which routes the level globally again
for its estimate, ``u_port0``'s grant inputs missed setup by 76.9 ps,
where the route stage's own report reads +9.7 ps over the level: the far
grant nets take other routes in the two global routes. G33 stops at its
global route.

Function checks and gate-level simulation
-----------------------------------------

- ``signoff run signoff/ipp_port.toml --only
  lock,design,bench,coverage,mutants -j 3`` on commit dc1b49e (the RTL of
  commit f3427d6): every check passes; mutants 27 of 30 (90%) and 18 of 20
  in control logic (90%), two set aside by the command's rule. The
  survivors: ``rtl/port_egress.v`` line 132 (a lower-bits test of
  ``pick_held`` stuck at 1), ``rtl/port_config.v`` line 128 (bit 31 of
  counter 3 stuck at 0), ``rtl/port_queue.v`` line 536 (a lower-bits test
  of ``final_pick`` stuck at 1) and, in control logic, ``splice_turn``
  stuck at 1 and ``rtl/port_egress.v`` line 664 (``rd_active`` stuck at 1
  for ``rd_last``). No better test was written for them in this round;
  they stay in ``signoff/pending`` (row ``mutant-survivors``).
- ``signoff run signoff/ipp_group.toml --only gatesim -j 3`` on the group's
  synthesis netlist of commit dc1b49e, in the trials' checkout (whose
  partition views are P75's tree views): 12 of 13 items pass; the final
  netlist's item fails with no final database of the group.
- A rehearsal of ``.ci/run`` on a clean clone of commit dc1b49e, with an
  empty home, pinned to four cores beside the flow runs: 9 steps passed,
  none failed, in 27 minutes.
