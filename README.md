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
(runs P27 and G17). The RTL was frozen at commit f2841f3 and changed once
since, at commit ecb94e9, which classifies the first beat at the link pins
so that the lookup request starts from flops. The partition routes without
a violation, and its latest sign-off run (P28 with the ECO stage, the
picture above) passes routing, DRC and LVS. It misses setup by 114.6 ps at
SS and hold by 11.3 ps at FF, read alike by the flow's finish stage and by
sign-off, against -245.1 ps and -120.8 ps before setup was repaired at
global route and hold after routing (P27). The worst path now hangs on one
select net of 132 loads, whose new route after each ECO moves it by up to
100 ps. Static IR sits at the limit (0.500% on VDD, 0.516% on VSS), and
clock skew, clock slew and signal slew are over their limits. With gate
copies kept apart in each channel between macros, the partition's global
route has no overflow for the first time (run P30d, against 180 edges), and
with the east filter channel also kept free of cells the IR strap pairs
route without overflow and the route stage's repair ends at -20.6 ps (run
P31). Its detailed route is the next step.

The group was last routed in run G13, on older partition views, and ends
`SIGNOFF FAIL`. On the views of P27 its first global route leaves 577
overflowed edges, all in the spine at the banks, once M6 over the
partitions is counted at its free tracks (run G20). Flat timing over all
four partition copies with extracted parasitics has run and fails (run F1).
The testbench's `line_rate` run reproduces the egress gap at the group pins
and fails, so the bench, coverage and mutant checks are open. The table
below gives the state of each target.

## Targets

Timing figures are at SS (0.63 V, 100 C) with 5% OCV, from the flow runs
named in `runs/`. The SRAM views are typical only, so every timing figure is
an estimate. Function figures come from `signoff run --only
lock,design,bench` on the frozen RTL and again on the RTL of commit ecb94e9,
which gave the same figures.

| Target | Measured | Run |
| --- | --- | --- |
| Placed timing at SS within about 5% of the period (WNS no worse than -47 ps) | `ipp_port` +2.0 ps, TNS 0; `ipp_group` +3.1 ps, TNS 0, on the partition's placed views | P23 (commit d1ffabb), G17 (commit d1ffabb) |
| Partition clock tree: port skew 47 ps, clock-pin slew 60 ps | at sign-off port skew 120.8 ps at SS and clock slew 430.2 ps at TT (93 pins over), on leaf nets that cross a macro; with the gate copies kept apart in each channel, the estimate at a three-iteration global route is 56.1 ps of slew (no pin over) and 94.6 ps of port skew (P30d, not yet routed) | P28 ECO, P30d (commit 145088c) |
| Clock 941.176 ps at SS with OCV, `ipp_port` | WNS -114.6 ps (TNS -35.0 ns) at sign-off after the ECO stage, the same in the finish stage; -99.5 ps routed before it, with setup repaired at global route; -245.1 ps without either | P28 ECO, P28 (commits 9a63db6, 1850402), P27 |
| Clock 941.176 ps at SS with OCV, `ipp_group` | WNS -149.9 ps after routing, into the partitions (flow report); flat over both levels -287.75 ps, the partition's own worst path | G13, F1 |
| Hold, 8 ps uncertainty, SS and FF | -11.3 ps at FF in `ipp_port` at sign-off after the ECO stage (P28 ECO; -120.8 ps without it, P27); -128.0 ps at SS in `ipp_group` (flow report); -146.2 ps flat at FF | P28 ECO, P27, G13, F1 |
| `lookups_per_kcycle` at least 500 | 500 | commits f2841f3 and ecb94e9 |
| `retry_probe_pct` at least 5 | 10.01 | commits f2841f3 and ecb94e9 |
| `lookup_latency_cycles` at most 16 | 16, with no margin | commits f2841f3 and ecb94e9 |
| `grant_to_data_cycles` at most 9, consecutive beats | 8 in eleven runs; `line_rate` with cross-VL reordering of odd-length packets shows a gap inside a packet | commit f2841f3, testbench of commit c233c1e |
| Mutants, at least 85% | open while `line_rate` fails; with the reordering case left out, 28 of 30 at the partition's level (17 of 20 in control logic) and 27 of 30 at the group (18 of 20) | RTL f2841f3, testbench of commit c233c1e, again on commit 4fc7bfb |
| Coverage of lines and branches, 90% | open while `line_rate` fails; with the reordering case left out, 99.94% and 99.68% (`ipp_group`), 99.91% and 99.79% (`ipp_port`) | testbench of commit c233c1e, again on commit 4fc7bfb |
| Cells, planned 90,000 per port (first estimate 25,000) | 90,060 (18,179 flops) from synthesis | P18 |
| Cells, planned 408,000 in all (first estimate 117,000) | 407,476 | P18, G16 |
| Sign-off size limit of `ipp_port`, 135,000 logic cells (1.5 x 90,000) | 82,710 at sign-off | P18 (commit 60b559e) |
| 64 SRAM macros | 64 (14 per port, 8 in the spine) | P12, G10 |
| Starting utilization 52% | 52.4% placed, 55% after the clock tree and hold repair | P18, P12 |
| Outline about 2.3:1 | 789.912 x 341.55 um, 2.31:1 | G10 |
| Channels at most 10 um | 9.936 um | G10 |
| SLVT at most 28% of cells | 0% in `ipp_port`, 1% of the group's own cells | P12, G10 |
| Global routing without overflow | `ipp_port` none after 15 congestion iterations with the IR pairs and the east filter channel kept free of cells (P31), against 289 edges with the pairs before (P30b), and none with the tree's gate copies kept apart in each channel (P30d) against 180 edges (M4 41, M5 137) in P27; `ipp_group` on P27's views 577 edges at three iterations, all in the spine, with M6 over the partitions counted at its free tracks (933 before, G19) | P31, P30b, P30d (commit 145088c), P27, G20 (commit 6a2fb93), G19 |
| Detailed routing without violations | `ipp_port`: none after iteration 10 (29 min), none after iteration 8 with setup repaired at global route (26 min), and none after iteration 12 of the ECO stage's route; sign-off's routing check passes on P28 ECO; three M4 shorts left after 64 iterations on P30d's overflow-free global route, not yet traced. 259 in `ipp_group` | P27, P28, P28 ECO, P30d routed, G13 |
| Static IR drop, 0.5% in the partition and 2.5% at the top | 0.500% on VDD and 0.516% on VSS in `ipp_port` at sign-off; 12.2% on VDD and 16.3% on VSS in `ipp_group`, at the bump array | P28 ECO, G13 |
| DRC, LVS, full sign-off (`SIGNOFF PASS` at every level) | Not signed off. `ipp_port` ends `SIGNOFF OPEN`: 20 checks pass, routing, DRC and LVS among them, and bench, coverage, mutants and gatesim (egress gaps), ir, slack, clocks and electrical stay open. `ipp_group` failed 10 checks in G13 (LVS 16 shorts) | P28 ECO, G13 |

## What is closed and what is open

Closed:

- The full RTL of both levels, frozen at commit f2841f3, with the four
  throughput and latency goals met.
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
- The partition's clock tree: port skew 30.8 ps at SS and 19.5 ps at FF,
  clock-pin slew 49.8 ps, 5,254 hold buffers instead of 8,049 (run P20, the
  flow's estimates before routing).
- Placed timing at SS within the period at both levels (runs P23 and G17).
- The flow's finish stage and sign-off read the same worst setup and hold
  slacks on one routed database (a test route of run P23,
  `runs/excerpts/p23_flow_vs_signoff.txt`, and again on run P27).
- Routing of the partition. With the buffer rows flipped north to south, so
  that read data leaves each macro towards the egress, global routing keeps
  180 edges after 30 iterations (1,003 in P26) and the detailed router
  converges to no violations in 29 minutes. Sign-off's routing, DRC and LVS
  checks pass on that database (run P27, `runs/excerpts/p27_signoff.txt`)
  and after the ECO stage (run P28 ECO, `runs/excerpts/p28_eco_signoff.txt`).
  With the tree's gate copies kept apart in each channel between macros,
  global routing ends with no overflow (run P30d).

Open, each in `signoff/pending` with its figure:

- Timing of the partition. Placement's estimate misses the detours of long
  nets across the macro rows, while the global routes' estimate matched the
  extracted route within 4 ps, so the route stage repairs setup there
  (-245.1 ps in P27, -99.5 ps routed in P28). The ECO stage then repairs
  hold and setup against the extracted route and routes the block afresh.
  Sign-off reads -114.6 ps at SS and -11.3 ps of hold at FF after it (run
  P28 ECO). The ECO's new buffers and clones have no parasitics until the
  next extraction, and the new route of one egress select net of 132 loads
  moves the worst path by up to 100 ps, so the setup repair is partly given
  back (`runs/2026-12-25-p28-eco.rst`). The group misses
  setup by 208.4 ps after its tree on paths into the partitions (run G13),
  and 5,102 of 7,036 partition pins missed their old budgets in the flat run
  (F1).
- Egress gaps. `line_rate` reproduces a gap inside a packet on `sw` at the
  group pins when the arbiter reorders odd-length packets across VLs, and
  fails; the bench, coverage, mutant and gate-level checks are open with it.
  No RTL change within the cell budget bounds the write queues. A two-entry
  grant FIFO of the egress that overwrites when full is listed beside it.
- IR drop. The partition reads 0.500% on VDD at the result RAM and 0.516%
  on VSS at sign-off (run P28 ECO), at and just over the limit of 0.5%. Two
  more strap pairs, at the row ends beside lane 3 and over the result RAM,
  gave 0.441% and 0.433% with sign-off's own scripts on P27's database, but
  the placement that followed them overflowed over the filters (P29b), and
  with the key store's clocks kept apart still left 289 edges there, at one
  read select of the key store (P30b). With the east filter channel kept
  free of cells the pairs route with no overflow and -20.6 ps after the
  route stage's repair (P31), and they are in the grid now, but their IR
  drop has not been measured again on that placement. The
  group's new grid and bump model give 0.66% and 0.83% in the flow's own
  analysis without the spine's cells, not yet through sign-off.
- Clocks and slew of the partition: port skew 120.8 ps at SS against 47 ps,
  clock slew up to 430.2 ps at TT in the configuration entries, and 132
  pins over the signal slew limit at SS (run P28 ECO). Most of the clock
  misses sit on leaf nets that cross a macro. The tree stage now keeps a
  gate's registers in each channel between macros on a copy of their own
  and buffers sinks across a macro (commit 145088c): on P27's placement no
  clock net crosses a macro, clock slew is 56.1 ps and port skew 94.6 ps in
  the estimate of a three-iteration global route (run P30d), not yet
  routed. The class flops, clocked 88 ps late on purpose, are
  listed as clocked apart in sign-off's configuration.
- The group's sign-off misses (clocks, electrical slew, DRC, LVS shorts, the
  rtl comparison), which date from run G13.
- The group has been taken to global route on the routed partition's views
  of P27 (runs G18 to G20, 577 overflowed edges in the spine at the banks'
  pins and between the bank columns) but not detailed-routed on them, and its own cells fill only 43% of
  its core outside the partitions.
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
