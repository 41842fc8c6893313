#!/usr/bin/env python3
"""Self-checks of the reference model and the generated cases."""

import math
import os
import sys
import traceback
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import cbt_model as m
import make_cases as cases
from cbt_model import (BB_LAG, CAPABILITY, CENTRE, CENTRE_TRACKED, CENTRE_USED, CONTROL, DROP_COUNT, GAIN,
                       LOST_COUNT, PING_COUNT, STATUS, THRESHOLD, WINDOW, WINDOW_START, Config, OrderError, Session)

REPOSITORY = Path(__file__).resolve().parent.parent
SCRATCH = Path(os.environ.get("CBT_MODEL_SCRATCH", REPOSITORY / "build" / "h_model"))
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message="check failed"):
    if not condition:
        raise AssertionError(message)


def random_window(rng, low=-128, high=128):
    return (rng.integers(low, high, (WINDOW, m.BEAMS)).astype(np.int64),
            rng.integers(low, high, (WINDOW, m.BEAMS)).astype(np.int64))


def window_words(window):
    return [m.pack_word(window[0][n], window[1][n]) for n in range(WINDOW)]


def samples(words):
    return [(index == 0, word) for index, word in enumerate(words)]


# Arithmetic

@check
def cordic_table():
    expect(m.CORDIC_TABLE == (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0))


@check
def cordic_accuracy():
    rng = np.random.default_rng(1)
    worst = {}
    for low in (10, 14):
        worst[low] = 0
        for _ in range(3000):
            radius = 2.0 ** rng.uniform(low, low + 4 if low == 10 else 24.5)
            angle = rng.uniform(-math.pi, math.pi)
            i_value = int(radius * math.cos(angle))
            q_value = int(radius * math.sin(angle))
            ideal = math.atan2(q_value, i_value) / (2 * math.pi) * 65536
            error = (m.cordic_phase(i_value, q_value) - ideal + 32768) % 65536 - 32768
            worst[low] = max(worst[low], abs(error))
    expect(worst[14] <= 4, f"worst CORDIC error {worst[14]:.2f} LSB above 2^14")
    for i_value, q_value, phase in ((1 << 20, 0, 0), (0, 1 << 20, 16384), (-(1 << 20), 0, -32768),
                                    (0, -(1 << 20), -16384)):
        expect(abs(m.cordic_phase(i_value, q_value) - phase) <= 2, f"axis ({i_value}, {q_value})")
    expect(m.cordic_phase(-(1 << 24), -(1 << 24)) in range(-24576 - 3, -24576 + 4))
    print(f"      worst CORDIC error {worst[14]:.2f} LSB for magnitudes 2^14..2^24.5, "
          f"{worst[10]:.2f} LSB for 2^10..2^14")


@check
def magnitude_formula():
    expect(m.magnitude(3, -8) == 9)
    expect(m.magnitude(-100, 100) == 137)
    expect(m.magnitude(0, -5) == 5)
    expect(m.magnitude(-(1 << 24), -(1 << 24)) == (1 << 24) + ((3 << 24) >> 3))


@check
def interpolation():
    expect(m.interpolate(100, 200, 100) == 0)
    expect(m.interpolate(0, 100, 100) == 128)
    expect(m.interpolate(50, 100, 80) == 30 * 256 // 140)
    expect(m.interpolate(80, 100, 50) == -(30 * 256 // 140))
    expect(m.interpolate(0, 0, 0) == 0)
    peak = m.make_peak(-32, 500, 0, 400, 1, 2, 0)
    expect(peak.edge and peak.fine_lag == -8192, "edge peak keeps its integer lag")
    peak = m.make_peak(5, 500, 450, 400, 1, 2, 501)
    expect(peak.low and not peak.edge and peak.fine_lag == 5 * 256 + m.interpolate(450, 500, 400))


@check
def resolver_rounding_and_clamp():
    expect(m.resolve(0, 0, 12345) == (0, 0))
    expect(m.resolve(32767, 0, 256)[0] == 0)
    expect(m.resolve(32767, -1, 256)[0] == 1, "half a turn rounds up")
    expect(m.resolve(-32768, 0, 256)[0] == 0, "minus half a turn rounds up to 0")
    expect(m.resolve(-32768, 100, 0xFFFFFF) == (-32767, -32767 * 65536 + 100))
    k, disp = m.resolve(32767, -32768, 0xFFFFFF)
    expect(k <= 32767 and -(1 << 31) <= disp < 1 << 31)
    expect(m.resolve(1000, 200, 0x080000)[0] == ((1000 * 2048 - 200 + 32768) >> 16))


@check
def tracking_mean_and_clamp():
    expect(m.track_centre(0, [1, 2, 9, 9], [False, False, True, True]) == 2, "1.5 rounds up")
    expect(m.track_centre(0, [-1, -2, 0, 0], [False, False, True, True]) == -1, "-1.5 rounds up")
    expect(m.track_centre(10, [3, 3, 4, -32], [False] * 4) == 10 + (2 * (-22) + 4) // 8)
    expect(m.track_centre(2040, [31] * 4, [False] * 4) == 2047)
    expect(m.track_centre(-2040, [-32] * 4, [False] * 4) == -2048)
    expect(m.track_centre(100, [5] * 4, [True] * 4) is None)


@check
def cycle_bounds():
    expect([m.latency_bound(n) for n in m.LANE_COUNTS] == [34816, 18432, 13312])
    expect([m.ping_bound(n) for n in m.LANE_COUNTS] == [36864, 20480, 15360])
    expect([m.passes(n) for n in m.LANE_COUNTS] == [64, 32, 22])
    for lanes in m.LANE_COUNTS:
        margin = m.latency_bound(lanes) - m.search_cycles_estimate(lanes)
        expect(margin > 0, f"{lanes} lanes: estimate over the bound")
        print(f"      {lanes:2d} lanes: search about {m.search_cycles_estimate(lanes)}, latency bound "
              f"{m.latency_bound(lanes)}, ping bound {m.ping_bound(lanes)}")


@check
def word_packing():
    rng = np.random.default_rng(2)
    window = random_window(rng)
    words = window_words(window)
    i_part, q_part = m.unpack_words(words)
    expect(np.array_equal(i_part, window[0]) and np.array_equal(q_part, window[1]))
    expect(m.pack_word([-1, 0, 0, 127], [-128, 0, 0, 1]) == 0x7F01_0000_0000_FF80)
    expect(m.split_output_word(m.output_word(True, 3, -2)) == (1, 3, -2))


# Lane schedule (DR6) and bottom window (DR9)

SCHEDULE_CONFIGS = [Config(0, 0, bb_lag=1), Config(2047, -2048, bb_lag=512), Config(0, 2047, bb_lag=256),
                    Config(1536, 0, bb_lag=1), Config(1000, 31, bb_lag=7), Config(100, -40, bb_lag=512),
                    Config(511, -512, bb_lag=300), Config(1490, 40, threshold=1 << 20, bb_lag=2)]


@check
def lane_counts_agree():
    rng = np.random.default_rng(3)
    for config in SCHEDULE_CONFIGS:
        cur = random_window(rng)
        prev = random_window(rng)
        reference = m.search(cur, prev, config)
        for lanes in m.LANE_COUNTS:
            arrivals, _, _, cycles = m.lane_schedule(cur, prev, config, lanes)
            expect(len(arrivals) == m.LAGS * m.BEAMS, f"{lanes} lanes: {len(arrivals)} arrivals")
            slots = m.slots(lanes)
            expect(cycles == m.passes(lanes) * (m.BOTTOM + slots - 1) + 2 * m.BOTTOM)
            result = m.search_at_lanes(cur, prev, config, lanes)
            expect(result.same_outputs(reference), f"{lanes} lanes differ at {config}")


@check
def lane_check_detects_difference():
    rng = np.random.default_rng(4)
    cur = random_window(rng)
    prev = random_window(rng)
    config = Config(700, 3)
    reference = m.search(cur, prev, config)
    other = m.search_at_lanes(cur, prev, config, 8)
    other.sum_i[17, 2] += 1
    expect(not other.same_outputs(reference))
    shifted = m.search(cur, prev, Config(701, 3))
    expect(not shifted.same_outputs(reference))


@check
def full_scale_sums():
    full = (np.full((WINDOW, m.BEAMS), -128, np.int64), np.full((WINDOW, m.BEAMS), -128, np.int64))
    result = m.check_lane_counts(full, full, Config(700, 0, bb_lag=3))
    expect(int(result.sum_i.max()) == m.BOTTOM * 32768 and int(np.abs(result.sum_q).max()) == 0)
    expect(result.bb_i == [m.BOTTOM * 32768] * m.BEAMS)


@check
def bottom_window_impulses():
    for start in (0, 1536):
        cur = (np.zeros((WINDOW, m.BEAMS), np.int64), np.zeros((WINDOW, m.BEAMS), np.int64))
        prev = (np.zeros((WINDOW, m.BEAMS), np.int64), np.zeros((WINDOW, m.BEAMS), np.int64))
        last = start + m.BOTTOM - 1
        cur[0][start, 0] = 50
        prev[0][start + 7, 0] = 60
        cur[0][last, 1] = 90
        prev[1][last - 20, 1] = -40
        if last + 1 < WINDOW:
            cur[0][last + 1, 2] = 100
            prev[0][last + 1, 2] = 100
        if start > 0:
            cur[0][start - 1, 3] = 77
            prev[0][start - 1, 3] = 77
        result = m.check_lane_counts(cur, prev, Config(start, 0))
        expect(result.sum_i[7 + 32, 0] == 3000 and np.count_nonzero(result.sum_i[:, 0]) == 1, "first bottom sample")
        expect(result.sum_q[-20 + 32, 1] == 90 * 40 and np.count_nonzero(result.sum_q[:, 1]) == 1,
               "last bottom sample")
        for beam in (2, 3):
            expect(not result.sum_i[:, beam].any() and not result.sum_q[:, beam].any(),
                   "a sample outside the bottom window reached the sums")
        expect(result.peaks[0].lag == 7 and result.peaks[1].lag == -20)


# Broadband estimate (DR7, DR12)

def clean_pair(bb_lag, displacement):
    rng = np.random.default_rng(5)
    echoes = cases.echo_set(rng, 12, (50,) * 4, (300, 310, 290, 305), (2, -1, 3, 0), displacement)
    return [m.unpack_words(cases.echo_window(rng, echoes, k, 0.0)) for k in range(2)]


@check
def broadband_lag_two_resolves_7_30():
    displacement = (7.30, -7.30, 12.45, -3.85)
    prev, cur = clean_pair(2, displacement)
    result = m.check_lane_counts(cur, prev, Config(700, 0, cases.gain_for(2), 0, 2))
    for beam, value in enumerate(displacement):
        expect(abs(result.disp[beam] / 65536 - value) < 0.01, f"beam {beam}: {result.disp[beam] / 65536:.4f}")
    expect(result.disp[0] == 7 * 65536 + result.peak_phase[0])
    print(f"      resolved {[round(d / 65536, 4) for d in result.disp]}")


@check
def noisy_echo_needs_long_lag():
    trials = 30
    wrong = {1: 0, 256: 0}
    rho = {1: [], 256: []}
    for trial in range(trials):
        rng = np.random.default_rng(1000 + trial)
        words = cases.broadband_windows(rng)
        prev, cur = (m.unpack_words(w) for w in words)
        for bb_lag in wrong:
            result = m.search(cur, prev, Config(700, 0, cases.gain_for(bb_lag), 0, bb_lag))
            for beam, value in enumerate(cases.BROADBAND_DISPLACEMENT):
                if abs(result.disp[beam] / 65536 - value) > 0.25:
                    wrong[bb_lag] += 1
            rho[bb_lag].extend(cases.correlation(words[1], bb_lag, 700))
    total = trials * m.BEAMS
    print(f"      within-ping correlation: lag 1 {np.mean(rho[1]):.4f}, lag 256 {np.mean(rho[256]):.4f}")
    print(f"      wrong phase integer: BB_LAG 1 {wrong[1]}/{total}, BB_LAG 256 {wrong[256]}/{total}")
    expect(wrong[256] == 0, "BB_LAG 256 must resolve every beam")
    expect(wrong[1] >= 0.4 * total, "BB_LAG 1 was expected to fail on a large share of beams")
    expect(0.98 < np.mean(rho[256]) < 0.995)


# Ping sequence

def echo_words(rng, count):
    echoes = cases.echo_set(rng, 24, (50, 44, 56, 47), (300, 320, 280, 310), (2.4, -1.5, 0.7, 3.2),
                            (1.2, -0.7, 2.1, -3.3))
    return [cases.echo_window(rng, echoes, k, 4.0) for k in range(count)]


def configure(session, track=True, start=700, centre=0, gain=0x000800, threshold=100000, bb_lag=256):
    for address, value in ((CONTROL, int(track)), (WINDOW_START, start), (CENTRE, centre & 0xFFF), (GAIN, gain),
                           (THRESHOLD, threshold), (BB_LAG, bb_lag)):
        session.write(address, value)


@check
def first_ping_and_buffer_roles():
    rng = np.random.default_rng(6)
    windows = echo_words(rng, 3)
    session = Session()
    expect(session.read(STATUS) == 0x10)
    configure(session)
    session.send([(False, w) for w in windows[0][:50]])
    expect(session.read(STATUS) == 0x10 and session.read(DROP_COUNT) == 0, "words before smp_first")
    session.send(samples(windows[0]))
    expect(session.read(STATUS) == 0x08 and session.core.in_flight is None, "first window is only stored")
    session.send(samples(windows[1]))
    session.wait_disp(4)
    expect(session.read(STATUS) == 0x18 and session.read(PING_COUNT) == 1)
    session.send(samples(windows[2]))
    session.wait_disp(8)
    expect(session.read(STATUS) == 0x08 and session.read(PING_COUNT) == 2)
    first, second = session.core.searches
    expect(second.config.centre == first.new_centre, "second search uses the tracked centre")
    expect(session.finished())


@check
def early_first_drops_window():
    rng = np.random.default_rng(7)
    windows = echo_words(rng, 4)
    session = Session()
    configure(session)
    session.send(samples(windows[0]))
    session.send(samples(windows[1][:900]))
    session.send(samples(windows[2]))
    expect(session.read(DROP_COUNT) == 1 and session.core.in_flight is None, "dropped window breaks the pair")
    session.send(samples(windows[3]))
    session.wait_disp(4)
    expect(len(session.output) == 4 and session.read(STATUS) == 0x08)


@check
def back_to_back_words_in_order():
    rng = np.random.default_rng(8)
    windows = echo_words(rng, 4)
    session = Session()
    configure(session)
    for words in windows:
        session.send(samples(words))
    session.wait_disp(12)
    expected = [w for result in session.core.searches for w in result.words]
    expect(session.output == expected and len(expected) == 12)
    prev = m.unpack_words(windows[2])
    cur = m.unpack_words(windows[3])
    expect(m.search(cur, prev, session.core.searches[2].config).words == expected[8:])


@check
def centre_write_during_search():
    rng = np.random.default_rng(9)
    windows = echo_words(rng, 3)
    session = Session()
    configure(session, centre=-3)
    session.send(samples(windows[0]))
    session.send(samples(windows[1]))
    session.idle(200)
    session.write(CENTRE, 5)
    session.write(GAIN, 0x001000)
    expect(session.read(CENTRE_USED) == 0, "CENTRE_USED waits for the ping's results")
    session.wait_disp(4)
    expect(session.read(CENTRE_USED) == 0xFFFFFFFD, "CENTRE_USED moves with the results")
    expect(session.read(CENTRE_TRACKED) == 0xFFFFFFFD, "tracking update dropped after a CENTRE write")
    session.send(samples(windows[2]))
    session.wait_disp(8)
    first, second = session.core.searches
    expect(first.config.gain == 0x000800 and second.config.gain == 0x001000, "gain copied at search start")
    expect(second.config.centre == 5 and session.read(CENTRE_USED) == 5)
    expect(session.read(CENTRE_TRACKED) == second.new_centre)


@check
def core_reset_empties_buffers():
    rng = np.random.default_rng(10)
    windows = echo_words(rng, 4)
    session = Session()
    configure(session)
    session.send(samples(windows[0]))
    session.send(samples(windows[1]))
    session.idle(2000)
    session.core_reset()
    expect(len(session.output) == 0 and session.read(STATUS) == 0x10 and session.read(GAIN) == m.GAIN_RESET)
    expect(session.read(CONTROL) == 0 and session.read(PING_COUNT) == 0)
    configure(session)
    session.send(samples(windows[2]))
    expect(session.core.in_flight is None, "first window after a core reset is only stored")
    session.send(samples(windows[3]))
    session.wait_disp(4)
    expect(len(session.output) == 4)


@check
def port_reset_keeps_core():
    rng = np.random.default_rng(11)
    windows = echo_words(rng, 2)
    reference = Session()
    configure(reference)
    for words in windows:
        reference.send(samples(words))
    reference.wait_disp(4)
    session = Session()
    configure(session)
    for words in windows:
        session.send(samples(words))
    session.idle(1000)
    session.port_reset(4)
    expect(session.read(THRESHOLD) == 100000)
    session.wait_disp(4)
    expect(session.output == reference.output)


@check
def register_fields():
    session = Session()
    for address, value, readback in ((CONTROL, 0xFFFFFFFF, 1), (WINDOW_START, 0xFFFFFFFF, 0x7FF),
                                     (CENTRE, 0x800, 0xFFFFF800), (CENTRE, 0x7FF, 0x7FF),
                                     (CENTRE, 0x12345ABC, 0xFFFFFABC), (GAIN, 0xFFFFFFFF, 0xFFFFFF),
                                     (THRESHOLD, 0xFFFFFFFF, 0x7FFFFFF), (BB_LAG, 0, 1), (BB_LAG, 513, 512),
                                     (BB_LAG, 1023, 512), (BB_LAG, 300, 300)):
        session.write(address, value)
        expect(session.read(address) == readback, f"0x{address:02x} <- 0x{value:x}")
    for address in (CAPABILITY, STATUS, PING_COUNT, LOST_COUNT, 0x07, 0x20, 0xFF):
        session.write(address, 0xFFFFFFFF)
    expect(session.read(PING_COUNT) == 0 and session.read(LOST_COUNT) == 0 and session.read(0x07) == 0)
    expect(session.read(0xFF) == 0 and session.read(STATUS) == 0x10)
    for lanes in m.LANE_COUNTS:
        value = Session(lanes).read(CAPABILITY)
        expect(value == m.passes(lanes) << 8 | lanes)
        expect(value & cases.CAPABILITY_MASK == 0, "capability mask keeps lane-dependent bits out")


@check
def timing_dependent_commands_rejected():
    rng = np.random.default_rng(12)
    windows = echo_words(rng, 3)

    session = Session()
    configure(session)
    session.send(samples(windows[0]))
    session.send(samples(windows[1]))
    for attempt in (lambda: session.read(STATUS), lambda: session.write(GAIN, 1),
                    lambda: session.read(CENTRE_TRACKED)):
        try:
            attempt()
        except OrderError:
            continue
        raise AssertionError("racy access accepted")
    session.idle(100)
    session.write(GAIN, 0x000900)
    session.idle(20000)
    for attempt in (lambda: session.write(CENTRE, 1), lambda: session.read(PING_COUNT),
                    lambda: session.read(CENTRE_USED), session.core_reset):
        try:
            attempt()
        except OrderError:
            continue
        raise AssertionError("access after the results may be under way accepted")

    session = Session()
    configure(session)
    for words in windows:
        session.send(samples(words))
    try:
        session.write(THRESHOLD, 5)
    except OrderError:
        session.wait_disp(4)
        session.idle(100)
        session.write(THRESHOLD, 5)
        expect(session.core.in_flight.config.threshold == 100000)
    else:
        raise AssertionError("write while the previous ping's output may hold the copy accepted")
    try:
        session.wait_disp(12)
    except OrderError:
        return
    raise AssertionError("wait for words that never come accepted")


@check
def held_output_defers_search():
    rng = np.random.default_rng(13)
    windows = echo_words(rng, 3)
    session = cases.HeldSession()
    configure(session, centre=-4)
    session.send(samples(windows[0]))
    session.send(samples(windows[1]))
    session.hold()
    session.send(samples(windows[2]))
    expect(session.core.deferred and len(session.core.searches) == 1, "search waits for the held words")
    for attempt in (lambda: session.read(CENTRE_TRACKED), lambda: session.wait_disp(4), session.wait_idle,
                    lambda: session.write(CENTRE, 1), lambda: session.send(samples(windows[0]))):
        try:
            attempt()
        except OrderError:
            continue
        raise AssertionError("command that depends on the held ping accepted")
    session.write(GAIN, 0x000900)
    session.write(CONTROL, 0)
    expect(session.read(PING_COUNT) == 0 and session.read(CENTRE_USED) == 0, "held ping's centre not yet shown")
    session.release()
    session.wait_disp(8)
    first, second = session.core.searches
    expect(first.config.centre == -4 and session.read(CENTRE_USED) == second.config.centre & 0xFFFFFFFF)
    expect(first.config.gain == 0x000800 and first.config.track, "held ping keeps its snapshot")
    expect(second.config.gain == 0x000900 and not second.config.track, "snapshot taken at the release")
    expect(second.config.centre == first.new_centre, "next search uses the held ping's update")
    expect(session.read(CENTRE_TRACKED) == second.config.centre & 0xFFFFFFFF, "no update with TRACK off")
    expect(session.finished())


@check
def held_output_keeps_results():
    rng = np.random.default_rng(17)
    windows = echo_words(rng, 3)
    session = cases.HeldSession()
    configure(session)
    session.send(samples(windows[0]))
    session.send(samples(windows[1]))
    session.wait_disp(4)
    results = (PING_COUNT, m.PEAK, m.MAG + 1, m.PHASE + 2, m.DISP + 3)
    before = [session.read(address) for address in results]
    session.hold()
    session.send(samples(windows[2]))
    session.idle(40000)
    expect([session.read(address) for address in results] == before, "held ping leaves the results alone")
    for address in (CENTRE_TRACKED, LOST_COUNT, STATUS):
        try:
            session.read(address)
        except OrderError:
            continue
        raise AssertionError(f"read of 0x{address:02x} while the held ping is post-processed accepted")
    session.release()
    session.wait_disp(8)
    after = [session.read(address) for address in results]
    expect(after[0] == 2 and all(a != b for a, b in zip(after[1:], before[1:])), "results move at the release")
    expect(session.finished())


# Generated cases

def read_hex(path):
    lines = path.read_text().splitlines()
    expect(lines[0].startswith("// generated by model/make_cases.py"), f"{path}: header")
    return lines[1:]


@check
def cases_are_current_and_well_formed():
    committed = REPOSITORY / "tests" / "cases"
    fresh = SCRATCH / "check_cases"
    built = cases.build(fresh, verbose=False)
    names = sorted(c.name for c in built)
    expect(names == sorted(["workload", "latency", "stalls", "core_reset", "port_reset", "registers", "limits",
                            "tracking", "broadband", "lag_window", "collisions", "result_centre"]))
    for name in names:
        for file in ("samples.hex", "commands.hex", "expect.hex"):
            expect((committed / name / file).exists(), f"{name}/{file} missing, run model/make_cases.py")
            expect((committed / name / file).read_text() == (fresh / name / file).read_text(),
                   f"{name}/{file} out of date, run model/make_cases.py")
        sample_lines = read_hex(committed / name / "samples.hex")
        command_lines = read_hex(committed / name / "commands.hex")
        expect_lines = read_hex(committed / name / "expect.hex")
        expect(all(len(s) == 17 and int(s, 16) >> 65 == 0 for s in sample_lines), f"{name}: sample format")
        expect(all(len(c) == 24 for c in command_lines) and all(len(e) == 9 for e in expect_lines),
               f"{name}: line format")
        commands = [int(c, 16) for c in command_lines]
        ops = [c >> 88 for c in commands]
        expect(ops[-1] == cases.END and cases.END not in ops[:-1] and max(ops) <= cases.RELEASE_DISP, f"{name}: ops")
        expect(ops.count(cases.HOLD_DISP) == ops.count(cases.RELEASE_DISP), f"{name}: every hold is released")
        sends = sum(c >> 48 & 0xFFFFFFFF for c in commands if c >> 88 == cases.SEND)
        expect(sends == len(sample_lines), f"{name}: SEND total {sends}, samples {len(sample_lines)}")
        waits = [c >> 48 & 0xFFFFFFFF for c in commands if c >> 88 == cases.WAIT_DISP]
        expect(waits and max(waits) == len(expect_lines), f"{name}: last WAIT_DISP against expect.hex")
        first_send = ops.index(cases.SEND)
        written = {c >> 80 & 0xFF for c in commands[:first_send] if c >> 88 == cases.WRITE}
        expect(written >= set(m.CONFIG_ADDRESSES), f"{name}: configuration before the first SEND")
        expect(all(int(e, 16) >> 35 == 0 for e in expect_lines))
    searches = sum(len(c.searches) for c in built)
    print(f"      {len(names)} cases, {searches} searches, all checked at 4, 8 and 12 lanes")


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL  {function.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f"pass  {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
