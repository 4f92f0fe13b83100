=========================================
Jolieta-TSORT Power Recovery, Release 1.2
=========================================

1. Description
==============

Release 1.2 keeps release 1.1's function, clocks, outline, floorplan and
targets and lowers the standard-cell power to at most 4.5 mW idle and 87.9
mW at full load (release 1.1: 6.777 and 90.584 mW, run release-1.1-2). The
changes follow the causes found in run power-analysis-1, which also sets
the goals: 4.3 mW idle and 87.9 mW at full load from the power check, and
the sign-off command's ``power_mw`` at most 8.40 mW for the tile and 105.0
mW for the top. Three changes are made, one in the RTL, one in synthesis
and one in the tile's layout flow. Each is described below with what it
should save, what it costs and why every register keeps its function.

2. Enqueue isolation
====================

2.1 Change
----------

Each port group's ``enq_data`` bus passes an AND gate a bit with the
group's ``enq_valid`` (``tsort_isolation``, instance ``u_enq_isolation`` of
``g_group[n]`` in ``tsort.sv``), and the lane takes the gated bus. Synthesis
keeps the gates as written, and the top's placement puts each gate beside
the port buffer of its bit, ahead of the repeaters that carry the bit across
the tile channels to the lane. The ``enq_valid`` repeaters keep the gates on
the net at the pins.

2.2 Function
------------

``enq_data`` reaches exactly one register of the lane, the enqueue register
``input_entry`` of ``lane_input_stage``, which loads only in a cycle with
``enq_valid`` and ``enq_ready`` high. In such a cycle the AND gates pass the
data unchanged, and in every other cycle the register holds, so its next
state is release 1.1's in every cycle. No other register, output or memory
port reads ``enq_data``. In scan shift the gates are plain logic between the
pins and the lane and hold nothing; the MBIST does not use the enqueue port.

2.3 Saving and cost
-------------------

The bench drives random data while ``enq_valid`` is low, as a link does
between packets. In the idle window these bits and their 975 repeated nets
draw 2.04 mW; with the gates at the pins only the pin-side port buffers
toggle, which should save 1.5 to 1.9 mW idle and about 0.6 mW in the
partial workload, nothing at full load. The cost is 256 AND gates, one gate
delay on each enqueue data path, which has 625 ps of the period after its
input delay (Jolieta-TSORT Specification, section 9.2), and 32 more loads on
each ``enq_valid`` next to its pin.

3. Clock gates of whole register words
======================================

3.1 Change
----------

Synthesis turns register enables into clock gates as before, but one gate
now takes up to 32 bits that share an enable (``-max_bits 32``). Release 1.1
left the count to cost and drive, which gave the top 733 gates of 2 to 6
bits each; a trial synthesis of the folded RTL gives 319 gates for the
same 4,652 gated flops.

3.2 Function
------------

The enables are the RTL's, unchanged; only the number of gates that share
each enable changes, and the equivalence proof of the tile, the sign-off
command's equivalence and gate-level checks and the locked bench on the
final netlists cover the result. A register with a synchronous reset has the
reset in its gate's enable, as before, so a reset loads every register
whatever its enable. In scan shift every gate is held open by ``scan_en``
through its test enable, which the layout's scan step connects as it does
for release 1.1's gates.

3.3 Saving and cost
-------------------

In release 1.1 the top's always-running tree ends at 733 gate clock pins
and the ungated flops, and its leaf buffers draw 3.05 mW whether or not
anything happens. Fewer gates means fewer leaf sinks and leaf buffers; the
estimate is 0.8 to 1.4 mW idle and 0.3 to 0.8 mW at full load, less the
trees that layout now builds behind the larger gates, which run only while
the gates are open. The cost is a larger fanout behind each gate and a
later gated clock, which the tree builder balances.

4. Tile power recovery
======================

After the tile's clock tree and its setup repair, the layout flow gives
the setup slack beyond 35 ps to power: cells off the critical paths are made
smaller (``repair_timing -recover_power``), and hold is repaired after. Run
release-1.1-2's tile lost 12 ps from the tree to global route and closed at
+75.2 ps at sign-off, so the recovery should leave the tile 20 to 35 ps at
sign-off. The tiles' logic draws 19.2 mW at full load, about 11 mW of it in
cells of size x2 and up; the estimate is 1 to 3 mW at full load. No
register, gate or port changes, and equivalence covers the netlist.

5. Left unchanged
=================

A lane clock gate that would stop the top's tree below each idle lane could
save up to 2 mW more idle, but its enable must cover every register of the
lane in every cycle (traffic, refills, status reads, self-test and reset),
which needs a proof of its own; it is held back unless the changes above
miss the goals. The tile's entry gates stay as they are, since their gated
nets' switching is set by the number of entries moved, and so do the data
flops, whose clocking is the insertion array's function.

6. Verification
===============

The locked bench runs on the folded RTL with the isolation, at both levels,
and on the final netlists in the sign-off command's gate-level check. The
tile's placed netlist is proved equal to the RTL in CI, and the sign-off
command proves both final netlists. The power check measures each workload
as in release 1.1, with the same windows, annotation and corner, and its
goal check fails above 4.3 mW idle or 87.9 mW at full load. Every own check
of release 1.1 runs on the final layouts.
