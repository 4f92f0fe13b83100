============================================
top-place-1: first placement of the top
============================================

The top was floorplanned with the tiles in two rows (north R0, south MX),
8.1 um channels, a 40.5 um spine holding each column's two memories and
lanes, and placed from the first synthesis with tile views taken from the
placed tile. The placement stage had no timing repair.

WNS was -504 ps and TNS -89 ns at SS. The worst path families were:

- ``deq_ready[n]`` from the east edge to the far lanes (about 440 um on a
  625 ps input budget) into the output stage's clock-gate enables, through
  chains of small repeaters;
- the lanes' re-base logic reading ``bin_shift`` from the central registers;
- the event counters in the registers fed by lane pulses from up to 230 um.

The placer's own buffering had added about 22,000 buffers in an earlier try,
so it was limited to the final overflow. Next: timing repair at placement and
registers on paths that cross the die without need. The tile placed in the
same series (tile-place-1) met timing with +58.8 ps.
