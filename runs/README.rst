=====================
Jolieta-TSORT Runs
=====================

Each run that decided something has a record beside this file. The table
gives the stage that each run reached and its main figures at SS with 5 %
derates. Slack figures at placement use estimated parasitics and ideal
clocks. A dash means that the run did not reach that figure.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 10 10 10 8 20

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area and cells
   * - tile-synth-96
     - synthesis
     - 9 (estimate)
     - 0
     - --
     - --
     - --
     - 2,155 um2, 15,524 cells, 3,435 flops (ENTRIES 96)
   * - tile-synth-128
     - synthesis
     - 0 (estimate)
     - 0
     - --
     - --
     - --
     - 3,186 um2, 20,332 cells, 4,557 flops
   * - top-synth-1
     - synthesis
     - 5 (estimate)
     - 0
     - --
     - --
     - --
     - 34,493 um2 with tiles, 22,817 cells, 5,009 flops
   * - tile-place-1
     - placement
     - +58.8
     - 0
     - --
     - --
     - --
     - 59.6 % placed, 22,409 cells
   * - top-place-1
     - placement
     - -504
     - -89
     - --
     - --
     - --
     - 38,556 cells (about 6,000 taps and end caps)
   * - tile-place-2
     - placement
     - +54.4
     - 0
     - --
     - --
     - --
     - 60.1 % placed, 22,798 cells; eight chains of 569 to 570 flops, port buffers
   * - tile-route-1
     - sign-off
     - +79.0
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 3,794 um2, 23,103 cells with taps, 61.9 %; IR drop 2.28 % (FAIL)
   * - tile-route-2
     - sign-off
     - +77.8
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 3,794 um2, 23,089 cells with taps, 61.9 %; IR drop 0.26 %; SIGNOFF PASS
   * - top-place-2
     - placement
     - -2.2
     - 0.002
     - --
     - --
     - --
     - 5,004 um2, 37,323 cells, 816 port repeaters
   * - top-grt-1
     - global route
     - -34.5
     - --
     - --
     - 0
     - --
     - before the channel repeaters
   * - top-route-1
     - detailed route
     - --
     - --
     - --
     - 0
     - 784
     - markers at two memories' pins
   * - top-final-1
     - final
     - +12.4
     - 0
     - +6.2
     - 0
     - 0
     - 5,663 um2, 41,930 cells, 76.9 %
   * - top-final-1 sign-off
     - timing checks
     - +16.9
     - 0
     - +9.8 (FF)
     - --
     - --
     - every timing group passes
   * - top-signoff-1
     - sign-off
     - +16.9
     - 0
     - +9.8 (FF)
     - 0
     - 5 (V0.M1.AUX.3)
     - 95.5 mW; IR drop VSS 2.66 % (FAIL); 26 checks passed
   * - top-ir-1 (trial)
     - final
     - -22.0 (flow)
     - -0.1
     - +8.4
     - 0
     - --
     - M7 0.816 um, M8 and M9 2.0 um; IR drop 1.515 % (pass)
   * - top-ir-2 (trial)
     - final
     - -8.3 (flow)
     - -0.03
     - +8.9 (FF)
     - 0
     - --
     - M8 and M9 2.0 um only; IR drop 1.588 % (pass)
   * - tile-route-3
     - sign-off
     - +74.4
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - signal routing from M2; 3,770 um2; IR drop 0.26 %; SIGNOFF PASS
   * - top-final-2
     - final
     - +49.9 (flow)
     - 0
     - +6.0 (FF)
     - 0
     - 0 (router)
     - M8 and M9 2.0 um, rule-priced global-route estimates, routed ECO;
       40,796 cells (2,603 hold buffers)
   * - top-signoff-2
     - sign-off
     - +59.3
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 95.4 mW; IR drop 1.09 % VDD, 1.59 % VSS; failed only on cleared
       pending rows and the record
   * - closure-1
     - sign-off, both levels
     - +74.4 / +59.3
     - 0
     - +8.2 / +7.5 (FF)
     - 0
     - 0
     - clean build of b41bb92, ``make signoff`` with ``--record``; SIGNOFF
       PASS at both levels, every own check passed; 63 minutes
   * - flat-timing-1
     - own check
     - +47.6 / +58.9
     - --
     - -21.7 / +7.5 (check)
     - --
     - --
     - 234 open drivers explained; hold misses were the port reference;
       before and after the fix
   * - closure-2
     - sign-off, both levels
     - +75.2 / +59.5
     - 0
     - +3.7 / +3.9 (FF)
     - 0
     - 0
     - clean build of 8d7667c with the tile's new grid, beside the locked
       limits; SIGNOFF PASS at both levels; stock-class markers 9,989 and
       156,342
   * - power-1
     - own check, both levels
     - --
     - --
     - --
     - --
     - --
     - closure-2's final layouts at TT; standard cells 90.49 mW at full
       load, idle 7.40 %, partial 30.90 %; busiest tile copy 10.07 mW
       against 8.60 mW in the tile's own run; 4 minutes
   * - mbist-1
     - bench, RTL and both netlists
     - --
     - --
     - --
     - --
     - --
     - MBIST passes fault-free and flags the stuck cell and mask bits on the
       RTL, synthesized and final netlists of closure-2; one test 1,419
       cycles, 1.774 us at 800 MHz
   * - views-1
     - hand-off views, both levels
     - +48.9 (views)
     - 0
     - +10.4 (views)
     - --
     - --
     - closure-2 layouts of 8d7667c; 12 stand-alone SDC files within
       0.005 ps of the committed constraints; read-back PASS in all 12
       sessions; pins agree (766 and 132)
   * - top-grid-1
     - sign-off slack, ir, drc
     - +15.3 / +45.3 / +38.8
     - 0
     - +1.0 / +1.1 / +2.9 (FF)
     - --
     - 0
     - trials A, B, C of the top's grid; closure-2's top drops 1.85 % VSS
       with each tile at its full-load 10.07 mW; trial C (M7 0.288 um at
       5.4 um) 1.52 % and 1.46 %
   * - release-1
     - sign-off, both levels
     - +75.2 / +38.8
     - 0
     - +3.7 / +2.9 (FF)
     - 0
     - 0
     - clean build of fcb50c1, release 1.0; SIGNOFF PASS at both levels,
       every own check passed; flat +38.1 / +2.9 ps; IR top 1.52 % and
       1.47 % with each tile at 10.1 mW; stock-class markers 9,989 and
       78,732; 80 minutes
   * - eco1-1
     - ECO on the routed top
     - +14.7
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - ECO 1 (slot-stall flag) on release 1.0's top: 110 patch cells and
       140 repair buffers added, 11 removed, none moved or resized, 750
       nets rerouted; setup -176.6 ps after the edits, +7.0 after repair
       (flow); sign-off figures from release-1.1
   * - release-1.1
     - sign-off, three levels
     - +75.2 / +38.8 / +14.7
     - 0
     - +3.7 / +2.9 / +2.9 (FF)
     - 0
     - 0
     - clean build of e349b11, release 1.1: the tile, release 1.0's top and
       the ECO's top, SIGNOFF PASS at all three, every own check passed;
       flat +14.9 / +2.9 ps on the ECO's top; stock-class markers 9,989,
       78,732 and 79,198; 119 minutes
   * - tile-bench-1
     - sign-off design, coverage, mutants, gatesim of the tile
     - --
     - --
     - --
     - --
     - --
     - the tile's stand-alone bench as an extra bench, on the build of
       release-1.1: mutants 30 of 30 and 20 of 20, both entry-gate mutants
       caught by its sweep; 96.7 % and 95 % by the top's bench alone, which
       is what binds at a release; 8 minutes
   * - release-1.1-2
     - sign-off, three levels
     - +75.2 / +38.8 / +14.7
     - 0
     - +3.7 / +2.9 / +2.9 (FF)
     - 0
     - 0
     - clean build of ccf9e41, release 1.1 with the tile's stand-alone
       bench: SIGNOFF PASS at all three, every own check passed, the tile's
       mutants 30 of 30 and 20 of 20; every other figure equal to
       release-1.1's; 121 minutes
   * - power-analysis-1
     - power of release 1.1
     - --
     - --
     - --
     - --
     - --
     - where the power of run release-1.1-2 goes, by level, part, cell kind,
       size and threshold voltage: idle top tree 3.4 mW and enqueue data
       2.0 mW; the tile's tree 2.26 mW a tile at full load; goals 4.3 mW
       idle, 87.9 mW full load
   * - power-trial-1
     - layout trials, both levels (flow extraction)
     - +32.1 (top, t11)
     - 0
     - +3.6 (top, t11, FF)
     - 0
     - --
     - 15 tile and 12 top builds of release 1.2's changes, judged by the
       power check on the flow's extraction: tile tree clusters of 32 within
       30 um, data gates behind the entry gates (tiles 80.8 to 65.3 mW at
       full load), release 1.1's tile outline kept after four top builds
       failed at the memories' pins; t11: 73.4 mW full load, 3.9 mW idle
   * - release-1.2
     - sign-off, both levels
     - +56.8 / +42.5
     - 0
     - +7.5 / +5.2 (FF)
     - 0
     - 0
     - clean build of c503e7d, release 1.2: SIGNOFF PASS at both levels,
       every own check passed; standard cells 72.637 mW full load (90.584),
       3.859 mW idle (6.777); flat +41.9 / +5.2 ps; stock-class markers
       9,945 and 77,895; release bars PASS at both; 73 minutes
   * - area-trial-1
     - layout, both levels (flow)
     - +21.5 (t2), +31.8 (t3)
     - 0
     - +3.5 (t2), +6.3 (t3) (FF)
     - 1 edge, 1 track
     - 49 (t1), 0 (t2, t3)
     - the tile at 52 % (103.68 x 51.84 um core, 52.09 %); t1 kept release
       1.2's top and left 49 markers at two memories' pins whose edges stood
       3 nm past an M3 track; t2 placed every pin edge 15 nm past one and
       routed clean; t3 sized the spine for the crossing pins (44.55 um,
       die 70,103 um2)
   * - idle-tile-1
     - power of an empty tile
     - --
     - --
     - --
     - --
     - --
     - an empty tile's idle power lies in the buffers that balance its 20
       ungated clock sinks to the gated tree: 42 buffers, 0.171 mW a tile in
       release-1.2; 19 buffers, 0.114 mW in release-1.3
   * - release-1.3
     - sign-off, both levels
     - +59.1 / +40.7
     - 0
     - +5.0 / +5.5 (FF)
     - 0
     - 0
     - clean build of 9c628f7, release 1.3: SIGNOFF PASS at both levels,
       every own check passed; die 70,103 um2 (75,955), tile 5,543 um2
       (6,307); standard cells 72.347 mW full load (72.637), 20.582 mW
       partial (21.027), 3.416 mW idle (3.859); flat +40.5 / +5.5 ps;
       stock-class markers 9,863 and 71,869; release bars PASS at both; 65 minutes
   * - spares-trial-1
     - layout, both levels (flow), top slack at sign-off
     - +18.4 (r14-5, sign-off) / +41.0 (r14-4, sign-off)
     - 0
     - +4.2 (r14-5, sign-off, FF)
     - 0
     - 0
     - where the top's spare groups are made: before the port buffers (38
       groups, reach fails), after repair (108 groups); kept out of the
       lanes' placement groups (r14-5), the spare check passes and the top
       loses 22.6 ps of setup against r14-4
   * - release-1.4
     - sign-off, tile, base top and ECO 2
     - +61.8 / +57.7 / +57.7
     - 0
     - +6.3 / +5.1 / +4.5 (FF)
     - 0
     - 0
     - base levels of fe0a5fb and ECO 2 of 544eaee on one build: SIGNOFF
       PASS at all three; ECO 2 in ten spares, no cell added, removed, moved
       or resized, M6 to M9 unchanged, 23 nets rerouted; own checks pass but
       the power goal at full load (72.760 mW, goal 72.637) and the top's
       spare reach (32 repair buffers 66 um from a group)
   * - spares-cts-1
     - layout, both levels (flow)
     - +77.8 (r15, top, flow)
     - 0
     - +4.7 (r15, top, flow, FF)
     - 0
     - 0
     - the spares' membership of the top's placement groups lengthened the
       clock tree's wire from 10,966 to 17,383 um; out of the groups while
       the trees are built, the top's clock network falls 0.206 mW at full
       load (flow's parasitics); a group in each sparse grid cell beyond
       reach: 105 groups, spare check passes (25.9 um)
   * - release-1.4-2
     - sign-off, tile, base top and ECO 2
     - +61.8 / +82.3 / +82.3
     - 0
     - +6.3 / +4.5 / +4.5 (FF)
     - 0
     - 0
     - one clean make signoff of ad8a83f: SIGNOFF PASS at all three, every
       own check passed; standard cells 72.494 mW full load (goal 72.637),
       20.685 partial, 3.462 idle; ECO 2 in ten spares, 24 nets rerouted,
       M6 to M9 unchanged; skew 31.5 ps at the top; stock-class markers
       10,148 and 73,784; hand-off 12 read-backs; release bars PASS at all
       three; 119 + 20 + 88 minutes
   * - reset-repair-1
     - layout, both levels and ECO 2 (flow); first release build of
       dc3095f to the top's sign-off
     - +16.8 / +16.8 (r16, top and ECO 2, flow); -394 (dc3095f, shift
       output)
     - 0
     - +6.8 / +7.1 (r16, FF, flow)
     - 0
     - 0
     - the ports close at the assertion of either reset; a fan-out cleared
       at the assertion cost 942 clock-gated flops (63.5 % gated, 73.926
       mW full load on dc3095f), so it stays registered and only the
       ports and the register block read the synchronized reset; scan
       enable tree kept as sized, shift SDC holds the resets, control
       region routed below M6; ECO 2's edit script and patch mended (14
       spares, 31 nets, M6 to M9 unchanged)
   * - release-1.5
     - sign-off, tile, base top and ECO 2
     - +61.8 / +38.9 / +38.8
     - 0
     - +6.3 / +5.6 / +7.1 (FF)
     - 0
     - 0
     - one clean make signoff of d7b7ef1: SIGNOFF PASS at all three, every
       own check passed; ports closed in reset at every level; standard
       cells 72.515 mW full load (goal 72.637), 20.653 partial, 3.401 idle;
       ECO 2 in fourteen spares, 31 nets rerouted, M6 to M9 unchanged; flat
       setup +38.9 ps; stock-class markers 10,148 and 72,616; 69 minutes
   * - ack-repair-1
     - layout, base top and ECO 2 (flow); bench, gatesim and mutants at
       every level
     - -98.3 (first layout, reset gate to enq_ready[0]); +51.1 with the
       lane buffer chain (top and ECO 2, flow)
     - 0
     - +6.1 / +5.5 (FF, flow)
     - 0
     - 0
     - the acknowledge reset by the fan-out alone again: the locked bench
       fails test=resets on release 1.5's RTL (ERROR half a clk cycle after
       the take) and passes on the mend at every level; repair for slew had
       routed the reset to the port gates back and forth across the die,
       now a held buffer chain; ECO 2 rewires the clear gate's input (12
       spares, 28 nets, M6 to M9 unchanged)
   * - release-1.6
     - sign-off, tile, base top and ECO 2
     - +61.8 / +56.0 / +56.0
     - 0
     - +6.3 / +5.3 / +5.3 (FF)
     - 0
     - 0
     - one clean make signoff of e0a7d18: SIGNOFF PASS at all three, every
       own check passed; an access taken before a core reset completes
       with OKAY at every level; standard cells 72.587 mW full load (goal
       72.637), 20.655 partial, 3.370 idle; ECO 2 in twelve spares, 28 nets
       rerouted, M6 to M9 unchanged; flat setup +56.0 ps; stock-class
       markers 10,148 and 72,516; 64 minutes
   * - ack-repair-2
     - layout, base top and ECO 2 (flow); bench, gatesim and mutants at
       every level; a release build of ed29418
     - +52.3 (first layout); +21.6 with the spare top-up (top and ECO 2
       +21.3, flow)
     - 0
     - +5.8 / +5.4 (FF, flow); +5.7 / +5.2 with the top-up
     - 0
     - 0
     - the acknowledge stays through a core reset until the core sees the
       request fall: the locked bench fails test=resets on release 1.6's
       RTL with hclk at 3.126 to 10.001 ns and passes on the mend at every
       level; the release build of ed29418 passed sign-off but failed the
       spare check (two buffers that repair moved 38.12 um from a group),
       now topped up at global route; ECO 2 takes the write flag from the
       flop's inverted output (13 spares, 29 nets)
   * - release-1.7
     - sign-off, tile, base top and ECO 2
     - +61.8 / +32.5 / +32.2
     - 0
     - +6.3 / +5.6 / +5.1 (FF)
     - 0
     - 0
     - one clean make signoff of bab6fb1: SIGNOFF PASS at all three, every
       own check passed; an access taken before a core reset completes
       with OKAY at every hclk period; standard cells 72.482 mW full load
       (goal 72.637), 20.659 partial, 3.427 idle; ECO 2 in thirteen spares,
       29 nets rerouted, M6 to M9 unchanged; flat setup +32.3 ps; stock-class
       markers 10,148 and 72,910; 80 minutes
