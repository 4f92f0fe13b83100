=====================================================================
release-1.4: the spare-cell base and ECO 2, from one build
=====================================================================

Release 1.4 is a new base of both levels with spare cells designed in
(Jolieta-TSORT Specification, section 13) and ECO 2, a metal-only change of
the base's routed top that makes ``SLOT_STALL`` write-1-to-clear
(Jolieta-TSORT Interface Specification, sections 7.2, 7.3 and 9.3).

Commit fe0a5fb was cloned into a new folder beside the locked limits and
bench, with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record``
ran there at 8 threads and 8 sign-off cores from 15:18 UTC: both base
levels synthesized, laid out and streamed to GDS, the tile's whole
sign-off (done at 15:43) and the top's (done at 16:20), both SIGNOFF PASS.
The ECO's sign-off then failed its electrical check: ``ahb_haddr[5]`` and
``[7]`` met a spare NOR2 with no buffer between (``fail port_buffers: 2
ports meet logic with no buffer or pad between``), and the run was stopped
there, before the own checks. The base levels' layouts and sign-off stand
from that run; no later commit changes an input of theirs (synthesis,
layout scripts and settings, constraints, configuration).

ECO 2 was then made again on the same build, the checkout moved to each
commit in turn, three times (section 3), and at commit 544eaee the
ECO's layout, its whole sign-off (``signoff run --record
signoff/tsort_eco2.toml``, as ``make signoff`` runs it), every own check
(``make -k own-checks check-floorplan-top-bad check-eco-edits-bad`` with
the final stages, as ``make signoff`` runs them), ``make handoff`` and
``make signoff-release`` ran on that build one after the other. Release 1.4
therefore comes from one build folder, but not from one uninterrupted
``make signoff``: the base levels' sign-off ran at fe0a5fb, the ECO's and
the own checks at 544eaee. A clean run of the release commit alone was
not made.

1. Verdicts
===========

The three sign-offs passed. Every own check passed but two, the power goals
and the spare check at both tops (sections 4 and 2).

.. code-block:: text

   SIGNOFF PASS tsort_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsort: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tsort_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS: no empty tile entry took a gated clock edge in 3 runs
   PASS: every loaded driver is annotated, setup closes at the slow corner and hold at both, in every mode  (base and ECO 2)
   PASS: 99.76 % of flops behind a clock gate; 92.55 % (base and ECO 2)
   PASS: idle 4.99 %, partial 28.71 % of full load, 16 memory enables low throughout the idle window  (base and ECO 2)
   FAIL: full 72.760 mW above 72.637 mW  (base; ECO 2: 72.761 mW)
   PASS: every control output known in and after reset  (tile, base, ECO 2)
   PASS: all 8 chains shift, longest 570 flops; all 65 chains shift, longest 691 flops  (base and ECO 2)
   PASS: busiest copy 1 at 8.157 mW in the full workload, configured 8.600 mW  (base and ECO 2)
   PASS: SLVT is 0.00 % of the cells in use  (tile, base, ECO 2)
   PASS: 81 supply points of build/tsort/reports/bumps.txt match signoff/top.toml
   PASS: 18 groups of 18 cells, each of the mix, tied low and with open outputs, none on a chain, every crowded grid cell within reach  (tile)
   FAIL: top: 32 logic cells in 2 grid cells lie beyond 36.00 um of a group, the farthest at (58.27, 0.14) um with the nearest 66.15 um away  (base and ECO 2)
   PASS utilization: synthesized 2799.9 um2 on a core of 5374.8 um2 is 52.09 %, target 52 %
   PASS die: die 451.548 x 155.250 um (70103 um2)  (base and ECO 2, with every other top floorplan rule)

The bad inputs run by ``make signoff`` failed as they must: the placed top
with memory 4 moved 48 nm (``FAIL memory grid``), ECO 2's patch with bit 18
left out of the clear (exit 1 on the slot-stall flags), and with the bit-18
flop on the core clock (exit 1 on the flop's clock).

Each level's worst paths at sign-off (mode func; shift gives the same hold
paths) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Level
     - Check, corner
     - Slack
     - Path
   * - tile
     - setup, SS
     - +61.8 ps
     - ``u_input.g_copy[5].data_q[14]`` to ``g_entry[88].u_entry.valid``
   * - tile
     - hold, FF
     - +6.3 ps
     - ``ins_data[2]`` to ``u_input.g_copy[3].data_q[2]``
   * - base top
     - setup, SS
     - +57.7 ps
     - ``g_group[7].u_lane.u_refill.refill_valid`` to
       ``g_group[7].u_lane.u_input.key_slot[2]``
   * - base top
     - hold, FF
     - +5.1 ps
     - ``ahb_hwdata[6]`` to ``u_ahb.wdata_q[6]``
   * - ECO 2
     - setup, SS
     - +57.7 ps
     - the base top's path
   * - ECO 2
     - hold, FF
     - +4.5 ps
     - ``ahb_hwdata[6]`` to ``u_ahb.wdata_q[6]``, whose clock leaf the
       spare flop of bit 18 joined

2. Spares
=========

The tile holds 18 groups (324 cells, 39.6 um2), the top 98 (1,764 cells,
215.8 um2): 47 in the lanes, 6 in the control region and 45 outside both.
The block's 4,356 spare cells draw 0.56 uW in each workload. The longest leg
from a crowded grid cell's logic to a group is 21.9 um in the tile, 20.9 um
in the control region and 17.5 to 25.8 um in the lanes. At the top, 32
buffers of the clock-tree and routing stages' repair along the south die
edge under tile 4 (x 30 to 60 um) lie 66.2 um from the nearest group, which
fails the 36 um reach. The gating check counts 36 spare flops apart in the
tile and 196 at the top; the scan check lists them off the chains.

3. ECO 2
========

The patched RTL's synthesis has one flop more than the base's
(``u_ahb.wdata_bit18_q``). Three ECO builds were made on the release base:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Commit
     - Edits
     - Held layers (sign-off frozen)
   * - a291e3d
     - spares nearest each changed point: the clear's AND2 and inverter from
       a group in the spine beside tile 1's pins
     - 5 changes on M6, 2 on M7: vias of five tile-pin nets that the router
       moved to make room
   * - bfd2bf8
     - every spare from the control region's groups
     - 1 change on M6 and V5: the net that fed the rewired pin from a repair
       buffer lost its wires, an M6 piece among them (a trial with the
       changed nets held to M2 to M4 left the same change)
   * - 400e937, 544eaee
     - the rewire made at the head of the pin's buffer chain, whose nets keep
       their wires
     - 17 of 17 items pass: no change on M6 to M9 or V5 to V9

The edits of 544eaee take ten spares, all in the control region's groups
(four BUFx2, two INVx1, an AND2x2, an AOI21x1, a NOR2x1 and a DFFHQNx1),
from groups g1, g2, g4 and g5:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Spare
     - Cell
     - Serves
   * - g2 buf_0, g5 buf_0
     - BUFx2, BUFx2
     - ``ahb_hwdata[18]`` to the bit-18 flop, for hold
   * - g2 ff_1
     - DFFHQNx1
     - bit 18 of a write, on wdata_q's gated clock leaf
   * - g2 inv_1, g2 and_0
     - INVx1, AND2x2
     - accepted write with bit 18, into the clear's buffer chain
   * - g1 buf_0, g4 buf_0
     - BUFx2, BUFx2
     - port buffers of ``ahb_haddr[5]`` and ``[7]``
   * - g5 nor_0, g5 inv_1, g2 aoi21_0
     - NOR2x1, INVx1, AOI21x1
     - the not-writable term with the TILE_STATUS words

The edits touched 22 nets; 23 nets changed their wires, all on M2 to M5 and
the vias up to V4 (``scripts/wire_changes.py``: 23 on M2 and M3, 17 on M4, 8
on M5). One inverter of the old not-writable term is left placed with its
input on its net and its output open. Sign-off frozen: 0 cells added,
removed, moved or resized, 23 nets rerouted (goal at most 88), the spare
flop the one clock-tree sink added. Equivalence proved 5,026 registers'
next states, 5,010 clocks, 306 outputs and 1,552 macro inputs against the
patched RTL's synthesis, and the rtl check the same against the patched RTL.
The flow read the ECO's top at +48.8 ps setup and +4.9 ps hold at FF.

4. Power
========

The power check measured the locked bench's three workloads over the same
windows as for release 1.3, on the final netlists with sign-off's
typical-corner extraction, the ECO's top with the patched bench. Standard
cells in mW, beside run release-1.3:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Full load
     - Partial
     - Idle
   * - tiles
     - 64.724 (64.582)
     - 16.829 (16.817)
     - 0.877 (0.909)
   * - top, own cells
     - 8.037 (7.765)
     - 4.057 (3.765)
     - 2.751 (2.507)
   * - standard cells, base top
     - 72.760 (72.347)
     - 20.887 (20.582)
     - 3.628 (3.416)
   * - standard cells, ECO 2's top
     - 72.761
     - 20.887
     - 3.628
   * - clock network, tiles
     - 19.792 (19.872)
     - 5.514 (5.559)
     - 0.763 (0.796)
   * - clock network, top
     - 3.030 (2.709)
     - 2.432 (2.171)
     - 2.237 (1.995)

Partial and idle stay within their goals (21.027 and 3.859 mW); full load
misses its goal of 72.637 mW by 0.123 mW. The spares' share is 0.56 uW in
each workload. The rise against release 1.3 lies in the top: its clock
network draws 0.32 mW more at full load and its own cells 0.27 mW more, in
a build whose top clock skew is 50.5 ps (33.2) and whose top synthesis,
which reads the new tile's views, gave 23,435 cells (23,166). The sign-off
command's ``power_mw`` is 6.883 mW for the tile (6.867; goal 8.40) and
93.205 mW for ECO 2's top (92.900; goal 105.0).

5. Timing, skew, IR and area
============================

Each level's sign-off figures are listed below beside release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Tile
     - Base top
     - ECO 2's top
   * - setup at SS (ps)
     - +61.8 (+59.1)
     - +57.7 (+40.7)
     - +57.7
   * - hold at SS (ps)
     - +14.4 (+20.1)
     - +15.0 (+13.2)
     - +13.7
   * - hold at FF, func and shift (ps)
     - +6.3 (+5.0)
     - +5.1 (+5.5)
     - +4.5
   * - flat timing, setup and hold (ps)
     - --
     - +57.4, +5.1 (+40.5, +5.5)
     - +57.4, +4.5
   * - clock skew (ps)
     - 9.0 (10.1)
     - 50.5 (33.2)
     - 50.5
   * - static IR, VDD and VSS (%)
     - 0.206, 0.255 (0.204, 0.249)
     - 1.398, 1.364 (1.394, 1.261)
     - 1.398, 1.364
   * - synthesized cells
     - 17,984 (17,984)
     - 23,435 (23,166)
     - 23,205 (patched RTL)
   * - placed cells
     - 20,219 (19,856)
     - 33,557 (32,407)
     - 33,557
   * - cell area (um2)
     - 3,418.6 (3,368.9)
     - 5,233.0 (5,031.5)
     - 5,233.0
   * - die area (um2)
     - 5,543 (5,543)
     - 70,103 (70,103)
     - 70,103
   * - stock-class DRC markers
     - 10,148 (9,863)
     - 74,931 (71,869)
     - 74,933

6. Hand-off and release bars
============================

``make handoff RUN=release-1.4 COMMIT=544eaee`` took 18.5 minutes: the views
of the tile and of ECO 2's top, whose pins agree in Liberty, LEF and
netlist (766 and 132 signal pins), 12 stand-alone read-back sessions that
pass (ECO 2's top at FF: hold +4.96 ps in func and shift), the power report
(``doc/power.rst``, ECO 2's top with the patched bench, release 1.2's
figures beside), the pin, band, bump and scan-chain tables and both
pictures. ``make signoff-release`` then applied the release bars: the
tile's passed (SIGNOFF PASS, 28 checks, record 26 of 26), the base top's
(SIGNOFF PASS, 30, record 27 of 27) and ECO 2's (SIGNOFF PASS, 31 checks, record 27 of 27), in 91
minutes. The tile's mutation bars count the top's bench alone, 29 of 30 and
19 of 20, above 85 % and 70 %.

7. Not run
==========

A clean ``make signoff`` of commit 544eaee alone, from an empty build, was
not run; the base levels' sign-off of this release ran at fe0a5fb, whose
inputs to them 544eaee keeps. The own checks' power goal and spare failures
were not worked on within this run.
