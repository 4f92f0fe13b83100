======================================================
top-final-1: clock tree, routing and fill of the top
======================================================

The top was taken from placement (top-place-2) through the clock tree,
global route, detailed route and fill, with the tile's views written from
its routed database. The clock tree reaches the tile pins 150 to 200 ps
before the lane registers, so that the tiles' own registers meet the
lanes. Hold is repaired at SS and FF together.

The first final stage reported a hold miss of 24 ps on short enqueue paths
that the global route had met. Its extraction had not reached the timer,
so every wire counted as no load; the stage now writes the extracted SPEF
and reads it back for each corner. A 40 ps hold margin tried before this
was found added 7,000 buffers and changed nothing, and was dropped.

The tile's views were then rebuilt from its final database (insertion
168 to 198 ps at SS). With the first margins (5 ps hold, 10 ps setup on
the global routes) the final stage missed by 4.3 ps of setup on
``deq_ready[3]`` and 8.7 ps of hold on short enqueue paths of lanes 0 and
1. The global-route estimate prices some clock branches up to 40 ps later
than the extracted wires, which helps input paths at global route and not
after, and hold buffers at the port then spend the setup that the
estimate showed. The top now repairs hold with a 15 ps margin and setup on
the global routes with a 60 ps margin, and repairs setup once more behind
the hold buffers.

The following table gives the figures of each stage at SS (hold also at
FF) and of the sign-off timing checks on the final layout.

=====================  ==========  ==========  ==========  ==========
Figure                 Clock tree  Global rt.  Final       Sign-off
=====================  ==========  ==========  ==========  ==========
Setup WNS (ps)         -7.1        +63.2       +12.4       +16.9
Hold WNS SS (ps)       +21.1       +25.1       +6.2        +11.3
Hold WNS FF (ps)       +15.0       +15.0       +6.8        +9.8
Standard cells         38,998      41,930      41,930      --
Overflow               --          0           --          --
Router markers         --          --          0           --
=====================  ==========  ==========  ==========  ==========

Sign-off (``--only corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions``) passed every item: clock latency 400 ps, skew
73 ps, port skew 37 ps and clock slew 25 ps. An earlier run had failed
``electrical`` on the unbuffered ``test_mode`` net (10 pins up to
0.77 ns), which placement now buffers. The layout, deck and power checks
were not run.

The flow from floorplan to the final database takes about 4 minutes on
8 threads, of which detailed routing takes 40 s. The GDS, merged with the
tile's GDS by KLayout, is 89 MB.
