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
Level                       ``maglic_prf``, flat
Core clock                  ``clk_core``, 133.3 MHz (7.5 ns)
Register clock              ``clk_reg``, 50 MHz (20 ns), asynchronous to the core
Scan shift clock            25 MHz on both clock pins
Standard cells              about 32,000 at four lanes (estimate)
Memories                    8 x RM_IHPSG13_1P_256x32_c2_bm_bist, one per bank
Correlator lanes            ``LANES`` = 4, set to 3, 4 or 6 at first synthesis
Throughput                  39,000 four-iteration peaks per second at four lanes
Outline                     L-shaped, first estimate S = 1,615 um (section 7.1)
Supply grid                 Metal5 and TopMetal1, TopMetal2 left to the chip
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
                                 four iterations)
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
synchronizers. The units and their cell budgets at four lanes are given in the
following table. The total is 32,800 cells.

===================  ============================================  ============
Module               Function                                      Cells
===================  ============================================  ============
``prf_ingress``      snapshot stream slave, descriptor capture,    1,400
                     free-bank list, write port, ready queue
``prf_bank`` (x8)    SRAM wrapper, address and control             1,800 in all
                     registers, read data register
``prf_select``       8:1 select of registered read data,           500
                     broadcast to the lane input registers
``prf_lane`` (x4)    phasor generator, complex multiplier,         5,000 each
                     weighting, accumulators
``prf_array_ctrl``   pass sequencer: bank, read address, lane      700
                     frequencies and weights
``prf_zoom``         16-point chirp-z schedule, magnitudes,        1,600
                     two-tone seeds
``prf_fit``          Newton steps on both tones, 2x2 complex       5,000
                     least squares, amplitude and phase
``prf_format``       record assembly, one-peak record buffer,      700
                     quality code
``prf_regs``         register file, register port, transfers       1,100
                     between the clock domains, counters
===================  ============================================  ============

The lane budget calls for a lean lane: a complex product with three
multipliers, weights formed by cascaded running sums instead of multipliers,
and a phasor taken from a quarter-wave table. ``LANES`` is a parameter of the
top level and no testbench overrides it. At the first synthesis the logic
cells (buffers and ties aside) are counted, and ``LANES`` is set to 3, 4 or 6,
whichever comes nearest to 32,000 cells. Five lanes are never used because
they need as many passes per peak as four. The throughput target is stated for
four lanes and follows ``LANES`` if another value is chosen (section 3.3).

2.1 Snapshot ingress
--------------------

``prf_ingress`` registers the snapshot stream at the boundary. At each
descriptor it takes the lowest-numbered free bank and writes the packet's 256
samples into it at one sample per cycle. Write data passes through one write
data register, which is fed from the boundary register through at most two
logic levels. At the packet's ``snap_tlast`` the bank number, the coarse bin
and the peak tag enter an eight-entry ready queue. Because the queue has as
many entries as there are banks, it cannot overflow. The per-bank state (busy
flags) is kept in one place in this unit. A malformed packet is dropped and its
bank freed (section 4.1). The unit pulses one event when a packet is queued and
one when a packet is dropped.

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
lane latency, the chirp-z offsets and the register reset values.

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
stop test) must take at most 64 cycles from the result strobe of the
iteration's last pass to its next iteration request. Seeds are ready at most
24 cycles after the result strobe of the last chirp-z pass. The fitter knows by
its count whether an iteration is the last one, so the array controller can
take the next peak as soon as the last iteration's passes have been issued.
The last iteration's fill and solve, the conversion to range, amplitude and
phase, and the record assembly then run during the next peak's chirp-z passes,
which take at least 768 cycles.

The array time of a four-iteration peak in a steady stream of peaks is
derived in the following table for each lane count. Each of the first three
iterations takes ceil(7/LANES) x 256 cycles of passes, 8 cycles of fill and 64
cycles of solve. The handshakes between the array controller, the zoom unit
and the fitter are given an allowance of 8 cycles per peak.

=============================================  =======  =======  =======
Step (cycles)                                  3 lanes  4 lanes  6 lanes
=============================================  =======  =======  =======
Chirp-z passes, ceil(16/LANES) x 256           1,536    1,024    768
Fill to the last chirp-z result                8        8        8
Seed selection                                 24       24       24
Handshakes                                     8        8        8
Iterations 1 to 3, passes, fill and solve      2,520    1,752    1,752
Passes of iteration 4                          768      512      512
Array time per peak                            4,864    3,328    3,072
Peaks per second at 7.5 ns                     27,410   40,060   43,400
=============================================  =======  =======  =======

At four lanes a peak holds the array for 3,328 cycles, and 40,060 peaks per
second exceed the target of 39,000. A single peak that arrives at an idle block
also waits for its last fill and solve (72 cycles), 3,400 cycles in all before
its conversion. Each cycle by which the solve exceeds 64 costs three cycles
per four-iteration peak. If the fitter cannot meet the
allowance, the array controller interleaves the passes of two peaks, which
hides the solve at the cost of a second fit state.

The throughput workload sets the iteration limit to 4 and the threshold to 0,
so that every peak with a signal runs exactly four iterations.

4 Peak flow
===========

4.1 Intake and banks
--------------------

A snapshot packet is one descriptor beat followed by 256 sample beats, and
``snap_tlast`` marks the 256th sample. The descriptor carries the coarse range
bin and an 8-bit peak tag. The bit layouts are given in *Maglic-PRF
Interface*, section 2.

At each descriptor ``prf_ingress`` takes the lowest-numbered free bank. If no
bank is free, the descriptor is held and the samples wait until a bank frees.
A packet whose ``snap_tlast`` comes before the 256th sample, or is missing on
it, is dropped. Its bank is freed, one error is counted, and the following
beats are discarded up to and including the next ``snap_tlast``.

The bank number travels with the peak through the queue, the array, the fitter
and the formatter. A bank is freed only when its peak's last record has been
accepted on the target stream, when its packet is dropped, or by a core reset.
A bank therefore identifies its peak until the peak has left the block, and a
bank is never written while it is read.

``snap_tready`` is high through the samples of a packet. It falls only while
the next beat may be a descriptor and no bank is free for it, so the packet
that takes the last bank is never stalled.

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
use and ``snap_tready`` falls at the next descriptor. Throughput recovers as
soon as ``tgt_tready`` returns.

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

A reset of either domain alone would otherwise add a false difference, because
the core's counts return to 0 while the register side still holds the old
values, or the reverse. To avoid this, the synchronized counts pass one more
register stage, so that they arrive behind the synchronized core reset state.
During either reset, and for four ``clk_reg`` cycles after the core is seen out
of reset, the previous-value flops load without counting. The core opens the
snapshot stream only after that window, so no event of the new run is lost in
it.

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

6.8 Scan
--------

Full scan uses eight chains. Chains 0 to 6 carry the ``clk_core`` flops with
balanced lengths and chain 7 the ``clk_reg`` flops, so no chain mixes clocks.
The chains are stitched by location after global placement, and no chain ends
on the first stage of a synchronizer. ``scan_en`` reaches every clock gate's
test enable through a buffer tree.

7 Floorplan
===========

7.1 Outline and size
--------------------

The outline is an L. Its bounding box is a square of side S, from which the
northeast quadrant is removed for the CFAR block. The notch holds no cell,
wire, pin or grid shape of the block, and the abstract shows it.

S follows from the cell area. With A\ :sub:`cells` the area of the placed
cells after growth, u = 0.53 the utilization and A\ :sub:`macro` the area of
one macro with its 5 um halo, the free area must hold the cells:

   0.75 S\ :sup:`2` - 8 A\ :sub:`macro` = A\ :sub:`cells` / u

   S = sqrt((4/3) x (A\ :sub:`cells` / u + 8 A\ :sub:`macro`))

Each macro measures 416.64 x 118.78 um, so A\ :sub:`macro` = 426.64 x 128.78 =
54,943 um\ :sup:`2` and the eight macros with halos take 439,500
um\ :sup:`2`. The first estimate counts 35,000 cells after scan, clock tree,
repeaters and repair, at 803,000 um\ :sup:`2`. This gives S = 1,614.4 um,
rounded up to the first estimate S = 1,615 um. The free area is then 1.52
mm\ :sup:`2`, and 53% of it is 803,800 um\ :sup:`2`.

S is recomputed from the first synthesis's area times the measured growth, and
the figures of this section are then replaced. S is frozen with the pins at
RTL freeze.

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

These nets run along the channel on the horizontal layers Metal3 and Metal5,
whose pitch in the PDK's technology LEF is 0.42 um. A channel of width W
between the macro edges offers 2 W / 0.42 horizontal tracks. Half of them are
given to the nets that leave the channel, and the other half to the registers'
own wiring and the pin escapes of the macros:

   W = 130 x 0.42 / (2 x 0.5) = 54.6 um, so W = 55 um

The registers set a second bound. Each bank has 75 flops (32 read data, 32
write data, 8 address and 3 enables), so a channel holds 150 scan flops of
63.5 um\ :sup:`2` with their address muxes, gates and ties, about 10,100
um\ :sup:`2`. The 55 um channel leaves 45 um of rows between the 5 um halos,
which is 12 rows or 18,900 um\ :sup:`2` along the 416.64 um macro, and the
registers fill 53% of it. Both bounds agree on 55 um. The channel width is
confirmed at global routing with no overflow.

7.3 Regions
-----------

The units are given regions by area, at 24.5 um\ :sup:`2` of cell area per
planned cell, which includes the growth to 35,000 cells. Each arm has 432,300
um\ :sup:`2` free and the southwest quadrant 652,100 um\ :sup:`2`. The regions
are given in the following table.

====================  =========================================  ======  ======
Region                Units                                      Cells   Use
====================  =========================================  ======  ======
Southwest quadrant    two lanes, ``prf_select``,                 14,100  53%
                      ``prf_array_ctrl``, ``prf_format``,
                      ``prf_regs``, part of ``prf_fit``
Northwest arm         banks 0 to 3, one lane, ``prf_ingress``,   8,900   50%
                      ``prf_zoom``
Southeast arm         banks 4 to 7, one lane, rest of            9,800   56%
                      ``prf_fit``
Whole block                                                      32,800  53%
====================  =========================================  ======  ======

``prf_ingress`` sits at the notch's inner corner beside the snapshot pins, at a
density below 45% (section 9). ``prf_select`` and ``prf_array_ctrl`` sit just
southwest of it, where the read buses of the two arms meet. Two lanes sit in the
southwest quadrant beside the select, and one lane at the inner end of each
strip. The farthest bank is then about 1.9 mm of wire from a lane input, about
1 ns at the slow corner. ``prf_format`` sits by the west edge under its pins
and ``prf_regs`` by the south edge. ``prf_zoom`` and ``prf_fit``, which exchange
only a few words per pass with the lanes, take the outer ends of the strips,
and ``prf_fit`` extends from the southeast strip into the southeast corner of
the southwest quadrant.

7.4 Pins
--------

Each interface has one prefix and one edge. The pins by edge are given in the
following table.

========================  ===================  ====  ===========================
Edge                      Interface            Pins  Placement
========================  ===================  ====  ===========================
Notch inner edges         snapshot stream      35    within 200 um of the notch's
                                                     inner corner, on both edges
West                      target stream        67    beside ``prf_format``
South                     register port        76    beside ``prf_regs``
South                     clocks and resets    4     ``clk_core`` near the middle
                                                     of the southwest quadrant
South                     test                 18    beside the register port
========================  ===================  ====  ===========================

The south edge carries 98 pins over 1,615 um and the snapshot pins have 400 um
of edge, so every group fits at a pin step of 4.8 um. Pins on the west edge and
the notch's west edge are on Metal3, and pins on the south edge and the notch's
south edge on Metal4.

7.5 Power grid
--------------

Standard cells are fed by Metal1 rails, 0.44 um wide, which connect to
vertical TopMetal1 stripes. The stripes are also the block's supply pins.
Metal5 stripes run horizontally over each macro across its Metal4 supply pins
(``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS) and connect to the
TopMetal1 stripes that cross the macro. No signal uses TopMetal1, and
TopMetal2 is left to the chip.

The limit of 3% per rail is the block's own share, measured from its TopMetal1
pins at the workload's power. The chip's TopMetal2 grid adds its own drop, so
the block's grid is sized for less than 1.5%, which is 18 mV at 1.2 V. The
grid is sized for 100 mW at the typical corner, about twice the power that the
flop count, the clock and the SRAM read energy of 26 pJ suggest, and the lanes
are taken at twice the average current density. Each VDD rail, which feeds two
rows (7.56 um), then draws 0.85 uA per um. The drop has two parts:

- Along a rail between two stripes of one net at pitch P, the drop at the
  middle is i r P\ :sup:`2` / 8, with r = 0.135 / 0.44 = 0.31 ohm/um.
- Through the via stack at each crossing, the current i P flows through about
  18 ohm (Via1 to Via4 at 20 ohm per cut and TopVia1 at 4 ohm per cut, under a
  2.2 um stripe).

With stripes of each net 2.2 um wide at a pitch of 151.2 um (40 rows), the
rail drop is 0.8 mV and the via drop 2.3 mV, about 0.3% of the supply in all.
The pitch is set by the macros rather than by the drop, so that at least two
stripes of each net cross every 416.64 um macro and every channel. The
sign-off drop figure at the workload's power replaces this estimate.

8 Timing budgets
================

The budgets at the slow corner, with 5% OCV and 0.22 ns uncertainty on
``clk_core``, are given in the following table. Long paths are fixed in the
RTL before the first placement passes within 5% of the period.

=================================  =============================================
Path                               Budget
=================================  =============================================
SRAM clock to read data register   7.5 + 0.85 derated lead - 5.71 derated access
                                   - 0.22 - 0.34 setup = 2.0 ns of wire
Read data register to lane input   one cycle through the 8:1 select and up to
                                   1.9 mm of buffered wire
Lane complex multiply              one stage for partial products and
                                   reduction, about 1.7 ns margin, the least in
                                   the block
Address and write data to SRAM     more than 4.5 ns after the 1.2 ns that the
                                   clock lead costs
Snapshot inputs                    7.5 - 3.0 = 4.5 ns inside, straight into the
                                   boundary register
``snap_tready``                    3.0 ns outside, straight from a flop
Target outputs                     3.75 ns outside, straight from the output
                                   register
``tgt_tready``                     7.5 - 3.75 - 0.22 = 3.5 ns inside, into the
                                   output register's load enable
Register port                      9.0 ns outside each way, of 20 ns
Clock-domain crossings             7.5 ns without clock latency, hold not
                                   checked
Reset inputs                       7.5 ns to the reset synchronizer, removal not
                                   checked
=================================  =============================================

The read path has 2.0 ns for wire, because the lead is derated and the
capturing flop is a scan flop. The lane multiply, not the broadcast, has the
least margin.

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

9 Late change provisions
========================

The late change (clip marking) replaces every sample with I or Q at either
16-bit full-scale value by zero on the bank write path, sets a per-bank clip
flag and marks every record of the peak with it. The base revision ships
without it and leaves room for it as follows:

- One record quality bit is reserved and reads 0.
- The write data passes through one write data register in ``prf_ingress``,
  fed by at most two logic levels from the boundary register, with at least
  2 ns of setup slack. The detector and zeroing gates, about 1.4 ns, fit in
  front of it.
- The per-bank state lives in one place in ``prf_ingress``, where eight clip
  flags can join it. A flag is set by a clipped write and cleared at bank
  allocation.
- The formatter reads the flag by the peak's bank number. The number stays
  valid because a bank is held until its peak's last record is accepted, and
  because it drives the bank release it is kept by synthesis.
- Placement density around ``prf_ingress`` stays below 45%, and clock leaves
  keep room for two more flops (section 6.7).
- The new flops are spread over the scan chains that pass ``prf_ingress``, so
  the chains stay balanced.

The change is a script on the routed database that adds or moves at most 250
cells, about 150 expected. Macros, grid, clock tree and pins stay frozen, and
new flops join existing clock leaves and scan chains. The changed revision is
proved equivalent to the patched RTL and signed off with the same limits.
