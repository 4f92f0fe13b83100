======================
Run power-trial-1
======================

1. Run
======

Layout trials of release 1.2's power recovery, from the folded RTL, judged
by the power check before any sign-off. Each trial built the tile, or the
tile and the top, to the final stage from the committed scripts with the
settings named below, and ran the power check's script on the final
netlists with the flow's own extraction of the final stage
(``final.spef``) in place of sign-off's, since no trial was signed off.
Release 1.1's layouts of run release-1.1-2, measured the same way, are the
baseline. The flow's extraction reads about 1 % above sign-off's: the
baseline gives 91.486 mW at full load where the power check of run
release-1.1-2 gave 90.584 mW. Figures are standard cells in mW, workloads
and windows as in the power check; slack figures are the flow's at SS,
setup, and FF, hold.

Tile trials ran at 4 threads beside each other with the top of trial t1;
the builds t1 to t4 ran at 8 threads. The top of t1 had the enqueue
isolation and the word-wide clock gates; t2 added the counter change.

2. Tile trials
==============

The table lists the tile trials, each against release 1.1's tile (the
tiles' figure is all eight copies at full load).

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - Trial
     - Tile settings
     - Tree buffers
     - Setup, hold (ps)
     - Tiles (mW)
     - Full load (mW)
   * - base
     - release 1.1 (clusters of 24 within 20 um)
     - 90
     - +64.7, +6.4
     - 81.204
     - 91.486
   * - v0
     - release 1.1's settings at 4 threads
     - 90
     - +64.7, +6.4
     - --
     - --
   * - v1
     - a slew aim of 60 ps at the registers, given explicitly
     - 305
     - +59.6, +9.3
     - 87.156
     - 95.749
   * - v2
     - clusters of 32 within 30 um, aim of 37.5 ps
     - 355
     - +67.2, +10.4
     - 85.999
     - 94.594
   * - v5
     - softer edges, the slew aim scaled by 1.0 over 0.6
     - 125
     - +48.2, +10.6
     - 81.893
     - 90.487
   * - v6
     - clusters of 32 within 30 um
     - 63
     - +77.6, +9.1
     - 80.750
     - 89.343
   * - v7
     - as v6, RVT tree buffers
     - 96
     - +64.4, +10.2
     - 81.750
     - 90.347
   * - v8
     - clusters of 48 within 40 um
     - 57
     - +53.9, +1.5
     - 80.775
     - 89.369
   * - v9
     - as v6, sharper edges, the slew aim scaled by 0.45 over 0.6
     - 403
     - +55.0, +11.4
     - 88.995
     - 97.588
   * - v10
     - as v6, tree of BUFx4 and BUFx6f
     - 113
     - +38.6, +10.0
     - 81.365
     - 89.959
   * - v11
     - as v6, tree buffers up to BUFx8
     - 97
     - +54.2, +5.3
     - 81.003
     - 89.591
   * - v12
     - as v6, no ICGx8DC or ICGx6p67DC
     - 359
     - +76.7, +12.1
     - 85.823
     - 94.421
   * - v13
     - as v12, no ICGx5p33DC or ICGx5 either
     - 369
     - +37.9, +12.8
     - 85.874
     - 94.475
   * - v14
     - as v6, the placer's buffering not kept
     - --
     - +31.3, +7.8
     - 90.629
     - 99.206
   * - v15
     - as v6, setup margin 5 ps at the tree
     - --
     - +77.6, +7.2
     - 80.704
     - 89.297

Every trial that built a tree behind the entry gates (v1, v2, v9, v12,
v13) drew 4.5 to 8 mW more: the buffers behind a gate run whenever the
entry moves, and at 81 moves an insertion that is most of the time. The
entry gates' clock pins and gated nets are what the tree must drive, so
smaller or RVT tree buffers (v7, v10, v11) and softer edges (v5) cost more
than they saved. Clusters of 32 sinks within 30 um (v6) gave the tile 27
fewer buffers, 0.45 mW less and 13 ps more setup slack; clusters of 48
(v8) gave no more and left 1.5 ps of hold. Without the placer's buffering
(v14) later repair sized cells up and the tiles drew 9.4 mW more. v6 was
taken.

A first trial gave the tile a power recovery step after its setup repair,
keeping 35 ps (``repair_timing -recover_power``). It made 741 cells smaller
and 273 larger, and the flow's setup slack fell from +64.7 to +43.0 ps. On
netlists without wires the tiles drew 73.00 mW against 73.35 mW for release
1.1's tile, 0.35 mW less. The step was dropped.

3. Top trials
=============

The table lists the builds of both levels.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 12 12 12

   * - Build
     - Changes
     - Top setup, hold (ps)
     - Top full (mW)
     - Full load (mW)
     - Idle (mW)
   * - base
     - release 1.1
     - --
     - 10.282
     - 91.486
     - 6.825
   * - t1
     - enqueue isolation, word-wide clock gates
     - +84.3, +2.0
     - 8.595
     - --
     - --
   * - t2
     - as t1 with the counter change, tile v6
     - +7.3, +7.1
     - 8.017
     - 88.772
     - 3.161
   * - t3
     - as t2, top clusters of 32 within 30 um
     - +2.5, +6.7
     - 7.986
     - 88.743
     - 3.187
   * - t4
     - as t3, routed repair aiming at 15 ps
     - failed
     - --
     - --
     - --
   * - t5
     - as t2, second gate level in both levels
     - failed
     - --
     - --
     - --
   * - t5 tile
     - t5's tile with t2's top
     - tile +44.2, +5.9
     - 8.003
     - 73.266
     - 3.395
   * - t6 to t10
     - t5's tile, top with one gate level (section 4)
     - failed
     - --
     - --
     - --
   * - t11
     - as t6, the tile in release 1.1's outline
     - +32.1, +3.6
     - 7.964
     - 73.367
     - 3.881

In t1 the tile's netlist was older than its extraction (the tile had been
built again after the netlist was written), so 1,070 drivers had no
parasitics and its tile figures are left out; the top's figures are sound.
Against release 1.1's top, the isolation and the word-wide gates took the
top's idle power from 5.929 to 2.430 mW (clock network 3.400 to 1.924 mW)
and its full load from 10.282 to 8.595 mW (clock network 4.654 to 2.932
mW). The counter change took a further 0.58 mW from the top at full load
(t2); the top's clusters of 32 within 30 um saved 0.03 mW more and cost
the top 5 ps of setup slack (t3), so the top keeps 24 within 20 um. A build
of t3's settings at 4 threads gave the same figures to the last digit.

Two builds did not reach the final stage. In t4 the top's repair on the
routed layout aimed at 15 ps of setup slack instead of 2 ps and reached
+15.6 ps, but its new wires left eight shorts, so extraction refused the
layout. In t5 synthesis put gates behind the instantiated gates in both
levels; the top's router left 30 violations after five rounds and the
build stopped at the same extraction. t5's tile was finished and measured
with t2's top (row t5 tile): with a gate for each entry's data word behind
its entry gate, the eight tiles drew 65.263 mW at full load against
80.756 mW in t2, the busiest copy 8.141 mW, partial 20.813 mW and idle
3.395 mW, with the tile's flow setup slack at +44.2 ps. This became the
tile's setting; the top keeps one level of gates.

Sign-off's slack check (``--only slack,electrical``) on t2 read the tile at
+91.7 ps setup and +10.7 ps hold, and the top at +6.0 ps setup and +6.3 ps
hold. The top's worst path in t2 runs from ``u_regs.bin_shift`` through a
chain of small slew buffers across the spine to ``key_entry`` of lane 7.

4. The tile's outline
=====================

The builds with t5's tile (t6 to t10) all failed at the top's detailed
route, with 45 to 56 violations left, every one at the pins of the memories
of groups 4 and 7 (end-of-line and cut spacing, and shorts to the supply
straps beside them). Neither wires off the routing tracks (t9, no change in
the count), a wider strip in front of the memories' pins (t7 at 3.24 um,
t8 at 4.32 um, 46 and 56 violations) nor hard strips beside the end caps
(t10, 49) cleared them. The cause was the outline: the tile's floorplan took
its core from 52 % of the synthesized cell area, and the data gates took 12 %
of the tile's cells out, so the tile shrank from 111.24 x 56.70 um to
104.22 x 53.19 um and the top's die from 480.06 x 158.22 um to
451.98 x 151.20 um, narrowing the spine columns around the memories. The
tile now keeps release 1.1's core (110.700 x 55.350 um, 45.7 % utilization
at the start), and build t11 with it routed the top with no violation left:
flow setup +32.1 ps and hold +3.6 ps at the top, +45.5 ps and +7.8 ps in the
tile. t11 keeps t10's hard strips, which the build that routed had. With
the power check on the flow's extraction t11 drew 73.367 mW at full load
(tiles 65.404 mW, top 7.964 mW, busiest copy 8.159 mW), 21.224 mW partial
and 3.881 mW idle; the larger outline costs idle 0.49 mW against t5's tile
in its smaller one. t11's settings are those of the release run.

The power check's bad input, the tile with its tile and entry gates held
open, no longer pushed the idle share over 15 % on the new tile (9.75 %),
because the data words keep their own gates. Holding every gate of the tile
open instead broke the function (the bench failed, exit 2). The bad input
is now judged against an idle limit of 5 %.
