#!/usr/bin/env python3
# ============================================================================
# prf_model.py - bit-exact model of the peak refiner
# ============================================================================

import math

import numpy as np

# ----------------------------------------------------------------------------
# Shared constants
# ----------------------------------------------------------------------------

SAMPLES = 256
FREQ_MASK = (1 << 24) - 1
ZOOM_OFFSETS = (-65536, -56798, -48060, -39322, -30583, -21845, -13107, -4369,
                4369, 13107, 21845, 30583, 39322, 48060, 56798, 65536)
SEED_SPREAD = 17476
NO_SIGNAL_LEVEL = 256

STEP_LIMIT = 16384          # 0.25 bin
WINDOW = 98304              # 1.5 bins
DET_FLOOR_EXP = 295         # Gram determinant below 2^39
WEAK_EXP_GAP = 6            # |b|^2 exponents six or more apart
AMP_LIMIT = 65535

QUALITY_PAIR = 0
QUALITY_ONE = 1
QUALITY_PAIR_LIMIT = 2
QUALITY_ONE_LIMIT = 3
QUALITY_NO_SIGNAL = 4
QUALITY_DIVERGED = 5

MAC_LATENCY = 4
DIV_LATENCY = 12


def limit_effective(limit):
    return limit if 1 <= limit <= 8 else 8


def passes_per_iteration(lanes):
    return (7 + lanes - 1) // lanes


def zoom_passes(lanes):
    return (16 + lanes - 1) // lanes


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------

QUARTER = np.array([math.floor(2047 * math.cos(2 * math.pi * m / 1024) + 0.5) for m in range(257)],
                   dtype=np.int64)
_N = np.arange(SAMPLES, dtype=np.int64)
_W1 = 255 - _N
_W2 = (255 - _N) * (254 - _N) // 2


def phasor(freq):
    phase = (_N * freq) & FREQ_MASK
    index = phase >> 14
    quadrant = index >> 8
    r = index & 255
    a = QUARTER[r]
    b = QUARTER[256 - r]
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [a, -b, -a], b)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [b, a, -b], -a)
    return cos, sin


def correlate(xr, xi, freq, weight):
    """One lane pass: returns (res_i, res_q) as Python ints."""
    cos, sin = phasor(freq & FREQ_MASK)
    pr = (xr * cos + xi * sin) >> 11
    pi = (xi * cos - xr * sin) >> 11
    w = (np.ones(SAMPLES, dtype=np.int64), _W1, _W2)[weight]
    return int(np.sum(pr * w)), int(np.sum(pi * w))


def split_samples(samples):
    words = np.asarray(samples, dtype=np.int64) & 0xFFFFFFFF
    xr = words & 0xFFFF
    xi = words >> 16
    xr = np.where(xr >= 32768, xr - 65536, xr)
    xi = np.where(xi >= 32768, xi - 65536, xi)
    return xr, xi


UNITY_R = np.full(SAMPLES, 16384, dtype=np.int64)
UNITY_I = np.zeros(SAMPLES, dtype=np.int64)


def iteration_jobs(xr, xi, f1, f2):
    """The seven correlations of one iteration, in job order."""
    d = (f2 - f1) & FREQ_MASK
    return [correlate(UNITY_R, UNITY_I, d, 0),
            correlate(UNITY_R, UNITY_I, d, 1),
            correlate(UNITY_R, UNITY_I, d, 2),
            correlate(xr, xi, f1, 0),
            correlate(xr, xi, f1, 1),
            correlate(xr, xi, f2, 0),
            correlate(xr, xi, f2, 1)]


# ----------------------------------------------------------------------------
# Chirp-z and seeds
# ----------------------------------------------------------------------------

def zoom_frequencies(coarse_bin):
    return [((coarse_bin << 16) + offset) & FREQ_MASK for offset in ZOOM_OFFSETS]


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    return max(a, b) + ((3 * min(a, b)) >> 3)


def seeds(points, coarse_bin):
    """points: 16 (I, Q) chirp-z results. Returns (f1, f2, two, none)."""
    mags = [magnitude(i, q) for i, q in points]
    best1 = best2 = None
    for k in range(16):
        left = k == 0 or mags[k] > mags[k - 1]
        right = k == 15 or mags[k] >= mags[k + 1]
        if not (left and right):
            continue
        if best1 is None or mags[k] > mags[best1]:
            best2 = best1
            best1 = k
        elif best2 is None or mags[k] > mags[best2]:
            best2 = k
    freqs = zoom_frequencies(coarse_bin)
    if mags[best1] < NO_SIGNAL_LEVEL:
        return 0, 0, 0, 1
    if best2 is not None and 4 * mags[best2] >= mags[best1]:
        low, high = min(best1, best2), max(best1, best2)
        return freqs[low], freqs[high], 1, 0
    f = freqs[best1]
    return (f - SEED_SPREAD) & FREQ_MASK, (f + SEED_SPREAD) & FREQ_MASK, 0, 0


# ----------------------------------------------------------------------------
# Short floating-point format
# ----------------------------------------------------------------------------
# A word is (sign, exponent, mantissa): 1 + 9 + 18 bits, value
# (-1)^sign * mantissa * 2^(exponent - 273). Nonzero words have mantissa bit 17
# set and exponent 1..511; zero is (0, 0, 0). Every operation truncates.

EXP_BIAS = 256
MANT_BITS = 18
ZERO = (0, 0, 0)
MANT_TOP = 1 << (MANT_BITS - 1)
MANT_MASK = (1 << MANT_BITS) - 1


def pack(sign, exponent, mantissa):
    if mantissa == 0 or exponent < 1:
        return ZERO
    if exponent > 511:
        return (sign, 511, MANT_MASK)
    return (sign, exponent, mantissa)


def fp_mul(a, b):
    if a[2] == 0 or b[2] == 0:
        return ZERO
    product = a[2] * b[2]
    if product >> 35:
        return pack(a[0] ^ b[0], a[1] + b[1] - 255, product >> 18)
    return pack(a[0] ^ b[0], a[1] + b[1] - 256, product >> 17)


def fp_add(a, b):
    if a[2] == 0:
        return b
    if b[2] == 0:
        return a
    if (b[1], b[2]) > (a[1], a[2]):
        a, b = b, a
    shift = a[1] - b[1]
    big = a[2] << 2
    small = (b[2] << 2) >> shift if shift < 20 else 0
    total = big + small if a[0] == b[0] else big - small
    if total == 0:
        return ZERO
    top = total.bit_length() - 1
    if top == 20:
        return pack(a[0], a[1] + 1, total >> 3)
    return pack(a[0], a[1] - (19 - top), (total << (19 - top)) >> 2)


def fp_neg(a):
    return a if a[2] == 0 else (a[0] ^ 1, a[1], a[2])


def fp_div(a, b):
    if a[2] == 0 or b[2] == 0:
        return ZERO
    quotient = (a[2] << 18) // b[2]
    if quotient >> 18:
        return pack(a[0] ^ b[0], a[1] - b[1] + 256, quotient >> 1)
    return pack(a[0] ^ b[0], a[1] - b[1] + 255, quotient)


def fp_from_int(value, bias=EXP_BIAS):
    if value == 0:
        return ZERO
    magnitude_ = abs(value)
    top = magnitude_.bit_length() - 1
    if top >= 17:
        mantissa = magnitude_ >> (top - 17)
    else:
        mantissa = magnitude_ << (17 - top)
    return pack(1 if value < 0 else 0, top + bias, mantissa)


def fp_to_int(a, limit):
    """Truncated toward zero, magnitude saturated at limit."""
    if a[2] == 0:
        return 0
    shift = 273 - a[1]
    if shift <= 0:
        magnitude_ = limit
    elif shift >= 18:
        magnitude_ = 0
    else:
        magnitude_ = min(a[2] >> shift, limit)
    return -magnitude_ if a[0] else magnitude_


def fp_encode(a):
    return (a[0] << 27) | (a[1] << 18) | a[2]


def fp_decode(word):
    return ((word >> 27) & 1, (word >> 18) & 511, word & MANT_MASK)


def fp_value(a):
    return (-1) ** a[0] * a[2] * 2.0 ** (a[1] - 273)


def fp_from_real(x):
    """Truncated word of a real constant (float64 holds it to far more than 18 bits)."""
    if x == 0:
        return ZERO
    sign = 1 if x < 0 else 0
    mantissa, exponent = math.frexp(abs(x))
    return pack(sign, exponent - 1 + EXP_BIAS, int(mantissa * (1 << 18)))


# ----------------------------------------------------------------------------
# Constants of the fitter
# ----------------------------------------------------------------------------

UNITY_GAIN = 16376                                  # 8 * 2047, the unity lane scale
GRAM_DIAGONAL = 256 * UNITY_GAIN                    # G0 at zero spacing
CENTRED_SQUARES = 1398080 * UNITY_GAIN              # sum of (n - 127.5)^2, unity scale
RADIAN_TO_FREQ = 2.0 ** 24 / (2 * math.pi)
STEP_GAIN = RADIAN_TO_FREQ / CENTRED_SQUARES
HALF_STEP = math.pi / 1024                          # half a phase table step, radians
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(16))
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18) for i in range(16)]

# The lane floors each product, which leaves a mean error of half an LSB per
# sample. The data sums are raised by that mean before conversion (C0 by 256/2,
# C1 by 32640/2) and the reported phase is turned back by the mean lead of the
# truncated phase index (2^-11 cycle, 128 angle units).
JOB_OFFSET = (0, 0, 0, 128, 16320, 128, 16320)
ANGLE_LEAD = 128

CONSTANT_VALUES = {
    'C_ONE': 1.0,
    'C_HALF': 127.5,
    'C_Q2A': 16256.25,
    'C_Q2B': -254.0,
    'C_TWO': 2.0,
    'C_NG': float(GRAM_DIAGONAL),
    'C_INVNG': 1.0 / GRAM_DIAGONAL,
    'C_RC': math.cos(HALF_STEP) / GRAM_DIAGONAL,
    'C_RS': math.sin(HALF_STEP) / GRAM_DIAGONAL,
    'C_COS': math.cos(HALF_STEP),
    'C_SIN': math.sin(HALF_STEP),
    'C_KNG': RADIAN_TO_FREQ / GRAM_DIAGONAL,
    'C_KS': STEP_GAIN * GRAM_DIAGONAL,
    'C_AMP': 16384.0 / CORDIC_GAIN,
    'C_NG2': float(GRAM_DIAGONAL) ** 2,
    'C_U2': float(CENTRED_SQUARES),
}
CONSTANTS = {name: fp_from_real(value) for name, value in CONSTANT_VALUES.items()}

# ----------------------------------------------------------------------------
# Datapath timing and operand codes
# ----------------------------------------------------------------------------
# An instruction issues in cycle t. Its multiplier operands x and y are read in
# cycle t, its addend c in cycle t + 2, and a multiply-add result is written at
# the end of cycle t + 3. A quotient is written at the end of cycle t + 21. A
# read sees the writes of earlier cycles only.

MAC_LATENCY = 4
ADDEND_READ = 2
DIV_LATENCY = 22
WAIT_MAX = 3

# Six-bit operand codes: kind in bits 5:4 and index in bits 3:0. Kind 1 is bank
# A, kind 2 bank B and kind 3 a multiplier constant (index 15: the CORDIC shift
# 2^-i). Kind 0 is an addend constant (index 0: zero). A destination of kind 3
# is written to both banks.
BANK_SIZE = {'A': 11, 'B': 10}
MULTIPLIER_CONSTANTS = ('C_ONE', 'C_HALF', 'C_Q2A', 'C_Q2B', 'C_TWO', 'C_NG', 'C_INVNG', 'C_RC',
                        'C_RS', 'C_COS', 'C_SIN', 'C_KNG', 'C_KS', 'C_AMP')
ADDEND_CONSTANTS = ('C_ZERO', 'C_NG2', 'C_U2')
SHIFT_CODE = 0x3F

MODES = ('none', 'amp_start', 'amp_next', 'cordic_x', 'cordic_y', 'cordic_loop')

# ----------------------------------------------------------------------------
# Register placement
# ----------------------------------------------------------------------------
# Every value of the program has one place: a register of bank A, of bank B,
# or the same index in both banks. Places are reused once a value's last read
# has passed, which Datapath.run checks on every read.

PLACE = {
    # converted lane results
    'G0R': 'B0', 'G0I': 'B1', 'G1R': 'A0', 'G1I': 'A1', 'G2R': 'B2', 'G2I': 'B3',
    'Y1R': 'A0', 'Y1I': 'A1', 'W1R': 'A2', 'W1I': 'B0',
    'Y2R': 'A3', 'Y2I': 'A4', 'W2R': 'B1', 'W2I': 'A5',
    # GRAM
    'DET.1': 'B4', 'DET.2': 'A2', 'DET': 'A5', 'Q1R.1': 'AB4', 'Q1I.1': 'A2',
    'T0.1': 'A3', 'T0.2': 'A0', 'T0.3': 'B0', 'T0.5': 'A0',
    'T1.1': 'B5', 'T1.2': 'A3', 'T1.3': 'B0', 'T1.5': 'A0',
    'T2.1': 'A6', 'T2.2': 'B0', 'T3.1': 'A1', 'T3.2': 'B2', 'T4.1': 'B3', 'T4.2': 'B6',
    'Q2R.1': 'B5', 'Q2R.2': 'B5', 'Q2R.3': 'A1', 'Q2R.4': 'B3',
    'Q2I.1': 'A1', 'Q2I.2': 'B3', 'Q2I.3': 'B3', 'Q2I.4': 'B2',
    'RR.1': 'B0', 'RI.1': 'A3', 'KP.1': 'A0', 'BETA': 'B2', 'IB': 'B0',
    'PN': 'A3', 'PC': 'B0', 'PS': 'B1', 'BC': 'A0', 'BS': 'A1',
    'P': 'B7', 'RR': 'B8', 'RI': 'B5', 'KP': 'B6', 'Q1R': 'A6', 'Q1I': 'B4', 'Q2R': 'B2', 'Q2I': 'A7',
    # PAIR
    'B1R.1': 'B3', 'B1I.1': 'A9', 'B2R.1': 'A8', 'B2I.1': 'A9',
    'B1R': 'B3', 'B1I': 'B5', 'B2R': 'A5', 'B2I': 'A9',
    'SQ1.1': 'A8', 'SQ1': 'A8', 'SQ2.1': 'B2', 'SQ2': 'B2',
    'TR.1': 'B8', 'TR': 'A10', 'TI.1': 'A10', 'TI': 'B8',
    'V1R': 'A2', 'V1I': 'A7', 'V2R': 'B1', 'V2I': 'B9',
    'H12.1': 'A7', 'H12': 'B0', 'DETH.1': 'A6', 'DETH': 'A6', 'S.1': 'B4', 'S': 'A6',
    'GRAD1.1': 'A6', 'GRAD1': 'A2', 'GRAD2.1': 'B4', 'GRAD2': 'AB6',
    'N1.1': 'A2', 'N1': 'A2', 'N2.1': 'A2', 'N2': 'A6', 'KD': 'B0', 'DF1': 'B9', 'DF2': 'B0',
    # SINGLE
    'E.1': 'A3', 'E': 'A2', 'U1R': 'B1', 'U1I': 'B0', 'KE': 'A2', 'F.1': 'A2', 'F': 'B0', 'DFS': 'B0',
    # amplitudes
    'PA': 'A6', 'XC': 'B1', 'YC': 'B2', 'XN': 'B4', 'YN': 'B6', 'AMP': 'B8',
}

JOB_VALUES = (('G0R', 'G0I'), ('G1R', 'G1I'), ('G2R', 'G2I'), ('Y1R', 'Y1I'), ('W1R', 'W1I'),
              ('Y2R', 'Y2I'), ('W2R', 'W2I'))


def locations(value):
    place = PLACE[value]
    if place.startswith('AB'):
        return ['A' + place[2:], 'B' + place[2:]]
    return [place]


# ----------------------------------------------------------------------------
# Microprogram
# ----------------------------------------------------------------------------
# MAC: value = (+/-)(x * y) (+/-) c, the product truncated before the sum.
# DIV: value = y / x. An operand is a value, a constant or SHIFT; a value kept
# in both banks names its read port with '@A' or '@B'. wait adds idle cycles
# before the issue and after_div holds it until the quotient is written.
# Modes: F captures the sign of x (amp_start, cordic_x); the product is negated
# when F is set (amp_start, amp_next, cordic_x) or clear (cordic_y,
# cordic_loop); amp_start turns the angle by half a cycle when F is set and
# clears the loop count; cordic_x steps the angle by -/+ atan(2^-i); cordic_y
# and cordic_loop advance i. amp_next jumps to CORDIC, cordic_loop loops while
# i != 0, and end closes the segment.

def mac(value, x, y, c='C_ZERO', neg_p=0, neg_c=0, mode='none', wait=0, after_div=0, end=0):
    return dict(op='MAC', value=value, x=x, y=y, c=c, neg_p=neg_p, neg_c=neg_c, mode=mode,
                wait=wait, after_div=after_div, end=end)


def div(value, x, y, wait=0):
    return dict(op='DIV', value=value, x=x, y=y, c='C_ZERO', neg_p=0, neg_c=0, mode='none',
                wait=wait, after_div=0, end=0)


PROGRAM = []
LABELS = {}


def segment(label, entries):
    LABELS[label] = len(PROGRAM)
    PROGRAM.extend(entries)


# Gram matrix, its inverse and the frequency curvature with the amplitudes
# eliminated. Every unity sum is turned back by half a table step, the mean
# phase lead of the truncated phase index, so that it matches the data sums.
segment('GRAM', [
    mac('DET.1', 'G0R', 'G0R'),
    mac('Q1R.1', 'G0R', 'C_HALF', 'G1R', neg_c=1),
    mac('DET.2', 'G0I', 'G0I', 'DET.1'),
    mac('Q1I.1', 'G0I', 'C_HALF', 'G1I', neg_c=1),
    mac('T0.1', 'Q1R.1@B', 'Q1R.1@B', wait=1),
    mac('DET', 'DET.2', 'C_ONE', 'C_NG2', neg_p=1),
    mac('T2.1', 'Q1I.1', 'Q1I.1', 'T0.1'),
    mac('T1.1', 'Q1R.1@B', 'Q1I.1'),
    mac('Q2R.1', 'G0R', 'C_Q2A'),
    div('P', 'DET', 'C_NG'),
    mac('T0.2', 'Q1I.1', 'Q1I.1', 'T0.1', neg_p=1),
    mac('T1.2', 'T1.1', 'C_TWO'),
    mac('Q2I.1', 'G0I', 'C_Q2A'),
    mac('Q2R.2', 'G1R', 'C_Q2B', 'Q2R.1'),
    mac('T3.1', 'T0.2', 'G0R'),
    mac('Q2I.2', 'G1I', 'C_Q2B', 'Q2I.1'),
    mac('T4.1', 'T1.2', 'G0R'),
    mac('Q2I.3', 'G2I', 'C_TWO', 'Q2I.2'),
    mac('T4.2', 'T0.2', 'G0I', 'T4.1', neg_p=1),
    mac('KP.1', 'DET', 'C_KNG'),
    mac('T3.2', 'T1.2', 'G0I', 'T3.1', wait=1),
    mac('Q2R.3', 'G2R', 'C_TWO', 'Q2R.2'),
    mac('RI.1', 'G0I', 'C_RC'),
    mac('RR.1', 'G0R', 'C_RC', wait=1),
    mac('RI', 'G0R', 'C_RS', 'RI.1', neg_p=1),
    mac('RR', 'G0I', 'C_RS', 'RR.1', wait=1),
    mac('T2.2', 'T2.1', 'P', wait=2),
    mac('PN', 'P', 'C_INVNG'),
    mac('PC', 'P', 'C_COS'),
    mac('PS', 'P', 'C_SIN'),
    mac('BETA', 'T2.2', 'C_ONE', 'C_U2', neg_p=1),
    mac('Q2R.4', 'T3.2', 'PN', 'Q2R.3'),
    mac('Q2I.4', 'T4.2', 'PN', 'Q2I.3'),
    div('IB', 'BETA', 'C_ONE', wait=2),
    mac('T1.3', 'Q1I.1', 'PC'),
    mac('T0.3', 'Q1R.1@A', 'PC'),
    mac('Q1I', 'Q1R.1@A', 'PS', 'T1.3', neg_p=1),
    mac('Q1R', 'Q1I.1', 'PS', 'T0.3'),
    mac('BC', 'IB', 'C_COS', after_div=1),
    mac('BS', 'IB', 'C_SIN'),
    mac('KP', 'KP.1', 'IB'),
    mac('T0.5', 'Q2R.4', 'BC', wait=1),
    mac('T1.5', 'Q2I.4', 'BC'),
    mac('Q2R', 'Q2I.4', 'BS', 'T0.5'),
    mac('Q2I', 'Q2R.4', 'BS', 'T1.5', neg_p=1, end=1),
])

# Two-tone Gauss-Newton step
segment('PAIR', [
    mac('B2R.1', 'RR', 'Y1R', 'Y2R', neg_p=1),
    mac('B1R.1', 'RR', 'Y2R', 'Y1R', neg_p=1),
    mac('B1I.1', 'RR', 'Y2I', 'Y1I', neg_p=1, wait=2),
    mac('B1R', 'RI', 'Y2I', 'B1R.1', neg_p=1),
    mac('V2I', 'Y2I', 'C_HALF', 'W2I', neg_c=1, wait=1),
    mac('B2R', 'RI', 'Y1I', 'B2R.1'),
    mac('SQ1.1', 'B1R', 'B1R'),
    mac('B2I.1', 'RR', 'Y1I', 'Y2I', neg_p=1, wait=1),
    mac('B1I', 'RI', 'Y2R', 'B1I.1'),
    mac('B2I', 'RI', 'Y1R', 'B2I.1', neg_p=1, wait=2),
    mac('TR.1', 'B1R', 'B2R'),
    mac('SQ1', 'B1I', 'B1I', 'SQ1.1'),
    mac('TI.1', 'B1I', 'B2R'),
    mac('TR', 'B1I', 'B2I', 'TR.1', wait=1),
    mac('TI', 'B1R', 'B2I', 'TI.1', neg_p=1),
    mac('SQ2.1', 'B2R', 'B2R'),
    mac('SQ2', 'B2I', 'B2I', 'SQ2.1', wait=1),
    mac('H12.1', 'TR', 'Q2R'),
    mac('V1I', 'Y1I', 'C_HALF', 'W1I', neg_c=1),
    mac('H12', 'TI', 'Q2I', 'H12.1', neg_p=1),
    mac('V1R', 'Y1R', 'C_HALF', 'W1R', neg_c=1),
    mac('DETH.1', 'SQ1', 'SQ2', wait=2),
    mac('S.1', 'TR', 'Q1I'),
    mac('DETH', 'H12', 'H12', 'DETH.1', neg_p=1),
    mac('S', 'TI', 'Q1R', 'S.1'),
    mac('V2R', 'Y2R', 'C_HALF', 'W2R', neg_c=1, wait=1),
    div('KD', 'DETH', 'KP'),
    mac('GRAD1.1', 'B1R', 'V1I', 'S', wait=1),
    mac('GRAD2.1', 'B2R', 'V2I', 'S', neg_c=1),
    mac('GRAD1', 'B1I', 'V1R', 'GRAD1.1', neg_p=1, wait=2),
    mac('GRAD2', 'B2I', 'V2R', 'GRAD2.1', neg_p=1),
    mac('N1.1', 'SQ2', 'GRAD1', wait=2),
    mac('N2.1', 'SQ1', 'GRAD2@B'),
    mac('N1', 'H12', 'GRAD2@A', 'N1.1', neg_p=1),
    mac('N2', 'H12', 'GRAD1', 'N2.1', neg_p=1),
    mac('DF1', 'N1', 'KD', after_div=1),
    mac('DF2', 'N2', 'KD', end=1),
])

# Single-tone Newton step on tone 1
segment('SINGLE', [
    mac('E.1', 'Y1R', 'Y1R'),
    mac('U1I', 'Y1I', 'C_HALF', 'W1I', neg_c=1),
    mac('E', 'Y1I', 'Y1I', 'E.1'),
    mac('U1R', 'Y1R', 'C_HALF', 'W1R', neg_c=1),
    div('KE', 'E', 'C_KS', wait=2),
    mac('F.1', 'U1I', 'Y1R'),
    mac('F', 'U1R', 'Y1I', 'F.1', neg_p=1, wait=1),
    mac('DFS', 'F', 'KE', after_div=1, end=1),
])

# Amplitude of one target into the CORDIC, rotated into the right half plane.
# B1R and P share bank B, so P is first copied to bank A (a product with 1 is
# exact).
segment('AMP_PAIR1', [
    mac('PA', 'P', 'C_ONE'),
    mac('XC', 'B1R', 'PA', mode='amp_start', wait=3),
    mac('YC', 'B1I', 'PA', mode='amp_next'),
])
segment('AMP_PAIR2', [
    mac('XC', 'B2R', 'P', mode='amp_start'),
    mac('YC', 'B2I', 'P', mode='amp_next'),
])
segment('AMP_ONE1', [
    mac('XC', 'Y1R', 'C_INVNG', mode='amp_start'),
    mac('YC', 'Y1I', 'C_INVNG', mode='amp_next'),
])
segment('AMP_ONE2', [
    mac('XC', 'Y2R', 'C_INVNG', mode='amp_start'),
    mac('YC', 'Y2I', 'C_INVNG', mode='amp_next'),
])

# Vectoring CORDIC, two rotations per loop
segment('CORDIC', [
    mac('XN', 'YC', 'SHIFT', 'XC', mode='cordic_x', wait=3),
    mac('YN', 'XC', 'SHIFT', 'YC', mode='cordic_y'),
    mac('XC', 'YN', 'SHIFT', 'XN', mode='cordic_x', wait=3),
    mac('YC', 'XN', 'SHIFT', 'YN', mode='cordic_loop'),
    mac('AMP', 'XC', 'C_AMP', wait=2, end=1),
])


def operand_code(operand):
    """Six-bit code of an operand as the microprogram table holds it."""
    if operand == 'SHIFT':
        return SHIFT_CODE
    if operand in MULTIPLIER_CONSTANTS:
        return 0x30 + MULTIPLIER_CONSTANTS.index(operand)
    if operand in ADDEND_CONSTANTS:
        return ADDEND_CONSTANTS.index(operand)
    value, _, port = operand.partition('@')
    place = PLACE[value]
    if place.startswith('AB'):
        assert port, 'value %s is in both banks and needs a port' % value
        place = port + place[2:]
    return (0x10 if place[0] == 'A' else 0x20) | int(place[1:])


def destination_code(value):
    place = PLACE[value]
    kind = {'A': 0x10, 'B': 0x20}[place[0]] if not place.startswith('AB') else 0x30
    return kind | int(place.lstrip('AB'))


def encode_program():
    """Numeric form of the microprogram, as held in the RTL table."""
    for value, place in PLACE.items():
        for bank in place.rstrip('0123456789'):
            assert int(place.lstrip('AB')) < BANK_SIZE[bank], 'place of %s is outside bank %s' % (value, bank)
    assert all(entry['wait'] <= WAIT_MAX for entry in PROGRAM)
    return [dict(op=int(entry['op'] == 'DIV'), dst=destination_code(entry['value']),
                 x=operand_code(entry['x']), y=operand_code(entry['y']), c=operand_code(entry['c']),
                 neg_p=entry['neg_p'], neg_c=entry['neg_c'], mode=MODES.index(entry['mode']),
                 wait=entry['wait'], after_div=entry['after_div'], end=entry['end'])
            for entry in PROGRAM]


TABLE = encode_program()


class ScheduleError(Exception):
    pass


class Datapath:
    """Registers, flag, angle and loop count of the fitter, cycle by cycle.

    Every write is kept with the cycle in which it lands and the name of the
    value it carries, so a read that would find another value than the one the
    program names (too early or after the place was reused) raises
    ScheduleError, as do two reads on one port or two writes in one cycle.
    """

    def __init__(self):
        self.history = {}          # location -> [(cycle, word, tag)]
        self.latest = {}           # value -> tag of its last producer
        self.serial = 0
        self.flag = 0
        self.angle = 0
        self.angle_bias = 0
        self.count = 0
        self.cycles = 0

    def _tag(self, value):
        self.serial += 1
        tag = (value, self.serial)
        self.latest[value] = tag
        return tag

    def write(self, value, word):
        """Immediate write, as by the lane result converter."""
        tag = self._tag(value)
        for location in locations(value):
            self.history[location] = [(-1, word, tag)]

    def _lookup(self, location, cycle, expected):
        entries = sorted(entry for entry in self.history.get(location, []) if entry[0] < cycle)
        if not entries or entries[-1][2] != expected:
            raise ScheduleError('cycle %d: %s holds %s, %s expected' % (
                cycle, location, entries[-1][2] if entries else None, expected))
        return entries[-1][1]

    def value(self, name):
        """Reads a value after a segment has ended."""
        return self._lookup(locations(name)[0], 1 << 30, self.latest[name])

    def _operand(self, operand, cycle, ports):
        if operand == 'SHIFT':
            return (0, EXP_BIAS - self.count, MANT_TOP)
        if operand == 'C_ZERO':
            return ZERO
        if operand in CONSTANTS:
            return CONSTANTS[operand]
        value, _, port = operand.partition('@')
        location = port + PLACE[value][2:] if port else PLACE[value]
        if location[0] in ports.setdefault(cycle, set()):
            raise ScheduleError('cycle %d: port %s read twice' % (cycle, location[0]))
        ports[cycle].add(location[0])
        return self._lookup(location, cycle, self.latest[value])

    def run(self, label):
        """Runs a segment from its label to its end."""
        pc = LABELS[label]
        cycle = 0
        ports = {}
        writes = set()
        div_ready = 0
        last_write = 0
        while True:
            entry = PROGRAM[pc]
            cycle += 1 + entry['wait']
            if entry['after_div']:
                cycle = max(cycle, div_ready)
            x = self._operand(entry['x'], cycle, ports)
            y = x if entry['y'] == entry['x'] else self._operand(entry['y'], cycle, ports)
            if entry['op'] == 'DIV':
                if cycle < div_ready:
                    raise ScheduleError('cycle %d: divider busy' % cycle)
                word = fp_div(y, x)
                div_ready = cycle + DIV_LATENCY
                land = div_ready - 1
            else:
                mode = entry['mode']
                if mode in ('amp_start', 'cordic_x'):
                    self.flag = x[0]
                negate = entry['neg_p']
                if mode in ('amp_start', 'amp_next', 'cordic_x'):
                    negate ^= self.flag
                elif mode in ('cordic_y', 'cordic_loop'):
                    negate ^= 1 - self.flag
                product = fp_mul(x, y)
                if negate:
                    product = fp_neg(product)
                c = self._operand(entry['c'], cycle + ADDEND_READ, ports)
                if entry['neg_c']:
                    c = fp_neg(c)
                word = fp_add(product, c)
                land = cycle + MAC_LATENCY - 1
                if mode == 'amp_start':
                    self.angle = ((1 << 17) if self.flag else 0) - ANGLE_LEAD - self.angle_bias & ((1 << 18) - 1)
                    self.count = 0
                elif mode == 'cordic_x':
                    step = CORDIC_ANGLES[self.count]
                    self.angle = (self.angle + (-step if self.flag else step)) & ((1 << 18) - 1)
                elif mode in ('cordic_y', 'cordic_loop'):
                    self.count = (self.count + 1) & 15
            if land in writes:
                raise ScheduleError('cycle %d: two writes' % land)
            writes.add(land)
            last_write = max(last_write, land)
            tag = self._tag(entry['value'])
            for location in locations(entry['value']):
                self.history.setdefault(location, []).append((land, word, tag))
            if entry['end']:
                self.cycles = last_write + 1
                for location, entries in self.history.items():
                    self.history[location] = [(-1,) + max(entries)[1:]]
                return
            if entry['mode'] == 'amp_next' or (entry['mode'] == 'cordic_loop' and self.count != 0):
                pc = LABELS['CORDIC']
            else:
                pc += 1

    def load_jobs(self, jobs, first, last):
        for j in range(first, last):
            i, q = jobs[j]
            self.write(JOB_VALUES[j][0], fp_from_int(i + JOB_OFFSET[j]))
            self.write(JOB_VALUES[j][1], fp_from_int(q + JOB_OFFSET[j]))


# ----------------------------------------------------------------------------
# Fitter
# ----------------------------------------------------------------------------

def signed24(value):
    value &= FREQ_MASK
    return value - (1 << 24) if value >> 23 else value


def merged(det):
    return det[0] == 1 or det[2] == 0 or det[1] < DET_FLOOR_EXP


def phase_bias(step):
    """Phase change at n = 0 from the last step, 127.5 * step in units of 2^-18 cycle."""
    return (step * 255) >> 7


def amplitude_and_phase(path, label, step):
    path.angle_bias = phase_bias(step)
    path.run(label)
    amp = fp_to_int(path.value('AMP'), AMP_LIMIT)
    phase = ((path.angle + 32) >> 6) & 4095
    return amp, phase


class FitResult:
    def __init__(self):
        self.two = 0
        self.quality = 0
        self.iterations = 0
        self.targets = []          # (range, amplitude, phase), lower range first
        self.requests = []         # (f1, f2, last) per iteration
        self.cycles = []           # solve cycles per iteration, excluding conversion


def fit(xr, xi, seed, coarse_bin, limit, threshold, jobs_of=iteration_jobs):
    """Runs the fitter on one peak. seed = (f1, f2, two, none)."""
    result = FitResult()
    f1, f2, _, none = seed
    if none:
        result.quality = QUALITY_NO_SIGNAL
        result.targets = [((coarse_bin << 10) & 0x3FFFF, 0, 0)]
        return result

    middle = (f1 + (((f2 - f1) & FREQ_MASK) >> 1)) & FREQ_MASK
    centre = coarse_bin << 16
    last = limit_effective(limit)
    single = False
    path = Datapath()
    count = 0
    while True:
        count += 1
        request_f2 = f1 if single else f2
        result.requests.append((f1, request_f2, int(count >= last)))
        jobs = jobs_of(xr, xi, f1, request_f2)
        cycles = 0

        # The unity sums are converted first, and GRAM runs before the data
        # sums are converted into the places it has freed.
        path.load_jobs(jobs, 0, 3)
        if not single:
            path.run('GRAM')
            if merged(path.value('DET')):
                single = True
        path.load_jobs(jobs, 3, 7)

        if single:
            path.run('SINGLE')
            cycles += path.cycles
            step1 = fp_to_int(path.value('DFS'), STEP_LIMIT)
            kept = [(f1 + step1) & FREQ_MASK]
            steps = [step1]
            strong = 1
            one = True
        else:
            path.run('PAIR')
            cycles += path.cycles
            e1 = path.value('SQ1')[1]
            e2 = path.value('SQ2')[1]
            step1 = fp_to_int(path.value('DF1'), STEP_LIMIT)
            step2 = fp_to_int(path.value('DF2'), STEP_LIMIT)
            if e1 >= e2 + WEAK_EXP_GAP:
                kept, steps, strong, one = [(f1 + step1) & FREQ_MASK], [step1], 1, True
            elif e2 >= e1 + WEAK_EXP_GAP:
                kept, steps, strong, one = [(f2 + step2) & FREQ_MASK], [step2], 2, True
            else:
                kept = [(f1 + step1) & FREQ_MASK, (f2 + step2) & FREQ_MASK]
                steps = [step1, step2]
                one = False
        result.cycles.append(cycles)

        diverged = any(abs(signed24(f - centre)) > WINDOW for f in kept)
        converged = all(abs(s) < threshold for s in steps)
        result.iterations = count
        if diverged:
            result.quality = QUALITY_DIVERGED
            result.targets = [(middle >> 6, 0, 0)]
            return result
        if converged or count >= last:
            if one:
                label = 'AMP_ONE1' if strong == 1 else 'AMP_ONE2'
                amp, phase = amplitude_and_phase(path, label, steps[0])
                result.targets = [(kept[0] >> 6, amp, phase)]
                result.quality = QUALITY_ONE if converged else QUALITY_ONE_LIMIT
            else:
                first = amplitude_and_phase(path, 'AMP_PAIR1', steps[0])
                second = amplitude_and_phase(path, 'AMP_PAIR2', steps[1])
                targets = [(kept[0] >> 6,) + first, (kept[1] >> 6,) + second]
                if targets[1][0] < targets[0][0]:
                    targets.reverse()
                result.targets = targets
                result.two = 1
                result.quality = QUALITY_PAIR if converged else QUALITY_PAIR_LIMIT
            return result
        if one:
            single = True
            f1 = kept[0]
            f2 = kept[0]
        else:
            f1, f2 = kept


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def record(tag, target, quality, index, two, iterations):
    position, amp, phase = target
    return ((tag & 255) << 56) | (position << 38) | (amp << 22) | (phase << 10) | \
        (quality << 7) | (index << 5) | (two << 4) | iterations


def zoom_points(xr, xi, coarse_bin):
    return [correlate(xr, xi, f, 0) for f in zoom_frequencies(coarse_bin)]


def run_peak(config, descriptor, samples):
    """Returns (records, seed, fit result) for one peak."""
    limit = (config >> 16) & 15
    threshold = config & 0xFFFF
    coarse_bin = descriptor & 255
    tag = (descriptor >> 8) & 255
    xr, xi = split_samples(samples)
    seed = seeds(zoom_points(xr, xi, coarse_bin), coarse_bin)
    result = fit(xr, xi, seed, coarse_bin, limit, threshold)
    records = [record(tag, target, result.quality, k, result.two, result.iterations)
               for k, target in enumerate(result.targets)]
    return records, seed, result
