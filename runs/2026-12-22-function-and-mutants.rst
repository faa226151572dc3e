Function and mutant runs on commit 4a2f09d
==========================================

The first sign-off run of the function checks, on the RTL of 21:52, stopped
at elaboration, and eight of the twelve testbench runs failed when run on
their own. The RTL was caught between two edits of the port's internal
interface, with ``take_vl`` removed from ``port_queue`` but still connected in
``ipp_port``. The eight failures all came from packets whose last beat
held one byte (257, 193, 321, 3,393 and 3,905 bytes), which no InfiniBand
packet can have, because every packet is 4n+2 bytes long. The interface
specification, section Packets, now states that rule, and the testbench
offers only such lengths.

.. code-block:: text

   ERROR bench        0 of 1 items passed, 8 s
   ERROR design       11 of 12 items passed, 8 s
   %Error: /work/main/rtl/port_queue.v:969:23: Can't find definition of variable: 'take_bypass_any'
   %Error-PINNOTFOUND: /work/main/rtl/ipp_port.v:477:6: Pin not found: 'take_vl'

On commit 4a2f09d, which also carries the re-pipelined port of P4, the
function checks pass with all twelve runs, in 40 s of simulation. The
mutant check passes its thresholds.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - RTL of 21:52
     - Commit 4a2f09d
     - Goal
   * - lock
     - PASS
     - PASS
     -
   * - design
     - ERROR (no elaboration)
     - PASS, 14 of 14
     -
   * - bench
     - ERROR (no elaboration)
     - PASS, 15 of 15 items, twelve runs
     -
   * - ``bench_lookups_per_kcycle``
     -
     - 500
     - at least 500
   * - ``bench_retry_probe_pct``
     -
     - 11.15
     - at least 5.0
   * - ``bench_lookup_latency_cycles``
     -
     - 15
     - at most 16
   * - ``bench_grant_to_data_cycles``
     -
     - 8
     - at most 9
   * - mutants
     - not run
     - PASS, 26 of 30 caught, 15 of 20 in control logic, 1,010 s at 6
       threads
     -

The lookup rate of 500 equals the offered load. The workload offers
back-to-back 98-byte packets, two beats each, so one lookup every two cycles
is all a port can start, and the figure shows no margin above it. The spine's
unit simulation gives that margin (section Bank load of the specification).

The spine was re-pipelined after this run (commit f4d0c90), and a retry now
takes its budget of three cycles. The testbench's own runs on that spine gave
``lookup_latency_cycles`` 16, exactly at the limit, with lookups per 1,000
cycles 500, retry probes 11.3% and grant to data 8. No sign-off run of that commit is recorded here.

Nine mutants survived. Each needs a better test, and none has one yet.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Place
     - Mutation
     - Test that would catch it
   * - ``spine_bank.v:102``
     - ``active[0]`` stuck at 1
     - a probe of another port on the same bank and row, with a valid
       entry of the right length in slot 0
   * - ``port_fifo.v:24``
     - reset inverted in the egress hold queue
     - a reset in mid-traffic while grants wait in the hold queue
   * - ``spine_subtable.v:72``
     - a bit of the mask constant inverted
     - routes of lengths 62 and 63 against keys that differ just below the
       prefix
   * - ``port_queue.v:493``
     - ``sweep_last`` stuck at 0
     - all 256 cells used soon after initialization
   * - ``port_write_queue.v:50``
     - slot compare inverted
     - heavy odd-length traffic with egress reads that contend for a half,
       so that entry 3 of a write queue is reused
   * - ``port_config.v:64``
     - ``cache_clear`` stuck at 1
     - the lookup latency of repeated keys, since a cache hit's request
       leaves earlier
   * - ``port_egress.v:404``
     - ``rd_block`` stuck at 0
     - a full write queue that must hold an egress read
   * - ``port_egress.v:266``
     - reset of the outstanding counts inverted
     - a reset with requests outstanding, then traffic
   * - ``spine_context.v:443``
     - ``next_want_b`` inverted
     - a retry in which sub-table B must be read again

Unchecked. Coverage, gate-level simulation, scan shift and the four-state
reset run have not been run. The testbench does not change ``NUM_FILTERS``,
so the case of three filters is not simulated. It does not test a command
dropped because two already wait, the queue service order, or a change of
``PREFIX_LEN`` during traffic. Its arbiter model never reorders odd-length
packets enough to fill a write queue, so the egress gap of the specification,
section Known misses, is not seen at the top level.
