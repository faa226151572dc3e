P57 routed and G27: both levels on the new request path
=======================================================

Run P57 (record "P55 to P57: the partition on the new request path") was
taken on from its tree stage with the scripts of commit 11eb8c5, and the
group was built on the new RTL for the first time (G27). Both ran on 6
threads, P57 in a clone at commit 11eb8c5 and from its first ECO round at
commit 7be969a, G27 in a second clone at commit 11eb8c5.

P57 route stage and detailed route
----------------------------------

The global route left no overflow after 13 extra iterations (47.2% of the
routing resources, 1,430,891 um, 14 min). Its setup repair took the worst
path from -139.4 ps to -16.9 ps at SS (TNS -25.9 ps, 18 endpoints), at
``u_egress.rewrite_data[113]`` behind a queue macro's read data. The
stage's report then read -34.4 ps of setup and -109.8 ps of hold at SS
(TNS -11.1 ns), where the tree stage had read +0.6 ps and +5.0 ps.

The hold misses all lie behind one clock buffer. The tree stage puts a
macro side's buffer (``clkside_*``) at the end of the gap that its wire
crosses, and ``clkside_7`` stood at (35.9, 171.2) um, 91 um from its driver
at (80.9, 125.6) um, with its one load 31 um back to the south::

     27.8  277.6 ^ wire20679/Y (BUFx6f_ASAP7_75t_L)
    196.1  473.6 ^ clkside_7/Y (BUFx8_ASAP7_75t_L)
     28.0  501.7 ^ wire20678/Y (BUFx6f_ASAP7_75t_L)
    ...
      0.7  688.1 ^ u_queue.g_half[0].u_write_queue.g_entry[3].data[412]$_DFF_P_/CLK
            -109.8   slack (VIOLATED)

Its input read 368.5 ps of slew on the global route. Every other buffer or
clock gate input of the tree read under 123 ps (``clkside_3``), and 18 read
over 80 ps. The tree stage times the clock nets from the placement's
estimate, which does not see the detour. ``repair_design`` leaves clock
nets alone, so commit 7be969a puts a BUFx16f halfway between the driver and
each such input over 150 ps in every ECO round that repairs setup. A trial
on the route stage's database, with placement estimates after the edit,
read +5.6 ps of hold at SS. The first ``insert_buffer`` for the one load
crashed in the legalizer (signal 8 in ``dpl::Opendp::pointOffMacro``), so
the repeater is created and connected in the database and legalized with
the round's other cells.

The detailed route converged with no violation after 5 iterations in
1 h 18 min at a peak of 20.4 GB (1,209,568 um). The one-corner readings of
the routed database, from its extraction:

.. list-table::
   :header-rows: 1

   * - Routed database
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - SS
     - -58.2
     - -2.86
     - -42.1
   * - FF
     - +101.0
     - 0
     - -51.1

The worst setup paths run from ``u_config.fifo_head`` through two BUFx2
that the route stage put on wires of 27 fF (180 ps of slew), and from a
queue macro's read data through a NAND2x2 whose net took 320 ps, into
``u_egress.rewrite_data``.

P57 ECO rounds
--------------

The first round extracted the routed database and read
``clkside_7`` at 206.5 ps of input slew, less than on the global route.
It put one repeater at (58, 148) um, moved two clock leaf drivers and
added 1,296 cells. Its repairs, with the new nets not yet wired, read
-50.1 ps of setup (``u_egress.rewrite_data[113]``, 62 endpoints, sizing
only) and +4.2 ps of hold. Its route stage then read -116.0 ps on the new
global routes, at ``u_rx.beat_count[5]``, and its setup repair with
buffering took that to -4.3 ps (31 endpoints) before the detailed route.

The round's detailed route fell to 4 violations after its sixth iteration
(35,678, 8,204, 7,088, 419, then 4) and kept one, an M2 spacing marker
between ``net17914`` and a queue macro (``u_queue.g_half[1].g_macro[3]``)
at (96.32, 251.55) um, to its 64th, in 1 h 27 min at a peak of 27.5 GB. The
second round's one-corner readings of the first round's database, from its
extraction:

.. list-table::
   :header-rows: 1

   * - After the first round
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
   * - SS
     - -59.3
     - -0.51
     - +11.7
   * - FF
     - +133.8
     - 0
     - -19.7 (TNS -0.05 ns)

The repeater took the hold misses behind ``clkside_7`` away. The worst
setup path now runs from ``u_egress.gnt_vl[1]`` to the reader's
``chain_rd_cell``, through buffers that the route stage's repair placed,
whose wires took 109 and 189 ps once routed. The hold misses at FF are a
write queue entry into its queue macro's data pins (-19.7 and -9.7 ps) and
``link_valid`` into ``u_rx.beat_count[0]`` (-9.2 ps). The second round was
running when this record was written.

G27: the group on the views of P56's routed partition
-----------------------------------------------------

The group's stages need the partition's views, and P57 had no routed
database yet, so G27 read views written from P56's routed database
(``make abstract-port ABSTRACT_SOURCE=routed``, with P56's database copied
in). P56 and P57 share their floorplan, pins and routing layers, so the
LEF matches, but P56 clocks the header flops 88 ps late, and its Liberty
views carry that into the link pins' hold arcs. The group's stages ran
from synthesis to global route with make's ``-o`` on the partition's
views.

.. list-table::
   :header-rows: 1

   * - G27 stage
     - Setup at SS (ps)
     - Hold at SS (ps)
   * - Placed
     - +66.3
     - +3.2
   * - Tree
     - +0.6
     - -224.0 (TNS -69.4 ns)
   * - Route stage
     - -2.1 (``link3_valid`` into ``u_port3``)
     - -203.2 (TNS -31.4 ns)

The global route left no overflow after 3 extra iterations (11.2% of the
resources, 1,328,138 um), and the core is 90% used (241,622 um2 with the
partitions). Every hold miss is a link pin into a partition::

     2.0  831.4 v link0_data[508] (in)
     0.3  450.1 ^ u_port0/clk (ipp_port)
   597.4 1055.4   library hold time
        -203.2   slack (VIOLATED)

The group's input delays count from its own registers' mean clock, 829.5 ps
at SS, while the partition's registers, 450.1 ps at its clock pin plus
about 500 ps inside, are clocked about 120 ps later, and the view adds
P56's late header clock. The group's tree is thus not balanced against the
partitions (pending row ``group-clock-tree``). G27 was not routed in
detail: its router needs about 22 GB, and the partition's ECO routes took
the memory.

F2: flat timing with the new budgets
-----------------------------------

Flat timing (``make flat-timing``) ran over all four copies with the
budgets of commit 8017bea, on P57's routed database, written as a netlist
and read with its extraction from the first ECO round's SS session, and on
G27's route-stage database, written as a netlist with its global routes'
estimate as its SPEF (``estimate_parasitics -global_routing -spef_file``).
The group's figures are therefore estimates, and the partition is the one
before its ECO rounds.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Partition alone, setup / hold (ps)
   * - func SS
     - -64.1 (TNS -17.7 ns)
     - -91.4 (TNS -81.4 ns)
     - -58.2 / -42.1
   * - func FF
     - +101.0
     - -61.9 (TNS -26.0 ns)
     - +101.0 / -51.1
   * - shift SS
     - -3,322.7 (``scan_en``)
     - -91.4
     - -1,194.9 / -42.1

The partitions' registers are clocked at 892.3 to 966.1 ps at SS (latest,
``u_port3`` to ``u_port0``) against 936.6 ps for the group's. The link pins,
whose budgets item 3 of the request path's rework changed, keep their
minimum of -20 ps in ``u_port1`` to ``u_port3`` (margins of +20.2 to
+54.1 ps at SS and +9.1 to +35.5 ps at FF) and miss it by 11.7 ps at SS in
``u_port0``, the latest copy::

    pin                      dir    status   max   budget    min   budget
    u_port0/link_data[162]   input  miss   332.4    400.0  -31.7    -20.0

The spine's pins (``cfg``, ``arb_req``, ``probe_req``) miss their budgets in
every copy, by up to 221.8 ps (``cfg_req_valid`` in ``u_port0``, output
maximum) and 200.5 ps (``arb_req_beats[1]`` in ``u_port2``, output minimum),
which follows the spread of the partitions' clocks.

In mode shift the group's own ``scan_en`` tree is a chain of BUFx5, each
driving about 50 loads in about 135 ps, so ``scan_en`` reaches a partition
pin 1,870 to 2,024 ps after its budget of 2,000 ps, and the partition alone
reads -1,194.9 ps of setup at SS in shift (pending row
``scan-enable-tree``). The shift run at FF had not ended when this record
was written.

Not run
-------

- P57's second and third ECO rounds, its finish stage, views and sign-off,
  and the scan-shift and floorplan checks on its final database.
- G27's detailed route, ECO round, finish stage and sign-off, and the
  group's stages on P57's own views.
- Flat timing on final databases with extracted parasitics at both levels.
