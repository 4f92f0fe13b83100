=====================================================================
eco1-1: ECO 1, the slot-stall flag, on release 1.0's routed top
=====================================================================

ECO 1 adds ``SLOT_STALL`` (``TILE_STATUS n`` bit 18, Interface
Specification, sections 7.2, 7.3 and 9.3) to the released top as a change of
the routed layout, not a new build. The released RTL, bench and scripts stay
as they are, so ``make`` still rebuilds release 1.0. The RTL and bench
changes are patches (``eco/eco1``) that make applies to a copy in
``build/tsort_eco1/src``. The tile is not touched, and the top still places
the released tile. The figures below come from run release-1.1 (commit
e349b11, a clean build), whose ECO stages and sign-off repeat the
development runs described at the end exactly, cell for cell.

1. The patch
============

Each lane gets the flag and a register of the other stall causes as
``enq_ready`` saw them. Both sit behind one explicit clock gate that opens
only when one of them changes, is read or is reset, so the new flops are
gated like the rest of the lane. The response word's bit 18 reads the
addressed group's flag, and a ``TILE_STATUS`` read clears it.

``make eco-synth`` synthesizes the patched RTL with the released top's
script and settings (23,852 cells, 5,025 flops, 733 clock gates).
``scripts/eco_patch.py`` then takes from that netlist the fan-in cones of
every register that the layout lacks and of the one listed as changed
(``u_regs.ack_rdata[18]``), back to registers, macros and ports that the
layout has. A cone stops early at any layout net of the same function:
both netlists are simulated on 4,096 random states, in segments with
different shares of ones so that wide ANDs and ORs differ too, and a net is
reused only where its values and its set of source registers agree. 73
nets were reused, 8 of them through a new inverter. The patch then holds the
cells below.

==========================  =====  =======================================
Cells                       Count  Use
==========================  =====  =======================================
SDFHx1 (scan flop)          16     flag and cause register, two a lane
ICGx1 (clock gate)          8      one a lane, test enable on ``scan_en``
AND2 to AND5, NOR2, OR4     45     set, update and read decode
OA21, OA222, OA33 to OA332  19     response bit 18 and the group select
INV                         14     polarities of reused nets
XNOR2                       8      change of the cause register
removed: AO21, AO32, INV,   11     the old logic of ``ack_rdata[18]``
OA211, OA331, OA332                that nothing else reads
==========================  =====  =======================================

The new flops of each lane are scan flops inserted in the chain ahead of the
lane's ``enq_ready`` flop, on that flop's clock leaf and scan enable net, so
each of the eight lane chains grows by two flops.

2. Layout steps
===============

Each step saves its database (``build/tsort_eco1/layout``).

=======  =====================================================================
Stage    What it does
=======  =====================================================================
edit     reads release 1.0's ``final.odb``, removes the fill, applies the
         edits, fixes every released cell, places each new flop and gate at
         its anchor flop and each new logic cell at the centre of its loads,
         in the region of the lane or control logic there, legalizes the new
         cells into the gaps and routes the changed nets in detail
repair   repairs setup and hold on extracted wires, with the released cells
         fixed, and routes what changed
final    the top's own fill and extraction stage
=======  =====================================================================

After the edit stage the worst setup slack was -176.6 ps, on the new gates'
enables: the cause register's input comes from the lane's refill logic late
in the cycle, and the decode of a status read fans out to all eight lanes.
Repair took it to +7.0 ps in the flow's own timing with 140 buffers, and
hold at FF was +2.5 ps. The router left no marker.

3. Frozen figures and goals
===========================

Sign-off's frozen check compared the final layout with release 1.0's
``final.def``, keeping ports, pins, pin order, outline, placement and clock
tree. The goals were set from the patch's size before the release run: at
most three cells a patch cell, four routed nets a patch net, and no released
cell moved or resized.

==================  ========  =========  ==========================================
Figure              Measured  Goal       Note
==================  ========  =========  ==========================================
cells_added         250       <= 330     110 of the patch, 140 repair buffers
cells_removed       11        <= 11      all listed under the frozen exceptions
cells_moved         0         0
cells_resized       0         0
nets_rerouted       750       <= 940
clock tree changes  24        listed     16 flops and 8 gates on released leaves
==================  ========  =========  ==========================================

4. Before and after
===================

Release 1.0's figures are those of run release-1, the ECO's those of run
release-1.1; both come from the sign-off command at SS with 5 % derates.

==============================  ===============  ===============
Figure                          Release 1.0 top  ECO 1 top
==============================  ===============  ===============
setup slack                     +38.8 ps         +14.7 ps
hold slack at SS and FF         +7.6, +2.9 ps    +7.6, +2.9 ps
clock skew                      38.3 ps          65.6 ps
IR drop (worst rail)            1.52 %           1.52 %
stock-class DRC markers         78,732           79,198
power, full-load workload       107.59 mW        107.61 mW
mutants caught, all / control   29/30, 20/20     29/30, 20/20
==============================  ===============  ===============

The setup loss is the new gates' enable path (refill logic, the cause
register's compare and the gate's setup), and the skew is that of the new
gates on their leaves. Both are within sign-off's limits, but the ECO's top
has 24 ps less setup slack than the released one.

5. On the way
=============

Development runs on the release-1 build, in order:

- Whole cones copied from the patched netlist, with no reuse: 1,171 new
  cells, since the enable cone reaches the lane's slot counts. Reusing nets
  of the same function took the patch to 108 cells.
- The router's incremental placement moved 76 released cells and its
  repair another 71 and resized 32: the frozen placement would have failed.
  Fixing every released cell during both steps kept them all in place.
- The new cells then went into gaps 20 to 45 um from their lanes, since
  they belonged to no region, and a new flop's clock slew was 60.4 ps
  against 60 at TT (sign-off clocks failed). Adding the new cells to the
  region in which they start put them beside their lanes.
- Equivalence failed on 9 of the 16 new registers (run eco1-dev1): random
  simulation with uniform states had matched rare functions that differ.
  Biased segments and the check of each net's source registers fixed it,
  and the proof then passed (run eco1-dev2).
- Development run eco1-dev2 passed every check but record, which the
  release run writes.

6. Not checked
==============

- A ``TILE_STATUS`` read that the core performs and the bus then abandons at
  a register port reset clears the flag without delivering it (review R23).
  The ports cannot show it, so no test covers it.
- The goals were fixed after the development runs had shown 250 added cells
  and 750 rerouted nets; they follow the stated rule, not those figures.
- The ECO's timing was judged at sign-off's corners only; the own flat
  timing check adds the released tiles (run release-1.1).
