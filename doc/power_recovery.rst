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
mW for the top. Five changes are made: two in the RTL, two in synthesis and
one in the tile's clock tree. Each is described below with what it should
save, what it costs and why every register keeps its function. The plan's
first version also gave the tile a power recovery step, which trials
dropped (section 5); run power-trial-1 records the trials.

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
now takes up to 32 bits that share an enable. Release 1.1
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

3.4 Data gates behind the tile's entry gates
--------------------------------------------

An entry gate of the tile opens at every insertion for every valid entry
(its enable is ``insert & left_valid``, or ``pop & valid``), because the
comparators that decide whether the entry moves are too late for it. At
full load the arrays are full and about 81 of the 128 entries move at an
insertion, so about a third of the data flops' clock edges load the value
that they hold. For the tile alone, synthesis now puts a gate behind each
entry gate for the entry's 32 data bits, whose enable is the data word's own
load condition (new, right or left data taken); the valid flop stays on the
entry gate. A trial synthesis gave the tile 269 gates instead of 139 and
2,348 fewer cells, since the data words' hold multiplexers go, and in a
layout trial the eight tiles drew 65.3 mW at full load instead of 80.8 mW.
The enables are the RTL's, the equivalence proof of the tile covers the
netlist, and the layout's scan step opens both gate levels with
``scan_en``. The cost is a second gate delay in the data flops' clock,
which the tree balances, and the inner gate's enable, which comes from the
comparators and must be set up at the inner gate. With 12 % fewer cells the tile
would have come out smaller from its utilization target, and the top's die
with it, which crowded the memories' pins until the top's router failed, so
the tile keeps release 1.1's core (110.700 x 55.350 um). The top keeps one
level of gates, as in release 1.1.

4. Event counters
=================

4.1 Change
----------

Each lane's ``ENQ_COUNT`` and ``DEQ_COUNT`` (``tsort_regs``) count every
event in bits 3:0 and take the carry into bits 31:4 only on an event with
bits 3:0 all ones, in the same process as before. Synthesis then gates the
upper 28 bits with an enable that opens once in 16 events. ``REFILL_COUNT``
counts rarely and stays as it was.

4.2 Function
------------

On an event the low nibble loads its increment, and the upper bits load
theirs exactly when the low nibble wraps, which is when the 32-bit
increment carries out of bit 3; without an event both hold, and in reset
both clear. Every bit's next state is therefore release 1.1's, and the
count is read as before.

4.3 Saving and cost
-------------------

At full load both counters of every lane count in every cycle, and their
512 flops drew 0.57 mW (run power-analysis-1, section 3, registers by
name). With the upper bits clocked once in 16 cycles, about 0.45 mW should
be saved at full load, nothing idle. The cost is one more clock gate a
counter and a four-input AND in its enable.

5. Tile clock tree
==================

The tile's tree builder gathers up to 32 sinks within 30 um under a leaf
buffer, against 24 within 20 um in release 1.1. The tile's tree then has 63
buffers instead of 90 and its entry gates keep their size. In the trials
this gave 0.45 mW at full load across the eight tiles, with the flow's
setup slack rising from +64.7 to +77.6 ps. The plan's first version gave
the tile a power recovery step after its setup repair instead, keeping 35
ps; in a trial it made 741 cells smaller for 0.35 mW at full load (wires
not counted) and cost 22 ps of the flow's setup slack, and the review named
the risk to the tile's output paths, so it was dropped. Trials of the tree
that aimed at sharper or softer edges at the registers, of smaller or RVT
tree buffers, or of entry gates limited in size all built trees behind the
entry gates or raised the tiles' power by up to 5 mW.

The top keeps clusters of 24 within 20 um: with 32 within 30 um its tree
drew 0.03 mW less at full load and its setup slack fell (run
power-trial-1).

6. Tile power in the top's IR
=============================

The top's IR counts each tile copy at ``macro_mw.tsort_tile`` of the top's
configuration, which must cover the busiest copy at full load (own check
tile power). With the data gates the busiest copy drew 8.14 mW in a layout
trial (flow extraction) against 10.07 mW in release 1.1, so the figure goes
from 10.1 to 8.6 mW.

7. Left unchanged
=================

A lane clock gate that would stop the top's tree below each idle lane could
save up to 2 mW more idle, but its enable must cover every register of the
lane in every cycle (traffic, refills, status reads, self-test and reset),
which needs a proof of its own; it is held back unless the changes above
miss the goals. The tile's entry gates stay as they are, since their gated
nets' switching is set by the number of entries moved, and so do the data
flops, whose clocking is the insertion array's function.

8. Verification
===============

The locked bench runs on the folded RTL with the isolation, at both levels,
and on the final netlists in the sign-off command's gate-level check. The
tile's placed netlist is proved equal to the RTL in CI, and the sign-off
command proves both final netlists. The power check measures each workload
as in release 1.1, with the same windows, annotation and corner, and its
goal check fails above 4.3 mW idle or 87.9 mW at full load. Every own check
of release 1.1 runs on the final layouts.
