P20: partition with the designed clock tree, new grid and budgets
==================================================================

Run P20 rebuilt the partition from synthesis with everything of this pass:
the port budgets derived from the group's floorplan, the filters packed west
with the gaps between the macro rows kept free of cells (runs P19a to
P19d), placement density 0.55, the partition grid with extra straps over the
east column, the designed clock tree, and the router left to run to
convergence. The RTL is still that of commit f2841f3, and synthesis gives
the same 90,060 cells.

Clock tree
----------

The tree figures come from the flow's placement estimates after the tree
stage (a measurement session at SS and FF on ``cts.odb``), before routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - P19a (old tree)
     - P20
     - Target
   * - Port skew at SS / FF (ps)
     - 111.8 / 62.4 (269 registers over)
     - 30.8 / 19.5 (none over)
     - 47
   * - Register clock arrivals at SS (ps)
     - 316 to 510, mean 428.1
     - 373.0 to 440.7, mean 403.0
     -
   * - Worst clock-pin slew (ps)
     - 91.2 at TT, 183 pins over
     - 49.8 at SS and FF
     - 60 at TT
   * - Hold buffers
     - 8,049
     - 5,254
     -
   * - Setup after the tree (ps)
     - -11.2
     - -97.5 (TNS -3.41 ns)
     -

Setup after the tree misses only at clock-gate enables:

::

    u_rx.u_data_gate.u_icg_copy2   -97.5
    u_rx.u_data_gate.u_icg_copy4   -94.9
    u_lookup.g_key[9].u_gate.u_icg -92.9
    ...

The key store's gates take their enable from the header bits
``rx_data[511:384]`` through about eight levels of decode, and those bits
enter at the west end of the link pins, about 130 um from the key store. The
receive stage's gate takes ``link_valid``, which arrives 490 ps after the
mean register clock under the new budgets. The designed tree places each
gate beside its registers, where it is clocked 60 to 150 ps ahead of them,
and that time is lost to the enable. With the header bytes moved to the east
end of the link and switch-core pins, and the buffer lanes reversed to
match, the placed arrival at ``u_lookup.g_key[9]`` fell from 804.6 to 771.3
ps (a trial placement on four threads, P21a). That change needs the group's
pin order to follow, and it is not in P20.

Global route
------------

Global routing overflowed 2,656 edges (M2 1,532, M4 836, M5 157, M3 131),
against 2,135 for P19d's floorplan on the old grid and 4,995 in P18. With
the estimates of the global routes, setup read -257.9 ps (TNS -83.9 ns),
again at the key store's gates, and hold -72.6 ps. Detailed routing was
started with this overflow and this timing, against the rule of starting it
only with none and with timing nearly met, because no routed database of the
new floorplan, grid and tree existed to judge routing, the power grid and
the flow's agreement with sign-off.

Detailed route
--------------

The router's first five iterations left 65,941, 14,737, 13,376, 4,250 and
2,965 violations (P18: 65,320, 13,937, 12,314 and 4,563 in four), at a peak of 43.2 GB. The lower overflow at global route
did not carry over into fewer violations. They moved: 5,912 of the 14,737
markers now lie in x 100 to 120 um, y 20 to 80 um, the band beside the east
column that the packed filters opened, and most of the rest in the east
column around the result RAM (runs/excerpts/p20_detailed_route.txt):

::

    14737 markers
    [('Lef58EolKeepOut', 5372), ('Short', 3468), ('Metal Spacing', 3022), ...]
    [('M3', 5553), ('M2', 4353), ('M4', 3438), ('V3', 411), ('M5', 409), ...]

After the fourth iteration 3,199 of the 4,250 markers lie in that band
(x 100 to 120 um, y 20 to 80 um), 1,817 of them on M4.

The placer filled that band with 2,664 cells of ``port_lookup`` at 53%, the
density of the rest of the partition, but the key store's read multiplexers
(32 words of 64 bits) need far more wire a cell than the average. The next
step is to spread ``port_lookup`` there (cell padding or a lower density in
that band) rather than to open more room.

The detailed route was still running at the landing, in its sixth
iteration. The ECO stage, the finish stage and a sign-off run of P20 have
not run, so no routed timing, IR, DRC or LVS figure of this run exists.
