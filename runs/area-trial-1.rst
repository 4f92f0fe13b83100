======================
Run area-trial-1
======================

1. Run
======

Layout builds of release 1.3's area recovery, at 8 threads, from the RTL
and settings of release 1.2 with the tile's core taken again from its
synthesized area at 52 % starting utilization. Build t1 kept release 1.2's
top floorplan and was routed to find the cause of the violations at the
memories' pins that run power-trial-1 (builds t6 to t10) had met. Build t2
changed only the places of the memories, as section 4 gives, and went on to
the final stage. Build t3 resized the spine and the margins (section 5).
No build was signed off; slack figures are the flow's at SS (setup) and FF
(hold).

2. The tile at 52 %
===================

Synthesis gave the tile 2,799.9 um2 of cells (20,332 before release 1.2's
data gates; 20,628 cells after placement). At 52 % the core is a 2:1
rectangle of 192 rows by 1,920 sites, 103.68 x 51.84 um, 52.09 % at the
start; the die is 104.22 x 53.19 um with the M6 band above 35.46 um. The
tile routed with no violation, flow setup +44.2 ps and hold +5.9 ps at FF
(release 1.2's larger tile: +45.5 and +7.8 ps in run power-trial-1, t11).
The top's die became 451.98 x 151.20 um (68,339 um2, release 1.2 75,955).

3. The memory-pin violations
============================

Build t1 reproduced the failure: 49 markers after detailed routing, every
one at the pins of the memories of groups 4 and 7, the same count as t10.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Rule
     - Markers
     - Where
   * - short (M4)
     - 12
     - signal wire to the memory's own VDD or VSS M4 stripe
   * - end-of-line spacing (M4)
     - 12
     - signal wire end inside the memory, 0.06 um past the pin
   * - metal spacing (M4)
     - 12
     - the same wire ends against the stripes
   * - cut spacing (V4 to V6)
     - 6
     - vias of the same wires within 0.2 um of the pin edge
   * - short (M6), spacing and end of line (M5)
     - 7
     - wires of neighbouring pins climbing over the same place

The memory's pins are 24 nm M4 squares on its long edge, 0.144 um apart.
Each stands at the height of one of the memory's M4 supply stripes, which
begin 24 nm inside the pin, and the memory's M4 obstruction stops 0.1 um
inside the edge, so the router sees free M4 between a pin and its stripe.
The route of ``rdata_out[16]`` of memory 4 shows the failure:

::

  NEW M4 ( 70188 61164 ) RECT ( -60 -12 -11 12 )
  NEW M5 ( 70188 61164 ) ( * 64656 )
  NEW M4 ( 70188 61164 ) VIA45

The pin spans x = 70.188 to 70.212 um. The router reached it by a via from
an M5 track at x = 70.188, the pin's inner edge, and added the M4 patch that
the via's area rule needs on the inside, from 70.128 to 70.177 um, across
the stripe that ends at 70.164 um: a short and two spacing markers.

Counted over all 119 signal pins of each south memory, the router reached
47 pins of memory 4 and 50 of memory 7 by such a via on the pin, against 5
at each of memories 5 and 6, which it reached along M4 from outside. Every
memory's pin edge stood midway between two top M5 straps and midway between
two M5 tracks, as the floorplan script placed them, so the M5 grid was the
same at all eight. The memories differed only in where the edge fell on the
36 nm grid of the vertical M1 and M3 tracks:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 20 22

   * - Memories
     - Orientation
     - Edge past a track
     - Vias on pins
     - Markers
   * - 4, 7 (t1)
     - MY, pins east
     - 3 nm
     - 47, 50
     - 49
   * - 5, 6 (t1)
     - MY, pins east
     - 15 nm
     - 5, 5
     - 0
   * - 0, 2 (t1)
     - R0, pins west
     - 15 nm
     - --
     - 0
   * - 1, 3 (t1)
     - R0, pins west
     - 3 nm
     - --
     - 0
   * - 4 to 7 (release 1.2)
     - MY, pins east
     - 15 nm
     - --
     - 0

With the edge 3 nm past a track, a mirrored memory's pins lost the
access along M4, and the router fell back on the via on the pin. The tile's
outline moved the memories only because each stands in the middle of its
column: release 1.2's wider tile (release 1.1's outline) put all four
mirrored memories 15 nm past a track, and the 52 % tile put two of them 3 nm past one. The
spine's height, the strips in front of the pins (t7, t8), the end caps
(t10) and off-track routing (t9) played no part.

4. Fix and build t2
===================

The floorplan script now places each pin edge, of the three places in every
0.144 um that keep it midway between two M5 tracks, at the one 15 nm past
an M3 track, which served both orientations in every build; memories 4 and 7
moved 48 nm east, memories 1 and 3 96 nm west. Everything else stayed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (top)
     - t1
     - t2
     - release 1.2 (flow)
   * - global route, overflow after repair
     - 1 edge, 1 track
     - 1 edge, 1 track
     - 1 edge, 1 track
   * - global route, tightest area
     - 120 %
     - 121 %
     - 123 %
   * - setup, hold SS, hold FF at global route (ps)
     - +46.4, +13.0, +5.6
     - +26.8, +12.5, +5.8
     - --
   * - router markers
     - 49
     - 0
     - 0
   * - final setup, hold SS, hold FF (ps)
     - --
     - +21.5, +11.9, +3.5
     - +32.1, +16.5, +3.6
   * - standard cells, area
     - 39,514, 5,239.8 um2
     - 39,054, 5,212.6 um2
     - --

The single edge short of a track at global route lies on a clock leaf at
the north edge of the spine, as in release 1.2; the router cleared it in
every build. The tightest area lies over a memory near its pin edge. t2's
worst setup path runs from ``deq_ready[7]`` to lane 7's output stage
(+21.5 ps); at the tree stage a crossing path of the register port read
-174 ps through a chain of small buffers, which repair at global route
mended.

5. The spine, build t3
======================

A review of the plan for t2's floorplan showed that the bands above and
below the memory pairs had been sized for the 45 tile pins standing over a
pair, while a lane lies on one side of its pair, so that 82 to 91 of its
tile's 132 pins lie beyond the pair and must cross it. In t2 the crossings
ran on M6 over the memories. Counted at each memory's centre line, the
nets crossing it were:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Build (bands)
     - M6 over the memory
     - M2, M4, M6 in the bands
     - of which M4
   * - t2 (2.37 um)
     - 250 to 352
     - 64 to 91
     - 31 to 50
   * - t3 (4.40 um)
     - 228 to 320
     - 93 to 112
     - 56 to 68

The same review showed the tiles' pins midway between the top's M5 tracks
for a west margin of 5.4 um; the macro placer had in fact moved every tile
24 nm east onto the grid (tile 0 at x = 5.424 um), so t1 and t2 had west
and east margins of 5.424 and 5.376 um. t3 sized each band for 91 M4
tracks (4.368 um), rounded the spine to whole rows (44.55 um, 165 rows) and
set both margins to 5.184 um (96 sites, 108 M5 tracks).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (top)
     - t2
     - t3
     - release 1.2 (flow)
   * - die
     - 451.98 x 151.20 um
     - 451.548 x 155.25 um
     - 480.06 x 158.22 um
   * - die area
     - 68,339 um2
     - 70,103 um2
     - 75,955 um2
   * - global route, share of the die above 100 %
     - 1.4 %
     - 1.1 %
     - 1.2 %
   * - setup, hold SS, hold FF at global route (ps)
     - +26.8, +12.5, +5.8
     - +31.5, +16.0, +5.6
     - --
   * - router markers
     - 0
     - 0
     - 0
   * - final setup, hold SS, hold FF (ps)
     - +21.5, +11.9, +3.5
     - +31.8, +14.4, +6.3
     - +32.1, +16.5, +3.6
   * - standard cells, area
     - 39,054, 5,212.6 um2
     - 40,054, 5,254.5 um2
     - --

t3 became the release's floorplan: it costs 1,764 um2 of die against t2 and
gains 10 ps of setup and 2.8 ps of hold at FF at the top.

6. Not done
===========

No memory orientation other than upright was built. Power was not measured
on these builds; the release run measures it. t3 ran at 8 threads beside
the first minutes of a sign-off run.
