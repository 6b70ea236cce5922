"""Cases of the CFR unit written from the specification, with their expected
outputs from the bit-exact model and the closed-form checks."""

import math
import os
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]

# The model may be taken from another checkout while the unit is built
sys.path.insert(0, os.environ.get("CFR_MODEL_ROOT", str(ROOT)))
from model import cfr  # noqa: E402

ONE = 1 << 14                       # pulse word of 1.0
RESET_CYCLES = 10                   # tx held in reset at the start of every case
WRITE_SPACING = 6                   # tx cycles between host writes, over one cfg cycle
ANCHOR_LEAD = 1                     # the unit takes the anchor of sample a in the cycle before it
LOAD_END = RESET_CYCLES + 2 + 2 * 256 * WRITE_SPACING + 40


# STIMULUS
@dataclass
class Case:
    name: str
    cycles: int
    parameters: cfr.Parameters
    i: np.ndarray = None
    q: np.ndarray = None
    reset: np.ndarray = None        # tx reset held in the cycle
    anchor: np.ndarray = None       # anchor pulse in the cycle
    takes: list = field(default_factory=list)       # cfr.Take, sample = cycle
    writes: list = field(default_factory=list)      # (tx cycle, page, k, c_i, c_q)
    pages: np.ndarray = None        # (2, L, 2) written at the start
    loads: list = field(default_factory=list)       # cfr.Load for later writes
    closed_form: list = field(default_factory=list)  # (peak sample, page) on a delta pulse

    def __post_init__(self):
        self.i = np.zeros(self.cycles, np.int64)
        self.q = np.zeros(self.cycles, np.int64)
        self.reset = np.zeros(self.cycles, bool)
        self.reset[:RESET_CYCLES] = True
        self.anchor = np.zeros(self.cycles, bool)

    # Takes, anchors, resets and writes
    def take(self, sample, enable=True, threshold=8000, page=0):
        self.takes.append(cfr.Take(sample, cfr.Settings(enable, threshold, page)))

    def hold_reset(self, first, last):
        self.reset[first:last] = True

    def write_page(self, start, page, words):
        for k, (c_i, c_q) in enumerate(np.asarray(words).tolist()):
            self.writes.append((start + k * WRITE_SPACING, page, k, c_i, c_q))

    def load_pages(self, pages):
        """Both pages written from the first cycle after the first release."""
        self.pages = np.asarray(pages, np.int64)
        length = self.parameters.length
        for page in (0, 1):
            self.write_page(RESET_CYCLES + 2 + page * length * WRITE_SPACING, page, self.pages[page])

    def held(self):
        """Cycles whose recorded outputs show the reset: the stimulus of cycle
        n takes effect halfway through it, after the outputs are recorded."""
        held = np.zeros(self.cycles, bool)
        held[1:] = self.reset[:-1]
        return held

    def releases(self):
        held = self.reset
        return [n for n in range(1, self.cycles) if held[n - 1] and not held[n]]

    def anchors(self):
        return sorted(set(self.releases()) | set(np.flatnonzero(self.anchor).tolist()))


def settings_word(settings, parameters):
    threshold = settings.threshold
    return (int(settings.enable), settings.page, cfr.threshold_squared(threshold),
            cfr.rotation_start(threshold, parameters))


def stimulus_lines(case):
    """One line per tx cycle: reset, anchor, take, enable, page, T^2, A, I, Q."""
    by_sample = {}
    for take in case.takes:
        by_sample[take.sample] = take.settings
    current = (0, 0, 0, 0)
    anchor = np.zeros(case.cycles, bool)
    anchor[:case.cycles - ANCHOR_LEAD] = case.anchor[ANCHOR_LEAD:]
    lines = []
    for n in range(case.cycles):
        take = n in by_sample
        if take:
            current = settings_word(by_sample[n], case.parameters)
        enable, page, squared, rotation = current
        lines.append(f"{int(case.reset[n]):x} {int(anchor[n]):x} {int(take):x} {enable:x} "
                     f"{page:x} {squared:x} {rotation:x} {case.i[n] & 0xFFFF:x} "
                     f"{case.q[n] & 0xFFFF:x}")
    return lines


def write_lines(case):
    writes = sorted(case.writes)
    for first, second in zip(writes, writes[1:]):
        if second[0] - first[0] < WRITE_SPACING:
            raise ValueError(f"{case.name}: host writes at cycles {first[0]} and {second[0]} "
                             "fall in one cfg cycle")
    return [f"{cycle:x} {page:x} {k:x} {c_i & 0xFFFF:x} {c_q & 0xFFFF:x}"
            for cycle, page, k, c_i, c_q in writes]


# PULSES AND SIGNALS
def delta_pulse(length):
    pulse = np.zeros((length, 2), np.int64)
    pulse[length // 2] = (ONE, 0)
    return pulse


def smooth_pulse(length, seed):
    """A band-limited complex pulse with c[L/2] = 1.0 exactly."""
    rng = np.random.default_rng(seed)
    m = np.arange(length) - length // 2
    window = 0.5 + 0.5 * np.cos(np.pi * m / (length // 2 + 1))
    first, second = rng.uniform(-0.6, 0.6, 2)
    shape = (0.6 * np.exp(1j * first * m) + 0.4 * np.exp(1j * second * m)) * np.sinc(m / 9.0) * window
    pulse = np.stack([np.round(ONE * shape.real), np.round(ONE * shape.imag)], axis=1).astype(np.int64)
    pulse[length // 2] = (ONE, 0)
    return np.clip(pulse, -32768, 32767)


def extreme_pulse(length, seed):
    """Full-range words around the centre, the 16-bit limits on both rails."""
    rng = np.random.default_rng(seed)
    pulse = rng.integers(-32768, 32768, (length, 2))
    centre = length // 2
    pulse[centre] = (ONE, 0)
    limits = [(-32768, 0), (32767, 0), (0, -32768), (0, 32767), (-32768, -32768),
              (32767, 32767), (-32768, 32767), (32767, -32768)]
    for offset, word in enumerate(limits, start=1):
        pulse[centre + offset] = word
        pulse[centre - offset] = word
    return pulse


def noise(case, first, last, rms, seed):
    rng = np.random.default_rng(seed)
    count = last - first
    case.i[first:last] = np.clip(np.round(rng.normal(0, rms / math.sqrt(2), count)), -32768, 32767)
    case.q[first:last] = np.clip(np.round(rng.normal(0, rms / math.sqrt(2), count)), -32768, 32767)


def place(case, sample, value):
    case.i[sample], case.q[sample] = value


# CASES
def isolated_peak(parameters):
    """Four isolated peaks, one per quadrant, on a smooth pulse and then on a
    delta pulse, where the closed form fixes every output sample."""
    length = parameters.length
    case = Case("isolated_peak", LOAD_END + 14 * length, parameters)
    case.load_pages([smooth_pulse(length, 1), delta_pulse(length)])
    case.take(RESET_CYCLES, threshold=8000, page=0)
    start = LOAD_END + length
    noise(case, start - length, case.cycles - length, 300, 2)
    values = [(12000, -5000), (-9000, 7000), (-11000, -11000), (3000, 15000)]
    for number, value in enumerate(values):
        place(case, start + number * 2 * length, value)
    switch = start + 7 * length
    case.take(switch, threshold=8000, page=1)
    for number, value in enumerate(values):
        peak = switch + length + number * length + length // 4
        place(case, peak, value)
        case.closed_form.append((peak, 1))
    return case


def close_peaks(parameters):
    """Candidates closer than W: a rise within the window, equal values (the
    earliest wins), a plateau, and two peaks exactly W + 1 apart."""
    length, window = parameters.length, parameters.window
    case = Case("close_peaks", LOAD_END + 12 * length, parameters)
    case.load_pages([smooth_pulse(length, 3), smooth_pulse(length, 4)])
    case.take(RESET_CYCLES, threshold=6000, page=0)
    noise(case, LOAD_END, case.cycles - length, 200, 5)
    start = LOAD_END + length
    groups = [
        [(0, (7000, 0)), (2, (9000, 100))],                         # rise within W
        [(0, (8000, 3000)), (window, (8000, 3000))],                 # equal, W apart
        [(0, (0, -9000)), (1, (0, -9000)), (2, (0, -9000))],         # plateau
        [(0, (10000, 0)), (window + 1, (10000, 0))],                 # W + 1 apart, both
        [(0, (9000, 0)), (1, (-9500, 0)), (window, (9600, 0)), (window + 1, (9000, 0))],
        [(0, (7000, 7000)), (window + 1, (7100, 7000)), (2 * window + 2, (7000, 7100))],
    ]
    for number, group in enumerate(groups):
        for offset, value in group:
            place(case, start + number * length // 2 + offset, value)
    return case


def generator_burst(parameters):
    """Peaks W + 2 apart that take every generator, the ones that find none
    free dropped and counted, one just inside L of the first generator's peak
    and one exactly L after it."""
    length, window, generators = parameters.length, parameters.window, parameters.generators
    spacing = window + 2
    case = Case("generator_burst", LOAD_END + 10 * length, parameters)
    case.load_pages([smooth_pulse(length, 6), smooth_pulse(length, 7)])
    case.take(RESET_CYCLES, threshold=5000, page=0)
    noise(case, LOAD_END, case.cycles - length, 300, 8)
    first = LOAD_END + length
    for k in range(generators + 3):
        place(case, first + k * spacing, (9000 + 300 * k, -2000 * (k % 3)))
    place(case, first + length - 1, (11000, 4000))           # generator 0 still busy
    second = first + 3 * length
    for k in range(generators):
        place(case, second + k * spacing, (-8000, 6000 - 500 * k))
    place(case, second + length, (12000, 0))                 # generator 0 free again
    place(case, second + length + spacing, (0, 12500))
    return case


def full_scale(parameters):
    """Peaks at I = Q = -32768 (p = 2^31) on a full-scale background, five
    generators overlapping on a pulse with words at the 16-bit limits, so that
    the subtraction saturates both ways on both rails."""
    length, window = parameters.length, parameters.window
    case = Case("full_scale", LOAD_END + 8 * length, parameters)
    case.load_pages([extreme_pulse(length, 9), extreme_pulse(length, 10)])
    case.take(RESET_CYCLES, threshold=1, page=0)
    first = LOAD_END + length
    span = slice(first - length, first + 3 * length)
    case.i[span], case.q[span] = 30000, 30000
    case.i[first - length:first + 3 * length:2] = -29000
    for k in range(parameters.generators):
        place(case, first + k * (window + 2), (-32768, -32768))
    place(case, first + 2 * length, (32767, -32768))
    place(case, first + 2 * length + window + 2, (-32768, 32767))
    return case


def threshold_limits(parameters):
    """Threshold 1 on low-level noise, where every local maximum above p = 1 is
    a peak and the counts step every W + 1 cycles, then threshold 32767 with
    samples just at and just above it."""
    length = parameters.length
    case = Case("threshold_limits", LOAD_END + 14 * length, parameters)
    case.load_pages([smooth_pulse(length, 11), delta_pulse(length)])
    case.take(RESET_CYCLES, threshold=1, page=0)
    low = LOAD_END + length
    noise(case, low, low + 3 * length, 2.0, 12)
    for n in range(low + 3 * length, low + 4 * length, 8):
        place(case, n, (1, 0))                            # p = T^2, never a candidate
        place(case, n + 4, (1, 1))                        # p = 2
    high = low + 6 * length
    case.take(high, threshold=32767, page=1)
    values = [(32767, 0), (0, -32767), (32767, 1), (-32768, 0), (-32768, -32768),
              (32767, 32767), (-32767, 1), (1, 32767), (23170, 23170), (0, -32768)]
    for number, value in enumerate(values):
        place(case, high + length + number * (length // 2), value)
    return case


def page_take(parameters):
    """A take to page 1 while generators play page 0, the pulses in flight
    ending on page 0, new peaks on page 1, and a take back to page 0."""
    length = parameters.length
    case = Case("page_take", LOAD_END + 10 * length, parameters)
    case.load_pages([smooth_pulse(length, 13), smooth_pulse(length, 14)])
    case.take(RESET_CYCLES, threshold=6000, page=0)
    noise(case, LOAD_END, case.cycles - length, 400, 15)
    first = LOAD_END + length
    for k in range(20):
        value = (7000 + 150 * k, 2000 - 350 * k) if k % 2 else (-6500, 6800 + 60 * k)
        place(case, first + k * (length // 4 + 1), value)
    case.take(first + 2 * length + 7, threshold=6000, page=1)
    case.take(first + 4 * length + 3, threshold=6500, page=0)
    return case


def anchor_peaks(parameters):
    """Peaks in flight and just before an anchor, in the tail after it and
    just past the tail, then the link path's zeros and a restart."""
    length, tail = parameters.length, parameters.tail
    case = Case("anchor_peaks", LOAD_END + 10 * length, parameters)
    case.load_pages([smooth_pulse(length, 16), smooth_pulse(length, 17)])
    case.take(RESET_CYCLES, threshold=6000, page=0)
    anchor = LOAD_END + 3 * length
    noise(case, LOAD_END, anchor + tail, 500, 18)
    noise(case, anchor + tail, anchor + tail + 2 * length, 300, 19)
    offsets = [-2 * length // 3, -length // 3, -60, -41, -20, -9, -2, 3, 10, tail - 6,
               tail - 1, tail + 3, tail + 9, tail + 60]
    for number, offset in enumerate(offsets):
        place(case, anchor + offset, (8000 + 200 * number, (-1) ** number * 3000))
    case.anchor[anchor] = True
    restart = anchor + 3 * length
    noise(case, restart, case.cycles - length, 2500, 20)
    return case


def reset_access(parameters):
    """A tx reset with pulses in flight, a take in the first cycle after it,
    host writes during the reset and in the first cfg cycle after it, and the
    words written used by later peaks."""
    length = parameters.length
    case = Case("reset_access", LOAD_END + 14 * length, parameters)
    pages = [smooth_pulse(length, 21), smooth_pulse(length, 22)]
    case.load_pages(pages)
    case.take(RESET_CYCLES, threshold=6000, page=0)
    noise(case, LOAD_END, case.cycles - length, 1500, 23)
    first = LOAD_END + length
    reset_first = first + length + 37
    reset_last = reset_first + 44                       # nine cfg cycles
    for k in range(6):
        place(case, first + k * 40, (7000 + 500 * k, -3000 + 900 * k))
    for offset in (-60, -25, -4, 5, 30):
        place(case, reset_first + offset, (-8000, 5000 + 10 * offset))
    for k in range(4):
        place(case, reset_last + 2 * length + k * 70, (9000, 2000 * k))
    case.hold_reset(reset_first, reset_last)
    case.take(reset_last, threshold=6000, page=1)

    # Page 1 rewritten in part during the reset, and page 0 from the first cfg
    # cycle after it, each starting beside the centre, where a lost word shows
    centre = length // 2
    during = smooth_pulse(length, 24)
    during[centre - 1] = (-20000, 9000)
    during_words = [centre - 1] + list(range(37, length, 37))
    for number, k in enumerate(during_words):
        case.writes.append((reset_first + 2 + number * WRITE_SPACING, 1, k, *during[k]))
    after = smooth_pulse(length, 25)
    after[centre + 1] = (15000, -21000)
    order = [centre + 1] + [k for k in range(length) if k != centre + 1]
    for number, k in enumerate(order):
        case.writes.append((reset_last + number * WRITE_SPACING, 0, k, *after[k]))
    rewrite_end = reset_last + length * WRITE_SPACING + 8

    written = pages[1].copy()
    written[during_words] = during[during_words]
    case.loads.append(cfr.Load(reset_last, 1, written))
    case.take(rewrite_end, threshold=6000, page=0)
    case.loads.append(cfr.Load(rewrite_end, 0, after))
    for k in range(4):
        place(case, rewrite_end + length + k * 70, (-9000, -2500 * k))
    return case


def steady(parameters):
    """Gaussian traffic at a threshold 6 dB above rms, a little below the
    host's setting, so that peaks come often."""
    length = parameters.length
    case = Case("steady", LOAD_END + 24 * length, parameters)
    case.load_pages([smooth_pulse(length, 26), smooth_pulse(length, 27)])
    rms = 4000
    case.take(RESET_CYCLES, threshold=cfr.threshold_for(rms, 6.0), page=0)
    noise(case, LOAD_END, case.cycles - length, rms, 28)
    return case


CASES = {builder.__name__: builder for builder in
         (isolated_peak, close_peaks, generator_burst, full_scale, threshold_limits, page_take,
          anchor_peaks, reset_access, steady)}


# EXPECTED
@dataclass
class Expected:
    y_i: np.ndarray                 # per tx cycle at the unit's output
    y_q: np.ndarray
    forced: np.ndarray              # zero for a reason of the unit's own (reset or hold)
    offers: np.ndarray              # offer cycle of every counted allocated peak
    drop_offers: np.ndarray
    result: object


def expected(case):
    parameters = case.parameters
    delay, offer = parameters.delay, parameters.offer_latency
    anchors = case.anchors()
    result = cfr.run(case.i, case.q, takes=case.takes, anchors=anchors, pages=case.pages,
                     parameters=parameters, loads=case.loads)
    count = case.cycles
    y_i = np.zeros(count, np.int64)
    y_q = np.zeros(count, np.int64)
    y_i[delay:] = result.i[:count - delay]
    y_q[delay:] = result.q[:count - delay]
    forced = np.zeros(count, bool)
    forced[:delay] = True
    for anchor in anchors:
        forced[anchor:anchor + delay + parameters.tail] = True
    forced |= case.held()
    y_i[forced] = 0
    y_q[forced] = 0

    # Peaks offered while tx is held in reset are never seen
    allocated = result.allocated[:, 0] + offer
    dropped = result.dropped + offer
    inside = np.clip(allocated, 0, count - 1)
    allocated = allocated[~case.reset[inside]]
    inside = np.clip(dropped, 0, count - 1)
    dropped = dropped[~case.reset[inside]]
    return Expected(y_i, y_q, forced, allocated, dropped, result)


def expected_counts(case, offers, delay):
    """Count per cycle, restarting at every release, of the offers at least
    ``delay`` cycles earlier."""
    counts = np.zeros(case.cycles, np.int64)
    starts = [0] + case.releases()
    for n in range(case.cycles):
        start = max(s for s in starts if s <= n)
        counts[n] = np.count_nonzero((offers >= start) & (offers <= n - delay))
    counts[case.held()] = 0
    return counts


def page_levels(case, expect):
    """Per page and cycle: 1 where the level must be set, 0 where it must be
    clear, -1 where either is allowed."""
    parameters = case.parameters
    count, offer, length = case.cycles, parameters.offer_latency, parameters.length
    lag, settle = 2, 8
    required = np.zeros((2, count), bool)
    busy_until = np.full((2, count), -1, np.int64)

    # Page in force, from the cycle after its take until its last offer
    pages_in_force = np.zeros(count, np.int64)
    current = 0
    takes = {take.sample: take.settings.page for take in case.takes}
    for n in range(count):
        current = takes.get(n, current)
        pages_in_force[n] = current
    for n in range(count):
        if case.reset[n]:
            continue
        page = pages_in_force[n]
        required[page, n + lag:n + offer + 1] = True
        busy_until[page, n] = n + offer
    # Pulses, from their offer for L cycles, cut at the next anchor
    anchors = case.anchors()
    result = expect.result
    for n0, page in zip(result.allocated[:, 0].tolist(), result.allocated[:, 4].tolist()):
        start = n0 + offer
        end = start + length
        later = [a for a in anchors if a > start]
        if later:
            end = min(end, later[0])
        if start < count and not case.reset[min(start, count - 1)]:
            required[page, start + lag:end] = True
            busy_until[page, start] = max(busy_until[page, start], end)
    level = np.full((2, count), -1, np.int64)
    for page in (0, 1):
        last = -1
        for n in range(count):
            last = max(last, busy_until[page, n])
            if case.reset[n]:
                last = -1
            if required[page, n]:
                level[page, n] = 1
            elif n > last + settle:
                level[page, n] = 0
    level[:, case.held()] = 0
    return level


# CLOSED FORM
def closed_form(case, peak, y_i, y_q, delay):
    """An isolated peak on the delta pulse: the centre carries x - e with e
    within the CORDIC's error of x (1 - T / |x|), every other sample passes."""
    parameters = case.parameters
    settings = cfr.Settings()
    for take in sorted(case.takes, key=lambda take: take.sample):
        if take.sample <= peak:
            settings = take.settings
    x = complex(case.i[peak], case.q[peak])
    error = x * (1 - settings.threshold / abs(x))
    centre = peak + delay
    measured = complex(case.i[peak] - y_i[centre], case.q[peak] - y_q[centre])
    tolerance = settings.threshold * 2.0 ** (1 - parameters.stages) + 4
    problems = []
    if abs(measured.real - error.real) > tolerance or abs(measured.imag - error.imag) > tolerance:
        problems.append(f"peak {peak}: e {measured} against {error:.1f} beyond {tolerance:.1f} LSB")
    if abs(abs(complex(y_i[centre], y_q[centre])) - settings.threshold) > 1.5 * tolerance:
        problems.append(f"peak {peak}: |y| {abs(complex(y_i[centre], y_q[centre])):.1f} "
                        f"against T {settings.threshold}")
    half = parameters.length // 2
    span = range(peak - half, peak + half)
    for n in span:
        if n != peak and (y_i[n + delay] != case.i[n] or y_q[n + delay] != case.q[n]):
            problems.append(f"sample {n} near peak {peak}: ({y_i[n + delay]}, {y_q[n + delay]}) "
                            f"where the delta pulse leaves ({case.i[n]}, {case.q[n]})")
            break
    return problems
