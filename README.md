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

The design is not signed off. In this round the port's request path was
rewritten (commits 0f02749 to 5b42ee9, run record "Request path at line rate
on one VL"). A decided request now waits for its request slot among two
prepared requests of its VL, and a slot is held only from the request flop
to the grant at the port's grant input, the d + 3 cycles of the
specification's loop. A VL can be decided in consecutive cycles, reads of
the result RAM queue two deep, and up to four results of lookups done ahead
of their turn stay in flops instead of the RAM. With the sign-off
command's seed, every workload setup with room in the request loop now runs
at line rate, among them one VL a port under bank contention and port 0
alone on one VL with grants 2 to 5 cycles late. With other seeds one VL a
port under bank contention still reads 486 to 494. `lookups_per_kcycle` still misses its goal at 485.6, on setups whose
loop has no cycle to spare (one VL a port with grants 5 cycles late, eight
VLs with grants 19 cycles late). The partition's south and north budgets now
come from the M5 stub that the group builds between its pin and the
partition's (commit 8017bea): 400 ps for the link pins, 490 ps for `sw`, and
a minimum of -20 ps. `scan_en` is timed in mode shift, and the scan checks
count scan flops of every size.

The partition on this RTL and these budgets has been taken through three
ECO rounds to a final database, views and GDS (run records "P55 to P57: the
partition on the new request path", "P57 routed and G27: both levels on the
new request path" and "P57's ECO rounds and G28"). Run P57 places at +3.2 ps
of setup at SS and meets setup (+0.6 ps) and hold (+5.0 ps) after the tree.
Its global route has no overflow. The first two ECO rounds' detailed routes
each kept one spacing marker, and the closing round's converged with no
violation. The first two rounds left the worst path
at -59.3 and -58.5 ps at SS, because two of its wires (104 um and 56 um)
took 61 and 103 ps once extracted and the rounds' setup repair only sizes
cells. The closing round put a repeater on each long wire of a failing path
and rebuilt the scan enable, which the design repair had built as chains 30
buffers deep, as a tree of three levels (commit b99db38). The finish stage
reads -18.0 ps of setup and +11.4 ps of hold at SS and +2.1 ps of hold at
FF, and the scan-shift, floorplan and targets checks pass on the final
database. Its sign-off (SIGNOFF FAIL) passes LVS, DRC, routing, the rtl
and equivalence checks and the function checks, and fails slack (-18.04 ps
at SS), electrical (the scan-enable tree's top level), clocks (port skew
76.1 ps at SS against 47.1 ps on 25 port registers, and one clock pin at
72.4 ps of slew at TT), IR drop (0.524% on VDD against 0.5%) and gate-level
simulation (the workload with seeds 2 and 3). The last sign-off of the
group is of the earlier RTL (run G13, 10 checks failed).

The group was built again through global route on views of P57's first
ECO round, with the scan-enable tree built at placement (run G28). Its tree
is balanced on the mean (858.8 ps at SS for its registers, 862.3 ps for the
partitions'), the global route has no overflow, and the route stage reads
-10.4 ps of setup and -51.6 ps of hold at SS, on the arbiter grants' capture
flops and the link pins, which the group's ECO round has yet to repair. It
has not been routed in detail, since its router needs about 22 GB beside
the partition's. Flat timing over all four copies with P57's final partition
and G28's global-route estimate (run F3) reads -41.7 ps of setup and
-62.7 ps of hold at SS and -43.1 ps of hold at FF, and meets mode shift
with +1,207.7 ps. The link inputs meet their minimum in every copy. The
table below gives the state of each target.

## Targets

Timing figures are at SS (0.63 V, 100 C) with 5% OCV, from the flow runs
named in `runs/`. The SRAM views are typical only, so every timing figure is
an estimate. Layout figures come from runs on the RTL before commit 0f02749
and the budgets before commit 8017bea, except where a row names run P56,
P57, G27 or F2.
Function figures come from `signoff run --only
lock,design,bench,coverage,mutants` on commit df80dbf (RTL of commit 5b42ee9),
and the mutant figures from the same checks on commit 1b9f5a3.

| Target | Measured | Run |
| --- | --- | --- |
| Placed timing at SS within about 5% of the period (WNS no worse than -47 ps) | `ipp_port` +2.0 ps, TNS 0; `ipp_group` +3.1 ps, TNS 0, on the partition's placed views | P23 (commit d1ffabb), G17 (commit d1ffabb) |
| Partition clock tree: port skew 47 ps, clock-pin slew 60 ps | Current RTL: port skew 76.1 ps at SS and 53.7 ps at TT (25 port registers over, `u_rx.rx_data[394]` latest) and clock slew 72.4 ps at TT on one pin at sign-off, misses (P57). Earlier RTL: both met at sign-off in P43 to P48 and P53, with the first two ECO rounds moving the record gates' leaf drivers to their loads; clock slew 60.9 ps at TT on 2 pins in P41 and 66.9 ps in P39; port skew 34.5 ps at SS, 27.9 at TT and 26.4 at FF in P37 | P57, P53, P48, P45, P44, P43, P41, P39, P37 (commit 8137c60) |
| Clock 941.176 ps at SS with OCV, `ipp_port` | Current RTL and budgets: +3.2 ps placed, +0.6 ps after the tree, -16.9 ps after the route stage's repair, -58.2 ps extracted after the detailed route, -4.3 ps on the first ECO round's global routes ahead of its detailed route, and -59.3 ps extracted after that round, -58.5 ps after the second round, -18.0 ps in the finish stage after the closing round with its long-wire repeaters and -18.04 ps at sign-off, 8 endpoints (P57); -4.7 ps after the tree and -26.9 ps after the route stage with the header flops clocked late (P56). Earlier RTL: -6.1 ps at SS at sign-off after the closing round (2 endpoints, `link_data[501]` into `u_parse.head_mapped_vl[2]` and `[1]`; +5.8 ps in the finish stage); met at every corner in P48 (+4.2 ps), P47 (+12.4 ps) and P45 (+12.8 ps); -34.8 ps in P44, -25.5 ps in P43 | P57, P56 (commit 5b42ee9), P53 (commit 2bb7372), P48, P47, P45, P44, P43 |
| Clock 941.176 ps at SS with OCV, `ipp_group` | Current RTL: -10.4 ps after the route stage, `link3_valid` into `u_port3` (G28, views of P57's first ECO round; -2.1 ps in G27 on P56's views); flat over both levels -41.7 ps at SS with P57's final partition and G28's global-route estimate (F3); flat over both levels -64.1 ps with the group's global-route estimate (F2). Earlier RTL: WNS -149.9 ps after routing, into the partitions (flow report); flat -287.75 ps, the partition's own worst path | G28, F3, G27, F2, G13, F1 |
| Hold, 8 ps uncertainty, SS and FF | Current RTL and budgets: +5.0 ps after the tree without the header flops' late clock, -109.8 ps at SS after the route stage behind one late clock buffer, -42.1 ps at SS and -51.1 ps at FF extracted after the detailed route, +4.2 ps in the first ECO round's repairs, +11.7 ps at SS and -19.7 ps at FF extracted after that round, +12.0 ps and -15.6 ps after the second, +11.4 ps at SS and +2.1 ps at FF in the finish stage and at sign-off (P57); -74.4 ps at SS after the tree and -187.4 ps after the route stage with the late clock (P56); `ipp_group` -51.6 ps at SS after the route stage on the arbiter grants' capture flops and the link pins (G28; -203.2 ps in G27); flat -62.7 ps at SS and -43.1 ps at FF (F3; -91.4 and -61.9 ps in F2). Earlier RTL: `ipp_port` met at every corner at sign-off: +0.6 ps at FF, +9.3 ps at SS (P53), +2.7 ps at FF (P48); -3.2 ps at FF in P47 and -23.2 ps in P45 before the closing round's path hold kept 10 ps of setup; -128.0 ps at SS in `ipp_group` (flow report); -146.2 ps flat at FF | P57, P56, G28, G27, F3, F2, P53, P48, P47, P45, G13, F1 |
| `lookups_per_kcycle` at least 500 | 485.6, a miss: the slowest port over the workload's counted setups, eight VLs in turn with grants 19 cycles after the request (485.6) and one VL a port under bank contention with grants 5 cycles late (487.5); every setup with room in the request loop reads 500 | workload, commit df80dbf (RTL of commit 5b42ee9) |
| `retry_probe_pct` at least 5 | 9.32, the lowest of the setups on all four ports | workload, commit df80dbf (RTL of commit 5b42ee9) |
| `lookup_latency_cycles` at most 16 | 16, with no margin | commit df80dbf (RTL of commit 5b42ee9) |
| `grant_to_data_cycles` at most 9, consecutive beats | 8, with no gap inside a packet in any of the twelve runs; `link_ready` held for at most 25 cycles in a row, against 40 | commit df80dbf |
| Mutants, at least 85% (control logic 70%) | 29 of 30 at the partition's level (19 of 20 in control logic, P57's sign-off with the testbench of commit b6d9f83; 18 of 20 at commit 1b9f5a3) and 27 of 30 at the group (19 of 20, commit 1b9f5a3) | P57, commit 1b9f5a3 |
| Coverage of lines and branches, 90% | 99.94% and 99.70% (`ipp_group`), 99.92% and 99.81% (`ipp_port`) | commit df80dbf |
| Cells, planned 90,000 per port (first estimate 25,000) | 90,060 (18,179 flops) from synthesis | P18 |
| Cells, planned 408,000 in all (first estimate 117,000) | 407,476 | P18, G16 |
| Sign-off size limit of `ipp_port`, 135,000 logic cells (1.5 x 90,000) | 82,710 at sign-off | P18 (commit 60b559e) |
| 64 SRAM macros | 64 (14 per port, 8 in the spine) | P12, G10 |
| Starting utilization 52% | 52.4% placed, 55% after the clock tree and hold repair | P18, P12 |
| Outline about 2.3:1 | 789.912 x 341.55 um, 2.31:1 | G10 |
| Channels at most 10 um | 9.936 um | G10 |
| SLVT at most 28% of cells | 0% in `ipp_port`, 1% of the group's own cells | P12, G10 |
| Global routing without overflow | `ipp_port` none after 13 extra iterations on the current RTL (P57), none after 15 congestion iterations before (P37; P31 alike); `ipp_group` none on the current RTL after 3 extra iterations (G28 and G27), none on P39's and P37's views with the spine's banks at the north end (G26, G25; G24 on P34's views), before that on P27's views 577 edges at three iterations, all in the spine at the banks, with M6 over the partitions counted at its free tracks (933 before, G19; 1,543 with a register copy per bank, G22, not committed) | P57, G28, G27, P37, G26, G25, G24, G20 (commit 6a2fb93), G19, G22 |
| Detailed routing without violations | `ipp_port` on the current RTL: the route stage's detailed route converges with no violation after 5 iterations, the first two ECO rounds' each keep one M2 spacing marker beside a queue macro to their last iteration, and the closing round's converges with no violation after 20 iterations (P57). Earlier RTL: the closing ECO round converges with no violation after 27 iterations (P53; 17 in P48), and sign-off's routing and DRC checks pass; without the macros' widened M3 obstruction `net25028` kept one or two markers on the M3 track 27 nm from a queue macro's west edge (P47 from iteration 10, P51 from iteration 27, to the 49th), as P46 and P41 kept one each beside a macro. 259 in `ipp_group` (G13); G25 to G28 not routed in detail | P57, P53, P48, P51, P47, P46, P41, G13 |
| Static IR drop, 0.5% in the partition and 2.5% at the top | Current RTL: 0.524% on VDD in `ipp_port` at sign-off, a miss, at a clock delay cell among the lookup unit's registers (P57). Earlier RTL: 0.441% on VDD and 0.426% on VSS in `ipp_port` at sign-off (P37; P39 and P41 pass too), both at the result RAM (0.540% on VSS in P34 before the SRAM grid's halo was narrowed); 12.2% on VDD and 16.3% on VSS in `ipp_group`, at the bump array | P57, P37, P34, G13 |
| DRC, LVS, full sign-off (`SIGNOFF PASS` at every level) | Not signed off. Current RTL: `ipp_port` passes DRC, LVS, routing, rtl, equiv and the function checks and fails slack, electrical, clocks, IR and gate-level simulation (P57). Earlier RTL: `ipp_port` passed every check but slack (setup -6.1 ps at SS at two header flops); DRC, LVS, routing, electrical, clocks, IR, gate-level simulation, rtl and mutants pass. P48 passed every check but electrical (13 pins at FF up to 0.3312 ns). `ipp_group` failed 10 checks in G13 (LVS 16 shorts) | P57, P53, P48, G13 |

## What is closed and what is open

Closed:

- The full RTL of both levels, with the request path of commits 0f02749 to
  5b42ee9, meeting the lookup latency, grant-to-data and retry goals.
- The function checks at both levels: all twelve bench runs pass, with
  coverage and mutants above their limits (run record "Request path at line
  rate on one VL"). The workload measures line rate in fifteen setups at the
  group pins and fails on every setup with room in the request loop, and it
  ends with each VL of one port catching up after held grants. It passes
  with the sign-off command's seed only (open items).
- The protocol models of `make model`, including the request decision with
  prepared requests, slots freed at the grant input and held routes, which
  find no counterexample and refuse each of their bad cases (specification,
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

- `lookups_per_kcycle` at 485.6 against 500. The request loop has no cycle
  to spare at grant delay 5 for one VL or 19 for eight, and one VL a port
  under bank contention runs out of its 24 tags while its requests wait in
  order behind lookups that the banks delay (492.5 at grant delays 3 and 4
  in a private copy of the testbench). The workload passes only with the
  seed that the sign-off command gives it: with seeds 2 to 6, one VL a port
  under bank contention with grants 1 cycle late reads 486.2 to 493.8, the
  run fails, and the figure reads 480.0 to 489.4. Item 1 of the request
  path's rework is therefore met for one arrangement of keys and banks
  only.
- The partition on the current RTL and budgets: through three ECO rounds
  to a final database, views and GDS (run P57). Sign-off fails slack, with
  setup -18.0 ps at SS on `u_egress.gnt_vl[0]` into `chain_rd_cell[4]`
  (8 endpoints), and electrical, with up to 879 ps of slew at SS on the
  inputs of the scan-enable tree's top buffers that the closing round
  built. The tree builder now reaches far loads through repeaters (commit
  67884f8), which no layout has used yet. It also fails clocks (port skew
  76.1 ps at SS against 47.1 ps, from `u_rx.rx_data[394]`, and 72.4 ps of
  clock slew at TT on one pin), IR drop (0.524% on VDD against 0.5%) and
  gate-level simulation (the workload's seed dependence). It passes LVS,
  DRC, routing and the rtl comparison.
- The scan-enable tree: placement and the ECO rounds build `scan_en` as a
  tree (commits b99db38 and 338bc5a). Sign-off meets mode shift in the
  partition with +1,509.6 ps of setup at SS, and flat timing (run F3) over
  both levels with +1,207.7 ps, where F2 read -3,322.7 ps. `scan_en`
  reaches the partitions' pins up to 180.3 ps after their budget of
  2,300 ps at SS.
- The group on this RTL: through global route with no overflow (run G28,
  on views of P57's first ECO round), with its tree balanced on the mean
  against the partitions, -10.4 ps of setup and -51.6 ps of hold at SS on
  the arbiter grants' capture flops and the link pins. It has not been
  routed in detail. Its sign-off misses (clocks, electrical slew, DRC, LVS
  shorts, the rtl comparison) date from run G13.
- Flat timing with the new budgets (run F3, P57's final partition in the
  group's netlist with its global routes' estimate): -41.7 ps of setup and
  -62.7 ps of hold at SS, -43.1 ps of hold at FF, the spine's pins and
  `rst_n` outside their budgets, and one link output (`link_credit_packets[0]`
  of `u_port3`) 6.9 ps under its minimum at SS.
- A rebuild from the committed files: the flow changed between P57's ECO
  rounds, and since commit 338bc5a the partition is placed with the
  scan-enable tree, so the partition's layout has not been made in one
  pass by the committed scripts.
- The lookup latency at exactly its limit.
- The segment queue, which one-beat packets granted one a cycle with the
  cell cache full can overflow while drops release their chains.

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
