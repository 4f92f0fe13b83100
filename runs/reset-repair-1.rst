=====================
Run reset-repair-1
=====================

1. Run
======

Release 1.4 kept ``enq_ready``, ``deq_valid`` and the register port's wait
state for up to two clock edges after a reset was asserted, and the
testbench's four-edge grace after every assertion hid it. The bench now
judges the ports from each assertion on (only the power-up reset keeps its
four ``clk`` edges). This run found the mend on the RTL with the sign-off
command's lock, design and bench checks, then laid out the tile, the base
top and ECO 2 on one build (r16, 8 threads), and ran the bench, coverage,
mutation and gate-level checks of each level and the crossings, frozen,
scan and reset checks that the change touches. Figures are the flow's
unless sign-off is named.

2. The ports in reset
=====================

On release 1.4's RTL the restored bench failed two runs of the top, the
tile and ECO 2's copy alike:

.. code-block:: text

   fail run/test=resets: BENCH FAIL: 568.750 ns, edge 455: enq_ready[4] is 1 while the core is in reset
   fail run/test=slot_stall: BENCH FAIL: 8965.000 ns, edge 7172: enq_ready[0] is 1 while the core is in reset

The core reset's fan-out flops loaded the synchronized reset at a clock
edge, and the port registers took the fan-out at the next one, so the ports
closed at the second edge after the assertion. The register port's state
register, whose bits drive ``ahb_hreadyout`` and ``ahb_hresp``, took the
synchronized register port reset at the first ``hclk`` edge after it.

The mend was reached in three tries:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Result
   * - the ports gated by the synchronized core reset, the fan-out still
       registered
     - ``test=resets`` fails at offsets 7 and 8 of the core-reset sweep: a
       ``TILE_ENABLE`` write answered OKAY never reached ``enq_ready``,
       since the register block performed it at the first edge after the
       assertion while the ports were already closed
   * - the fan-out cleared at the assertion, the ports gated by the lane
       reset, the lane's dequeue gated as well
     - bench passes; the top's global-route repair read -63.2 ps, the lane
       reset's tree in the output stage's data select
       (``stage_data[126]``)
   * - the same, with the lane's dequeue and capture reading the registers,
       which the reset clears at the first edge anyway
     - bench passes (14 of 14 items), layout below

The fan-out's 18 flops now have an asynchronous clear, which the kit's scan
flops lack, so they stand off the chains beside the ten synchronizer flops
(scan check: 28 other plain flops, 65 chains shift, longest 689).

3. ECO 2 on the new base
========================

ECO 2 is made again on the new base from the same RTL and bench patches
(each needed one line of context). Its edit script did not finish: after
22 minutes it held 10 GB. A trace showed it evaluating the function of
the new ``not_writable`` net without end. The new base's synthesis derives
writable from its net of ~writable, so the only net of writable that the
cell could read lay behind the net that it redrove, and the signatures went
round that loop. Two more faults of the old patch on this base followed:

- The BIN_SHIFT write decode (``shift_write_q``) reads the same net of
  ~writable, so redriving it changed that register's function, and the
  comparison with the patched synthesis refused the edits.
- The clear's gate sits beside lane 2's memory, 42 um east of the control
  region, and its input of the accepted read (``net59317``) reached it with
  three M6 wires and six V5 cuts. Taken off that input, the net was routed
  again in M5 and below and lost them; sign-off's frozen check would fail.

The edit script now stops at a combinational loop, takes a pin's net only
ahead of the nets that the patch drives, and neither reroutes nor takes a
load from a net with wires on M6 to M9 or their cuts. Each rule was seen to
stop the old patch. The patch rewires the address error's input of
~writable instead, and drives the clear's net, which runs on M2 and M3 to
its buffer tree, from two new AND2 cells, leaving the base's gate dead.

4. Figures
==========

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (flow, SS setup, FF hold)
     - Release 1.4 (r15)
     - r16, base top
     - r16, ECO 2
   * - setup
     - +77.8 ps (both tops)
     - +16.1 ps
     - +16.1 ps
   * - hold at FF
     - +4.7 ps (both tops)
     - +5.5 ps
     - +4.7 ps
   * - standard cells
     - --
     - 43,812
     - 43,812
   * - spares used, nets touched
     - 10, 22
     - --
     - 12, 28
   * - nets changed on M6 to M9 and their cuts
     - 0
     - --
     - 0 (28 on M2 and M3)

The top's worst paths run from the tile's outputs to the lanes' bin write
and output stage registers (``write_entry[30]``, ``stage_data[95]``), not
through the reset gates; the spread of these paths between builds is listed
open since release 1.4. The tile's RTL did not change, and its layout gave
+49.9 ps setup and +5.7 ps hold at FF. On build r16 the bench, coverage and
mutation checks of the top and tile and the bench and coverage checks of
ECO 2 passed, as did the gate-level runs of all three, and crossings,
structure and the constraint checks of the base top, frozen of ECO 2 (17 of
17), and the scan and reset checks of all three. The mutation check of the
top caught 28 of 30 and 20 of 20: the refill survivor, and a new one, the
lane reset stuck at 1 in the bin memory's write enable, which adds a write
that the reset discards (verification plan, section 6). The whole sign-off
followed in run release-1.5.
