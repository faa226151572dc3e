Egress gap at the group pins, and tests left from the freeze
============================================================

The testbench ran on the frozen RTL (commit f2841f3, no RTL change) with
``signoff run --only bench``, ``--only coverage`` and ``--only mutants`` at both
levels. Each run had its own output folder.

Cause
-----

Unit simulation of the port had shown one-cycle gaps on ``sw`` and 10 cycles
from grant to first beat. These appeared when the arbiter reorders
odd-length packets across VLs. We now reproduce the case at the group pins.
At the end of ``line_rate``, three-beat packets arrive on one VL, and their SLs
map them in turn to VLs 1, 3 and 5 (lone beat in half 0) and to VLs 2, 4
and 6 (lone beat in half 1). VLs 1, 3 and 5 are held until each port has
stocked 20 packets. They are then granted back to back at minimum spacing,
while the others wait and the link keeps writing. The scoreboard already
failed any first beat more than 9 cycles after its grant, and any drop of
``sw_valid`` inside a packet, on every run.

    FAIL  bench        14 of 15 items passed, 128 s
            fail run/test=line_rate: BENCH FAIL: port 0 sw_valid fell inside a packet,
            after: [cycle 17566] line_rate: port 0 sw_valid fell inside a packet

Every beat is written once and read once, in the half chosen when it
arrived. The accesses that a half must serve over any stretch of cycles are
therefore fixed, whatever the schedule. Reads of these packets take 2/3 of
half 0 while the link writes 1/2 to it, so the half is asked for 7/6
accesses a cycle for as long as the stock lasts. From the tags we estimate
a worst case of about 33 queued beats, against 4 entries.

Fix
---

No RTL fix was made. A start delay, a read ahead or a double read moves
accesses in time, but it does not change each half's total. A toggle per VL
still leaves the write side and route drops unbounded. Bounding the case
needs one of three things:

- write queues of about 33 entries (about 30,000 more flops, with wider
  store counters and a deeper store FIFO);
- an interface specification that allows the gap;
- a buffer with spare bandwidth.

We also tried grants spaced by the beat count rounded up to even, in the
testbench's arbiter only. That bounds each half to about three entries. It
also cut ``line_rate`` to 1,200 beats in 1,600 cycles of 162-byte packets, so
it breaks line rate. We measured the case in a copy of the RTL with 48-entry
queues, wider store counters and a store FIFO of 32. It passed, and the
queue of half 0 peaked at 9 entries. It peaked at 14 when the second group
was dropped (hop limit 1) instead of held. With ``WRITE_DEPTH`` 8 the case
still fails.

``config_and_drops`` now also sends two port register Sets with ``addr[11:8]``
not zero and reads the registers back. Each gets status 2 and writes
nothing. With ``tests/cases/model_register_high_address.patch`` applied, the
model accepts such a Set, and the run then fails at byte 33 of the response:

    BENCH FAIL: port 3 VL 15 packet differs from byte 33 (290 bytes, expected 290, ...)

Figures
-------

"Before" is the committed testbench of commit bd32df9. "After, case out" is a
measurement copy without the reordering case, because with the case in,
coverage and mutants stop::

    ERROR coverage     run test=line_rate of ipp_group_tb does not pass
    ERROR mutants      with no mutant on, run test=line_rate of ipp_group_tb does not pass

::

    | Figure | Before | After, case in | After, case out |
    | --- | --- | --- | --- |
    | Bench runs passing (group) | 12 of 12 | 11 of 12 (`line_rate` fails) | 12 of 12 |
    | `grant_to_data_cycles` | 8 | 8 (other runs), gap in `line_rate` | 8 |
    | `lookups_per_kcycle`, `retry_probe_pct`, `lookup_latency_cycles` | 500, 10.01, 16 | 500, 10.01, 16 | 500, 10.01, 16 |
    | Coverage, group, lines / branches | 99.8% / 99.4% | error | 99.94% / 99.68% (1,555/1,556, 620/622) |
    | Coverage, partition, lines / branches | 99.9% / 99.8% | error | 99.91% / 99.79% (1,079/1,080, 483/484) |
    | Mutants, partition, all / control | 28/30, 17/20 | not run | 28/30, 17/20 |
    | Mutants, group, all / control | 27/30, 18/20 | error | 27/30, 18/20 |
    | Twelve runs, wall time (one thread, -O1 build) | 13.0 s | about 13 s | about 13 s |


``spine_config.v:304`` is now covered. The points left are ``port_config.v:84``
(a ``default`` arm) and ``spine_config.v:171`` (the route arm, reached only by a
command that the port has already refused).

What stays open
---------------

- ``line_rate`` fails, so the bench check fails at both levels, and coverage
  and mutants stop on that run.
- Survivor ``port_config.v:128``: the top bit of drop counter 3 stuck at 0.
  The counters are read-only at the pins and clear only in reset, so the bit
  needs 2^31 drops (about 4 s at line rate, five days of simulation).
- Survivor ``port_queue.v:1079``: bit 2 of the reset value of ``send_mask``
  inverted. It changes only the order of credit messages after reset, which
  the interface specification leaves free.
- Other survivors, unchanged and without a new test: at the partition
  ``port_queue.v:565`` (``splice_turn``), ``:446`` (``list_three``) and ``:325``
  (``store_fire``). At the group ``spine_config.v:247``, ``port_queue.v:493``,
  ``:715`` and ``:384``, and ``port_egress.v:404`` (``rd_block``). The reordering
  case would catch the last one once it passes.
- Not run: gate-level simulation, and the partition's mutants with the case
  in. They would stop like the partition's coverage, which ends in an error
  on the same run.
