import math
from collections import deque
from dataclasses import dataclass, replace
from functools import lru_cache

import numpy as np

DELAY_TAPS = 8
SOSF_LEN = 270
FIELD_LEN = 64
TAIL_LEN = DELAY_TAPS - 1
SLICES = 4
BEAMS = 64
SLICE_WORDS = 16 * DELAY_TAPS
REPORT_WORDS = SLICES * SLICE_WORDS
HISTORY_SLOTS = 16
BUFFER_DEPTH = 2048
LLR_CREDITS = 64
# header and data long enough to read a report before the next pilot field
MIN_REPORT_WINDOW = 81 * DELAY_TAPS + 40
MIN_DATA_LEN = 17 * DELAY_TAPS + 8
MAX_DATA_LEN = 1984
LOOP_DELAY = 8
# the phase steps reach the frequency measurement three symbols late
FREQUENCY_DELAY = 3

REPORT_HEADER = 0xF1A7
REPORT_TRAILER = 0xF1A8

KIND_DATA = 0
KIND_PILOT = 1
KIND_SOSF = 2
KIND_HEADER = 3

QPSK, PSK8, APSK16, APSK32, APSK64 = range(5)
MODULATION_NAMES = ("QPSK", "8PSK", "16APSK", "32APSK", "64APSK")
BITS_PER_SYMBOL = (2, 3, 4, 5, 6)
RINGS = (
    ((4, 100.0),),
    ((8, 100.0),),
    ((4, 38.9), (12, 100.0)),
    ((4, 19.0), (12, 53.9), (16, 100.0)),
    ((4, 14.3), (12, 34.3), (20, 61.4), (28, 100.0)),
)

MASK24 = (1 << 24) - 1
MASK18 = (1 << 18) - 1

REG_CONTROL = 0x004
REG_HEADER_LEN = 0x010
REG_PERIODS = 0x014
REG_DATA_LEN = 0x018
REG_SYNC_THRESHOLD = 0x01C
REG_SYNC_MISS_LIMIT = 0x020
REG_REF_SEED = 0x024
REG_PAYLOAD_SEED = 0x028
REG_MODCOD = 0x02C
REG_LOOP = 0x030
REG_SUM_SHIFT = 0x034
REG_SOSF_INDEX = 0x038
REG_EQ_TAP0 = 0x040
REG_HIST_ADDR = 0x080

STICKY_FORMAT_ERROR = 0
STICKY_LOCK_LOST = 1
STICKY_BUFFER_OVERFLOW = 2
STICKY_REPORT_CUT = 4
STICKY_REPORT_SKIPPED = 5


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    # no table entry may sit on a tie that floating point could split either way
    magnitude = abs(value)
    if abs(magnitude - math.floor(magnitude) - 0.5) < 1e-9:
        raise ValueError(f"rounding tie at {value}")
    rounded = math.floor(magnitude + 0.5)
    return rounded if value >= 0 else -rounded


def rotate(re, im, turns):
    turns &= 3
    if turns == 0:
        return re, im
    if turns == 1:
        return min(-im, 2047), re
    if turns == 2:
        return min(-re, 2047), min(-im, 2047)
    return im, min(-re, 2047)


def unrotate(re, im, turns):
    return rotate(re, im, (4 - turns) & 3)


COS_TABLE = tuple(round_half_away(2047 * math.cos(2 * math.pi * a / 512)) for a in range(512))
SIN_TABLE = tuple(round_half_away(2047 * math.sin(2 * math.pi * a / 512)) for a in range(512))


def derotate(re, im, phase):
    address = (phase >> 15) & 0x1FF
    cosine = COS_TABLE[address]
    sine = SIN_TABLE[address]
    out_re = sat((re * cosine + im * sine + 1024) >> 11, 12)
    out_im = sat((im * cosine - re * sine + 1024) >> 11, 12)
    return out_re, out_im


@lru_cache(maxsize=None)
def constellation(modulation):
    points = []
    for count, radius in RINGS[modulation]:
        for k in range(count):
            if modulation == PSK8:
                angle = 2 * math.pi * k / count
            else:
                angle = (2 * math.pi * k + math.pi) / count
            points.append((round_half_away(radius * math.cos(angle)),
                           round_half_away(radius * math.sin(angle))))
    assert len(points) == 1 << BITS_PER_SYMBOL[modulation]
    return tuple(points)


@lru_cache(maxsize=None)
def constellation_arrays(modulation):
    points = np.array(constellation(modulation), dtype=np.int64)
    labels = np.arange(len(points))
    bits = BITS_PER_SYMBOL[modulation]
    ones = np.array([(labels >> i) & 1 == 1 for i in range(bits)])
    return points[:, 0].copy(), points[:, 1].copy(), ones


def nearest_l1(modulation, tr, ti):
    real, imag, _ = constellation_arrays(modulation)
    label = int(np.argmin(np.abs(tr - real) + np.abs(ti - imag)))
    return label, int(real[label]), int(imag[label])


@lru_cache(maxsize=None)
def gold_rotations(seed, count):
    x = seed & MASK18
    y = MASK18
    out = np.empty(count, dtype=np.int64)
    for n in range(count):
        z = (x ^ y) & 1
        zq = ((x >> 4) ^ (x >> 6) ^ (x >> 15)
              ^ (y >> 5) ^ (y >> 6) ^ (y >> 8) ^ (y >> 9) ^ (y >> 10) ^ (y >> 11)
              ^ (y >> 12) ^ (y >> 13) ^ (y >> 14) ^ (y >> 15)) & 1
        out[n] = 2 * zq + z
        x = (x >> 1) | (((x ^ (x >> 7)) & 1) << 17)
        y = (y >> 1) | (((y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1) << 17)
    out.setflags(write=False)
    return out


@lru_cache(maxsize=None)
def sosf_quadrants(index):
    # row index of the 256-point Walsh-Hadamard matrix, then columns 1 to 14 of row index mod 16 of the
    # 16-point one, with -1 at the quadrant opposite (1+j)
    quadrants = np.empty(SOSF_LEN, dtype=np.int64)
    for k in range(SOSF_LEN):
        row, column = (index, k) if k < 256 else (index & 15, k - 255)
        quadrants[k] = 2 * (bin(row & column).count("1") & 1)
    quadrants.setflags(write=False)
    return quadrants


QUADRANT_SIGNS = np.array([(1, 1), (-1, 1), (-1, -1), (1, -1)], dtype=np.int64)


@lru_cache(maxsize=None)
def sync_coefficients(ref_seed, sosf_index):
    expected = (sosf_quadrants(sosf_index) + gold_rotations(ref_seed, SOSF_LEN)) & 3
    signs = QUADRANT_SIGNS[expected]
    return expected, signs[:, 0].copy(), signs[:, 1].copy()


@lru_cache(maxsize=None)
def code_signs():
    beams = np.arange(BEAMS)[:, None]
    chips = np.arange(FIELD_LEN)[None, :]
    parity = np.zeros((BEAMS, FIELD_LEN), dtype=np.int64)
    masked = beams & chips
    for bit in range(6):
        parity ^= (masked >> bit) & 1
    return 1 - 2 * parity


@dataclass(frozen=True)
class Settings:
    header_len: int = 720
    periods: int = 309
    data_len: int = 1916
    sync_threshold: int = 400
    sync_miss_limit: int = 3
    ref_seed: int = 1
    sosf_index: int = 0
    payload_seed: int = 1
    modulation: int = QPSK
    llr_shift: int = 4
    kp_shift: int = 6
    ki_shift: int = 12
    sum_shift: int = 3
    eq_taps: tuple = ((1024, 0),) + ((0, 0),) * (DELAY_TAPS - 1)
    ambig_en: bool = True
    ramp_en: bool = True
    report_en: bool = True

    @property
    def period_len(self):
        return FIELD_LEN + self.data_len

    @property
    def superframe_len(self):
        return self.header_len + self.periods * self.period_len

    def format_legal(self):
        return (270 <= self.header_len <= 4095
                and 1 <= self.periods <= 1023
                and MIN_DATA_LEN <= self.data_len <= MAX_DATA_LEN
                and 1 <= self.sync_miss_limit <= 15
                and 0 <= self.modulation <= APSK64
                and 0 <= self.llr_shift <= 15
                and 0 <= self.kp_shift <= 15
                and 0 <= self.ki_shift <= 23
                and self.header_len + self.data_len >= MIN_REPORT_WINDOW)

    def control_word(self, commit=False):
        return (int(commit) | int(self.ambig_en) << 1 | int(self.ramp_en) << 2
                | int(self.report_en) << 3)

    def register_writes(self, commit=True):
        writes = [
            (REG_HEADER_LEN, self.header_len),
            (REG_PERIODS, self.periods),
            (REG_DATA_LEN, self.data_len),
            (REG_SYNC_THRESHOLD, self.sync_threshold),
            (REG_SYNC_MISS_LIMIT, self.sync_miss_limit),
            (REG_REF_SEED, self.ref_seed),
            (REG_SOSF_INDEX, self.sosf_index),
            (REG_PAYLOAD_SEED, self.payload_seed),
            (REG_MODCOD, self.modulation | self.llr_shift << 8),
            (REG_LOOP, self.kp_shift | self.ki_shift << 8),
            (REG_SUM_SHIFT, self.sum_shift),
        ]
        for d, (re, im) in enumerate(self.eq_taps):
            writes.append((REG_EQ_TAP0 + 4 * d, (re & 0xFFF) | (im & 0xFFF) << 16))
        writes.append((REG_CONTROL, self.control_word(commit)))
        return writes

    def with_changes(self, **changes):
        return replace(self, **changes)


class Layout:
    def __init__(self, settings):
        header = settings.header_len
        period = settings.period_len
        length = settings.superframe_len
        self.length = length
        self.periods = settings.periods
        self.period_len = period

        kind = np.full(length, KIND_DATA, dtype=np.int64)
        kind[:SOSF_LEN] = KIND_SOSF
        kind[SOSF_LEN:header] = KIND_HEADER
        offset = np.arange(length) - header
        in_periods = offset >= 0
        chip = np.where(in_periods, offset % period, -1)
        field = np.where(in_periods, offset // period, -1)
        kind[in_periods & (chip < FIELD_LEN)] = KIND_PILOT
        self.kind = kind
        self.chip = chip
        self.field = field

        reference = gold_rotations(settings.ref_seed, SOSF_LEN + FIELD_LEN * settings.periods)
        payload = gold_rotations(settings.payload_seed,
                                 header - SOSF_LEN + settings.data_len * settings.periods)
        expected, _, _ = sync_coefficients(settings.ref_seed, settings.sosf_index)
        rotation = np.zeros(length, dtype=np.int64)
        rotation[:SOSF_LEN] = expected
        rotation[kind == KIND_PILOT] = reference[SOSF_LEN:]
        rotation[(kind == KIND_HEADER) | (kind == KIND_DATA)] = payload
        self.rotation = rotation
        self.broadcast = in_periods & (chip < FIELD_LEN + TAIL_LEN)


@lru_cache(maxsize=64)
def layout_for(header_len, periods, data_len, ref_seed, sosf_index, payload_seed):
    settings = Settings(header_len=header_len, periods=periods, data_len=data_len,
                        ref_seed=ref_seed, sosf_index=sosf_index, payload_seed=payload_seed)
    return Layout(settings)


def layout_of(settings):
    return layout_for(settings.header_len, settings.periods, settings.data_len,
                      settings.ref_seed, settings.sosf_index, settings.payload_seed)


class SuperframeSync:
    def __init__(self):
        self.sign_i = np.ones(SOSF_LEN, dtype=np.int64)
        self.sign_q = np.ones(SOSF_LEN, dtype=np.int64)
        self.pointer = 0
        self.since_restart = 0

    def push(self, re, im):
        self.sign_i[self.pointer] = 1 if re >= 0 else -1
        self.sign_q[self.pointer] = 1 if im >= 0 else -1
        self.pointer = (self.pointer + 1) % SOSF_LEN
        self.since_restart += 1

    def restart(self):
        self.since_restart = 0

    def searchable(self):
        return self.since_restart >= SOSF_LEN

    def metric(self, settings):
        _, expect_i, expect_q = sync_coefficients(settings.ref_seed, settings.sosf_index)
        order = np.r_[self.pointer:SOSF_LEN, 0:self.pointer]
        sign_i = self.sign_i[order]
        sign_q = self.sign_q[order]
        corr_i = int(sign_i @ expect_i + sign_q @ expect_q)
        corr_q = int(sign_q @ expect_i - sign_i @ expect_q)
        return abs(corr_i) + abs(corr_q)


def field_accumulators(symbols_re, symbols_im, rotations):
    signs = code_signs()
    acc_re = np.empty((BEAMS, DELAY_TAPS), dtype=np.int64)
    acc_im = np.empty((BEAMS, DELAY_TAPS), dtype=np.int64)
    for d in range(DELAY_TAPS):
        part_re = np.empty(FIELD_LEN, dtype=np.int64)
        part_im = np.empty(FIELD_LEN, dtype=np.int64)
        for j in range(FIELD_LEN):
            part_re[j], part_im[j] = unrotate(symbols_re[j + d], symbols_im[j + d], rotations[j])
        # the code sign is applied by add or subtract in the 19-bit accumulator, so -(-2048) is exact
        acc_re[:, d] = signs @ part_re
        acc_im[:, d] = signs @ part_im
    return acc_re, acc_im


def slice_words(values):
    re, im = values
    out = []
    for n in range(SLICES):
        for w in range(SLICE_WORDS):
            beam = 16 * n + w // DELAY_TAPS
            d = w % DELAY_TAPS
            out.append(((int(im[beam, d]) & 0xFFFFFFFF) << 32) | (int(re[beam, d]) & 0xFFFFFFFF))
    return out


@dataclass
class FieldRecord:
    number: int
    slot: int
    superframe: int
    period: int
    end_index: int
    values: tuple


@dataclass
class DataSymbol:
    index: int
    tr: int
    ti: int
    modulation: int
    llr_shift: int
    first: bool


class Demodulator:
    def __init__(self):
        self.history = deque([(0, 0)] * DELAY_TAPS, maxlen=DELAY_TAPS)
        self.theta = 0
        self.integrator = 0
        self.errors = deque([(0, 0)] * LOOP_DELAY)
        self.settings = None
        self.sosf_re = 0
        self.sosf_im = 0
        self.sosf_count = 0
        self.first_pending = False
        self.stat_freq = 0
        self.steps = deque([0] * FREQUENCY_DELAY)
        self.span_sum = 0
        self.span_count = 0
        self.data = []

    def push(self, re, im, kind, rotation, marked, settings, index):
        if marked:
            self.settings = settings
            self.sosf_re = self.sosf_im = self.sosf_count = 0
            self.first_pending = True
            if self.span_count:
                quotient = abs(self.span_sum) // self.span_count
                self.stat_freq = wrap(-quotient if self.span_sum < 0 else quotient, 24)
            self.span_sum = 0
            self.span_count = 0
        self.span_sum += self.steps.popleft()
        self.span_count += 1
        s = self.settings

        # equalizer
        self.history.appendleft((re, im))
        acc_re = 0
        acc_im = 0
        for (hr, hi), (xr, xi) in zip(s.eq_taps, self.history):
            acc_re += hr * xr - hi * xi
            acc_im += hr * xi + hi * xr
        yr = sat((acc_re + 512) >> 10, 12)
        yi = sat((acc_im + 512) >> 10, 12)

        # derotator and payload rotation
        zr, zi = derotate(yr, yi, self.theta)
        ur, ui = unrotate(zr, zi, rotation)

        # phase detector and quarter-turn sum
        error = 0
        correction = 0
        if kind == KIND_SOSF:
            self.sosf_re += ur
            self.sosf_im += ui
            self.sosf_count += 1
            if self.sosf_count == SOSF_LEN and s.ambig_en:
                correction = quadrant(self.sosf_re, self.sosf_im) << 22
        elif kind == KIND_DATA:
            tr = ur >> 4
            ti = ui >> 4
            _, pr, pi = nearest_l1(s.modulation, tr, ti)
            error = ti * pr - tr * pi
            self.data.append(DataSymbol(index, tr, ti, s.modulation, s.llr_shift, self.first_pending))
            self.first_pending = False

        # the shifts of the symbol now in the loop filter apply to the error of eight symbols ago
        old_error, old_correction = self.errors.popleft()
        self.errors.append((error << 7, correction))
        self.steps.append(wrap(self.integrator + (old_error >> s.kp_shift), 24))
        self.theta = (self.theta + self.integrator + (old_error >> s.kp_shift)
                      + old_correction) & MASK24
        self.integrator = wrap(self.integrator + (old_error >> s.ki_shift), 24)


def quadrant(re, im):
    if re >= 0:
        return 0 if im >= 0 else 3
    return 1 if im >= 0 else 2


def llr_values(symbol):
    real, imag, ones = constellation_arrays(symbol.modulation)
    distance = (symbol.tr - real) ** 2 + (symbol.ti - imag) ** 2
    bits = BITS_PER_SYMBOL[symbol.modulation]
    values = []
    for k in range(bits):
        bit = bits - 1 - k
        mask = ones[bit]
        difference = int(distance[mask].min() - distance[~mask].min())
        values.append(max(-31, min(31, difference >> symbol.llr_shift)))
    return values


def llr_word(symbol):
    values = llr_values(symbol)
    data = 0
    for k, value in enumerate(values):
        data |= (value & 0x3F) << (6 * k)
    return int(symbol.first) << 39 | len(values) << 36 | data


def hard_decision(symbol):
    real, imag, _ = constellation_arrays(symbol.modulation)
    distance = (symbol.tr - real) ** 2 + (symbol.ti - imag) ** 2
    return int(np.argmin(distance))


class Flatfish:
    def __init__(self, settings, index_base=0):
        self.index_base = index_base
        self.active = settings
        self.pending = None
        self.sync = SuperframeSync()
        self.locked = False
        self.forwarding = False
        self.position = None
        self.misses = 0
        self.layout = None
        self.superframes = 0
        self.received = 0
        self.sticky = set()
        self.demod = Demodulator()

        self.slot = 0
        self.fields_done = 0
        self.field_re = []
        self.field_im = []
        self.field_rot = []
        self.ramp_phase = 0
        self.ramp_step = 0
        self.ramp_running = False
        self.sums = None

        self.fields = []
        self.reports = []
        self.events = []

    def window_legal(self, settings):
        # while locked, the new header also follows a superframe of the D in use or of a pending COMMIT
        if not self.locked:
            return True
        running = [self.active] + ([self.pending] if self.pending is not None else [])
        return all(settings.header_len + s.data_len >= MIN_REPORT_WINDOW for s in running)

    def commit(self, settings):
        if not settings.format_legal() or not self.window_legal(settings):
            self.sticky.add(STICKY_FORMAT_ERROR)
            self.events.append((self.index_base + self.received, "format_error"))
            return
        if self.locked:
            self.pending = settings
            self.events.append((self.index_base + self.received, "commit_pending"))
        else:
            self._load(settings)
            self.events.append((self.index_base + self.received, "commit_loaded"))

    def cancel_pending(self):
        if self.pending is not None:
            self.events.append((self.index_base + self.received, "commit_cancelled"))
        self.pending = None

    def _load(self, settings):
        old = self.active
        if (settings.ref_seed, settings.sosf_index) != (old.ref_seed, old.sosf_index) and not self.locked:
            self.sync.restart()
        self.active = settings

    def receive(self, re, im):
        index = self.index_base + self.received
        self.received += 1
        self.sync.push(re, im)

        # search
        if not self.locked:
            found = self.sync.searchable() and \
                self.sync.metric(self.active) >= self.active.sync_threshold
            if found:
                self.locked = True
                self.position = SOSF_LEN - 1
                self.misses = 0
                self.forwarding = False
                self.layout = layout_of(self.active)
                self.events.append((index, "lock"))
            return

        # frame timer and header check
        self.position += 1
        if self.position == self.layout.length:
            self._start_superframe(index)

        unlock = False
        if self.position == SOSF_LEN - 1:
            if self.sync.metric(self.active) >= self.active.sync_threshold:
                self.misses = 0
            else:
                self.misses += 1
                self.events.append((index, "miss"))
                unlock = self.misses >= self.active.sync_miss_limit

        if self.forwarding:
            self._forward(re, im, index)

        if unlock:
            self.locked = False
            self.forwarding = False
            self.position = None
            self.sticky.add(STICKY_LOCK_LOST)
            self.events.append((index, "unlock"))
            if self.pending is not None:
                self._load(self.pending)
                self.pending = None
                self.events.append((index, "commit_loaded"))

    def _start_superframe(self, index):
        self.position = 0
        if self.pending is not None:
            self._load(self.pending)
            self.pending = None
            self.events.append((index, "commit_applied"))
        self.layout = layout_of(self.active)
        self.forwarding = True
        # counted at every superframe start while locked, also one that then loses lock at its check
        self.superframes += 1
        self.ramp_running = False
        self.events.append((index, "start", self.superframes))

    def _forward(self, re, im, index):
        layout = self.layout
        position = self.position
        kind = int(layout.kind[position])
        rotation = int(layout.rotation[position])
        marked = position == 0
        self.demod.push(re, im, kind, rotation, marked, self.active, index)

        # pilot broadcast
        if layout.broadcast[position]:
            chip = int(layout.chip[position])
            period = int(layout.field[position])
            if period == 0 and chip == 0:
                # stat_freq already holds the mean step of the span that this superframe's
                # marked symbol closed when it passed the loop, at least 270 symbols earlier
                self.ramp_step = self.demod.stat_freq & MASK24
                self.ramp_phase = 0
                self.ramp_running = True
                self.events.append((index, "ramp", self.superframes, self.ramp_step))
            if self.active.ramp_en:
                sent_re, sent_im = derotate(re, im, self.ramp_phase)
            else:
                sent_re, sent_im = re, im
            if chip == 0:
                self.field_re, self.field_im, self.field_rot = [], [], []
            self.field_re.append(sent_re)
            self.field_im.append(sent_im)
            self.field_rot.append(rotation if chip < FIELD_LEN else 0)
            if chip == FIELD_LEN + TAIL_LEN - 1:
                self._dump(period, index)

        if self.ramp_running:
            self.ramp_phase = (self.ramp_phase + self.ramp_step) & MASK24

    def _dump(self, period, index):
        acc_re, acc_im = field_accumulators(self.field_re, self.field_im, self.field_rot)

        # superframe sums
        shift = self.active.sum_shift
        add_re = acc_re >> shift
        add_im = acc_im >> shift
        if period == 0:
            sum_re, sum_im = add_re, add_im
        else:
            sum_re = wrap_array(self.sums[0] + add_re, 24)
            sum_im = wrap_array(self.sums[1] + add_im, 24)
        self.sums = (sum_re, sum_im)

        # history and report
        self.fields.append(FieldRecord(self.fields_done, self.slot, self.superframes, period,
                                       index, (acc_re, acc_im)))
        self.fields_done += 1
        self.slot = (self.slot + 1) % HISTORY_SLOTS

        if period == self.layout.periods - 1:
            self.events.append((index, "report_due", self.superframes))
            if self.active.report_en:
                self.reports.append((self.superframes, index, report_words(self.superframes, self.sums)))

    def history_value(self, slice_index, slot, word, at_index):
        value = None
        for record in self.fields:
            if record.slot == slot and record.end_index < at_index:
                value = record
        if value is None:
            return None
        beam = 16 * slice_index + word // DELAY_TAPS
        d = word % DELAY_TAPS
        return int(value.values[0][beam, d]), int(value.values[1][beam, d]), value


def wrap_array(values, bits):
    values = values & ((1 << bits) - 1)
    return np.where(values >> (bits - 1), values - (1 << bits), values)


def report_words(count, sums):
    count &= 0xFFFF
    header = REPORT_HEADER << 48 | count << 32 | REPORT_WORDS << 16
    trailer = REPORT_TRAILER << 48 | count << 32 | REPORT_WORDS << 16
    return [header] + slice_words(sums) + [trailer]


def run(stream_re, stream_im, settings, actions=None, start=0, stop=None):
    stop = len(stream_re) if stop is None else stop
    core = Flatfish(settings, index_base=start)
    actions = actions or {}
    for index in range(start, stop):
        for action in actions.get(index, ()):
            if action[0] == "commit":
                core.commit(action[1])
            elif action[0] == "cancel":
                core.cancel_pending()
        core.receive(int(stream_re[index]), int(stream_im[index]))
    return core
