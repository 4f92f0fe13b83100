=========================================
Jolieta-TSORT Own Sign-off Checks
=========================================

The sign-off command judges function, timing, layout and the locked limits.
Six short scripts of the project judge the targets that it does not
measure: the share of gated flops, the SLVT share, unknown control outputs
after reset, the scan chains, the idle and partial-load power, and timing
across the hierarchy. The floorplan check, which CI also runs on the placed
tile, and a check of the top's IR supply points against its bump list
judge the layout's sizes. Each reads the netlists, DEF files or databases of the
flow, prints every figure on a line of its own as ``FIGURE name value`` and
ends with a ``PASS`` or ``FAIL`` line. One more check runs the RTL bench with
a checker of the entry clock gates and reports in the same way.

A script exits with 0 when its target holds and with 1 on a violation. It
exits with 2 when it cannot run, for example on a missing file, a netlist
line that it cannot read, a simulation that does not finish or a report
without the expected rows. A check that cannot run never passes.

1. Checks and limits
====================

The checks, their figures and their limits are listed below. The limits are
set once, in ``signoff/checks.mk``.

============  ===================================  ====================================  ==========
Check         Measures                             Figure                                Limit
============  ===================================  ====================================  ==========
gating        flops clocked through a clock gate   ``LEVEL_gated_flops_pct``             >= 90 %
vt            SLVT cells among standard cells      ``LEVEL_slvt_pct``                    <= 25 %
reset-x       control outputs unknown after reset  ``LEVEL_reset_x_unknown_cycles``      0
scan          chains that shift a pattern through  ``LEVEL_scan_chains_passed``          all chains
              longest chain                        ``LEVEL_scan_longest_chain``          <= 1,024
power         idle over full-load power            ``power_idle_pct``                    <= 15 %
              partial over full-load power         ``power_partial_pct``                 <= 40 %
              memory enables active at idle        ``power_idle_memory_enables_active``  0
tile-power    busiest tile copy at full load       the check's PASS or FAIL line         <= the tile
                                                                                         power that
                                                                                         the top's IR
                                                                                         counts
flat-timing   worst setup slack at SS              ``flat_worst_setup_ps``               >= 0
              worst hold slack at SS and FF        ``flat_worst_hold_ps``                >= 0
              loaded drivers without parasitics    ``flat_LABEL_unannotated_drivers``    0
              drivers with parasitics in part      ``flat_LABEL_partial_drivers``        0
              copy pins with no inner parasitics   ``flat_LABEL_bare_boundary_pins``     0
entry-gating  gated clock edges in empty entries   ``entry_gating_RUN_violations``       0
              behind an empty neighbour
              judged cycles with an insert or pop  ``entry_gating_RUN_busy_cycles``      > 0
floorplan     tile starting utilization, 2:1 core  the rule's PASS or FAIL line          52 +- 1 %
              top die, spine, channels, memory     the rules' PASS or FAIL lines         Specification,
              pin edges, tile pins, cross bands                                          sections 7.2,
                                                                                         7.3; 10 um
power-        top's M9 feed points against the     the check's PASS or FAIL line         equal
sources       bump list of its power stage
spares        every spare group's mix, ties, open  the rules' PASS or FAIL lines         every rule
              outputs and chains
              leg from logic of a crowded grid     ``LEVEL_spare_reach_um_REGION``       <= 36 um
              cell to a group's farthest cell
eco-edits     ECO 2's register and clock-gate      ``eco_inputs_differing``              0
              inputs against the patched RTL's
              synthesis
============  ===================================  ====================================  ==========

Gating, SLVT share, reset, scan and spares are judged for each level on its
own netlist, ECO 2's top (``tsort_eco2``) included, whose layout stage is its
final one and whose spare check allows the spares that its edits connect.
Power, the power goals, the tile power, flat timing and the top's floorplan
rules run on ECO 2's top too (``check-power-eco``, ``check-flat-timing-eco``,
``check-floorplan-top-eco``), its power with the patched bench. The
comparison of ECO 2's edits screens over 4,096 random register states and is
no proof; the equivalence check of sign-off decides. Power and flat timing take both levels together, with the tile's
netlist used for all eight copies, and the power goals read the power
check's figures (standard cells at most release 1.2's 3.859 mW idle, 21.027
mW partial and 72.637 mW at full load, run release-1.2). Entry gating is judged on the RTL, in the
bench's workload, partial and random (seed 1) runs, and ``RUN`` names the
run (``workload``, ``partial``, ``random1``). The limit on judged cycles
applies to runs in which the tiles insert.

2. Running the checks
=====================

``make -k own-checks`` runs them all, and ``make check-NAME`` runs one
(``check-gating``, ``check-vt``, ``check-reset-x``, ``check-scan``,
``check-power``, ``check-power-goals``, ``check-tile-power``,
``check-flat-timing``, ``check-entry-gating``, ``check-floorplan`` (tile),
``check-floorplan-top``, ``check-power-sources``, ``check-spares``). The per-level checks also have a target for each
level, such as ``check-scan-tsort_tile``. Logs and work files are kept under
``build/checks``.

Each check reads the stage given by the variable below. A layout stage uses
the netlist that ``scripts/write_netlist.tcl`` writes from its database.

=====================  =========  ==========================================================
Variable               Default    Meaning
=====================  =========  ==========================================================
``GATING_STAGE``       synth      netlist stage of the gating check
``VT_STAGE``           synth      ``synth`` reads the netlist, a layout stage its DEF
``RESET_X_STAGE``      synth      netlist stage of the reset simulation
``SCAN_STAGE``         place      first stage with stitched chains
``POWER_STAGE``        synth      netlist stage of the power runs
``POWER_SPEF_TOP``     (none)     extracted parasitics of the top, with ``POWER_SPEF_TILE``
``FLAT_STAGE``         final      ``final``, or a layout stage whose parasitics are estimated
``FLAT_TOP_NETLIST``   (build)    final netlist of the top, ``FLAT_BLOCK_NETLIST`` the tile's
=====================  =========  ==========================================================

3. Methods
==========

3.1 Clock gating
----------------

Every flop of the level is traced from its clock pin back through buffers
and inverters. It counts as gated when the trace ends at the output of an
integrated clock gate, and as ungated when it ends at a port, a logic gate or
a macro. The cell classes come from the Liberty files, so clock trees and
repair buffers are followed at every stage. The ungated flops are listed by
the source of their clock. Synchronizer flops count as ungated.

3.2 SLVT share
--------------

Standard cells are the instances of Liberty cells. Macros, the tile inside
the top, and physical cells (taps, fill and decap, which have no signal pin
in the LEF) are left out. The flavour is taken from the suffix of the cell
name.

3.3 Reset with unknown state
----------------------------

The simulator runs the level's netlist in four states with the kit's cell
models and the memory model, starting from unknown. The harness of each
level (``tests/reset_x``) holds every data input unknown and every request
input low, applies reset for longer than the Interface Specification's
minimum (section 9.4) and checks the control outputs at every falling edge
of ``clk``. These are ``head_valid``, ``out_valid``, ``count`` and
``tile_active`` of the tile, and ``enq_ready``, ``deq_valid``,
``ahb_hreadyout`` and ``ahb_hresp`` of the top. The checks start 4 cycles
into reset at the tile and 24 cycles into reset at the top, which allows for
the reset synchronizers and the registered fan-out, and go on for 64 cycles
after release. ``out_pushed`` qualifies ``out_data`` and is treated as data.

3.4 Scan shift
--------------

Each chain is first traced from its scan output back to a scan input, through
scan flops (entered at ``SI``), buffers, inverters and the chains of the
tile copies, whose own netlist is traced the same way. Every scan flop must
lie on exactly one chain. The simulator then shifts an independent random
pattern into every chain at once, with ``scan_en`` and ``test_mode`` high and
both clocks at the 10 ns shift period. The pattern must leave each chain
after exactly its traced length, inverted when the chain passes an odd
number of inverting outputs (``QN``). The copies of the cell models give
every flop output 10 ps of delay, so that a zero-delay clock tree cannot race
the data. Chain 64 of the top holds the ``hclk`` flops and is shifted like
the others.

3.5 Power
---------

The bench's workload, idle and partial runs are simulated on the netlists of
both levels. The first simulation of each run must end with ``BENCH PASS``
and gives the power window that the bench prints. A second simulation records
the switching activity (SAIF) over that window alone. The simulator's file
names nets, so the script writes the activity of every cell pin from the
netlists before the power analysis reads it. Power is reported at the typical
corner with the functional SDC, and standard-cell power is the total less
that of the eight memories. In the idle window every read and write enable
of every memory must stay low, with no toggle and no unknown value.

Without extracted parasitics the analysis counts pin loads only, so the
figures are estimates. The memory's Liberty view is typical only and has
leakage alone, which is one more reason to keep its power apart.

The top's sign-off counts each tile in its power and IR drop at the figure
that ``signoff/tsort.toml`` gives the tile macro, not at the tile's own run,
which drives the tile less than the top's full-load workload does. The
tile-power check reads every tile copy's standard-cell power in the
full-load run and fails when the busiest copy exceeds that figure.

3.6 Flat timing
---------------

The top is linked with the tile's netlist in each copy, the top's SPEF is
read, and the tile's SPEF is read once for each copy at its own path. Each
corner and mode is timed in a session of its own: SS and FF, each in
``func`` and ``shift``, with the mode's SDC of the top and propagated clocks
behind a built tree. Setup must close at SS and hold at both corners. Before
routing, ``FLAT_STAGE`` names a layout stage, and a netlist and SPEF of
parasitics estimated from the placement are first written from each level's
database.

Every driver with a load must have parasitics, in full. The timer's
annotation report lists the drivers without them, and two kinds are exempt.
A driver whose net has no other terminal gets no wire from the router: an
input port that reaches no cell, or an output that drives nothing, such as
the spare carry of a full adder. A tie cell holds its net constant, so no
path is timed through it, and the placement estimate leaves its net out.
These drivers are counted in ``flat_LABEL_open_drivers`` and
``flat_LABEL_tie_drivers`` and listed in the work folder. The annotation
report does not notice a net across the tile boundary that lacks its part
inside a copy, so each such net must also gain wire capacitance when the
copy's SPEF is read. A missing copy, or a SPEF whose port nets do not match,
therefore fails the check whatever the slack.

The port budgets of the top's SDC count from a reference register, the one
whose clock arrives nearest the mean arrival at the registers. The top's
sign-off times the tiles by their Liberty views, so only the top's own
registers make that mean. In the flat design the 36,456 tile registers on
``clk`` would join the top's 4,942 and draw the mean earlier, so the port
paths would be judged against another budget than at sign-off. Each flat
session is therefore
preceded by a session of the top alone, with the memory's Liberty view, the
tile's Liberty view of the corner, the top's SPEF and the mode's SDC, with
clocks propagated as in the flat session. It records the reference pin of
every clock. The flat session then reads a copy of the SDC, written to the
work folder, in which each ``[at_mean_arrival CLOCK]`` is replaced by that
clock's recorded pin. The check cannot run when the SDC has no such call to
replace for a clock, or when a recorded pin is missing from the flat
netlist. The pins and both means are printed as
``flat_LABEL_CLOCK_reference_pin``, ``flat_LABEL_CLOCK_top_mean_ps`` and
``flat_LABEL_CLOCK_flat_mean_ps``. The worst paths through a tile pin, from
an input port and to an output port are printed as
``flat_LABEL_boundary_setup_ps`` (``_hold_ps``), ``flat_LABEL_input_...``
and ``flat_LABEL_output_...``, and are also in the report.

A final netlist that is older than its layout database no longer matches
the extracted SPEF, and the make target refuses it.

The check on the final layouts of run top-final-2, with netlists written
from both levels' final databases and the SPEF files of their sign-off
runs, passed. The slack is given below in ps. Both modes chose the same
reference pins.

======  ======  =======  ======  ===============  ==============
Mode    Corner  Setup    Hold    Through a tile   Through a tile
                                 pin, setup       pin, hold
======  ======  =======  ======  ===============  ==============
func    SS      58.9     17.1    78.6             86.8
func    FF      274.3    7.5     331.4            27.1
shift   SS      3953.1   17.1    4481.1           86.8
shift   FF      4429.9   7.5     4706.4           27.1
======  ======  =======  ======  ===============  ==============

The reference pins and the mean clock arrivals in ps are listed below. No
tile register runs on ``hclk``, so its mean is the same in both sessions.
The pins are those named in the constraints as read by the sign-off's
timing of the top.

=====  ======  ===================================================  ========  =========
Clock  Corner  Reference register                                   Top mean  Flat mean
=====  ======  ===================================================  ========  =========
clk    SS      ``g_group[6].u_lane.u_refill.refill_valid$_DFF_P_``  434.9     392.5
clk    FF      ``g_group[3].u_lane.mbist_fail$_DFFE_PP_``           272.5     245.5
hclk   SS      ``u_ahb.ahb_hrdata[11]$_DFFE_PP_``                   91.8      91.8
hclk   FF      ``u_ahb.ahb_hrdata[11]$_DFFE_PP_``                   51.5      51.5
=====  ======  ===================================================  ========  =========

The worst setup path at SS runs inside the top, from
``g_group[3].u_lane.u_refill.refill_valid`` to
``g_group[3].u_lane.u_input.key_slot[2]``. The worst hold path at both
corners enters at ``ahb_hwdata[1]`` and ends at ``u_ahb.wdata_q[1]``. Across
the tile boundary, the worst setup path at SS leaves
``g_group[6].u_tile/u_spill.out_data[12]`` for
``g_group[6].u_lane.u_bins.write_entry[30]``, and the worst hold path at FF
leaves ``g_group[5].u_tile/u_spill.out_data[18]`` for
``g_group[5].u_lane.u_bins.write_entry[18]``. The enqueue data inputs
(``enq_data``) keep 56.6 ps of hold at SS and 33.1 ps at FF. Counted from
the mean over every register instead, the same inputs give 9.8 ps of hold at
SS (from ``deq_ready[6]``) and 303.8 ps of setup at FF.

3.7 Entry clock gating
----------------------

The entry gates stop empty entries (Jolieta-TSORT Specification, section
10). The array fills from the head, so an insertion lands in an occupied
entry or in the first empty one, and only these may take a clock edge. The
rule checked is therefore the following. Outside reset and scan shift, an
entry that is empty before and after a cycle, and whose neighbour towards
the head is empty too, takes no edge of its gated clock and keeps its data.

The checker ``tests/gating/tile_gating_check.sv`` is bound to every entry of
the eight tiles and samples at the falling edges of the tile clock, as the
bench does. It counts the judged cycles, the judged cycles with an insertion
or a pop, in which a gate that opens too often would show, and the
violations. A run fails on any violation, and also when the tiles inserted
but no judged cycle had an insertion or a pop. A run that ends without
``BENCH PASS`` or without the checker's verdict cannot be judged, and the
check then exits with 2. The idle run is left out, because the tile gate stops every
empty tile and nothing is judged.

The bench is built from the bench files of ``designs/tsort.json``, the
memory model and the cell models of ``tb/models``. The sign-off command
refuses a bench that binds into the design, and its mutation check builds
the tile flat, where a bound checker attaches to nothing. The checker is
therefore kept out of the design's bench list.

One run of ``make check-entry-gating`` gave the figures below and took 10 s.

========  =============  =====================  ==========
Run       Judged cycles  With an insert or pop  Violations
========  =============  =====================  ==========
workload  176,896        172,832                0
partial   43,456         42,440                 0
random1   2,190,903      1,350,903              0
========  =============  =====================  ==========

4. Bad inputs
=============

Every check has been seen to fail on a bad input. ``make -k own-checks-bad``
repeats this, and passes only when each check reports the expected exit
status. The inputs lie in ``tests/cases``.

==============================  ==========================================  ==========================  ======
Target                          Bad input                                   Expected result             Exit
==============================  ==========================================  ==========================  ======
``check-gating-bad``            one flop of four behind a clock gate        25 % gated                  1
``check-vt-bad``                two SLVT cells of four                      50 % SLVT                   1
``check-netlist-bad``           a behavioural line in a netlist             refused as unreadable       2
``check-reset-x-bad``           tile netlist whose activity flop has no     ``tile_active`` unknown     1
                                reset
``check-scan-bad``              one good chain, one behind a gate whose     chain 1 never arrives,      1
                                test enable is tied low, one cut            chain 2 broken
``check-power-bad``             the tile netlist with its tile and entry    idle over a limit of 5 %    1
                                clock gates held open (a sed script)        (9.75 %)
``check-power-goals-bad``       the power check's figures of run            every workload over its     1
                                release-1.1-2                               goal
``check-tile-power-bad``        a power log whose second tile copy draws    10.95 mW over the           1
                                10.95 mW                                    configured 10.1 mW
``check-flat-timing-bad``       an input register and two copies of a       setup missed at SS          1
                                block with a long path
``check-flat-timing-spef-bad``  the same copies on a clock that they meet,  drivers and copy pins       1
                                with the second copy's SPEF left out        without parasitics
``check-entry-gating-bad``      a copy of the RTL with one enable term of   every judged cycle of the   1
                                the entry gate held at 1, once for each of  workload run a violation
                                the two surviving tile mutants
``bench-tile-alone-bad``        the same two copies of the RTL, run by the  every run fails on          1
                                tile's stand-alone bench                    ``head_data``
``check-floorplan-bad``         the placed tile with its rows widened to    utilization 48.8 % and      1
                                2,050 sites (release 1.2's core width)      outline 2.135:1
``check-floorplan-top-bad``     the placed top with memory 4 moved 48 nm    pin edge off its M3 track   1
``check-power-sources-bad``     release 1.2's bump list                     87 points differ            1
``check-spares-bad-FAULT``      a tile DEF excerpt of two spare groups      the fault's own FAIL line   1
                                with one fault each: an input on a logic
                                net, an output driving a net, a wrong
                                cell, a used flop on a chain, a group
                                removed
``check-spares-bad-truncated``  the same excerpt cut short                  refused as unreadable       2
``check-eco-edits-bad``         ECO 2's patch with bit 18 left out of the   slot-stall flags differ     1
                                clear, so that any write clears             (lanes 0 and 7 of 8)
==============================  ==========================================  ==========================  ======

The flat-timing case has a clock buffer inside its block, and its targets
first write a Liberty view of the block for each corner, so that the
reference step chooses the top's input register as in the real check. The
reference step's refusal was seen once on a copy of the case's SDC without
an ``at_mean_arrival`` call, and once on a reference pin that the flat
netlist lacks.

The entry-gating and stand-alone bench targets make their inputs with
``sed`` on copies of ``rtl/`` and cannot run when the edit leaves
``tile_entry.sv`` unchanged. Besides its
exit status, it needs a nonzero violation count in the check's figures.

The memory enable test of the power check has no bad input of its own. A
netlist that enables a memory at idle also fails the bench's own idle check,
which makes the power check stop before it reads the activity.

5. Bench runs
=============

The self-checking testbench of the top runs in the sign-off command once for
each run below, on the RTL and on the netlists. It reaches the design only
through its ports and the memory model's package variables. The tile is
tested where it stands, through the same runs, and by a bench of its own
(below).

==========================  ================================================================
Run                         Contents
==========================  ================================================================
``test=workload``           every tile full, one enqueue and one dequeue per group and cycle,
                            tags advancing from the last dequeued tag; figures
                            ``gtags_per_s`` and ``moved_per_insert``, power window
``test=idle``               tiles empty, no requests; no memory enable may rise
``test=partial``            groups 0 and 4 at full rate, six groups empty
``test=directed``           one case for each review finding, the latency of a minimum entry
``test=random +seed=N``     random traffic with backpressure, spill, refill, rotation,
                            re-bin, re-base and the 2^20 wrap (seeds 1 and 2)
``test=registers``          every register and error response, MBIST interlocks
``test=mbist``              MBIST passing, and failing on a stuck cell and a stuck mask bit
``test=resets``             each reset alone and both at minimum length, swept over a
                            register transfer, in mid-traffic and with full arrays; a
                            core reset half a ``clk`` cycle before, half a cycle after
                            and a cycle and a half after the edge at which the core
                            takes a ``TILE_ENABLE`` write (ERROR with no effect, OKAY,
                            OKAY with the value on ``enq_ready``), with ``hclk`` at
                            2.504 ns and then at 3.126, 6.251 and 10.001 ns, each
                            started at a random phase to ``clk``
``test=slot_stall``         ``SLOT_STALL`` set by a full slot and held, not set
                            by a refill, a re-bin, a disabled tile or MBIST, cleared by a
                            read, a stall of one and two cycles swept against a read, and
                            the first read after each reset
==========================  ================================================================

In every run the bench judges the ports through each reset: ``enq_ready``
and ``deq_valid`` low at every sample while the core is in reset, and
``ahb_hreadyout`` high with ``ahb_hresp`` OKAY at every ``hclk`` edge while
``hrst_n`` is low, from the assertion on. Only the power-up reset, whose
state is unknown until it acts, is judged from its fourth ``clk`` edge.

The tile also has a stand-alone bench, ``tb/tsort_tile_tb.sv``, which the
sign-off command runs beside the top's bench in its coverage and mutation
checks only (``[[extra_bench]]`` of ``signoff/tsort_tile.toml``). It drives
the tile as the lane does and models every one of the 128 entry registers,
empty ones included, as the Interface Specification, section 6.4, states.
Every output is compared in every cycle after reset, ``head_data`` whenever
the model's head bits are defined, whether ``head_valid`` is high or low.
Entry bits count as undefined from power-up until first written.
``make bench-tile-alone`` runs it in the simulator with the same plusargs
and period, and its three runs take about 1 s together.

==========================  ================================================================
Run                         Contents
==========================  ================================================================
``test=sweep``              for each entry from 0 to 127 in turn: bits unlike its neighbours'
                            written by diverted insertions, an insertion and a pop while the
                            entry is empty, then the count brought back to that entry and
                            the array drained, so that its bits reach ``head_data``
``test=random +seed=N``     40,000 cycles of random insertions, holds, credits, clears,
                            push-outs and diverts (seeds 1 and 2)
==========================  ================================================================

A copy of the RTL whose entry ``K`` takes a gated clock edge in every cycle
fails ``test=sweep`` for every ``K`` from 1 to 127. Entry 0 is never empty at
a pop and must take an edge at every insertion into an empty array, so no
such copy differs from the design at its ports there.

The patched bench of ECO 1 (``eco/eco1/bench.patch``) adds ``test=slot_stall``
and lets the random runs' status reads show bit 18 only after ``enq_ready``
was low for that group. Copies of the patched RTL whose read never clears the
flag, whose refill stall sets it, or whose clear wins over a set fail
``test=slot_stall`` (161, 5 and 1 failed checks).

6. Mutants
==========

The sign-off command's mutation check at the top leaves one survivor: the
condition ``launch_step != 3'd0`` of ``window_load`` in the refill sequencer
stuck at 1, so that a slot-0 refill also loads ``V``. The value loaded is
``V + (0 << s)``, which is ``V`` itself, because the new window base is
formed from the ``V`` register in the same cycle for every ``s``. No other
register holds a window, and ``window_load`` reaches nothing but the load of
``V``, so a slot-0 refill leaves ``V`` unchanged with or without the mutant
(Interface Specification, section 4.4). No bench run can catch it. The
sign-off command's own proof over the whole top stays undecided, and the
check still counts the mutant as a survivor.

``make formal-refill`` proves the mutant equivalent. A script writes a copy
of the refill sequencer with the mutation applied, and the sequencer and the
key stage that it drives are built once from the design and once with that
copy. Both get the same free inputs, which stand for every other lane signal
that reaches them, and every output of the pair except ``window_load`` is
compared. The rest of the lane and the top are the same in both designs and
see only these outputs, so the whole design is equal as well. Both proofs
below use the PDR engine of ABC, and neither is bounded.

The two proofs and the times of one run of ``make formal-refill`` are listed
below.

==========  ===========================================  ==================  ========  ========
Proof       Compares                                     Start               Result    CPU time
==========  ===========================================  ==================  ========  ========
sequence    outputs in every cycle                       common zero state   proved    12 s
step        outputs and the next value of every flop     any common state    proved    2 s
==========  ===========================================  ==================  ========  ========

``make formal-refill-bad`` runs the same proofs with a window load that never
fires, and passes only when both report a difference. In its run the
sequence proof found one at step 3 and the step proof in a single state. A
proof that ends undecided, or a script that cannot apply its mutation,
exits with 2 and fails both targets.

``make formal-port-gate`` proves the reason of the one false path inside
the core clock (``sdc/tsort_func_gates.sdc``): when the synchronized core
reset rises at a ``clk`` edge, the lane's ready register and output stage
are still cleared, so the rise never reaches ``enq_ready`` or
``deq_valid`` through their reset gates. The proof reads the reset control,
the ready register's and the output stage's RTL with the kit's cell models,
keeps the synchronizer's clear asynchronous between the edges, starts in
reset and uses the PDR engine of ABC, unbounded. ``make
formal-port-gate-bad`` runs it on a copy without the ready register's
reset and on one without the output stage's, and passes only when both
report a counterexample. Both run in CI.

At the tile, the mutation check of runs tile-route-3, closure-1, closure-2,
release-1 and release-1.1 caught 29 of 30 mutants and 19 of 20 in the
control draw, with the top's bench alone. The two survivors both force the
enable of an entry's clock gate (``rtl/tile_entry.sv`` line 46:
``insert & left_valid`` in entry 5 and ``pop & valid`` in entry 98 stuck at
1). In the RTL the entry registers hold their value through their own
next-state logic, so a gate that opens too often changes only the bits of an
entry that is empty and stays empty. (From release 1.2 the tile's netlist
holds the data words by a second gate behind each entry gate instead of a
hold multiplexer; the mutants and these checks act on the RTL.) Inside the top these never reach a port, because the
lane takes the tile's ``head_data`` only with ``head_valid``.

At the tile's own ports they do: ``head_data`` shows the head register in
every cycle, and the pops carry an empty entry's bits to the head when the
array drains (Interface Specification, section 6.4). The tile's stand-alone
bench (section 5) catches both in ``test=sweep``. In run tile-bench-1, the
sign-off command's coverage, mutation and gate-level checks of the tile on
the build of run release-1.1, the mutation check caught 30 of 30 and 20 of
20, the two former survivors by ``tsort_tile_tb.test=sweep``, in 432 s.
The sign-off command counts an extra bench for a normal run but not at a
release, where only the design's own bench binds. Its release bars
therefore still count the two as survivors (96.7 % and 95 %, above the bars
of 85 % and 70 %).

The own check ``check-entry-gating`` (section 3.7) catches both as well. In
``make check-entry-gating-bad`` each mutant failed the workload run, with
all of its 176,896 judged cycles violations. Run by hand on all nine bench
runs, each mutant failed 8 of 9 with the same count of violations as judged
cycles. The idle run judged nothing and passed.
