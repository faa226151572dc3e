Link hold in place of the egress read stall
============================================

The buffer halves carry exactly one access a cycle each when the link writes
and the egress reads at line rate. When the arbiter grants odd-length
packets out of their arrival order, one half is asked for 7 accesses in 6
cycles, and until now a full write queue stopped the egress read of that
half for a cycle. ``line_rate`` showed that case as a gap inside a packet on
``sw`` (run record "Egress gap at the group pins, and tests left from the
freeze").

Fix
---

The egress read never waits now. The link waits instead:

- ``port_write_queue`` raises ``crowded`` when it will hold 3 of its 4 beats
  in the next cycle, and ``port_queue`` passes either half's as
  ``link_hold``.
- ``port_rx`` drops ``link_ready`` in the next cycle. The beat accepted in
  the cycle of the decision still arrives, so a queue holds at most 4 beats.
- The egress lost its read stall and the two-entry queue of grants that
  waited behind a stalled read, since the arbiter's grant spacing now
  always finds the reader free.

The interface specification now lets ``link_ready`` fall in any beat, for at
most 40 cycles at a time (derivation in the specification, section Buffer
halves). The testbench checks that bound on every run, holds a refused beat
unchanged on the link pins, and prints each port's longest hold.
``line_rate`` gained a case of one-beat packets whose beats all lie in half 0,
granted one a cycle while the link offers a 4 KB packet.

The same RTL change loaded the first beat's class flops of ``port_parse`` in
every cycle, without an enable, so that ``link_valid`` left their paths
(run P34's worst path was ``link_valid`` to ``u_parse.pkt_drop_reason[1]``).
Every reader qualifies them with ``rx_valid`` and ``rx_sop``. In the layout
(run P36) the tree stage's hold repair then put delay cells on the link
pins' shared nets and the flops missed setup by 219 ps, so the next commit
gives them their enable back (run record "P36 to P39: the partition on the
link hold RTL and the new SRAM grid"). The command capture's
clock gate takes its enable from a new flop, ``capture_first``, on the
normal clock, where it came from the late-clocked ``pkt_vl15`` (P34's
second-worst path, into ``u_parse.u_first_gate``).

A review of the change worked its cases through cycle by cycle: overflow,
the hold's bound, deadlock against credits and requests, the grant spacing
without the grant queue, and the class flops without enable. It found no
functional fault. It asked for the link layer's side of the contract in the
interface specification and the integration notes (design review, row R22)
and listed an early grant, which the interface forbids, as R23.

Figures
-------

``signoff run --only design,bench,coverage,mutants -j 3`` on each level. The
checks fail only on their pending rows, which this change removes::

    FAIL  bench        15 of 16 items passed, 187 s
            fail pending/*: nothing fails under the pending row ipp_group:bench: remove the row
    figures: bench_lookups_per_kcycle=500 bench_retry_probe_pct=10.01 bench_grant_to_data_cycles=8 bench_lookup_latency_cycles=16

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 8a29600)
     - After
   * - Bench runs passing, each level
     - 11 of 12 (``line_rate``: ``sw_valid`` fell inside a packet)
     - 12 of 12
   * - ``lookups_per_kcycle``, ``retry_probe_pct``, ``lookup_latency_cycles``, ``grant_to_data_cycles``
     - 500, 10.01, 16, 8 (other runs)
     - 500, 10.01, 16, 8
   * - Longest hold of ``link_ready`` (cycles)
     - none outside reset
     - 4 in the reordering case, 10 in the one-beat case, 1 elsewhere
   * - Coverage, lines and branches, ``ipp_port``
     - stops on ``line_rate``
     - 99.91% (1,093 of 1,094), 99.79% (484 of 485)
   * - Coverage, lines and branches, ``ipp_group``
     - stops on ``line_rate``
     - 99.94% (1,569 of 1,570), 99.68% (621 of 623)
   * - Mutants, ``ipp_port``, all and control
     - stops on ``line_rate``
     - 28 of 30, 16 of 20
   * - Mutants, ``ipp_group``, all and control
     - stops on ``line_rate``
     - 27 of 30, 18 of 20
   * - Partition cells after synthesis, area (um2)
     - 26,636.95
     - 26,559.74

With ``tests/cases/link_hold_stuck.patch``, which keeps ``link_ready`` low for
64 cycles after any hold, the bench fails as it should::

    BENCH FAIL: port 0 link_ready low for 41 cycles in a row, more than 40

The four-state check still refuses its case with the new ready flop
(``tests/cases/link_ready_no_reset.patch``)::

    FAIL link_ready is x at cycle 5 (in reset)

Left open
---------

- Two new survivors at the partition and the group: the reader's step
  condition stuck at 1, which changes only registers that every grant loads
  again, and the slot compare of a write queue's last entry, which shows
  only once a queue holds four beats. ``line_rate`` then gained a case that
  fills a queue to four beats on every port, and with that compare
  inverted in a copy of the RTL (``tests/cases/write_queue_last_slot.patch``)
  it fails::

      BENCH FAIL: port 0 VL 0 packet differs from byte 0 (98 bytes, expected 98, own ICRC wrong, own VCRC right)

  A CI rehearsal of commit 6dc9046 then caught 27 of 30 mutants at the
  group and 19 of 20 in control logic.

- Gate-level simulation and the layout of the new RTL are not yet measured
  here. The partition's run on it is P36.
