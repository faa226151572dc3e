P28 ECO: setup and hold after routing, and the partition's sign-off
===================================================================

Run P28 routed the partition with setup repaired at global route and ended
at -99.5 ps of setup at SS and -124.6 ps of hold at FF in the finish stage,
without the ECO stage. This record takes P28's routed database through the
ECO stage as committed (P28 ECO), through the finish stage, the views and a
full sign-off run with ``--record``, and then through a second form of the
ECO stage that repairs setup by sizing only (P28b).

P28 ECO
-------

The ECO stage of commit 9a63db6 reads the routed database and its extracted
parasitics, runs ``repair_design`` and setup repair, then hold repair at SS,
TT and FF together with a margin of 6 ps, the input hold passes, and a
detailed route of the whole block from the guides. Its own lines::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0034] Found 70 slew violations.
  [INFO RSZ-0038] Inserted 42 buffers in 70 nets.
  repair_timing -setup
       0* | ... |  -99.487 | -3613.6 | -61424.5 | 2091 | u_filter.hash_position[0][8]/D
    final | ... |  -67.186 | -1304.1 |  -6967.0 |  274 | u_queue.g_half[1].u_write_queue.g_entry[0].data[393]/D
  repair_timing -hold
  [INFO RSZ-0046] Found 1550 endpoints with hold violations.
        0 | ... | -124.576 | -23121.979 | u_config.g_entry[0].tail[7]/SI
    final | ... |  -41.989 |   -525.891 | u_rx.rx_data[31]/D
  input hold: 55 delay cells after input buffers in 5 passes
  eco: 2311 cells added, 2581 cells new, resized or moved

The detailed route reached no violations after iteration 12 (43,039 after
the first). The finish stage then read -114.6 ps of setup at SS (TNS -35.1
ns) and -17.3 ps of hold. Sign-off on the same database agreed on setup:

.. list-table::
   :header-rows: 1

   * - Item
     - P27 (no ECO)
     - P28 ECO
   * - Setup at SS
     - -245.1 ps, 3,502 endpoints
     - -114.6 ps, 1,611 endpoints, TNS -35.0 ns
   * - Setup at TT
     - -11.0 ps
     - met
   * - Hold at FF
     - -120.8 ps, 954 endpoints
     - -11.3 ps, 5 endpoints (``link_data[511]`` to ``u_parse.pkt_lookup``)
   * - Port skew at SS / TT / FF
     - 115.3 / 91.0 / 79.4 ps
     - 120.8 / 95.5 / 82.3 ps
   * - Clock slew at TT
     - 415.4 ps, 96 pins
     - 430.2 ps, 93 pins
   * - Slew over 0.32 ns at SS
     - 197 pins
     - 132 pins
   * - Static IR drop VDD / VSS
     - 0.500% / 0.521%
     - 0.500% / 0.516%
   * - Cell area (sign-off)
     - 15,700.7 um2
     - 15,980.6 um2
   * - Routing, DRC, LVS
     - pass
     - pass

The run ends ``SIGNOFF OPEN``: 20 checks pass, and bench, coverage, mutants,
gatesim (the egress-gaps case), ir, slack, clocks and electrical stay open.
The figures went to ``runs/signoff.csv``, and the lines of the run are in
``excerpts/p28_eco_signoff.txt``.

Why the repair gave setup back
------------------------------

The repair expected -67.2 ps and the new route gave -114.6 ps, on a path that
the repair did not list among its worst. Before the ECO the path from
``u_egress.gnt_vl[1]`` to ``u_egress.chain_rd_cell[6]`` had -37.5 ps. Its
select net fans out to 132 loads behind one ``BUFx24``, and
``repair_design`` split it with a new buffer::

  before   132  119.2   47.9   36.2  599.0 v place17942/Y (BUFx24_ASAP7_75t_L)
            43   38.8   56.5  151.3  750.4 v place17939/Y (BUFx10_ASAP7_75t_L)
  after     26   24.9   24.5   34.7  596.7 v place17942/Y (BUFx24_ASAP7_75t_L)
           107   95.9   21.5   40.4  637.1 v load_slew25262/Y (BUFx24_ASAP7_75t_L)
            43   38.7   58.4  194.6  831.8 v place17939/Y (BUFx10_ASAP7_75t_L)

The stage reads parasitics from the extracted route, and a net that a new
buffer or clone makes has none until the next extraction. This record first
read the warning ``EST-0027`` above as such nets being timed with no wire. A
later study (record of P32 to P35) found that the resizer gives them an estimated
wire with or without the warning, the same in both forms, so the repair did
see the new buffer's wires, and once routed the buffer cost the path 77 ps
more than that estimate. Sizing
and pin swaps keep every net and its extracted wires, and their estimate
holds.

P28b: setup repaired by sizing only
-----------------------------------

P28b ran the ECO stage on the same routed database with ``repair_design``
left out and setup repaired by sizing and pin swaps only
(``-skip_gate_cloning -skip_buffering -skip_buffer_removal``). Its first
attempt was stopped by the kernel's out-of-memory killer during the detailed
route, while the sign-off run of P28 ECO and two study runs shared the
machine, and it was run again alone.

.. list-table::
   :header-rows: 1

   * - Step
     - P28 ECO
     - P28b
   * - Setup repair (estimate)
     - -67.2 ps, TNS -7.0 ns (463 resized, 2 buffers, 49 clones)
     - -90.2 ps, TNS -18.0 ns (455 resized, 122 pin swaps)
   * - Hold repair (estimate)
     - -42.0 ps
     - -43.8 ps
   * - Detailed route
     - 0 after iteration 12
     - 0 after iteration 8
   * - Finish, setup at SS
     - -114.6 ps, TNS -35.1 ns
     - -143.5 ps, TNS -42.0 ns
   * - Finish, hold
     - -17.3 ps
     - -44.6 ps (``link_data[508]``)

P28b was worse. Its worst path is the same select net, now without the new
buffer, and the wire from ``place17942`` to the input of ``place17939`` took
251.7 ps against 151.3 ps before the ECO and 194.6 ps in P28 ECO::

   132  119.6   26.3   37.7  601.7 v place17942/Y (BUFx24_ASAP7_75t_L)
    43   38.7   52.4  251.7  853.4 v place17939/Y (BUFx16f_ASAP7_75t_L)

So the new route of this one net decides the worst path, by up to 100 ps,
whatever the repair did. The ECO stage routes the whole block again from its
guides, and long nets with many loads come out differently each time. The
sizing-only form is not kept.

P28c: keeping the unchanged nets' wires
---------------------------------------

The closing guide's form of an ECO keeps every wire that the edits do not
touch and routes only the changed nets. P28c ran the committed repair on
P28's routed database, destroyed the wires of the 5,053 nets on new,
resized or moved cells only, and saved the database. A second process
cleared the guides of the 99,194 nets that kept their wires and ran the
detailed router on the other 5,352. In its first iteration the router
printed ``checkConnectivity break`` for 4,438 nets, among them
``link_credit_valid`` and ``_022201_``, and then crashed with a
segmentation fault. Why the kept wires read as broken was not traced. A
net without guides cannot be mended by the router, so every such net would
need its wires destroyed and its guides kept, and the form was not tried
further. The
committed ECO stage therefore still routes the whole block again.

What was not done
-----------------

- No sign-off run was made on P28b, and P28c never finished routing.
- The egress select net of 132 loads has not been restructured. Its route
  decides the worst path after every new detailed route, so the next step is
  a buffer tree for it at global route, or a copy of ``u_egress.gnt_vl`` for
  each group of its loads in the RTL, which would need its own reason and a
  new run of mutants and coverage.
- The ECO's repair reads new nets on an estimate until they are routed.
