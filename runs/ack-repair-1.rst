=====================
Run ack-repair-1
=====================

1. Run
======

Release 1.5's reset repair reset the register block's acknowledge on the
synchronized core reset as well as on the registered fan-out. This run
found the fault with the locked bench, mended the RTL, laid out the base top
and ECO 2 again on one build (r17, 8 threads; a copy of run release-1.5's
build folder, whose content stamps kept the tile as it was) and ran the
sign-off command's lock, design, bench, coverage, gatesim and mutants
checks at every level. The release build is run release-1.6. Figures are
the flow's unless sign-off is named.

2. The acknowledge
==================

The locked bench places a core reset half a ``clk`` cycle before, half a
cycle after and a cycle and a half after the edge at which the core takes a
``TILE_ENABLE`` write, measured on undisturbed copies of the write just
before and after, and expects ERROR with no effect, OKAY, and OKAY with the
value on ``enq_ready``. On release 1.5's RTL (commit 88d4937) it failed
``test=resets`` at the top and on ECO 2's patched copy alike:

.. code-block:: text

   fail run/test=resets: BENCH FAIL: 3275.602 ns, edge 2620: core reset half a clk cycle after the core took a TILE_ENABLE write: ERROR
   core reset against the edge that takes a TILE_ENABLE write (9.233 ns, then 8.833 ns): ERROR 0, ERROR 0,  OKAY 1

The acknowledge register was reset by ``!rst_n | !core_rst_n_sync``. The
synchronized reset falls at the assertion, so an acknowledge raised at the
edge before it fell at the next edge; the fabric's two-flop synchronizer on
``hclk`` missed a pulse that short, and its WAIT state turned the falling
core-alive flag into ERROR although the write had been performed. The
acknowledge is now reset by the registered fan-out alone, as in release
1.4; ``accept`` still reads the synchronized reset, so no access is taken
from the assertion on. On the mended RTL (commit 167ba3d) the same trials
read:

.. code-block:: text

   core reset against the edge that takes a TILE_ENABLE write (9.233 ns, then 8.833 ns): ERROR 0,  OKAY 0,  OKAY 1
   core reset against the edge that takes a TILE_ENABLE write (8.919 ns, then 9.769 ns): ERROR 0, ERROR 0,  OKAY 0

The second line is a trial that the bench does not judge: the two
undisturbed copies found edges 0.85 ns apart, more than half a cycle. Seven
of eight trials were judged. Sign-off's checks on the mended RTL and its
synthesis, with the pending list empty:

============  ============================  ==============================  ===========================
Level         bench                         gatesim                         mutants
============  ============================  ==============================  ===========================
tsort         14 of 14                      20 of 20                        2 of 2
tsort_tile    12 of 12                      18 of 18                        2 of 2
tsort_eco2    15 of 15                      22 of 22                        not run (a release bar)
============  ============================  ==============================  ===========================

3. Layout
=========

The first layout of the mended RTL missed setup in the flow:

============================  =========  ==========  =============
Stage (r17)                   Setup SS   Hold SS     Hold FF
============================  =========  ==========  =============
final, first layout           -98.3      +14.1       +5.2
final, lane reset buffers     +51.1      +19.3       +6.1
ECO 2 final, the same base    +51.1      +17.9       +5.5
============================  =========  ==========  =============

All five failing endpoints were ``enq_ready`` and ``deq_valid`` from the
reset synchronizer's second stage, through the port gates: the path that
sign-off's functional constraints take as a setup false path and the
layout keeps fast. Repair for slew had built the net's tree along the
spine without regard to where its sixteen gates lie. The path to
``enq_ready[0]``, by placement:

==========================  ==========  =============
Cell                        x (um)      Delay (ps)
==========================  ==========  =============
synchronizer, bypass        210.0       64 + 10 + 36
repair buffer               210.5       26
repair buffer (lane 3)      342.7       65
repair buffer (lane 4)      108.4       120
repair buffer (lane 3)      343.1       109
repair buffer (control)     209.6       91
repair buffer (lane 4)      85.2        56
gate of lane 0              40.4        36
port chain to the pin       2.5         80
==========================  ==========  =============

The placement stage now gives each lane's two gates a BUFx6f of its own
at their middle and chains these buffers each way from the control region,
nearest lane first, holding the buffers and the nets that they drive
(``flow/top/place.tcl``, ``TOP_RESET_GATE_BUFFER``). On the same build with
that change alone, the gate paths read +90.6 to +276.3 ps on the layout's
extraction (``enq_ready[7]``, the farthest, 941 ps after the clock edge
through four chain buffers), and the layout's worst path runs from a tile
to its lane.

4. ECO 2
========

On the new base the edit script stopped:

.. code-block:: text

   CHECK ERROR: patch: _07889_ (read_clear) has wires on the held layers

The group clear's net ran 3.5 um on M6 across the control region, so
redriving it would have moved held wires. The clear's gate (an AND3 of the
accepted read, the ``TILE_STATUS`` bank and ``~word_q[3]``) now takes the
accepted write with bit 18 on its input of the accepted read instead
(``[[rewire]]`` in ``eco/eco2/patch.toml``); the clear's net and its wires
stay as they are and no redriven gate is left dead. The edits use 12
spares of the control region and touch 28 nets; the net of ``~writable``,
which on this base fed the address error's gate alone, keeps only its
inverter, whose output is now open. Every register and clock gate input
has the patched RTL's function (5,345 inputs, 5,010 clocks); the routed
change left no router marker; both bad inputs of the edit check still
fail. The bit-18 flop is now ``spare_control_g2_ff_0``, which sign-off's
frozen exception and crossing name. Release 1.5's patch stays as
``eco/eco2/release-1.5/patch.toml`` and runs at commit d7b7ef1.
