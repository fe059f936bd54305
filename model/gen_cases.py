#!/usr/bin/env python3
# Girder-MDX bench case generator

import argparse
import os
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mdx_model as M  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CREDIT_LIMIT = 512
PHASE_RANGE = 0x1234
PHASE_OFFSET = 0x0A57


# Signal synthesis

def phasor_matrix(offsets, g, phase_range, phase_offset):
    c_re, c_im = M.column_phasors(offsets, g, phase_range, phase_offset)
    return (c_re + 1j * c_im) / M.ONE


def target_signal(c, targets):
    """Sum of tones (tx, bin, amplitude, phase) as seen through each transmitter's phasors."""
    n = np.arange(M.CHIRPS)
    signal = np.zeros(M.CHIRPS, dtype=complex)
    for tx, k, amplitude, phase in targets:
        signal += amplitude * np.exp(1j * (2 * np.pi * k * n / 128 + phase)) * c[tx]
    return signal


def quantise(signal):
    re = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return re, im


def empty_tiles(tiles):
    shape = (tiles, M.PARTITIONS, M.COLUMNS, M.CHIRPS)
    return np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)


def fill_tiles(tiles, offsets, settings, column_signal):
    """column_signal(tile, partition, column, phasors) gives 128 complex samples."""
    x_re, x_im = empty_tiles(tiles)
    for tile in range(tiles):
        for column in range(M.COLUMNS):
            g = 4 * tile + column // 2
            c = phasor_matrix(offsets, g, settings["phase_range"], settings["phase_offset"])
            for p in range(M.PARTITIONS):
                re, im = quantise(column_signal(tile, p, column, c))
                x_re[tile, p, column] = re
                x_im[tile, p, column] = im
    return x_re, x_im


def noise(rng, sigma):
    return sigma * (rng.standard_normal(M.CHIRPS) + 1j * rng.standard_normal(M.CHIRPS))


def random_targets(rng, low, high, most):
    targets = []
    for tx in range(M.TRANSMITTERS):
        for k in rng.choice(128, size=int(rng.integers(1, most + 1)), replace=False):
            amplitude = float(np.exp(rng.uniform(np.log(low), np.log(high))))
            targets.append((tx, int(k), amplitude, float(rng.uniform(0, 2 * np.pi))))
    return targets


def settings_for(tiles, threshold, out_shift, phase_range=PHASE_RANGE, phase_offset=PHASE_OFFSET):
    return dict(tiles=tiles, threshold=threshold, out_shift=out_shift,
                phase_range=phase_range, phase_offset=phase_offset)


# Cases

def case_workload(seed=101):
    rng = np.random.default_rng(seed)
    offsets = rng.integers(0, 1024, (M.TRANSMITTERS, M.CHIRPS))
    settings = settings_for(2, 900000, 11)
    truth = {}

    def column_signal(tile, p, column, c):
        targets = random_targets(rng, 600, 1200, 2)
        truth[(tile, p, column)] = targets
        return target_signal(c, targets) + noise(rng, 8.0)

    x = fill_tiles(2, offsets, settings, column_signal)
    text = ("Two tiles in one frame with a pseudorandom code table and nonzero phase factors. "
            "Every column holds one or two targets a transmitter at random bins with amplitudes "
            "of 600 to 1,200 and low noise, and the threshold lets most targets be picked. "
            "It exercises back-to-back tiles, bank alternation and the full cancel and restore "
            "path at the normal rate.")
    return dict(offsets=offsets, settings=settings, x=x, truth=truth, text=text)


def case_target(seed=102):
    rng = np.random.default_rng(seed)
    offsets = rng.integers(0, 1024, (M.TRANSMITTERS, M.CHIRPS))
    amplitude = 8000
    settings = settings_for(1, (amplitude << 11) // 2, 11)
    truth = {}

    def column_signal(tile, p, column, c):
        targets = [(3, 10, amplitude, float(rng.uniform(0, 2 * np.pi)))]
        truth[(tile, p, column)] = targets
        return target_signal(c, targets) + noise(rng, 3.0)

    x = fill_tiles(1, offsets, settings, column_signal)
    text = ("One tile with a single target of amplitude 8,000 for transmitter 3 at Doppler bin 10 "
            "in every column, the other transmitters silent but for noise, and the threshold "
            "at half the target's magnitude. Transmitter 3 must pick bin 10 in pass 0 and "
            "cancel it, and its output must show no ghost at bin 118.")
    return dict(offsets=offsets, settings=settings, x=x, truth=truth, text=text)


def case_threshold(threshold, seed):
    rng = np.random.default_rng(seed)
    offsets = rng.integers(0, 1024, (M.TRANSMITTERS, M.CHIRPS))
    # Keep THRESHOLD 0 at low level with almost no shift, so that every bit of
    # the restored picks and of the rounding reaches the output unsaturated
    low_level = threshold == 0
    settings = settings_for(1, threshold, 1 if low_level else 11)
    truth = {}

    def column_signal(tile, p, column, c):
        if low_level:
            targets = random_targets(rng, 1.0, 4.0, 2)
            truth[(tile, p, column)] = targets
            return target_signal(c, targets) + noise(rng, 0.7)
        targets = random_targets(rng, 200, 2000, 2)
        truth[(tile, p, column)] = targets
        return target_signal(c, targets) + noise(rng, 30.0)

    x = fill_tiles(1, offsets, settings, column_signal)
    if threshold == 0:
        text = ("One tile of low-level targets (amplitudes 1 to 4) and noise with THRESHOLD at 0 "
                "and OUT_SHIFT at 1, so every sweep of passes 0 and 1 stores CANCEL_SLOTS picks and "
                "every bit of the restored picks and of the rounding reaches the output. It tests "
                "the strictly-greater comparison at the bottom of the range and a full target store.")
    else:
        text = ("One tile of targets and noise with THRESHOLD at 0xFFFFFFFF, so no pick is ever "
                "stored. The output is the rotated Doppler spectrum of the raw column, which "
                "tests the comparison at the top of the range and empty slots.")
    return dict(offsets=offsets, settings=settings, x=x, truth=truth, text=text)


def case_saturation(seed=105):
    rng = np.random.default_rng(seed)
    offsets = rng.integers(0, 1024, (M.TRANSMITTERS, M.CHIRPS))
    settings = settings_for(1, 1 << 20, 8)
    truth = {}

    # partition classes: full scale, strong clean tone, quiet, mixed by receiver
    def column_signal(tile, p, column, c):
        full = rng.uniform(-32768, 32768, M.CHIRPS) + 1j * rng.uniform(-32768, 32768, M.CHIRPS)
        if p in (0, 1) or (p == 6 and column % 2 == 1):
            truth[(tile, p, column)] = []
            return full
        if p in (2, 3):
            targets = [(p + column, 20 + column, 12000, float(rng.uniform(0, 2 * np.pi)))]
        elif p == 7:
            targets = [(column, 40, 3000, float(rng.uniform(0, 2 * np.pi)))]
        else:
            targets = []
        truth[(tile, p, column)] = targets
        return target_signal(c, targets) + noise(rng, 100.0)

    x = fill_tiles(1, offsets, settings, column_signal)
    text = ("One tile with OUT_SHIFT at 8 in which partitions 0 and 1 and receiver 1 of "
            "partition 6 carry full-scale random samples, partitions 2 and 3 a clean tone of "
            "amplitude 12,000, partition 7 a tone of 3,000 and partitions 4 and 5 noise only. "
            "The canceller and the output stage saturate in some partitions and not in others, "
            "which tests both saturation paths and the per-partition SATURATION bits.")
    return dict(offsets=offsets, settings=settings, x=x, truth=truth, text=text)


def case_short(seed=106):
    rng = np.random.default_rng(seed)
    offsets = rng.integers(0, 1024, (M.TRANSMITTERS, M.CHIRPS))
    settings = settings_for(1, 1 << 20, 11)
    truth = {}

    def column_signal(tile, p, column, c):
        targets = [(int(rng.integers(0, 12)), int(rng.integers(0, 128)), 2500.0,
                    float(rng.uniform(0, 2 * np.pi)))]
        truth[(tile, p, column)] = targets
        moderate = rng.uniform(-1000, 1000, M.CHIRPS) + 1j * rng.uniform(-1000, 1000, M.CHIRPS)
        return target_signal(c, targets) + moderate

    x = fill_tiles(1, offsets, settings, column_signal)
    text = ("One tile of moderate uniform random samples with one target a column. It is the "
            "short stimulus for the reset, handshake and credit tests, where the expected "
            "output is compared after every disturbance.")
    return dict(offsets=offsets, settings=settings, x=x, truth=truth, text=text)


CASES = {
    "workload": case_workload,
    "target": case_target,
    "threshold_zero": lambda: case_threshold(0, 103),
    "threshold_max": lambda: case_threshold(0xFFFFFFFF, 104),
    "saturation": case_saturation,
    "short": case_short,
}


# Statistics

def pick_statistics(case, slots):
    """Targets found among the picks of passes 0 and 1, and picks that hit no target."""
    x_re, x_im = case["x"]
    settings = case["settings"]
    found = 0
    total = 0
    picks = 0
    stray = 0
    for tile in range(x_re.shape[0]):
        for column in range(M.COLUMNS):
            g = 4 * tile + column // 2
            c_re, c_im = M.column_phasors(case["offsets"], g, settings["phase_range"],
                                          settings["phase_offset"])
            result = M.process_columns(x_re[tile, :, column], x_im[tile, :, column], c_re, c_im,
                                       settings["threshold"], settings["out_shift"], slots)
            for p in range(M.PARTITIONS):
                targets = case["truth"][(tile, p, column)]
                picked = set()
                for (t, _), value in result["picks"].items():
                    for k, _ in M._picks_to_list(value, p):
                        picked.add((t, k))
                        picks += 1
                        if not any(t == tx and k == bin_number for tx, bin_number, _, _ in targets):
                            stray += 1
                total += len(targets)
                found += sum(1 for tx, k, _, _ in targets if (tx, k) in picked)
    return found, total, picks, stray


# Files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
        handle.write("\n")
    return len(lines)


def write_case(name, case, slots, out_dir):
    folder = os.path.join(out_dir, name if slots == 1 else "%s_slots%d" % (name, slots))
    os.makedirs(folder, exist_ok=True)
    settings = case["settings"]
    code = M.code_table_from_offsets(case["offsets"])
    x_re, x_im = case["x"]

    # input beats
    beats = []
    for tile in range(x_re.shape[0]):
        for b, data in enumerate(M.tile_to_beats(x_re[tile], x_im[tile])):
            beats.append((1 if tile == 0 and b == 0 else 0, data))

    # expected output
    started = time.time()
    out_beats, cancel_sat, out_sat = M.run_frames(beats, code, settings, slots)
    elapsed = time.time() - started
    saturation = M.saturation_register(cancel_sat, out_sat)

    regs = [
        settings["tiles"] - 1,
        settings["threshold"],
        settings["out_shift"],
        settings["phase_range"],
        settings["phase_offset"],
        CREDIT_LIMIT,
        1,
        saturation,
    ]
    counts = {
        "regs.hex": write_lines(os.path.join(folder, "regs.hex"), ["%08x" % v for v in regs]),
        "code.hex": write_lines(os.path.join(folder, "code.hex"), ["%016x" % w for w in code]),
        "input.hex": write_lines(os.path.join(folder, "input.hex"),
                                 ["%x%064x" % (first, data) for first, data in beats]),
        "expected.hex": write_lines(os.path.join(folder, "expected.hex"),
                                    ["%x%064x" % (first, data) for first, data in out_beats]),
    }
    header = "Generated by model/gen_cases.py with CANCEL_SLOTS = %d. Do not edit." % slots
    write_lines(os.path.join(folder, "case.txt"), [header, "", case["text"]])

    found, total, picks, stray = pick_statistics(case, slots)
    print("  %s: %s" % (os.path.relpath(folder, ROOT),
                        ", ".join("%s %d lines" % item for item in counts.items())))
    print("    model %.2f s, SATURATION 0x%04x, targets picked %d of %d, picks %d, "
          "picks off target %d" % (elapsed, saturation, found, total, picks, stray))
    return saturation


def main():
    parser = argparse.ArgumentParser(description="Write the Girder-MDX bench cases.")
    parser.add_argument("--slots", type=int, default=1, choices=(1, 2),
                        help="CANCEL_SLOTS; 2 writes folders with the suffix _slots2")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="case names, default all")
    args = parser.parse_args()

    names = args.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error("unknown case %s" % name)
    print("writing %d cases with CANCEL_SLOTS = %d to %s" % (len(names), args.slots, args.out))
    for name in names:
        write_case(name, CASES[name](), args.slots, args.out)
    print("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
