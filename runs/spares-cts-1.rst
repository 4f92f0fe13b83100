=====================
Run spares-cts-1
=====================

1. Run
======

Two own checks failed on release 1.4's first release build (run
release-1.4): the full-load power goal (72.760 mW against 72.637 mW) and the
spare check at the top (32 cells 66 um from a group, limit 36 um). This run
looked for the cause of each on that build's databases, at 8 threads (7 for
the scratch stages), and then built the layout of both levels again with the
two fixes (build r15). Figures are the flow's unless sign-off is named.

2. The top's clock tree
=======================

Release 1.4's top clock network drew 3.030 mW at full load against release
1.3's 2.709 mW (sign-off parasitics, run release-1.4), and the tree
builder's own report gave 17,383 um of clock wire against 11,406 um. The
top's registers were as dense as in release 1.3 (the fifth-nearest flop a
median 1.67 um away in both), but the leaf nets were twice as long: the sum
of their half-perimeters was 9,786 um against 4,845 um, and a leaf buffer
stood a median 15.0 um from the centroid of its registers against 0.8 um.

The clock-tree stage was run again on release 1.4's placed top, in a scratch
folder, four ways:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 13 13

   * - Before the trees
     - Tree wire (um)
     - Leaf half-perimeters (um)
     - Leaf buffer offset (um)
     - Stage setup (ps, SS)
     - Stage hold (ps, FF)
   * - as committed (spares in the lanes' and control's groups)
     - 17,383
     - 9,786
     - 15.0
     - +15.8
     - +6.4
   * - spares deleted
     - 11,116
     - 4,577
     - 0.9
     - --
     - --
   * - spares out of their groups for the whole stage
     - 10,966
     - 4,354
     - 0.9
     - +20.8
     - +5.5
   * - spares out of their groups while the trees are built, back after
     - 10,966
     - 4,596
     - 0.9
     - +19.6
     - +6.8

Clearing the spares' dont_touch instead did not finish the stage. The
spares' membership of the placement groups is the cause: with it, the tree
builder put the leaf buffers of the lanes' gated clocks up to 25 um from
their registers, at the spine's edges. The tile has no placement groups and
its tree did not change. The top's clock stage now takes the spares out of
their groups while the trees are built and puts them back before repair, so
that the spare check still finds every spare in its region's group.

3. The spare check at the top
=============================

The 32 cells were BUFx2 to BUFx6f buffers that the placement stage's
electrical repair put along the die's south edge under tile 4; they existed
when the groups were made. They fell into two grid cells of fewer than 20
logic cells, which got no group, and the nearest group was 66 um away. The
spare stage now adds, after the groups of the crowded grid cells, a group
in every sparser grid cell that holds a cell beyond the reach (36 um, less
2 um for legalization) of the groups so far.

4. Build r15
============

Both levels laid out again from release 1.4's synthesized netlists with the
two changes (3 min 23 s). The tile's final DEF is byte for byte release
1.4's, since the tile has no sparse grid cell beyond reach and no placement
group. At the top 7 groups were added in the top's own region (105 groups,
1,890 cells, 231.2 um2 against 98, 1,764, 215.8). The tree builder reported
10,964 um of clock wire.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top)
     - release 1.4's build
     - r15
   * - spare check, longest leg of a crowded grid cell / farthest cell
     - fails: 66.15 um / 66.42 um
     - passes: 25.92 um / 32.27 um
   * - final setup at SS, hold at FF (flow)
     - +48.8 ps, +5.6 ps
     - +77.8 ps, +4.7 ps
   * - power at full load, standard cells (flow's parasitics)
     - 73.523 mW
     - 73.257 mW
   * - top clock network at full load (flow's parasitics)
     - 3.059 mW
     - 2.853 mW
   * - partial / idle (flow's parasitics)
     - 21.091 / 3.647 mW
     - 20.887 / 3.480 mW

The power check ran on both builds with the flow's own extraction of the
final layouts (``POWER_SPEF_TOP`` and ``POWER_SPEF_TILE`` set to the
layouts' final.spef), which reads higher than sign-off's: release 1.4's
build gave 72.760 mW with sign-off's parasitics. The fall of 0.266 mW at
full load is 0.206 mW of the top's clock network and 0.06 mW of its other
cells; the tiles are unchanged.

ECO 2 on r15's top took the same ten spares of the control region as in
run release-1.4, routed with no marker, and sign-off's frozen check alone
(``signoff run --only frozen``) passed 17 of 17 items.

5. Not run
==========

Sign-off of r15 as a whole was not run here; release 1.4's second release
run signs off the committed stages from a clean checkout. The tree's change
was tried on this one placement only.
