#!/usr/bin/env python3
"""Write the Doppler FFT unit vectors to tests/cases/fft.

Every case has an input file (one line a cycle: valid start re im) and an
expected file (one line an output value: sweep position re im), both in
decimal. cases.txt lists the cases in the order the testbench runs them.
Expected values come from fft128 of the reference model."""

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
from mdx_model import fft128  # noqa: E402

POINTS = 128
OUTPUT_LIMIT = 1 << 27

# Rotator output bound, 16 x 32,768 x sqrt(2) x (1 + 2^-13)
MAGNITUDE_LIMIT = int(16 * 32768 * math.sqrt(2) * (1 + 2.0 ** -13))
COMPONENT_LIMIT = int(MAGNITUDE_LIMIT / math.sqrt(2))


def random_sweep(rng):
    re = rng.integers(-COMPONENT_LIMIT, COMPONENT_LIMIT + 1, POINTS)
    im = rng.integers(-COMPONENT_LIMIT, COMPONENT_LIMIT + 1, POINTS)
    return [(int(r), int(i)) for r, i in zip(re, im)]


def full_magnitude_sweep(rng):
    phase = rng.uniform(0, 2 * math.pi, POINTS)
    radius = MAGNITUDE_LIMIT - 2
    return [(int(math.floor(radius * math.cos(p))), int(math.floor(radius * math.sin(p))))
            for p in phase]


def tone_sweep(rng, k, amplitude):
    phase = rng.uniform(0, 2 * math.pi)
    return [(int(round(amplitude * math.cos(2 * math.pi * k * n / POINTS + phase))),
             int(round(amplitude * math.sin(2 * math.pi * k * n / POINTS + phase))))
            for n in range(POINTS)]


def write_case(folder, name, sweeps, gaps, tail, rng, idle_starts=False):
    """Drive the sweeps with gaps[i] idle cycles after sweep i, then tail idle cycles.

    Idle cycles carry random data, and with idle_starts also a random
    in_start, which the FFT must ignore without in_valid."""
    lines = []
    expected = []
    for number, sweep in enumerate(sweeps):
        for n, (re, im) in enumerate(sweep):
            assert abs(complex(re, im)) <= MAGNITUDE_LIMIT
            lines.append("1 %d %d %d" % (1 if n == 0 else 0, re, im))
        for m, (re, im) in enumerate(fft128(sweep)):
            assert -OUTPUT_LIMIT <= re < OUTPUT_LIMIT and -OUTPUT_LIMIT <= im < OUTPUT_LIMIT
            expected.append("%d %d %d %d" % (number, m, re, im))
        idle = gaps[number] if number < len(gaps) else tail
        for _ in range(idle):
            junk = rng.integers(-(1 << 20), 1 << 20, 2)
            start = int(rng.integers(0, 2)) if idle_starts else 0
            lines.append("0 %d %d %d" % (start, junk[0], junk[1]))
    (folder / (name + ".in")).write_text("\n".join(lines) + "\n")
    (folder / (name + ".exp")).write_text("\n".join(expected) + "\n")
    print("gen_fft_vectors: %-22s %2d sweeps, %5d cycles, %5d outputs"
          % (name, len(sweeps), len(lines), len(expected)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "fft"))
    parser.add_argument("--seed", type=int, default=20240611)
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    cases = []

    # Random full-scale sweeps back to back
    sweeps = [random_sweep(rng) for _ in range(6)] + [full_magnitude_sweep(rng) for _ in range(2)]
    write_case(folder, "random_back_to_back", sweeps, [0] * 7, 8, rng)
    cases.append("random_back_to_back")

    # Single tones, full scale and small
    bins = [0, 1, 2, 5, 17, 31, 32, 63, 64, 65, 96, 100, 127]
    sweeps = [tone_sweep(rng, k, MAGNITUDE_LIMIT - 2) for k in bins]
    sweeps += [tone_sweep(rng, k, 3) for k in (3, 77)]
    write_case(folder, "tones", sweeps, [4] * (len(sweeps) - 1), 8, rng)
    cases.append("tones")

    # Constant and alternating extremes
    low = -COMPONENT_LIMIT
    high = COMPONENT_LIMIT
    sweeps = [
        [(high, high)] * POINTS,
        [(low, low)] * POINTS,
        [(high, low) if n % 2 == 0 else (low, high) for n in range(POINTS)],
        [(high, high) if n < 64 else (low, low) for n in range(POINTS)],
        [(0, 0)] * POINTS,
    ]
    write_case(folder, "extremes", sweeps, [2] * (len(sweeps) - 1), 8, rng)
    cases.append("extremes")

    # Gaps of 0, 1, 2, 7 and 50 cycles between sweeps
    gaps = [0, 1, 2, 7, 50]
    sweeps = [random_sweep(rng) for _ in range(len(gaps) + 1)]
    write_case(folder, "gaps", sweeps, gaps, 8, rng)
    cases.append("gaps")

    # Gaps around the pipeline latency, where the clock gate closes and reopens
    gaps = [140, 142, 143, 144, 146, 300]
    sweeps = [random_sweep(rng) for _ in range(len(gaps) + 1)]
    write_case(folder, "gaps_near_latency", sweeps, gaps, 8, rng, idle_starts=True)
    cases.append("gaps_near_latency")

    # A lone sweep followed by a long idle time
    write_case(folder, "lone_sweep_idle", [random_sweep(rng)], [], 600, rng)
    cases.append("lone_sweep_idle")

    (folder / "cases.txt").write_text("\n".join(cases) + "\n")
    print("gen_fft_vectors: %d cases in %s" % (len(cases), folder))
    return 0


if __name__ == "__main__":
    sys.exit(main())
