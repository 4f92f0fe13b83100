==================================================
tile-route-1: first routed tile and its sign-off
==================================================

The tile went from the scan netlist to GDS with the stages of ``flow/tile``:
eight scan chains stitched after global placement, port buffers, a clock tree
through the tile gate and the entry gates, repair at SS and FF, global and
detailed routing on M1 to M6, and fill. The power grid had M5 straps of
0.12 um at a 5.4 um pitch and six M6 strap pairs below the reserved band.

Routing
=======

Global routing had no overflow. M4 was the fullest layer at 29.7 % and the
tightest area reached 83 % of what detailed routing can fill. Detailed
routing ended with no violation after five iterations.

Timing on extracted wires
=========================

The final stage first reported hold misses of 13.1 ps at SS and 12.3 ps at
FF, all on ``ins_data`` into the input copies. The report showed wire loads
of about 1.5 fF on nets with four loads, which is pin capacitance alone. The
extractor of the layout tool hands its result to the timer only through
SPEF, so the stage had timed without wires. With the SPEF written and read
into both corners, the same database gave the figures below, and the planned
repair stage after routing was dropped.

==========================  ==============  ================  =========
Figure                      Flow, no SPEF   Flow, with SPEF   Sign-off
==========================  ==============  ================  =========
setup at SS (ps)            +119.4          +66.4             +79.0
hold at SS (ps)             -13.1           +26.0             +25.4
hold at FF (ps)             -12.3           +9.4              +8.3
==========================  ==============  ================  =========

Sign-off
========

The whole sign-off ended in FAIL on three checks. Every timing check passed:
clock skew 15 ps, port registers within 9.6 ps of the mean arrival, clock
slew 28.7 ps at TT. DRC found no marker outside the classes that stock blocks
show (13,989 such markers in 14 rules), and LVS passed.

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.9757 % (at most 0.6), 13.8 mV at g_entry[85].u_entry.u_gate.u_icg (19.116, 51.03)
            fail drop/VSS: 2.2756 % (at most 0.6), 15.9 mV at g_entry[83].u_entry.u_gate.u_icg (23.598, 51.3)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tsort_tile: run once with --record, and commit it

The tile has no synchronizer, so ``test_mode`` reaches nothing. The port is
part of the fixed tile interface and is now listed as an allowed unread
input.

The drop grew with height above the last M6 strap. Below it, every rail
stayed within 1.5 mV, and in the band it rose to 13.8 mV, as the profile of
VDD below shows. The band has no M6 of the tile, so its cells draw their
current up to 24 um along the 0.12 um M5 straps.

=================  ===================
Height (um)        Worst VDD drop (mV)
=================  ===================
0 to 30            0.6 to 1.5
33 to 36           4.4
39 to 42           9.4
45 to 48           12.5
51 to 54           13.8
=================  ===================

The grid now has M5 straps of 0.408 um at a 2.7 um pitch, 30 % of the M5
tracks, and a seventh M6 pair that ends 0.09 um under the band. The pair
count comes from the room under the band rather than from a fixed offset. The
drop solver of the sign-off run, applied by hand to the new layout with the
old run's instance powers, gave 2.2 mV on VDD and 2.7 mV on VSS (0.31 % and
0.38 %). Routing stayed clean, and setup at SS moved from +66.4 to +59.6 ps
in the flow. Run tile-route-2 has the sign-off of that layout.
