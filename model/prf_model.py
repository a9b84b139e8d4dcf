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
    'C_ZERO': 0.0,
    'C_ONE': 1.0,
    'C_HALF': 127.5,
    'C_Q2A': 16256.25,
    'C_Q2B': -254.0,
    'C_TWO': 2.0,
    'C_U2': float(CENTRED_SQUARES),
    'C_NG': float(GRAM_DIAGONAL),
    'C_NG2': float(GRAM_DIAGONAL) ** 2,
    'C_INVNG': 1.0 / GRAM_DIAGONAL,
    'C_RC': math.cos(HALF_STEP) / GRAM_DIAGONAL,
    'C_RS': math.sin(HALF_STEP) / GRAM_DIAGONAL,
    'C_COS': math.cos(HALF_STEP),
    'C_SIN': math.sin(HALF_STEP),
    'C_KNG': RADIAN_TO_FREQ / GRAM_DIAGONAL,
    'C_KS': STEP_GAIN * GRAM_DIAGONAL,
    'C_AMP': 16384.0 / CORDIC_GAIN,
}

# Source indices: 0..31 registers, 32.. constants, then the quotient and the
# CORDIC shift 2^-i.
CONSTANT_INDEX = {name: 32 + k for k, name in enumerate(CONSTANT_VALUES)}
SRC_QUOTIENT = 62
SRC_SHIFT = 63
CONSTANTS = {CONSTANT_INDEX[name]: fp_from_real(value) for name, value in CONSTANT_VALUES.items()}

# ----------------------------------------------------------------------------
# Register file
# ----------------------------------------------------------------------------
# Jobs j = 0..6 land in registers 2j (real) and 2j + 1 (imaginary).

REGISTERS = ['G0R', 'G0I', 'G1R', 'G1I', 'G2R', 'G2I', 'Y1R', 'Y1I', 'W1R', 'W1I',
             'Y2R', 'Y2I', 'W2R', 'W2I', 'P', 'RR', 'RI', 'KP', 'Q1R', 'Q1I', 'Q2R', 'Q2I',
             'DET', 'SQ1', 'SQ2', 'DF1', 'DF2', 'AMP', 'T0', 'T1', 'T2', 'T3']
REG = {name: k for k, name in enumerate(REGISTERS)}

# Register reuse after the Gram segment
ALIAS = {'B1R': 'G0R', 'B1I': 'G0I', 'B2R': 'G1R', 'B2I': 'G1I', 'V1R': 'W1R', 'V1I': 'W1I',
         'V2R': 'W2R', 'V2I': 'W2I', 'TR': 'G2R', 'TI': 'G2I', 'H12': 'T0', 'DETH': 'T1',
         'S': 'T2', 'GRAD1': 'T3', 'GRAD2': 'DET', 'N1': 'Q2R', 'N2': 'Q2I',
         'XC': 'T0', 'YC': 'T1', 'XN': 'T2', 'YN': 'T3'}


def source(name):
    if name in CONSTANT_INDEX:
        return CONSTANT_INDEX[name]
    if name == 'QUOT':
        return SRC_QUOTIENT
    if name == 'SHIFT':
        return SRC_SHIFT
    return REG[ALIAS.get(name, name)]


# ----------------------------------------------------------------------------
# Microprogram
# ----------------------------------------------------------------------------
# MAC: dst = (+/-)(a * b) (+/-) c, the product truncated before the sum.
# DIV: quotient = a / b, read back through source QUOT.
# Flags: F captures sign(a) (set_f); dyn 1 negates the product when F is set,
# dyn 2 when it is clear; zop 1 clears the angle and loop count (half a cycle
# when F is set), zop 2 steps the angle by -/+ atan(2^-i); inc advances i.
# next: 0 continue, 1 jump, 2 loop while i != 0, 3 end of the segment.

def mac(dst, a, b, c='C_ZERO', neg_p=0, neg_c=0, set_f=0, dyn=0, zop=0, inc=0, nxt=0, target=None):
    return dict(op='MAC', dst=dst, a=a, b=b, c=c, neg_p=neg_p, neg_c=neg_c, set_f=set_f, dyn=dyn,
                zop=zop, inc=inc, nxt=nxt, target=target)


def div(a, b, nxt=0):
    return dict(op='DIV', dst=None, a=a, b=b, c='C_ZERO', neg_p=0, neg_c=0, set_f=0, dyn=0, zop=0,
                inc=0, nxt=nxt, target=None)


PROGRAM = []
LABELS = {}


def segment(label, entries):
    LABELS[label] = len(PROGRAM)
    PROGRAM.extend(entries)


# Gram matrix, its inverse and the frequency curvature with the amplitudes
# eliminated. Every unity sum is turned back by half a table step, the mean
# phase lead of the truncated phase index, so that it matches the data sums.
segment('GRAM', [
    mac('DET', 'G0R', 'G0R'),
    mac('DET', 'G0I', 'G0I', 'DET'),
    mac('Q1R', 'G0R', 'C_HALF', 'G1R', neg_c=1),
    mac('Q1I', 'G0I', 'C_HALF', 'G1I', neg_c=1),
    mac('Q2R', 'G0R', 'C_Q2A'),
    mac('Q2I', 'G0I', 'C_Q2A'),
    mac('DET', 'DET', 'C_ONE', 'C_NG2', neg_p=1),
    mac('RR', 'G0R', 'C_RC'),
    mac('RI', 'G0I', 'C_RC'),
    mac('Q2R', 'G1R', 'C_Q2B', 'Q2R'),
    mac('Q2I', 'G1I', 'C_Q2B', 'Q2I'),
    div('C_NG', 'DET'),
    mac('RR', 'G0I', 'C_RS', 'RR'),
    mac('RI', 'G0R', 'C_RS', 'RI', neg_p=1),
    mac('T0', 'Q1R', 'Q1R'),
    mac('T1', 'Q1R', 'Q1I'),
    mac('KP', 'DET', 'C_KNG'),
    mac('Q2R', 'G2R', 'C_TWO', 'Q2R'),
    mac('Q2I', 'G2I', 'C_TWO', 'Q2I'),
    mac('T2', 'Q1I', 'Q1I', 'T0'),
    mac('T0', 'Q1I', 'Q1I', 'T0', neg_p=1),
    mac('T1', 'T1', 'C_TWO'),
    mac('P', 'QUOT', 'C_ONE'),
    mac('T2', 'T2', 'QUOT'),
    mac('T3', 'T0', 'G0R'),
    mac('SQ1', 'T1', 'G0R'),
    mac('SQ2', 'QUOT', 'C_INVNG'),
    mac('T2', 'T2', 'C_ONE', 'C_U2', neg_p=1),
    mac('T3', 'T1', 'G0I', 'T3'),
    mac('SQ1', 'T0', 'G0I', 'SQ1', neg_p=1),
    mac('DF1', 'QUOT', 'C_COS'),
    mac('DF2', 'QUOT', 'C_SIN'),
    div('C_ONE', 'T2'),
    mac('Q2R', 'T3', 'SQ2', 'Q2R'),
    mac('Q2I', 'SQ1', 'SQ2', 'Q2I'),
    mac('T0', 'Q1R', 'DF1'),
    mac('T1', 'Q1I', 'DF1'),
    mac('T0', 'Q1I', 'DF2', 'T0'),
    mac('T1', 'Q1R', 'DF2', 'T1', neg_p=1),
    mac('Q1R', 'T0', 'C_ONE'),
    mac('Q1I', 'T1', 'C_ONE'),
    mac('SQ1', 'QUOT', 'C_COS'),
    mac('SQ2', 'QUOT', 'C_SIN'),
    mac('KP', 'KP', 'QUOT'),
    mac('T0', 'Q2R', 'SQ1'),
    mac('T1', 'Q2I', 'SQ1'),
    mac('T0', 'Q2I', 'SQ2', 'T0'),
    mac('T1', 'Q2R', 'SQ2', 'T1', neg_p=1),
    mac('Q2R', 'T0', 'C_ONE'),
    mac('Q2I', 'T1', 'C_ONE', nxt=3),
])

# Two-tone Gauss-Newton step
segment('PAIR', [
    mac('B1R', 'RR', 'Y2R', 'Y1R', neg_p=1),
    mac('B1I', 'RR', 'Y2I', 'Y1I', neg_p=1),
    mac('B2R', 'RR', 'Y1R', 'Y2R', neg_p=1),
    mac('B2I', 'RR', 'Y1I', 'Y2I', neg_p=1),
    mac('B1R', 'RI', 'Y2I', 'B1R', neg_p=1),
    mac('B1I', 'RI', 'Y2R', 'B1I'),
    mac('B2R', 'RI', 'Y1I', 'B2R'),
    mac('B2I', 'RI', 'Y1R', 'B2I', neg_p=1),
    mac('SQ1', 'B1R', 'B1R'),
    mac('TR', 'B1R', 'B2R'),
    mac('TI', 'B1I', 'B2R'),
    mac('SQ2', 'B2R', 'B2R'),
    mac('SQ1', 'B1I', 'B1I', 'SQ1'),
    mac('TR', 'B1I', 'B2I', 'TR'),
    mac('TI', 'B1R', 'B2I', 'TI', neg_p=1),
    mac('SQ2', 'B2I', 'B2I', 'SQ2'),
    mac('V1R', 'Y1R', 'C_HALF', 'W1R', neg_c=1),
    mac('V1I', 'Y1I', 'C_HALF', 'W1I', neg_c=1),
    mac('H12', 'TR', 'Q2R'),
    mac('DETH', 'SQ1', 'SQ2'),
    mac('S', 'TR', 'Q1I'),
    mac('V2R', 'Y2R', 'C_HALF', 'W2R', neg_c=1),
    mac('H12', 'TI', 'Q2I', 'H12', neg_p=1),
    mac('V2I', 'Y2I', 'C_HALF', 'W2I', neg_c=1),
    mac('S', 'TI', 'Q1R', 'S'),
    mac('DETH', 'H12', 'H12', 'DETH', neg_p=1),
    mac('GRAD1', 'B1R', 'V1I', 'S'),
    mac('GRAD2', 'B2R', 'V2I', 'S', neg_c=1),
    div('KP', 'DETH'),
    mac('GRAD1', 'B1I', 'V1R', 'GRAD1', neg_p=1),
    mac('GRAD2', 'B2I', 'V2R', 'GRAD2', neg_p=1),
    mac('N1', 'SQ2', 'GRAD1'),
    mac('N2', 'SQ1', 'GRAD2'),
    mac('N1', 'H12', 'GRAD2', 'N1', neg_p=1),
    mac('N2', 'H12', 'GRAD1', 'N2', neg_p=1),
    mac('DF1', 'N1', 'QUOT'),
    mac('DF2', 'N2', 'QUOT', nxt=3),
])

# Single-tone Newton step on tone 1
segment('SINGLE', [
    mac('T0', 'Y1R', 'Y1R'),
    mac('T0', 'Y1I', 'Y1I', 'T0'),
    mac('V1R', 'Y1R', 'C_HALF', 'W1R', neg_c=1),
    mac('V1I', 'Y1I', 'C_HALF', 'W1I', neg_c=1),
    div('C_KS', 'T0'),
    mac('T1', 'V1I', 'Y1R'),
    mac('T1', 'V1R', 'Y1I', 'T1', neg_p=1),
    mac('DF1', 'T1', 'QUOT', nxt=3),
])

# Amplitude of one target into the CORDIC, rotated into the right half plane
segment('AMP_PAIR1', [
    mac('XC', 'B1R', 'P', set_f=1, dyn=1, zop=1),
    mac('YC', 'B1I', 'P', dyn=1, nxt=1, target='CORDIC'),
])
segment('AMP_PAIR2', [
    mac('XC', 'B2R', 'P', set_f=1, dyn=1, zop=1),
    mac('YC', 'B2I', 'P', dyn=1, nxt=1, target='CORDIC'),
])
segment('AMP_ONE1', [
    mac('XC', 'Y1R', 'C_INVNG', set_f=1, dyn=1, zop=1),
    mac('YC', 'Y1I', 'C_INVNG', dyn=1, nxt=1, target='CORDIC'),
])
segment('AMP_ONE2', [
    mac('XC', 'Y2R', 'C_INVNG', set_f=1, dyn=1, zop=1),
    mac('YC', 'Y2I', 'C_INVNG', dyn=1, nxt=1, target='CORDIC'),
])

# Vectoring CORDIC, two rotations per loop
segment('CORDIC', [
    mac('XN', 'YC', 'SHIFT', 'XC', set_f=1, dyn=1, zop=2),
    mac('YN', 'XC', 'SHIFT', 'YC', dyn=2, inc=1),
    mac('XC', 'YN', 'SHIFT', 'XN', set_f=1, dyn=1, zop=2),
    mac('YC', 'XN', 'SHIFT', 'YN', dyn=2, inc=1, nxt=2, target='CORDIC'),
    mac('AMP', 'XC', 'C_AMP', nxt=3),
])


def encode_program():
    """Numeric form of the microprogram, as held in the RTL table."""
    table = []
    for entry in PROGRAM:
        target = LABELS[entry['target']] if entry['target'] else 0
        table.append(dict(
            op=1 if entry['op'] == 'MAC' else 2,
            a=source(entry['a']), b=source(entry['b']), c=source(entry['c']),
            dst=source(entry['dst']) if entry['dst'] else 0,
            neg_p=entry['neg_p'], neg_c=entry['neg_c'], set_f=entry['set_f'], dyn=entry['dyn'],
            zop=entry['zop'], inc=entry['inc'], nxt=entry['nxt'], target=target))
    return table


TABLE = encode_program()


class Datapath:
    """Register file, quotient, flag, angle and loop count of the fitter."""

    def __init__(self):
        self.regs = [ZERO] * 32
        self.quotient = ZERO
        self.flag = 0
        self.angle = 0
        self.angle_bias = 0
        self.count = 0
        self.cycles = 0

    def read(self, index):
        if index < 32:
            return self.regs[index]
        if index == SRC_QUOTIENT:
            return self.quotient
        if index == SRC_SHIFT:
            return (0, EXP_BIAS - self.count, MANT_TOP)
        return CONSTANTS[index]

    def run(self, label):
        """Runs a segment in order and counts its cycles with the stalls of the RTL."""
        pc = LABELS[label]
        ready = [0] * 32
        quotient_ready = 0
        cycle = 0
        while True:
            entry = TABLE[pc]
            sources = [entry['a'], entry['b'], entry['c']]
            start = cycle
            for s in sources:
                if s < 32:
                    start = max(start, ready[s])
                elif s == SRC_QUOTIENT:
                    start = max(start, quotient_ready)
            if entry['op'] == 1:
                start = max(start, ready[entry['dst']])
            else:
                start = max(start, quotient_ready)
            a = self.read(entry['a'])
            b = self.read(entry['b'])
            c = self.read(entry['c'])
            if entry['op'] == 2:
                self.quotient = fp_div(a, b)
                quotient_ready = start + DIV_LATENCY
            else:
                flag = (a[0] if entry['set_f'] else self.flag)
                self.flag = flag
                negate = entry['neg_p'] ^ (entry['dyn'] == 1 and flag) ^ (entry['dyn'] == 2 and not flag)
                product = fp_mul(a, b)
                if negate:
                    product = fp_neg(product)
                if entry['neg_c']:
                    c = fp_neg(c)
                if entry['zop'] == 1:
                    self.angle = ((1 << 17) if flag else 0) - ANGLE_LEAD - self.angle_bias & ((1 << 18) - 1)
                    self.count = 0
                elif entry['zop'] == 2:
                    step = CORDIC_ANGLES[self.count]
                    self.angle = (self.angle + (-step if flag else step)) & ((1 << 18) - 1)
                self.regs[entry['dst']] = fp_add(product, c)
                ready[entry['dst']] = start + MAC_LATENCY
                if entry['inc']:
                    self.count = (self.count + 1) & 15
            cycle = start + 1
            if entry['nxt'] == 3:
                self.cycles = max([cycle] + ready + [quotient_ready])
                return
            if entry['nxt'] == 1 or (entry['nxt'] == 2 and self.count != 0):
                pc = entry['target']
            else:
                pc += 1

    def load_jobs(self, jobs):
        for j, (i, q) in enumerate(jobs):
            self.regs[2 * j] = fp_from_int(i + JOB_OFFSET[j])
            self.regs[2 * j + 1] = fp_from_int(q + JOB_OFFSET[j])

    def exponent(self, name):
        return self.regs[REG[name]][1]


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
    amp = fp_to_int(path.regs[REG['AMP']], AMP_LIMIT)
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
        path.load_jobs(jobs_of(xr, xi, f1, request_f2))
        cycles = 0

        if not single:
            path.run('GRAM')
            if merged(path.regs[REG['DET']]):
                single = True

        if single:
            path.run('SINGLE')
            cycles += path.cycles
            step1 = fp_to_int(path.regs[REG['DF1']], STEP_LIMIT)
            kept = [(f1 + step1) & FREQ_MASK]
            steps = [step1]
            strong = 1
            one = True
        else:
            path.run('PAIR')
            cycles += path.cycles
            step1 = fp_to_int(path.regs[REG['DF1']], STEP_LIMIT)
            step2 = fp_to_int(path.regs[REG['DF2']], STEP_LIMIT)
            e1 = path.exponent('SQ1')
            e2 = path.exponent('SQ2')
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
