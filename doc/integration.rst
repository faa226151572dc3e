Anglesey-IPP integration notes
==============================

The group is a hard block of 720.792 x 282.15 um with its long edges north and
south, the outline the flow now uses. Neighbouring groups abut its east and
west edges, which carry no signal pins. It takes its four links on the south
edge and drives the switch core and the arbiter from the north edge. Signals
are routed up to M7 inside the block, and M8 and M9 carry its power mesh. It
runs on the router's one clock at 1.0625 GHz and needs nothing asynchronous.
The pins, the packet formats, the credit and arbiter protocols and the
registers are given in the interface specification (Anglesey-IPP interface),
and the design in the specification.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Pins
     - Edge
     - Count
     - Position
   * - ``link<i>_valid``, ``data``, ``sop``, ``eop``, ``mty``
     - south
     - 4 x 521
     - under port ``i``, ports 0 to 3 west to east
   * - ``link<i>_ready``, ``credit_valid``, ``credit_vl``,
       ``credit_cells``, ``credit_packets``
     - south
     - 4 x 21
     - under port ``i``
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - south
     - 80
     - chains ``8+8i`` to ``15+8i`` under port ``i``, chains 0 to 7 under
       the spine
   * - ``clk``, ``rst_n``, ``group_id[3:0]``, ``scan_en``
     - south
     - 7
     - under the spine
   * - ``sw<i>_valid``, ``data``, ``sop``, ``eop``, ``mty``
     - north
     - 4 x 521
     - above port ``i``
   * - ``arb<i>_req_valid``, ``req_dest``, ``req_vl``, ``req_beats``,
       ``gnt_valid``, ``gnt_vl``
     - north
     - 4 x 23
     - above the spine
   * - none
     - east, west
     - 0
     -

The south edge carries 2,255 pins and the north edge 2,176.

North pin order
~~~~~~~~~~~~~~~

The pin groups of the north edge stand in this order from west to east. The x
ranges follow from the outline in use (strips of 144.288 um, a spine of
103.896 um and channels of 9.936 um). The first and last pin of each group
will be taken from the placed group and added here.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 22 38

   * - Order
     - Pin group
     - Pins
     - Above, x (um)
     - Order within the group
   * - 1
     - ``sw0_*``
     - 521
     - ``u_port0``, 0 to 144.3
     - as drawn in the partition
   * - 2
     - ``sw1_*``
     - 521
     - ``u_port1``, 154.2 to 298.5
     - as drawn in the partition
   * - 3
     - ``arb0_*`` to ``arb3_*``
     - 92
     - spine, 308.4 to 412.3
     - port 0 westmost, then 1, 2 and 3
   * - 4
     - ``sw2_*``
     - 521
     - ``u_port2``, 422.3 to 566.6
     - mirrored, the reverse of ``sw0_*``
   * - 5
     - ``sw3_*``
     - 521
     - ``u_port3``, 576.5 to 720.8
     - mirrored, the reverse of ``sw0_*``

The east pair is the same partition abstract as the west pair, mirrored about
the spine, so the bit order within ``sw2_*`` and ``sw3_*`` runs the other way
from that within ``sw0_*`` and ``sw1_*``. The switch core must take that into
account when it routes the four buses.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low. It must be held low for
at least 16 cycles. It takes effect inside the group four cycles after it
falls and is released four cycles after it rises. After that,
the group clears its memories for 256 cycles and then advertises its credits,
raising ``link<i>_ready`` with the first credit message.

The arbiter's state for this group's four ports and the link layer's state
for its four links must be reset by the same ``rst_n``, and must stay reset
until the group's initialization ends. Otherwise the arbiter keeps requests
for packets that the reset has removed, and the link layer keeps credits on
top of the group's new advertisement. A reset in mid-traffic can cut a packet
that is leaving on ``sw<i>`` (``sop`` with no ``eop``). The switch core's
input for this group must be reset with it, or drop such a packet.

group_id
--------

``group_id[3:0]`` is the number of this group among the router's sixteen. It
must be static while ``rst_n`` is high, and may change only in reset. Port
``i`` of the group takes the router port number ``{group_id, i}``, which it
shows in its ``PORT_ID`` register and uses as ``req_dest`` of its management
responses. It must therefore match the switch core's numbering of its output
ports.

Timing at the pins
------------------

Budgets are the external delays that the group assumes, counted from the
mean clock arrival at the group's registers. Minimum delays are 0, every
input is driven by a ``BUFx4_ASAP7_75t_L`` and each output sees 5 fF. The
group keeps the rest of the 941.176 ps cycle, less 30 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Input (ps)
     - Output (ps)
     - Left inside the group (ps)
   * - ``link*``
     - func, shift
     - 380
     - 380
     - 531
   * - ``sw*``
     - func, shift
     -
     - 470
     - 441
   * - ``arb*``
     - func, shift
     - 610
     - 610
     - 301
   * - ``rst_n``, ``group_id``, ``scan_en``
     - func, shift
     - 380
     -
     - 531
   * - ``scan_in``, ``scan_out``
     - shift
     - 2,000
     - 2,000
     - 2,970 at 5 ns

The arbiter's budget leaves it most of the period for its own logic at the
die's centre, and the group answers with flops beside its north pins. A grant
at the pins is followed by the packet's first beat on ``sw<i>`` within 9
cycles, and the beats follow on consecutive cycles, with the exception given
in section Known misses. An unloaded lookup puts its request on ``arb<i>``
within 16 cycles of the first beat on ``link<i>``. The testbench measured 8
cycles from grant to data and 15 cycles from first beat to request with one
retry (function run on commit 4a2f09d), and 16 cycles, at the limit, once the
spine was re-pipelined (commit f4d0c90). One VL of a port keeps line rate
with two-beat packets while the arbiter grants within about 5 cycles of the
request at the pins, since a VL has four requests to use (the specification,
section Requests, tags and credits).

Clocking
--------

``clk`` enters on the south edge under the spine. The group's tree drives the
spine and the four partitions from there. Its insertion delay, and the skew
at the registers that the budgets count from, will be given with the
Liberty views and are not yet measured. The router's clock must reach the
group's pin early by that insertion delay, so that the group's registers and
the link layer's, the arbiter's and the switch core's stay within the budgets
above. Scan shift runs at up to 200 MHz on the same pin, with ``scan_en``
high.

Power
-----

VDD and VSS arrive on an M8 and M9 mesh. The group is designed for feeds from
the router's bump array, each rail on a 50 um grid on M9, the two grids
offset by 25 um, about 81 points a rail over the block. The static IR limit
of 3% per rail holds from those points to each cell, 2.5% in the top and
0.5% inside each partition. The drop of the router's own grid up to the bumps
is not included. The macros take 160 mW (estimate), and the cells' power is
not yet measured.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - State
   * - GDS
     - ``ipp_group`` with the four partitions merged
     - not yet delivered
   * - LEF
     - abstract of ``ipp_group`` with its pins, power mesh and blockages up
       to M9
     - not yet delivered
   * - Liberty
     - one file per corner (SS, typical, FF), each written in its own session
     - not yet delivered
   * - Netlist
     - ``ipp_group`` with scan, and the ``ipp_port`` netlist
     - not yet delivered
   * - SPEF
     - one file per corner for the top and for each placed partition
     - not yet delivered
   * - SDC
     - modes ``func`` and ``shift``, with the budgets above
     - not yet delivered

The views will be built by the Makefile from a clean checkout. The
partition's abstract and its budgets are handed over as well, since the top
and flat timing use them.

Known misses
------------

The group is not signed off. These misses are known, and the specification,
section Known misses, gives their figures.

- Gaps on ``sw<i>``. When the arbiter reorders odd-length packets across
  VLs, a full write queue of the buffer can hold an egress read for a cycle.
  The packet then has a one-cycle gap, and later back-to-back packets leave
  a cycle later after their grant. Unit simulation saw up to 10 cycles from
  grant to data at the port pins. The top-level testbench has not seen it.
  Until it is fixed, the switch core's input should accept a gap inside a
  packet.
- Outline. The block is 720.792 um wide (2.55:1), not the 649 um (2.30:1) of
  the first plan, because the port strip grew from 126.144 to 144.288 um.
  The router's floorplan must reserve that width until the outline is
  settled.
- Size. The port partition exceeds its sign-off size limit, and the group is
  about 3.5 times the requirements' estimate of 117,000 cells.
- Timing. The port partition meets 941.176 ps as placed (run P4, WNS +3.8
  ps). The latest group placement misses it by 25.2 ps in the spine (run
  G5). No clock tree or routing has been run.
- Tests. On commit da88f67 the benches catch 25 of 30 mutants over all
  modules, one short of the bar, and each survivor needs a better test.

Not yet delivered
-----------------

- Every layout view above, and the placed north pin coordinates.
- The clock insertion delay and skew of the group.
- Timing, IR drop and power figures, which will come from the routed group
  and the workload's activity.
