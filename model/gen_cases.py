#!/usr/bin/env python3
# ============================================================================
# gen_cases.py - writes the shared test cases from the model
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prf_model  # noqa: E402

WORKLOAD = (4, 0)
CASE_WORDS = 263


def tones_to_samples(tones, noise=0.0, seed=0, clip=True):
    """tones: (position in bins, amplitude in LSB, phase in cycles). Returns 256 packed words."""
    rng = np.random.default_rng(seed)
    n = np.arange(prf_model.SAMPLES)
    x = np.zeros(prf_model.SAMPLES, dtype=complex)
    for position, amplitude, phase in tones:
        x += amplitude * np.exp(2j * np.pi * (position / 256.0 * n + phase))
    if noise:
        x += noise * (rng.standard_normal(n.size) + 1j * rng.standard_normal(n.size))
    real = np.round(x.real)
    imag = np.round(x.imag)
    if clip:
        real = np.clip(real, -32768, 32767)
        imag = np.clip(imag, -32768, 32767)
    return pack(real.astype(np.int64), imag.astype(np.int64))


def pack(real, imag):
    return [(int(i) & 0xFFFF) | ((int(q) & 0xFFFF) << 16) for i, q in zip(real, imag)]


def case_list():
    cases = []

    def add(name, samples, coarse_bin, config=WORKLOAD):
        cases.append((name, config, coarse_bin, samples))

    # Single tones
    for k, (position, amplitude, phase) in enumerate([
            (37.0, 1000, 0.10), (100.3, 1000, 0.62), (179.55, 4000, 0.33), (64.85, 300, 0.90),
            (128.2, 20000, 0.05), (12.45, 120, 0.71)]):
        coarse = int(np.floor(position + 0.5))
        add('one tone at %.2f, amplitude %d' % (position, amplitude),
            tones_to_samples([(position, amplitude, phase)], noise=4.0, seed=10 + k), coarse)

    # Two tones
    for k, (spacing, ratio, phase) in enumerate([
            (0.1, 1.0, 0.25), (0.1, 0.5, 0.60), (0.3, 1.0, 0.00), (0.3, 0.5, 0.50),
            (1.0, 1.0, 0.40), (1.0, 0.5, 0.15), (0.5, 1.0, 0.50), (0.3, 0.25, 0.30)]):
        low = 140.2 - spacing / 2
        add('two tones %.1f bin apart, ratio %.2f' % (spacing, ratio),
            tones_to_samples([(low, 3000, 0.05), (low + spacing, 3000 * ratio, phase)],
                             noise=4.0, seed=30 + k), 140)

    # Special inputs
    add('all zero', [0] * prf_model.SAMPLES, 77)
    add('full scale tone, clipped', tones_to_samples([(90.2, 40000, 0.3)], clip=True), 90)
    real = np.where(np.arange(256) % 2 == 0, 32767, -32768)
    imag = np.where(np.arange(256) % 4 < 2, -32768, 32767)
    add('full scale alternating I and Q', pack(real, imag), 128)
    add('noise only, low level', tones_to_samples([], noise=3.0, seed=51), 60)
    add('noise only, high level', tones_to_samples([], noise=300.0, seed=52), 61)

    # Wrap of the coarse bin
    add('bin 0, tone below it', tones_to_samples([(-0.3, 2000, 0.2)], noise=4.0, seed=61), 0)
    add('bin 255, tone above it', tones_to_samples([(255.4, 2000, 0.8)], noise=4.0, seed=62), 255)
    add('bin 0, two tones across the wrap',
        tones_to_samples([(-0.4, 2000, 0.1), (0.5, 1500, 0.6)], noise=4.0, seed=63), 0)

    # Iteration limits and threshold
    pair = tones_to_samples([(200.0, 2500, 0.1), (200.5, 2000, 0.7)], noise=4.0, seed=71)
    for limit in (0, 4, 8, 9, 15, 1):
        add('two tones 0.5 bin apart, limit %d' % limit, pair, 200, (limit, 0))
    single = tones_to_samples([(50.2, 3000, 0.4)], noise=4.0, seed=72)
    add('one tone, threshold 64', single, 50, (8, 64))
    add('two tones 1.0 bin apart, threshold 64',
        tones_to_samples([(220.0, 3000, 0.3), (221.0, 2500, 0.9)], noise=4.0, seed=73), 220, (8, 64))
    add('one tone, threshold 65535', single, 50, (8, 65535))
    add('one tone, limit 8', single, 50, (8, 0))

    # Far from the coarse bin
    add('tone 1.4 bins above the coarse bin',
        tones_to_samples([(31.4, 3000, 0.5)], noise=4.0, seed=81), 30)
    add('tone 1.6 bins below the coarse bin, leaves the window',
        tones_to_samples([(98.4, 3000, 0.3)], noise=4.0, seed=2), 100)
    add('tone at the grid edge, strong neighbour',
        tones_to_samples([(170.95, 3000, 0.5), (169.2, 2800, 0.1)], noise=4.0, seed=82), 170)
    add('three tones', tones_to_samples([(80.0, 2000, 0.1), (80.4, 1500, 0.5), (80.8, 1800, 0.9)],
                                        noise=4.0, seed=83), 80)
    add('weak second tone', tones_to_samples([(110.1, 8000, 0.2), (110.6, 200, 0.5)],
                                             noise=2.0, seed=84), 110)
    add('weak signal near the floor', tones_to_samples([(20.3, 12, 0.4)], noise=1.0, seed=85), 20)

    # Decision edges
    # Points 11 and 12 of the chirp-z grid nearly tie, so a shift of point 11
    # by 1/256 bin moves the seed.
    add('tone between chirp-z points 11 and 12, near tie',
        tones_to_samples([(150.5424, 3000, 0.3)], noise=4.0, seed=91), 150)
    add('two tones, the upper one leaves the window',
        tones_to_samples([(119.1, 3000, 0.2), (121.6, 3000, 0.7)], noise=4.0, seed=95), 120)
    # Tones of a few LSB leave amplitudes below 1 in the fitter's registers.
    for amplitude, phase in ((3, 0.2585), (5, 0.663)):
        add('faint tones 1.0 bin apart, amplitude %d' % amplitude,
            tones_to_samples([(39.75, amplitude, phase), (40.8, 0.9 * amplitude, 0.3 + phase)]), 40)
    for limit in (2, 3):
        add('two tones 0.5 bin apart, limit %d' % limit, pair, 200, (limit, 0))
    # The first amplitude lies at exactly atan(3) in the number format, so the
    # second CORDIC rotation cancels to zero, and its phase ends next to a
    # rounding edge, where the sign taken for that zero shows.
    add('two tones 1.1 bin apart, exact zero in the CORDIC, limit 1',
        tones_to_samples([(229.71432, 2500, 0.18379046), (230.8, 2000, 0.3)]), 230, (1, 0))
    return cases


def main():
    parser = argparse.ArgumentParser(description='Writes cases.hex and cases.txt.')
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases'))
    args = parser.parse_args()

    cases = case_list()
    hex_lines = ['// generated by model/gen_cases.py from model/prf_model.py, do not edit',
                 '%08x' % len(cases)]
    text_lines = ['# generated by model/gen_cases.py from model/prf_model.py, do not edit',
                  '# index  limit  threshold  bin  tag  records  quality  iterations  name']
    for index, (name, (limit, threshold), coarse_bin, samples) in enumerate(cases):
        tag = (index + 1) & 255
        config = (limit << 16) | threshold
        descriptor = (tag << 8) | coarse_bin
        records, _, result = prf_model.run_peak(config, descriptor, samples)
        words = [config, descriptor] + list(samples) + [len(records)]
        for k in range(2):
            value = records[k] if k < len(records) else 0
            words += [value >> 32, value & 0xFFFFFFFF]
        assert len(words) == CASE_WORDS
        hex_lines.append('// case %d: %s' % (index, name))
        hex_lines += ['%08x' % w for w in words]
        text_lines.append('%5d  %5d  %9d  %3d  %3d  %7d  %7d  %10d  %s' % (
            index, limit, threshold, coarse_bin, tag, len(records), result.quality,
            result.iterations, name))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'cases.hex'), 'w') as handle:
        handle.write('\n'.join(hex_lines) + '\n')
    with open(os.path.join(args.out, 'cases.txt'), 'w') as handle:
        handle.write('\n'.join(text_lines) + '\n')


if __name__ == '__main__':
    main()
