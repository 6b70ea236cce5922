"""Power meter and over-power protection, from the tap streams of both antennas.

    meter = power.run(first, tap_i, tap_q, resets, takes, clears)
    meter.windows.mean[antenna], meter.trips, meter.gate, meter.errors
    meter.record(cycle)
    power.mute_acquisition(acquisition, c0, trip)

Times are tx cycles at the tap. The tap sample of cycle t is the value that
the gate passes to the formatter register at the end of t.
"""

import math
from dataclasses import dataclass, field

import numpy as np

from . import arith
from .duc import EITHER, LIVE, MUTED

# REGISTERS
POWER_WINDOW = 0x090
OVERPOWER_WINDOW = 0x091
OVERPOWER_LEVEL = 0x092
OVERPOWER_COUNT = 0x093
OVERPOWER_CLEAR = 0x094
TRIP_MEAN_A = 0x095
TRIP_MEAN_B = 0x096
POWER_SEQUENCE = 0x098
POWER_MEAN_A = 0x099
POWER_PEAK_A = 0x09A
POWER_MEAN_B = 0x09B
POWER_PEAK_B = 0x09C
POWER_TAKEN = 0x09D

METER_SHIFTS = (8, 20)
PROTECTION_SHIFTS = (4, 12)
COUNT_LIMIT = 15
LEVEL_MASK = 0xFFFFFFFF
MEAN_MASK = 0xFFFFFFFF
SEQUENCE_MASK = 0xFFFF
SAMPLE_COUNT_MASK = (1 << 20) - 1
FULL_SCALE = 32767 ** 2

A, B = 0, 1
CAUSE_A, CAUSE_B = 1, 2

# RTL column of the specification's trip bound table, in tx cycles from the
# last tap sample of the tripping window. The steps up to the gate register
# set the first gated tap sample, and the last row is the tap's own delay to
# the DAC pins. TRIP_BOUND is the bound, which leaves 3 cycles for the I/O
# cells.
TRIP_BOUND_STEPS = (
    ("tap register", 1),
    ("MULT18X18D input, pipeline and output registers", 3),
    ("sum of I^2 and Q^2", 1),
    ("window sum in two halves with a registered carry", 2),
    ("compare with the level", 1),
    ("over count and trip decision", 1),
    ("gate register", 1),
    ("select and formatter, output and ODDRX2F system-clock registers", 3),
)
DECISION_DELAY = sum(cycles for _, cycles in TRIP_BOUND_STEPS[:6])
GATE_DELAY = DECISION_DELAY + TRIP_BOUND_STEPS[6][1]
TAP_TO_PINS = TRIP_BOUND_STEPS[7][1]
PINS_DELAY = GATE_DELAY + TAP_TO_PINS
TRIP_BOUND = 16

# The specification mutes the link path at the trip but gives the mute no
# cycle of its own, so the tap may carry the link samples from the decision
# until two cycles past the first gated sample.
LINK_MUTE_EARLIEST = DECISION_DELAY
LINK_MUTE_LATEST = GATE_DELAY + 2

# A clear this soon after a trip decision may reach cfg before the request
# (about 3 cfg cycles), so it may or may not release that trip.
REQUEST_CYCLES = 16

# A window that ends this close to a tx reset may or may not reach the
# snapshot, which the specification leaves to the pipeline.
REPORT_CYCLES = DECISION_DELAY

# The trip handshake may still be in flight at a tx release this soon after
# a decision, which delays the opening past the first window start.
HANDSHAKE_CYCLES = 64


# SETTINGS AND INPUTS
@dataclass(frozen=True)
class Settings:
    k: int = 16                 # meter window 2^k samples
    q: int = 8                  # protection window 2^q samples
    level: int = LEVEL_MASK     # OVERPOWER_LEVEL
    count: int = 4              # OVERPOWER_COUNT

    def __post_init__(self):
        if not METER_SHIFTS[0] <= self.k <= METER_SHIFTS[1]:
            raise ValueError(f"k = {self.k} is outside {METER_SHIFTS[0]} to {METER_SHIFTS[1]}")
        if not PROTECTION_SHIFTS[0] <= self.q <= PROTECTION_SHIFTS[1]:
            raise ValueError(f"q = {self.q} is outside {PROTECTION_SHIFTS[0]} to {PROTECTION_SHIFTS[1]}")
        if not 0 <= self.level <= LEVEL_MASK:
            raise ValueError(f"level 0x{self.level:x} is not a 32-bit value")
        if not 1 <= self.count <= COUNT_LIMIT:
            raise ValueError(f"count = {self.count} is outside 1 to {COUNT_LIMIT}")

    @classmethod
    def from_registers(cls, power_window=16, overpower_window=8, level=LEVEL_MASK, count=4):
        """The set as the registers hold written values."""
        return cls(k=min(max(power_window & 0x1F, METER_SHIFTS[0]), METER_SHIFTS[1]),
                   q=min(max(overpower_window & 0xF, PROTECTION_SHIFTS[0]), PROTECTION_SHIFTS[1]),
                   level=level & LEVEL_MASK,
                   count=max(count & 0xF, 1))


RESET_SETTINGS = Settings()


@dataclass(frozen=True)
class Reset:
    release: int                # first cycle after the reset, C = 0 there
    start: int | None = None    # first cycle held in reset, None if none is in the stream
    board: bool = False         # board reset: settings to reset values, trip cleared

    @property
    def held_from(self):
        return self.release if self.start is None else self.start


@dataclass(frozen=True)
class Take:
    cycle: int                  # tx cycle of the first sample of the window it starts
    settings: Settings | None = None    # the set taken, None for an opening alone
    opening: bool = False


# RESULTS
@dataclass
class Windows:
    """Reported meter windows, in order."""
    end: np.ndarray             # int64 (n,), tx cycle of the last sample
    sequence: np.ndarray        # (n,), 16-bit sequence number
    k: np.ndarray               # (n,)
    mean: np.ndarray            # int64 (2, n), antenna A then B
    peak: np.ndarray            # int64 (2, n)
    settings_taken: np.ndarray  # (n,), POWER_TAKEN bits 15:0 in the window's snapshot
    opening_taken: np.ndarray   # (n,), POWER_TAKEN bits 31:16
    certain: np.ndarray         # bool (n,), False where a tx reset follows within REPORT_CYCLES

    def __len__(self):
        return len(self.end)

    def snapshot(self, index):
        """Register values 0x098 to 0x09D of one window."""
        return {POWER_SEQUENCE: int(self.sequence[index]),
                POWER_MEAN_A: int(self.mean[A, index]), POWER_PEAK_A: int(self.peak[A, index]),
                POWER_MEAN_B: int(self.mean[B, index]), POWER_PEAK_B: int(self.peak[B, index]),
                POWER_TAKEN: int(self.settings_taken[index]) | int(self.opening_taken[index]) << 16}


@dataclass
class ProtectionWindows:
    """Every whole protection window, in order."""
    end: np.ndarray             # int64 (n,), tx cycle of the last sample
    q: np.ndarray               # (n,)
    mean: np.ndarray            # int64 (2, n), sum >> q
    over: np.ndarray            # bool (2, n)
    count: np.ndarray           # int64 (2, n), successive over windows after this one

    def __len__(self):
        return len(self.end)


@dataclass(frozen=True)
class Dropped:
    kind: str                   # "meter" or "protection"
    start: int                  # first sample
    stop: int                   # the take or the reset that cut it short
    cause: str                  # "take" or "reset"
    sequence: int | None        # meter: the number it passes to the next window


@dataclass(frozen=True)
class Taken:
    cycle: int
    settings: Settings          # in force from this cycle
    settings_take: bool
    opening: bool
    sequence: int               # the window that the take starts


@dataclass(frozen=True)
class Trip:
    cycle: int                  # last tap sample of the tripping window
    cause: int                  # CAUSE_A, CAUSE_B or both
    mean: tuple = (0, 0)        # the record: each antenna's window sum >> q, A then B

    @property
    def decision(self):
        return self.cycle + DECISION_DELAY

    @property
    def gated(self):
        """First tap cycle whose sample the gate holds at zero."""
        return self.cycle + GATE_DELAY

    @property
    def pins(self):
        """First zero at the DAC pins."""
        return self.cycle + PINS_DELAY


@dataclass
class PowerRun:
    first: int                  # tx cycle of tap sample 0
    sample_count: np.ndarray    # int64 (n,), C per cycle, -1 where tx is held in reset or before a release
    gate: np.ndarray            # bool (n,), True where the gate passes the tap sample
    windows: Windows
    protection: ProtectionWindows
    dropped: list
    takes: list                 # Taken, in order
    trips: list                 # Trip, in order
    errors: list = field(default_factory=list)
    board_resets: list = field(default_factory=list)    # first cycle held in each board reset

    def record(self, cycle):
        """TRIP_MEAN_A and TRIP_MEAN_B as a read in tx cycle `cycle` finds
        them: the record of the last trip that cfg has taken, zero before
        the first trip and after a board reset. None within REQUEST_CYCLES
        after a decision, where cfg may not yet have taken the request."""
        events = sorted([(trip.decision, 1, trip) for trip in self.trips]
                        + [(start, 0, None) for start in self.board_resets], key=lambda event: event[:2])
        value = (0, 0)
        for when, kind, trip in events:
            if when >= cycle:
                break
            if kind == 0:
                value = (0, 0)
            elif cycle <= when + REQUEST_CYCLES:
                return None
            else:
                value = trip.mean
        return {TRIP_MEAN_A: int(value[A]), TRIP_MEAN_B: int(value[B])}

    def gated(self, i, q):
        """Tap samples of shape (2, n) after the gate, as the formatter takes them."""
        open_ = self.gate[np.newaxis, :]
        return np.where(open_, i, 0), np.where(open_, q, 0)

    def closed_spans(self):
        """(first, stop) tx cycles of every run of closed gate."""
        edges = np.flatnonzero(np.diff(np.concatenate([[1], self.gate.astype(np.int8), [1]])))
        return [(self.first + int(low), self.first + int(high)) for low, high in zip(edges[0::2], edges[1::2])]


# MODEL
def tap_power(i, q):
    """p = I^2 + Q^2 per sample, exact in int64."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return i * i + q * q


def run(first, tap_i, tap_q, resets, takes=(), clears=(), settings=RESET_SETTINGS):
    """Readings, trips and gate from the tap streams of tx cycles first onward.

    tap_i and tap_q are (2, n), antenna A then B. resets, takes and clears are
    as tx and the testbench report them: every tx release (the stream must
    start with one), every take, and the tx cycle in which each clear write
    takes effect in cfg. settings are those in force at the first release.
    """
    tap_i = np.asarray(tap_i)
    tap_q = np.asarray(tap_q)
    if tap_i.ndim != 2 or tap_i.shape[0] != 2 or tap_i.shape != tap_q.shape:
        raise ValueError("the tap streams must be (2, n), antenna A then B, for I and Q alike")
    if any(np.any((rail < -32768) | (rail > 32767)) for rail in (tap_i, tap_q)):
        raise ValueError("a tap sample is outside the 16-bit range")
    return _Meter(int(first), tap_power(tap_i, tap_q), resets, takes, clears, settings).result()


class _Meter:
    def __init__(self, first, power, resets, takes, clears, settings):
        self.first = first
        self.power = power
        self.last = first + power.shape[1]
        self.errors = []
        self.clears = sorted(int(cycle) for cycle in clears)

        resets = sorted((reset if isinstance(reset, Reset) else Reset(int(reset)) for reset in resets),
                        key=lambda reset: reset.release)
        if not resets:
            raise ValueError("no tx release: C is unknown without one")
        for reset in resets:
            if reset.held_from > reset.release:
                raise ValueError(f"reset at {reset.held_from} ends before it starts, at {reset.release}")
            if not self.first <= reset.held_from <= reset.release <= self.last:
                raise ValueError(f"reset {reset.held_from} to {reset.release} is outside the tap stream "
                                 f"{self.first} to {self.last}")
        for before, after in zip(resets, resets[1:]):
            if after.held_from < before.release:
                raise ValueError(f"resets at {before.release} and {after.held_from} overlap")
        self.resets = resets
        self.takes = self._merged(takes)

        self.settings = settings
        self.seq = 0
        self.settings_taken = 0
        self.opening_taken = 0
        self.open_since = None
        self.open_spans = []
        self.held = []              # trips not yet released by a clear or the board reset
        self.last_decision = None
        self.expected_opening = None
        self.segment = None         # start of the running segment, C = 0 there

        self.windows = {name: [] for name in ("end", "sequence", "k", "mean", "peak",
                                              "settings_taken", "opening_taken", "certain")}
        self.protection = {name: [] for name in ("end", "q", "mean", "over", "count")}
        self.dropped = []
        self.taken = []
        self.trips = []
        self.sample_count = np.full(power.shape[1], -1, np.int64)

    def _merged(self, takes):
        merged = {}
        for take in takes:
            cycle = int(take.cycle)
            if not self.first <= cycle < self.last:
                raise ValueError(f"take at {cycle} is outside the tap stream {self.first} to {self.last}")
            held = [reset for reset in self.resets if reset.held_from <= cycle < reset.release]
            if held or cycle < self.resets[0].release:
                self.errors.append(f"take at {cycle} while tx is held in reset or before its release")
                continue
            settings, opening = merged.get(cycle, (None, False))
            if take.settings is not None and settings is not None and take.settings != settings:
                self.errors.append(f"two different settings taken at {cycle}")
            merged[cycle] = (take.settings if take.settings is not None else settings, opening or take.opening)
        return [Take(cycle, *merged[cycle]) for cycle in sorted(merged)]

    # Events in time order: each release ends the segment at its reset's start
    def result(self):
        events = [(reset.release, 0, reset) for reset in self.resets]
        events += [(take.cycle, 1, take) for take in self.takes]
        for cycle, order, event in sorted(events, key=lambda item: item[:2]):
            if order == 0:
                self._end_segment(event.held_from, "reset")
                self._check_expected(event.held_from, None)
                self._release(event)
            else:
                if self.segment != cycle:
                    self._end_segment(cycle, "take")
                self._check_expected(cycle, event)
                self._take(event)
        self._end_segment(self.last, None)
        self._check_expected(self.last, None)
        if self.open_since is not None:
            self.open_spans.append((self.open_since, self.last))
        return self._outcome()

    def _release(self, reset):
        if self.open_since is not None:
            self.open_spans.append((self.open_since, reset.held_from))
            self.open_since = None
        if reset.board:
            self.settings = RESET_SETTINGS
            self.held = []
        self.segment = reset.release
        self.seq = 0
        self.settings_taken = self.opening_taken = 0
        self.expected_opening = None
        recent = self.last_decision is not None and reset.release - self.last_decision < HANDSHAKE_CYCLES
        if not self._still_held(reset.release, strict=True) and not recent:
            self.expected_opening = reset.release

    def _check_expected(self, cycle, take):
        """After a release with no trip held, the gate opens at the first window start."""
        if self.expected_opening is None:
            return
        release = self.expected_opening
        if cycle == release and take is not None:
            # A settings take at the release sets the q of the first window,
            # and the synchronizer still shows a trip
            if take.opening:
                self.errors.append(f"opening at the release at {cycle}, before tx can see cfg's trip flop")
            return
        expected = release + (1 << self.settings.q)
        if cycle < expected:
            if take is not None and take.opening:
                self.errors.append(f"opening at {cycle}, before the first window start {expected} "
                                   f"after the release at {release}")
            elif take is None:
                self.expected_opening = None
            return
        if cycle > expected or (take is not None and not take.opening):
            self.errors.append(f"no opening at {expected}, the first window start after the release at "
                               f"{release} with no trip held")
        self.expected_opening = None

    def _still_held(self, cycle, strict=False):
        """Trips that no clear before `cycle` has released. A clear within
        REQUEST_CYCLES of a decision releases it only when strict is false."""
        held = []
        margin = REQUEST_CYCLES if strict else 0
        for trip in self.held:
            if not any(trip.decision + margin < clear < cycle for clear in self.clears):
                held.append(trip)
        return held

    def _take(self, take):
        cycle = take.cycle
        offset = (cycle - self.segment) & SAMPLE_COUNT_MASK
        size = 1 << self.settings.q
        if offset % size:
            self.errors.append(f"take at {cycle} is not at a window start: C = {offset}, q = {self.settings.q}")

        next_sequence = (self.seq + 1) & SEQUENCE_MASK
        if take.settings is not None:
            if take.settings == self.settings:
                self.errors.append(f"settings take at {cycle} with the set already in force")
            self.settings = take.settings
            self.settings_taken = next_sequence
        if take.opening:
            if self.open_since is not None:
                self.errors.append(f"opening at {cycle} while the gate is open")
            else:
                held = self._still_held(cycle)
                for trip in held:
                    self.errors.append(f"opening at {cycle} while the trip at {trip.cycle} is held: "
                                       f"no clear after its decision at {trip.decision}")
                self.open_since = cycle
            self.held = []
            self.opening_taken = next_sequence
        self.taken.append(Taken(cycle=cycle, settings=self.settings, settings_take=take.settings is not None,
                                opening=take.opening, sequence=next_sequence))
        self.segment = cycle

    def _end_segment(self, stop, cause):
        """Windows of the segment from self.segment to stop."""
        start = self.segment
        if start is None or stop <= start:
            return
        low, high = start - self.first, stop - self.first
        length = stop - start
        self.sample_count[low:high] = np.arange(length, dtype=np.int64) & SAMPLE_COUNT_MASK
        power = self.power[:, low:high]
        self._meter(start, power, cause)
        self._protection(start, power, cause)

    def _meter(self, start, power, cause):
        k = self.settings.k
        size = 1 << k
        whole = power.shape[1] >> k
        if whole:
            blocks = power[:, :whole * size].reshape(2, whole, size)
            sums = blocks.sum(axis=2)
            self.windows["end"].append(start + (np.arange(1, whole + 1, dtype=np.int64) << k) - 1)
            self.windows["sequence"].append((self.seq + 1 + np.arange(whole, dtype=np.int64)) & SEQUENCE_MASK)
            self.windows["k"].append(np.full(whole, k, np.int64))
            self.windows["mean"].append((sums >> k) & MEAN_MASK)
            self.windows["peak"].append(blocks.max(axis=2))
            self.windows["settings_taken"].append(np.full(whole, self.settings_taken, np.int64))
            self.windows["opening_taken"].append(np.full(whole, self.opening_taken, np.int64))
            stop = start + power.shape[1]
            self.windows["certain"].append(np.arange(whole) < whole - 1 if cause == "reset"
                                           and stop - (start + (whole << k)) < REPORT_CYCLES
                                           else np.ones(whole, bool))
            self.seq = (self.seq + whole) & SEQUENCE_MASK
        if cause is not None and power.shape[1] % size:
            self.dropped.append(Dropped("meter", start + whole * size, start + power.shape[1], cause,
                                        (self.seq + 1) & SEQUENCE_MASK if cause == "take" else None))

    def _protection(self, start, power, cause):
        q = self.settings.q
        size = 1 << q
        whole = power.shape[1] >> q
        if cause is not None and power.shape[1] % size:
            self.dropped.append(Dropped("protection", start + whole * size, start + power.shape[1], cause, None))
        if not whole:
            return
        sums = power[:, :whole * size].reshape(2, whole, size).sum(axis=2)
        over = sums >= self.settings.level << q

        # Successive over windows, from zero at the segment's take or release
        index = np.arange(whole, dtype=np.int64)
        last_under = np.maximum.accumulate(np.where(over, -1, index), axis=1)
        count = np.where(over, np.minimum(index - last_under, COUNT_LIMIT), 0)

        ends = start + ((index + 1) << q) - 1
        self.protection["end"].append(ends)
        self.protection["q"].append(np.full(whole, q, np.int64))
        means = (sums >> q) & MEAN_MASK
        self.protection["mean"].append(means)
        self.protection["over"].append(over)
        self.protection["count"].append(count)

        if self.open_since is None:
            return
        reached = count >= self.settings.count
        tripping = np.flatnonzero(reached.any(axis=0))
        if not len(tripping):
            return
        window = int(tripping[0])
        trip = Trip(cycle=int(ends[window]),
                    cause=int(reached[A, window]) * CAUSE_A + int(reached[B, window]) * CAUSE_B,
                    mean=(int(means[A, window]), int(means[B, window])))

        # A tx reset that asserts by the decision clears the pipeline, so no trip
        if cause == "reset" and start + power.shape[1] <= trip.decision:
            return
        self.trips.append(trip)
        self.held.append(trip)
        self.last_decision = trip.decision
        self.open_spans.append((self.open_since, trip.gated))
        self.open_since = None

    def _outcome(self):
        gate = np.zeros(self.power.shape[1], bool)
        for low, high in self.open_spans:
            gate[max(low, self.first) - self.first:max(min(high, self.last), self.first) - self.first] = True
        gate[self.sample_count < 0] = False

        def joined(parts, rows=None, dtype=np.int64):
            if parts:
                return np.concatenate(parts, axis=-1).astype(dtype)
            return np.zeros((rows, 0) if rows else 0, dtype)

        windows = Windows(end=joined(self.windows["end"]), sequence=joined(self.windows["sequence"]),
                          k=joined(self.windows["k"]), mean=joined(self.windows["mean"], 2),
                          peak=joined(self.windows["peak"], 2),
                          settings_taken=joined(self.windows["settings_taken"]),
                          opening_taken=joined(self.windows["opening_taken"]),
                          certain=joined(self.windows["certain"], dtype=bool))
        protection = ProtectionWindows(end=joined(self.protection["end"]), q=joined(self.protection["q"]),
                                       mean=joined(self.protection["mean"], 2),
                                       over=joined(self.protection["over"], 2, bool),
                                       count=joined(self.protection["count"], 2))
        return PowerRun(first=self.first, sample_count=self.sample_count, gate=gate, windows=windows,
                        protection=protection, dropped=self.dropped, takes=self.taken, trips=self.trips,
                        errors=self.errors,
                        board_resets=[reset.held_from for reset in self.resets if reset.board])


# LINK PATH MUTE
def link_mute(trip):
    """(first, stop) tx cycles at the tap: the link path's samples may be zero
    from `first` and must be zero from `stop` until the restart."""
    return trip.cycle + LINK_MUTE_EARLIEST, trip.cycle + LINK_MUTE_LATEST


def mute_acquisition(acquisition, c0, trip):
    """End an acquisition of duc.Upconverter.run with the trip's mute.

    c0 is the tap cycle of its sample 0, the pin cycle less TAP_TO_PINS. A
    mute that the acquisition already has from earlier is kept.
    """
    either, muted = (cycle - c0 for cycle in link_mute(trip))
    count = len(acquisition.state)
    either, muted = min(max(either, 0), count), min(max(muted, 0), count)
    index = np.arange(count)
    state = acquisition.state
    state = np.where((index >= muted) | (state == MUTED), MUTED,
                     np.where((index >= either) & (state == LIVE), EITHER, state)).astype(np.uint8)
    acquisition.state = state
    if acquisition.mute_window is None:
        acquisition.mute_window = (either, muted)
    else:
        first, last = acquisition.mute_window
        acquisition.mute_window = (min(first, either), min(last, muted))
    return acquisition


# CLOSED FORMS
@dataclass(frozen=True)
class Figure:
    """A mean register value in closed form, with the range that rounding leaves."""
    value: float
    low: float
    high: float

    def contains(self, reading):
        return self.low <= reading <= self.high

    @property
    def dbfs(self):
        return dbfs(self.value)


def dbfs(power):
    return 10 * math.log10(power / FULL_SCALE)


def tone_power(amplitude):
    """Mean of a complex tone whose tap samples are amplitude * exp(j phase)
    rounded to the nearest integer on each rail, as a playback would hold it.

    Each rail is within half an LSB, so each p is within sqrt(2) A + 0.5 of
    A^2, and the shift of the window sum truncates by less than one.
    """
    amplitude = float(amplitude)
    if not 0 <= amplitude <= 32767:
        raise ValueError(f"amplitude {amplitude} does not fit the 16-bit tap")
    value = amplitude ** 2
    spread = math.sqrt(2) * amplitude
    return Figure(value, max(value - spread - 1, 0.0), value + spread + 0.5)


def cordic_gain():
    """Gain of the 16 CORDIC stages."""
    return math.prod(math.sqrt(1 + 4.0 ** -stage) for stage in range(arith.CORDIC_STAGES))


def slot_tone_power(sample, gain, frequency, coefficients=None):
    """Mean tap power of one slot fed a constant link sample, in steady state.

    The slot's filters pass a constant exactly, so the rotator gets the gained
    sample (I, Q) and the antenna sum is a tone of magnitude M = K |(I, Q)| at
    FREQUENCY / 2^32 cycles per 61.44 Msps sample, K being the CORDIC gain.
    The FHB passes M on its delay phase and a M on its summing phase, so the
    mean over a window of 2^k samples is M^2 (1 + a^2) / 2. The bound takes
    the worst case of every rounding after the slot gain.
    """
    coefficients = coefficients or arith.load_coefficients()
    effective = arith.effective_gain(gain)
    gained = [int(arith.apply_gain(int(rail), effective)) for rail in sample]
    magnitude = cordic_gain() * math.hypot(*gained)

    # FHB summing phase at the tone's frequency
    omega = 2 * math.pi * (int(frequency) & arith.PHASE_MASK) / 2 ** 32
    taps = range(len(coefficients.fhb))
    response = sum(int(e) * (complex(math.cos(omega * k), -math.sin(omega * k))
                             + complex(math.cos(omega * (23 - k)), -math.sin(omega * (23 - k))))
                   for k, e in zip(taps, coefficients.fhb))
    summing = abs(response) / 2 ** 17
    value = magnitude ** 2 * (1 + summing ** 2) / 2

    # Rotator: the floor of each stage's shifts, carried through the later
    # stages, the angle left in z and the table's rounding, and the output
    # rounding. The stage errors are in quarter LSBs before the output shift.
    stages = sum(math.sqrt(2) * math.prod(math.sqrt(1 + 4.0 ** -later)
                                          for later in range(stage + 1, arith.CORDIC_STAGES))
                 for stage in range(1, arith.CORDIC_STAGES)) / 4
    residual = int(arith.CORDIC_ANGLES[-1]) + arith.CORDIC_STAGES / 2
    angle = magnitude * 2 * math.pi * residual / 2 ** 32
    rounding = math.sqrt(2) / 2
    rotated = stages + angle + rounding

    # FHB: the delay phase passes the antenna sum, the summing phase adds its
    # coefficients' gain on the input error and its own rounding
    spread_gain = 2 * float(np.abs(coefficients.fhb).sum()) / 2 ** 17
    interpolated = spread_gain * rotated + rounding
    if magnitude + rotated >= 32767 or summing * magnitude + interpolated >= 32767:
        raise ValueError("the tone would reach the 16-bit limit of the tap")

    spread = (2 * magnitude * rotated + rotated ** 2
              + 2 * summing * magnitude * interpolated + interpolated ** 2) / 2
    return Figure(value, max(value - spread - 1, 0.0), value + spread)
