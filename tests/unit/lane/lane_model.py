#!/usr/bin/env python3
# ============================================================================
# lane_model.py - lane numerics model and vector writer
# ============================================================================
import argparse
import math
import random
import sys

# ----------------------------------------------------------------------------
# Numerics
# ----------------------------------------------------------------------------

SAMPLES = 256
FREQ_MOD = 1 << 24
LATENCY = 8
SAMPLE_DELAY = 3
WIDTHS = (26, 34, 40)


def quarter_table():
    return [math.floor(2047 * math.cos(2 * math.pi * m / 1024) + 0.5) for m in range(257)]


def phasor(table, freq, n):
    phase = (n * freq) % FREQ_MOD
    index = phase >> 14
    quadrant = index >> 8
    r = index & 255
    near = table[r]
    far = table[256 - r]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return -far, near
    if quadrant == 2:
        return -near, -far
    return far, -near


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def product(x_re, x_im, cosine, sine):
    p_re = (x_re * cosine + x_im * sine) >> 11
    p_im = (x_im * cosine - x_re * sine) >> 11
    assert fits(p_re, 18) and fits(p_im, 18)
    return p_re, p_im


def correlate(table, samples, freq, weight, unity):
    """Return (real, imaginary) of the correlation of one pass."""
    sums = [[0, 0, 0], [0, 0, 0]]
    products = ([], [])
    for n, word in enumerate(samples):
        if unity:
            x_re, x_im = 16384, 0
        else:
            x_re, x_im = to_signed(word, 16), to_signed(word >> 16, 16)
        cosine, sine = phasor(table, freq, n)
        for part, p in enumerate(product(x_re, x_im, cosine, sine)):
            products[part].append(p)
            a1, a2, a3 = sums[part]
            if n == 0:
                sums[part] = [p, 0, 0]
            else:
                sums[part] = [a1 + p, a2 + a1, a3 + a2]
            for value, bits in zip(sums[part], WIDTHS):
                assert fits(value, bits)

    # Closed forms of the cascade
    for part in range(2):
        p = products[part]
        last = len(p) - 1
        assert sums[part][0] == sum(p)
        assert sums[part][1] == sum(v * (last - n) for n, v in enumerate(p))
        assert sums[part][2] == sum(v * (last - n) * (last - 1 - n) // 2 for n, v in enumerate(p))

    select = min(weight, 2)
    return sums[0][select], sums[1][select]


# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

def full_scale(rng):
    return rng.choice((-32768, 32767, -32767, 0))


def extreme(value, sign):
    """Input that moves sign * value * x as far up as it goes."""
    return 32767 if value * sign > 0 else -32768


def make_samples(rng, kind, table, freq, sign):
    if kind == "peak":
        # Every product at its largest, which takes the sums to their bounds
        words = []
        for n in range(SAMPLES):
            cosine, sine = phasor(table, freq, n)
            re, im = extreme(cosine, sign), extreme(sine, sign)
            words.append((re & 0xFFFF) | ((im & 0xFFFF) << 16))
        return words
    if kind == "random":
        return [rng.getrandbits(32) for _ in range(SAMPLES)]
    if kind == "full":
        return [(full_scale(rng) & 0xFFFF) | ((full_scale(rng) & 0xFFFF) << 16) for _ in range(SAMPLES)]
    if kind == "negative":
        return [0x80008000] * SAMPLES
    if kind == "tone":
        step = rng.random() * 2 * math.pi
        amplitude = rng.uniform(1000, 32000)
        words = []
        for n in range(SAMPLES):
            re = int(amplitude * math.cos(step * n))
            im = int(amplitude * math.sin(step * n))
            words.append((re & 0xFFFF) | ((im & 0xFFFF) << 16))
        return words
    raise ValueError(kind)


def make_passes(rng, table, count, max_weight, unity_input):
    """Passes of the weights and inputs that the lane build takes.

    Every sixth pass drives the sums to their bounds, in turn for each weight
    and then with the opposite sign. A disabled pass carries any weight and
    input, which the lane must ignore.
    """
    special = [0, 1 << 14, FREQ_MOD - 1, 1 << 22, 3 << 22, 1, (1 << 14) * 3 + 77]
    passes = []
    for index in range(count):
        freq = special[index] if index < len(special) else rng.getrandbits(24)
        kind = rng.choice(("random", "random", "full", "tone", "negative"))
        weight = rng.randrange(max_weight + 1)
        unity = unity_input and rng.random() < 0.25
        enable = rng.random() < 0.85 or index < 4
        sign = 1
        if index % 6 == 5:
            turn = index // 6
            kind, unity, enable = "peak", False, True
            weight = turn % (max_weight + 1)
            sign = -1 if (turn // (max_weight + 1)) % 2 else 1
        if not enable:
            weight, unity = rng.randrange(4), bool(rng.getrandbits(1))
        gap = rng.choice((0, 0, 0, 1, 2, 5, 7, 8, 9, 20))
        passes.append({
            "freq": freq,
            "weight": weight,
            "unity": unity,
            "enable": enable,
            "gap": gap,
            "samples": make_samples(rng, kind, table, freq, sign),
        })
    return passes


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def build_cycles(table, passes, rng):
    """One entry per cycle: lane inputs and the expected result registers."""
    inputs = []
    captures = {}
    largest = [0, 0, 0]
    for job in passes:
        for _ in range(job["gap"]):
            inputs.append({"valid": 0, "first": 0, "last": 0})
        if job["enable"]:
            result = correlate(table, job["samples"], job["freq"], job["weight"], job["unity"])
            weight = job["weight"]
            largest[weight] = max(largest[weight], *(abs(value) for value in result))
        for n in range(SAMPLES):
            inputs.append({"valid": 1, "first": int(n == 0), "last": int(n == SAMPLES - 1), "job": job, "n": n})
        if job["enable"]:
            captures[len(inputs) - 1 + LATENCY] = result
    total = len(inputs) + LATENCY + 4
    inputs.extend({"valid": 0, "first": 0, "last": 0} for _ in range(total - len(inputs)))

    # The sample of cycle t is presented in cycle t + 3; other cycles carry noise
    samples = [rng.getrandbits(32) for _ in range(total)]
    for cycle, entry in enumerate(inputs):
        if entry["valid"] and cycle + SAMPLE_DELAY < total:
            samples[cycle + SAMPLE_DELAY] = entry["job"]["samples"][entry["n"]]

    lines = []
    expected = (0, 0)
    for cycle, entry in enumerate(inputs):
        expected = captures.get(cycle, expected)
        job = entry.get("job")
        if entry["first"]:
            enable, unity, weight, freq = job["enable"], job["unity"], job["weight"], job["freq"]
        else:
            # Job fields are only valid with ctl_first, so drive noise elsewhere
            enable, unity, weight, freq = (rng.getrandbits(1), rng.getrandbits(1),
                                           rng.getrandbits(2), rng.getrandbits(24))
        control = (entry["valid"] << 7) | (entry["first"] << 6) | (entry["last"] << 5)
        control |= (int(enable) << 4) | (int(unity) << 3) | (weight << 1)
        word = control
        word = (word << 24) | freq
        word = (word << 32) | samples[cycle]
        word = (word << 40) | (expected[0] & ((1 << 40) - 1))
        word = (word << 40) | (expected[1] & ((1 << 40) - 1))
        word <<= 16
        lines.append(f"{word:040x}")
    return lines, len(captures), largest


def main():
    parser = argparse.ArgumentParser(description="Write lane testbench vectors from the lane model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=40)
    parser.add_argument("--out", required=True, help="vector file for $readmemh")
    parser.add_argument("--max-weight", type=int, choices=(0, 1, 2), default=2,
                        help="highest weight of the lane build")
    parser.add_argument("--unity", type=int, choices=(0, 1), default=1,
                        help="1 if the lane build takes the unity input")
    parser.add_argument("--wrong-entry", type=int, metavar="M",
                        help="add one to table entry Qt[M], to show that the check can fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    table = quarter_table()
    assert table[0] == 2047 and table[256] == 0
    if args.wrong_entry is not None:
        table[args.wrong_entry] += 1

    passes = make_passes(rng, table, args.passes, args.max_weight, bool(args.unity))
    lines, results, largest = build_cycles(table, passes, rng)
    with open(args.out, "w") as handle:
        handle.write(f"{len(lines):040x}\n")
        handle.write("\n".join(lines) + "\n")
    enabled = [job for job in passes if job["enable"]]
    weights = [sum(job["weight"] == w for job in enabled) for w in range(3)]
    reach = "/".join(str(value.bit_length() + 1) for value in largest[:args.max_weight + 1])
    print(f"lane vectors, weights up to {args.max_weight}, unity input {args.unity}: {args.passes} passes "
          f"({len(passes) - len(enabled)} disabled, {sum(job['unity'] for job in enabled)} unity, "
          f"weights 0/1/2 {weights[0]}/{weights[1]}/{weights[2]}, "
          f"{sum(job['gap'] == 0 for job in passes)} back to back, {sum(job['gap'] >= LATENCY for job in passes)} "
          f"after a gap of {LATENCY} or more), {results} results, {len(lines)} cycles, seed {args.seed}, "
          f"largest results {reach} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
