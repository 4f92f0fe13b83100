=========================================================================
release-1.4-2: the spare-cell base and ECO 2, from one clean make signoff
=========================================================================

Release 1.4 is a new base of both levels with spare cells designed in
(Jolieta-TSORT Specification, section 13) and ECO 2, a metal-only change of
the base's routed top that makes ``SLOT_STALL`` write-1-to-clear
(Jolieta-TSORT Interface Specification, sections 7.2, 7.3 and 9.3). This is
its second release run, after the two fixes of run spares-cts-1 (spares out
of the placement groups while the top's clock trees are built, and a group
in every sparse grid cell beyond reach).

Commit ad8a83f was cloned into a new folder beside the locked limits and
bench, with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record``
ran there at 8 threads and 8 sign-off cores from 19:57 UTC to 21:56 UTC
(1 h 58 min 50 s), with nothing else changed in between: both base levels
synthesized, laid out and streamed to GDS, the tile's whole sign-off (done
at 20:23), the top's (21:03), ECO 2's patched copy, synthesis, edits, layout
and whole sign-off (21:44), and every own check with its bad inputs (21:56).
It exited 0 and rewrote ``runs/signoff.csv``. ``make handoff RUN=release-1.4-2
COMMIT=ad8a83f`` and ``make signoff-release`` followed on the same build
(section 6).

1. Verdicts
===========

The three sign-offs passed, and every own check passed.

.. code-block:: text

   SIGNOFF PASS tsort_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsort: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tsort_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS: no empty tile entry took a gated clock edge in 3 runs
   PASS: every loaded driver is annotated, setup closes at the slow corner and hold at both, in every mode  (base and ECO 2)
   PASS: 99.76 % of flops behind a clock gate; 92.55 % (base and ECO 2)
   PASS: idle 4.78 %, partial 28.53 % of full load, 16 memory enables low throughout the idle window  (base and ECO 2)
   PASS: idle 3.462 mW, partial 20.685 mW, full 72.494 mW within their goals  (base and ECO 2)
   PASS: every control output known in and after reset  (tile, base, ECO 2)
   PASS: all 8 chains shift, longest 570 flops; all 65 chains shift, longest 691 flops  (base and ECO 2)
   PASS: busiest copy 1 at 8.158 mW in the full workload, configured 8.600 mW  (base and ECO 2)
   PASS: SLVT is 0.00 % of the cells in use  (tile, base, ECO 2)
   PASS: 81 supply points of build/tsort/reports/bumps.txt match signoff/top.toml
   PASS: 18 groups of 18 cells, each of the mix, tied low and with open outputs, none on a chain, every crowded grid cell within reach  (tile)
   PASS: 105 groups of 18 cells, each of the mix, tied low and with open outputs, none on a chain, every crowded grid cell within reach  (base; ECO 2 "but the used")
   PASS: every register and clock gate input has the patched RTL's function  (ECO 2's edits)
   PASS utilization: synthesized 2799.9 um2 on a core of 5374.8 um2 is 52.09 %, target 52 %
   PASS die: die 451.548 x 155.250 um (70103 um2)  (base and ECO 2, with every other top floorplan rule)

The bad inputs run by ``make signoff`` failed as they must: the placed top
with memory 4 moved (``FAIL memory grid``), ECO 2's patch with bit 18 left
out of the clear (exit 1 on the slot-stall flags), and with the bit-18 flop
on the core clock (exit 1 on the flop's clock).

Each level's worst paths at sign-off are listed below; shift mode gives the
same hold paths.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Level
     - Check, corner
     - Slack
     - Path (mode func)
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
     - +82.3 ps
     - ``g_group[6].u_tile/out_data[12]`` to
       ``g_group[6].u_lane.u_bins.write_entry[31]``
   * - base top
     - hold, FF
     - +4.5 ps
     - ``g_group[1].u_lane.u_refill.refill_valid`` to the scan input of
       ``g_group[1].u_lane.u_input.virtual_time[1]``
   * - ECO 2
     - setup, SS
     - +82.3 ps
     - the base top's path
   * - ECO 2
     - hold, FF
     - +4.5 ps
     - the base top's path

2. Spares
=========

The tile holds 18 groups (324 cells, 39.6 um2), as in run release-1.4: its
final DEF is byte for byte that run's. The top holds 105 groups (1,890
cells, 231.2 um2): 47 in the lanes, 6 in the control region and 52 outside
both, 7 of them in sparse grid cells that held a cell beyond reach (run
spares-cts-1). The longest leg from a crowded grid cell's logic to a group
is 21.9 um in the tile, 20.9 um in the control region, 18.5 to 26.7 um in
the lanes and 25.9 um outside them; the farthest logic cell of any grid cell
lies 32.3 um from a group. The block's 4,482 spare cells (eight tiles and the top) draw 0.577 uW in
each workload. The gating check counts the spare flops apart, and
the scan check lists them off the chains.

3. ECO 2
========

The edits took the same ten spares of the control region as in run
release-1.4 (four BUFx2, two INVx1, an AND2x2, an AOI21x1, a NOR2x1 and a
DFFHQNx1, from groups g1, g2, g4 and g5), touched 22 nets, and the router
left no marker. Sign-off frozen: 0 cells added, removed, moved or resized,
24 nets rerouted (goal at most 88), no change on M6 to M9 or V5 to V9, 17 of
17 items. ``scripts/wire_changes.py`` on the base's and ECO 2's final DEFs
counts 24 nets with changed wires: 24 on M2, 22 on M3, 17 on M4, 11 on M5,
and vias up to V4 (M4 to M5). Equivalence proved 5,026 registers' next
states, 5,010 clocks, 306 outputs and 1,552 macro inputs against the
patched RTL's synthesis, and the rtl check the same against the patched
RTL. The flow read the ECO's top at +77.8 ps setup and +4.7 ps hold at FF,
the base's at +77.8 ps and +4.7 ps.

4. Power
========

The power check measured the locked bench's three workloads over the same
windows as for release 1.3, on the final netlists with sign-off's
typical-corner extraction, ECO 2's top with the patched bench (the same
figures). Standard cells in mW, beside run release-1.3:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Full load
     - Partial
     - Idle
   * - tiles
     - 64.725 (64.582)
     - 16.829 (16.817)
     - 0.877 (0.909)
   * - top, own cells
     - 7.769 (7.765)
     - 3.856 (3.765)
     - 2.585 (2.507)
   * - standard cells, base top and ECO 2's top
     - 72.494 (72.347)
     - 20.685 (20.582)
     - 3.462 (3.416)
   * - goal (release 1.2)
     - 72.637
     - 21.027
     - 3.859
   * - clock network, tiles
     - 19.792 (19.872)
     - 5.514 (5.559)
     - 0.763 (0.796)
   * - clock network, top
     - 2.822 (2.709)
     - 2.267 (2.171)
     - 2.078 (1.995)

Every workload is within its goal; full load by 0.143 mW. The spares' share
is 0.577 uW in each workload. Against run release-1.4 (72.760, 20.887 and
3.628 mW) the top's clock network fell 0.208 mW at full load and its own
cells 0.268 mW. The sign-off command's ``power_mw`` is 6.883 mW for the tile
(6.867; goal 8.40) and 92.916 mW for both tops (92.900; goal 105.0).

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
     - +82.3 (+40.7)
     - +82.3
   * - hold at SS (ps)
     - +14.4 (+20.1)
     - +13.0 (+13.2)
     - +11.8
   * - hold at FF, func and shift (ps)
     - +6.3 (+5.0)
     - +4.5 (+5.5)
     - +4.5
   * - flat timing, setup and hold (ps)
     - --
     - +58.6, +4.5 (+40.5, +5.5)
     - +58.6, +4.5
   * - clock skew (ps)
     - 9.0 (10.1)
     - 31.5 (33.2)
     - 31.5
   * - static IR, VDD and VSS (%)
     - 0.206, 0.255 (0.204, 0.249)
     - 1.394, 1.261 (1.394, 1.261)
     - 1.394, 1.261
   * - synthesized cells
     - 17,984 (17,984)
     - 23,435 (23,166)
     - 23,205 (patched RTL)
   * - placed cells
     - 20,219 (19,856)
     - 32,980 (32,407)
     - 32,980
   * - cell area (um2)
     - 3,418.6 (3,368.9)
     - 5,177.1 (5,031.5)
     - 5,177.1
   * - die area (um2)
     - 5,543 (5,543)
     - 70,103 (70,103)
     - 70,103
   * - stock-class DRC markers
     - 10,148 (9,863)
     - 73,780 (71,869)
     - 73,784

6. Hand-off and release bars
============================

``make handoff RUN=release-1.4-2 COMMIT=ad8a83f`` took 20 minutes: the views
of the tile and of ECO 2's top, whose pins agree in Liberty, LEF and
netlist (766 and 132 signal pins), 12 stand-alone read-back sessions that
pass (ECO 2's top: setup +118.1 ps at SS, hold +4.26 ps at FF in func and
shift; the tile: +90.9 ps, +4.83 ps), the power report (``doc/power.rst``,
ECO 2's top with the patched bench, release 1.2's figures beside), the pin,
band, bump and scan-chain tables and the top's picture; the tile's picture
came out byte for byte as in run release-1.4. ``make signoff-release`` then
applied the release bars in 88 minutes: the tile's passed (SIGNOFF PASS, 28
checks, record 26 of 26), the base top's (SIGNOFF PASS, 30, record 27 of
27) and ECO 2's (SIGNOFF PASS, 31, record 27 of 27). The tile's mutation
bars count the top's bench alone, 29 of 30 and 19 of 20, above 85 % and
70 %.

7. Not run
==========

The top's setup at sign-off has now read +41.0, +18.4, +57.7 and +82.3 ps
on builds of nearly the same settings (runs spares-trial-1, release-1.4 and
this one); no build was repeated to measure the spread.
