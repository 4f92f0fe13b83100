==========================================
Jolieta-TSORT Interface Specification
==========================================

Jolieta-TSORT sorts the packets of eight port groups by virtual finish time.
Each port group has its own enqueue and dequeue interface and its own sorting
tile. This document gives everything that is seen at the block's ports and
registers, and at the ports of the hardened tile, in enough detail to verify
the design from it.

1. Block ports
==============

The block ``tsort`` has the ports below. Bus bit ``n`` of a valid or ready
vector, and data bits ``32n+31`` to ``32n``, belong to port group ``n``
(``n`` = 0 to 7).

======================  =====  ======  ==================================================
Port                    Dir    Clock   Function
======================  =====  ======  ==================================================
clk                     in     --      core clock, 800 MHz
rst_n                   in     async   core reset, active low
hclk                    in     --      register port clock, 400 MHz, asynchronous to clk
hrst_n                  in     async   register port reset, active low
enq_valid[7:0]          in     clk     enqueue request
enq_ready[7:0]          out    clk     enqueue accept, from a register through a gate
                                       that the core reset closes
enq_data[255:0]         in     clk     entry: bits 31:12 tag, bits 11:0 queue number
deq_valid[7:0]          out    clk     dequeue request, from a register through a gate
                                       that the core reset closes
deq_ready[7:0]          in     clk     dequeue accept
deq_data[255:0]         out    clk     entry, from a register
ahb_hsel                in     hclk    AHB-Lite slave select
ahb_haddr[11:0]         in     hclk    byte address
ahb_htrans[1:0]         in     hclk    transfer type
ahb_hwrite              in     hclk    write
ahb_hsize[2:0]          in     hclk    transfer size
ahb_hwdata[31:0]        in     hclk    write data
ahb_hready              in     hclk    previous transfer complete
ahb_hreadyout           out    hclk    transfer done, from a register through a gate that
                                       the register port reset holds high
ahb_hrdata[31:0]        out    hclk    read data
ahb_hresp               out    hclk    0 OKAY, 1 ERROR, from a register through a gate
                                       that the register port reset holds low
test_mode               in     static  1 in scan test
scan_en                 in     static  1 in scan shift
scan_in[64:0]           in     --      scan chain inputs
scan_out[64:0]          out    --      scan chain outputs
======================  =====  ======  ==================================================

A transfer on the enqueue or dequeue interface of group ``n`` takes place at
each rising edge of ``clk`` at which valid and ready of that group are both
high. Data is held while valid is high and ready is low.

2. Entries and order
====================

2.1 Entry format
----------------

An entry is 32 bits. Bits 31:12 hold the 20-bit finish tag and bits 11:0 the
queue number. The queue number is carried unchanged from enqueue to dequeue.

2.2 Keys
--------

Each group has a virtual time ``V`` (20 bits), the base of its active window,
and a bin width ``W = 2^s``. The key of an entry is

    ``key = (tag - V) mod 2^20``, read as a signed 20-bit number.

A tag up to ``2^19`` behind ``V`` therefore has a negative key.

2.3 Dequeue order
-----------------

Entries of one group leave in ascending key order. Entries with equal keys
leave in the order in which they were enqueued.

The order is decided when the tile pops its head into the group's output
stage, which holds up to ``CREDITS`` = 4 entries. An entry in the output stage
is never overtaken: an entry enqueued later leaves after it even if its key is
smaller. With ``deq_ready`` held low, therefore, up to 4 entries are committed
ahead of any entry enqueued afterwards.

The order is exact while every key is formed without wrapping, that is
while the true distance of each held tag from ``V`` (``VIRTUAL_TIME``) lies in
``[-2^19, 2^19)``. A condition that does not involve ``V`` is sufficient: every
tag enqueued to the group since it was last empty, held or dequeued, lies in one
window of ``2^19 - W`` tags, counted modulo ``2^20``. ``V`` is then always within
that window or at most ``W`` below it. Tags that lie apart pair by pair only
(three tags 350,000 apart, say) or that drift behind ``V`` without the group
emptying can break the order. Beyond these bounds the order is free, and no
entry is lost or duplicated.

2.4 Bin width
-------------

``s`` is set in ``BIN_SHIFT`` (0 to 16, so that ``8W <= 2^19``). A group takes
a new value only at its next re-base (section 4.6).

3. Pipeline and latency
=======================

Edges are counted from the rising ``clk`` edge ``A`` at which an enqueue
transfer takes place.

=====  ============================================================================
Edge   Action
=====  ============================================================================
A      entry captured in the lane input register
A+1    key and slot computed, entry in the lane key register, driving the tile
A+2    entry in the tile's input registers
A+3    entry inserted in the array (or passed out to slot 0); head if it is the
       smallest key
A+4    head popped and captured in the output stage: ``deq_valid`` high,
       ``deq_data`` holds it
=====  ============================================================================

An entry that is the smallest key of its group, enqueued with ``deq_ready``
held high, no refill running and the output stage empty, is on ``deq_data``
with ``deq_valid`` high at edge ``A+4``. The requirement is at most 5 cycles.

The tile pops its head in every cycle in which it holds an entry, holds a
credit and is not held (section 6.3). Each pop spends a credit. After a
dequeue transfer at edge ``T``, the tile can pop again at edge ``T + 3``.
With ``deq_ready`` high and the array not empty the group dequeues one entry
in every cycle.

A binned or passed-out entry is written to the bin memory at edge ``A+5``
(``D`` = 5).

4. Bins, spill and refill
=========================

4.1 Array and slots
-------------------

Each group has an array of ``ENTRIES`` = 128 sorted entries in its tile, and a
ring of eight slots of 32 entries in its bin memory. Slot 0 is the spill slot
of the active window. Slot ``k`` (``k`` = 1 to 6) holds keys ``kW`` to
``(k+1)W - 1``. Slot 7 holds every key of ``7W`` and above. Every key in the
array is below every key in slot 0, and slot 0 is below slots 1 to 7 in slot
order.

4.2 Enqueue
-----------

An accepted entry with key below ``W`` (negative keys included) goes to the
tile. The tile inserts it, unless slot 0 is in use and the key is at or above
the spill threshold, in which case the tile passes it to slot 0 (a diverted
entry). Every other entry goes to slot ``min(7, key >> s)``.

4.3 Push-out
------------

When the array is full and an entry is inserted without a pop in the same
cycle, the largest of the ``ENTRIES + 1`` entries leaves the array for slot 0
(a pushed-out entry), and the spill threshold is set to its key. Pushed-out
entries fill slot 0 from its top entry down, diverted entries from its bottom
entry up.

4.4 Refill
----------

A refill moves one slot's entries into the array. It starts only with
enqueue stalled (``enq_ready`` low) and no accepted entry in flight. Every
refill starts as soon as its condition holds, except as section 4.5 states.
``enq_ready`` falls for the
drain, and if the condition no longer holds once nothing is in flight,
enqueue resumes without a refill. From its start until its last entry is in
the array, the head is held and enqueue stays stalled. Each refill increments
the group's ``REFILL_COUNT``.

1. Slot 0 is refilled as soon as the array has room for all its entries
   (array count plus slot 0 count at most ``ENTRIES``; an entry counts in
   slot 0 from edge ``A+4``). Its pushed part is
   read upward, from the last pushed entry to the first, and then its
   diverted part in write order. The spill threshold is cleared at the start.
2. With the array and slot 0 empty and a slot of 1 to 6 in use, ``V``
   advances by ``kW`` to the first slot ``k`` in use, the ring rotates by
   ``k``, and that slot is read into the array.
3. With the array and slots 0 to 6 empty and slot 7 in use, ``V`` jumps to
   the smallest key in slot 7 rounded down to a multiple of ``W``. Slot 7 is
   read; each entry whose new key is below ``W`` is inserted, and every other
   is written back to slot ``min(7, key >> s)``.

4.5 Re-bin
----------

When the ring rotates by ``k`` < 7 and the old slot 7 is in use, that slot is
re-binned under the new ``V``, ahead of every entry taken after the rotation:
each entry is written to slot ``min(7, key >> s)``. The slots that it writes
are empty at that moment. Enqueue can resume before the re-binned entries
count in their slots, so a rotation or jump that only they make due can start
after enqueue has resumed.

4.6 Re-base
-----------

When the array, the output stage aside, and all slots are empty and nothing
is in flight after the edge at which the tag is taken (an entry popped at
that edge has left), the next accepted tag sets ``V`` to that tag rounded
down to a multiple of ``W``, so that the entry goes to the array. The group takes a new
``BIN_SHIFT`` at this point.

5. Backpressure
===============

``enq_ready[n]`` is a register, and a gate closes it from the assertion of
the core reset (section 9.1). It is low while

- the core logic is in reset, or tile ``n`` is disabled in ``TILE_ENABLE``;
- a refill, re-bin or the drain before one is running;
- MBIST is running;
- any slot, slot 0 included, holds ``32 - D`` = 27 entries or more, counting
  the entries in flight that can reach it (every entry in flight to the tile
  counts against slot 0, since each can cause one pass-out).

``enq_ready`` after edge ``k`` counts every entry taken up to edge
``k - 2``, so up to 29 entries can reach one slot before the stall takes
effect.

A full slot therefore stalls the whole group's enqueue. No slot ever holds
more than 32 entries, and no entry is lost.

``deq_valid[n]`` is low while the core logic is in reset, from the assertion
of the core reset on. A disabled tile
keeps dequeuing, and keeps refilling, until it is empty.

6. Tile ports
=============

6.1 Ports
---------

The hardened tile ``tsort_tile`` has the ports below, all on the long edge
facing the spine. Every input but ``rst_n`` is registered inside the tile
before use.

================  =====  ================================================================
Port              Dir    Function
================  =====  ================================================================
clk               in     core clock
rst_n             in     synchronous reset, active low, from the top's registered fan-out
test_mode         in     1 in scan test
scan_en           in     1 in scan shift
scan_in[7:0]      in     scan chain inputs
scan_out[7:0]     out    scan chain outputs
ins_valid         in     insert ``ins_data``
ins_data[31:0]    in     bits 31:12 signed key, bits 11:0 queue number
head_credit       in     one credit returned
head_hold         in     hold the head (no pop)
spill_clear       in     clear the spill threshold
head_valid        out    pop in this cycle, from registers through two gates
head_data[31:0]   out    head entry, signed key and queue number, from a register
out_valid         out    an entry left the array for slot 0, from a register
out_data[31:0]    out    that entry, from a register
out_pushed        out    1 pushed out, 0 diverted, from a register
count[7:0]        out    entries in the array, from a register
tile_active       out    array not empty or an insertion pending, from registers through one gate
================  =====  ================================================================

6.2 Timing
----------

An input sampled at edge ``E`` acts as follows.

- ``ins_valid``: the entry is inserted at ``E+1``, or leaves on ``out_*`` at
  ``E+1``. ``count`` shows the result at ``E+1``.
- ``spill_clear``: the threshold is clear for the decision on any insertion
  sampled at ``E`` or later. A push-out at ``E+1`` sets it again.
- ``head_hold``: no pop in the cycle from ``E`` to ``E+1``.
- ``head_credit``: the credit can be spent in the cycle from ``E+1`` to
  ``E+2``.

``head_valid`` is high in a cycle when the array holds an entry, the tile
holds a credit and the last sampled ``head_hold`` is low. The array then
drops its head at the next edge, in the same cycle as any insertion. After
reset the tile holds ``CREDITS`` = 4 credits, an empty array and no
threshold.

6.3 Head hold
-------------

The lane raises ``head_hold`` no later than the cycle in which it drives the
first refill insertion and keeps it high at least through the cycle in which
it drives the last one, so that no pop takes place until the last refill entry
is in the array. In a slot-0 refill and a rotation the hold spans exactly those
cycles. In a slot-7 jump the last insertion is known only once the slot has
been read, so the hold lasts until the read of slot 7 and its write-backs end.

6.4 Entry registers
-------------------

The array is a row of ``ENTRIES`` registers, entry 0 the head. Each holds an
occupied bit and a 32-bit entry in the format of section 2.1. Entries 0 to
``count - 1`` are occupied, in dequeue order, and the others are empty. The
entry bits of an empty entry follow the rules below as well. ``head_data``
shows entry 0's entry bits in every cycle, whether ``head_valid`` is high or
low. ``out_data`` and ``out_pushed`` hold their values from one ``out_valid``
cycle to the next. A reset clears every occupied bit, the threshold and
``out_valid``, restores the credits (section 6.2), and leaves the entry bits,
``out_data`` and ``out_pushed`` as they are. These are undefined until first
written.

At an edge, let ``m`` be the occupied count before it, ``N`` the entry whose
insertion acts at that edge (section 6.2), and ``p`` the place of ``N``: the
first occupied entry whose key is above the key of ``N``, or ``m`` if there is
none. Equal keys therefore keep their enqueue order. A diverted ``N`` (section
4.2) moves through the array as an insertion does, but the register that
takes it stays empty. The registers change as follows.

- Insertion without a pop: entries ``p + 1`` to ``m`` take the register of
  their left neighbour and entry ``p`` takes ``N``. Entries above ``m`` are
  left alone. With the array full, the largest of the ``ENTRIES + 1`` entries
  leaves on ``out_*`` (a push-out) in place of entering entry ``ENTRIES``. A
  diverted ``N`` has ``p = m``, so it lands in the first empty entry and leaves
  it empty with ``N``'s entry bits. With the array full it lands nowhere.
- Pop without an insertion: entries 0 to ``m - 1`` take the register of their
  right neighbour. Entry ``ENTRIES - 1`` takes an empty register whose entry
  bits read ``0x80000000`` on ``head_data`` (the most negative key, queue 0).
- Pop and insertion: entries 0 to ``p - 2`` take the register of their right
  neighbour and entry ``max(p - 1, 0)`` takes ``N``. A diverted ``N`` thus
  lands in the first entry that is empty after the edge.
- Every other entry keeps its register. In particular an entry that is empty
  before and after an edge keeps its entry bits, except the first empty entry
  on a diverted insertion, because the entry gates (Jolieta-TSORT
  Specification, section 10) give an empty entry no clock edge. ``head_data``
  of an empty array therefore shows the entry bits that the pops carried to
  the head.

7. Register port
================

7.1 Transfers
-------------

The register port is an AHB-Lite slave on ``hclk``. Only word transfers
(``ahb_hsize`` = 2) to word-aligned addresses are supported. A transfer is
taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. The
registers lie in the core domain, so each access crosses to ``clk`` through
a four-phase request and acknowledge handshake and takes wait states.

The slave answers ERROR, without raising a request to the core, for

- an unmapped address, a size other than word, or a misaligned address;
- a write to a read-only register, or a ``BIN_SHIFT`` write whose bits 4:0
  exceed 16;
- any access while the fabric side sees the core logic in reset.

The core answers ERROR, with no effect, for the cases in section 7.3. An
ERROR response takes two cycles, as AHB-Lite requires. IDLE and BUSY
transfers get a zero-wait OKAY.

7.2 Register map
----------------

The registers are listed below. Reset values apply after a core reset.
Type RO/W1C marks a register whose fields are read-only except those marked
write 1 to clear.

=============  ==============  ======  ==========  ====================================================
Address        Name            Type    Reset       Fields
=============  ==============  ======  ==========  ====================================================
0x000          ID              RO      0x54530480  [31:16] 0x5453, [15:8] CREDITS, [7:0] ENTRIES
0x004          BIN_SHIFT       RW      10          [4:0] s, 0 to 16
0x008          TILE_ENABLE     RW      0xFF        [7:0] enqueue enable of each group
0x00C          MBIST_CONTROL   WO      --          [0] write 1 to start; reads as 0
0x010          MBIST_STATUS    RO      0           [0] busy, [1] done, [15:8] fail of each memory
0x040 + 4n     TILE_STATUS n   RO/W1C  0x00020000  [7:0] array count, [15:8] slots 0 to 7 in use,
                                                   [16] refill or re-bin running, [17] enq_ready,
                                                   [18] SLOT_STALL (release 1.1; reads 0 in 1.0),
                                                   write 1 to clear (release 1.4; cleared by a
                                                   read in 1.1 to 1.3)
0x060 + 4n     VIRTUAL_TIME n  RO      0           [19:0] V
0x080 + 4n     ENQ_COUNT n     RO      0           accepted entries, modulo 2^32
0x0A0 + 4n     DEQ_COUNT n     RO      0           dequeued entries, modulo 2^32
0x0C0 + 4n     REFILL_COUNT n  RO      0           refills, modulo 2^32
=============  ==============  ======  ==========  ====================================================

Unused bits read as 0. ``MBIST_CONTROL`` reads as 0 and is writable. A write
of ``TILE_STATUS n`` gets OKAY from release 1.4 (ECO 2) on, and acts on bit 18
alone. Releases 1.0 to 1.3 answer it with ERROR, as a write to a read-only
register.

A write uses only the write data bits of the written register's fields, listed
below. Every other bit of ``ahb_hwdata`` is ignored.

=================  ===================  ==========================================
Register           Write data used      Note
=================  ===================  ==========================================
BIN_SHIFT          ``ahb_hwdata[4:0]``  values above 16 get ERROR (section 7.1)
TILE_ENABLE        ``ahb_hwdata[7:0]``
MBIST_CONTROL      ``ahb_hwdata[0]``
TILE_STATUS n      ``ahb_hwdata[18]``   release 1.4 on
=================  ===================  ==========================================

``SLOT_STALL`` (``TILE_STATUS n`` bit 18) is a sticky flag of group ``n``. It
tells a group that was stalled because a slot was full from one stalled by a
refill, a disabled tile or MBIST, which ``enq_ready`` alone cannot show.

- It is set by each ``clk`` cycle in which ``enq_ready[n]`` is low because of
  the full-slot condition of section 5 alone. A cycle in which any other
  cause of section 5 (core reset, tile disabled, refill, re-bin or the drain
  before one, MBIST) also holds ``enq_ready[n]`` low does not set it.
- The flag is set at the rising edge that ends the first such cycle. When
  ``enq_ready[n]`` is first seen low at edge ``k`` because of a full slot,
  ``SLOT_STALL`` reads 1 from edge ``k + 1`` on, one cycle after
  ``enq_ready[n]`` fell.
- It is cleared by a write of ``TILE_STATUS n`` with bit 18 set, at the edge
  at which the core performs the write. A write of ``TILE_STATUS n`` with bit
  18 clear, a write of another group's status, and every read leave it as it
  is.
- In releases 1.1 to 1.3 the flag is cleared by a read of ``TILE_STATUS n``
  instead, at the edge at which the core performs the read.

7.3 Access conflicts
--------------------

- A write of 1 to ``MBIST_CONTROL[0]`` starts MBIST only when every tile is
  disabled in ``TILE_ENABLE``, MBIST is not running, and every group's array
  count, slot counts and in-flight count are zero. Otherwise it gets ERROR
  and has no effect.
- A write to ``TILE_ENABLE`` while MBIST runs gets ERROR and has no effect.
- A write to ``BIN_SHIFT`` is taken at once, and each group uses it from its
  next re-base.
- Register reads and counter updates in the same cycle: the read returns the
  value before the update.
- A write of ``TILE_STATUS n`` with bit 18 set in a cycle that sets
  ``SLOT_STALL`` of group ``n``: the set wins, so the flag reads 1 afterwards
  and no stall is lost.
- A write of ``TILE_STATUS n`` with other bits set as well: those bits are
  ignored, the write gets OKAY, and bit 18 alone acts.
- A read of ``TILE_STATUS n`` in a cycle that sets ``SLOT_STALL`` of group
  ``n``: the read returns the value before the update, and the flag reads 1
  afterwards.

8. Memory self-test
===================

MBIST tests all eight bin memories at once through both ports. It runs the
March C- sequence below over the 128 words, followed by masked writes that
test the write mask, and compares every read with the expected data.

====  =========  ===========================================================
Step  Order      Operations
====  =========  ===========================================================
M0    up         write 0
M1    up         read 0, write 1
M2    up         read 1, write 0
M3    down       read 0, write 1
M4    down       read 1, write 0
M5    up         read 0
M6    up         write 1 with the low half enabled, read 0x00000000FFFFFFFF
M7    up         write 0 with no bit enabled, read 0x00000000FFFFFFFF
M8    up         write 1 with the high half enabled, read all ones
M9    up         write 0 with the high half enabled, read 0x00000000FFFFFFFF
M10   up         write 0 with the low half enabled, read 0
====  =========  ===========================================================

Every bit is written with its mask bit set and clear, to both values, so a
mask bit stuck enabled or disabled fails the memory. ``MBIST_STATUS`` shows
``busy`` while the test runs, then ``done`` with a fail bit for each memory
that gave a wrong read. A memory passes when ``done`` is set and its fail bit
is clear. A start clears done and the fail bits. MBIST leaves every slot
empty, since it starts with all counts at zero. The memories' enables never
assert outside MBIST, refills, re-bins and binned or passed-out entries.

9. Resets
=========

9.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer and a registered fan-out. The synchronizer's output falls at
the assertion, with no clock edge, and closes ``enq_ready`` and
``deq_valid`` through a gate in each lane and stops the register block from
taking an access. The rest of the core takes the reset from the fan-out at
the second rising ``clk`` edge. An access that the core took before the
assertion keeps its acknowledge through the reset until the core sees the
request fall, at any ``hclk`` period, and the fabric side completes it
(section 9.3). The core logic leaves
reset at the third rising ``clk`` edge
after the first edge at which ``rst_n`` is sampled high, so ``enq_ready`` can
first be high after that edge. A core reset clears every entry, slot count,
register and counter of the core domain. While the core is in reset, from
the assertion of ``rst_n`` on, ``enq_ready`` and ``deq_valid`` are low, so no
enqueue or dequeue transfer takes place at any edge at which ``rst_n`` is
low, and AHB accesses get ERROR once the fabric side sees the reset (up to
three ``hclk`` cycles after ``rst_n`` falls) and until it sees the release,
up to three ``hclk`` cycles after the core leaves reset.

9.2 Register port reset
-----------------------

``hrst_n`` resets the AHB-Lite slave alone. Its logic leaves reset at the
second rising ``hclk`` edge after the first edge at which ``hrst_n`` is
sampled high. A transfer whose address phase is sampled at that edge or
later is performed. From the assertion of ``hrst_n`` until that edge,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, a wait state or ERROR
response in progress included, and transfers have no effect (reads return
0).

9.3 Reset in the middle of an access
------------------------------------

A reset of either domain in the middle of a register access either completes
the access or drops it, and never performs it twice. The fabric side decides
an ERROR response before it raises a request, and waits for the acknowledge
to fall before each new request. After a core reset, the core takes a
request only after it has seen the request low.

- Core reset alone: an access in progress is completed with OKAY if the core
  acknowledged it before the reset, else answered with ERROR and dropped.
- Register port reset alone: the access is abandoned on the bus. The core may
  have performed it once; a write is never performed twice.

``SLOT_STALL`` is cleared by a core reset and left as it is by a register port
reset alone. A register port reset in the middle of a ``TILE_STATUS n`` write
with bit 18 set clears the flag at most once, at the edge at which the core
performs the write, if the core performs it. Nothing else changes, and a stall
that sets the flag after that edge is kept.

Because a read leaves the flag from release 1.4 on, a read that the bus
abandons loses no stall. In releases 1.1 to 1.3 a ``TILE_STATUS`` read that
the core performs and the bus then abandons, because of a register port
reset, clears the flag without delivering it.

9.4 Minimum reset length
------------------------

``rst_n`` and ``hrst_n`` must each be held low for at least 20 ns, 16 ``clk``
and 8 ``hclk`` cycles, with both clocks running. That covers both
synchronizers, the registered fan-out and the abort of a handshake.

10. Scan
========

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` shifts every
chain and opens every clock gate. Chain ``m`` (0 to 63) passes through chain
``m mod 8`` of tile ``m / 8`` and through core-domain flops of the top; chain
64 holds the ``hclk`` flops. No chain mixes clocks or exceeds 1,024 flops.
In the RTL the scan outputs are driven low; chains are stitched in layout.
