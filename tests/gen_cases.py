#!/usr/bin/env python3
"""Generates the top-level test cases in tests/cases/ (one folder per bench run, each with
script.txt and lanes.hex).

Every case synthesizes the converter's four lanes from a few packets and seeded noise, drives the
register port, and lists the reports that the reference model (model/topaz_model.py) predicts.
The formats are described in doc/verification.rst. Run from anywhere:

    python3 tests/gen_cases.py            # every case
    python3 tests/gen_cases.py carrier    # some cases
"""
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import topaz_model as tm  # noqa: E402

CASES = ROOT / "tests" / "cases"

# TIMING
LANE_PS = 8012
CORE_PS = 7518
START_PS = 100_000
CORE_OFFSET_PS = 1234
TICKS_PER_US = 1e6 / LANE_PS
REPLAY_GAIN = LANE_PS / CORE_PS  # replayed words per live word
ACCESS_TICKS = 14  # one register access (about 12 core cycles), with margin
BURST_TICKS = 12  # back-to-back accesses
MARKER_PERIOD = 64
SKEWED = (6, 6, 6, 0)  # lane 3 six lane cycles ahead, with the latest clock edge in the cycle
NUM_CORR = 32
SYMBOL = 124  # words

# RADIO
SAMPLE_RATE = 499.2e6
CARRIER_HZ = 6489.6e6
SFD = (0, 1, 0, -1, 1, 0, 0, -1)  # short SFD of IEEE 802.15.4a
CODES = {
    1: "-0000+0-0+++0+-000+-+++00-+0-00",
    2: "0+0+-0+0+000-++0-+---00+00++000",
    3: "-+0++000-+-++00++0+00-0000-0+0-",
    4: "0000+-00-00-++++0+-+000+0-0++0-",
    5: "-0+-00+++-+000-+0+++0-0+0000-00",
    6: "++00+00---+-0++-000+0+0-+0+0000",
    7: "+0000+-0+0+00+000+0++---0-+00-+",
    8: "0+00-0-0++0000--+00-+0++-++0+00",
}

# REGISTERS
ID, CTRL, STATUS, INDEX, STRONG, COMMAND, CONTEXTS, BREAKS, SLOTS = range(9)
CODE_POS, CODE_NEG, DETECT, ACCUMULATE, FIRST_PATH, TAP_GAIN, LOOP, STATE, WINDOWS = 0, 1, 2, 3, 4, 5, 6, 8, 9
ID_VALUE = 0x70A20100
STATUS_FIELDS = 0x00F7FF01
CONTEXT_FIELDS = ((CODE_POS, 0x7FFFFFFF), (CODE_NEG, 0x7FFFFFFF), (DETECT, 0x1FFFF), (ACCUMULATE, 0xFF),
                  (FIRST_PATH, 0xFF), (TAP_GAIN, 0xFFFF), (LOOP, 0xFF))
START_LIVE, START_SUB, RETIRE = 1, 2, 3
OPTIONAL = 1

COS = np.array([tm.trig(k)[0] for k in range(256)], dtype=np.int64)
SIN = np.array([tm.trig(k)[1] for k in range(256)], dtype=np.int64)


def context_register(context, r):
    return 0x100 + 0x40 * context + r


def chips(code):
    return [{"+": 1, "-": -1, "0": 0}[c] for c in CODES[code]]


def code_masks(code):
    c = chips(code)
    return sum(1 << j for j, x in enumerate(c) if x > 0), sum(1 << j for j, x in enumerate(c) if x < 0)


def phase_step_turns(ppm):
    return ppm * 1e-6 * CARRIER_HZ * tm.SYMBOL_SAMPLES / SAMPLE_RATE


def pulse(t):
    """Raised-cosine pulse (roll-off 0.5) of the converter's 499.2 MHz channel, in samples."""
    t = np.asarray(t, dtype=float)
    beta = 0.5
    out = np.sinc(t) * np.cos(np.pi * beta * t)
    denominator = 1 - (2 * beta * t) ** 2
    edge = np.abs(denominator) < 1e-9
    out = np.where(edge, np.pi / 4 * np.sinc(1 / (2 * beta)), out / np.where(edge, 1, denominator))
    return np.where(np.abs(t) <= 4, out, 0.0)


# PACKETS

@dataclass
class Packet:
    code: int
    start: int  # stream sample of chip 0 of the first preamble symbol
    amplitude: float  # LSB per chip on the strongest path
    paths: tuple = ((0.0, 1.0, 0.0),)  # (delay in samples, gain, phase in turns)
    ppm: float = 0.0
    phase: float = 0.0  # carrier phase of symbol 0, turns
    preamble: int = 64
    sfd: bool = True
    data: int = 0
    seed: int = 0

    def signs(self):
        out = [1] * self.preamble
        if self.sfd:
            out += list(SFD)
        rng = np.random.default_rng(self.seed + 7)
        out += [int(x) for x in rng.choice([-1, 1], self.data)]
        return out

    def wave(self):
        c = chips(self.code)
        p = np.arange(tm.SYMBOL_SAMPLES)
        total = np.zeros(tm.SYMBOL_SAMPLES, dtype=complex)
        for delay, gain, turns in self.paths:
            g = gain * np.exp(2j * np.pi * turns)
            for j, x in enumerate(c):
                if x:
                    t = (p - 16 * j - delay + 248) % tm.SYMBOL_SAMPLES - 248
                    total += x * g * pulse(t)
        total *= self.amplitude * 16
        wi = np.clip(np.round(total.real), -32768, 32767).astype(np.int64)
        wq = np.clip(np.round(total.imag), -32768, 32767).astype(np.int64)
        return wi, wq

    def symbols(self):
        step = phase_step_turns(self.ppm)
        out = []
        for m, s in enumerate(self.signs()):
            ph = int(round((self.phase + m * step) * 256)) & 0xFF
            kind = 1 if s > 0 else 2 if s < 0 else 0
            out.append((kind << 8) | ph)
        return np.array(out, dtype=np.int64)

    @property
    def length(self):
        return len(self.signs())

    def lag(self):
        return (self.start + self.paths[0][0]) % tm.SYMBOL_SAMPLES


# NOISE

def noise(seed, samples, part):
    h = (np.uint64(seed) + samples.astype(np.uint64) * np.uint64(2) + np.uint64(part)) & np.uint64(0xFFFFFFFF)
    mask = np.uint64(0xFFFFFFFF)
    h ^= h >> np.uint64(16)
    h = (h * np.uint64(0x85EBCA6B)) & mask
    h ^= h >> np.uint64(13)
    h = (h * np.uint64(0xC2B2AE35)) & mask
    h ^= h >> np.uint64(16)
    h = h.astype(np.int64)
    return (h & 255) + ((h >> 8) & 255) + ((h >> 16) & 255) + ((h >> 24) & 255) - 510


# CASE

def ahead(a, b):
    """Signed distance from index b to index a, modulo the index wrap."""
    d = (a - b) % tm.WRAP
    return d - tm.WRAP if d >= tm.WRAP // 2 else d


@dataclass
class Segment:
    word: int  # first generator word of the epoch
    index: int  # its word index
    epoch: int


@dataclass
class Replay:
    request: int  # live index at the request
    start: int  # first replayed index

    def sub_index(self, live):
        d = ahead(live, self.request)
        if d < 0:
            return live
        sub = (self.start + int(d * REPLAY_GAIN)) % tm.WRAP
        return live if ahead(sub, live) >= 0 else sub

    def live_index(self, sub):
        """Live index at which the subtracted stream carries index sub."""
        d = ahead(sub, self.start)
        if not 0 <= d < self.span:
            return sub
        return (self.request + int(math.ceil(d / REPLAY_GAIN))) % tm.WRAP

    def replayed(self, index):
        return 0 <= ahead(index, self.start) < self.span

    @property
    def span(self):
        return int(ahead(self.request, self.start) * REPLAY_GAIN / (REPLAY_GAIN - 1))

    @property
    def caught_up(self):
        return (self.start + self.span) % tm.WRAP


class SlotTimeline:
    """A replica slot as the subtracted stream sees it, from the owner's events."""

    def __init__(self, fields, load_live, first_index, updates, end=None, ideal_end=False):
        self.fields = list(fields)
        self.load_live = load_live
        self.first_index = first_index
        self.updates = updates  # (live index of the write, phase field, reference symbol)
        self.end = end  # (live index of the write, end index)
        self.ideal_end = ideal_end
        self.cache = {}

    def at(self, sub_index, live_at):
        live = live_at(sub_index)
        if ahead(live, self.load_live) < 0:
            return None
        boundary_live = live_at(SYMBOL * (sub_index // SYMBOL))
        fields = list(self.fields)
        key = 0
        for n, (write, phase, ref) in enumerate(self.updates):
            if ahead(boundary_live, write) >= 0:
                fields[18], fields[19] = phase, ref
                key = n + 1
        end = None
        if self.end is not None and (self.ideal_end or ahead(live, self.end[0]) >= 0):
            end = self.end[1]
        if end is not None and ahead(sub_index, end + 1024) >= 0:
            return None
        cache_key = (key, end)
        if cache_key not in self.cache:
            self.cache[cache_key] = tm.slot_from_fields(fields + ([end] if end is not None else []),
                                                        self.first_index)
        return self.cache[cache_key]


class Case:
    def __init__(self, name, title, seed=1, sigma=1.5, marker_phase=32, phases=(0, 1400, 2900, 5100),
                 skews=(0, 0, 0, 0)):
        self.name = name
        self.title = title
        self.seed = seed
        self.sigma_q = int(round(sigma * 2048 / 147.8))
        self.marker_phase = marker_phase
        self.phases = phases
        self.skews = skews
        self.packets = []
        self.gaps = []
        self.losses = []
        self.bursts = []
        self.commands = []
        self.expects = []
        self.segments = [Segment(self.next_marker(14), 0, 0)]
        self.index_writes = 0
        self.cursor = 40
        self.words = None
        self.valid = None
        self.notes = []
        self.limit = None

    # time and index
    def next_marker(self, tick):
        k = tick + (self.marker_phase - tick) % MARKER_PERIOD
        return k

    def segment(self, word):
        for seg in reversed(self.segments):
            if seg.word <= word:
                return seg
        return self.segments[0]

    def index(self, word):
        seg = self.segment(word)
        return (seg.index + word - seg.word) % tm.WRAP

    def word_of(self, index, seg):
        return seg.word + (index - seg.index) % tm.WRAP

    def epoch(self, word):
        return self.segment(word).epoch

    def tick_for_phase(self, after, low=40, high=84):
        """First tick at or after 'after' whose word index lies well inside its symbol."""
        t = after
        while not low <= self.index(t) % SYMBOL <= high:
            t += 1
        return t

    def tick_at_index(self, index, seg=None):
        seg = seg or self.segments[-1]
        return self.word_of(index, seg)

    # script
    def emit(self, tick, text):
        self.commands.append((tick, text))

    def at(self, tick):
        if tick < self.cursor:
            raise ValueError(f"{self.name}: tick {tick} is before the script cursor {self.cursor}")
        self.cursor = tick
        return self

    def wait(self, ticks):
        self.cursor += ticks
        return self

    def write(self, addr, data):
        self.emit(self.cursor, f"wr {addr:04x} {data & 0xFFFFFFFF:08x}")
        self.cursor += ACCESS_TICKS

    def read(self, addr, value, mask=0xFFFFFFFF, tolerance=0, modulus=0, alternative=None):
        alternative = value if alternative is None else alternative
        self.emit(self.cursor, f"rd {addr:04x} {value & 0xFFFFFFFF:08x} {mask & 0xFFFFFFFF:08x} {tolerance} {modulus} "
                               f"{alternative & 0xFFFFFFFF:08x}")
        self.cursor += ACCESS_TICKS

    def read_index(self, tolerance=12):
        expected = self.index(self.cursor + 4 - max(self.skews))
        self.read(INDEX, expected, tolerance=tolerance, modulus=tm.WRAP)

    def read_at(self, tick, addr, value, mask=0xFFFFFFFF):
        """A read placed on its own tick, away from the script cursor."""
        self.emit(tick, f"rd {addr:04x} {value:08x} {mask:08x} 0 0 {value:08x}")

    def save(self, addr, var):
        self.emit(self.cursor, f"save {addr:04x} {var}")
        self.cursor += ACCESS_TICKS

    def command(self, context, kind):
        tick = self.cursor
        self.write(COMMAND, (kind << 2) | context)
        return tick

    def mark(self, name):
        self.emit(self.cursor, f"mark {name}")

    def first_access_after(self, kind, *args):
        """Register access in the first core cycle after the reset just scripted."""
        if kind == "rd":
            addr, value, mask, tolerance, modulus = args
            self.commands.append((-1, f"rd {addr:04x} {value & 0xFFFFFFFF:08x} {mask:08x} {tolerance} {modulus} "
                                      f"{value & 0xFFFFFFFF:08x}"))
        else:
            addr, data = args
            self.commands.append((-1, f"wr {addr:04x} {data:08x}"))
        self.cursor += ACCESS_TICKS

    def configure(self, context, code, detect, accumulate=16, first_path=12, tap_gain=256, loop=0x31):
        pos, neg = code_masks(code)
        values = (pos, neg, detect, accumulate, first_path, tap_gain, loop)
        for r, v in zip((CODE_POS, CODE_NEG, DETECT, ACCUMULATE, FIRST_PATH, TAP_GAIN, LOOP), values):
            self.write(context_register(context, r), v)
        return tm.ContextConfig.from_registers(pos, neg, detect, accumulate, first_path, tap_gain, loop, NUM_CORR)

    def set_index(self, value, breaks=1):
        """Writes INDEX halfway between markers; the next marker word takes the value."""
        tick = self.cursor
        while (tick + 6 - self.marker_phase) % MARKER_PERIOD != 24:
            tick += 1
        self.at(tick)
        self.write(INDEX, value)
        self.index_writes += breaks
        epoch = (self.segments[-1].epoch + breaks) % 256
        self.segments.append(Segment(self.next_marker(tick + 8), value % tm.WRAP, epoch))
        self.cursor = self.segments[-1].word + 8
        return self.segments[-1]

    def startup(self, index, contexts, ctrl=0, strong=0x1FFFF, tick=40):
        """Reads the identifier, configures the contexts and sets the word index."""
        self.at(tick)
        self.read(ID, ID_VALUE)
        self.read(STATUS, 0x1 | ((self.segments[-1].epoch & 0xFF) << 8), 0xFF01)
        configs = {}
        for c, settings in contexts.items():
            configs[c] = self.configure(c, **settings)
        self.write(STRONG, strong)
        self.write(CTRL, ctrl)
        self.set_index(index)
        self.read(STATUS, 0x1 | ((self.segments[-1].epoch & 0xFF) << 8), 0xFF01)
        self.read(BREAKS, min(self.index_writes, 255) << 24)
        return configs

    def ready(self, pattern, bits, tick=None):
        self.emit(self.cursor if tick is None else tick, f"ready {pattern:016x} {bits}")

    def lane_reset(self, lane, cycles, access=None):
        """Lane reset at the middle of the current lane cycle; an access follows in the first core
        cycle after the release. Returns the tick of the release."""
        self.emit(self.cursor, f"lanerst {lane} {cycles}")
        release = self.cursor + cycles
        self.cursor = release + 1
        if access:
            self.first_access_after(*access)
        return release

    def lane_hold(self, lane, cycles):
        """Lane reset that the script runs beside. Returns the tick of the release."""
        self.emit(self.cursor, f"lanerst {lane} {cycles} 1")
        return self.cursor + cycles

    def lane_pulse(self, lane, delay_ps, width_ps):
        """Lane reset pulse from delay_ps after the next core edge, width_ps long."""
        self.emit(self.cursor, f"lanepulse {lane} {delay_ps} {width_ps}")

    def core_reset(self, cycles, access=None, cut=False):
        """Core reset; an access follows in the first core cycle after the release or, cut, rises
        before the reset and is held through it. Returns the tick of the release."""
        if cut:
            self.emit(self.cursor, f"corerst {cycles} 1")
            release = self.cursor + ((cycles + 3) * CORE_PS + CORE_PS + 3100) / LANE_PS
        else:
            self.emit(self.cursor, f"corerst {cycles}")
            release = self.cursor + (cycles * CORE_PS + CORE_PS + 3100) / LANE_PS
        self.cursor = int(release) + 1
        if access:
            self.first_access_after(*access)
        return release

    def break_segment(self, first_word, index, epoch):
        self.segments.append(Segment(first_word, index % tm.WRAP, epoch))
        return self.segments[-1]

    def end(self, tick):
        self.emit(tick, "end")
        self.limit = tick + 4000

    # lanes
    def add(self, packet):
        self.packets.append(packet)
        return packet

    def gap(self, mask, first, last):
        self.gaps.append((mask, first, last))

    # expectations
    def expect(self, context, w0, w1=0, time=-1, symbol=-1, mag=-1, noise=-1, lag=-1, index=-1, epoch_alt=-1,
               states=-1, optional=False, after=-1, by=-1):
        self.expects.append(f"exp {context} {w0:016x} {w1:016x} {time} {symbol} {mag} {noise} {lag} {index} "
                            f"{epoch_alt} {states} {OPTIONAL if optional else 0} {after} {by}")
        return len(self.expects) - 1

    def expect_detect(self, context, epoch, stream, event, loose=False, ideal=None, **kw):
        w0, w1 = tm.pack_detect_event(context, epoch, stream, event)
        if loose:
            kw.setdefault("time", 96)
            kw.setdefault("symbol", 4)
            kw.setdefault("mag", 15)
            kw.setdefault("noise", 50)
            kw.setdefault("lag", 2)
        t = tm.timestamp(event["first_symbol"], event["base"], event["fp_pos"], event["frac"])
        self.notes.append(f"context {context} detection at symbol {event['first_symbol']}: first path {t:.3f}, "
                          f"peak lag {(event['base'] + event['peak_pos']) % 496}, peak_mag {event['peak_mag']}, "
                          f"noise {event['noise']}" + (" (loose)" if loose else ""))
        return self.expect(context, w0, w1, **kw)

    def expect_end(self, context, epoch, stream, event, **kw):
        w0 = tm.pack_end(context, epoch, stream, event["lag"], event["end_index"])
        self.notes.append(f"context {context} preamble end at index {event['end_index']}")
        return self.expect(context, w0, 0, **kw)

    def expect_abort(self, context, epoch, stream, state, states=-1, epoch_alt=-1, **kw):
        w0 = tm.pack_abort(context, epoch, stream, state)
        return self.expect(context, w0, 0, states=states, epoch_alt=epoch_alt, **kw)

    # synthesis
    def synthesize(self, words):
        s = np.arange(4 * words, dtype=np.int64)
        acc_i = np.zeros(4 * words, dtype=np.int64)
        acc_q = np.zeros(4 * words, dtype=np.int64)
        for p in self.packets:
            wi, wq = p.wave()
            symbols = p.symbols()
            d = s - p.start
            inside = (d >= 0) & (d < tm.SYMBOL_SAMPLES * len(symbols))
            d = d[inside]
            entry = symbols[d // tm.SYMBOL_SAMPLES]
            kind = entry >> 8
            ph = entry & 0xFF
            pos = d % tm.SYMBOL_SAMPLES
            ri = wi[pos] * COS[ph] - wq[pos] * SIN[ph]
            rq = wi[pos] * SIN[ph] + wq[pos] * COS[ph]
            sign = np.where(kind == 1, 1, np.where(kind == 2, -1, 0))
            acc_i[inside] += sign * ri
            acc_q[inside] += sign * rq
        acc_i += noise(self.seed, s, 0) * self.sigma_q
        acc_q += noise(self.seed, s, 1) * self.sigma_q
        if max(np.abs(acc_i).max(), np.abs(acc_q).max()) >= 2**31:
            raise ValueError(f"{self.name}: synthesis overflows 32 bits")
        qi = np.clip((acc_i + 1024) >> 11, -32, 31).reshape(words, 4)
        qq = np.clip((acc_q + 1024) >> 11, -32, 31).reshape(words, 4)
        valid = np.ones(words, dtype=bool)
        for _, first, last in self.gaps:
            valid[first:last] = False
        self.words = np.stack([qi, qq], axis=-1)
        self.valid = valid

    def live(self, seg, until=None):
        """Live stream of one epoch as a context sees it."""
        words, valid = self.words, self.valid

        def source(index):
            k = self.word_of(index, seg)
            if k >= len(words) or (until is not None and k >= until):
                return None
            return bool(valid[k]), [tuple(int(v) for v in s) for s in words[k]]

        return tm.Stream(source)

    def sub(self, seg, replay, slots, buffer_start=None):
        """Subtracted stream: replayed words through the sample buffer, less the slots' replicas."""
        live = self.live(seg)
        cache = {}
        live_at = replay.live_index if replay else (lambda i: i)

        def source(index):
            if index in cache:
                return cache[index]
            valid, samples = live.word(index)
            if replay is not None and replay.replayed(index):
                if buffer_start is not None and ahead(index, buffer_start) < 0:
                    valid = False
                valid, samples = tm.buffer_replay(tm.buffer_store(valid, samples))
            if valid:
                active = [s.at(index, live_at) for s in slots]
                samples = tm.subtract(samples, [s for s in active if s is not None], index)
            cache[index] = (valid, samples)
            return cache[index]

        return tm.Stream(source)

    # files
    def write_files(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        table = [((int(COS[k]) & 0xFFFF) << 16) | (int(SIN[k]) & 0xFFFF) for k in range(256)]
        lines = [
            "# generated by tests/gen_cases.py, do not edit",
            f"# {self.title}",
            f"0 timebase {START_PS} {LANE_PS} {CORE_PS} {CORE_OFFSET_PS} {self.limit}",
        ]
        for n in range(4):
            lines.append(f"0 lane {n} {self.phases[n]} {self.skews[n]}")
        lines.append(f"0 marker {self.marker_phase}")
        lines.append(f"0 noise {self.seed} {self.sigma_q}")
        for p in self.packets:
            wi, wq = p.wave()
            wave_at = len(table)
            table += [((int(a) & 0xFFFF) << 16) | (int(b) & 0xFFFF) for a, b in zip(wi, wq)]
            symbols_at = len(table)
            table += [int(x) for x in p.symbols()]
            lines.append(f"0 packet {wave_at} {symbols_at} {p.start} {p.length}")
        for mask, first, last in self.gaps:
            lines.append(f"0 gap {mask} {first} {last}")
        for lane, word in self.losses:
            lines.append(f"0 nomarker {lane} {word}")
        for lane, first, last in self.bursts:
            lines.append(f"0 fastclk {lane} {first} {last}")
        if len(table) > 65536:
            raise ValueError(f"{self.name}: lane table too large")
        groups = []
        for tick, text in self.commands:
            if tick < 0 and groups:
                groups[-1][1].append((tick, text))
            else:
                groups.append((tick, [(tick, text)]))
        groups.sort(key=lambda g: g[0])
        if groups[-1][1][-1][1] != "end":
            raise ValueError(f"{self.name}: commands are scheduled after the end command")
        for _, members in groups:
            for tick, text in members:
                lines.append(f"{tick} {text}")
        lines += [f"0 {e}" for e in self.expects]
        (folder / "script.txt").write_text("\n".join(lines) + "\n")
        hex_lines = ["// generated by tests/gen_cases.py, do not edit"]
        for k in range(0, len(table), 8):
            hex_lines.append(" ".join(f"{v & 0xFFFFFFFF:08x}" for v in table[k:k + 8]))
        (folder / "lanes.hex").write_text("\n".join(hex_lines) + "\n")


# MODEL QUERIES

DETECT_LATENCY = 800  # words from the last accumulated dump to the report, generous
END_LATENCY = 60


def dump_index(window, offset):
    """Index of the word that completes a correlator of the given offset in a window."""
    return SYMBOL * window + (offset + 480) // 4


def detect_index(event):
    return dump_index(event["window"], event["base"] + NUM_CORR - 1)


def end_index_written(event, base):
    return dump_index(event["window"], base + NUM_CORR - 8)


def run_live(case, cfg, start_tick, end_tick, excluded=None, owner=None):
    seg = case.segment(start_tick)
    first = case.index(start_tick)
    last = case.index(end_tick)
    return tm.run_context(cfg, case.live(seg), first, last, excluded or (lambda w: []), owner)


def events_of(events, kind):
    return [e for e in events if e["kind"] == kind]


def sample_for_lag(case, lag, after_word, seg=None):
    """Generator sample of a path at the given lag in the epoch's index space, at or after a word."""
    seg = seg or case.segments[-1]
    base = 4 * after_word
    dut = 4 * case.index(after_word)
    offset = (lag - dut) % tm.SYMBOL_SAMPLES
    return int(base + offset)


def expect_context(case, context, events, stream, end_tick, seg, loose=False, last_tick=None, live_at=None,
                   optional_ends=False, **kw):
    """Expectations for the detections and preamble ends of one context run."""
    live_at = live_at or (lambda i: i)
    ids = []
    base = None
    for e in events:
        if e["kind"] == "detect":
            base = e["base"]
            tick = case.tick_at_index(live_at(detect_index(e)), seg)
            optional = tick + DETECT_LATENCY > end_tick - 100 or (last_tick is not None and tick + DETECT_LATENCY > last_tick)
            if last_tick is not None and tick > last_tick:
                continue
            ids.append(case.expect_detect(context, seg.epoch, stream, e, loose=loose, optional=optional, **kw))
        elif e["kind"] == "end":
            tick = case.tick_at_index(live_at(end_index_written(e, base)), seg)
            if last_tick is not None and tick > last_tick:
                continue
            optional = tick + END_LATENCY > end_tick - 100 or (last_tick is not None and tick + END_LATENCY > last_tick)
            optional = optional or optional_ends
            extra = {"lag": 2, "index": 130} if loose else {}
            ids.append(case.expect_end(context, seg.epoch, stream, e, optional=optional, **extra))
    return ids


def state_at(events, index):
    """State code of a context run at a word index, from its window events."""
    state = tm.SEARCH
    for e in events:
        if e["kind"] == "window" and SYMBOL * e["window"] <= index:
            state = e["state"]
        if e["kind"] == "detect" and detect_index(e) <= index:
            state = tm.TRACK
        if e["kind"] == "end" and SYMBOL * (e["window"] + 1) <= index:
            state = tm.SEARCH
    return state


# The specification does not bound the time from the last accumulated dump to the report and
# the slot load. The estimate below sets where subtracted-stream contexts are expected to start,
# and their reports are compared within four symbols of it, which still tells a context that
# skipped the replayed words (eight symbols later).
LOAD_LATENCY = 650  # words from the last accumulated dump to the slot load and replay request
UPDATE_LATENCY = 12
GROUPS = -(-tm.SYMBOL_SAMPLES // NUM_CORR)
LOAD_SYMBOLS = 1 + GROUPS + 2 + tm.ACQUIRE_WINDOWS + 16 + -(-LOAD_LATENCY // SYMBOL)  # start to load, first sweep


def window_done(event):
    return dump_index(event["window"], min(event["base"] + NUM_CORR - 1, tm.SYMBOL_SAMPLES - 1))


def window_count(events, low, high, live_at=None):
    """Windows whose last dump falls between two live indices."""
    count = 0
    for e in events:
        if e["kind"] == "window":
            done = window_done(e)
            done = live_at(done) if live_at else done
            if ahead(done, low) >= 0 and ahead(done, high) < 0:
                count += 1
    return count


class Owner:
    """A context that loaded a slot: its events and the slot as the subtracted stream sees it."""

    def __init__(self, events, peak_mag_min, replay=None, first_index=None, live_at=None, ideal_end=False,
                 latency=LOAD_LATENCY):
        live_at = live_at or (lambda i: i)
        self.detect = next(e for e in events if e["kind"] == "detect" and e["peak_mag"] >= peak_mag_min)
        k = events.index(self.detect)
        self.fields = events[k + 1]["fields"]
        base = self.detect["base"]
        self.load = live_at(detect_index(self.detect)) + latency
        self.hold = (live_at(SYMBOL * (self.detect["sweep_window"] + 1)), None)
        updates = []
        self.end = None
        for e in events[k + 2:]:
            if e["kind"] == "phase_update":
                write = live_at(dump_index(e["window"], base + NUM_CORR - 8)) + UPDATE_LATENCY
                updates.append((write, e["fields"][18], e["fields"][19]))
            elif e["kind"] == "end":
                write = live_at(end_index_written(e, base)) + UPDATE_LATENCY
                self.end = (write, e["end_index"])
                self.hold = (self.hold[0], write)
                break
            elif e["kind"] == "detect":
                break
        if replay is None:
            self.replay = Replay(self.load, ((self.load - tm.REPLAY_DEPTH) % tm.WRAP) & ~3)
        else:
            self.replay = replay
        if first_index is None:
            first_index = self.replay.start
        self.slot = SlotTimeline(self.fields, self.load, first_index, updates, self.end, ideal_end)
        self.lag = self.detect["peak_lag"]

    def holds(self, live):
        return ahead(live, self.hold[0]) >= 0 and (self.hold[1] is None or ahead(live, self.hold[1]) < 0)


@dataclass
class Hold:
    first: int
    last: int
    lag: int

    def holds(self, live):
        return ahead(live, self.first) >= 0 and (self.last is None or ahead(live, self.last) < 0)


def holds_of(events, live_at=None):
    """Lags a context holds (accumulate to preamble end), in live indices."""
    live_at = live_at or (lambda i: i)
    out = []
    current = None
    for e in events:
        if e["kind"] == "detect":
            current = Hold(live_at(SYMBOL * (e["sweep_window"] + 1)), None, e["peak_lag"])
            out.append(current)
        elif e["kind"] == "end" and current is not None:
            current.last = live_at(SYMBOL * (e["window"] + 1))
            current = None
    return out


def excluder(owners, live_at):
    def excluded(window):
        live = live_at(SYMBOL * window)
        return [o.lag for o in owners if o.holds(live)]
    return excluded


# END RESTART

RESTART_DEPTH = 868  # words behind live
RESTART_LIMIT = 952
END_WRITE_LATE = 181  # latest E write, words of the owner's stream after E - 1
CIR_TAIL = 40  # words a context in detect may take past its CIR


class Restart(Replay):
    """Replay of an end restart. Every word it carries is formed with the slot fields of the restart,
    the partial first symbol included."""

    def live_index(self, sub):
        if -SYMBOL <= ahead(sub, self.start) < 0:
            return self.request
        return super().live_index(sub)


def restart_at(replay, write, end_index):
    """End restart made by an E written at a live index, or None while sub has not carried E - 8."""
    carried = replay.sub_index(write) if replay else write
    if ahead(carried, end_index - 8) < 0:
        return None
    start = (write - RESTART_DEPTH) & ~3
    owed = (carried + 1) & ~3
    if ahead(carried, write) < 0 and ahead(owed, start) < 0:
        start = owed
    limit = write - RESTART_LIMIT - write % 4
    if ahead(start, limit) < 0:
        start = limit
    return Restart(write, start % tm.WRAP)


def end_restart(owner, replay, live_at=None):
    """End restart at an owner's E write. The write may come up to 181 words after E - 1, and both
    ends of that range must agree on whether a restart happens."""
    live_at = live_at or (lambda i: i)
    write, end_index = owner.end
    restart = restart_at(replay, write, end_index)
    latest = restart_at(replay, live_at(end_index - 1) + END_WRITE_LATE, end_index)
    if (restart is None) != (latest is None):
        raise ValueError(f"end index {end_index}: sub reaches E - 8 within the E write latency")
    return restart


def restarts(events, replay, restart, end_index):
    """Whether a context on sub restarts, from its events and what sub carried at the restart."""
    carried = replay.sub_index(restart.request) if replay else restart.request
    held = None
    for e in events:
        if e["kind"] == "detect" and ahead(detect_index(e), carried) <= 0:
            held = e
        elif e["kind"] == "end" and held is not None and ahead(end_index_written(e, held["base"]), carried) <= 0:
            held = None
    if held is None:
        return ahead(carried, end_index - 8) >= 0
    cir_end = detect_index(held)
    if ahead(carried, cir_end) >= DETECT_LATENCY:
        return False
    if ahead(cir_end, end_index - 8) >= 0:
        return True
    if ahead(cir_end, end_index - 8 - CIR_TAIL) >= 0:
        raise ValueError(f"end index {end_index}: a CIR ends within {CIR_TAIL} words before E - 8")
    return False


def before_restart(events, replay, restart, end_index):
    """Events of a restarted context that complete before the restart. A detection whose CIR took
    E - 8 or later is abandoned."""
    carried = replay.sub_index(restart.request) if replay else restart.request
    out = []
    base = None
    for e in events:
        if e["kind"] == "detect":
            base = e["base"]
            done = detect_index(e)
            if ahead(done, end_index - 8) >= 0:
                break
        elif e["kind"] == "end":
            done = end_index_written(e, base)
        elif "window" in e:
            done = window_done(e) if e["kind"] == "window" else SYMBOL * e["window"]
        else:
            done = None
        if done is not None and ahead(done, carried) > 0:
            break
        out.append(e)
    return out


def restart_variants(restart, replay, end_index, live_at=None):
    """End restarts at the earliest E write and at the latest one plus the 16 cycles to the replay
    start, when their first replayed windows differ from the estimate's."""
    live_at = live_at or (lambda i: i)
    first = -(-restart.start // SYMBOL)
    out = []
    for write in (restart.request - UPDATE_LATENCY, live_at(end_index - 1) + END_WRITE_LATE + 15):
        other = restart_at(replay, write, end_index)
        if other is None:
            raise ValueError(f"end index {end_index}: no end restart at the E write latency")
        if -(-other.start // SYMBOL) != first:
            out.append(other)
    return out


def release_span(end_index, replay, restart):
    """Live indices of a slot release without the restart, and the earliest and latest with it. The
    restart replay's first word may come up to 170 core cycles after the request."""
    done = (end_index + 1024) % tm.WRAP
    before = replay.live_index(done) if replay else done
    if restart is None or ahead(before, restart.request) < 0:
        return before, before, before
    early = restart.live_index(done) - 16
    return before, early, early + 16 + 170 + END_WRITE_LATE


def holds_across(before, after, replay, restart):
    """Lags held by a context that restarts, before and after the restart, in live indices."""
    out = holds_of(before, replay.live_index if replay else None)
    for hold in out:
        if hold.last is None:
            hold.last = restart.request
    return out + holds_of(after, restart.live_index)


# SCENARIOS

def idle():
    case = Case("idle", "Idle: lanes clocked, every valid low, no context assigned, then markers lost on two lanes, "
                "then breaks at the largest lane skew: an INDEX write as a marker completes, a core reset and a lane "
                "reset released between the early lane's marker and the others', lane reset pulses between two "
                "core edges and short lane resets released as a late lane's marker passes, then a code write near "
                "a scheduler start and reports that wait in the top across a break", skews=SKEWED)
    case.startup(0x1000, {})
    case.read(CONTEXTS, 0)
    case.at(case.cursor + 100)
    case.mark("idle_start_ns")
    case.save(INDEX, 0)
    first = case.cursor - ACCESS_TICKS
    case.at(case.cursor + int(20 * TICKS_PER_US))
    second = case.cursor
    case.save(INDEX, 1)
    case.mark("idle_end_ns")
    case.emit(case.cursor, f"delta 0 1 ffffffff {second - first} 12")
    case.read(STATUS, 0x101, 0xF3FF01)
    case.read(CONTEXTS, 0)

    # Lanes 1 and 2 in turn lose a marker while aligned, which is a mismatch, and the next one,
    # which the other lanes hold. The held markers expire after W and the lanes align on the third
    # marker with no further break. Between the two losses every lane holds a marker that expires.
    for n, lane in enumerate((1, 2)):
        lost = case.next_marker(case.cursor + 10)
        case.losses.append((lane, lost))
        case.losses.append((lane, lost + MARKER_PERIOD))
        seg = case.break_segment(lost + 2 * MARKER_PERIOD, case.index(lost) + 1, case.segments[-1].epoch + 1)
        case.at(seg.word + 20)
        case.read(BREAKS, 0x01000000 | ((n + 1) << 16))
        case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
        case.read_index(tolerance=16)

    # Valid low up to here
    case.gap(0xF, 0, case.cursor)
    realign(case, {"lane": 0, "mismatch": 2, "index": 1})
    near_start(case)
    return case


# CODE WRITE NEAR A SCHEDULER START, REPORTS WAITING ACROSS A BREAK
# The part follows idle's last read in a new epoch, with every lane valid again. The CODE_POS write
# to context 1 has its first core edge this many edges after the one that puts context 0's detection
# word 0 on rpt_valid. The scheduler's start of context 1 then falls in cycle 2 of the write, after
# the write has reached the scheduler's copy of the register and before the context stores it, and
# still in cycle 1 with a report path one cycle longer.
CODE_WRITE_EDGE = 2
NEAR_LAG = 440  # strong packet; the weak one lies 12 lags after it, in the last group but one
NEAR_OTHER_LAG = 150


def near_start(case):
    strong = 450
    contexts = {
        0: dict(code=1, detect=100, accumulate=4, first_path=24, tap_gain=1024),
        1: dict(code=1, detect=62, accumulate=4, first_path=128),
        2: dict(code=1, detect=80, accumulate=4, first_path=24),
        3: dict(code=5, detect=50, accumulate=4, first_path=24),
    }
    case.at(case.cursor + 10)
    configs = {c: case.configure(c, **settings) for c, settings in contexts.items()}
    case.write(STRONG, strong)
    seg = case.set_index(0xF0000)
    case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
    case.read(BREAKS, case.index_writes << 24, 0xFF000000)
    t0 = seg.word + SYMBOL
    positive, _ = code_masks(1)
    case.write(context_register(1, CODE_POS), 0)
    weak_lag = NEAR_LAG + 12
    case.add(Packet(1, sample_for_lag(case, NEAR_LAG, t0 + 18 * SYMBOL), 8.0, ppm=4, preamble=100, seed=1))
    case.add(Packet(1, sample_for_lag(case, weak_lag, t0 + 18 * SYMBOL), 5.0, ppm=4, phase=0.3, preamble=110,
                    seed=2))
    case.add(Packet(5, sample_for_lag(case, NEAR_OTHER_LAG, t0), 4.5, ppm=-3, phase=0.6, preamble=76, sfd=False,
                    seed=3))
    horizon = t0 + 90 * SYMBOL
    case.synthesize(horizon + 200)

    # CODE WRITE NEAR THE SCHEDULER START
    # Context 3 reports first, with auto_sub off. Context 0 then loads slot 0, and the scheduler starts
    # context 1 on sub while the write of the code's +1 chips into its CODE_POS is under way.
    case.at(case.tick_for_phase(t0))
    start3 = case.command(3, START_LIVE)
    case.at(case.tick_for_phase(t0 + 10 * SYMBOL))
    start0 = case.command(0, START_LIVE)
    ev3 = run_live(case, configs[3], start3, horizon)
    check_lag(case, ev3, NEAR_OTHER_LAG, "context 3")
    ev0 = run_live(case, configs[0], start0, horizon)
    check_lag(case, ev0, NEAR_LAG, "context 0")
    owner0 = Owner(ev0, strong)
    replay = owner0.replay
    detect3 = case.tick_at_index(detect_index(events_of(ev3, "detect")[0]), seg)
    detect0 = case.tick_at_index(detect_index(owner0.detect), seg)
    if detect3 + DETECT_LATENCY + 2 * ACCESS_TICKS > detect0:
        raise ValueError(f"{case.name}: context 3's report may still wait when context 0 detects")
    case.at(detect3 + DETECT_LATENCY)
    case.write(CTRL, 0x21)
    case.ready(0, 1)
    case.emit(case.cursor, f"waitvalid {2 * DETECT_LATENCY} {CODE_WRITE_EDGE}")
    case.commands.append((-1, f"wr {context_register(1, CODE_POS):04x} {positive:08x}"))
    case.cursor = detect0 + DETECT_LATENCY

    last = replay.sub_index(case.index(horizon))
    sub = case.sub(seg, replay, [owner0.slot])
    ev1 = tm.run_context(configs[1], sub, replay.start, last, excluder([owner0], replay.live_index))
    check_lag(case, ev1, weak_lag, "context 1")
    held1 = holds_of(ev1, replay.live_index)
    detect1 = events_of(ev1, "detect")[0]
    if detect1["peak_mag"] >= strong:
        raise ValueError(f"{case.name}: context 1's detection would load slot 1")

    # Context 2 sweeps the weak packet's group two symbols after context 1 holds its lag. Without
    # that lag excluded it detects there, with the strong packet's peak in its CIR.
    group = weak_lag // NUM_CORR
    start2 = case.tick_for_phase(max(case.tick_at_index(held1[0].first, seg) + (2 - group) * SYMBOL, case.cursor))
    case.at(start2)
    case.command(2, START_LIVE)
    ev2 = run_live(case, configs[2], start2, horizon, excluded=excluder([owner0] + held1, lambda i: i))
    unheld = run_live(case, configs[2], start2, horizon, excluded=excluder([owner0], lambda i: i))
    check_lag(case, unheld, weak_lag, "context 2 without context 1's lag")
    if events_of(unheld, "detect")[0]["peak_mag"] < strong:
        raise ValueError(f"{case.name}: context 2's detection of context 1's lag would not load slot 1")
    if any(tm.circular_distance(e["peak_lag"], weak_lag) <= 4 for e in events_of(ev2, "detect")):
        raise ValueError(f"{case.name}: context 2 detects context 1's lag")
    late2 = case.tick_at_index(detect_index(events_of(unheld, "detect")[0]), seg) + DETECT_LATENCY
    case.at(late2)
    case.read(SLOTS, 0x00000001)

    # REPORTS WAITING IN THE TOP
    # rpt_ready has stayed low since context 0's detection, so the detection reports of contexts 0 and
    # 1 fill the link, and context 3's preamble end report waits in the top. Context 3 is retired, INDEX
    # is written, every context is started in the new epoch, and only then does the link take words.
    detect1_tick = case.tick_at_index(replay.live_index(detect_index(detect1)), seg)
    base3 = events_of(ev3, "detect")[0]["base"]
    end3 = case.tick_at_index(end_index_written(events_of(ev3, "end")[0], base3), seg)
    if end3 < detect1_tick + DETECT_LATENCY:
        raise ValueError(f"{case.name}: context 3's preamble end may come before context 1's detection report")
    case.at(max(end3 + END_LATENCY, case.cursor))
    retire3 = case.command(3, RETIRE)
    case.wait(10)
    old = seg
    seg = case.set_index(0x100000)
    broken = next(tick for tick, text in reversed(case.commands) if text.startswith(f"wr {INDEX:04x}")) + 3
    states = {}
    for c, events, stream in ((0, ev0, 0), (1, ev1, 1), (2, ev2, 0)):
        at = replay.sub_index(case.index(broken)) if stream else case.index(broken)
        states[c] = state_at(events, at)
    for c in range(4):
        case.command(c, START_LIVE)
    case.ready(1, 1)
    end = case.cursor + 100
    case.end(end)
    if end > horizon:
        raise ValueError(f"{case.name}: the case runs past the synthesized stream")

    ev0 = run_live(case, configs[0], start0, broken)
    ev1 = tm.run_context(configs[1], sub, replay.start, replay.sub_index(case.index(broken)),
                         excluder([owner0], replay.live_index))
    ev2 = run_live(case, configs[2], start2, broken, excluded=excluder([owner0] + held1, lambda i: i))
    ev3 = run_live(case, configs[3], start3, retire3)
    expect_context(case, 0, ev0, 0, end, old)
    expect_context(case, 1, ev1, 1, end, old, loose=True, live_at=replay.live_index)
    expect_context(case, 2, ev2, 0, end, old)
    reports3 = expect_context(case, 3, ev3, 0, end, old)
    if len(reports3) != 2 or case.expects[reports3[1]].split()[12] != "0":
        raise ValueError(f"{case.name}: context 3's preamble end report is not required")
    for c in range(3):
        mask = (1 << states[c]) | ((1 << tm.ACCUMULATE) if states[c] == tm.SEARCH else 0)
        case.expect_abort(c, old.epoch, int(c == 1), states[c], states=mask)
    case.notes.append(f"context 1 holds lag {held1[0].lag} from index {held1[0].first}; context 2 started at "
                      f"tick {start2} would detect it by tick {late2}")
    case.notes.append(f"context 3's preamble end written by tick {end3}, retired at tick {retire3}; break near "
                      f"tick {broken} with contexts 0 to 2 in states {states[0]}, {states[1]} and {states[2]}")


SWEEP_PROFILE = ((0.0, 0.6, 0.0), (1.7, 1.0, 0.15), (5.2, 0.5, 0.4), (11.4, 0.35, 0.7), (19.0, 0.25, 0.2),
                 (27.5, 0.2, 0.55), (32.0, 0.15, 0.9))
SWEEP_PATHS = {
    "single": ((0.0, 1.0, 0.1),),
    "half": ((0.5, 1.0, 0.1),),
    "echo": ((0.0, 0.5, 0.1), (12.0, 1.0, 0.35)),
    "faint": ((0.0, 0.14, 0.1), (5.0, 1.0, 0.4), (9.3, 0.4, 0.8)),
    "profile": SWEEP_PROFILE,
}


LATE_PEAK_FROM = 13  # windows after the first window of the sweep
LATE_PEAK_SYMBOLS = 17


def sweep_edges(rounds=2):
    case = Case("sweep_edges", "Sweep edges and circular first path: a path between two search groups, a single "
                "path at the 30th position of a group, a first path at lag 494 with its peak past lag 495, a first "
                "path 12 samples ahead of its peak, a faint first path, and code phases of one multipath profile",
                seed=11)
    code = 3
    configs = case.startup(0x4000, {c: dict(code=code, detect=70, first_path=24) for c in range(4)})
    seg = case.segments[-1]

    # Packets of one code overlap on the air, at lags at least 100 apart, so that a packet adds
    # nothing to another context's bank. Each context is started for its packet a window more than
    # a sweep after the previous one, and retired after its preamble end, so that every sweep runs
    # while the other packets on the air are held. The profile at lag 494 puts its first path
    # before the wrap of the bank and its peak after it.
    #
    # The half-sample path falls on lags 31 and 32, the last position of one group and the first
    # of the next, with nearly equal magnitudes. Lag 381 is the 30th position of its group. The
    # echo has its peak at a lag of 3 modulo 4, so that its first path uses the fourth sample of
    # every word, and a faint first path puts the threshold on a small rise, where the fraction
    # depends on every bit of the divisor. The second round runs on the subtracted stream, which
    # carries the live words unchanged while no slot is loaded.
    plan = [
        [("half", 31), ("profile", 150), ("profile", 270), ("single", 381)],
        [("profile", 494), ("echo", 99), ("profile", 230), ("faint", 351)],
    ][:rounds]
    slot, length = GROUPS + 2, 41
    period = 4 * slot
    origin = SYMBOL * (seg.index // SYMBOL + 3)
    runs = []
    for r, row in enumerate(plan):
        for c, (kind, lag) in enumerate(row):
            start_symbol = origin + SYMBOL * (period * r + slot * c)
            word = case.tick_at_index(start_symbol - SYMBOL, seg)
            p = case.add(Packet(code, sample_for_lag(case, lag, word), 8.0, paths=SWEEP_PATHS[kind],
                                phase=0.1 * c + 0.3 * r, preamble=length, sfd=False, seed=4 * r + c))
            runs.append((r, c, kind, lag, p, case.tick_at_index(start_symbol + 60, seg)))
            if (r, c) == (0, 3):
                # A stronger packet 5 lags later comes on after this sweep has passed its group and
                # leaves before the next context sweeps there, so the CIR peak of context 3 lies at
                # bank position 29, five places after the searched peak.
                first = start_symbol // SYMBOL + 1 + LATE_PEAK_FROM
                word = case.tick_at_index(SYMBOL * first, seg)
                case.add(Packet(code, sample_for_lag(case, lag + 5, word), 16.0, phase=0.6,
                                preamble=LATE_PEAK_SYMBOLS, sfd=False, seed=9))

    end = max(tick for *_, tick in runs) + SYMBOL * (length + 6)
    case.end(end)
    case.synthesize(end + 200)

    holds = []
    errors = []
    for r, c, kind, lag, p, tick in runs:
        case.at(max(case.cursor, tick))
        stream = 1 if r == 1 else 0
        start = case.command(c, START_SUB if stream else START_LIVE)
        stop = case.tick_at_index(SYMBOL * (case.index(start) // SYMBOL + length + 5), seg)
        held = list(holds)

        def excluded(window, held=held):
            return [h for first_window, last_window, h in held if first_window <= window <= last_window]

        events = run_live(case, configs[c], start, stop, excluded=excluded)
        detects = events_of(events, "detect")
        ends = events_of(events, "end")
        if len(detects) != 1 or len(ends) != 1:
            raise ValueError(f"sweep_edges: context {c} round {r}: {len(detects)} detections, {len(ends)} ends")
        e = detects[0]
        holds.append((e["sweep_window"] + 1, ends[0]["window"], e["peak_lag"]))
        t = tm.timestamp(e["first_symbol"], e["base"], e["fp_pos"], e["frac"])
        true = (4 * case.index(p.start // 4) + p.start % 4 + p.paths[0][0]) % 496
        error = (t - true + 248) % 496 - 248
        case.notes.append(f"context {c} {kind} path at lag {lag}{' on sub' if stream else ''}: first path "
                          f"{t % 496:.3f}, error {error:+.3f}")
        if abs(error) > 3:
            raise ValueError(f"sweep_edges: context {c} lag {lag} error {error:.2f}")
        if kind == "profile":
            errors.append(error)
        expect_context(case, c, events, stream, end, seg)
        case.emit(stop, f"wr {COMMAND:04x} {(RETIRE << 2) | c:08x}")
    case.notes.append(f"sweep first-path error spread {max(errors) - min(errors):.3f} samples over {len(errors)} phases")
    return case


def lag_in(case, packet, seg):
    """Code phase of a packet's first path in the index space of an epoch."""
    word = packet.start // 4
    return (4 * (seg.index + word - seg.word) + packet.start % 4 + round(packet.paths[0][0])) % tm.SYMBOL_SAMPLES


def check_lag(case, events, lag, what, tolerance=3):
    detects = events_of(events, "detect")
    if not detects or tm.circular_distance(detects[0]["peak_lag"], lag) > tolerance:
        found = [d["peak_lag"] for d in detects]
        raise ValueError(f"{case.name}: {what} finds lags {found}, not {lag}")


def workload():
    case = Case("workload", "Sustained workload: four contexts, both slots loaded, a replay, lanes at full rate",
                seed=21, sigma=1.0)
    strong = 1600
    contexts = {
        0: dict(code=1, detect=100, first_path=24),
        1: dict(code=2, detect=100, first_path=24),
        2: dict(code=1, detect=55, first_path=24),
        3: dict(code=2, detect=55, first_path=24),
    }
    configs = case.startup(0x20000, contexts, ctrl=0xC1, strong=strong)
    seg = case.segments[-1]
    t0 = seg.word + SYMBOL
    two_paths = ((0.0, 1.0, 0.0), (3.2, 0.4, 0.3))
    case.add(Packet(1, sample_for_lag(case, 100, t0), 8.0, paths=two_paths, ppm=10, preamble=1024, seed=1))
    case.add(Packet(2, sample_for_lag(case, 200, t0), 8.0, paths=two_paths, ppm=-7, phase=0.4, preamble=1024, seed=2))
    case.add(Packet(1, sample_for_lag(case, 300, t0), 4.5, ppm=3, phase=0.7, preamble=1024, seed=3))
    case.add(Packet(2, sample_for_lag(case, 420, t0), 4.5, ppm=-4, phase=0.2, preamble=1024, seed=4))
    horizon = t0 + SYMBOL * 268
    case.synthesize(horizon + 200)

    case.at(case.tick_for_phase(t0))
    start0 = case.command(0, START_LIVE)
    case.at(case.tick_for_phase(t0 + 4 * SYMBOL))
    start1 = case.command(1, START_LIVE)

    ev0 = run_live(case, configs[0], start0, horizon)
    ev1 = run_live(case, configs[1], start1, horizon)
    check_lag(case, ev0, 100, "context 0")
    check_lag(case, ev1, 200, "context 1")
    owner0 = Owner(ev0, strong)
    replay = owner0.replay
    load1 = case.index(case.tick_at_index(detect_index(events_of(ev1, "detect")[0]), seg)) + LOAD_LATENCY
    first1 = SYMBOL * -(-replay.sub_index(load1) // SYMBOL)
    owner1 = Owner(ev1, strong, replay=replay, first_index=first1)
    sub = case.sub(seg, replay, [owner0.slot, owner1.slot])
    last = replay.sub_index(case.index(horizon))

    ev2 = tm.run_context(configs[2], sub, replay.start, last, excluder([owner0], replay.live_index))
    check_lag(case, ev2, 300, "context 2")

    # context 3 starts behind slot 1, is retired and started again by software
    retire_tick = seg.word + (replay.caught_up - seg.index) - 2 * SYMBOL
    restart_tick = case.tick_for_phase(retire_tick + 2 * SYMBOL)
    ev3 = tm.run_context(configs[3], sub, replay.sub_index(owner1.load), replay.sub_index(case.index(retire_tick)),
                         excluder([owner1], replay.live_index))
    ev3b = tm.run_context(configs[3], sub, replay.sub_index(case.index(restart_tick)), last,
                          excluder([owner1], replay.live_index))
    check_lag(case, ev3, 420, "context 3")
    check_lag(case, ev3b, 420, "context 3 restarted")

    # measurement interval
    measure = case.tick_for_phase(case.tick_at_index(load1, seg) + 3 * SYMBOL)
    case.at(measure)
    case.mark("load_start_ns")
    case.read(STATUS, 0x70001 | (seg.epoch << 8), 0x07FF01)
    case.read(SLOTS, 0x0301, 0x0F0F)
    case.save(INDEX, 0)
    for c in range(4):
        case.save(context_register(c, WINDOWS), 10 + c)
    reads0 = {c: measure + ACCESS_TICKS * (3 + c) for c in range(4)}

    case.at(retire_tick - 40)
    case.mark("load_end_ns")
    case.at(retire_tick)
    case.command(3, RETIRE)
    case.at(restart_tick)
    case.command(3, START_SUB)
    case.save(INDEX, 4)
    case.save(context_register(3, WINDOWS), 14)
    restart_read = restart_tick + 2 * ACCESS_TICKS

    finish = measure + int(201 * TICKS_PER_US) + 4
    case.at(finish)
    case.save(INDEX, 1)
    for c in range(4):
        case.save(context_register(c, WINDOWS), 20 + c)
    reads1 = {c: finish + ACCESS_TICKS * (1 + c) for c in range(4)}
    case.emit(case.cursor, "figure 0 1 499000")
    words = case.index(finish) - case.index(measure)
    plans = [(0, ev0, None, 10, 0, 1), (1, ev1, None, 11, 0, 1), (2, ev2, replay.live_index, 12, 0, 2),
             (3, ev3b, replay.live_index, 14, 4, 2)]
    for c, events, live_at, first_var, index_var, tolerance in plans:
        low = case.index((restart_read if c == 3 else reads0[c]) + 5)
        high = case.index(reads1[c] + 5)
        count = window_count(events, low, high, live_at)
        span = (high - low) if c == 3 else words
        gaps = span // SYMBOL - count
        case.emit(case.cursor, f"rate {first_var} {20 + c} {index_var} 1 {gaps} {tolerance}")
        case.notes.append(f"context {c}: {count} windows over {span // SYMBOL} symbols of the interval")
    case.read(STATUS, 0x30001 | (seg.epoch << 8), 0x07FF01)
    case.read(SLOTS, 0x0301, 0x0F0F)
    case.read_at(case.tick_at_index(replay.caught_up, seg) + 2 * SYMBOL + 7, STATUS, 0x30001 | (seg.epoch << 8),
                 0x07FF01)
    end = case.cursor + 20
    if end > horizon:
        raise ValueError("workload: the measurement runs past the synthesized stream")
    case.end(end)

    expect_context(case, 0, ev0, 0, end, seg)
    expect_context(case, 1, ev1, 0, end, seg)
    expect_context(case, 2, ev2, 1, end, seg, loose=True, live_at=replay.live_index)
    expect_context(case, 3, ev3, 1, end, seg, loose=True, live_at=replay.live_index, last_tick=retire_tick)
    expect_context(case, 3, ev3b, 1, end, seg, loose=True, live_at=replay.live_index)
    case.notes.append(f"replay requested near index {replay.request} (symbol phase {replay.request % SYMBOL}), "
                      f"from {replay.start}, caught up near {replay.caught_up}")
    return case


def sub_owner(case, seg, cfg, replay, slots, first_index, last, strong, owners, iterations=12):
    """A context on the subtracted stream that loads a slot and then tracks with its own slot
    subtracted. Its slot depends on its own phase updates, so the run is repeated until the
    events settle."""
    live_at = replay.live_index
    events = tm.run_context(cfg, case.sub(seg, replay, slots), first_index, last, excluder(owners, live_at))
    own = None
    for _ in range(iterations):
        detect = next(e for e in events if e["kind"] == "detect" and e["peak_mag"] >= strong)
        load = live_at(detect_index(detect)) + LOAD_LATENCY
        first = SYMBOL * -(-replay.sub_index(load) // SYMBOL)
        own = Owner(events, strong, replay=replay, first_index=first, live_at=live_at)
        stream = case.sub(seg, replay, slots + [own.slot])
        owner = [None] * events_of(events, "detect").index(detect) + [{"stream_is_sub": True,
                                                                         "from_window": first // SYMBOL}]
        again = tm.run_context(cfg, stream, first_index, last, excluder(owners, live_at), owner)
        same = [(e["kind"], e.get("window"), e.get("end_index")) for e in again if e["kind"] in ("detect", "end")] == \
               [(e["kind"], e.get("window"), e.get("end_index")) for e in events if e["kind"] in ("detect", "end")]
        events = again
        if same:
            break
    return events, Owner(events, strong, replay=replay, first_index=own.slot.first_index, live_at=live_at)


TRACK_LAG = 90
TRACK_FIRST = 60
TRACK_LENGTH = 50
TRACK_SYMBOLS_BEFORE = 34


def carrier():
    case = Case("carrier", "Carrier offset with overlapping packets: a strong tag at +10 ppm, a second strong "
                "tag found on the subtracted stream, and a weak tag 10 dB below", seed=31, sigma=1.0)
    strong = 1000
    contexts = {
        0: dict(code=3, detect=100, first_path=24),
        1: dict(code=3, detect=35, accumulate=4, first_path=24),
        2: dict(code=3, detect=60, first_path=24),
    }
    configs = case.startup(0x30000, contexts, ctrl=0x41, strong=strong)
    seg = case.segments[-1]
    t0 = seg.word + SYMBOL
    case.add(Packet(3, sample_for_lag(case, 150, t0), 8.0, paths=((0.0, 1.0, 0.0), (2.6, 0.45, 0.35)), ppm=10,
                    preamble=100, seed=1))
    case.add(Packet(3, sample_for_lag(case, 330, t0), 5.5, ppm=-6, phase=0.3, preamble=104, seed=2))
    case.add(Packet(3, sample_for_lag(case, 20, t0), 2.5, ppm=4, phase=0.6, preamble=140, seed=3))
    case.add(Packet(5, sample_for_lag(case, TRACK_LAG, t0 + TRACK_FIRST * SYMBOL), 5.0, ppm=-2, phase=0.9,
                    preamble=TRACK_LENGTH, seed=4))
    end = t0 + SYMBOL * 124
    case.synthesize(end + 200)

    case.at(case.tick_for_phase(t0))
    start0 = case.command(0, START_LIVE)
    config3 = case.configure(3, code=5, detect=50, accumulate=4, first_path=48)
    ev0 = run_live(case, configs[0], start0, end)
    check_lag(case, ev0, 150, "context 0")
    owner0 = Owner(ev0, strong)
    replay = owner0.replay
    last = replay.sub_index(case.index(end))

    # context 2 starts at the replay, finds the second strong tag and owns slot 1 on sub
    ev2, owner2 = sub_owner(case, seg, configs[2], replay, [owner0.slot], replay.start, last, strong, [owner0])
    check_lag(case, ev2, 330, "context 2")

    # context 1 is started on sub at the load of slot 1, behind both slots
    sub = case.sub(seg, replay, [owner0.slot, owner2.slot])
    start1 = case.tick_at_index(owner2.load, seg)
    while not 40 <= replay.sub_index(case.index(start1)) % SYMBOL <= 84:
        start1 += 1
    case.emit(start1, f"wr {COMMAND:04x} {(START_SUB << 2) | 1:08x}")
    ev1 = tm.run_context(configs[1], sub, replay.sub_index(case.index(start1)), last,
                         excluder([owner0, owner2], replay.live_index))
    check_lag(case, ev1, 20, "context 1")

    # END RESTART
    # Slot 0's E comes while the load replay is still far behind it, so nothing restarts. Slot 1's
    # owner is on sub, so its E restarts the replay. Context 2 is in search after its own end and
    # restarts. Context 1's CIR ended before E - 8, so it reports as usual.
    if end_restart(owner0, replay) is not None:
        raise ValueError("carrier: slot 0's end index makes an end restart")
    probe = tm.run_context(configs[2], case.sub(seg, replay, [owner0.slot]), replay.start, last,
                           excluder([owner0], replay.live_index))
    probe_end = events_of(probe, "end")[0]
    ended2 = ev2
    if owner2.end is None:
        # The owner's track with its own slot subtracted can miss the end in the model, because the
        # replica's phase there rests on estimated update times. E is then taken at the packet's
        # preamble end, as context 2 sees it without its own slot.
        write = replay.live_index(end_index_written(probe_end, owner2.detect["base"])) + UPDATE_LATENCY
        owner2.end = owner2.slot.end = (write, probe_end["end_index"])
        owner2.hold = (owner2.hold[0], write)
        ended2 = ev2 + [dict(probe_end)]
    end1 = owner2.end[1]
    restart = end_restart(owner2, replay, replay.live_index)
    if restart is None or not restarts(ended2, replay, restart, end1):
        raise ValueError("carrier: context 2 is not restarted at slot 1's end index")
    if restarts(ev1, replay, restart, end1):
        raise ValueError("carrier: context 1 is restarted at slot 1's end index")
    before2 = before_restart(ev2, replay, restart, end1)
    held1 = holds_of(ev1, replay.live_index)
    after2 = tm.run_context(configs[2], case.sub(seg, restart, [owner0.slot, owner2.slot]), restart.start,
                            restart.sub_index(case.index(end)), excluder([owner0] + held1, restart.live_index))
    cir1 = detect_index(events_of(ev1, "detect")[0])
    case.notes.append(f"slot 1 end index {end1}, end restart at live index {restart.request} from {restart.start}; "
                      f"context 1's CIR ended {ahead(end1 - 8, cir1)} words before E - 8")

    # CONTEXT IN TRACK
    # Context 3 follows a code 5 packet on sub and tracks it across the end restart, so it goes on.
    # It takes the old replay's words up to the last one carried at the restart, then only newer
    # words from the restart replay, and ends its preamble on those.
    carried = replay.sub_index(restart.request)
    target3 = SYMBOL * (restart.start // SYMBOL - TRACK_SYMBOLS_BEFORE)
    start3 = start0 + ACCESS_TICKS * 8
    while not (ahead(replay.sub_index(case.index(start3)), target3) >= 0
               and 40 <= replay.sub_index(case.index(start3)) % SYMBOL <= 84):
        start3 += 1
    first3 = replay.sub_index(case.index(start3))
    old_sub = case.sub(seg, replay, [owner0.slot, owner2.slot])
    new_sub = case.sub(seg, restart, [owner0.slot, owner2.slot])

    def tracked(index):
        return old_sub.word(index) if ahead(index, carried) <= 0 else new_sub.word(index)

    ev3 = tm.run_context(config3, tm.Stream(tracked), first3, restart.sub_index(case.index(end)))
    check_lag(case, ev3, TRACK_LAG, "context 3")
    ends3 = events_of(ev3, "end")
    if restarts(ev3, replay, restart, end1) or not ends3 or ahead(ends3[0]["end_index"], carried + 2 * SYMBOL) < 0:
        raise ValueError("carrier: context 3 does not track across the end restart")
    if events_of(ev3, "detect")[0]["peak_mag"] >= strong:
        raise ValueError("carrier: context 3's detection would load a slot")
    case.emit(start3, f"wr {COMMAND:04x} {(START_SUB << 2) | 3:08x}")

    def live_at3(index):
        return replay.live_index(index) if ahead(index, carried) <= 0 else restart.live_index(index)

    tracking = expect_context(case, 3, ev3, 1, end, seg, loose=True, live_at=live_at3)
    if len(tracking) != 2 or case.expects[tracking[1]].split()[12] != "0":
        raise ValueError("carrier: context 3's preamble end is not required")
    case.notes.append(f"context 3 on sub from index {first3} (tick {start3}), tracks across the restart and ends "
                      f"its preamble at {ends3[0]['end_index']}, {ahead(ends3[0]['end_index'], carried)} words after "
                      f"the last word carried at the restart")

    ev0 = run_live(case, configs[0], start0, end,
                   excluded=excluder([owner2] + held1 + holds_of(after2, restart.live_index), lambda i: i))
    expect_context(case, 0, ev0, 0, end, seg)
    # The owner on sub must keep its packet after the load. When its preamble end comes depends on
    # when each phase update reaches the replica, which the specification leaves open, so the end
    # report may come late or not at all, but never early.
    expect_context(case, 2, before2, 1, end, seg, loose=True, live_at=replay.live_index, optional_ends=True)
    expect_context(case, 2, after2, 1, end, seg, loose=True, live_at=restart.live_index)
    expect_context(case, 1, ev1, 1, end, seg, loose=True, live_at=replay.live_index)
    late = 20 * SYMBOL
    true_end = probe_end["end_index"]
    if not events_of(before2, "end"):
        case.expect(2, tm.pack_end(2, seg.epoch, 1, 330, true_end + late), optional=True, lag=4, index=late + 130)

    # SLOT READS
    # Both slots stay loaded past E + 1024 until the restart replay has carried that word.
    case.at(case.tick_at_index(owner2.load, seg) + 300)
    case.read(SLOTS, 0x0501, 0x0707)
    case.read(CONTEXTS, 0x0880, 0x0888)
    unchanged0, early0, late0 = release_span(owner0.end[1], replay, restart)
    unchanged1, early1, late1 = release_span(end1, replay, restart)
    if ahead(early0, unchanged0) < 100 or ahead(early1, unchanged1) < 100:
        raise ValueError("carrier: the restart delays a slot release by less than 100 words")
    case.at(case.tick_at_index((unchanged0 + early0) // 2, seg))
    case.read(SLOTS, 0x0009, 0x000F)
    case.at(case.tick_at_index((unchanged1 + early1) // 2, seg))
    case.read(SLOTS, 0x0D00, 0x0F00)
    case.at(case.tick_at_index(max(late0, late1), seg) + 100)
    case.read(SLOTS, 0x0000, 0x0101)
    if case.cursor > end - 100:
        raise ValueError("carrier: the slot reads run past the end of the case")
    case.notes.append(f"replay requested near index {replay.request} (symbol phase {replay.request % SYMBOL}), "
                      f"from {replay.start}; slot 0 released at {unchanged0} without the restart and from {early0} "
                      f"to {late0} with it, slot 1 at {unchanged1}, and from {early1} to {late1}")
    own_replay(case, end)
    return case


# OWNER ON ITS OWN REPLAY
# Context 3 is started on sub while no slot is loaded, so it takes the live words, and its own load
# starts the replay. From then on it takes only words newer than the last one it took, and these
# carry its own replica. The track window under way at the load is derotated after the load, so its
# dump at kP already gets K * a_t added back. The estimated load may be some hundred words off, so
# the end must come out the same over a spread of load times. The loop is held (LOOP 0xFF), so
# that the replica does not depend on when the phase updates arrive.
OWN_REPLAY_LAG = 199
OWN_REPLAY_STRONG = 600
OWN_REPLAY_TAIL = 3  # track windows from the one under way at the estimated load to the packet's end
LOAD_SPREAD = range(-300, 301, 50)  # words around the estimated load


def own_replay_owner(case, seg, cfg, first_index, last, latency=LOAD_LATENCY, iterations=12):
    """A context on sub whose own load starts the replay. Returns its events, the owner, the map
    from the index of a word it takes to the live index at that time, and the first window that
    gets the add-back."""
    live = case.live(seg)
    events = tm.run_context(cfg, live, first_index, last)
    for _ in range(iterations):
        detect = next(e for e in events if e["kind"] == "detect" and e["peak_mag"] >= OWN_REPLAY_STRONG)
        load = detect_index(detect) + latency
        replay = Replay(load, ((load - tm.REPLAY_DEPTH) % tm.WRAP) & ~3)

        def live_at(index, load=load, replay=replay):
            return index if ahead(index, load) <= 0 else replay.live_index(index)

        owner = Owner(events, OWN_REPLAY_STRONG, replay=replay, live_at=live_at, latency=latency)
        sub = case.sub(seg, replay, [owner.slot])

        def taken(index, load=load, sub=sub):
            return live.word(index) if ahead(index, load) <= 0 else sub.word(index)

        # The window under way at the load is derotated after it, so the add-back starts with the
        # first window whose dump at kP completes after the load.
        owned = (ahead(load, dump_index(0, detect["base"] + cfg.peak_position)) // SYMBOL + 1) % tm.SYMBOL_WRAP
        ownership = [None] * events_of(events, "detect").index(detect) + [{"stream_is_sub": True,
                                                                           "from_window": owned}]
        again = tm.run_context(cfg, tm.Stream(taken), first_index, last, owner=ownership)
        same = [(e["kind"], e.get("window"), e.get("end_index")) for e in again if e["kind"] in ("detect", "end")] == \
               [(e["kind"], e.get("window"), e.get("end_index")) for e in events if e["kind"] in ("detect", "end")]
        events = again
        if same:
            break
    owner = Owner(events, OWN_REPLAY_STRONG, replay=replay, live_at=live_at, latency=latency)
    return events, owner, live_at, owned


def own_replay(case, after):
    # Every context is retired, and the INDEX write ends the restart replay and releases both slots.
    case.at(after)
    for c in range(4):
        case.command(c, RETIRE)
    config = case.configure(3, code=6, detect=80, accumulate=8, tap_gain=492, loop=0xFF)
    case.write(STRONG, OWN_REPLAY_STRONG)
    case.write(CTRL, 0x01)
    seg = case.set_index(0x40000)
    start = case.tick_for_phase(case.cursor)
    packet = case.add(Packet(6, sample_for_lag(case, OWN_REPLAY_LAG, seg.word, seg), 6.25, preamble=200, sfd=False,
                             seed=5))
    horizon = start + 70 * SYMBOL
    case.synthesize(horizon + 200)
    first = case.index(start)
    events, owner, live_at, owned = own_replay_owner(case, seg, config, first, case.index(horizon))
    check_lag(case, events, OWN_REPLAY_LAG, "context 3")

    # The preamble ends a few windows after the one under way at the load.
    packet.preamble = owned + OWN_REPLAY_TAIL - first_window(case, packet, seg)
    case.synthesize(horizon + 200)
    events, owner, live_at, owned = own_replay_owner(case, seg, config, first, case.index(horizon))
    detects, ends = events_of(events, "detect"), events_of(events, "end")
    if not ends or ends[0]["window"] != owned + OWN_REPLAY_TAIL:
        raise ValueError(f"{case.name}: context 3's preamble does not end with its packet")
    track = [e for e in events if e["kind"] == "window" and e["state"] == tm.TRACK]
    straddled = next(e for e in track if e["window"] == owned)
    end_event = ends[0]
    base = detects[0]["base"]
    done = case.tick_at_index(live_at(end_index_written(end_event, base)), seg) + END_LATENCY + SYMBOL
    last = owner.replay.sub_index(case.index(done))
    events, owner, live_at, owned = own_replay_owner(case, seg, config, first, last)
    if [e for e in events if e["kind"] in ("detect", "end")] != detects[:1] + ends[:1]:
        raise ValueError(f"{case.name}: context 3 reports more than its detection and preamble end")
    for shift in LOAD_SPREAD:
        other = own_replay_owner(case, seg, config, first, last, latency=LOAD_LATENCY + shift)[0]
        if [e for e in other if e["kind"] in ("detect", "end")] != detects[:1] + ends[:1]:
            raise ValueError(f"{case.name}: a load {shift} words from the estimate moves context 3's reports")

    case.at(start)
    case.command(3, START_SUB)
    case.expect_detect(3, seg.epoch, 1, detects[0])
    case.expect_end(3, seg.epoch, 1, end_event, lag=2, index=130)
    # Slot 0 holds no end index until the end window has been correlated.
    case.at(case.tick_at_index(live_at(end_event["end_index"]), seg) - ACCESS_TICKS)
    case.read(SLOTS, 0x0007, 0x010F)
    case.end(done)
    case.notes.append(f"context 3 on its own replay from {owner.replay.start} (load near {owner.load}), window "
                      f"{owned} under way at the load with I {straddled['z'][0]} against {track[0]['z'][0]} in the "
                      f"first track window, preamble end at {end_event['end_index']}")


# The strong packet's lag sets where E lies in its symbol. At lag 180 the end restart's first word
# stays inside one symbol for every allowed E write time, and the strong packet's group in the
# restarted sweep comes after E, where no residual of it is left.
STRONG_LAG = 180

# A code 2 packet at lag 460 lies in the last groups of a code 1 sweep, and its cross-correlation
# stays below the weak context's threshold. The third strong packet comes on 8 symbols after the
# first one's preamble, because its cross-correlation with codes 1 and 2 passes both thresholds
# while context 3 or the restarted weak context is still searching.
DETECTING_LAG = 460
THIRD_DELAY = 8


def slot_release_at(early_gain):
    case = Case("slot_release", "Slot release: a strong packet, a weak one 30 symbols later, a second strong "
                "packet in slot 1, a context in detect on sub at slot 0's end restart, and a third strong packet "
                "that gets the released slot", seed=41, sigma=1.0)
    strong = 1500
    contexts = {
        0: dict(code=1, detect=100, first_path=24),
        1: dict(code=3, detect=100, first_path=24),
        2: dict(code=1, detect=50, accumulate=4, first_path=12),
        3: dict(code=2, detect=45, accumulate=4, first_path=24),
    }
    configs = case.startup(0x50000, contexts, ctrl=0x01, strong=strong)
    seg = case.segments[-1]
    t0 = seg.word + SYMBOL
    strong_length = 170
    weak_paths = ((0.0, 1.0, 0.0), (-5.0, early_gain, 0.3))
    case.add(Packet(1, sample_for_lag(case, STRONG_LAG, t0), 8.0, ppm=10, preamble=strong_length, seed=1))
    case.add(Packet(1, sample_for_lag(case, STRONG_LAG + 20, t0 + 30 * SYMBOL), 3.5, paths=weak_paths,
                    ppm=-3, phase=0.5, preamble=200, seed=2))
    case.add(Packet(3, sample_for_lag(case, 250, t0 + 10 * SYMBOL), 8.0, ppm=-5, phase=0.2, preamble=400, seed=3))
    case.add(Packet(8, sample_for_lag(case, 380, t0 + (strong_length + THIRD_DELAY) * SYMBOL), 8.0, ppm=2,
                    phase=0.8, preamble=200, seed=4))
    case.add(Packet(2, sample_for_lag(case, DETECTING_LAG, t0 + (strong_length - 60) * SYMBOL), 3.0, ppm=-4,
                    phase=0.1, preamble=200, seed=5))
    end = t0 + SYMBOL * (strong_length + 50)
    case.end(end)
    case.synthesize(end + 200)

    case.at(case.tick_for_phase(t0))
    start0 = case.command(0, START_LIVE)
    case.at(case.tick_for_phase(t0 + 12 * SYMBOL))
    start1 = case.command(1, START_LIVE)
    ev0 = run_live(case, configs[0], start0, end)
    ev1 = run_live(case, configs[1], start1, end)
    check_lag(case, ev0, STRONG_LAG, "context 0")
    check_lag(case, ev1, 250, "context 1")
    owner0 = Owner(ev0, strong, ideal_end=True)
    owner0_late = Owner(ev0, strong)
    replay = owner0.replay
    load1 = case.index(case.tick_at_index(detect_index(events_of(ev1, "detect")[0]), seg)) + LOAD_LATENCY
    first1 = SYMBOL * -(-replay.sub_index(load1) // SYMBOL)
    owner1 = Owner(ev1, strong, replay=replay, first_index=first1)
    if owner0.end is None:
        raise ValueError("slot_release: strong packet has no preamble end")
    if ahead(owner0.end[1], replay.caught_up + 2 * SYMBOL) < 0:
        raise ValueError("slot_release: the replay has not caught up two symbols before the end index")
    restart = end_restart(owner0, replay)
    if restart is None:
        raise ValueError("slot_release: the end index makes no end restart")
    unchanged, released_early, released = release_span(owner0.end[1], replay, restart)

    # WEAK CONTEXT BEFORE THE RESTART
    # Started on sub so that its last accumulated window holds the end index E, so the end restart
    # finds it in accumulate. Without the restart it would report from that CIR, with the strong
    # packet inverted on its noise positions where the slot stops only when E is written.
    last = replay.sub_index(case.index(end))
    end_symbol = owner0.end[1] // SYMBOL
    target = case.tick_at_index(owner0.end[1], seg) - 24 * SYMBOL
    for _ in range(40):
        start2 = case.tick_for_phase(target)
        first2 = replay.sub_index(case.index(start2))
        ev2 = tm.run_context(configs[2], case.sub(seg, replay, [owner0.slot, owner1.slot]), first2, last,
                             excluder([owner0, owner1], replay.live_index))
        check_lag(case, ev2, STRONG_LAG + 20, "context 2")
        if events_of(ev2, "detect")[0]["window"] >= end_symbol:
            break
        target += SYMBOL // 2
    case.at(start2)
    case.command(2, START_SUB)
    if not restarts(ev2, replay, restart, owner0.end[1]):
        raise ValueError("slot_release: the weak context is not restarted")
    stopped_late = tm.run_context(configs[2], case.sub(seg, replay, [owner0_late.slot, owner1.slot]), first2, last,
                                  excluder([owner0, owner1], replay.live_index))
    exact, late = events_of(ev2, "detect")[0], events_of(stopped_late, "detect")[0]
    times = [tm.timestamp(e["first_symbol"], e["base"], e["fp_pos"], e["frac"]) for e in (exact, late)]
    early = tm.magnitude(exact["cir"][(STRONG_LAG + 15 - exact["base"]) % tm.SYMBOL_SAMPLES])
    case.early = (early, exact["thr"], late["thr"], times[1] - times[0])
    case.notes.append(f"without the end restart the weak first path is {times[0]:.3f} with a slot that stops at "
                      f"E and {times[1]:.3f} with a slot stopped when E is written (symbol {late['first_symbol']}); "
                      f"first path magnitude {early} against thresholds {exact['thr']} and {late['thr']}")

    # CONTEXT IN DETECT AT THE RESTART
    # Context 3 follows a code 2 packet on sub, and its CIR ends 100 to 250 words before E - 8, so
    # it must report as usual. Its first-path search then still runs at slot 0's end restart,
    # while slot 1 holds no end index.
    threshold = owner0.end[1] - 8
    target = case.tick_at_index(owner0.end[1], seg) - 28 * SYMBOL
    cir3 = None
    for _ in range(40):
        start3 = case.tick_for_phase(target)
        if abs(start3 - start2) >= 2 * ACCESS_TICKS:
            first3 = replay.sub_index(case.index(start3))
            ev3 = tm.run_context(configs[3], case.sub(seg, replay, [owner0.slot, owner1.slot]), first3, last)
            check_lag(case, ev3, DETECTING_LAG, "context 3")
            cir3 = detect_index(events_of(ev3, "detect")[0])
            if ahead(threshold, cir3) <= 250:
                break
        target += SYMBOL // 4
    if cir3 is None or not 100 <= ahead(threshold, cir3) <= 250:
        raise ValueError(f"slot_release: context 3's CIR ends {ahead(threshold, cir3)} words before E - 8")
    for write in (restart.request - UPDATE_LATENCY, owner0.end[1] - 1 + END_WRITE_LATE + 15):
        if restarts(ev3, replay, restart_at(replay, write, owner0.end[1]), owner0.end[1]):
            raise ValueError("slot_release: context 3 is restarted at slot 0's end index")
    if events_of(ev3, "end") or events_of(ev3, "detect")[0]["peak_mag"] >= strong:
        raise ValueError("slot_release: context 3's packet ends or loads a slot within the case")
    case.emit(start3, f"wr {COMMAND:04x} {(START_SUB << 2) | 3:08x}")
    case.notes.append(f"context 3 on sub from index {first3} (tick {start3}), CIR ended "
                      f"{ahead(threshold, cir3)} words before E - 8")

    # THIRD STRONG PACKET
    # Context 0 takes it once retired, on code 8. Its slot load comes at least two symbols after the
    # latest release that the restart gives.
    latest_write = owner0.end[1] - 1 + END_WRITE_LATE
    retire0 = case.tick_at_index(latest_write, seg) + 25
    pos8, neg8 = code_masks(8)
    config8 = tm.ContextConfig.from_registers(pos8, neg8, 100, 16, 24, 256, 0x31, NUM_CORR)
    start8 = case.tick_for_phase(retire0 + 6 * ACCESS_TICKS)
    ev8 = run_live(case, config8, start8, end)
    check_lag(case, ev8, 380, "context 0 on code 8")
    load3 = detect_index(events_of(ev8, "detect")[0]) + LOAD_LATENCY
    if ahead(load3, released + 2 * SYMBOL) < 0:
        raise ValueError("slot_release: the third load comes before slot 0's release")
    if case.tick_at_index(load3, seg) + 300 + 2 * ACCESS_TICKS > end:
        raise ValueError("slot_release: the third load comes too late for the case")
    if ahead(restart.caught_up, load3) < 0:
        raise ValueError("slot_release: the restart replay has caught up before the third load")
    first8 = SYMBOL * -(-restart.sub_index(load3) // SYMBOL)
    owner3 = Owner(ev8, strong, replay=restart, first_index=first8)

    # WEAK CONTEXT AFTER THE RESTART
    # It searches again from the restart replay's first word. The replica of slot 0 is zero from E on,
    # and its new CIR lies after the release, on the clean stream, so its first path must be the
    # exact-stop one.
    slots = [owner0.slot, owner1.slot, owner3.slot]
    after2 = tm.run_context(configs[2], case.sub(seg, restart, slots), restart.start,
                            restart.sub_index(case.index(end)), excluder([owner0, owner1], restart.live_index))
    check_lag(case, after2, STRONG_LAG + 20, "restarted context 2")
    before2 = before_restart(ev2, replay, restart, owner0.end[1])
    redo = events_of(after2, "detect")[0]
    redo_time = tm.timestamp(redo["first_symbol"], redo["base"], redo["fp_pos"], redo["frac"])

    # The restart replay may start on either side of a symbol boundary, so the restarted context's
    # windows move by one. Both outcomes must lie within the tolerances of its expectation.
    for other in restart_variants(restart, replay, owner0.end[1]):
        moved = tm.run_context(configs[2], case.sub(seg, other, slots), other.start,
                               other.sub_index(case.index(end)), excluder([owner0, owner1], other.live_index))
        check_lag(case, moved, STRONG_LAG + 20, "restarted context 2, other window")
        alt = events_of(moved, "detect")[0]
        alt_time = tm.timestamp(alt["first_symbol"], alt["base"], alt["fp_pos"], alt["frac"])
        case.notes.append(f"restart from {other.start}: weak first path {alt_time:.3f}, peak_mag {alt['peak_mag']}, "
                          f"noise {alt['noise']}")
        if abs(alt_time - tm.SYMBOL_SAMPLES * (alt["first_symbol"] - redo["first_symbol"]) - redo_time) > 1.0 \
                or abs(alt["peak_mag"] - redo["peak_mag"]) > 0.1 * redo["peak_mag"]:
            raise ValueError("slot_release: the restarted weak report depends on the restart's first window")
    inside = [t - tm.SYMBOL_SAMPLES * e["first_symbol"] for t, e in ((redo_time, redo), (times[0], exact))]
    if abs(inside[0] - inside[1]) > 1.0:
        raise ValueError(f"slot_release: restarted first path {inside[0]:.3f} is not the exact-stop one "
                         f"{inside[1]:.3f}")
    case.notes.append(f"end restart at live index {restart.request} from {restart.start}; weak context restarted, "
                      f"first path {redo_time:.3f} at symbol {redo['first_symbol']} ({inside[0]:.3f} in its symbol "
                      f"against {inside[1]:.3f} with the exact stop), "
                      f"{redo['first_symbol'] - late['first_symbol']} symbols after the report without restart")

    # RETIRE OF THE FORMER OWNER
    # Context 0 is retired after the latest E write that the specification allows, while the
    # restart replay still needs slot 0's replica for the words before E, so the slot must stay.
    ev0 = run_live(case, configs[0], start0, end,
                   excluded=excluder(holds_across(before2, after2, replay, restart), lambda i: i))
    expect_context(case, 0, ev0, 0, end, seg, last_tick=retire0)
    expect_context(case, 1, ev1, 0, end, seg)
    expect_context(case, 2, before2, 1, end, seg, loose=True, live_at=replay.live_index)
    weak = expect_context(case, 2, after2, 1, end, seg, loose=True, live_at=restart.live_index)
    if case.expects[weak[0]].split()[12] != "0":
        raise ValueError("slot_release: the weak detection is too close to the end to be required")
    expect_context(case, 3, ev3, 1, end, seg, loose=True, live_at=replay.live_index)
    expect_context(case, 0, ev8, 0, end, seg)

    # RESTARTED CONTEXT
    # It searches on sub from the restart on, and its window count goes on from the windows it
    # dumped before. Its first window on the replayed words ends at least 190 cycles after the
    # restart, later than these reads.
    case.at(retire0)
    case.command(0, RETIRE)
    earliest = restart.request - UPDATE_LATENCY
    counts = [window_count(ev2, first2, replay.sub_index(live)) for live in (earliest, latest_write + 16)]
    if ahead(restart.sub_index(case.index(case.cursor + 2 * ACCESS_TICKS)), restart.start + 190) >= 0:
        raise ValueError("slot_release: the window count is read after the restarted context's first window")
    case.read(context_register(2, STATE), 0x9, 0xF)
    case.read(context_register(2, WINDOWS), (counts[0] + counts[1]) // 2, 0xFFFF,
              tolerance=(counts[1] - counts[0] + 1) // 2 + 1)

    # SLOT READS
    # Slot 0 stays loaded after its owner's retire and past E + 1024, until the restart replay has
    # carried that word.
    case.read(SLOTS, 0x0309, 0x070F)
    case.notes.append(f"context 0 retired at tick {retire0}; context 2 dumped {counts[0]} to {counts[1]} windows "
                      f"before the restart")
    case.write(context_register(0, CODE_POS), pos8)
    case.write(context_register(0, CODE_NEG), neg8)
    case.at(start8)
    case.command(0, START_LIVE)
    case.at(case.tick_at_index((unchanged + released_early) // 2, seg))
    case.read(SLOTS, 0x0309, 0x070F)
    case.at(case.tick_at_index(released, seg) + 100)
    case.read(SLOTS, 0x0300, 0x0701)
    case.at(case.tick_at_index(load3, seg) + 300)
    case.read(SLOTS, 0x0301, 0x0707)
    case.notes.append(f"replay requested near index {replay.request} (symbol phase {replay.request % SYMBOL}), "
                      f"caught up near {replay.caught_up}; slot 0 end index {owner0.end[1]}, released at "
                      f"{unchanged} without the restart and from {released_early} to {released} with it, "
                      f"loaded again near {load3}")
    return case


def slot_release():
    # The weak packet's first path lies 5 samples ahead of its main path. Its gain is set so that
    # its CIR magnitude lies midway, on a log scale, between the thresholds with and without the
    # inverted strong packet, so that a late stop moves the reported first path by 3 samples or
    # more, twice the tolerance of the subtracted stream.
    gain = 0.65
    for _ in range(3):
        case = slot_release_at(gain)
        early, low, high, moved = case.early
        if low * 1.15 <= early <= high / 1.15 and abs(moved) >= 3:
            return case
        gain = round(gain * math.sqrt(low * high) / early, 3)
    raise ValueError(f"slot_release: first path magnitude {early} not between thresholds {low} and {high}")


def valid_gap():
    case = Case("valid_gap", "Valid gap of known length between two blinks, a lane reset in mid-packet, then "
                "preamble ends in the first track window, one of them before a slot load, and a slot load that meets "
                "an end restart of its context", seed=51, sigma=1.0)
    contexts = {0: dict(code=8, detect=100, accumulate=4, first_path=24)}
    configs = case.startup(0x60000, contexts)
    seg = case.segments[-1]
    t0 = seg.word + SYMBOL
    paths = ((0.0, 1.0, 0.0), (4.4, 0.5, 0.6))
    first = case.add(Packet(8, sample_for_lag(case, 250, t0), 7.0, paths=paths, ppm=1, preamble=36, sfd=False,
                            seed=1))
    gap_first, gap_last = t0 + 40 * SYMBOL + 17, t0 + 50 * SYMBOL + 90
    case.gap(0xF, gap_first, gap_last)
    elapsed = 52 * tm.SYMBOL_SAMPLES + 37
    second = case.add(Packet(8, first.start + elapsed, 7.0, paths=paths, ppm=1, phase=0.25, preamble=36, sfd=False,
                             seed=2))
    third = case.add(Packet(8, second.start + 38 * tm.SYMBOL_SAMPLES + 101, 7.0, paths=paths, ppm=1, phase=0.5,
                            preamble=64, seed=3))
    end = third.start // 4 + 30 * SYMBOL
    case.synthesize(end + 200)

    case.at(case.tick_for_phase(t0))
    start0 = case.command(0, START_LIVE)
    full = run_live(case, configs[0], start0, end)
    third_detect = [d for d in events_of(full, "detect") if d["peak_mag"] > 125][2]
    reset_tick = case.tick_at_index(SYMBOL * (third_detect["window"] - 3) + 60, seg)
    ev0 = run_live(case, configs[0], start0, reset_tick)
    detects = [d for d in events_of(ev0, "detect") if d["peak_mag"] > 125]
    if len(detects) != 2:
        raise ValueError(f"valid_gap: {len(detects)} blink detections before the reset")
    t1, t2 = (tm.timestamp(d["first_symbol"], d["base"], d["fp_pos"], d["frac"]) for d in detects)
    # the reported first path lies in the first accumulated symbol, so the two times differ by
    # the elapsed time plus whole symbols
    slip = (t2 - t1 - elapsed + 248) % tm.SYMBOL_SAMPLES - 248
    case.notes.append(f"blinks {elapsed} samples apart, first paths {t2 - t1:.3f} apart ({slip:+.3f} off whole symbols)")
    if abs(slip) > 0.5:
        raise ValueError("valid_gap: first paths do not differ by the elapsed time")
    expect_context(case, 0, ev0, 0, end, seg)
    state = state_at(ev0, case.index(reset_tick))
    if state != tm.ACCUMULATE:
        raise ValueError(f"valid_gap: context 0 is in state {state} at the reset")

    # lane reset in mid-packet
    case.at(reset_tick)
    release = case.lane_reset(1, 20, ("rd", BREAKS, 0x01000001, 0xFFFFFFFF, 0, 0))
    case.expect_abort(0, seg.epoch, 0, state)
    realigned = case.next_marker(release + 4)
    last = case.index(reset_tick + 3)
    after = case.break_segment(realigned, last + 1, seg.epoch + 1)
    case.at(realigned + 20)
    case.read(STATUS, 0x1 | (after.epoch << 8), 0xFF01)
    case.read_index(tolerance=16)
    case.read(CONTEXTS, 0, 0xFFFF)
    case.wait(2 * SYMBOL)
    case.read_index(tolerance=16)
    after = first_track(case)
    load_in_restart(case, after)
    return case


# PREAMBLE END IN THE FIRST TRACK WINDOW
# Context 0's first track window is invalid, so that its dump at kP is exactly zero. Context 1's
# strong packet ends with its last accumulated window, so that the first track window holds noise
# with a negative I part and the preamble ends before the detection loads slot 0. Context 2, which
# the scheduler starts on sub, has the strong packet's code, and a replica that went on past E
# would show it the strong packet inverted.
FIRST_TRACK_STRONG = 375
FIRST_TRACK_LAG = 300
OWNER_LAGS = range(180, 244, 4)
WRITE_EARLY = 40  # words before the estimated load
WRITE_LATE = 100  # words after it


def first_window(case, packet, seg):
    """Window of the epoch's index space that holds a packet's first symbol."""
    word = packet.start // 4
    return (4 * (seg.index + word - seg.word) + packet.start % 4) // tm.SYMBOL_SAMPLES


def restart_after_load(case, owner, write):
    """End restart for an E written at or after the slot load. Sub carried the live words up to the
    load, so the record is at or after E - 8, and the load replay owes a word older than the limit."""
    start = (write - RESTART_LIMIT - write % 4) % tm.WRAP
    if ahead(owner.replay.start, start) > 0:
        raise ValueError(f"{case.name}: the load replay is newer than the restart limit")
    return Restart(write, start)


def first_track(case):
    contexts = {
        0: dict(code=1, detect=60, accumulate=4, first_path=24),
        1: dict(code=3, detect=60, accumulate=4, first_path=24, tap_gain=1024),
        2: dict(code=3, detect=100, accumulate=4, first_path=24),
    }
    case.at(case.cursor + 10)
    configs = {c: case.configure(c, **settings) for c, settings in contexts.items()}
    case.write(STRONG, FIRST_TRACK_STRONG)
    case.write(CTRL, 0x41)
    seg = case.set_index(0xD0000)
    t0 = seg.word + SYMBOL
    end = t0 + 70 * SYMBOL
    start1 = case.tick_for_phase(t0 + 2 * SYMBOL)
    start0 = case.tick_for_phase(t0 + 6 * SYMBOL)
    case.add(Packet(1, sample_for_lag(case, FIRST_TRACK_LAG, t0), 4.0, ppm=-4, phase=0.3, preamble=200, sfd=False,
                    seed=12))

    # OWNER PACKET
    # Its preamble is cut after the last accumulated window, at a lag where the noise gives the
    # first track window a negative I part.
    for lag in OWNER_LAGS:
        owner_packet = Packet(3, sample_for_lag(case, lag, t0), 8.0, ppm=5, preamble=200, sfd=False, seed=11)
        case.packets.append(owner_packet)
        case.synthesize(end + 200)
        ev1 = run_live(case, configs[1], start1, end)
        check_lag(case, ev1, lag, "context 1")
        owner_packet.preamble = events_of(ev1, "detect")[0]["window"] + 1 - first_window(case, owner_packet, seg)
        case.synthesize(end + 200)
        ev1 = run_live(case, configs[1], start1, end)
        track = [e for e in ev1 if e["kind"] == "window" and e["state"] == tm.TRACK]
        if track[0]["z"][0] < 0:
            break
        case.packets.remove(owner_packet)
    else:
        raise ValueError(f"{case.name}: no owner lag gives a negative I part in the first track window")
    ends = events_of(ev1, "end")
    if not ends or ends[0]["window"] != track[0]["window"]:
        raise ValueError(f"{case.name}: context 1's preamble does not end in its first track window")

    # ZERO FIRST TRACK WINDOW
    ev0 = run_live(case, configs[0], start0, end)
    check_lag(case, ev0, FIRST_TRACK_LAG, "context 0")
    detect0 = events_of(ev0, "detect")[0]
    window0 = detect0["window"] + 1
    sample = tm.SYMBOL_SAMPLES * window0 + detect0["base"] + NUM_CORR - 8
    case.gap(0xF, case.word_of(sample // 4, seg), case.word_of((sample + 480) // 4, seg) + 1)
    case.synthesize(end + 200)
    ev0 = run_live(case, configs[0], start0, end)
    ev1 = run_live(case, configs[1], start1, end)
    detects0, ends0 = events_of(ev0, "detect"), events_of(ev0, "end")
    first0 = [e for e in ev0 if e["kind"] == "window" and e["state"] == tm.TRACK][0]
    if first0["window"] != window0 or first0["z"][0] != 0 or not ends0 or ends0[0]["window"] != window0:
        raise ValueError(f"{case.name}: context 0's first track window does not end its preamble")
    if len(detects0) < 2 or detects0[1]["sweep_window"] != window0 + 3 + GROUPS - 1:
        raise ValueError(f"{case.name}: context 0 does not detect again from the sweep after its end")
    if any(d["peak_mag"] >= FIRST_TRACK_STRONG for d in detects0):
        raise ValueError(f"{case.name}: context 0 loads a slot")
    end = case.tick_at_index(detect_index(detects0[1]), seg) + DETECT_LATENCY + 120
    ev0 = run_live(case, configs[0], start0, end)
    if [e["window"] for e in ev1 if e["kind"] in ("detect", "end")] != [track[0]["window"] - 1, track[0]["window"]]:
        raise ValueError(f"{case.name}: the valid gap moves context 1")

    # SLOT LOAD AFTER THE PREAMBLE END
    owner = Owner(ev1, FIRST_TRACK_STRONG)
    end_index = owner.end[1]
    if ahead(owner.load, end_index) <= 0:
        raise ValueError(f"{case.name}: the slot load comes before the owner's preamble end")
    last = case.index(end)
    writes = range(owner.load - WRITE_EARLY, owner.load + WRITE_LATE + 1, 4)
    released = []
    for write in writes:
        restart = restart_after_load(case, owner, write)
        ev2 = tm.run_context(configs[2], case.sub(seg, restart, [owner.slot]), restart.start,
                             restart.sub_index(last), excluder([owner], restart.live_index))
        if events_of(ev2, "detect"):
            raise ValueError(f"{case.name}: context 2 detects on sub after an end restart at {write}")
        released.append(restart.live_index((end_index + 1024) % tm.WRAP))
    kept = SlotTimeline(owner.fields, owner.load, owner.replay.start, [])
    ev2 = tm.run_context(configs[2], case.sub(seg, owner.replay, [kept]), owner.replay.start,
                         owner.replay.sub_index(last), excluder([owner], owner.replay.live_index))
    phantom = events_of(ev2, "detect")
    if not phantom or tm.circular_distance(phantom[0]["peak_lag"], lag) > 2:
        raise ValueError(f"{case.name}: a replica kept past E is not seen by context 2")

    case.at(start1)
    case.command(1, START_LIVE)
    case.at(start0)
    case.command(0, START_LIVE)
    expect_context(case, 1, ev1, 0, end, seg)
    expect_context(case, 0, ev0, 0, end, seg)

    # SLOT READS
    # Slot 0 holds E right after the load, stays loaded once live has passed E + 1024, and is free
    # once the restart replay has carried that word.
    live_passed = (end_index + 1024 + 100) % tm.WRAP
    earliest = min(released, key=lambda i: ahead(i, live_passed))
    latest = max(released, key=lambda i: ahead(i, live_passed))
    if ahead(earliest, live_passed) < 50:
        raise ValueError(f"{case.name}: sub may pass E + 1024 as soon as live does")
    case.at(case.tick_at_index(owner.load, seg) + 200)
    case.read(SLOTS, 0x000B, 0xFFFF)
    case.at(case.tick_at_index(live_passed, seg))
    case.read(SLOTS, 0x000B, 0xFFFF)
    case.at(case.tick_at_index(latest, seg) + 170 + 100)
    case.read(SLOTS, 0, 0x0101)
    case.at(end - 2 * ACCESS_TICKS)
    case.read(context_register(2, STATE), 0x9, 0xF)
    case.notes.append(f"context 0 first track window {window0} invalid, end index {ends0[0]['end_index']}, "
                      f"detected again from window {detects0[1]['sweep_window'] - GROUPS + 1}")
    case.notes.append(f"context 1 at lag {lag}, first track I part {track[0]['z'][0]}, end index {end_index}, "
                      f"slot load near {owner.load}, released from {earliest} to {latest}; a replica kept "
                      f"past E gives context 2 a detection at lag {phantom[0]['peak_lag']}, search magnitude "
                      f"{phantom[0]['search_mag']}")
    return end


# SLOT LOAD DURING AN END RESTART
# Contexts 2 and 1 follow sub, each on a code of its own, and both preambles end in the first track
# window, before the detections are queued. Context 2's lag lies ahead of context 1's, so its
# detection loads slot 0 first. Its fields and E follow at once, and since sub has carried the live
# words up to the load, E makes an end restart. Context 1 has queued its detection and is in search,
# so it restarts, and the load of slot 1 reaches it while it restarts.
# The distance between the two lags sets the core cycles from context 1's queueing to the restart. In
# the RTL the restart falls between the queueing and the load at 30 to 34 words, and from 36 words on
# it comes before the queueing and abandons the detection. 32 words lies in the middle.
RESTART_STRONG = 150
RESTART_AMPLITUDE = 6.0
RESTART_LAG = 100  # context 2
RESTART_DISTANCE = 32  # words from context 2's lag to context 1's
RESTART_PHASES = tuple(k / 8 for k in range(8))


def ends_in_first_track(events):
    detects, ends = events_of(events, "detect"), events_of(events, "end")
    return bool(detects and ends) and ends[0]["window"] == detects[0]["window"] + 1


def load_in_restart(case, after):
    contexts = {
        1: dict(code=6, detect=80, accumulate=2, first_path=24, tap_gain=2048),
        2: dict(code=5, detect=80, accumulate=2, first_path=24, tap_gain=2048),
    }
    case.at(after)
    for c in range(3):
        case.command(c, RETIRE)
    configs = {c: case.configure(c, **settings) for c, settings in contexts.items()}
    case.write(STRONG, RESTART_STRONG)
    case.write(CTRL, 0x01)
    seg = case.set_index(0xE0000)
    starts = {2: case.tick_for_phase(case.cursor, 40, 70)}
    starts[1] = starts[2] + ACCESS_TICKS
    horizon = starts[2] + 36 * SYMBOL
    lags = {2: RESTART_LAG, 1: RESTART_LAG + 4 * RESTART_DISTANCE}

    # PACKETS
    # Each packet stops after its last accumulated window. The carrier phases are chosen so that the
    # noise of each first track window has no positive I part.
    packets = {}
    for c in (2, 1):
        packets[c] = Packet(contexts[c]["code"], sample_for_lag(case, lags[c], seg.word), RESTART_AMPLITUDE,
                            ppm=3 - 5 * (c == 1), preamble=40, sfd=False, seed=40 + c)
        case.packets.append(packets[c])
    case.synthesize(horizon + 200)
    for c in (2, 1):
        ev = run_live(case, configs[c], starts[c], horizon)
        check_lag(case, ev, lags[c], f"context {c}")
        packets[c].preamble = events_of(ev, "detect")[0]["window"] + 1 - first_window(case, packets[c], seg)
    case.synthesize(horizon + 200)
    events = {c: run_live(case, configs[c], starts[c], horizon) for c in (2, 1)}
    for _ in range(3):
        for c in (2, 1):
            for phase in RESTART_PHASES:
                if ends_in_first_track(events[c]):
                    break
                packets[c].phase = phase
                case.synthesize(horizon + 200)
                events[c] = run_live(case, configs[c], starts[c], horizon)
        events = {c: run_live(case, configs[c], starts[c], horizon) for c in (2, 1)}
        if all(ends_in_first_track(events[c]) for c in (2, 1)):
            break
    for c in (2, 1):
        check_lag(case, events[c], lags[c], f"context {c}")
        if not ends_in_first_track(events[c]) or events_of(events[c], "detect")[0]["peak_mag"] < RESTART_STRONG:
            raise ValueError(f"{case.name}: context {c} does not end a strong preamble in its first track window")
    owner2, owner1 = Owner(events[2], RESTART_STRONG), Owner(events[1], RESTART_STRONG)
    if ahead(owner2.load, owner2.end[1]) <= 0 or ahead(owner1.load, owner1.end[1]) <= 0:
        raise ValueError(f"{case.name}: a slot load comes before its preamble end")

    # END RESTART
    # E is taken as written from 40 words before to 100 words after context 2's estimated load, as in
    # the part before. Both slots hold E from the restart on, and slot 1 subtracts from the first
    # symbol boundary of the restart replay.
    variants = []
    for write in range(owner2.load - WRITE_EARLY, owner2.load + WRITE_LATE + 1, 4):
        restart = restart_after_load(case, owner2, write)
        slot0 = SlotTimeline(owner2.fields, write, owner2.replay.start, [], (write, owner2.end[1]))
        slot1 = SlotTimeline(owner1.fields, write, SYMBOL * -(-restart.start // SYMBOL), [], (write, owner1.end[1]))
        variants.append((restart, slot0, slot1))

    def released(owner):
        return [restart.live_index((owner.end[1] + 1024) % tm.WRAP) for restart, _, _ in variants]

    earliest0 = min(released(owner2), key=lambda i: ahead(i, owner1.load))
    latest = max(released(owner2) + released(owner1), key=lambda i: ahead(i, owner1.load))
    loaded_tick = case.tick_at_index(owner1.load, seg) + 200
    if case.tick_at_index(earliest0, seg) < loaded_tick + ACCESS_TICKS + 100:
        raise ValueError(f"{case.name}: slot 0 may be released before the read after slot 1's load")
    released_tick = case.tick_at_index(latest, seg) + 170 + 100
    end = released_tick + ACCESS_TICKS + 100

    # Restarted or not, neither context reports again before the end
    case.synthesize(end + 200)
    last = case.index(end)
    for c in (2, 1):
        kept = run_live(case, configs[c], starts[c], end)
        if [e["kind"] for e in kept if e["kind"] in ("detect", "end")] != ["detect", "end"]:
            raise ValueError(f"{case.name}: context {c} reports again without the end restart")
        for restart, slot0, slot1 in variants:
            again = tm.run_context(configs[c], case.sub(seg, restart, [slot0, slot1]), restart.start,
                                   restart.sub_index(last))
            if events_of(again, "detect") or events_of(again, "end"):
                raise ValueError(f"{case.name}: context {c} reports after the end restart at {restart.request}")

    case.at(starts[2])
    case.command(2, START_SUB)
    case.at(starts[1])
    case.command(1, START_SUB)
    expect_context(case, 2, events[2], 1, end, seg)
    expect_context(case, 1, events[1], 1, end, seg)

    # SLOT READS
    # Slot 1 holds E after its load, and is free once the restart replay has carried E + 1024.
    case.at(loaded_tick)
    case.read(SLOTS, 0x0B0D, 0x0F0F)
    case.at(released_tick)
    case.read(SLOTS, 0, 0x0101)
    case.end(end)
    track = [[e for e in events[c] if e["kind"] == "window" and e["state"] == tm.TRACK][0] for c in (2, 1)]
    case.notes.append(f"contexts 2 and 1 at lags {lags[2]} and {lags[1]}, first track I parts {track[0]['z'][0]} and "
                      f"{track[1]['z'][0]}, end indices {owner2.end[1]} and {owner1.end[1]}, slot loads near "
                      f"{owner2.load} and {owner1.load}, both slots released by {latest}")


CATCH_UP_LAG = 289
STALE_INDEX = 0x100000


def index_wrap():
    case = Case("index_wrap", "Word index across its wrap at 124 x 2^25 with a strong and a weak packet in flight, "
                "then a context on an unsubtracted replay across its return to live words", seed=61, sigma=1.0)
    strong = 350
    contexts = {
        0: dict(code=4, detect=100, accumulate=4, first_path=24, tap_gain=1024),
        1: dict(code=4, detect=35, accumulate=4, first_path=24),
    }
    # STALE RECORD
    # The subtracted stream first carries words far ahead of the indices that follow the break
    # below. The break must clear the block's record of the newest word carried, or slot 0's E
    # would find it passed and make an end restart.
    case.at(40)
    case.set_index(STALE_INDEX)
    case.command(3, START_LIVE)
    case.at(case.cursor + 2 * MARKER_PERIOD)
    case.command(3, RETIRE)
    configs = case.startup(tm.WRAP - SYMBOL * 24 - 70, contexts, ctrl=0x21, strong=strong, tick=case.cursor + 10)
    seg = case.segments[-1]
    t0 = seg.word + SYMBOL
    case.add(Packet(4, sample_for_lag(case, 400, t0), 8.0, paths=((0.0, 1.0, 0.0), (6.1, 0.4, 0.8)), ppm=-8,
                    preamble=64, seed=1))
    case.add(Packet(4, sample_for_lag(case, 150, t0), 2.5, ppm=5, phase=0.4, preamble=120, seed=2))
    case.add(Packet(6, sample_for_lag(case, CATCH_UP_LAG, t0 + 70 * SYMBOL), 8.0, ppm=1, phase=0.2, preamble=150,
                    sfd=False, seed=3))
    end = t0 + SYMBOL * 90
    horizon = t0 + SYMBOL * 196
    case.synthesize(horizon + 200)

    case.at(case.tick_for_phase(t0))
    start0 = case.command(0, START_LIVE)
    case.read_index()
    ev0 = run_live(case, configs[0], start0, end)
    check_lag(case, ev0, 400, "context 0")
    owner0 = Owner(ev0, strong)
    replay = owner0.replay
    if end_restart(owner0, replay) is not None:
        raise ValueError("index_wrap: slot 0's end index makes an end restart")
    last = replay.sub_index(case.index(end))
    sub = case.sub(seg, replay, [owner0.slot])
    ev1 = tm.run_context(configs[1], sub, replay.start, last, excluder([owner0], replay.live_index))
    check_lag(case, ev1, 150, "context 1")
    ev0 = run_live(case, configs[0], start0, end, excluded=excluder(holds_of(ev1, replay.live_index), lambda i: i))
    expect_context(case, 0, ev0, 0, end, seg)
    expect_context(case, 1, ev1, 1, end, seg, loose=True, live_at=replay.live_index)

    wrap_tick = case.tick_at_index(0, Segment(seg.word, seg.index, seg.epoch))
    case.at(wrap_tick - 200)
    case.read_index()
    case.at(wrap_tick + 300)
    case.read_index()

    # Slot 0 is free once sub passes E + 1024. An end restart at E would have moved sub back by
    # the difference between its start and the replay's lag, so the slot would still be loaded.
    write, end0 = owner0.end
    rewind = ahead(replay.sub_index(write), (write - RESTART_DEPTH) & ~3)
    if rewind < 100:
        raise ValueError(f"index_wrap: an end restart at slot 0's E moves sub back by {rewind} words only")
    free = replay.live_index(end0 + 1024)
    case.at(case.tick_at_index(free, seg) + 40)
    case.read(SLOTS, 0, 0x0101)
    case.notes.append(f"slot 0 end index {end0}, free at {free}; an end restart would move sub back {rewind} words")

    # Context 2 starts on sub once slot 0 is released, so that nothing subtracts from the words it
    # takes, and is compared exactly. Its accumulation runs across the end of the replay, where the
    # last replayed words come from the row that is still being written. That row holds lanes 0 to 2
    # at most, so the path lies at a lag of 1 modulo 16, which lane 0 feeds.
    released = owner0.end[1] + 1024
    free = replay.live_index(released)
    start2 = case.tick_at_index(free, seg) + 3 * SYMBOL
    while not 40 <= replay.sub_index(case.index(start2)) % SYMBOL <= 84:
        start2 += 1
    first2 = replay.sub_index(case.index(start2))
    last2 = replay.sub_index(case.index(horizon))
    pos, neg = code_masks(6)
    probe = tm.run_context(tm.ContextConfig.from_registers(pos, neg, 40, 16, 24, 256, 0x31, NUM_CORR), sub, first2,
                           last2)
    acquired = next(e["window"] for e in probe if e["kind"] == "window" and e["state"] == tm.ACCUMULATE)
    windows = replay.caught_up // SYMBOL + 3 - acquired
    case.at(start2 - 10 * ACCESS_TICKS)
    case.read(SLOTS, 0, 0x0101)
    # No slot load from context 2's detection, which passes STRONG
    case.write(CTRL, 0)
    config2 = case.configure(2, code=6, detect=40, accumulate=windows, first_path=24)
    case.at(start2)
    case.command(2, START_SUB)
    ev2 = tm.run_context(config2, sub, first2, last2)
    check_lag(case, ev2, CATCH_UP_LAG, "context 2")
    accumulating = [e["window"] for e in ev2 if e["kind"] == "window" and e["state"] == tm.ACCUMULATE]
    if not accumulating[0] * SYMBOL < replay.caught_up < (accumulating[-1] - 1) * SYMBOL:
        raise ValueError("index_wrap: context 2 does not accumulate across the end of the replay")
    finish = case.tick_at_index(detect_index(events_of(ev2, "detect")[0]), seg) + DETECT_LATENCY + 150
    expect_context(case, 2, ev2, 1, finish, seg, live_at=replay.live_index, last_tick=finish)

    case.at(max(case.cursor, end - 30))
    case.read_index()
    case.command(0, RETIRE)
    case.command(1, RETIRE)
    case.end(finish)
    d = events_of(ev0, "detect")[0]
    case.notes.append(f"index wraps at tick {wrap_tick}; strong first symbol {d['first_symbol']}, replay requested "
                      f"near index {replay.request} (symbol phase {replay.request % SYMBOL}), from {replay.start}")
    case.notes.append(f"context 2 on sub from index {first2} (tick {start2}), accumulates windows {accumulating[0]} "
                      f"to {accumulating[-1]}, replay caught up near index {replay.caught_up}")
    return case


def replay_at(replica_lag):
    case = Case("replay", "Replays: a context sent to sub at the replay start, a valid gap inside the replayed "
                "range, slot 1 loaded while a context accumulates behind slot 0", seed=71, sigma=1.0)
    strong = 1500
    contexts = {
        0: dict(code=1, detect=100, first_path=24),
        1: dict(code=1, detect=62, first_path=128),
        2: dict(code=2, detect=62, first_path=96),
        3: dict(code=2, detect=100, first_path=24),
    }
    configs = case.startup(0x70000, contexts, ctrl=0x61, strong=strong)
    seg = case.segments[-1]
    t0 = seg.word + SYMBOL
    case.add(Packet(1, sample_for_lag(case, 352, t0), 8.0, ppm=6, preamble=130, seed=1))
    case.add(Packet(1, sample_for_lag(case, 364, t0), 4.5, ppm=6, phase=0.3, preamble=120, seed=2))
    case.add(Packet(2, sample_for_lag(case, replica_lag, t0 + 6 * SYMBOL), 8.0, ppm=-9, phase=0.6, preamble=140,
                    seed=3))
    case.add(Packet(2, sample_for_lag(case, replica_lag + 12, t0 + 6 * SYMBOL), 4.5, ppm=-9, phase=0.1, preamble=140,
                    seed=4))
    end = t0 + SYMBOL * 127
    case.end(end)

    case.at(case.tick_for_phase(t0))
    start0 = case.command(0, START_LIVE)
    case.synthesize(end + 200)
    ev0 = run_live(case, configs[0], start0, end)
    owner0 = Owner(ev0, strong)
    replay = owner0.replay

    # A 12-word valid gap inside the replayed range. It is short, so that context 0, which tracks
    # by then, does not take it for the end of its preamble.
    gap_first = case.tick_at_index(replay.start, seg) + 2 * SYMBOL + 50
    case.gap(0xF, gap_first, gap_first + 12)
    case.synthesize(end + 200)
    ev0 = run_live(case, configs[0], start0, end)
    check_lag(case, ev0, 352, "context 0")
    owner0 = Owner(ev0, strong)
    if owner0.replay.start != replay.start:
        raise ValueError("replay: the valid gap moved the replay")
    last = replay.sub_index(case.index(end))
    probe = tm.run_context(configs[1], case.sub(seg, replay, [owner0.slot]), replay.start, last,
                           excluder([owner0], replay.live_index))
    check_lag(case, probe, 364, "context 1")
    accumulating = [e["window"] for e in probe if e["kind"] == "window" and e["state"] == tm.ACCUMULATE]
    middle = replay.live_index(SYMBOL * (accumulating[0] + accumulating[-1]) // 2)

    # context 3 is started so that slot 1 loads in the middle of that accumulation
    target = case.tick_at_index(middle, seg) - LOAD_SYMBOLS * SYMBOL
    while True:
        start3 = case.tick_for_phase(target)
        ev3 = run_live(case, configs[3], start3, end)
        check_lag(case, ev3, replica_lag, "context 3")
        load3 = detect_index(events_of(ev3, "detect")[0]) + LOAD_LATENCY
        if ahead(load3, middle) >= 0:
            break
        target += SYMBOL // 2
    case.emit(start3, f"wr {COMMAND:04x} {(START_LIVE << 2) | 3:08x}")
    first3 = SYMBOL * -(-replay.sub_index(load3) // SYMBOL)
    owner3 = Owner(ev3, strong, replay=replay, first_index=first3)
    last = replay.sub_index(case.index(end))
    sub = case.sub(seg, replay, [owner0.slot, owner3.slot])
    ev1 = tm.run_context(configs[1], sub, replay.start, last, excluder([owner0], replay.live_index))
    check_lag(case, ev1, 364, "context 1")
    ev2 = tm.run_context(configs[2], sub, replay.sub_index(load3), last, excluder([owner3], replay.live_index))
    check_lag(case, ev2, replica_lag + 12, "context 2")
    lags = [(field >> 16) & 0x1FF for field in owner3.fields[:16]]
    place = sum(1 for lag in lags if lag % 16 < lags[0] % 16)
    d1 = events_of(ev1, "detect")[0]
    accumulating = [e["window"] for e in ev1 if e["kind"] == "window" and e["state"] == tm.ACCUMULATE]
    if not accumulating[0] * SYMBOL < first3 < accumulating[-1] * SYMBOL:
        raise ValueError("replay: slot 1 is not loaded while context 1 accumulates")
    by = case.tick_at_index(replay.live_index(detect_index(d1)), seg) + DETECT_LATENCY + 4 * SYMBOL
    expect_context(case, 0, ev0, 0, end, seg)
    expect_context(case, 3, ev3, 0, end, seg)
    expect_context(case, 1, ev1, 1, end, seg, loose=True, live_at=replay.live_index, by=by)
    expect_context(case, 2, ev2, 1, end, seg, loose=True, live_at=replay.live_index)
    case.at(case.tick_at_index(load3, seg) + 200)
    case.read(STATUS, 0x70001 | (seg.epoch << 8), 0x07FF01)
    case.read(CONTEXTS, 0x0880, 0x8888)
    case.place = place
    case.notes.append(f"replay requested near index {replay.request} (symbol phase {replay.request % SYMBOL}), "
                      f"from {replay.start}; slot 1 from index {first3}; context 1 accumulates windows "
                      f"{accumulating[0]} to {accumulating[-1]}")
    return case


def replay_case():
    # The main tap of each slot's packet sits at a chosen place of the slot's lag order (place 0 for
    # slot 0, whose main path is at a lag of 0 modulo 16, and place 4 for slot 1), and each weak packet
    # lies 12 lags after its strong one. A wrong or missing main tap in either buffer then leaves a
    # residual on the first-path positions of the weak context's bank, above its threshold. The weak
    # contexts' first-path multipliers are raised so that the residual of a correct replica stays
    # below it.
    for lag in (196, 212, 228, 244, 180):
        case = replay_at(lag)
        if case.place == 4:
            case.notes.append(f"slot 1 main path at lag {lag}, place 4 of its lag order")
            return case
    raise ValueError("replay: no lag puts slot 1's main tap at place 4")


def resets():
    case = Case("resets", "Each lane reset alone and the core reset alone at full rate in mid-traffic, each followed "
                "by a register access in the first cycle after it ends", seed=81, sigma=1.0)
    contexts = {0: dict(code=3, detect=100, accumulate=4, first_path=24)}
    configs = case.startup(0x90000, contexts)
    seg = case.segments[-1]
    t0 = seg.word + SYMBOL
    packet = case.add(Packet(3, sample_for_lag(case, 222, t0), 8.0, paths=((0.0, 1.0, 0.0), (3.7, 0.5, 0.2)),
                             ppm=-3, preamble=600, seed=1))
    end_estimate = t0 + 110 * SYMBOL
    case.synthesize(end_estimate + 2000)

    breaks = {"lane": 0, "index": 1}
    for lane, cycles in ((0, 20), (1, 23), (2, 17), (3, 31)):
        case.at(case.tick_for_phase(case.cursor + 10))
        start = case.command(0, START_LIVE)
        reset_tick = case.next_marker(start + 5 * SYMBOL) + 20 - cycles
        ev = run_live(case, configs[0], start, reset_tick + 3)
        state = state_at(ev, case.index(reset_tick + 3))
        expect_context(case, 0, ev, 0, reset_tick, seg, last_tick=reset_tick - 300)
        breaks["lane"] += 1
        case.at(reset_tick)
        release = case.lane_reset(lane, cycles, ("rd", BREAKS, breaks["lane"] | breaks["index"] << 24, 0xFFFFFFFF,
                                                 0, 0))
        states = (1 << state) | ((1 << tm.ACCUMULATE) if state == tm.SEARCH else 0)
        case.expect_abort(0, seg.epoch, 0, state, states=states)
        realigned = case.next_marker(release + 4)
        seg = case.break_segment(realigned, case.index(reset_tick) + 1, seg.epoch + 1)
        case.at(realigned + 16)
        case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
        case.read_index(tolerance=16)
        case.read(CONTEXTS, 0, 0xF)
        seg = case.set_index(0x90000 + 0x10000 * (lane + 1))
        breaks["index"] += 1

    # core reset: nothing is reported for the running context, every register returns to reset
    case.at(case.tick_for_phase(case.cursor + 10))
    start = case.command(0, START_LIVE)
    reset_tick = case.next_marker(start + 5 * SYMBOL) + 4
    ev = run_live(case, configs[0], start, reset_tick + 3)
    expect_context(case, 0, ev, 0, reset_tick, seg, last_tick=reset_tick - 300)
    case.at(reset_tick)
    release = case.core_reset(146, ("rd", ID, ID_VALUE, 0xFFFFFFFF, 0, 0))
    realigned = case.next_marker(int(release) + 6)
    seg = case.break_segment(realigned, 0, 0)
    case.at(realigned + 16)
    case.read(STATUS, 0x1, 0xF7FF01)
    case.read(BREAKS, 0)
    case.read(context_register(0, DETECT), 0x100)
    case.read_index(tolerance=16)

    # INDEX holds while the lanes are not aligned, and a lane reset that outlasts a core reset
    # makes no break
    hold = case.cursor
    cycles = 420 + (case.marker_phase + 24 - hold - 420) % MARKER_PERIOD
    release = case.lane_hold(2, cycles)
    case.wait(6)
    case.read(STATUS, 0x0100, STATUS_FIELDS)
    case.read(BREAKS, 1)
    case.read(INDEX, case.index(hold + 4), tolerance=16, modulus=tm.WRAP)
    case.save(INDEX, 0)
    case.wait(40)
    case.save(INDEX, 1)
    case.emit(case.cursor, "delta 0 1 ffffffff 0 0")
    case.core_reset(146, ("rd", INDEX, 0, 0xFFFFFFFF, 0, 0))
    case.read(STATUS, 0, STATUS_FIELDS)
    case.read(BREAKS, 0)
    case.at(release - 20)
    case.read(INDEX, 0)
    realigned = case.next_marker(release + 4)
    seg = case.break_segment(realigned, 0, 0)
    case.at(realigned + 16)
    case.read(STATUS, 0x1, STATUS_FIELDS)
    case.read(BREAKS, 0)
    case.read_index(tolerance=16)

    # an INDEX write whose request is still high when a core reset ends is performed once
    case.at(case.cursor + (case.marker_phase + 20 - case.cursor - 10) % MARKER_PERIOD)
    release = case.core_reset(20, ("wr", INDEX, 0x80000), cut=True)
    realigned = case.next_marker(int(release) + 6)
    seg = case.break_segment(realigned, 0x80000, 1)
    case.at(realigned + 16)
    case.read(STATUS, 0x0101, STATUS_FIELDS)
    case.read(BREAKS, 0x01000000)
    case.read_index(tolerance=16)

    # ACCUMULATE of 0 is taken as one window
    configs = {0: case.configure(0, **dict(contexts[0], accumulate=0))}
    seg = case.set_index(0x100000)
    case.at(case.tick_for_phase(case.cursor + 10))
    start = case.command(0, START_LIVE)
    end = start + 32 * SYMBOL
    case.end(end)
    ev = run_live(case, configs[0], start, end)
    check_lag(case, ev, lag_in(case, packet, seg), "context 0 after the core reset")
    expect_context(case, 0, ev, 0, end, seg)
    return case


STEADY_LAG = 150


def deskew_at(phase):
    case = Case("deskew", "Deskew: lanes skewed up to 6 cycles, valid drops and gaps, lane 3 reset released just "
                "after a marker, marker loss on one lane, then a slot with a steady carrier phase, then two markers "
                "in a row on lane 2 only, a lane 1 reset released 9 entries before a marker, and a buffer overflow",
                seed=91, sigma=0.2, skews=(5, 0, 5, 6))
    contexts = {0: dict(code=5, detect=100, accumulate=4, first_path=24)}
    configs = case.startup(0xA0000, contexts)
    seg = case.segments[-1]
    t0 = seg.word + SYMBOL
    packet = case.add(Packet(5, sample_for_lag(case, 300, t0), 8.0, paths=((0.0, 1.0, 0.0), (5.5, 0.4, 0.6)),
                             ppm=4, preamble=300, seed=1))
    case.at(case.tick_for_phase(t0))
    start = case.command(0, START_LIVE)
    end_estimate = t0 + 120 * SYMBOL
    case.synthesize(end_estimate)
    ev = run_live(case, configs[0], start, end_estimate)
    accumulating = [e["window"] for e in ev if e["kind"] == "window" and e["state"] == tm.ACCUMULATE]

    # a one-word valid drop on lane 1 and an all-lane gap that ends mid-word, both in accumulated windows
    drop = case.tick_at_index(SYMBOL * accumulating[2] + 37, seg)
    case.gap(0x2, drop, drop + 1)
    gap = case.tick_at_index(SYMBOL * accumulating[4] + 11, seg)
    case.gap(0x3, gap, gap + 20)
    case.gap(0xC, gap, gap + 21)
    case.synthesize(end_estimate)
    ev = run_live(case, configs[0], start, end_estimate)
    check_lag(case, ev, 300, "context 0")
    detect_tick = case.tick_at_index(detect_index(events_of(ev, "detect")[0]), seg)

    # The last lane is reset and released four lane cycles after it would have written a marker,
    # when the earliest lane, six entries ahead, has discarded that marker
    marker = case.next_marker(detect_tick + DETECT_LATENCY + 2 * SYMBOL)
    cycles = 20
    reset_tick = marker + 1 + case.skews[3] + 4 - cycles
    ev = run_live(case, configs[0], start, reset_tick + 3)
    expect_context(case, 0, ev, 0, reset_tick, seg)
    state = state_at(ev, case.index(reset_tick + 3))
    case.at(reset_tick)
    case.lane_reset(3, cycles, ("rd", BREAKS, 0x01000001, 0xFFFFFFFF, 0, 0))
    case.expect_abort(0, seg.epoch, 0, state)
    realigned = marker + MARKER_PERIOD
    seg = case.break_segment(realigned, case.index(reset_tick - max(case.skews)) + 1, seg.epoch + 1)
    case.at(realigned + 20)
    case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
    case.read_index(tolerance=16)
    seg = case.set_index(0xB0000)

    # marker lost on lane 3
    lost = case.next_marker(case.cursor + 10)
    case.losses.append((3, lost))
    realigned = lost + MARKER_PERIOD
    seg = case.break_segment(realigned, case.index(lost) + 1, seg.epoch + 1)
    case.at(realigned + 20)
    case.read(BREAKS, 0x02010001, 0xFFFFFFFF)
    case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
    case.read_index(tolerance=16)
    seg = case.set_index(0xC0000)

    # the skewed lanes must still carry the packet word for word
    case.at(case.tick_for_phase(case.cursor + 10))
    start = case.command(0, START_LIVE)
    ev = run_live(case, configs[0], start, start + 40 * SYMBOL)
    check_lag(case, ev, lag_in(case, packet, seg), "context 0 after realignment")
    detect_tick = case.tick_at_index(detect_index(events_of(ev, "detect")[0]), seg)
    expect_context(case, 0, ev, 0, detect_tick + DETECT_LATENCY + 400, seg)
    case.at(detect_tick + DETECT_LATENCY + 200)
    case.command(0, RETIRE)

    # A strong packet at 0 ppm, whose owner runs a slow carrier loop, so that every phase update
    # gives the same table step in each symbol that context 2 accumulates behind the slot. The
    # subtracted stream then does not depend on when an update reaches the replica, and context 2
    # is compared exactly. The low noise of the case keeps the owner's estimate steady enough.
    seg = case.set_index(0xD0000)
    configs = {1: case.configure(1, code=6, detect=100, first_path=24, loop=0x63),
               2: case.configure(2, code=6, detect=60, first_path=24)}
    strong = 1500
    case.write(STRONG, strong)
    case.write(CTRL, 0x41)
    t1 = case.cursor + SYMBOL
    case.add(Packet(6, sample_for_lag(case, STEADY_LAG, t1), 8.0, phase=phase, preamble=120, sfd=False, seed=2))
    case.add(Packet(6, sample_for_lag(case, STEADY_LAG + 20, t1), 4.5, phase=0.3, preamble=120, sfd=False, seed=3))
    horizon = t1 + 92 * SYMBOL
    case.synthesize(horizon + 200)
    case.at(case.tick_for_phase(t1))
    start1 = case.command(1, START_LIVE)
    ev1 = run_live(case, configs[1], start1, horizon)
    check_lag(case, ev1, STEADY_LAG, "context 1")
    owner1 = Owner(ev1, strong)
    replay = owner1.replay
    if not 30 <= replay.start % SYMBOL <= 94:
        raise ValueError("deskew: the replay starts near a symbol boundary")
    sub = case.sub(seg, replay, [owner1.slot])
    ev2 = tm.run_context(configs[2], sub, replay.start, replay.sub_index(case.index(horizon)),
                         excluder([owner1], replay.live_index))
    check_lag(case, ev2, STEADY_LAG + 20, "context 2")
    ev1 = run_live(case, configs[1], start1, horizon, excluded=excluder(holds_of(ev2, replay.live_index), lambda i: i))

    # Updates written within two symbols of a boundary are taken as candidates for it
    windows = [e["window"] for e in ev2 if e["kind"] == "window"]
    fields = [(owner1.load, owner1.fields[18], owner1.fields[19])] + list(owner1.slot.updates)
    for n in range(windows[0], windows[-1] + 2):
        boundary = replay.live_index(SYMBOL * n)
        steps = set()
        for write, value, reference in fields:
            if ahead(write, boundary) <= 2 * SYMBOL:
                latest = (write, value, reference)
                if ahead(write, boundary) >= -2 * SYMBOL:
                    steps.add((((value >> 16) + tm.wrap_signed(value, 16) * (n - reference)) % 65536) >> 8)
        steps.add((((latest[1] >> 16) + tm.wrap_signed(latest[1], 16) * (n - latest[2])) % 65536) >> 8)
        if len(steps) > 1 or not all(128 <= step < 256 for step in steps):
            raise ValueError(f"deskew: slot phase of symbol {n} is {sorted(steps)}")

    detect2 = case.tick_at_index(replay.live_index(detect_index(events_of(ev2, "detect")[0])), seg)
    retired = detect2 + DETECT_LATENCY + 150
    expect_context(case, 1, ev1, 0, retired, seg, last_tick=retired)
    expect_context(case, 2, ev2, 1, retired, seg, live_at=replay.live_index, last_tick=retired)
    case.at(retired)
    case.command(1, RETIRE)
    case.command(2, RETIRE)
    case.write(CTRL, 0)
    steady = f"steady slot phase {phase}, replay from {replay.start} (symbol phase {replay.start % SYMBOL})"

    # Lanes 0, 1 and 3 lose two markers in a row. The first is a mismatch. At the second, lane 2
    # alone holds its marker, and it must drop it after W, before its buffer fills.
    lost = case.next_marker(case.cursor + 10)
    for lane in (0, 1, 3):
        case.losses += [(lane, lost), (lane, lost + MARKER_PERIOD)]
    seg = case.break_segment(lost + 2 * MARKER_PERIOD, case.index(lost) + 1, seg.epoch + 1)
    case.at(seg.word + 20)
    case.read(BREAKS, 0x04020001)
    case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
    case.read_index(tolerance=16)

    # Lane 1, six cycles ahead of lane 3, writes again 9 entries before its next marker, and the
    # lanes must align on that marker
    marker = case.next_marker(case.cursor + 40)
    cycles = 20
    reset_tick = marker - 11 - cycles
    case.at(reset_tick)
    case.lane_reset(1, cycles)
    seg = case.break_segment(marker, case.index(reset_tick - max(case.skews)) + 1, seg.epoch + 1)
    case.at(marker + 20)
    case.read(BREAKS, 0x04020002)
    case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
    case.read_index(tolerance=16)

    # A lane clock runs at twice its rate between markers, so lane 1's buffer overflows. Every
    # dropped write may count as a break, so only a nonzero overflow count is required.
    burst = case.next_marker(case.cursor + 20) + 12
    case.bursts.append((1, burst, burst + 24))
    case.at(burst + 80)
    case.read(BREAKS, 0x04020002, 0xFFFF00FF)
    case.read(BREAKS, 0x8000, 0xFF00, tolerance=0x7F00)
    case.read(STATUS, 0x1, 0x1)
    case.read(CONTEXTS, 0, 0x7777)
    end = case.cursor + 20
    case.end(end)
    case.synthesize(end + 200)
    case.notes.append(steady)
    return case


STEADY_LAG = 150


def deskew():
    # The carrier phase of the strong packet is chosen so that its table step is negative in sine
    # and the same for every update
    for phase in (0.79, 0.81, 0.77, 0.83, 0.75):
        try:
            return deskew_at(phase)
        except ValueError as error:
            if "slot phase" not in str(error):
                raise
    raise ValueError("deskew: no carrier phase keeps the slot on one table step")


def realign(case, breaks):
    """Breaks at the largest lane skew, from the script cursor of a case with SKEWED lanes and the
    given break counts."""
    quiet = {0: dict(code=3, detect=0x1FFFF), 1: dict(code=5, detect=0x1FFFF)}
    search = 1 << tm.SEARCH
    seg = case.segments[-1]

    def configure():
        for c, settings in quiet.items():
            pos, neg = code_masks(settings["code"])
            case.write(context_register(c, CODE_POS), pos)
            case.write(context_register(c, CODE_NEG), neg)
            case.write(context_register(c, DETECT), settings["detect"])

    def counts():
        return breaks["lane"] | breaks["mismatch"] << 16 | min(breaks["index"], 255) << 24

    def steady(realigned):
        """Aligned on the expected marker, then no further break while a context searches."""
        case.at(realigned + 24)
        case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
        case.read_index(tolerance=16)
        case.command(0, START_LIVE)
        case.at(realigned + 8 * MARKER_PERIOD)
        case.read(BREAKS, counts())
        case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
        case.command(0, RETIRE)

    def core_reset(delay):
        """Core reset of 20 cycles, released 0.9 to 1.8 ticks after tick marker + delay."""
        marker = case.next_marker(case.cursor + 40)
        cycles = 20
        case.at(marker + delay - int(cycles * CORE_PS / LANE_PS))
        release = case.core_reset(cycles, ("rd", ID, ID_VALUE, 0xFFFFFFFF, 0, 0))
        breaks.update(lane=0, mismatch=0, index=0)
        case.index_writes = 0
        realigned = case.next_marker(int(release) + 4)
        case.at(realigned + 24)
        return release, case.break_segment(realigned, 0, 0)

    configure()

    # An INDEX write whose cycle 0 falls as a marker completes on all four lanes. The written
    # index goes to the next marker word.
    case.at(case.cursor + 10)
    case.command(0, START_LIVE)
    marker = case.next_marker(case.cursor + 20)
    case.at(marker + 2)
    case.write(INDEX, 0x50000)
    breaks["index"] += 1
    case.expect_abort(0, seg.epoch, 0, tm.SEARCH, states=search)
    realigned = marker + MARKER_PERIOD
    seg = case.break_segment(realigned, 0x50000, seg.epoch + 1)
    case.read(BREAKS, counts())
    steady(realigned)

    # A core reset released between lane 3's write of a marker, at tick marker + 1, and the
    # others', at tick marker + 7
    case.at(case.cursor + 10)
    case.command(0, START_LIVE)
    release, seg = core_reset(2)
    case.read(STATUS, 0x1, 0xFF01)
    case.read_index(tolerance=16)
    case.at(int(release) + int(1500 * CORE_PS / LANE_PS))
    case.read(BREAKS, 0)
    case.read(STATUS, 0x1, 0xFF01)

    # The two steps below each start from a core reset, so that the counts and the epoch are their own
    case.at(case.cursor + 10)
    _, seg = core_reset(32)
    configure()

    # Lane 2's reset ends between lane 3's copy of a marker and its own, so that lanes 0 and 1
    # hold that marker alone. The lanes realign on the next marker.
    case.at(case.cursor + 10)
    case.command(0, START_LIVE)
    cycles = 119
    marker = case.next_marker(case.cursor + cycles + 20)
    reset_tick = marker + 5 - cycles
    breaks["lane"] += 1
    case.at(reset_tick)
    case.lane_reset(2, cycles, ("rd", BREAKS, counts(), 0xFFFFFFFF, 0, 0))
    case.expect_abort(0, seg.epoch, 0, tm.SEARCH, states=search)
    realigned = marker + MARKER_PERIOD
    seg = case.break_segment(realigned, case.index(reset_tick - max(case.skews)) + 1, seg.epoch + 1)
    steady(realigned)

    # Lane 0's reset asserted 1 ns after a core edge and released before the next one, in
    # mid-traffic with two contexts searching
    case.at(case.cursor + 10)
    _, seg = core_reset(32)
    configure()
    for width in (2000, 5000):
        case.at(case.cursor + 10)
        case.command(0, START_LIVE)
        case.command(1, START_LIVE)
        marker = case.next_marker(case.cursor + 10)
        pulse = marker + MARKER_PERIOD // 2
        case.at(pulse)
        case.lane_pulse(0, 1000, width)
        breaks["lane"] += 1
        case.expect_abort(0, seg.epoch, 0, tm.SEARCH, states=search)
        case.expect_abort(1, seg.epoch, 0, tm.SEARCH, states=search)
        case.at(pulse + 12)
        case.read(BREAKS, counts())
        realigned = marker + MARKER_PERIOD
        seg = case.break_segment(realigned, case.index(pulse - max(case.skews)) + 1, seg.epoch + 1)
        case.at(realigned + 24)
        case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
        case.read_index(tolerance=16)
        case.read(CONTEXTS, 0, 0xFF)

    # Lane 0's reset of 6 lane cycles released as lane 0's copy of a marker passes its pins, and then
    # 2 lane cycles earlier, so that lane 0 drops that marker. Lane 3 wrote it 6 lane cycles before,
    # behind the entries that its skew keeps in its buffer while aligned, and must not overflow while
    # the other lanes look for it. The lanes realign on the next marker with one break.
    cycles = 6
    for release in (7, 5):
        marker = case.next_marker(case.cursor + cycles - release)
        reset_tick = marker + release - cycles
        case.at(reset_tick)
        case.lane_reset(0, cycles)
        breaks["lane"] += 1
        realigned = marker + MARKER_PERIOD
        seg = case.break_segment(realigned, case.index(reset_tick - max(case.skews)) + 1, seg.epoch + 1)
        case.at(realigned + 20)
        case.read(BREAKS, counts())
        case.read(STATUS, 0x1 | (seg.epoch << 8), 0xFF01)
        case.read_index(tolerance=16)


def retire():
    case = Case("retire", "Retire with work in flight and report back-pressure with two reports queued", seed=101,
                sigma=1.0)
    contexts = {
        0: dict(code=1, detect=100, first_path=24),
        1: dict(code=3, detect=100, first_path=24),
        2: dict(code=8, detect=100, first_path=24),
    }
    configs = case.startup(0xD0000, contexts)
    seg = case.segments[-1]
    t0 = seg.word + SYMBOL
    case.add(Packet(1, sample_for_lag(case, 77, t0), 8.0, ppm=2, preamble=200, seed=1))
    # Context 1's packet has two paths 22 and 18 samples ahead of its main path, on the noise
    # positions of the bank, so that its noise field reaches bit 8 and the peak caps the threshold.
    early_paths = ((0.0, 1.0, 0.0), (-22.0, 0.75, 0.3), (-18.0, 0.75, 0.7))
    case.add(Packet(3, sample_for_lag(case, 300, t0), 8.0, paths=early_paths, ppm=-2, phase=0.3, preamble=200,
                    seed=2))
    case.add(Packet(8, sample_for_lag(case, 180, t0), 8.0, ppm=5, phase=0.6, preamble=200, seed=3))
    end = t0 + 100 * SYMBOL
    case.end(end)
    case.synthesize(end + 200)

    case.at(case.tick_for_phase(t0))
    start0 = case.command(0, START_LIVE)
    start1 = case.command(1, START_LIVE)
    start2 = case.command(2, START_LIVE)
    ev0 = run_live(case, configs[0], start0, end)
    d0 = events_of(ev0, "detect")[0]
    detect0 = case.tick_at_index(detect_index(d0), seg)
    ev2 = run_live(case, configs[2], start2, end)
    d2 = events_of(ev2, "detect")[0]
    detect2 = case.tick_at_index(detect_index(d2), seg)
    if not detect0 - 4 * SYMBOL < detect2 < detect0 + SYMBOL:
        raise ValueError("retire: contexts 0 and 2 do not detect together")

    # context 1 is retired in the middle of its accumulation, so no report may follow
    ev1 = run_live(case, configs[1], start1, end)
    acc1 = [e["window"] for e in ev1 if e["kind"] == "window" and e["state"] == tm.ACCUMULATE]
    retire1 = case.tick_at_index(SYMBOL * acc1[8] + 50, seg)
    ev1 = run_live(case, configs[1], start1, retire1)
    case.at(retire1)
    case.command(1, RETIRE)
    case.command(3, RETIRE)
    case.command(0, START_SUB)
    now = case.index(case.cursor)
    case.read(CONTEXTS, state_at(ev0, now) | (state_at(ev2, now) << 8), 0xFFFF)

    # The reports of contexts 0 and 2 wait under rpt_ready low while both contexts are retired.
    # Four words then queue for the link, so its skid register is full while the next word waits.
    case.ready(0, 1, tick=detect0 - 5 * SYMBOL)
    case.at(detect0)
    case.emit(case.cursor, f"waitvalid {2 * DETECT_LATENCY}")
    case.wait(DETECT_LATENCY)
    case.command(0, RETIRE)
    case.command(2, RETIRE)
    retired0 = case.cursor
    case.expect_detect(0, seg.epoch, 0, d0)
    case.expect_detect(2, seg.epoch, 0, d2)
    # read once the held words have left the top
    case.at(retired0 + 3 * SYMBOL)
    case.ready(1, 1)
    case.wait(2 * SYMBOL)
    case.read(CONTEXTS, 0, 0xFFFF)

    # all three contexts restarted together, their reports under a ready pattern
    case.at(case.tick_for_phase(case.cursor + 10, high=50))
    case.ready(0x9C5A3B6D, 32)
    restarts = {}
    for c in (0, 1, 2):
        restarts[c] = case.command(c, START_LIVE)
    case.command(0, START_SUB)
    for c in (0, 1, 2):
        ev = run_live(case, configs[c], restarts[c], end)
        check_lag(case, ev, (77, 300, 180)[c], f"context {c} restarted")
        expect_context(case, c, ev, 0, end, seg)
    case.notes.append(f"context 0 report held from tick {detect0 - 5 * SYMBOL} to {retired0 + 3 * SYMBOL}")
    return case


def registers():
    case = Case("registers", "Register port: reset values, write and read back, read-only and unused numbers, "
                "a write to a running context, and requests that meet on one context or slot", seed=111, sigma=1.0)
    case.at(60)
    case.read(STATUS, 0x1, 0xF7FF01)
    for addr, value in ((ID, ID_VALUE), (CTRL, 0), (STRONG, 0x1FFFF), (CONTEXTS, 0), (BREAKS, 0), (SLOTS, 0),
                        (COMMAND, 0), (0x0009, 0), (0x00FF, 0), (0x0200, 0), (0xFFFF, 0)):
        case.read(addr, value)
    resets = ((CODE_POS, 0), (CODE_NEG, 0), (DETECT, 0x100), (ACCUMULATE, 16), (FIRST_PATH, 12), (TAP_GAIN, 0),
              (LOOP, 0x31), (STATE, 0), (WINDOWS, 0), (7, 0), (10, 0), (0x3F, 0))
    for c in range(4):
        for r, value in resets:
            case.read(context_register(c, r), value)

    # write and read back, with ones in every unlisted bit
    for c in range(4):
        for n, (r, mask) in enumerate(CONTEXT_FIELDS):
            value = (0x5A5A5A5A ^ (0x01010101 * (7 * c + n))) & mask
            case.write(context_register(c, r), value | ~mask)
            case.read(context_register(c, r), value)
    case.write(CTRL, 0xFFFFFFFF)
    case.read(CTRL, 0xF1)
    case.write(STRONG, 0x1ABCD | ~0x1FFFF)
    case.read(STRONG, 0x1ABCD)
    for addr in (ID, STATUS, CONTEXTS, BREAKS, SLOTS):
        case.write(addr, 0xFFFFFFFF)
    for addr in (0x0009, context_register(1, 7), context_register(2, STATE), context_register(3, WINDOWS)):
        case.write(addr, 0xFFFFFFFF)
    case.read(ID, ID_VALUE)
    case.read(STATUS, 0x1)
    case.read(CONTEXTS, 0)
    case.read(BREAKS, 0)
    case.read(SLOTS, 0)
    case.read(0x0009, 0)
    case.read(context_register(1, 7), 0)
    case.read(context_register(2, STATE), 0)
    case.read(context_register(3, WINDOWS), 0)
    case.command(2, RETIRE)
    case.read(CONTEXTS, 0)
    for c in range(4):
        case.command(c, 0)
    case.read(CONTEXTS, 0)

    # 383 index writes take the epoch through 0xFF, its wrap to 0 and on to 0x7F, and the start-up
    # below takes it to 0x80, so that every epoch bit is seen at both levels and the reports carry
    # 0x80. The index write count stops at 255. The last value lies above 124 x 2^25 and is taken
    # modulo the wrap.
    def burst(first, count):
        for k in range(first, first + count):
            case.emit(case.cursor, f"wr {INDEX:04x} {(0x9E3779B9 * (k + 1)) & 0xFFFFFFFF:08x}")
            case.cursor += BURST_TICKS

    burst(0, 254)
    seg = case.set_index(0x3D000000, breaks=255)
    case.at(seg.word + 20)
    case.read(STATUS, 0xFF01, STATUS_FIELDS)
    case.read(BREAKS, 0xFF000000)

    # stream bit of an idle context, kept across a break
    # No context starts before the first index write. The core reset has no falling edge at time 0,
    # so deskew's resync index keeps no reset value until that write.
    case.write(COMMAND, 0xFFFFFFF0 | START_SUB << 2 | 1)
    case.read(CONTEXTS, 0x90)
    case.write(COMMAND, 0xFFFFFFF0 | RETIRE << 2 | 1)
    case.wait(20)
    case.read(CONTEXTS, 0x80)
    seg = case.set_index(0x3E000000)
    case.at(seg.word + 20)
    case.read(STATUS, 0x0001, STATUS_FIELDS)
    case.read(BREAKS, 0xFF000000)
    case.read(CONTEXTS, 0x80)
    burst(254, 126)
    seg = case.set_index(0xFFFFFF00, breaks=127)
    case.at(seg.word + 20)
    case.read(STATUS, 0x7F01, 0xFF01)
    case.read(BREAKS, 0xFF000000)
    case.read_index()

    strong = 375
    contexts = {
        0: dict(code=1, detect=100, accumulate=4, first_path=24),
        1: dict(code=3, detect=100, accumulate=4, first_path=24),
        2: dict(code=1, detect=0x1FFFF, first_path=24),
        3: dict(code=1, detect=0x1FFFF, first_path=24),
    }
    configs = case.startup(0xE0000, contexts, ctrl=0xC1, strong=strong, tick=case.cursor + 10)
    seg = case.segments[-1]
    t0 = seg.word + SYMBOL
    case.add(Packet(1, sample_for_lag(case, 260, t0), 8.0, ppm=3, preamble=300, seed=1))
    case.add(Packet(3, sample_for_lag(case, 40, t0), 8.0, ppm=-4, phase=0.5, preamble=300, seed=2))
    end = t0 + 66 * SYMBOL
    case.end(end)
    case.synthesize(end + 200)

    # a DETECT write to a running context takes effect at its next start
    case.at(case.tick_for_phase(t0))
    start0 = case.command(0, START_LIVE)
    case.write(context_register(0, DETECT), 0x1FFFF)
    case.command(0, START_LIVE)

    # command code 0 leaves the running context and the idle ones as they are
    for c in range(4):
        case.command(c, 0)
    case.read(CONTEXTS, 0x81)
    ev0 = run_live(case, configs[0], start0, end)
    check_lag(case, ev0, 260, "context 0")
    expect_context(case, 0, ev0, 0, end, seg)
    owner0 = Owner(ev0, strong)

    # software start of context 2 near the scheduler's start of it: whichever comes first wins
    load0 = case.tick_at_index(owner0.load, seg)
    case.at(load0)
    case.command(2, START_LIVE)
    case.at(load0 + 250)
    case.read(CONTEXTS, 0x9100, 0xFF00, alternative=0x0900)
    case.read(SLOTS, 0x0001, 0x0007)
    case.command(2, RETIRE)
    case.command(3, RETIRE)
    case.write(CTRL, 0x01)

    # retire of context 1 near its slot load: no slot stays loaded either way
    case.at(case.tick_for_phase(case.cursor + 10))
    start1 = case.command(1, START_LIVE)
    ev1 = run_live(case, configs[1], start1, end)
    check_lag(case, ev1, 40, "context 1")
    owner1 = Owner(ev1, strong, replay=owner0.replay)
    for e in events_of(ev1, "detect"):
        case.expect_detect(1, seg.epoch, 0, e, optional=True)
    case.at(case.tick_at_index(owner1.load, seg))
    case.command(1, RETIRE)
    case.at(case.cursor + 40)
    case.read(SLOTS, 0x0001, 0x0107)
    # The race at slot 0's load left either context 2 (scheduler first) or context 3 (software
    # start first) with a start on sub.
    case.read(CONTEXTS, 0x8005, alternative=0x0805)
    case.read(context_register(0, DETECT), 0x1FFFF, 0x1FFFF)
    return case


SCENARIOS = {
    "workload": workload,
    "idle": idle,
    "carrier": carrier,
    "slot_release": slot_release,
    "valid_gap": valid_gap,
    "sweep_edges": sweep_edges,
    "index_wrap": index_wrap,
    "replay": replay_case,
    "resets": resets,
    "deskew": deskew,
    "retire": retire,
    "registers": registers,
}


def main():
    names = sys.argv[1:] or list(SCENARIOS)
    failed = []
    for name in names:
        try:
            case = SCENARIOS[name]()
            if case.words is None:
                case.synthesize(case.limit)
            case.write_files()
        except ValueError as error:
            print(f"{name}: not generated: {error}")
            failed.append(name)
            continue
        size = sum(f.stat().st_size for f in (CASES / name).iterdir())
        print(f"{name}: {case.title}")
        print(f"  {len(case.commands)} commands, {len(case.expects)} reports, end tick {case.limit - 4000}, "
              f"{(case.limit - 4000) / TICKS_PER_US:.1f} us, {size / 1024:.0f} kB")
        for note in case.notes:
            print(f"  {note}")
    if failed:
        sys.exit(f"cases not generated: {' '.join(failed)}")


if __name__ == "__main__":
    main()
