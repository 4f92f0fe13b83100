=========================================================================
Run release-1.7
=========================================================================

Commit bab6fb1 was cloned into a new folder beside the locked limits and
bench, with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record``
ran there at 8 threads and 8 sign-off cores from 23:26 UTC to 00:46 UTC
(80 min 10 s; a clean-clone CI run of the same commit shared the machine
for its first 17 minutes), with nothing else changed in between: both base
levels synthesized, laid out and streamed to GDS, the tile's whole
sign-off, the top's, ECO 2's patched copy, synthesis, edits, layout and
whole sign-off, and every own check with its bad inputs. It exited 0 and
rewrote ``runs/signoff.csv``. ``make handoff RUN=release-1.7
COMMIT=bab6fb1`` and ``make signoff-release`` followed on the same build
(sections 6 and 7).

The layouts equal those of the working build of run ack-repair-2 at the
same flow inputs: the flow's final setup +21.6 ps, hold +15.2 / +5.7 ps at
the top, the two topped-up spare groups, and ECO 2's edits and counts alike.
An earlier release build of commit ed29418, before the spare top-up and the
new ECO input, passed sign-off at all three levels and failed the own spare
check at both tops (run ack-repair-2, section 5); its figures are not used.

1. Verdicts
===========

The three sign-offs passed, and every own check passed.

.. code-block:: text

   SIGNOFF PASS tsort_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsort: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tsort_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS: idle 4.73 %, partial 28.50 % of full load, 16 memory enables low throughout the idle window
   PASS: idle 3.427 mW, partial 20.659 mW, full 72.482 mW within their goals
   PASS: busiest copy 1 at 8.154 mW in the full workload, configured 8.600 mW
   PASS: every loaded driver is annotated, setup closes at the slow corner and hold at both, in every mode
   PASS: every register and clock gate input has the patched RTL's function
   PASS: 105 groups of 18 cells, each of the mix, tied low and with open outputs, none on a chain, every crowded grid cell within reach
   PASS: every control output of tsort known in and after reset
   PASS scan chains: 65 chains, longest 691, 0 over 1024 [], 0 mixing clocks []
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
     - +32.5 ps, ``u_regs.bin_shift[3]`` to ``g_group[7].u_lane.u_input.virtual_time[16]``
   * - base top
     - hold, FF
     - +5.6 ps, ``ahb_hwdata[6]`` to ``u_ahb.wdata_q[6]``
   * - ECO 2
     - setup, SS
     - +32.2 ps, the same path as the base
   * - ECO 2
     - hold, FF
     - +5.1 ps, the same path as the base

2. The acknowledge
==================

The bench passed at every level on the RTL (sign-off bench: tile 12, top
14, ECO 2 15 items) and on the final netlists (gatesim: 18, 20 and 22
items), with ``tb/pending`` empty; its trials of a core reset against the
edge at which the core takes a ``TILE_ENABLE`` write answer as expected
with ``hclk`` at 2.504, 3.126, 6.251 and 10.001 ns, where release 1.6's RTL
answered ERROR for a write taken before the reset from 3.126 ns on (run
ack-repair-2). The four-state reset check passed at all three levels with
the request synchronizer unreset.

3. Spare groups
===============

The global-route stage added ``spare_lane_4_g5`` and ``spare_top_g51``
after its repair. The spare check read 105 groups (1,890 cells, 231.2 um2)
at the top and 18 (324 cells, 39.6 um2) in the tile; the longest leg from a
cell of a crowded grid cell to a group is 31.81 um at the top (the top's own
region) and 21.92 um in the tile, and lane 4's is 21.30 um.

4. ECO 2
========

The edits took thirteen spares of the control region (four BUFx2, two
AND2x2, two INVx1, two NOR2x1, an OAI21x1, a NAND2x1 and a DFFHQNx1, from
groups g1, g2, g4 and g5), rewired two base gates' inputs (the group
clear's input of the accepted read, the address error's input of
``~writable``), left no redriven gate dead, touched 29 nets, and the router
left no marker. The bit-18 flop is ``spare_control_g2_ff_1``. The net of
``~writable`` fed the address error's gate alone on this base, so its
inverter keeps an open output. Sign-off frozen: 0 cells added, removed,
moved or resized, 29 nets rerouted (goal at most 88), no change on M6 to M9
or V5 to V9, the clock tree and the base's layers unchanged but the listed
spare flop, 17 of 17 items. Equivalence proved 5,026 registers' next
states, 5,010 clocks, 306 outputs and 1,552 macro inputs against the
patched RTL's synthesis, and the rtl check the same against the patched
RTL.

5. Power, timing, skew, IR and area
===================================

Own power check on sign-off's typical parasitics (standard cells, mW):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Workload
     - Release 1.7
     - Release 1.6
     - Goal
   * - full load
     - 72.482 (base), 72.483 (ECO 2)
     - 72.587
     - at most 72.637
   * - partial
     - 20.659 (base), 20.660 (ECO 2)
     - 20.655
     - at most 21.027
   * - idle
     - 3.427
     - 3.370
     - at most 3.859

The tiles draw 64.707 mW at full load and the top's own cells 7.775 mW
(7.883 in release 1.6), of which the top's clock network 2.791 mW; each
empty tile draws 0.110 mW idle. Sign-off's power figure reads 6.883 mW for
the tile and 92.912 mW (base) and 92.913 mW (ECO 2) for the top.

Flat timing: +32.3 ps setup at SS, hold +14.6 ps at SS and +5.6 ps at FF
(base), +32.0, +13.2 and +5.1 ps (ECO 2), in both modes. Clock skew 9.0 ps
(tile), 40.8 ps (both tops). Static IR drop 0.21 % VDD and 0.26 % VSS at
the tile, 1.39 % and 1.26 % at the top. Stock-class DRC markers 10,148
(tile), 72,846 (base top), 72,910 (ECO 2). Outlines 5,543 um2 and 70,103
um2.

6. Hand-off
===========

``make handoff RUN=release-1.7 COMMIT=bab6fb1`` passed in 13 minutes 40 s:
view pins agree (766 and 132), and all 12 read-backs pass; the top's
functional read-back reads +97.08 ps setup (at ``deq_ready[0]``) and
+15.20 ps hold at SS, +5.03 ps hold at FF. It rewrote the power report, the
pin, band, bump and scan tables and the top's picture, naming run
release-1.7 and commit bab6fb1. The pins' positions are release 1.6's.

7. Release bars
===============

``make signoff-release`` ran on the same build, in its own folder, from
01:00 UTC to 01:55 UTC (55 min 18 s) and exited 0:

.. code-block:: text

   SIGNOFF PASS tsort_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsort: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tsort_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed 26, 27 and 27 items against ``runs/signoff.csv``:
every recorded figure within its bar. The tile's mutants at the release
count the top's bench alone: 29 of 30 and 19 of 20 caught, the two
survivors being the entry-gate mutants that the tile's own bench catches;
both figures clear the bars of 85 % and 70 %. The top and ECO 2 caught 29
of 30 (the survivor proved equivalent) and 20 of 20.
