G24: the spine's banks at the north end
=======================================

G20 to G23 left the group's first global route with 400 to 600 overflowed
edges, all in the spine between the two bank columns at y 71 to 181 um. G24
finds the nets behind them and moves the banks.

Cause
-----

On G23's global route we took the 498 gcells of the router's congestion
report and every net whose guide crosses one of them in the overflowed
direction (3,807 nets), and traced each to the registers or pins at its ends.

.. list-table::
   :header-rows: 1

   * - Traffic
     - Nets
     - Horizontal overflow
     - Vertical overflow
   * - Bank read data to the compares, result flops and maintenance read
     - 1,466
     - 46%
     - 35%
   * - Maintenance write data, configuration engine to all 8 banks
     - 724
     - 6%
     - 29%
   * - Between contexts (ports 0 and 3's contexts stood between the columns)
     - 580
     - 17%
     - 9%
   * - Key and mask registers to the compares
     - 460
     - 10%
     - 15%
   * - Probe buses from the partitions to the contexts
     - 241
     - 17%
     - 2%
   * - Clock, contexts to key registers, other
     - 336
     - 3%
     - 10%

The banks spanned y 2 to 198 um, while the result flops, the configuration
engine and the bank arbiters stood at y 200 to 270 um, under the
configuration pins. Every bank's read data ran north between the columns,
past the pin escapes of the banks above it, and the maintenance write data
came south the same way. The partitions' probe pins (y 53.5 to 109.2 um)
faced the spine across the bank columns, so the probe buses crossed a
column on M6 alone. At y 170 um 3,053 nets crossed the spine.

Fix
---

The two columns keep their pitch, orientations and x positions and stand at
the north end (banks at 142.56 to 291.6 um, top edge 338.4 um), level with
the configuration pins. The engine now stands in the channel between them,
and the south 142 um hold all four ports' contexts beside the probe pins,
so no probe bus crosses a column. At y 170 um 2,338 nets cross the spine.

Run
---

The committed flow on G23's inputs (partition views of P34, the group's
synthesis of G20), from floorplan to the end of the route stage, 6 threads::

    Total         18470973       2075825           11.24%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1330931 um

.. list-table::
   :header-rows: 1

   * - Figure
     - G23
     - G24
   * - Setup / hold at SS, placed (ps)
     - +30.6 / -5.3
     - +5.4 / +2.9
   * - Placer's routability overflow, first / best pass
     - 2,437.6 / 1,281.9
     - 1,335.3 / 252.4
   * - Setup / hold after the tree (ps)
     - 0.0 / -61.9 (hold TNS -2.69 ns)
     - -5.6 / -68.2 (hold TNS -26.66 ns)
   * - Overflowed edges, first global route
     - 482
     - 0
   * - Wire length after global route (um)
     - 1,795,216
     - 1,330,931
   * - Global routing time
     - 37 min 35 s
     - 1 min 33 s
   * - Setup before / after the route stage's repair (ps)
     - -99.7 / -24.5
     - -42.6 / +11.3
   * - Hold at the end of the route stage (ps)
     - -76.4 (TNS -7.41 ns)
     - -70.7 (TNS -6.07 ns)

The worst setup path at the end of the stage runs from
``u_config.active_addr[0]`` to bank A0 (+11.3 ps). The worst hold lies at
FF on the arbiter's grant inputs, such as ``arb3_gnt_valid`` into its
capture flop (-70.7 ps).

Left open
---------

- Hold after the tree is worse in total (TNS -26.7 ns against -2.7 ns). The
  mean register latency at SS rose from 737.3 to 807.0 ps, and the
  partitions' clock pins were matched to it, which lengthens the hold
  requirement of input ports such as ``link1_data`` into ``u_port1`` and the
  grant capture flops. The tree stage's hold repair stopped with
  ``Unable to repair all hold checks within margin``. Not traced further.
- The group's own cells fill 42.5% of the core outside the partitions
  against the check's range of 45 to 75% (G23: 43.0%), as listed.
- The router reports no overflow for the incremental routes after the
  repairs. G24 was not detail-routed and not signed off, and it is one
  placement.

G25: the same floorplan on the views of P37
-------------------------------------------

G25 ran the committed flow of commit b368611 from the group's synthesis on
the views of P37, written one corner to a session::

    Total         18474512       2046468           11.08%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1314943 um

Placement read +74.2 ps of setup and +4.4 ps of hold. After the tree setup
read 0.0 ps and hold -63.4 ps (TNS -32.0 ns). The first global route had no
overflow, and the route stage's repair went from -58.3 ps to +13.1 ps of
setup. Hold ended at -89.4 ps at FF, worst on the arbiter's grant inputs
(``arb3_gnt_valid`` into ``arb3_gnt_valid_q``), as in G24, and is left to
the ECO stage.

G25's detailed route ran on 6 threads while the partition's run P39 and a
CI rehearsal shared the machine. It left 30,938 violations after the first
iteration and 7,805 after the second, and was at 6,530 with 80% of the third
done, at about 20 GB, when the kernel's out-of-memory killer stopped it
(24 GB resident). It has not been run again.
