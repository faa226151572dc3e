Project checks and their bad cases
==================================

The checks that sign-off leaves to the project were run on 2026-12-23 on
commit 29021c2's flow. The scan shift and the targets ran on the placed
databases of runs P7 and G10, the four-state run on the frozen RTL. Each
check was also run on its bad case from ``tests/cases/`` by ``make
check-script-cases``, which passes only if every case fails with the line
that names its fault.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the design
     - Bad case and the line it failed with
   * - Four-state reset (Icarus, RTL)
     - pass: 6 control outputs of ``ipp_port`` and 16 of ``ipp_group``
       known from cycle 5 to 480
     - ``link_ready_no_reset.patch``: ``FAIL link_ready is x at cycle 10
       (in reset)``
   * - Scan shift, ``ipp_port`` (Icarus, gate level)
     - pass on the eight chains of 2,275 and 2,276 flops
     - ``scan_chains_crossed.tcl``: ``FAIL chain 1: scan_out is 1 at cycle
       2283, expected 0 for 2275 flops``
   * - Scan shift, ``ipp_group`` (Icarus, gate level, both netlists)
     - pass on all 40 chains, 1,341 to 2,276 flops, 83,545 in all
     - the partition's case above
   * - Targets, SLVT share
     - 0% in ``ipp_port``, 1% in ``ipp_group``
     - ``cells_slvt.tcl``: ``FAIL SLVT 100.00% of 53170 cells (53170),
       limit 28%``
   * - Targets, channels
     - 9.936 um between each pair of partitions
     - ``channel_wide.tcl``: ``FAIL channel 11.016 um between u_port0 and
       u_port1, limit 10 um``
   * - Targets, macro orientation
     - filters and buffer columns MY, R0, MY, R0
     - ``filter_flipped.tcl``: ``FAIL macro u_filter.g_macro\\[0\\]...`` in
       column 0 is R0, expected MY
   * - Targets, clock gates
     - every test enable on ``scan_en``
     - ``gate_enable_reset.tcl``: ``FAIL clock gate u_answer_gate.u_icg has
       its test enable on rst_n, not on scan_en``

Two faults that these checks found before they passed were fixed in the
flow and the RTL. A constant net that scan stitching left with the name
``scan_out[0]`` made every netlist drive that port twice, and chain 0 of both
levels shifted X. ``spine_config`` assigned an enumerated state from a
conditional expression, which Icarus refuses.

Not run in this pass: every check on the routed databases. The group's
floorplan check fails its utilization (43.3% of the core outside the
partitions, against 45 to 75%), which is listed in the open items.
