=====================================================================
release-1.3: the area recovery, both levels from a clean build
=====================================================================

Commit 9c628f7 holds release 1.3: release 1.2's RTL and settings with the
tile's core taken again from its synthesized area at 52 % starting
utilization, the memories' pin edges placed 15 nm past an M3 track, the
spine sized for the tile pins that cross the memory pairs, margins on the
M5 track grid, and the top's IR supply points generated from its bump list
(Jolieta-TSORT Specification, section 7; runs area-trial-1 and
idle-tile-1). It was cloned into a new folder beside the locked limits and
bench, with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there with the default 8 threads and 8
sign-off cores: both levels synthesized, laid out and streamed to GDS, the
whole sign-off of the tile and the top in turn, and every own check on the
final netlists. It started at 10:49 UTC and took 1 hour 4 minutes 39
seconds (3,879 s). The record it wrote is the committed
``runs/signoff.csv``. The hand-off and then the release bars ran on the
same build afterwards, one after the other (section 5).

A start on commit ea6d214 (build t2's floorplan) was stopped during the
tile's sign-off when the review of the plan led to build t3. A start on
commit d1c36b6 stopped at the top's IR
check, which ran 805 s and then refused four of release 1.2's hand-listed
M9 feed points that lay beyond the narrower die (``power.sources: ['M9',
470.313, 75.0] lies on no wire of VDD``); every other check of both levels
had passed. The points are now generated from the top's bump list, and a
new own check compares them (section 4). A stand-alone IR check on an
equal build of the layout passed with the new points before the run was
started again.

1. Verdicts
===========

Both whole sign-offs passed and every own check passed.

.. code-block:: text

   SIGNOFF PASS tsort_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsort: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS: no empty tile entry took a gated clock edge in 3 runs
   PASS: every loaded driver is annotated, setup closes at the slow corner and hold at both, in every mode
   PASS: 92.55 % of flops behind a clock gate, at least 90 %
   PASS: 99.76 % of flops behind a clock gate, at least 90 %
   PASS: idle 4.72 %, partial 28.45 % of full load, 16 memory enables low throughout the idle window
   PASS: idle 3.416 mW, partial 20.582 mW, full 72.347 mW within their goals
   PASS: every control output of tsort known in and after reset
   PASS: every control output of tsort_tile known in and after reset
   PASS: all 65 chains shift, longest 691 flops
   PASS: all 8 chains shift, longest 570 flops
   PASS: busiest copy 1 at 8.139 mW in the full workload, configured 8.600 mW
   PASS: SLVT is 0.00 % of cells, at most 25 %
   PASS: SLVT is 0.00 % of cells, at most 25 %
   PASS: 81 supply points of build/tsort/reports/bumps.txt match signoff/tsort.toml
   PASS utilization: synthesized 2799.9 um2 on a core of 5374.8 um2 is 52.09 %, target 52 %
   PASS die: die 451.548 x 155.250 um (70103 um2), derived 451.548 x 155.250 um, limit 76000 um2
   PASS spine: spine 44.550 um (165.0 rows), derived 44.550 um
   PASS memory grid: 8 memories, 0 off the pin-edge and pin-height rules []
   PASS tile pins on tracks: 1056 tile pins, 0 off the top's M5 tracks
   PASS cross bands: up to 91 tile pins lie beyond their memory pair from their lane (82 to 91)

The floorplan check's bad input, the placed top with memory 4 moved 48 nm,
failed as it must::

   FAIL memory grid: 8 memories, 1 off the pin-edge and pin-height rules ['g_group\\[4\\].u_lane.u_sram.u_macro: edge 70.308 not 0.015 um past an M3 track']

Lines of the top's sign-off:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 244 s
   PASS  ir           2 of 2 items passed, 844 s
   PASS  gatesim      20 of 20 items passed, 940 s
   PASS  drc          3 of 3 items passed, 1918 s
   PASS  mutants      2 of 2 items passed, 2022 s
           note: survivor 2 (all): rtl/lane_refill.sv:136: 'launch_step != 3'd0' stuck at 1, in the logic of g_group[3].u_lane.u_input.window_load

The top's surviving mutant is release 1.0's, proved equivalent by ``make
formal-refill``. The tile's mutation check caught 30 of 30 and 20 of 20
with its stand-alone bench, 96.7 % and 95 % by the top's bench alone.

2. Power
========

The power check measured as for release 1.2: the locked bench's three
workloads over the same windows, on the final netlists with sign-off's
typical-corner extraction. Standard cells in mW, beside run release-1.2:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Full load
     - Partial
     - Idle
   * - tiles
     - 64.582 (64.754)
     - 16.817 (17.206)
     - 0.909 (1.369)
   * - top, own cells
     - 7.765 (7.883)
     - 3.765 (3.821)
     - 2.507 (2.490)
   * - standard cells
     - 72.347 (72.637)
     - 20.582 (21.027)
     - 3.416 (3.859)
   * - clock network, tiles
     - 19.872 (19.726)
     - 5.559 (5.867)
     - 0.796 (1.256)
   * - clock network, top
     - 2.709 (2.734)
     - 2.171 (2.177)
     - 1.995 (1.993)

Every workload draws less than in release 1.2: full load 0.29 mW, partial
0.45 mW and idle 0.44 mW. Most of the idle saving is the tiles' ungated
clock tree, which the smaller outline cut from 42 to 19 buffers a tile (run
idle-tile-1); each empty tile draws 0.114 mW (0.171). The top's idle figure
rose by 0.017 mW. The busiest tile copy drew 8.139 mW at full load (8.160).
The sign-off command's ``power_mw`` is 6.867 mW for the tile (6.897; goal
8.40) and 92.900 mW for the top (93.013; goal 105.0).

3. Timing, skew, IR and area
============================

The layouts equal builds t3 of run area-trial-1, figure for figure. Before
detailed routing the top's global route left one gcell edge one track
short (a clock leaf at the spine's north edge, as in release 1.2), its
tightest place 121 % over memory 3's pin edge and 1.1 % of the die above
100 %; the tile's tightest place was at 83 %. The router left no marker at
either level, and the flow read setup +31.8 ps and hold +6.3 ps at FF at the
top, +44.2 and +5.9 ps in the tile. Each level's sign-off figures are listed
below beside release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Tile
     - Top
   * - setup at SS (ps)
     - +59.1 (+56.8)
     - +40.7 (+42.5)
   * - hold at SS (ps)
     - +20.1 (+26.9)
     - +13.2 (+15.8)
   * - hold at FF, func and shift (ps)
     - +5.0 and +5.0 (+7.5)
     - +5.5 and +5.5 (+7.4 and +5.2)
   * - flat timing across both levels (ps)
     - --
     - setup +40.5 (+41.9), hold +5.5 (+5.2)
   * - clock skew (ps)
     - 10.1 (15.0)
     - 33.2 (47.2)
   * - clock latency at SS (ps)
     - 196.7 (200.9)
     - 427.7 (403.8)
   * - static IR, VDD and VSS (%)
     - 0.204, 0.249 (0.129, 0.163)
     - 1.394, 1.261 (1.304, 1.257)
   * - synthesized cells
     - 17,984 (17,984)
     - 23,166 (23,593)
   * - placed cells
     - 19,856 (19,933)
     - 32,407 (32,846)
   * - cell area (um2)
     - 3,368.9 (3,403.6)
     - 5,031.5 (5,063.0)
   * - core (um)
     - 103.68 x 51.84 (110.70 x 55.35)
     - --
   * - utilization at the start
     - 52.09 % (45.7 %)
     - --
   * - die (um)
     - 104.22 x 53.19 (111.24 x 56.70)
     - 451.548 x 155.25 (480.06 x 158.22)
   * - die area (um2)
     - 5,543 (6,307)
     - 70,103 (75,955)
   * - channels and spine (um)
     - --
     - 8.1 and 44.55 (8.1 and 40.5)
   * - stock-class DRC markers
     - 9,863 (9,945)
     - 71,869 (77,895)

The tile lost 6.8 ps of hold at SS and 2.5 ps at FF and gained 2.3 ps of
setup; at FF it keeps the flow's 5 ps hold margin. Its IR drop rose with
its current density (the same 6.9 mW over 12 % less area) and stays at a
third of its 0.6 %. The top's worst VDD drop moved over tile
``g_group[2].u_tile`` (9.76 mV). The top's skew fell from 47.2 to 33.2 ps
and its mean clock latency rose by 24 ps, the top's setup paths losing
1.8 ps. The top synthesized 427 cells fewer from the same RTL, against the
new tile's timing views.

4. The IR supply points
=======================

``signoff/tsort.toml`` now holds the top's M9 feed points between two
marker lines written by ``make power-sources`` from the power stage's bump
list: 27 bumps with a pad over the die, 81 points (release 1.2: 29 bumps,
87 points). ``make check-power-sources``, one of the own checks, fails when
the configuration differs from the build's list; on release 1.2's list it
fails (CI).

5. Hand-off and release bars
============================

``make handoff RUN=release-1.3 COMMIT=9c628f7`` ran on the same build
(17 minutes): the views of both levels with their stand-alone SDC, their
read-back (pins of Liberty, LEF and netlist agree, 766 and 132; 12 sessions
pass, the top's functional mode at SS with +34.67 ps setup and +13.55 ps
hold at its ports, release 1.2 +58.48 and +17.70 ps), the power report
(``doc/power.rst``, with run release-1.2's figures beside), the integration
tables and both pictures. Its power check gave the same figures as the own
check. Scaled to 1.25 times the full load, the two levels' drops add to
1.959 % (VDD) and 1.868 % (VSS) of the 3 % (release 1.2: 1.744 % and
1.738 %).

``make signoff-release`` then ran alone on the same build (58 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1132 s
           note: survivor 10 (all): rtl/tile_entry.sv:46: 'insert & left_valid' stuck at 1 in '!rst_n | (insert & left_valid)', in the logic of g_entry[5].u_entry.u_gate.enable
           note: survivor 97 (control): rtl/tile_entry.sv:46: 'pop & valid' stuck at 1, in the logic of g_entry[98].u_entry.u_gate.enable
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tsort_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS tsort: 30 passed; not applicable: frozen, antenna, rebuilt, faults

6. What was not run or not met
==============================

Nothing of the sign-off failed and ``tb/pending`` is empty. The tile's
release bars still count the top's bench alone, so its two entry-gate
mutants stay counted as survivors there. The memory has a typical-only
view. The power check's bad input is weaker than release 1.1's (judged at
5 % idle, review row R36). Hold at FF is thinner in the tile than in
release 1.2 (+5.0 ps against +7.5 ps).
