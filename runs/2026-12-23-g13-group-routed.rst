G12 and G13: the group on the routed partition's views
=====================================================

Two faults of run G10 and G11 had clear causes, and both fixes went into
the next group run:

- The clock tree balanced the group's registers against the partitions'
  latest clock tree path (650 ps at SS), while the port budgets count from
  the mean register latency. The views now come with a copy for the
  clock-tree stage only, in which every clock tree path arc holds the mean
  register latency at that corner (``mean_clock_arrival`` of the
  partition's own session): 482.6 ps at SS, 311.3 ps at FF for P15.
- Global routing overflowed on M6 (8,662 of 9,139 edges at 18.8% usage)
  over the inner partitions. M6 and M7 carry only the crossings over the
  partitions, where the group's stacked supply vias already block part of
  M6, and the flow derated them by a further 25%. The group now derates M2
  to M5 only.

G12 tried both on views of the partition's clock-tree database while the
partition's router ran. It was stopped during the tree's timing repair,
when the two runs together had used all the machine's memory; only its log
is left (142 delay buffers, setup -265.2 ps before repair).

G13 rebuilt the group from the views of the routed partition (run P15),
from floorplan to global routing, with the flow of commit 61b8f10.

.. list-table::
   :header-rows: 1

   * - Stage
     - G10 / G11
     - G13
   * - placed, setup WNS (ps)
     - -95.9
     - -79.2
   * - after the tree, setup / hold (ps)
     - -381.6 / -240.4
     - -208.4 / -132.3
   * - delay buffers of the tree
     - 26
     - 145
   * - global route overflow (edges)
     - 9,139 (M6 8,662)
     - 2,492 (M6 2,425)
   * - global route estimates, setup / hold (ps)
     - not recorded
     - -248.7 / -86.5

What is left at the tree. The worst setup path at global routing is
``link3_valid`` into ``u_port3``: the port budget counts from the group's
mean register latency, and the group's registers stand at about 923 ps
(16 delay buffers ahead of the register tree), while the partition's clock
pin is reached at 290 ps and its registers at 290 + 482.6 = 773 ps on
average. The group's registers are therefore about 150 ps late against the
partitions' mean, where the copy of the views should have put them level.
Why the tree builder overshoots by that much has not been found; the group
reads both corners' copies in its clock-tree session, and the delay
buffers come in steps of 25 ps.

Detailed routing
----------------

The group's router ran on the same stage script as the partition's (12
threads, iterations 0 to 3; ``runs/excerpts/g13_detailed_route.txt``):
36,078, 7,620, 5,984 and 259 violations, 1 h 09 min in all, 24.7 GB at its
peak. Of the 259 markers left, 124 are end-of-line keep-outs and 31 shorts,
144 on M2; 136 lie in the spine's column (x 350 to 450 um), most of them at
y 200 to 250 um.

Finish
------

The finish stage's own report at SS on the group's extracted parasitics,
with the partitions as their SS views: setup -149.9 ps (TNS -0.55 ns), worst
``link1_valid`` into ``u_port1``, the late group clock above; hold -128.0 ps
inside the spine (``u_spine.g_port[3].u_context.g_store[0]``, from
``idx_a_q`` to ``key_q``). The GDS merges the partition's GDS of run P15
into each of the four instances. Picture: ``ipp_group_routed.png``.

Flat timing (run F1)
--------------------

``make flat-timing`` read both final netlists, with the partition's SPEF
for each of its four copies and the group's own, at SS and FF with
propagated clocks (``runs/excerpts/f1_flat_timing.txt``). It fails at both
corners:

- SS: setup -287.75 ps (the partition's own worst path, as in its sign-off
  run), hold -101.6 ps; 5,102 of 7,036 budgeted partition pins miss their
  budget, the worst by -161.1 ps on the hold side of ``u_port3``'s probe
  request outputs, and by -44.0 ps on the setup side of ``u_port3``'s
  ``link_valid``.
- FF: setup +55.8 ps, hold -146.2 ps; 4,598 budget pins missed, worst
  -96.4 ps on ``u_port3/probe_req_idx_b[59]`` (output, min).
- Hold inside each partition copy is the same flat as alone (change 0.0 ps
  for all four copies).
- 8,160 drivers of the flat netlist and 1,798 of the partition alone have
  no parasitics; every one of them has no load.

The budget misses on the output minimum side say that the partitions'
spine-facing outputs change sooner than their hold budget of 0 ps allows
against the late group clock; the group's tree is the first thing to set
right.

Sign-off
--------

``signoff run signoff/ipp_group.toml -j 10``: ``SIGNOFF FAIL``, 20 checks
passed, among them size, bench, design, coverage, equiv, gatesim, power,
mutants and goals. Failed: rtl, routing (the router's markers), ir (12.2%
on VDD and 16.3% on VSS against 2.5%, worst inside ``u_port0``), drc, lvs
(16 shorts), slack (setup -235.5 ps at SS on ``link3_valid`` into
``u_port3``, hold -65.2 ps at SS), clocks, electrical, levels (the
partition's run fails) and record. The items are in
``runs/excerpts/g13_group_signoff.txt``. The run took about 51 minutes,
most of it in drc.
