======================================================
power-1: power of each workload on closure-2's layouts
======================================================

The power check ran on closure-2's final netlists of both levels (commit
8d7667c) with sign-off's extracted parasitics, through ``make power-report
RUN=closure-2 COMMIT=8d7667c``, with its work files in
``build/checks-power``. Each power session now also splits the standard
cells by tile copy and top, splits the clock group by level and counts the
pins that the activity file annotates. The simulator and the power sessions
ran on 4 threads. The recorded run started at 12:22 UTC and took 4 minutes
15 seconds: three bench runs, three activity runs, three power sessions and
the table, in at most 2.4 GB. A first run at 12:10 UTC, before the last
changes to both scripts, took 5 minutes 15 seconds and printed the
same figures. The check passed, and its figures fill the Jolieta-TSORT Power
document.

Parasitics
==========

Sign-off's parasitics folder of each level holds SS, TT and FF files that
are identical (one checksum per level). Sign-off extracts each level once
with the platform's rule file, which holds a single RC corner, and writes
that extraction under all three names. The report therefore reads TT.spef of
each level as the typical corner, and no extraction of its own was made.

The power session finds 140 drivers without parasitics. All of them drive
nothing: 25 block inputs that no cell reads (``ahb_hwdata[31:8]``,
``ahb_htrans[0]``), 59 unused full-adder outputs at the top and 7 unused
inverter outputs in each tile copy. Each was checked to have no load in the
final netlists.

Report lines
============

.. code-block:: text

   full       2500.0 ns  1031405 pins  total 91.524 mW  memories 1.031 mW (8)  standard cells 90.493 mW
   full     block copies 80.403 mW (8)  top 10.090 mW  clock 22.616 mW  annotated 1031405 of 1032171 pins
   idle       2500.0 ns  1031405 pins  total 7.725 mW  memories 1.031 mW (8)  standard cells 6.694 mW
   idle     block copies 0.889 mW (8)  top 5.804 mW  clock 4.079 mW  annotated 1031405 of 1032171 pins
   partial    2500.0 ns  1031405 pins  total 28.991 mW  memories 1.031 mW (8)  standard cells 27.960 mW
   partial  block copies 20.797 mW (8)  top 7.163 mW  clock 8.704 mW  annotated 1031405 of 1032171 pins
   FIGURE power_full_unannotated_ports 766
   FIGURE power_full_unannotated_cell_pins 0
   FIGURE power_idle_pct 7.40
   FIGURE power_partial_pct 30.90
   PASS: idle 7.40 %, partial 30.90 % of full load, 16 memory enables low throughout the idle window

Figures
=======

The main figures of the three workloads are listed below in mW. The standard
cells equal those of closure-2's own check.

=========================  =========  =======  =======
Figure                     full load  idle     partial
=========================  =========  =======  =======
busiest tile copy          10.070     0.111    10.079
quietest tile copy         10.006     0.111    0.111
tile copies, sum           80.403     0.889    20.797
top, own cells             10.090     5.804    7.163
clock network, tiles       18.086     0.774    5.102
clock network, top         4.529      3.305    3.602
memories, model            1.031      1.031    1.031
standard cells             90.493     6.694    27.960
share of full load         reference  7.40 %   30.90 %
=========================  =========  =======  =======

In the idle run the top's own cells draw 5.804 of the 6.694 mW, and 3.305 mW
of that is the top's clock network. Each empty tile draws 0.111 mW, the same
in the idle and the partial run.

A tile copy draws 10.0 to 10.1 mW at full load in this bench, against the
8.595 mW of the tile's own sign-off run, which sign-off also counts for each
tile in the top's 95.5 mW. With the memories at 2 mW each, full load comes
to 106.493 mW, and the IR target to 133.116 mW at 1.25 times. The tile is
taken at 12.588 mW, 1.25 times its busiest copy. Sign-off's drops scaled
linearly to these powers are listed below.

=====  ====  =============  ================  ======
Level  Rail  Sign-off drop  Scaled to target  Budget
=====  ====  =============  ================  ======
tile   VSS   0.259 %        0.379 %           0.75 %
top    VDD   1.101 %        1.535 %           2.25 %
top    VSS   1.588 %        2.213 %           2.25 %
both   VSS   1.846 %        2.592 %           3.00 %
=====  ====  =============  ================  ======

The top's VSS keeps 0.04 % of its share at the target power. The scaling
takes the current to spread as in sign-off, where each tile drew 8.595 mW.

The check's bad input (the tile's clock gates held open, synthesized
netlists) was run again by hand with the new script into
``build/checks-power/bad`` and still failed with exit 1 (idle 55.29 %,
partial 66.51 %) after 242 seconds. The table script ended with exit 2 on a
log without one figure, on a log without parasitics and on a specification
without the budget split.

Not measured
============

The items below were not measured.

- Glitch power, because the activity comes from runs without cell delays.
- The memories' access power. The model's figure of 0.129 mW per memory is
  leakage alone, in every workload.
- The activity of the block's 766 ports, which the bench records only inside
  the block.
- The IR drop at the target power, which was scaled and not analysed.
- Power at the SS and FF corners.
