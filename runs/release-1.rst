=============================================================
release-1: release 1.0, both levels from one clean build
=============================================================

Commit fcb50c1 takes trial C of run top-grid-1 into the committed settings:
the top's M7 straps at 0.288 um on a 5.4 um pitch, a 0.156 um cut pitch
under the M8 straps, and each tile counted at 10.1 mW in the top's power and
IR drop. It was cloned into a new folder beside the locked limits, with an
empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there
with the default 8 threads and 8 sign-off cores: both levels synthesized,
laid out and streamed, the tile's and then the top's whole sign-off, and
every own check on the final netlists. It started at 13:30:12 UTC and took
80 minutes 25 seconds (peak memory 7.0 GB). ``runs/signoff.csv`` is committed
from this run. A first start with ``--record --release`` together stopped at
once, since the sign-off command writes the record in a run of its own.

The same build, with the clone moved forward to commit 9e16c6c, whose
layout, constraint, synthesis and sign-off inputs equal fcb50c1's, then ran
``make signoff-release`` (the release bars, in a folder of their own),
``make handoff RUN=release-1 COMMIT=fcb50c1 PNR_THREADS=4`` (views, their
checks, the power report, the integration tables and the pictures) and
``make drc-summary``. No layout stage ran again: every content stamp
matched.

Report lines
============

The tile's whole sign-off ended as below.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 1197 s
           note: the deck ran on 36 of the die's 72 windows; --seed draws others
           note: 9989 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  gatesim      18 of 18 items passed, 1255 s
   PASS  mutants      2 of 2 items passed, 1403 s
           note: survivor 10 (all): rtl/tile_entry.sv:46: 'insert & left_valid' stuck at 1 in '!rst_n | (insert & left_valid)', in the logic of g_entry[5].u_entry.u_gate.enable
           note: survivor 97 (control): rtl/tile_entry.sv:46: 'pop & valid' stuck at 1, in the logic of g_entry[98].u_entry.u_gate.enable
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsort_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's whole sign-off ended as below.

.. code-block:: text

   PASS  power        4 of 4 items passed, 953 s
   PASS  gatesim      18 of 18 items passed, 1021 s
   PASS  bench        13 of 13 items passed, 1023 s
   PASS  ir           2 of 2 items passed, 1241 s
   PASS  mutants      2 of 2 items passed, 2584 s
           note: survivor 2 (all): rtl/lane_refill.sv:136: 'launch_step != 3'd0' stuck at 1, in the logic of g_group[3].u_lane.u_input.window_load
   PASS  drc          3 of 3 items passed, 2677 s
           note: the deck ran on 157 of the die's 784 windows; --seed draws others
           note: 78732 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS tsort: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff-release`` then ran the release bars on the same build in
``build/signoff-release``, the tile and then the top, in 69 minutes. Each
compared its figures with the record and passed.

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tsort_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS tsort: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
=======

The main figures of both levels are listed below beside closure-2's. The
tile's layout is the same as closure-2's, so its figures repeat exactly.

=============================  ==============  ==============  ==============  ==============
Figure                         tile, c-2       tile, r-1       top, c-2        top, r-1
=============================  ==============  ==============  ==============  ==============
setup slack at SS              +75.2 ps        +75.2 ps        +59.5 ps        +38.8 ps
hold slack at SS               +23.4 ps        +23.4 ps        +12.2 ps        +7.6 ps
hold slack at FF               +3.7 ps         +3.7 ps         +3.9 ps         +2.9 ps
IR drop, VDD                   0.22 %          0.22 %          1.10 %          1.52 %
IR drop, VSS                   0.26 %          0.26 %          1.59 %          1.47 %
power in sign-off's IR         8.60 mW         8.60 mW         95.5 mW         107.6 mW
DRC markers, judged            0               0               0               0
DRC markers, stock classes     9,989           9,989           156,342         78,732
clock skew                     16 ps           16 ps           69 ps           38 ps
port skew (sign-off figure)    9.8 ps          9.8 ps          37.0 ps         19.8 ps
cells after layout             22,267          22,267          --              31,412
=============================  ==============  ==============  ==============  ==============

The top's IR drop rose on VDD and fell on VSS because the tiles now count
at their full-load power in the top's workload, 10.1 mW each against the
8.6 mW of the tile's own run, and the M7 straps stand twice as dense (run
top-grid-1). At closure-2's grid and this power the VSS drop would be
1.85 %. Setup at the top fell by 21 ps against closure-2 and hold at FF by
1 ps; both are met in every mode and corner.

Own checks
==========

The own checks on the final netlists are listed below.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
gating                 tile 99.76 %, top 92.53 % of flops behind a clock gate
SLVT share             0.00 % at both levels
reset, four states     every control output known in and after reset, both levels
scan                   tile 8 chains (longest 570), top 65 chains (longest 688), all shift
power                  idle 7.47 %, partial 30.95 % of full load, memory enables low
tile power             busiest copy 10.070 mW, configured 10.100 mW
flat timing            setup +38.1 ps at SS, hold +2.9 ps at FF, every loaded driver
                       annotated; through tile pins +46.2 ps setup, +28.9 ps hold
=====================  ==============================================================

Stock-class markers
===================

``make drc-summary`` on the top's marker list gives the rules below, beside
closure-2's. The tile's 9,989 repeat closure-2's.

==============  =============  =============
Rule            closure-2      release-1
==============  =============  =============
V7.M8.AUX.2     85,668         23,351
V4.M5.AUX.2     15,516         15,562
V5.M6.AUX.2     14,793         14,418
V6.M7.AUX.2     14,940         24
M1.S.2          7,840          7,824
V2.M3.AUX.2     7,059          7,147
LIG.S.4-5       6,680          6,652
M4.S.5          2,576          2,466
others          --             1,239
total           156,342        78,732
==============  =============  =============

The quarter of the V7 cuts took V7.M8.AUX.2 down fourfold, and on the
0.288 um M7 straps the kit's bar via spans the strap, so V6.M7.AUX.2 all but
went. The top now holds 5,176 markers per 1000 um2 of checked window,
against 2,368 in the platform's own block; the V2 and V4 markers of the
top's M2 to M5 stacks under its 0.12 um M5 straps are the largest part that
its own grid still causes.

Hand-off
========

``make handoff`` took 26 minutes. It wrote the views of both levels to
``build/views``, twelve stand-alone SDC files among them, and ``make
check-views`` passed. The pin check and the read-back sessions printed the
lines below.

.. code-block:: text

   PASS view pins tsort: 766 signal pins (395 in, 371 out) and 2 supply pins agree in tsort_slow.lib, tsort_typ.lib, tsort_fast.lib, tsort.lef and the netlist
   PASS view pins tsort_tile: 132 signal pins (48 in, 84 out) and 2 supply pins agree in tsort_tile_slow.lib, tsort_tile_typ.lib, tsort_tile_fast.lib, tsort_tile.lef and the netlist
   PASS views tsort func slow: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +23.47 ps, hold +8.41 ps
   PASS views tsort func typ: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +195.87 ps, hold +3.39 ps
   PASS views tsort func fast: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +274.93 ps, hold +1.65 ps
   PASS views tsort shift slow: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +4391.92 ps, hold +7.65 ps
   PASS views tsort shift typ: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +4566.58 ps, hold +2.78 ps
   PASS views tsort shift fast: 766 ports, timed 737, clock 2, case analysis 2, unread 25; setup +4647.36 ps, hold +1.13 ps
   PASS views tsort_tile func slow: 132 ports, timed 129, clock 1, case analysis 2, unread 0; setup +113.71 ps, hold +21.79 ps
   PASS views tsort_tile func typ: 132 ports, timed 129, clock 1, case analysis 2, unread 0; setup +208.90 ps, hold +12.13 ps
   PASS views tsort_tile func fast: 132 ports, timed 129, clock 1, case analysis 2, unread 0; setup +260.86 ps, hold +3.10 ps
   PASS views tsort_tile shift slow: 132 ports, timed 129, clock 1, case analysis 2, unread 0; setup +4509.27 ps, hold +34.65 ps
   PASS views tsort_tile shift typ: 132 ports, timed 129, clock 1, case analysis 2, unread 0; setup +4648.62 ps, hold +21.17 ps
   PASS views tsort_tile shift fast: 132 ports, timed 129, clock 1, case analysis 2, unread 0; setup +4728.04 ps, hold +8.88 ps

The read-back times the ports of each level's Liberty view alone, so its
slack is that of the port paths against their budgets, not the block's worst
slack. The power report (Jolieta-TSORT Power) gives 90.57 mW of standard
cells at full load, 7.47 % at idle and 30.95 % with two tiles at full rate;
the drop scaled to 1.25 times full load is 2.21 % (VDD) and 2.19 % (VSS) of
the 3 %. The integration tables list 766 signal pins, 30 bumps and 65 traced
chains, and both pictures were drawn again.

From a clean checkout
=====================

The run followed the README's build steps in a fresh clone, and three of
them needed more than the README said at the time. The release bars cannot
share a run with ``--record``, since sign-off compares them with the record
(now ``make signoff-release``, a run of its own in its own folder). The
hand-off steps read the recorded run's parasitics, which a release run in
the same folder would delete first (hence its own folder). And the lock check needs the
locked limits installed beside the checkout, which the README now says. The
build folder was a link to another disk, which the README allows.

Not run
=======

The stock-class markers outside the deck's sampled windows. An IR analysis
at 1.25 times the full-load power: the power report scales the drop
linearly. A clean run of the release commit itself, whose layout inputs are
those of fcb50c1.
