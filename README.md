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
testbench and both levels through placement. The tables below give the
state of each target.

## Targets

RESULTS_TABLE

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
