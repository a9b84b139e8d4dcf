#!/usr/bin/env python3
# ============================================================================
# reference_float.py - floating-point maximum-likelihood reference and accuracy
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prf_model  # noqa: E402
from gen_cases import pack  # noqa: E402

N = np.arange(256)
CENTRE = N - 127.5


def basis(positions):
    return np.exp(2j * np.pi * np.outer(N, positions) / 256.0)


def projection(x, positions):
    """Least-squares amplitudes at the given positions (bins) and the residual energy."""
    a = basis(positions)
    amplitudes = np.linalg.lstsq(a, x, rcond=None)[0]
    residual = x - a @ amplitudes
    return amplitudes, float(np.vdot(residual, residual).real)


def refine(x, positions, steps=40):
    """Gauss-Newton on the positions with the amplitudes eliminated, damped by a line search."""
    positions = np.array(positions, dtype=float)
    amplitudes, cost = projection(x, positions)
    damping = 1e-3
    for _ in range(steps):
        a = basis(positions)
        residual = x - a @ amplitudes
        jacobian = 1j * 2 * np.pi / 256.0 * (N[:, None] * a) * amplitudes[None, :]
        q, _ = np.linalg.qr(a)
        reduced = jacobian - q @ (q.conj().T @ jacobian)
        h = (reduced.conj().T @ reduced).real
        g = (reduced.conj().T @ residual).real
        improved = False
        for _ in range(20):
            try:
                step = np.linalg.solve(h + damping * np.diag(np.diag(h) + 1e-12), g)
            except np.linalg.LinAlgError:
                break
            trial = positions + step
            trial_amplitudes, trial_cost = projection(x, trial)
            if trial_cost < cost:
                positions, amplitudes, cost = trial, trial_amplitudes, trial_cost
                damping = max(damping / 3, 1e-9)
                improved = True
                break
            damping *= 4
        if not improved or np.max(np.abs(step)) < 1e-7:
            break
    return positions, amplitudes, cost


def ml_one(x, coarse_bin):
    """One-tone maximum likelihood: the peak of the periodogram, refined."""
    grid = coarse_bin + np.arange(-1.5, 1.5001, 0.01)
    power = np.abs(basis(grid).conj().T @ x)
    start = grid[int(np.argmax(power))]
    positions, amplitudes, cost = refine(x, [start])
    return positions, amplitudes, cost


def ml_two(x, coarse_bin, spacing=0.05):
    """Two-tone maximum likelihood: a grid over position pairs within 1.5 bins, refined."""
    grid = coarse_bin + np.arange(-1.5, 1.5001, spacing)
    best = None
    for i in range(len(grid)):
        for k in range(i + 2, len(grid)):
            _, cost = projection(x, [grid[i], grid[k]])
            if best is None or cost < best[0]:
                best = (cost, grid[i], grid[k])
    positions, amplitudes, cost = refine(x, [best[1], best[2]])
    order = np.argsort(positions)
    return positions[order], amplitudes[order], cost


def to_words(x):
    real = np.clip(np.round(x.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(x.imag), -32768, 32767).astype(np.int64)
    return pack(real, imag), real + 1j * imag


def wrap(value):
    return (value + 0.5) % 1.0 - 0.5


# ----------------------------------------------------------------------------
# Accuracy of the model against the reference
# ----------------------------------------------------------------------------

SCENARIOS = [
    ('one tone', [0.0], [1.0]),
    ('two tones, 1.0 bin', [-0.5, 0.5], [1.0, 1.0]),
    ('two tones, 0.5 bin', [-0.25, 0.25], [1.0, 0.7]),
    ('two tones, 0.3 bin', [-0.15, 0.15], [1.0, 1.0]),
    ('two tones, 0.1 bin', [-0.05, 0.05], [1.0, 1.0]),
]


def trial(rng, offsets, levels, amplitude, noise, limit):
    coarse_bin = 100
    centre = coarse_bin + rng.uniform(-0.4, 0.4)
    positions = [centre + o for o in offsets]
    phases = rng.uniform(0, 1, len(offsets))
    x = sum(amplitude * level * np.exp(2j * np.pi * (p * N / 256.0 + ph))
            for p, level, ph in zip(positions, levels, phases))
    x = x + noise * (rng.standard_normal(256) + 1j * rng.standard_normal(256))
    words, quantized = to_words(x)
    _, _, result = prf_model.run_peak(limit << 16, coarse_bin, words)
    if len(offsets) == 1:
        ref_pos, ref_amp, _ = ml_one(quantized, coarse_bin)
    else:
        ref_pos, ref_amp, _ = ml_two(quantized, coarse_bin)
    model = [(t[0] / 1024.0, t[1], t[2] / 4096.0) for t in result.targets]
    reference = [(p, abs(a), np.angle(a) / (2 * np.pi)) for p, a in zip(ref_pos, ref_amp)]
    return model, reference, result.quality


def accuracy(trials, amplitude, noise, limit, seed):
    rng = np.random.default_rng(seed)
    rows = []
    for name, offsets, levels in SCENARIOS:
        matched = 0
        position_errors = []
        amplitude_errors = []
        phase_errors = []
        for _ in range(trials):
            model, reference, quality = trial(rng, offsets, levels, amplitude, noise, limit)
            if len(model) != len(reference) or quality in (prf_model.QUALITY_NO_SIGNAL,
                                                           prf_model.QUALITY_DIVERGED):
                continue
            matched += 1
            for (mp, ma, mph), (rp, ra, rph) in zip(sorted(model), sorted(reference)):
                position_errors.append(abs(mp - rp))
                amplitude_errors.append(abs(ma - ra) / ra)
                phase_errors.append(abs(wrap(mph - rph)))
        if position_errors:
            rows.append((name, matched, trials, np.median(position_errors),
                         np.sqrt(np.mean(np.square(position_errors))), np.max(position_errors),
                         100 * np.sqrt(np.mean(np.square(amplitude_errors))),
                         np.sqrt(np.mean(np.square(phase_errors)))))
        else:
            rows.append((name, matched, trials, None, None, None, None, None))
    return rows


def main():
    parser = argparse.ArgumentParser(description='Accuracy of the model against the reference.')
    parser.add_argument('--trials', type=int, default=40)
    parser.add_argument('--amplitude', type=float, default=2000.0)
    parser.add_argument('--noise', type=float, default=20.0)
    parser.add_argument('--limit', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    rows = accuracy(args.trials, args.amplitude, args.noise, args.limit, args.seed)
    print('amplitude %g LSB, noise %g LSB per component, limit %d, %d trials, seed %d' % (
        args.amplitude, args.noise, args.limit, args.trials, args.seed))
    print('%-22s %8s %12s %12s %12s %12s %12s' % ('case', 'matched', 'pos median', 'pos rms', 'pos max',
                                                   'amp rms, %', 'phase rms'))
    for name, matched, trials, median, rms, worst, amp, phase in rows:
        if rms is None:
            print('%-22s %4d/%-3d %12s %12s %12s %12s %12s' % (name, matched, trials, '-', '-', '-', '-', '-'))
        else:
            print('%-22s %4d/%-3d %12.4f %12.4f %12.4f %12.2f %12.4f' % (
                name, matched, trials, median, rms, worst, amp, phase))


if __name__ == '__main__':
    main()
