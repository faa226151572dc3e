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
(runs P23 and G17). The RTL was frozen at commit f2841f3 and changed three
times since: commit ecb94e9 classifies the first beat at the link pins, the
link hold (run record "Link hold in place of the egress read stall") holds
the link instead of the egress read when a buffer half's writes fall
behind, and commit 1356ddb holds only the first beat's header fields in
flops at the link pins. With them the bench, coverage and mutant checks
pass at both levels. The partition on that RTL (run P39, commit 1356ddb) is
taken through ECO rounds on its routed database. Each of the first two
rounds repairs on the extraction, sizing only for setup, then repairs setup
again on every net's global route and routes the block again in detail
while every net that the repairs left alone keeps its guides (run record
"ECO rounds with kept guides (P43 to P46)"). The third is a closing round
(run record "The partition's closing ECO round (P47 to P53)"): it repairs
only slew and hold on the extraction, each path-hold cell driving one pin,
gives a buffer to every net whose far loads are slow in the extraction, and
routes again in detail with every net's guides and the macros' M2 and M3
obstructions widened by one pitch. Its run P53 (commit 2bb7372, the picture
above) fails only slack at sign-off: setup misses by 6.1 ps at SS on 2
endpoints (`link_data[501]` into `u_parse.head_mapped_vl[2]` and `[1]`,
through a delay cell of an earlier round's hold repair shared by 4 loads),
where the finish stage read +5.8 ps. Hold passes at every corner (+0.6 ps at
FF), and so do electrical, routing, DRC, LVS, every clock item, IR,
gate-level simulation, the rtl comparison and mutants. Run P48 (commit
6969784), whose closing round repaired hold only, passed every slack item
(+4.2 ps at SS, +2.7 ps of hold at FF) and routing, and failed electrical on
13 pins of one net at FF (up to 0.3312 ns against 0.32), which P53's round
buffers. In these runs the flow's figures stood 3 to 12 ps above sign-off's
for setup and about 7 ps below for hold, on the same SPEF. The cause is the
link pins' reference: the SDC's `at_mean_arrival` names the register clock
pin nearest the mean arrival when the SDC is read, and the flow reads it
with several corners loaded and before its SPEF, so its reference pin sat
12.2 ps earlier at SS than sign-off's on P54's database (run record, last
section). The flow does not yet read its SDC as sign-off does.

The group was last routed in run G13, on older partition views, and ends
`SIGNOFF FAIL`. On the views of P27 its first global route leaves 577
overflowed edges, all in the spine at the banks, once M6 over the
partitions is counted at its free tracks (run G20). A copy of the compare
registers in each bank, tried and not committed, left 1,543 (run G22), and
on the views of P34 the same flow leaves 482 (run G23). With the spine's
bank columns at the north end the first global route has no overflow on
the views of P34, P37 and P39 (runs G24, G25 and G26), and the route stage
ends within 3.2 ps of setup; hold at FF (-77 to -89 ps, on the arbiter's
grant inputs) is left to the ECO stage. The group's detailed route has not
been run to its end on these floorplans: G25's was stopped by the kernel's
out-of-memory killer in its third iteration, and G25's second try and G26's
were stopped to give the partition's ECO runs the memory; G26's was started
four more times on 2026-12-26 and stopped each time within its first two
iterations for the same reason (30,481 violations after the first), and
once more for 7 minutes between two partition routes. Flat timing over
all four partition copies with extracted parasitics has run and fails (run
F1). The table below gives the state of each target.

## Targets

Timing figures are at SS (0.63 V, 100 C) with 5% OCV, from the flow runs
named in `runs/`. The SRAM views are typical only, so every timing figure is
an estimate. Function figures come from `signoff run --only
lock,design,bench` on the frozen RTL and again on the RTL of commit ecb94e9,
which gave the same figures.

| Target | Measured | Run |
| --- | --- | --- |
| Placed timing at SS within about 5% of the period (WNS no worse than -47 ps) | `ipp_port` +2.0 ps, TNS 0; `ipp_group` +3.1 ps, TNS 0, on the partition's placed views | P23 (commit d1ffabb), G17 (commit d1ffabb) |
| Partition clock tree: port skew 47 ps, clock-pin slew 60 ps | both met at sign-off in P43 to P48 and P53, with the first two ECO rounds moving the record gates' leaf drivers to their loads; clock slew 60.9 ps at TT on 2 pins in P41 and 66.9 ps in P39; port skew 34.5 ps at SS, 27.9 at TT and 26.4 at FF in P37 | P53, P48, P45, P44, P43, P41, P39, P37 (commit 8137c60) |
| Clock 941.176 ps at SS with OCV, `ipp_port` | -6.1 ps at SS at sign-off after the closing round (2 endpoints, `link_data[501]` into `u_parse.head_mapped_vl[2]` and `[1]`; +5.8 ps in the finish stage); met at every corner in P48 (+4.2 ps), P47 (+12.4 ps) and P45 (+12.8 ps); -34.8 ps in P44, -25.5 ps in P43 | P53 (commit 2bb7372), P48, P47, P45, P44, P43 |
| Clock 941.176 ps at SS with OCV, `ipp_group` | WNS -149.9 ps after routing, into the partitions (flow report); flat over both levels -287.75 ps, the partition's own worst path | G13, F1 |
| Hold, 8 ps uncertainty, SS and FF | `ipp_port` met at every corner at sign-off: +0.6 ps at FF, +9.3 ps at SS (P53), +2.7 ps at FF (P48); -3.2 ps at FF in P47 and -23.2 ps in P45 before the closing round's path hold kept 10 ps of setup; -128.0 ps at SS in `ipp_group` (flow report); -146.2 ps flat at FF | P53, P48, P47, P45, G13, F1 |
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
| Global routing without overflow | `ipp_port` none after 15 congestion iterations (P37; P31 alike); `ipp_group` none on P39's and P37's views with the spine's banks at the north end (G26, G25; G24 on P34's views), before that on P27's views 577 edges at three iterations, all in the spine at the banks, with M6 over the partitions counted at its free tracks (933 before, G19; 1,543 with a register copy per bank, G22, not committed) | P37, G26, G25, G24, G20 (commit 6a2fb93), G19, G22 |
| Detailed routing without violations | `ipp_port`: the closing ECO round converges with no violation after 27 iterations (P53; 17 in P48), and sign-off's routing and DRC checks pass; without the macros' widened M3 obstruction `net25028` kept one or two markers on the M3 track 27 nm from a queue macro's west edge (P47 from iteration 10, P51 from iteration 27, to the 49th), as P46 and P41 kept one each beside a macro. 259 in `ipp_group` (G13); G25 and G26 not routed to the end | P53, P48, P51, P47, P46, P41, G13 |
| Static IR drop, 0.5% in the partition and 2.5% at the top | 0.441% on VDD and 0.426% on VSS in `ipp_port` at sign-off (P37; P39 and P41 pass too), both at the result RAM (0.540% on VSS in P34 before the SRAM grid's halo was narrowed); 12.2% on VDD and 16.3% on VSS in `ipp_group`, at the bump array | P37, P34, G13 |
| DRC, LVS, full sign-off (`SIGNOFF PASS` at every level) | Not signed off. `ipp_port` passes every check but slack (setup -6.1 ps at SS at two header flops); DRC, LVS, routing, electrical, clocks, IR, gate-level simulation, rtl and mutants pass. P48 passed every check but electrical (13 pins at FF up to 0.3312 ns). `ipp_group` failed 10 checks in G13 (LVS 16 shorts) | P53, P48, G13 |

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
- The flow's stages from synthesis to GDS and views, with scripted ECO
  rounds after detailed routing (three for the partition) and a finish stage that times its own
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
  channel between macros and buffers for sinks across a macro. On P39's
  placement the record gates' leaf nets reached 66.9 ps; the ECO stage
  moves such a leaf driver to its registers, and every clock item passes at
  sign-off in runs P43 to P48 and P53.
- Placed timing at SS within the period at both levels (runs P23 and G17).
- The flow's finish stage and sign-off read the same worst setup and hold
  slacks on one routed database (a test route of run P23,
  `runs/excerpts/p23_flow_vs_signoff.txt`, and again on run P27). Since the
  ECO rounds (runs P45 to P53) they stand 3 to 12 ps apart again (under
  Open).
- Routing of the partition. Global routing ends with no overflow after 15
  iterations, and the detailed route converges with no violation after 8
  iterations and after 7 in the ECO stage. Sign-off's routing, DRC and LVS
  checks pass (run P37, `runs/excerpts/p37_signoff.txt`; P39, P45, P48 and
  P53 alike). The ECO rounds' routes keep every untouched net's guides, and
  for their detailed routes the macros' M2 and M3 obstructions are widened
  by one pitch, since runs P41, P46, P47 and P51 each kept one or two
  markers of a net hugging a macro's edge; P43 and P44 kept one M2 corner
  marker between two shapes of one net, which the router does not count.
- Static IR of the partition: 0.441% on VDD and 0.426% on VSS against 0.5%
  (run P37), since the SRAM grid's halo no longer drops the rails' via
  stacks at the strap beside the east filter channel.
- Gate-level simulation of the partition on its synthesis and final
  netlists (runs P37, P39 and P41).
- Signal slew of the partition: every pin within its limit at sign-off
  (runs P41, P43 to P45 and P53), since each full ECO round's route stage
  repairs slew a second time on every net's global route
  (`flow/eco_route.tcl`), and the closing round buffers every net whose far
  loads the extraction times over 80% of the limit, which repair_design,
  timing a routed net from its own wire estimate, left at 0.309 ns
  (`net25056`, runs P46 to P48 up to 0.3312 ns at FF).
- Hold of the partition at sign-off: met at every corner after the closing
  round (run P53, +0.6 ps at FF; P48 +2.7 ps), whose repair stage repairs no
  setup and whose route stage repairs nothing, so no setup repair sizes the
  hold repairs' delay cells up again (runs P45 and P46: -23.2 and -12.3 ps
  at FF).
- Setup of the partition at sign-off after two ECO rounds: met at every
  corner (run P45, +12.8 ps at SS), since the repair stage sizes only and
  the route stage repairs setup on every net's global route
  (`runs/2026-12-26-p43-p46-eco-rounds.rst`).

Open, each in `signoff/pending` with its figure:

- Setup of the partition after the closing round: -6.1 ps at SS at
  sign-off on 2 endpoints (run P53, `link_data[501]` into
  `u_parse.head_mapped_vl[2]` and `[1]`, through `hold26965`, an HB4xp67
  of an earlier round's hold repair shared by 4 loads, 101 ps), where the
  finish stage read +5.8 ps; P48's closing round, which repaired hold only,
  met it (+4.2 ps), and a closing round that also sizes for setup (run
  P54, not merged) read -5.0 ps. The flow's figures stood 3 to 12 ps above
  sign-off's for setup and about 7 ps below for hold in runs P45 to P54 on
  the same SPEF, since the flow reads its SDC, whose `at_mean_arrival`
  picks the link pins' reference pin, with several corners loaded and
  before its SPEF; on P54's database that reference sat 12.2 ps earlier at
  SS than sign-off's. The group misses setup by 208.4 ps after its
  tree on paths into the partitions (run G13), and 5,102 of 7,036 partition
  pins missed their old budgets in the flat run (F1).
- The current make chain has not itself been run from P39's routed
  database: P53 ran its closing round on P45's second-round database (two
  rounds of commit 8dacf49), and run P49, the chain from the routed
  database, was killed for memory in its first round's detailed route.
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
  hold at FF (run G24), and the same on P37's and P39's views (runs G25
  and G26). G25's detailed route left 7,805 violations after its second
  iteration and was stopped by the out-of-memory killer in the third, and
  G25's second try and G26's, and four more tries of G26, were stopped to
  give the partition's ECO runs the memory, so the group has not been
  routed to convergence. Its own cells fill only 43% of its core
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
| `make flat-timing` | Flat timing over both levels in modes func and shift at SS and FF, with each partition copy's SPEF, against the partition's port budgets of each mode; `make flat-cases` shows it refusing its bad cases |
| `make scan-shift-port`, `scan-shift-group`, `four-state`, `check-targets-port`, `check-targets-group`, `check-script-cases` | The project's own checks, and the bad cases that each must refuse |
| `make power-sources` | The IR feed points of both levels from the group's power grid |
| `make views` | The hand-off views of both levels: GDS (the group's with the partition merged), LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make north-pins` | The table of the group's north pins (`doc/north_pins.rst`) from the routed group |
| `make model` | The protocol models (rumur), outside CI, and the bad cases they must refuse |

`build/` holds every result. Each stage is redone when the content of its
inputs changes.
