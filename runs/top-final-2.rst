===========================================================
top-final-2: the wider top grid, rule-priced estimates, ECO
===========================================================

The top was rebuilt from the floorplan with M8 and M9 straps of 2.0 um, the
grid of trial top-ir-2. The global-route stage now prices its estimates from
the extraction rules, the route setup margin fell from 60 to 10 ps and the
hold margin from 15 to 5 ps, signal routing starts on M2 at both levels, and
a new stage repairs the routed layout on extracted wires. The tile was
rerouted with the same bottom layer and its views written again.

Why the grid moved the placement
================================

Trial top-ir-2 ran the committed stages with only the two strap widths
changed. Its placement log matches top-final-1's line for line through
global placement, port buffering, electrical repair and legalization
(legalized HPWL 377,376.1 um in both). The first difference is in setup
repair, whose worst path ended at -2.644 ps against -2.192 ps. Rerunning
the placement stage on each power database gave the same two results, so
the grid, not chance, made the difference.

Below M8 the two grids differ only at eight M7 strap ends, which grow by 21
to 97 nm to cover the wider M7 to M8 via arrays. The estimates lead wires
round closed places (a note of the layout tool's log), so a few estimated
routes and the repair's choices changed, and every later stage diverged
from there. The shift itself is small. The loss of setup came from what the
later stages did with it, as below.

Why setup fell in top-ir-2
==========================

The worst path of top-ir-2's final stage (-8.3 ps, a 32-bit register
counter) ran through five hold buffers of 175 ps in all, put there by hold
repair at global route. Hold before that repair read -42 ps at FF with
2,134 ps of total negative slack in top-final-1, yet its final layout met
hold without most of those buffers.

``make compare-estimates`` timed top-final-1's final netlist with each
wire model of the flow and with sign-off's extracted SPEF. Its output is
given below (clock arrival at SS over the extracted arrival, mean and range).

=================================  ========  =======  ========================  =================
Model                              Setup SS  Hold FF  Lane flop clocks (ps)     Tile clock pins
=================================  ========  =======  ========================  =================
extracted (sign-off SPEF)          +20.1     +9.3     --                        --
placement estimate, M5 clock RC    -36.0     +14.1    +29.1 [+19.9, +39.2]      +21.7
global route, platform values      +45.3     +1.6     +60.8 [+32.5, +100.4]     +28.6
global route, extraction rules     +6.4      +9.8     -9.4 [-14.1, -5.4]        -8.7
=================================  ========  =======  ========================  =================

The global-route estimate takes the platform's per-layer values, which put
clock leaves 61 ps late on average and up to 100 ps. That skew flattered
setup by 25 ps and showed hold misses that extraction does not have. The
route setup margin of 60 ps and the hold margin of 15 ps covered this, and
the hold buffers bought against the false misses spent the setup on shared
nets. Priced from the extraction rules, the estimate reads clocks 9 ps early
with a spread of 9 ps, setup 14 ps below extraction and hold within 1 ps.

Rule-priced estimates were tried at placement and at the clock tree stage
too. There the setup repair took itself back, since timed in full its
result read -454 ps and -723 ps against the repair's own +86 ps. The rules
are therefore read only by the global-route stage.

Fixes and margins
=================

==========================  ============  ============  ==================================
Setting                     top-final-1   top-final-2   Reason
==========================  ============  ============  ==================================
M8 and M9 strap width       1.2 um        2.0 um        VSS drop 2.66 % at 1.2 um
global-route estimate       platform RC   rules         clock leaves up to 100 ps late
route setup margin          60 ps         10 ps         estimate 14 ps below extraction
hold margin                 15 ps         5 ps          estimate within 1 ps at FF
placement setup margin      20 ps         20 ps         ideal clocks until the tree
ECO on the routed layout    --            2 ps, 2 ps    sign-off reads 3 to 4 ps better
signal routing from         M1            M2            V0.M1.AUX.3 (below)
==========================  ============  ============  ==================================

Results
=======

The figures of each stage at SS (hold also at FF) are given below, beside
top-final-1's.

=====================  ============  ============
Figure                 top-final-1   top-final-2
=====================  ============  ============
Setup, placement       -2.2 ps       +23.7 ps
Setup, clock tree      -7.1 ps       -19.6 ps
Hold FF before grt     -42.0 ps      -18.8 ps
Hold TNS before grt    -2,133.9 ps   -476.4 ps
Setup, global route    +63.2 ps      +53.2 ps
Setup, routed (ECO)    --            +50.0 ps
Setup, final           +12.4 ps      +49.9 ps
Hold SS, final         +6.2 ps       +15.8 ps
Hold FF, final         +6.8 ps       +6.0 ps
Router markers         0             0
Standard cells         41,930        40,796
=====================  ============  ============

The routed ECO stage found setup met and added 64 cells for hold at FF
(+4.9 to +6.0 ps). The cells of both final layouts by the step that added
them (``make cell-kinds``) are listed below.

=====================  ============  ============
Kind                   top-final-1   top-final-2
=====================  ============  ============
synthesized logic      22,023        22,415
tap and end cells      7,769         7,769
hold buffers           4,283         2,603
electrical repair      3,075         3,165
setup repair           2,184         2,223
port repeaters         816           816
port buffers           739           739
clock gates            725           725
clock tree buffers     316           341
total                  41,930        40,796
=====================  ============  ============

The top's synthesis reran on the tile's new views and gave 23,832 cells
against 22,817 (top-synth-1). The hold buffers that remain mostly sit on the short paths
between the tiles and the lanes, where the tile pins are clocked some
320 ps before the lane flops to meet the tiles' own insertion delay.

V0.M1.AUX.3
===========

Each of the five markers of top-signoff-1 lies on the V0 of pin A2 of an
OAI21x1_ASAP7_75t_R cell, at the same place in every cell (0.24, 0.134 um
from its origin). The GDS shows the router's own M1 there: a vertical jog
of 18 nm width between two M1 to M2 vias on the pin's horizontal finger,
3 nm off the V0. The rule wants the M1 around a V0 exactly as wide as the
V0 across the M1's length, and the jog widens it. The cells' abstracts show
no V0, so the router cannot see the rule.

The flow gave both levels' router ``-bottom_routing_layer M1``; the
platform's own flow routes signals from M2. The tiles have the same setting
and no marker, only because their router found no need of M1 jogs there.
Both levels now start signal routing on M2, so that M1 carries the cells'
pins alone. The tile's rerouted layout also had no router markers, and its
final flow setup reads +64.9 ps. The marker count on the new layouts is
given by their sign-off runs.

Not run here
============

The whole sign-off of the new layouts, with IR drop, design rules and
timing, is recorded in the closure run.
