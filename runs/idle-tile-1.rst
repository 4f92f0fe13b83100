======================
Run idle-tile-1
======================

1. Run
======

Why an empty tile draws power in the idle workload, and why that rose from
0.111 mW in release 1.1 to 0.171 mW in release 1.2. The figures are read
from the power checks of runs release-1.2 (commit c503e7d) and release-1.3,
that is from their own work folders (``build/checks/power``), which hold the
power of every instance for the bench's idle workload over its 2,500 ns
window at the typical corner, and from the tile's final netlist and layout
of each run. Nothing was simulated again. The split was written by
``scripts/clock_tree_activity.py``::

  python3 scripts/clock_tree_activity.py --work build/checks/power --run idle \
    --block-netlist build/tsort_tile/layout/final.v --copy 'g_group[0].u_tile'

It follows the tile's clock from the ``clk`` pin through every buffer and
clock gate and splits the copy's clock-network power into the tree ahead of
any gate, the gates' clock pins and each region behind a gate; the parts
add up to the copy's clock-network power (0.000 % apart in both runs).
Release 1.1's build is no longer at hand, so its figure (0.111 mW) is the
one its power check recorded, and its tree was not traced.

2. Where an empty tile's idle power goes
========================================

In the idle workload every tile is empty and every gate of the tile stays
closed. The table gives copy 0 in run release-1.2; the eight copies are
equal.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Part
     - Cells
     - mW
   * - buffers ahead of any gate (all toggle)
     - 42
     - 0.15108
   * - clock pins of the gates on that tree
     - 9
     - 0.00374
   * - everything behind a gate (leakage only)
     - 481
     - 0.00213
   * - flops clocked ahead of any gate (sequential)
     - 11
     - 0.01108
   * - copy in total
     - 19,933
     - 0.17118

The ungated tree serves 20 sinks: the tile gate, the eight gates of the
input stage copies (``u_input.g_copy[*].u_gate``), the eight copies'
``valid_q`` flops and three control flops (``head_hold_q``,
``spill_clear_q``, ``head_credit_q``). The tile gate hangs one buffer from
the pin, but the other 19 sinks sit behind chains of four to seven buffers,
33 of the 42 buffers drive a single load, and the tree spans x = 15.1 to
89.6 um and y = 5.4 to 51.0 um of the tile (389 um of routed clock wire).
The clock tree step balances these sinks against the gated flops, which lie
six and seven levels deep, so the ungated sinks get delay chains of the same
depth, and every buffer of those chains toggles in every cycle whether the
tile holds entries or not.

3. Cause of the rise, and the figure after release 1.3
======================================================

Release 1.3 builds the same RTL and tree settings as release 1.2 with the
tile at 52 % starting utilization (104.22 x 53.19 um instead of 111.24 x
56.70 um). Its power check gives each empty tile 0.114 mW idle, and the
eight tiles' idle clock network 0.796 mW (release 1.2: 0.171 and 1.256 mW;
release 1.1: 0.111 and 0.774 mW). Copy 0 of each run, idle:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - release-1.2
     - release-1.3
   * - copy in total (mW)
     - 0.171
     - 0.114
   * - buffers ahead of any gate, all toggling
     - 42
     - 19
   * - their power (mW)
     - 0.151
     - 0.094
   * - clock levels to the deepest flop
     - 7
     - 6
   * - buffers from the pin to each ungated flop
     - 7
     - 6
   * - routed wire of the ungated tree (um)
     - 389
     - 475
   * - sinks on the ungated tree (flops, gates)
     - 11, 9
     - 11, 9

The rise came from the balancing, not from the gated tree. In the larger
outline the tree step built the gated tree seven levels deep, and balanced
the 19 ungated sinks to it with 42 buffers, most of them single-load delay
buffers, every one toggling in every cycle. In the 52 % outline the gated
tree is six levels deep and the ungated sinks need 19 buffers; their wire is
longer but the buffers' internal power, which dominated, fell from 0.098 to
0.048 mW. The data gates of release 1.2 add a gate level only behind the
entry gates, where nothing toggles when a tile is empty, so their own share
of the idle figure is their leakage. Release 1.1's tree was not traced, so
that its 0.111 mW arose the same way is likely but not shown.

Building the ungated sinks' branches without a delay target against the
gated flops would cut the figure further, at the cost of skew between them;
it was not tried, since every workload of release 1.3 already draws less
than release 1.2's.
