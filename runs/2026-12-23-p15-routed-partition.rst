P15: the partition routed, finished and signed off in full
=========================================================

Run P15 took the global-route database of run P13 through detailed routing,
finish (netlist, extraction, views of each corner in a session of its own),
GDS and a full ``signoff run signoff/ipp_port.toml -j 6``. The RTL is that of
the freeze commit f2841f3; the flow is that of the commit that adds this
record.

Detailed routing
----------------

Two changes from P14, both read off P14's log:

- Fill and decap went in before detailed routing, 160,000 instances that the
  router read for nothing (the stock flow fills after routing). The routing
  stage now removes them, routes, and fills afterwards.
- The router runs on 12 threads, pinned in the stage script, for iterations
  0 to 3.

The router's own lines (``runs/excerpts/p15_detailed_route.txt``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
     - Memory (GB)
   * - 0
     - 90,105
     - 23
     - 36.7 (P14: 90,177 in 45 minutes on 6 threads)
   * - 1
     - 25,421
     - 31
     - 42.0, peak 46.6
   * - 2
     - 22,696
     - 26
     - 40.8
   * - 3
     - 14,825
     - 37
     - 39.8

The peak of 46.6 GB is within 1.5 GB of the machine's memory, so nothing
else can run beside the partition's router.

Where the violations are
------------------------

``scripts/drc_map.py`` counts the router's markers by tile. 12,369 of the
14,825 lie between y = 60 and 90 um, and 10,611 in one window, x 40 to
120 um and y 60 to 80 um: the 20.6 um gap between the filter row (top at
63.6 um) and the first row of buffer macros (bottom at 84.24 um), over
columns 1 to 3. Outside that band the partition has about 2,500 markers.

A count of the cells placed in x 45 to 80 um, y 65 to 83 um gave 2,034
cells and 415 um2 of cell area in a 630 um2 window (about 66% locally,
against 55% over the partition), mostly OA22x2 and OAI22 gates (566 of them),
buffers and key-store flops of ``u_lookup.g_key``. The macros block M1 to M4,
so everything that crosses that gap east and west has M2 and M4 only, and
everything that runs north over the macros has M5 only.

Next for the partition, not run: lower the placement density in the gaps
between macro rows (a partial placement blockage there), or open the gap
between the filter row and the first buffer row, and route again. More
iterations of the router on this placement were not tried: each took about
half an hour and the whole machine's memory.

Finish
------

Extraction read 103,461 nets. The finish stage's own report at SS, on the
extracted parasitics in one session: setup -32.8 ps (TNS -0.18 ns), hold
-76.8 ps. check_antennas found no violation (the kit has no antenna rules,
so this says nothing). The views' mean register latency, which the group's
clock tree now aims at: 482.6 ps at SS, 373.9 ps at TT, 311.3 ps at FF.

Sign-off
--------

``SIGNOFF FAIL``, 15 checks passed. The command's lines are in
``runs/excerpts/p15_port_signoff.txt``. Passed: lock, placement, grid,
crossings, equiv, bench, coverage, parasitics, corners, power (102.5 mW),
exceptions, constrained, sdc, macros, gatesim. Open: size (83,100 cells
against 75,000). Failed:

- design: the partition's design file listed every SRAM wrapper, so the
  spine's ``fakeram7_64x256`` counted as one of its macros. Fixed in this
  commit (the partition lists its own four wrappers, the bench the spine's);
  ``--only design,structure`` then passed.
- structure: ``cfg_wr_addr[11]`` is unread. Listed under ``[[allow]]`` with
  its reason in this commit; passed on the same rerun.
- routing: 3,816 shorts and the rule violations of the 14,825 markers above;
  lvs: 111 shorts, one of them VDD to VSS; drc: 10 rules broken in the 119
  windows drawn; the places that the command lists first lie in the
  congested band.
- ir: 1.92% on VDD and 1.79% on VSS (limit 0.5%), worst at the result RAM
  ``u_queue.u_result_ram`` at (120.1, 193.3) um.
- slack: setup -287.8 ps at SS (3,123 endpoints, into the clock-gate enable
  of ``u_lookup.g_key[19]``), -74.7 ps at TT; hold -146.2 ps at FF, 3,633
  endpoints, worst into the result RAM's write data; pulse width on
  ``u_rx.rx_data[500]``.
- clocks: port skew up to 130.8 ps at SS (limit 47.1 ps), and clock slew of
  544.9 ps at TT on ``u_rx.rx_data[500]``.
- electrical: 421 pins over the slew limit at SS, worst 0.668 ns at the
  input of a leaf clock buffer.
- rtl: 1,952 of 18,159 registers' next states differ from the RTL in the
  command's comparison, and 107 SRAM inputs; equiv (final against
  synthesised netlist) passed. The cause has not been looked into.
- mutants: 23 of 30 at the partition's own level (bar 85%), where the bench
  runs through the group; the group-level draw in CI catches 27 of 30.
- record: ``runs/signoff.csv`` has no row yet; a run with ``--record`` was
  not made.

Setup at sign-off (-287.8 ps) is far worse than the finish stage's -32.8 ps
with the same SPEF. The worst path ends on a clock-gate enable; the clock
slew of 545 ps and the 0.67 ns leaf-buffer input slew suggest clock nets
in or near the shorted band. This was not traced further.
