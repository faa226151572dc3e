P74 and G31: the partitions' clocks at the group's link pins
============================================================

Trial G30 (record "G30: the group's ECO repairs on the global routes") left
220 partition link pins missing hold by up to 26.3 ps, on nets that the
group keeps as stubs. This record is of the reading of those paths, of the
mends at both levels, and of the runs that lay them out. Both levels ran on
6 threads, the partition in the project's checkout, the group's trials in
checkouts of their own with copies of G30's placement and of P73's
clock-tree views.

The cause
---------

G30's global-routed database with the global routes' estimate, read in a
session of one corner each (an ad hoc reading, not a project script):

.. list-table:: Copy's mean register against the group's, G30 (ps)
   :header-rows: 1

   * - Copy
     - SS
     - FF
   * - ``u_port0``
     - -22
     - +21
   * - ``u_port1``
     - -95
     - -1
   * - ``u_port2``
     - -28
     - +15
   * - ``u_port3``
     - -118
     - -19

Each figure is the clock pin's arrival plus the view's mean register
latency (500.9 ps at SS, 326.6 ps at FF), less the group's mean register
arrival (987.3 ps at SS, 587.7 ps at FF). Three things follow:

- The tree builder balances the four pins coarsely: they spread over 96 ps
  at SS. ``u_port3``'s link inputs, clocked 118 ps early, missed setup by
  93.2 ps at SS (``u_port3/link_data[388]``), and those are G30's worst
  setup paths.
- The group's registers take the copies' 500 ps through a chain of some 20
  lightly loaded LVT ``BUFx8`` cells (``delaybuf_9_clk`` to
  ``delaybuf_29_clk``), each 12.8 ps at FF. The kit's tables make such a
  buffer 1.65 to 1.70 times faster at FF than at SS, against 1.53 for the
  copy's mean register latency, so every copy moves 40 to 100 ps later
  against the group's registers from SS to FF.
- At FF the group launches a link pin's data from its reference register's
  clock derated early (552.0 ps for ``idx_a_q[53]``) and captures at the
  copy's clock pin derated late (298.2 ps for ``u_port0``), with no common
  path credited (clock reconvergence pessimism 0.0 in the report). The
  partition's own timing of the pin counts the 5% derate over its own tree
  only. ``u_port0/link_data[502]``: arrival 553.4 ps, required 579.7 ps,
  -26.3 ps.

The mends
---------

- Partition (commit of this record): the minimum of the link inputs and
  ``scan_in`` is -60 ps instead of -20 in both modes, in the SDC and in the
  sign-off configuration's port budgets (specification, section Partition
  port budgets). The outputs keep -20.
- Group: the tree is built of SLVT buffers (``cts_buffers`` in
  ``flow/ipp_group/settings.tcl``), whose SS to FF ratio at light load is
  1.54 to 1.60.
- Group: a new step after the tree, ``flow/partition_clock.tcl``, gives
  each partition's clock pin repeaters from its driver, moves a late copy's
  repeaters up the tree and gives an early copy delay cells beside its pin,
  judged at first on the mean of its offsets at SS and FF (commit cf0e89d),
  then at SS alone with the copies set 10 ps late (next commit).

The partition: P74
------------------

P74 is the partition's synthesis of commit cf0e89d (byte for byte that of
commit 8e0b5fd) placed and given its tree with the -60 ps minimum at the
link and scan inputs, in the project's checkout (``make
build/ipp_port/final.odb``).

.. list-table:: P74 (SS, mode func, placement estimates then global routes)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placed
     - +13.0
     - -71.1
     - as P71 (+13.0); hold is repaired at the tree
   * - clock tree
     - -15.5
     - -56.2
     - misses at FF on ``rx_data[500]``, ``[501]``, ``[386]`` to
       ``[389]`` and ``head_mapped_vl``; 12 input hold cells; 32,390 um2, 59%
   * - route stage
     - -104.8
     - -66.6
     - no overflow after 13 extra iterations; worst setup from
       ``u_queue`` ``g_macro[2]`` read data over a 61.4 fF wire into
       ``u_egress.rewrite_data[143]``, next ``arb_gnt_vl[0]`` into
       ``shared_used``

Its detailed route reached its fourth iteration (52,479, 9,817 and 8,732
violations after the first three) when the session ended, and the machine
that held the build was replaced before the next session: P74 has no routed
database. The partition is laid out again as P75 from the same commit.

The group: trials G31a to G31f
------------------------------

Each trial ran the group's clock-tree and later stages on G30's placement
and P73's clock-tree views (``make ABSTRACT_SOURCE=cts``, the placement and
views held old with ``-o``), in a checkout of its own. The offsets are
those that ``flow/partition_clock.tcl`` prints after its step, or those
read the same way where the step did not yet exist.

.. list-table:: Copy's mean register against the group's after the tree, SS / FF (ps)
   :header-rows: 1

   * - Trial
     - Tree and step
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
   * - G30
     - LVT tree
     - -22 / +21
     - -95 / -1
     - -28 / +15
     - -118 / -19
   * - G31a
     - SLVT tree, no step
     - -7.9 / +7.6
     - -6.5 / +43.4
     - -12.3 / -0.4
     - -40.0 / -1.8
   * - G31b
     - repeaters only
     - 
     - +41.6 / +52.3
     - 
     - 
   * - G31e
     - repeaters, late copies rebuilt nearer the root, early copies
       delayed; judged on the mean of SS and FF, target 0, window 10
     - -4.0 / +13.6
     - -2.2 / +0.7
     - +6.1 / +10.2
     - -17.7 / +11.4
   * - G31f
     - as G31e, judged at SS, target 10, window 10
     - +22.4 / +29.6
     - -2.5 / +0.6
     - +6.1 / +10.2
     - +9.1 / +27.7

- G31a: on the SLVT tree the group's registers and the copies' mean
  registers stood at 911.6 and 894.9 ps at SS. A leaf buffer drove
  ``u_port1``'s clock pin over 163 um, a wire of 100 ps with 302 ps of
  slew, hence the repeaters.
- G31b: with repeaters from the pin's driver ``u_port1`` stood 41.6 ps late
  at SS, hence the rebuild of a late copy's repeaters from nearer the root.
- G31c and G31d moved the tree's buffers one at a time; the copies share
  nets with the group's registers and the offsets grew, so that approach
  was dropped.
- G31e: 15 cells added. After the tree setup -2.6 ps (G30: -45.9) and hold
  -59.8 ps; after the global route setup -21.2 ps at ``u_port3/link_data[388]``
  and hold -70.2 ps, no overflow. At the link pins with the global routes'
  estimate, read by an ad hoc script of one corner each: at SS 8 pins of
  ``u_port3`` missed setup, worst -19.3 ps, and ``u_port0``'s worst was
  +2.3 ps; hold at SS +38 to +84 ps; hold at FF worst +3.0 (``u_port0``),
  +4.0 (``u_port1``), -2.1 (``u_port2``, one pin) and +14.4 ps (``u_port3``),
  on views still built with the -20 ps minimum. The other hold misses were
  on the group's own arbiter grant flops (``arb*_gnt_vl_q``), which the
  ECO round repairs.
- G31f: 17 cells added; ``u_port0`` was left one 27 ps cell past the window
  (reported late). After the global route setup +3.5 ps, hold -82.2 ps,
  no overflow. Its link-pin readings were started when the session ended
  and were not read.

None of the trials went to a detailed route. The step's window is now 15
ps (next commit), not yet run.

A review of the change
----------------------

A helper read the change (SDC, sign-off configuration, settings, the new
step and the specification's paragraph) against the specification and the
sign-off command's help, and listed these findings. The project's design
review (``doc/design_review.rst``) carries them as rows.

1. At SS the link inputs' setup in the group sits 6 to 16 ps under the
   partition's own slack once a copy stands at the target; serious.
2. At SS the input hold of a copy set late is read at the late edge.
3. The FF offset is not checked by the step; serious.
4. The SLVT ratio was argued from tree views; a routed partition (P32) reads
   1.62.
5. A 27 ps delay cell was wider than the 20 ps window (mended: window 15).
6. The outer copies' clock wires cross the inner copies' strip.
7. Output setup is read at the copy's late edge.
8. The offsets are measured at the tree stage only, on placement estimates.
9. The documents and the code differed on how a copy is judged (mended).

What was not done
-----------------

No detailed route, ECO round, sign-off, gate-level simulation or flat timing
ran on either level of this round. The databases of P74 and G31 are lost
with the machine.
