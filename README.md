# Anglesey-IPP

Anglesey-IPP is the four-port ingress group of a 64-port NDR InfiniBand
router, in ASAP7 at 1.0625 GHz (941.176 ps). Each port takes 512-bit beats
from its link, looks up the packet's route by its DGID subnet prefix in a
d-left route table shared by the four ports, queues the packet by VL in a
32 KB buffer, asks the central arbiter for a path and sends the rewritten
packet (new DLID, SLID, VL, hop limit and VCRC) north to the switch core. One
port partition, `ipp_port`, is hardened once and placed four times around a
spine that holds the route table and the configuration engine (`ipp_group`).

![ipp_port placed](runs/ipp_port_placed.png)

The design is not signed off. This revision carries the full RTL, its
testbench and both levels through placement. The table below gives the
state of each target.

## Targets

Placement figures are at SS (0.63 V, 100 C) with 5% OCV, an ideal clock and
placement parasitics, from the flow runs named in `runs/`. The SRAM views are
typical only, so every timing figure is an estimate. Function figures come
from `signoff run --only lock,design,bench` on commit da88f67.

| Target | Measured | Run |
| --- | --- | --- |
| Clock 941.176 ps at SS with OCV, `ipp_port` | WNS +3.8 ps, TNS 0, placed | P4 |
| Clock 941.176 ps at SS with OCV, `ipp_group` | WNS -25.2 ps, TNS -1.13 ns, placed | G5 |
| Hold, 8 ps uncertainty | -10.1 ps in `ipp_port`, -9.8 ps in `ipp_group`, before hold repair, SS only | P4, G5 |
| `lookups_per_kcycle` at least 500 | 500 | commit da88f67 |
| `retry_probe_pct` at least 5 | 10.01 | commit da88f67 |
| `lookup_latency_cycles` at most 16 | 16, with no margin (15 before the spine's retry took its 3-cycle budget, commit 4a2f09d) | commit da88f67 |
| `grant_to_data_cycles` at most 9 | 8 | commit da88f67 |
| Cells, estimate 25,000 per port | 90,482 (18,204 flops) from synthesis | P4 |
| Cells, estimate 17,000 for the spine | 45,015 (9,411 flops) from synthesis, with the boundary flops, and 46,322 (10,725 flops) with the re-pipelined spine | G1, G4 |
| Cells, estimate 117,000 in all | 406,943, about 3.5 times the estimate | P4, G1 |
| Sign-off size limit of `ipp_port`, 75,000 logic cells | exceeded, about 83,100 without the 7,367 buffers | P4 |
| 64 SRAM macros | 64 (14 per port, 8 in the spine) | P4, G1 |
| Starting utilization 52% | 71% in `ipp_port` | P4 |
| Outline about 2.3:1 | 720.792 x 282.15 um, 2.55:1 | G5 |
| SLVT at most 28% of cells | 0% in `ipp_port`, under 1% in the group's own cells (502 SLVT) | P4, G5 |
| Static IR drop, 0.5% in the partition and 2.5% at the top | not yet run | |
| Routing, GDS, DRC and LVS | not yet run | |
| Sign-off (`SIGNOFF PASS` at every level) | not run in full | |

## What is closed and what is open

Closed:

- The full RTL of both levels, with all twelve testbench runs passing and
  the four throughput and latency goals met (commit da88f67).
- The port partition placed at 941.176 ps with a positive slack (P4), and
  the early sign-off checks of both levels.

Open:

- The group's timing. The first placement missed by 167.8 ps in the
  spine's cross-port arbitration loop (G1). With the spine re-pipelined, its
  cells held in the spine column and SLVT open to the repair it misses by
  25.2 ps (G5), still in that loop, the same-row compare of every port's
  presented row against the others.
- The lookup latency with one retry is exactly at its limit of 16 cycles
  with the re-pipelined spine.
- Size and outline. The port exceeds its sign-off size limit and stands at
  71% utilization in a strip widened to 144.288 um, so the group is 2.55:1.
- Gaps on `sw` when the arbiter reorders odd-length packets across VLs,
  seen in unit simulation only, with grant to data up to 10 cycles at the
  port pins.
- Mutants. The first draw passed (26 of 30 over all modules, 15 of 20 in
  control logic, commit 4a2f09d). The re-pipelined spine changed the draw,
  and on commit da88f67 the benches catch 25 of 30 against a bar of 26,
  while control logic passes. Nine survivors wait for tests of their own.
- Clock tree, routing, hold repair, IR drop, flat timing, DRC, LVS, the
  hand-off views and the full sign-off.

The specification, section Known misses, gives each of these with its
figures.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | RTL, one module per file (`ipp_group`, `ipp_spine`, `spine_*`, `ipp_port`, `port_*`, SRAM and clock-gate wrappers) |
| `sim/` | Simulation models of the SRAM macros (a write replaces the word) and of the clock-gate cell |
| `tb/` | Reference model (`ipp_model_pkg`) and the self-checking testbench of `ipp_group` |
| `constraints/` | SDC per level and mode, in ps |
| `flow/` | Synthesis settings and the floorplan, power-grid, scan and placement stages |
| `scripts/` | Project checks (floorplan and scan targets) |
| `signoff/`, `designs/` | Sign-off configurations, the specification's limits and the list of open items (`signoff/pending`) |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/cases/` | Inputs that the project's checks must refuse |

## Tools

The flow needs OpenROAD, Yosys with `read_slang`, OpenROAD-flow-scripts with
its ASAP7 platform (`FLOW_HOME`), Verilator 5, KLayout and the machine's
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench and mutant checks, `ipp_port` through placement with the floorplan check, early constraint checks of both levels |
| `make place-port` | Synthesis, floorplan, power grid, scan and placement of `ipp_port` |
| `make abstract-port` | LEF and one Liberty view per corner of the placed partition |
| `make place-group` | The same for `ipp_group`, with the partition's abstract |

`build/` holds every result. Each stage is redone when the content of its
inputs changes.
