=====================================================================
release-1.1-2: release 1.1 with the tile's stand-alone bench
=====================================================================

Commit ccf9e41 adds the tile's stand-alone bench (``tb/tsort_tile_tb.sv``)
to the tile's sign-off as an extra bench, and nothing else that the build
reads: the RTL, constraints, layout scripts and ECO patches are those of run
release-1.1 (commit e349b11). It was cloned into a new folder beside the
locked limits, with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there with the default 8 threads and 8
sign-off cores: the tile and release 1.0's top synthesized, laid out and
streamed, the ECO patched, synthesized and laid out on that top, the whole
sign-off of the tile, the top and the ECO's top in turn, and every own check
on the final netlists. It started at 23:41 UTC and took 2 hours 1 minute 20
seconds (7,280 s).

Every figure equals run release-1.1's but the tile's mutation figures. The
record that the run wrote, ``runs/signoff.csv``, is unchanged byte for
byte, since the mutation and coverage figures are not recorded.

Report lines
============

The tile's whole sign-off ended as below. Its mutation check caught 30 of
30 mutants and 20 of 20 in the control draw, the two entry-gate mutants of
every earlier run (entry 5, ``insert & left_valid``, and entry 98, ``pop &
valid``, stuck at 1) among them.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 440 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  bench        12 of 12 items passed, 722 s
   PASS  drc          3 of 3 items passed, 1047 s
           note: 9989 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 1163 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsort_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Release 1.0's top ended as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2077 s
           note: survivor 2 (all): rtl/lane_refill.sv:136: 'launch_step != 3'd0' stuck at 1, in the logic of g_group[3].u_lane.u_input.window_load
   PASS  drc          3 of 3 items passed, 2144 s
           note: 78732 markers lie in 16 rules that stock blocks break too, and are not judged
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsort: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO's top ended as below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2388 s
           note: survivor 2 (all): .../tsort_eco1/src/rtl/lane_refill.sv:136: 'launch_step != 3'd0' stuck at 1, in the logic of g_group[3].u_lane.u_input.window_load
   PASS  drc          3 of 3 items passed, 2440 s
           note: 79198 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsort_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The surviving top mutant is the one that ``make formal-refill`` proves
equivalent (Jolieta-TSORT Own Sign-off Checks, section 6).

Figures
=======

The main figures of the three levels are listed below, from the sign-off
command at SS with 5 % derates unless stated.

=================================  ==============  ==============  ==============
Figure                             tsort_tile      tsort (1.0)     tsort_eco1
=================================  ==============  ==============  ==============
setup slack                        +75.2 ps        +38.8 ps        +14.7 ps
hold slack, SS and FF              +23.4, +3.7 ps  +7.6, +2.9 ps   +7.6, +2.9 ps
flat timing, setup and hold        --              +38.1, +2.9 ps  +14.9, +2.9 ps
IR drop, VDD and VSS               0.22, 0.26 %    1.52, 1.47 %    1.52, 1.47 %
stock-class DRC markers            9,989           78,732          79,198
clock skew                         16.3 ps         38.3 ps         65.6 ps
power, full load (sign-off, TT)    8.60 mW         107.59 mW       107.61 mW
standard cells, full load (check)  --              90.57 mW        90.58 mW
idle and partial share (check)     --              7.47, 30.95 %   7.48, 30.96 %
flops behind clock gates           99.76 %         92.53 %         92.55 %
scan chains, longest               8, 570          65, 688         65, 689
mutants, all and control           30/30, 20/20    29/30, 20/20    29/30, 20/20
coverage, lines                    100 %           99.29 %         99.30 %
ECO: cells added, removed, moved   --              --              250, 11, 0
ECO: nets rerouted                 --              --              750
=================================  ==============  ==============  ==============

The own checks all passed: gating, SLVT (0 % at every level), four-state
reset, scan (every chain of every level shifts), power and tile power for
both tops (busiest tile copy 10.070 mW against the configured 10.1 mW),
flat timing with the released tiles for both tops, and entry gating on the
RTL (176,896, 43,456 and 2,190,903 judged cycles, no violation).

Hand-off
========

``make handoff RUN=release-1.1-2 COMMIT=ccf9e41 PNR_THREADS=4`` then ran
on the same build (24 minutes, beside the release bars): views of the tile
and of the ECO's top, their checks, the power report, the integration
tables and the pictures. The views read back as below.

.. code-block:: text

   PASS view pins tsort: 766 signal pins (395 in, 371 out) and 2 supply pins agree in tsort_slow.lib, tsort_typ.lib, tsort_fast.lib, tsort.lef and the netlist
   PASS view pins tsort_tile: 132 signal pins (48 in, 84 out) and 2 supply pins agree in tsort_tile_slow.lib, tsort_tile_typ.lib, tsort_tile_fast.lib, tsort_tile.lef and the netlist
   PASS views tsort func slow: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +22.74 ps, hold +8.37 ps
   PASS views tsort func fast: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +275.11 ps, hold +1.64 ps
   PASS views tsort_tile func fast: 132 ports, timed 129, clock 1, case analysis 2, unread 0; setup +260.86 ps, hold +3.10 ps

All 12 read-back sessions (both levels, both modes, three corners) passed.
The regenerated tables and power report differ from run release-1.1's only
in the run and commit that they name, and both pictures came out byte for
byte the same.

Release bars
============

The release bars of the three levels then ran one after another on the same
build, each in its own folder under ``build/signoff-release`` (the commands
of ``make signoff-release``), and compared every recorded figure with
``runs/signoff.csv``. The tile's took 26 minutes, the ECO's 40 and
release 1.0's top's 41.

.. code-block:: text

   tsort_tile:
   PASS  mutants      2 of 2 items passed, 1562 s
           note: survivor 10 (all): rtl/tile_entry.sv:46: 'insert & left_valid' stuck at 1 in '!rst_n | (insert & left_valid)', in the logic of g_entry[5].u_entry.u_gate.enable
           note: survivor 97 (control): rtl/tile_entry.sv:46: 'pop & valid' stuck at 1, in the logic of g_entry[98].u_entry.u_gate.enable
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tsort_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   tsort_eco1:
   PASS  frozen       7 of 7 items passed, 179 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS tsort_eco1: 31 passed; not applicable: antenna, rebuilt, faults

   tsort:
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS tsort: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the sign-off command counts the design's own bench alone, so
the tile's release bars count the two entry-gate mutants as survivors again
(29 of 30 and 19 of 20, above the bars). The stand-alone bench that catches
them counts in a normal run only.
