=====================================
Jolieta-TSORT Integration Notes
=====================================

Jolieta-TSORT is delivered as a hard block. Eight hardened sorting tiles sit
in two rows, and the spine between them holds a lane with its bin memory for
each port group, the AHB-Lite register port, the registers, the memory
self-test and the reset control. The chip places four copies, one in each
egress pipeline, and each copy serves the eight port groups of its
pipeline's queue manager. What the block does at its ports is specified in
the Jolieta-TSORT Interface Specification. These notes give what the chip
needs to place, supply, time and test it.

1. Views
========

``make views`` builds the hand-off views of both levels from a clean checkout
into ``build/views/``. Release 1.4's views (run release-1.4-2) are those of the
base tile and of ECO 2's top, a metal-only change of the base top built from
its spare cells. They keep the ports, pin order and outlines of release 1.3
at both levels; the top's register port now reads ``ahb_hwdata[18]`` in a
``TILE_STATUS`` write (section 5.1). Both levels carry spare cells for later
metal-only changes (Jolieta-TSORT Specification, section 13), named
``spare_*`` in the netlists, with every input tied low and no output
connected but those that ECO 2 uses. They are listed below.

===========  =============================================  ====================
View         File                                           Level
===========  =============================================  ====================
GDS          tsort.gds (tiles merged), tsort_tile.gds       tsort, tsort_tile
LEF          tsort.lef, tsort_tile.lef                      tsort, tsort_tile
Liberty      tsort_<corner>.lib, tsort_tile_<corner>.lib    slow, typ and fast
netlist      tsort.v, tsort_tile.v                          final, with scan
SPEF         tsort_<corner>.spef, tsort_tile_<corner>.spef  slow, typ and fast
SDC          <level>_<mode>_<corner>.sdc                    by mode and corner
===========  =============================================  ====================

Each Liberty view and its SPEF are written for one corner in a session of its
own, from the constraints without their driving cells. The views are
generated, never committed.

The SDC views stand alone. Each is written from one mode's committed
constraints on the final layout, with sign-off's extracted parasitics and the
clock tree propagated, and gives every port delay as a number against the
clock edge at the port. An input delay is the port's budget plus the clock
arrival at the register nearest the mean arrival of the level's registers,
and an output delay is the budget less that arrival, which is why each file
holds one corner. Use ``tsort_func_<corner>.sdc`` to time mission mode and
``tsort_shift_<corner>.sdc`` to time scan shift, at the corner of the Liberty
view or SPEF read with it. The ``tsort_tile`` files serve only to time a tile
on its own. They are built from sign-off's parasitics, so ``make signoff``
runs before ``make views``.

2. Outline and pins
===================

The die of run release-1.3 is 451.548 x 155.25 um (releases 1.0 to 1.2:
480.06 x 158.22 um), with its origin at the lower left corner and the block
in R0. The enqueue pins lie on the west edge and
the dequeue pins on the east edge, in groups with group 0 at the north end.
The clock, reset and mode pins sit in the middle of the west edge. The
register port lies on the north edge over the middle channel, and the scan
pins lie on the south edge, the chains of each column of tiles in the
channel west of it. Signal pins are on M6 on the west and east edges and on
M5 on the north and south edges. ``make pin-table`` generates the tables of
this section and of sections 6.2 and 7.2 from the final layout.

.. include:: pins.rst

3. Clocks and resets
====================

3.1 Clocks
----------

The two clocks are asynchronous to each other, and no phase relation between
them is needed. The table gives their frequencies and the uncertainty that
the block's constraints assume. hclk may run slower than 400 MHz, and may
stop while no register access or reset is in progress.

=====  ===========  ==========  ===========================================
Clock  Functional   Scan shift  Uncertainty, setup / hold
=====  ===========  ==========  ===========================================
clk    800 MHz      100 MHz     35 ps / 8 ps
hclk   400 MHz      100 MHz     75 ps / 8 ps, and 35 ps / 8 ps in shift
=====  ===========  ==========  ===========================================

Every crossing between the clocks passes a two-flop synchronizer with its
payload held stable (Jolieta-TSORT Specification, section 6.1).

3.2 Resets
----------

Both resets are active low. They are asserted asynchronously and released
through a two-flop synchronizer in their own domain. The table gives the
minimum assertion and the edge at which the logic leaves reset
(Jolieta-TSORT Interface Specification, section 9).

=======  ======  =================================  ========================================
Reset    Clock   Held low for at least              Logic leaves reset at
=======  ======  =================================  ========================================
rst_n    clk     20 ns, with both clocks running    the third clk edge after the first edge
                                                    that samples rst_n high
hrst_n   hclk    20 ns, with both clocks running    the second hclk edge after the first
                                                    edge that samples hrst_n high
=======  ======  =================================  ========================================

The 20 ns are 16 clk and 8 hclk cycles. They cover both synchronizers, the
registered fan-out of the core reset and the abort of a register handshake.
While the core is in reset, from the assertion of ``rst_n`` on,
``enq_ready`` and ``deq_valid`` are low and register accesses get ERROR;
an access that the core took before the assertion completes with OKAY
(Interface Specification, section 9.3).
While ``hrst_n`` is low, from its assertion on, ``ahb_hreadyout`` is high
and ``ahb_hresp`` OKAY. In scan test, ``test_mode`` hands both raw resets
past their synchronizers.

3.3 Start-up
------------

A core reset enables every tile, sets the bin width to 2^10 and empties every
group. A typical start is listed below.

1. Hold ``rst_n`` and ``hrst_n`` low for their minimum with both clocks
   running, then release them.
2. Run the memory self-test if the test program asks for it (section 9.2).
3. Write ``BIN_SHIFT`` for the expected spread of finish tags (Jolieta-TSORT
   Interface Specification, section 2.4).
4. Start traffic.

4. Port timing
==============

4.1 Reference
-------------

Every port of the enqueue, dequeue and register interfaces is registered in
the block. The port budgets count from the mean clock arrival at these port
registers, not from the clock pin, so the block's own clock insertion delay
cancels. The chip's registers on port paths therefore see the budgets as
stated when their clock arrives together with the block's port registers,
that is, by the mean arrival below after the clock reaches the block's pin.
Sign-off keeps every port register within 5 % of the period of this mean.
The mean arrivals of run release-1.3 in the functional mode are listed
below, with release 1.2's beside. Sign-off's port skew, the largest offset
of a port register from its mean over the corners, is 19.0 ps (release 1.2:
24.6 ps).

=====  ======  =================  =============
Clock  Corner  Mean arrival (ps)  Release 1.2
=====  ======  =================  =============
clk    SS      427.7              403.8
clk    TT      328.0              303.0
clk    FF      271.1              246.1
hclk   SS      82.7               83.1
hclk   TT      59.2               59.1
hclk   FF      46.5               45.9
=====  ======  =================  =============

4.2 Budgets
-----------

The budgets of the functional mode are listed below in ps, each against the
mean arrival of its clock. An input's maximum is the latest arrival of its
data at the block pin and its minimum the earliest change after the edge. An
output's maximum is the time that the chip takes after the pin before the
next edge, and its minimum of 0 asks no hold time of the chip.

================================  =====  ================  =================
Ports                             Clock  Input, max / min  Output, max / min
================================  =====  ================  =================
enq_valid, enq_data, deq_ready    clk    625 / 0           --
enq_ready, deq_valid, deq_data    clk    --                560 / 0
AHB-Lite inputs                   hclk   1,000 / 0         --
AHB-Lite outputs                  hclk   --                1,000 / 0
scan_in[63:0], scan_out[63:0]     clk    625 / 0           625 / 0
scan_in[64], scan_out[64]         hclk   1,250 / 0         1,250 / 0
================================  =====  ================  =================

In scan shift every port takes half of the 10 ns period on each side of its
clock, 5,000 / 0 ps. The resets are asynchronous, and their wire to the
synchronizers is bounded at 1,250 ps. Sign-off assumed a
``BUFx4_ASAP7_75t_R`` driving every input, clocks and resets included, and
5 fF on every output.

5. Queue manager
================

Each block serves one egress pipeline, so the chip holds four blocks with a
queue manager each. The queue manager sees eight independent enqueue and
dequeue interfaces on ``clk``, one for each port group. A transfer of group
``n`` takes place at a rising edge at which its valid and ready are both
high. Section numbers in this section refer to the Jolieta-TSORT Interface
Specification, whose section 1 gives the ports.

5.1 Enqueue
-----------

The block expects the following at enqueue.

- ``enq_data`` of a group holds its entry while ``enq_valid`` is high and
  ``enq_ready`` is low. Bits 31:12 carry the 20-bit finish tag and bits 11:0
  the queue number, which comes back unchanged at dequeue.
- ``enq_ready`` comes from a register, through a gate that the core reset
  closes from its assertion, and never waits for ``enq_valid``. It is low in
  reset, while the group's tile is disabled in ``TILE_ENABLE``,
  during a refill, re-bin or the drain before one, during MBIST, and while a
  slot of the group holds 27 entries or more (section 5).
- From release 1.1, ``TILE_STATUS n`` bit 18 (``SLOT_STALL``) tells the
  driver whether group ``n`` has been stalled by a full slot since it was
  last cleared. It is sticky, and a stall by a refill, a disabled tile or
  MBIST alone does not set it (section 7.2). From release 1.4 (ECO 2) the
  driver clears it by writing ``TILE_STATUS n`` with bit 18 set, and a read
  leaves it; the write gets OKAY and no other bit changes. Releases 1.1 to
  1.3 clear it on a read, and release 1.0 reads the bit as 0.
- Order is exact while every tag enqueued to a group since it was last empty
  lies in one window of ``2^19 - W`` tags, ``W`` being the bin width. Beyond
  it the order is free, but no entry is lost or duplicated (section 2.3).

5.2 Dequeue
-----------

The block delivers the following at dequeue.

- ``deq_valid`` and ``deq_data`` come from registers, and ``deq_valid`` is
  low while the core is in reset.
- ``deq_ready`` may stay low for any time. The output stage then holds up to
  four entries, which leave ahead of any entry enqueued afterwards, even one
  with a smaller key (section 2.3).
- With ``deq_ready`` high and entries in its array, a group dequeues one
  entry in every cycle, and the smallest entry of a group reaches
  ``deq_data`` at the fourth edge after its enqueue edge (section 3).
- A group whose tile is disabled in ``TILE_ENABLE`` takes no more entries
  but keeps dequeuing, and refilling, until it is empty (section 5).

6. Supply
=========

6.1 Grid
--------

The block takes its supply from bumps on a 50 um pitch over its whole area,
VDD and VSS alternating in a checkerboard. The M9 straps run north and south
under the bump columns, the M8 straps east and west, and M7 carries the
supply down to the tiles' M6 supply pins and the spine. The top's straps are
listed below.

======  ==========  ==========  ================================================
Layer   Width (um)  Pitch (um)  Use
======  ==========  ==========  ================================================
M9      2.0         6.25        fed by the bumps, a VDD and VSS pair centred
                                under each bump column
M8      2.0         6.25        a VDD and VSS pair centred under each bump row
M7      0.288       5.4         down to the tiles' M6 supply pins
M6      0.288       5.4         spine and margins only, never over a tile
M5      0.12        5.4         spine rails up to M6, at 2.7 over each memory
M1, M2  0.018       per row     rails of the spine's standard cells
======  ==========  ==========  ================================================

6.2 Bumps
---------

The grid is drawn for bump centres at (25 + 50i, 25 + 50j) um from the
block's origin, VDD where i + j is even, and sign-off fed the grid at the M9
straps under these bumps. A pad, taken as 16 um wide, covers straps of both
nets, so bumps at another phase still reach their own net, but the drop of
section 6.3 holds only for these positions and must be analysed again for
others.
Bumps of the chip's grid whose pads lie outside the die are not used.

.. include:: bumps.rst

At the 92.9 mW that sign-off counts for the full-load workload at TT (run
release-1.3, each tile at 8.6 mW and each memory at 2 mW) each rail carries
about 133 mA at 0.7 V, some 10 mA for each of its 13 or 14 bumps (release
1.2: 93.0 mW on 15 bumps a rail over the wider die).

6.3 IR drop
-----------

The static drop may reach 3 % of VDD per rail at 1.25 times the full-load
power, which is 2.4 % at full-load power. The tile and top drops add, so
the budget gives 0.6 % to the tile and 1.8 % to the top (Jolieta-TSORT
Specification, section 8). Both are counted from ideal supplies at the M9
feed points, so the drop in the package, the bumps and the chip's metal
above M9 lies outside this budget. The drops that run release-1.3 measured
at full load are listed below. The top's drop counts each tile at 8.6 mW,
above the busiest copy of the top's full-load workload (8.14 mW), while the
tile's own drop is taken at the 6.9 mW of the tile's own run. Release 1.2
dropped 0.13 % and 0.16 % in its larger tile and 1.30 % and 1.26 % at the
top.

=====  ===============  ===========  ===========
Level  Share of budget  VDD          VSS
=====  ===============  ===========  ===========
tile   0.6 %            0.20 %       0.25 %
top    1.8 %            1.39 %       1.26 %
sum    2.4 %            1.59 %       1.51 %
=====  ===============  ===========  ===========

Scaled linearly to 1.25 times the full-load power, the worse rail would drop
about 1.96 % of the 3 % (Jolieta-TSORT Power, section 4; release 1.2: about
1.74 %). The top's worst points lie over tile ``g_group[2].u_tile`` (VDD) and
``g_group[3].u_tile`` (VSS).

7. Routing
==========

7.1 Layers
----------

The block's signals use M2 to M7 and its M8 and M9 straps run over the
whole die, so no chip wire may cross it on M1 to M9. The layers of both
levels are listed below.

=====  ===========  ===========  ========================================  ========================
Level  Signals      Clock tree   Supply                                    Signal pins
=====  ===========  ===========  ========================================  ========================
tile   M2 to M6     M4 to M6     M1 and M2 rails, M5 straps, M6 pins       M5, on the spine edge
top    M2 to M7     M4 to M7     M1 and M2 rails, M5 to M9 straps          M6 west and east,
                                                                           M5 north and south
=====  ===========  ===========  ========================================  ========================

7.2 Reserved band
-----------------

The third of each tile farthest from its pins is a reserved band on M6. The
tile's own M6 wires, pins and supply straps stay out of it, while M1 to M5
below it belong to the tile. The band is left to the top's enqueue and
dequeue nets that pass over the tiles, with one repeater in every channel
that a net crosses, and the top keeps its own M6 straps out of it
(Jolieta-TSORT Specification, section 7). M7 and the layers above are free
over the tile in its abstract, for the top's straps and signals.

.. include:: bands.rst

8. Bin memory model
===================

Each lane holds one ``fakeregfile_128x64`` from the ASAP7 platform, 128
words of 64 bits with one read port and one write port with a bit mask,
8.36 x 33.6 um. The platform gives it a single, typical timing view, and
sign-off uses that view at every corner with 10 % derates, early and late,
on the memory's own arcs, twice those of the standard cells. Timing that
rests on the memory is therefore an estimate, inside the block as in any
flat chip timing that reads its netlist. The memory's power is only what its
timing view states, and the IR budget counts 2 mW for each memory.
Simulation, the memory self-test included, uses the project's own model of
the macro, with its pins and write mask, because the platform ships none
(Jolieta-TSORT Specification, section 5).

9. Test
=======

9.1 Scan
--------

``test_mode`` and ``scan_en`` are static in mission mode and must be tied or
driven low. In scan test ``test_mode`` is 1 for the whole test and
``scan_en`` selects shift, which opens every clock gate. ``rst_n`` and
``hrst_n`` are held high while the chains shift: in test mode the raw
register port reset reaches ``ahb_hreadyout`` and ``ahb_hresp`` through
their reset gates, and the shift-mode constraints hold both resets high. Shift runs both
clocks at 100 MHz. Chain ``m`` (0 to 63) runs through chain ``m mod 8`` of
tile ``m / 8`` and through core flops of the top, and chain 64 holds the
``hclk`` flops. No chain mixes clocks or exceeds 1,024 flops. The stages
of the reset synchronizers and of the acknowledge and core-alive
synchronizers are not scanned, and ``test_mode`` bypasses the reset
synchronizers; the request synchronizer, which has no reset, is on a core
chain.
``make scan-table`` generates the table below from the scan check and the
final layout.

.. include:: scan_chains.rst

9.2 Memory self-test
--------------------

MBIST tests all eight bin memories at once through both ports, with March C-
followed by five masked-write steps that test the write mask (Jolieta-TSORT
Interface Specification, section 8). A full test keeps MBIST busy for 1,419
``clk`` cycles, 1.774 us at 800 MHz, and the start reaches the core about
9 ns after the address phase of its register write (run record mbist-1).
The test program runs it as listed below.

1. With every group empty, write 0 to ``TILE_ENABLE``.
2. Write 1 to ``MBIST_CONTROL``. The write gets ERROR, and MBIST does not
   start, while a tile is enabled or a group holds entries.
3. Poll ``MBIST_STATUS`` until ``busy`` is 0 and ``done`` is 1. A memory
   passes when its bit in the fail field (bits 15:8) is 0.
4. Write 0xFF to ``TILE_ENABLE``.
