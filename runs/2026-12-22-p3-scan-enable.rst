P2 to P3: the scan enable left unbuffered
=========================================

P2 placed the port in the widened strip and missed setup by 1,845 ps, with the
worst endpoint on the chip enable of the result RAM. The cause was not the
logic. The flow read the ``func`` constraints, which hold ``scan_en`` at 0,
and the resizer skips a net under a constant. The 18,321 scan-enable pins
therefore hung on one unbuffered net, with a slew of 135,266 ps at
``u_queue.g_half[1].u_write_queue.g_entry[1].data[467]/SE``. A second net fed
from a constant reached 15,255 ps, and that slew put the -1,845 ps on
``u_queue.u_result_ram.u_macro/ce_in``.

.. code-block:: text

   [INFO RSZ-0094] Found 2414 endpoints with setup violations.
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1893.015 |  -794785.2 | -1160424.1 |   2414 | u_queue.u_result_ram.u_macro/ce_in
       final |       3 |     335 |      138 |      5 |   217 |    +0.1% | -1844.542 |  -755723.2 | -1085819.0 |   2401 | u_queue.u_result_ram.u_macro/ce_in
   [WARNING RSZ-0062] Unable to repair all setup violations.

Freeing ``scan_en`` alone (a run stopped early) made 20,146 scan-enable
endpoints fail setup at 941 ps. Those paths belong to mode ``shift`` at
5 ns. The placement script now removes the case analysis on ``scan_en``, so
its tree is built and repaired, and excludes only its setup paths with
``set_false_path -setup -from [get_ports scan_en]``. Its written reason stands
beside it in the script. The reports are written with the case analysis
restored, so their figures are those of mode ``func``. Sign-off holds
``scan_en`` in each mode on its own.

P3 then had no slew, capacitance or fanout violation, and its worst path,
``u_egress.rd_beats`` to ``u_queue.credit_cells``, failed by -862.8 ps. The
same cone fails by -633 ps with ideal wires, so what was left is logic depth
in the RTL (record of P4).

.. list-table::
   :header-rows: 1

   * - Item
     - P2
     - P3
   * - WNS (ps)
     - -1,845
     - -862.8
   * - TNS (ns)
     - -1,088
     - -924.8
   * - Failing endpoints after repair
     - 2,401
     - 2,177
   * - Worst slew on the scan-enable net (ps)
     - 135,266
     - no violation
   * - Hold WNS (ps)
     - -5.1
     - -9.4
   * - Cells (without taps)
     - 98,642
     - 98,941

Unchecked. Mode ``shift`` has not been timed on the placed database, so the
scan-enable tree is only known to meet slew, not its 5 ns setup. Hold is as
placed, without a clock tree. Excerpts: ``excerpts/p2_repair.txt`` and
``excerpts/p3_repair.txt``.
