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
command's lock, design and bench checks, laid out the tile, the base top
and ECO 2 on one build (r16, 8 threads) again after each change, and ran
the checks that each change touched. A first release build of commit
dc3095f stopped at the top's sign-off (section 4). Figures are the flow's
unless sign-off or an own check is named.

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

The register port's outputs now pass gates that the synchronized register
port reset holds at ready and OKAY. The core side took four tries:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Result
   * - ports gated by the synchronized core reset, fan-out registered
     - ``test=resets`` fails at offsets 7 and 8 of the core-reset sweep: a
       ``TILE_ENABLE`` write answered OKAY never reached ``enq_ready``,
       since the register block performed it at the first edge after the
       assertion while the ports were already closed
   * - fan-out flops with an asynchronous clear, ports gated by the lane
       reset, the dequeue gated too
     - bench passes; global-route repair -63.2 ps, the lane reset's tree in
       the output stage's data select; with the dequeue on the registers,
       laid out and signed off as commit dc3095f (section 4)
   * - fan-out registered with a gate behind each flop
     - bench passes; synthesis gates 3,710 of 5,025 flops
   * - fan-out registered as in release 1.4; the lanes' handshakes and the
       register block's accept and acknowledge read the synchronized core
       reset
     - bench passes (14 of 14 items; the sweep answers ERROR at offsets 5
       to 8, OKAY with the write seen from 9); 4,652 of 5,025 flops gated,
       as for release 1.4

The second and third tries made every enable that reads a lane or
register-block reset untimed for synthesis, which left 942 flops without a
clock gate (the register block's three counter banks, 160 bits of the
lanes' enqueue registers, the MBIST sequencer). On commit dc3095f the own
gating check read 63.53 % at the top (at least 90 %), and the own power
check on that build's sign-off parasitics read 73.926 mW at full load,
22.186 mW partial and 4.947 mW idle against goals of 72.637, 21.027 and
3.859 mW: the top's own cells drew about 1.5 mW more in every workload.

3. Layout
=========

The first release build of commit dc3095f (section 4) and the builds after
it showed four faults of the layout, each mended in the flow:

- A BUFx2 of the scan enable's tree drove 245 um, and sign-off read a slew
  of 0.413 ns at SS (limit 0.32). On the fourth RTL the clock stage's timing
  repair, which resizes for area, shrank the tree until 475 scan enables
  broke the limit (up to 1.57 ns), and every routed round that buffered it
  missed setup and was undone. The tree's buffers are now at least BUFx6f
  and kept as sized from the clock stage on.
- In shift mode ``test_mode`` hands the raw register port reset to the new
  gates, a combinational path from ``hrst_n`` to ``ahb_hreadyout`` that the
  shift constraints give no time (-394 ps at SS). The tester holds both
  resets high while the chains shift, and the shift SDC now says so.
- ECO 2's edit script ran for 22 minutes and 10 GB without an end: on the
  new base the only net of writable lay behind the net of ~writable that
  the patch redrove, and the signatures went round that loop. The same net
  also fed the BIN_SHIFT write decode, and the clear's gate, beside a
  memory 42 um east of the control region, read the accepted read on an M6
  net that the rewire would have rerouted. The script now stops at a loop
  and never takes or reroutes a net with wires on M6 to M9, and the patch
  rewires the address error and redrives the clear's net instead.
- On the next base every net of ``~word_q[3]`` ran on M6 or M7 inside the
  control region, so the patch found none to use. The global router now
  gets no M6 or M7 track over the control region, whose spares serve
  changes of the register block and port.

The routed repair's margins rose from 2 ps to 15 ps setup and 5 ps hold,
since ECO 2 is made after it: with 2 ps the base ended at +4.6 ps setup and
ECO 2's spare flop left +2.2 ps hold at FF.

4. The first release build
==========================

``make signoff SIGNOFF_FLAGS=--record`` of commit dc3095f (the second RTL)
from a clean clone signed off the tile (SIGNOFF PASS, 27 checks) and
stopped at the top's sign-off:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 2 pins over; worst wire65389/A 0.4131 ns (at most 0.32), wire65370/A 0.3745 ns (at most 0.32)
   FAIL  slack        45 of 48 items passed
           fail output_setup/shift/SS: -0.39403 ns (at least 0), hrst_n to ahb_hreadyout; 2 of 371 endpoints miss

The run was stopped there; ECO 2 was not made on that build. Its layout and
sign-off parasitics gave the gating and power figures of section 2.

4.1 The second release build
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` of commit 293e192 (the fourth RTL
and the layout fixes above) from a clean clone gave SIGNOFF PASS for the
tile (27 checks), the base top (29) and ECO 2 (30) in 68 minutes, and then
failed one own check, flat timing:

.. code-block:: text

   worst output setup path in func_slow: -16.8 ps from u_reset.u_core_sync.stage2$_DFF_PN0_/QN to enq_ready[0]
   FAIL: setup misses by 16.8 ps in func at slow
   FAIL: setup misses by 45.9 ps in func at slow        (ECO 2's top)

Sign-off per level read +3.4 ps on the same path (output setup). Only the
synchronized reset's asynchronous fall passes the port gates; its rise at
a clk edge meets cleared ready registers and output stages. Commit d7b7ef1
proves this (``make formal-port-gate``) and takes the rise as a setup false
path in a sign-off constraint file that the layout does not read, so its
layout is that of 293e192 (run release-1.5). The other own checks of that
build were not read before the next run reused its folder; run release-1.5
ran them all on the same layout.

5. Figures
==========

Build r16 with commit 48f6510, the release commit:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base top
     - ECO 2
   * - setup at SS, flow
     - +16.8 ps
     - +16.8 ps
   * - hold at SS / FF, flow
     - +15.8 / +6.8 ps
     - +14.6 / +7.1 ps
   * - slew and load violations, flow
     - 0
     - 0
   * - sign-off slack and electrical (``--only``)
     - pass: setup +38.9 ps at SS, hold +5.6 ps at FF
     - --
   * - spares used, dead cells, nets touched
     - --
     - 14, 1, 31
   * - nets changed on M6 to M9 and their cuts
     - --
     - 0 (31 on M2 to M5)
   * - standard cells, full load / idle, own power check on the flow's
       parasitics (estimate)
     - 73.279 / 3.419 mW
     - --

The flow's parasitics read the tiles 0.682 mW above sign-off's at full load
(65.388 against 64.706 mW on commit dc3095f's tile). The bench, coverage
and mutation checks of the second RTL and the bench checks of the fourth at
the top and ECO 2's copy passed. The whole sign-off followed in run
release-1.5.
