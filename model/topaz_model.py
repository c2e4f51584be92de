"""Bit-exact reference model of a Topaz-RX context, the replica subtractor and the sample buffer."""
import math
from dataclasses import dataclass
from typing import NamedTuple

WRAP = 124 * 2**25
SYMBOL_SAMPLES = 496
SYMBOL_WORDS = 124
SYMBOL_WRAP = 2**25
CODE_CHIPS = 31
CHIP_SPACING = 16
CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
FIRST_PATH_WINDOW = 32
NOISE_POSITIONS = 8
TAP_COUNT = 16
REPLAY_DEPTH = 992
RING_WORDS = 1024
ACQUIRE_WINDOWS = 2

# state codes
IDLE, SEARCH, ACCUMULATE, DETECT, REPORT, TRACK = range(6)

# report types
REPORT_DETECT, REPORT_ABORT, REPORT_END = 1, 2, 3

ZERO_WORD = ((0, 0),) * 4

_TRIG = tuple(
    (round(128 * math.cos(2 * math.pi * k / 256)), round(128 * math.sin(2 * math.pi * k / 256)))
    for k in range(256)
)


# ARITHMETIC

def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def trig(k):
    return _TRIG[k & 0xFF]


def rotate(a, phase):
    c, s = _TRIG[(phase & 0xFFFF) >> 8]
    i, q = a
    return (i * c - q * s + 64) >> 7, (i * s + q * c + 64) >> 7


def derotate(d, phase):
    c, s = _TRIG[(phase & 0xFFFF) >> 8]
    i, q = d
    return (i * c + q * s + 64) >> 7, (q * c - i * s + 64) >> 7


def cordic_angle(i, q):
    x = wrap_signed(i, 20)
    y = wrap_signed(q, 20)
    angle = 0
    if x < 0:
        x, y, angle = wrap_signed(-x, 20), wrap_signed(-y, 20), 32768
    for shift, step in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, angle = x + (y >> shift), y - (x >> shift), angle + step
        else:
            x, y, angle = x - (y >> shift), y + (x >> shift), angle - step
        x = wrap_signed(x, 20)
        y = wrap_signed(y, 20)
    return wrap_signed(angle, 16)


def magnitude(value):
    return abs(value[0]) + abs(value[1])


def circular_distance(a, b):
    d = (a - b) % SYMBOL_SAMPLES
    return min(d, SYMBOL_SAMPLES - d)


# CONFIGURATION

def code_chips(code_pos, code_neg):
    chips = []
    for j in range(CODE_CHIPS):
        pos = (code_pos >> j) & 1
        neg = (code_neg >> j) & 1
        chips.append(pos - neg)
    return chips


@dataclass
class ContextConfig:
    code_pos: int
    code_neg: int
    detect: int = 0x100
    accumulate: int = 16
    fp_mult: int = 12
    tap_gain: int = 0
    phase_shift: int = 1
    step_shift: int = 3
    num_corr: int = 48

    @classmethod
    def from_registers(cls, code_pos, code_neg, detect=0x100, accumulate=16, first_path=12, tap_gain=0,
                       loop=0x31, num_corr=48):
        return cls(code_pos & 0x7FFFFFFF, code_neg & 0x7FFFFFFF, detect & 0x1FFFF, accumulate & 0xFF,
                   first_path & 0xFF, tap_gain & 0xFFFF, loop & 0xF, (loop >> 4) & 0xF, num_corr)

    def chips(self):
        return code_chips(self.code_pos, self.code_neg)

    @property
    def K(self):
        return sum(1 for c in self.chips() if c)

    @property
    def groups(self):
        return -(-SYMBOL_SAMPLES // self.num_corr)

    @property
    def peak_position(self):
        return self.num_corr - 8

    @property
    def windows(self):
        return (self.accumulate & 0xFF) or 1


# STREAM

class Stream:
    """Word-indexed stream as one context sees it."""

    def __init__(self, source=None):
        self.source = {} if source is None else source

    @classmethod
    def from_samples(cls, samples, first_index=0, valid=True):
        words = {}
        for w in range(len(samples) // 4):
            words[(first_index + w) % WRAP] = (valid, [tuple(s) for s in samples[4 * w:4 * w + 4]])
        return cls(words)

    def word(self, index):
        index %= WRAP
        if callable(self.source):
            entry = self.source(index)
        else:
            entry = self.source.get(index)
        if entry is None:
            return False, list(ZERO_WORD)
        valid, samples = entry
        return bool(valid), [(int(i), int(q)) for i, q in samples]

    def x(self, s):
        valid, samples = self.word(s >> 2)
        return samples[s & 3] if valid else (0, 0)


def correlate(cfg, stream, offset, window):
    start = SYMBOL_SAMPLES * window + offset
    total_i = total_q = 0
    for j, c in enumerate(cfg.chips()):
        if c:
            i, q = stream.x(start + CHIP_SPACING * j)
            total_i += c * i
            total_q += c * q
    return wrap_signed(total_i, 16), wrap_signed(total_q, 16)


# FIRST PATH

class FirstPath(NamedTuple):
    pk: int
    noise: int
    thr: int
    fp: int
    frac: int
    taps: list


def first_path(cir_list, fp_mult, tap_gain, base, num_corr):
    mags = [magnitude(v) for v in cir_list[:num_corr]]
    noise = sum(mags[:NOISE_POSITIONS]) >> 3

    pk = NOISE_POSITIONS
    for k in range(NOISE_POSITIONS, num_corr):
        if mags[k] > mags[pk]:
            pk = k
    thr = min((noise * (fp_mult & 0xFF)) >> 2, mags[pk])

    fp = next(k for k in range(max(pk - FIRST_PATH_WINDOW, NOISE_POSITIONS), pk + 1) if mags[k] >= thr)
    below, above = mags[fp - 1], mags[fp]
    frac = 0 if below >= thr else min(63, ((thr - below) * 64) // (above - below))

    gain = tap_gain & 0xFFFF
    order = sorted(range(num_corr), key=lambda k: (-mags[k], k))[:TAP_COUNT]
    taps = []
    for k in order:
        i, q = cir_list[k]
        taps.append(((base + k) % SYMBOL_SAMPLES, sat((i * gain + 32768) >> 16, 8), sat((q * gain + 32768) >> 16, 8)))
    return FirstPath(pk, noise, thr, fp, frac, taps)


def timestamp(first_symbol, base, fp_pos, frac):
    return SYMBOL_SAMPLES * first_symbol + base + fp_pos - 1 + frac / 64


# CARRIER LOOP

def loop_update(cfg, count, phase, step, error):
    if count == 0:
        return (phase + error) & 0xFFFF, 0
    if count == 1:
        return (phase + 2 * error) & 0xFFFF, error
    step = wrap_signed(step + (error >> cfg.step_shift), 16)
    return (phase + step + (error >> cfg.phase_shift)) & 0xFFFF, step


def preamble_ended(value, reference):
    return reference <= 0 or 4 * value < reference


def phase_field(phase, step):
    return ((phase & 0xFFFF) << 16) | (step & 0xFFFF)


# CONTEXT

def _owner_for(owner, detection):
    if owner is None:
        return None
    if isinstance(owner, dict):
        return owner if detection == 0 else None
    return owner[detection] if detection < len(owner) else None


def _at_or_after(window, start):
    return (window - start) % SYMBOL_WRAP < SYMBOL_WRAP // 2


def run_context(cfg, stream, first_index, last_index, excluded=lambda window: [], owner=None):
    nc = cfg.num_corr
    if not 32 <= nc <= 64:
        raise ValueError(f"num_corr {nc} outside 32 to 64")
    kp = cfg.peak_position
    chips = [(j, c) for j, c in enumerate(cfg.chips()) if c]
    code_k = len(chips)
    start = first_index % WRAP
    last = start + (last_index - start) % WRAP
    words = {}
    events = []

    def emit(kind, **fields):
        fields = {"kind": kind, **fields}
        events.append(fields)
        return fields

    def take(index):
        samples = words.get(index)
        if samples is None:
            valid, raw = stream.word(index % WRAP)
            samples = tuple(raw) if valid else ZERO_WORD
            words[index] = samples
        return samples

    def dump(n, offset):
        s0 = SYMBOL_SAMPLES * n + offset
        total_i = total_q = 0
        for j, c in chips:
            s = s0 + CHIP_SPACING * j
            i, q = take(s >> 2)[s & 3]
            total_i += c * i
            total_q += c * q
        return wrap_signed(total_i, 16), wrap_signed(total_q, 16)

    def complete(n, top_offset):
        return (SYMBOL_SAMPLES * n + top_offset + CHIP_SPACING * (CODE_CHIPS - 1)) >> 2 <= last

    def stop(n, state):
        emit("stop", window=n % SYMBOL_WRAP, state=state)
        return events

    n = -(-start // SYMBOL_WORDS)
    detection = 0
    while True:
        # SEARCH
        best_mag = -1
        best_lag = None
        for g in range(cfg.groups):
            base = g * nc
            top = min(base + nc, SYMBOL_SAMPLES) - 1
            if not complete(n + g, top):
                return stop(n + g, SEARCH)
            held = list(excluded((n + g) % SYMBOL_WRAP))
            for lag in range(base, top + 1):
                if any(circular_distance(lag, h) <= 4 for h in held):
                    continue
                mag = magnitude(dump(n + g, lag))
                if mag > best_mag:
                    best_mag, best_lag = mag, lag
            emit("window", window=(n + g) % SYMBOL_WRAP, state=SEARCH, base=base, phase=0)
        sweep_last = n + cfg.groups - 1
        if best_lag is None or best_mag < (cfg.detect & 0x1FFFF):
            n = sweep_last + 2
            continue

        # ACCUMULATE
        peak_lag = best_lag
        base = (peak_lag - kp) % SYMBOL_SAMPLES
        n = sweep_last + 3
        phase = step = 0
        cir = None
        for count in range(ACQUIRE_WINDOWS + cfg.windows):
            if not complete(n, base + nc - 1):
                return stop(n, ACCUMULATE)
            z = [derotate(dump(n, base + k), phase) for k in range(nc)]
            emit("window", window=n % SYMBOL_WRAP, state=ACCUMULATE, base=base, phase=phase)
            if count == ACQUIRE_WINDOWS:
                cir = [(sat(i, 16), sat(q, 16)) for i, q in z]
            elif count > ACQUIRE_WINDOWS:
                cir = [(sat(ci + zi, 16), sat(cq + zq, 16)) for (ci, cq), (zi, zq) in zip(cir, z)]
            phase, step = loop_update(cfg, count, phase, step, cordic_angle(*z[kp]))
            n += 1
        first_symbol = (n - cfg.windows) % SYMBOL_WRAP

        # DETECT AND REPORT
        result = first_path(cir, cfg.fp_mult, cfg.tap_gain, base, nc)
        ref_symbol = n % SYMBOL_WRAP
        emit("detect", window=(n - 1) % SYMBOL_WRAP, sweep_window=sweep_last % SYMBOL_WRAP,
             first_symbol=first_symbol, peak_lag=peak_lag, search_mag=best_mag, base=base,
             fp_pos=result.fp, peak_pos=result.pk, frac=result.frac, peak_mag=magnitude(cir[result.pk]),
             noise=result.noise, thr=result.thr, taps=result.taps, cir=cir,
             phase=phase, step=step, ref_symbol=ref_symbol)
        fields = [(lag << 16) | ((i & 0xFF) << 8) | (q & 0xFF) for lag, i, q in result.taps]
        positive = sum(1 << j for j, c in enumerate(cfg.chips()) if c > 0)
        negative = sum(1 << j for j, c in enumerate(cfg.chips()) if c < 0)
        fields += [positive, negative, phase_field(phase, step), ref_symbol]
        emit("slot_fields", window=(n - 1) % SYMBOL_WRAP, fields=fields)

        # TRACK
        own = _owner_for(owner, detection)
        detection += 1
        add_back = {}
        for lag, i, q in result.taps:
            add_back[(lag - base) % SYMBOL_SAMPLES] = (code_k * i, code_k * q)
        reference = None
        while True:
            if not complete(n, base + kp):
                return stop(n, TRACK)
            z = derotate(dump(n, base + kp), phase)
            if own and own.get("stream_is_sub") and _at_or_after(n % SYMBOL_WRAP, own["from_window"]) \
                    and kp in add_back:
                z = (z[0] + add_back[kp][0], z[1] + add_back[kp][1])
            emit("window", window=n % SYMBOL_WRAP, state=TRACK, base=base, phase=phase, z=z)
            if reference is None:
                reference = z[0]
            if preamble_ended(z[0], reference):
                end_index = (SYMBOL_WORDS * n + ((base + kp) >> 2)) % WRAP
                emit("end", window=n % SYMBOL_WRAP, end_index=end_index, lag=peak_lag, owned=own is not None)
                break
            phase, step = loop_update(cfg, ACQUIRE_WINDOWS, phase, step, cordic_angle(*z))
            emit("phase_update", window=n % SYMBOL_WRAP, phase=phase, step=step,
                 ref_symbol=(n + 1) % SYMBOL_WRAP,
                 fields={18: phase_field(phase, step), 19: (n + 1) % SYMBOL_WRAP}, owned=own is not None)
            n += 1
        n += 3


# REPORT WORDS

def _word0(kind, context, epoch, stream):
    return (kind << 60) | ((context & 0x3) << 58) | ((epoch & 0xFF) << 50) | ((stream & 0x1) << 49)


def pack_detect(context, epoch, stream, base, fp_pos, peak_pos, frac, first_symbol, peak_mag, noise):
    w0 = _word0(REPORT_DETECT, context, epoch, stream)
    w0 |= ((base & 0x1FF) << 40) | ((fp_pos & 0x3F) << 34) | ((peak_pos & 0x3F) << 28) | ((frac & 0x3F) << 22)
    w1 = (first_symbol & 0x1FFFFFF) | ((peak_mag & 0x1FFFF) << 25) | ((noise & 0x1FFFF) << 42)
    return w0, w1


def pack_detect_event(context, epoch, stream, event):
    return pack_detect(context, epoch, stream, event["base"], event["fp_pos"], event["peak_pos"], event["frac"],
                       event["first_symbol"], event["peak_mag"], event["noise"])


def pack_abort(context, epoch, stream, state):
    return _word0(REPORT_ABORT, context, epoch, stream) | ((state & 0x7) << 46)


def pack_end(context, epoch, stream, lag, end_index):
    return _word0(REPORT_END, context, epoch, stream) | ((lag & 0x1FF) << 40) | (end_index & 0xFFFFFFFF)


# REPLICA SUBTRACTOR

@dataclass
class Slot:
    taps: list
    code_pos: int
    code_neg: int
    phase_ref: int
    step: int
    ref_symbol: int
    end_index: int = None
    first_index: int = None


def slot_from_fields(fields, first_index=None):
    taps = []
    for value in fields[:TAP_COUNT]:
        taps.append(((value >> 16) & 0x1FF, wrap_signed(value >> 8, 8), wrap_signed(value, 8)))
    end_index = fields[20] if len(fields) > 20 else None
    return Slot(taps, fields[16] & 0x7FFFFFFF, fields[17] & 0x7FFFFFFF, (fields[18] >> 16) & 0xFFFF,
                wrap_signed(fields[18], 16), fields[19] & 0x1FFFFFF, end_index, first_index)


def replica(slot, index):
    index %= WRAP
    if slot is None:
        return list(ZERO_WORD)
    if slot.first_index is not None and (index - slot.first_index) % WRAP >= WRAP // 2:
        return list(ZERO_WORD)
    if slot.end_index is not None and (index - slot.end_index) % WRAP < WRAP // 2:
        return list(ZERO_WORD)

    symbol = index // SYMBOL_WORDS
    elapsed = wrap_signed(symbol - slot.ref_symbol, 25)
    phase = (slot.phase_ref + elapsed * slot.step) % 65536
    chips = code_chips(slot.code_pos, slot.code_neg)
    rotated = [(lag, rotate((i, q), phase)) for lag, i, q in slot.taps]

    out = []
    for j in range(4):
        p = 4 * (index % SYMBOL_WORDS) + j
        total_i = total_q = 0
        for lag, (bi, bq) in rotated:
            offset = (p - lag) % SYMBOL_SAMPLES
            if offset % CHIP_SPACING == 0:
                c = chips[offset // CHIP_SPACING]
                total_i += c * bi
                total_q += c * bq
        out.append((total_i, total_q))
    return out


def subtract(word_samples, slots, index):
    out = [tuple(s) for s in word_samples]
    for slot in slots:
        r = replica(slot, index)
        out = [(x[0] - y[0], x[1] - y[1]) for x, y in zip(out, r)]
    return [(sat(i, 6), sat(q, 6)) for i, q in out]


# SAMPLE BUFFER

def buffer_store(valid, samples):
    if not valid:
        return [(-32, -32)] * 4
    return [(max(-31, min(31, i)), max(-31, min(31, q))) for i, q in samples]


def buffer_replay(stored):
    if any(i == -32 or q == -32 for i, q in stored):
        return False, list(ZERO_WORD)
    return True, [tuple(s) for s in stored]


# WORD PACKING

def pack_word(samples):
    value = 0
    for j, (i, q) in enumerate(samples):
        value |= (((i & 0x3F) << 6) | (q & 0x3F)) << (12 * j)
    return value


def unpack_word(value):
    return [(wrap_signed(value >> (12 * j + 6), 6), wrap_signed(value >> (12 * j), 6)) for j in range(4)]
