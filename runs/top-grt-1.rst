============================================================
top-grt-1: port paths at global route and the dequeue gate
============================================================

With timing met at placement, the first clock tree and global route
missed by 176 ps before repair and 35 ps after it. Every failing end was
a port path:

.. code-block:: text

   -122.7   71  deq_ready[] -> clockgate (output stage)
    -74.6    7  deq_ready[] -> u_output.stage_valid[]
    -69.8   32  enq_data[]  -> u_input.input_entry[]
    -31.9   12  enq_valid[] -> clockgate (input stage)

Two causes were found.

- Synthesis turned the output stage's enables into clock gates, and
  ``deq_ready`` reached their enables. A clock gate is clocked about
  100 ps ahead of its registers and asks 86 ps of setup, so the dequeue
  paths lost some 150 ps against a register input. The RTL now gates the
  output stage explicitly on its own state (``stage_valid[0]`` or a
  popping head), and ``deq_ready`` only selects the next value of each
  entry. Synthesis merges a plain select into its inferred gate, which is
  why the gate is explicit. Latency and behaviour are unchanged, and the
  nine bench runs pass.
- The global router put the 40 um segments of the repeater chains on M2
  and M4, so 480 um took up to 680 ps. Each enqueue and dequeue net now
  gets one BUFx12f repeater in each channel between tile columns that it
  passes, spread over the height of the tiles' reserved M6 band. The
  segments between repeaters cross a tile, where only the band's M6 is
  open, and are held against repair. The last segment into the lane is
  left to repair.

The following table gives the worst setup slack at SS after each stage's
repair. The first column was run with a 150 ps repair margin at placement.

==================  ===========  ===========  ===========
Stage               As found     + RTL gate   + repeaters
==================  ===========  ===========  ===========
Placement (ps)      +36.6        +2.3         +11.5
Clock tree (ps)     -79.8        -70.4        +8.5
Global route (ps)   -94.5        -34.5        +68.2
==================  ===========  ===========  ===========

The 816 repeaters and held wires make the placement estimate look worse
than the route, since the estimate prices their 120 um wires as M2 to M4.

An electrical repair on the global routes had first been tried as in the
tile's flow. It took the many M2 and M4 segments for long wires, added
36,061 buffers and left the worst slack at -5 ns, so the top repairs only
timing on the global routes.
