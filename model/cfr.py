"""Crest factor reduction of one antenna, bit-exact.

    result = cfr.run(i, q, takes, anchors, pages, parameters)
    result.i, result.q, result.allocated, result.dropped, result.peaks, result.drops

Sample n is the CFR input sample x[n], one per tx cycle, and y[n] is the
output that leaves D_cfr cycles after x[n] entered. The output arrays are
indexed like the input, so the delay is left to the caller.
"""

import math
from dataclasses import dataclass, field

import numpy as np

FULL_SCALE = 32767
PULSE_ONE = 1 << 14                 # c = 1.0 in the pulse words


# PARAMETERS
@dataclass(frozen=True)
class Parameters:
    generators: int = 5             # N
    length: int = 256               # L, taps of the pulse and samples a generator plays
    window: int = 3                 # W, samples either side of a peak
    stages: int = 12                # NC, CORDIC stages
    guard: int = 3                  # G, guard bits of the CORDIC
    error_fraction: int = 0         # EF, fraction bits of e_out
    tail: int = 24                  # TAIL, samples after an anchor with no allocation
    offer_latency: int = 24         # lambda, x[n0] entering to the peak's offer, tx cycles
    delay: int = 160                # D_cfr, x[n] entering to y[n] leaving, tx cycles

    def __post_init__(self):
        problems = []
        if self.generators < 1:
            problems.append("at least one generator")
        if not (2 <= self.length <= 256 and self.length % 2 == 0):
            problems.append("L even, 2 to 256")
        if self.window < 1:
            problems.append("W at least 1")
        if self.stages < 1:
            problems.append("NC at least 1")
        if not 0 <= self.error_fraction < self.guard <= 16:
            problems.append("0 <= EF < G <= 16")
        if self.error_width > 18:
            problems.append("EW = 17 + EF at most 18")
        if self.tail < 0 or self.offer_latency <= self.window:
            problems.append("TAIL >= 0 and lambda > W")
        if self.delay < self.offer_latency + self.length // 2:
            problems.append("D_cfr >= lambda + L/2")
        if problems:
            raise ValueError("CFR parameters: " + ", ".join(problems))

    @property
    def error_width(self):
        return 17 + self.error_fraction

    @property
    def cordic_width(self):
        return 18 + self.guard

    @property
    def gain_inverse(self):
        return gain_inverse(self.stages)


# SETTINGS
@dataclass(frozen=True)
class Settings:
    enable: bool = False
    threshold: int = FULL_SCALE     # T, 1 to 32767
    page: int = 0

    def __post_init__(self):
        if not 1 <= self.threshold <= FULL_SCALE:
            raise ValueError(f"threshold {self.threshold} outside 1 to {FULL_SCALE}")
        if self.page not in (0, 1):
            raise ValueError(f"page {self.page}")


@dataclass(frozen=True)
class Take:
    sample: int                     # first input sample under the new settings
    settings: Settings


# CFG-SIDE INTEGER RULES
def cordic_gain(stages):
    return math.prod(math.sqrt(1 + 2.0 ** (-2 * k)) for k in range(stages))


def gain_inverse(stages):
    """KINV = round(2^16 / K_NC)."""
    return int(round(2 ** 16 / cordic_gain(stages)))


def threshold_squared(threshold):
    return int(threshold) * int(threshold)


def rotation_start(threshold, parameters):
    """A = (T * KINV + 2^(15 - G)) >> (16 - G), about T * 2^G / K_NC."""
    shift = 16 - parameters.guard
    return (int(threshold) * parameters.gain_inverse + (1 << (shift - 1))) >> shift


def threshold_for(rms, decibels):
    """Host rule: T = round(rms * 10^(X / 20)), limited to 1 .. 32767."""
    return int(min(FULL_SCALE, max(1, round(rms * 10 ** (decibels / 20)))))


# DETECTION
def power(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return i * i + q * q


def _local_maxima(p, window, anchors):
    """p[n] > p[m] for m in n-W..n-1 and p[n] >= p[m] for m in n+1..n+W.

    Samples beyond the ends of the stream, and samples before an anchor as
    seen from one at or after it, count as zero.
    """
    n = len(p)
    padded = np.concatenate([np.zeros(window, np.int64), p, np.zeros(window, np.int64)])
    peak = np.ones(n, bool)
    for d in range(1, window + 1):
        peak &= p > padded[window - d:window - d + n]
        peak &= p >= padded[window + d:window + d + n]
    for anchor in anchors:
        for sample in range(max(anchor, 0), min(anchor + window, n)):
            before = p[max(sample - window, anchor):sample]
            after = p[sample + 1:sample + 1 + window]
            peak[sample] = bool(np.all(p[sample] > before) and np.all(p[sample] >= after))
    return peak


def settings_per_sample(takes, count, initial=Settings()):
    """Index into the list of sets (initial first) in force at every sample."""
    ordered = sorted(enumerate(takes), key=lambda item: (item[1].sample, item[0]))
    sets = [initial] + [take.settings for _, take in ordered]
    starts = np.array([take.sample for _, take in ordered], dtype=np.int64)
    index = np.searchsorted(starts, np.arange(count), side="right")
    return sets, index


# ERROR
def error(i, q, rotation, parameters):
    """e_out = x * (1 - T / |x|) by the vectoring CORDIC and the rotation back
    of A, rounded to EF fraction bits. ``rotation`` is A per sample."""
    guard = parameters.guard
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)

    # Quadrant fold
    folded = i < 0
    x = np.where(folded, -i, i) << guard
    y = np.where(folded, -q, q) << guard
    u = np.asarray(rotation, dtype=np.int64) * np.ones_like(i)
    v = np.zeros_like(i)

    # Vectoring and rotation back with the same directions
    for k in range(parameters.stages):
        d = np.where(y >= 0, 1, -1)
        x, y = x + d * (y >> k), y - d * (x >> k)
        u, v = u - d * (v >> k), v + d * (u >> k)
    u = np.where(folded, -u, u)
    v = np.where(folded, -v, v)

    shift = guard - parameters.error_fraction
    half = 1 << (shift - 1)
    e_i = ((i << guard) - u + half) >> shift
    e_q = ((q << guard) - v + half) >> shift
    limit = 1 << (parameters.error_width - 1)
    if np.any((np.abs(e_i) >= limit) | (np.abs(e_q) >= limit)):
        raise OverflowError(f"e_out does not fit {parameters.error_width} bits")
    return e_i, e_q


# PULSE PAGES
def check_pulse(words, length):
    words = np.asarray(words, dtype=np.int64)
    if words.shape != (length, 2):
        raise ValueError(f"pulse of shape {words.shape}, expected ({length}, 2)")
    if np.any((words < -32768) | (words > 32767)):
        raise ValueError("pulse word outside 16 bits")
    return words


@dataclass(frozen=True)
class Load:
    """Page contents written by the host, used by peaks from ``sample`` on."""
    sample: int
    page: int
    words: np.ndarray               # (L, 2) c_i, c_q


# RESULT
@dataclass
class Result:
    i: np.ndarray                   # y[n], 16-bit, indexed like x
    q: np.ndarray
    allocated: np.ndarray           # rows n0, generator, e_i, e_q, page
    dropped: np.ndarray             # n0 of every dropped peak
    suppressed: np.ndarray = field(default_factory=lambda: np.zeros(0, np.int64))

    @property
    def peaks(self):
        return len(self.allocated)

    @property
    def drops(self):
        return len(self.dropped)


def run(i, q, takes=(), anchors=(), pages=None, parameters=Parameters(), initial=Settings(),
        loads=()):
    """CFR of one antenna over the input samples ``i`` and ``q``.

    ``takes`` are Take(sample, Settings), ``anchors`` the input samples a at
    which the link path is anchored (a tx reset release is one too), ``pages``
    the two pulse pages as an array (2, L, 2) of c_i and c_q, and ``loads``
    later contents of a page.
    """
    length = parameters.length
    half_length = length // 2
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    count = len(i)
    anchors = np.array(sorted(int(a) for a in anchors), dtype=np.int64)
    if pages is None:
        pages = np.zeros((2, length, 2), np.int64)
    contents = [check_pulse(pages[0], length), check_pulse(pages[1], length)]

    # Detection with the settings in force at each sample
    sets, index = settings_per_sample(takes, count, initial)
    enable = np.array([s.enable for s in sets])[index]
    squared = np.array([threshold_squared(s.threshold) for s in sets], dtype=np.int64)[index]
    p = power(i, q)
    peaks = np.flatnonzero(enable & (p > squared) & _local_maxima(p, parameters.window, anchors))

    # No allocation from an anchor's offer cycle until TAIL samples after it
    offered = peaks + parameters.offer_latency
    epoch = np.searchsorted(anchors, offered, side="right")
    latest = np.concatenate([[np.iinfo(np.int64).min // 2], anchors])[epoch]
    kept = peaks >= latest + parameters.tail
    suppressed = peaks[~kept]
    peaks, epoch = peaks[kept], epoch[kept]

    # Error of each peak from its own set
    peak_sets = [sets[k] for k in index[peaks]]
    rotation = np.array([rotation_start(s.threshold, parameters) for s in peak_sets], dtype=np.int64)
    e_i, e_q = error(i[peaks], q[peaks], rotation, parameters)
    page = np.array([s.page for s in peak_sets], dtype=np.int64)

    # Allocation to the lowest free generator, in peak order
    last = [None] * parameters.generators
    current_epoch = 0
    generator = np.full(len(peaks), -1, np.int64)
    for number, (peak, peak_epoch) in enumerate(zip(peaks.tolist(), epoch.tolist())):
        if peak_epoch != current_epoch:
            last = [None] * parameters.generators
            current_epoch = peak_epoch
        for g in range(parameters.generators):
            if last[g] is None or peak - last[g] >= length:
                last[g] = peak
                generator[number] = g
                break
    taken = generator >= 0
    dropped = peaks[~taken]

    # Pulse of each allocated peak, the page contents current at n0
    table = [contents[0], contents[1]]
    pulse = page[taken].copy()
    peak_samples = peaks[taken]
    for load in sorted(loads, key=lambda load: load.sample):
        table.append(check_pulse(load.words, length))
        pulse[(page[taken] == load.page) & (peak_samples >= load.sample)] = len(table) - 1
    table = np.array(table, dtype=np.int64)

    # Exact sum of the products, cut at the next anchor
    following = np.searchsorted(anchors, peak_samples + parameters.offer_latency, side="right")
    stop = np.minimum(np.concatenate([anchors, [count]])[following], count)
    a_i, a_q = e_i[taken], e_q[taken]
    sum_i = np.zeros(count, np.int64)
    sum_q = np.zeros(count, np.int64)
    for k in range(length):
        target = peak_samples + k - half_length
        use = (target >= 0) & (target < stop)
        c_i = table[pulse[use], k, 0]
        c_q = table[pulse[use], k, 1]
        sum_i[target[use]] += a_i[use] * c_i - a_q[use] * c_q
        sum_q[target[use]] += a_i[use] * c_q + a_q[use] * c_i

    # One rounding, the subtraction with saturation, and the anchor hold
    shift = 14 + parameters.error_fraction
    s_i = (sum_i + (1 << (shift - 1))) >> shift
    s_q = (sum_q + (1 << (shift - 1))) >> shift
    y_i = np.clip(i - s_i, -32768, 32767)
    y_q = np.clip(q - s_q, -32768, 32767)
    for anchor in anchors.tolist():
        begin = max(anchor - parameters.delay, 0)
        end = min(anchor + parameters.tail, count)
        y_i[begin:end] = 0
        y_q[begin:end] = 0

    allocated = np.stack([peak_samples, generator[taken], a_i, a_q, page[taken]], axis=1)
    return Result(y_i, y_q, allocated, dropped, suppressed)
