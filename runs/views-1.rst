=====================================================
views-1: hand-off views of both levels from closure-2
=====================================================

``make views`` ran on the build of closure-2, the final layouts of commit
8d7667c at both levels, with the rules of the hand-off views, the
stand-alone SDC and their checks in the working tree. It started at 13:11
UTC and took 15 minutes 40 seconds. No layout stage ran again, because every
content stamp matched. The run wrote the top's Liberty views, LEF and SPEF in
one session per corner, copied the tile's views and both levels' GDS and
netlists, and wrote twelve stand-alone SDC files, one for each level, mode
and corner. The layout tool and the timers ran with 8 threads, the default
of the tool settings since commit d004e2e, where 4 had been intended.

Stand-alone SDC
===============

Each SDC file was written in OpenROAD from the mode's committed constraints
on the final DEF with sign-off's extracted parasitics and the clock tree
propagated. The reference registers of the functional mode are listed below
(ps). They are the registers named in sign-off's constraints as read at
every corner of both levels.

==========  ======  ==========================================  ======  ======  ======
Level       Corner  Reference register (clk)                    Early   Late    Mean
==========  ======  ==========================================  ======  ======  ======
tsort       SS      u_regs.deq_count[3][15]                     378.34  442.55  410.44
tsort       TT      u_regs.enq_count[0][31]                     290.87  339.63  315.25
tsort       FF      u_regs.refill_count[0][16]                  242.83  281.03  261.93
tsort_tile  SS      g_entry[19].u_entry.data[1]                 155.62  192.83  174.22
tsort_tile  TT      g_entry[73].u_entry.data[24]                112.73  139.21  125.97
tsort_tile  FF      g_entry[3].u_entry.data[27]                 89.75   110.05  99.90
==========  ======  ==========================================  ======  ======  ======

For ``hclk`` the top's registers are ``u_ahb.ahb_hrdata[25]``,
``u_ahb.ahb_hrdata[9]`` and ``u_ahb.word_q[5]`` at SS, TT and FF, with a mean
of 89.97, 64.60 and 50.74 ps.

An earlier ``make views`` of the same layouts (20 minutes, 4 threads) had
written the same reference registers and values. Four of its files were
timed in OpenROAD on the same layout against the committed constraints,
port by port, with the results below.

================  ======  ==================  ===========  ==========
Level, mode       Corner  Largest difference  Worst setup  Worst hold
================  ======  ==================  ===========  ==========
tsort, func       SS      0.005 ps            +59.45 ps    +12.18 ps
tsort, func       FF      0.004 ps            +247.10 ps   +3.95 ps
tsort, shift      SS      0.004 ps            +3885.16 ps  +37.92 ps
tsort_tile, func  FF      0.003 ps            +263.29 ps   +3.74 ps
================  ======  ==================  ===========  ==========

The worst slacks agree with closure-2's sign-off (+59.5 ps setup at SS,
+3.9 ps and +3.7 ps hold at FF).

Two other timers were tried first. The layout tool times an output delay
that has a reference pin against the register's early arrival and credits
reconvergence, where OpenROAD takes the late one. At the top's
``scan_out[50]`` it read 246.63 ps of setup slack under the committed
constraints at SS, and OpenROAD 296.32 ps. OpenSTA alone, without the
layout database, counts the clock pins of the eight tiles and eight bin
memories into the mean and chose ``u_regs.refill_count[0][13]`` at SS, 0.40
ps earlier in its late arrival than sign-off's register.

Read-back
=========

The pin check and the read-back ran at 13:07 UTC for 3 minutes 28 seconds,
with 8 threads, on the views of that earlier run. Every Liberty view agreed with its LEF and
netlist: 766 signal pins (395 in, 371 out) and 2 supply pins at the top, 132
(48 in, 84 out) and 2 at the tile, at all three corners. The worst slacks of
each level's Liberty view read as a black box with its SDC files in OpenSTA
are listed below. Every session passed.

==========  =====  ======  =================================  ===============================
Level       Mode   Corner  Worst setup                        Worst hold
==========  =====  ======  =================================  ===============================
tsort       func   slow    +48.90 ps, ``deq_ready[7]``        +10.38 ps, ``ahb_hwrite``
tsort       func   typ     +192.51 ps, ``deq_ready[0]``       +5.73 ps, ``ahb_hwrite``
tsort       func   fast    +259.73 ps, ``deq_ready[0]``       +2.83 ps, ``ahb_hwrite``
tsort       shift  slow    +4407.63 ps, ``deq_ready[7]``      +10.33 ps, ``ahb_hwrite``
tsort       shift  typ     +4556.72 ps, ``deq_ready[0]``      +5.77 ps, ``ahb_hwrite``
tsort       shift  fast    +4626.37 ps, ``deq_ready[0]``      +3.93 ps, ``ahb_hwrite``
tsort_tile  func   slow    +113.71 ps, ``head_valid``         +21.79 ps, ``ins_data[20]``
tsort_tile  func   typ     +208.90 ps, ``head_valid``         +12.13 ps, ``scan_in[6]``
tsort_tile  func   fast    +260.86 ps, ``head_valid``         +3.10 ps, ``scan_in[6]``
tsort_tile  shift  slow    +4509.27 ps, ``rst_n``             +34.65 ps, ``ins_data[20]``
tsort_tile  shift  typ     +4648.62 ps, ``rst_n``             +21.17 ps, ``scan_in[6]``
tsort_tile  shift  fast    +4728.04 ps, ``rst_n``             +8.88 ps, ``scan_in[6]``
==========  =====  ======  =================================  ===============================

At the top 737 of the 766 ports are timed, 2 are clocks, 2 are held by case
analysis and 25 are the unread ``ahb_hwdata[31:8]`` and ``ahb_htrans[0]``.
The tile's Liberty views are characterized on the view step's own
extraction, so their port slacks differ from flat timing by a few
picoseconds.

``make check-views-bad`` passed. The pin check failed on the tile's slow
view with ``ins_valid`` made an output, and the read-back failed on the
tile's functional SDC at SS without the head outputs' delays:

.. code-block:: text

   tsort_tile_slow.lib: ins_valid is output, the netlist has input
   FAIL view pins tsort_tile: mismatches 1 among tsort_tile_slow.lib, ...
   port head_valid (output) has no constrained path
   FAIL views tsort_tile func slow: findings 33

Top rebuilt during the check
============================

Commit fcb50c1 changed the top's grid settings at 13:19, while ``make
views`` ran. The following ``make -k check-views`` depended on the views'
files, so it laid out the top again from floorplan to final with the new
settings, wrote its views and SDC files once more against closure-2's
parasitics and failed the top's read-back with hold at -62.17 ps
(``enq_data[48]``, SS). The session log held 3,165 warnings of SPEF nets
and pins not found in the layout. The build's top layout is now that of
fcb50c1, beside closure-2's top GDS and sign-off. The top's files of that
run were deleted from ``build/views``.

The checks now read ``build/views`` as it stands and build nothing. The SDC
rule stops on sign-off parasitics older than the layout's DEF, and on any
SPEF net or pin that the layout lacks; the second test matched 3,165 lines
of the failed session's log. Neither stop was run through make. With the
checks changed, the tile's pin check, its functional read-back at slow and
``make check-views-bad`` passed again with 4 threads.

Open
====

In the shift mode, OpenROAD and OpenSTA stop the clock at every clock gate
whose ``SE`` pin is held at 1 by case analysis, and ``check_setup`` then
lists the registers behind those gates as unclocked. The shift files
therefore count from ungated registers (tile ``u_input.g_copy[3].valid_q``,
late 195.59 ps at SS; top ``g_group[2].u_lane.u_refill.refill_valid``, late
458.82 ps at SS), where sign-off's constraints as read name the functional
registers. The cause was not found.

In the functional mode ``check_setup`` reports ``rst_n`` and ``hrst_n``
without an input delay, flat as well as on the views. They are bounded by
``set_max_delay`` alone, so the read-back leaves that list out and takes
them as timed by their paths. The views were not regenerated from the
rebuilt top.
