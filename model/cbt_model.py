"""Bit-exact reference model of the Rutland-CBT bottom tracker."""

import math
import os
from dataclasses import dataclass

# numpy's BLAS would otherwise start a thread per core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

WINDOW = 2048
BOTTOM = 512
BEAMS = 4
LAG_MIN = -32
LAG_MAX = 31
LAGS = LAG_MAX - LAG_MIN + 1
CENTRE_MIN = -2048
CENTRE_MAX = 2047
LANE_COUNTS = (4, 8, 12)
ACC_LIMIT = 1 << 25

CORDIC_TABLE = tuple(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 65536 + 0.5) for i in range(16))
CORDIC_LIMIT = 1 << 27

# Register map
CAPABILITY = 0x00
CONTROL = 0x01
WINDOW_START = 0x02
CENTRE = 0x03
GAIN = 0x04
THRESHOLD = 0x05
BB_LAG = 0x06
STATUS = 0x08
CENTRE_USED = 0x09
CENTRE_TRACKED = 0x0A
DROP_COUNT = 0x0B
LOST_COUNT = 0x0C
PING_COUNT = 0x0D
PEAK = 0x10
MAG = 0x14
PHASE = 0x18
DISP = 0x1C

GAIN_RESET = 0x080000
CONFIG_ADDRESSES = (CONTROL, WINDOW_START, CENTRE, GAIN, THRESHOLD, BB_LAG)


# Lane counts and cycle bounds

def slots(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"lane count {lanes} is not one of {LANE_COUNTS}")
    return lanes // 4


def passes(lanes):
    return -(-LAGS // slots(lanes))


def search_bound(lanes):
    return BOTTOM * passes(lanes)


def latency_bound(lanes):
    return search_bound(lanes) + WINDOW


def ping_bound(lanes):
    return search_bound(lanes) + 2 * WINDOW


def search_cycles_estimate(lanes):
    return passes(lanes) * (BOTTOM + slots(lanes) - 1) + 2 * BOTTOM + 10 + 300


def capability(lanes):
    return passes(lanes) << 8 | lanes


# Words and fields

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_word(i_values, q_values):
    word = 0
    for beam in range(BEAMS):
        lane = (int(i_values[beam]) & 0xFF) << 8 | (int(q_values[beam]) & 0xFF)
        word |= lane << (16 * beam)
    return word


def unpack_words(words):
    packed = np.array([int(w) for w in words], dtype=np.uint64).reshape(-1)
    i_part = np.empty((packed.size, BEAMS), np.int64)
    q_part = np.empty((packed.size, BEAMS), np.int64)
    for beam in range(BEAMS):
        lane = (packed >> np.uint64(16 * beam)) & np.uint64(0xFFFF)
        i_byte = (lane >> np.uint64(8)).astype(np.int64)
        q_byte = (lane & np.uint64(0xFF)).astype(np.int64)
        i_part[:, beam] = np.where(i_byte >= 128, i_byte - 256, i_byte)
        q_part[:, beam] = np.where(q_byte >= 128, q_byte - 256, q_byte)
    return i_part, q_part


def unpack_word(word):
    i_values = []
    q_values = []
    for beam in range(BEAMS):
        lane = (word >> (16 * beam)) & 0xFFFF
        i_values.append(signed(lane >> 8, 8))
        q_values.append(signed(lane, 8))
    return i_values, q_values


def output_word(fault, beam, disp):
    return int(bool(fault)) << 34 | beam << 32 | (disp & 0xFFFFFFFF)


def split_output_word(word):
    return word >> 34 & 1, word >> 32 & 3, signed(word, 32)


# Configuration snapshot

@dataclass
class Config:
    start: int = 0
    centre: int = 0
    gain: int = GAIN_RESET
    threshold: int = 0
    bb_lag: int = 1
    track: bool = False

    def __post_init__(self):
        if not 0 <= self.start < WINDOW:
            raise ValueError("window start outside 0..2047")
        if not CENTRE_MIN <= self.centre <= CENTRE_MAX:
            raise ValueError("centre outside -2048..2047")
        if not 1 <= self.bb_lag <= BOTTOM:
            raise ValueError("broadband lag outside 1..512")
        if not 0 <= self.gain < 1 << 24 or not 0 <= self.threshold < 1 << 27:
            raise ValueError("gain or threshold wider than its field")


# Correlation sums

def _gather(window, index):
    i_part, q_part = window
    valid = (index >= 0) & (index < WINDOW)
    safe = np.where(valid, index, 0)
    return np.where(valid[:, None], i_part[safe], 0), np.where(valid[:, None], q_part[safe], 0)


def _products(cur_i, cur_q, prev_i, prev_q):
    return cur_i * prev_i + cur_q * prev_q, cur_q * prev_i - cur_i * prev_q


def lag_sums(cur, prev, start, centre):
    n = np.arange(BOTTOM)
    cur_i, cur_q = _gather(cur, start + n)
    sum_i = np.zeros((LAGS, BEAMS), np.int64)
    sum_q = np.zeros((LAGS, BEAMS), np.int64)
    for row in range(LAGS):
        prev_i, prev_q = _gather(prev, start + n + centre + LAG_MIN + row)
        real, imag = _products(cur_i, cur_q, prev_i, prev_q)
        sum_i[row] = real.sum(axis=0)
        sum_q[row] = imag.sum(axis=0)
    return sum_i, sum_q


def broadband_sums(cur, start, lag):
    n = np.arange(BOTTOM)
    cur_i, cur_q = _gather(cur, start + n)
    late_i, late_q = _gather(cur, start + n - lag)
    real, imag = _products(cur_i, cur_q, late_i, late_q)
    return real.sum(axis=0), imag.sum(axis=0)


# Peak unit

def magnitude(i_value, q_value):
    a = abs(int(i_value))
    b = abs(int(q_value))
    return max(a, b) + ((3 * min(a, b)) >> 3)


def interpolate(left, best, right):
    num = right - left
    den = 2 * (2 * best - left - right)
    if den == 0:
        return 0
    if den < 0:
        raise ArithmeticError("negative interpolation denominator")
    step = min(128, abs(num) * 256 // den)
    return step if num >= 0 else -step


@dataclass
class Peak:
    lag: int
    fine_lag: int
    mag: int
    left: int
    right: int
    i: int
    q: int
    edge: bool
    low: bool

    @property
    def fault(self):
        return self.edge or self.low


def make_peak(lag, best, left, right, i_value, q_value, threshold):
    edge = lag in (LAG_MIN, LAG_MAX)
    delta = 0 if edge else interpolate(left, best, right)
    return Peak(lag, lag * 256 + delta, best, left, right, int(i_value), int(q_value), edge, best < threshold)


def peak_from_sums(sum_i, sum_q, threshold):
    peaks = []
    for beam in range(BEAMS):
        mags = [magnitude(sum_i[row, beam], sum_q[row, beam]) for row in range(LAGS)]
        row = mags.index(max(mags))
        left = mags[row - 1] if row > 0 else 0
        right = mags[row + 1] if row < LAGS - 1 else 0
        peaks.append(make_peak(row + LAG_MIN, mags[row], left, right, sum_i[row, beam], sum_q[row, beam], threshold))
    return peaks


def streaming_peak(arrivals, threshold):
    state = [None] * BEAMS
    for beam, lag, i_value, q_value in arrivals:
        mag = magnitude(i_value, q_value)
        entry = state[beam]
        if lag == LAG_MIN:
            state[beam] = {"best": mag, "lag": lag, "i": i_value, "q": q_value, "left": 0, "right": 0,
                           "right_due": True, "last": mag, "next": lag + 1}
            continue
        if entry is None or lag != entry["next"]:
            raise AssertionError(f"beam {beam}: lag {lag} out of order")
        if entry["right_due"]:
            entry["right"] = mag
            entry["right_due"] = False
        if mag > entry["best"]:
            entry.update(best=mag, lag=lag, i=i_value, q=q_value, left=entry["last"], right=0, right_due=True)
        entry["last"] = mag
        entry["next"] = lag + 1
    peaks = []
    for beam, entry in enumerate(state):
        if entry is None or entry["next"] != LAG_MAX + 1:
            raise AssertionError(f"beam {beam}: lags incomplete")
        peaks.append(make_peak(entry["lag"], entry["best"], entry["left"], entry["right"], entry["i"], entry["q"],
                               threshold))
    return peaks


# Phase unit

def cordic_phase(i_value, q_value):
    x = int(i_value)
    y = int(q_value)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step, angle in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        if not (-CORDIC_LIMIT <= x < CORDIC_LIMIT and -CORDIC_LIMIT <= y < CORDIC_LIMIT):
            raise OverflowError("CORDIC datapath exceeds 28 bits")
    return signed(z, 16)


# Resolver and tracking

def resolve(bb_phase, peak_phase, gain):
    estimate = (bb_phase * gain) >> 8
    k = (estimate - peak_phase + 32768) >> 16
    k = max(-32767, min(32767, k))
    return k, k * 65536 + peak_phase


def track_centre(centre, lags, low_faults):
    kept = [lag for lag, low in zip(lags, low_faults) if not low]
    if not kept:
        return None
    count = len(kept)
    mean = (2 * sum(kept) + count) // (2 * count)
    return max(CENTRE_MIN, min(CENTRE_MAX, centre + mean))


# One search

@dataclass
class SearchResult:
    config: Config
    sum_i: np.ndarray
    sum_q: np.ndarray
    bb_i: list
    bb_q: list
    peaks: list
    peak_phase: list
    bb_phase: list
    k: list
    disp: list
    words: list
    lost: bool
    new_centre: object

    def same_outputs(self, other):
        return (np.array_equal(self.sum_i, other.sum_i) and np.array_equal(self.sum_q, other.sum_q)
                and self.bb_i == other.bb_i and self.bb_q == other.bb_q and self.peaks == other.peaks
                and self.peak_phase == other.peak_phase and self.bb_phase == other.bb_phase
                and self.words == other.words and self.lost == other.lost and self.new_centre == other.new_centre)


def finish_search(config, sum_i, sum_q, bb_i, bb_q, peaks):
    for value in list(sum_i.ravel()) + list(sum_q.ravel()) + list(bb_i) + list(bb_q):
        if not -ACC_LIMIT <= value < ACC_LIMIT:
            raise OverflowError("lane sum exceeds 26 bits")
    peak_phase = [cordic_phase(p.i, p.q) for p in peaks]
    bb_phase = [cordic_phase(i, q) for i, q in zip(bb_i, bb_q)]
    k = []
    disp = []
    words = []
    for beam in range(BEAMS):
        integer, value = resolve(bb_phase[beam], peak_phase[beam], config.gain)
        k.append(integer)
        disp.append(value)
        words.append(output_word(peaks[beam].fault, beam, value))
    new_centre = track_centre(config.centre, [p.lag for p in peaks], [p.low for p in peaks])
    return SearchResult(config, sum_i, sum_q, list(bb_i), list(bb_q), peaks, peak_phase, bb_phase, k, disp, words,
                        new_centre is None, new_centre)


def search(cur, prev, config):
    sum_i, sum_q = lag_sums(cur, prev, config.start, config.centre)
    bb_i, bb_q = broadband_sums(cur, config.start, config.bb_lag)
    peaks = peak_from_sums(sum_i, sum_q, config.threshold)
    return finish_search(config, sum_i, sum_q, [int(v) for v in bb_i], [int(v) for v in bb_q], peaks)


# Pass and slot schedule of the lanes

def lane_schedule(cur, prev, config, lanes):
    count = slots(lanes)
    line_i = np.zeros((count - 1, BEAMS), np.int64)
    line_q = np.zeros((count - 1, BEAMS), np.int64)
    arrivals = []
    cycles = 0

    for p in range(passes(lanes)):
        base = LAG_MIN + p * count
        n = np.arange(-(count - 1), BOTTOM)
        cur_i, cur_q = _gather(cur, config.start + n)
        read_i, read_q = _gather(prev, config.start + n + config.centre + base + count - 1)
        chain_i = np.concatenate([line_i, read_i])
        chain_q = np.concatenate([line_q, read_q])
        accumulate = n >= 0
        for slot in range(count):
            prev_i = chain_i[slot:slot + n.size]
            prev_q = chain_q[slot:slot + n.size]
            real, imag = _products(cur_i, cur_q, prev_i, prev_q)
            lag = base + slot
            if lag > LAG_MAX:
                continue
            sums_i = real[accumulate].sum(axis=0)
            sums_q = imag[accumulate].sum(axis=0)
            for beam in range(BEAMS):
                arrivals.append((beam, lag, int(sums_i[beam]), int(sums_q[beam])))
        line_i = chain_i[chain_i.shape[0] - (count - 1):]
        line_q = chain_q[chain_q.shape[0] - (count - 1):]
        cycles += n.size

    # short pass, slot S-1 only, two reads a sample
    n = np.arange(BOTTOM)
    cur_i, cur_q = _gather(cur, config.start + n)
    late_i, late_q = _gather(cur, config.start + n - config.bb_lag)
    real, imag = _products(cur_i, cur_q, late_i, late_q)
    cycles += 2 * BOTTOM
    return arrivals, [int(v) for v in real.sum(axis=0)], [int(v) for v in imag.sum(axis=0)], cycles


def search_at_lanes(cur, prev, config, lanes):
    arrivals, bb_i, bb_q, _ = lane_schedule(cur, prev, config, lanes)
    for beam in range(BEAMS):
        lags = [lag for b, lag, _, _ in arrivals if b == beam]
        if lags != list(range(LAG_MIN, LAG_MAX + 1)):
            raise AssertionError(f"{lanes} lanes, beam {beam}: lags not -32..31 in order")
    sum_i = np.zeros((LAGS, BEAMS), np.int64)
    sum_q = np.zeros((LAGS, BEAMS), np.int64)
    for beam, lag, i_value, q_value in arrivals:
        sum_i[lag - LAG_MIN, beam] = i_value
        sum_q[lag - LAG_MIN, beam] = q_value
    peaks = streaming_peak(arrivals, config.threshold)
    return finish_search(config, sum_i, sum_q, bb_i, bb_q, peaks)


def check_lane_counts(cur, prev, config):
    reference = search(cur, prev, config)
    for lanes in LANE_COUNTS:
        if not search_at_lanes(cur, prev, config, lanes).same_outputs(reference):
            raise AssertionError(f"{lanes}-lane schedule differs from the direct sums")
    return reference


# Ping sequence

class Core:
    """Writer, sequencer, snapshot and register file at transaction level."""

    def __init__(self, lanes=8, check_lanes=False):
        self.lanes = lanes
        self.check_lanes = check_lanes
        self.output = []
        self.searches = []
        self.reset()

    def reset(self):
        self.control = 0
        self.window_start = 0
        self.centre = 0
        self.gain = GAIN_RESET
        self.threshold = 0
        self.bb_lag = 1
        self.centre_written = False
        self.centre_used = 0
        self.tracked = 0
        self.drop_count = 0
        self.lost_count = 0
        self.ping_count = 0
        self.peak_reg = [0] * BEAMS
        self.mag_reg = [0] * BEAMS
        self.phase_reg = [0] * BEAMS
        self.disp_reg = [0] * BEAMS
        self.buffers = [(np.zeros((WINDOW, BEAMS), np.int64), np.zeros((WINDOW, BEAMS), np.int64))
                        for _ in range(2)]
        self.current = 1
        self.have_previous = False
        self.filling = False
        self.count = 0
        self.target = 0
        self.in_flight = None

    # sample stream

    def accept(self, first, word):
        events = []
        if first:
            if self.filling:
                self.drop_count = (self.drop_count + 1) & 0xFFFF
                self.have_previous = False
                events.append("drop")
            self.filling = True
            self.count = 0
            self.target = 1 - self.current
        if not self.filling:
            events.append("discard")
            return events

        i_values, q_values = unpack_word(word)
        buffer_i, buffer_q = self.buffers[self.target]
        buffer_i[self.count] = i_values
        buffer_q[self.count] = q_values
        self.count += 1
        if self.count < WINDOW:
            return events

        self.filling = False
        self.current = self.target
        events.append("window")
        if self.have_previous:
            self.start_search()
            events.append("search")
        self.have_previous = True
        return events

    def start_search(self):
        if self.in_flight is not None:
            self.finish_ping()
        centre = self.centre if self.centre_written else self.tracked
        self.tracked = centre
        self.centre_written = False
        config = Config(self.window_start, centre, self.gain, self.threshold, self.bb_lag, bool(self.control & 1))
        cur = self.buffers[self.current]
        prev = self.buffers[1 - self.current]
        result = check_lane_counts(cur, prev, config) if self.check_lanes else search(cur, prev, config)
        self.searches.append(result)
        self.in_flight = result

    def finish_ping(self):
        result = self.in_flight
        self.in_flight = None
        for beam, peak in enumerate(result.peaks):
            self.peak_reg[beam] = (peak.fine_lag & 0xFFFF) | int(peak.edge) << 24 | int(peak.low) << 25
            self.mag_reg[beam] = peak.mag
            self.phase_reg[beam] = (result.bb_phase[beam] & 0xFFFF) << 16 | (result.peak_phase[beam] & 0xFFFF)
            self.disp_reg[beam] = result.disp[beam] & 0xFFFFFFFF
        self.centre_used = result.config.centre
        if result.lost:
            self.lost_count = (self.lost_count + 1) & 0xFFFF
        elif result.config.track and not self.centre_written:
            self.tracked = result.new_centre
        self.ping_count = (self.ping_count + 1) & 0xFFFF
        self.output.extend(result.words)

    def abandon_ping(self):
        self.in_flight = None

    # register file

    def status(self):
        busy = self.in_flight is not None
        return int(busy) << 1 | int(self.have_previous) << 3 | self.current << 4

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = value & 1
        elif address == WINDOW_START:
            self.window_start = value & 0x7FF
        elif address == CENTRE:
            self.centre = signed(value, 12)
            self.centre_written = True
        elif address == GAIN:
            self.gain = value & 0xFFFFFF
        elif address == THRESHOLD:
            self.threshold = value & 0x7FFFFFF
        elif address == BB_LAG:
            self.bb_lag = max(1, min(BOTTOM, value & 0x3FF))

    def read(self, address):
        beam = address & 3
        table = {
            CAPABILITY: capability(self.lanes),
            CONTROL: self.control,
            WINDOW_START: self.window_start,
            CENTRE: self.centre,
            GAIN: self.gain,
            THRESHOLD: self.threshold,
            BB_LAG: self.bb_lag,
            STATUS: self.status(),
            CENTRE_USED: self.centre_used,
            CENTRE_TRACKED: self.tracked,
            DROP_COUNT: self.drop_count,
            LOST_COUNT: self.lost_count,
            PING_COUNT: self.ping_count,
        }
        if address in table:
            return table[address] & 0xFFFFFFFF
        if PEAK <= address < PEAK + BEAMS:
            return self.peak_reg[beam]
        if MAG <= address < MAG + BEAMS:
            return self.mag_reg[beam]
        if PHASE <= address < PHASE + BEAMS:
            return self.phase_reg[beam]
        if DISP <= address < DISP + BEAMS:
            return self.disp_reg[beam]
        return 0


class OrderError(Exception):
    """The outcome of a command depends on timing that the command order does not fix."""


# Bounds used to decide whether the order of commands fixes an outcome. A register access is taken as at
# most 400 clk cycles, and no search reaches its peak, phase or tracking results within 11,000 cycles of
# its start at any lane count (12 lanes needs about 12,300 cycles for the passes and the short pass).
ACCESS_CYCLES = 400
RESULT_CYCLES = 11000
SETTLE_CYCLES = 64

TIMED_READS = {STATUS, CENTRE_USED, CENTRE_TRACKED, LOST_COUNT, PING_COUNT}


@dataclass
class Flight:
    prior_words: int
    prior_seen: bool
    settled: bool = False
    since: float = math.inf


class Session:
    """Runs the commands of one case against Core and rejects any whose outcome hangs on timing."""

    def __init__(self, lanes=8):
        self.core = Core(lanes)
        self.waited = 0
        self.flight = None

    @property
    def output(self):
        return self.core.output

    def _clock(self, cycles):
        if self.flight is not None:
            self.flight.since += cycles

    def send(self, samples):
        log = []
        for position, (first, word) in enumerate(samples):
            if self.flight is not None:
                self.flight.settled = True
                self.flight.since = math.inf
            events = self.core.accept(first, word)
            if "search" in events:
                prior_words = len(self.core.output)
                self.flight = Flight(prior_words, self.waited >= prior_words)
                if position == len(samples) - 1 and self.flight.prior_seen:
                    self.flight.since = 0
            log.append(events)
        return log

    def idle(self, cycles):
        self._clock(cycles)
        flight = self.flight
        if flight is not None and not flight.settled and flight.prior_seen and cycles >= SETTLE_CYCLES:
            flight.settled = True

    def _copy_known(self):
        return self.flight is None or self.flight.settled

    def _before_results(self):
        return self.flight is None or self.flight.since < RESULT_CYCLES

    def write(self, address, value):
        if address in CONFIG_ADDRESSES and not self._copy_known():
            raise OrderError(f"write to 0x{address:02x} may land before or after the search's copy")
        if address == CENTRE and self.flight is not None and self.core.in_flight.config.track \
                and not self._before_results():
            raise OrderError("CENTRE write may land before or after the tracking update")
        self.core.write(address, value)
        self._clock(ACCESS_CYCLES)

    def read(self, address):
        timed = address in TIMED_READS or PEAK <= address < DISP + BEAMS
        if timed and self.flight is not None:
            if address == STATUS:
                raise OrderError("STATUS read while a ping is in flight")
            if address == CENTRE_TRACKED and not (self._copy_known() and self._before_results()):
                raise OrderError("CENTRE_TRACKED read while the tracking update may be under way")
            if address != CENTRE_TRACKED and not self._before_results():
                raise OrderError(f"read of 0x{address:02x} while the ping's results may be under way")
        value = self.core.read(address)
        self._clock(ACCESS_CYCLES)
        return value

    def wait_disp(self, total):
        if total > len(self.core.output) and self.core.in_flight is not None:
            self.core.finish_ping()
            self.flight = None
        if total > len(self.core.output):
            raise OrderError(f"waits for word {total}, only {len(self.core.output)} will come")
        if total <= self.waited:
            return
        self.waited = total
        flight = self.flight
        if flight is None:
            return
        if not flight.prior_seen and total >= flight.prior_words:
            flight.prior_seen = True
            flight.since = 0
        else:
            flight.since = math.inf

    def wait_idle(self):
        if self.core.in_flight is not None:
            self.core.finish_ping()
        self.flight = None
        self.waited = max(self.waited, len(self.core.output))

    def core_reset(self):
        if self.core.in_flight is not None:
            if not self._before_results():
                raise OrderError("core reset may hit the ping before or after its output")
            self.core.abandon_ping()
        self.flight = None
        self.core.reset()

    def port_reset(self, cycles):
        self._clock(5 * cycles + ACCESS_CYCLES)

    def finished(self):
        return self.core.in_flight is None and self.waited == len(self.core.output)
