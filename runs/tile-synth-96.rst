==============================================
tile-synth-96: first tile synthesis, ENTRIES
==============================================

The first synthesis of the tile ran with ``ENTRIES`` = 96, at SS from RVT and
LVT cells, with every register kept. It gave 15,524 cells, 3,435 flops and
2,155 um2, about 160 cells an entry, and met 1.25 ns by the layout estimate.
Reruns at tighter clocks showed the insertion loop arriving at about 800 ps:
each copy of the input registers drives about 32 loads (16 compares and 16
next-state inputs, about 240 ps) and the selects fan out in two stages of
about 33 (about 200 ps). The plan had estimated 580 ps.

The specification asks for the ``ENTRIES`` in 64 to 128 that comes nearest the
planned 24,000 tile instances. At about 160 cells an entry, 128 entries give
about 20,500 cells before taps, repair buffers and the clock tree, which add
several thousand instances; 96 entries stay near 15,500. ``ENTRIES`` was set to
128 (commit 52b61a8), with one input copy for each 16 entries (8 copies), and
eight scan chains of about 570 flops keep under the 1,024 limit.

============  ===========  ============
Figure        ENTRIES 96   ENTRIES 128
============  ===========  ============
cells         15,524       20,332
flops         3,435        4,557
area          2,155 um2    3,186 um2
============  ===========  ============

The 128-entry figures come from the run tile-synth-128. Not run here: layout
timing of the 96-entry tile.
