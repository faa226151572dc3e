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

The design is not signed off. The picture shows the last routed partition,
run P57, which is of earlier RTL.

## State

The RTL at the head of `main` holds the port's four result RAM write slots
and the final segment kept with its tag (commits 942e33b and 8e0b5fd), and
the port's assertions are held off from the first clock edge with `scan_en`
high until the next reset (commit f3427d6). The last change leaves the
partition's synthesis netlist as it was at commit 8e0b5fd, byte for byte.

On commit f3427d6 `signoff run --only lock,design,bench,coverage,mutants
-j 4` passes, with all twelve bench runs, 99.94% of lines, 99.71% of
branches and 27 of 30 mutants (19 of 20 in control logic).
`lookups_per_kcycle` reads 488.1 against 500, a miss. Run `reset` ends
with `scan_en` raised in mid-traffic ahead of a reset, in three
arrangements, and it stops at the assertion in `rtl/port_queue.v`, section
SPLICES TO THE FREE LIST, on the RTL before commit f3427d6. Every run
also passes on the partition's synthesis netlist in gate-level simulation.

The layout of the current RTL has not been finished at either level:

| Level | Last finished layout | RTL of that layout | Its sign-off | Current RTL reached |
| --- | --- | --- | --- | --- |
| `ipp_port` | P57: routed, three ECO rounds, final database | commit 5b42ee9 | SIGNOFF FAIL on slack (-18.04 ps at SS), electrical, clocks, IR drop (0.524%) and gate-level simulation | P75 (commit dc1b49e, the -60 ps minimum at the link and scan inputs): placed at +13.0 ps, tree -15.5 ps, detailed route with no violation and -49.6 ps of setup at SS once extracted; its second ECO round reads -26.1 ps of setup at SS and -14.4 ps of hold at FF once extracted, with one routing marker left, and its closing round was running when the session stopped. |
| `ipp_group` | G13: routed | commit f2841f3 | SIGNOFF FAIL on 10 checks, among them LVS (16 shorts) | trial G33 on views of P75's tree, flow of commit 9d3bfb0: placed at +77.4 ps, +0.1 ps after the tree, +9.7 ps of setup and -74.0 ps of hold at SS after the route stage, no overflow; not routed in detail |
| Flat, four copies | F3: P57's final partition in G28's netlist with its global routes' estimate | RTL before commit 942e33b | fails in both modes | not run |

The partition's input minimum at the link and scan inputs is -60 ps
(commit cf0e89d), so that the partition supplies the hold that the group's
stubs to its link pins cannot take. The group's tree is built of SLVT
buffers, and each copy's clock pin is repeated and set 10 ps after the
group's registers at SS, timed on a global route made at the tree stage
(commit 9d3bfb0): on placement estimates alone the copies moved 7 to 35 ps
earlier once routed and `u_port3`'s `link_sop` missed setup by 24.4 ps
(trial G32). On P75's tree views (trial G33) every link input then meets
setup at SS, and holds at SS and FF but at `link_data[500]`, the partition's
own input-hold endpoint that its tree left short and its ECO rounds repair
(record "P75, G32 and G33"). On commit dc1b49e the group's synthesis
netlist passes 12 of 13 gate-level simulation items (the final netlist's
item cannot run), and the partition's function checks catch 27 of 30
mutants (18 of 20 in control logic).

## Targets

Timing figures are at SS (0.63 V, 100 C) with 5% OCV. The SRAM views are
typical only, so every timing figure is an estimate. "Current RTL" is the
RTL of commit 8e0b5fd, whose netlist the head of `main` keeps. Function
figures come from `signoff run --only lock,design,bench,coverage,mutants -j
4` on commit f3427d6.

| Target | Current RTL | Last finished layout | Runs |
| --- | --- | --- | --- |
| Placed timing at SS within about 5% of the period (WNS no worse than -47 ps) | `ipp_port` +13.0 ps, TNS 0; `ipp_group` +77.4 ps on views of P75's tree | | P75, G33 |
| Partition clock tree: port skew 47 ps, clock-pin slew 60 ps | Port registers within 25.4 ps of the mean at SS after the tree, by the stage's estimate before routing, on P59's placement; not read on P75's | Port skew 76.1 ps at SS and 53.7 ps at TT, clock slew 72.4 ps at TT on one pin, misses | P59, P57 |
| Clock 941.176 ps at SS with OCV, `ipp_port` | +13.0 ps placed, -15.5 ps after the tree, -104.8 ps after the route stage's repair, -49.6 ps extracted after the detailed route; its second ECO round reads -26.1 ps of setup at SS and -14.4 ps of hold at FF once extracted, with one routing marker left, and its closing round was running when the session stopped. | -18.04 ps at sign-off, 8 endpoints, `u_egress.gnt_vl[0]` to `u_egress.chain_rd_cell[4]` | P75, P57 |
| Clock 941.176 ps at SS with OCV, `ipp_group` | +77.4 ps placed, +0.1 ps after the tree, +9.7 ps after the route stage, on views of P75's tree | -235.5 ps at sign-off (G13); flat over both levels -41.7 ps (F3) | G33, G13, F3 |
| Hold, 8 ps uncertainty, SS and FF | `ipp_port` (P75) -56.2 ps at FF after the tree, -63.7 ps extracted after the detailed route, repaired in the ECO rounds (see the clock row); `ipp_group` -74.0 ps at SS after its route stage, before its ECO round (G33); at the link pins on the global routes' estimate (G33) one or two pins a copy miss at `link_data[500]`, up to -29.3 ps at FF, on views of a partition that had not yet repaired its own input hold | `ipp_port` +11.4 ps at SS and +2.1 ps at FF at sign-off; `ipp_group` -65.2 ps at SS (G13); flat -62.7 ps at SS and -43.1 ps at FF (F3) | P75, G33, P57, G13, F3 |
| `lookups_per_kcycle` at least 500 | 488.1, a miss, on eight VLs in turn with grants 19 cycles after the request; every setup with room in the request loop reads 500 | | workload, commit f3427d6 |
| `retry_probe_pct` at least 5 | 9.82 | | workload, commit f3427d6 |
| `lookup_latency_cycles` at most 16 | 16, with no margin | | commit f3427d6 |
| `grant_to_data_cycles` at most 9, consecutive beats | 8, with no gap inside a packet in any run | | commit f3427d6 |
| Mutants, at least 85% (control logic 70%) | 27 of 30 at the group (19 of 20 in control logic); the partition's own check has not run | 29 of 30 (19 of 20) in P57's sign-off | commit f3427d6, P57 |
| Coverage of lines and branches, 90% | 99.94% and 99.71% (`ipp_group`) | | commit f3427d6 |
| Cells, planned 90,000 per port (first estimate 25,000) | 104,664 (19,684 flops) from synthesis | | P71 |
| Cells, planned 408,000 in all (first estimate 117,000) | 465,888 from synthesis: 47,232 of the group's own and four partitions | | P64, G29 |
| Sign-off size limit of `ipp_port`, 135,000 logic cells (1.5 x 90,000) | 104,664 from synthesis | | P64 |
| 64 SRAM macros | 64 (14 per port, 8 in the spine) | | P64, G29 |
| Starting utilization 52% | 52.4% at the floorplan | | P59 |
| Outline about 2.3:1 | 789.912 x 341.55 um, 2.31:1 | | G10 |
| Channels at most 10 um | 9.936 um | | G10 |
| SLVT at most 28% of cells | 0% in `ipp_port` (LVT only); 4.9% of the group's own cells with the SLVT tree (G32, after its global route) | 1% of the group's own cells | P75, G32, G10 |
| Global routing without overflow | `ipp_port` none after 13 extra iterations (P75); `ipp_group` none on views of P75's tree (G33) | `ipp_port` none after 13 extra iterations (P57); `ipp_group` none after 3 (G28) | P75, G33, P57, G28 |
| Detailed routing without violations | `ipp_port` none after 19 iterations (P75); its first and second ECO rounds' routes each left one M4 spacing marker beside a queue SRAM | `ipp_port`: the closing ECO round's route converges with no violation (P57); `ipp_group` 259 (G13) | P75, P57, G13 |
| Static IR drop, 0.5% in the partition and 2.5% at the top | not run | 0.524% on VDD in `ipp_port`, a miss (P57); 12.2% on VDD and 16.3% on VSS in `ipp_group` (G13) | P57, G13 |
| DRC, LVS, full sign-off (`SIGNOFF PASS` at every level) | not run | Not signed off. `ipp_port` passes DRC, LVS, routing, rtl, equiv and the function checks, and fails slack, electrical, clocks, IR drop and gate-level simulation (P57). `ipp_group` fails 10 checks (G13) | P57, G13 |

## What is closed and what is open

Closed:

- The full RTL of both levels, with the request path, the result RAM
  write slots and the final segments kept with their tag, meeting the
  lookup latency, grant-to-data and retry goals. No queue of the port takes
  an entry while it is full (specification, section Queues of the port),
  and the port's assertions check nothing from the first edge with
  `scan_en` high until the next reset.
- The function checks at both levels, with coverage and mutants above
  their limits (commit f3427d6). The workload measures line rate in
  eighteen setups at the group pins, `blocked_vls` fails when a credit is
  not back 100 cycles after the port went idle, and `reset` raises
  `scan_en` in mid-traffic ahead of a reset. `make bench-cases` refuses
  every case.
- The protocol models of `make model`, which find no counterexample and
  refuse each of their bad cases (specification, section Protocol models).
- The outline, sized for the starting utilization of 52% at 2.31:1
  (specification, section Outline in use).
- The flow's stages from synthesis to GDS and views, with three scripted
  ECO rounds for the partition, a finish stage that times its own
  extracted parasitics, `make views`, the route probe of a placement, and
  the project's checks (scan shift, four-state reset, targets, floorplan,
  flat timing, the hold repairs' case), each seen to refuse its bad case.
  The stages ran to their end on earlier flows (P57; G13 without ECO
  round); on the current flow the group has run to its global route and a
  trial of its ECO repairs (G30), not further.
- Partition port budgets derived from the paths that the group builds for
  every pin group, in both modes (specification, section Partition port
  budgets).

Open, each in `signoff/pending` with its figure:

- `lookups_per_kcycle` at 488.1 against 500, on eight VLs in turn with
  grants 19 cycles late, where the request loop has no cycle to spare.
- The partition on the current RTL (P75): its detailed route ends without
  violation and extracted reads -49.6 ps of setup at SS; its second ECO round reads -26.1 ps of setup at SS and -14.4 ps of hold at FF once extracted, with one routing marker left, and its closing round was running when the session stopped. It has
  no final database and is not signed off. P57, on the RTL of commit 5b42ee9, stays the last
  finished partition, and its sign-off fails slack, electrical (the
  scan-enable tree's top level), clocks (port skew and one pin's clock
  slew), IR drop and gate-level simulation.
- The group on the current RTL: placed, its tree built and routed
  globally on views of P75's tree (trial G33), not on views of a finished
  partition. G13, on the RTL of commit f2841f3, is its last routed
  layout and sign-off.
- Gate-level simulation of the current RTL's final netlists. On the
  synthesis netlists every run passes, at the partition and at the group
  (12 of 13 items at the group, the thirteenth being the final netlist's).
- Five mutants that survive the partition's own check (27 of 30, 18 of 20
  in control logic, above the limits), with no better test yet.
- Flat timing over all four copies with the current budgets, last run on
  the RTL before commit 942e33b (F3), which fails in both modes.
- A rebuild of every level from the committed files in one pass.
  `make signoff` has not been run through from a clean checkout on the
  current flow; on a fresh machine the partition alone takes most of a
  session. The group's ECO round hands no cell to a net held by
  `dont_touch` (each net that joins a group pin to one partition pin
  alone), in both hold repairs, and prints the endpoints that it leaves
  so; a hold miss there is left to sign-off. On the hold repairs' case
  (`make hold-repair-case`) and on the group's global-routed database (G30,
  a trial on the global routes' estimate, record "G30: the group's ECO
  repairs on the global routes") the repair stage runs to its end; on G30,
  with the partition's old -20 ps input minimum, it left 220 partition link
  pins missing hold by up to 26.3 ps. With the -60 ps minimum, on P75's
  tree views (G33, before the group's ECO round), the link pins miss hold
  only at `link_data[500]`, by up to 29.3 ps at FF, where the partition had
  not yet repaired its own input hold. The group's ECO round and later
  stages have not run on the current flow.
  `runs/signoff.csv` holds the figures of P57's sign-off (RTL of commit
  5b42ee9), from `signoff run` on that run's final database.
- The lookup latency at exactly its limit.
- The cell cache behind a full queue of early segments, a weakness found
  by reasoning and without a test, and `splice_turn` stuck at 1, which no
  run refuses, because it only delays the credits of segments
  (specification, section Known misses).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | RTL, one module per file (`ipp_group`, `ipp_spine`, `spine_*`, `ipp_port`, `port_*`, SRAM and clock-gate wrappers) |
| `sim/` | Simulation models of the SRAM macros (a write replaces the word) and of the clock-gate cell |
| `tb/` | Reference model (`ipp_model_pkg`) and the self-checking testbench of `ipp_group` |
| `constraints/` | SDC per level and mode, in ps |
| `flow/` | Synthesis settings and the floorplan, power-grid, scan, placement, clock-tree, routing and finishing stages, the views and the GDS |
| `scripts/` | Project checks (floorplan, targets, scan shift, four-state reset, flat timing, the hold repairs' case) and the IR feed points |
| `signoff/`, `designs/` | Sign-off configurations, the specification's limits, the generated feed points and the list of open items (`signoff/pending`) |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Inputs that the project's checks must refuse, and the hold repairs' case |

## Tools

The flow needs OpenROAD and OpenSTA, Yosys with `read_slang`,
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Verilator 5,
Icarus Verilog, KLayout with its Python module and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff
run` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, coverage and mutant checks, `ipp_port` through placement with the floorplan check, early constraint checks of both levels, and the checks that need no database (the four-state simulation, the hold repairs' case) with the cases that they must refuse |
| `make place-port`, `cts-port`, `route-port`, `gds-port` | `ipp_port` through placement, clock tree, routing, the ECO stage (setup, then hold at SS, TT and FF, and an incremental route), finishing (fill, netlist, SPEF) and GDS |
| `make route-probe-port` | The placed partition routed globally without its tree, with five congestion iterations, and the overflow in 20 um squares |
| `make abstract-port` | LEF and one Liberty view per corner of the routed partition, each corner in a session of its own |
| `make place-group` ... `gds-group` | The same for `ipp_group`, with the partition's views |
| `make signoff` | Steps in turn: the partition's views and GDS, its `signoff run`, the group's views and GDS, its `signoff run`, flat timing and the project's checks. Every step runs whether an earlier one failed or not, except a level's `signoff run` after its views failed, and the command fails if any step failed |
| `make flat-timing` | Flat timing over both levels in modes func and shift at SS and FF, with each partition copy's SPEF, against the partition's port budgets of each mode; `make flat-cases` shows it refusing its bad cases |
| `make scan-shift-port`, `scan-shift-group`, `four-state`, `hold-repair-case`, `check-targets-port`, `check-targets-group`, `check-script-cases` | The project's own checks, and the bad cases that each must refuse; `make early-cases` runs those of the checks that need no database |
| `make bench-cases` | The testbench on patched copies of the RTL in `tests/cases/`, started with every bit at 1, each of which a named run must fail |
| `make power-sources` | The IR feed points of both levels from the group's power grid |
| `make views` | The hand-off views of both levels: GDS (the group's with the partition merged), LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make north-pins` | The table of the group's north pins (`doc/north_pins.rst`) from the routed group |
| `make model` | The protocol models (rumur), outside CI, and the bad cases they must refuse |

`build/` holds every result. Each stage is redone when the content of its
inputs changes.
