..
   ============================================================================
   specification.rst - specification of the Maglic-PRF peak refiner
   ============================================================================

===========================================
Maglic-PRF Range Peak Refiner Specification
===========================================

1 Design
========

Maglic-PRF is the super-resolution range peak refiner of a corner-radar
detection processor. The detection chain often reports two closely spaced
targets, such as a pedestrian beside a parked car, as one range-Doppler peak.
For every peak that the CFAR neighbor flags, the gather unit sends a
descriptor and a 256-sample Doppler-compensated fast-time snapshot. The block
stores the snapshot in one of eight SRAM banks, evaluates a zoom chirp-z
transform around the coarse range bin, fits two tones to the snapshot by
Newton steps and emits one or two 64-bit target records with range,
amplitude, phase and a quality code.

The block is one flat level, ``maglic_prf``, in IHP SG13G2. A hardened
partition for the correlator lanes was considered and rejected. The block lays
out flat in minutes, and a partition boundary would cut the 256-bit read buses
and the sample broadcast, which both cross the whole outline. The timing of the
level is therefore its flat timing.

1.1 Main figures
----------------

The main figures of the block are given in the following table.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Process                     IHP SG13G2, signals on Metal1 to Metal5
Level                       ``maglic_prf``, flat, ``maglic_prf_150`` for
                            the 150 MHz grade (section 10), and
                            ``maglic_prf_rect`` for the derivative in a
                            rectangle (section 13)
Core clock                  ``clk_core``, 133.3 MHz (7.5 ns), or 150 MHz
                            (6.667 ns) in the 150 MHz grade
Register clock              ``clk_reg``, 50 MHz (20 ns), asynchronous to the core
Scan shift clock            25 MHz on both clock pins
Logic cells                 33,560 at four lanes after synthesis (section 2)
Placed cells                38,470 with buffers, ties and repair (run r08)
Memories                    8 x RM_IHPSG13_1P_256x32_c2_bm_bist, one per bank
Correlator lanes            ``LANES`` = 4, by the sizing rule of section 2
Throughput                  39,730 two-target four-iteration peaks per
                            second, 44,694 in the 150 MHz grade (section 3.3)
Outline                     L-shaped, S = 1,498.56 um, frozen in run r13
                            (section 7.1); the derivative's rectangle
                            1,853.76 x 899.64 um, frozen in run r35
Supply grid                 Metal5 and TopMetal1, TopMetal2 left to the chip
Revisions                   base, and clip marking made in metal and vias
                            on the base's spare cells (section 9), in each
                            speed grade
==========================  ====================================================

1.2 Targets
-----------

The block is signed off against the targets in the following table. The port
budgets are external delays counted from the mean clock arrival at the port
registers.

===============================  ===============================================
Target                           Value
===============================  ===============================================
Setup and hold corner            slow, 1.08 V, 125 C, with 5% OCV
Additional hold corner           fast, 1.32 V, -40 C, with 5% OCV
Setup uncertainty                0.22 ns on ``clk_core``, 0.6 ns on ``clk_reg``
Hold uncertainty                 0.05 ns on both clocks
Snapshot stream delay            3.0 ns in and out
Target stream delay              3.75 ns in and out
Register port delay              9.0 ns in and out
Utilization                      53% of the area free of macros and halos
Static IR drop                   3% per rail, block share
Global routing                   no overflow in the channels between SRAMs
Throughput                       39,000 peaks per second (four lanes,
                                 four iterations), 44,100 in the 150 MHz
                                 grade
===============================  ===============================================

1.3 Data flow
-------------

A peak moves through the block in the following order. ``prf_ingress``
receives the packet, takes a free bank and writes the 256 samples into it at
one per cycle. When the packet is complete, the bank number, the coarse bin and
the peak tag enter the ready queue. ``prf_array_ctrl`` takes the peak from the
queue and runs passes over its bank. In each pass the bank is read from address
0 to 255, ``prf_select`` broadcasts every sample to all lanes, and each
``prf_lane`` correlates the snapshot with its own phasor. ``prf_zoom`` turns the
results of the chirp-z passes into seeds for two tone frequencies. ``prf_fit``
then requests Newton iterations, each of which is one or more passes, until it
stops. ``prf_format`` turns the fit into one or two records on the target
stream, and the bank is freed when the last record has been accepted.

All software-visible state is in ``prf_regs`` in the ``clk_reg`` domain, so a
register access never waits for the core.

2 Units
=======

The block consists of the five units of the requirements, an array
controller, a register file, and wrappers for memories, clock gates and
synchronizers. The units are given in the following table with their cell
budgets and the logic cells built at four lanes.

===================  =========================================  ============  ===========
Module               Function                                   Budget        Built
===================  =========================================  ============  ===========
``prf_ingress``      snapshot stream slave, descriptor          1,400         1,005
                     capture, free-bank list, write port,
                     ready queue
``prf_bank`` (x8)    SRAM wrapper, address and control          1,800 in all  768 in all
                     registers, read data register
``prf_select``       8:1 select of registered read data,        500           207
                     broadcast to the lane input registers
``prf_lane`` (x4)    phasor generator, complex multiplier,      5,000 each    4,697 each
                     weighting, accumulators
``prf_array_ctrl``   pass sequencer: bank, read address, lane   700           804
                     frequencies and weights
``prf_zoom``         16-point chirp-z schedule, magnitudes,     1,600         2,083
                     two-tone seeds
``prf_fit``          Newton steps on both tones, 2x2 complex    5,000         8,269
                     least squares, amplitude and phase
``prf_format``       record assembly, one-peak record buffer,   700           664
                     quality code
``prf_regs``         register file, register port, transfers    1,100         959
                     between the clock domains, counters
Top level            reset synchronizers, test enable           none          12
Total                                                           32,800        33,560
===================  =========================================  ============  ===========

Logic cells are counted after synthesis without buffers, tie cells and macros,
and synthesis keeps every register of the RTL. The fitter (8,269 cells) and
the zoom unit (2,083) are over their budgets of 5,000 and 1,600, and the array
controller is 104 cells over its 700. The lanes and the other units are under
budget, so the total exceeds the budget of 32,800 by 760 cells (2.3%).

The lane budget calls for a lean lane: a complex product with three
multipliers, weights formed by cascaded running sums instead of multipliers,
and a phasor taken from a quarter-wave table. ``LANES`` is a parameter of the
top level and no testbench overrides it. At the first synthesis the logic
cells were counted for each allowed lane count, and ``LANES`` takes the value
whose count comes nearest to 32,000 cells. The counts are given in the
following table.

=========  ===========  ====================
``LANES``  Logic cells  Difference to 32,000
=========  ===========  ====================
3          29,527       -2,473
4          33,560       +1,560
6          42,807       +10,807
=========  ===========  ====================

``LANES`` is therefore 4. Five lanes are never used because they need as
many passes per peak as four. The throughput target is stated for four lanes
(section 3.3).

2.1 Snapshot ingress
--------------------

``prf_ingress`` registers the snapshot stream at the boundary. At each
descriptor it takes the lowest-numbered free bank and writes the packet's 256
samples into it at one sample per cycle. A descriptor that is taken while no
bank is free is held until a bank frees (section 4.1). Write data passes
through one write data register, which is fed from the boundary register
through at most two logic levels in the base revision (the changed revision
adds the clip detector there, section 9.2). At the packet's ``snap_tlast`` the bank
number, the coarse bin and the peak tag enter an eight-entry ready queue.
Because the queue has as many entries as there are banks, it cannot overflow.
The per-bank state (busy flags) is kept in one place in this unit. A malformed
packet is dropped and its bank freed (section 4.1). The unit pulses one event
when a packet is queued and one when a packet is dropped.

2.2 Banks and select
--------------------

Each ``prf_bank`` holds one ``prf_sram_256x32`` with its address, write data
and enable registers. The address register takes the write address during a
write and the read address otherwise. The read data
register captures the macro output in the cycle after the read edge and is
placed within 100 um of the macro's output pins. Its clock is gated while the
bank is not read.

``prf_select`` selects one of the eight registered read words with the one-hot
bank select of the array controller, delayed to match the data, and drives the
sample to the input register of every lane.

2.3 Correlator lanes
--------------------

Each ``prf_lane`` forms, over one pass, the correlation of the snapshot (or of
a unity input) with a phasor at its own frequency, weighted by 1 or by a
linear or quadratic function of the sample index. The lane arithmetic, widths
and rounding are given in section 5. The accumulators of a weight that a pass
does not use, and every lane without a job in a pass, are clock gated. The
result registers hold the finished correlation until the next pass replaces
it.

Each lane is built only for the jobs that the pass schedule of section 3.2
gives it. Every lane takes chirp-z points, of weight C0 on the snapshot, and
Newton job j runs on lane j mod ``LANES``. The functions
``lane_max_weight`` and ``lane_takes_unity`` of ``prf_pkg`` derive from the
schedule the highest weight of each lane and whether it takes the unity
input, and a lane contains only the accumulators and the input select that
these need. The lanes at four lanes are given in the following table.

====  ===========  ==============  ===========
Lane  Newton jobs  Highest weight  Unity input
====  ===========  ==============  ===========
0     G0, W1       C1              yes
1     G1, Y2       C1              yes
2     G2, W2       C2              yes
3     Y1           C0              no
====  ===========  ==============  ===========

2.4 Array controller
--------------------

``prf_array_ctrl`` owns the array. It takes a peak from the ready queue,
latches the configuration for it, and issues the passes of the chirp-z step and
of each Newton iteration. For every sample it drives the one-hot bank select,
the read address, the first and last flags and each lane's job (enable,
frequency word, weight and input select). It raises a result strobe for one
cycle when the results of a pass are in the lane result registers.

2.5 Zoom and fit
----------------

``prf_zoom`` evaluates 16 chirp-z points across one bin either side of the
coarse bin, estimates their magnitudes and selects two seed frequencies, or one
maximum, or no signal. ``prf_fit`` takes the seeds, requests Newton iterations
from the array controller, solves for the frequency steps and the amplitudes
after each iteration and stops on the step threshold or the iteration limit. It
converts the final fit to range, amplitude and phase and holds the result until
the formatter claims it. The seed rule, the fitter's arithmetic, the
determinant floor and the one-target rule are defined in section 5.

2.6 Formatter
-------------

``prf_format`` claims a result from the fitter when its record buffer is empty.
The buffer holds one peak. The formatter places the records of the peak, lower
range first, in the output register of the target stream. When the last record
of a peak is accepted it returns the peak's bank to ``prf_ingress`` and pulses
one event per accepted record.

2.7 Register file
-----------------

``prf_regs`` holds the registers and the register port in the ``clk_reg``
domain. It sends the configuration to the core (section 6.3) and counts the
core's events (section 6.4). The registers are listed in the interface
document, *Maglic-PRF Interface*, section 5.

2.8 Wrappers
------------

Every SRAM, clock gate and synchronizer is instantiated through one of the
wrappers in the following table, so that the units contain no kit cell.

=====================  =========================================================
Wrapper                Contents
=====================  =========================================================
``prf_sram_256x32``    RM_IHPSG13_1P_256x32_c2_bm_bist with the BIST inputs and
                       ``A_BIST_EN`` at 0, ``A_DLY`` at 1 and ``A_BM`` all ones
``prf_clock_gate``     sg13g2_slgcp_1, with the test enable on its ``SCE`` input
``prf_sync``           two-stage level synchronizer (``meta_q``, ``sync_q``),
                       cleared to 0 by its reset
``prf_reset_sync``     two-stage reset synchronizer, asserted at once and
                       released on the second edge, follows its reset pin
                       while ``test_mode`` is 1
=====================  =========================================================

The package ``prf_pkg`` holds the constants that the units share, such as the
lane latency, the chirp-z offsets and the register reset values, and the
functions that derive the build of each lane from the pass schedule.

3 Array
=======

3.1 Pipeline
------------

A pass reads one bank from address 0 to 255 at one sample per cycle. The
latency through the array is fixed. Cycle t is the cycle in which the array
controller's read registers hold a sample's bank select, address and lane
jobs. The register stages of one sample are given in the following table.

================  ==============================================================
Cycle             Stage
================  ==============================================================
t                 array controller: bank select, read address n, first and
                  last flags, lane jobs
t+1               bank address and enable registers hold n
t+2               the SRAM samples the address at the edge that opens t+2, and
                  its output settles within t+2
t+3               bank read data register holds x[n], the select muxes it
t+4               lane input register holds x[n]
t_last+8          lane result registers hold the correlation of the pass, and
                  the result strobe is high for one cycle
================  ==============================================================

The read data is thus registered at the macro, and the select and broadcast
reach the lane input registers in the next cycle, three cycles after the bank
address register. The lane latency (``LANE_LATENCY``) is 8 cycles from cycle t
of the last sample to the result strobe.

Passes on one bank run back to back. The first sample of a pass may follow the
last sample of the previous pass in the next cycle, and the first flag, which
travels down the pipeline with the sample, restarts the accumulators without a
bubble. The frequencies and weights of the next pass travel with its samples in
the same way. Lane results stay unchanged until the next pass replaces them, at
least 256 cycles later.

3.2 Pass schedule
-----------------

Frequencies are given as the 24-bit frequency word F of section 5, in units of
2\ :sup:`-16` bin, and taken modulo 2\ :sup:`24`.

The chirp-z step evaluates 16 points around the coarse bin b. Point i (0 to 15)
has the frequency F\ :sub:`i` = b x 65,536 + round(65,536 x (2i/15 - 1)), so
the points span b - 1 to b + 1 in steps of 2/15 bin. Point i runs in pass
floor(i / ``LANES``) on lane i mod ``LANES``, with weight C0 on the snapshot. The
step takes ceil(16 / ``LANES``) passes, and lanes without a point are disabled
in the last pass.

A Newton iteration at the tone frequencies F1 and F2 needs seven correlations.
With D = F2 - F1, job j runs in pass floor(j / ``LANES``) on lane
j mod ``LANES``, as given in the following table. At four lanes an iteration has
two passes and eight slots, and slot 7 is idle with its lane gated.

====  ======  ==========  ===========  ==============
Slot  Name    Input       Frequency    Weight
====  ======  ==========  ===========  ==============
0     G0      unity       D            C0
1     G1      unity       D            C1
2     G2      unity       D            C2
3     Y1      snapshot    F1           C0
4     W1      snapshot    F1           C1
5     Y2      snapshot    F2           C0
6     W2      snapshot    F2           C1
7     none    none        none         lane gated
====  ======  ==========  ===========  ==============

C0 is the plain sum over the pass, and C1 and C2 are the first and second
running-sum weights of section 5, which are linear and quadratic in the sample
index. An iteration takes ceil(7 / ``LANES``) passes.

3.3 Cycle budget
----------------

The fitter's solve between two iterations (Newton step, 2x2 complex solve and
stop test) runs from the result strobe of the iteration's last pass to its
next iteration request. Its budget was 64 cycles. The request comes at most
79 cycles after the strobe at four lanes and 75 at three or six (section 5.8),
and the array controller takes it in the following cycle. The seeds are ready
at most 8 cycles after the result strobe of the last chirp-z pass
(section 5.3), and the first iteration request follows them by one cycle.

The fitter knows by its count whether an iteration is the last one, so the
array controller takes the next peak as soon as the last iteration's passes
have been issued. The last iteration's fill and solve, the conversion to
range, amplitude and phase, and the record assembly then overlap the next
peak's chirp-z passes. The result is ready at most 269 cycles after the
result strobe of the last pass, well within the 1,024 cycles of chirp-z
passes at four lanes (768 at six).

The array time of a four-iteration peak that fits two targets in every
iteration, in a steady stream of such peaks, is derived in the following
table for each lane count. Each of the first three iterations takes
ceil(7/LANES) x 256 cycles of passes, 8 cycles of fill, the solve and 1 cycle
in which the array controller takes the request. The next peak starts 2
cycles after the passes of the last iteration.

=============================================  =======  =======  =======
Step (cycles)                                  3 lanes  4 lanes  6 lanes
=============================================  =======  =======  =======
Chirp-z passes, ceil(16/LANES) x 256           1,536    1,024    768
Fill to the last chirp-z result                8        8        8
Seed selection                                 8        8        8
First iteration request and take               2        2        2
Iterations 1 to 3, passes, fill, solve, take   2,556    1,800    1,788
Passes of iteration 4 and change of peak       770      514      514
Array time per peak                            4,880    3,356    3,088
Peaks per second at 7.5 ns                     27,322   39,730   43,178
=============================================  =======  =======  =======

At four lanes a peak holds the array for at most 3,356 cycles, within the
requirement's 3,400. A stream of two-target four-iteration peaks therefore
runs at 39,730 peaks per second at 7.5 ns, above the target of 39,000, and at
44,694 at 6.667 ns, above the 150 MHz grade's 44,100 (section 10). In the
testbench these peaks start exactly 3,356 cycles apart at four lanes, 3,088
at six and 4,877 at three, where the seeds take 5 cycles (run r45). A solve
in which the fit holds one target takes 45 cycles at four lanes, so a peak
that falls back to one target holds the array for less. Each cycle by which
the solve exceeds its budget of 64 costs three cycles per four-iteration
peak, so the solve of 79 cycles costs 45. The fallback for a slow solve,
interleaving the passes of two peaks, is therefore not built.

The testbench's workload run (``+test=workload``) sends the shared test
cases 0 to 13 with limit 4 and threshold 0 and takes the mean over ten peaks
after four of warm-up. Nine of these step two tones in all four iterations,
and one (case 13, two tones 0.3 bin apart at an amplitude ratio of 0.25)
falls back to one target in its second iteration. This mix gives a mean of
3,350 cycles per peak, 39,811 peaks per second at 7.5 ns and 44,778 at
6.667 ns, which are the figures that the sign-off command reports.

A single peak that arrives at an idle block has no following peak to overlap
its last solve and conversion. A two-target four-iteration peak then takes at
most 3,638 cycles from the ``clk_core`` edge that takes its last sample to
the edge that takes its last record at four lanes (3,366 at six and 5,155 at
three), with ``tgt_tready`` held high. Every two-target case of the shared
test cases took exactly this time in the testbench (``+test=banks_full``,
run r45). A peak that falls back to one target solves for one tone from
then on, which is shorter, and sends one record, so the bound holds for
every four-iteration peak, with one record or two.

The throughput workload sets the iteration limit to 4 and the threshold to 0,
so that every peak with a signal runs exactly four iterations unless it
diverges.

4 Peak flow
===========

4.1 Intake and banks
--------------------

A snapshot packet is one descriptor beat followed by 256 sample beats, and
``snap_tlast`` marks the 256th sample. The descriptor carries the coarse range
bin and an 8-bit peak tag. The bit layouts are given in *Maglic-PRF
Interface*, section 2.

At each descriptor ``prf_ingress`` takes the lowest-numbered free bank. A
descriptor that is taken while no bank is free is held, and ``snap_tready``
stays low after it until a bank frees. Its samples then follow into that bank.
A packet whose ``snap_tlast`` comes before the 256th sample, or is missing on
it, is dropped. Its bank is freed, one error is counted, and the following
beats are discarded up to and including the next ``snap_tlast``.

The bank number travels with the peak through the queue, the array, the fitter
and the formatter. A bank is freed only when its peak's last record has been
accepted on the target stream, when its packet is dropped, or by a core reset.
A bank therefore identifies its peak until the peak has left the block, and a
bank is never written while it is read.

``snap_tready`` comes from a flop, so when it is set for a cycle the block
cannot know whether the beat of that cycle will be a descriptor or a sample.
It is high through the samples of a packet and falls only while the next beat
may be a descriptor and no bank is free for it. This keeps the packet that
takes the last bank from ever stalling. A descriptor that directly follows
that packet's ``snap_tlast`` is still taken, because ready was already set
for its cycle, and it is then held as described above.

4.2 Processing of a peak
------------------------

The array controller takes the peak at the head of the ready queue when the
array is free and the fitter holds no unclaimed result. At that moment it
latches the configuration word (section 4.3). The peak then owns the array
until the passes of its last iteration have been issued, or until the zoom
unit or the fitter reports that no more passes are needed.

The chirp-z passes run first. From their results the zoom unit selects the
seeds or finds no signal. A peak with no signal needs no iteration and gives
one record with the "no signal" code. An all-zero snapshot, which the late
change makes an operating case, is such a peak. Otherwise the fitter requests
Newton iterations. It stops when both frequency steps fall below the threshold
or when the iteration count reaches the effective limit. The effective limit
is the limit field for values 1 to 8, and 8 for the values 0 and 9 to 15. The
stop test is count >= limit.

The fitter then converts the fit and holds the result until the formatter
claims it. The formatter emits one record, or two records with the lower range
first, and ``tgt_tlast`` on the last record of the peak.

4.3 Configuration take-up
-------------------------

The core receives the iteration limit and the step threshold together, as one
20-bit word, by the transfer of section 6.3. The array controller copies the
latest received word when a peak leaves the ready queue, and the copy travels
with the peak to the zoom unit and the fitter. A peak therefore runs with
exactly one word from start to end and never with mixed settings. A word
received during a peak takes effect with the next peak that leaves the queue.

4.4 Records
-----------

A target record is 64 bits wide. It carries the peak tag of its descriptor, the
range position, amplitude and phase of one target, the quality code, a
target index, a two-target flag and the number of iterations run. Because
every record carries the peak tag, a dropped packet cannot shift the pairing of
records to peaks. One quality bit is reserved for the clip flag of the late
change and reads 0 in the base revision. The bit layout and the quality codes
are given in *Maglic-PRF Interface*, section 3.

4.5 Back-pressure
-----------------

When ``tgt_tready`` stays low, the block stalls in stages so that no finished
result is ever overwritten. The stall points, from the output backwards, are
the following:

1. The formatter holds one peak's records in its buffer and claims the next
   result only when the buffer is empty.
2. The fitter accepts seeds only when it is idle and holds no unclaimed
   result.
3. The array controller takes no peak from the ready queue while the fitter
   holds an unclaimed result or while another peak owns the array.
4. After its chirp-z passes a peak waits for the fitter's first iteration
   request. Its first Newton pass therefore waits until the previous peak's
   result has been claimed by the formatter.

The fourth point is needed because of the overlap in section 3.3. The next
peak's chirp-z passes start while the fitter still finishes the previous peak,
and without this wait the fitter could start on the next peak while its
finished result was still waiting for the formatter.

Under a long stall, one peak waits in the formatter, one in the fitter and one
in the zoom unit, and up to five complete packets wait in the ready queue.
Because banks are freed only at record acceptance, all eight banks are then in
use. ``snap_tready`` then falls at the next descriptor, or a ninth
descriptor is taken and held when it directly follows a ``snap_tlast``
(section 4.1). Throughput recovers as soon as ``tgt_tready`` returns.

.. include:: numerics.rst

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two clocks, asynchronous to each other. Their periods in each
mode and their uncertainties are given in the following table.

============  ==========  ===========  ========================
Clock         ``func``    ``shift``    Setup / hold uncertainty
============  ==========  ===========  ========================
``clk_core``  7.5 ns      40 ns        0.22 / 0.05 ns
``clk_reg``   20.0 ns     40 ns        0.60 / 0.05 ns
============  ==========  ===========  ========================

Timing uses 5% OCV at every corner, with setup and hold at slow_1p08V_125C and
hold also at fast_1p32V_m40C. The fastest SRAM view of the PDK,
fast_1p32V_m55C, is paired with the cells' fast corner.

6.2 Clock-domain crossings
--------------------------

Every signal that crosses between the two domains is listed in the following
table with its scheme.

=========================  ==================  ====================================
Signal                     Direction           Scheme
=========================  ==================  ====================================
``rst_core_n``             pin to core         reset synchronizer
``rst_reg_n``              pin to register     reset synchronizer
core reset state           core to register    two-stage synchronizer
configuration request      register to core    two-stage synchronizer
configuration acknowledge  core to register    two-stage synchronizer
configuration hold word    register to core    held while the request is open,
                                               captured on the synchronized request
event counts (3 x 3 bits)  core to register    Gray code, two-stage synchronizer
=========================  ==================  ====================================

Each crossing path is bounded to 7.5 ns without clock latency, and hold is not
checked on it, because the receiving flop is the first stage of a synchronizer
or a word that is stable while it is captured. The bound also keeps the skew
between the bits of a Gray count below one core period.

The core receives no copy of the register reset state. It needs none, because
a register reset clears only the request and leaves the hold word as it is
(section 6.3), so nothing that the core samples changes with that reset.

6.3 Configuration transfer
--------------------------

The register side keeps a 20-bit hold word, {limit, threshold}, in ``clk_reg``
flops that ``rst_reg_n`` does not clear. The hold word loads from CONFIG and
THRESHOLD only while no request is open. A request level, which ``rst_reg_n``
clears, runs a four-phase handshake with the core's acknowledge:

1. A send becomes due after a write to CONFIG or THRESHOLD, after
   ``rst_reg_n`` ends and after the core leaves reset.
2. When a send is due, no request is open and the acknowledge is low, the
   hold word loads and the request rises.
3. On a rising synchronized request while its acknowledge is low, the core
   copies the hold word into its received word and raises the acknowledge.
4. The request falls when the acknowledge is seen, and the acknowledge falls
   after the request.

The received word resets to limit 8 and threshold 16 with ``rst_core_n``. A
write during an open transfer leaves the send due, so its value follows in a
second transfer.

A register reset alone clears only the request. Because the hold word keeps
its value and does not change while a request is open, the core receives
either its previous word or the whole word being sent, and never reset values
or a word that mixes two settings. After the register reset the reset values
are sent by the normal transfer.

6.4 Event counts
----------------

The core keeps a 3-bit Gray-coded count for each event (peak queued, packet
dropped, record accepted). ``prf_regs`` synchronizes each count into the
``clk_reg`` domain and adds the modulo-8 difference from the previous value to
its 32-bit counter. A plain toggle per event would lose events, because up to
three core events can fall into one ``clk_reg`` cycle and two toggles cancel.
A count of 3 bits is enough, since fewer than eight events of one kind arrive
between two samples.

A reset of either domain alone must not add a false difference, although the
core's counts start again at 0 after a core reset while the register side
still holds the old values. During either reset, and for four ``clk_reg``
cycles after the core is seen out of reset, the previous-value flops load
without counting. The core opens the snapshot stream only after that window,
so no event of the new run is lost in it.

The count flops have no reset. A core reset leaves them unchanged, and the
start-up clears them at its sixth ``clk_core`` edge, while the core reset
state is still low. The clear therefore follows the fall of the reset state by
at least five core periods (33.3 ns at 150 MHz) and comes three periods before
its rise. The fall runs through the reset tree, which is far shorter than the
19 ns that this leaves beyond one ``clk_reg`` period and one core period of
crossing path, and the clear and the rise are both bounded to one core period.
The register side therefore takes the fall no later than the clear, whichever
edge each synchronizer takes, and the clear arrives inside the hold-off. The
synchronized counts pass one more register stage, which gives one more edge
of margin against the fall, whose path no clock bounds. After power-up the counts are
unknown until the first start-up clears them, and the register side counts
nothing before then.

The released design up to release 1.5 cleared the counts at the reset's
assertion, together with the reset state. It then depended on both
synchronizers taking the change at the same ``clk_reg`` edge, and with the
reset state taken one edge later every counter added the difference to 0 and
IRQ_STATUS was set (design review, Z1). The unit bench in
``tests/unit/regs/`` holds each synchronizer one edge late in turn.

6.5 Resets
----------

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_reg_n``,
asserted asynchronously and released through a two-stage synchronizer in its
own domain. The core keeps its reset state visible to the register side for at
least eight core cycles after release, so that a short reset pulse is still
seen there. The effect of a reset of one domain alone is given in the
following table.

==========================  ================================  ================================
Item                        ``rst_core_n`` alone              ``rst_reg_n`` alone
==========================  ================================  ================================
Snapshot stream             ``snap_tready`` low, reopens       runs on
                            after the core start-up
Target stream               ``tgt_tvalid`` low, an open        runs on
                            packet is cut without
                            ``tgt_tlast``
Queued and running peaks    dropped, every bank freed          run on
Configuration in the core   reset to limit 8, threshold 16,    kept, then the reset values
                            then the register values sent      are sent after release
                            again after release
Registers                   kept and readable, STATUS shows    reset values, ``reg_ack`` low
                            the core in reset
Counters                    hold, no false count               cleared, events during the
                                                               reset are not counted
==========================  ================================  ================================

The observable behaviour at the ports during and after each reset is given in
*Maglic-PRF Interface*, section 7.

A register that resets to 1, such as CONFIG bit 3, THRESHOLD bit 4 and their
copies in the core, is stored inverted by synthesis. It is built as a flop
that clears to 0 and holds the complement, because the kit's only flop with a
set input is a scan flop that its library bars from use.

The synchronized core reset drives about 2,500 clear pins, and the flops
without a reset take a tie. It is given buffer trees of its own at
placement, sized for fanout, slew and load (planned trees by region in the
150 MHz grade, section 10.4), and timing repair leaves them alone. Repair would otherwise treat the net as a
late data net and string chains of the smallest buffers along it, which
missed recovery by 2.6 ns in run r07.

6.6 Modes
---------

There are two sign-off modes, given in the following table.

=========  ===========  =============  ===========  ===========================
Mode       ``scan_en``  ``test_mode``  Clocks       Resets
=========  ===========  =============  ===========  ===========================
``func``   0            0              7.5, 20 ns   functional
``shift``  1            1              40 ns, both  held inactive by the tester
=========  ===========  =============  ===========  ===========================

In test, ``test_mode`` stays at 1 through shift and capture and only
``scan_en`` toggles. With ``test_mode`` at 1 every clock gate is open and each
reset synchronizer output follows its reset pin. A 0 shifted into a reset
synchronizer therefore cannot reset its domain before the capture edge.
Every clock gate takes ``scan_en | test_mode`` on its test enable.

6.7 Clock tree
--------------

``clk_core`` enters on the south edge near the middle of the southwest quadrant
and is balanced over the whole L. Leaf clusters have at most 6 sinks, below the
library's fanout limit of 8, so that any leaf can take two more flops later.
The SRAM clock pins are on a branch of their own, which arrives about 1 ns
before the register leaves, with a clock slew of at most 0.2 ns at each macro
pin. This lead gives the read path its margin and covers the macro's input hold
of 0.85 to 1.38 ns with 0.1 ns to spare. It costs the address and write data
paths about 1.2 ns of setup, which leaves them more than 4.5 ns. The exact lead
is taken from the first tree. Clock gates stop the lanes, the fitter datapath
and the read data registers of idle banks. ``clk_reg`` has a small tree of its
own beside the register file. The insertion delay is a hand-off figure.

The flow's clock tree stage builds the trees as follows. The eight SRAM clock
pins are taken off ``clk_core`` before the register trees are built and hang
on a branch of their own: an sg13g2_buf_16 at the clock port drives one
sg13g2_buf_16 beside each bank column, in the logic strip that the column
faces, and that buffer drives the column's four clock pins in its two
channels. In the 133 MHz grade an sg13g2_buf_2 ahead of the root buffer
holds the lead inside its window. The register trees are built with leaf clusters of at most 6
sinks; a clock net that drives gates, or gates and buffers, with more than 6
loads is then split into groups of at most 6, each behind a copy of its
driver. The spare flops are sinks from the start (section 9.4), so the
leaves that hold them count them within the 6. The tree aims at a clock slew
of 0.215 ns at the slow corner, and the routed repair sizes up a leaf driver
whose register pin is over 0.17 ns, both on the corner model of section
12.1 (0.2 and 0.15 ns on nominal capacitance before release 1.4, section
12.3). In the 133 MHz grade the stage then moves every clock cell (tree
buffers, clock gates and the SRAM branch) out of the stretches of rail that
are fed from one side only (section 7.5) and legalizes the clock cells
alone, with the other cells held where they stand, and the routed repair
stops a leaf driver that it moves to its loads short of such a stretch.

The tree of run r11, on extracted wires, is given in the following table
(arrivals without derates, at the register clock pins after the gates).

==============================  ===========  ===========  ===========
Figure                          slow         typical      fast
==============================  ===========  ===========  ===========
``clk_core`` insertion, mean    1.70 ns      1.10 ns      0.74 ns
``clk_core`` spread             0.86 ns      0.56 ns      0.38 ns
SRAM pin arrival                0.53-0.58    -            -
SRAM lead over the mean         1.13-1.17    0.70-0.73    0.45-0.48
SRAM pin slew, largest          0.121 ns     0.089 ns     0.068 ns
Register pin slew, largest      0.161 ns     0.134 ns     0.113 ns
``clk_reg`` insertion, mean     0.52 ns      0.34 ns      0.23 ns
Loads of a leaf, largest        6            6            6
==============================  ===========  ===========  ===========

The lead is judged at the slow corner, where the read path and the macro's
hold bind. The spread of ``clk_core`` comes from the gated branches (read
data registers, lanes and fitter words), which the tree balances coarsely;
hold on the scan paths between branches is repaired with cells. The
project's own report (``scripts/clock_report.tcl``, ``make clock-report``)
gives these figures at each corner.

6.8 Scan
--------

Full scan uses eight chains. Chains 0 to 6 carry the ``clk_core`` flops with
balanced lengths and chain 7 the ``clk_reg`` flops, so no chain mixes clocks.
Every flop is replaced by its scan equivalent right after the floorplan, and
the chains are stitched by location after global placement. No chain ends on
the first stage of a synchronizer. ``scan_en`` reaches every clock gate's test
enable through a buffer tree. In run r17 chains 0 to 2 hold 642 flops,
chains 3 to 6 hold 641 and chain 7 holds 250, with the 19 spare flops.

7 Floorplan
===========

7.1 Outline and size
--------------------

The outline is an L. Its bounding box is a square of side S, from which the
northeast quadrant is removed for the CFAR block. The notch holds no cell,
wire, pin or grid shape of the block, and the abstract shows it.

S follows from the cell area. The synthesized cell area A\ :sub:`syn` is
raised by the exact area that the scan flop swap adds, A\ :sub:`scan`, and
then by a growth factor g for the clock tree, the ``scan_en`` tree, repair
buffers and resizing. At the utilization u = 0.53 this area must fit into the
core beside the eight banks. Each bank stands against an outer core edge, so
its 5 um halo lies on three sides only, and one bank with its halo takes
A\ :sub:`bank` = 421.64 x 128.78 = 54,299 um\ :sup:`2`. The core is the L
inset by a margin m = 3.84 um, which gives

   (S - 2m)\ :sup:`2` - S\ :sup:`2` / 4 = g (A\ :sub:`syn` + A\ :sub:`scan`) / u + 8 A\ :sub:`bank`

S is then rounded up to a step of 6.72 um, so that half the side is a whole
number of sites and of horizontal track pitches. Up to the freeze the
floorplan derived S from the synthesized netlist at every run. Since then it
takes the die from the frozen outline and keeps the derivation as a check of
the area (sections 7.6 and 10.1).

The growth g is the one measured on the first routed layout. Run r11 routed
649,201 um\ :sup:`2` of cells from 580,858 um\ :sup:`2` synthesized with scan
flops, which gives g = 1.118. The first outline had assumed g = 1.15, which
gave S = 1,518.72 um and a routed layout that filled only 51.0% of the free
area. The figures for the committed RTL at four lanes with the measured
growth are given in the following table.

==============================  ================
Quantity                        Value
==============================  ================
Synthesized cell area           512,332 um\ :sup:`2`
Scan flop swap                  +68,526 um\ :sup:`2`
Growth g (measured, run r11)    1.118
Area to leave free, at 53%      1,225,282 um\ :sup:`2`
Banks with halos                434,390 um\ :sup:`2`
S from the equation             1,497.83 um
S on the 6.72 um step           1,498.56 um
Free area                       1.227 mm\ :sup:`2`
Bounding box                    2.246 mm\ :sup:`2`
==============================  ================

Each 0.01 of growth adds about 4.9 um to S before rounding, and one step of
6.72 um moves the utilization by about 0.65 points. Because S is rounded up,
the routed figure lands up to 0.65 points under 53%. The floorplan check
(``scripts/check_floorplan.py``) and the target check therefore accept
53% +/- 0.7%, which is inside the specification's outline goal of
2.22 to 2.27 mm\ :sup:`2` for the bounding box (52.3% to 53.9% at the routed
cell area of run r12).

The floorplan check judges the placed layout, which it projects to the
routed one by the growth that still follows placement (clock tree, hold
buffers and repair on routed wires). Spare cells do not grow, so only the
logic is projected. That growth was measured as 6% in runs r11 and r13, and
as 4.8% in run r17, once the leaves of the ingress and the formatter were no
longer split to 4 sinks. In run r17 the placed layout fills 50.8% of the free
area, which projects to 53.2%, and the routed layout fills 53.2%.

S and the pins were frozen anew on this outline in run r13 (section 7.6).

7.2 Bank columns and channels
-----------------------------

The macro pins all lie on one long edge, and the macros block Metal1 to Metal4.
Banks 0 to 3 stand in a column against the west edge of the northwest arm and
banks 4 to 7 in a column against the east edge of the southeast arm. In each
column two banks face each other pin edge to pin edge, the upper one in R0 and
the lower one in MX, across one shared channel, so each column has two
channels. The channels open toward the logic strip beside the column, east in
the northwest arm and west in the southeast arm. The read data, address and
control registers of both banks, their tie cells and any hold cells stand in
the channel. Over a macro only Metal5 is free for signals.

The nets that leave one channel are counted in the following table.

===========================================  ======
Nets leaving one channel (two banks)         Count
===========================================  ======
Read data, 2 x 32                            64
Write data (shared by both banks)            32
Write address and read address               16
Write and read enables, 2 x 2                4
Clocks, reset, test and scan nets            about 14
Total                                        about 130
===========================================  ======

The floorplan counts these nets on the netlist at every run, and found 124 to
128 per channel in run r08. They run along the channel on the horizontal
layers Metal3 and Metal5, whose pitch in the PDK's technology LEF is 0.42 um.
A channel of width W between the macro edges offers 2 W / 0.42 horizontal
tracks. Half of them are given to the nets that leave the channel, and the
other half to the registers' own wiring and the pin escapes of the macros:

   W = 128 x 0.42 / (2 x 0.5) = 53.8 um

The registers set a second bound, which is the larger one. Each bank has 76
flops (32 read data, 32 write data, 8 address, 3 enables and the flag that
opens the read data register's clock), so a channel holds 152 scan flops with
their address muxes, gates and ties, 10,088 um\ :sup:`2` in run r08. At 40%
density over the 416.64 um macro width they need 60.5 um of rows, and the two
5 um halos add 10 um. Rounded up to whole rows of 3.78 um, this gives

   W = 19 x 3.78 = 71.82 um

The density of 40% in the channels leaves room for the clock leaves, hold
cells and the late change. The wrapper flops alone filled 62% of the rows of
a narrower first channel (run r01), and at 45% (64.26 um) the channel mouths
overflowed by one or two tracks per gcell once the clock tree and its hold
cells were in (run r09). Global routing of runs r09 and r11 shows no overflow
in any channel.

7.3 Regions
-----------

Each unit is given a region by area, sized from its synthesized cell area
times the growth of 1.118 at 53% density, or at 45% for ``prf_ingress``
(section 9). The regions of run r13 are given in the following table, with
the origin at the southwest corner of the bounding square.

====================  ===========================  ================================
Region                Units                        Place (um)
====================  ===========================  ================================
Ingress               ``prf_ingress``              bands 144 deep along both
                                                   inner edges at the notch's
                                                   inner corner
Array                 ``prf_select``,              square from 401 to 605 in x
                      ``prf_array_ctrl``           and y, southwest of the ingress
Lane 0                ``prf_lane`` 0               northwest quarter of the
                                                   southwest quadrant
Lane 1                ``prf_lane`` 1               southeast quarter of the
                                                   southwest quadrant
Lane 2                ``prf_lane`` 2               inner end of the northwest
                                                   strip, y from 893 to 1,436
Lane 3                ``prf_lane`` 3               inner end of the southeast
                                                   strip, x from 749 to 1,073
Zoom                  ``prf_zoom``                 outer end of the northwest
                                                   strip and the corner north of
                                                   the west column
Formatter             ``prf_format``               west edge, y from 4 to 375,
                                                   94 wide
Register file         ``prf_regs``                 south edge, x from 97 to 375,
                                                   187 deep
Channels              bank wrappers of each pair   the channel between the pair
====================  ===========================  ================================

``prf_ingress`` sits at the notch's inner corner beside the snapshot pins, and
a density blockage keeps it below 45% (section 9). ``prf_select`` and
``prf_array_ctrl`` sit just southwest of it, where the read buses of the two
arms meet. Two lanes sit in the southwest quadrant and one at the inner end of
each strip. The farthest bank is then about 1.9 mm of wire from a lane input,
about 1 ns at the slow corner. ``prf_format`` sits by the west edge beside its
pins and ``prf_regs`` by the south edge. ``prf_zoom`` and ``prf_fit``
exchange only a few words per pass with the lanes, so they are meant for the
outer ends of the strips.

``prf_fit`` has no region. At 53% with growth its cells need 313,200
um\ :sup:`2`, but the outer end of the southeast strip with the corner south
of the east column offers 120,200 um\ :sup:`2`. The fitter is therefore placed
freely and takes the room that the other regions leave.

7.4 Pins
--------

Each interface has one prefix and one edge. The pins by edge are given in the
following table, with their positions in run r08.

=================  ================================  ====  ================================
Edge               Pins of                           Pins  Position
=================  ================================  ====  ================================
Notch south edge   snapshot stream                   18    20 to 190 um east of the
                                                           notch's inner corner
Notch west edge    snapshot stream                   17    20 to 180 um north of the
                                                           notch's inner corner
West               target stream                     67    61 to 315 um from the south
                                                           edge, beside ``prf_format``
South              register port, ``clk_reg``,       78    72 to 368 um from the west
                   ``rst_reg_n``                           edge, beside ``prf_regs``
South              ``clk_core``                      1     at S/4 (379.68 um), the middle
                                                           of the southwest quadrant
South              ``rst_core_n``, test              19    387 to 456 um from the west
                                                           edge
=================  ================================  ====  ================================

The snapshot pins are placed every 10 um within 200 um of the notch's inner
corner. The other pins are placed every 3.84 um, which is eight vertical
tracks, so the 98 pins of the south edge take 376 um. Pins on the west edge
and the notch's west edge are on Metal3, and pins on the south edge and the
notch's south edge on Metal4. The positions are derived from S and are frozen
with it (section 7.6).

7.5 Power grid
--------------

Standard cells are fed by Metal1 rails, 0.44 um wide, which connect to
vertical TopMetal1 stripes, 2.2 um wide. The stripes of each net repeat every
151.2 um (40 rows) and are also the block's supply pins. Metal5 stripes, 2.0
um wide at a pitch of 20 um, run horizontally over each macro across its
Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS) and
connect to the TopMetal1 stripes that cross the macro. No signal uses
TopMetal1, and TopMetal2 is left to the chip.

The limit of 3% per rail is the block's own share, measured from its TopMetal1
pins at the workload's power. The chip's TopMetal2 grid adds its own drop, so
the block's grid is sized for less than 1.5%, which is 18 mV at 1.2 V. The
grid is sized for 100 mW at the typical corner, about twice the power that the
flop count, the clock and the SRAM read energy of 26 pJ suggest, spread over
the free area of 1.227 mm\ :sup:`2`, and the lanes are taken at twice the
average current density. Each VDD rail, which feeds two rows (7.56 um), then
draws 0.99 uA per um. The drop has two parts:

- Along a rail between two stripes of one net at pitch P, the drop at the
  middle is i r P\ :sup:`2` / 8, with r = 0.135 / 0.44 = 0.31 ohm/um.
- Through the via stack at each crossing, the current i P flows through about
  18 ohm. Under a 2.2 um stripe each of Via1 to Via4 has five cuts of 20 ohm
  and TopVia1 has two cuts of 4 ohm.

At the pitch of 151.2 um the rail drop is 0.9 mV and the via drop 2.7 mV,
about 0.3% of the supply in all. The pitch is set by the macros rather than by
the drop, so that at least two stripes of each net cross every 416.64 um
macro and every channel.

Where a rail ends at a bank's halo or at the notch, only the stripes on one
side of its end feed it. West of the east bank column each VSS rail runs
142 um from its last stripe, at x = 931 um, to the halo, and all the
current of that stretch flows along the rail to one via stack. The clock
cells switch every cycle: four clock buffers of about 180 uW together at
the end of one such stretch dropped that rail by 1.55% (run r43). The
133 MHz grade therefore keeps its clock cells out of every stretch fed from
one side (section 6.7). The 150 MHz grade, whose layout drops less than
0.4% with clock cells in them, leaves its tree as built.

The chip feeds the straps from its own TopMetal2 grid, through TopVia2 only
where a TopMetal2 stripe crosses a TopMetal1 strap of its own net. The block
assumes the chip grid of the integration notes, section 3: stripes running
east to west, 10 um wide, VDD and VSS alternating 50.4 um apart and each net
repeated every 100.8 um, VDD from y = 25.2 um and VSS from y = 75.6 um. This
gives 115 feed points on VDD and 110 on VSS, which
``scripts/chip_grid.py`` writes from the routed DEF into the sign-off
configuration's supply file (``make supply-points``), and which ``make
signoff`` checks against the layout. The sign-off command measures the drop
on the routed layout at the workload's power, fed at those points only: in
run r13, at 40.5 mW at the typical corner, 0.62% (7.41 mV) on VDD and 0.43%
(5.15 mV) on VSS, under the design value of 1.5% and the limit of 3%. Fed
along the whole length of every strap instead, the layout of run r11 read
0.54% and 0.43%, so the chip grid's pitch adds less than 0.1% here.

7.6 RTL freeze
--------------

The RTL was frozen at run r11. Its outline was then written anew on the
outline of section 7.1 from the routed layout of run r13, which passed every
sign-off check, with the same pins on the same edges in the same order. The
RTL did not change. The frozen outline and pins are given in the following
table.

==============================  ==============================================
Item                            Frozen value
==============================  ==============================================
Outline                         L: square of side S with the northeast
                                quadrant removed
S                               1,498.56 um
Die                             2.2457 mm\ :sup:`2` bounding box, corners as
                                in the integration notes, section 1
Core                            the L inset by 3.84 um in x and 3.78 um in y,
                                2.2204 mm\ :sup:`2` bounding box
Free area (core less banks      1.227 mm\ :sup:`2`
and halos)
Utilization at freeze           53.3% of the free area, target 53%
Pins                            200 signal pins, each with its layer, shape
                                and place
==============================  ==============================================

``flow/frozen_outline.txt`` holds the die's polygon, the rows, the bank
places and every pin. It is written by ``scripts/outline.py`` from the
routed DEF (``make freeze-outline``, last from the layout of run r17, which
added the bank places) and checked against every placed layout in CI
(``make check-outline``), which fails on any moved, added or missing pin or
bank. The floorplan of every grade takes the die, rows, banks and pins from
it, and still derives S from the netlist to check the area and the
channels (section 10.1). After the freeze an RTL change needs a reason from
a report, a review finding or a failing test, and is recorded in
``runs/``.

7.7 Spare cells
---------------

The spare pools of section 9.4 take placed area inside the same outline, so
they are budgeted against the room that the utilization target leaves. The
target check passes a routed figure that prints as 53.7% or less, which is
up to 53.75% of the free area of 1,227,091 um\ :sup:`2`. The budget of run
r17 is given in the following table.

=======================================  ==================  ===========
Item                                     Area um\ :sup:`2`   Free area
=======================================  ==================  ===========
Routed logic, run r13                    654,469             53.33%
Routed logic, run r17                    647,222             52.74%
Clip pool with its 95 ties               4,498               0.37%
General pool with its 30 ties            1,261               0.10%
Routed, run r17                          652,981             53.21%
Room left under 53.75%                   6,581               0.54%
=======================================  ==================  ===========

The logic routed in run r17 is 7,247 um\ :sup:`2` smaller than in run r13,
mostly because the leaves of the ingress and the formatter are no longer
split to 4 sinks (81 leaf buffers in run r13): their room was kept for the
flops of a change that places cells, and the spare flops now sit on the
leaves from the start. The clip pool is sized by the change (section 9.4).
The general pool takes a sixth of what is left, and the rest, 0.54 points,
covers the spread of repair area between runs, which was 0.1 to 0.3 points
so far.

The pools lie in the logic strips and never in a channel between banks. The
clip pool adds about 20% of density where it stands, so the flag pool is
spread over the busy flags, bank number and write enables rather than packed
at one point: packed beside the channel mouth between banks 2 and 3, it
overflowed that mouth by one track at global route (runs, r17).

8 Timing budgets
================

The budgets at the slow corner, with 5% OCV and 0.22 ns uncertainty on
``clk_core``, are given in the following table.

=================================  =============================================
Path                               Budget
=================================  =============================================
SRAM clock to read data register   7.5 + 0.85 derated lead - 5.71 derated access
                                   - 0.22 - 0.34 setup = 2.0 ns of wire
Read data register to lane input   one cycle through the 8:1 select and up to
                                   1.9 mm of buffered wire
Lane complex multiply              one stage for partial products and
                                   reduction, about 1.7 ns margin planned
Address and write data to SRAM     more than 4.5 ns after the 1.2 ns that the
                                   clock lead costs
Snapshot inputs                    7.5 - 3.0 - 0.22 = 4.28 ns inside, straight
                                   into the boundary register
``snap_tready``                    3.0 ns outside, straight from a flop
Target outputs                     3.75 ns outside, straight from the output
                                   register
``tgt_tready``                     7.5 - 3.75 - 0.22 = 3.5 ns inside, into the
                                   output register's load enable
Register port                      9.0 ns outside each way, of 20 ns
Scan pins                          40% of the period outside each way, in both
                                   modes
Clock-domain crossings             7.5 ns without clock latency, hold not
                                   checked
Reset inputs                       7.5 ns to the reset synchronizer, removal not
                                   checked
=================================  =============================================

The read path has 2.0 ns for wire, because the lead is derated and the
capturing flop is a scan flop. The lane multiply, not the broadcast, was
planned to have the least margin.

Placement must reach a worst slack of -0.375 ns (5% of the period) with ideal
clocks, and long paths are fixed in the RTL until it does. The worst slack by
unit at the placement of run r08 is given in the following table.

=====================  ==============  ======================================
Unit                   Worst slack     Endpoint
=====================  ==============  ======================================
``prf_zoom``           -0.006 ns       magnitude register, bit 17
``prf_fit``            +0.08 ns        multiplier product register
``prf_lane``           +0.77 ns        running sum register
``prf_array_ctrl``     +0.80 ns        frequency difference register
``prf_format``         +1.48 ns        output register
``prf_bank``           +1.50 ns        read data register
``prf_ingress``        +2.28 ns        ready queue
=====================  ==============  ======================================

The zoom unit and the fitter, not the lanes, now have the least margin. The
read data registers are timed here without the clock lead, which comes with
the clock tree.

Every stream and register input goes straight into a flop and every stream
and register output comes straight from one, with one exception.
``tgt_tready`` drives the load enable of the target output register directly,
because a stream master with a registered ready cannot tell whether its
current record has gone.

The exceptions have these reasons. The crossings are asynchronous, so their
paths are bounded to one core period and the first synchronizer stage absorbs
any hold failure. The reset inputs reach only their synchronizers, which assert
at once and release two edges later, so a late first stage is absorbed by the
second.

9 Late change
=============

The late change (clip marking) replaces every sample with I or Q at either
16-bit full-scale value by zero on the bank write path, sets a per-bank clip
flag and marks every record of the peak with it. The block is delivered in
two revisions, the base revision without the change and the changed revision
with it, in one outline with the same pins. What is seen at the ports is
given in *Maglic-PRF Interface*, section 3.5.

The base carries spare cells for the change and for later fixes, and the
changed revision is made from them in metal and vias alone. Both revisions
therefore share every base layer, and the choice between them is made at the
metal masks (*Maglic-PRF Integration Notes*, section 6).

9.1 Provisions in the base revision
-----------------------------------

The base revision leaves room for the change as follows:

- One record quality bit is reserved and reads 0.
- The write data passes through one write data register in ``prf_ingress``,
  fed by at most two logic levels from the boundary register, with at least
  2 ns of setup slack, and at least 3 ns at its data pins from every
  startpoint, the write enable included. The detector and zeroing gates,
  about 1.6 ns when mapped for speed (section 9.2), fit in front of it. Built
  from x1 spares they took 2.6 ns of the enable's slack in the first trial
  of run r18 and 1.2 ns in its final layout.
- The per-bank state lives in one place in ``prf_ingress``, where eight clip
  flags can join it. A flag is set by a clipped write and cleared at bank
  allocation.
- The formatter reads the flag by the peak's bank number. The number stays
  valid because a bank is held until its peak's last record is accepted, and
  because it drives the bank release it is kept by synthesis.
- The clip pool of spare cells holds every cell that the change needs,
  beside the registers that it connects to, with repeaters on the way across
  the die (section 9.4). Its spare flops are sinks of the clock tree and
  members of the scan chains from the start, so the tree and the chains do
  not change.
- Placement density around ``prf_ingress`` stays below 45%, with the clip
  pool counted as room, as fill is.

``make late-change-report`` measures these provisions on the routed layout
at the slow corner with extracted wires. The figures of the base revision
(run r17) are given in the following table.

=====================================  ==============  ====================
Provision                              Limit           Run r17
=====================================  ==============  ====================
Write data slack from the boundary     >= 2 ns         6.080 ns
register, worst bit
Logic levels on that path, worst bit   <= 2            2
Write data slack from any startpoint   >= 3 ns         3.182 ns
Cell density in the ingress region,    < 45%           41.7% (47.0% with
clip pool counted as room                              the pool)
Loads of a clock leaf, spare flops     <= 6            6
counted
Spare flops of the clip pool on        >= 9            13
clock leaves
=====================================  ==============  ====================

9.2 Changed revision
--------------------

The change touches ``prf_ingress``, ``prf_format`` and the ID value in
``prf_regs``, and adds one port between the first two. It is given as a patch
to the frozen RTL, which make applies to a copy. The logic of the change is
as follows.

- A sample beat is clipped when I (bits 15:0) or Q (bits 31:16) of the
  boundary register equals 0x7FFF or 0x8000. The detector reads the boundary
  register, and a clipped sample loads the write data register with zero.
  Synthesized alone at the slow corner, the path grows from 2 to 7 logic
  levels and by about 1.6 ns when mapped for speed (3.2 ns over 12 levels
  when mapped for area), so the patch's gates are mapped for speed. Built
  from x1 spares it has 12 levels and about 7 ns, which the 6 ns of slack
  that the base leaves there (section 9.1) covers with spares placed beside
  the write data register.
- ``prf_ingress`` holds eight clip flags beside the busy flags, one per bank.
  The flag of the bank that the packet holds sets at the edge at which a
  clipped sample's write is registered. A bank's flag clears at the edge at
  which the bank is allocated, and all flags clear with ``rst_core_n``. A
  release leaves the flag as it is, since nothing reads a free bank's flag.
- The flags leave ``prf_ingress`` on the new port ``clip_flags[7:0]``.
  ``prf_format`` loads the flag of the buffered peak's bank into a new output
  flop with each record, and that flop drives ``tgt_tdata[6]``. The flop
  clears with ``rst_core_n``, so ``tgt_tdata`` is 0 in reset as before.
- The flag select is built beside the flags. The record's bank number (three
  bits) crosses the die from the formatter to the ingress region, and the
  select's two results cross back to the output flop's load logic, about
  1 mm each way. Each of these five nets passes one spare repeater at each of
  three stations on the way (section 9.4). The select has a whole period,
  since flags and bank number are stable for many cycles before a record
  loads.
- The ID value becomes 0x5052_4602.

A bank's flag is final from its packet's last sample and stays so until the
bank is allocated again. That allocation follows the release, which follows
the acceptance of the peak's last record, so every record of the peak sees
the same flag however long ``tgt_tready`` stays low.

Set and clear never name one bank in the same cycle. A bank is allocated only
while it is free, and written only while its packet holds it, and both come
from the one packet sequence, which either takes a descriptor or writes a
sample in a cycle. The closest approach is a malformed packet whose early
``snap_tlast`` falls on a clipped sample. That write sets the flag at the
edge that frees the bank. A descriptor on the next beat can allocate the same
bank one edge later at the earliest, which clears the flag, so the next peak
starts unmarked. An assertion in ``prf_ingress`` checks that set and clear
never meet.

A core reset during a clipped peak drops the peak and clears every flag. A
register reset does not reach the core, so the peak's records keep bit 6.

The change adds nine flops, eight flags in ``prf_ingress`` and one output
flop in ``prf_format``, and 184 cells as synthesized, 198 once mapped onto
the spare types. The flags are spare flops of the flag pool and the output
flop is the spare of the record pool nearest the port buffer of
``tgt_tdata[6]``. The spares keep their instance names in the netlist and
the layout, so the new registers go by spare names (the assignment names the
register that each one holds), and the equivalence checks pair them with the
patched RTL's registers by function.

9.3 The metal-only change
-------------------------

The changed revision is made by ``make clip-eco`` on the routed database of
the base, whose RTL, scripts and database stay as they are. No cell is
added, moved, resized or removed, and the fill is the base's. The steps are
as follows:

1. ``eco/clip_rtl.patch`` is applied to a copy of the sources, and the
   patched RTL is synthesized by the base's synthesis script.
2. The reference netlist of the revision takes the units whose RTL changed
   (``prf_ingress``, ``prf_format``, ``prf_regs`` and the top level) from
   that synthesis and every other unit from the base's, because the change
   keeps the base's cells of those units.
3. An equivalence run between the base's and the reference netlist lists the
   registers and outputs whose functions differ.
4. Their fan-in cones are copied from the reference netlist as a patch of
   library cells, down to the nets that the routed base already has.
5. The patch is mapped onto the spare types (section 9.4). Each cell goes to
   its unit's pool, except the flag select, whose cells read only the flags,
   the bank number and each other, and go to the flag pool. Each cell takes
   the free spare of its type nearest the mean place of what it connects to,
   and spares of a type then swap while that shortens the patch's wires. A
   pool that runs out of a type lends from the general pool, and the stage
   lists each such loan.
6. A net of the base that the patch reads takes the new loads on itself or
   on its buffer copies that have room under the fanout limit of 8. Where
   they do not fit, the copy with the most room drives them through spare
   buffers, and where every copy is full, a spare twin of the net's driving
   inverter or buffer, fed from the same input, drives them. Loads more than
   400 um from their driver pass one repeater at each station on the way,
   and an x1 gate or a flop more than 150 um from the first station drives
   a spare buffer beside it first. A net with more than 8 loads gets spare
   buffers in as many levels as needed.
7. Gates of the base that drive nothing any more are dead. Their inputs are
   freed from their nets and tied to the shared ties with room, the nearest
   first, and their outputs stay on nets that nothing reads.
8. ``scripts/spare_map.py`` writes the assignment (each spare with the patch
   cell it takes, every pin freed and joined) and the spares still free, by
   pool and type. The layout stage applies it, routes again only the nets
   whose pins changed, in global and detailed route, and mends antennas with
   metal jumpers alone. It stops if any cell was added, moved, resized or
   removed.
9. The changed netlist is proved equal to the reference netlist, and the
   sign-off command judges the revision with its own configuration, the same
   limits and a frozen table that keeps the base layers, the pins and their
   order, the outline and the clock tree, with no exception. The command
   counts as added the cells that the base lacks, none here, so the spares
   put to use count as added cells in the project's target check, which
   holds them to 250. The global-route overflow of the routed
   revision is measured by a full global route of the layout, as it is for
   the base.

The figures of the change are given in run r18.

9.4 Spare cells
---------------

The spares are 11 logic types (inv_1, nand2_1, nor2_1, nand3_1, nor3_1,
nand4_1, nor4_1, a21oi_1, o21ai_1, a22oi_1 and a221oi_1), the buffer buf_4,
the scan flop sdfrbpq_1 and shared tielo cells. The logic types are those of
the synthesized patch of run r15. Its other cells are built from them as
given in the following table, because each further type would need its own
spares in every pool.

===================  =======================================
Patch cell           Spare cells
===================  =======================================
and2, and3, and4     nand2, nand3 or nand4 and inv
or2, or3, or4        nor2, nor3 or nor4 and inv
a21o, o21a, a22o     a21oi, o21ai or a22oi and inv
nand2b               inv on A_N, then nand2
nor2b                inv on B_N, then nor2
===================  =======================================

Logic spares are x1 cells, because the change's paths have slack (section
9.2) and x1 cells cost the least area. The buffer drove the segments between
stations, up to 491 um, with at most 0.18 ns of slew at the slow corner in
run r18.

The clip pool is derived from the patch of run r15 mapped onto these types,
198 logic cells and 9 flops, split by pool as ``scripts/spare_map.py
derive`` gives it, and each count is raised by 15%, at least by two, so that
the nearest-spare rule finds a choice. A raise of one left four types of the
flag pool fully used in the first trial of run r18. The buffers follow the patch's
fanout: the clip signal and the copies of the write enable each drive the 32
zeroing gates. The pools and their places are given in the following table
(``flow/spare_pools.txt``, areas with the ties, run r17).

=================  ===========================================  =====  =====  =====  ==========
Pool               Place                                        Cells  Flops  Ties   Area um2
=================  ===========================================  =====  =====  =====  ==========
ingress_data       over the write data register                 168    0      51     1,894
ingress_flags      over the busy flags, bank and write enables  81     10     22     1,406
format_record      beside the record register's low bits        16     3      5      348
regs_rdata         beside read data bits 0 and 1                41     2      14     566
station0 to 2      at 1/4, 1/2 and 3/4 of the way from the      18     0      3      282
                   record's bank number to the busy flags
general            15 sites of a 250 um pattern                 94     4      30     1,261
=================  ===========================================  =====  =====  =====  ==========

The cells include the flops. The ingress, record and register file pools
join their units' placement regions, so that they stay beside the cells
they serve.

The register file's pool holds the cells of the ID change (19 in run r14)
with margin, so that the read data bits need nothing from the record pool,
and two ``clk_reg`` flops, enough for a two-stage synchronizer in a later
fix, since every other spare flop is on ``clk_core``.
Each station holds six buffers, one for each of the five nets that cross the
die and one more.

The general pool is for later fixes. Its sites lie on a 250 um pattern over
the rows, at least 40 um from every bank, so the channels hold none. Each
site holds the commonest gates of a fix (inv_1, nand2_1, nor2_1, a21oi_1,
o21ai_1) and one buf_4, and every fourth site a flop. Its size follows from
the room that the clip pool leaves under the utilization target (section
7.7).

Spares go in during placement, once the cells are spread and after the tie
step, which would give each tied spare input a tie cell of its own and
remove the buffers that a tie drives. Their inputs are tied through shared
tielo cells of at most 8 loads, placed beside them, and their outputs are
left open. Logic spares and ties are kept from repair. A spare flop's clock
pin is on its clock's port net (``clk_core``, or ``clk_reg`` in the register
file's pool) and its clear on the clear net of the nearest cleared register
of that clock, so that the tree and the reset tree take it in. Its scan
enable is on ``scan_en``, its data input is tied, and the chains are
stitched through it like every other flop.

Spare cells are counted apart from the logic. The sizing table and the
synthesized cell counts do not include them. The placed and routed
utilization do, and the floorplan check grows only the logic from placement
to routing (section 7.7).


10 Speed grades
===============

The block is delivered in two speed grades, 133 MHz and 150 MHz. Both are
built from the same RTL, model and testbench, in the same outline, rows,
pins, bank places, grid and supply feed points, and each comes in both
revisions. The 150 MHz grade serves a sensor that asks for 44,000
four-iteration peaks per second. The cycle behaviour does not change, so
the throughput follows the clock alone: a stream of two-target peaks at 3,356
cycles each runs at 44,694 peaks per second at 6.667 ns, against the goal of
44,100 (3,400 cycles), and the workload run's mix gives 44,778 (section 3.3).
Nothing else of the requirements changes with the grade.

10.1 Levels and files
---------------------

Each grade has its own levels, configurations, locked limits and build
folders, as given in the following table. Clocks, modes, port prefixes and
the scan architecture keep their names in both.

=============================  ===========================  ==================================
Item                           133 MHz grade                150 MHz grade
=============================  ===========================  ==================================
Level, base revision           ``maglic_prf``               ``maglic_prf_150``
Level, clip-marking revision   ``maglic_prf_eco``           ``maglic_prf_150_eco``
Design description             ``design.json``              ``design_150.json``
``clk_core`` in ``func``       7.5 ns                       6.667 ns
Longest ``set_max_delay``      7.5 ns                       6.667 ns
Flow settings                  ``flow/settings.mk``         the same, then
                                                            ``flow/settings_150.mk``
Spare pools                    ``flow/spare_pools.txt``     ``flow/spare_pools_150.txt``
Build folders                  ``build/maglic_prf``,        ``build/maglic_prf_150``,
                               ``build/maglic_prf_eco``     ``build/maglic_prf_150_eco``
Die area goal                  2.22 to 2.27 mm\ :sup:`2`    2,245,600 to 2,245,800
                                                            um\ :sup:`2`, the frozen box
Throughput goal                39,000 peaks/s               44,100 peaks/s
=============================  ===========================  ==================================

``make GRADE=150`` builds the other grade with the same rules, and
``make signoff`` builds and signs off all four levels, the 133 MHz grade
first. The clip revision's source copy takes the design description of its
grade, so that its bench, power and drop are measured at the grade's
period, and each configuration includes its own locked limits. The sign-off
settings that all four levels share are in ``signoff/maglic_prf_common.toml``.

Both modes' constraints take the core period from the variable
``CORE_PERIOD``, which the flow settings and each sign-off mode set. Every
bound that the period sets follows it: the crossings' and the reset inputs'
``set_max_delay`` in both modes, the scan pins' 40% in ``func`` (2.667 ns)
and the output slew limit of 10% of the period (0.667 ns). The shift period
of 40 ns, the register port and every budget given in nanoseconds stay as
they are.

After freeze the floorplan takes the die, rows, banks and pins from the
frozen outline (``flow/frozen_outline.txt``) in both grades. The side that
the cell area alone would give is still derived. The floorplan stops if the
logic, grown by the flow's growth factor, leaves the window of section 7.1
on the frozen core (compared in tenths of a point, as printed), or if a
frozen channel is narrower than its nets and cells need. The spare cells
come with placement, where the floorplan check judges the utilization with
them. The 133 MHz grade's routed DEF is unchanged by this, byte for byte.
The trial synthesis at 6.667 ns gives S = 1,505.28 um from its area alone,
one step over the frozen 1,498.56 um (runs, r20).

10.2 Timing budgets at 6.667 ns
-------------------------------

The budgets of the 150 MHz grade at the slow corner, with 5% OCV and
0.22 ns uncertainty on ``clk_core``, are given in the following table. The
last column brings run r17 (133 MHz) to 6.667 ns by subtracting 0.833 ns.

=================================  ====================================  ==================
Path                               Budget at 6.667 ns                    Run r17, less 0.83
=================================  ====================================  ==================
SRAM clock to read data register   6.667 + 0.85 derated lead - 5.71      +1.7 ns
                                   access - 0.22 - 0.34 setup = 1.25 ns
                                   of wire
Read data register to lane input   one cycle through the 8:1 select      not near the worst
Fitter multiplier, lanes, zoom     one cycle each                        -0.39 ns
Address and write data to SRAM     3.67 ns after the 1.2 ns lead         +4.2 ns
Snapshot inputs                    6.667 - 3.0 = 3.67 ns inside, into    -
                                   the boundary register
``snap_tready``                    3.0 ns outside, from a flop           -
Target outputs                     3.75 ns outside, from the output      +1.4 ns
                                   register
``tgt_tready``                     6.667 - 3.75 - 0.22 = 2.70 ns         +0.22 ns
                                   inside, into the load enable
Register port                      9.0 ns outside each way, of 20 ns     unchanged
Scan pins, chains 0 to 6           2.667 ns outside each way (40%)       -
Clock-domain crossings             6.667 ns without clock latency in     -
                                   both modes, hold not checked
Reset inputs                       6.667 ns to the synchronizer          -
Reset recovery                     6.667 - 0.22 ns from the              -
                                   synchronizer's clock through the
                                   tree to every clear pin
Output slew                        0.667 ns in both modes                -
=================================  ====================================  ==================

Hold is checked at the slow, typical and fast corners with 50 ps of
uncertainty, and setup at the slow and fast corners, in both modes. The
shift mode runs at 40 ns, so only its crossing bounds and output slew
follow the core period. The typical and fast corners need no setup budget
of their own, since their cell delays are about 0.7 and 0.5 times the slow
corner's.

The planned reset tree of section 10.4 is four buffers deep: the
synchronizer's output mux, about 0.7 ns from its clock, then one buffer of
each size, with up to 1 mm of wire at the top and 8 clear pins on each
buf_1, about 2.1 ns in all. Recovery is measured at +2.45 ns at the slow
corner (run r23), against +2.62 ns at 7.5 ns in run r17, whose tree was
nine repair buffers deep.

The trial placement is judged with ideal clocks against a gate of
-0.333 ns, 5% of the period. Run r17 had placed at -0.391 ns at 7.5 ns,
which is -1.22 ns at 6.667 ns, and its tree and repair recovered about
1.2 ns from there. The trial (runs, r20) synthesized and placed at
6.667 ns and read +0.152 ns placed and +0.347 ns routed at the slow corner,
with no path that layout could not close, so it went on without an RTL
change.

10.3 Clock tree
---------------

The grade's tree keeps the structure of section 6.7 with these changes:

- Leaves take up to 8 sinks, the library's fanout limit, over up to 120 um,
  so that they fill. The spare flops are sinks from the start, so no leaf
  takes a flop later. At 60 um the trial's leaves held 4 sinks on average.
- The builder is given a bound on skew of 0.35 ns.
- Useful skew is used in two places. The registers that drive the SRAM
  inputs (address, write data and controls) stand early on this tree, and
  two buffers behind each of their leaves put them back about 0.85 ns
  behind the SRAM branch, which covers the macro's input hold. These 110
  buffers stand in the channels beside their loads, in place of the hold
  cells that the trial put at the channel mouths. The read data registers'
  branches are left late, which gives the read path, the tightest budget of
  section 10.2, more time than its 1.25 ns of wire.

The aims are given in the following table with the figures of the routed
layout at the slow corner (runs, r23), arrivals without derates.

=======================================  ==============  ==============  ==============
Figure                                   Aim             Grade, r23      Trial, r20
=======================================  ==============  ==============  ==============
Clock cells, both clocks                 under 1,446     1,053           1,459
Spread of the free tree, lanes and       at most 0.6 ns  0.58 ns         0.56 ns
fitter branches
Fitter word branches after the fitter    at most 0.2 ns  0.16 ns         0.36 ns
datapath branch, largest, by means
Read data branches after the free        up to 0.7 ns    0.50 ns         0.81 ns
tree, largest, by means (useful)
SRAM lead over the mean                  0.8 to 1.2 ns   0.85 to 0.89    1.01 to 1.04
=======================================  ==============  ==============  ==============

The spread over every register, read data branches included, is 0.72 ns,
against 0.73 ns in run r17 and 0.97 ns in the trial. Run r17's 1,446 clock
cells are those of both clocks. The fanout limit puts the floor at about
680 buffers for the 4,740 sinks and 60 gates, and the grade's 1,014 on
``clk_core`` are what leaves of 120 um fill to, 110 of them behind the SRAM
input registers' leaves.

10.4 Reset tree
---------------

The 150 MHz grade builds its reset trees as planned trees. The placer's and
repair's buffers on each reset net are taken out, and the clear pins of each
unit's region are split at the median of the longer side until no group
holds more than 8. A buffer at the centre of each group drives it, and the
buffers are grouped again the same way across the die, one size larger a
level (buf_1 at the clear pins, then buf_4 and buf_8, and buf_16 above), up
to one buffer, which stands beside the synchronizer's output and drives the
long wires across the die. The trees are left as built: their nets and
buffers are kept from repair, which had strung repeaters on them and sized
them down, fifteen cells deep (runs, r22). Each reset port keeps its
buffer. The trees of run r23 are given in the following table
(``build/maglic_prf_150/place/reset_tree.txt``).

==============  ===========  ======  =======
Reset           Clear pins   Levels  Buffers
==============  ===========  ======  =======
``rst_core_n``  2,514        4       364
``rst_reg_n``   228          3       34
==============  ===========  ======  =======

The 20 bits of the hold word and the flops without a reset take a tie, and
each synchronizer's own flops sit on its reset pin. The 133 MHz grade keeps
the repair-built trees of release 1.1, which were nine buffers deep.

10.5 Area
---------

The grade is held to the same window, 53% +/- 0.7% of the same free area of
1,227,091 um\ :sup:`2`. The target check passes a routed figure that prints
as 53.7% or less, up to 659,561 um\ :sup:`2`, and section 7.7 keeps 0.1 to
0.3 points of that for the spread between runs, so the grade aims at 53.45%
or less (655,880 um\ :sup:`2`). The trial synthesis at 6.667 ns gives
511,837 um\ :sup:`2` of logic against 504,961 at 7.5 ns (+6,876, most of it
in the lanes and the zoom unit), which alone fills the room that run r17
left. The budget by item is given in the following table, measured on the
routed layouts.

=====================  =============  =============  =============
Item (um\ :sup:`2`)    Run r17        Trial, r20     Grade, r23
=====================  =============  =============  =============
Logic and repair       616,159        631,059        616,723
Clock tree             25,233         25,050         19,323
Reset trees            in repair      in repair      3,344
Hold cells             4,309          5,690          2,250
Port buffers           1,520          1,455          1,522
Spares and ties        5,759          5,759          5,913
Routed                 652,981        669,013        649,076
Free area              53.21%         54.52%         52.90%
=====================  =============  =============  =============

The faster logic is paid for by the clock tree (5,910 um\ :sup:`2` under
run r17), by the hold cells that the SRAM lead spares, by reset trees
without repair chains, and by sizing down after the tree: every path keeps
0.1 ns of setup slack and gives the rest to smaller cells. Where the netlist
still fails setup on the tree's estimated wires, that finds nothing to give
back, so the routed repair sizes down once more: its first layout that meets
every margin gives the setup slack over 0.25 ns to smaller cells, and the
next pass times the result on its own extraction (section 12.3). The floorplan
check projects the grade's placed logic by the growth that the grade
measured, 1.031 (runs, r22).

10.6 Late change at 6.667 ns
----------------------------

The clip marking is made in metal on the grade's own spare cells, as in
section 9.3, with at most 250 spares used. The patch synthesized at
6.667 ns holds more two-cell functions than the 133 MHz grade's
(nine nor2b against four), and mapped onto the x1 set alone it needed 257
spares. The grade's pools therefore hold nor2b_1, and2_1 and a21o_1 as
spare types too, onto which those cells map as they are, and their counts
are the grade's own patch's need, raised by 15% and at least by two, as in
section 9.4. The buffers, stations and the general pool are those of
section 9.4. The pools are given in the following table
(``flow/spare_pools_150.txt``).

=================  =====  =====  ============================================
Pool               Cells  Flops  Difference from section 9.4
=================  =====  =====  ============================================
ingress_data       142    0      fewer nor2, nor3 and a221oi, nor2b added,
                                 no nand2 or nand3
ingress_flags      115    10     more nor2, nor3 and nand3, and a21o, and2,
                                 nor2b, o21ai, a221oi and nor4 added
format_record      14     3      no inv
regs_rdata         42     2      nor2b, nand3 and nor3 added, no nand2 or
                                 nor4
station0 to 2      18     0      the same
general            94     4      the same
=================  =====  =====  ============================================

The change used 237 spares (14 buffers, 199 logic cells, 9 flops and 15
repeaters) in run r23. The ingress region is placed at 42% in this grade,
since the changed revision's wiring beside the larger flag pool crowded the
global route at 45% (runs, r22).

The provision at the write data pins shrinks with the period. At 7.5 ns it
was at least 3 ns from every startpoint, 3.18 ns in run r17, and the mapped
patch took 1.2 ns of it in run r18. The first trial of run r18 took 2.6 ns,
before x1 drivers far from a station got a buffer beside them (section 9.3),
and that mapping is no longer made. The grade's base leaves 3.14 ns at
6.667 ns (run r23), and the change on the grade's pools kept every changed
path's setup positive with 0.83 ns to spare. The grade's provision is
2 ns from every startpoint: the measured 1.2 ns and 0.8 ns for a patch
mapped onto spares further away. The other provisions of section 9.1 hold
unchanged, and the leaves that carry spare flops hold at most 8 loads.

11 Clock gating
===============

Release 1.3 completes the clock gating that section 6.6 names. In release
1.2 the lanes, the fitter and the read data registers sat behind 60 gates,
and every other unit ran on free leaves, so its flops took a clock edge
every cycle while their data almost never moved. The same RTL change is
made in both grades, and each grade is closed again in its frozen outline,
pins, bank places, grid and supply feed points. The reason for every RTL
change of this release is the workload power report of section 11.1.

11.1 Power on the workload
--------------------------

Power is measured by the sign-off power check at the typical corner on the
locked testbench's workload run, with the same 14 cases, window and
settings in every release. ``scripts/power_units.py`` splits the check's
per-instance table by unit into flops, clock cells and logic. A clock cell
counts for a unit when every sink behind it belongs to that unit, and the
rest is the shared tree. Release 1.2's figures are given in the following
table (133 MHz grade, run r17).

================  =====  ========  ========  ========  ========
Unit              Flops  Flops mW  Clock mW  Logic mW  Total mW
================  =====  ========  ========  ========  ========
``u_lane`` (4)    1,744  9.08      4.11      6.50      19.69
``u_bank`` (8)    608    2.45      2.12      0.68      5.24
``u_fit``         1,208  2.18      1.14      0.32      3.64
``u_ingress``     283    1.61      0.50      0.01      2.12
``u_zoom``        229    1.12      0.35      0.01      1.47
``u_format``      188    0.90      0.36      0.00      1.27
``u_regs``        285    0.77      0.27      0.00      1.04
``u_array_ctrl``  148    0.75      0.25      0.01      1.01
``u_select``      24     0.12      0.01      0.35      0.48
Shared tree       -      -         1.98      -         1.98
Top and repair    23     0.12      0.01      1.32      1.45
Total             4,740  19.12     11.11     9.18      39.41
================  =====  ========  ========  ========  ========

The banks' logic column holds the SRAMs (0.65 mW). The 150 MHz grade's
total is 42.49 mW (run r23): 21.42 mW in flops, 10.77 mW in clock cells and
10.31 mW in logic and SRAMs, with a smaller tree than the 133 MHz grade's
(section 10.3), so it is not the 133 MHz split scaled by the clock. The
locked limits hold every level to about 12% under release 1.2: at most
34.7 mW in the 133 MHz grade and 37.4 mW in the 150 MHz grade, both
revisions.

11.2 Rules for a gate
---------------------

- A gate replaces a load enable. The gated group is written without a hold
  path, so synthesis builds no feedback logic beside the gate. A group of
  fewer than about 8 flops keeps its enable, since a gate (30.84 um\ :sup:`2`)
  costs more than such a group saves.
- Every gate is the clock gate wrapper, and its test enable is
  ``scan_en | test_mode``, as for the existing gates (section 6.6).
- An enable comes from registers of the block through a few levels of
  logic, never from an input port. A gate's clock pin stands ahead of the
  leaves, so an enable has less than a period. The snapshot and register
  port boundary registers therefore stay free-running, and gating starts
  behind them, and so does the formatter's output register, which loads on
  ``tgt_tready``.
- Registers that must clear, or that load in most cycles, stay free-running.
- Each bank's address and write data registers, which loaded every cycle,
  are gated on the bank's own access although their enables come from the
  ingress and the array controller, 1 to 1.9 mm away: both are registered
  at their source and keep more than 3.5 ns at the gate at 6.667 ns. The
  macro reads these registers only with its enable, so only its idle pins
  change. The macro controls and ``read_pending_q`` stay free-running.
- The asynchronous clears act whatever a gate does. Four register file
  groups that a read can see before their first load (the threshold and the
  three event counters) also open their gates while ``rst_reg_n`` is low.
  Silicon needs no clock to clear them, but a two-state simulation that
  starts in reset sees no falling reset edge and would leave them at their
  start values.
- Spare flops stay on free-running leaves (section 11.7).
- A group is left ungated for area (section 11.4) only while the measured
  power stays under the goal, and the bank gates are always kept.

11.3 Gated groups
-----------------

The release adds 37 gates with 817 flops behind them, given in the
following table. The block then holds 97 gates.

=================  ================================================  ======  ==========================================
Unit               Registers                                         Flops   Enable
=================  ================================================  ======  ==========================================
``u_ingress``      descriptor fields ``bin_q``, ``tag_q``            16      descriptor capture
``u_ingress``      sample index ``index_q``                          8       bank allocation or sample write
``u_ingress``      ``wr_addr``, ``wr_data``                          40      sample write
``u_ingress``      ready queue, one gate for each of 8 entries       152     queue write at that entry
``u_zoom``         lane and point of the scan                        8       scan start or scan running
``u_zoom``         previous point and its flags                      32      point valid, not at peak start
``u_zoom``         peak fields ``seed_bank`` to ``seed_threshold``   39      peak start
``u_zoom``         seeds ``seed_f1``, ``seed_f2``, ``seed_two``,     50      decision, not at peak start
                   ``seed_none``
``u_regs``         configuration copy on ``clk_core``                20      ``cfg_req_core & ~cfg_ack_q``
``u_regs``         threshold register                                16      threshold write, or register reset
``u_regs``         event counters, one gate each                     96      clearing write or settled count change,
                                                                             or register reset
``u_regs``         hold word                                         20      transfer send
``u_bank`` (8)     ``din_q``                                         8 x 32  ``wr_en`` of the bank
``u_bank`` (8)     ``addr_q``                                        8 x 8   ``wr_en | rd_en`` of the bank
=================  ================================================  ======  ==========================================

The configuration copy is gated on ``clk_core`` by its synchronized load
condition. A gate on ``clk_reg`` there would break the transfer of section
6.3, and the synchronizer stages stay ungated.

The groups left free-running are given in the following table.

================  =====  ==========================================================
Unit              Flops  Reason
================  =====  ==========================================================
``u_ingress``     67     boundary register fed from ``snap_*`` (35); busy flags,
                         write enables, ready and events that load or clear every
                         cycle; state, bank and queue pointers under 8 flops each
``u_zoom``        100    magnitude stage, which loads every cycle (32); the two
                         best maxima (64), whose enable is two cascaded 27-bit
                         compares; single flags that clear
``u_format``      188    output register (68), loaded on ``tgt_tready``; result
                         buffer (111), kept for the area (section 11.4); release,
                         event and buffer flags
``u_array_ctrl``  148    peak fields and iteration frequencies (111), kept for
                         the area (section 11.4); read enables, strobes and delay
                         line, which clear or shift every cycle; ``rd_addr``,
                         which loads in every cycle of a pass; small counters
``u_regs``        133    synchronizers (24); port boundary registers (26); read
                         data and interrupt (33); Gray delay registers (18);
                         groups under 8 flops
``u_bank`` (8)    4 x 8  ``men_q``, ``wen_q``, ``ren_q``, ``read_pending_q``,
                         which must clear
================  =====  ==========================================================

11.4 Expected saving and area
-----------------------------

Behind the gates of section 11.3 stood 4.28 mW of flop power in release
1.2 at 133 MHz and 4.83 mW at 150 MHz, from the per-instance tables of runs
r17 and r23. The gates stay closed in most cycles of the workload, so most
of that goes, together with the free leaves that fed those flops. Section
11.9 gives the measured saving by unit.

The hold paths that the gates replace took cells. With every group of the
first draft gated (40 gates, 1,039 flops), synthesis at 7.5 ns gave
496,609 um\ :sup:`2` of logic against 504,961 um\ :sup:`2` (ingress
-3,435, formatter -1,905, array controller -1,902, zoom -1,594, register
file -608, banks +538), more than the 0.3 to 0.6 points of the free area
that the plan allowed for. The trial was therefore judged on the routed
layout of each grade, with the pools derived again, against the go line of
52.5% and the window's edge of 52.3% as printed. The 133 MHz grade routed
at 52.09% once the zoom had its region (section 11.6), under the edge. The
groups that save the least power for the area that they remove were then
left with their load enables: the formatter's result buffer (about 0.5 mW
for 1,905 um\ :sup:`2`) and the array controller's peak and iteration
registers (about 0.5 mW for 1,902 um\ :sup:`2`). In the 150 MHz grade the
sizing down after the tree (section 10.5) was taken off first, as the plan
asked, but the grade then routed at 53.5% and 54.2%, over the window's
upper edge, so it stays. The routed area of either grade moves by up to
0.7 points between runs of the same RTL, with the repair that timing needs.
Both grades' figures are in section 11.9, and no cell was added to reach a
size.

11.5 Enable timing
------------------

A gate's enable is timed to the rising edge at the gate's clock pin, which
arrives ahead of the leaves behind it, and the latch holds the enable
through the high phase. Every enable of section 11.3 comes from registers
through at most a few levels of logic. Before layout, with ideal clocks,
each new enable keeps at least 4.8 ns at 7.5 ns and 4.0 ns at 6.667 ns
(worst, the ready queue's entry 7). Ideal clocks do not show the gate's
clock pin standing ahead of its leaves, and the bank gates' enables are the
longest wires, so section 11.9 gives the enable slack on the routed
layouts.

11.6 Layout
-----------

Placement now legalizes before timing repair. The zoom and the fitter are
placed freely (section 7.3), and a fitter cell that the placer put inside a
lane's region was moved out to the region's edge by the legalizer after
repair, hundreds of um from its neighbours. With the gated RTL that left
the fitter's multiplier paths 3.7 ns (133 MHz) and 6.3 ns (150 MHz) short
after placement, and repair from legal places met both. The lanes'
regions are now exclusive, so that the placer itself keeps the fitter's
and the zoom's cells out of them: placement repair then started at
-0.50 ns in the 133 MHz grade instead of -9.75 ns in a 150 MHz run, and
the routed area no longer moved with that repair (runs, r25). In the 133 MHz grade
the zoom, which had been placed freely, takes a region south of lane 3 and
the east column, where it stood in every run that met timing. Left free, it
went once to the far end of the west strip, 1.5 mm from lanes 1 and 3, and
missed setup and recovery by 0.39 ns. The placer's uniform density is 0.62,
since the cells placed freely share what the regions leave. In the 150 MHz
grade the zoom stays free, because its larger logic did not fit that region
at the placer's density. The area growth of section 7.1 was measured again
with the spare pools counted, 1.132 in the 133 MHz grade and 1.110 in the
150 MHz grade, so that the floorplan's projection matches the routed
figure. In the 150 MHz
grade the band in front of each channel mouth is held to 40% density
instead of 50%: repair buffers at bank 3's corner took the tracks on which
the read data of banks 2 and 3 leave their channel (runs, r25).

11.7 Clock tree, scan and test mode
-----------------------------------

Each gate is a sink of the tree, and the builder gives each gate's branch
a tree of its own behind it, with the leaf limits of sections 6.7 and 10.3.
The gates sit beside their registers. In the 150 MHz grade the SRAM input
registers keep two buffers behind each of their leaves (section 10.3), now
behind the bank gates, whose delay adds to the lead. Spare flops join the
``clk_core`` port net before the tree is built, so the builder can put them
on free leaves only. A spare flop on a gated leaf could hold only a
register whose every load falls in cycles when that gate is open.

Every new gate takes ``scan_en | test_mode`` on its test enable, so it is
open through shift and capture, and the scan chains pass the gated flops
like any other. The chains are stitched again by location, and the scan
shift simulation covers every chain. The four-state reset simulation
covers the new gates, whose latches start unknown.

11.8 Late change
----------------

The clip-marking patch is written against the gated RTL. The zeroing acts
on the D input of the gated write data register, and the clip flags and
the record's clip bit sit on free-running clocks. The patch is proved as
in section 9.2, each grade's spare pools are derived again from its patch
on its new base, and the change is made again in metal on each new base,
with at most 250 spares used and the frozen items of section 9.3.

11.9 Results
------------

Both grades were closed again in their frozen outline, pins, bank places,
grid and feed points, and all four levels were signed off (runs, r26). The
workload power by unit is given in the following table, in mW, with release
1.2's own split of each grade (runs r17 and r23, whose commit, built again,
gave the same totals).

================  ========  ========  ========  ========
Unit              133, 1.2  133, 1.3  150, 1.2  150, 1.3
================  ========  ========  ========  ========
``u_lane`` (4)    19.69     19.99     21.31     20.78
``u_bank`` (8)    5.24      2.27      6.07      2.38
``u_fit``         3.64      3.63      3.74      3.88
``u_ingress``     2.12      0.69      2.25      0.74
``u_zoom``        1.47      1.19      1.58      0.73
``u_format``      1.27      1.27      1.33      1.31
``u_regs``        1.04      0.52      1.06      0.51
``u_array_ctrl``  1.01      1.06      1.01      1.04
``u_select``      0.48      0.48      0.53      0.62
Shared tree       1.98      1.58      2.00      1.76
Top and repair    1.45      1.28      1.60      1.70
Flops             19.12     15.43     21.42     17.25
Clock cells       11.11     9.52      10.77     7.83
Logic and SRAMs   9.18      9.01      10.31     10.35
Total             39.41     33.98     42.49     35.43
================  ========  ========  ========  ========

The 133 MHz grade saves 5.43 mW (13.8%) and the 150 MHz grade 7.06 mW
(16.6%), under the goals of 34.7 and 37.4 mW; the clip-marking revisions
draw 34.05 and 35.49 mW. The banks, the ingress, the register file and the
zoom save what section 11.4 expected. In the 133 MHz grade the zoom's clock
cells rose from 0.35 to 0.72 mW, since its region gives it a branch of its
own, which counts to the unit and no longer to the shared tree. The lanes,
the fitter, the formatter and the array controller did not change and move
by up to 0.6 mW with placement and repair.

The gated layouts route at 52.4% (133 MHz) and 52.9% (150 MHz) of the free
area, with 642,504 and 648,650 um\ :sup:`2` of cells against 652,981 and
649,076 um\ :sup:`2` in release 1.2. The 133 MHz grade's routed repair keeps
a setup margin of 0.4 ns, since sign-off read a long fitter wire 0.34 ns
worse than the flow's extraction did.

Sign-off timing at the slow corner with OCV is +0.150 ns (133 MHz) and
+0.023 ns (150 MHz) in ``func``, and hold at the fast corner +0.038 and
+0.029 ns, the least in any release. The worst gate enable keeps +2.314 ns
at 7.5 ns and +1.399 ns at 6.667 ns at the slow corner, both at fitter word
gates, and the bank gates, whose enables cross the die, keep +2.857 and
+3.361 ns; enable hold at the fast corner is +0.290 and +0.293 ns (the
project's path report, ``make path-report``).

The trees hold 1,538 clock cells on both clocks in the 133 MHz grade (1,449
in release 1.2) and 1,062 in the 150 MHz grade (1,053), with at most 6 and
8 sinks a leaf. At the slow corner the free tree's registers arrive within
1.38 to 1.90 ns (133 MHz) and 1.42 to 1.94 ns (150 MHz). The new gates'
branches outside the banks arrive within 1.51 to 2.03 ns and 1.37 to
1.72 ns, and the banks' address and write data branches within 1.59 to
2.35 ns and 1.66 to 2.51 ns; those registers feed only their SRAM. The
latest branches of the 133 MHz grade are the read data registers' (up to
2.47 ns), which are late on purpose (section 10.3). The spread of
``clk_core`` over every register is 1.09 and 1.23 ns, against 0.73 and
0.77 ns in release 1.2, and setup and hold meet at every corner with it.
The SRAM clock lead is 1.097 to 1.134 ns and 0.935 to 1.000 ns. The register file's gates
add about 0.3 ns to the insertion of ``clk_reg`` (integration notes,
section 4.1). ``rst_core_n`` reaches its 2,514 clear pins through 8 repair
buffers (133 MHz) and 4 planned buffers (150 MHz), with +3.06 and +2.50 ns
of recovery slack.

The clip patch maps onto 199 spares (133 MHz) and 149 (150 MHz), against
244 and 237 in release 1.2, with every frozen item kept and no overflow on
a full route of either revision. Scan shift passes through all eight
chains of every level, and the four-state reset simulation finds no unknown
output or reset register with the new gates. The mutation check kills 26 of
30 design mutants: the test enable of the register file's peak counter gate
held open survives, since the counter then loads its own value and only
its clock power changes, beside release 1.2's three survivors.

12 Parasitics at the sign-off's corners
=======================================

Release 1.4 gives the flow and the hand-off views the parasitic model by
which the block is signed off. The RTL, the testbench, the limits, the
outline, pins, bank places, grid, feed points, the spare pools' rule and
the clip patch are those of release 1.3.

12.1 Corner model
-----------------

The sign-off command extracts the final layout once at nominal with the
kit's rules and states each corner in the unit line of its SPEF:
capacitance at 1.12 of nominal at slow and 0.88 at fast, resistance
unscaled, typical nominal. The flow now uses that model at each corner, in
the places given in the following table.

====================================  ==============================================
Where                                 Parasitics
====================================  ==============================================
Placement, clock tree, global route   the platform's layer and wire values with the
                                      corner's capacitance factor
                                      (``flow/corner_rc.tcl``); placement times the
                                      slow corner alone
Routed repair, each pass              the open extractor's SPEF of the pass's layout,
                                      one file a corner (``flow/spef.tcl``)
Clip-marking change                   the base's SPEF, then its own extraction
Routed reports, views, path, clock,   the final layout's SPEF of each corner
late change and SRAM lead reports
====================================  ==============================================

Each SPEF is written once at nominal and copied for each corner with the
corner's factor in its ``*C_UNIT`` line, as the sign-off command writes
its files. The layout tool's own extraction is not used after routing,
because it extracts one model for all corners and reads 50 ps of setup apart
from the open extractor at nominal (run r28, and the tools' notes). On
release 1.3's 133 MHz layout the project's files equal the sign-off's after
the header, and the layout tool timing them reads within 2 ps of the
sign-off command's worst setup and hold.

The slow and fast files of releases 1.0 to 1.3 carried nominal
capacitance, with resistance scaled by 1.11 and 0.89, so the path report
read +0.390 ns on the 133 MHz base where the sign-off command read
+0.150 ns. That release's routed repair carried a setup margin of 0.4 ns
for this.

12.2 Correlation
----------------

On the same routed DEF the flow's timing in ``func`` (the layout tool on the
project's corner SPEF, ``scripts/endpoint_slack.tcl``) is compared with the
sign-off command's slack check (``scripts/correlate.py``): the worst setup
at slow and the worst hold at slow and fast must agree within 30 ps on
every level, and the mean and largest difference over the sign-off's 100
worst endpoints of each check are recorded. The project's SPEF of each
corner is compared with the sign-off's, unit lines and every net's total
(``scripts/spef_compare.py``). Both run in ``make signoff`` on every level
(``make correlation``). ``shift`` is left to the sign-off command, since the
flow does not time it and its setup room is over 5.6 ns.

12.3 Repair margins
-------------------

The routed repair runs in passes. Each pass times its layout on that
layout's own extraction and ends the repair when setup, hold, slew, load and
the clock slew aim all meet, else it sizes the clock leaves, repairs setup,
then hold, then slew and load, and routes again. At most four passes run,
and six in the 150 MHz grade, whose first layout that meets every margin is
sized down once and timed again (section 10.5).
Hold is repaired after the last change to the clocks in a pass, and the
next pass judges the routed result.

The margins follow one rule for both grades: the sum of the terms in the
following table, each rounded up to 10 ps.

==================================  =============  =============  ==================
Term                                Setup          Hold           Source
==================================  =============  =============  ==================
Residual of the flow against        4.6 ps         1 ps           run r28, corner
sign-off, largest optimism                                        model
Flow's loss from repair target to   0              0              repeated passes,
final figure                                                      runs r29 and r30
Clip-marking revision's largest     0.200 ns       0.035 ns       run r29
loss at an endpoint
Margin                              0.21 ns        0.05 ns
==================================  =============  =============  ==================

The loss after the repair is measured in every pass and repaired by the
next, so it is no term. It reached 0.226 ns of setup in the first pass of
the 150 MHz grade, when the hold repair delayed paths that the setup repair
had left at the target (run r30). The clip-marking revision's cost is taken
at the endpoint and not from the worst figure: its patch loads the record
buffer's load enable, and every ``out_high_q`` bit loses 0.20 ns, while the
base's worst endpoint is elsewhere (run r29). Release 1.3's setup margins
(0.4 ns at 133 MHz, none at 150 MHz) and hold margin (0.08 ns) are replaced.

The clock slew aims are derived again under the model. On release 1.3's
133 MHz layout the register clock pins read at most 0.173 ns at slow under
the corner model, against 0.161 ns with nominal capacitance, and 0.122 ns
at the typical corner, where the sign-off limit is 150 ps. The routed
repair's aim becomes 0.17 ns (0.15 ns before), which keeps that typical
figure, and the tree's aim 0.215 ns (0.2 ns before, scaled by 0.173/0.161).

The floorplan check's growth after placement was measured again on the
bases of run r30: 1.052 at 133 MHz (607,053 to 638,660 um\ :sup:`2` of
logic) and 1.037 at 150 MHz (628,486 to 651,511 um\ :sup:`2`).

12.4 Area
---------

The repair's area moves with the model and the margins in either
direction, so a trial through routing of both grades, with the clip-marking
revision's slack read on each trial base, decided whether the release went
on. Each grade had to route inside the window as the target check prints
it, with no cell, margin, halo, density or seed set for its area. The
trial's bases routed at 52.49% (644,112 um\ :sup:`2`) and 53.52%
(656,747 um\ :sup:`2`), both inside the window, so the release went on (run
r30).

12.5 Results
------------

Both grades were closed again on the corner model in their frozen outline,
pins, bank places, grid and feed points, both clip-marking revisions were
made again in metal on the new bases, and all four levels were signed off
(run r31). The main figures at sign-off are given in the following table.

==============================  ==========  ==========  ==========  ==========
Figure                          133 base    133 clip    150 base    150 clip
==============================  ==========  ==========  ==========  ==========
Setup, func, slow, ns           +0.419      +0.419      +0.212      +0.184
Hold, slow / fast, ns           +0.136 /    +0.136 /    +0.087 /    +0.087 /
                                +0.050      +0.050      +0.053      +0.053
Flow's worst, less sign-off's   -1.7 ps     -1.7 ps     -1.6 ps     +1.7 ps
(setup, slow)
Utilization                     52.5%       52.5%       53.5%       53.5%
Power on the workload, mW       33.89       33.96       35.50       35.56
Spares put to use               -           200         -           150
SRAM clock lead, slow, ns       1.087 to    1.089 to    1.048 to    1.049 to
                                1.137       1.139       1.093       1.094
==============================  ==========  ==========  ==========  ==========

The flow's worst setup and hold agree with the sign-off command's within
2 ps at every corner on every level, and the project's SPEF of each corner
equals the sign-off's net by net. The clip-marking revision of the 150 MHz
grade costs 28 ps of worst setup on its new base, inside the margin that
its endpoint loss set. The trees keep at most 6 and 8 sinks a leaf, the
register clock slew at typical is at most 132 and 104 ps, the spread of
``clk_core`` is 1.11 and 1.21 ns, and ``rst_core_n`` reaches its clear pins
through 10 repair buffers (133 MHz) and 4 planned buffers (150 MHz), with
+3.23 and +2.05 ns of recovery. Throughput on the workload's mix (section
3.3) is unchanged at 39,811 and 44,778 peaks/s. The comparison with release
1.3 is in run r31.

13 Derivative in a rectangular outline
======================================

A second radar chip, a short-range sensor without the CFAR block, gives the
block a slot in a row of blocks 900 um high. The gatherer abuts the slot's
east side, the target interconnect leaves from its west side, and the
register port, clocks, resets and test pins come from the south. The
derivative takes the 133 MHz grade's RTL, netlist, function, clocks,
constraints and targets unchanged, in both revisions, so it is a new
floorplan and closure of the same netlist. The L levels do not change: a
clean build of each of the four gives a routed DEF equal byte for byte to
release 1.4's (run r33).

This section covers the floorplan, the routed trial and the frozen
outline, then the closure in that outline: the ingress's region and pools
(section 13.12) and the sign-off of both levels (section 13.13).

13.1 Levels and files
---------------------

The derivative's levels and files are given in the following table.

===============================  =================================================
Item                             Derivative
===============================  =================================================
Levels                           ``maglic_prf_rect`` (base), ``maglic_prf_rect_eco``
                                 (clip marking)
Settings                         ``flow/settings_rect.mk`` after the common file,
                                 ``make GRADE=rect``
Build folders                    ``build/maglic_prf_rect/``,
                                 ``build/maglic_prf_rect_eco/``
Frozen outline, pins, banks      ``flow/frozen_outline_rect.txt``
Spare pools                      ``flow/spare_pools_rect.txt``
Feed points                      ``signoff/maglic_prf_rect_supply.toml``
Limits                           the specification's limits of both levels, the
                                 133 MHz grade's
===============================  =================================================

The floorplan, region, grid and spare scripts read the outline's shape
(``OUTLINE_SHAPE``) and find the banks, units and pins by query. The L's
parts are ``flow/floorplan_l.tcl`` and ``flow/regions_l.tcl``, moved
unchanged, and the rectangle's are ``flow/floorplan_rect.tcl`` and
``flow/regions_rect.tcl``.

13.2 Outline
------------

The height is the slot's 900.00 um snapped down to whole rows inside the
core margins: 236 rows of 3.78 um and two margins of 3.78 um give
H = 899.64 um, which is also a whole number of horizontal track pitches.
The width W follows from 53% utilization of the free area at the trial's
routed cell area, as for the L (section 7.1). With a routed area of about
644,000 um\ :sup:`2` the free area must be about 1.215 mm\ :sup:`2`. The
eight banks with their halos take 437,135 um\ :sup:`2` inside the core
(the halos of banks 0 and 4 are cut by the core's north edge), so the core
needs about 1.652 mm\ :sup:`2` and W about 1,860 um.

The routed cell area moved between the trials by up to 9,700
um\ :sup:`2` (0.8 points), far more than one site of width moves the
utilization (0.02 points), so W was set from routed trials at seven
widths, each taken through the routed repair, as the one whose routed base
printed nearest 53.0%. No cell, halo, density, margin or seed was chosen
for the area. The trials are
given in run r35. The frozen outline is given in the following table.

==============================  ==============================================
Item                            Frozen value
==============================  ==============================================
Outline                         rectangle from (0, 0) to (W, H)
W                               1,853.76 um
H                               899.64 um
Die                             1.6677 mm\ :sup:`2`
Core                            the rectangle inset by 3.84 um in x and 3.78 um
                                in y, 1,646,851 um\ :sup:`2`
Free area (core less banks      1,209,716 um\ :sup:`2`
and halos)
Routed utilization, trial       53.11% (printed 53.1%)
Aspect ratio                    2.06
==============================  ==============================================

The frozen outline file holds the die, the rows, the bank places and every
pin. It is written by ``scripts/outline.py`` from the trial's routed DEF
(``make GRADE=rect freeze-outline``) and checked against every placed
layout of the derivative (``make GRADE=rect check-outline``, in CI). The
derivative's floorplan takes the die, banks and pins from it once it
exists; before that, the trial derived them as set out below.

13.3 Bank columns and strips
----------------------------

The data flow runs east to west: ingress by the east edge, the banks, the
select where the read buses meet, the lanes around it, the zoom beside
them, the fitter west of them and the formatter by the west edge. The
banks keep the L's columns: banks 0 to 3 in a west column and 4 to 7 in an
east column, each pair facing pin edge to pin edge across a channel (R0
above MX). Both columns stand against the north edge and neither against a
side edge, so every channel opens at both ends.

Two rows of four banks along the north and south edges were not chosen: a
row of four with halos is about 1,725 um long and would leave about 140 um
of the south edge for 376 um of pins, and the write bus from the ingress
would run the whole length of the band between them.

The strips are sized from the region areas before the columns are placed.
Each unit's region area is its cell area with scan flops, times the growth
of 1.117 measured on the derivative's trials (the L's is 1.132), at 53%
(45% for the ingress). The east strip holds the ingress at its full area. The west strip and the strip between the columns, with
the band below both columns, share the rest of the core outside the
columns in proportion to their units' areas. The figures are given in the
following table.

========================================  ==================  ===========  ==========
Strip                                     Units               Region area  Width
========================================  ==================  ===========  ==========
West of banks 0 to 3                      fitter, formatter,  389,097      415.00 um
                                          register file
Between the columns, with the band        select, array       689,543      518.96 um
below both columns                        controller, lanes,
                                          zoom
East of banks 4 to 7                      ingress             52,018       58.84 um
========================================  ==================  ===========  ==========

The channels, the halos and the east strip take the rest of the core, so
the west strip and the strip between the columns with the band each
receive 95% of their units' areas. Sized at their full areas first, the strip between the
columns held lanes 0 and 1 only by pushing lane 1 into the band, and the
zoom's region was overfull (run r34).

The channel is derived from the nets that leave each pair, as for the L
(section 7.2), and from the nets that pass through it. 122 nets leave a
pair. Because a channel opens at both ends, nets between the west strip
and the strip between the columns also pass through the west column's
channels: 71 at the middle of the channel between banks 2 and 3 in the
trial of run r35, beside 75 of its own. With 72 passing nets, half the
Metal3 and Metal5 tracks give 81.5 um, more than the 71.4 um that the
channel's cells need at 40%, so the channel is 22 rows, 83.16 um. With the
banks on the row grid the channels are 85.34 um between the macro edges.
At the L's 74.00 um, the trials' global routes overflowed by one or two
tracks in that channel in two of five runs.

The column is 659.32 um tall, from y = 234.36 um to 893.68 um,
which leaves a band of 230.58 um (61 rows) below it along the
south edge, 5 um of it the banks' halo. The bank places are given in the
following table, with the origin at the southwest corner.

====  ===========  ===========  ===========
Bank  x (um)       y (um)       Orientation
====  ===========  ===========  ===========
0     423.84       774.90       R0
1     423.84       570.78       MX
2     423.84       438.48       R0
3     423.84       234.36       MX
4     1,369.44     774.90       R0
5     1,369.44     570.78       MX
6     1,369.44     438.48       R0
7     1,369.44     234.36       MX
====  ===========  ===========  ===========

The column centres lie at 0.341 W and 0.851 W.

13.4 Regions
------------

Each region takes a share of its strip or band in proportion to its region
area. The select and the array controller stand across the strip between
the columns at the height of the channels, where the read buses of both
columns meet, with lane 0 north and lane 1 south of them. Lane 2 stands in
the band under the west column, lane 3 under the east column and the zoom
between them, below the select. The regions of the trial are given in the
following table, in um.

====================  ===========================  ================================
Region                Units                        Box (x0, y0, x1, y1)
====================  ===========================  ================================
Ingress               ``prf_ingress``              1,791.1, 3.8, 1,849.9, 895.9 and
                                                   1,730.9, 3.8, 1,791.1, 229.4
Array                 ``prf_select``,              845.5, 522.6, 1,364.4, 603.7
                      ``prf_array_ctrl``
Lane 0                ``prf_lane`` 0               845.5, 603.7, 1,364.4, 895.9
Lane 1                ``prf_lane`` 1               845.5, 229.4, 1,364.4, 522.6
Lane 2                ``prf_lane`` 2               418.8, 3.8, 1,039.6, 229.4
Zoom                  ``prf_zoom``                 1,039.6, 3.8, 1,264.0, 229.4
Lane 3                ``prf_lane`` 3               1,264.0, 3.8, 1,730.9, 229.4
Formatter             ``prf_format``               3.8, 3.8, 157.5, 229.4
Register file         ``prf_regs``                 157.5, 3.8, 418.8, 196.9
Channels              bank wrappers of each pair   423.8 to 840.5 and 1,369.4 to
                                                   1,786.1 in x; 353.1 to 438.5 and
                                                   689.6 to 774.9 in y
====================  ===========================  ================================

The regions are those of the closure; the trial's ingress was the east
strip alone, and its band boxes ran to x = 1,791.1 um. The boxes between
the columns hold 99% of their region areas and those in the band 125%
(119% in the trial), because the wider channels took 22.68 um from the
band and the ingress's foot takes 60.2 um of it (section 13.12).
The fitter has no region: its region area of 304,255 um\ :sup:`2` exceeds
the west strip north of the formatter and register file, so it is placed
freely and fills that strip, as in the L. Every channel has a band of low
density 36 um deep in front of both mouths. The east column's east mouths
open into the ingress's strip, whose write data registers and pools
stand there, so those two bands are exempt (design review X8).

The lanes' regions are exclusive, and the regions together cover the whole
strip between the columns and the band. The legalizer keeps a cell of no
region out of every region, so in the first trial it moved the clock
tree's and repair's new cells out of the strip, across the west column,
and global route overflowed by 11,149 there (run r34). In the derivative,
every cell without a region joins the region that holds its centre before
each legalization, and after the tree is built each clock buffer whose
loads all lie in one region moves to their centre and joins that region
(``flow/join_regions.tcl``, ``NEW_CELLS_JOIN_REGIONS``). Repair also places
its cells on free rows at once, and the nearest free rows beside a full
channel lie beyond its open far end, so the read data's repair and hold
buffers of the channel between banks 2 and 3 stood at its west mouth and
their nets ran the channel twice. The trial's flow overflowed there in
four of five neighbouring widths and at two other placement seeds of the
frozen outline. Since run r36 each repair cell without a region moves to
the centre of the cells it connects to when that centre lies in a region,
and joins it; three seeds of the frozen outline then show no channel
overflow. The frozen trial and the first sign-off are of the flow before
that change. The L leaves room between its regions and keeps its flow as
released.

13.5 Pins
---------

Each interface keeps its prefix and takes one edge. The pins by edge are
given in the following table, with their frozen places and the room that
each group needs at the frozen pitch.

=========  ===============================  ====  =============  =====================================
Edge       Pins of                          Pins  Room           Place
=========  ===============================  ====  =============  =====================================
East       snapshot stream (``snap_*``)     35    340 um at      y from 279.72 to 619.92 um, centred
                                                  10 um          on the core's height, beside the ingress
West       target stream (``tgt_*``)        67    253 um         y from 7.56 to 261.24 um, beside the
                                                                 formatter
South      register port (``reg_*``),       78    296 um         x from 63.36 to 359.04 um, under the
           ``clk_reg``, ``rst_reg_n``                            register file
South      ``clk_core``                     1     -              x = 1,104.96 um, middle of the strip
                                                                 between the columns
South      ``rst_core_n``, test             19    69 um          x from 1,112.64 to 1,181.76 um
           (``scan_*``, ``test_mode``)
=========  ===============================  ====  =============  =====================================

The 98 south pins need 376 um of an edge of 1,853.76 um. Pins on the east and
west edges are on Metal3, those on the south edge on Metal4, and every pin
is 0.3 by 1.0 um, as on the L. The port budgets stay: the gatherer abuts
the east edge (3.0 ns), the interconnect crosses the chip (3.75 ns), and
the register port has 9 ns.

13.6 Wire budgets
-----------------

The read path keeps the L's budgets (section 8): 2.0 ns of wire from the
macro to the read data register, and one cycle with up to 1.9 mm of wire
from the read data register through the select to the lane inputs. The
worst paths of the routed trial between the unit groups, with the distance
between their registers (``scripts/group_paths.tcl``, ``make
group-paths``), are given in the following table. The longest distance is
taken over each group's 200 worst endpoints.

========================  ==========  ============  ============
Paths                     Slack, ns   Worst path's  Longest
                          (slow)      distance, um  distance, um
========================  ==========  ============  ============
Read data to lane inputs  +2.876      425           1,706
Select to lane inputs     +2.860      911           1,119
Zoom to lanes             +5.548      66            84
Lanes to zoom             +0.611      269           331
Ingress to banks          +3.031      1,667         1,810
Fitter to lanes           +5.038      559           734
Lanes to fitter           +0.651      830           901
========================  ==========  ============  ============

The read data reach the farthest lane input over at most 1,706 um between
the registers, inside the L's 1.9 mm, with 2.88 ns to spare. The zoom's
region, in the band below the select, lies at most 1.12 mm from the far
corner of any lane's region (lane 0's), and over the 200 worst paths from
the lanes to the zoom the registers are at most 331 um apart; the L's zoom
missed setup by 0.39 ns at 1.5 mm. The lanes'
results reach the zoom with +0.61 ns and the fitter with +0.65 ns, the
least of these groups. The ingress reaches the farthest channel's address
registers over 1,810 um with 3.03 ns to spare. The bank gates' enables,
which section 11.2 registers at their source 1 to 1.9 mm away on the L and
judges by their slack at the gate, keep +3.47 ns at bank 0 and +4.53 ns at
bank 3 on the first closure layout (design review X6).

13.7 Power grid
---------------

The grid follows the banks as in section 7.5: Metal1 rails, TopMetal1
straps 2.2 um wide every 151.2 um for each net, and Metal5 over each macro
joined to the straps that cross it. The second chip's TopMetal2 grid is
taken with the first chip's width, pitch and offsets from the block's
origin (integration notes, section 9), so the supply is fed where its
stripes cross the straps of the same net: 112 points on VDD and
117 on VSS, which ``scripts/chip_grid.py`` writes into the
derivative's feed point file. The grid is aimed at 1.5% and limited to 3%
per rail.

13.8 Clock tree
---------------

The tree keeps the L's rules: leaves of at most six sinks and an SRAM
branch from the port with a buffer beside each column, on the side of the
strip between the columns. ``clk_core`` stands at the middle of that
strip's south edge, so the branch's two legs are equal, 0.81 mm each,
against the L's 1.06 and 1.13 mm. With the L's branch the lead was 1.25 ns
at slow, over the bound of 1.2 ns, since the shorter legs bring the clock
to the banks earlier while the register tree, which spans 1.85 mm, is as
deep as the L's. The branches tried are given in the following table (run
r35).

===================================  ================  ==============  ========================
Branch                               Lead, slow        SRAM pin slew   Note
===================================  ================  ==============  ========================
x16 root and column buffers          1.247-1.252 ns    0.103 ns        over the bound
x8 root and column buffers           1.085-1.141 ns    0.266 ns        slew over 0.2 ns
x4 root, x16 column buffers          0.962-0.999 ns    0.199 ns        slew at the bound
x8 root, x16 column buffers          1.140-1.173 ns,   0.175 ns,       moves with the register
                                     1.259-1.265 ns    0.110 ns        tree, two trials
Delay cell, x16 root and columns     1.008-1.018 ns    0.116 ns        chosen, the frozen trial
===================================  ================  ==============  ========================

The register tree's mean insertion moved by 76 ps between two trials of
the same branch, so a lead near the bound does not hold. A delay cell
(``sg13g2_dlygate4sd1_1``, about 0.25 ns at slow) ahead of the branch's
x16 root buffer brings the lead near the window's middle while the x16
buffers keep the slew at the macros low (``CTS_SRAM_DELAY_CELL``; the L has
none). Column buffers on the columns' outer sides, which would have given
legs of about 1.26 mm, crowded the west column's channel at global route.
The frozen layout has a lead of 1.008 to 1.018 ns at slow with 0.116 ns of
slew at the macro pins, a ``clk_core`` insertion of 1.80 ns (mean) and a
spread of 0.77 ns. The layouts of run r36, with the same branch, read 0.85
to 0.91 ns, so the lead still moves by about 0.15 ns with the layout.

The trial's register tree was deeper than it needed to be. The tree
builder keeps its buffers out of every region, and in the derivative the
regions cover the strip between the columns and the band, so it put its
upper buffers in the west strip, the one strip left free. A branch to the
snapshot input registers ran from the port to a root at x = 359 um and
crossed the block three more times, and the port registers' clocks spread
to 0.499 ns against sign-off's 0.5 ns (run r38). In the closure the
builder runs with the regions taken away, and they are made again with
their members after it (``CTS_HIDE_REGIONS``). Its buffers then stand among
their loads, and the channels' regions are hidden too, since with them kept
the buffers of the banks' gates stood outside the channels and the spread
stayed at 0.9 ns. On the routed layouts the register tree's mean
insertion fell from 1.61 to 1.40 ns and its spread from 0.83 to 0.33 ns at
slow, so the branch's delay cell was removed. The closure's lead is 0.928
to 0.942 ns at slow, with 0.127 ns of slew at the macro pins, a
``clk_core`` insertion of 1.40 ns (mean) and a spread of 0.33 ns. The lead
over the derivative's layouts is given in the following table.

==============================================  =================  ========
Layout                                          Lead, slow         Run
==============================================  =================  ========
Frozen trial, delay cell                        1.008 to 1.018 ns  r35
Trial flow at two other seeds, delay cell       0.85 to 0.91 ns    r36
First closure layout, delay cell                0.814 to 0.828 ns  r38
Closure, tree built with the regions hidden,    0.928 to 0.942 ns  r39
no delay cell
==============================================  =================  ========

The lead has thus moved over 0.81 to 1.02 ns, 0.2 ns, across the
derivative's layouts, and the closure's sits 0.13 ns inside the lower
bound. A larger delay cell ahead of the branch
(``sg13g2_dlygate4sd3_1``) brought the lead to 0.34 ns at the tree, and
the macros' input hold then crowded the west mouths with hold buffers.

13.9 Spare cells
----------------

The clip-marking pools are the 133 MHz grade's, since the patch and the
netlist are the same, but the write data pool holds 24 more cells (section
13.12). Release 1.1's repeater stations stood at 1/4, 1/2 and
3/4 of the straight line from the formatter to the ingress. In the
rectangle that line crosses both columns, two of its points fall on banks 3
and 6, and its segments would exceed the spare reach of 400 um. The
stations therefore stand along a routable path in the band below the
columns, never in a channel or its mouth: south from the formatter's
record buffer to the band's middle, east along it, and north to the
ingress's busy flags (the pools' ``band`` placement). The path of the
trial is 1,809 um long. Its length over the reach needs five segments;
the drivers and loads spread about 100 um around the path's ends, so one
station more is kept, and five stations split the path into six segments
of 302 um. Each station holds six x4 buffers and joins the region that
it stands in. In the closure's layout the flags stand in the ingress's foot
in the band (section 13.12), so the path runs along the band at y = 115 um
for about 1,610 um, in segments of 253 to 289 um (design review X9).

13.10 Clip marking on the trial base
------------------------------------

The clip-marking revision was made once on the trial base by the released
script and patch, in metal and vias alone. The results are given in the
following table (run r37).

==============================  ============================  ==========
Figure                          Trial                         Limit
==============================  ============================  ==========
Spares used                     210 of 419 (162 logic, 9      250
                                registers, 13 buffers, 25
                                repeaters, 1 twin)
Cells added or moved            0                             0
Nets rerouted                   427                           recorded
Global-route overflow           0                             0
Repeaters at the stations       5 nets, one x4 repeater at    -
                                each of the 5 stations
Worst setup, changed paths      -2.271 ns in the ingress      >= 0
                                (38 endpoints); +1.16 ns at
                                the formatter's record
Hold, fast                      +0.022 ns                     >= 0
Slew                            3.42 ns at two ingress        2.507 ns
                                spares
==============================  ============================  ==========

The stations work as planned: five nets cross from the ingress to the
formatter, each through one repeater at every station, and the
formatter's record register keeps +1.16 ns. The misses lie inside the
ingress. Its region is the east strip, 58.84 um wide and 892 um tall, and
the ingress pools spread their spares over the bounding box of the write
data and flag registers, which fill the strip's height, so the x1 spares of
the clip detector and flag logic drive long wires (1.0 to 1.98 ns a stage).
On the L the same pools cover a corner of about 265 um. The ingress's
region and pools are the closure's work (section 13.12); they are not part
of the frozen outline.

13.11 Trial results
-------------------

The routed base of the trial at the frozen outline is given against the
targets in the following table: the layout of run r35 from which the
outline was frozen, with the sign-off command's figures of run r37.

===================================  ======================  ==========================
Target                               Trial                   Limit
===================================  ======================  ==========================
Setup, slow, OCV (sign-off)          +0.493 ns (func),       >= 0
                                     +6.499 ns (shift)
Hold, slow / typical / fast          +0.141 / +0.091 /       >= 0
                                     +0.051 ns
Utilization                          53.1% of 1,209,716      53% +- 0.7%
                                     um2
Overflow between the SRAMs, full     0, 0                    0
route
SRAM clock lead, slow                1.008-1.018 ns          0.8 to 1.2 ns
SRAM clock pin slew, slow            0.116 ns                0.2 ns
Leaf sinks                           6                       6
Static IR drop, VDD / VSS            0.14% / 0.27%           3% (aimed at 1.5%)
Power on the workload                32.29 mW                34.7 mW
Read data to lane inputs             +2.876 ns               >= 0
Zoom to and from the lanes           +5.548 / +0.611 ns      >= 0
DRC, LVS, antennas                   0, pass, pass           clean
===================================  ======================  ==========================

A first sign-off of both levels was run on the trial layout. What failed is
listed in the sign-off's pending file with its figure, and is the closure's
work.

13.12 Ingress region and pools
------------------------------

The trial's ingress region was the east strip, 58.84 um wide and 892 um
tall, sized to the region area exactly. Its late-change density was 50.8%
(56.1% with the spares) against the provision's 45%, and the clip-marking
revision on it missed setup by -2.271 ns inside the ingress (run r37).

The ingress's data flow sets where its parts stand. The input register
lies by the snapshot pins on the east edge (y 279.72 to 619.92 um). The
write data and address registers lie between the pins and the east
column's channel mouths (y 353.1 to 438.5 and 689.6 to 774.9 um), through
which the write bus runs on to the west column. The busy, bank and write
enable flags lie by the band, through which the stations carry the flags
to the formatter and the release comes back. The region's area follows
from the cells that end up inside it. The ingress's cells grew by 1.273 in
the trial's strip, with the tree's and repair's cells among them (26,675
um\ :sup:`2` over 20,956 um\ :sup:`2` of the scan netlist, run r37), and
the spares of its two pools add 2,379 um\ :sup:`2`. At the provision's 45%
with the spares counted, the region needs 64,569 um\ :sup:`2`, about
12,000 um\ :sup:`2` more than the strip has. Every arrangement therefore
takes some of the band, whose lanes and zoom held 119% of their rule in
the trial (``INGRESS_GROWTH``, ``INGRESS_ARRANGEMENT``).

Four arrangements were weighed in run r38. Each was taken through the
routed repair and the clip-marking revision, with the fix to the routed
repair given below. The figures are given in the following table.

========================  ============  ======  ============  ==============  ========  =========  ==========
Arrangement               Region,       Band's  Density       Pools, y in um  Pin to    Base       Changed
                          um\ :sup:`2`  lanes   without /     (data / flags)  input     setup, ns  paths, ns
                                                with spares                   reg., um             (ingress /
                                                                                                   formatter)
========================  ============  ======  ============  ==============  ========  =========  ==========
Band's east end alone,    64,569        143%    placement     -               -         -          -
286 um wide                                     stops
                                                (GPL-0302)

Corner: strip to the      57,304        128%    46.4% /       280-609 /       88        +0.226     +2.03 /
pins' top, band box                             51.3%, fails  76-174                               +1.56
93 um, at the design's
growth of 1.117

Corner with the band box  64,569        128%    40.7% /       280-688 /       211       +0.033     +1.22 /
held at 93 um, strip to                         45.0%         87-170                    (zoom)     +1.07
y = 744.6 um

Whole strip with a band   64,569        124%    42.0% /       310-790 /       278       +0.311     +1.72 /
box of 53.6 um at its                           46.3%         87-212                               +0.83
foot (chosen)
========================  ============  ======  ============  ==============  ========  =========  ==========

The pin-to-register figure is the longest distance from a snapshot data
pin to its input register bit. Base setup is the routed repair's worst
at slow. The changed paths are the clip-marking revision's worst new paths
at slow, inside the ingress and at the formatter's record register, whose
path starts at ``tgt_tready`` or the record buffer. The paths between the unit groups of the last two
arrangements were as follows. The read data reach the lanes with +2.882
and +2.942 ns. The lanes reach the zoom with +0.308 and +0.570 ns. The
ingress reaches the banks with +3.130 ns over 1,836 um and +2.627 ns over
1,804 um.

The whole strip with a box of the band at its foot is chosen. It is the
only arrangement that meets the density with the band's lanes and zoom at
124%, the least that any arrangement meeting the density takes from them,
and it has the best base setup. The clip-marking revision then keeps
+1.72 ns on its changed paths in the ingress and +0.83 ns at the
formatter. The corner gives the change more room (+1.07 to +1.56 ns at
the formatter) and puts the input register nearer the pins (88 to
211 um against 278 um). It needs 93 um of the band, however, which brings
the band's regions to 128% and the zoom's worst path to +0.03 ns, and at
the design's growth it misses the density. The band's east end alone
leaves the lanes 143% of their rule, and global placement stops. The
snapshot inputs keep 4.28 ns after their 3.0 ns of input delay and the
0.22 ns uncertainty (section 8). The worst of them keeps +2.785 ns at slow
on the first closure layout, and the hold cells in front of the input
register, not its wire, take most of the rest, since the register's clock
arrived 0.2 to 0.5 ns after the mean to which the port budgets count. The
bit 278 um from its pin keeps +3.162 ns (design review X5).

The pools stay as boxes over their anchors (section 13.9). The data pool
lies along the write data registers, over 480 um of the strip. The flags
pool lies in the foot, over 125 um of it, where the flag registers stand.
Their far ends are about 700 um apart, against the L's corner of about 265
um. With the 133 MHz grade's pools the change's full-scale compare took
its second level (``nor4_1``, ``nand4_1``, ``nand3_1``, ``o21ai_1``) and
the clip signal's inverter from the flags pool, since the data pool held
too few of them. The worst changed path crossed between the pools four
times, and 28 of the 180 connections between the ingress's spares crossed
(design review X3). The derivative's write data pool therefore holds 24
more cells of those types: four each of ``nor4_1``, ``nand4_1``,
``nand3_1`` and ``o21ai_1``, two ``a21oi_1`` and six ``inv_1``. The
region's size counts the pools' ties too (66,069 um\ :sup:`2`, a foot of
60.2 um). In the closure 11 of 182 connections cross, and the ingress's
changed paths keep +2.17 ns (run r38).

The first runs of the weighing found a fault in the routed repair. A
leaf driver still over the clock slew aim at its largest size is moved to
the centre of its loads. Some such drivers also fed buffers of the tree,
and moved that way they carried their branches' insertion with them: a
branch read up to 1.3 ns later on the estimated wires. The same pass's
hold repair then padded 546 endpoints with 1,204 buffers, five of them on
the reset trunk, and recovery missed by -1.66 ns once the route had
restored the clocks. In the derivative only a driver whose loads are all
clock pins moves (``ECO_LEAF_MOVE = registers``). The first pass's hold
buffers fell from 866 to 109 on the chosen arrangement. The L keeps its
released flow.

13.13 Closure and sign-off
--------------------------

Both levels were closed in the frozen outline, pins, bank places, grid and
feed points, on the flow of commit a10e313, and signed off with their
figures recorded (run r39). The clip-marking revision was made by the
released script and patch on the closed base. The main figures are given
against the targets in the following table.

===================================  =====================  =====================  =================
Target                               Base                   Clip marking           Limit
===================================  =====================  =====================  =================
Die area                             1,667,717 um2          the same               1,667,616 to
                                                                                   1,667,817 um2
Utilization of the free area         52.6% (636,537 um2)    the same cells         53% +- 0.7%
Setup, slow, OCV                     +0.440 ns func,        +0.441 ns func,        >= 0
                                     +6.653 ns shift        +6.653 ns shift
Hold, slow / typical / fast          +0.219 / +0.119 /      +0.215 / +0.119 /      >= 0
                                     +0.052 ns              +0.052 ns
Flow less sign-off, worst setup,     -1.2 / +2.8 / +0.1 ps  -1.3 / +1.1 / -1.8 ps  within 30 ps
hold slow, hold fast
Overflow between the SRAMs, full     0, 0                   0, 0                   0
route
SRAM clock lead, slow                0.928 to 0.942 ns      the same               0.8 to 1.2 ns
SRAM clock pin slew, slow            0.127 ns               the same               0.2 ns
Leaf sinks                           6                      6                      6
Port registers' clock skew, slow     0.123 ns               0.121 ns               0.5 ns
Register clock slew, typical         47 ps                  47 ps                  150 ps
Static IR drop, VDD / VSS            0.16% / 0.29%          0.16% / 0.29%          3%
Power on the workload                31.80 mW               31.88 mW               34.7 mW
Throughput, workload mix (3.3)       39,811 peaks/s         39,811 peaks/s         39,000 peaks/s
DRC, LVS, antennas                   0, pass, pass          0, pass, pass          clean
Spares used                          -                      210 of 443             250
Cells added or moved                 -                      0                      0
Nets rerouted                        -                      393                    recorded
Late-change density                  38.5% (43.1% with      -                      45%
                                     spares)
===================================  =====================  =====================  =================

The routed repair met every margin in its second pass, with no register
clock pin over its aim of 0.17 ns, so no pin is left over it. The trial's
18 pins over the aim came from the tree's upper buffers in the west strip
(section 13.8).

The channel between banks 2 and 3 overflowed at its west mouth in four of
five trials. Repair and hold cells of the read data, which the legalizer
kept out of the full regions, stood on free rows beyond the channel's
open far end, so their nets ran the channel's length twice (section 13.4).
The closure flow moves them to the centre of their nets first. The same
mouths also overflowed when the SRAM lead fell to 0.34 ns, since the
macros' input hold then put 173 hold buffers there (section 13.8). The
closure layout reads no overflow between the SRAMs, neither do placement
seeds 2 and 3 of the same flow, and its full route reads none. Its own
global route read three gcell edges over by a track in lane 2's region, at
a TopMetal1 strap's via stack at x = 620 um, where the band's regions are
fullest. Seed 2 read one there and seed 3 none (run r38).

The repair margins follow release 1.4's rule (section 12.3), with the
terms measured on the derivative. They are given in the following table.

==================================  ===============  ===============  ==================
Term                                Setup            Hold             Source
==================================  ===============  ===============  ==================
Residual of the flow against        1.3 ps           2.8 ps           run r39, both
sign-off, largest                                                     levels
Flow's loss from repair target to   0                0                the repair's
final figure                                                          passes, run r39
Clip-marking revision's largest     0, at the one    0.026 ns, fast   run r39
loss at an endpoint                 endpoint under
                                    0.5 ns
Derived margin                      0.01 ns          0.04 ns
==================================  ===============  ===============  ==================

Under 1 ns the revision's largest setup loss is 0.037 ns
(``u_zoom.mag_q[24]``, beside rerouted nets), and its largest hold loss
at slow is 0.077 ns at an endpoint with 0.93 ns of slack. The derived
margins lie under the 0.21 and 0.05 ns that the derivative's flow keeps
from the 133 MHz grade, so the flow keeps them.

The hand-off views of both revisions are written as for the L (integration
notes, section 9), and the four L levels' routed DEFs stay equal byte for
byte to release 1.4's.

