Result RAM write slots, final segments and P59
==============================================

Two RTL faults of the port were mended in this round, and the partition was
laid out again on the mended RTL (runs P58 and P59).

Result RAM
----------

A VL that had fallen behind its lookups read the result RAM only in the
cycles that lookup writes left (``result_read = read_request &
~result_write``). At line rate lookups write one cycle in two, so the VL's
reads got one cycle in two with nothing to spare, and a run of writes after
the banks or the probe credits had held lookups back stopped its requests.
The testbench's new setup of the workload, one VL a port under bank
contention in four fixed arrangements of keys, showed it on the RTL of
commit 55b0451::

    BENCH FAIL: one VL a port under bank contention, arrangement 3, grant
    delay 3: port 1 took 982 beats at the link pins in 1000 cycles, and 4
    of 16 port windows fell short

Port 1 took 985, 991, 991 and 982 beats in its four windows. The seeds of
the arrangements were chosen among 30 sets of four drawn the same way, of
which 12 fell short on that commit, in a private copy of the testbench.

Commit 942e33b gave the read the RAM first and put a result that met a read
in one of four write slots. After the clock tree of P58 (placement of that
RTL, +5.4 ps... see the table) the worst path read -27.6 ps at SS, from the
lookup's compare through the new select of the write data into the RAM's
``wd_in``, since a result could still be written in the cycle it was done::

    u_lookup.local_head[0]$_SDFFE_PN0P_/CLK   494.8
    ...
    u_queue.u_result_ram.u_macro/wd_in[21]   1352.9 arrival

Commit 8e0b5fd puts every result into a slot, and the RAM is written only
from the oldest slot, so the write data comes from flops. Every port then
takes 1,000 beats in every window of the new setup, with the run's seeds 1
to 4 and, in the private copy, with each of the 30 sets. The coverage check
showed that no run read a result from a slot or replaced one, so
``bank_flows`` gained a setup that does both (13 slot reads and 3
replacements a port), and ``tests/cases/result_slot_read_missed.patch``
(no slot read) fails it with ``port 0 VL 1 packet differs from byte 3``.

Segments
--------

The egress pushed a segment at a packet's last beat whether or not the
4-entry segment queue had room, and ``port_fifo`` took a push into a full
queue by overwriting its oldest entry. The segment queue case, now the first
part of ``blocked_vls`` in eight fixed arrangements, failed on commit
55b0451 with::

    BENCH FAIL: port 0 VL 1 holds credit for 1 packets and 1 cells, VL 2
    for 1 packets and 1 cells, 100 cycles after the port went idle in
    arrangement 0

A first trial let a segment grow to the packet's end instead of closing it
early. ``link_gaps`` and ``blocked_vls`` then failed on corrupted packets
(``port 3 VL 7 packet differs from byte 768``), because the egress stopped
feeding the cell cache while the ingress kept taking its cells, which the
early close exists to prevent. Commit 942e33b keeps the early close, which
waits for room in its 4-entry queue, and keeps the segment of a packet's
last beat with its tag, one a tag. ``tests/cases/final_segment_queued.patch``
sends that segment to the 4-entry queue again and ``blocked_vls`` refuses
it. Every ``port_fifo`` asserts that it takes no push while full.

With the mend, ``splice_turn`` stuck at 1 no longer loses a segment, so its
case no longer fails any run and was removed from ``make bench-cases``.

Function checks
---------------

``signoff run signoff/ipp_group.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 65ad0ff passes: all twelve runs, 99.94% of lines and 99.71%
of branches, 27 of 30 mutants and 19 of 20 in control logic. The survivors
are ``port_parse.v:86``, ``spine_config.v:247``, ``port_queue.v:501`` and
``port_queue.v:392``, all known before. ``bench_lookups_per_kcycle`` reads
488.1 (eight VLs in turn, grants 19 cycles late), and ``rtl_simulation_s``
36.1 s. ``make bench-cases`` refuses every case.

Layout
------

P59 is the RTL of commit 8e0b5fd with the clock tree of commit 9a71d08
(record "P58a to P58d: the partition's clock tree balanced by register
net").

LAYOUT_TABLE

What was not run
----------------

LAYOUT_NOT_RUN
