Request path at line rate on one VL
===================================

The workload run gained fourteen setups (commit a8224f7): one VL a port
under bank contention, port 0 alone on one VL with grants 2 to 5 cycles
after each request, and all eight VLs in turn with grants 18 to 21 cycles
late. On the RTL of commit 55e6234 twelve of the fifteen fell below line
rate, the slowest at 318.1 lookups per 1,000 cycles. Two faults of the
egress's decision path were behind them.

- A normal request, one that reads the result RAM, was decided only while no
  read was open and a VL just taken sat out a cycle, so a VL's requests left
  at most one in two cycles, and about one in 2.4 while lookups wrote the
  RAM every other cycle. A VL whose lookups had finished ahead of their turn
  never caught up.
- A request slot was held from the decision until a cycle after the grant
  flop, d + 7 cycles through the RAM and d + 5 for a bypass, against the
  specification's loop of d + 3.

Fix
---

Commit 0f02749, with the launch's selects rearranged for timing in commit
fbf2c27:

- A decided request waits in a pair of prepared requests of its VL, and takes
  a slot only when its request flop is loaded. The grant at the port's grant
  input gives the slot back and can refill it in the same cycle.
- Reads of the result RAM queue two deep and use every cycle without a write.
- port_queue registers the candidate flags of the packet after each VL's
  pointer too, so a VL can be decided in consecutive cycles.
- Up to four results of lookups done ahead of their turn are held in flops
  and never written to the RAM. With the first two changes alone, one VL a
  port at grant delay 1 read 471.9, because every request of a VL that had
  fallen behind read the RAM while its lookups wrote it.

The unloaded latency stays at 13 cycles without a retry and 16 with one.

Figures
-------

Slowest port in lookups per 1,000 cycles, ``signoff run --only design,bench``
on each commit:

.. list-table::
   :header-rows: 1

   * - Setup
     - 55e6234
     - 0f02749 and fbf2c27
   * - All eight VLs at random, grant delay 1
     - 500.0
     - 500.0
   * - One VL a port, grant delay 1
     - 396.2
     - 500.0
   * - One VL a port, grant delay 5
     - 318.1
     - 487.5
   * - Port 0 alone, cache hits, grant delay 2, 3, 4, 5
     - 391, 400, 360, 333
     - 500 in all four
   * - Port 0 alone, probes, grant delay 2, 3, 4, 5
     - 500, 500, 332, 323
     - 500 in all four
   * - Eight VLs in turn, grant delay 18, 19, 20, 21
     - 406.9, 398.8, 386.2, 377.5
     - 500.0, 485.6, 478.1, 457.5

What is left
------------

The request loop at grant delay 5 for one VL, or 19 for eight, has no cycle
to spare, and delays 20 and 21 lie beyond the 11 data requests. The
workload therefore fails only on the setups with room, and counts the others
towards ``lookups_per_kcycle``, which reads 485.6 against the goal of 500.

The miss of one VL a port under contention is not in the request path. A
private copy of the testbench (not committed) counted port 0 over the same
window:

- ``link_ready`` never fell, but the link layer found the VL without credit
  23 times at grant delay 3 and 39 times at delay 5.
- The mean time from a first beat to its request at the pins was 31.2 cycles
  at delay 3, against 17.8 with eight VLs and 13 unloaded, because the VL's
  requests wait in order behind lookups that the banks delay. The probe
  credits were all taken in 35% of the cycles.
- A VL's 24 tags cover line rate while each is held at most 48 cycles, and
  31 cycles to the request, the grant delay, about 7 to the last read and
  the credit's return leave too little.

The same copy with grant delays 3 and 4 read 492.5 for one VL a port, so a
faster arbiter does not close it. More tags or probe credits for one VL
would change the interface's credits or the spine, and neither was tried.

The partition's mutant check left one new survivor,
``tag_route[following]`` stuck at 0 in ``port_queue`` (the flags of the next
packet from its stored result), with every run passing, since the held
results and the bypass stood in for most consecutive decisions. The workload
now ends with each VL of port 0 catching up after held grants (commit
1146f03): twelve requests read from the RAM must reach the pins within 17
cycles, which they do in 16, and with the mutation applied
(``tests/cases/request_next_resolved.patch``) they take 21. The partition's
check then caught 29 of 30.
