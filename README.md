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

The design is not signed off. Both levels meet the period at SS as placed
(runs P27 and G17). The RTL was frozen at commit f2841f3 and changed twice
since: commit ecb94e9 classifies the first beat at the link pins so that the
lookup request starts from flops, and the link hold (run record "Link hold in
place of the egress read stall") holds the link instead of the egress read
when a buffer half's writes fall behind. With it, the bench, coverage and
mutant checks pass at both levels. The partition was rebuilt on that RTL
from synthesis (run P37, commit 8137c60, the picture above). Its global
route has no overflow, its detailed route converges with no violation, and
its sign-off run passes every check but two: setup misses by 62.7 ps at SS
(44 endpoints, TNS -0.66 ns) and hold by 13.4 ps at FF (8 endpoints), and
two pins exceed the slew limit by 0.7 ps. Gate-level simulation, static IR
(0.441% and 0.426% against 0.5%), every clock item (port skew 34.5 ps at SS
against 47 ps, clock slew 47 ps against 60 ps), routing, DRC and LVS pass.
Every setup miss runs from a link pin into a late-clocked class flop of
`port_parse`. Commit 1356ddb replaces those flops by header flops that hold
only the first beat's fields and forms the class after them; on it the
partition ends the route stage at -0.1 ps of setup (run P39), and its
detailed route and sign-off are still to come.

The group was last routed in run G13, on older partition views, and ends
`SIGNOFF FAIL`. On the views of P27 its first global route leaves 577
overflowed edges, all in the spine at the banks, once M6 over the
partitions is counted at its free tracks (run G20). A copy of the compare
registers in each bank, tried and not committed, left 1,543 (run G22), and
on the views of P34 the same flow leaves 482 (run G23). Flat timing over all
four partition copies with extracted parasitics has run and fails (run F1).
The table below gives the state of each target.

## Targets

Timing figures are at SS (0.63 V, 100 C) with 5% OCV, from the flow runs
named in `runs/`. The SRAM views are typical only, so every timing figure is
an estimate. Function figures come from `signoff run --only
lock,design,bench` on the frozen RTL and again on the RTL of commit ecb94e9,
which gave the same figures.

| Target | Measured | Run |
| --- | --- | --- |
| Placed timing at SS within about 5% of the period (WNS no worse than -47 ps) | `ipp_port` +2.0 ps, TNS 0; `ipp_group` +3.1 ps, TNS 0, on the partition's placed views | P23 (commit d1ffabb), G17 (commit d1ffabb) |
| Partition clock tree: port skew 47 ps, clock-pin slew 60 ps | met at sign-off: port skew 34.5 ps at SS, 27.9 at TT and 26.4 at FF, clock slew 47.1 ps at TT with no pin over 60 ps (P37; 39.4 ps and 53.9 ps in P34) | P37 (commit 8137c60), P34 |
| Clock 941.176 ps at SS with OCV, `ipp_port` | WNS -62.7 ps (44 endpoints, TNS -0.66 ns) at sign-off, every miss from a link pin into a late-clocked class flop of `port_parse`; -42.5 ps (TNS -0.45 ns) in P34 on the RTL before the link hold; -114.6 ps in P28 ECO | P37, P34, P28 ECO |
| Clock 941.176 ps at SS with OCV, `ipp_group` | WNS -149.9 ps after routing, into the partitions (flow report); flat over both levels -287.75 ps, the partition's own worst path | G13, F1 |
| Hold, 8 ps uncertainty, SS and FF | -13.4 ps at FF in `ipp_port` at sign-off (8 endpoints, a write-queue entry into a buffer macro's write data; -8.6 ps in P34); -128.0 ps at SS in `ipp_group` (flow report); -146.2 ps flat at FF | P37, P34, G13, F1 |
| `lookups_per_kcycle` at least 500 | 500 | commits f2841f3 and ecb94e9, link hold |
| `retry_probe_pct` at least 5 | 10.01 | commits f2841f3 and ecb94e9, link hold |
| `lookup_latency_cycles` at most 16 | 16, with no margin | commits f2841f3 and ecb94e9, link hold |
| `grant_to_data_cycles` at most 9, consecutive beats | 8, with no gap inside a packet in any of the twelve runs; `link_ready` held for at most 10 cycles in a row, against 40 | link hold |
| Mutants, at least 85% (control logic 70%) | 28 of 30 at the partition's level (16 of 20 in control logic) and 26 of 30 at the group (19 of 20) on the header flops of commit 1356ddb; 27 of 30 at the group before them | link hold; group from CI rehearsals of commits 5be3613 and 6dc9046 |
| Coverage of lines and branches, 90% | 99.94% and 99.68% (`ipp_group`), 99.91% and 99.79% (`ipp_port`) | link hold |
| Cells, planned 90,000 per port (first estimate 25,000) | 90,060 (18,179 flops) from synthesis | P18 |
| Cells, planned 408,000 in all (first estimate 117,000) | 407,476 | P18, G16 |
| Sign-off size limit of `ipp_port`, 135,000 logic cells (1.5 x 90,000) | 82,710 at sign-off | P18 (commit 60b559e) |
| 64 SRAM macros | 64 (14 per port, 8 in the spine) | P12, G10 |
| Starting utilization 52% | 52.4% placed, 55% after the clock tree and hold repair | P18, P12 |
| Outline about 2.3:1 | 789.912 x 341.55 um, 2.31:1 | G10 |
| Channels at most 10 um | 9.936 um | G10 |
| SLVT at most 28% of cells | 0% in `ipp_port`, 1% of the group's own cells | P12, G10 |
| Global routing without overflow | `ipp_port` none after 15 congestion iterations (P37; P31 alike); `ipp_group` none on P37's views with the spine's banks at the north end (G25; G24 on P34's views), before that on P27's views 577 edges at three iterations, all in the spine at the banks, with M6 over the partitions counted at its free tracks (933 before, G19; 1,543 with a register copy per bank, G22, not committed) | P37, G25, G24, G20 (commit 6a2fb93), G19, G22 |
| Detailed routing without violations | `ipp_port`: none after iteration 8 (23 min) and after iteration 7 of the ECO stage's route; sign-off's routing check passes. 259 in `ipp_group` | P37, G13 |
| Static IR drop, 0.5% in the partition and 2.5% at the top | 0.441% on VDD and 0.426% on VSS in `ipp_port` at sign-off, both at the result RAM (0.540% on VSS in P34 before the SRAM grid's halo was narrowed); 12.2% on VDD and 16.3% on VSS in `ipp_group`, at the bump array | P37, P34, G13 |
| DRC, LVS, full sign-off (`SIGNOFF PASS` at every level) | Not signed off. `ipp_port` passes every check but slack and electrical (two slew pins over by 0.7 ps). `ipp_group` failed 10 checks in G13 (LVS 16 shorts) | P37, G13 |

## What is closed and what is open

Closed:

- The full RTL of both levels, frozen at commit f2841f3, with the four
  throughput and latency goals met.
- The function checks at both levels: all twelve bench runs pass, with
  coverage and mutants above their limits (run record "Link hold in place of
  the egress read stall"). The egress gap is gone, because the port holds
  its link for a few cycles when a buffer half's writes fall behind.
- The outline sized for the starting utilization of 52% at 2.31:1 (run P6
  and the specification, section Outline in use), now the specification's
  outline goals of 55,000 and 270,000 um2, and the planned size of 90,000
  cells a port, which the partition meets (82,710 logic cells at sign-off,
  run P18).
- The flow's stages from synthesis to GDS and views, with a scripted ECO
  stage after detailed routing and a finish stage that times its own
  extracted parasitics; `make views` for the hand-off views of both levels;
  the project's checks (scan shift, four-state reset, targets, floorplan,
  flat timing), each seen to refuse its bad case; and the protocol models of
  `make model`, which find no counterexample (specification, section
  Protocol models).
- Partition port budgets derived from the group's floorplan for every pin
  group (specification, section Partition port budgets).
- The partition's clock tree: port skew 34.5 ps at SS, 27.9 at TT and
  26.4 at FF against 47.1 ps, and clock slew 47.1 ps at TT against 60 ps,
  at sign-off (run P37; P34 alike), with gate copies kept apart in each
  channel between macros and buffers for sinks across a macro.
- Placed timing at SS within the period at both levels (runs P23 and G17).
- The flow's finish stage and sign-off read the same worst setup and hold
  slacks on one routed database (a test route of run P23,
  `runs/excerpts/p23_flow_vs_signoff.txt`, and again on run P27).
- Routing of the partition. Global routing ends with no overflow after 15
  iterations, and the detailed route converges with no violation after 8
  iterations and after 7 in the ECO stage. Sign-off's routing, DRC and LVS
  checks pass (run P37, `runs/excerpts/p37_signoff.txt`).
- Static IR of the partition: 0.441% on VDD and 0.426% on VSS against 0.5%
  (run P37), since the SRAM grid's halo no longer drops the rails' via
  stacks at the strap beside the east filter channel.
- Gate-level simulation of the partition on its synthesis and final
  netlists (run P37).

Open, each in `signoff/pending` with its figure:

- Timing of the partition. Sign-off reads -62.7 ps at SS and -13.4 ps of
  hold at FF (run P37, `runs/2026-12-25-p36-link-hold-layout.rst`). Every
  setup miss runs from a link pin into a class flop of `port_parse`, clocked
  late on purpose, whose shortest and longest paths from one pin spread
  wider than the window between the pin's budgets, so the hold repair's
  delay cells cost setup. Commit 1356ddb holds only the first beat's fields
  in flops at the pins and forms the class after them. Run P39 on it ends
  the route stage at -0.1 ps of setup (TNS -0.1 ps) and -53.8 ps of hold,
  the hold misses on pins whose longest paths are short; it has not yet been
  detail-routed or signed off.
- Signal slew of the partition: two pins at 0.3207 and 0.3204 ns against
  0.32 ns at SS (run P37), not traced. The group misses setup
  by 208.4 ps after its tree on paths into the partitions (run G13), and
  5,102 of 7,036 partition pins missed their old budgets in the flat run
  (F1).
- IR drop of the group. Its new grid and bump model give 0.66% and 0.83%
  in the flow's own analysis without the spine's cells, not yet through
  sign-off.
- The group's sign-off misses (clocks, electrical slew, DRC, LVS shorts, the
  rtl comparison), which date from run G13.
- The group has been taken to global route on the routed partition's views
  of P27 (runs G18 to G20, 577 overflowed edges in the spine at the banks'
  pins and between the bank columns) and of P34 (run G23, 482 edges in the
  same place, -24.5 ps after the route stage's repair). With the bank
  columns at the north end of the spine the first global route leaves no
  overflow and the route stage ends at +11.3 ps of setup and -70.7 ps of
  hold at FF (run G24), and the same on P37's views (run G25). G25's
  detailed route left 7,805 violations after its second iteration and was
  stopped by the out-of-memory killer in the third, so the group has not
  been routed to convergence. Its own cells fill only 43% of its core
  outside the partitions.
- The lookup latency at exactly its limit, and the mutant survivors without a
  test.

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
| `make flat-timing` | Flat timing over both levels at SS and FF, with each partition copy's SPEF, against the port budgets |
| `make scan-shift-port`, `scan-shift-group`, `four-state`, `check-targets-port`, `check-targets-group`, `check-script-cases` | The project's own checks, and the bad cases that each must refuse |
| `make power-sources` | The IR feed points of both levels from the group's power grid |
| `make views` | The hand-off views of both levels: GDS (the group's with the partition merged), LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make north-pins` | The table of the group's north pins (`doc/north_pins.rst`) from the routed group |
| `make model` | The protocol models (rumur), outside CI, and the bad cases they must refuse |

`build/` holds every result. Each stage is redone when the content of its
inputs changes.
