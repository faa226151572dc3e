P57's ECO rounds and G28: long wires, the scan-enable tree and the group's tree
================================================================================

Run P57 (record "P57 routed and G27: both levels on the new request path")
went through its second and third ECO rounds. The second round ran with the
scripts of commit 7be969a; the third, the closing round, ran with commit
b99db38, which adds two steps to every ECO round, and its route with commit
f5c94e9. The group was built again on the partition's views (G28). Both ran
on 6 threads, P57 in a checkout of its own, G28 on 3 threads in another.

Because ``flow/eco.tcl`` changed between the rounds, a rebuild from the
committed files runs every round with the new steps, and since commit
338bc5a also places the partition with the new scan-enable tree, such a
rebuild starts from placement.

P57 second round
----------------

The second round's repairs added 180 hold buffers and sized 151 cells for
setup, which could not move the worst path (-59.3 ps, sizing only). Its
route stage put 229 slew buffers on the new global routes and sized 21
cells, swapped pins on 24 and cloned one for setup, and read -4.6 ps on the
global routes. The detailed route fell to one violation after its 8th
iteration and kept it to its 49th (1 h 9 min, 27.9 GB peak): an M2 spacing
between ``u_queue.g_half[1].g_macro[1]`` and its own ``rdata[39]`` at
(38.87, 256.14) um. Extracted after the round:

.. list-table::
   :header-rows: 1

   * - After the second round
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - SS
     - -58.5
     - -0.52
     - +12.0
   * - FF
     - +121.3
     - 0
     - -15.6 (TNS -0.08 ns)

Long wires on the worst path
----------------------------

The worst path at SS runs from ``u_egress.gnt_vl`` to the reader's
``chain_rd_cell`` in both rounds. Its time goes into two wires, which the
extraction reads far slower than the estimates that the route stage and the
ECO route repaired against. After the first round::

    place14996/Y -> rebuffer27426/A   104 um,  61.3 ps of wire, 188 ps of slew
    place14995/Y -> clone29030/A       56 um, 103.2 ps of wire, 314 ps of slew

With the placement's estimate the same database read that path at
+95.3 ps. The ECO rounds repair setup by sizing only, which cannot shorten a
wire, so commit b99db38 gives every round a step ahead of its other repairs:
each net on a path that misses setup, whose wire from its driver to the
path's load takes 30 ps or more over 40 um or more in the extraction, gets
a BUFx12f halfway between its driver and the centre of its far loads (those
whose wire takes at least half the path load's). The third round chose 5
nets, among them both wires of the worst path and two read-data nets of a
queue macro in half 0 (270.5 and 327.8 ps over 71 and 94 um).

The scan-enable tree
--------------------

After the first round the scan enable reached its 19,363 loads through 481
buffers, 30 deep below the port buffer, which the design repair had built
as chains while repairing slew and wire length. Flat run F2 read -1,194.9
ps of setup in mode shift at SS for the partition alone.
``flow/scan_enable_tree.tcl`` takes those buffers out and builds a tree by
recursive bisection of the loads' places: 512 BUFx6f leaves of about 38
loads, 64 BUFx12f above them and 8 above those, driven by the port buffer.
On the first round's database, with placement estimates for the new nets,
the latest load read 644 ps after the port at SS, and a trial of the
closing round on that database ran to its end. The third round rebuilt the
tree (481 buffers out, 584 in). Commit 338bc5a builds the same tree at
placement, ahead of the design repair, at both levels.

P57 third round
---------------

The closing round's repairs put in the 5 long-wire repeaters, the new tree,
47 far-load slew buffers and hold buffers, 276 cells in all, and read
-4.8 ps of setup and +6.0 ps of hold with the new nets not yet wired.

Every net kept its guides from the repair stage's incremental window, and
the detailed route converged with no violation after 20 iterations (49,296,
9,197, 7,526, 425, 72, then 23 down to 0), in 1 h 8 min at a peak of
26.0 GB, so the new step that routes the nets of a marker left again
(commit f5c94e9) had nothing to do. A trial of that step on the second
round's database, with the fillers in place, stopped ten minutes into its
route with DRT-1231 (no access point for ``u_config.slot_data[68]``'s SE
pin, a net it had not touched), so the step is untried on a database
without fillers, where the stage runs it.

The finish stage's one-corner readings of the final database, from its
extraction:

.. list-table::
   :header-rows: 1

   * - Final database
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - SS
     - -18.0
     - -0.11
     - +11.4
   * - FF
     - +133.9
     - 0
     - +2.1 (``link_mty[5]`` into ``u_rx.rx_mty[5]``)

The worst path is still ``u_egress.gnt_vl[0]`` into ``chain_rd_cell[4]``,
40.5 ps better than after the second round. The long-wire repeater now
drives the far loads, and ``clone29030`` takes 100.1 ps where it took
158.4::

     52.9   958.9 v rebuffer27426/Y (BUFx6f_ASAP7_75t_L)
     40.6  1061.6 v long_wire_repaired3_1/Y (BUFx12f_ASAP7_75t_L)
    100.1  1161.7 v clone29030/Y (BUFx10_ASAP7_75t_L)
    ...
          -18.0   slack (VIOLATED)

The block holds 59% of its core (32,239 um2 of cells).

The scan-shift check passes through 8 chains of 2,383 to 2,384 flops
(19,069 in all), and the floorplan check passes. The targets check failed
all eight buffer macros at first, since it still expected MY and R0 where
the floorplan has flipped them north to south (R180 and MX) since commit
8f4bb5e, as the specification describes. It now expects R180 and MX, passes
on the final database, and refuses a new case with one buffer macro
unflipped (``tests/cases/buffer_unflipped.tcl``). The rest of
``make check-script-cases`` needs the group's final database and was not
run.

Sign-off
--------

``signoff run signoff/ipp_port.toml -j 6 --record`` on the final database
and its GDS took 4,773 s and is SIGNOFF FAIL, with 23 checks passed (LVS,
DRC, routing, rtl, equiv, crossings, mutants and the function checks among
them) and five failed (``excerpts/p57_signoff.txt``)::

    FAIL  slack        setup/func/SS: -0.018039 ns, u_egress.gnt_vl[0]$_SDFF_PN0_/QN
                       to u_egress.chain_rd_cell[4]$_DFFE_PP_/D; 8 of 39871 endpoints miss
    FAIL  electrical   slew: 15 pins over; worst scan_en_tree_repaired3_2_6/A 0.8791 ns
    FAIL  clocks       port_skew/func/SS/clk: 0.076056 ns (at most 0.047059),
                       u_rx.rx_data[394]$_DFF_P_/CLK; slew/func/TT: 72.442 ps at
                       u_filter.hash_enable[1]$_DFF_P_/CLK
    FAIL  ir           drop/VDD: 0.52429 % (at most 0.5) at clkdelay_277
    FAIL  gatesim      test=workload fails from seed2, seed3 (one VL a port,
                       grant delay 1, 493.8)

- Slack. Sign-off reads exactly the finish stage's figures: -18.04 ps of
  setup at SS, +11.4 ps of hold at SS and +2.1 ps at FF. In mode shift the
  partition meets setup by 1,509.6 ps at SS, where the chains read
  -1,194.9 ps (run F2).
- Electrical. The 15 pins are the inputs of the new tree's top buffers and
  of a few below them. The closing round's repairs read no wire on the new
  nets, so ``repair_design`` left the port buffer driving eight buffers
  across the block. A trial with placement estimates had shown 832 ps of
  slew on those inputs before the round ran, and we expected the repair to
  take it. Commit 67884f8 now reaches every load more than 60 um from its
  driver through BUFx12f repeaters. On the second round's database with
  placement estimates that leaves no slew violation, and the tree's latest
  load is 512 ps after the port, but no layout has used it yet.
- Clocks. 25 of the 1,897 port registers stand more than 47.1 ps from the
  mean at SS, the latest ``u_rx.rx_data[394]`` at 575.8 ps against
  499.8 ps, and one register's clock pin reads 72.4 ps of slew at TT. P53
  passed both on the earlier RTL. We have not traced which round moved
  them.
- IR. The static drop on VDD is 0.524% against 0.5%, at a clock delay cell
  among the lookup unit's registers at (100.3, 60.2) um. VSS passes.
- Gate-level simulation. The workload fails with seeds 2 and 3 on the
  synthesis and the final netlists alike, the seed dependence of the
  request path (pending row ``throughput``), not a difference from the
  RTL.

G28: the group on the views of P57's first round
------------------------------------------------

The group needs the partition's views, so G28 read views written from P57's
first-round database and its extraction, which the abstract script takes as
a final database (the LEF is the same as P57's, since pins and obstructions
do not change in the ECO rounds). The stages ran from P56's group synthesis
to global route with make's ``-o`` on the partition's files, on 3 threads
beside P57's routes, and with the scan-enable tree built at placement
(10,757 loads, 240 buffers 27 deep out, 292 in).

.. list-table::
   :header-rows: 1

   * - Stage
     - G27 setup / hold at SS (ps)
     - G28 setup / hold at SS (ps)
   * - Placed
     - +66.3 / +3.2
     - +32.9 / +3.8
   * - Tree
     - +0.6 / -224.0
     - +0.2 / -51.2
   * - Route stage
     - -2.1 / -203.2
     - -10.4 / -51.6

The tree stage reads the mean register latency at SS as 858.8 ps for the
group's own registers and 862.3 ps for the partitions' (882.8 and 887.1 ps
in G27), so the tree is balanced on the mean in both runs. G27's hold misses
came from P56's views, which clock the header flops 88 ps late. G28's are
the arbiter grants into their capture flops (``arb1_gnt_valid`` -51.6 ps at
FF) and the link valid pins into the partitions, which the group's ECO
round repairs. The worst setup path is ``link3_valid`` into ``u_port3``,
whose view arc carries the partition's own boundary path. The global route
left no overflow after 3 extra iterations (1,299,088 um), and the core is
90% used. G28 was not routed in detail, for the memory that the partition's
routes took.

F3: flat timing on the final partition
--------------------------------------

Flat timing (``make flat-timing``) ran over all four copies with P57's
final netlist and extraction and G28's route-stage netlist with its global
routes' estimate (``make estimate-group FROM=grt``). The first try could
not link the group, whose netlist still held its tap cells, so the
estimate's netlist now leaves them out as the finish stage's does, and F3
read a copy with them taken out. The group's figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - F2 setup / hold (ps)
   * - func SS
     - -41.7 (TNS -2.6 ns)
     - -62.7 (TNS -32.1 ns)
     - -64.1 / -91.4
   * - func FF
     - +133.8
     - -43.1 (TNS -4.2 ns)
     - +101.0 / -61.9
   * - shift SS
     - +1,207.7
     - -62.7
     - -3,322.7 / -91.4
   * - shift FF
     - +1,637.5
     - -43.1
     - not finished

The partitions' registers are clocked at 875.3 to 918.5 ps at SS against
916.7 ps for the group's (892.3 to 966.1 ps against 936.6 ps in F2). The
worst setup path runs from the group's ``arb0_gnt_vl_q[1]`` into
``u_port0``'s ``launch_rr_mask[7]``, and the worst hold path is
``arb1_gnt_valid`` into its capture flop, which G28's route stage reads
too. The link inputs keep their minimum of -20 ps in every copy (margins of
+8.3 to +47.1 ps at SS and +7.7 to +24.5 ps at FF), where F2 missed it by
11.7 ps in ``u_port0``, but the output ``link_credit_packets[0]`` of
``u_port3`` misses its minimum by 6.9 ps at SS (-26.9 ps against -20 ps). The spine's pins and ``rst_n`` miss their budgets,
by up to 111.0 ps on ``rst_n``'s maximum and 159.7 ps on
``probe_req_key[49]``'s minimum at SS, and ``u_port1``'s
``probe_rsp_valid`` misses its minimum by 1.5 ps at FF. In mode shift both
levels' scan-enable trees meet the 5 ns cycle with over a nanosecond to
spare, and ``scan_en`` reaches the partitions' pins 102.4 to 180.3 ps after
their budget of 2,300 ps at SS, and up to 37.6 ps after it at FF.

Testbench
---------

``blocked_vls`` now ends with segments among head splices and refuses the
partition's survivor ``port_queue.v:572`` (``splice_turn`` stuck at 1,
``tests/cases/splice_turn_stuck.patch``, commit bd4484a). Building that
setup showed that the RTL itself can overflow the segment queue: the run
``segment_overflow``, outside the twelve named runs, fails with seeds 1 to
3 (``make bench-segment-overflow``, commit 7040ab2), and passes with the
queue deepened to 16 entries in a copy of the RTL. The RTL has not been
changed, so the layouts above carry the miss (pending row
``segment-queue-overflow``).

Not run
-------

- A fourth ECO round for the 18.0 ps of setup and the clock skew, and a
  layout with the scan-enable tree's repeaters.
- A rebuild of the partition from the committed scripts in one pass.
- G28's detailed route, ECO round, finish stage and sign-off, and the
  group's stages on the views of P57's final database.
- Flat timing with the group's extracted parasitics.
- The group's mutant check after the new ``blocked_vls`` setup (the
  partition's, in P57's sign-off, caught 29 of 30 and 19 of 20 in control
  logic), and ``make check-script-cases`` as a whole.
