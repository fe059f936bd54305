# Girder-MDX reference model

import math
from collections import namedtuple

import numpy as np

TRANSMITTERS = 12
CHIRPS = 128
PASSES = 3
COLUMNS = 8
PARTITIONS = 8
TILE_BEATS = 1024
ONE = 16384
ROT_SHIFT = 10

# Register fields
TILES_MASK = 0x3F
THRESHOLD_MASK = 0xFFFFFFFF
OUT_SHIFT_MASK = 0xF
PHASE_MASK = 0xFFFF


# Arithmetic helpers

def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat16(v):
    if isinstance(v, np.ndarray):
        return np.clip(v, -32768, 32767)
    return min(max(v, -32768), 32767)


def cmul(a, b, s):
    ar, ai = a
    br, bi = b
    return (rnd(ar * br - ai * bi, s), rnd(ar * bi + ai * br, s))


def cmulc(a, b, s):
    ar, ai = a
    br, bi = b
    return (rnd(ar * br + ai * bi, s), rnd(ai * br - ar * bi, s))


def _round_half_up(value):
    return int(math.floor(value + 0.5))


TWIDDLE = [(_round_half_up(ONE * math.cos(2 * math.pi * m / 128)),
            _round_half_up(ONE * math.sin(2 * math.pi * m / 128)))
           for m in range(128)]
TWIDDLE_RE = np.array([w[0] for w in TWIDDLE], dtype=np.int64)
TWIDDLE_IM = np.array([w[1] for w in TWIDDLE], dtype=np.int64)


def twiddle(m):
    return TWIDDLE[m % 128]


def bitrev7(m):
    result = 0
    for bit in range(7):
        result |= ((m >> bit) & 1) << (6 - bit)
    return result


BITREV = np.array([bitrev7(m) for m in range(128)], dtype=np.int64)


def _table_arrays(table):
    if table is None:
        return TWIDDLE_RE, TWIDDLE_IM
    table = list(table)
    return (np.array([w[0] for w in table], dtype=np.int64),
            np.array([w[1] for w in table], dtype=np.int64))


def _to_arrays(values):
    values = list(values)
    return (np.array([int(v[0]) for v in values], dtype=np.int64),
            np.array([int(v[1]) for v in values], dtype=np.int64))


def _to_tuples(re, im):
    return [(int(r), int(i)) for r, i in zip(re, im)]


# Doppler FFT

_E = (0, 2, 1, 3)


def _twiddle_index(length):
    q = length // 4
    index = np.zeros(length, dtype=np.int64)
    for g in range(4):
        for i in range(q):
            index[g * q + i] = (i * _E[g] * (128 // length)) % 128
    return index


_TWIDDLE_INDEX = {length: _twiddle_index(length) for length in (128, 32, 8)}


def fft_stages(re, im, table=None):
    """Radix-2^2 pipeline on int64 arrays of shape (..., 128) in stream order.

    Returns a list of (name, re, im) after every stage and twiddle step, the
    last entry being the output in stream order. table replaces T[m], which
    lets a test feed a wrong twiddle table."""
    table_re, table_im = _table_arrays(table)
    lead = re.shape[:-1]
    vr = np.array(re, dtype=np.int64)
    vi = np.array(im, dtype=np.int64)
    steps = []
    stage = 0
    for length in (128, 32, 8):
        q = length // 4
        blocks = 128 // length

        # butterfly I
        br = vr.reshape(lead + (blocks, 2, 2 * q))
        bi = vi.reshape(lead + (blocks, 2, 2 * q))
        vr = np.stack((br[..., 0, :] + br[..., 1, :], br[..., 0, :] - br[..., 1, :]), axis=-2)
        vi = np.stack((bi[..., 0, :] + bi[..., 1, :], bi[..., 0, :] - bi[..., 1, :]), axis=-2)
        vr = vr.reshape(lead + (blocks, length))
        vi = vi.reshape(lead + (blocks, length))
        stage += 1
        steps.append(("stage%d" % stage, vr.reshape(lead + (128,)), vi.reshape(lead + (128,))))

        # trivial rotation by -j
        quarter_re = vr[..., 3 * q:].copy()
        vr[..., 3 * q:] = vi[..., 3 * q:]
        vi[..., 3 * q:] = -quarter_re

        # butterfly II
        br = vr.reshape(lead + (blocks, 2, 2, q))
        bi = vi.reshape(lead + (blocks, 2, 2, q))
        vr = np.stack((br[..., 0, :] + br[..., 1, :], br[..., 0, :] - br[..., 1, :]), axis=-2)
        vi = np.stack((bi[..., 0, :] + bi[..., 1, :], bi[..., 0, :] - bi[..., 1, :]), axis=-2)
        vr = vr.reshape(lead + (blocks, length))
        vi = vi.reshape(lead + (blocks, length))
        stage += 1
        steps.append(("stage%d" % stage, vr.reshape(lead + (128,)), vi.reshape(lead + (128,))))

        # twiddle
        index = _TWIDDLE_INDEX[length]
        vr, vi = cmul((vr, vi), (table_re[index], -table_im[index]), 14)
        vr = vr.reshape(lead + (128,))
        vi = vi.reshape(lead + (128,))
        steps.append(("twiddle%d" % stage, vr, vi))

    # final radix-2 stage
    br = vr.reshape(lead + (64, 2))
    bi = vi.reshape(lead + (64, 2))
    vr = np.stack((br[..., 0] + br[..., 1], br[..., 0] - br[..., 1]), axis=-1).reshape(lead + (128,))
    vi = np.stack((bi[..., 0] + bi[..., 1], bi[..., 0] - bi[..., 1]), axis=-1).reshape(lead + (128,))
    steps.append(("stage7", vr, vi))
    return steps


def fft_arrays(re, im, table=None):
    _, out_re, out_im = fft_stages(re, im, table)[-1]
    return out_re, out_im


def fft128(y, table=None):
    re, im = _to_arrays(y)
    out_re, out_im = fft_arrays(re, im, table)
    return _to_tuples(out_re, out_im)


# Rotator

def rotate(residual, c):
    return cmulc(residual, c, ROT_SHIFT)


# Phasor

PHASOR = [(_round_half_up(ONE * math.cos(2 * math.pi * i / 1024)),
           _round_half_up(ONE * math.sin(2 * math.pi * i / 1024)))
          for i in range(1024)]
PHASOR_RE = np.array([c[0] for c in PHASOR], dtype=np.int64)
PHASOR_IM = np.array([c[1] for c in PHASOR], dtype=np.int64)


def phasor_index(d, g, phase_range, phase_offset):
    factor = ((phase_range & PHASE_MASK) * g + (phase_offset & PHASE_MASK)) % 65536
    phase = (d * factor) % 65536
    return phase // 64


def phasor(d, g, phase_range, phase_offset):
    return PHASOR[phasor_index(d, g, phase_range, phase_offset)]


def code_offsets(code_table):
    """Start offsets d(t, n) as a (12, 128) int64 array from the 256 code words."""
    offsets = np.zeros((TRANSMITTERS, CHIRPS), dtype=np.int64)
    for t in range(TRANSMITTERS):
        for n in range(CHIRPS):
            word = int(code_table[2 * n + t // 6])
            offsets[t, n] = (word >> (10 * (t % 6))) & 0x3FF
    return offsets


def code_table_from_offsets(offsets):
    words = [0] * 256
    for t in range(TRANSMITTERS):
        for n in range(CHIRPS):
            words[2 * n + t // 6] |= (int(offsets[t][n]) & 0x3FF) << (10 * (t % 6))
    return words


def column_phasors(offsets, g, phase_range, phase_offset):
    """Phasors c(t, n) for global range bin g as two (12, 128) int64 arrays."""
    factor = ((phase_range & PHASE_MASK) * g + (phase_offset & PHASE_MASK)) % 65536
    index = ((np.asarray(offsets, dtype=np.int64) * factor) % 65536) // 64
    return PHASOR_RE[index], PHASOR_IM[index]


# Regeneration

def regen(X, k, n, c, table=None):
    t_re, t_im = _table_arrays(table)
    a = (rnd(X[0], 8), rnd(X[1], 8))
    u = cmul(a, c, 14)
    m = (k * n) % 128
    return cmul(u, (int(t_re[m]), int(t_im[m])), 17)


def _regen_sum(picks, c_re, c_im, table_re, table_im, probe=None):
    """Sum of regenerations for (P, slots) picks over 128 samples, (P, 128) each."""
    k, x_re, x_im, valid = picks
    rows = k.shape[0]
    n = np.arange(CHIRPS, dtype=np.int64)
    s_re = np.zeros((rows, CHIRPS), dtype=np.int64)
    s_im = np.zeros((rows, CHIRPS), dtype=np.int64)
    for slot in range(k.shape[1]):
        a = (rnd(x_re[:, slot], 8)[:, None], rnd(x_im[:, slot], 8)[:, None])
        u = cmul(a, (c_re[None, :], c_im[None, :]), 14)
        m = (k[:, slot][:, None] * n[None, :]) % 128
        v = cmul(u, (table_re[m], table_im[m]), 17)
        mask = valid[:, slot][:, None]
        s_re += np.where(mask, v[0], 0)
        s_im += np.where(mask, v[1], 0)
        if probe is not None:
            used = valid[:, slot]
            _probe(probe, "a", a[0][used], a[1][used])
            _probe(probe, "u", u[0][used], u[1][used])
            _probe(probe, "v", v[0][used], v[1][used])
    if probe is not None:
        _probe(probe, "s", s_re, s_im)
    return s_re, s_im


def _probe(probe, name, re, im):
    if np.size(re) == 0:
        return
    low = int(min(np.min(re), np.min(im)))
    high = int(max(np.max(re), np.max(im)))
    old = probe.get(name)
    if old is not None:
        low = min(low, old[0])
        high = max(high, old[1])
    probe[name] = (low, high)


# Peak picker

def magnitude(Y):
    re, im = Y
    if isinstance(re, np.ndarray) or isinstance(im, np.ndarray):
        ar = np.abs(re)
        ai = np.abs(im)
        return np.maximum(ar, ai) + (np.minimum(ar, ai) >> 2)
    ar = abs(int(re))
    ai = abs(int(im))
    return max(ar, ai) + min(ar, ai) // 4


def pick(stream, threshold, slots):
    """Streaming peak picker over 128 values in stream order."""
    kept = []
    for m, value in enumerate(stream):
        mag = magnitude(value)
        if mag <= threshold:
            continue
        if len(kept) == slots and mag <= kept[-1][0]:
            continue
        if len(kept) == slots:
            kept.pop()
        place = 0
        while place < len(kept) and kept[place][0] >= mag:
            place += 1
        kept.insert(place, (mag, bitrev7(m), (int(value[0]), int(value[1]))))
    return [(k, X) for _, k, X in kept]


def _pick_arrays(y_re, y_im, threshold, slots):
    """Vectorised picker on (P, 128) stream-order spectra.

    Keeping the strongest values with ties to the earlier one is a top-k by
    (-magnitude, stream position), which a stable sort gives."""
    mag = magnitude((y_re, y_im))
    order = np.argsort(-mag, axis=1, kind="stable")[:, :slots]
    rows = np.arange(y_re.shape[0])[:, None]
    valid = mag[rows, order] > threshold
    return (BITREV[order], y_re[rows, order], y_im[rows, order], valid)


def _picks_to_list(picks, row):
    k, x_re, x_im, valid = picks
    return [(int(k[row, s]), (int(x_re[row, s]), int(x_im[row, s])))
            for s in range(k.shape[1]) if valid[row, s]]


def _picks_from_list(lists, slots):
    rows = len(lists)
    k = np.zeros((rows, slots), dtype=np.int64)
    x_re = np.zeros((rows, slots), dtype=np.int64)
    x_im = np.zeros((rows, slots), dtype=np.int64)
    valid = np.zeros((rows, slots), dtype=bool)
    for row, entries in enumerate(lists):
        for s, (bin_number, X) in enumerate(entries[:slots]):
            k[row, s] = bin_number
            x_re[row, s] = X[0]
            x_im[row, s] = X[1]
            valid[row, s] = True
    return (k, x_re, x_im, valid)


# One sweep on P columns at once

SweepResult = namedtuple("SweepResult", "residual spectrum picks out cancel_sat out_sat")


def _sweep(res_re, res_im, c_re, c_im, cancel, restore, last, threshold, out_shift,
           slots, table_re=TWIDDLE_RE, table_im=TWIDDLE_IM, fft_table=None, probe=None):
    """cancel: picks to subtract or None. restore: picks to add back in pass 2."""
    rows = res_re.shape[0]
    cancel_sat = np.zeros(rows, dtype=bool)
    out_sat = np.zeros(rows, dtype=bool)

    # cancel and write back
    if cancel is not None:
        s_re, s_im = _regen_sum(cancel, c_re, c_im, table_re, table_im, probe)
        d_re = res_re - s_re
        d_im = res_im - s_im
        res_re = sat16(d_re)
        res_im = sat16(d_im)
        cancel_sat = np.any((res_re != d_re) | (res_im != d_im), axis=1)

    # rotate and transform
    y_re, y_im = cmulc((res_re, res_im), (c_re[None, :], c_im[None, :]), ROT_SHIFT)
    if probe is not None:
        _probe(probe, "y", y_re, y_im)
        steps = fft_stages(y_re, y_im, fft_table)
        for name, step_re, step_im in steps:
            _probe(probe, name, step_re, step_im)
        big_re, big_im = steps[-1][1], steps[-1][2]
    else:
        big_re, big_im = fft_arrays(y_re, y_im, fft_table)
    if probe is not None:
        _probe(probe, "Y", big_re, big_im)

    if not last:
        picks = _pick_arrays(big_re, big_im, threshold, slots)
        return SweepResult((res_re, res_im), (big_re, big_im), picks, None, cancel_sat, out_sat)

    # restore picks, scale and saturate
    acc_re = big_re.copy()
    acc_im = big_im.copy()
    row_index = np.arange(rows)
    for k, x_re, x_im, valid in restore:
        for s in range(k.shape[1]):
            position = BITREV[k[:, s]]
            acc_re[row_index, position] += np.where(valid[:, s], x_re[:, s], 0)
            acc_im[row_index, position] += np.where(valid[:, s], x_im[:, s], 0)
    if probe is not None:
        _probe(probe, "restore", acc_re, acc_im)
    scaled_re = rnd(acc_re, out_shift)
    scaled_im = rnd(acc_im, out_shift)
    out_re = sat16(scaled_re)
    out_im = sat16(scaled_im)
    out_sat = np.any((out_re != scaled_re) | (out_im != scaled_im), axis=1)
    return SweepResult((res_re, res_im), (big_re, big_im), None, (out_re, out_im),
                       cancel_sat, out_sat)


def process_columns(x_re, x_im, c_re, c_im, threshold, out_shift, slots,
                    regen_table=None, fft_table=None, probe=None, keep=False):
    """All 36 sweeps of P columns that share their phasors.

    x_re, x_im: (P, 128) raw samples. c_re, c_im: (12, 128) phasors.
    Returns a dict with out (12 pairs of (P, 128) arrays), picks keyed by
    (t, p), cancel_sat and out_sat per row, and with keep also residuals and
    spectra keyed by (p, t)."""
    table_re, table_im = _table_arrays(regen_table)
    res_re = np.array(x_re, dtype=np.int64)
    res_im = np.array(x_im, dtype=np.int64)
    rows = res_re.shape[0]
    picks = {}
    out = [None] * TRANSMITTERS
    residuals = {}
    spectra = {}
    cancel_sat = np.zeros(rows, dtype=bool)
    out_sat = np.zeros(rows, dtype=bool)
    for p in range(PASSES):
        for t in range(TRANSMITTERS):
            cancel = picks[(t, p - 1)] if p > 0 else None
            restore = (picks[(t, 0)], picks[(t, 1)]) if p == PASSES - 1 else ()
            result = _sweep(res_re, res_im, c_re[t], c_im[t], cancel, restore,
                            p == PASSES - 1, threshold, out_shift, slots,
                            table_re, table_im, fft_table, probe)
            res_re, res_im = result.residual
            cancel_sat |= result.cancel_sat
            out_sat |= result.out_sat
            if result.picks is not None:
                picks[(t, p)] = result.picks
            if result.out is not None:
                out[t] = result.out
            if keep:
                if p > 0:
                    residuals[(p, t)] = (res_re, res_im)
                spectra[(p, t)] = result.spectrum
    return {"out": out, "picks": picks, "cancel_sat": cancel_sat, "out_sat": out_sat,
            "residuals": residuals, "spectra": spectra}


def _settings(settings):
    return {
        "tiles": int(settings.get("tiles", 64)),
        "threshold": int(settings.get("threshold", 0xFFFFFFFF)) & THRESHOLD_MASK,
        "out_shift": int(settings.get("out_shift", 11)) & OUT_SHIFT_MASK,
        "phase_range": int(settings.get("phase_range", 0)) & PHASE_MASK,
        "phase_offset": int(settings.get("phase_offset", 0)) & PHASE_MASK,
    }


def process_column(x, offsets, g, settings, slots=1, regen_table=None, fft_table=None,
                   probe=None):
    """One column (j, r) at global range bin g.

    x: 128 raw samples (re, im). offsets: d(t, n) as 12 rows of 128.
    settings: dict with threshold, out_shift, phase_range, phase_offset.
    Returns a dict:
      out         12 lists of 128 output samples in stream order
      picks       {(t, p): [(k, X), ...]} strongest first, for p = 0, 1
      residuals   {(p, t): 128 write-back samples} for p = 1, 2
      spectra     {(p, t): 128 FFT outputs in stream order}
      cancel_sat, out_sat
    """
    cfg = _settings(settings)
    c_re, c_im = column_phasors(offsets, g, cfg["phase_range"], cfg["phase_offset"])
    x_re, x_im = _to_arrays(x)
    result = process_columns(x_re[None, :], x_im[None, :], c_re, c_im, cfg["threshold"],
                             cfg["out_shift"], slots, regen_table, fft_table, probe,
                             keep=True)
    return {
        "out": [_to_tuples(result["out"][t][0][0], result["out"][t][1][0])
                for t in range(TRANSMITTERS)],
        "picks": {key: _picks_to_list(value, 0) for key, value in result["picks"].items()},
        "residuals": {key: _to_tuples(value[0][0], value[1][0])
                      for key, value in result["residuals"].items()},
        "spectra": {key: _to_tuples(value[0][0], value[1][0])
                    for key, value in result["spectra"].items()},
        "cancel_sat": bool(result["cancel_sat"][0]),
        "out_sat": bool(result["out_sat"][0]),
    }


# Beats and frames

def _signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def pack_sample(re, im):
    return ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)


def unpack_sample(word):
    return _signed16(word), _signed16(word >> 16)


def tile_to_beats(x_re, x_im):
    """Input beats of one tile from (P, 8, 128) arrays indexed [partition, column, chirp]."""
    partitions = x_re.shape[0]
    beats = []
    for b in range(TILE_BEATS):
        n = b // 8
        r = (b // 4) % 2
        j = b % 4
        column = 2 * j + r
        data = 0
        for p in range(partitions):
            data |= pack_sample(x_re[p, column, n], x_im[p, column, n]) << (32 * p)
        beats.append(data)
    return beats


def beats_to_tile(beats, partitions=PARTITIONS):
    """(P, 8, 128) re and im arrays from the 1,024 data words of one tile."""
    x_re = np.zeros((partitions, COLUMNS, CHIRPS), dtype=np.int64)
    x_im = np.zeros((partitions, COLUMNS, CHIRPS), dtype=np.int64)
    for b, data in enumerate(beats):
        n = b // 8
        r = (b // 4) % 2
        j = b % 4
        column = 2 * j + r
        for p in range(partitions):
            re, im = unpack_sample((data >> (32 * p)) & 0xFFFFFFFF)
            x_re[p, column, n] = re
            x_im[p, column, n] = im
    return x_re, x_im


def _split_frames(beats, tiles_of_frame):
    """Frame alignment: returns a list of frames, each a list of complete tiles."""
    frames = []
    waiting = True
    frame = None
    tile = []
    tiles = 0
    for first, data in beats:
        if waiting:
            if not first:
                continue
            waiting = False
            tiles = tiles_of_frame(len(frames))
            frame = []
            frames.append(frame)
        tile.append(data)
        if len(tile) == TILE_BEATS:
            frame.append(tile)
            tile = []
            if len(frame) == tiles:
                waiting = True
    return frames


def run_frames(beats, code_table, settings, slots=1, partitions=PARTITIONS, probe=None):
    """Expected output of the block for a stream of input beats.

    beats: (in_first, in_data) pairs as the block takes them. code_table: 256
    words. settings: dict (tiles 1 to 64, threshold, out_shift, phase_range,
    phase_offset), or a list with one dict a frame. Returns (out_beats,
    cancel_sat, out_sat): out_beats is a list of (out_first, out_data) in
    output order, the flags are lists with one bool a partition."""
    per_frame = settings if isinstance(settings, (list, tuple)) else None

    def frame_settings(index):
        chosen = per_frame[min(index, len(per_frame) - 1)] if per_frame else settings
        return _settings(chosen)

    frames = _split_frames(beats, lambda index: frame_settings(index)["tiles"])
    offsets = code_offsets(code_table)
    out_beats = []
    cancel_sat = np.zeros(partitions, dtype=bool)
    out_sat = np.zeros(partitions, dtype=bool)
    for index, frame in enumerate(frames):
        cfg = frame_settings(index)
        first = True
        for tile_index, tile in enumerate(frame):
            x_re, x_im = beats_to_tile(tile, partitions)
            for column in range(COLUMNS):
                j = column // 2
                g = 4 * tile_index + j
                c_re, c_im = column_phasors(offsets, g, cfg["phase_range"], cfg["phase_offset"])
                result = process_columns(x_re[:, column, :], x_im[:, column, :], c_re, c_im,
                                         cfg["threshold"], cfg["out_shift"], slots,
                                         probe=probe)
                cancel_sat |= result["cancel_sat"]
                out_sat |= result["out_sat"]
                for t in range(TRANSMITTERS):
                    out_re, out_im = result["out"][t]
                    words = ((out_im & 0xFFFF) << 16) | (out_re & 0xFFFF)
                    for m in range(CHIRPS):
                        data = 0
                        for p in range(partitions):
                            data |= int(words[p, m]) << (32 * p)
                        out_beats.append((1 if first else 0, data))
                        first = False
    return out_beats, [bool(v) for v in cancel_sat], [bool(v) for v in out_sat]


def saturation_register(cancel_sat, out_sat):
    value = 0
    for p, flag in enumerate(cancel_sat):
        value |= int(bool(flag)) << p
    for p, flag in enumerate(out_sat):
        value |= int(bool(flag)) << (8 + p)
    return value


# Partition view

PartitionResult = namedtuple("PartitionResult", "samples writebacks cancel_sat out_sat")


def expected_partition_outputs(commands, phasors, columns, threshold=0xFFFFFFFF,
                               out_shift=11, slots=1):
    """Expected output samples of one partition for a sequence of sweeps.

    commands: sweep commands in issue order, each (pass, tx, column, bank, g)
        or (pass, tx, column, bank, g, threshold, out_shift) when a sweep
        carries its own settings. g is the global range bin of the column.
    phasors: either a dict keyed by (tx, g) or a list with one entry a
        command, each entry the 128 phasors (re, im) of the sweep in sample
        order, as they appear on ph_i and ph_q.
    columns: dict keyed by (bank, column) with the 128 raw samples (re, im)
        that the tile buffer holds before the first sweep of that column.
        Call again for every new tile in a bank.
    threshold, out_shift: settings for commands without their own.
    slots: CANCEL_SLOTS.

    Returns PartitionResult: samples is the flat list of output samples
    (re, im) in output order, 128 for every pass-2 sweep in stream order;
    writebacks is a list with one entry a command, the 128 residuals written
    back by a pass-1 or pass-2 sweep or None for pass 0; cancel_sat and
    out_sat tell whether any sweep saturated. Picks of a (bank, column, tx,
    pass) that was never swept count as empty."""
    residual = {}
    store = {}
    samples = []
    writebacks = []
    cancel_sat = False
    out_sat = False
    empty = _picks_from_list([[]], slots)
    for index, command in enumerate(commands):
        pass_number, tx, column, bank, g = command[:5]
        sweep_threshold = command[5] if len(command) > 5 else threshold
        sweep_shift = command[6] if len(command) > 6 else out_shift
        if isinstance(phasors, dict):
            c_re, c_im = _to_arrays(phasors[(tx, g)])
        else:
            c_re, c_im = _to_arrays(phasors[index])
        key = (bank, column)
        if key not in residual:
            x_re, x_im = _to_arrays(columns[key])
            residual[key] = (x_re[None, :], x_im[None, :])
        res_re, res_im = residual[key]
        last = pass_number == PASSES - 1
        cancel = store.get((bank, column, tx, pass_number - 1), empty) if pass_number > 0 else None
        restore = ()
        if last:
            restore = (store.get((bank, column, tx, 0), empty),
                       store.get((bank, column, tx, 1), empty))
        result = _sweep(res_re, res_im, c_re, c_im, cancel, restore, last,
                        int(sweep_threshold) & THRESHOLD_MASK,
                        int(sweep_shift) & OUT_SHIFT_MASK, slots)
        residual[key] = result.residual
        cancel_sat |= bool(result.cancel_sat[0])
        out_sat |= bool(result.out_sat[0])
        if pass_number > 0:
            writebacks.append(_to_tuples(result.residual[0][0], result.residual[1][0]))
        else:
            writebacks.append(None)
        if result.picks is not None:
            store[(bank, column, tx, pass_number)] = result.picks
        if result.out is not None:
            samples.extend(_to_tuples(result.out[0][0], result.out[1][0]))
    return PartitionResult(samples, writebacks, cancel_sat, out_sat)
