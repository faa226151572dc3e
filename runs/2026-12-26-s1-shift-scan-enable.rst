S1: the scan enable timed in mode shift, and budgets from the stubs
=====================================================================

Mode ``shift`` held ``scan_en`` at 1 by case analysis and ``func`` holds it
at 0, so its tree to the scan flops, the clock gates' test enables and the
SRAM enable gates was timed in no mode, and its input budgets acted on no
path. Mode ``shift`` now leaves it free (both levels). In the same change the
partition's south and north budgets are taken from the path that the group
builds, a stub from the group pin to the partition pin, in place of a group
port buffer in the nearest channel (specification, section Partition port
budgets): 400 ps with a minimum of -20 ps on the link and scan chain pins,
490 ps and -20 ps on ``sw``, 2,020 ps and -20 ps on the chains in ``shift``,
and 5 fF on every output.

S1 is a trial on the current RTL (commit 55e6234), made to see what the free
enable does to shift timing: the partition's synthesis and floorplan stage
(18,160 flops swapped to ``SDFHx1``), then in a session of its own a global
placement without timing at a density of 0.55, ``buffer_ports`` and
``repair_design`` as in the placement stage, and a legalization. It has no
power grid, clock tree, hold repair or routing, and the chains are not
stitched. Timing uses ideal clocks and the placement's parasitics.

Unbuffered, the enable is one net of 18,262 loads (18,160 scan flops, 101
clock gates and one buffer to the eight SRAM enable gates), 19.1 pF with a
slew of 56 ns at SS. The flow must buffer it, and its placement stage does,
because it frees the enable before its design repair (record of P3). In S1
that repair puts 357 buffers on it, but as chains of ``BUFx24`` along the
strip rather than a tree: the last scan flops are 27 buffers from the pin,
1,923 ps at SS.

.. code-block:: text

   2300.0 2300.0 v input external delay
      1    2.6   13.7   30.0 2331.7 v input775/Y (BUFx8_ASAP7_75t_L)
     51   71.4   50.4   42.5 2374.2 v wire3835/Y (BUFx24_ASAP7_75t_L)
   ...
     59   72.5   55.8   84.6 4201.4 v load_slew3728/Y (BUFx24_ASAP7_75t_L)
                 84.0   21.9 4223.3 v u_egress.sw_data[496]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                             684.0   slack (MET)

.. list-table:: Mode ``shift`` on S1
   :header-rows: 1

   * - Figure
     - ``scan_en`` held at 1
     - ``scan_en`` free
   * - Setup WNS at SS (ps)
     - +3,704.4
     - +684.0 (``scan_en`` to ``SE``)
   * - ``scan_en`` to the SRAM ``ce_in``, setup and hold at SS (ps)
     - not timed
     - +1,780.8, +384.6
   * - Hold WNS at SS, FF (ps)
     - +11.2, -16.9
     - -9.1, -20.5
   * - Hold misses at FF
     - 47 endpoints
     - 1,325 endpoints
   * - Paths from ``scan_en`` missing hold at FF
     - not timed
     - none

With the enable free, shift times the functional paths too, and at FF its
hold misses are exactly those of ``func`` on the same placement: 474
endpoints from the link inputs (worst -20.5 ps at ``u_rx.rx_data[99]``),
833 between registers (worst -16.9 ps at a filter SRAM's ``we_in``, with no
hold repair in this trial) and 18 from spine-facing inputs (-0.3 ps). With
the earlier link minimum of 0, ``func`` had 110 misses from the link inputs
(worst -0.5 ps). So the new minimum asks the partition for about 20 ps more
hold delay on the link inputs, which the clock-tree stage's hold repair
must add, and the free enable adds no hold miss of its own. No false path or
multicycle follows for mode ``shift``: every path from ``scan_en`` meets a
single 5 ns cycle with its 2,300 ps budget.

The chains leave 684 ps at SS before any clock tree or routing, and the flow
never repairs setup from ``scan_en``, since its session cuts that setup at
the functional period. The group's enable tree, to about 9,400 scan flops in
the spine and the four partition pins, is built by the same repair and was
not placed here.

Checks run on this change:

- ``signoff run signoff/ipp_port.toml --early build/ipp_port/synth.v``: lock,
  exceptions, constrained and sdc PASS in both modes (41,457 timed
  endpoints).
- The same on S1's database (``--early build/ipp_port/se_placed.odb``):
  lock, placement, exceptions, constrained and sdc PASS (59,617 timed
  endpoints, the scan enable pins among them).
- ``signoff run signoff/ipp_group.toml --early build/ipp_group/synth.v``:
  lock, exceptions, constrained and sdc PASS, with no partition view yet.
- ``make flat-timing`` on both synthesized netlists (``FLAT_PARASITICS=none
  FLAT_CLOCKS=ideal``), in ``func`` and ``shift`` at SS and FF: every run
  fails on its missing parasitics, as it must. The link, ``sw`` and scan
  chain pins of all four copies meet their budgets by 20.0 ps each way, and
  ``scan_en`` arrives at 2,191.6 ps against 2,300 at SS. The 1,668 misses
  are all minimums of spine-facing outputs (worst -8.5 ps at
  ``probe_req_tag[4]``), since the group's hold is not repaired in a
  synthesized netlist.
- ``make flat-cases`` with the same netlists: the tight budget case is
  refused in ``func`` (``cfg_rsp_data[127]`` 82.8 ps against 50) and in
  ``shift`` (``scan_en`` 2,191.6 ps against 2,000), and the missing SPEF
  ends incomplete.

Unchecked: the clock tree, routing and extracted parasitics of either
level; the scan chains' pins, which are not stitched in S1; the group's
enable tree; flat timing with SPEF on these budgets.
