===================================================
mbist-1: the memory self-test on the final netlists
===================================================

Sign-off's bench runs ``test=mbist`` on the RTL of ``tsort``, and its
gate-level check runs the same test on the synthesized and the final
netlist, each from four start states of the registers (all ones and three
random seeds). The logs of run closure-2 (commit 8d7667c) were read for this
record. The logs of run release-1 (commit fcb50c1, the top's final netlist
of release 1.0) hold the same MBIST, cycle and verdict lines in every run of
both netlists and of the RTL. The length of one test was counted from the
MBIST controller's RTL and then measured in the RTL bench with a probe on
the controller's busy flag.

Sequence
========

The controller runs the steps of the Jolieta-TSORT Interface Specification,
section 8, on all eight memories at once. M0 to M5 are March C-, and M6 to
M10 write through the mask and read the result. A step of one operation
issues one word a cycle. A step of two runs its second operation one word
behind the first on the other port, so that no word is read and written in
the same cycle, and takes one cycle more. A last step of two cycles drains
the final read and its compare before ``busy`` falls. The steps and their
cycles are listed below.

=======  =====  ============================================================  ======
Step     Order  Operations                                                    Cycles
=======  =====  ============================================================  ======
M0       up     write 0                                                       128
M1       up     read 0, write 1                                               129
M2       up     read 1, write 0                                               129
M3       down   read 0, write 1                                               129
M4       down   read 1, write 0                                               129
M5       up     read 0                                                        128
M6       up     write 1 with the low half enabled, read 0x00000000FFFFFFFF    129
M7       up     write 0 with no bit enabled, read 0x00000000FFFFFFFF          129
M8       up     write 1 with the high half enabled, read all ones             129
M9       up     write 0 with the high half enabled, read 0x00000000FFFFFFFF   129
M10      up     write 0 with the low half enabled, read 0                     129
drain    --     last compare                                                  2
total                                                                         1,419
=======  =====  ============================================================  ======

A full test therefore keeps MBIST busy for 1,419 ``clk`` cycles, 1,773.75 ns
at 800 MHz.

Results
=======

Every run passed. The bench starts MBIST four times: on fault-free memories,
with one cell of group 2's memory stuck at 1 (word 77, bit 40), with bit 0 of
group 5's write mask stuck enabled, and with a cell of group 2 stuck at 0
(word 77, bit 3) together with mask bit 45 of group 5 stuck enabled. The
faults are injected in the project's model of the memory. ``MBIST_STATUS``
then shows ``done`` in bit 1 and one fail bit per memory in bits 15:8, so
0x04 names group 2 and 0x20 group 5. The bench fails a run whose fail bits
differ from the expected ones, or whose fault-free test made fewer than
2,048 reads.

The RTL bench logged the lines below.

.. code-block:: text

   test mbist, seed 1, clk 1.250 ns, hclk 2.504 ns
   MBIST fault-free: status 0x00000002
   MBIST with a cell stuck at 1: status 0x00000402
   MBIST with mask bit 0 stuck enabled: status 0x00002002
   MBIST with a cell stuck at 0 and mask bit 45 stuck enabled: status 0x00002402
   FIGURE cycles 6523
   BENCH PASS

The synthesized netlist, started from random registers with seed 1, logged
the lines below.

.. code-block:: text

   group 2 memory: tsort_tb.dut.u_g_group[2].u_lane.u_sram.u_macro
   group 5 memory: tsort_tb.dut.u_g_group[5].u_lane.u_sram.u_macro
   MBIST fault-free: status 0x00000002
   MBIST with a cell stuck at 1: status 0x00000402
   MBIST with mask bit 0 stuck enabled: status 0x00002002
   MBIST with a cell stuck at 0 and mask bit 45 stuck enabled: status 0x00002402
   FIGURE cycles 6523
   BENCH PASS

The final netlist, started from random registers with seed 1, logged the
lines below.

.. code-block:: text

   group 2 memory: tsort_tb.dut.u_g_group[2].u_lane.u_sram.u_macro
   group 5 memory: tsort_tb.dut.u_g_group[5].u_lane.u_sram.u_macro
   MBIST fault-free: status 0x00000002
   MBIST with a cell stuck at 1: status 0x00000402
   MBIST with mask bit 0 stuck enabled: status 0x00002002
   MBIST with a cell stuck at 0 and mask bit 45 stuck enabled: status 0x00002402
   FIGURE cycles 6523
   BENCH PASS

The nine runs are summarized below.

===========  ========================  ==========  ==========  ==========  ==========  ======
Netlist      Start states              Fault-free  Cell at 1   Mask bit 0  Both        Cycles
===========  ========================  ==========  ==========  ==========  ==========  ======
RTL          bench seed 1              0x00000002  0x00000402  0x00002002  0x00002402  6,523
synthesized  ones, seeds 1, 2 and 3    0x00000002  0x00000402  0x00002002  0x00002402  6,523
final        ones, seeds 1, 2 and 3    0x00000002  0x00000402  0x00002002  0x00002402  6,523
===========  ========================  ==========  ==========  ==========  ==========  ======

Sign-off's gate-level check reads ``final/test=mbist`` and
``synth/test=mbist`` as passing from seed1, seed2, seed3 and ones.

Length
======

The logs hold the length of a whole run, not of one test. Each of the nine
runs took 6,523 ``clk`` cycles, about 8.15 us (the simulator reported its
finish at 8 us), with four tests, the register accesses around them, a
poll of ``MBIST_STATUS`` every 100 cycles and the search for each group's
memory. Four tests of 1,419 cycles take
5,676 of them.

A probe bound to ``tsort`` in the RTL bench (seed 1, ``test=mbist``,
1.25 ns), run in the simulator outside the repository, printed the lines
below for the first test.

.. code-block:: text

   PROBE 552.502 ns MBIST_CONTROL write, address phase
   PROBE 561.875 ns start sampled, 9.373 ns after the address phase
   PROBE 563.125 ns busy seen high
   PROBE 2336.875 ns busy seen low after 1419 cycles, done 1

Each of the four tests kept ``busy`` high for 1,419 cycles, 1,773.75 ns, as
counted from the RTL, and the start reached the core 8.9 to 9.6 ns after the
address phase of the register write. The tests started 1,882.5 ns apart,
1,506 cycles with the polling. The bench's own lines and its 6,523 cycles
matched sign-off's RTL run.

Not checked
===========

The test's length was measured on the RTL only. The netlist runs read the
same statuses in the same 6,523 cycles, but they hold no probe and run
without cell delays, so their timing rests on static timing. The faults are
those of the bench, in the project's model of the memory. Coupling and
address faults, and faults of the macro's own periphery, were not injected.
