# Girder-MDX reference model checks

import os
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mdx_model as M  # noqa: E402

WIDTHS = {
    "residual": 16,
    "y": 21,
    "stage1": 22, "stage2": 23, "twiddle2": 23,
    "stage3": 24, "stage4": 25, "twiddle4": 25,
    "stage5": 26, "stage6": 27, "twiddle6": 27,
    "stage7": 28, "Y": 28,
    "a": 20, "u": 20, "v": 18, "s": 19,
}

PHASE_RANGE = 0x1234
PHASE_OFFSET = 0x0A57
CONJUGATE_TWIDDLE = [(re, -im) for re, im in M.TWIDDLE]


def expect_failure(check, *args, **kwargs):
    try:
        check(*args, **kwargs)
    except AssertionError as error:
        print("    check failed as intended on a bad input: %s" % str(error).splitlines()[0])
        return
    raise AssertionError("%s passed on a bad input" % check.__name__)


def random_offsets(seed):
    return np.random.default_rng(seed).integers(0, 1024, (M.TRANSMITTERS, M.CHIRPS))


def tone_column(offsets, g, tx, k, amplitude, noise, seed, phase=0.3):
    rng = np.random.default_rng(seed)
    c_re, c_im = M.column_phasors(offsets, g, PHASE_RANGE, PHASE_OFFSET)
    n = np.arange(M.CHIRPS)
    c = (c_re[tx] + 1j * c_im[tx]) / M.ONE
    signal = amplitude * np.exp(1j * (2 * np.pi * k * n / 128 + phase)) * c
    signal = signal + noise * (rng.standard_normal(128) + 1j * rng.standard_normal(128))
    re = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    im = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return list(zip(re.tolist(), im.tolist()))


# Literal forms of the specification's definitions

def literal_fft(y, table):
    v = [tuple(value) for value in y]
    for length in (128, 32, 8):
        q = length // 4
        for base in range(0, 128, length):
            b = v[base:base + length]
            for i in range(2 * q):
                top, bottom = b[i], b[i + 2 * q]
                b[i] = (top[0] + bottom[0], top[1] + bottom[1])
                b[i + 2 * q] = (top[0] - bottom[0], top[1] - bottom[1])
            for i in range(3 * q, 4 * q):
                b[i] = (b[i][1], -b[i][0])
            for offset in (0, 2 * q):
                for i in range(q):
                    top, bottom = b[offset + i], b[offset + i + q]
                    b[offset + i] = (top[0] + bottom[0], top[1] + bottom[1])
                    b[offset + i + q] = (top[0] - bottom[0], top[1] - bottom[1])
            for g, e in enumerate((0, 2, 1, 3)):
                for i in range(q):
                    m = (i * e * 128 // length) % 128
                    b[g * q + i] = M.cmul(b[g * q + i], (table[m][0], -table[m][1]), 14)
            v[base:base + length] = b
    for i in range(64):
        top, bottom = v[2 * i], v[2 * i + 1]
        v[2 * i] = (top[0] + bottom[0], top[1] + bottom[1])
        v[2 * i + 1] = (top[0] - bottom[0], top[1] - bottom[1])
    return v


def literal_column(x, phasors, threshold, out_shift, slots, regen_table=None):
    table = regen_table if regen_table is not None else M.TWIDDLE
    residual = list(x)
    picks = {}
    out = []
    flags = {"cancel_sat": False, "out_sat": False}
    for p in range(3):
        for t in range(12):
            c = phasors[t]
            if p > 0:
                for n in range(128):
                    s_re = 0
                    s_im = 0
                    for k, X in picks[(t, p - 1)]:
                        v = M.regen(X, k, n, c[n], table)
                        s_re += v[0]
                        s_im += v[1]
                    wide = (residual[n][0] - s_re, residual[n][1] - s_im)
                    residual[n] = (M.sat16(wide[0]), M.sat16(wide[1]))
                    flags["cancel_sat"] |= residual[n] != wide
            y = [M.rotate(residual[n], c[n]) for n in range(128)]
            Y = literal_fft(y, M.TWIDDLE)
            if p < 2:
                picks[(t, p)] = M.pick(Y, threshold, slots)
                continue
            samples = []
            for m in range(128):
                k = M.bitrev7(m)
                acc = list(Y[m])
                for key in ((t, 0), (t, 1)):
                    for bin_number, X in picks[key]:
                        if bin_number == k:
                            acc[0] += X[0]
                            acc[1] += X[1]
                wide = (M.rnd(acc[0], out_shift), M.rnd(acc[1], out_shift))
                samples.append((M.sat16(wide[0]), M.sat16(wide[1])))
                flags["out_sat"] |= samples[-1] != wide
            out.append(samples)
    return out, picks, flags


# Helpers

def check_helpers(bitrev=M.bitrev7, rnd=M.rnd):
    assert rnd(3, 1) == 2 and rnd(-3, 1) == -1 and rnd(-1, 1) == 0 and rnd(5, 0) == 5, "rnd"
    assert rnd(-6, 2) == -1 and rnd(-7, 2) == -2 and rnd(6, 2) == 2, "rnd"
    assert M.sat16(40000) == 32767 and M.sat16(-40000) == -32768 and M.sat16(-5) == -5, "sat16"
    assert M.cmul((3, 4), (5, 6), 0) == (-9, 38), "cmul"
    assert M.cmulc((3, 4), (5, 6), 0) == (39, 2), "cmulc"
    assert M.twiddle(0) == (16384, 0) and M.twiddle(32) == (0, 16384), "twiddle"
    assert M.twiddle(64) == (-16384, 0) and M.twiddle(16) == (11585, 11585), "twiddle"
    assert bitrev(1) == 64 and bitrev(6) == 48 and bitrev(10) == 40 and bitrev(127) == 127, "bitrev7 values"
    assert all(bitrev(bitrev(m)) == m for m in range(128)), "bitrev7 is not an involution"


def test_helpers():
    check_helpers()
    expect_failure(check_helpers, bitrev=lambda m: m)
    expect_failure(check_helpers, rnd=lambda v, s: v >> s)


def check_table_margin(scale=M.ONE):
    # keep away from ties so that any correct float cos/sin gives the same table
    worst = 1.0
    for size in (128, 1024):
        angles = 2 * np.pi * np.arange(size) / size
        for values in (scale * np.cos(angles), scale * np.sin(angles)):
            fraction = np.abs(values - np.floor(values) - 0.5)
            exact = np.abs(values - np.round(values)) < 1e-9
            worst = min(worst, float(np.min(fraction[~exact])))
    assert worst > 1e-6, "a table entry lies %.3g from a rounding tie" % worst


def test_table_margin():
    check_table_margin()
    expect_failure(check_table_margin, scale=np.sqrt(0.5))


# Doppler FFT

def check_fft_numpy(fft=M.fft128, trials=20):
    rng = np.random.default_rng(11)
    worst = 0.0
    for _ in range(trials):
        y = [tuple(v) for v in rng.integers(-2 ** 20, 2 ** 20, (128, 2)).tolist()]
        Y = fft(y)
        reference = np.fft.fft(np.array([a + 1j * b for a, b in y]))
        got = np.array([complex(*Y[M.bitrev7(k)]) for k in range(128)])
        error = np.linalg.norm(got - reference) / np.linalg.norm(reference)
        worst = max(worst, error)
    print("    worst relative error against numpy %.2e" % worst)
    assert worst < 2 ** -13, "FFT differs from numpy by %.3g (relative)" % worst


def test_fft_numpy():
    check_fft_numpy()
    expect_failure(check_fft_numpy, fft=lambda y: M.fft128(y, table=CONJUGATE_TWIDDLE), trials=1)


def check_fft_literal(fft=M.fft128, trials=10):
    rng = np.random.default_rng(12)
    for _ in range(trials):
        y = [tuple(v) for v in rng.integers(-2 ** 20, 2 ** 20, (128, 2)).tolist()]
        assert fft(y) == literal_fft(y, M.TWIDDLE), "FFT differs from the literal definition"


def test_fft_literal():
    check_fft_literal()
    expect_failure(check_fft_literal, fft=lambda y: M.fft128(y, table=CONJUGATE_TWIDDLE), trials=1)


def check_fft_order(fft=M.fft128, order=M.bitrev7):
    for k in range(128):
        y = [M.cmul((1 << 18, 0), M.twiddle(k * n), 14) for n in range(128)]
        mags = [M.magnitude(v) for v in fft(y)]
        position = int(np.argmax(mags))
        assert order(position) == k, "tone at bin %d found at stream position %d" % (k, position)


def test_fft_order():
    check_fft_order()
    expect_failure(check_fft_order, order=lambda m: m)


# Widths

def check_widths(scale=32768, columns=64, slots=2):
    rng = np.random.default_rng(13)
    probe = {}
    x_re = rng.integers(-scale, scale, (columns, 128))
    x_im = rng.integers(-scale, scale, (columns, 128))
    corner = np.full((1, 128), -scale)
    x_re = np.vstack((x_re, corner))
    x_im = np.vstack((x_im, corner))
    offsets = random_offsets(14)
    offsets[0, :] = 0
    c_re, c_im = M.column_phasors(offsets, 3, PHASE_RANGE, PHASE_OFFSET)
    M.process_columns(x_re, x_im, c_re, c_im, 0, 11, slots, probe=probe)
    _probe_raw(probe, x_re, x_im)
    for name, width in sorted(WIDTHS.items(), key=lambda item: item[0] == "residual"):
        assert name in probe, "no value seen for %s" % name
        low, high = probe[name]
        limit = 1 << (width - 1)
        print("    %-9s %3d bits  range %d to %d" % (name, width, low, high))
        assert -limit <= low and high < limit, "%s needs more than %d bits (%d to %d)" % (name, width, low, high)
    low, high = probe["restore"]
    print("    restore sum, width not specified, range %d to %d" % (low, high))


def _probe_raw(probe, x_re, x_im):
    probe["residual"] = (int(min(x_re.min(), x_im.min())), int(max(x_re.max(), x_im.max())))


def test_widths():
    check_widths()
    expect_failure(check_widths, scale=65536, columns=4)


# Single target

def single_target(regen_table=None, threshold=None, k=10, tx=3, amplitude=8000):
    offsets = random_offsets(15)
    x = tone_column(offsets, 9, tx, k, amplitude, 3.0, 16)
    if threshold is None:
        threshold = (amplitude << 11) // 2
    settings = dict(threshold=threshold, out_shift=11, phase_range=PHASE_RANGE,
                    phase_offset=PHASE_OFFSET)
    result = M.process_column(x, offsets, 9, settings, 1, regen_table=regen_table)
    return result, threshold


def check_target_picked(regen_table=None, threshold=None, k=10, tx=3):
    result, threshold = single_target(regen_table, threshold, k, tx)
    picks = result["picks"][(tx, 0)]
    assert len(picks) == 1 and picks[0][0] == k, "pass 0 picks %s, not bin %d" % (picks, k)
    print("    pass 0 pick %s, threshold %d" % (picks[0], threshold))
    for t in range(12):
        if t != tx:
            assert result["picks"][(t, 0)] == [], "transmitter %d picked %s" % (t, result["picks"][(t, 0)])


def check_target_cancelled(regen_table=None, threshold=None, k=10, tx=3):
    result, threshold = single_target(regen_table, threshold, k, tx)
    spectrum = result["spectra"][(1, tx)]
    mag = M.magnitude(spectrum[M.bitrev7(k)])
    print("    pass 1 magnitude at bin %d: %d, threshold %d" % (k, mag, threshold))
    assert mag < threshold, "bin %d keeps magnitude %d after pass 1" % (k, mag)


def check_no_ghost(regen_table=None, threshold=None, k=10, tx=3):
    result, threshold = single_target(regen_table, threshold, k, tx)
    ghost = 128 - k
    mag = M.magnitude(result["spectra"][(1, tx)][M.bitrev7(ghost)])
    print("    pass 1 magnitude at bin %d: %d" % (ghost, mag))
    assert mag < threshold, "ghost at bin %d with magnitude %d" % (ghost, mag)
    assert all(pick[0] != ghost for pick in result["picks"][(tx, 1)]), "ghost picked in pass 1"
    out = result["out"][tx]
    peak = max(range(128), key=lambda m: M.magnitude(out[m]))
    assert M.bitrev7(peak) == k, "output peak at bin %d" % M.bitrev7(peak)


def test_single_target():
    check_target_picked()
    check_target_cancelled()
    check_no_ghost()
    expect_failure(check_target_picked, threshold=(8000 << 11) * 2)
    expect_failure(check_target_cancelled, regen_table=CONJUGATE_TWIDDLE)
    expect_failure(check_no_ghost, regen_table=CONJUGATE_TWIDDLE)


# Output scaling

def check_output_gain(out_shift=11, amplitude=1000, k=10, tx=5):
    offsets = random_offsets(17)
    x = tone_column(offsets, 2, tx, k, amplitude, 0.0, 18, phase=0.0)
    settings = dict(threshold=0xFFFFFFFF, out_shift=out_shift, phase_range=PHASE_RANGE,
                    phase_offset=PHASE_OFFSET)
    out = M.process_column(x, offsets, 2, settings, 1)["out"][tx][M.bitrev7(k)]
    print("    output at bin %d: %s for amplitude %d" % (k, out, amplitude))
    assert abs(out[0] - amplitude) <= 2 and abs(out[1]) <= 2, "gain: %s" % (out,)


def test_output_gain():
    check_output_gain()
    expect_failure(check_output_gain, out_shift=10)


# Peak picker

def check_picker(picker=M.pick, trials=300):
    rng = np.random.default_rng(19)
    for trial in range(trials):
        span = 8 if trial % 2 else 1 << 20
        stream = [tuple(v) for v in rng.integers(-span, span, (128, 2)).tolist()]
        threshold = int(rng.integers(0, span))
        slots = 1 + trial % 2
        re, im = M._to_arrays(stream)
        picks = M._pick_arrays(re[None, :], im[None, :], threshold, slots)
        vector = M._picks_to_list(picks, 0)
        literal = picker(stream, threshold, slots)
        assert vector == literal, "picker differs: %s against %s" % (vector, literal)


def later_wins_pick(stream, threshold, slots):
    kept = []
    for m, value in enumerate(stream):
        mag = M.magnitude(value)
        if mag > threshold:
            kept.append((mag, m, value))
    kept.sort(key=lambda item: (-item[0], -item[1]))
    return [(M.bitrev7(m), (int(v[0]), int(v[1]))) for _, m, v in kept[:slots]]


def test_picker():
    check_picker()
    expect_failure(check_picker, picker=later_wins_pick, trials=20)


# Column against the literal form

def check_column_literal(regen_table=None, slots=1, out_shift=9, full_scale=False):
    rng = np.random.default_rng(20 + slots)
    offsets = random_offsets(21)
    g = 13
    x = tone_column(offsets, g, 7, 40, 3000, 400.0, 22)
    x = [(M.sat16(a + int(rng.integers(-20000, 20000))), b) for a, b in x[:64]] + x[64:]
    threshold = 1 << 20
    if full_scale:
        x = [tuple(v) for v in rng.integers(-32768, 32768, (128, 2)).tolist()]
        threshold = 0
    settings = dict(threshold=threshold, out_shift=out_shift, phase_range=PHASE_RANGE,
                    phase_offset=PHASE_OFFSET)
    c_re, c_im = M.column_phasors(offsets, g, PHASE_RANGE, PHASE_OFFSET)
    phasors = [list(zip(c_re[t].tolist(), c_im[t].tolist())) for t in range(12)]
    model = M.process_column(x, offsets, g, settings, slots)
    out, picks, flags = literal_column(x, phasors, threshold, out_shift, slots, regen_table)
    assert model["picks"] == picks, "picks differ from the literal form"
    assert model["out"] == out, "outputs differ from the literal form"
    for name in ("cancel_sat", "out_sat"):
        assert model[name] == flags[name], "%s differs from the literal form" % name
    print("    slots %d: %d picks, cancel_sat %s, out_sat %s" % (
        slots, sum(len(v) for v in picks.values()), model["cancel_sat"], model["out_sat"]))


def test_column_literal():
    check_column_literal(slots=1)
    check_column_literal(slots=2)
    check_column_literal(slots=1, out_shift=3)
    check_column_literal(slots=2, out_shift=11, full_scale=True)
    expect_failure(check_column_literal, regen_table=CONJUGATE_TWIDDLE)


# Frames and partitions

def frame_fixture(tiles=1, seed=23):
    rng = np.random.default_rng(seed)
    offsets = random_offsets(seed)
    code = M.code_table_from_offsets(offsets)
    settings = dict(tiles=tiles, threshold=1 << 19, out_shift=10, phase_range=PHASE_RANGE,
                    phase_offset=PHASE_OFFSET)
    tile_data = []
    beats = [(0, int(rng.integers(0, 1 << 62)))] * 5
    for tile in range(tiles):
        x_re = rng.integers(-3000, 3000, (8, 8, 128))
        x_im = rng.integers(-3000, 3000, (8, 8, 128))
        tile_data.append((x_re, x_im))
        for b, data in enumerate(M.tile_to_beats(x_re, x_im)):
            # mark a stray frame start inside tile 1, which is taken as data
            first = (tile == 0 and b == 0) or (tile == 1 and b == 300)
            beats.append((1 if first else 0, data))
    beats += [(0, int(rng.integers(0, 1 << 62)))] * 3
    return beats, code, offsets, settings, tile_data


def check_frame_order(column_order=tuple(range(8))):
    beats, code, offsets, settings, tile_data = frame_fixture(tiles=2)
    started = time.time()
    out_beats, cancel_sat, out_sat = M.run_frames(beats, code, settings, 1)
    print("    run_frames on 2 tiles: %.2f s" % (time.time() - started))
    assert len(out_beats) == 2 * 8 * 12 * 128, "%d output beats" % len(out_beats)
    assert [first for first, _ in out_beats].count(1) == 1 and out_beats[0][0] == 1, "out_first"
    index = 0
    for tile, (x_re, x_im) in enumerate(tile_data):
        for column in column_order:
            g = 4 * tile + column // 2
            for p in (0, 5):
                x = list(zip(x_re[p, column].tolist(), x_im[p, column].tolist()))
                result = M.process_column(x, offsets, g, settings, 1)
                for t in range(12):
                    lane = [M.unpack_sample((data >> (32 * p)) & 0xFFFFFFFF)
                            for _, data in out_beats[index + 128 * t:index + 128 * (t + 1)]]
                    assert lane == result["out"][t], "tile %d column %d partition %d tx %d" % (
                        tile, column, p, t)
            index += 12 * 128


def test_frame_order():
    check_frame_order()
    expect_failure(check_frame_order, column_order=(1, 0, 2, 3, 4, 5, 6, 7))


def check_two_frames(swap=False):
    first_beats, code, _, first_settings, _ = frame_fixture(tiles=1, seed=26)
    second_beats, _, _, second_settings, _ = frame_fixture(tiles=1, seed=27)
    second_settings = dict(second_settings, threshold=0, out_shift=12)
    both, _, _ = M.run_frames(first_beats + second_beats, code, [first_settings, second_settings], 1)
    alone_first, _, _ = M.run_frames(first_beats, code, first_settings, 1)
    alone_second, _, _ = M.run_frames(second_beats, code, second_settings, 1)
    if swap:
        alone_first, alone_second = alone_second, alone_first
    assert both == alone_first + alone_second, "two frames differ from the frames run alone"
    starts = [index for index, (first, _) in enumerate(both) if first]
    assert starts == [0, 12 * 1024], "out_first at %s" % starts


def test_two_frames():
    check_two_frames()
    expect_failure(check_two_frames, swap=True)


def check_partition_view(schedule_order=False):
    beats, code, offsets, settings, tile_data = frame_fixture(tiles=1, seed=24)
    out_beats, _, _ = M.run_frames(beats, code, settings, 1)
    p = 6
    x_re, x_im = tile_data[0]
    columns = {(0, column): list(zip(x_re[p, column].tolist(), x_im[p, column].tolist()))
               for column in range(8)}
    commands = []
    phasors = {}
    for column in range(8):
        g = column // 2
        c_re, c_im = M.column_phasors(offsets, g, PHASE_RANGE, PHASE_OFFSET)
        for t in range(12):
            phasors[(t, g)] = list(zip(c_re[t].tolist(), c_im[t].tolist()))
        passes = ((0, 1, 2) if not schedule_order else (0, 2, 1))
        for pass_number in passes:
            for t in range(12):
                commands.append((pass_number, t, column, 0, g))
    result = M.expected_partition_outputs(commands, phasors, columns, settings["threshold"],
                                          settings["out_shift"], 1)
    lane = [M.unpack_sample((data >> (32 * p)) & 0xFFFFFFFF) for _, data in out_beats]
    assert result.samples == lane, "partition view differs from run_frames"


def test_partition_view():
    check_partition_view()
    expect_failure(check_partition_view, schedule_order=True)


def check_tile_time(limit=60.0):
    beats, code, offsets, settings, _ = frame_fixture(tiles=1, seed=25)
    started = time.time()
    M.run_frames(beats, code, settings, 2)
    elapsed = time.time() - started
    print("    one tile in %.2f s" % elapsed)
    assert elapsed < limit, "one tile took %.1f s" % elapsed


def test_tile_time():
    check_tile_time()
    expect_failure(check_tile_time, limit=0.0)


# Generated bench cases

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CASE_NAMES = ("workload", "target", "threshold_zero", "threshold_max", "saturation", "short")


def read_hex(folder, name, digits):
    assert os.path.isfile(os.path.join(folder, name)), "missing %s in %s" % (name, folder)
    with open(os.path.join(folder, name)) as handle:
        lines = handle.read().split()
    for line in lines:
        assert len(line) == digits, "%s: line of %d digits" % (name, len(line))
    return [int(line, 16) for line in lines]


def load_case(folder):
    with open(os.path.join(folder, "case.txt")) as handle:
        assert handle.readline().startswith("Generated by model/gen_cases.py"), "case.txt header"
    regs = read_hex(folder, "regs.hex", 8)
    assert len(regs) == 8, "regs.hex has %d lines" % len(regs)
    code = read_hex(folder, "code.hex", 16)
    assert len(code) == 256, "code.hex has %d lines" % len(code)
    assert all(word >> 60 == 0 for word in code), "code word with bits 63 to 60 set"
    beats = [(value >> 256, value & ((1 << 256) - 1)) for value in read_hex(folder, "input.hex", 65)]
    expected = [(value >> 256, value & ((1 << 256) - 1)) for value in read_hex(folder, "expected.hex", 65)]
    settings = dict(tiles=regs[0] + 1, threshold=regs[1], out_shift=regs[2], phase_range=regs[3],
                    phase_offset=regs[4])
    return regs, code, beats, expected, settings


def check_case_files(names=CASE_NAMES, suffix="", slots=1, corrupt=False):
    for name in names:
        folder = os.path.join(CASE_DIR, name + suffix)
        assert os.path.isdir(folder), "missing case folder %s" % folder
        regs, code, beats, expected, settings = load_case(folder)
        if corrupt:
            expected[100] = (expected[100][0], expected[100][1] ^ 1)
        out_beats, cancel_sat, out_sat = M.run_frames(beats, code, settings, slots)
        frames = sum(first for first, _ in beats)
        assert frames == regs[6], "%s: %d frames in input.hex, regs.hex says %d" % (name, frames, regs[6])
        assert len(expected) == len(beats) * 12, "%s: %d expected beats" % (name, len(expected))
        assert out_beats == expected, "%s: expected.hex differs from the model" % name
        assert M.saturation_register(cancel_sat, out_sat) == regs[7], "%s: SATURATION" % name
        print("    %s%s: %d input beats, %d output beats, SATURATION 0x%04x" % (
            name, suffix, len(beats), len(expected), regs[7]))


def test_case_files():
    check_case_files()
    expect_failure(check_case_files, names=("short",), corrupt=True)


def check_target_case(suffix="", target_bin=10, tx=3):
    regs, code, beats, expected, settings = load_case(os.path.join(CASE_DIR, "target" + suffix))
    peak = 0
    ghost = 0
    for column in range(8):
        base = column * 12 * 128 + tx * 128
        for p in range(8):
            lane = [M.unpack_sample((data >> (32 * p)) & 0xFFFFFFFF)
                    for _, data in expected[base:base + 128]]
            mags = [M.magnitude(value) for value in lane]
            strongest = max(range(128), key=lambda m: mags[m])
            assert M.bitrev7(strongest) == target_bin, "column %d partition %d peaks at bin %d" % (
                column, p, M.bitrev7(strongest))
            peak = max(peak, mags[M.bitrev7(target_bin)])
            ghost = max(ghost, mags[M.bitrev7(128 - target_bin)])
    print("    transmitter %d: largest output at bin %d %d, at bin %d %d" % (
        tx, target_bin, peak, 128 - target_bin, ghost))
    assert ghost < peak // 100, "ghost at bin %d" % (128 - target_bin)


def test_target_case():
    check_target_case()
    expect_failure(check_target_case, target_bin=118)


def check_saturation_case(suffix="", name="saturation"):
    regs = read_hex(os.path.join(CASE_DIR, name + suffix), "regs.hex", 8)
    cancel = regs[7] & 0xFF
    out = regs[7] >> 8
    assert 0 < cancel < 0xFF, "canceller saturation 0x%02x is not mixed" % cancel
    assert 0 < out < 0xFF, "output saturation 0x%02x is not mixed" % out


def test_saturation_case():
    check_saturation_case()
    expect_failure(check_saturation_case, name="short")


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        print("RUN  %s" % name, flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error), flush=True)
            continue
        passed += 1
        print("PASS %s" % name, flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
