=====================================================
closure-1: whole sign-off of both levels, clean build
=====================================================

Commit b41bb92 was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 PNR_THREADS=8`` ran
there. It synthesized both levels, laid out the tile, wrote its views, ran the
tile's whole sign-off, laid out the top, ran the top's whole sign-off and then
every own check on the final netlists. It started at 08:39 UTC and took
63 minutes with 8 jobs, of which the tile's sign-off took 16 minutes and the
top's 37. The final DEF and GDS of both levels were byte for byte those of
top-final-2, so the layouts are the ones recorded there and in
top-signoff-2, and so are the figures.

Report lines
============

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked copy beside that checkout, so nothing was compared)
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  electrical   13 of 13 items passed, 134 s
   PASS  slack        30 of 30 items passed, 134 s
   PASS  corners      11 of 11 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 136 s
   PASS  crossings    2 of 2 items passed, 214 s
   PASS  routing      6 of 6 items passed, 282 s
   PASS  equiv        5 of 5 items passed, 286 s
   PASS  rtl          5 of 5 items passed, 404 s
   PASS  exceptions   3 of 3 items passed, 443 s
   PASS  constrained  19 of 19 items passed, 443 s
   PASS  clocks       10 of 10 items passed, 443 s
   PASS  sdc          20 of 20 items passed, 443 s
   PASS  bench        12 of 12 items passed, 540 s
   PASS  coverage     3 of 3 items passed, 544 s
   PASS  power        3 of 3 items passed, 761 s
   PASS  gatesim      18 of 18 items passed, 796 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  drc          3 of 3 items passed, 835 s
           note: the deck ran on 36 of the die's 72 windows; --seed draws others
           note: 86716 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 952 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsort_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked copy beside that checkout, so nothing was compared)
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  electrical   13 of 13 items passed, 271 s
   PASS  slack        48 of 48 items passed, 274 s
   PASS  corners      11 of 11 items passed, 277 s
   PASS  crossings    9 of 9 items passed, 285 s
   PASS  macros       11 of 11 items passed, 390 s
   PASS  rtl          6 of 6 items passed, 465 s
   PASS  lvs          7 of 7 items passed, 518 s
   PASS  bench        13 of 13 items passed, 554 s
   PASS  clocks       16 of 16 items passed, 602 s
   PASS  constrained  19 of 19 items passed, 602 s
   PASS  exceptions   3 of 3 items passed, 602 s
   PASS  sdc          21 of 21 items passed, 603 s
   PASS  coverage     3 of 3 items passed, 609 s
   PASS  routing      6 of 6 items passed, 680 s
   PASS  power        4 of 4 items passed, 690 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  gatesim      18 of 18 items passed, 909 s
   PASS  mutants      2 of 2 items passed, 2114 s
   PASS  drc          3 of 3 items passed, 2223 s
           note: the deck ran on 157 of the die's 784 windows; --seed draws others
           note: 248027 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsort: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check reads not applicable because the clone has no locked limits
beside it. On the same commit, beside them, ``signoff run --only lock``
passed at both levels. The record check wrote each level's figures to
``runs/signoff.csv``, which is committed from this run.

Figures
=======

The main sign-off figures of both levels are listed below.

=============================  ==============  ==============
Figure                         tsort_tile      tsort
=============================  ==============  ==============
setup slack at SS              +74.4 ps        +59.3 ps
hold slack at SS               +29.4 ps        +17.1 ps
hold slack at FF               +8.2 ps         +7.5 ps
IR drop, VDD and VSS           0.21 %, 0.26 %  1.09 %, 1.59 %
IR drop limit                  0.6 %           1.8 %
DRC markers, judged            0               0
DRC markers, stock classes     86,716          248,027
power, full-load workload      8.60 mW         95.4 mW
clock latency, skew            172 ps, 17 ps   435 ps, 83 ps
port skew, clock slew at TT    9.9 ps, 33 ps   42.6 ps, 24 ps
die area (goal)                6,307 um2       75,955 um2
synthesized cells              20,332          23,816
coverage, lines                100 %           99.3 %
mutants, all and control       29/30, 19/20    29/30, 20/20
=============================  ==============  ==============

The own checks on the final netlists are listed below.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
gating                 tile 99.76 %, top 92.53 % of flops behind a clock gate
SLVT share             0.00 % at both levels
reset, four states     every control output known in and after reset, both levels
scan                   tile 8 chains (longest 570), top 65 chains (longest 689), all shift
power                  idle 7.40 %, partial 30.87 % of full load, memory enables low
flat timing            setup +58.9 ps at SS, hold +7.5 ps at FF, every driver annotated;
                       through tile pins +78.6 ps setup, +27.1 ps hold
=====================  ==============================================================

The first attempt
=================

A first clean run on commit e0d9fc0 passed both levels' sign-off, but the
own checks after it synthesized the top again and laid it out anew. The
top's synthesis named the tile's views as inputs only where they already
existed, so on the empty build folder it ran before they were written, on a
bare black box (24,017 cells by sign-off's count, against 23,816). Its layout signed off with
setup +32.8 ps and hold +1.1 ps at FF. Once the views existed, the own
checks' make found the synthesis out of date. The flat-timing check then
failed on 5,568 drivers without parasitics, since the sign-off's SPEF
belonged to the layout before. Commit b41bb92 makes the views a
prerequisite of the top's synthesis, and this run followed.

Stock-class DRC markers
=======================

The sign-off does not judge rules that the platform's own blocks break too.
``make drc-summary`` counts this run's markers by rule and by what lies
beneath them, per 1000 um2 of the windows that the deck checked (36 windows
of 3,153.7 um2 at the tile). The tile's counts are listed below.

==============  ========  ============  ===================================
Rule            Markers   per 1000 um2  Beneath
==============  ========  ============  ===================================
V2.M3.AUX.2     47,097    14,934        grid, via array VIA23 of the M2-M5 stacks
V4.M5.AUX.2     29,989    9,509         grid, via array VIA45 under the M5 straps
V5.M6.AUX.2     3,689     1,170         grid 2,009, signal vias 1,680
M1.S.2          2,239     710           cells
LIG.S.4-5       2,227     706           cells
M4.S.5          1,218     386           signal routing
others          257       81            cells, routing, grid
total           86,716    27,497        grid 79,165, cells 4,557, signal 2,994
==============  ========  ============  ===================================

At the top, 248,027 markers lie in the 157 windows (15,210 um2) that the
deck checked, 16,306 per 1000 um2. The grid carries 219,398 of them, cells
15,589 and signal routing 13,040. By grid shape, the largest are listed
below.

=============  ========  ============  ===========================================
Rule           Markers   per 1000 um2  Grid shape
=============  ========  ============  ===========================================
V7.M8.AUX.2    85,599    5,628         M7 to M8 via arrays under the 2.0 um M8 straps
V2.M3.AUX.2    63,488    4,174         M2-M5 stacks: tiles 56,584, top rails 6,904
V4.M5.AUX.2    51,083    3,358         M2-M5 stacks: tiles 36,007, top 15,076
V6.M7.AUX.2    14,836    975           M6 to M7 via arrays over the tiles' pins
V5.M6.AUX.2    14,412    948           every V5, signal 10,149, grid 4,263
cells          15,589    1,025         M1.S.2, LIG.S.4-5, V0.S.1 and others
=============  ========  ============  ===========================================


V2.M3.AUX.2 and V4.M5.AUX.2 want a via cut exactly as wide as its metal
across the metal's length. The M2 to M5 stacks under the tile's 0.408 um M5
straps put rows of cuts on M3 and M4 pads wider than the cuts, and every cut
is flagged. V5.M6.AUX.2 flags every V5 of any block, stock blocks included.

The platform's own block (gcd, built with the stock flow on a die of 6 %
utilization, so that it holds a grid) was checked with the same deck: 2,368
markers per 1000 um2 with its stock grid, 23,378 with the tile's grid, and
27,520 in the tile of tile-route-2. The tile's grid, not its cells, sets the
count.

A grid within the kit's rules that removes them was tried on the tile in a
scratch build: M5 straps of 0.216 um at a 1.35 um pitch, where the layout
tool picks the kit's bar via (one V4 cut as wide as the strap), and a cut
pitch of 0.18 um for the M2 to M5 stacks, which leaves two V2 cuts on the
edges of their M3 pad. Its figures are given below.

=============================  =================  =================
Figure                         tile-route-3 grid  trial grid
=============================  =================  =================
stock-class markers            86,716             9,989
V2.M3.AUX.2 and V4.M5.AUX.2    77,086             0
IR drop, VDD and VSS           0.21 %, 0.26 %     0.22 %, 0.26 %
sign-off drc and lvs           pass               pass
flow setup at SS               +64.9 ps           +64.7 ps
flow hold at FF                +9.9 ps            +6.4 ps
=============================  =================  =================

The trial grid was not taken into this closure, since only the tile's grid,
ir, drc and lvs checks had run on it. Run closure-2 took it, with a new tile,
new views and a new top signed off whole at both levels. At the top, M5 straps of 0.216 um would remove
about 22,000 more markers the same way; this was not run.

Not run
=======

The tile's whole sign-off on the trial grid, and a top on that tile. The
stock-class markers outside the deck's sampled windows (36 of the tile's 72
windows, 157 of the top's 784), which ``--seed`` would draw.
