"""Hand-computed checks of the Topaz-RX reference model."""
import time

import pytest

import topaz_model as m

# length-31 ternary code with zero periodic sidelobes, K = 16
CODE = "-0000+0-0+++0+-000+-+++00-+0-00"
CODE_POS = sum(1 << j for j, c in enumerate(CODE) if c == "+")
CODE_NEG = sum(1 << j for j, c in enumerate(CODE) if c == "-")

# main path at lag 100, four weaker paths that land on noise positions 0, 2, 4, 6
PATHS = [(100, (20, 0)), (60, (16, 0)), (62, (16, 0)), (64, (16, 0)), (66, (16, 0))]


def preamble(paths, first_symbol, last_symbol, carrier=0):
    chips = m.code_chips(CODE_POS, CODE_NEG)

    def word(index):
        symbol, w = divmod(index, m.SYMBOL_WORDS)
        if not first_symbol <= symbol <= last_symbol:
            return True, [(0, 0)] * 4
        samples = []
        for j in range(4):
            p = 4 * w + j
            total_i = total_q = 0
            for lag, amplitude in paths:
                offset = (p - lag) % m.SYMBOL_SAMPLES
                if offset % 16 == 0:
                    i, q = m.rotate(amplitude, carrier * symbol)
                    total_i += chips[offset // 16] * i
                    total_q += chips[offset // 16] * q
            samples.append((total_i, total_q))
        return True, samples

    return word


def kinds(events, kind):
    return [e for e in events if e["kind"] == kind]


# ARITHMETIC

def test_constants():
    assert m.WRAP == 4160749568
    assert (m.SYMBOL_SAMPLES, m.SYMBOL_WORDS, m.REPLAY_DEPTH, m.RING_WORDS) == (496, 124, 992, 1024)
    assert (m.FIRST_PATH_WINDOW, m.NOISE_POSITIONS) == (32, 8)
    assert sum(m.CORDIC_TABLE) == 18181


def test_trig():
    assert m.trig(0) == (128, 0)
    assert m.trig(1) == (128, 3)
    assert m.trig(32) == (91, 91)
    assert m.trig(64) == (0, 128)
    assert m.trig(128) == (-128, 0)
    assert m.trig(192) == (0, -128)
    assert m.trig(255) == (128, -3)


def test_rotate_and_derotate():
    assert m.rotate((10, 0), 0x4000) == (0, 10)
    assert m.rotate((10, 0), 0x2000) == (7, 7)
    assert m.rotate((-3, 5), 0x8000) == (3, -5)
    assert m.rotate((-3, 5), 0x00FF) == (-3, 5)
    assert m.derotate((0, 10), 0x4000) == (10, 0)
    assert m.derotate((320, 0), 0x0100) == (320, -7)
    assert m.derotate((256, 0), 0x0100) == (256, -6)


def test_cordic():
    assert m.cordic_angle(5, 0) == 805
    assert m.cordic_angle(-5, 0) == 805 + 32768 - 65536
    assert m.cordic_angle(0, 100) == 16393
    assert m.cordic_angle(0, 0) == 18181


def test_sat():
    assert m.sat(40, 6) == 31
    assert m.sat(-40, 6) == -32
    assert m.sat(-7, 6) == -7
    assert m.sat(40000, 16) == 32767


def test_carrier_loop():
    cfg = m.ContextConfig(0, 0)
    assert m.loop_update(cfg, 0, 65530, 99, 10) == (4, 0)
    assert m.loop_update(cfg, 1, 100, 0, -30) == (40, -30)
    assert m.loop_update(cfg, 2, 100, 10, -20) == (97, 7)
    assert m.loop_update(cfg, 2, 65535, 32767, 8) == (32771, -32768)
    assert m.phase_field(0x1234, -2) == 0x1234FFFE


def test_preamble_end_rule():
    assert m.preamble_ended(80, 321)
    assert not m.preamble_ended(80, 320)
    assert m.preamble_ended(-1, 0)
    assert m.preamble_ended(500, 0)
    assert m.preamble_ended(500, -3)


# CONFIGURATION AND CORRELATION

def test_config():
    cfg = m.ContextConfig(0b101, 0b110)
    assert cfg.chips()[:4] == [1, -1, 0, 0]
    assert cfg.K == 2
    assert (cfg.groups, cfg.peak_position) == (11, 40)
    cfg = m.ContextConfig.from_registers(1, 2, accumulate=0x100, loop=0x52)
    assert (cfg.windows, cfg.phase_shift, cfg.step_shift) == (1, 2, 5)
    assert m.ContextConfig(CODE_POS, CODE_NEG).K == 16


def test_correlate():
    cfg = m.ContextConfig(0b001, 0b100)
    words = {
        253: (True, [(0, 0), (7, -3), (0, 0), (0, 0)]),
        257: (True, [(0, 0), (31, 31), (0, 0), (0, 0)]),
        261: (True, [(0, 0), (-5, 2), (0, 0), (0, 0)]),
    }
    assert m.correlate(cfg, m.Stream(words), 21, 2) == (12, -5)
    words[261] = (False, [(0, 0), (-5, 2), (0, 0), (0, 0)])
    assert m.correlate(cfg, m.Stream(words), 21, 2) == (7, -3)


def test_code_has_zero_sidelobes():
    chips = m.code_chips(CODE_POS, CODE_NEG)
    sums = [sum(chips[j] * chips[(j + d) % 31] for j in range(31)) for d in range(31)]
    assert sums == [16] + [0] * 30


# FIRST PATH

def test_first_path_interpolated():
    cir = [(8, 0)] * 8 + [(0, 0)] * 40
    cir[14] = (6, -4)
    cir[15] = (-10, 20)
    cir[20] = (60, -40)
    cir[30] = (0, 50)
    pk, noise, thr, fp, frac, taps = m.first_path(cir, 12, 32768, 480, 48)
    assert (pk, noise, thr, fp, frac) == (20, 8, 24, 15, 44)
    assert taps[:4] == [(4, 30, -20), (14, 0, 25), (495, -5, 10), (494, 3, -2)]
    assert taps[4:12] == [(480 + k, 4, 0) for k in range(8)]
    assert taps[12:] == [(488, 0, 0), (489, 0, 0), (490, 0, 0), (491, 0, 0)]


def test_first_path_limits():
    cir = [(0, 0)] * 48
    cir[45] = (1000, -1000)
    result = m.first_path(cir, 12, 0xFFFF, 0, 48)
    assert (result.pk, result.noise, result.thr, result.fp, result.frac) == (45, 0, 0, 13, 0)
    assert result.taps[0] == (45, 127, -128)

    cir = [(300, 0)] * 8 + [(0, 0)] * 40
    cir[39] = (100, 0)
    cir[40] = (0, 400)
    result = m.first_path(cir, 12, 0, 0, 48)
    assert (result.pk, result.noise, result.thr, result.fp, result.frac) == (40, 300, 400, 40, 63)


def test_timestamp():
    assert m.timestamp(21, 60, 40, 63) == 10515.984375


# REPORT WORDS

def test_report_words():
    w0, w1 = m.pack_detect(2, 0x5A, 1, 0x1F0, 33, 40, 44, 21, 0x1ABCD, 0x123)
    assert w0 == 0x196BF0868B000000
    assert w1 == 0x00048F579A000015
    assert m.pack_abort(3, 0xFF, 0, 2) == 0x2FFC800000000000
    assert m.pack_end(1, 0, 1, 100, 5109) == 0x34026400000013F5


# REPLICA AND SUBTRACTION

def test_replica():
    slot = m.Slot([(5, 8, 0)], 1, 0, 0, 0, 10)
    assert m.replica(slot, 124 * 10 + 1) == [(0, 0), (8, 0), (0, 0), (0, 0)]
    assert m.replica(slot, 124 * 10 + 2) == [(0, 0)] * 4

    slot = m.Slot([(5, 8, 0)], 1, 0, 0x4000, 0x4000, 10)
    assert m.replica(slot, 124 * 10 + 1)[1] == (0, 8)
    assert m.replica(slot, 124 * 11 + 1)[1] == (-8, 0)
    assert m.replica(slot, 124 * 9 + 1)[1] == (8, 0)

    slot = m.Slot([(490, 8, 0)], 0b10, 0, 0, 0, 0)
    assert m.replica(slot, 124 * 3 + 2) == [(0, 0), (0, 0), (8, 0), (0, 0)]
    slot.code_neg = 0b10
    assert m.replica(slot, 124 * 3 + 2) == [(0, 0)] * 4


def test_replica_wrap_and_limits():
    slot = m.Slot([(5, 8, 0)], 1, 0, 0x4000, 0x4000, 2**25 - 1)
    assert m.replica(slot, 1)[1] == (-8, 0)
    assert m.replica(slot, m.WRAP - 123)[1] == (0, 8)

    slot = m.Slot([(5, 8, 0)], 1, 0, 0, 0, 10, end_index=124 * 10 + 1)
    assert m.replica(slot, 124 * 10 + 1) == [(0, 0)] * 4
    assert m.replica(slot, 124 * 9 + 1)[1] == (8, 0)
    slot.end_index = 5
    assert m.replica(slot, m.WRAP - 123)[1] == (8, 0)
    assert m.replica(slot, 125) == [(0, 0)] * 4

    slot = m.Slot([(5, 8, 0)], 1, 0, 0, 0, 10, first_index=124 * 10 + 1)
    assert m.replica(slot, 124 * 10 + 1)[1] == (8, 0)
    assert m.replica(slot, 124 * 9 + 1) == [(0, 0)] * 4
    slot.first_index = m.WRAP - 123
    assert m.replica(slot, 1)[1] == (8, 0)
    assert m.replica(None, 1) == [(0, 0)] * 4


def test_subtract():
    first = m.Slot([(5, 8, 0)], 1, 0, 0x8000, 0, 10)
    second = m.Slot([(6, 4, -4)], 1, 0, 0, 0, 10)
    word = [(30, 0), (30, 0), (-30, 5), (0, 0)]
    assert m.subtract(word, [first, second], 124 * 10 + 1) == [(30, 0), (31, 0), (-32, 9), (0, 0)]
    assert m.subtract(word, [None, second], 124 * 10 + 1) == [(30, 0), (30, 0), (-32, 9), (0, 0)]


def test_slot_from_fields():
    fields = [(100 << 16) | (0xEC << 8) | 0x05] + [0] * 15 + [0b101, 0b010, (0x1234 << 16) | 0xFFFE, 77]
    slot = m.slot_from_fields(fields, first_index=9)
    assert slot.taps[0] == (100, -20, 5)
    assert (slot.code_pos, slot.code_neg, slot.phase_ref, slot.step, slot.ref_symbol) == (5, 2, 0x1234, -2, 77)
    assert (slot.end_index, slot.first_index) == (None, 9)


# SAMPLE BUFFER

def test_buffer():
    stored = m.buffer_store(True, [(31, -32), (40, -40), (0, 5), (-31, 31)])
    assert stored == [(31, -31), (31, -31), (0, 5), (-31, 31)]
    assert m.buffer_replay(stored) == (True, stored)
    stored = m.buffer_store(False, [(1, 2)] * 4)
    assert stored == [(-32, -32)] * 4
    assert m.buffer_replay(stored) == (False, [(0, 0)] * 4)


def test_word_packing():
    assert m.pack_word([(1, -1), (-32, 31), (0, 0), (0, 0)]) == 0x81F07F
    assert m.unpack_word(0x81F07F) == [(1, -1), (-32, 31), (0, 0), (0, 0)]


# CONTEXT

def expected_loop(dump, windows, phase_shift=1, step_shift=3):
    phase = step = 0
    phases = []
    for count in range(windows):
        phases.append(phase)
        z = m.derotate(dump, phase)
        error = m.cordic_angle(*z)
        if count == 0:
            phase = (phase + error) % 65536
        elif count == 1:
            step = error
            phase = (phase + 2 * error) % 65536
        else:
            step = m.wrap_signed(step + (error >> step_shift), 16)
            phase = (phase + step + (error >> phase_shift)) % 65536
    return phases, phase, step


def test_run_context_single_path():
    cfg = m.ContextConfig(CODE_POS, CODE_NEG, tap_gain=256)
    events = m.run_context(cfg, m.Stream(preamble(PATHS, 4, 40)), 124 * 5 + 3, 124 * 60 - 1)

    # sweep 6 to 16 finds lag 100 in window 8, acquisition 19 and 20, CIR 21 to 36, track 37 to 41,
    # end in 41 and the next sweep from 44
    windows = [(e["window"], e["state"]) for e in kinds(events, "window")]
    assert windows == ([(n, m.SEARCH) for n in range(6, 17)] + [(n, m.ACCUMULATE) for n in range(19, 37)]
                       + [(n, m.TRACK) for n in range(37, 42)] + [(n, m.SEARCH) for n in range(44, 55)]
                       + [(n, m.SEARCH) for n in range(56, 59)])
    assert events[-1] == {"kind": "stop", "window": 59, "state": m.SEARCH}

    # CIR: each window adds (320, 0) at position 40 and (256, 0) at 0, 2, 4, 6, derotated
    phases, phase, step = expected_loop((320, 0), 18)
    turned = sum(1 for p in phases[2:] if p >> 8 == 1)
    assert all(p >> 8 in (0, 1) for p in phases)
    detect = kinds(events, "detect")[0]
    assert (detect["peak_lag"], detect["search_mag"], detect["base"]) == (100, 320, 60)
    assert detect["cir"][40] == (5120, -7 * turned)
    assert detect["cir"][0] == (4096, -6 * turned)
    assert detect["peak_mag"] == 5120 + 7 * turned
    assert detect["noise"] == (4 * (4096 + 6 * turned)) >> 3
    assert (detect["peak_pos"], detect["fp_pos"], detect["thr"], detect["frac"]) == (40, 40, 5120 + 7 * turned, 63)
    assert (detect["first_symbol"], detect["phase"], detect["step"], detect["ref_symbol"]) == (21, phase, step, 37)
    assert m.timestamp(detect["first_symbol"], detect["base"], detect["fp_pos"], detect["frac"]) == 10515.984375

    fields = kinds(events, "slot_fields")[0]["fields"]
    assert fields[0] == (100 << 16) | (20 << 8)
    assert fields[1:5] == [(lag << 16) | (16 << 8) for lag in (60, 62, 64, 66)]
    assert fields[16:] == [CODE_POS, CODE_NEG, (phase << 16) | (step & 0xFFFF), 37]

    # window 40 loses chips 25 to 30 (3 nonzero) to symbol 41, window 41 is empty
    tracked = [e["z"][0] for e in kinds(events, "window") if e["state"] == m.TRACK]
    assert tracked == [320, 320, 320, 260, 0]
    assert [e["ref_symbol"] for e in kinds(events, "phase_update")] == [38, 39, 40, 41]
    assert kinds(events, "end") == [{"kind": "end", "window": 41, "end_index": 124 * 41 + 25, "lag": 100,
                                     "owned": False}]


def test_run_context_exclusion():
    cfg = m.ContextConfig(CODE_POS, CODE_NEG)
    events = m.run_context(cfg, m.Stream(preamble(PATHS, 4, 40)), 124 * 5 + 3, 124 * 22,
                           excluded=lambda window: [98])
    detect = kinds(events, "detect")
    assert detect == []
    assert [e["window"] for e in kinds(events, "window") if e["state"] == m.ACCUMULATE][0] == 19
    assert events[-1]["state"] == m.ACCUMULATE

    events = m.run_context(cfg, m.Stream(preamble(PATHS, 4, 40)), 124 * 5 + 3, 124 * 40,
                           excluded=lambda window: [98])
    detect = kinds(events, "detect")[0]
    assert (detect["peak_lag"], detect["search_mag"], detect["base"]) == (60, 256, 20)


def test_run_context_across_wrap():
    shift = 20 * m.SYMBOL_WORDS
    live = preamble(PATHS, 4, 40)
    stream = m.Stream(lambda index: live((index + shift) % m.WRAP))
    cfg = m.ContextConfig(CODE_POS, CODE_NEG, tap_gain=256)
    reference = m.run_context(cfg, m.Stream(live), 124 * 5 + 3, 124 * 60 - 1)
    events = m.run_context(cfg, stream, (124 * 5 + 3 - shift) % m.WRAP, (124 * 60 - 1 - shift) % m.WRAP)
    assert [e["window"] for e in kinds(events, "window")] == \
        [(e["window"] - 20) % 2**25 for e in kinds(reference, "window")]
    detect = kinds(events, "detect")[0]
    assert (detect["first_symbol"], detect["ref_symbol"]) == (1, 17)
    assert detect["cir"] == kinds(reference, "detect")[0]["cir"]
    assert kinds(events, "end")[0]["end_index"] == 124 * 21 + 25


def test_run_context_owner_on_subtracted_stream():
    cfg = m.ContextConfig(CODE_POS, CODE_NEG, tap_gain=256)
    live = preamble(PATHS, 4, 40)
    reference = m.run_context(cfg, m.Stream(live), 124 * 5 + 3, 124 * 60 - 1)
    slot = m.slot_from_fields(kinds(reference, "slot_fields")[0]["fields"], first_index=124 * 38)

    def sub(index):
        valid, samples = live(index)
        return valid, m.subtract(samples, [slot, None], index)

    # the slot removes the main path from symbol 38 on, so the tracked dump comes from the added-back taps
    owned = m.run_context(cfg, m.Stream(sub), 124 * 5 + 3, 124 * 60 - 1,
                          owner={"stream_is_sub": True, "from_window": 38})
    assert kinds(owned, "detect") == kinds(reference, "detect")
    assert kinds(owned, "end")[0]["end_index"] == 124 * 41 + 25
    assert kinds(owned, "end")[0]["owned"]

    plain = m.run_context(cfg, m.Stream(sub), 124 * 5 + 3, 124 * 60 - 1)
    assert kinds(plain, "end")[0]["window"] == 38


def test_run_context_carrier_offset_and_runtime():
    cfg = m.ContextConfig(CODE_POS, CODE_NEG, tap_gain=256)
    start = time.perf_counter()
    events = m.run_context(cfg, m.Stream(preamble(PATHS, 4, 64, carrier=0x300)), 124 * 5 + 3, 124 * 68 - 1)
    elapsed = time.perf_counter() - start
    print(f"run_context over 60 symbols: {elapsed:.3f} s")
    assert elapsed < 5.0

    # the loop locks on the 0x300 turn per symbol
    updates = kinds(events, "phase_update")
    assert all(abs(u["step"] - 0x300) <= 96 for u in updates[-10:])
    assert all(abs(m.cordic_angle(*e["z"])) < 1024 for e in kinds(events, "window")
               if e["state"] == m.TRACK and e["z"][0] > 160)
    assert kinds(events, "end")[0]["window"] == 65


def test_state_codes_in_abort():
    assert [m.pack_abort(0, 0, 0, s) >> 46 & 7 for s in range(6)] == list(range(6))
    with pytest.raises(ValueError):
        m.run_context(m.ContextConfig(1, 0, num_corr=16), m.Stream(), 0, 1000)
