================================================
top-signoff-1: first whole sign-off of the top
================================================

The whole sign-off of ``tsort`` ran on the final layout of top-final-1, with
the tiles of tile-route-2 as hardened blocks (``signoff run -j 8
signoff/tsort.toml``, 53 minutes). 26 checks passed; structure, ir, drc and
record failed. The report lines follow.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 25 unread inputs not listed under [[allow]]
           what = "unread_input": ahb_htrans[0], ahb_hwdata[10], ...
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.6624 % (at most 1.8), 18.6 mV at
           g_group[7].u_tile (419.076, 40.23)
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 5 of 'V0 must exactly be the same width as
           M1 along the direction perpendicular to the M1 length' at
           (239.19, 74.38) in tsort ...; stock blocks have none
   SIGNOFF FAIL tsort (not signed off): 26 passed; failed: structure, ir,
   drc, record

Structure: the 25 inputs are ``ahb_htrans[0]`` and ``ahb_hwdata[31:8]``, which
the register port does not need (no field is wider than 8 bits, and SEQ and
NONSEQ are treated alike). They are now listed with that reason, and
``--only structure`` passed 7 of 7.

IR drop: VDD passed and VSS read 2.66 % against 1.8 % at 95.5 mW. The worst
point lies on the south-east tile, where the nearest VSS bumps are far and
the current crosses 0.544 um M7 straps and 1.2 um M8 and M9 straps. A trial
in a scratch build with M7 at 0.816 um and M8 and M9 at 2.0 um (the layers'
maximum) read 1.515 % and passed both rails, but the wider M7 took routing
from the top and the flow's final setup fell from +12.4 ps to -22.0 ps. A
second trial (top-ir-2) widened M8 and M9 alone, which carry no signal:
IR drop read 1.588 % and passed both rails, and the flow's final setup read
-8.3 ps (TNS -31 ps) against +12.4 ps, since the rebuilt grid moved the
placement. The flow has read about 4.5 ps below sign-off on this layout, so
the miss is small; the committed settings stay those of top-final-1 until a
run with the new grid closes setup by repair or ECO.

=========================  ============  ===========  ===========
Figure                     top-final-1   top-ir-1     top-ir-2
=========================  ============  ===========  ===========
M7 / M8 and M9 width (um)  0.544 / 1.2   0.816 / 2.0  0.544 / 2.0
IR drop, worst rail        2.66 %        1.515 %      1.588 %
flow setup at SS (ps)      +12.4         -22.0        -8.3
flow hold at FF (ps)       +6.8          +8.8         +8.9
=========================  ============  ===========  ===========

The trials ran the committed stages with the widths given on the make
command line, in scratch build folders, and sign-off's grid and ir checks
alone.

DRC: five markers of V0.M1.AUX.3, each inside an OAI21x1_ASAP7_75t_R cell of
the central control region, at the router's via on one of its pins. The
tiles, with the same cell, have none. The cause is not found yet.

Record: ``runs/signoff.csv`` holds no top figures yet; it is written by a
whole run with ``--record``, which waits for the fixes above.

Power of the workload: 95.5 mW, of which 85.9 mW in the tiles and memories
(tile runs of 8.60 mW each and 2 mW a memory). Timing: setup +16.9 ps at SS,
hold +11.3 ps at SS and +9.8 ps at FF, in func and shift.
