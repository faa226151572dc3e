P58a to P58d: the partition's clock tree balanced by register net
===================================================================

Sign-off of P57 failed three checks that come from the clock-tree stage:
port skew at SS (76.1 ps against 47.1 ps, 25 port registers over), clock
slew at TT (72.4 ps at ``u_filter.hash_enable[1]``) and static IR drop on
VDD (0.524% against the specification's 0.5%, at ``clkdelay_277``). The
trials below ran the clock-tree stage by hand on the placement of run P58
(new RTL), with 1 to 3 threads. All their figures are the stage's own, timed
with the placer's parasitics. The port registers are the 1,900 registers on
a path from an input or to an output, and their skew is taken against the
mean of all registers.

Causes
------

Port skew. The tree builder balances its tree, and then the long wire
repair and the split at macros add buffers inside it. The flow's branch
balance then padded each gate's registers, or each ungated leaf net, to
within 40 ps of the latest gate, so it never saw the spread inside a gate's
tree, and the mean of the registers sat 26.7 ps below the latest gate.
In P57 the latest gate was the copy ``u_rx.u_data_gate.u_icg_copy1``, fed
across the filters through three repair buffers (``BUFx6f``, ``BUFx4f``,
``BUFx6f``) and two side buffers, and its leaves behind a further repair
buffer (``wire20706``) were 25 ps later than its other leaves. After the tree
P57 read::

    port registers 464.7 to 527.8 ps at SS, mean of all registers 480.1 ps
    u_rx.rx_data[394]  clkside_6 max_length20676 max_length20675 clkside_5
                       clkbuf_leaf_73_clk u_icg_copy1 ... wire20706

which is 47.7 ps, and 76.1 ps once routed and extracted. On P58's placement
the unchanged stage (P58a) read 49.6 ps, at ``write_data[18]`` behind the
repair buffer ``wire21314``, and ``u_rx.u_data_gate.u_icg_copy3``'s port
registers spread from 418.0 to 478.1 ps.

Clock slew. ``repair_clock_nets`` takes any buffer that is not barred. In P57
a ``BUFx4f`` (``max_length20707``) drove the lone register
``u_filter.hash_enable[1]`` 51 um away, above filter 1, and the routed wire
read 72.4 ps at TT where the placement's estimate read under 37 ps.
P58a used 16 ``BUFx4f``, 82 ``BUFx6f`` and one ``BUFx3`` among its 132
clock repair buffers.

IR drop. The branch balance put 2,245 ``BUFx8`` in P57, because 373 of its
577 padded branches took four or five of them (88 to 110 ps) to come up to
the late copy of the data gate. These
cells toggle every cycle, and a ``BUFx8`` takes 0.63 fJ a transition for
about 22 ps at a light load, where a ``BUFx2`` takes 0.15 fJ for 19 ps
(Liberty at SS).

Fix
---

- ``flow/cts.tcl``: the clock net repairs, from the tree builder's to the
  last one, may use only the tree's buffers (``BUFx8``, ``BUFx12``,
  ``BUFx16f``).
- ``flow/cts.tcl``: the balance works on the nets that drive registers. A gate
  is padded by its latest register net, the arrivals are timed again, and
  every register net still early is padded ahead of its leaf buffer, or
  ahead of its registers with a leaf buffer last where the driver also
  drives other cells.
- ``flow/ipp_port/settings.tcl``: a window of 20 ps and ``BUFx2`` delay cells
  of 19 ps (18.8 ps measured at SS in P58d).

Trials on P58's placement
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latest (ps)
     - Delay cells
     - Result
   * - P58a
     - none
     - 479.9 (gate)
     - 1,314 ``BUFx8``
     - port skew 49.6 ps at SS
   * - P58b
     - tree buffers in the repairs, ``BUFx2`` cells, window 20 ps
     - 489.5 (gate)
     - 2,266 ``BUFx2``
     - stopped in the setup repair, superseded by P58c
   * - P58c
     - as P58b, balance by register net, the long wire repair after the
       split and also after the SRAM clock buffers
     - 599.3 (``clkside_net_15``)
     - 6,966 ``BUFx2``
     - rejected and stopped: the latest net stood behind a side buffer of
       the split after the repair, and the last repair added 20 buffers
       after the balance
   * - P58d
     - as P58c with the repairs in their old places
     - 525.9 (``net21327``)
     - 3,868 ``BUFx2``, 424 ``BUFx8``
     - committed

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - P58a
     - P58d
   * - Port skew at SS, TT, FF (ps)
     - 49.6, 39.4, 32.9
     - 19.7, 17.7, 17.5
   * - Mean register latency at SS (ps)
     - 451.3
     - 517.4
   * - Worst clock-pin slew at TT (ps)
     - 52.3
     - 41.0
   * - Delay cell energy a cycle, all and worst 5.4 um square (fJ)
     - 827, 17.0
     - 843, 9.5
   * - Hold buffers
     - 1,762
     - 215
   * - Setup and hold WNS at SS (ps)
     - -27.6, +5.0
     - -22.2, +5.0

P57's stage, read the same way, gave 1,412 fJ and 22.0 fJ in its worst
square. The energy is Liberty's rise power at SS, summed over the delay
cells. It counts neither their wires nor their place on the grid.

Not checked
-----------

No trial was routed, extracted or signed off, so the port skew, slew and IR
drop of a routed P58d are not known. In P57 routing added 28 ps to the port
skew and 35 ps to the worst slew. The 128 clock nets that reach a sink more
than 40 um away remain, most of them the wires from a driver to a side
buffer, which is where the routed slew can rise again. The mean register
latency rose by 66 ps, which the group's tree must follow, and the change
to the repairs also applies to the group's clock-tree stage, which has not
been run with it.
