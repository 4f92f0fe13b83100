=====================================================================
release-1.2: the power recovery, both levels from a clean build
=====================================================================

Commit c503e7d holds release 1.2: ECO 1 folded into the RTL, and the power
recovery of Jolieta-TSORT Power Recovery, Release 1.2 (enqueue isolation at
the pins, one clock gate a register word, data gates behind the tile's
entry gates, event counters that carry into their upper bits, the tile's
tree clusters of 32 within 30 um, the tile kept in its released outline).
It was cloned into a new folder beside the locked limits and bench, with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there
with the default 8 threads and 8 sign-off cores: both levels synthesized,
laid out and streamed to GDS, the whole sign-off of the tile and the top
in turn, and every own check on the final netlists. It started at 06:05 UTC
and took 1 hour 12 minutes 36 seconds (4,356 s). The record it wrote is the
committed ``runs/signoff.csv``. The hand-off and the release bars ran on
the same build afterwards (section 4).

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
   PASS: idle 5.31 %, partial 28.95 % of full load, 16 memory enables low throughout the idle window
   PASS: idle 3.859 mW, full 72.637 mW within their goals
   PASS: every control output of tsort known in and after reset
   PASS: every control output of tsort_tile known in and after reset
   PASS: all 65 chains shift, longest 689 flops
   PASS: all 8 chains shift, longest 570 flops
   PASS: busiest copy 1 at 8.160 mW in the full workload, configured 8.600 mW
   PASS: SLVT is 0.00 % of cells, at most 25 %
   PASS: SLVT is 0.00 % of cells, at most 25 %

Lines of the top's sign-off:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 272 s
   PASS  ir           2 of 2 items passed, 931 s
   PASS  gatesim      20 of 20 items passed, 1036 s
   PASS  mutants      2 of 2 items passed, 2109 s
           note: survivor 2 (all): rtl/lane_refill.sv:136: 'launch_step != 3'd0' stuck at 1, in the logic of g_group[3].u_lane.u_input.window_load
   PASS  drc          3 of 3 items passed, 2202 s
           note: 77895 markers lie in 16 rules that stock blocks break too, and are not judged

The top's one surviving mutant is release 1.0's, proved equivalent by
``make formal-refill``. The tile's mutation check caught 30 of 30 and 20 of
20 with its stand-alone bench, 96.7 % and 95 % by the top's bench alone.

2. Power
========

The power check measured as for release 1.1: the locked bench's three
workloads over the same windows, on the final netlists with sign-off's
typical-corner extraction. Standard cells in mW, beside run release-1.1-2
(the top of ECO 1 with release 1.0's tile):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Full load
     - Partial
     - Idle
   * - tiles
     - 64.754 (80.394)
     - 17.206 (20.796)
     - 1.369 (0.889)
   * - top, own cells
     - 7.883 (10.190)
     - 3.821 (7.246)
     - 2.490 (5.887)
   * - standard cells
     - 72.637 (90.584)
     - 21.027 (28.042)
     - 3.859 (6.777)
   * - clock network, tiles
     - 19.726 (18.086)
     - 5.867 (5.102)
     - 1.256 (0.774)
   * - clock network, top
     - 2.734 (4.615)
     - 2.177 (3.688)
     - 1.993 (3.387)

Full load fell by 17.9 mW (19.8 %), partial by 7.0 mW (25.0 %) and idle by
2.9 mW (43.1 %); the goals were 87.9 and 4.3 mW. The busiest tile copy drew
8.160 mW at full load (10.070). The sign-off command's ``power_mw`` is
6.897 mW for the tile (8.595; goal 8.40) and 93.013 mW for the top
(107.59; goal 105.0). The tiles' clock network drew 1.6 mW more at full
load and 0.5 mW more idle: the data gates behind the entry gates are
clock-network cells, and the tile keeps its larger outline, so its tree is
longer for fewer cells. Their data flops and the hold multiplexers that the
gates replaced account for the rest of the tiles' saving.

3. Timing, skew, IR and area
============================

Each level's figures are listed below beside release 1.1's (tile of
release 1.0; the top of ECO 1 and, where it differs, release 1.0's top).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Tile
     - Top
   * - setup at SS (ps)
     - +56.8 (+75.2)
     - +42.5 (+14.7; release 1.0 +38.8)
   * - hold at SS, func (ps)
     - +26.9 (+23.4)
     - +15.8 (+7.6)
   * - hold at FF, func and shift (ps)
     - +7.5 (+3.7)
     - +7.4 and +5.2 (+2.9)
   * - flat timing across both levels (ps)
     - --
     - setup +41.9 (+14.9), hold +5.2 (+2.9)
   * - clock skew (ps)
     - 15.0 (16.3)
     - 47.2 (65.6; release 1.0 38.3)
   * - clock latency at SS (ps)
     - 200.9 (174.2)
     - 403.8 (423.7)
   * - static IR, VDD and VSS (%)
     - 0.129, 0.163 (0.223, 0.259)
     - 1.304, 1.257 (1.524, 1.466)
   * - synthesized cells
     - 17,984 (20,332)
     - 23,593 (23,836)
   * - placed cells
     - 19,933 (22,267)
     - 32,846 (31,651)
   * - cell area (um2)
     - 3,403.6 (3,769.3)
     - 5,063.0 (5,247.0)
   * - die (um)
     - 111.24 x 56.70 (same)
     - 480.06 x 158.22 (same)
   * - stock-class DRC markers
     - 9,945 (9,989)
     - 77,895 (79,198)

The tile gave 18.4 ps of setup slack to the data gates, whose enables come
from the key comparators and meet the inner gates one gate delay before the
data flops' clock; that slack bought most of the tiles' 15.6 mW at full
load.
Its clock latency grew by 27 ps with the second gate level.

ECO 1's cost is gone. The slot-stall flag is now synthesized and placed
with its lane: in the sign-off's timing session at SS the flag's clock-gate
enables have about +160 ps or more and the flag flops +430 ps or more
(the session's report rounds to 10 ps), and the
top's worst setup paths, +42.5 ps, end at the lanes' key stage
(``key_slot``, ``virtual_time``), as in release 1.0. The skew is 47.2 ps
against the ECO's 65.6 ps.

4. Hand-off and release bars
============================

``make handoff RUN=release-1.2 COMMIT=c503e7d`` ran on the same build
(19 minutes): the views of both levels with their stand-alone SDC, their
read-back (pins of Liberty, LEF and netlist agree, 766 and 132; 12 sessions
pass, the top's functional mode at SS with +58.48 ps setup and +17.70 ps
hold at its ports), the power report, the integration tables and both
pictures. Its power check gave the same figures as the own check; the
committed ``doc/power.rst`` is written from that log by the generator of
commit d097f29, which adds run release-1.1-2's figures beside.

``make signoff-release`` was first started beside the hand-off and stopped
at once, since both makes rewrote the same content stamp; it then ran alone
after the hand-off (61 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1321 s
           note: survivor 10 (all): rtl/tile_entry.sv:46: 'insert & left_valid' stuck at 1 in '!rst_n | (insert & left_valid)', in the logic of g_entry[5].u_entry.u_gate.enable
           note: survivor 97 (control): rtl/tile_entry.sv:46: 'pop & valid' stuck at 1, in the logic of g_entry[98].u_entry.u_gate.enable
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tsort_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS tsort: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5. What was not run or not met
==============================

Nothing of the sign-off failed and ``tb/pending`` is empty. The tile's
release bars still count the top's bench alone, so its two entry-gate
mutants stay counted as survivors there. The memory has a typical-only
view. The power check's bad input is weaker than release 1.1's (judged at
5 % idle, review row R36).
