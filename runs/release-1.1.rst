=====================================================================
release-1.1: release 1.1, the tile, release 1.0's top and ECO 1
=====================================================================

Run release-1.1-2 replaces this run as the record of release 1.1: its
build adds the tile's stand-alone bench, which catches the two tile mutants
that survived here, and every other figure came out the same.

Commit e349b11 holds ECO 1 (the slot-stall flag) as patches, the ECO's
layout stages and its sign-off configuration, beside release 1.0's
unchanged RTL and scripts. It was cloned into a new folder beside the
locked limits, with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there with the default 8 threads and 8
sign-off cores: the tile and release 1.0's top synthesized, laid out and
streamed, the ECO patched, synthesized and laid out on that top, the whole
sign-off of the tile, the top and the ECO's top in turn, and every own check
on the final netlists. It started at 19:21:00 UTC and took 1 hour 58
minutes 53 seconds; the build folder holds 9.2 GB. The ECO's figures in
``runs/signoff.csv`` come from this run, and the tile's and top's rows that
it wrote equal release-1's.

The tile's and the top's layouts came out the same as release-1's, figure
for figure, and the ECO's final DEF equals that of the development run
eco1-dev2 byte for byte.

The same build, with the clone moved forward to commit b8203a0, whose
layout, constraint, synthesis and sign-off inputs equal e349b11's, then ran
``make handoff RUN=release-1.1 COMMIT=e349b11 PNR_THREADS=4`` (views of the
tile and the ECO's top, their checks, the power report, the integration
tables and the pictures) and the ECO's release bars (``signoff run
--release signoff/tsort_eco1.toml``, in ``build/signoff-release``). No
layout stage ran again. A first start of the hand-off stopped at once, since
the views read the ECO's name before it was set (mended in b8203a0), and the
hand-off's scan table stopped on the level of its netlist; ``make
scan-table RUN=release-1.1`` ran again at 752856e, which mends it.

Report lines
============

The tile's whole sign-off ended as below.

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1298 s
           note: the deck ran on 36 of the die's 72 windows; --seed draws others
           note: 9989 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1472 s
           note: survivor 10 (all): rtl/tile_entry.sv:46: 'insert & left_valid' stuck at 1 in '!rst_n | (insert & left_valid)', in the logic of g_entry[5].u_entry.u_gate.enable
           note: survivor 97 (control): rtl/tile_entry.sv:46: 'pop & valid' stuck at 1, in the logic of g_entry[98].u_entry.u_gate.enable
   PASS  ir           2 of 2 items passed, 1505 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsort_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Release 1.0's top ended as below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2587 s
           note: 78732 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2654 s
           note: survivor 2 (all): rtl/lane_refill.sv:136: 'launch_step != 3'd0' stuck at 1, in the logic of g_group[3].u_lane.u_input.window_load
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsort: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO's top ended as below.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 873 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  ir           2 of 2 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1938 s
           note: 79198 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2008 s
           note: survivor 2 (all): .../tsort_eco1/src/rtl/lane_refill.sv:136: 'launch_step != 3'd0' stuck at 1, in the logic of g_group[3].u_lane.u_input.window_load
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsort_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's release bars then ran on the same build in
``build/signoff-release/tsort_eco1``, in 34 minutes, and compared every
figure with the record.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS tsort_eco1: 31 passed; not applicable: antenna, rebuilt, faults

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
power, full load (sign-off, TT)    8.60 mW         107.59 mW       107.61 mW
standard cells, full load (check)  --              90.57 mW        90.58 mW
idle and partial share (check)     --              7.47, 30.95 %   7.48, 30.96 %
flops behind clock gates           99.76 %         92.53 %         92.55 %
scan chains, longest               8, 570          65, 688         65, 689
mutants, all and control           29/30, 19/20    29/30, 20/20    29/30, 20/20
coverage, lines                    100 %           99.29 %         99.30 %
=================================  ==============  ==============  ==============

The own checks all passed: gating, SLVT (0 % at every level), four-state
reset, scan (every chain of every level shifts), power and tile power for
both tops (busiest tile copy 10.070 mW against the configured 10.1 mW),
flat timing with the released tiles for both tops, and entry gating on the
RTL (176,896, 43,456 and 2,190,903 judged cycles, no violation).

The hand-off views read back as below, the top's from the ECO's layout.

.. code-block:: text

   PASS view pins tsort: 766 signal pins (395 in, 371 out) and 2 supply pins agree in tsort_slow.lib, tsort_typ.lib, tsort_fast.lib, tsort.lef and the netlist
   PASS view pins tsort_tile: 132 signal pins (48 in, 84 out) and 2 supply pins agree in tsort_tile_slow.lib, tsort_tile_typ.lib, tsort_tile_fast.lib, tsort_tile.lef and the netlist
   PASS views tsort func slow: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +22.74 ps, hold +8.37 ps
   PASS views tsort func fast: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +275.11 ps, hold +1.64 ps
   PASS views tsort shift fast: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +4648.30 ps, hold +1.11 ps

All 12 read-back sessions (both levels, both modes, three corners) passed.

Not run
=======

- ``make signoff-release`` at the tile and release 1.0's top: their
  figures equal release-1's, whose release bars passed.
- A second clean build of the release commit itself; its layout and
  sign-off inputs are e349b11's.
