..
   ============================================================================
   interface.rst - ports, registers and protocols of the peak refiner
   ============================================================================

====================
Maglic-PRF Interface
====================

Maglic-PRF receives snapshot packets on an AXI4-Stream slave port, sends
target records on an AXI4-Stream master port and is controlled through a
request/acknowledge register port. The two streams are timed on ``clk_core``
(133.3 MHz) and the register port on ``clk_reg`` (50 MHz), which is
asynchronous to it. This document gives what is seen at the ports and in the
registers. The internal design is described in *Maglic-PRF Range Peak Refiner
Specification*.

1 Ports
=======

Every port of ``maglic_prf`` is listed in the following table. Each interface
has one prefix and one edge of the L outline. The budget is the external delay
allowed outside the block, counted from the mean clock arrival at the port
registers, and applies in both directions of a stream. Every stream and
register input except ``tgt_tready`` goes straight into a flop, and every
stream and register output comes straight from one.

==================  ===  =====  ============  ===================  ============
Port                Dir  Width  Clock         Edge                 Budget
==================  ===  =====  ============  ===================  ============
``clk_core``        in   1                    south                none
``clk_reg``         in   1                    south                none
``rst_core_n``      in   1      asynchronous  south                none
``rst_reg_n``       in   1      asynchronous  south                none
``snap_tvalid``     in   1      ``clk_core``  notch inner edges    3.0 ns
``snap_tready``     out  1      ``clk_core``  notch inner edges    3.0 ns
``snap_tdata``      in   32     ``clk_core``  notch inner edges    3.0 ns
``snap_tlast``      in   1      ``clk_core``  notch inner edges    3.0 ns
``tgt_tvalid``      out  1      ``clk_core``  west                 3.75 ns
``tgt_tready``      in   1      ``clk_core``  west                 3.75 ns
``tgt_tdata``       out  64     ``clk_core``  west                 3.75 ns
``tgt_tlast``       out  1      ``clk_core``  west                 3.75 ns
``reg_req``         in   1      ``clk_reg``   south                9.0 ns
``reg_we``          in   1      ``clk_reg``   south                9.0 ns
``reg_addr``        in   8      ``clk_reg``   south                9.0 ns
``reg_wdata``       in   32     ``clk_reg``   south                9.0 ns
``reg_ack``         out  1      ``clk_reg``   south                9.0 ns
``reg_rdata``       out  32     ``clk_reg``   south                9.0 ns
``reg_irq``         out  1      ``clk_reg``   south                9.0 ns
``scan_en``         in   1      static        south                none
``test_mode``       in   1      static        south                none
``scan_in``         in   8      test          south                16 ns, shift
``scan_out``        out  8      test          south                16 ns, shift
==================  ===  =====  ============  ===================  ============

The snapshot pins lie within 200 um of the notch's inner corner, on both inner
edges. ``tgt_tready`` drives the load enable of the target output register
directly and has 3.5 ns inside the block. ``scan_en`` and ``test_mode`` are
held at 0 in functional operation (section 9).

2 Snapshot stream
=================

2.1 Transfer
------------

A beat is transferred at a rising edge of ``clk_core`` at which ``snap_tvalid``
and ``snap_tready`` are both high. ``snap_tready`` comes from a flop and does
not depend on ``snap_tvalid`` in the same cycle. The stream has no other
sideband signal.

2.2 Packet format
-----------------

A snapshot packet is one descriptor beat followed by 256 sample beats, 257
beats in all, with ``snap_tlast`` high on the last sample and low on every other
beat. The fields of the two kinds of beat are given in the following table.

==========  =======  ==========================================================
Beat        Bits     Content
==========  =======  ==========================================================
Descriptor  7:0      coarse range bin b of the peak
Descriptor  15:8     peak tag, returned in every record of the peak
Descriptor  31:16    ignored
Sample n    15:0     I of sample n, signed two's complement
Sample n    31:16    Q of sample n, signed two's complement
==========  =======  ==========================================================

Samples are sent in order, n = 0 to 255.

2.3 Capacity and ready
----------------------

The block holds up to eight packets. A packet is held from its descriptor
until its last record has been accepted on the target stream, or until it is
dropped as malformed. Every well-formed packet gives one or two records, in
the order in which the packets arrived.

``snap_tready`` is low only in the following cases:

- during a core reset and its start-up (section 7.1),
- when eight packets are held and the next beat may be a descriptor.

Because the ready flop decides one cycle ahead, a descriptor that directly
follows the ``snap_tlast`` of the packet holding the last free place is still
accepted. ``snap_tready`` is then low between that descriptor and its packet's
first sample, until a packet leaves the block. When a place frees,
``snap_tready`` rises at the ``clk_core`` edge after the one at which the last
record of a held packet is accepted. From the first sample of a packet up to
its ``snap_tlast``, ``snap_tready`` stays high, so the packet that takes the
last place is never stalled. ``snap_tready`` is also high while beats are
discarded (section 2.4).

2.4 Malformed packets
---------------------

A packet is malformed when ``snap_tlast`` is high on the descriptor or on a
sample before the 256th, or when it is low on the 256th sample. A malformed
packet is dropped and gives no record. ERRORS counts one, and IRQ_STATUS bit
0 is set (section 5).

When ``snap_tlast`` comes early, the beat after it is taken as the next
descriptor. When ``snap_tlast`` is missing on the 256th sample, the following
beats are discarded up to and including the next beat with ``snap_tlast``
high. The error then occurs at the 256th sample, not at the end of the
discard, and the bound of section 5.3 counts from that sample. A packet that
follows without a gap is then lost as well, and only one error is counted.
Because every record carries its peak tag, the records of later packets can
still be matched to their descriptors.

3 Target stream
===============

3.1 Transfer
------------

A record is transferred at a rising edge of ``clk_core`` at which
``tgt_tvalid`` and ``tgt_tready`` are both high. ``tgt_tready`` drives the load
enable of the output register directly, so the block knows in the same cycle
whether the record has gone. The following rules hold at the port:

- While ``tgt_tvalid`` is high and ``tgt_tready`` is low, ``tgt_tvalid``,
  ``tgt_tdata`` and ``tgt_tlast`` hold their values.
- While ``tgt_tvalid`` is low, ``tgt_tdata`` and ``tgt_tlast`` keep the values
  of the last record sent, or 0 after a core reset.
- ``tgt_tvalid`` does not wait for ``tgt_tready``. The consumer may hold
  ``tgt_tready`` low for any time, and nothing is lost (the snapshot stream
  stalls instead).
- The two records of a peak can be separated by cycles with ``tgt_tvalid``
  low.

Every record is sent exactly once. The only exception is a core reset, which
can withdraw a record that has not been accepted (section 7.1).

3.2 Record format
-----------------

A record is 64 bits wide. Its fields are given in the following table.

=====  ===========  ============================================================
Bits   Field        Content
=====  ===========  ============================================================
63:56  tag          peak tag from descriptor bits 15:8
55:38  range        range position in bins, unsigned, 8 integer and 10
                    fraction bits (the frequency word F shifted right by 6)
37:22  amplitude    unsigned, in units of one sample LSB, saturating at 65,535
21:10  phase        phase of the target at sample 0, unsigned, in units of
                    1/4096 cycle
9:7    quality      quality code of the peak (section 3.3)
6      clip         1 when a sample of the peak was clipped (section 3.5),
                    0 in the base revision
5      index        0 for the first record of the peak, 1 for the second
4      two          1 when the peak has two records
3:0    iterations   Newton iterations run, 0 to 8
=====  ===========  ============================================================

The arithmetic behind range, amplitude and phase is defined in *Maglic-PRF
Range Peak Refiner Specification*, section 5.

3.3 Quality codes
-----------------

The quality codes are given in the following table. Every record of a peak
carries the same code.

====  =========================================================================
Code  Meaning
====  =========================================================================
0     converged, two targets
1     converged, one target
2     iteration limit reached, two targets
3     iteration limit reached, one target
4     no signal
5     diverged (a frequency left the search window), one target at the
      middle of the seeds (*Maglic-PRF Range Peak Refiner Specification*,
      section 5.8)
6, 7  not used
====  =========================================================================

3.4 Records of a peak
---------------------

A peak gives two records when its fit holds two targets and one record
otherwise. Two records are sent with the lower range first, and if both ranges
are equal their order is free. ``tgt_tlast`` is high on the last record of the
peak, so every peak is one packet on the target stream.

A peak with no signal, such as an all-zero snapshot, gives one record with
quality 4, range b x 1,024, amplitude 0, phase 0 and iterations 0.

3.5 Clip marking
----------------

The block is delivered in two revisions, which differ only in clip marking.
The base revision writes every sample to its bank as received and sends 0 in
record bit 6. The changed revision marks peaks whose snapshot was clipped by
the receiver, as follows.

- A sample is clipped when its I or its Q equals either 16-bit full-scale
  value, +32767 (0x7FFF) or -32768 (0x8000). Only sample beats are examined,
  never the descriptor or a discarded beat.
- A clipped sample is written to its bank as zero, I and Q both, and takes
  part in the fit as a zero sample. A sample whose I or Q is one count inside
  full scale (+32766 or -32767) is written unchanged.
- Every record of a peak with at least one clipped sample carries 1 in bit 6,
  and every record of a peak without one carries 0. The other fields are
  those of the fit over the zeroed snapshot.
- A snapshot whose samples are all clipped is all zero and gives one record
  with quality code 4 (no signal) and bit 6 set.

The chip tells the revisions apart by the ID register (section 5.1), whose
bits 7:0 give the revision.

4 Register port
===============

4.1 Access
----------

The host starts an access by raising ``reg_req`` with ``reg_we``, ``reg_addr``
and ``reg_wdata``, and holds all four until ``reg_ack`` has been high for one
``clk_reg`` cycle. ``reg_we`` is 1 for a write. ``reg_addr`` is a byte address
and registers are 32-bit words at multiples of 4.

The block answers as follows:

- ``reg_ack`` is high for exactly one cycle per access. An access begins in
  the first cycle in which ``reg_req`` is high after the port has opened or
  after the previous ``reg_ack`` cycle, and ``reg_ack`` is high in the second
  cycle after that.
- In the ``reg_ack`` cycle of a read, ``reg_rdata`` holds the value that the
  register had in the cycle before ``reg_ack``, so a change at the edge that
  starts the ``reg_ack`` cycle is not seen by that read. This holds for every
  register. In every other cycle, including the ``reg_ack`` cycle of a write,
  ``reg_rdata`` is 0.
- A write takes effect at the end of the cycle before ``reg_ack``, so an access
  that follows sees the new value.
- The level of ``reg_req`` in the ``reg_ack`` cycle is ignored, because the
  host cannot have seen the acknowledge yet. In the cycle after ``reg_ack`` the
  host must either lower ``reg_req`` or present the next access, so every
  access takes at least three cycles.
- No access waits for the core, and every access is acknowledged, also during
  a core reset.

A request that is withdrawn before its ``reg_ack`` breaks the protocol, and
the block may still perform it. Addresses that are not listed in section 5,
including addresses with bits 1:0 not 0, read 0, ignore writes and are
acknowledged as usual.

4.2 Example
-----------

A write to CONFIG followed at once by a read of STATUS takes the cycles in the
following table.

=====  ===========  ============  ===========  ================================
Cycle  ``reg_req``  ``reg_addr``  ``reg_ack``  Note
=====  ===========  ============  ===========  ================================
0      1            0x04          0            write of CONFIG presented
1      1            0x04          0            request registered
2      1            0x04          1            write acknowledged, the level
                                               of ``reg_req`` is ignored
3      1            0x0C          0            read of STATUS presented
4      1            0x0C          0            request registered
5      1            0x0C          1            ``reg_rdata`` holds STATUS
6      0                          0
=====  ===========  ============  ===========  ================================

5 Registers
===========

5.1 Register map
----------------

The registers are given in the following table. RO registers ignore writes.
RW0C counters are cleared by any write, whatever the data. In IRQ_STATUS a 1
written to a bit clears it and a 0 leaves it.

=======  ==========  ======  ============  =====  =============================
Address  Name        Access  Reset         Bits   Field
=======  ==========  ======  ============  =====  =============================
0x00     ID          RO      see 5.2       31:8   block identification
                                           7:0    revision
0x04     CONFIG      RW      0x0000_0008   3:0    iteration limit
0x08     THRESHOLD   RW      0x0000_0010   15:0   step threshold
0x0C     STATUS      RO      see 5.2       0      core domain in reset
                                           1      configuration transfer
                                                  pending
0x10     PEAKS       RW0C    0             31:0   well-formed packets queued
0x14     RECORDS     RW0C    0             31:0   records accepted
0x18     ERRORS      RW0C    0             31:0   malformed packets dropped
0x1C     IRQ_STATUS  W1C     0             0      packet error seen
0x20     IRQ_ENABLE  RW      0             0      enable of IRQ_STATUS bit 0
=======  ==========  ======  ============  =====  =============================

Bits that are not listed read 0 and ignore writes.

5.2 Fields
----------

ID reads 0x5052_4601 in the base revision and 0x5052_4602 in the revision
with clip marking (section 3.5). Bits 31:8 are the same in both.

CONFIG bits 3:0 hold the iteration limit as written. The fitter stops a peak
after the number of iterations given by the effective limit, which equals the
field for the values 1 to 8 and is 8 for the values 0 and 9 to 15.

THRESHOLD bits 15:0 hold the step threshold in units of the frequency word F
(2\ :sup:`-16` bin). A peak converges when both frequency steps of an
iteration are below the threshold. A threshold of 0 therefore never lets a
peak converge, and with a limit of 4 every peak with a signal runs exactly
four iterations unless it diverges, which stops it at once.

STATUS bit 0 follows the core's reset state as the ``clk_reg`` domain sees
it. The core holds that state from the fall of ``rst_core_n`` to the 11th
rising ``clk_core`` edge after its rise, early in the start-up, so that the
register side can resend the configuration while the start-up runs
(section 7.1). Bit 0 is 0 from the 7th rising ``clk_reg`` edge after
``rst_core_n`` rises at the latest. STATUS bit 1 is 1 from a write to CONFIG
or THRESHOLD, and during and after either reset, until the core holds the
current values (section 6). After a core reset bit 1 clears only after the
start-up has ended, so STATUS reads 0 in bits 1:0 only then. Directly after a
register reset STATUS reads 0x2 when the core is running.

The counters PEAKS, RECORDS and ERRORS are 32 bits wide and wrap from
0xFFFF_FFFF to 0. PEAKS counts one when a well-formed packet is queued at its
``snap_tlast``. RECORDS counts one for every record accepted on the target
stream. ERRORS counts one for every malformed packet. Packets that are
discarded after a packet without its ``snap_tlast`` are not counted.

5.3 Event counting
------------------

An event reaches its counter at most five ``clk_reg`` cycles after the core
cycle in which it occurs. Up to three events of one kind can arrive in the
same ``clk_reg`` cycle, and all of them are counted. Events are not counted
while either domain is in reset or shortly after (section 7). A reset of one
domain alone never adds a count.

5.4 Interrupt
-------------

IRQ_STATUS bit 0 is set in the ``clk_reg`` cycle in which ERRORS counts a
malformed packet, and stays set until it is cleared by a write of 1 or by a
register reset. ``reg_irq`` is the AND of IRQ_STATUS bit 0 and IRQ_ENABLE
bit 0, taken from a flop, so it follows a change of either bit one
``clk_reg`` cycle later. ``reg_irq`` is active high and stays high until the
bit is cleared or disabled.

6 Configuration
===============

The core receives the iteration limit and the step threshold together as one
word. A write to CONFIG or THRESHOLD starts a transfer of both values to the
core, and STATUS bit 1 is 1 until the core holds them. With both reset pins
high, STATUS bit 1 clears within 32 ``clk_reg`` cycles of the last write or
of the rise of either reset pin, whichever is later.

Each peak takes the word that the core holds when the peak starts, which is
when it leaves the ready queue, and keeps that word to its end. A peak never
runs with a limit and a threshold from two different words. When STATUS reads
0 in bits 1:0 after a write, every packet whose ``snap_tlast`` is accepted
after that read runs with the values written. Peaks that are already in the
block at the time of the write take the old or the new word, and which one is
free.

Two writes, one to CONFIG and one to THRESHOLD, can travel in one transfer or
in two. A peak that starts between the two transfers runs with the new limit
and the old threshold, or the reverse. When both values must change together,
the host writes both and waits for STATUS bit 1 before it sends the next
packet.

7 Resets
========

Each reset is active low, takes effect asynchronously and is released on the
second rising edge of its own clock after the pin rises. Both clocks must run
for a reset to end. Either reset can be asserted at any time and for any time
above the minimum pulse width of the reset flops in the Liberty views, because
the core stretches its own reset state to at least eight ``clk_core`` cycles
for the register side. No port accepts a transfer while the logic behind it
is in reset.

7.1 Core reset alone
--------------------

While ``rst_core_n`` is low, the following holds:

- ``snap_tready``, ``tgt_tvalid`` and ``tgt_tlast`` are low and ``tgt_tdata``
  is 0.
- Every held packet, queued or in progress, is dropped and gives no record.
  A record that is presented but not accepted is withdrawn, and ``tgt_tvalid``
  falls without a transfer.
- A target packet whose first record has been accepted is cut without
  ``tgt_tlast``. The next record after the reset starts a new peak with index
  0, so the consumer closes the cut packet when it sees index 0 or a new tag.
- The registers keep their values and every access is served. From the third
  ``clk_reg`` cycle after ``rst_core_n`` falls, STATUS reads 0x3 and no event
  is counted. Events in the last two ``clk_reg`` cycles before the reset may be
  missed by the counters.
- The core's configuration returns to limit 8 and threshold 16.
- In the changed revision every clip flag is cleared with its packet, so the
  first peak after the reset carries bit 6 only if its own snapshot is
  clipped.

After ``rst_core_n`` rises, the core runs a start-up of about 30 cycles. In
this time the register side resends the values of CONFIG and THRESHOLD, and
its counters resume. ``snap_tready`` rises no earlier than the 32nd and no
later than the 40th rising ``clk_core`` edge after ``rst_core_n`` rises. Its
flop changes to 1 at the 35th edge (the 33rd with ``test_mode`` at 1), so the
first transfer can take place at the 36th. A descriptor offered in the first
cycle after the reset is accepted when ``snap_tready`` rises, and the resend
completes before that packet can be queued, so the first peak after a core
reset runs with the register values.

A sender that was cut off in the middle of a packet must start again with a
descriptor. The rest of the cut packet would be taken as a new packet and
dropped as malformed.

7.2 Register reset alone
------------------------

While ``rst_reg_n`` is low, ``reg_ack``, ``reg_rdata`` and ``reg_irq`` are low,
and every register and counter returns to its reset value. The core runs on
with the configuration it holds. If a transfer was open, the core keeps its
previous word or takes the whole word that was being sent, and never a mixed
word or the reset values at that point.

After ``rst_reg_n`` rises, the port opens after the reset synchronizer and two
more cycles. A request that is high at the fourth rising edge of ``clk_reg``
after the rise, including one that the host held through the reset, is
registered at that edge, and ``reg_ack`` rises at the fifth edge and is high
until the sixth. A request presented later is answered as in section 4.1. The
register side then sends its reset values (limit 8, threshold 16) to the core,
and the peaks that start after that transfer run with them.

A register reset does not touch clip marking. A peak that was clipped before
or during the register reset gives its records with bit 6 set.

Core events that occur before ``rst_reg_n`` falls are never counted after it
rises, and events that occur while it is low are not counted. Events that
occur more than ten ``clk_reg`` cycles after it rises are counted. For events
in between, whether they are counted is free.

7.3 Both resets
---------------

When both resets are low together, each domain behaves as in sections 7.1 and
7.2. After both have risen, the register side sends the reset values and the
core starts with them.

8 Concurrent requests
=====================

The outcome wherever two requests meet on one address or resource is given in
the following table.

+--------------------------------------+------------------------------------------+
| Case                                 | Outcome                                  |
+======================================+==========================================+
| Write to PEAKS, RECORDS or ERRORS    | The write clears first and the event     |
| and an event of that counter in the  | counts after it, so the counter holds    |
| same ``clk_reg`` cycle               | the events of that cycle.                |
+--------------------------------------+------------------------------------------+
| Read of a counter and an event of    | Order free. The read returns the count   |
| that counter                         | with or without the event.               |
+--------------------------------------+------------------------------------------+
| Write of 1 to IRQ_STATUS bit 0 and a | The new error wins and the bit stays     |
| new error in the same cycle          | set.                                     |
+--------------------------------------+------------------------------------------+
| Write to IRQ_ENABLE and a new error  | Both take effect, and ``reg_irq``        |
| in the same cycle                    | follows one cycle later.                 |
+--------------------------------------+------------------------------------------+
| Write to CONFIG or THRESHOLD while a | The open transfer completes with the     |
| transfer is open                     | word it carries, and the new values      |
|                                      | follow in a second transfer. STATUS bit  |
|                                      | 1 stays 1 until then.                    |
+--------------------------------------+------------------------------------------+
| Write to CONFIG or THRESHOLD near a  | Order free. The peak takes either the    |
| peak start                           | old or the new word, never a mix.        |
+--------------------------------------+------------------------------------------+
| Core reset while a record is half    | The open target packet is cut without    |
| sent                                 | ``tgt_tlast``, and a record that is      |
|                                      | presented but not accepted is withdrawn. |
+--------------------------------------+------------------------------------------+
| Core reset while a transfer is open  | The core returns to limit 8 and          |
|                                      | threshold 16, and the register side      |
|                                      | resends its values after the core's      |
|                                      | start-up.                                |
+--------------------------------------+------------------------------------------+
| Register reset while a transfer is   | The core keeps its previous word or      |
| open                                 | takes the whole word being sent, then    |
|                                      | receives the reset values.               |
+--------------------------------------+------------------------------------------+
| Register access during a core reset  | Served as usual. STATUS bit 0 reads 1.   |
+--------------------------------------+------------------------------------------+
| Core reset in the middle of a        | The packet is dropped without an error   |
| snapshot packet                      | count.                                   |
+--------------------------------------+------------------------------------------+
| Descriptor and the release of a      | Order free. The descriptor is accepted   |
| packet's place in the same cycle     | at once or after ``snap_tready`` rises.  |
+--------------------------------------+------------------------------------------+
| Clipped sample in the last beat of a | The packet is dropped and gives no       |
| malformed packet, and the next       | record. Its place is taken anew, and the |
| packet taking the same place         | next packet's records carry bit 6 only   |
|                                      | if its own samples are clipped.          |
+--------------------------------------+------------------------------------------+
| Clipped peak whose records wait      | The records keep bit 6 however long they |
| under ``tgt_tready`` low             | wait, since the place stays held until   |
|                                      | the last record is accepted.             |
+--------------------------------------+------------------------------------------+

9 Test ports
============

The test ports and the two modes are given in the following table.

================  ======================  =====================================
Port              ``func``                ``shift``
================  ======================  =====================================
``scan_en``       0                       1 during shift, 0 during capture
``test_mode``     0                       1 through shift and capture
``scan_in[6:0]``  unused                  chains 0 to 6, ``clk_core`` flops
``scan_in[7]``    unused                  chain 7, ``clk_reg`` flops
``scan_out``      no function             chain outputs
``clk_core``      133.3 MHz               25 MHz
``clk_reg``       50 MHz                  25 MHz
Resets            functional              held high by the tester
================  ======================  =====================================

With ``test_mode`` at 1, every clock gate is open and each reset synchronizer
passes its reset pin straight through, so the tester controls both resets.
Every release time of section 7 is then two edges shorter.
In the RTL ``scan_in`` is unread and ``scan_out`` is 0, and scan stitching
connects them to the chains. The chain lengths are reported with each
netlist.
