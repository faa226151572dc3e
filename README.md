# Anglesey-IPP

Anglesey-IPP is the four-port ingress group of a 64-port NDR InfiniBand
router, in ASAP7 at 1.0625 GHz (941.176 ps). Each port takes 512-bit beats
from its link, looks up the packet's route by its DGID subnet prefix in a
d-left route table shared by the four ports, queues the packet by VL in a
32 KB buffer, asks the central arbiter for a path and sends the rewritten
packet (new DLID, SLID, VL, hop limit and VCRC) north to the switch core. One
port partition, `ipp_port`, is hardened once and placed four times around a
spine that holds the route table and the configuration engine (`ipp_group`).

![ipp_port routed](runs/ipp_port_routed.png)

The design is not signed off. This round mends two faults of the port's
RTL (run record "Result RAM write slots, final segments and P59"). A VL
that had fallen behind its lookups read the result RAM only in the cycles
that lookup writes left, and fell below line rate under bank contention.
Every lookup result now waits in one of four write slots, which are written
in the cycles that reads leave, and a read of a result still in a slot
takes it from there. The egress also pushed a packet's last segment into a
4-entry queue whether or not it had room, so a full queue lost a packet's
credit for good. That segment is now kept with its tag, one a tag, and
every `port_fifo` asserts in simulation that it never takes a push while
full. The testbench shows each fault at the pins on the RTL before the
mend: one VL a port under bank contention in the workload (four fixed
arrangements of keys, 4.76% retry probes, grants 1 and 3 cycles late), the
segment queue case in `blocked_vls` (eight arrangements, every credit back
within 100 cycles of the port going idle), and reads and replacements in
the write slots in `bank_flows`. On commit 65ad0ff the function checks
pass: all twelve runs, 99.94% of lines and 99.71% of branches, 27 of 30
mutants (19 of 20 in control logic). `lookups_per_kcycle` reads 488.1
against 500, on eight VLs in turn with grants 19 cycles late, where the
request loop has no cycle to spare. Every setup with room in the loop runs
at line rate, and one VL a port with grants 5 cycles late now reads 500.

The partition was placed on the mended RTL and built through global route
with a clock tree balanced by register net (runs P58 to P60, run record
"P58a to P58d: the partition's clock tree balanced by register net"). Run
P59 places at +5.4 ps of setup at SS. After its tree the stage reads
-25.7 ps of setup at SS, on a record gate's enable, and -0.4 ps of hold,
and the port registers lie within 25.4 ps of the registers' mean clock
arrival at SS, against 47.7 ps for P57's tree, by the stage's own estimate
before routing. Its global route ends with 613 edges of overflow (344 on
M5) after 30 extra iterations, where P57's had none after 13, so it was not
routed in detail. Its demand is 5.5% above P57's, with 12,400 more nets.
The tree's delay cells went from 2,245 to 6,990 and the synthesis netlist
grew by 4,000 cells. Nine in ten of the nets in the overflowed regions,
around the filter macros and the lookup unit in the south, are signal nets.
The same placement with the earlier tree (run P60) reads -7.3 ps of setup
after the tree and still overflows 410 edges, so the mends' placement
overflows by itself and the new tree's delay cells add the rest. A reading
of the databases points at the placement, which moved part of the lookup
unit's key store under filter 3, where the link data runs north, rather
than at the mends' own logic (run record). A placement region for the key
store east of the filters has not yet been tried.
The layout of P57, on the RTL before this round, is the latest one routed
and signed off (SIGNOFF FAIL on slack, electrical, clocks, IR drop and
gate-level simulation), and the picture above shows it.

The group was placed and its tree built on views of P59's clock-tree
database (run G29). It places at +96.3 ps of setup, and its tree is
balanced on the mean, 963.4 ps at SS for its registers and 949.7 ps for
the partitions'. After the tree it reads -68.5 ps of setup and -86.5 ps of
hold at SS, on views whose partition is not yet routed. The last flat timing
over all four copies (run F3, P57's final partition and G28's global-route
estimate) fails in both modes. In mode func it reads -41.7 ps of setup at SS
and -62.7 ps of hold at SS and -43.1 ps at FF. In mode shift it meets setup
by 1,207.7 ps at SS, misses hold by the same 62.7 ps at SS and 43.1 ps at
FF, and misses the budgets of 2,520 of 7,040 partition pins at SS (857 at
FF). The table below gives the state of each target.

## Targets

Timing figures are at SS (0.63 V, 100 C) with 5% OCV, from the flow runs
named in `runs/`. The SRAM views are typical only, so every timing figure is
an estimate. Layout figures come from runs on the RTL before commit 0f02749
and the budgets before commit 8017bea, except where a row names run P56 to
P60, G27 to G29, F2 or F3. P56 to P58, G27, G28, F2 and F3 are of the RTL
before this round's mends (commit 942e33b on), and P59, P60 and G29 of the
mended RTL. Function figures come from `signoff run --only
lock,design,bench,coverage,mutants -j 4` on commit 65ad0ff.

| Target | Measured | Run |
| --- | --- | --- |
| Placed timing at SS within about 5% of the period (WNS no worse than -47 ps) | `ipp_port` +2.0 ps, TNS 0; `ipp_group` +3.1 ps, TNS 0, on the partition's placed views | P23 (commit d1ffabb), G17 (commit d1ffabb) |
| Partition clock tree: port skew 47 ps, clock-pin slew 60 ps | Mended RTL: port registers within 25.4 ps of the mean at SS after the tree, by the stage's estimate before routing, with the tree balanced by register net (P59; 49.6 ps with the earlier balance on P58's placement, P58a). RTL before the mends: port skew 76.1 ps at SS and 53.7 ps at TT (25 port registers over, `u_rx.rx_data[394]` latest) and clock slew 72.4 ps at TT on one pin at sign-off, misses (P57). Earlier RTL: both met at sign-off in P43 to P48 and P53, with the first two ECO rounds moving the record gates' leaf drivers to their loads; clock slew 60.9 ps at TT on 2 pins in P41 and 66.9 ps in P39; port skew 34.5 ps at SS, 27.9 at TT and 26.4 at FF in P37 | P59, P58a, P57, P53, P48, P45, P44, P43, P41, P39, P37 (commit 8137c60) |
| Clock 941.176 ps at SS with OCV, `ipp_port` | Mended RTL: +5.4 ps placed and -25.7 ps after the tree, on a record gate's enable (P59); -2.8 ps placed and -27.6 ps after the tree into the result RAM's write data with commit 942e33b (P58). RTL before the mends and current budgets: +3.2 ps placed, +0.6 ps after the tree, -16.9 ps after the route stage's repair, -58.2 ps extracted after the detailed route, -4.3 ps on the first ECO round's global routes ahead of its detailed route, and -59.3 ps extracted after that round, -58.5 ps after the second round, -18.0 ps in the finish stage after the closing round with its long-wire repeaters and -18.04 ps at sign-off, 8 endpoints (P57); -4.7 ps after the tree and -26.9 ps after the route stage with the header flops clocked late (P56). Earlier RTL: -6.1 ps at SS at sign-off after the closing round (2 endpoints, `link_data[501]` into `u_parse.head_mapped_vl[2]` and `[1]`; +5.8 ps in the finish stage); met at every corner in P48 (+4.2 ps), P47 (+12.4 ps) and P45 (+12.8 ps); -34.8 ps in P44, -25.5 ps in P43 | P59, P58, P57, P56 (commit 5b42ee9), P53 (commit 2bb7372), P48, P47, P45, P44, P43 |
| Clock 941.176 ps at SS with OCV, `ipp_group` | Mended RTL: +96.3 ps placed and -68.5 ps after the tree on views of P59's tree (G29). RTL before the mends: -10.4 ps after the route stage, `link3_valid` into `u_port3` (G28, views of P57's first ECO round; -2.1 ps in G27 on P56's views); flat over both levels -41.7 ps at SS with P57's final partition and G28's global-route estimate (F3); flat over both levels -64.1 ps with the group's global-route estimate (F2). Earlier RTL: WNS -149.9 ps after routing, into the partitions (flow report); flat -287.75 ps, the partition's own worst path | G29, G28, F3, G27, F2, G13, F1 |
| Hold, 8 ps uncertainty, SS and FF | Mended RTL: -0.4 ps at SS after the tree (P59); `ipp_group` -86.5 ps at SS after its tree on views of P59's tree (G29). RTL before the mends and current budgets: +5.0 ps after the tree without the header flops' late clock, -109.8 ps at SS after the route stage behind one late clock buffer, -42.1 ps at SS and -51.1 ps at FF extracted after the detailed route, +4.2 ps in the first ECO round's repairs, +11.7 ps at SS and -19.7 ps at FF extracted after that round, +12.0 ps and -15.6 ps after the second, +11.4 ps at SS and +2.1 ps at FF in the finish stage and at sign-off (P57); -74.4 ps at SS after the tree and -187.4 ps after the route stage with the late clock (P56); `ipp_group` -51.6 ps at SS after the route stage on the arbiter grants' capture flops and the link pins (G28; -203.2 ps in G27); flat -62.7 ps at SS and -43.1 ps at FF (F3; -91.4 and -61.9 ps in F2). Earlier RTL: `ipp_port` met at every corner at sign-off: +0.6 ps at FF, +9.3 ps at SS (P53), +2.7 ps at FF (P48); -3.2 ps at FF in P47 and -23.2 ps in P45 before the closing round's path hold kept 10 ps of setup; -128.0 ps at SS in `ipp_group` (flow report); -146.2 ps flat at FF | P59, G29, P57, P56, G28, G27, F3, F2, P53, P48, P47, P45, G13, F1 |
| `lookups_per_kcycle` at least 500 | 488.1, a miss: the slowest port over the workload's counted setups, eight VLs in turn with grants 19 cycles after the request; every setup with room in the request loop reads 500, and one VL a port with grants 5 cycles late reads 500 | workload, commit 65ad0ff |
| `retry_probe_pct` at least 5 | 9.82, the lowest of the setups with every route's keys on all four ports | workload, commit 65ad0ff |
| `lookup_latency_cycles` at most 16 | 16, with no margin | commit 65ad0ff |
| `grant_to_data_cycles` at most 9, consecutive beats | 8, with no gap inside a packet in any of the twelve runs | commit 65ad0ff |
| Mutants, at least 85% (control logic 70%) | 27 of 30 at the group (19 of 20 in control logic) on the mended RTL; the partition's own check has not run on it, and caught 29 of 30 (19 of 20) in P57's sign-off | commit 65ad0ff, P57 |
| Coverage of lines and branches, 90% | 99.94% and 99.71% (`ipp_group`) | commit 65ad0ff |
| Cells, planned 90,000 per port (first estimate 25,000) | 90,060 (18,179 flops) from synthesis | P18 |
| Cells, planned 408,000 in all (first estimate 117,000) | 407,476 | P18, G16 |
| Sign-off size limit of `ipp_port`, 135,000 logic cells (1.5 x 90,000) | 82,710 at sign-off | P18 (commit 60b559e) |
| 64 SRAM macros | 64 (14 per port, 8 in the spine) | P12, G10 |
| Starting utilization 52% | 52.4% placed, 55% after the clock tree and hold repair | P18, P12 |
| Outline about 2.3:1 | 789.912 x 341.55 um, 2.31:1 | G10 |
| Channels at most 10 um | 9.936 um | G10 |
| SLVT at most 28% of cells | 0% in `ipp_port`, 1% of the group's own cells | P12, G10 |
| Global routing without overflow | `ipp_port` on the mended RTL: 613 edges (344 on M5) after 30 extra iterations, a miss (P59); on the RTL before the mends none after 13 extra iterations (P57), none after 15 congestion iterations before (P37; P31 alike); `ipp_group` none on the current RTL after 3 extra iterations (G28 and G27), none on P39's and P37's views with the spine's banks at the north end (G26, G25; G24 on P34's views), before that on P27's views 577 edges at three iterations, all in the spine at the banks, with M6 over the partitions counted at its free tracks (933 before, G19; 1,543 with a register copy per bank, G22, not committed) | P59, P57, G28, G27, P37, G26, G25, G24, G20 (commit 6a2fb93), G19, G22 |
| Detailed routing without violations | `ipp_port` on the current RTL: the route stage's detailed route converges with no violation after 5 iterations, the first two ECO rounds' each keep one M2 spacing marker beside a queue macro to their last iteration, and the closing round's converges with no violation after 20 iterations (P57). Earlier RTL: the closing ECO round converges with no violation after 27 iterations (P53; 17 in P48), and sign-off's routing and DRC checks pass; without the macros' widened M3 obstruction `net25028` kept one or two markers on the M3 track 27 nm from a queue macro's west edge (P47 from iteration 10, P51 from iteration 27, to the 49th), as P46 and P41 kept one each beside a macro. 259 in `ipp_group` (G13); G25 to G28 not routed in detail | P57, P53, P48, P51, P47, P46, P41, G13 |
| Static IR drop, 0.5% in the partition and 2.5% at the top | Current RTL: 0.524% on VDD in `ipp_port` at sign-off, a miss, at a clock delay cell among the lookup unit's registers (P57). Earlier RTL: 0.441% on VDD and 0.426% on VSS in `ipp_port` at sign-off (P37; P39 and P41 pass too), both at the result RAM (0.540% on VSS in P34 before the SRAM grid's halo was narrowed); 12.2% on VDD and 16.3% on VSS in `ipp_group`, at the bump array | P57, P37, P34, G13 |
| DRC, LVS, full sign-off (`SIGNOFF PASS` at every level) | Not signed off. Current RTL: `ipp_port` passes DRC, LVS, routing, rtl, equiv and the function checks and fails slack, electrical, clocks, IR and gate-level simulation (P57). Earlier RTL: `ipp_port` passed every check but slack (setup -6.1 ps at SS at two header flops); DRC, LVS, routing, electrical, clocks, IR, gate-level simulation, rtl and mutants pass. P48 passed every check but electrical (13 pins at FF up to 0.3312 ns). `ipp_group` failed 10 checks in G13 (LVS 16 shorts) | P57, P53, P48, G13 |

## What is closed and what is open

Closed:

- The full RTL of both levels, with the request path of commits 0f02749 to
  5b42ee9 and this round's result RAM write slots and final segments,
  meeting the lookup latency, grant-to-data and retry goals. No queue of
  the port takes an entry while it is full (specification, section Queues
  of the port).
- The function checks at both levels: all twelve bench runs pass, with
  coverage and mutants above their limits (commit 65ad0ff). The workload
  measures line rate in eighteen setups at the group pins and fails on
  every setup with room in the request loop, among them one VL a port
  under bank contention in four fixed arrangements, and it ends with each
  VL of one port catching up after held grants. `blocked_vls` fails when a
  credit is not back 100 cycles after the port went idle, in eight fixed
  arrangements of the segment queue case. `make bench-cases` refuses every
  case.
- The protocol models of `make model`, including the request decision with
  prepared requests, slots freed at the grant input, held routes and reads
  that wait only when a result finds every write slot taken, which find no
  counterexample and refuse each of their bad cases (specification,
  section Protocol models).
- The outline sized for the starting utilization of 52% at 2.31:1 (run P6
  and the specification, section Outline in use), now the specification's
  outline goals of 55,000 and 270,000 um2, and the planned size of 90,000
  cells a port.
- The flow's stages from synthesis to GDS and views, with scripted ECO
  rounds after detailed routing (three for the partition) and a finish stage
  that times its own extracted parasitics; `make views` for the hand-off
  views of both levels; the project's checks (scan shift, four-state reset,
  targets, floorplan, flat timing), each seen to refuse its bad case. The
  scan-shift and floorplan checks count and trace scan flops of every size,
  which the ECO rounds bring in (commit 1febba5). On P57's final database
  the scan shift passes through 8 chains of 19,069 flops, and the
  floorplan and targets checks pass (the targets check now expects the
  buffer macros flipped north to south, as the floorplan places them).
- The flow's timing against sign-off's: on P57's final database the finish
  stage's one-corner readings equal sign-off's (-18.0 ps of setup at SS,
  +11.4 ps of hold at SS and +2.1 ps at FF), since the ECO and finish stages
  take the port references from one-corner sessions (commit 684cbd4).
- Partition port budgets derived from the paths that the group builds for
  every pin group, in both modes (specification, section Partition port
  budgets), and `scan_en` timed against its budget in mode shift.

Open, each in `signoff/pending` with its figure:

- `lookups_per_kcycle` at 488.1 against 500, on eight VLs in turn with
  grants 19 cycles late, where the request loop has no cycle to spare.
- The partition on the mended RTL: its global route overflows 613 edges
  with the tree balanced by register net (run P59) and 410 with the earlier
  tree (run P60), around the filter macros and the lookup unit, where part
  of the lookup's key store was placed under filter 3. A placement region
  for it east of the filters is the next trial. No detailed route, ECO
  round or sign-off has run on this RTL. P59's tree puts the port registers within 25.4 ps of the
  mean at SS before routing, and reads -25.7 ps of setup. The last routed
  partition, P57, is of the RTL before this round, and its sign-off fails
  slack (-18.0 ps at SS), electrical (the scan-enable tree's top level),
  clocks (port skew 76.1 ps at SS against 47.1 ps, and 72.4 ps of clock
  slew at TT on one pin), IR drop (0.524% on VDD against 0.5%) and
  gate-level simulation (the workload with seeds 2 and 3, a fault of that
  RTL). It passes LVS, DRC, routing and the rtl comparison.
- The scan-enable tree: placement and the ECO rounds build `scan_en` as a
  tree (commits b99db38 and 338bc5a), with repeaters to far loads since
  commit 67884f8, which no routed layout has used yet. Sign-off meets mode
  shift in P57 with +1,509.6 ps of setup at SS. In flat run F3 `scan_en`
  reaches the partitions' pins up to 180.3 ps after their budget of
  2,300 ps at SS.
- The group on the mended RTL: placed and its tree built on views of
  P59's tree (run G29), -68.5 ps of setup and -86.5 ps of hold at SS after
  the tree. It has not been routed. Its sign-off misses (clocks, electrical
  slew, DRC, LVS shorts, the rtl comparison) date from run G13.
- Flat timing with the new budgets, last run on the RTL before this round
  (run F3, P57's final partition in G28's netlist with its global routes'
  estimate). In mode func it reads -41.7 ps of setup and -62.7 ps of hold
  at SS and -43.1 ps of hold at FF. In mode shift it meets setup by
  1,207.7 ps at SS and misses hold by the same 62.7 ps at SS and 43.1 ps at
  FF. Pins to and from the spine, `rst_n` in mode func and `scan_en` in
  mode shift lie outside their budgets (2,516 of 7,036 pins at SS in mode
  func, 2,520 of 7,040 in mode shift), and `u_port3`'s
  `link_credit_packets[0]` is 6.9 ps under its minimum at SS.
- A rebuild from the committed files: the partition's layout has not been
  made in one pass by the committed scripts.
- The lookup latency at exactly its limit.
- The cell cache behind a full queue of early segments, a weakness found
  by reasoning and without a test (specification, Known misses), and
  `splice_turn` stuck at 1, which no run refuses since the mend, because it
  only delays the credits of segments.

The specification, section Known misses, gives each of these with its
figures.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | RTL, one module per file (`ipp_group`, `ipp_spine`, `spine_*`, `ipp_port`, `port_*`, SRAM and clock-gate wrappers) |
| `sim/` | Simulation models of the SRAM macros (a write replaces the word) and of the clock-gate cell |
| `tb/` | Reference model (`ipp_model_pkg`) and the self-checking testbench of `ipp_group` |
| `constraints/` | SDC per level and mode, in ps |
| `flow/` | Synthesis settings and the floorplan, power-grid, scan, placement, clock-tree, routing and finishing stages, the views and the GDS |
| `scripts/` | Project checks (floorplan, targets, scan shift, four-state reset, flat timing) and the IR feed points |
| `signoff/`, `designs/` | Sign-off configurations, the specification's limits, the generated feed points and the list of open items (`signoff/pending`) |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Inputs that the project's checks must refuse |

## Tools

The flow needs OpenROAD and OpenSTA, Yosys with `read_slang`,
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Verilator 5,
Icarus Verilog, KLayout with its Python module and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff
run` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, coverage and mutant checks, `ipp_port` through placement with the floorplan check, early constraint checks of both levels |
| `make place-port`, `cts-port`, `route-port`, `gds-port` | `ipp_port` through placement, clock tree, routing, the ECO stage (setup, then hold at SS, TT and FF, and an incremental route), finishing (fill, netlist, SPEF) and GDS |
| `make abstract-port` | LEF and one Liberty view per corner of the routed partition, each corner in a session of its own |
| `make place-group` ... `gds-group` | The same for `ipp_group`, with the partition's views |
| `make signoff` | Both levels to GDS and `make views`, `signoff run` on each level, flat timing and the project's checks |
| `make flat-timing` | Flat timing over both levels in modes func and shift at SS and FF, with each partition copy's SPEF, against the partition's port budgets of each mode; `make flat-cases` shows it refusing its bad cases |
| `make scan-shift-port`, `scan-shift-group`, `four-state`, `check-targets-port`, `check-targets-group`, `check-script-cases` | The project's own checks, and the bad cases that each must refuse |
| `make bench-cases` | The testbench on patched copies of the RTL in `tests/cases/`, each of which a named run must fail |
| `make power-sources` | The IR feed points of both levels from the group's power grid |
| `make views` | The hand-off views of both levels: GDS (the group's with the partition merged), LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make north-pins` | The table of the group's north pins (`doc/north_pins.rst`) from the routed group |
| `make model` | The protocol models (rumur), outside CI, and the bad cases they must refuse |

`build/` holds every result. Each stage is redone when the content of its
inputs changes.
