=====================
Run spares-trial-1
=====================

1. Run
======

Layout builds of release 1.4's base, at 8 threads, from release 1.3's RTL,
floorplan and settings with the spare stage added (Jolieta-TSORT
Specification, section 13), and of ECO 2 on each base top. Builds r14 to
r14-5 differ only in where the top's spare groups are made. The tile's
groups follow its global placement in every build, and its layout is the
same in all of them (18 groups, 324 cells, 39.6 um2). Slack figures are the
flow's at SS (setup) and FF (hold) unless sign-off's slack check is named;
that check ran alone (``signoff run --only slack``) on two of the builds.

2. Builds
=========

The builds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 28

   * - Build
     - Top's groups made
     - Top groups
     - Top setup, hold
     - Spare check (top)
   * - r14
     - after global placement and the chains, before port buffers,
       repeaters and repair
     - 38 (one outside the lanes and control)
     - +58.0 ps, +2.7 ps
     - fails: 3,198 cells outside the lanes and control beyond reach (legs
       up to 360 um), four lanes up to 5 um past the grid-cell diagonal
   * - r14-3
     - after the port buffers and repeaters, before repair
     - 62 (24 outside)
     - --
     - fails: 1,285 repair buffers beside the memories beyond 36 um
   * - r14-4
     - after the placement stage's repair
     - 108 (55 outside)
     - +24.5 ps, +3.5 ps; sign-off slack +41.0 ps, +6.0 ps
     - fails: 29 spares of the outside region adopted into the lanes'
       placement groups by the repair's adoption of loose cells
   * - r14-5
     - after the placement stage's repair, and adoption skips spares
     - 108 (55 outside)
     - +12.0 ps, +3.3 ps; sign-off slack +18.4 ps, +4.2 ps
     - passes: longest leg 26.8 um (limit 36 um), 18 cells a group

Build r14-5 is the stage as committed for release 1.4. ECO 2 on it took
eight spares (two BUFx2, an AND2, an AOI21, a NOR2, two inverters and a
flop) in the control region and the outside region next to it, touched 19
nets and routed with no marker; the comparison of its edits passed 5,345
inputs and 5,010 clocks. The flow read the ECO's top at +11.9 ps setup and
+2.7 ps hold.

3. Cause of the setup loss
==========================

Sign-off's slack check read build r14-4 at +41.0 ps and r14-5 at +18.4 ps,
against release 1.3's +40.7 ps. The worst paths of r14-5 run from the
control region to lane 7 (``u_mbist.running`` to lane 7's memory address,
``u_regs.bin_shift[4]`` to lane 7's ``virtual_time``), about 200 um across the
spine, whose repeaters share the rows beside the memories with 55 spare
groups. The two builds differ only in the lanes' placement groups: in r14-4
the spares near the lanes' edges counted as lane cells and kept their places,
in r14-5 they stay outside and the legalizer moves them and their neighbours
out of the lanes' fences. One build of each was made, so the share of the
22.6 ps that the change of the groups explains, and the share that is the
flow's spread between builds, was not measured. Release 1.4 takes r14-5's
stage, whose spare check passes. Its release build, whose flow differs from
r14-5 only in the stage's connection of the spares' supplies, read +57.7 ps
at sign-off (run release-1.4): the top's setup spreads by at least 39 ps
between builds of these settings.

4. Not run
==========

No build before release 1.4's run was signed off whole. Build r14-4's own
checks were not run; r14-5's per-level own checks ran on ECO 2's final
netlist (gating 92.55 %, SLVT 0 %, four-state reset, all 65 chains shift)
and the spare check on all three layouts.
