=============================
Jolieta-TSORT Design Review
=============================

The plan was checked against the requirements in three passes: ordinary
operation; limits, errors and mode changes; and a recomputation of the
budgets. A second reading of the plan added R10 to R15.
R16 to R20 come from the layout's closure runs, where they changed the plan.
R21 to R25 are the hazards of ECO 1, the slot-stall flag of release 1.1.
R26 comes from the two tile mutants that the top's bench could not catch.
R27 to R36 come from three reviews of release 1.2's power recovery plan
(Jolieta-TSORT Power Recovery, Release 1.2), which worked the cases below
through the plan and the RTL and found no fault; the rows record the cases
and the weaknesses that they named.
R37 comes from the layout runs of release 1.3's area recovery (run
area-trial-1). R38 to R40 come from a review of its floorplan plan
(Jolieta-TSORT Specification, section 7), which worked through it the
enqueue and dequeue nets over a shorter tile, the tile's pins against the
spine, the refill and key paths across the spine, IR drop over the smaller
tile, the memories' pins against the straps, the top's clock tree and every
derived size. The nets over the tiles (at most 170 of the band's 277 M6
tracks, the longest output path about 342 ps of 655 ps), the refill and key
paths (about 190 ps of a 625 ps half period), the IR drop (tile about
0.23 % at 8.6 mW, top about 1.33 %) and the memories' pins showed no fault.
R41 to R52 come from a review of release 1.4's spare cells (Jolieta-TSORT
Specification, section 13) and of ECO 2, which makes ``SLOT_STALL`` write-1-to-clear
from spare cells on the base top. It was held after the first build of the
stage and the ECO's scripts, by a reviewer who had no part in them, and
worked through them a register port reset in the middle of a
``TILE_STATUS`` write, a clear meeting a set, the distance from the spares to
the changed logic, the spare flop's clock and scan, the spares against
utilization, IR drop and hold, and the nets rerouted against the held
layers. It found the ECO equivalent to the patched RTL (its own proof of
both ECO builds), M6 to M9 unchanged, every new path met and the set winning
over a clear; the rows record what it could show.
R53 to R55 come from release 1.6's repair of the acknowledge (run
ack-repair-1): the fault that the bench found in release 1.5, a weakness
found by working the mend's timing through the fabric's synchronizer, and
the layout's path from the reset synchronizer to the port gates.
R54 was mended in release 1.7 (run ack-repair-2), and R56 is a weakness
found by working that mend through power-on.
Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the test or run that covers it.
Bench runs are named by their plusargs (``test=directed`` and so on), as listed in
Jolieta-TSORT Own Sign-off Checks, section 5.

1. Findings
===========

The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With W = 64, tag 1000 re-bases V to 960 and tag 900 follows. Read
       unsigned, its key puts it in slot 7, so it leaves after 1000 and is
       written back on every refill from slot 7.
     - high
     - Keys are signed 20-bit numbers, so keys below W, negative ones included,
       go to the array. When slot 7 is the first slot in use, V jumps to its
       smallest key rounded down to W.
     - Bench: directed run (arrivals behind V into an empty and a busy tile,
       the 2^20 wrap, a lone far entry in slot 7 with ``REFILL_COUNT`` and the
       stall length checked); random runs; reference model.
   * - R2
     - A registered pop from the lane removes an entry that was inserted ahead
       of the head one cycle earlier, so one entry is lost and one leaves
       twice.
     - high
     - The tile decides the pop itself from a credit counter, in the same
       cycle as any insertion. The lane returns a credit for each dequeue, and
       its output stage holds ``CREDITS`` = 4 entries.
     - Bench: scoreboard on every dequeue in every run; directed
       insert-ahead-of-head case; workload figure ``gtags_per_s`` of 6.4.
   * - R3
     - A refill reads slot 0 while a passed-out entry is still on its way
       there, so the entry is dropped or overtaken. A binned entry can land
       after a rotation, in the wrong slot.
     - high
     - Each lane tracks every accepted entry until it reaches the array or
       the memory. Refill, rotation, re-bin and re-base start only with
       enqueue stalled and nothing in flight.
     - Bench: directed pops coinciding with pass-outs and binned writes at
       each pipeline depth; the scoreboard's loss check.
   * - R4
     - Two push-outs of equal keys D2 and D1 with a diversion D3 between them
       leave slot 0 as D2, D3, D1, and a refill reverses D1 and D2.
     - high
     - Pushed-out entries fill slot 0 from its top down, diverted ones from
       its bottom up. A refill reads the pushed part upward and then the
       diverted part in write order.
     - Bench: directed equal-key case through push-out, diversion and refill;
       the arrival-order check among equal keys in every run.
   * - R5
     - 33 entries in [W, 2W) overflow slot 1 into slot 2, and a full array
       with deq_ready low overflows slot 0.
     - high
     - Slot counts include entries in flight from acceptance, and
       ``enq_ready`` is a register that falls at 32 - D entries (D = 5).
     - Bench: a run that fills each slot and slot 0 with deq_ready low and
       checks that nothing is lost.
   * - R6
     - MBIST starts with all tiles disabled, a tile is then enabled and a
       binned write meets a March write on the single write port.
     - high
     - MBIST starts only with every tile disabled and every count and
       in-flight count at zero; a tile enable write while MBIST runs gets
       ERROR, as does a refused start.
     - Bench: register run that tries both and checks the responses, the
       MBIST verdict and that no entry appears.
   * - R7
     - A 2 ns core reset in the middle of a register write lets the core
       perform a write that the fabric answered with ERROR; a retry then
       applies it twice.
     - medium
     - Minimum reset lengths of 20 ns (16 clk and 8 hclk cycles). The fabric
       decides ERROR before raising a request and waits for the acknowledge
       to fall before each new one. After a reset the core takes a request
       only once it has seen the request low.
     - Bench: reset run at the minimum lengths, alone and together, swept over
       each cycle of a transfer between the clocks, with the exactly-once rule
       checked; gate-level runs from random start states in sign-off.
   * - R8
     - With four chains a tile of 128 entries holds about 1,132 flops a
       chain, over the 1,024 limit.
     - medium
     - Eight chains a tile, under 1,024 flops a chain for any ``ENTRIES`` in
       range.
     - Scan shift simulation through every chain; the floorplan and scan
       target check (chain lengths).
   * - R9
     - With lane registers balanced to the tiles, the output path adds up to
       693 ps against the 655 ps left after the budget.
     - none
     - No change. Port budgets count from the mean clock arrival at the port
       registers, so the insertion delay cancels and about 350 ps remain
       used. The port registers are balanced to one arrival.
     - Sign-off timing of the top in func at SS (slack, sdc, clocks); flat
       timing across the hierarchy.
   * - R10
     - With s = 18, V = 0 and tag 200,000 held, tag 530,000 reads as a
       negative key and leaves first, although the two tags are only 330,000
       apart.
     - high
     - ``BIN_SHIFT`` is limited to 16 (larger writes get ERROR). Exact order
       is guaranteed while every tag since the group was last empty lies in
       one window of 2^19 - W, which keeps every key from wrapping. The
       reference model's own tests showed that a pairwise bound is not
       enough (three tags 350,000 apart go round the circle), so the
       specification states the window form.
     - Bench: directed case at that limit; register run (``BIN_SHIFT`` of 17
       refused).
   * - R11
     - With random keys in a fixed window the array fills with the largest
       keys, so after 10,000 cycles an insertion moves under one entry and
       the full-load power is far below real traffic.
     - high
     - The full-load workload draws each tag as the last dequeued tag plus a
       random increment, with ``BIN_SHIFT`` = 16 for the whole run.
     - Workload run prints ``moved_per_insert`` and asserts that it stays
       high.
   * - R12
     - After one spill every later tag is diverted to slot 0, enqueue stops
       at 27 entries and waits 69 cycles for the array to empty.
     - high
     - Slot 0 is refilled as soon as the array has room for all its entries.
       Its keys all lie above the array's, so order is kept.
     - Bench: directed spill case measuring the stall; random runs.
   * - R13
     - March C- writes whole words, so a write-mask bit stuck enabled passes
       MBIST and later corrupts the neighbouring entry of a shared word.
     - high
     - Steps M6 to M10 write with each half and with no bit enabled and check
       that masked bits keep their value.
     - Bench: MBIST run with a mask bit stuck enabled in one memory, which
       must fail that memory alone.
   * - R14
     - A refill inserts 1500 and then 1100 from an unsorted slot, and the tile
       pops 1500 in between, since no port stops a pop.
     - high
     - New tile input ``head_hold``. The lane raises it with the first refill
       insertion and keeps it up through the last.
     - Bench: directed refill of an unsorted slot with the output stage
       empty; the order check in every run.
   * - R15
     - With deq_ready low, tags 50 and 60 are popped into the output stage,
       then tag 10 arrives and leaves third. The plan did not say whether
       that is allowed.
     - medium
     - The specification states that order is decided at the pop, that an
       entry in the output stage is never overtaken, and that the stage holds
       exactly 4 entries.
     - Bench: directed case; the scoreboard's order check allows exactly
       that window.
   * - R16
     - With M8 and M9 straps of 1.2 um, the top's VSS dropped 2.66 % against
       its 1.8 % at the south-east tile, far from its bumps.
     - high
     - M8 and M9 straps of 2.0 um (Jolieta-TSORT Specification, section 8): 1.59 %.
     - Sign-off ir, run top-signoff-2; drop by layer from ``make
       ir-layers``.
   * - R17
     - The global-route estimate put the top's clock leaves up to 100 ps later
       than extraction. Repair then bought hold buffers against misses that
       extraction does not have, on nets shared with setup paths, and the
       margins of 60 ps (setup) and 15 ps (hold) grew to cover it.
     - medium
     - Global-route estimates priced from the extraction rules; margins of
       10 ps and 5 ps derived from the measured error, and a repair stage on
       the routed, extracted layout (Specification, section 9.4).
     - ``make compare-estimates``; runs top-final-2 and top-signoff-2.
   * - R18
     - Signal wires on M1 ran across a cell's pin finger and widened the M1
       around its V0 (V0.M1.AUX.3), which the cell abstracts do not show.
     - medium
     - Signal routing from M2 at both levels, M1 for pin access only (Specification,
       section 9.4).
     - Sign-off drc; the rule alone over the full GDS, run top-signoff-2.
   * - R19
     - The tile's 0.408 um M5 straps put rows of V2 and V4 cuts under metal
       wider than the cuts, and every cut broke V2.M3.AUX.2 or V4.M5.AUX.2:
       27,497 stock-class markers per 1000 um2, against 2,368 in the
       platform's own block.
     - low
     - M5 straps of 0.216 um with the kit's bar via and a 0.18 um cut pitch
       on the M2 to M5 stacks (Specification, section 8): 9,989 markers.
     - Sign-off drc and ir, run closure-2; ``make drc-summary``.
   * - R20
     - Sign-off counted each tile in the top's IR at the power of the tile's
       own run, 8.6 mW, while the busiest copy draws 10.07 mW in the top's
       full-load workload. At that power the top's VSS dropped 1.85 %
       against its 1.8 %, 55 % of it along a tile's M6 supply pin to the
       nearest M7 strap, 10.8 um apart.
     - high
     - The top's configuration counts each tile at 10.1 mW; M7 straps of
       0.288 um at 5.4 um halve the pin segments (Specification, section 8).
     - ``make check-tile-power``; sign-off ir, runs top-grid-1 and release-1.
   * - R21
     - A ``TILE_STATUS n`` read in the cycle that sets ``SLOT_STALL``. If the
       read's clear won, a stall that no read reported would be lost.
     - high
     - The read returns the value before the update and the set wins
       (Interface Specification, section 7.3).
     - Bench: ``test=slot_stall`` (stalls of one and two cycles swept over 16
       cycles against a read; no stall lost, flag set one cycle after
       ``enq_ready`` falls); a copy whose clear wins fails it.
   * - R22
     - A reset of one domain. The flag lies in the core domain, so a register
       port reset alone must keep it, and a core reset alone must clear it,
       with the first read after either reset correct.
     - medium
     - The flag and its cause register take the lane's core reset only
       (Interface Specification, section 9.3).
     - Bench: ``test=slot_stall`` (core reset, then a read at the release
       edge; register port reset, a read one edge early refused and a read
       at the release edge returning the flag); ``test=resets``.
   * - R23
     - A ``TILE_STATUS`` read that the core performs and the bus abandons at a
       register port reset clears the flag without delivering it.
     - low
     - Releases 1.1 to 1.3: none, the loss is stated. Release 1.4 (ECO 2): a
       read leaves the flag, which a write of bit 18 clears (Interface
       Specification, sections 7.2 and 9.3).
     - Release 1.4: bench ``test=slot_stall_clear`` on the patched RTL (a
       read leaves the flag; a register port reset alone, and at 20 points
       of a clearing write, clears the flag at most once and changes nothing
       else); the same test fails on the base RTL. Releases 1.1 to 1.3: not
       tested, since the ports cannot show whether the core performed the read.
   * - R24
     - The ECO's flops must be scan flops on a chain of their own clock, and
       their clock gate must open in shift, or scan loses coverage of the
       flag and the chains break.
     - medium
     - Each lane's two flops are scan flops inserted in the chain ahead of
       the lane's ``enq_ready`` flop, on its clock leaf and scan enable; the
       gate's test enable is ``scan_en``.
     - ``check-scan`` on the ECO's final netlist (every chain shifts);
       ``check-gating``; sign-off frozen (clock tree changes listed).
   * - R25
     - A stall by a refill, a re-bin, a disabled tile or MBIST, alone or
       beside a full slot, must not set the flag, although ``enq_ready`` is
       low.
     - medium
     - The other causes are kept in a register as ``enq_ready`` saw them, one
       cycle old, and only a low ``enq_ready`` with all of them clear sets
       the flag.
     - Bench: ``test=slot_stall`` (rotation, slot 0 refill, slot 7 jump,
       disabled tile, MBIST); a copy that a refill stall sets fails it.
   * - R26
     - An entry clock gate that opens while its entry is empty. The idle and
       partial power targets rest on empty entries taking no clock, and
       inside the top no port shows the empty entry's bits that such an edge
       changes.
     - medium
     - The specification defines every entry register, empty ones included,
       and ``head_data`` in every cycle (Interface Specification, section
       6.4).
     - The tile's stand-alone bench, ``test=sweep`` at every entry (sign-off
       mutants, run tile-bench-1); ``check-entry-gating``; ``check-power``.
   * - R27
     - A register that must load in a cycle in which the enqueue isolation
       holds its data low, or in which the data is undefined.
     - high
     - None needed: ``enq_data`` reaches only the lane's enqueue register,
       which loads only with ``enq_valid`` and ``enq_ready`` high, when the
       isolation passes the data unchanged. Every register behind it loads
       from it only with ``input_valid``.
     - Bench, all tests, on the RTL and on the final netlists (sign-off
       bench and gatesim); sign-off equiv of both final netlists.
   * - R28
     - A clock gate of a whole register word that stays closed in scan
       shift, or a register that loses its gate when a word is split.
     - medium
     - Every gate's test enable is tied to ``scan_en`` by the layout's scan
       step, whatever the number of gates; the enables are the RTL's.
     - ``check-scan`` (every chain shifts) and ``check-gating`` on the final
       netlists.
   * - R29
     - A synchronous reset while the gate of a register word is closed, for
       example a group's counter while its lane is idle.
     - high
     - None needed: synthesis puts the reset into the gate's enable (the
       counter's gate opens on ``!regs_rst_n``), as for release 1.1's gates.
     - Bench ``test=resets`` on the final netlists (gatesim);
       ``check-reset-x``; sign-off equiv.
   * - R30
     - MBIST with the isolation and the merged gates: the self-test must
       keep its registers loading and the enqueue path still.
     - medium
     - None needed: MBIST holds ``enq_ready`` low and drives the memories
       through the lane's test multiplexer; its registers keep their enables.
     - Bench ``test=mbist`` on the RTL and the final netlist (gatesim).
   * - R31
     - The isolation gate drives the held wire to the first channel
       repeater, which repair cannot buffer, and each ``enq_valid`` gets 32
       more loads on its held wire at the pins.
     - medium
     - Repair sizes the gate as the driver of that wire (AND2x6 in the
       trial build); the port budgets are judged at sign-off.
     - Sign-off slack with the port budgets at SS, both modes; flat timing.
   * - R32
     - A clock gate of 32 flops gives a later gated clock, which the tree
       balances by taking time from the late enables (from ``enq_valid`` and
       the tile outputs).
     - medium
     - None in the plan; the tree and repair close the enables.
     - Sign-off slack at SS and FF; flat timing across the tile boundary.
   * - R33
     - Power recovery in the tile would take slack from the tile's output
       paths, which the lane side of the tile boundary relies on.
     - medium
     - The tile's power recovery was dropped: it gave 0.35 mW at full load
       in a trial, for 22 ps of the tile's setup slack.
     - Flat timing across the tile boundary (own check); the trial's figures
       in run power-trial-1.
   * - R34
     - A count whose upper bits take only the low nibble's carry must still
       equal the 32-bit increment in every cycle: 0x0000000F to 0x00000010,
       0xFFFFFFFF to 0, an event in reset or in the first cycle after it, and
       a register-port read in the cycle in which the count changes.
     - high
     - None needed: the upper bits load exactly when the increment carries
       out of bit 3, in the same process and edge as the low bits, and the
       response word loads once at the accepting edge.
     - Bench ``test=registers`` and ``test=resets`` on the RTL and the final
       netlist (gatesim); sign-off equiv of the final netlist.
   * - R35
     - A tile entry's data word behind a second gate that stays closed in a
       cycle in which the word must load: insertion with and without a pop,
       at the head and tail entries, beside an empty neighbour, in reset.
     - high
     - None needed: the inner gate's enable is the word's own load condition
       (new, right or left data taken), built from the same comparator
       outputs as the data multiplexer; the valid flop and its reset stay on
       the entry gate, and scan shift opens both gate levels.
     - Sign-off equiv of the tile's final netlist and CI's proof of the
       placed tile; bench on the final netlists (gatesim); ``check-scan``;
       ``check-reset-x``.
   * - R36
     - The inner gate's enable, from the key comparators, has some 80 to
       110 ps less than the loop's data path, the tile's clock insertion grew
       by about 23 ps, and the power check's bad input held only the
       instantiated gates open, which no longer pushed the idle figure over
       its limit (9.75 % against 15 % on the new tile).
     - medium
     - The loop's budget names the inner gate (Jolieta-TSORT Specification,
       section 9.1). Holding every gate of the tile open breaks the function
       (the data words lose their hold), so the bad input keeps the tile and
       entry gates open and is judged against an idle limit of 5 %; it is
       a weaker bad input than release 1.1's.
     - Sign-off slack of the tile and the top, flat timing across the tile
       boundary; ``check-power-bad``.
   * - R37
     - The 52 % tile narrows each spine column by 7 um and moves the
       memories, which stand in the middle of their columns: two mirrored
       memories' pin edges came to lie 3 nm past a vertical M1/M3 track, and
       the router reached 47 and 50 of their 119 pins by a via from M5 on
       the pin, whose M4 patch ran into the memory's own supply stripes, 24 nm
       inside the pin (49 markers).
     - high
     - Each memory's pin edge stands midway between two M5 tracks and 15 nm
       past an M3 track, and its pins on M4 track centres (section 7.3).
     - Own check floorplan of the top (memory grid) and its bad input with a
       memory moved 48 nm; run area-trial-1 (t1 failed, t2 and t3 routed
       with no marker); sign-off drc and routing.
   * - R38
     - A lane lies on one side of its memory pair, so 82 to 91 of its
       tile's 132 pins lie beyond the pair and must cross it, against bands
       sized for the 45 pins over the pair (2.16 um, 45 M4 tracks): at least
       27 tracks short in every band, and the crossings fell on M6 over the
       memories (250 to 352 nets at each).
     - high
     - Each band holds an M4 track for each crossing pin, 4.368 um for 91;
       the spine is 44.55 um (section 7.2).
     - Own check floorplan of the top (cross bands, spine); run
       area-trial-1, t3 (crossings on M6 over the memories 228 to 320, in
       the bands 93 to 112).
   * - R39
     - With a west margin of 5.4 um (112.5 M5 tracks) every tile pin lies
       midway between two of the top's M5 tracks.
     - medium
     - The macro placer had moved each tile 24 nm onto the grid, so the
       layouts had their pins on tracks and margins of 5.424 and 5.376 um;
       both margins are now 5.184 um (96 sites, 108 M5 tracks).
     - Own check floorplan of the top (tile pins on tracks, die).
   * - R40
     - The plan gave the channel as 15 sites (0.81 um) for 8.1 um and the
       memory halo as four sites for 1.08 um, and rounded a 40.08 um spine up
       to 150 rows where 149 suffice.
     - low
     - Channel 150 sites, halo four rows (20 sites); the spine is rounded up
       to whole rows.
     - Own check floorplan of the top (spine, die).
   * - R41
     - The top's spare groups were made before the port buffers, repeaters
       and repair buffers existed (one group outside the lanes and control,
       legs up to 360 um), and once made after repair, the placement-group
       adoption of repair moved 29 spares of that region into the lanes'
       groups.
     - high
     - Groups are made after the placement stage's repair, and adoption
       skips spares (section 13.2).
     - Own check spares on both levels and ECO 2 (reach and region of every
       group); sign-off slack of the rebuilt top.
   * - R42
     - The spare check measured the straight line to a group's centre, the
       plan prices the leg along the routing axes to the group's farthest
       cell (a lane cell 24.0 um from a centre had a 37.5 um leg).
     - medium
     - The check measures the leg to the corner of the group's box that is
       farthest, against the plan's limit of 36 um (section 13.3).
     - Own check spares, and its bad input with a group removed.
   * - R43
     - The plan's timing claims used release 1.3's sign-off slack, not a
       build with spares.
     - medium
     - Section 13.3 gives the slack of the base with spares.
     - Sign-off slack of the base levels.
   * - R44
     - "A spare cannot cost hold" is false for ECO 2: the port nets that it
       takes bypass the port buffers (hold at FF into the address error
       from 77.7 to 33.7 ps), and the spare flop on wdata_q's gate leaf
       delays that leaf (0.6 ps at FF).
     - medium
     - Section 13.3 states both; an ECO is timed for hold at every corner.
     - Sign-off slack of ECO 2 (hold at SS and FF).
   * - R45
     - The groups' count follows the pitch, not every fix: a change in each
       of a tile's 128 entries needs 128 cells of one kind, and ECO 2's hold
       fix took a second BUFx2 from another group.
     - medium
     - Section 13.1 states the largest change that the groups can serve;
       a change in every entry is a new base, not a metal-only change.
     - Not testable; the ECO's record lists the spares taken.
   * - R46
     - The plan had no rule for logic that a change leaves dead.
     - medium
     - Section 13.4: it stays placed with its inputs on their nets, held by
       their drivers, and its output open.
     - Sign-off frozen (no cell removed) and structure.
   * - R47
     - A register port reset abandons a write on the bus, but the slave may
       take a pipelined next address one ``hclk`` later while the core
       performs the abandoned write; with the request synchronizer's first
       stage resolving late, the margin is -4.5 ps at FF, and the
       abandoned clear could land on another register. The hazard predates
       ECO 2, which now reaches it.
     - medium
     - None in release 1.4: the change is metal-only and leaves the
       handshake as it is. Listed as open in the README.
     - Not tested: the bench issues single transfers in zero-delay RTL.
   * - R48
     - The comparison of ECO 2's edits with the patched synthesis judged
       register and gate inputs but not clocks: the bit-18 flop on the core
       clock passed it.
     - medium
     - The comparison also requires each flop behind the same clock gate or
       port as in the patched synthesis.
     - Bad inputs ``check-eco-edits-bad`` (bit 18 left out of the clear) and
       ``check-eco-edits-clock-bad`` (the flop on the core clock); sign-off
       equiv.
   * - R49
     - ECO 2 puts 10 to 13 fF of unbuffered wire on three register-port
       inputs (``ahb_haddr[5]`` from 0.75 to 13.37 fF, slew 15 to 62 ps).
     - low
     - Recorded in the ECO's run record; their paths meet timing.
     - Sign-off slack and electrical of ECO 2.
   * - R50
     - One more net than the edits touch was rerouted (``ahb_hwdata[5]``,
       moved by the router).
     - low
     - Recorded; the goal on nets rerouted allows four per touched net.
     - Sign-off frozen (nets rerouted) and goals.
   * - R51
     - The spare flop that ECO 2 uses is off the scan chains, so its logic
       is not covered by the scan test.
     - low
     - Section 13.4 states it; its hold in shift mode is met.
     - Own check scan on ECO 2 (all chains shift, the flop listed).
   * - R52
     - The spare check does not judge the inputs of the spares that a
       change uses.
     - low
     - None; the ECO's comparison and sign-off equiv judge their function.
     - Sign-off equiv of ECO 2.
   * - R53
     - A core reset in the ``clk`` cycle after the core takes an access
       cleared the acknowledge one edge later, on the synchronized reset;
       the fabric missed the pulse and answered ERROR for a performed
       write (release 1.5).
     - high
     - ``accept`` reads the synchronized reset, and the acknowledge stays
       through the reset until the core sees the request fall (R54;
       Interface Specification, sections 9.1 and 9.3).
     - ``test=resets``: a core reset half a cycle before, half after and a
       cycle and a half after the edge that takes a ``TILE_ENABLE`` write,
       on the RTL and the netlists of every level.
   * - R54
     - After release 1.6's mend, the acknowledge of an access taken in the last
       ``clk`` cycle before a core reset lasts two ``clk`` cycles, one
       ``hclk`` period. An ``hclk`` edge in a flop's window at both its
       rise and its fall, or a longer ``hclk`` cycle, can miss it, and the
       fabric answers ERROR for a performed access.
     - high
     - The request synchronizer is not reset by the core reset, and the
       acknowledge is cleared in reset only once the core sees the
       request fall, so the fabric sees it at any ``hclk`` period
       (Interface Specification, section 9.1). ``armed`` still clears in
       reset, so a request raised before the reset is never taken.
     - ``test=resets``: the same three resets with ``hclk`` at 3.126,
       6.251 and 10.001 ns at a random phase to ``clk``, on the RTL and
       the netlists of every level; it failed on release 1.6's RTL.
   * - R55
     - The synchronized core reset reaches sixteen port gates spread along
       the spine; repair for slew buffered it back and forth across the
       die, and the layout missed setup by 98.3 ps at ``enq_ready[0]``.
     - medium
     - The placement gives each lane's gates a buffer of their own in a
       held chain each way from the control region (Jolieta-TSORT
       Specification, section 9.2).
     - The layout's timing reports and the top's functional read-back of
       the hand-off views, which time that arc with no exception.
   * - R56
     - The request synchronizer has no reset any more: at power-on its
       flops, and so the acknowledge, are unknown until the request, held
       low by the register port reset, has passed through them. A power-on
       with ``hrst_n`` high or ``clk`` stopped would leave them unknown.
     - low
     - None in the logic; the Integration Notes' start-up holds both
       resets low for their minimum with both clocks running, which takes
       the request through both flops (Integration Notes, section 3.3).
     - The four-state reset check of the top's final netlist, which holds
       both resets with both clocks running and reads every control
       output in and after reset.
