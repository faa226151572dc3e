P3 to P4: the port re-pipelined for 941 ps
==========================================

With the scan enable buffered (P3), 2,177 endpoints still failed, the worst by
-862.8 ps. Timed with ideal wires, the same netlist failed 1,621 endpoints,
so the cause was logic depth in the RTL of 21:13 and not placement. The worst
cones ran 34 to 44 stages:

- ``u_egress.rd_beats`` into the cell free logic and the per-VL credit adders
  of ``port_queue`` in one cycle (-633 ps with ideal wires).
- The sum of the eight outstanding-request counts in ``port_egress``, the
  VL round robin and the push of the request-order queue in one cycle
  (-608 ps).
- The request choice setting the result RAM address in the same cycle.
- The ``cfg_wr`` port match decoded straight from the input pins, and
  32-bit counter increments behind the drop decode.

SLVT within its 28% share cannot recover 600 ps, so the RTL was changed
without changing the port's pins. The request decision now starts from
registered candidate flags, the outstanding counts keep a registered shared
count, queue heads are picked, unlinked and released in three steps one flop
apart, credit returns are registered before they are added, ``cfg_port_id``
and the ``cfg_wr`` inputs are taken into flops before the decode, and
counters increment a byte at a time from a registered event. P4 ran the same
flow and outline on the RTL of 22:18.

.. code-block:: text

   setup_wns_ps 3.8
   setup_tns_ps 0.0
   hold_wns_ps -10.1
   Design area 28569 um^2 71% utilization.
   Startpoint: u_egress.gnt_vl[1]$_SDFF_PN0_
   Endpoint: u_egress.rd_mty[0]$_DFFE_PP_
                                  3.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - Item
     - P3
     - P4
   * - WNS (ps)
     - -862.8
     - +3.8
   * - TNS (ns)
     - -924.8
     - 0
   * - Failing endpoints after repair
     - 2,177
     - 0
   * - Hold WNS (ps)
     - -9.4
     - -10.1
   * - Cells from synthesis (flops)
     - 95,182 (18,321)
     - 90,482 (18,204)
   * - Cells placed, without taps
     - 98,941
     - 90,623
   * - Area (um2)
     - 29,156
     - 28,569
   * - Utilization
     - 72.7%
     - 71%
   * - Congestion estimate
     - 1.94
     - 1.66
   * - Slew violations
     - 0
     - 3

The extra flops cost one cycle of lookup latency. An unloaded request now
leaves the port at edge 12 and the group at edge 13, and a lookup with one
retry reaches the pins at edge 15 against the limit of 16. The function run
on commit 4a2f09d measured exactly 15.

Unchecked. The margin of 3.8 ps rests on an ideal clock, placement
parasitics and typical-only SRAM views. No clock tree or global route has
been run, and the congestion estimate of 1.66 says the partition may not
route at 71%. Hold fails by 10.1 ps on the ``scan_in`` inputs before any
hold repair. Three slew violations of up to 340.6 ps against 320 ps remain.
Excerpts: ``excerpts/p4_summary.txt`` and ``excerpts/p4_worst_path.txt``.
