.. ============================================================================
.. r45_cycle_figures.rst - cycle figures of the documents, measured
.. ============================================================================

==================================================
r45: Cycle figures of the documents, measured
==================================================

1 Cause
=======

The specification gave the array time of a four-iteration peak as at most
3,354 cycles at four lanes, built from a solve of at most 78 cycles and a
handshake allowance of 8 cycles per peak. A steady stream of two-target
peaks with limit 4 and threshold 0 runs slower than that: its peaks start
3,356 cycles apart. The solve figure came from the fitter's unit bench,
which counts from the clock edge that takes the result strobe, and the
table left out the cycle in which the array controller takes each request.
The throughput quoted as the block's, 39,811 peaks per second, is the mean
of the testbench's workload, in which one of the ten measured peaks falls
back to one target, and the latency at an idle block was one peak of one
test. Several port rules of the interface were also found unstated or
wrong (STATUS bit 0 after a core reset, the code of a diverged peak, the
edge at which ``snap_tready`` rises).

2 Run
=====

The RTL of commit 17d3d99 was built as the sign-off command builds its
testbench, with the same simulator and options, for ``LANES`` = 3, 4 and 6
(the parameter set in a copy of the top level). Two monitors, bound into
the top level for this run only and not kept in the repository, printed the
cycle of each peak start, result strobe, seed hand-over, iteration request
and take, result and record, every change of ``snap_tready``, and after
each reset pin the edges at which the core's reset state, STATUS bit 1 and
the ``snap_tready`` flop change. The locked testbench ran unchanged on the
following inputs:

- ``+test=workload`` on the shared test cases, at each lane count, and at
  6.667 ns at four lanes.
- ``+test=workload`` and ``+test=banks_full`` on a case file that holds
  only the two-target cases 5 to 12, written from ``tests/cases/cases.hex``
  by keeping those blocks.
- ``+test=banks_full`` on a case file of one case, for each of the cases 5
  to 12, 16, 18 to 21 and 23, at each lane count.
- ``+test=core_reset``, ``+test=reg_reset`` and ``+test=test_mode`` at 16
  phases of ``clk_reg`` (0 to 19.5 ns) at 7.5 and 6.667 ns, and
  ``+test=malformed``.

All 150 runs ended with ``BENCH PASS``. The testbench's own lines for the
two-target stream at four lanes read::

    FIGURE peak_cycles 3357
    FIGURE peaks_per_s 39730
    one peak takes 3638 cycles from its last sample to its last record

Its figure is the mean spacing of the last records of ten peaks, which the
last peak of the run stretches by one cycle. The spacing of peak starts is
3,356 cycles for every peak.

3 Results
=========

The schedule is given in the following table. Cycles are counted from the
cycle of one event to the first cycle of the next.

=============================================  =======  =======  =======
Measured (cycles)                              3 lanes  4 lanes  6 lanes
=============================================  =======  =======  =======
Peak start to last chirp-z result strobe       1,544    1,032    776
Last chirp-z strobe to seeds                   5        8        8
Seeds to first request, request to take        1, 1     1, 1     1, 1
Solve, two targets                             75       79       75
Solve, one target                              41       45       41
Take to take, iterations 1 to 3                852      600      596
Last take to next peak start                   770      514      514
Peak start spacing, two-target stream          4,877    3,356    3,088
Workload mean, shared cases (testbench)        4,871    3,350    3,082
Idle latency, two records                      5,154    3,638    3,366
Idle latency, one record                       5,022    3,506    3,234
Result after the last strobe, two targets      265      269      265
=============================================  =======  =======  =======

Every two-target case took the same idle latency, and every solve of two
targets took exactly its figure. In the workload, peaks 5 to 13 (cases 4
to 12) step two tones in every iteration, and peak 14 (case 13, two tones
0.3 bin apart at amplitude ratio 0.25) merged in its second iteration and
ran two solves of one target, 68 cycles less. At 6.667 ns the workload read
44,778 peaks per second and the two-target stream 44,687 (by the
last-record spacing), where 3,356 cycles give 44,694.

The reset figures are given in the following table, over the 32
combinations of phase and period of each test.

==============================================  ============================
Measured                                        Result
==============================================  ============================
``snap_tready`` flop to 1, ``clk_core`` edge    35, and 33 with ``test_mode``
after ``rst_core_n`` rises                      at 1, in every run
Core reset state released, ``clk_core`` edge    11, and 9 with ``test_mode``
Reset state seen by the register side           4th to 6th ``clk_reg`` edge,
                                                75.6 to 117.9 ns after the pin
STATUS bit 1 clear, ``clk_reg`` edges after     14 to 17 (core pin), 12 to 15
the later of the pins and the last write        (register pin), 5 to 10
                                                (write)
``snap_tready`` after the last record of a      the next ``clk_core`` edge, 8
held packet is accepted, banks full             of 8
ERRORS event of a packet without its            2 cycles after the 256th
``snap_tlast``                                  sample, in each of 2
==============================================  ============================

The bound of the 7th ``clk_reg`` edge for STATUS bit 0 is derived: the
reset state is released at the 11th ``clk_core`` edge, no later than
82.5 ns after the pin, or 90 ns if the pin's own synchronizer takes one
edge more, and the register side's two-stage synchronizer shows it at the
second ``clk_reg`` edge after the first one that follows. The start-up
ends at the 35th ``clk_core`` edge, at most 262.5 ns after the pin, and
STATUS bit 1 cleared no earlier than 280 ns (7.5 ns) and 260 ns (6.667 ns)
after a core pin in these runs.

4 Fix
=====

The documents were corrected to these figures: the specification's cycle
budget (section 3.3) with the table's rows rederived for three, four and
six lanes, the overview table and the 150 MHz grade's throughput (section
10), and the workload's mix named wherever its mean is quoted; the
numerics' solve and result figures with their way of counting (section
5.8) and the order of the stop rules and the weak tone's step (section
5.7); in the interface the code of a diverged peak, STATUS bits 0 and 1
after the resets, the iterations with threshold 0, the edge of
``snap_tready`` after a core reset and after a place frees, the cycle of
the error of a packet without ``snap_tlast``, the read data at a change,
and events before a register reset. No design, constraint or flow file
changed, and no layout was built.

The main figures before and after are given in the following table.

========================================  ======================  ======================
Figure                                    Before                  After
========================================  ======================  ======================
Solve, four lanes / three or six          at most 78 / 74         at most 79 / 75
Array time per peak, 3 / 4 / 6 lanes      4,878 / 3,354 / 3,086   4,880 / 3,356 / 3,088
Peaks per second at 7.5 ns, 4 lanes       39,754 (table),         39,730, two-target
                                          39,811 (workload)       stream; 39,811 on the
                                                                  workload's mix
Peaks per second at 6.667 ns              44,778 (workload)       44,694, two-target
                                                                  stream; 44,778 on the
                                                                  workload's mix
Idle latency, four lanes                  3,472, one peak of one  at most 3,638, two
                                          test                    targets
Result after the last strobe              268                     269, counted from the
                                                                  strobe's cycle
========================================  ======================  ======================

5 Not checked
=============

- The monitors and the case subsets stood outside the repository, so the
  run cannot be repeated from a checkout alone. The testbench's own figures
  of the two-target stream can, with a case file of cases 5 to 12.
- Three and six lanes are RTL builds only, as in the sizing of section 2.
- The bound on STATUS bit 0 and the order of bit 1 against the end of the
  start-up rest on the RTL's structure and on 96 reset runs, not on a proof.
- Only limit 4 was measured. By the table, each further iteration of two
  targets adds 600 cycles at four lanes.

6 Correction
============

The idle latencies of the table at three lanes are the testbench's own
figure, the time from its last sample to its last record divided by the
period and rounded. Counted by the monitor from the ``clk_core`` edge that
takes the last sample to the edge that takes the last record, the same logs
give 5,155 cycles for every two-target case and 5,023 for the one-record
case at three lanes, and 3,638 and 3,366 at four and six lanes as in the
table. The specification, section 3.3, gives 5,155. It no longer gives a
figure for a peak with one record, since only one such case was measured:
it states that a peak that falls back to one target stays within the
two-target bound.
