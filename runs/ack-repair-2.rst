=====================
Run ack-repair-2
=====================

1. Run
======

Release 1.6 reset the register block's acknowledge by the registered
fan-out of the core reset, two ``clk`` edges after the assertion. This run
found the fault with the locked bench, mended the RTL, laid out the base
top and ECO 2 again on one build (r17, 8 threads; run ack-repair-1's build
folder, whose content stamps kept the tile's layout as it was and wrote its
timing views again) and ran the sign-off command's lock, design, bench,
coverage, mutants and gatesim checks at every level, and its structure,
equiv, crossings and rtl checks at the top and ECO 2 (frozen too at ECO 2).
The release build is run release-1.7. Figures are the flow's unless
sign-off is named.

2. The acknowledge
==================

The locked bench places a core reset half a ``clk`` cycle before, half a
cycle after and a cycle and a half after the edge at which the core takes a
``TILE_ENABLE`` write, first with ``hclk`` at 2.504 ns and then with
``hclk`` at 3.126, 6.251 and 10.001 ns, each started at a random phase to
``clk`` by one stretched low phase with the bus idle. It expects ERROR with
no effect, OKAY, and OKAY with the value on ``enq_ready``. On release 1.6's
RTL (commit 97008d0, the bench copied in) it failed ``test=resets`` at the
tile, the top and ECO 2's patched copy alike, with 11 failed checks:

.. code-block:: text

   BENCH FAIL: 16637.657 ns, edge 13310: hclk 3.126 ns: core reset half a clk cycle after the core took a TILE_ENABLE write: ERROR
   core reset against the edge that takes a TILE_ENABLE write, hclk 3.126 ns (11.216 ns, then 11.108 ns): ERROR 0, ERROR 0,  OKAY 1
   core reset against the edge that takes a TILE_ENABLE write, hclk 6.251 ns (18.589 ns, then 18.421 ns): ERROR 0, ERROR 0,  OKAY 1
   core reset against the edge that takes a TILE_ENABLE write, hclk 10.001 ns (28.717 ns, then 28.573 ns): ERROR 0, ERROR 0, ERROR 1

Of the judged trials, the reset half a cycle after the take answered ERROR
in 2 of 4 at 3.126 ns, 3 of 3 at 6.251 ns and 3 of 3 at 10.001 ns; at
10.001 ns the reset a cycle and a half after it answered ERROR in 3 of 3
with the written value on ``enq_ready``, a performed write answered ERROR.
A trial is judged when the two undisturbed copies of the write find edges
less than half a ``clk`` cycle apart.
The acknowledge rose at the take and the fan-out cleared it two ``clk``
edges later; the fabric samples it once per ``hclk`` period, so with a
period above 2.5 ns it could fall between two samples, and the fabric's
WAIT state then turned the falling core-alive flag into ERROR.

The mend (commit e922b8b): the request synchronizer is no longer reset by
the core reset, so the core sees the request while in reset, and the
acknowledge is cleared in reset only once the core sees the request low.
``armed`` still clears in reset and is set only when the request is seen
low, so a request raised before the reset is never taken, and ``accept``
still reads the synchronized reset, so no access is taken from the
assertion on. Another form, a synchronizer held in reset only while no
acknowledge is up, was not built: its reset would be
a gate of two flop outputs on an asynchronous clear, and at power-on both
would be unknown together. On the mended RTL every trial judged answers
OKAY at every period, for example:

.. code-block:: text

   core reset against the edge that takes a TILE_ENABLE write, hclk 3.126 ns (11.216 ns, then 11.108 ns): ERROR 0,  OKAY 0,  OKAY 1
   core reset against the edge that takes a TILE_ENABLE write, hclk 10.001 ns (28.717 ns, then 28.573 ns): ERROR 0,  OKAY 0,  OKAY 1

Sign-off's checks on the mended RTL and the working build's netlists, each
pending row dropped once nothing failed under it:

============  ============================  ==============================  ===========================
Level         bench                         gatesim                         mutants
============  ============================  ==============================  ===========================
tsort         14 of 14                      20 of 20                        2 of 2
tsort_tile    12 of 12                      18 of 18                        2 of 2
tsort_eco2    15 of 15                      22 of 22                        not run (a release bar)
============  ============================  ==============================  ===========================

With no reset, synthesis maps the request synchronizer's two stages to
plain flops, which layout makes scan flops on a core chain (the top's scan
check: 65 chains, longest 691 flops, all shift). The four-state reset check
of the top's final netlist passed: every control output known in and after
reset, which takes the request, held low by the register port reset,
through both stages (design review R56). Sign-off's crossings check passed
at the top (8 of 8) and ECO 2 (9 of 9) with the synchronizer's first stage
a scan flop.

3. Layout
=========

Synthesis of the mended top gave 23,213 cells (release 1.6: 23,136) and an
estimated worst path of -741 ps on a lane's bin path, against -551 ps; the
register block is not on it. The layout closed in one run:

============================  =========  ==========  =============
Stage (r17)                   Setup SS   Hold SS     Hold FF
============================  =========  ==========  =============
release 1.6, base final       +51.1      +19.3       +6.1
base final                    +52.3      +14.6       +5.8
ECO 2 final, the same base    +52.3      +13.3       +5.4
============================  =========  ==========  =============

The top holds 42,314 standard cells (release 1.6: 40,802): setup repair
added 3,398 cells (1,713), hold buffers 1,319 (1,456), electrical repair
3,187 (3,358), and the spare stage placed 103 groups (1,854 cells; 107 and
1,926), by ``scripts/cell_kinds.py`` on both final layouts. The own power
check on the working build's final netlists with sign-off's typical
parasitics read 72.475 mW at full load (release 1.6: 72.587).

4. ECO 2
========

The patch applied unchanged: twelve spares of the control region, two base
gates' inputs rewired (the group clear's input of the accepted read, the
address error's input of ``~writable``), 28 nets touched. The bit-18 flop
is now ``spare_control_g2_ff_1``, the nearest free spare flop on this base,
which sign-off's frozen exception and crossing name (commit ed29418). As on
release 1.6's base, the net of ``~writable`` fed the address error's gate
alone, so its inverter (``_26080_``) keeps an open output. On the working
build sign-off's frozen (17 of 17), crossings, structure, equiv and rtl
checks passed at ECO 2.

5. The spare check and a second layout
======================================

The first release build, a clean ``make signoff`` of commit ed29418, gave
SIGNOFF PASS at all three levels, but the own spare check failed at both
tops:

.. code-block:: text

   FAIL: lane_4: 2 logic cells in 1 grid cells lie beyond 36.00 um of a group, the farthest at (109.22, 98.69) um with the nearest 38.12 um away

The two cells were buffers of lane 4's electrical repair
(``load_slew38912`` and ``load_slew39702``). Placement left them at (81.2,
86.1) and (53.1, 84.5) um, where the spare stage counted them; the clock
tree stage's repair moved the first to (109.1, 97.2) um and the second to
(96.4, 85.6) um, and the global-route stage's repair moved the second on to
(109.1, 98.6) um, by the placement, clock-tree and global-route DEFs of
that build. They stretched lane 4's grid, and their grid cell held 20 or
more cells with no group within reach. The layout of the working build was
byte for byte the release build's, so the fix was tried there.

The global-route stage now tops the groups up after its repair and before
legalization (``top_up_spares`` in ``flow/spares.tcl``): on the
placement's grid, every grid cell that holds a logic cell beyond the reach
less 2 um of its region's groups gets a group at the centroid of those
cells. The group creation is shared with the placement stage, whose DEF,
like the clock-tree stage's and the tile's final DEF, stayed byte for byte
the same. On the working build it added two groups:

.. code-block:: text

   spare top-up: spare_lane_4_g5 at (109.22, 98.01) um for 2 cells beyond reach
   spare top-up: spare_top_g51 at (136.38, 0.41) um for 1 cells beyond reach

The spare check then passed at both tops: 105 groups, lane 4's farthest
cell 21.30 um from a group, the top region's 32.18 um.

The new groups changed the global routes. The flow's final setup fell to
+21.6 ps (hold +15.2 / +5.7 ps), on the path from ``u_regs.bin_shift[3]``
across the die to lane 7's ``virtual_time[16]`` through a chain of 18
buffers; sign-off's slack check on the working build read +32.5 ps setup
at SS and +5.6 ps hold at FF, with clock skew 40.8 ps. On this base the
net of ``write_q``'s true polarity ran on M6, and the edit script stopped:

.. code-block:: text

   CHECK ERROR: patch: every net that carries write for accepted_write/B has wires on the held layers

The accepted write's gate now takes the write flag from a spare inverter on
the flop's inverted output, whose net runs on M1 to M3 beside the flop
(commit 331bdf3). The edits took thirteen spares from groups g1, g2, g4 and
g5 of the control region, touched 29 nets, and the router left no marker;
the bit-18 flop is still ``spare_control_g2_ff_1``. ECO 2's flow setup is
+21.3 ps, hold +13.8 / +5.2 ps. Sign-off's frozen (17 of 17), crossings,
structure, equiv and rtl checks passed at ECO 2 on the working build, and
both bad inputs of the edit comparison still fail as they must. Release
1.6's patch stays as ``eco/eco2/release-1.6/patch.toml``; it runs at commit
e0a7d18.
