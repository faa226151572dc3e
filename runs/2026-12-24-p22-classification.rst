P22 and P23: the first beat classified at the pins, clock nets at normal spacing
=================================================================================

Runs P22 and P23 follow P20 (record ``2026-12-24-p20-partition.rst``), whose
setup after the tree and at global route missed at the key store's clock
gates, and whose detailed route left most of its violations in the key
store's band beside the east column.

RTL: the class of the first beat in flops (commit ecb94e9)
------------------------------------------------------------

In P20 the lookup request, the key store's 32 write enables and the pending
queue took the drop and VL classification of the first beat from
``rx_data`` through about eight levels of logic (the SL2VL multiplexer, the
hop-limit and LNH compares, the drop decision), after the wire from the
header's flops at the west end of the link pins to the lookup, 130 um east.
At global route that path missed by 257.9 ps at ``u_lookup.g_key[15]``'s
gate.

``port_parse`` now classifies the first beat from ``link_data[511:384]`` as
it enters the input flops, and holds the class (queue, credit counter, drop
and reason, lookup, VL15) in flops loaded with every accepted beat, like
``rx_data``. The SL2VL multiplexer reads a copy of the map kept in
``port_parse`` one cycle after the register, so that it can stand at the
pins. The lookup request is then ``rx_valid & rx_sop`` and a flop.

The SL2VL map now takes effect for a packet whose first beat is accepted
one cycle after the map's register is written; before, it took effect in the
cycle of the first beat's parse. The specification says so (section
Port partition).

Function checks on this RTL (``signoff run --only design,bench`` at both
levels): the same eleven testbench runs pass and ``line_rate`` fails on the
known egress-gap case at cycle 17566, as before; lookup latency 16 cycles,
lookups 500 per 1,000 cycles, retry probes 10.01%, grant to data 8 cycles.
With the reordering case of ``line_rate`` left out (a scratch copy of the
testbench, not committed), the group reads 99.94% of lines, 99.68% of
branches and 27 of 30 mutants caught (18 of 20 in control logic), and the
partition 99.91%, 99.79% and 28 of 30 (17 of 20), the figures of the open
items before the change. The survivors are the listed ones.

P22: header at the east end
---------------------------

P22 put the link and switch-core data pins in the order bit 0 west to bit
511 east, with the lanes reversed to match, so that the header entered
beside the lookup.

- First placement: the placer pulled the class flops to their loads in the
  queue, 160 um north, and the copy of SL2VL to the port's registers, 290 um
  north, and the path from ``link_data[500]`` missed by 305.4 ps at
  placement with the header at the west end, 199.3 ps with it at the east
  end.
- ``flow/place.tcl`` now fixes listed registers at the mean x of their pins
  through global placement (``pin_registers``). With the class flops and the
  copy at the header's pins, placement ended at -4.4 ps (TNS -8.3 ps).
- After the tree: -56.5 ps at ``link_data[500]`` into ``u_parse.pkt_queue``.
  The class flops' branch was clocked at 469.8 ps against a mean register
  clock of 536.8 ps at SS, 67 ps early, and their input budget is 380 ps.
  Hold read -47.8 ps at ``u_rx.rx_data[511]``, whose gated branch was
  clocked 66 ps after the mean.
- Global route overflowed 15,016 edges (M2 4,910, M3 2,073, M4 5,699, M5
  2,334), against 2,656 in P20. 8,126 of the overflowed edges have no
  capacity, and most lie over the filters (x 0 to 100 um, y 0 to 60 um): the
  key store followed its data, ``rx_data[255:192]``, whose pins moved 13 um
  west with the new order, into the filter channels, and its wires crossed
  the filters, where M2 to M4 are blocked. Clock nets of the key store's
  gates appear 4,910 times among the overflowed edges' nets.

P22 was stopped after global route. The pin order went back to the header
at the west end.

P23
---

P23 keeps the header at the west end, as in P20, with the class flops and
the SL2VL copy fixed at the header's pins, the clock nets at normal spacing,
and the class flops clocked four buffers (88 ps) late (``clock_late_registers``
in ``flow/cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Note
   * - placed
     - +2.0
     - 0
     - -8.2
     - P20: -0.4
   * - after the tree
     - -3.6
     - -0.007
     - -34.5
     - P20: -97.5 and +5.0; setup at ``link_valid`` into a copy of the
       receive stage's gate, hold at ``link_data[502]`` into
       ``u_parse.pkt_lookup``
   * - global route
     - -227.1
     - -69.5
     - -75.1
     - P20: -257.9, -83.9 and -72.6; setup at ``u_config.fifo_head`` into
       ``u_config.slot_data``, hold between entries of a write queue

The tree leaves setup within 4 ps, against 97.5 ps in P20: the key store's
gates and the pending queue now take the request from flops.

Hold at the class flops. The class flops' paths from one link pin spread
wider than the window between that pin's budgets, because the SL2VL
multiplexer's selects reach its last level in one gate and its first level
in four. Moving the flops' clock along the chain of late buffers on
``cts.odb`` (a measurement session at SS and FF) showed no place that meets
both:

.. list-table::
   :header-rows: 1

   * - Late buffers
     - Setup (ps)
     - Hold (ps)
   * - 4
     - +3.8
     - -35.7
   * - 3
     - -16.8
     - -22.0
   * - 2
     - -38.2
     - -7.8

``repair_timing -hold`` leaves these misses, since a cell at the flop's input
would delay the long paths too. A delay cell after the input buffer of each
such pin delays only that pin's paths, and each pin's own setup slack shows
how much it can take (``link_data[502]``: hold -35.7 ps, setup +72.8 ps).
``flow/input_hold.tcl`` does this; on ``cts.odb`` it added 23 cells.

Global route overflowed 10,140 edges (M2 6,604, M4 3,289), against 2,656 in
P20. A global route of the placed database alone, with the same script for
both (``global_route`` after ``pin_access``, three congestion iterations),
gave 7,311 for P23 and 2,739 for P20, so the placement, not the tree, made
the difference. The increase lies over the buffer macros of the north row
(x 40 to 113 um, y 180 to 260 um), on edges without capacity, among the
nets of the write queues and the buffer macros' data. The cell density of the
channels there, in bins of 20 um, changed little: 14 to 36% in P23 against
23 to 37% in P20 between the third and fourth columns, 30 to 41% against 23
to 40% between the first and second. What moved these nets over the macros
has not been found; the run changed the netlist (76 flops, the request from
flops) and the fixed places of the class flops, and global placement is not
stable against either.

P23 routed as a test: the flow's timing against sign-off
--------------------------------------------------------

P23's global-routed database was routed in a scratch folder with the
detailed router capped at three iterations, to give the finish stage and
sign-off one routed database to time (issue item 2). The router left 55,142,
8,754 and 7,576 violations after iterations 0 to 2, in 12.6, 11.6 and 8.5
minutes, at a peak of 19.7 GB (P20: 65,941 and 14,737 after the first two,
39.6 and 47.4 minutes, 43.2 GB). After the third, 1,218 markers lie in the key
store's band (x 100 to 120 um, y 0 to 80 um) and about 900 over the north
row's east columns (x 80 to 120 um, y 180 to 260 um); 2,925 are on M4.

The finish stage (``flow/finish.tcl``, which now reads its own extracted
parasitics at SS and FF) and sign-off's slack check read the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Finish stage
     - Sign-off
   * - Setup WNS at SS (ps)
     - -266.0
     - -266.0
   * - Setup TNS at SS (ns)
     - -92.9
     - -91.6 (2,324 of 38,206 endpoints)
   * - Worst setup path
     - ``u_config.fifo_head`` to ``u_config.slot_data[64]``
     - the same
   * - Hold WNS at FF (ps)
     - -65.2
     - -65.2 (319 endpoints)
   * - Worst hold path
     - ``u_queue.g_half[0].u_write_queue.g_entry[3].data[6]`` to
       ``g_entry[2].data[6]``
     - the same

The two now agree on this database to 0.1 ps on the worst path. Both path
reports are in ``excerpts/p23_flow_vs_signoff.txt``. On P18's database the
finish stage read +11.7 ps against sign-off's -265.9 ps because it did not
read its parasitics; that was found by reading the script and is now shown
fixed on a routed database. The worst setup path carries long wires
(a ``BUFx24`` repeater and an ``AO221x1`` with 143.5 ps behind it) that no
repair has yet seen after routing: the global-route stage repairs only the
electrical rules, and the ECO stage did not run on this test database.

Global route with more congestion iterations
--------------------------------------------

``flow/route.tcl`` stopped the global router after three extra congestion
iterations. On P23's placed database, the same global route with up to 30
reached no overflow after 14 iterations, in 8 minutes 47 seconds, for 2%
more wire (1,271,064 against 1,245,184 um). The 7,311 overflowed edges of
three iterations were therefore the router's cap, not a placement without
room. The partition now allows 30 iterations and the group 20.

P24: the tree with input-hold cells, global route with 30 iterations
--------------------------------------------------------------------

P24 reused P23's placement (commit dba9e51): the tree stage now adds delay
cells behind input buffers (``flow/input_hold.tcl``, 15 cells), and the
global router was allowed 30 congestion iterations.

- After the tree: setup -3.6 ps (TNS -6.8 ps), hold -12.2 ps (TNS -51.6 ps),
  against -34.5 ps of hold in P23.
- Global route: after 30 iterations, in 34 minutes, 976 overflowed edges were
  left (M2 389, M4 336, M3 125, M5 126). After the electrical repair the
  stage read setup -656.2 ps (TNS -226.0 ns) and hold -323.5 ps. The worst
  setup path, ``u_config.reg_port_lid[15]`` into
  ``u_egress.rewrite_data[463]``, has one wire of 1,053.8 ps, and the worst
  hold path a clock wire of 321.2 ps into a write-queue register: the
  router's extra iterations had taken those nets far around the macros.

The same tree database, routed globally in a measurement session and timed
with the global routes' estimates before any repair:

.. list-table::
   :header-rows: 1

   * - Congestion iterations
     - Overflowed edges
     - Wire (um)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - 3
     - 10,107
     - 1,300,337
     - -206.5
     - -86.1
     - -77.1
   * - 10
     - 1,393
     - 1,351,316
     - -305.1
     - -173.9
     - -215.7
   * - 30 (flow stage, after repair)
     - 976
     - 
     - -656.2
     - -226.0
     - -323.5

More iterations buy overflow with detours that the timing cannot pay for,
so the overflow is a shortage of room for east-west wires past the buffer
macros, which block M2 to M4, and not of router effort. The levels are back
at three iterations.

P24's detailed route was started on the 30-iteration routes, with their
976 edges of overflow and their timing, against the rule of starting only
with neither, to see how the router fares on routes without overflow. It
left 48,582, 7,612, 6,756 and 516 violations after iterations 0 to 3, then
fell slowly to 114 after iteration 16, rose to 368 and fell to 151 after
iteration 18 (``excerpts/p24_detailed_route.txt``), at a peak of 21.1 GB,
and was still running at the landing. Of the last 151 markers, 141 are
shorts on M4 at the edges of the north row's buffer macros, where the
macros' data pins and the wires that pass them meet, and against the supply
straps. Its routed database would carry the detours, so even a finished run
is a test of the router and not a candidate for sign-off.

Next steps
----------

- Room for east-west wires across the lanes: the 20 um channels hold the
  write queues of two lanes each at about the placement density, and
  everything else that crosses must use the filter gap, the 12 um between the
  buffer rows or the band above the north row. The floorplan needs more
  crossings (for example a second gap in each macro column, or macros turned
  so that their long side runs east to west), judged at global route with
  three iterations and with the timing of the global routes.
- Detailed routing at the macros' pins on M4 in the north row, where
  P24's router kept about 150 shorts for a dozen iterations.
- The ECO stage on a routed partition, to repair the long wires of the
  configuration and rewrite paths and the hold between write-queue entries.
- The class flops' hold window: 12.2 ps of hold left after the tree.
