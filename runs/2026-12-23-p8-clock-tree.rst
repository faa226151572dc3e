P8 to P12: the partition's clock tree and its hold repair
=========================================================

The clock tree stage (``flow/cts.tcl``) builds the tree with the SRAM clock
pins taken off the clock net, hangs each SRAM back on the register tree, sources
the constraints again with ``clock_tree_built`` set, and repairs setup and hold
with SS and FF loaded together. Four runs decided how.

P8 joined each SRAM pin to the leaf net of the nearest flop on its clock.
Five macros landed on one ``BUFx8`` leaf up to 95 um away, 125 fF of pins on
one wire, and the macro clock arrived 217 ps after the leaf. Hold repair hit
its limit of 20% new cells and still missed by 259.5 ps.

.. code-block:: text

   79.0  503.4 ^ clkbuf_leaf_233_clk_regs/Y (BUFx8_ASAP7_75t_L)
  217.3  720.7 ^ u_queue.g_half[0].g_macro[0].u_ram.u_macro/clk (fakeram_256x128)
  [INFO RSZ-0032] Inserted 18208 hold buffers.
                -259.5   slack (VIOLATED)

P9 gives each SRAM a ``BUFx8`` of its own beside its pin, driven from the net
that feeds the nearest leaf buffer, so that the macro is clocked at the level
of the leaves. The SRAM paths then held, but hold repair still stopped at its
limit with 12,574 endpoints short. The registers' clock arrivals (mean of
early and late at SS) spread from 325 to 525 ps, with most between 350 and
475 ps. The tree builder balances the branches behind the partition's 101
clock gates against the free register tree only coarsely. The worst paths
were scan shifts from one gated branch to another, a flop's output straight
into the next flop's scan input, with 196 ps of skew between them.

P10 stitches the chains by clock net (``flow/scan.tcl``): flops behind one gate
follow each other, and a chain crosses from one branch to another only a few
hundred times instead of at almost every flop. Hold closed at its margin, but
the repair still added 17,727 buffers, most of them on data paths between
gated branches, such as the receive stage into the write queue entries.

P12 (the new outline of run P11) reached the repair's limit again (RSZ-0060,
20,526 buffers). The repair now may use the kit's delay cells ``HB1xp67`` to
``HB4xp67``, which the platform bars by default, and 40% of new cells. It then
needed 1,874 cells for 5,332 endpoints.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock
     - Chains
     - Hold cells
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - P8
     - nearest flop's leaf net
     - by location
     - buffers
     - 18,208 (limit)
     - -62.9
     - -259.5
   * - P9
     - own buffer at leaf level
     - by location
     - buffers
     - 17,308 (limit)
     - -39.5
     - -83.6
   * - P10
     - own buffer at leaf level
     - by clock net
     - buffers
     - 17,727
     - -39.5
     - +10.0
   * - P12
     - own buffer at leaf level
     - by clock net
     - delay cells
     - 1,874
     - -61.9
     - -4.1 (SS)

Unchecked: the skew between gated branches is still about 125 ps, and the
enables of the largest clock gates (``u_rx.u_data_gate``, the filter's hash
gate) miss setup because the gate is clocked about 190 ps ahead of the
flops it feeds. The gate then sees the link's input budget of 380 ps after
the mean clock arrival at the registers, which leaves 190 ps for the
enable's logic.
