..
   ============================================================================
   numerics.rst - bit-exact arithmetic of lanes, zoom and fitter
   ============================================================================

5 Numerics
==========

Every value that leaves the correlator array, the zoom unit or the fitter is
defined here to the bit. The reference model ``model/prf_model.py`` computes
the same values, and the records of the shared test cases come from it. The
floating-point reference ``model/reference_float.py`` judges the accuracy of
the whole chain (section 5.9).

5.1 Frequency word
------------------

A frequency is held as the 24-bit unsigned word F in units of 2\ :sup:`-16`
bin. One bin is 1/256 cycle per sample, so F is also the phase advance per
sample in units of 2\ :sup:`-24` cycle. Sums and differences of frequency
words are taken modulo 2\ :sup:`24`. The range position of a record is
F >> 6, 8 integer and 10 fraction bits of a bin.

5.2 Lane arithmetic
-------------------

For sample n (0 to 255) of a pass at frequency F the lane forms the phase
phi = (n x F) mod 2\ :sup:`24` and the table index k = phi >> 14 (10 bits),
with quadrant q = k >> 8 and r = k mod 256. The quarter table holds
Qt[m] = floor(2047 x cos(2 pi m / 1024) + 0.5) for m = 0 to 256, so that
Qt[0] = 2047 and Qt[256] = 0. The phasor (c, s) is taken from the table as
given in the following table.

========  ==============  ==============
Quadrant  c               s
========  ==============  ==============
0         Qt[r]           Qt[256 - r]
1         -Qt[256 - r]    Qt[r]
2         -Qt[r]          -Qt[256 - r]
3         Qt[256 - r]     -Qt[r]
========  ==============  ==============

The input is the sample (xr = I, bits 15:0, xi = Q, bits 31:16, both signed)
or, for a unity job, xr = 16,384 and xi = 0. The product with exp(-j phi) is
pr = (xr c + xi s) >>> 11 and pi = (xi c - xr s) >>> 11, an arithmetic shift
that rounds toward minus infinity, 18 bits signed.

Each component is accumulated by a cascade of three running sums, cleared by
the first flag of the pass. For every sample in order, A1 takes A1 + p,
A2 takes A2 + A1 and A3 takes A3 + A2, each from the values before the
sample. After 256 samples the weights of the following table result.

======  ============  ======================================  ==========
Weight  Accumulator   Correlation                             Width
======  ============  ======================================  ==========
C0      A1            sum p[n]                                26 bits
C1      A2            sum p[n] (255 - n)                      34 bits
C2      A3            sum p[n] (255 - n)(254 - n) / 2         40 bits
======  ============  ======================================  ==========

No accumulator can overflow. The selected weight is sign-extended to 40 bits
in ``res_i`` (real part) and ``res_q`` (imaginary part). A unity product is
exact (pr = 8c, pi = -8s), so a unity C0 at D = 0 is 256 x 16,376 =
4,192,256, the constant Ng below.

5.3 Chirp-z grid and seeds
--------------------------

Point i (0 to 15) of the chirp-z step has the frequency
F\ :sub:`i` = b x 65,536 + OFFSET[i] for coarse bin b, with the offsets of
``prf_pkg`` (-65,536, -56,798, -48,060, -39,322, -30,583, -21,845, -13,107,
-4,369 and their negatives in reverse order). Its magnitude estimate is
M\ :sub:`i` = max(\|I\|, \|Q\|) + ((3 min(\|I\|, \|Q\|)) >> 3), from bits 25:0
of the point's C0.

Point i is a local maximum if it is the first point or M\ :sub:`i` exceeds
M\ :sub:`i-1`, and if it is the last point or M\ :sub:`i` is at least
M\ :sub:`i+1`. The largest local maximum is m1 and the next largest other one
is m2, ties going to the lower index. The seeds follow from them by the rules
of the following table, taken in order.

==================================  ==========================================
Condition                           Seeds
==================================  ==========================================
M\ :sub:`m1` < 256                  no signal: no iteration, one record with
                                    quality 4
m2 exists and 4 M\ :sub:`m2` >=     two seeds: F1 = F of the lower index of
M\ :sub:`m1`                        m1 and m2, F2 = F of the higher
otherwise                           one maximum: F1 = F\ :sub:`m1` - 17,476,
                                    F2 = F\ :sub:`m1` + 17,476
==================================  ==========================================

``prf_zoom`` judges the points as their results arrive and presents the seeds
within 8 cycles of the result strobe of the last chirp-z pass.

5.4 Iteration correlations
--------------------------

An iteration at (F1, F2) uses the seven correlations of section 3.2, with
D = F2 - F1. The eighth slot is idle. Once the fitter has fallen back to one
target (section 5.7) it requests F2 = F1, and only Y1 and W1 are used.

Because every lane product is floored, a data correlation carries a mean error
of -1/2 LSB per sample and component. The fitter adds 128 to both parts of Y1
and Y2 and 16,320 to both parts of W1 and W2 as it converts them, which keeps
the centred sums of section 5.6 unbiased. The unity correlations are exact and
are converted as they are.

5.5 Fitter number format
------------------------

The fitter computes in a short floating-point format of 28 bits: sign (bit 27),
exponent e (bits 26:18) and mantissa m (bits 17:0). A word has the value
(-1)\ :sup:`sign` x m x 2\ :sup:`e - 273`. A nonzero word has bit 17 of m set
and 1 <= e <= 511, and zero is the all-zero word. Every operation truncates
its magnitude. A result exponent below 1 gives zero, and one above 511 gives
the largest magnitude (e = 511, m = 2\ :sup:`18` - 1) with the result's sign.
The operations are given in the following table.

==============  ===============================================================
Operation       Definition
==============  ===============================================================
Product         zero if either input is zero; P = ma x mb (36 bits); if bit 35
                of P is set, m = P >> 18 and e = ea + eb - 255, else
                m = P >> 17 and e = ea + eb - 256; sign = sa xor sb
Sum             zero inputs pass the other input unchanged; the larger
                magnitude (by e, then m) is B, the other S; with
                d = eB - eS, the 20-bit values mB << 2 and
                (mS << 2) >> d (0 for d >= 20) are added, or subtracted if the
                signs differ; the 21-bit total is normalized to bit 17
                (e = eB + 1 if bit 20 is set, else eB minus the left shift)
                and truncated; the sign is that of B
Multiply-add    the product, truncated, negated if the instruction says so,
                plus the addend, negated if the instruction says so
Quotient        zero if either input is zero; Q = (ma << 18) / mb, truncated;
                if bit 18 of Q is set, m = Q >> 1 and e = ea - eb + 256, else
                m = Q and e = ea - eb + 255; sign = sa xor sb
From integer    an integer v becomes m = the top 18 bits of \|v\| (left
                aligned if shorter) and e = 256 + the position of its leading
                one
To integer      \|value\| truncated, limited to a maximum, with the sign;
                16,384 for steps and 65,535 for amplitudes
==============  ===============================================================

5.6 Fitter steps
----------------

The fitter is a multiply-add pipeline, an iterative divider and two register
banks, A of 11 words and B of 10, each with one read port, driven by a
microprogram of 104 instructions. Each instruction is a multiply-add,
value = (+/-)(x y) (+/-) c, or a quotient, value = y / x, and its result is
written to one register or to the same index in both banks. Two registers
that an instruction multiplies therefore lie in different banks. An
instruction issues at most one per cycle, and its x and y are read in the
issue cycle and its c two cycles later, on a port that the instruction
issuing then leaves free. A multiply-add result can be read four cycles after
its issue and a quotient 22 cycles after it. The schedule is static: each
instruction names the idle cycles before its issue (0 to 3) and may wait for
the divider, and a register is reused once the last read of its value has
passed. A product with 1 and no addend is exact, so a value needs no copy
unless it must be read on the other port. Every value of the program has a
place, given in the model with the program. The model runs the program cycle
by cycle and stops on a read that would find another value than the one it
names, on two reads on one port and on two writes in one cycle. The
microprogram table in ``prf_fit.sv`` and the list in the model are the same
list, which ``tests/unit/fit/check_table.py`` confirms entry by entry, and it
runs every order of segments that the fitter can take. The segments of the
program are given in the following table.

===========  ============  ====================================================
Segment      Instructions  Runs
===========  ============  ====================================================
GRAM         45            after the unity sums of an iteration with two tones
                           are converted, before its data sums are converted
PAIR         37            after the last pass, two tones
SINGLE       8             after the last pass, one tone
AMP          9             before the result, two instructions per target kind
                           and a copy of P into bank A for the first of two
CORDIC       5             the vectoring rotations for each target
===========  ============  ====================================================

All quantities are formed in the lane units: the unity correlations are
16,376 times the exact sums, the data correlations 2047/2048 times. The time
origin of the derivatives is the middle of the snapshot, u = n - 127.5, with
m = 255 - n as the lane's weight index, so u = 127.5 - m and
u\ :sup:`2` = 16,256.25 - 254 m + 2 m(m - 1)/2.

GRAM forms, from G0, G1 and G2:

* Q1 = 127.5 G0 - G1 and Q2 = 16,256.25 G0 - 254 G1 + 2 G2, the centred sums
  of u and u\ :sup:`2`;
* det = Ng\ :sup:`2` - \|G0\|\ :sup:`2`, with Ng = 4,192,256, and
  P = Ng / det;
* R = G0 / Ng;
* beta = U2 - P \|Q1\|\ :sup:`2`, with U2 = 16,376 x 1,398,080, the curvature
  of a frequency once the amplitudes are eliminated, and
  Q2c = (Q2 + P Q1\ :sup:`2` conj(G0) / Ng) / beta;
* KP = (2\ :sup:`24` / 2 pi) det / (Ng beta), the scale of the steps.

Because the phase index is truncated, every lane phasor leads its exact value
by half a table step on average (pi/1024). The unity terms R, P Q1 and Q2c are
therefore turned back by pi/1024 before they meet the data correlations.

PAIR forms, from Y1, W1, Y2 and W2:

* b1 = Y1 - conj(R) Y2 and b2 = Y2 - R Y1, the amplitudes over P;
* V1 = 127.5 Y1 - W1 and V2 = 127.5 Y2 - W2, the centred data sums;
* S1 = \|b1\|\ :sup:`2`, S2 = \|b2\|\ :sup:`2`, t = b1 conj(b2),
  H = Re(t Q2c) and detH = S1 S2 - H\ :sup:`2`;
* s = Im(t P Q1), g1 = Im(conj(b1) V1) + s and g2 = Im(conj(b2) V2) - s;
* the steps dF1 = (S2 g1 - H g2) KP / detH and dF2 = (S1 g2 - H g1) KP / detH,
  in units of F.

SINGLE forms V1 as above and the step
dF1 = Ng x Im(V1 conj(Y1)) x (2\ :sup:`24` / 2 pi) / (U2 \|Y1\|\ :sup:`2`).

The amplitude of a target is a = P b for two tones, and Y / Ng of the kept
tone for one. The CORDIC turns a into the right half plane (half a cycle when
its real part is negative) and then runs 16 vectoring rotations,
i = 0 to 15, each adding or subtracting 2\ :sup:`-i` of the other component
in the number format and stepping the angle by atan(2\ :sup:`-i`), held in
units of 2\ :sup:`-18` cycle as round(atan(2\ :sup:`-i`) / 2 pi x
2\ :sup:`18`). The constants of the program are given in the following table,
as words of the number format.

========  ====================================  ==========
Constant  Value                                 Word
========  ====================================  ==========
C_ONE     1                                     0x4020000
C_HALF    127.5                                 0x41bfc00
C_Q2A     16,256.25                             0x437f804
C_Q2B     -254                                  0xc1ff800
C_TWO     2                                     0x4060000
C_U2      U2 = 22,894,958,080                   0x48aaa52
C_NG      Ng = 4,192,256                        0x457ff80
C_NG2     Ng\ :sup:`2`                          0x4afff00
C_INVNG   1 / Ng                                0x3aa0040
C_RC      cos(pi/1024) / Ng                     0x3aa003f
C_RS      sin(pi/1024) / Ng                     0x38724a3
C_COS     cos(pi/1024)                          0x3fffffe
C_SIN     sin(pi/1024)                          0x3df243f
C_KNG     (2\ :sup:`24` / 2 pi) / Ng            0x3fe8c37
C_KS      (2\ :sup:`24` / 2 pi) Ng / U2         0x423d1dc
C_AMP     16,384 / 1.6467602 (CORDIC gain)      0x4366dd3
========  ====================================  ==========

5.7 Decisions
-------------

After each iteration the fitter takes the rules of the following table in
order. The limit is the configured iteration limit, with 0 and 9 to 15 taken
as 8, and an iteration is the last by count when its number reaches the limit.

===================  ==========================================================
Rule                 Definition
===================  ==========================================================
Determinant floor    after GRAM, the tones are merged when det is negative or
                     zero or below 2\ :sup:`39` (e < 295), about 2\ :sup:`-5`
                     of Ng\ :sup:`2`, which happens below about 0.1 bin of
                     spacing; SINGLE then runs on tone 1 in the same iteration
Weak tone            after PAIR, a tone is weak when the exponent of its S is
                     at least 6 below that of the other (an amplitude ratio
                     of about 6 or more); both tones are stepped with the
                     PAIR results of that iteration, the stronger tone's
                     new frequency is kept, convergence is judged on its
                     step alone, and SINGLE runs from the next iteration
One target           after a merge or a weak tone the fitter keeps one
                     frequency, requests F2 = F1 and uses SINGLE from then on
Step                 each step is converted to an integer, truncated and
                     limited to +/-16,384 (0.25 bin), and added to its
                     frequency modulo 2\ :sup:`24`
Window               a kept frequency whose distance from b x 65,536, as a
                     signed 24-bit difference, exceeds 98,304 (1.5 bins) has
                     left the window: the peak has diverged
Convergence          every kept step has a magnitude below the threshold
                     register; a threshold of 0 never converges
Stop                 the fit stops when it has diverged, has converged, or has
                     run its last iteration by count
===================  ==========================================================

A fit that stops before its last iteration by count pulses ``peak_end``, so
that the array controller can take the next peak. The quality code follows
from the rule that stopped the fit and the number of targets, as listed in
*Maglic-PRF Interface*, section 3.3. Divergence is tested first, so a fit
that diverges reports code 5 whatever its count. A fit that converges in its
last iteration by count reports converged (code 0 or 1), not the limit.

5.8 Outputs
-----------

The outputs of a fit are formed from the last iteration as given in the
following table.

=========  ====================================================================
Output     Definition
=========  ====================================================================
Range      F >> 6 of each kept frequency after its last step
Amplitude  the CORDIC magnitude times C_AMP, converted to an integer limited
           to 65,535, in units of one sample LSB
Phase      (angle + 32) >> 6 modulo 4,096, in units of 1/4,096 cycle, where
           the angle of the CORDIC starts at -128 (the mean phasor lead of
           section 5.6) minus (255 x step) >> 7 (the phase at sample 0 moves
           by 127.5 times the last step, because a was solved before it)
Diverged   one target at the middle of the seeds, F1 + ((F2 - F1) >> 1), with
           amplitude 0 and phase 0
No signal  one target at b x 1,024, amplitude 0, phase 0, no iteration
=========  ====================================================================

Two targets are ordered by range, lower first. With equal ranges the first
tone comes first.

The solve of an iteration takes at most 79 cycles at four lanes and 75 at
three or six lanes, counted from the cycle of the result strobe of its last
pass to the first cycle of the next iteration request (run r45). The fitter's
unit bench counts from the clock edge that takes the strobe and reports one
cycle less over the shared test cases, 78 and 74. A solve in which the fit
holds one target takes 45 cycles at four lanes and 41 at three or six. The
result of a peak is ready at most 269 cycles after the result strobe of its
last pass, counted in the same way (265 at three or six lanes), while the
array runs the next peak's chirp-z passes.

5.9 Accuracy
------------

The model was compared with a maximum-likelihood fit in double precision of
the same rounded samples: a one-tone fit for one tone and a grid search over
two positions, refined by damped Gauss-Newton steps, for two tones. The
results for 40 random peaks per row are given in the following table, with
amplitude 2,000 LSB, noise of 20 LSB rms per component, the first tone within
0.4 bin of the coarse bin and the workload's limit of 4 with threshold 0.
"Matched" counts the peaks for which the model reported as many targets as
were generated, and the errors are taken over those peaks.

=====================  =======  ========  ========  ========  ==========  ==========
Case                   Matched  Position  Position  Position  Amplitude   Phase rms,
                                median,   rms, bin  max, bin  rms, %      cycle
                                bin
=====================  =======  ========  ========  ========  ==========  ==========
One tone               33/40    0.0008    0.0256    0.1456    2.38        0.0127
Two tones, 1.0 bin     40/40    0.0006    0.0010    0.0031    0.63        0.0005
Two tones, 0.5 bin     40/40    0.0027    0.0858    0.6409    3.70        0.0505
Two tones, 0.3 bin     39/40    0.0041    0.0364    0.1396    8.00        0.0187
Two tones, 0.1 bin     27/40    0.0208    0.0414    0.1590    17.67       0.0673
=====================  =======  ========  ========  ========  ==========  ==========

The median errors are far below the rms figures, which are set by a few peaks
whose four iterations ended away from the optimum. Tones 1 bin apart are
resolved to about 0.001 bin. At 0.5 and 0.3 bin most fits lie within 0.01 bin,
and a few stop on a neighbouring stationary point. Tones 0.1 bin apart are at
the determinant floor and are often reported as one target. A single tone is
reported as two targets in 7 of 40 peaks when the merge is not reached within
four iterations. The table is reproduced by
``python3 model/reference_float.py --trials 40 --limit 4``.
