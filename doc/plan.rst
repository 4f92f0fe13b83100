=================================
Jolieta-TSORT Specification
=================================

1. Description
==============

Jolieta-TSORT is the tag sorter of the router traffic manager. It keeps the
packets of eight port groups in order of virtual finish time and hands each
group's packet with the smallest finish tag to the queue manager, one per
group and cycle. The chip carries four of these blocks, one per egress
pipeline.

The block is built in ASAP7 at 800 MHz. It consists of eight sorting tiles
(level ``tsort_tile``, hardened once and placed eight times) and a top level
(``tsort``) that holds a lane for each group with its bin memory, the AHB-Lite
register port, the registers and counters, the memory self-test and the reset
control.

What is seen at the ports and registers is specified in the Jolieta-TSORT
Interface Specification. This document gives the structure, the sizes and
the budgets behind it.

2. Operation
============

2.1 Two-level sort
------------------

Each group orders its entries by a signed 20-bit key, the finish tag less the
group's virtual time ``V``. Entries whose key lies in the active window (below
the bin width ``W``) are kept fully sorted in the tile, a sorted insertion array
of ``ENTRIES`` = 128 registers. In every cycle the tile takes one new entry,
compares it with all entries at once, and inserts it in place while the head
leaves. Entries beyond the window are binned by key into seven slots of a
ring held in the group's bin memory, and an eighth slot takes what a full
array pushes out. When the array drains, the lane refills it from the next
slot in use.

2.2 Throughput and latency
--------------------------

With the array holding entries and ``deq_ready`` high, each group dequeues one
entry in every cycle, so the block moves 8 entries a cycle, 6.4 G tags/s at
800 MHz. Refills stall the group's enqueue and hold its head. An entry that is
the smallest key of its group reaches ``deq_data`` four cycles after its
enqueue edge, against a requirement of five.

3. Units
========

Each unit is one module in one file. SRAMs, clock gates and synchronizers
stand behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Unit
     - Function
   * - tsort_tile
     - input stage
     - insertion registers, copied once for each group of about 16 entries so
       that the broadcast is off the insertion loop
   * - tsort_tile
     - entry array
     - per entry a 20-bit key compare, the neighbour selects and a four-way
       next-state choice (keep, left neighbour, right neighbour, new entry),
       and the entry's clock gate
   * - tsort_tile
     - head control
     - credit counter; pops the head in any cycle with a credit, in the same
       cycle as an insertion, unless the lane holds the head
   * - tsort_tile
     - spill control
     - pushed-out and diverted entries, spill threshold
   * - tsort
     - lane (x8)
     - enqueue port register, key subtract and slot choice, slot counts and
       pointers, bin memory port control, refill, rotation, re-bin and re-base
       sequencer, in-flight tracking, key-to-tag add, dequeue output stage
   * - tsort
     - AHB-Lite slave
     - fabric domain, four-phase request and acknowledge handshake to the core
   * - tsort
     - registers
     - core domain: bin width, tile enables, MBIST control, counters and status
   * - tsort
     - MBIST
     - March C- and masked-write steps on all eight memories through both
       ports, pass and fail per memory
   * - tsort
     - reset control
     - one synchronizer per domain, registered reset fan-out to lanes and
       tiles

4. Pipeline
===========

The pipeline below counts rising ``clk`` edges from the enqueue transfer at
edge A.

======  ===================================================================
Edge    Action
======  ===================================================================
A       entry captured in the lane input register (block port register)
A+1     key computed and slot chosen, lane key register
A+2     tile input registers (one copy for each group of 16 entries)
A+3     insertion, push-out or diversion in the tile
A+4     head popped into the lane output stage, ``deq_valid`` high
A+5     bin memory write of a binned or passed-out entry (depth D = 5)
======  ===================================================================

The credit loop is four cycles long: a pop at cycle c is captured at the next
edge, leaves on the port at the edge after, and its credit is registered in
the lane and then in the tile, so that it can be spent again at cycle c + 4.
Four credits therefore sustain one pop in every cycle, and the output stage
holds four entries.

5. Memories
===========

Each lane owns one fakeregfile_128x64 from the ASAP7 platform: 128 words of 64
bits with one read port and one write port with a bit mask, 8.36 x 33.6 um,
all pins on one long edge on M4, and one typical timing view. Slot k occupies
16 words, two entries to a word. The memory holds tags, not keys, so a
rotation or a jump of ``V`` rewrites nothing: each entry's key is formed as it
is read. The read port serves refill, re-bin and MBIST, the write port
binning, spill, write-back, re-bin and MBIST. Both port clocks are gated by
their enables, so an idle lane clocks no memory. The project keeps its own
model of the macro, because the platform ships none with the macro's pins.

Timing figures that rest on the memory's typical-only view are estimates, and
sign-off derates the memory by 10 %.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are listed below.

=====  =====  ========  =========  ==================================
Clock  Port   func      shift      Uncertainty, setup / hold
=====  =====  ========  =========  ==================================
clk    clk    1.25 ns   10 ns      35 ps / 8 ps
hclk   hclk   2.5 ns    10 ns      75 ps / 8 ps (func), 35 / 8 (shift)
=====  =====  ========  =========  ==================================

``hclk`` is asynchronous to ``clk``. The only crossings are the register
handshake (request into the core, acknowledge back, each through a two-flop
synchronizer with its payload held stable) and the core reset state into the
fabric domain.

6.2 Resets
----------

``rst_n`` and ``hrst_n`` are asserted asynchronously and released through one
two-flop synchronizer per domain. The core reset then reaches every lane, tile,
register and the MBIST through one register stage, so all core logic leaves
reset on the same edge. The synchronizer's output falls at the assertion,
with no clock edge. Each lane's ``enq_ready`` and ``deq_valid`` pass
through a gate on it, and the register block takes no access while it is
low, while an acknowledge already given stays until the core sees the
request fall;
``ahb_hreadyout`` and ``ahb_hresp`` pass through
gates that the synchronized register port reset holds at ready and OKAY. So
no port takes a transfer after a reset is asserted, while every enable
that a clock gate reads stays on the registered fan-out. Only valid and control registers are
reset. Both
resets must be held for at least 20 ns (16 ``clk`` and 8 ``hclk`` cycles),
which covers the two synchronizers, the fan-out and the abort of a register
handshake.

6.3 Modes
---------

Mode func holds ``scan_en`` and ``test_mode`` at 0. Mode shift holds both at 1
and runs both clocks at 100 MHz. Setup is signed off at SS (0.63 V, 100 C),
hold at SS and FF, with 5 % on-chip variation.

7. Floorplan
============

7.1 Tile
--------

The first estimate gave a tile of about 24,000 cells and 3,400 flops, about
3,100 um2 of cell area. At 128 entries the synthesized tile had 20,332 cells,
4,557 flops and 3,186 um2 (run tile-synth-128). From release 1.2 each
entry's data word has a clock gate of its own behind the entry gate, which
takes 12 % of the cells out: the synthesized tile has 2,799.9 um2 of cell
area (run area-trial-1).

The core is taken from the synthesized cell area at the starting
utilization of 52 %: 5,384.5 um2, as a 2:1 rectangle on the site and row
grid. That is 192 rows (51.84 um) by 1,920 sites (103.68 um), 52.09 % at the
start. The die adds 1.08 um on the spine edge for the pins and 0.27 um on
the other edges, 104.22 x 53.19 um. All 132 signal pins lie on M5 on the
long edge facing the spine, 0.576 um apart in five groups in data-flow
order, spanning 9.76 to 92.12 um of the edge. The M6 band farthest from that
edge, a third of the tile height (above 35.46 um), carries no tile wire or
pin and is left to the top's enqueue and dequeue nets that pass over the
tile.

Release 1.2 held the tile at release 1.1's core (110.70 x 55.35 um, 45.7 %
at the start), because at 52 % the top's router left 45 to 56 violations at
the pins of two memories (run power-trial-1). The cause was the memories'
place on the routing grid, not the outline (section 7.3).

7.2 Top
-------

The tiles sit in two rows of four, the north row in R0 and the south row
mirrored (MX), so that every tile's pins face the spine. The spine runs west
to east between the rows. Each column of the spine holds the lanes of its
north and south tile, with their two memories side by side in the middle of
the column and their pins facing their own lane. The AHB-Lite slave, the
registers and the MBIST sit in a control region of 32.4 um in the middle of
the spine. Enqueue pins are on the west edge, dequeue pins on the east edge,
AHB-Lite pins on the north edge. Each enqueue and dequeue net that passes
over tiles gets one repeater in every channel it crosses, and runs on the
tiles' reserved M6 band between them.

The sizes of the top are derived below from the tile, the memory and the
data flow through the spine.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Size
     - Value
     - Derivation
   * - tile
     - 104.22 x 53.19 um
     - section 7.1
   * - channel
     - 8.1 um
     - 150 sites: a column of port repeaters for the enqueue and dequeue
       nets that cross it, and the taps; at most 10 um
   * - west and east margins
     - 5.184 um
     - the port pins and their repeaters; 96 sites and 108 M5 tracks, so
       that every tile and every tile pin lies on the top's M5 tracks
   * - die width
     - 451.548 um
     - 4 tiles, 3 channels and the two margins
   * - memory halo
     - 1.08 um
     - four rows (20 sites) for the end caps and taps of the cut rows
   * - cross band
     - 4.368 um
     - a lane lies on one side of its memory pair, so up to 91 of its
       tile's 132 pins (82 to 91 by column) lie beyond the pair; each gets
       an M4 track of its own (0.048 um) in the band between the pair and
       that tile
   * - spine height
     - 44.55 um
     - memory 33.6 um, two halos and two bands give 44.496 um, rounded up to
       165 rows; the memory is centred with its pins on M4 tracks
   * - die height
     - 155.25 um
     - two tiles, the spine and 2.16 um at the north and south edges
   * - die area
     - 70,103 um2
     - within the outline goal of 76,000 um2 (release 1.2 75,955 um2)
   * - control region
     - 32.4 um
     - its cells (about 765 um2 once routed) at the placement density of
       0.60 need 28.6 um at the spine's height

The crossing wires are the binding demand. M6 over the memories carries
the spine's own east-west nets (registers, counters and MBIST to the lanes)
and whatever crossings the router puts there; with the bands at 2.16 um
(40.5 um spine), 250 to 352 nets crossed each memory on M6, about three quarters
of the tracks left between the top's M6 straps, and the tightest places of
global routing lay over the memories (run area-trial-1). The lanes need no
more height: each lane's cells (about 480 um2 once routed) fill under half
of its region. Each um of spine costs 452 um2 of die.

7.3 Memory placement
--------------------

The memory (8.36 x 33.6 um) stands upright, its long edge across the spine,
so that its 119 signal pins on that edge leave it on M4, the horizontal
layer, towards their lane. The pins are 24 nm squares, 0.144 um apart, and
each lies 24 nm from the memory's own M4 supply stripes, which run across
the macro at the same height. The memory's M4 obstruction stops 0.1 um
inside the pin edge, so the router sees free M4 between a pin and the
stripes.

Each memory's pin edge is placed by three rules:

- midway between two top M5 straps, 2.7 um from each, so that no strap or
  its vias stands in front of the pins;
- midway between two M5 tracks;
- 15 nm past a vertical (M1 and M3) track. Of the three places in every
  0.144 um that meet the first two rules, only this one served both
  orientations. With the edge 3 nm past a track, the router reached 47 and
  50 of the 119 pins of the two mirrored memories so placed by a via from
  M5 on the pin, and the M4 patch under that via ran into the 24 nm gap to
  the supply stripes: 49 violations, every one at those two memories (run
  area-trial-1, build t1). The same build with the rule routed with none
  (build t2).

The pins' heights lie on the centre lines of M4 tracks. A strip of 2.16 um
in front of each memory's pins is kept free of cells (hard on either side
of the end caps), so that every pin keeps room for its vias and the wires
that leave it. The memory grid's M5 straps over the macro stand 1.35 um
apart and at least 0.49 um from the pin edge, and the top's nearest M5
strap stands 2.7 um in front of the pins, beyond the strip.

8. Power grid
=============

Supply comes from bumps on a 50 um pitch over the whole block, VDD and VSS
alternating. The top grid has M9 and M8 straps under the bumps and M7 straps
down to the tiles' M6 supply pins and the spine rails. The tile grid has M1
rails, straps up to M5 and M6 supply pins outside the reserved band.

Static IR drop may reach 3 % per rail at 1.25 times the full-load power. Since
static drop is linear in current, that is 2.4 % at full-load power. The tile and
top drops add, so the budget is split as 0.6 % in the tile and 1.8 % in the
top. Each memory counts as 2 mW. Full-load power is estimated at 100 mW (about
1.3 W/mm2) until the first power run.

The straps of both grids are listed below. Each top strap pair repeats eight
times a bump pitch, so that every bump pad covers straps of its own net.

=====  =====  ===========  ==========  ===========================================
Level  Layer  Width (um)   Pitch (um)  Reason
=====  =====  ===========  ==========  ===========================================
tile   M5     0.216        1.35        bar vias span the strap; feeds the band
tile   M6     0.288        5.4         supply pins for the top, outside the band
top    M5     0.120        5.4         spine rails up to M6
top    M6     0.288        5.4         spine and margins only
top    M7     0.288        5.4         down to the tiles' M6 pins, half their span
top    M8     2.0          6.25        at 1.2 um the far tiles' VSS dropped 2.66 %
top    M9     2.0          6.25        M9 reads 0.4 ohm a square
=====  =====  ===========  ==========  ===========================================

The top's sign-off counts each tile at 8.6 mW, above the busiest copy of
the top's full-load workload (8.14 mW), not at the 6.9 mW of the tile's own
run, and each memory at 2 mW. With these straps the top dropped 1.39 % (VDD)
and 1.26 % (VSS) of its 1.8 % at 92.9 mW, and the tile 0.20 % and 0.25 % of
its 0.6 % at its own 6.9 mW (run release-1.3; release 1.2 in its larger
outline: 1.30 % and 1.26 %, 0.13 % and 0.16 %). The top's feed points are
the M9 straps under the pads of the bumps that lie over the die, 27 of them
on the 451.5 um die. The tile's current enters the
top's grid along its M6 supply pins and runs to the nearest M7 strap of its
net. At a 10.8 um M7 pitch that segment held 7.1 mV of a 12.9 mV worst drop,
and at 5.4 um it holds 3.4 mV of 10.3 mV (run top-grid-1). The M7 straps are
0.288 um wide and take about as many M7 tracks as 0.544 um straps at twice
the pitch. The V7 cuts under the M8 straps stand at a 0.156 um pitch, a
quarter of the count at 0.078 um, since every cut under a wider strap breaks
V7.M8.AUX.2; they take about 0.1 mV. The tile's M5 straps are 0.216 um wide,
where the kit's bar via joins M4 to M5 across the whole strap. Wider straps
took rows of cuts narrower than their metal, which break the deck's rules
that a via be as wide as its metal (V2.M3.AUX.2, V4.M5.AUX.2) at every cut.
The top's M5 straps stay at 0.12 um: at 0.216 um they cost the spine 44 ps
of setup (run top-grid-1).

9. Timing budget
================

9.1 Insertion loop
------------------

The loop is the critical path. Its estimate at SS is listed below.

=================================  ========
Stage                              Estimate
=================================  ========
clock to output                    60 ps
broadcast from the local copy      80 ps
20-bit compare                     180 ps
select and neighbour logic         60 ps
select fan-out                     60 ps
next-state choice                  50 ps
setup                              25 ps
uncertainty                        35 ps
on-chip variation                  30 ps
total, of 1,250 ps                 580 ps
=================================  ========

From release 1.2 the data word of an entry is clocked through a second gate
behind the entry gate, whose enable is the word's load condition (new, left
or right data taken). That enable leaves the loop after the select logic and
must be set up at the inner gate, whose clock arrives one gate delay before
the data flops' and whose setup is about 85 ps against a flop's 37 ps, so it
has some 80 to 110 ps less than the loop above (Jolieta-TSORT Power
Recovery, Release 1.2, section 3.4). Sign-off times it with the rest.

Most cells stay RVT and LVT. SLVT is held to at most 25 % of the cells at each
level.

9.2 Port budgets
----------------

Inputs of the enqueue and dequeue interfaces arrive 625 ps after the clock, and
their outputs must leave 560 ps before the next edge. AHB-Lite ports have
1,000 ps each way on ``hclk``. Every port is registered in its lane next to the
tile, and the budgets count from the mean clock arrival at the port registers,
so those registers are balanced to one arrival and the insertion delay
cancels. The longest output path runs about 450 um from a lane to the east
edge: clock to output (70 to 117 ps at SS), 450 um of repeated M6 (about
190 ps) and the port driver (25 ps) give about 350 ps of the 655 ps left after
the budget and the uncertainty. The memory pins need 50 ps of hold.

``enq_ready`` and ``deq_valid`` also pass the reset gates of section 6.2,
whose other input is the synchronized core reset from the control region.
Each lane's two gates take it from a buffer of their own, and these buffers
form a chain each way from the control region, nearest lane first, so that
the farthest lane is four buffers away; the placement stage builds and holds
the chain, since repair for slew alone buffered the net back and forth
across the die.

9.3 Tile boundary
-----------------

Every tile input is driven by a lane register and captured by a tile register,
and every tile output leaves a tile register (``head_valid`` after a few gates),
so each path across the boundary spends one cycle on one wire. The tile's
constraints give half of the period to each side of the boundary, less the
lane's own logic after ``head_data`` (the key-to-tag add).

9.4 Layout margins
------------------

The layout repairs against margins that cover only what its estimates are
known to miss. The top's global-route estimates are priced from the
extraction rules: on the routed netlist of top-final-1 they read setup 14 ps
below extraction and hold within 1 ps, where the platform's layer values put
clock leaves up to 100 ps late. The tile's views read hold at the tile
outputs up to 5 ps better than flat timing does.

=========================  ======  ========================================
Margin                     Value   Covers
=========================  ======  ========================================
top setup, placement       20 ps   ideal clocks until the tree is built
top setup, global route    10 ps   detours of detailed routing
top hold                   5 ps    the views' hold optimism (up to 5 ps)
top ECO, setup and hold    2 ps    fill after the ECO
=========================  ======  ========================================

Signal wires are routed from M2 at both levels. M1 carries the cells' pins
alone, since an M1 wire across a pin finger breaks V0.M1.AUX.3 at the
cell's V0, which the abstracts do not show.

10. Power
=========

Power is taken on the final netlist with extracted parasitics at the typical
corner, for the three workloads below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Workload
     - Traffic
     - Target, standard cells only
   * - full load
     - every tile full, one enqueue and one dequeue on every group in every
       cycle, tags advancing from the last dequeued tag by a random increment,
       no refill
     - reference; 8 entries a cycle; from release 1.2 at most 87.9 mW
   * - idle
     - every tile empty, no requests, no register access
     - at most 15 % of full load; no memory enable asserts; from release 1.2
       at most 4.5 mW
   * - partial
     - groups 0 and 4 at full rate, six groups empty
     - at most 40 % of full load

The tile gate stops an empty tile, the entry gates stop empty entries, and the
memory clocks are gated by their enables. At least 90 % of the flops sit behind
a clock gate. From release 1.2 an entry's data word has a gate of its own
behind the entry gate, and the enqueue data is held low at the pins while
``enq_valid`` is low (Jolieta-TSORT Power Recovery, Release 1.2). From
release 1.3 no workload may draw more than release 1.2's figures (72.637 mW
full load, 21.027 mW partial, 3.859 mW idle), which replace release 1.2's
goals of 87.9 mW at full load and 4.3 mW idle (run power-analysis-1).

11. Test
========

Every flop is a scan flop except the stages of the synchronizers with an
asynchronous reset or set (``test_mode`` bypasses the reset synchronizers)
and the spare flops (section 13.4). The request synchronizer of the register
handshake has no reset, and its two stages are on a core chain. Each tile has eight chains. The
top has 65 chains: chain m (0 to 63) runs through chain m mod 8 of tile m / 8
and through core flops of the top, and chain 64 holds the ``hclk`` flops. No
chain mixes clocks or exceeds 1,024 flops. Every clock gate is an ICG cell
whose test enable is ``scan_en``, but for the spare ICGs, whose inputs are
tied low until a change uses them.

The bin memories are tested by the MBIST (Interface Specification, section
8). Its sequence is a March test, as described in Testability, Reliability,
Safety and Hardware Security, section Built-In Self-Test and Boundary Scan:
March C- over increasing and decreasing addresses, extended by masked writes
that test the write mask.

12. Targets
===========

The targets and where they are judged are listed below. The sign-off command
judges those marked "sign-off" against the limits of each level; the project's
own scripts judge the rest.

=================================================  ===============
Target                                             Judged by
=================================================  ===============
setup at SS, hold at SS and FF, every mode         sign-off
port budgets and skew at port registers            sign-off
IR drop: tile 0.6 %, top 1.8 %                     sign-off
routing: tile M2-M6, top M2-M7, M8-M9 power        sign-off
throughput of 6.4 G tags/s (bench figure)          sign-off
cell ceiling of each level                         sign-off
tile at 52 % utilization, 2:1, within 1 point      own check
top sizes of section 7.2, channels 10 um max       own check
memory pin edges and heights of section 7.3        own check
M6 reservation, pin sides, macro orientation       own check
SLVT share at most 25 % of cells, each level       own check
at least 90 % of flops behind clock gates          own check
idle at most 15 %, partial at most 40 %            own check
no memory enable in the idle run                   bench
scan chains, four-state reset, flat timing         own check
spare mix, ties and reach of section 13            own check
latency at most 5 cycles                           bench
=================================================  ===============

13. Spare cells
===============

13.1 Groups
-----------

Both levels carry groups of spare cells for later metal-only changes. Every
group holds the same small RVT cells and a tie cell whose net holds every
input of the group low. The outputs are left open and the cells are marked dont_touch, so repair and
fill keep them. The mix follows the changes that this design can need, as
listed below.

=======  ==========  =====  ====================================================
Role     Cell        Count  Change served
=======  ==========  =====  ====================================================
inv      INVx1       2      polarity of a term or a select, or a delay pair
nand     NAND2x1     2      enable or decode term in a lane, the register port,
                            the register block, the MBIST or a tile's entries
nor      NOR2x1      2      the same terms in the other polarity
and      AND2x2      1      a term that drives several loads
ao21     AO21x1      1      set or clear term of a flag, entry next-state term
aoi21    AOI21x1     1      the same, inverted
oai21    OAI21x1     1      the same, inverted, with the OR first
ao22     AO22x1      1      a 2:1 mux, with an inverter on the select
xor      XOR2x2      1      a compare or parity bit, such as the MBIST's compare
buf      BUFx2       1      a hold path, or a short wire
buf      BUFx4       1      a longer wire
icg      ICGx1       1      a gated clock for new flops
ff       DFFHQNx1    2      a flag or pipeline flop
tie      TIELOx1     1      ties the group's inputs low
=======  ==========  =====  ====================================================

A group holds 18 cells and 2.20 um2 of cell area. ECO 2, in which the
``SLOT_STALL`` flag of each lane is cleared by a write of 1 instead of a read,
needs a flop for ``ahb_hwdata[18]`` in the register port, loaded with the low
data byte, one more term in the port's write decode, and a write decode with
that bit in place of the read decode of each of the eight lanes in the
register block. The kit's hold buffers exist only in sizes below x1,
which the layout does not use, so BUFx2 (17.6 ps at FF) or the two inverters
in series (17.1 ps) serve as delay cells.

Instances are named ``spare_<region>_g<n>_<role>_<k>``, such as
``spare_core_g0_ao21_0``, and the tie net of the group
``spare_<region>_g<n>_low``.

A group serves a change of a few gates and one or two flops. The six
groups of the top's control region hold 12 flops, 36 two-input gates and 18
AO21, AOI21 and OAI21 cells, so a change of the register block or port up
to about that size fits in metal. A change in each of a tile's 128 entries
needs 128 cells of a kind per tile, far beyond the tile's 18 groups: such a
change is a new base, not a metal-only change. ECO 2 took ten spares from
four of the control region's groups on release 1.4's base (run
release-1.4-2), fourteen from four groups on release 1.5's (run
release-1.5), where no net carried the accepted write or ~(a3 | a2), and
twelve from four groups on release 1.6's (run release-1.6), where the
group clear's net ran 3.5 um on M6 inside the control region, although the
global router has no M6 track there, so that the clear gate's input of the
accepted read takes the new term in place of a new driver of that net, and
thirteen from four groups on release 1.7's (run release-1.7), where the
net of the write flag's true polarity ran on M6, so that an inverter takes
the flag from the flop's inverted output.

A spare change keeps to M5 and below and holds every wire above, so a net
that it loads or reroutes must have none there. The control region's own
wires therefore route in M5 and below (the global router gets no M6 or M7
track over it), and the edit script refuses a net with wires above M5.

13.2 Spread
-----------

The groups are placed by region after the scan chains are stitched. In the
tile they follow global placement. At the top they follow the port buffers,
the channel repeaters and the placement stage's repair, so that the cells at
the pins, in the channels and beside the memories get groups too. A region is
a placement group of the level (the top's ``lane_0`` to ``lane_7`` and
``control``) or the cells outside every group (``core`` in the tile, ``top``
at the top), and a group stays in the region that it was made for. Over the
centres of a region's logic cells a grid of equal cells no larger than 20 um
is laid, and every grid cell that holds at least 20 of them gets a group at
their centroid. A grid cell with fewer than 20 logic cells, about as many as
a group holds, gets a group at their centroid only if one of them lies
beyond the reach of section 13.3, less 2 um for legalization, from every
group made so far; such grid cells are taken in order after the crowded
ones. While the top's clock trees are built the spares leave their
placement groups and join them again after: as members, they made the tree
builder put leaf buffers a median 15 um from their registers and lengthen
the tree's wire from 10,966 to 17,383 um (run spares-cts-1). The clock
tree's and the routed estimates' repair can still move a buffer some tens
of um after the groups are made, so the top's global-route stage, after its
repair and before legalization, adds a group on the same grid wherever a
logic cell lies beyond the reach, less 2 um, of every group of its region;
the new groups continue the region's numbering (run ack-repair-2).

The groups of run release-1.4-2 are listed below.

=====  ====================  ======  =====  ==========
Level  Region                Groups  Cells  Area (um2)
=====  ====================  ======  =====  ==========
tile   core                  18      324    39.6
top    lane_0 to lane_7      47      846    103.5
top    control               6       108    13.2
top    top                   52      936    114.5
top    all                   105     1,890  231.2
=====  ====================  ======  =====  ==========

The lanes hold 4 to 8 groups each. The top's own region holds its groups at
the die's west and east edges and along the north edge (port buffers), in the
three channels (repeaters), in the spine beside the memories (repair
buffers) and, seven of them in sparse grid cells, along the south edge. The
block holds 4,482 spare cells (eight tiles and the top) and 548.2 um2. Run
release-1.4, before the sparse grid cells got groups, made 98 groups at the
top, and build r14-5 108.

13.3 Reach
----------

A change that takes a spare adds a wire from the driver to the spare and one
from the spare back to the load. Each leg is at most the distance along the
routing axes from a logic cell to the farthest cell of its nearest group,
which the spare check bounds by the farthest corner of the group's box. The
limit is 36 um: two legs of 36 um cost up to 94 ps at SS, 7.5 % of the
1.25 ns clock period (a quarter of it at hclk), which keeps every spare within
reach of the clock period. On the final layouts of run release-1.4-2 the
longest legs from crowded grid cells are 21.9 um in the tile, 20.9 um in the
top's control region, 18.5 to 26.7 um in the lanes and 25.9 um in the top's
own region, and no logic cell lies more than 32.3 um from a group. In run
release-1.4, in the top's own region 32 buffers of the
placement stage's repair along the die's south edge under tile 4 lay 66 um
from the nearest group, in two grid cells of fewer than 20 logic cells that
got no group, and the spare check failed; the sparser grid cells' groups of
section 13.2 were added for them (run spares-cts-1).

The cost of the two legs is taken from the kit's signal wire values
(32.3 ohm and 0.173 fF per um) and the slow and fast Liberty tables of the
RVT cells, for an INVx1 or NAND2x1 driver, an x1 spare and a NAND2x1 load,
with input slews of 40 ps at SS and 20 ps at FF. Most of it is the x1 cells'
delay into the wire's capacitance, and the wire's own delay is about 12 ps at
40 um. The costs are listed below.

=========  ==============  ==============
Leg        SS, both legs   FF, both legs
=========  ==============  ==============
15.3 um    40.6 ps         18.7 ps
21.7 um    56.6 ps         26.4 ps
28.3 um    73.6 ps         34.7 ps
35.0 um    91.2 ps         43.6 ps
40.0 um    104.6 ps        50.5 ps
=========  ==============  ==============

The top's setup slack with spares has spread widely between builds of the
same settings: sign-off read +41.0 ps (build r14-4), +18.4 ps (build r14-5,
paths from the control region to lane 7's memory and input stage) and
+57.7 ps (run release-1.4) and +82.3 ps (run release-1.4-2, with the
clock stage of run spares-cts-1), against release 1.3's +40.7 ps (run
spares-trial-1). The spares' own share of it was not isolated. A change on
a path with less slack than its legs cost must be timed with those wires
before the spare is taken.

A spare can cost hold too. A change that takes a port's own net bypasses the
port buffer, which a spare buffer must then stand in for (sign-off's
electrical check requires a buffer between a port and logic): in a first
build of ECO 2 without them its two address inputs reached the address
error with 33.7 ps of hold at FF where the port buffers gave 77.7 ps. A
spare flop joined to a clock leaf delays the leaf's other sinks (0.6 ps at
FF for wdata_q). Every change is therefore timed for hold at every corner,
and a BUFx2 of a group (17.6 ps at FF) or two in series mend a short path,
as ECO 2's port bit does.

13.4 Flops, clocks and dead logic
---------------------------------

Spare flops are plain DFFHQNx1 cells, not scan flops, and none lies on a scan
chain. A flop whose clock is held low cannot shift, so it would break any
chain through it. A flop that a change uses is not added to a chain either,
because that would change the chains' lengths and the scan tables handed off
with the block, which a metal-only change must keep. Its logic is therefore
not covered by the scan test: in ECO 2 that is one flop, whose data comes
straight from a port, and its hold in shift mode is met. The groups are
placed after the chains are stitched, so the stitching never sees them.

Every input of a spare is tied low, the clock pins of the ICG and of the
flops included, so no spare is a sink of the clock tree and no spare switches.
A change that uses a spare flop connects its clock pin to the leaf net of the
clock gate or clock that the register it joins has, which the change's
frozen clock-tree table names as an exception. A change that uses the spare
ICG connects its test enable to ``scan_en``, as every other clock gate has
it. A group leaks about 2.3 nW at TT, and the power check gives the spares'
power apart in each workload.

Logic that a change leaves dead stays placed, since a metal-only change
removes no cell. Its inputs stay on their nets, held by their drivers, and
its output is left open, so it draws the leakage and the switching of its
inputs' nets that it drew before.

13.5 Area and utilization
-------------------------

The tile's starting utilization is still judged on the synthesized netlist,
2,799.9 um2 on 5,374.8 um2 of core rows, 52.09 % (section 7.1). The tile's 18
groups add 39.6 um2, 0.74 points, so the placed tile starts at 52.83 % with
them. The top's 105 groups add 231.2 um2, 4.5 % of its standard-cell area
(run release-1.4-2).

13.6 Checks
-----------

An own check reads each level's placed or final DEF and the kit's cell LEF
files. It fails unless every group holds exactly the mix of section 13.1,
every spare input is on its group's tie net and that net holds nothing else
but the group's tie cell, no spare output drives a net, no spare drives a
scan input through buffers, every spare stands in the placement group of its
region, and from every logic cell of a grid cell that holds 20 logic cells
or more the leg to a group of its region is within 36 um. A change lists the
spares that it uses, whose connections are then allowed, but none of them
may drive a scan chain; the check does not judge their inputs, which the
change's equivalence proof does. The other own checks count spares as listed
below.

===================  ==========================================================
Check                Spares
===================  ==========================================================
clock gating         spare flops with their clock tied off are counted apart
                     from the share; a spare flop that a change clocks counts
                     as any other flop
scan shift           plain flops named ``spare_*`` are accepted off the chains
                     and listed; a chain through one fails
four-state reset     spare flops with open outputs are left out, since they
                     reach no output; a connected one is checked as any other
power                the spares' power is given apart in each workload
threshold voltage    spares are counted apart from the SLVT share; all are RVT
floorplan            spare flops and gates are left out of the scan-swap and
                     test-enable rules
===================  ==========================================================
