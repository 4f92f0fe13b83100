=====================================================================
tile-bench-1: the tile's stand-alone bench in sign-off's mutation check
=====================================================================

The tile's stand-alone bench (``tb/tsort_tile_tb.sv``, Jolieta-TSORT Own
Sign-off Checks, section 5) was added to ``signoff/tsort_tile.toml`` as an
extra bench, in the working tree of commit 17e23e2 with the bench file as
committed there. The sign-off command then ran the tile's design, coverage,
mutation and gate-level checks on the build of run release-1.1, whose
netlists the change does not touch:

.. code-block:: text

   signoff run signoff/tsort_tile.toml --only design,coverage,mutants,gatesim \
     --out build/signoff/tsort_tile.xb -j 8

It took 7 minutes 33 seconds.

Result
======

The report ended as below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 24 s
   PASS  coverage     3 of 3 items passed, 129 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 432 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      18 of 18 items passed, 449 s
   SIGNOFF PARTIAL tsort_tile (not signed off): 4 passed; not run: lock, bench, ...

The mutation check caught 30 of 30 mutants and 20 of 20 in the control
draw. The two that every earlier tile run left as survivors were caught by
the stand-alone bench's sweep:

.. code-block:: text

   10,all,caught,tsort_tile_tb.test=sweep,"rtl/tile_entry.sv:46: 'insert & left_valid' stuck at 1 ... g_entry[5].u_entry.u_gate.enable"
   97,control,caught,tsort_tile_tb.test=sweep,"rtl/tile_entry.sv:46: 'pop & valid' stuck at 1, ... g_entry[98].u_entry.u_gate.enable"

The mutant draw is that of run release-1.1, since the RTL is unchanged.

What it does not show
=====================

- At a release the sign-off command counts the design's own bench alone,
  so its release bars still count the two as survivors (96.7 % and 95 %,
  above 85 % and 70 %).
- The gate-level check runs the design's own bench only. The stand-alone
  bench ran on the RTL alone here; outside sign-off it also passed in
  Verilator from random and all-ones register starts.
- The bench and lock checks were left out. The whole sign-off of the tile
  with this bench is that of run release-1.1-2.
