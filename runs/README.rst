Runs
====

Every flow run below was made at the SS corner (0.63 V, 100 C) with 5% OCV on
cells and nets, 10% on the SRAMs and 30 ps of setup uncertainty. WNS and TNS
are those of mode ``func`` at 941.176 ps. Up to P7 and G7 the clock is ideal
and the parasitics are the placement's estimate. From P8 and G8 on the clock
is propagated through the built tree, and hold is repaired at SS and FF
together (the hold column gives SS). Where no global route ran, the overflow
column gives the placer's routability estimate. Cells count standard cells
without the tap cells unless stated. The SRAM timing views are typical only,
so every timing figure here is an estimate.

Flow runs
---------

.. list-table::
   :header-rows: 1
   :widths: 5 8 8 14 12 6 6 6 11 5 12 11 8

   * - Run
     - Level
     - Date
     - Commit or RTL state
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Utilization
   * - P0
     - ``ipp_port``
     - 2026-12-22
     - RTL of 21:13
     - synthesis
     -
     -
     -
     -
     - not run
     - 26,900 (12,400 cells, 14,464 macros)
     - 95,182 (18,321 flops)
     -
   * - P1
     - ``ipp_port``
     - 2026-12-22
     - RTL of 21:13
     - detailed placement failed (DPL-0036)
     -
     -
     -
     -
     - not run
     - outline 126.144 x 281 um
     - 95,182 from synthesis
     - 94% of the free area
   * - P2
     - ``ipp_port``
     - 2026-12-22
     - RTL of 21:13
     - placed
     - -1,845
     - -1,088
     - -5.1
     - congestion 1.46, 38% of tiles over
     - not run
     - 29,126
     - 104,961
     - 73%
   * - P3
     - ``ipp_port``
     - 2026-12-22
     - RTL of 21:13
     - placed
     - -862.8
     - -924.8
     - -9.4
     - congestion 1.94
     - not run
     - 29,156
     - 98,941 (105,260 with taps)
     - 72.7%
   * - G1
     - ``ipp_group``
     - 2026-12-22
     - RTL of 21:13, port abstract of P3
     - placed
     - -167.8
     - -38.0
     - -9.5
     - 0.190 (placer diverged and reverted)
     - not run
     - 182,964 (instances, partitions as blocks)
     - 50,336 (60,534 with taps)
     - 50.9% outside the partitions
   * - P4
     - ``ipp_port``
     - 2026-12-22
     - RTL of 22:18 (re-pipelined port)
     - placed
     - +3.8
     - 0
     - -10.1
     - congestion 1.66
     - not run
     - 28,569
     - 90,623 (96,942 with taps)
     - 71%
   * - P5
     - ``ipp_port``
     - 2026-12-22
     - as P4
     - placed
     - +3.8
     - 0
     - -10.1
     - congestion 1.66
     - not run
     - 28,569
     - 90,623
     - 71%
   * - G2
     - ``ipp_group``
     - 2026-12-22
     - spine RTL of 22:22, port abstract of P5
     - placed
     - -203.8
     - -46.1
     - -9.4
     - 0.195 (placer diverged and reverted)
     - not run
     - 182,945 (instances, partitions as blocks)
     - 50,210
     - 50.9% outside the partitions
   * - G2b
     - ``ipp_group``
     - 2026-12-22
     - spine RTL of 22:55, soft blockages over the outer channels
     - global placement diverged, stopped at iteration 3300
     -
     -
     -
     - 0.80
     - not run
     -
     -
     -
   * - G3
     - ``ipp_group``
     - 2026-12-22
     - spine RTL of 22:55, port abstract of P5
     - placed
     - -169.9
     - -36.1
     - -10.5
     - 0.195 (placer diverged and reverted)
     - not run
     - 183,162 (instances, partitions as blocks)
     - 49,593 (10,443 flops)
     - 51.4% outside the partitions
   * - G4
     - ``ipp_group``
     - 2026-12-22
     - spine RTL of commit f4d0c90, port abstract of P5, top cells in a
       spine region
     - placed
     - -103.0
     - -21.6
     - -10.6
     - 0.190 (placer diverged and reverted)
     - not run
     - 183,296 (instances, partitions as blocks)
     - 50,459 (10,725 flops)
     - 51.8% outside the partitions
   * - G5
     - ``ipp_group``
     - 2026-12-22
     - as G4, with SLVT cells open to the timing repair
     - placed
     - -25.2
     - -1.13
     - -9.8
     - 0.193 (placer diverged and reverted)
     - not run
     - 183,297 (instances, partitions as blocks)
     - 50,508 (10,725 flops, 502 SLVT)
     - 51.8% outside the partitions
   * - P6
     - ``ipp_port``
     - 2026-12-23
     - P4's database
     - global route (congestion allowed)
     -
     -
     -
     - 71,617 edges
     - not run
     - as P4
     - as P4
     - 71%
   * - P7
     - ``ipp_port``
     - 2026-12-23
     - commit f2841f3, 20 um channels
     - placed
     - -63.6
     - -0.06
     - +4.2
     -
     - not run
     - 28,600 (cells and macros)
     - 90,257
     - 52.4%
   * - P8
     - ``ipp_port``
     - 2026-12-23
     - working tree, SRAM clock on a leaf net
     - clock tree
     - -62.9
     - -3.56
     - -259.5
     -
     - not run
     - 30,666
     - 18,208 hold buffers added
     - 56%
   * - P9
     - ``ipp_port``
     - 2026-12-23
     - working tree, SRAM clock buffers
     - clock tree
     - -39.5
     - -0.10
     - -83.6
     -
     - not run
     - 30,569
     - 17,308 hold buffers added
     - 56%
   * - P10
     - ``ipp_port``
     - 2026-12-23
     - working tree, chains by clock net
     - clock tree
     - -39.5
     - -0.11
     - +10.0
     -
     - not run
     - 30,608
     - 17,727 hold buffers added
     - 56%
   * - P11
     - ``ipp_port``
     - 2026-12-23
     - P10's database
     - global route, stopped
     -
     -
     -
     - not converged after 73 extra iterations
     - not run
     - as P10
     - as P10
     - 56%
   * - P12
     - ``ipp_port``
     - 2026-12-23
     - commit f2841f3, 20 um channels
     - clock tree
     - -61.9
     - -0.84
     - -4.1
     -
     - not run
     - 30,063
     - 1,874 hold cells added
     - 55%
   * - P13
     - ``ipp_port``
     - 2026-12-23
     - commit f2841f3
     - global route
     -
     -
     -
     - 13,071 edges
     - not run
     - as P12
     - as P12
     - 55%
   * - G6
     - ``ipp_group``
     - 2026-12-23
     - commit 35c6038, placed-port views
     - detailed placement failed (DPL-0036)
     -
     -
     -
     -
     - not run
     - 789.912 x 341.55 um die
     -
     -
   * - G7
     - ``ipp_group``
     - 2026-12-23
     - as G6, banks 60.48 um apart
     - placed
     - -72.5
     -
     -
     -
     - not run
     -
     -
     -
   * - G8
     - ``ipp_group``
     - 2026-12-23
     - commit f2841f3, views of P10's tree
     - placed
     - -118.5
     - -13.0
     - +1.9
     -
     - not run
     -
     -
     -
   * - G9
     - ``ipp_group``
     - 2026-12-23
     - as G8, density 0.80
     - global placement diverged (GPL-0305)
     -
     -
     -
     -
     - not run
     -
     -
     -
   * - G10
     - ``ipp_group``
     - 2026-12-23
     - commit 29021c2, views of P12's tree
     - clock tree
     - -381.6
     - -14.96
     - -240.4
     -
     - not run
     - 242,435 (instances, partitions as blocks)
     - 5,636 hold cells added
     -
   * - P14
     - ``ipp_port``
     - 2026-12-23
     - commit fe8cc86, P13's database
     - detailed route, stopped in its second iteration
     -
     -
     -
     - 13,071 edges at global route
     - 90,177 after iteration 0
     - as P12
     - as P12
     - 55.5%
   * - P15
     - ``ipp_port``
     - 2026-12-23
     - RTL of f2841f3, flow of this pass, P13's database
     - detailed route (iterations 0 to 3), finish, GDS
     - -32.8 (finish); -287.8 at sign-off
     - -0.18 (finish)
     - -76.8 (finish, SS); -146.2 at FF at sign-off
     - 13,071 edges at global route
     - 14,825 router markers; 3,816 shorts at sign-off
     - 30,224 (55%)
     - 103,080 without fill and taps
     - 55%
   * - G11
     - ``ipp_group``
     - 2026-12-23
     - commit fe8cc86, G10's tree
     - global route
     - -445.5
     - -85.2
     - -274.5
     - 9,139 edges (8,662 on M6)
     - not run
     - 242,472 (instances, partitions as blocks)
     -
     -
   * - G12
     - ``ipp_group``
     - 2026-12-23
     - flow of 61b8f10, views of P12's database
     - stopped in the clock tree's repair (memory)
     - -265.2 before repair
     -
     -
     -
     - not run
     -
     -
     -
   * - G13
     - ``ipp_group``
     - 2026-12-23
     - RTL f2841f3, flow of 61b8f10, views of P15
     - placed, tree, global and detailed route (iterations 0 to 3), finish, GDS
     - -79.2 placed; -208.4 tree; -149.9 finish
     - -0.55 (finish)
     - -132.3 tree; -128.0 finish (SS)
     - 2,492 edges (M6 2,425)
     - 259 router markers
     - as G10
     -
     -
   * - P16
     - ``ipp_port``
     - 2026-12-23
     - RTL f2841f3, buffer on each ``scan_out``
     - placed
     - +13.7
     - 0
     - +4.2
     -
     - not run
     - 28,566
     - 90,386
     - 52.4%
   * - P17
     - ``ipp_port``
     - 2026-12-23
     - as P16, soft blockage in the filter gap
     - placed
     - +4.3
     - 0
     - -5.2
     -
     - not run
     - 28,568
     - 90,431
     - 52.4%
   * - P18
     - ``ipp_port``
     - 2026-12-23
     - RTL f2841f3, register arrays mapped before synthesis, flow of this pass
     - placed, tree, global and detailed route (iterations 0 to 3), finish, GDS
     - +3.3 placed; -11.2 tree; +11.7 finish; -265.9 at sign-off
     - 0 placed; -0.44 tree; 0 finish
     - -7.0 placed; -41.3 tree; -92.3 finish (SS); -108.3 at FF at sign-off
     - 4,995 edges (M2 3,274)
     - 4,563 router markers; 92 shorts at sign-off
     - 28,546 placed
     - 90,170 placed
     - 52.4%
   * - P19a
     - ``ipp_port``
     - 2026-12-23
     - P18 repeated, commit b6682d7
     - placed, tree, global route
     - +3.3 placed; -11.2 tree
     - 0 placed
     - -7.0 placed; -41.3 tree
     - 4,995 edges (M2 3,274)
     - not run
     - 28,546 placed
     - 90,170 placed
     - 52.4%
   * - P19b
     - ``ipp_port``
     - 2026-12-23
     - filters packed west, density 0.55
     - placed, tree, global route
     - +0.8 placed; -23.9 tree
     - 0 placed; -0.11 tree
     - -3.2 placed; -42.5 tree
     - 2,997 edges (M2 1,652)
     - not run
     - 28,568 placed
     - 
     - 52.5%
   * - P19c
     - ``ipp_port``
     - 2026-12-23
     - P19b, row-gap blockage, M5 grid every 2.688 um, new port budgets
     - placed, tree, global route
     - +0.6 placed; -143.9 tree
     - 0 placed; -3.27 tree
     - -11.0 placed; +5.0 tree
     - 8,951 edges (M2 4,308, M3 1,562)
     - not run
     - 
     - 
     - 52.5%
   * - P19d
     - ``ipp_port``
     - 2026-12-23
     - P19b and the row-gap blockage, four threads
     - placed, tree, global route
     - +3.4 placed
     - 0 placed
     - -8.1 placed
     - 2,135 edges (M2 1,253, M4 708)
     - not run
     - 
     - 
     - 
   * - P20
     - ``ipp_port``
     - 2026-12-24
     - commit 3ca0b14 (budgets, filters west, row gap, new grid, designed tree)
     - placed, tree, global route, detailed route running at the landing
     - -0.4 placed; -97.5 tree; -257.9 global route
     - -0.0004 placed; -3.41 tree; -83.9 global route
     - -11.2 placed; +5.0 tree; -72.6 global route
     - 2,656 edges (M2 1,532, M4 836)
     - 65,941, 14,737, 13,376, 4,250 and 2,965 router markers after iterations 0 to 4
     - 30,410 after global route
     - 108,740 after global route
     - 52.5% placed, 56% after global route
   * - P21a
     - ``ipp_port``
     - 2026-12-24
     - P20 with the header bytes at the east end of the link and switch-core pins and the lanes reversed, four threads
     - placed
     - +0.5 placed (key-store gate enable 771.3 against 804.6 ps of arrival)
     - 0
     - -10.7
     -
     - not run
     -
     -
     -
   * - P22
     - ``ipp_port``
     - 2026-12-24
     - RTL ecb94e9 (first beat classified at the pins), header at the east end of the data pins, class flops fixed at their pins, clock nets at normal spacing
     - placed, tree, global route (stopped)
     - -305.4 and -199.3 placed before the flops were fixed at the pins, -4.4 after; -56.5 tree
     - -0.008 placed; -0.25 tree
     - -2.9 placed; -47.8 tree
     - 15,016 edges (M4 5,699, M2 4,910), the key store over the filters
     - not run
     -
     -
     -
   * - P23
     - ``ipp_port``
     - 2026-12-24
     - commit d1ffabb (header back at the west end, class flops clocked 88 ps late)
     - placed, tree, global route; detailed route capped at three iterations as a test
     - +2.0 placed; -3.6 tree; -227.1 global route; -266.0 test route (finish stage and sign-off)
     - 0 placed; -0.007 tree; -69.5 global route; -92.9 test route
     - -8.2 placed; -34.5 tree; -75.1 global route; -65.2 at FF test route
     - 10,140 edges with three congestion iterations; none for the placed database with 30
     - 55,142, 8,754 and 7,576 router markers after iterations 0 to 2
     -
     - 108,606 after global route
     -
   * - P24
     - ``ipp_port``
     - 2026-12-24
     - commit dba9e51 (P23's placement, input-hold cells, 30 congestion iterations)
     - tree, global route, detailed route running at the landing
     - -3.6 tree; -656.2 global route
     - -0.007 tree; -226.0 global route
     - -12.2 tree; -323.5 global route
     - 976 edges after the tree (M2 389, M4 336)
     - 48,582, 7,612, 6,756 and 516 router markers after iterations 0 to 3, 114 after 16, 151 after 18, still running
     -
     -
     -
   * - P25a
     - ``ipp_port``
     - 2026-12-24
     - P23 with the second header beat in the north band and scan links cut at the columns
     - placed, global route of the placed database (three iterations)
     - -96.1 global route, ideal clock
     - -18.5
     - 
     - 5,634 edges (M2 3,207, M4 2,244)
     - not run
     - 
     - 
     - 
   * - P25b
     - ``ipp_port``
     - 2026-12-24
     - P25a with the command entries and slot data in the north band
     - as P25a
     - -145.9
     - -60.5
     - 
     - 6,578 edges
     - not run
     - 
     - 
     - 
   * - P25c
     - ``ipp_port``
     - 2026-12-24
     - P25a with write-queue entries packed at their data pins
     - as P25a
     - -256.7
     - -82.5
     - 
     - 91,150 edges (M3 54,676)
     - not run
     - 
     - 
     - 
   * - P25d
     - ``ipp_port``
     - 2026-12-24
     - P25a with write-queue entries spread beside their macros (commit 1afd62e)
     - as P25a; also 10 and 30 iterations
     - -56.0 (3), -202.6 (10), -270.3 (30)
     - -3.4 (3), -26.4 (10), -29.7 (30)
     - 
     - 4,803 edges with 3 iterations, 113 with 10, none with 30
     - not run
     - 
     - 
     - 
   * - P25e
     - ``ipp_port``
     - 2026-12-24
     - P25d with the key store spread east of the filters
     - as P25a; also 10 iterations
     - -46.5 (3), -692.3 (10)
     - -1.2 (3), -99.8 (10)
     - 
     - 4,872 edges with 3 iterations, 1,240 with 10
     - not run
     - 
     - 
     - 
   * - P26
     - ``ipp_port``
     - 2026-12-24
     - commit 1afd62e (P25d's placement, 30 congestion iterations)
     - placed, tree, global route
     - +0.5 placed; -8.7 tree; -641.1 global route
     - 0 placed; -0.02 tree; -204.5 global route
     - -7.5 placed; -17.0 tree; -562.6 global route
     - 1,003 edges after the tree (M4 505, M5 297)
     - 63 after 64 iterations (detailed route, 1 h 57 min)
     -
     -
     -
   * - P26e
     - ``ipp_port``
     - 2026-12-24
     - P26's routed database, ECO stage of commit 8f4bb5e
     - ECO repair; incremental route stopped
     - -592.9 routed; -216.2 after repair
     - -237.5 routed; -4.4 after repair
     - -418.5 routed; -28.5 after repair
     -
     - 5,661,752 after the first iteration (every net routed again over its old wires)
     -
     - 3,125 hold buffers
     -
   * - P27a
     - ``ipp_port``
     - 2026-12-24
     - buffer rows flipped north to south (commit 8f4bb5e)
     - placed, global route judged at 3 and 30 iterations
     - -87.7 (3), -141.9 (30)
     - -26.5 (3), -41.5 (30)
     -
     - 2,890 edges with 3 iterations, none with 30
     - not run
     -
     -
     -
   * - P27b
     - ``ipp_port``
     - 2026-12-24
     - P27a with the key flops spread over x 100 to 135 um, y 2 to 64 um
     - as P27a
     - -34.1 (3), -2,607.6 (30)
     - -1.4 (3), -477.6 (30)
     -
     - 5,479 edges with 3 iterations, 3,385 with 30
     - not run
     -
     -
     -
   * - P27c
     - ``ipp_port``
     - 2026-12-24
     - P27a with the key flops spread over x 100 to 160 um, y 2 to 64 um
     - as P27a
     - -26.7 (3), -1,267.2 (30)
     - -0.2 (3), -369.9 (30)
     -
     - 3,622 edges with 3 iterations, 787 with 30
     - not run
     -
     -
     -
   * - P27
     - ``ipp_port``
     - 2026-12-24
     - commit 8f4bb5e, from synthesis
     - placed, tree, global route, detailed route, finish (no ECO), GDS, views, sign-off with --record
     - +0.2 placed; +0.2 tree; -241.5 global route; -245.1 routed (flow and sign-off)
     - 0 placed; 0 tree; -238.9 global route; -245.4 routed
     - -3.1 placed; -45.5 tree; -179.7 global route; -120.8 routed at FF
     - 180 edges after 30 iterations (M4 41, M5 137)
     - 0 after iteration 10 (29 min); sign-off routing, DRC and LVS pass
     -
     - 90,629 synthesized
     - 56%
   * - P27e
     - ``ipp_port``
     - 2026-12-24
     - P27's routed database, ECO stage of commit 2e48c4e
     - ECO repair, detailed route afresh, finish
     - -74.4 after repair (estimate); -222.7 finish
     - -166.1 finish
     - -42.7 after repair (estimate); -20.9 finish
     -
     - 0 after iteration 13 (34.6 min, 23.8 GB)
     -
     - 2,384 cells added
     -
   * - P28 first try
     - ``ipp_port``
     - 2026-12-24
     - P27's tree database, setup and hold repair at global route in the route stage's process
     - global route; stopped in hold repair after 50 min
     - -241.5 before repair; -82.5 after setup repair (estimate)
     - -238.9; -55.5
     - -179.7 before repair
     - 180 edges after 30 iterations, as P27
     - not run
     - +0.1% from the setup repair
     - 79 buffers, 320 resized, 36 cloned
     -
   * - P28
     - ``ipp_port``
     - 2026-12-24
     - P27's tree database, setup repair at global route (commit 1850402)
     - global route with setup repair, detailed route, finish (no ECO)
     - -241.5 before repair; -109.5 after the stage's incremental route; -99.5 routed (finish)
     - -238.9; -62.5; -62.2 routed
     - -179.7 (hold not repaired there); -124.6 routed at FF
     - 180 edges after 30 iterations, as P27
     - 0 after iteration 8 (26 min, 19.6 GB)
     - +0.1% from the setup repair
     - 79 buffers, 320 resized, 36 cloned, 5 removed
     -
   * - P28 ECO
     - ``ipp_port``
     - 2026-12-25
     - P28's routed database, ECO stage of commit 9a63db6
     - ECO repair, detailed route afresh, finish, views, GDS, sign-off with --record
     - -67.2 after repair (estimate); -114.6 finish and sign-off
     - -7.0 after repair (estimate); -35.1 finish, -35.0 sign-off
     - -42.0 after repair (estimate); -17.3 finish; -11.3 at FF at sign-off
     -
     - 0 after iteration 12; sign-off routing, DRC and LVS pass
     - 15,980.6 (cells, sign-off)
     - 2,311 cells added
     -
   * - P28b
     - ``ipp_port``
     - 2026-12-25
     - P28's routed database, ECO stage with setup repaired by sizing and pin swaps only
     - ECO repair, detailed route afresh, finish (first attempt stopped by the out-of-memory killer)
     - -90.2 after repair (estimate); -143.5 finish
     - -18.0 after repair (estimate); -42.0 finish
     - -43.8 after repair (estimate); -44.6 finish
     -
     - 0 after iteration 8
     -
     - 2,052 cells added
     -
   * - P28c
     - ``ipp_port``
     - 2026-12-25
     - P28's routed database, ECO repair of commit 9a63db6, unchanged nets' wires kept
     - ECO repair; detailed route crashed in its first iteration
     - -67.2 after repair (estimate)
     -
     -
     -
     - segmentation fault after checkConnectivity breaks on 4,438 nets
     -
     - 2,311 cells added
     -
   * - P29
     - ``ipp_port``
     - 2026-12-24
     - IR pairs and the clock changes of the P28 record, from the power grid
     - placed, tree, global route (stopped at the repair)
     - +0.9 placed; -38.2 tree
     - 0 placed; -0.2 tree
     - -3.3 placed; -6.1 tree
     - 741 edges after 30 iterations (M2 120, M3 58, M4 300, M5 263), over filters 2 and 3
     - not run
     -
     - 164 gate copies, 68 far-side clock buffers
     -
   * - P29b
     - ``ipp_port``
     - 2026-12-24
     - IR pairs only, P29's placement
     - tree, global route (stopped at the repair)
     - -60.0 tree
     - -0.5 tree
     - -8.6 tree
     - 491 edges after 30 iterations (M2 29, M3 58, M4 237, M5 167), over filters 2 and 3
     - not run
     -
     -
     -
   * - P30a
     - ``ipp_port``
     - 2026-12-25
     - P27's placement, clock gates split at every gap between macros, side buffers past the channel ends
     - tree, global route with setup repair
     - -13.0 tree; -151.5 before repair; -28.2 global route
     - -0.01 tree; -115.4 before repair; -0.82 global route
     - -48.4 tree; -194.9 global route (not repaired there)
     - none after 30 iterations (180 in P27)
     - not run
     - 30,488 after the tree
     - 252 gate copies, 14 side buffers
     -
   * - P30c
     - ``ipp_port``
     - 2026-12-25
     - P30a with the squares kept in every split part
     - tree
     -
     -
     -
     -
     - not run
     -
     - 629 gate copies, 4,860 branch buffers, rejected
     -
   * - P30d
     - ``ipp_port``
     - 2026-12-25
     - P27's placement, only channels between macros split, side buffers
     - tree, global route with setup repair
     - +0.9 tree; -145.8 before repair; -178.1 global route
     - 0 tree; -127.6 before repair; -1.81 global route
     - -43.3 tree; -87.8 global route (not repaired there)
     - none after 30 iterations; 4,259 edges with 3 iterations (P27's tree 5,643)
     - not run
     - 30,358 after the tree
     - 190 gate copies, 15 side buffers
     -
   * - P30d routed
     - ``ipp_port``
     - 2026-12-25
     - P30d's global-route database, commit 91109bf
     - detailed route, finish (no ECO)
     - -143.9 finish
     - -6.8 finish
     - -80.0 finish
     -
     - 3 M4 shorts after 64 iterations (40,150 after the first)
     -
     -
     -
   * - P30b
     - ``ipp_port``
     - 2026-12-25
     - P30d's tree stage with the IR pairs, from the power grid (P29's placement)
     - placed, tree, global route (stopped in the setup repair)
     - +0.9 placed; -6.7 tree; -820.4 before repair
     - 0 placed; -0.01 tree; -175.9 before repair
     - -3.3 placed; -46.1 tree
     - 289 edges after 30 iterations (M2 40, M3 35, M4 44, M5 170; P29 741, P29b 491)
     - not run
     - 30,377 after the tree
     - 175 gate copies, 12 side buffers
     -
   * - P31
     - ``ipp_port``
     - 2026-12-25
     - commit 91109bf with the east filter channel blocked and the IR pairs, from the power grid
     - placed, tree, global route with setup repair
     - +0.2 placed; -11.4 tree; -116.8 before repair; -20.6 global route
     - 0 placed; -0.09 tree; -171.4 before repair; -0.59 global route
     - -0.8 placed; -22.0 tree; -48.0 global route (not repaired there)
     - none after 15 iterations; 2,136 edges with 3 iterations (P30d 4,259)
     - not run
     - 30,381 after the tree, 30,441 after global route
     - 184 gate copies, 13 side buffers
     -
   * - P31b
     - ``ipp_port``
     - 2026-12-25
     - P31 without the IR pairs, from the power grid
     - placed, tree, global route with setup repair
     - +1.1 placed; -22.0 tree; -206.1 before repair; -151.0 global route
     - 0 placed; -0.09 tree; -119.8 before repair; -0.91 global route
     - -1.1 placed; -50.3 tree; -57.6 global route (not repaired there)
     - none after 10 iterations
     - not run
     -
     - 180 gate copies, 17 side buffers
     -
   * - P32
     - ``ipp_port``
     - 2026-12-25
     - P31's global-route database, commit 1b95b0b
     - detailed route, ECO stage, finish, views, sign-off with --record
     - -42.7 routed; -5.0 ECO repair; -46.8 finish and sign-off
     - -3.41 routed; -1.93 sign-off
     - -45.3 routed (FF); -19.5 sign-off at FF
     -
     - 0 after iteration 8, and after iteration 9 of the ECO's route; sign-off DRC, LVS pass
     - 15,844 (sign-off)
     - 102,507 placed
     - 56.0%
   * - P33
     - ``ipp_port``
     - 2026-12-25
     - P32's routed database, ECO with a setup margin of 40 ps
     - ECO stage, finish
     - -5.0 ECO repair; -47.9 finish
     - -1.63 finish
     - -15.0 finish
     -
     - 0 after iteration 9
     -
     - 364 resized, 42 clones
     -
   * - P34
     - ``ipp_port``
     - 2026-12-25
     - P32's routed database, ECO with larger scan flops, slew margin 20% and setup margin 40 ps
     - ECO stage, finish, views, sign-off with --record
     - -5.0 ECO repair; -41.3 finish; -42.5 sign-off
     - -0.41 finish; -0.45 sign-off
     - -15.8 finish; -8.6 sign-off at FF
     -
     - 0 after iteration 9; sign-off DRC, LVS pass
     - 15,883 (sign-off)
     - 102,760 placed (104 scan flops sized up)
     - 56.1%
   * - P35
     - ``ipp_port``
     - 2026-12-25
     - P32's routed database, P34's ECO with a setup margin of 40 ps in the hold repair too
     - ECO stage, finish
     - -5.0 ECO repair; -42.1 finish
     - -0.47 finish
     - -15.1 finish
     -
     - 0 after iteration 10
     -
     - not kept
     -
   * - P36
     - ``ipp_port``
     - 2026-12-25
     - commit 9b8e0b8 (link hold, class flops without enable, SRAM grid halo 1 um)
     - placed, tree, global route with setup repair (stopped)
     - +2.7 placed; -232.2 tree; -269.9 global route
     - 0 placed; -3.42 tree; -1.20 global route
     - -2.1 tree
     - 0 after iteration 9
     - not run
     - 30,451.7 (global route)
     - 109,418 with taps
     -
   * - P36b
     - ``ipp_port``
     - 2026-12-25
     - P36 with the link_ready flop at its pin
     - placed, tree
     - -270.2 tree
     - -3.70 tree
     - -23.8 tree
     -
     - not run
     - 30,250.8 (tree)
     - 107,951 with taps
     -
   * - P37
     - ``ipp_port``
     - 2026-12-25
     - commit 8137c60 (class flops with enable again, link_ready at its pin)
     - finish, views, sign-off with --record
     - -14.2 tree; -4.6 global route; -97.0 routed; +8.6 ECO repair; -59.3 finish; -62.7 sign-off
     - -0.07 tree; 0 global route; -0.60 finish; -0.66 sign-off
     - -21.4 tree; -47.1 global route; -13.4 finish; -13.4 sign-off at FF
     - 0 after iteration 15
     - 0 after iteration 8 (ECO 7); sign-off DRC, LVS pass
     - 15,828 (sign-off)
     - 108,909 with taps (global route)
     - 56%
   * - P38
     - ``ipp_port``
     - 2026-12-25
     - P37's placement, only u_parse.pkt_[dlq]* clocked late
     - tree, global route with setup repair
     - -14.1 tree; -20.4 global route
     - -0.07 tree; -0.05 global route
     - -72.6 tree; -83.9 global route
     - 0
     - not run
     - 30,434.6 (global route)
     - 108,989 with taps
     -
   * - P39a
     - ``ipp_port``
     - 2026-12-25
     - header flops (commit 1356ddb's RTL) without late clock, three of them unplaced
     - placed, tree
     - +8.9 placed; -172.8 tree
     - 0 placed; -1.61 tree
     - -8.5 placed; -4.2 tree
     -
     - not run
     -
     -
     -
   * - P39
     - ``ipp_port``
     - 2026-12-25
     - commit 1356ddb
     - ECO, finish, views, sign-off with --record (from a checkout of commit c6b5e0a)
     - +0.8 placed; +0.3 tree; -0.1 global route; -35.3 routed; -20.6 finish; -32.0 sign-off
     - 0 placed; 0 tree; 0 global route; -1.85 routed; -0.14 finish; -0.31 sign-off
     - -6.7 placed; -38.2 tree; -53.8 global route; -50.7 routed; -37.0 finish; -30.7 sign-off at FF
     - 0 after iteration 10
     - 0 after iteration 9 (ECO 7); sign-off DRC, LVS pass
     - 15,903 (sign-off)
     - 109,067 with taps
     -
   * - P40
     - ``ipp_port``
     - 2026-12-25
     - P39's routed database, ECO stage of commit 285c80d
     - ECO, finish, views, sign-off of clocks, electrical and slack only
     - -80.2 finish; -92.2 sign-off
     - -0.36 finish; -0.54 sign-off
     - -8.5 finish; -8.5 sign-off at FF
     -
     - 0 (ECO)
     -
     -
     -
   * - P41
     - ``ipp_port``
     - 2026-12-25
     - P39's routed database, ECO stage of commits aa1e774 (first session) and 1a2871d (second session, run by hand)
     - ECO, finish, views, sign-off with --record
     - -25.5 finish; -30.9 sign-off
     - -0.20 finish; -0.35 sign-off
     - -15.3 finish; -7.7 sign-off at FF
     -
     - 1 after iteration 60 (ECO), an M2 spacing beside ``u_filter.g_macro[1]``
     -
     -
     -
   * - P43
     - ``ipp_port``
     - 2026-12-26
     - P39's routed database, ECO stage of commit 3f3cca6 (guides kept)
     - ECO, finish, views, sign-off with --record
     - -20.2 finish; -25.5 sign-off
     - -0.11 finish; -0.21 sign-off
     - -7.5 finish; -7.5 sign-off at FF
     -
     - 0 after iteration 8 (ECO); sign-off: one M2 corner spacing on ``net18620`` at (36.50, 4.38) um
     -
     -
     -
   * - P44
     - ``ipp_port``
     - 2026-12-26
     - P43's ECO database, second ECO round of commits 91634b3 and 1f6663c
     - second ECO round, finish, views, sign-off with --record
     - -34.8 finish; -34.8 sign-off
     - -0.09 finish; -0.12 sign-off
     - -3.5 finish; passes at sign-off
     -
     - 0 after iteration 8 (second round); sign-off: the same M2 corner spacing as P43
     -
     -
     -
   * - G17
     - ``ipp_group``
     - 2026-12-24
     - commit d1ffabb, P23's placed views, new budgets and grid
     - placed
     - +3.1
     - 0
     - -1.9
     -
     - not run
     - 241,259 with the partitions
     - 65,252 own cells
     - 90% of the die
   * - G14
     - ``ipp_group``
     - 2026-12-23
     - RTL f2841f3, spine region with a group, views of P15
     - detailed placement failed (DPL-0036), -3.9 after timing repair
     -
     -
     -
     -
     - not run
     -
     -
     -
   * - G15
     - ``ipp_group``
     - 2026-12-23
     - as G14, new synthesis
     - placed
     - -311.4
     - -48.5
     - +9.4
     -
     - not run
     -
     -
     -
   * - G16
     - ``ipp_group``
     - 2026-12-23
     - new synthesis, soft blockages over the outer channels, views of P15
     - placed
     - +34.1
     - 0
     - -1.7
     -
     - not run
     - 241,094 (instances, partitions as blocks)
     - 51,566
     - 42.9% outside the partitions
   * - G17
     - ``ipp_group``
     - 2026-12-23
     - G16's placement, views of P18
     - clock tree
     - -189.2
     - -1.16
     - -60.4
     -
     - not run
     - 241,835 (instances, partitions as blocks)
     - 1,942 hold cells added
     -
   * - G18
     - ``ipp_group``
     - 2026-12-24
     - commit 775fb65 with the repair at global route of P28's first try, views of P27
     - placed, tree, global route with repair
     - +9.1 placed; -21.6 tree; -51.8 global route
     - 0 placed; -0.1 tree; -0.4 global route
     - -4.1 placed; -99.6 tree; -73.1 global route (``link0_data[509]`` into ``u_port0``)
     - 10,907 edges with 3 iterations (M3 1,890, M5 3,818, M6 1,379, M7 3,595)
     - not run
     - 242,150 (instances, partitions as blocks)
     - 71,722
     -
   * - G18-a
     - ``ipp_group``
     - 2026-12-24
     - 775fb65, G18's tree database (views of P27), spine M5 pairs every 5.376 um
     - global route, no repair
     -
     -
     -
     - 1,176 (G18: 10,907)
     - not run
     -
     -
     -
   * - G19
     - ``ipp_group``
     - 2026-12-24
     - commit 47bc275 (spine M5 pairs every 5.376 um), views of P27
     - placed, tree, global route with setup repair
     - +2.1 placed; 0.0 tree; -42.1 global route
     - 0 placed; 0 tree; -0.4 global route
     - -9.6 placed; -79.0 tree; -80.0 global route
     - 933 edges with 3 iterations (M3 102, M5 111, M6 498, M7 173)
     - not run
     -
     -
     -
   * - G20-a
     - ``ipp_group``
     - 2026-12-25
     - 9a63db6 with M6 counted double over the partitions (no margins), G19's tree database
     - global route, no repair
     -
     -
     -
     - 942 edges with 3 iterations (M3 96, M5 55, M6 643, M7 93), 217 of them in one gcell column at the edge of ``u_port2``
     - not run
     -
     -
     -
   * - G20
     - ``ipp_group``
     - 2026-12-25
     - 9a63db6 with M6 counted double over the partitions, views of P27
     - tree (identical to G19's), global route with setup repair
     - -117.2 before repair; -21.7 global route
     - -6.6 before repair; -0.06 global route
     - -81.2 global route
     - 577 edges with 3 iterations (M3 59, M5 62, M6 321, M7 77), all in the spine
     - not run
     - 241,939 (instances, partitions as blocks)
     -
     -
   * - G21a
     - ``ipp_group``
     - 2026-12-25
     - 91109bf with each bank's own logic held in rows beside its pins through global placement, views of P27
     - global placement diverged (density overflow 0.91), stopped
     -
     -
     -
     - 5,500 in the placer's first routability pass (G20 2,364)
     - not run
     -
     -
     -
   * - G21b
     - ``ipp_group``
     - 2026-12-25
     - as G21a, the same cells spread evenly over 14 um beside each bank
     - global placement diverged (density overflow 0.91), stopped
     -
     -
     -
     - 5,787 in the placer's first routability pass
     - not run
     -
     -
     -
   * - G21c
     - ``ipp_group``
     - 2026-12-25
     - G20's tree database with each bank's own logic moved beside its pins and legalized
     - first global route, no repair, stopped before it finished
     - -638.9 placement estimate (G20 -0.7)
     - -40.4 placement estimate
     -
     -
     - not run
     -
     -
     -
   * - G22
     - ``ipp_group``
     - 2026-12-25
     - 984fe73 with a copy of the compare registers in each bank (RTL not committed), views of P27
     - placed, tree, global route with setup repair
     - +1.9 placed; -116.8 tree; -115.0 before repair; -86.9 global route
     - 0 placed; -4.4 tree; -28.8 before repair; -0.34 global route
     - -6.0 placed; -111.4 tree; -92.7 global route
     - 1,543 edges with 3 iterations (M2 33, M3 67, M4 174, M5 121, M6 935, M7 213), all in the spine
     - not run
     - 242,743 (instances, partitions as blocks)
     - 50,196 synthesized (11,979 flops)
     -
   * - G23
     - ``ipp_group``
     - 2026-12-25
     - commit 984fe73, views of P34
     - placed, tree, global route with setup repair
     - +30.6 placed; 0.0 tree; -99.7 before repair; -24.5 global route
     - 0 placed; 0 tree; -4.93 before repair; -0.22 global route
     - -5.3 placed; -61.9 tree; -76.4 global route
     - 482 edges at the first global route (M2 10, M3 46, M4 30, M5 40, M6 288, M7 68), all in the spine
     - not run
     -
     -
     -
   * - G25
     - ``ipp_group``
     - 2026-12-25
     - commit b368611, views of P37
     - placed, tree, global route with setup repair, detailed route stopped by the out-of-memory killer in iteration 3
     - +74.2 placed; 0.0 tree; -58.3 before repair; +13.1 global route
     - 0 placed; 0 tree; 0 global route
     - +4.4 placed; -63.4 tree; -89.4 global route
     - 0 at the first global route
     - 30,938 after iteration 1, 7,805 after iteration 2
     -
     -
     -
   * - G26
     - ``ipp_group``
     - 2026-12-25
     - commit 285c80d, views of P39
     - placed, tree, global route with setup repair
     - +49.5 placed; +0.1 tree; -39.9 before repair; -3.2 global route
     - 0 placed; 0 tree; -0.18 before repair; -0.003 global route
     - +3.6 placed; -79.4 tree; -77.2 global route
     - 0 after 3 extra iterations of the first global route
     - not run
     - 241,604 with the partitions
     - 66,634 own cells
     -
   * - G24
     - ``ipp_group``
     - 2026-12-25
     - G23's inputs, spine banks at the north end (commit 2ae4615)
     - placed, tree, global route with setup repair
     - +5.4 placed; -5.6 tree; -42.6 before repair; +11.3 global route
     - 0 placed; -0.94 before repair; 0 global route
     - +2.9 placed; -68.2 tree; -70.7 global route
     - 0 at the first global route
     - not run
     -
     -
     - 42.5% (check_floorplan)
   * - G22b
     - ``ipp_group``
     - 2026-12-25
     - as G22, each bank's key, length and match registers held beside its read data pins through global placement
     - global placement diverged (density overflow 0.87), stopped
     -
     -
     -
     - 2,942 in the placer's first routability pass (G22 2,110)
     - not run
     -
     -
     -
   * - G22c
     - ``ipp_group``
     - 2026-12-25
     - as G22, only each bank's match registers held beside its read data pins
     - placed, tree, global route with setup repair
     - +0.1 placed; -187.5 tree; -150.2 before repair; -101.1 global route
     - 0 placed; -38.1 tree; -60.4 before repair; -3.0 global route
     - -8.6 placed; -127.7 tree; -127.1 global route
     - 416 edges with 3 iterations (M2 6, M3 36, M4 18, M5 58, M6 243, M7 55), all in the spine
     - not run
     - 242,796 (instances, partitions as blocks)
     -
     -

P1 to P5 place the partition alone. From P2 on the strip is 144.288 x 281
um. P4 synthesized to 90,482 cells and 18,204 flops. P5 repeats P4 with the
same inputs, after the stage keys began to cover the list of cells not to
use, and gave identical figures. The group runs place the four partitions as
blocks on a die of 720.792 x 282.15 um. G2b tried soft blockages over the
outer channels, and they were taken out after it diverged. G4 holds the
top's own cells in an inclusive region over the spine column, while the
repeaters stay free for the outer channels. G5 lets the timing repair of the
group use SLVT cells, and it swapped 505 cells, under 1% of the group's own.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Run
     - Design state
     - Command
     - Result
   * - function
     - commit 4a2f09d
     - ``signoff run signoff/ipp_group.toml --only lock,design,bench``
     - lock PASS, design PASS (14 of 14), bench PASS (15 of 15 items, all
       twelve runs), 40 s of simulation
   * - mutants
     - commit 4a2f09d
     - ``signoff run signoff/ipp_group.toml --only mutants``
     - PASS, 26 of 30 caught over all modules and 15 of 20 in control
       logic, 1,010 s at 6 threads, 9 survivors
   * - CI
     - commit fcf4c05, clean clone
     - ``bash .ci/run``
     - lock, synth-group, early-group, place-port (P4 figures again: WNS
       +3.8 ps), the floorplan check and its bad case, early-port PASS;
       function FAIL: bench PASS (54 s) but mutants 24 of 30 caught over all
       modules (80%, at least 85%) on the new draw of the re-pipelined
       spine, with the bench of commit f4d0c90; 21 minutes in all
   * - function
     - commit da88f67
     - ``signoff run signoff/ipp_group.toml --only lock,design,bench``
     - lock PASS, design PASS (14 of 14), bench PASS (15 of 15 items), 41 s
       of simulation; lookups_per_kcycle 500, retry_probe_pct 10.01,
       lookup_latency_cycles 16, grant_to_data_cycles 8
   * - mutants
     - commit da88f67
     - ``signoff run signoff/ipp_group.toml --only mutants``
     - FAIL on all modules, 25 of 30 caught (83.3%, at least 85%); control
       logic PASS; 854 s at 8 threads; listed in the open items
   * - early, port
     - placed database of P4
     - ``signoff run signoff/ipp_port.toml --early``
     - lock, placement (taps), exceptions, constrained and sdc PASS
   * - early, group
     - synthesized netlist of ``ipp_group``
     - ``signoff run signoff/ipp_group.toml --early``
     - lock, exceptions, constrained and sdc PASS, placement not applicable
   * - early, group
     - placed database of G4
     - ``signoff run signoff/ipp_group.toml --early``
     - lock, placement, exceptions, constrained and sdc PASS
   * - function
     - commit f2841f3 (RTL freeze)
     - ``signoff run signoff/ipp_group.toml --only lock,design,bench``
     - lock PASS, design PASS (14 of 14), bench PASS (15 of 15 items), 77 s
       of simulation on a loaded machine; 500, 10.01, 16 and 8
   * - coverage
     - commit f2841f3
     - ``signoff run signoff/ipp_group.toml --only coverage``
     - PASS (3 of 3 items), lines 99.8%, branches 99.4%, no exclusion, 100 s
   * - mutants
     - working tree of commit f2841f3's RTL with the new bench
     - ``signoff run signoff/ipp_group.toml --only mutants``
     - 27 of 30 caught over all modules, 18 of 20 in control logic, both
       bars met; five survivors without a pin effect, listed in the open
       items

   * - full, port
     - P15 (RTL f2841f3)
     - ``signoff run signoff/ipp_port.toml -j 6``
     - SIGNOFF FAIL, 15 checks passed, size open; failed design and
       structure (both fixed after, see the record), routing, lvs, drc, ir
       (1.92%), slack (-287.8 ps setup at SS, -146.2 ps hold at FF),
       clocks, electrical, rtl, mutants (23 of 30 at this level), record;
       38 minutes; ``excerpts/p15_port_signoff.txt``

   * - full, group
     - G13 (RTL f2841f3, views of P15)
     - ``signoff run signoff/ipp_group.toml -j 10``
     - SIGNOFF FAIL, 20 checks passed (mutants and goals among them);
       failed rtl, routing, ir (12.2% VDD, 16.3% VSS), drc, lvs (16
       shorts), slack (-235.5 ps setup at SS), clocks, electrical, levels,
       record; ``excerpts/g13_group_signoff.txt``
   * - flat, F1
     - final netlists and SPEF of P15 and G13
     - ``make flat-timing``
     - fail at SS (setup -287.75 ps, hold -101.6 ps, 5,102 of 7,036 budget
       pins missed) and FF (hold -146.2 ps, 4,598 missed);
       ``excerpts/f1_flat_timing.txt``

   * - mutants, port
     - RTL f2841f3, testbench of commit bd32df9
     - ``signoff run signoff/ipp_port.toml --only lock,design,bench,mutants``
     - lock, design and bench PASS (bench 13.0 s); mutants 28 of 30 over all
       modules and 17 of 20 in control logic, both bars met (23 of 30 in
       P15); the group's mutants 27 of 30 and 18 of 20 with the same bench
   * - CI
     - commit 6250072, clean clone
     - ``bash .ci/run``
     - lock, synth-group, early-group, place-port with the floorplan check
       and its bad case, early-port and function (lock, design, bench,
       coverage, mutants) PASS, 6 of 6
   * - full, port
     - P18 (RTL f2841f3, new synthesis)
     - ``signoff run signoff/ipp_port.toml -j 6 --record``
     - SIGNOFF FAIL, 18 checks passed (rtl, equiv, mutants and gatesim among
       them); open size, routing, lvs (92 shorts), drc, ir (1.92%), slack
       (-265.9 ps setup at SS, -108.3 ps hold at FF), clocks, electrical;
       rtl and record failed only on their stale open-item rows, since
       removed; 41 minutes; figures in ``signoff.csv``,
       ``excerpts/p18_port_signoff.txt``

.. list-table:: Figures of the function run against the specification's goals
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``bench_lookups_per_kcycle``
     - at least 500
     - 500
   * - ``bench_retry_probe_pct``
     - at least 5.0
     - 11.15 (commit 4a2f09d), 10.01 (commit da88f67)
   * - ``bench_lookup_latency_cycles``
     - at most 16
     - 15 (commit 4a2f09d), 16 (commit da88f67)
   * - ``bench_grant_to_data_cycles``
     - at most 9
     - 8

Records
-------

- ``2026-12-22-p1-strip-width.rst``: detailed placement of the first-cut
  strip fails, and the strip is widened.
- ``2026-12-22-p3-scan-enable.rst``: the unbuffered scan enable of P2, and
  the flow's constraint that builds its tree.
- ``2026-12-22-p4-repipeline.rst``: the re-pipelined port meets the period
  as placed.
- ``2026-12-22-g1-group.rst``: the first group placements (G1 to G5) and
  the spine's cross-port paths.
- ``2026-12-22-function-and-mutants.rst``: the twelve testbench runs and the
  mutant survivors.
- ``2026-12-23-p6-outline.rst``: the 71% strip overflows global routing, and
  the outline is sized for 52%.
- ``2026-12-23-p8-clock-tree.rst``: the partition's clock tree, the SRAM
  clocks and the hold repair (P8 to P12).
- ``2026-12-23-p13-routing.rst``: the partition's global and detailed
  routing (P11, P13, P14).
- ``2026-12-23-g10-group-clock-tree.rst``: the group in the taller outline,
  its clock tree and its global routing (G6 to G11).
- ``2026-12-23-project-checks.rst``: the project's own checks and the bad
  cases they refuse.
- ``2026-12-23-freeze.rst``: the RTL freeze and the outline at 52% from the
  routed areas.
- ``2026-12-23-p15-routed-partition.rst``: the partition routed, finished and
  signed off in full, and where its routing violations lie.
- ``2026-12-23-g13-group-routed.rst``: the group's tree aimed at the
  partitions' mean latency, its upper layers, routing and sign-off (G12,
  G13), and flat timing over the routed levels (F1).
- ``2026-12-23-p18-g16-placed-timing.rst``: both levels placed within the
  period at SS (P16 to P18, G14 to G16), the buffered scan outputs, the
  filter gap, the outer channels and the synthesis of register arrays.
- ``2026-12-23-p19-partition-routability.rst``: why the partition's global
  route overflows, and the packed filters, density and row-gap blockage
  (P19a to P19d).
- ``2026-12-24-egress-gap-and-tests.rst``: the egress gap reproduced at the
  group pins, why no RTL change bounds it, and the tests left from the
  freeze.
- ``2026-12-24-p20-partition.rst``: the designed clock tree, the new grid and
  budgets, and the detailed route that followed (P20, P21a).
- ``2026-12-24-p22-classification.rst``: the first beat classified at the
  pins, the class flops' clock and hold, the global router's iteration cap,
  and the finish stage against sign-off on a test route (P22 to P24, G17).
- ``2026-12-24-p25-lane-placement.rst``: the nets that crossed the lane
  columns, the write-queue entries set beside their macros, and the global
  route judged with three to 30 iterations (P25a to P25e).
- ``2026-12-24-p27-buffer-flip.rst``: P26's detailed route, the first ECO
  run on a routed partition, the buffer rows flipped north to south, the
  key store boxes that were rejected, and P27 routed to sign-off (P26, P26e,
  P27, P27a to P27c, P27e).
- ``2026-12-24-p28-repair-at-global-route.rst``: setup repair at global
  route, the forms of it that failed, and the partition's IR and clock
  studies judged at global route (P28, P29, P29b).
- ``2026-12-24-g18-spine-grid.rst``: the group on P27's views, and its
  global-route overflow traced to the spine's M5 grid (G18, G18-a, G19).
- ``2026-12-25-p28-eco.rst``: P28 through the ECO stage and a sign-off run
  with --record, and two other forms of the ECO stage (P28 ECO, P28b,
  P28c).
- ``2026-12-25-g20-m6-capacity.rst``: the global router's count of M6 over
  the partitions, corrected at the route stage, and the overflow left at the
  spine's banks (G20-a, G20).
- ``2026-12-25-g21-bank-compare.rst``: the banks' read data traced to their
  compare logic at the north end of the spine, beside the shared mask
  registers and result flops, and the compare logic held beside its banks
  (G21a to G21c).
- ``2026-12-25-g22-bank-registers.rst``: a copy of the compare registers in
  each bank of the spine, its function checks, and the group's global route
  with the copies left to the placer or held beside the banks (G22 to G22c).
- ``2026-12-25-p30-clock-across-macros.rst``: the key store's clock nets
  across filter 3 traced to its bit-sliced placement, the clock gates split
  at the channels and the side buffers, judged at global route with and
  without the IR pairs (P30a to P30d).
- ``2026-12-25-p31-filter-channel.rst``: the east filter channel kept free
  of cells, which moves the key store and its read multiplexer east of the
  filters, judged at global route with and without the IR pairs (P31,
  P31b).
- ``2026-12-25-g23-group-on-p34.rst``: the group on the views of P34 to the
  end of the route stage (G23).
- ``2026-12-25-p32-routed.rst``: P31 routed, through the ECO stage and a
  sign-off run with --record, and three changed forms of the ECO stage's
  repair (P32 to P35).
- ``2026-12-25-g24-banks-north.rst``: the spine's overflowing nets traced to
  the bank columns at the south end, and the columns moved north (G24), and
  the same floorplan on the views of P37 (G25).
- ``2026-12-25-p36-link-hold-layout.rst``: the partition rebuilt on the link
  hold RTL and the new SRAM grid, with the class flops without and with
  their enable, a sign-off run with --record, and the header flops that
  replace the class flops, to global route (P36 to P39).
- ``2026-12-25-p39-p40-eco.rst``: P39's sign-off, the causes of its misses
  (hold cells on the header flops' branch, slew on the ECO's own new nets,
  the record gates' leaf nets), the changed ECO stage and its trials (P40,
  P41).
- ``2026-12-26-p43-p45-eco-rounds.rst``: the ECO route keeping every
  untouched net's guides (P43), the ECO as rounds of a repair and a route
  stage with a second round (P44), the repair's figure traced to pin swaps
  that the extraction of the old wires cannot time, and two rounds with the
  setup repair split between the stages (P45).
- ``2026-12-25-link-hold.rst``: the link held instead of the egress read when
  a buffer half's writes fall behind, the class flops loaded without enable,
  and the function checks on that RTL.

Report excerpts are kept in ``excerpts/``. The layout pictures are
``ipp_port_placed.png`` (run P27, cells coloured by unit: a register takes
the unit in its name and every other cell the most common unit on its nets),
``ipp_group_placed.png`` (run G17) and
``ipp_port_routed.png`` (run P41 after the ECO stage, the finish stage's database, cells
coloured by unit with M2 to M5 signal wires shaded, fill hidden) and
``ipp_group_routed.png`` (run G13).
