P30: the key store's clocks kept off the filters
================================================

The partition's global route of run P27 left 180 overflowed edges, and the
IR pairs of P29b and P29 left 491 and 741, all over filters 2 and 3, at the
key store's gated clock nets. This record traces those nets to the placement
and the tree, and judges the fix at global route on P27's placement (P30a,
P30d) and with the IR pairs on P29's placement (P30b).

Cause
-----

Placement sets the key store of ``port_lookup`` bit by bit. The 32 entries'
flops of one bit share their data input (``lk_req_key``) and feed the same
read multiplexer, so a bit's 32 flops stand together, and about ten bits
stand in the 8 um channel between filters 2 and 3, with the read
multiplexer and ``u_lookup.replay_key`` beside them. On P27's placement
317 key flops stand in that channel, nine to eleven of every entry, and the
rest of each entry stands east of filter 3 or under the filters. Every entry
gate's registers therefore lie on both sides of filter 3::

  u_lookup.g_key[0].key[23]  SDFHx1  (71.5, 66.0)   D: lk_req_key, 36 loads
  u_lookup.g_key[0].key[31]  SDFHx1  (71.9, 56.0)
  u_lookup.g_key[0].u_gate.u_icg   ICGx2   (102.5, 54.5)

The clock-tree stage copies a gate for each 40 um square that holds 16 of
its registers. An entry has fewer than 16 registers in the channel, so they
joined the gate east of the filter, and the tree builder, which clusters
sinks by distance and does not see macros, hung them on leaf buffers at
x 100 um. The split at SRAM columns of the P28 record did not help the key
store, because an entry has no square with 16 registers at all, and the
gate then stays whole. On P27's tree 81 clock nets had pins on both sides
of a macro within its height, 43 of them the key store's leaves across
filter 3, and 38 others, 13 of them across the same filter and the rest
across the buffer macros.

Fix
---

Two changes to the clock-tree stage (``flow/cts.tcl``):

- A gate's registers in each channel between two macros get a copy of their
  own before the squares are made, also when they are fewer than 16. The
  open area keeps the squares as before.
- After the tree, after the SRAM clock buffers and after the last clock net
  repair, every clock net with pins on both sides of a macro within its
  height has the sinks on the side away from its driver moved to a
  ``BUFx8`` fed from the same net and placed 1 um past the nearer end of
  their channel, where the router reaches them round the macro. The tree's
  buffers are legalized first, since some stand over a macro until then.

Trials on P27's placement
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Gate copies
     - Latest branch (ps)
     - Clock nets across a macro
     - Result
   * - P27
     - 141
     - 434.4
     - 81 (43 key store)
     -
   * - P30a, every gap between macros apart
     - 252
     - 507.0
     - 0
     - key flops under the filters became one gate apart from those east
       of filter 3, spread over 90 um, 170.6 ps clock slew at TT
   * - P30c, as P30a with the squares kept in every part
     - 629
     - 558.2
     - 0
     - 4,860 branch delay buffers, rejected
   * - P30d, channels only apart
     - 190
     - 464.9
     - 0
     - committed form

A first form of P30a also set each channel copy at the channel's end. It
left five crossings, where the legalizer put a tree buffer on the far side
of a macro only after the split, and it gave the same latest branch, so it
was dropped. The counts are from the clock-tree databases, counting a net
when it has a pin on each side of a macro (with its 2 um halo) and both pins
within the macro's height.

Judgement at global route
-------------------------

P30a ran the route stage in full, with its 30 congestion iterations and the
setup repair::

  [INFO GRT-0096] Final congestion report:
  Total          4418796       1866022           42.23%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1288389 um

.. list-table::
   :header-rows: 1

   * - Figure
     - P28 (P27's tree)
     - P30a
   * - Overflowed edges after 30 iterations
     - 180 (M4 41, M5 137)
     - 0 (none left after iteration 26)
   * - Wire length after global route (um)
     - 1,307,190
     - 1,288,389
   * - Setup WNS / TNS before repair
     - -241.5 ps / -238.9 ns
     - -151.5 ps / -115.4 ns
   * - Setup WNS / TNS after the stage's repair
     - -109.5 ps / -62.5 ns
     - -28.2 ps / -0.82 ns
   * - Hold WNS / TNS (not repaired there)
     - -179.7 ps / -30.8 ns
     - -194.9 ps / -3.4 ns
   * - Tree stage setup / hold WNS
     - +0.2 / -45.5 ps
     - -13.0 / -48.4 ps

The worst path left after P30a's repair is ``link_valid`` into the enable of
``u_rx.u_data_gate``. P30d was judged by the clock study's measure, a global
route of three iterations on the tree database (the overflow after three
iterations is not the stage's figure):

.. list-table::
   :header-rows: 1

   * - Tree
     - Overflow, 3 iterations
     - Clock-pin slew at TT, worst (pins over 60 ps)
     - Port skew at SS, all / without ``u_parse.pkt_*``
     - Mean latency at SS (ps)
   * - P27
     - 5,643
     - 80.8 ps (17)
     - 101.8 / 89.9 ps
     - 432.6
   * - P30a
     - 4,753
     - 170.6 ps (61)
     - 86.9 / 55.1 ps
     - 499.1
   * - P30d
     - 4,259
     - 56.1 ps (0)
     - 94.6 / 68.8 ps
     - 456.2

P30d's tree met setup (+0.9 ps) and left hold at -43.3 ps, against +0.2 and
-45.5 ps for P27, with 291 gates, 2,770 clock buffers and 30,358 um2 of
cells (P27: 242, 2,800 and 30,265 um2). Its port skew without the class
flops comes from three ``u_rx.rx_data`` registers (+68.8 ps) and the
configuration write pins (+55.1 ps).

P30d then ran the route stage in full from its tree database. Global
routing left no overflowed edge after iteration 26 (1,282,575 um of wire).
Before the repair setup read -145.8 ps (TNS -127.6 ns), and the repair
expected -61.3 ps, but the stage's report after the incremental route reads
-178.1 ps (TNS -1.81 ns, hold -87.8 ps). The worst path is
``link_data[131]`` to ``u_rx.rx_data[131]``, whose flop stands at the top of
the channel between filters 2 and 3 (71.7, 66.8 um), 65 um above its port
buffer. The net's guides run 380 um, round the crowded channel::

  1   45.9  298.8   60.1 1192.2 ^ input260/Y (BUFx2_ASAP7_75t_L)

.. list-table::
   :header-rows: 1

   * - Figure
     - P28 (P27's tree)
     - P30a
     - P30d
   * - Overflowed edges after 30 iterations
     - 180
     - 0
     - 0
   * - Setup WNS / TNS after the stage's repair
     - -109.5 ps / -62.5 ns
     - -28.2 ps / -0.82 ns
     - -178.1 ps / -1.81 ns

So the crossings are gone and the total slack is better by a factor of 30,
but P30d's worst path is 69 ps worse than P28's. The key store's bits in the
filter channel remain the cause of the channel's crowding.

IR pairs on the new tree (P30b)
-------------------------------

P30b is P30d's stage with the IR pairs of the P28 record, placed from the
power grid. Its placement is P29's (+0.9 ps, hold -3.3 ps). The far-side
buffers of the P28 record's clock study were added after the split in the
same run and found no register across a macro from its leaf, so they are not
kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree WNS / hold (ps)
     - Clock nets across a macro
     - Overflowed edges after 30 iterations
   * - P29b (IR pairs, P27's tree stage)
     - -60.0 / -8.6
     - key store's leaves over filters 2 and 3
     - 491 (M2 29, M3 58, M4 237, M5 167)
   * - P29 (IR pairs, study clock changes)
     - -38.2 / -6.1
     - as P29b
     - 741 (M2 120, M3 58, M4 300, M5 263)
   * - P30b (IR pairs, P30d's tree stage)
     - -6.7 / -46.1
     - 0
     - 289 (M2 40, M3 35, M4 44, M5 170)

The 289 edges lie at x 60 to 100 um, y 0 to 80 um, as before, but no clock
net is named at a gcell without capacity. 49 of the report's 108 entries
have no capacity, and 30 of those name one net, the select of entry
20 of the key store's read multiplexer, which runs from its flop east of
filter 3 to the multiplexer cells in the channel, straight over the filter::

  _004772_  OUTPUT u_lookup.fetch_select[20]  QN  (111.4, 60.1)
            INPUT  _107572_  OA22x2  B2  (77.2, 46.5)
            INPUT  place17824  BUFx2  A  (78.4, 42.5)

Every entry's selects reach every bit of the key, so the bits in the channel
draw the read multiplexer's selects of all 32 entries across filter 3
(``u_lookup.fetch_select`` and ``rsp_select``), as they drew the 32 clocks.
The 41 clock nets that the report names cross no filter (for example a leaf
of ``u_lookup.g_key[28]`` under filters 2 and 3).

After the electrical repair the worst path read -820.4 ps (TNS -175.9 ns),
from ``u_rx.rx_data[115]`` to the write data of half 1's macro 3, through an
``INVx2`` of 1,059.6 ps that the repair could not buffer::

  [WARNING RSZ-2021] cannot find a viable buffering solution on pin _085478_/Y after 1 rounds of buffering (no solution meets design rules)

The setup repair ran for 23 minutes without a report and was stopped, so
P30b has no figure after repair. The IR pairs stay out of the flow: their
placement still sets part of the key store in the filter channel, and the
key store's data nets then cross the filter where P27's placement happened
to route. Keeping the key store and its read multiplexer out of that channel
at placement is the next step, before the pairs are judged again.

P30d routed
-----------

P30d's global-route database then went through the committed detailed
route and the finish stage, without the ECO stage. The first attempt
stopped after iteration 1 because the build folder, seeded with the
database alone, had no reports folder for the router's markers; the second
ran all 64 iterations and kept three M4 shorts, at x 18.9 um and x 68.5 um
near the west edges of filters 0 and 2::

  [INFO DRT-0199]   Number of violations = 40150.
  [INFO DRT-0199]   Number of violations = 7476.
  ...
  [INFO DRT-0199]   Number of violations = 3.
  Total wire length = 1079519 um.

The finish stage read setup -143.9 ps at SS with TNS -6.8 ns (P28 before
its ECO: -99.5 ps, -62.2 ns) and hold -80.0 ps. The three shorts and the
worst paths were not traced, and P31's placement, which keeps the east
filter channel free, supersedes P30d's.

What was not checked
--------------------

- P30b's setup repair was stopped, and its clock slew and port skew were
  not measured.
- No run went on to the ECO stage or sign-off, and the IR figures of the
  pairs were not measured again.
- The count of crossings uses pin positions, not the routed guides.
- Hold is not repaired at global route, so the hold figures above are
  before any repair.
