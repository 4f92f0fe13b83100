==================================
Run power-analysis-1
==================================

1. Run
======

Where the power of release 1.1 goes, read from the build of run
release-1.1-2 (clean ``make signoff`` of commit ccf9e41): the final netlists
of the tile (``tsort_tile``) and of ECO 1's top (``tsort_eco1``), sign-off's
typical-corner parasitics of both, and the power check's own work folder of
that run (``build/checks/power_eco``), which holds the activity of the
bench's three workloads and the power of every instance as the check
computed it. Nothing was simulated or extracted again, so every figure is
the one that the power check of run release-1.1-2 used: the bench's
workloads ``test=workload`` (full load), ``test=partial`` and ``test=idle``,
each over its 2,500 ns window, with the typical corner.

The breakdown was written by ``scripts/power_analysis.py``::

  python3 scripts/power_analysis.py --work build/checks/power_eco \
    --top-netlist build/tsort_eco1/layout/final.v \
    --block-netlist build/tsort_tile/layout/final.v

It reads every instance's internal, switching and leakage power from the
check's reports, each instance's cell from the netlists, and the idle
window's toggle counts from its activity file. A cell is counted as clock
network when the power check counted it so (every output carries a clock),
as sequential when it is a flop, and as logic otherwise. Switching power is
the driver's, so a net's power is that of the cell that drives it. The
totals equal the check's: 90.584 mW of standard cells at full load (91.615
mW with the eight memories' leakage), 28.042 mW partial and 6.777 mW idle.

2. Each level and part
======================

The table gives the standard-cell power of each part in each workload, in
mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Full load
     - Partial
     - Idle
   * - tiles, sequential
     - 43.156
     - 10.870
     - 0.100
   * - tiles, logic
     - 19.152
     - 4.824
     - 0.015
   * - tiles, clock network
     - 18.086
     - 5.102
     - 0.774
   * - top, clock network
     - 4.615
     - 3.688
     - 3.387
   * - top, sequential
     - 3.089
     - 1.104
     - 0.452
   * - top, logic
     - 2.485
     - 2.454
     - 2.048
   * - all standard cells
     - 90.584
     - 28.042
     - 6.777

Each tile copy draws 10.00 to 10.07 mW at full load and 0.111 mW when
empty. Of the tiles' power at full load 54.9 mW is internal, 28.7 mW
switching and 0.03 mW leakage; the top's 10.19 mW splits into 5.75, 4.42
and 0.02 mW. Leakage is under 0.1 % of the standard cells' power in every
workload, so the threshold voltage of a cell matters through its internal
and switching power alone.

3. Cell kinds, sizes and threshold voltages
===========================================

The largest cell kinds at full load are listed below, all eight tiles
together.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Kind
     - Cells
     - Full load (mW)
     - Idle (mW)
   * - tiles, scan flops (SDFHx1)
     - 36,456
     - 43.156
     - 0.100
   * - tiles, entry clock gates (ICGx8DC, LVT)
     - 1,056
     - 11.751
     - 0.023
   * - tiles, clock-tree buffers
     - 720
     - 6.033
     - 0.732
   * - tiles, logic buffers
     - 11,600
     - 5.937
     - 0.002
   * - tiles, inverters
     - 31,616
     - 4.695
     - 0.001
   * - top, clock-tree buffers
     - 304
     - 3.432
     - 3.046
   * - top, scan flops
     - 4,999
     - 3.082
     - 0.445
   * - top, logic buffers
     - 7,223
     - 1.920
     - 2.044
   * - top, clock gates (ICGx5p33DC to x8DC, LVT)
     - 733
     - 1.181
     - 0.340

The entry registers' data flops alone (4,096 a tile) draw 38.75 mW at full
load, 35.2 mW of it internal: at 81 entries moved for each insertion most
entries are clocked in most cycles. By threshold voltage, RVT cells draw
62.2 mW of the tiles' power and LVT cells 6.2 mW, all of the latter in the
clock network; at the top LVT cells draw 5.2 mW (clock buffers and the port
buffers) and RVT 3.8 mW. No cell is SLVT. By size, x1 cells draw 49.3 mW
in the tiles, mostly flops; the larger logic sizes (x2 to x6f) draw about
11 mW in the tiles and 2.7 mW at the top.

4. What toggles in the top when nothing happens
===============================================

In the idle window the top's standard cells draw 5.887 mW and the eight
empty tiles 0.889 mW. Of the top's 33,902 nets, 1,458 toggle:

- The clock tree, 248 nets from the root to the 733 clock gates and the
  ungated flops, each toggling twice a cycle. Its 304 buffers draw 3.05 mW,
  nearly all in the leaf buffers (BUFx12f, about 25 uW each, 22 uW of it
  the leaf net's switching), and the gates' clock pins 0.34 mW. The gates
  are small: synthesis, left to cost and drive, split the top's 4,636 gated
  bits over 733 gates of 2 to 6 bits, so the always-running tree reaches
  733 gate pins where one gate a register word would need about 160.
- The enqueue data. The bench drives random data on ``enq_data`` while
  ``enq_valid`` is low, and every bit crosses the die from the pins to its
  lane through its port buffer (BUFx24, up to 5.4 uW each) and the held
  repeaters in the tile channels. These 256 bits and their 975 repeated
  nets toggle about 1,050 times in the 2,000 cycles and draw 2.04 mW, the
  whole of the top's idle logic power. The lane reads the data only when
  ``enq_valid`` and ``enq_ready`` are high.
- The ungated flops' clock pins, 0.45 mW.

Nothing else toggles: no register of the lanes, counters or self-test
changes, and no memory enable rises.

5. What each tile's clock tree spends at full load
==================================================

Each tile's clock network draws 2.26 mW at full load, 22 % of the tile.
Its 132 entry gates (ICGx8DC, LVT) draw 1.47 mW, 1.04 mW of it the
switching of the gated nets to each entry's 33 flops and 0.43 mW internal;
its 90 tree buffers draw 0.75 mW. The flops' own clock pins are counted
with the flops: the data flops' 35.2 mW of internal power is mostly their
clock pins. The tile's tree is short (tile gate, up to four buffer levels,
entry gates), so its power follows the number of entries clocked, which the
function sets.

6. Causes and what each should give
===================================

The causes below are listed with the saving that the figures above give
for each, and what each costs. The savings are estimates from this run's
figures, not results.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - Cause
     - Saving (estimate)
     - Cost
     - Decision
   * - Enqueue data toggling across the die while ``enq_valid`` is low
     - idle 1.5 to 1.9 mW, partial about 0.6 mW, full load none
     - an AND gate a bit at the pins (256 cells), one gate delay on the
       enqueue input path, 32 more loads on each ``enq_valid``
     - isolate the data at the pins (RTL and placement)
   * - 733 small top clock gates, each a sink of the always-running tree
     - idle 0.8 to 1.4 mW, full load 0.3 to 0.8 mW
     - deeper trees behind gates of 32 bits, enable fanout, no test cost
     - gate a register word with one gate (synthesis)
   * - Logic cells larger than the tile's slack needs
     - full load 1 to 3 mW
     - tile setup slack (release 1.1: +75.2 ps)
     - power recovery in the tile's flow, keeping 35 ps at the tree
   * - Top tree running for idle lanes
     - idle up to 2 mW more
     - a lane clock gate whose enable covers every register of the lane,
       with a proof that it never closes when a register must load, and
       scan and MBIST cases
     - not in this plan; kept for a later step if the goals are missed
   * - Entry clock gates at x8 and LVT
     - full load up to 0.5 mW
     - slower gated clock edges raise the flops' internal power
     - not changed; the gated nets' switching is set by the function
   * - Data flops clocked at each move
     - none without a change of function
     - the insertion array's function
     - not changed

7. Goals
========

The targets of release 1.2 are at most 4.5 mW idle and 87.9 mW at full
load, standard cells, from the power check. From the estimates above the
goals are set before any layout run:

- idle at most 4.3 mW, full load at most 87.9 mW, partial reported;
- the sign-off command's ``power_mw``: tile at most 8.40 mW (release 1.1:
  8.595 mW) and top at most 105.0 mW (107.59 mW), as ``[[goal]]`` rows of
  each level's configuration.

The power check keeps its measure: the same workloads, windows, annotation
and corner.
