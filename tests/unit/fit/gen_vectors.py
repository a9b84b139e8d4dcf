#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py - lane results and fitter responses for the unit bench
# ============================================================================

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))
import prf_model  # noqa: E402

CASE_WORDS = 192
ITERATION_WORDS = 17
RESULT_BASE = 44 + 8 * ITERATION_WORDS


def read_cases(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith('//'):
                words.append(int(line, 16))
    count = words[0]
    cases = []
    for k in range(count):
        block = words[1 + 263 * k:1 + 263 * (k + 1)]
        cases.append((block[0], block[1], block[2:258]))
    return cases


def case_vector(index, config, descriptor, samples):
    limit = (config >> 16) & 15
    threshold = config & 0xFFFF
    coarse_bin = descriptor & 255
    tag = (descriptor >> 8) & 255
    xr, xi = prf_model.split_samples(samples)
    points = prf_model.zoom_points(xr, xi, coarse_bin)
    seed = prf_model.seeds(points, coarse_bin)
    result = prf_model.fit(xr, xi, seed, coarse_bin, limit, threshold)

    stops_early = seed[3] == 1 or (result.quality in (0, 1, 5) and
                                   result.iterations < prf_model.limit_effective(limit))
    words = [0] * CASE_WORDS
    words[0:8] = [coarse_bin, tag, limit, threshold, index % 8, len(result.requests), int(stops_early), 0]
    for k, (i, q) in enumerate(points):
        words[8 + 2 * k] = i
        words[9 + 2 * k] = q
    words[40:44] = list(seed)
    for k, (f1, f2, last) in enumerate(result.requests):
        base = 44 + ITERATION_WORDS * k
        words[base:base + 3] = [f1, f2, last]
        for j, (i, q) in enumerate(prf_model.iteration_jobs(xr, xi, f1, f2)):
            words[base + 3 + 2 * j] = i
            words[base + 4 + 2 * j] = q
    targets = result.targets + [(0, 0, 0)] * (2 - len(result.targets))
    words[RESULT_BASE:RESULT_BASE + 9] = [result.two, result.quality, result.iterations,
                                         *targets[0], *targets[1]]
    return words


def main():
    parser = argparse.ArgumentParser(description='Writes the unit bench vectors.')
    parser.add_argument('--cases', default=os.path.join(HERE, '..', '..', 'cases', 'cases.hex'))
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cases = read_cases(args.cases)
    lines = ['%016x' % len(cases)]
    for index, (config, descriptor, samples) in enumerate(cases):
        lines += ['%016x' % (w & 0xFFFFFFFFFFFFFFFF) for w in case_vector(index, config, descriptor, samples)]
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
