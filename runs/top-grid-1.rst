=====================================================================
top-grid-1: the top's grid against its markers and its true tile load
=====================================================================

Run closure-2 left 156,342 stock-class markers in the top's checked windows,
most of them in the top's own grid: 85,668 V7.M8.AUX.2 under the 2.0 um M8
straps and some 22,500 V2.M3.AUX.2 and V4.M5.AUX.2 in the M2 to M5 stacks
under the 0.12 um M5 straps. Three changes of the top's grid were laid out
from closure-2's tile (commit 8d7667c with the change, the top's stages from
the floorplan on, 8 threads) and judged by sign-off's slack, ir and drc
checks alone, each with its own output folder. The power report of run
power-1 then showed that sign-off's IR had counted each tile below its
full-load power, which changed what the grid has to carry.

Trials
======

The trials and their results are listed below. Slack is sign-off's, in the
functional mode. The IR column gives the power at which the drop was taken.

=======  =========================================  =========  =========  ===================  ==============
Trial    Change from closure-2                      Setup, SS  Hold, FF   IR drop VDD / VSS    Markers
=======  =========================================  =========  =========  ===================  ==============
c-2      none                                       +59.5 ps   +3.9 ps    1.10 / 1.59 %,       156,342
                                                                          95.5 mW
A        M5 straps 0.216 um with bar vias and a     +15.3 ps   +1.0 ps    1.14 / 1.63 %,       74,692
         0.18 um M2-M5 cut pitch; V7 cut pitch                            95.4 mW
         0.156 um
B        V7 cut pitch 0.156 um                      +45.3 ps   +1.1 ps    not valid (below)    not finished
c-2, IR  none; each tile at 10.07 mW                --         --         1.27 / **1.85 %**,   --
                                                                          107.3 mW
C        M7 straps 0.288 um at 5.4 um (were 0.544   +38.8 ps   +2.9 ps    1.52 / 1.46 %,       in release-1
         at 10.8); V7 cut pitch 0.156 um; each                            107.35 mW
         tile at 10.07 mW
=======  =========================================  =========  =========  ===================  ==============

Trial A took the V2, V4 and most V7 markers out: in the 110 windows that it
had finished when read, V7.M8.AUX.2 fell from 76,094 to 21,642 and V2.M3.AUX.2
and V4.M5.AUX.2 from 24,310 to 0. Its wider M5 straps cost the spine's
routing, however. The ECO stage's slew repair put two buffers on the
worst bin-write path, whose nets had grown longer round the straps, and the
flow's setup fell from 42.5 to 7.1 ps there. Hold at FF kept 1.0 ps. The M5
change was not taken.

Trial B's IR check read 26.7 mW in all: its build was copied without the
tile's sign-off folder, so the tiles counted no power, and its drop is not
used. Its slack fell against closure-2's from the global-route stage on
(flow setup 45.1 against 55.5 ps there), although the V7 cuts lie under the
M8 straps, above every signal layer. The cause was not traced. Its checks
were stopped once trial C was laid out.

Tile power in the top's IR
==========================

Sign-off counts a hardened block at the power of its own run unless the
configuration says otherwise. The tile's own full-load run drew 8.60 mW,
while in the top's full-load workload the busiest copy drew 10.07 mW (run
power-1), since the top drives every group at full rate with random tags.
With each tile at 10.07 mW on closure-2's layout, the top's ground drop was
1.845 %, above its 1.8 % limit::

   FAIL  ir           1 of 2 items passed, 907 s
           fail drop/VSS: 1.8453 % (at most 1.8), 12.9 mV at g_group[3].u_tile (419.076, 117.99)

``make ir-layers`` put 7.14 mV of the 12.9 mV (55 %) into one edge of the
tile's M6 supply pin, from the point where the tile's current enters to the
nearest V6 under a VSS strap on M7, and 4.36 mV into the M8 strap. The M7
straps of one net stood 10.8 um apart.

Fix
===

Trial C halves the M7 pitch and the M7 width, which keeps the M7 tracks
that the straps take, so that the tiles' pin segments are half as long. It
keeps trial B's V7 cut pitch. ``signoff/tsort.toml`` now counts each tile at
10.1 mW, above the busiest copy, and ``make check-tile-power`` fails when a
copy of the full-load workload draws more than that. The worst paths of
trial C are listed below (``make ir-layers``).

=========  ==============================  ============  =========  ============  =========
Rail       Worst point                     M6 pin edge   M7         V7            M8 and M9
=========  ==============================  ============  =========  ============  =========
VDD        g_group[4].u_tile, 10.6 mV      2.81 mV       2.35 mV    0.06 mV       5.10 mV
VSS        g_group[3].u_tile, 10.2 mV      3.45 mV       0.71 mV    0.11 mV       5.51 mV
=========  ==============================  ============  =========  ============  =========

The VSS pin segment fell from 7.14 to 3.45 mV, and both rails now stand
near 1.5 % with the tiles at their full-load power. The V7 cuts, a quarter of
closure-2's, take about 0.1 mV. Trial C's layout is the one that run
release-1 builds from commit fcb50c1, where its markers are counted.

Not run
=======

Trial B's drop and markers, and trial A's rule counts in its last 47
windows (its total covers all 157). Trial C's electrical, routing and DRC
checks were left to run release-1. The trials' power checks simulated
closure-2's final netlist of the top, since only the layout stages were
rebuilt, so the top's own cells carry closure-2's activity; the tiles,
three quarters of the load, were fixed at 10.07 mW.
