=========================================================================
Run release-1.5
=========================================================================

Commit d7b7ef1 was cloned into a new folder beside the locked limits and
bench, with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record``
ran there at 8 threads and 8 sign-off cores from 11:35 UTC to 12:44 UTC
(69 min 8 s), with nothing else changed in between: both base levels
synthesized, laid out and streamed to GDS, the tile's whole sign-off, the
top's, ECO 2's patched copy, synthesis, edits, layout and whole sign-off,
and every own check with its bad inputs. It exited 0 and rewrote
``runs/signoff.csv``. ``make handoff`` followed on the same build
(section 6). The release bars (``make
signoff-release``) were not run.

The commit's flow inputs are those of commit 293e192, whose release build
signed off all three levels but failed the own flat timing check on the
path from the core reset synchronizer to ``enq_ready[0]`` (run
reset-repair-1); d7b7ef1 adds the proof of that path's false rise and the
sign-off file that takes it, and its layout is the same.

1. Verdicts
===========

The three sign-offs passed, and every own check passed.

.. code-block:: text

   SIGNOFF PASS tsort_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsort: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tsort_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS: idle 4.69 %, partial 28.48 % of full load, 16 memory enables low throughout the idle window
   PASS: idle 3.401 mW, partial 20.653 mW, full 72.515 mW within their goals
   PASS: busiest copy 1 at 8.153 mW in the full workload, configured 8.600 mW
   PASS: every loaded driver is annotated, setup closes at the slow corner and hold at both, in every mode
   PASS: every register and clock gate input has the patched RTL's function  (ECO 2's edits)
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
     - +38.9 ps, ``u_mbist.running`` to memory 4's ``raddr_in[5]``
   * - base top
     - output setup, SS
     - +190.5 ps, ``g_group[6].u_lane.u_bins.enq_ready`` to ``enq_ready[6]``
   * - base top
     - hold, FF
     - +5.6 ps, ``ahb_haddr[7]`` to ``u_ahb.word_q[5]``
   * - ECO 2
     - setup, SS
     - +38.8 ps, the same path as the base
   * - ECO 2
     - hold, FF
     - +7.1 ps, ``ahb_hwdata[4]`` to ``u_ahb.wdata_q[4]``

2. The reset repair
===================

The bench passed at every level on the RTL (sign-off bench: tile 12,
top 14, ECO 2 15 items) and on the final netlists (gatesim: 18, 20 and 22
items), with ``tb/pending`` empty. ``make formal-port-gate`` proves that the
rise of the synchronized core reset never passes the lanes' port gates
(CI at d7b7ef1), which the functional sign-off takes as a setup false
path; the per-level output setup of the top rose from +3.4 ps on that path
(release build of 293e192) to +190.5 ps on a ready register's path, and
flat setup from -16.8 ps to +38.9 ps.

3. ECO 2
========

The edits took fourteen spares of the control region (four BUFx2, four
AND2x2, two NOR2x1, an INVx1, an OAI21x1, a NAND2x1 and a DFFHQNx1, from
groups g1, g2, g4 and g5), left one base gate dead, touched 31 nets, and
the router left no marker. Sign-off frozen: 0 cells added, removed, moved
or resized, 31 nets rerouted (goal at most 88), no change on M6 to M9 or V5
to V9, 17 of 17 items. Equivalence proved 5,026 registers' next states,
5,010 clocks, 306 outputs and 1,552 macro inputs against the patched RTL's
synthesis, and the rtl check the same against the patched RTL.

4. Power
========

Own power check on sign-off's typical parasitics (standard cells, mW):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Workload
     - Release 1.5
     - Release 1.4
     - Goal
   * - full load
     - 72.514 (base), 72.515 (ECO 2)
     - 72.494
     - at most 72.637
   * - partial
     - 20.653
     - 20.685
     - at most 21.027
   * - idle
     - 3.401
     - 3.462
     - at most 3.859

The tiles draw 64.708 mW at full load and the top's own cells 7.807 mW
(7.769 in release 1.4); each empty tile draws 0.110 mW idle. Sign-off's
power figure reads 6.883 mW for the tile and 92.956 mW for either top.

5. Timing, skew, IR and area
============================

Clock skew 9.0 ps (tile), 32.3 ps (base top), 32.5 ps (ECO 2). Static IR
drop 0.21 % VDD and 0.26 % VSS at the tile, 1.39 % and 1.26 % at the top.
Stock-class DRC markers 10,148 (tile), 72,612 (base top), 72,616 (ECO 2).
Outlines 5,543 um2 and 70,103 um2. Spare groups: 18 in the tile (324
cells, 39.6 um2), 101 at the top (1,818 cells, 222.4 um2), longest legs
21.9 um and 32.3 um.

6. Hand-off
===========

``make handoff RUN=release-1.5 COMMIT=d7b7ef1`` wrote the views and failed
the top's three functional read-backs (the view pins agreed, 766 and 132):

.. code-block:: text

   SDC read: Warning 349: tsort_func_slow.sdc line 152, instance 'u_reset.u_core_sync.stage2*' not found.
   FAIL views tsort func slow: findings 2

The stand-alone SDC had taken the sign-off exception on the reset
synchronizer, which the block's timing model does not have. Commit 3b329b4
writes the hand-off SDC from the layout's constraints again (only
``views.mk`` and the exception file's comment change), and ``make handoff
RUN=release-1.5 COMMIT=3b329b4`` on the same build, with the top's three
functional SDCs removed first, passed in 7 minutes: view pins agree (766
and 132), and all 12 read-backs pass; the top's functional read-back timed
``enq_ready[0]`` at +18.94 ps setup at slow with the path in, and hold
+14.89 ps. It rewrote the power report, the pin, band, bump and scan
tables and the top's picture, naming run release-1.5 and commit 3b329b4.

7. Not run
==========

The release bars (``make signoff-release``) were not run for this release.
