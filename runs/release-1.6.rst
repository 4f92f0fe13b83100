=========================================================================
Run release-1.6
=========================================================================

Commit e0a7d18 was cloned into a new folder beside the locked limits and
bench, with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record``
ran there at 8 threads and 8 sign-off cores from 15:57 UTC to 17:01 UTC
(63 min 54 s), with nothing else changed in between: both base levels
synthesized, laid out and streamed to GDS, the tile's whole sign-off, the
top's, ECO 2's patched copy, synthesis, edits, layout and whole sign-off,
and every own check with its bad inputs. It exited 0 and rewrote
``runs/signoff.csv``. ``make handoff RUN=release-1.6 COMMIT=e0a7d18`` and
``make signoff-release`` followed on the same build (sections 6 and 7).

The layouts equal those of the development build of run ack-repair-1 at
the same flow inputs: the flow's final setup +51.1 ps, hold +19.3 / +6.1
ps at the top, and ECO 2's edits and counts alike.

1. Verdicts
===========

The three sign-offs passed, and every own check passed.

.. code-block:: text

   SIGNOFF PASS tsort_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsort: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tsort_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS: idle 4.64 %, partial 28.46 % of full load, 16 memory enables low throughout the idle window
   PASS: idle 3.370 mW, partial 20.655 mW, full 72.587 mW within their goals
   PASS: busiest copy 1 at 8.153 mW in the full workload, configured 8.600 mW
   PASS: every loaded driver is annotated, setup closes at the slow corner and hold at both, in every mode
   PASS: every register and clock gate input has the patched RTL's function  (ECO 2's edits)
   PASS scan chains: 65 chains, longest 690, 0 over 1024 [], 0 mixing clocks []
   PASS memory grid: 8 memories, 0 off the pin-edge and pin-height rules []

The bad inputs run by ``make signoff`` failed as they must: the placed top
with memory 4 moved (``FAIL memory grid``), ECO 2's patch with bit 18 taken
out of the clear (exit 1 on the slot-stall flags) and with the bit-18 flop
on the core clock (exit 1 on the flop's clock).

Each level's worst paths at sign-off are listed below; shift mode gives the
same hold paths.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Check
     - Worst path
   * - tile
     - setup, SS
     - +61.8 ps, ``u_input.g_copy[5].data_q[14]`` to ``g_entry[88].u_entry.valid``
   * - tile
     - hold, FF
     - +6.3 ps, ``ins_data[2]`` to ``u_input.g_copy[3].data_q[2]``
   * - base top
     - setup, SS
     - +56.0 ps, tile 6's ``out_data[12]`` to ``g_group[6].u_lane.u_bins.write_entry[30]``
   * - base top
     - output setup, SS
     - +135.5 ps, ``g_group[5].u_lane.u_bins.enq_ready`` to ``enq_ready[5]``
   * - base top
     - hold, FF
     - +5.3 ps, ``g_group[3].u_lane.u_bins.write_half`` to memory 3's ``wmask_in[6]``
   * - ECO 2
     - setup, SS
     - +56.0 ps, the same path as the base
   * - ECO 2
     - hold, FF
     - +5.3 ps, the same path as the base

2. The acknowledge
==================

The bench passed at every level on the RTL (sign-off bench: tile 12, top
14, ECO 2 15 items) and on the final netlists (gatesim: 18, 20 and 22
items), with ``tb/pending`` empty; its case of a core reset half a ``clk``
cycle after the core takes a ``TILE_ENABLE`` write answers OKAY, where
release 1.5's RTL answered ERROR (run ack-repair-1).

3. The reset gates' path
========================

The placement gave the eight lanes' port gates eight chain buffers
(``port_reset_buffers 8`` in the placement's port report). The flow's
final setup at the top is +51.1 ps, on a path from a tile to its lane; in
run ack-repair-1's first layout of the same RTL without the chain it was
-98.3 ps at ``enq_ready[0]`` through the reset gate. The top's functional
read-back of the hand-off views, which times that arc with no exception,
reads +59.68 ps setup at SS.

4. ECO 2
========

The edits took twelve spares of the control region (four BUFx2, two
AND2x2, two NOR2x1, an INVx1, an OAI21x1, a NAND2x1 and a DFFHQNx1, from
groups g1, g2, g4 and g5), rewired two base gates' inputs (the group
clear's input of the accepted read, the address error's input of
``~writable``), left no redriven gate dead, touched 28 nets, and the router
left no marker. The net of ``~writable`` fed the address error's gate alone
on this base, so its inverter keeps an open output. Sign-off frozen: 0
cells added, removed, moved or resized, 28 nets rerouted (goal at most
88), no change on M6 to M9 or V5 to V9, the clock tree and the base's
layers unchanged but the listed spare flop, 17 of 17 items. Equivalence
proved 5,026 registers' next states, 5,010 clocks, 306 outputs and 1,552
macro inputs against the patched RTL's synthesis, and the rtl check the
same against the patched RTL.

5. Power, timing, skew, IR and area
===================================

Own power check on sign-off's typical parasitics (standard cells, mW):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Workload
     - Release 1.6
     - Release 1.5
     - Goal
   * - full load
     - 72.587 (base and ECO 2)
     - 72.514 (base), 72.515 (ECO 2)
     - at most 72.637
   * - partial
     - 20.655
     - 20.653
     - at most 21.027
   * - idle
     - 3.370
     - 3.401
     - at most 3.859

The tiles draw 64.704 mW at full load and the top's own cells 7.883 mW
(7.807 in release 1.5); each empty tile draws 0.110 mW idle. Sign-off's
power figure reads 6.883 mW for the tile and 93.024 mW for either top.

Flat timing: +56.0 ps setup at SS, hold +19.0 ps at SS and +5.9 ps at FF
(base), +17.7 and +5.4 ps (ECO 2), in both modes. Clock skew 9.0 ps (tile),
26.7 ps (base top), 26.8 ps (ECO 2). Static IR drop 0.21 % VDD and 0.26 %
VSS at the tile, 1.39 % and 1.26 % at the top. Stock-class DRC markers
10,148 (tile), 72,510 (base top), 72,516 (ECO 2). Outlines 5,543 um2 and
70,103 um2. Spare groups: 18 in the tile (324 cells, 39.6 um2), 107 at the
top (1,926 cells, 235.6 um2), longest legs 21.9 um and 27.0 um.

6. Hand-off
===========

``make handoff RUN=release-1.6 COMMIT=e0a7d18`` passed in 10 minutes: view
pins agree (766 and 132), and all 12 read-backs pass; the top's functional
read-back reads +59.68 ps setup and +18.58 ps hold at SS, +5.25 ps hold at
FF. It rewrote the power report, the pin, band, bump and scan tables and
the top's picture, naming run release-1.6 and commit e0a7d18.

7. Release bars
===============

``make signoff-release`` ran on the same build, in its own folder, from
17:11 UTC to 18:06 UTC (54 min 50 s) and exited 0:

.. code-block:: text

   SIGNOFF PASS tsort_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsort: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tsort_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared 26, 27 and 27 figures with ``runs/signoff.csv``,
all within the bars. The tile's mutants at the release count the top's
bench alone: 29 of 30 and 19 of 20 caught, the two survivors being the
entry-gate mutants (``rtl/tile_entry.sv`` line 46) that the tile's own bench
catches; both figures clear the bars of 85 % and 70 %. The top and ECO 2
caught 29 of 30 (the survivor proved equivalent) and 20 of 20.
