Scan checks on ECO databases and the flow's port references
==========================================================

No routed database was at hand, so we built ``ipp_port`` afresh on the
branch ``hscan`` with the changes of commits 1febba5 (scan checks) and
684cbd4 (port references): synthesis, floorplan, placement and clock tree by
``make`` on 4 threads, and the global-route stage by its make command run by
hand. Synthesis gave 89,730 cells, placement 97,501 with 18,160 scan flops in
eight chains of 2,270. The stages' own figures at SS were +0.8 ps after
placement, +0.2 ps (hold -38.2 ps) after the tree and -2.0 ps (hold -73.3 ps)
after global route. Nothing was routed in detail, so the ECO trials below
read the global routes' estimate, written as a SPEF, in place of an
extraction.

Scan checks
-----------

The ECO rounds may size scan flops up to ``SDFHx4``, and both checks counted
and traced ``SDFHx1`` only. Each row below is one database, run through the
floorplan check and the scan-shift check, before and after commit 1febba5.

.. list-table::
   :header-rows: 1

   * - Database
     - Floorplan check, old / new
     - Scan shift, old / new
   * - placed
     - pass / pass
     - pass / pass (18,160 flops)
   * - placed, every 100th scan flop sized to x2, x3 or x4 (182 flops)
     - 182 "not a scan flop", every chain stops after 22 to 244 flops / scan
       item passes
     - "the chains hold 18160 flops of 17978" / pass
   * - ECO repair trial (below), 69 flops sized to x2 and 26 to x4 by the
       repair
     - 95 "not a scan flop", chains stop / pass
     - "the chains hold 18160 flops of 18065" / pass
   * - case ``scan_flop_bypassed.tcl`` on the placed database
     - only the "not a scan flop" line, chains pass (18,159) / "scan chain 3
       branches or stops after 2268 flops (2 next links)"
     - pass (18,159 of 18,159) / "the chains hold 18159 flops of 18160"

The sized trial's keep-out fault is its own: a wider flop swapped in place,
without legalization, reached a macro's halo. The partition's three scan
cases were refused by the commands of ``check-script-cases`` on the placed
database, ``scan_chains_crossed.tcl`` among them ("FAIL chain 1: scan_out is
0 at cycle 2278, expected 1 for 2270 flops"). The group's cases need a
group database and were not run.

Port references
---------------

The SDC's ``at_mean_arrival`` names the port budgets' reference pin from the
corners loaded when it is read, and OpenSTA keeps one reference pin a port
for every corner; a later ``set_input_delay`` on the same clock edge replaces
the pin for both its minimum and maximum. On the global-route database, with
its estimate read as a SPEF in one session of SS, TT and FF, the readings
were as follows. The mean register arrivals were 473.3, 357.6 and 292.3 ps.

.. list-table::
   :header-rows: 1

   * - Reading
     - Reference pin's clock, SS / TT / FF (ps)
     - Hold at SS / FF (ps)
   * - SDC before the SPEF, three corners (the ECO stage until now)
     - 456.8 / 344.8 / 281.4
     - -88.3 / -74.0
   * - SDC after the SPEF, three corners
     - not printed
     - -73.3 / -64.0
   * - SS pick from a one-corner session
     - 473.3 / 355.2 / 288.6
     - -73.1 / -67.2
   * - FF pick from a one-corner session
     - 471.7 / 357.3 / 292.3
     - -75.1 / -64.1

Setup at SS read +9.1 ps in every row, on an inner path. The one-corner
sessions read -73.1 ps of hold at SS and -64.1 ps at FF, so the session of
three corners equals sign-off's reading at the corner whose pick it reads,
and the earlier reading put the pin 16.5 ps before the SS mean. On the
tree's database the picks lay 1.5 ps apart at SS, on the global-route
database 1.6 ps, which is what the hold repairs now add to their setup
margins. Reading the port delays again left 3,526 referenced delays, none
added.

The ECO repair stage ran on this trial to its database in 10 minutes at a
peak of 3.7 GB, with 14 leaf drivers moved, 1,449 cells added and its own
figures at +21.7 ps and -10.1 ps of hold (from the unrepaired -73.3 ps). Its
route stage read the SS pick after its global route and was stopped at its
detailed route, which does not fit beside the other jobs.

The abstract script reads its SDC before the parasitics. Moved after a
placement estimate, it changed the clock-to-output arcs of the view by 14 to
41 ps, in step with the ports' loads, since a load set after the estimate is
not timed. With a SPEF both orders wrote the same view, so the script stays
as it is. It writes one corner a session, as do the group's views.

Not run
-------

- Extraction of a routed database, and the finish stage's one-corner
  readings on its SPEF (the stage ran on the repaired trial database, where
  nothing was extracted and the reading stopped on the missing SPEF).
- Any detailed route, sign-off, the group level and the group's scan shift.
