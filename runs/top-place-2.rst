================================================
top-place-2: timing repair at the top placement
================================================

The first placement (top-place-1) missed by 504 ps. Two causes lay under
the three path families that it showed.

The floorplan swapped each flop for its scan twin after the lane and
control regions had taken their cells. The swap rebuilds a flop under its
own name, and the rebuilt flop belongs to no group, so about 5,000 flops
were placed freely. Flops of one lane spread up to 300 um, and flops of
the registers' event counters stood in the die's margins:

.. code-block:: text

   u_regs.*          n=  819 grp=    4 x 182.1..268.9 y 0.0..157.9

The swap now runs before the regions are filled. The reset fan-out
registers of a lane and its tile also stand in that lane.

The placement stage had no timing repair, so the long port nets kept the
slew repair's chains of small buffers (12 BUFx2 for 440 um, 816 ps). The
stage now repairs timing on the legal placement, with the sign-off derates
and a 20 ps margin, after port buffers are added.

The same stage now also stitches the 65 scan chains of the top (chain
8n+k runs from tile n's chain k through flops of lane n, chain 64 through
the register port's flops) and moves the test enable of every inferred
clock gate to ``scan_en``.

The following table compares the two runs at SS.

=================  ===========  ===========
Figure             top-place-1  top-place-2
=================  ===========  ===========
WNS (ps)           -504         -2.2
TNS (ns)           -89.0        -0.002
Standard cells     38,556       37,323
Cell area (um2)    4,485        5,004
Stage time         74 s         35 s
=================  ===========  ===========

The estimate at placement prices every wire as the kit's average signal
wire, which is pessimistic for the port nets that run on M6 between held
repeaters (top-grt-1).
