The partition's closing ECO round (P47 to P54)
==============================================

Runs P47, P48, P50, P51, P52 and P53 each start from run P45's second-round ECO database
(P39's routed database through two ECO rounds of commit 8dacf49) and run a
third ECO round, the finish stage, the GDS, the views and ``signoff run
--record`` through make, where they were not stopped. Each section names the commit whose scripts made
it. The chain of the current commit from P39's routed database, three
rounds in all, has not been run: run P49, its first round, was stopped for
memory (below).

What undid the hold repairs
---------------------------

Run P46's full third round read -19.5 ps of hold at FF in the finish stage
and -12.3 ps at sign-off, on the link pins, although its repair stage had
repaired hold to its margin. The instances of P46's databases were compared
cell by cell (a script run on ``eco2.odb``, ``repaired3.odb`` and
``eco3.odb``):

- The route stage's setup repair resized 8 cells, all of them the hold
  repairs' delay cells: seven HB4xp67 (``hold25668``, ``hold25965``,
  ``hold26697``, ``hold26710``, ``hold26946``, ``hold26948``,
  ``hold26950``) and one HB2xp67 (``path_hold_1527056``) became BUFx2. Its
  first worst endpoint was ``u_parse.head_mapped_vl[2]`` at +2.7 ps against
  its 20 ps margin. No hold repair follows in that session.
- The repair stage's own setup sizing had resized 13 of the hold repairs'
  cells among its 32 (ten delay cells to BUFx2), and its hold repair that
  follows added 21 path-hold cells again.
- The route stage's slew repair added 42 buffers; one of their nets left
  P46's routing marker beside a macro.

A first fix (commit fe4d94d) fixed the hold repairs' cells with
``setDoNotTouch`` for the route stage's setup repair. Its trial (run P47's
first attempt, round 1 from P39's routed database) fixed 6,826 cells and
stopped after 25 minutes in the repair's first iteration with ODB-0370
(``Attempt to disconnect term A of dont_touch instance
path_hold_2626404``): the repair buffers nets that fixed cells load. That
change was taken out again.

The closing round
-----------------

Commit 38f6a40 makes the partition's third round a closing round
(``eco_closing_rounds`` in ``flow/ipp_port/settings.tcl``, named
``eco_hold_only`` in that commit): its repair stage moves no clock leaf
driver and repairs no setup, and its route stage repairs nothing and keeps
every net's guides for the detailed route.

P47: hold only (commit 38f6a40)
-------------------------------

- Repair stage: 76 endpoints missed hold; the resizer's hold repair took
  the worst from -29.8 ps to -23.2 ps, the path hold added 20 delay cells in
  6 passes, and the stage's own figures ended at +20.0 ps of setup and
  -12.9 ps of hold (72 cells added).
- The worst of the rest, ``u_parse.head_refused`` at -12.2 ps from
  ``link_data[387]``, is the pin's only path: every pin of that path has at
  most 44.7 ps of setup slack, short of the 54 ps that a BUFx2 (34 ps at SS)
  and the path hold's margin of 20 ps need (a timing session on the
  repaired database with the stage's extraction).
- Detailed route: 40,975 violations after the first iteration, then 7,778,
  6,506, 376, 126, 61, 16, 2, 2 and 1 from the 10th iteration to the 49th
  and last, in 25 min 20 s at a peak of 22.9 GB: an M2 spacing between
  ``net25028`` and ``u_queue.g_half[1].g_macro[1]`` at (38.87, 241.46) um.
  ``net25028`` runs from ``wire25028`` (BUFx3, a buffer of the slew
  repair in P45's first repair stage) north on M3 along the macro's west edge to ``_095720_`` above the
  macro's corner, and jogs on M2 to the track 27 nm from the edge, so the
  jog's via pad stands 13 nm from the macro.
- Finish stage: +15.1 ps of setup, -10.0 ps of hold (TNS -15.2 ps).
- Sign-off (``runs/excerpts/p47_signoff.txt``): 25 checks pass. Setup
  +12.4 ps at SS; hold +10.6 ps at SS and +10.8 ps at TT, and -3.2 ps at
  FF at ``u_parse.head_refused`` (1 endpoint). Routing holds the marker
  above; DRC passes. Electrical fails on 8 pins at FF, up to 0.3258 ns
  against 0.32 (``_135351_/C``).

The flow's figures and sign-off's stood apart in every run so far, setup 3
to 7 ps above and hold about 7 ps below: +20.0 and -29.8 ps in P45's finish stage
against +12.8 ps at SS and -23.2 ps at FF at sign-off, -19.5 against
-12.3 ps of hold in P46, and +15.1 and -10.0 against +12.4 and -3.2 ps in
P47. The extraction is not the cause: P47's sign-off SPEF and the finish
stage's SPEF are the same file but for their date lines, and so are the
repair stages' extractions with and without the platform's via resistances
set on the cut layers (P50 below), so the cut resistance that commit 099073e
set was taken out again by commit 28afd2b. The flow times all three corners
in one session and sign-off one corner a session; that difference has not
been traced further.

P48: path hold with 10 ps of setup, and the macro edge band (commit 6969784)
----------------------------------------------------------------------------

Two changes, each from P47:

- In a closing round the path hold keeps 10 ps of setup instead of 20
  (commit e1b7aff): nothing after it moves a cell but its own new nets,
  and the figures above put sign-off's setup about 7 ps under the flow's.
- For the detailed route of every ECO round, each macro's M2 obstruction is
  widened by one M2 pitch, 36 nm, and taken out again before the database
  is written (commit 6969784). Commit 0b60c6a widens the M3 obstruction too, after
  run P51 below: M3 runs along a macro's west and east edges as M2 along
  its south and north. The markers that the ECO's routes left came
  one at a time, each an M2 spacing to a macro (P41 beside
  ``u_filter.g_macro[1]``, P46 and P47 beside
  ``u_queue.g_half[1].g_macro[1]``). The macros' pins are all on M4, and no
  cell stands within 2 um of a macro (the halo; the nearest is 2.01 um off
  in P47's database).

Results:

- Repair stage: the same 76 endpoints and 20 path-hold cells in 6 passes,
  ending at +14.0 ps of setup and -6.1 ps of hold, at
  ``u_parse.head_refused`` from ``link_data[391]``, whose pin has 43.1 ps
  of setup, 0.9 ps short of a BUFx2 and the new margin.
- Detailed route: 41,115 violations after the first iteration, then 7,818,
  6,413, 462, 110, 57, 6, 4, 4, 1 from the 10th to the 16th (an M2 spacing
  of ``_015677_`` to the widened obstruction at (113.09, 260.12) um) and 0
  after the 17th, in 27 min 5 s at a peak of 23.1 GB.
- Finish stage: +11.8 ps of setup, -5.1 ps of hold (TNS -5.3 ps).
- Sign-off (``runs/excerpts/p48_signoff.txt``): every slack item passes:
  setup +4.2 ps at SS, hold +2.7 ps at FF (``u_parse.head_refused``),
  +10.2 ps at TT and +13.4 ps at SS. Routing passes. The pending rows
  ``ipp_port:slack`` and ``ipp_port:routing`` therefore failed as stale.
  Electrical fails on 13 pins at FF, up to 0.3312 ns (``_135366_/C``).

Slew at the far loads of net25056
---------------------------------

P46, P47 and P48 fail electrical on the same pins, the far loads of
``net25056``: ``wire25056``, a BUFx16f of the slew repair in P45's first
repair stage,
drives 68 loads, most of them C pins of OA211x2 cells on paths from
``u_queue.act_tag[0]``, over 31.6 fF of wire, with 7.6 ps
of slew at its own output and 0.3258 ns at ``_135351_/C`` at FF in P47
(a one-corner timing session with the sign-off SPEF). In P45's own route the
same pin read 0.309 ns at FF, so each new detailed route of the net moves it
across the limit. The finish stage read the same 0.331 ns in P48.

The closing round's slew repair in commit 099073e (run P50: 20 slew
violations, 10 buffers in 19 nets, the same as P46's third repair stage)
left the net as it was: repair_design times a net's wire from its own
estimate and not from the extraction. P50 was stopped in its detailed route
once this was found.

Commit 1027579 adds to the closing round's repair stage a buffer for every
net whose loads, timed from the extraction, exceed 80% of the Liberty's
320 ps limit: one BUFx6f halfway between the net's driver and those loads'
centre, driving them. A trial on P45's second-round database with the
stage's extraction buffered 20 nets, 40 of ``net25056``'s loads among
them; a tie net (``scan_out_tie_7``, 48 macro pins) is left out.

P51: the far-load slew buffers (commit 1027579)
-----------------------------------------------

- Repair stage: the slew repair found 20 violations and inserted 10
  buffers in 19 nets; the far-load repair then buffered 15 nets, 40 of
  ``net25056``'s loads among them (some of the 15 are new nets of the slew
  repair, timed without wires); the path hold added 18 cells in 6 passes;
  the stage's figures ended at +12.5 ps of setup and -6.8 ps of hold.
- Detailed route: 41,067 violations after the first iteration, then 7,696,
  6,523, 396, 92, 11, 7, 7, 9, 3 from the 10th to the 26th iteration and 2
  from the 27th to the 49th and last: ``net25028`` again, on the M3 track
  27 nm from the west edge of ``u_queue.g_half[1].g_macro[1]``, now jogging
  onto it at y = 233.15 um through the widened M2 obstruction (a short with
  it and an M2 spacing to the macro).
- Finish stage: no pin over a slew limit; hold -6.2 ps (TNS -8.2 ps);
  setup -23.3 ps at SS (TNS -43.6 ps), from ``link_data[501]`` into
  ``u_parse.head_mapped_vl[2]`` through ``path_hold_227032``, an HB4xp67
  of this round's path hold shared by 5 loads of the pin's branch, 110.2 ps
  at SS against the 82 ps that the path hold counts for one load. The path
  hold lets loads share a cell while the setup at its output keeps the
  margin, timed without the new net's wire; with 10 ps of margin instead of
  20 that estimate no longer covered the wire (an HB4xp67 shared by 13
  loads took 163 ps in run P40).
- Its sign-off run was stopped in its first minutes to give run P53 the
  memory.

Run P52 (commit 0b60c6a) took P51's repair stage and widened the macros'
obstructions on M3 as well as M2 for the detailed route (see the section
above on the band); it was stopped in its detailed route once P51's finish
stage showed the shared delay cell, since it carried the same one.

Commit 2bb7372 gives each path-hold cell of a closing round one pin.

P53: one pin a path-hold cell, and the M2 and M3 band (commit 2bb7372)
----------------------------------------------------------------------

- Repair stage: the same 20 slew violations and 10 buffers, 15 far-load
  buffers, and 41 path-hold cells in 10 passes, each on one pin; the
  stage's figures ended at +20.0 ps of setup and -6.8 ps of hold (120 cells
  added).
- Detailed route with 28 widened obstructions (14 macros, M2 and M3):
  41,036 violations after the first iteration, then 7,411, 6,333, 388,
  108, 53, 2, and 1 from the 8th to the 26th iteration (an M2 spacing of
  ``net16355`` to the widened obstructions at (113.09, 257.45) um, the same
  macro corner as P48's), and 0 after the 27th, in 25 min 22 s at a peak
  of 22.9 GB.
- Finish stage: +5.8 ps of setup at SS, at ``u_parse.head_mapped_vl[2]``
  from ``link_data[501]`` through ``hold26965`` (an HB4xp67 of an earlier
  round's hold repair, shared by 4 loads, 101.3 ps); -6.6 ps of hold (one
  endpoint); no pin over a slew limit.
- Sign-off (``runs/excerpts/p53_signoff.txt``): 27 checks pass, among them
  electrical (every slew), routing, DRC, LVS, clocks, IR, gatesim, rtl and
  mutants; only slack fails. Setup misses by 6.1 ps at SS on 2 endpoints
  (``link_data[501]`` into ``u_parse.head_mapped_vl[2]`` and ``[1]``, TNS
  -8.5 ps) and passes at TT (+108.2 ps) and FF (+160.8 ps); hold passes at
  every corner (+0.6 ps at FF at ``u_parse.head_refused``, +10.6 ps at TT,
  +9.3 ps at SS).

Against P48 the slew and the routing markers are gone and hold holds; setup
at SS moved from +4.2 to -6.1 ps on the SL bit's branch that carries
``hold26965``, one of the earlier rounds' delay cells shared by 4 loads,
which the closing round does not touch. The flow read +5.8 ps there: 11.9 ps
above sign-off, the widest gap of these runs.

What is left
------------

- Setup at the header flops from the SL bits: the branch from
  ``link_data[501]`` carries delay cells of several rounds' hold repairs,
  and the SL2VL multiplexer's selects reach its last level in one gate and
  its first in four, so the window between the pin's hold and setup is a
  few picoseconds wide at these flops.
- The gap between the flow's figures and sign-off's (3 to 12 ps of setup,
  about 7 ps of hold) on the same SPEF; traced below.
- The make chain of commit 2bb7372 from P39's routed database (two full
  rounds, then the closing round) has not been run through; P53 started
  from P45's second-round database, whose route stages could remove
  buffers (commit 8dacf49).

Memory
------

Run P49, the current chain from P39's routed database, was killed by the
kernel (exit 137) during its first round's detailed route at 20.6 GB while
the sign-off runs of P47 and P48 ran beside it. One detailed route and one
sign-off run fit in the 47 GB; a detailed route beside two sign-off runs
does not.

P54: setup sizing in the closing round (branch closing-setup, not merged)
--------------------------------------------------------------------------

A closing round that also sizes for setup on the extraction, as the full
rounds' repair stages do (commit 974390f on the branch ``closing-setup``,
with the pending row ``ipp_port:slack`` taken out for its sign-off in commit
5505bdf), was run on P45's second-round database like P53. Its repair stage
resized 36 cells from a worst of +20.0 ps to +21.6 ps in its own figures
and added 46 path-hold cells; ``hold26965`` was not among the resized
cells. The detailed route converged with no violation after 19
iterations. The finish stage read +7.2 ps of setup and -6.9 ps of hold.
Sign-off (``runs/excerpts/p54_signoff.txt``) passed 27 checks, as P53's,
and failed only slack: setup -5.0 ps at SS (3 endpoints, ``link_data[501]``
into ``u_parse.head_mapped_vl[2]``); hold passed at every corner (+0.9 ps
at FF). The change is not
merged: it moved the miss by 1.1 ps.

Why the flow's figures stand apart from sign-off's
--------------------------------------------------

The SDC times the link pins against ``at_mean_arrival clk``, which picks a
register clock pin at the moment the SDC is read, the one whose arrival
lies nearest the mean over the corners loaded, and names it as the input
delay's reference pin. On P54's final database, P54's sign-off SPEF and
the SS corner alone, the path into ``u_parse.head_mapped_vl[2]`` read:

- -4.97 ps with the SPEF read before the SDC (the reference pin's clock at
  500.12 ps), the sign-off's figure to the picosecond (-4.967 ps);
- -9.20 ps with the SDC read before the SPEF (504.35 ps);
- +7.2 ps in the flow's finish stage, which reads the SDC with SS and FF
  loaded and before its SPEF (487.9 ps).

So the flow and sign-off time the link pins from different reference pins,
12.2 ps apart at SS on this database: the offset is the choice of the
reference pin, made with other corners and without the parasitics, and not
the extraction. The flow's ECO and finish sessions should read the SDC once
the SPEF is loaded and choose the reference as sign-off does, one corner at
a time; that change and its run are not made.

