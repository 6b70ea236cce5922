import hashlib
import subprocess
from dataclasses import dataclass, field, replace
from math import isqrt

import numpy as np

TX_NS = 8.0
FULL_SCALE = 1 << 31

# Events of power_tb.v
RESET_ON, RESET_OFF, MARKER, FRAMING, HEARTBEAT = 0, 1, 2, 3, 4
BOARD_ON, BOARD_OFF = 10, 11
POWER_WINDOW, OVERPOWER_WINDOW, OVERPOWER_LEVEL, OVERPOWER_COUNT, CLEAR = 20, 21, 22, 23, 24
PLAYBACK, LENGTH_A, LENGTH_B = 25, 26, 27
AUTO_CLEAR, RESET_AFTER = 30, 31

# Bounds of the specification (Determinism) at the cfg flops, in ns. A write
# reaches its register 3 to 5 cfg cycles (120 to 200 ns) after the SPI edge
# whatever tx does, so tx alone must take a settings write between 190 - 120
# and 570 - 200 ns plus one protection window of the settings in force, and
# a clear between 140 - 120 and 240 - 200 ns plus one protection window. With
# the crossing delays of simulation a settings take comes at most 480 ns plus
# one window after the SPI edge, 280 ns plus one window after the register.
SETTINGS_EARLIEST, SETTINGS_LATEST, SETTINGS_SIMULATED = 70.0, 370.0, 280.0
CLEAR_EARLIEST, CLEAR_LATEST = 20.0, 40.0

# Trip bound, last tap sample of the tripping window to the first zero at
# the DAC pins, in tx cycles, and the first tap sample that the gate holds at
# zero, counted from that last sample
TRIP_BOUND = 16
FIRST_GATED = 10

# The link path's samples are zero at the tap from this cycle after the
# tripping window's last sample
LINK_ZERO = 12

# tx raises the snapshot's request 20 cycles after the window's last tap
# sample, and the crossing takes at most 0.5 us. A tx reset from that cycle on
# drops the snapshot, one in the next 0.16 us may drop it.
SNAPSHOT_REQUEST = 20
SNAPSHOT_NS = SNAPSHOT_REQUEST * TX_NS + 500.0
SNAPSHOT_UNSURE = 20

# A trip whose window ends this close to a tx reset stands if its request
# rose, and windows this close to the end of the run may not have reached cfg
RESET_MARGIN = 24
TAIL_MARGIN = 120


@dataclass(frozen=True)
class Settings:
    k: int = 16
    q: int = 8
    level: int = 0xFFFFFFFF
    count: int = 4


RESET_SETTINGS = Settings()


# PATTERNS
def squares(n):
    """Pairs (a, b), a >= b >= 0, with a^2 + b^2 = n and a below 32768."""
    found = []
    a = min(32767, isqrt(n))
    while a >= 0 and 2 * a * a >= n:
        rest = n - a * a
        b = isqrt(rest)
        if b * b == rest:
            found.append((a, b))
        a -= 1
    return found


def variants(n):
    """Every (I, Q) of power exactly n from up to four pairs, with signs and swaps."""
    out = set()
    for a, b in squares(n)[:4]:
        for i, q in ((a, b), (b, a)):
            for si in (1, -1):
                for sq in (1, -1):
                    out.add((si * i, sq * q))
    return sorted(out)


def word(i, q):
    return (int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF)


def power_of(words):
    words = np.asarray(words, np.int64)
    i = (words >> 16) & 0xFFFF
    q = words & 0xFFFF
    i = np.where(i >= 32768, i - 65536, i)
    q = np.where(q >= 32768, q - 65536, q)
    return i * i + q * q


def exact_power(rng, n, count):
    """`count` words of power exactly n."""
    choices = variants(n)
    if not choices:
        raise ValueError(f"{n} is not a sum of two squares")
    return [word(*choices[p]) for p in rng.integers(0, len(choices), count)]


def random_words(rng, amplitude, count):
    """Random I and Q up to `amplitude`, never both zero."""
    i = rng.integers(-amplitude, amplitude + 1, count)
    q = rng.integers(-amplitude, amplitude + 1, count)
    q = np.where((i == 0) & (q == 0), 1, q)
    return [word(a, b) for a, b in zip(i, q)]


# LOG
def decode_words(hex_words):
    """{I, Q} words and frame flags of formatter words written in hex."""
    bits = np.array([int(h, 16) for h in hex_words], np.uint64)
    one = np.uint64(1)
    i = np.zeros(len(bits), np.uint64)
    q = np.zeros(len(bits), np.uint64)
    for k in range(8):
        pair = (bits >> np.uint64(4 * k)) & np.uint64(0xF)
        i |= (pair & one) << np.uint64(8 + k) | ((pair >> one) & one) << np.uint64(k)
        q |= ((pair >> np.uint64(2)) & one) << np.uint64(8 + k) | ((pair >> np.uint64(3)) & one) << np.uint64(k)
    framed = (bits >> np.uint64(32)) == np.uint64(0x51)
    return ((i << np.uint64(16)) | q).astype(np.int64), framed


@dataclass
class Snapshot:
    cycle: int
    time: float
    sequence: int
    mean_a: int
    peak_a: int
    mean_b: int
    peak_b: int
    settings_take: int
    opening: int

    def words(self):
        return (self.sequence, self.mean_a, self.peak_a, self.mean_b, self.peak_b,
                self.settings_take, self.opening)


class PowerLog:
    """log.txt of power_tb.v. Arrays are indexed by tx cycle: the formatter
    word of cycle c holds the tap sample of cycle c - 1."""

    def __init__(self, path):
        self.zero_time = self.end = None
        cycles, words_a, words_b, flags, taps_a, taps_b = [], [], [], [], [], []
        self.snapshots, self.trips, self.clears, self.acknowledges = [], [], [], []
        self.records = []                   # trip record of each T line, {B, A}
        self.writes, self.anchors, self.markers, self.resyncs, self.mutes = [], [], [], [], []
        self.probes, self.take_probes, self.landings, self.unknown = [], [], [], []
        for line in path.read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "D":
                cycles.append(int(fields[1]))
                words_a.append(fields[2])
                words_b.append(fields[3])
                flags.append(fields[4])
                taps_a.append(int(fields[5], 16))
                taps_b.append(int(fields[6], 16))
            elif kind == "Z":
                self.zero_time = float(fields[1])
            elif kind == "Y":
                self.end = int(fields[1])
            elif kind == "P":
                value = int(fields[3], 16)
                parts = [(value >> shift) & mask for shift, mask in
                         ((0, 0xFFFF), (16, 0xFFFFFFFF), (48, 0xFFFFFFFF), (80, 0xFFFFFFFF),
                          (112, 0xFFFFFFFF), (144, 0xFFFF), (160, 0xFFFF))]
                self.snapshots.append(Snapshot(int(fields[1]), float(fields[2]), *parts))
            elif kind == "T":
                self.trips.append((float(fields[2]), int(fields[3]), int(fields[4])))
                self.records.append(int(fields[5], 16))
            elif kind == "C":
                self.clears.append((float(fields[2]), int(fields[3])))
            elif kind == "K":
                self.acknowledges.append((float(fields[2]), int(fields[3])))
            elif kind == "W":
                self.writes.append((float(fields[2]), int(fields[3]), int(fields[4], 16)))
            elif kind == "E":
                self.probes.append((int(fields[1]), int(fields[2])))
            elif kind == "G":
                self.take_probes.append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif kind == "V":
                self.landings.append((int(fields[1]), int(fields[2], 16)))
            elif kind == "N":
                self.anchors.append(int(fields[1]))
            elif kind in ("F", "R"):
                self.markers.append((kind, int(fields[1])))
            elif kind == "S":
                self.resyncs.append(int(fields[1]))
            elif kind == "M":
                self.mutes.append((int(fields[1]), int(fields[2], 16)))
            else:
                self.unknown.append(line)
        if self.zero_time is None or self.end is None:
            raise AssertionError(f"{path}: the timeline did not start or did not end")
        size = self.end + 2
        self.last = size - 2
        self.dac_a = np.zeros(size, np.int64)
        self.dac_b = np.zeros(size, np.int64)
        self.framed = np.ones(size, bool)
        self.flags = np.zeros((size, 7), np.int8)
        self.logged = np.zeros(size, bool)
        self.tap_a = np.zeros(size, np.int64)
        self.tap_b = np.zeros(size, np.int64)
        if cycles:
            index = np.array(cycles)
            self.dac_a[index], framed_a = decode_words(words_a)
            self.dac_b[index], framed_b = decode_words(words_b)
            self.framed[index] = framed_a & framed_b
            self.flags[index] = np.array([[int(ch) for ch in f] for f in flags], np.int8)
            self.logged[index] = True
            self.tap_a[index] = taps_a
            self.tap_b[index] = taps_b
        self.flags[0, 0] = 1
        self.tx_reset = self.flags[:, 0]
        self.mute = self.flags[:, 1]
        self.resync_request = self.flags[:, 2]
        self.gate_closed = self.flags[:, 3]
        self.cause = self.flags[:, 5].astype(int) + 2 * self.flags[:, 4]
        self.request = self.flags[:, 6]

    def time(self, cycle):
        """Time of the tx edge that starts `cycle`, in ns."""
        return self.zero_time + TX_NS * (cycle - 1)

    def resets(self):
        """(first cycle in reset, first cycle out of it, which is C = 0) of every tx reset."""
        pairs, asserted = [], None
        for c in range(0, self.last + 1):
            if self.tx_reset[c] and asserted is None:
                asserted = c
            elif not self.tx_reset[c] and asserted is not None:
                pairs.append((asserted, c))
                asserted = None
        return pairs

    def rises(self, signal):
        s = signal[:self.last + 1].astype(int)
        return [int(c) for c in np.flatnonzero((s[1:] == 1) & (s[:-1] == 0)) + 1]

    def falls(self, signal):
        s = signal[:self.last + 1].astype(int)
        return [int(c) for c in np.flatnonzero((s[1:] == 0) & (s[:-1] == 1)) + 1]

    def setting_writes(self):
        """(time, set held by cfg after it) of every cfg edge with a settings write."""
        held = RESET_SETTINGS
        out = []
        for time, register, value in self.writes:
            held = replace(held, **{("k", "q", "level", "count")[register]: value})
            if out and out[-1][0] == time:
                out[-1] = (time, held)
            else:
                out.append((time, held))
        return out

    def flop_intervals(self):
        """(set time, clear time or None) of cfg's trip flop."""
        out = []
        for time, value, _ in self.trips:
            if value == 1:
                out.append([time, None])
            elif out and out[-1][1] is None:
                out[-1][1] = time
        return [tuple(i) for i in out]


# TAP
def playback_tap(log, words_a, words_b, check):
    """Tap words of every cycle. Each loop plays from address 0 after each
    tx reset, and the cycle of its start is found from the first samples
    that reach the DAC, which must match the loop at one address only."""
    length = len(words_a)
    loop_a = np.array(words_a, np.int64)
    loop_b = np.array(words_b, np.int64)
    tap_a = np.zeros(log.last + 2, np.int64)
    tap_b = np.zeros(log.last + 2, np.int64)
    resets = log.resets()
    starts = []
    for n, (_, release) in enumerate(resets):
        end = resets[n + 1][0] if n + 1 < len(resets) else log.last + 1
        seen = np.flatnonzero((log.dac_a[release + 1:end] != 0) | (log.dac_b[release + 1:end] != 0))
        if not seen.size:
            check.expect(False, f"no playback sample reached the DAC after the reset released in {release}")
            continue
        first = release + 1 + int(seen[0])
        candidates = np.arange(length)
        for i in range(min(400, end - first)):
            if log.dac_a[first + i] == 0 and log.dac_b[first + i] == 0:
                break
            keep = ((loop_a[(candidates + i) % length] == log.dac_a[first + i])
                    & (loop_b[(candidates + i) % length] == log.dac_b[first + i]))
            candidates = candidates[keep]
            if len(candidates) <= 1 and i > 16:
                break
        start = first - 1 - int(candidates[0]) if len(candidates) == 1 else None
        if start is None or start < release or start - length >= release:
            check.expect(False, f"the first playback words after the reset released in {release} match "
                         f"{len(candidates)} loop addresses at cycle {first}")
            continue
        cycles = np.arange(start, end)
        tap_a[start:end] = loop_a[(cycles - start) % length]
        tap_b[start:end] = loop_b[(cycles - start) % length]
        starts.append(start)
    return tap_a, tap_b, starts


# REFERENCE
@dataclass
class Window:
    sequence: int
    mean_a: int
    peak_a: int
    mean_b: int
    peak_b: int
    settings_take: int
    opening: int
    first: int
    last: int
    optional: bool = False
    wild: bool = False                    # readings not known, only the numbers
    dropped: bool = False                 # ended, but the snapshot is lost to a tx reset

    def words(self):
        return (self.sequence, self.mean_a, self.peak_a, self.mean_b, self.peak_b,
                self.settings_take, self.opening)

    def matches(self, snapshot):
        if self.wild:
            mine, theirs = self.words(), snapshot.words()
            return (mine[0], mine[5], mine[6]) == (theirs[0], theirs[5], theirs[6])
        return self.words() == snapshot.words()


@dataclass
class Outcome:
    status: str = "done"              # done, undecided or invalid
    reason: str = ""
    windows: list = field(default_factory=list)
    trips: list = field(default_factory=list)       # (last sample, cause, first sample)
    trip_means: list = field(default_factory=list)  # (A, B), the tripping window's sums >> q
    openings: list = field(default_factory=list)    # (sample, sequence, clear time or None)
    takes: list = field(default_factory=list)       # (sample, sequence, write time, window before)
    choices: list = field(default_factory=list)


class Reference:
    """The meter and the protection as the specification describes them,
    from the tap power of every cycle. A settings take and an opening that
    follows a clear each fall at one of the window starts that the bounds
    allow, and the list of choices picks one, as the reported windows pick
    it for the model."""

    def __init__(self, log, power_a, power_b, horizon=None, uncertain=None):
        self.log = log
        self.uncertain = (np.concatenate([[0], np.cumsum(uncertain)]) if uncertain is not None
                          else np.zeros(len(power_a) + 1, np.int64))
        self.power_a = np.asarray(power_a, np.int64)
        self.power_b = np.asarray(power_b, np.int64)
        self.sum_a = np.concatenate([[0], np.cumsum(self.power_a)])
        self.sum_b = np.concatenate([[0], np.cumsum(self.power_b)])
        self.horizon = min(horizon or log.last, len(self.power_a) - 1)
        self.resets = log.resets()
        self.writes = log.setting_writes()
        self.flops = log.flop_intervals()
        self.requests = log.rises(log.request)

    def sums(self, first, last):
        return (int(self.sum_a[last + 1] - self.sum_a[first]),
                int(self.sum_b[last + 1] - self.sum_b[first]))

    def release_state(self, release, window):
        """(opening cycle, clear time) after a tx reset: the opening is 2^q
        samples after the release unless cfg's trip flop is set at the
        release or within the first window, and then follows its clear."""
        start = self.log.time(release)
        for set_time, clear_time in self.flops:
            if set_time <= start + window * TX_NS and (clear_time is None or clear_time > start):
                return None, clear_time
        return release + window, None

    def clear_after(self, time):
        """Clear time of the first trip flop set after `time`, None if never."""
        for set_time, clear_time in self.flops:
            if set_time >= time:
                return clear_time
        return None

    def run(self, choices):
        out = Outcome(choices=list(choices))
        log = self.log
        pending = list(choices)
        settings = RESET_SETTINGS
        write_index = 0

        for n, (_, release) in enumerate(self.resets):
            following = self.resets[n + 1][0] if n + 1 < len(self.resets) else None
            end = following if following is not None else self.horizon + 1
            margin = RESET_MARGIN if following is not None else TAIL_MARGIN
            origin = release
            sequence, counts, gate_open = 1, [0, 0], False
            settings_take = opening_take = 0
            fixed, free = self.release_state(release, 1 << settings.q)
            write_skip = open_skip = None
            s = release
            while True:
                unit_q = 1 << settings.q
                take_settings = take_open = False
                if (s - origin) % unit_q == 0:
                    time = log.time(s)
                    while (write_index < len(self.writes) and self.writes[write_index][1] == settings
                           and time >= self.writes[write_index][0] + SETTINGS_EARLIEST):
                        write_index += 1
                    if write_index < len(self.writes) and time >= self.writes[write_index][0] + SETTINGS_EARLIEST:
                        if time > self.writes[write_index][0] + SETTINGS_LATEST + unit_q * TX_NS:
                            out.status = "invalid"
                            return out
                        if write_skip is None:
                            if not pending:
                                out.status, out.reason = "undecided", "settings"
                                return out
                            write_skip = pending.pop(0)
                        take_settings = write_skip == 0
                        write_skip -= 1
                    if not gate_open and fixed is not None and s == fixed:
                        take_open = True
                    elif not gate_open and fixed is None and free is not None and time >= free + CLEAR_EARLIEST:
                        if time > free + CLEAR_LATEST + unit_q * TX_NS:
                            out.status = "invalid"
                            return out
                        if open_skip is None:
                            if not pending:
                                out.status, out.reason = "undecided", "opening"
                                return out
                            open_skip = pending.pop(0)
                        take_open = open_skip == 0
                        open_skip -= 1
                if take_settings or take_open:
                    origin = s
                    counts = [0, 0]
                    if take_settings:
                        window = (1 << settings.q) * TX_NS
                        write_time, settings = self.writes[write_index]
                        out.takes.append((s, sequence, write_time, window))
                        settings_take = sequence
                        write_index += 1
                        write_skip = None
                    if take_open:
                        gate_open = True
                        opening_take = sequence
                        out.openings.append((s, sequence, free))
                        fixed = free = open_skip = None
                unit_q, unit_k = 1 << settings.q, 1 << settings.k
                last = s + min(unit_q, unit_k) - 1
                if last >= end - 1:
                    break
                optional = last >= end - margin

                if (last + 1 - origin) % unit_q == 0:
                    first = last + 1 - unit_q
                    sums = self.sums(first, last)
                    for a in range(2):
                        counts[a] = min(15, counts[a] + 1) if sums[a] >= settings.level * unit_q else 0
                    reached = [c >= max(1, settings.count) for c in counts]
                    # a trip this close to a reset stands if its request rose before the reset
                    stands = not optional or any(last + 1 < r <= min(last + TRIP_BOUND, end)
                                                 for r in self.requests)
                    if gate_open and any(reached) and stands:
                        out.trips.append((last, int(reached[0]) | int(reached[1]) << 1, first))
                        out.trip_means.append(tuple((total >> settings.q) & 0xFFFFFFFF for total in sums))
                        gate_open = False
                        free = self.clear_after(log.time(last))
                        fixed = open_skip = None

                if (last + 1 - origin) % unit_k == 0:
                    first = last + 1 - unit_k
                    sums = self.sums(first, last)
                    if following is None:
                        lost, unsure = False, last >= end - TAIL_MARGIN
                    else:
                        lost = end <= last + SNAPSHOT_REQUEST
                        unsure = not lost and end <= last + SNAPSHOT_REQUEST + SNAPSHOT_UNSURE
                    out.windows.append(Window(
                        sequence, sums[0] >> settings.k, int(self.power_a[first:last + 1].max()),
                        sums[1] >> settings.k, int(self.power_b[first:last + 1].max()),
                        settings_take, opening_take, first, last, unsure,
                        self.uncertain[last + 1] != self.uncertain[first], lost))
                    sequence = (sequence + 1) & 0xFFFF
                s = last + 1
        return out


def fmt(words):
    sequence, mean_a, peak_a, mean_b, peak_b, settings_take, opening = words
    return (f"(sequence {sequence}, A mean {mean_a:#x} peak {peak_a:#x}, B mean {mean_b:#x} "
            f"peak {peak_b:#x}, taken {settings_take}, opened {opening})")


def match_windows(reference, observed, partial=False):
    """Pairs the observed snapshots with reference windows in order, where an
    optional window may be absent. With `partial` the reference may end
    first. Returns the pairs, the snapshots matched and the first difference."""
    reference = [w for w in reference if not w.dropped]
    pairs, r = [], 0
    for n, snapshot in enumerate(observed):
        skipped = []
        while r < len(reference) and reference[r].optional and not reference[r].matches(snapshot):
            skipped.append(reference[r])
            r += 1
        passed = "".join(f", after the optional window of cycles {w.first} to {w.last} {fmt(w.words())}"
                         for w in skipped)
        if r >= len(reference):
            if partial:
                return pairs, n, None
            return pairs, n, f"snapshot {n} {fmt(snapshot.words())} has no reference window{passed}"
        if not reference[r].matches(snapshot):
            return pairs, n, (f"snapshot {n} {fmt(snapshot.words())}, reference window of cycles "
                              f"{reference[r].first} to {reference[r].last} {fmt(reference[r].words())}{passed}")
        pairs.append((reference[r], snapshot))
        r += 1
    missing = [w for w in reference[r:] if not w.optional]
    if missing and not partial:
        return pairs, len(observed), (f"{len(missing)} reference windows not reported, the first "
                                      f"{fmt(missing[0].words())} of cycles {missing[0].first} to {missing[0].last}")
    return pairs, len(observed), None


def opening_visible(log, tap_a, tap_b, openings):
    """An opening at s passes tap sample s and no earlier one."""
    for s, _, _ in openings:
        if s + 1 > log.last:
            continue
        for dac, tap in ((log.dac_a, tap_a), (log.dac_b, tap_b)):
            if tap[s] != 0 and dac[s + 1] != tap[s]:
                return False
            if tap[s - 1] != 0 and dac[s] != 0:
                return False
    return True


def solve(reference, observed, tap_a, tap_b, options=8, budget=3000):
    """Every list of choices whose outcome reports the observed snapshots and
    opens where the DAC shows it, and the closest miss otherwise."""
    solutions, best = [], (-1, None, "no outcome")
    stack, runs = [[]], 0
    while stack and runs < budget:
        choices = stack.pop()
        runs += 1
        outcome = reference.run(choices)
        if outcome.status == "invalid":
            continue
        partial = outcome.status == "undecided"
        _, matched, difference = match_windows(outcome.windows, observed, partial)
        if difference is None and not opening_visible(reference.log, tap_a, tap_b, outcome.openings):
            difference = "an opening that the DAC does not show"
        if difference is not None:
            if matched > best[0]:
                best = (matched, outcome, difference)
            continue
        if partial:
            stack.extend(choices + [option] for option in reversed(range(options)))
        else:
            solutions.append(outcome)
    return solutions, best, runs


# CHECKS
def gate_states(log, outcome):
    """Per tap sample: 1 passed, 0 held at zero."""
    state = np.zeros(log.last + 2, np.int8)
    marks = sorted([(s, "open") for s, _, _ in outcome.openings]
                   + [(t, "trip") for t, _, _ in outcome.trips]
                   + [(a, "reset") for a, _ in log.resets()[1:]])
    gate, cursor = False, 0
    for cycle, kind in marks:
        if kind == "open":
            state[cursor:cycle] = gate
            cursor, gate = cycle, True
        elif kind == "trip":
            state[cursor:cycle + FIRST_GATED] = gate
            cursor, gate = cycle + FIRST_GATED, False
        else:
            # the formatter is reset in the cycle the reset asserts
            state[cursor:cycle - 1] = gate
            cursor, gate = max(cursor, cycle - 1), False
    state[cursor:] = gate
    return state


def check_dac(check, log, outcome, tap_a, tap_b, serializer_delay):
    """Formatter words against the tap and the gate, which holds the tap at
    zero from FIRST_GATED cycles after the tripping window's last sample to
    the opening, on both antennas. Returns the first zero cycle of every trip
    and its tap-to-pin figure."""
    state = gate_states(log, outcome)
    cycles = np.arange(2, log.last + 1)
    logged = log.logged[cycles]
    shown = state[cycles - 1]
    for antenna, dac, tap in (("A", log.dac_a, tap_a), ("B", log.dac_b, tap_b)):
        wrong = cycles[logged & (((shown == 1) & (dac[cycles] != tap[cycles - 1]))
                                 | ((shown == 0) & (dac[cycles] != 0)))]
        if wrong.size:
            c = int(wrong[0])
            check.expect(False, f"antenna {antenna}: {wrong.size} formatter words differ, the first in "
                         f"cycle {c}: {dac[c]:#010x}, tap {tap[c - 1]:#010x}, gate "
                         f"{('closed', 'open')[state[c - 1]]}")
    unframed = cycles[logged & ~log.framed[cycles] & (log.tx_reset[cycles] == 0)]
    check.expect(unframed.size == 0, f"{unframed.size} formatter words with wrong frame or clock bits")

    zeros, figures = [], []
    for number, (trip_last, _, _) in enumerate(outcome.trips):
        firsts = []
        for dac, tap in ((log.dac_a, tap_a), (log.dac_b, tap_b)):
            span = range(trip_last + 2, min(trip_last + TRIP_BOUND + 16, log.last + 1))
            check.expect(all(log.logged[c] for c in span), f"trip {number}: the formatter words after "
                         f"{trip_last} are not logged")
            firsts.append(next((c for c in span if dac[c] == 0 and tap[c - 1] != 0), None))
        zeros.append(firsts[0])
        check.expect(firsts[0] is not None and firsts[0] == firsts[1] == trip_last + FIRST_GATED + 1,
                     f"trip {number}: first zero at the formatter in cycle {firsts[0]} on A and {firsts[1]} "
                     f"on B, the tripping window's last tap sample in {trip_last}, so "
                     f"{trip_last + FIRST_GATED + 1} expected")
        if firsts[0] is not None:
            pins = firsts[0] + serializer_delay - trip_last
            figures.append(pins)
            check.expect(pins <= TRIP_BOUND, f"trip {number}: first zero at the pins {pins} tx cycles after "
                         f"the tripping window's last tap sample, bound {TRIP_BOUND}")
    return zeros, figures


def check_tap(check, log, tap_a, tap_b):
    """tx_path's tap words, while the gate is closed as well, against the tap
    that the playback loops or the link path's model give."""
    cycles = np.flatnonzero(log.logged[:log.last + 1])
    for antenna, probe, tap in (("A", log.tap_a, tap_a), ("B", log.tap_b, tap_b)):
        wrong = cycles[probe[cycles] != tap[cycles]]
        check.expect(wrong.size == 0, f"tap {antenna}: {wrong.size} words differ from the expected tap, the "
                     f"first in cycle {wrong[0] if wrong.size else 0}: "
                     f"{probe[wrong[0]] if wrong.size else 0:#010x}, expected {tap[wrong[0]] if wrong.size else 0:#010x}")
    return cycles.size


def check_requests(check, log, outcome):
    """The trip request of every trip, raised once with its cause, held
    until cfg's acknowledge and never repeated."""
    rises, falls = log.rises(log.request), log.falls(log.request)
    sets = [(t, cause) for t, value, cause in log.trips if value == 1]
    records = [record for (_, value, _), record in zip(log.trips, log.records) if value == 1]
    acknowledged = [t for t, value in log.acknowledges if value == 1]
    trips = outcome.trips
    check.expect(len(rises) == len(trips),
                 f"{len(rises)} trip requests for {len(trips)} trips, rising in cycles {rises[:10]}, "
                 f"trips at {[t for t, _, _ in trips][:10]}")
    check.expect(len(sets) == len(trips), f"cfg set its trip flop {len(sets)} times for {len(trips)} trips")
    figures = []
    for number, (trip_last, cause, _) in enumerate(trips[:len(rises)]):
        rise = rises[number]
        figures.append(rise - trip_last)
        check.expect(trip_last + 1 < rise <= trip_last + TRIP_BOUND,
                     f"trip {number}: request rose in cycle {rise}, the tripping window's last tap "
                     f"sample in {trip_last}")
        fall = next((f for f in falls if f > rise), None)
        held = log.cause[rise:fall if fall else log.last + 1]
        check.expect(np.all(held == cause), f"trip {number}: cause {sorted(set(held.tolist()))} while "
                     f"the request is high, expected {cause} (1 A, 2 B, 3 both)")
        if number < len(sets):
            check.expect(sets[number][1] == cause,
                         f"trip {number}: cfg latched cause {sets[number][1]}, expected {cause}")
            means = outcome.trip_means[number]
            seen = (records[number] & 0xFFFFFFFF, records[number] >> 32)
            check.expect(seen == means, f"trip {number}: cfg took the record A {seen[0]:#010x} B {seen[1]:#010x}, "
                         f"the tripping window's means are A {means[0]:#010x} B {means[1]:#010x}")
        acknowledge = next((t for t in acknowledged if t > log.time(rise)), None)
        check.expect(acknowledge is not None, f"trip {number}: no acknowledge after the request of cycle {rise}")
        if fall is None:
            check.expect(False, f"trip {number}: the request of cycle {rise} never fell")
        elif acknowledge is not None:
            check.expect(log.time(fall) > acknowledge, f"trip {number}: request fell in cycle {fall} "
                         f"before the acknowledge rose at {acknowledge:.1f} ns")
    return figures


def check_gate_flag(check, log, outcome, zeros):
    """gate_closed against the gate, with three cycles of slack at each change."""
    closed = np.ones(log.last + 2, bool)
    slack = np.zeros(log.last + 2, bool)
    marks = sorted([(s, False) for s, _, _ in outcome.openings]
                   + [(z if z is not None else t + TRIP_BOUND, True)
                      for (t, _, _), z in zip(outcome.trips, zeros)]
                   + [(a, True) for a, _ in log.resets()[1:]])
    value, cursor = True, 0
    for cycle, closing in marks:
        closed[cursor:cycle] = value
        slack[max(0, cycle - 3):cycle + 4] = True
        cursor, value = cycle, closing
    closed[cursor:] = value
    cycles = np.arange(2, log.last + 1)
    wrong = cycles[~slack[cycles] & log.logged[cycles] & ((log.gate_closed[cycles] == 1) != closed[cycles])]
    check.expect(wrong.size == 0, f"gate_closed differs from the gate in {wrong.size} cycles"
                 + (f", the first {wrong[0]}" if wrong.size else ""))


def check_take_times(check, log, outcome):
    """Every settings take within the bound that the crossing delays of
    simulation give, 280 ns plus one window after the register write."""
    late = [(s, round(log.time(s) - t - window)) for s, _, t, window in outcome.takes
            if log.time(s) - t > SETTINGS_SIMULATED + window]
    check.expect(not late, f"settings takes later than {SETTINGS_SIMULATED:.0f} ns plus one window after "
                 f"the write, (sample, ns beyond the window) {late}")


def check_snapshot_times(check, log, pairs):
    delays = [s.time - log.time(w.last) for w, s in pairs]
    late = [d for d in delays if d > SNAPSHOT_NS]
    check.expect(not late, f"{len(late)} snapshots later than {SNAPSHOT_NS:.0f} ns after their window's "
                 f"last tap sample, the latest {max(late) if late else 0:.0f} ns")
    return (min(delays), max(delays)) if delays else (0.0, 0.0)


def check_probe(check, log, outcome):
    """tx's probe of every window end names the last tap sample and the
    number of each reported window, and of no other, and its take probe
    names the first sample of each take and its kind."""
    ends = {w.last: w for w in outcome.windows}
    wrong = [(c, n) for c, n in log.probes if c not in ends or ends[c].sequence != n]
    seen = {c for c, _ in log.probes}
    absent = [w for w in outcome.windows if w.last < log.last - TAIL_MARGIN and w.last not in seen]
    check.expect(not wrong, f"{len(wrong)} window-end probes at no reference window end or with another "
                 f"number, the first (cycle, sequence) {wrong[0] if wrong else ()}")
    check.expect(not absent, f"{len(absent)} reference windows without a window-end probe, the first "
                 f"ending in {absent[0].last if absent else 0}")
    takes = {}
    for s, _, _, _ in outcome.takes:
        takes[s] = (1, takes.get(s, (0, 0))[1])
    for s, _, _ in outcome.openings:
        takes[s] = (takes.get(s, (0, 0))[0], 1)
    probed = {c: (settings, opening) for c, settings, opening in log.take_probes if c <= log.last}
    horizon = log.last - TAIL_MARGIN
    differ = sorted(c for c in set(takes) | set(probed) if c < horizon and takes.get(c) != probed.get(c))
    check.expect(not differ, f"take probes differ from the reference takes in {len(differ)} cycles, the first "
                 f"{differ[0] if differ else 0}: probe (settings, opening) {probed.get(differ[0]) if differ else ()}, "
                 f"reference {takes.get(differ[0]) if differ else ()}")
    return len(log.probes), len(log.take_probes)


def bound_figures(log, outcome):
    """Delays of the settings takes and the openings after a clear from their
    cfg flop, in ns."""
    settings = [(log.time(s) - t, window) for s, _, t, window in outcome.takes]
    openings = [log.time(s) - t for s, _, t in outcome.openings if t is not None]
    return settings, openings


# RUN
@dataclass
class Scenario:
    name: str
    cycles: int
    events: list
    playback: tuple = None                # (words A, words B)
    buffer: list = None                   # buffer lines of the link path
    configs: list = None
    plusargs: dict = field(default_factory=dict)


def playback_events(words_a, start=0):
    length = len(words_a)
    return [(start, LENGTH_A, length), (start, LENGTH_B, length), (start, PLAYBACK, 3)]


def settings_events(cycle, settings):
    return [(cycle, POWER_WINDOW, settings.k), (cycle, OVERPOWER_WINDOW, settings.q),
            (cycle, OVERPOWER_LEVEL, settings.level), (cycle, OVERPOWER_COUNT, settings.count)]


class Runner:
    def __init__(self, harness):
        self.harness = harness
        self.binary = None

    def build(self):
        h = self.harness
        work = h.BUILD / "power"
        work.mkdir(parents=True, exist_ok=True)
        sources = [h.source(path, h.OVERRIDE) for path in h.RTL] + ["tests/unit/tx/power_tb.v"]
        binary = work / "power_sim"
        command = ["verilator", "--binary", "--timing", "-O3", "--top-module", "power_tb", "-j", "2",
                   "-Mdir", str(work / "obj"), "-o", str(binary), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY", "-Wno-ZERODLY", "-Irtl", "-Irtl/generated",
                   *sources]
        digest = hashlib.sha256(" ".join(command).encode()
                                + b"".join((h.ROOT / path).read_bytes() for path in sources)).hexdigest()
        stamp = work / "build.sha256"
        if not (binary.exists() and stamp.exists() and stamp.read_text() == digest):
            done = subprocess.run(command, cwd=h.ROOT, capture_output=True, text=True)
            (work / "build.log").write_text(done.stdout + done.stderr)
            if done.returncode != 0 or not binary.exists():
                raise RuntimeError(f"verilator build of power_tb failed, see {work / 'build.log'}")
            stamp.write_text(digest)
        self.binary = binary

    def simulate(self, scenario):
        if self.binary is None:
            self.build()
        work = self.harness.BUILD / scenario.name
        work.mkdir(parents=True, exist_ok=True)
        arguments = [f"+cycles={scenario.cycles}"]
        if scenario.playback:
            words_a, words_b = scenario.playback
            (work / "playback_a.hex").write_text("".join("%08x\n" % w for w in words_a))
            (work / "playback_b.hex").write_text("".join("%08x\n" % w for w in words_b))
            arguments.append(f"+playback={len(words_a)}")
        if scenario.buffer:
            (work / "buffer.hex").write_text("\n".join(scenario.buffer) + "\n")
            (work / "configs.hex").write_text("".join("%0280x\n" % c for c in scenario.configs))
            arguments.append(f"+indices={len(scenario.buffer)}")
        (work / "events.txt").write_text("".join("%d %d %x\n" % e for e in
                                                 sorted(scenario.events, key=lambda e: e[0])))
        arguments += [f"+{key}={value}" for key, value in scenario.plusargs.items()]
        for stale in ("log.txt",):
            (work / stale).unlink(missing_ok=True)
        result = subprocess.run([str(self.binary), *arguments], cwd=work, capture_output=True,
                                text=True, timeout=self.harness.TIME_LIMIT)
        (work / "sim.txt").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or "FAIL" in result.stdout:
            raise AssertionError(f"simulation failed, see {work / 'sim.txt'}")
        return PowerLog(work / "log.txt")


# CASES
LEVEL = 0x123456C5                        # a sum of two squares, as is LEVEL - 1
QUIET = 3000                              # amplitude of the quiet samples, far below LEVEL


def sections(rng, layout):
    """Loop words of both antennas from (length, kind A, kind B), each kind
    quiet (random, low), under (power LEVEL - 1), loud (power LEVEL) or full
    (I = Q = -32768)."""
    out = ([], [])
    for length, *kinds in layout:
        for antenna, kind in enumerate(kinds):
            if kind == "quiet":
                out[antenna].extend(random_words(rng, QUIET, length))
            elif kind == "under":
                out[antenna].extend(exact_power(rng, LEVEL - 1, length))
            elif kind == "loud":
                out[antenna].extend(exact_power(rng, LEVEL, length))
            elif kind == "full":
                out[antenna].extend([word(-32768, -32768)] * length)
            else:
                raise ValueError(kind)
    return out


def section_starts(layout):
    starts, at = [], 0
    for length, *kinds in layout:
        starts.append((at, length, tuple(kinds)))
        at += length
    return starts


class Findings:
    """A checker of one candidate outcome, kept until one is chosen."""

    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)


def check_all(check, log, outcome, tap_a, tap_b, harness):
    pairs, _, _ = match_windows(outcome.windows, log.snapshots)
    check_tap(check, log, tap_a, tap_b)
    zeros, pins = check_dac(check, log, outcome, tap_a, tap_b, harness.SERIALIZER_DELAY)
    requests = check_requests(check, log, outcome)
    check_gate_flag(check, log, outcome, zeros)
    delays = check_snapshot_times(check, log, pairs)
    check_take_times(check, log, outcome)
    probes = check_probe(check, log, outcome)
    return pairs, pins, requests, delays, probes


def evaluate(check, runner, log, tap_a, tap_b, harness, uncertain=None):
    """Runs the reference against the log and checks the outcomes that give
    the snapshots. Where the snapshots leave a take's cycle open, every
    outcome that gives them is an allowed one, and the first that passes
    every check is kept. Prints the figures and returns the outcome, or None."""
    check.expect(not log.unknown, f"unparsed log lines: {log.unknown[:3]}")
    reference = Reference(log, power_of(tap_a), power_of(tap_b), uncertain=uncertain)
    solutions, (matched, closest, difference), runs = solve(reference, log.snapshots, tap_a, tap_b)
    if not solutions:
        check.expect(False, f"no take and opening cycles within the bounds give the {len(log.snapshots)} "
                     f"snapshots ({runs} tried); the closest matched {matched}: {difference}")
        if closest is not None:
            print(f"    closest outcome: takes {[(s, n) for s, n, _, _ in closest.takes]}, openings "
                  f"{[(s, n) for s, n, _ in closest.openings]}, trips {[(t, c) for t, c, _ in closest.trips]}")
        return None
    distinct = {}
    for outcome in solutions:
        distinct.setdefault((tuple(o[:2] for o in outcome.takes), tuple(o[:2] for o in outcome.openings),
                             tuple(outcome.trips)), outcome)
    chosen = None
    for outcome in distinct.values():
        findings = Findings()
        figures = check_all(findings, log, outcome, tap_a, tap_b, harness)
        if chosen is None or (chosen[1].failures and not findings.failures):
            chosen = (outcome, findings, figures)
    outcome, findings, (pairs, pins, requests, delays, probes) = chosen
    for failure in findings.failures:
        check.expect(False, failure)
    if len(distinct) > 1:
        print(f"    {len(distinct)} outcomes give the snapshots, "
              f"{'one passes' if not findings.failures else 'none passes'} every check")
    settings, openings = bound_figures(log, outcome)
    print(f"    {len(pairs)} windows bit-exact, {len(outcome.takes)} settings takes "
          f"(ns after the write, window ns) {[(round(x), round(w)) for x, w in settings]}, "
          f"{len(outcome.openings)} openings (ns after a clear {[round(x) for x in openings]}), {len(outcome.trips)} trips")
    if outcome.trips:
        print(f"    trips: causes {[c for _, c, _ in outcome.trips]}, first zero at the pins "
              f"{pins} tx cycles and request {requests} cycles after the last tap sample")
    print(f"    snapshots {delays[0]:.0f} to {delays[1]:.0f} ns after the window's last tap sample, "
          f"{probes[0]} window-end and {probes[1]} take probes")
    return outcome


def meter_pattern(seed):
    """A: 512 samples at I = Q = -32768, then power rising over 588. B:
    power rising over 550 samples and falling over 550, with one sample of
    0x7FFF0001. Every ramp is longer than two windows of 256, so some window
    has its peak at its last sample on each antenna and some at its first on
    B. The loop is no power of two, so a window's readings depend on where
    it starts."""
    rng = np.random.default_rng(seed)
    ramp_a = np.linspace(3000, 23000, 588).astype(int)
    words_a = [word(-32768, -32768)] * 512 + [word(-i, q) for i, q in zip(ramp_a, rng.integers(-99, 100, 588))]
    ramp_b = np.linspace(2000, 9000, 550).astype(int)
    wobble = rng.integers(-50, 51, 1100)
    words_b = [word(i, q) for i, q in zip(np.concatenate([ramp_b, ramp_b[::-1]]), wobble)]
    words_b[700] = word(32767, -32768)
    return words_a, words_b


def case_power_meter(harness, runner):
    """Meter at k = 8 for more than 256 windows, a full-scale corner on A and
    lower power on B, then takes of k = 10, of a level just above
    0x80000000, which never trips, and of 0x80000000, which trips on A."""
    check = harness.Checker("power_meter")
    words_a, words_b = meter_pattern(31)
    events = playback_events(words_a) + [(10, BOARD_OFF, 0)]
    events += settings_events(600, Settings(k=8, q=6))
    events += [(78000, POWER_WINDOW, 10)]
    events += [(83000, OVERPOWER_LEVEL, 0x80000001), (83000, OVERPOWER_COUNT, 1)]
    events += [(86000, OVERPOWER_LEVEL, 0x80000000)]
    log = runner.simulate(Scenario("power_meter", 88000, events, (words_a, words_b)))
    tap_a, tap_b, _ = playback_tap(log, words_a, words_b, check)
    outcome = evaluate(check, runner, log, tap_a, tap_b, harness)
    if outcome is None:
        return check.report()

    release = log.resets()[0][1]
    check.expect(outcome.openings[0][:2] == (release + 256, 1),
                 f"power-up opening {outcome.openings[0][:2]}, expected at C = 256 (cycle {release + 256}) in window 1")
    reference = Reference(log, power_of(tap_a), power_of(tap_b))
    k8 = [w for w in outcome.windows if w.last - w.first == 255]
    check.expect(any(w.mean_a == FULL_SCALE and w.peak_a == FULL_SCALE for w in k8),
                 "no k = 8 window of mean and peak 0x80000000 on A")
    check.expect(any(w.peak_b == 0x7FFF0001 for w in k8), "no k = 8 window with B's peak 0x7FFF0001")
    power_a, power_b = power_of(tap_a), power_of(tap_b)
    last_a = [w for w in k8 if power_a[w.last] == w.peak_a > power_a[w.first:w.last].max()]
    last_b = [w for w in k8 if power_b[w.last] == w.peak_b > power_b[w.first:w.last].max()]
    first_b = [w for w in k8 if power_b[w.first] == w.peak_b > power_b[w.first + 1:w.last + 1].max()]
    check.expect(last_a and last_b and first_b, f"windows with the peak at the last sample alone: "
                 f"{len(last_a)} on A and {len(last_b)} on B, at the first alone on B {len(first_b)}; "
                 f"some of each expected")
    truncated = [w for w in outcome.windows if any(x & ((1 << 8) - 1) for x in reference.sums(w.first, w.last))]
    check.expect(len(truncated) > 100, f"only {len(truncated)} windows whose sums are cut by the shift")
    check.expect(max(s.sequence for s in log.snapshots) > 300, "the sequence number did not pass 300")
    check.expect(len(outcome.takes) == 4, f"four settings takes expected, got {outcome.takes}")
    for s, sequence, _, _ in outcome.takes:
        window = next((w for w in outcome.windows if w.sequence == sequence and w.first >= s), None)
        check.expect(window is not None and window.first == s,
                     f"the take at {s} does not start window {sequence}: {window}")
    cut = [s for s, _, _, _ in outcome.takes
           if not any(w.last == s - 1 for w in outcome.windows)]
    check.expect(len(cut) >= 2, f"only {len(cut)} takes cut a meter window short")
    check.expect([c for _, c, _ in outcome.trips] == [1] and outcome.trips[0][0] > outcome.takes[3][0],
                 f"one trip on A after the take of 0x80000000 expected, got {outcome.trips}")
    print(f"    {len(outcome.windows)} windows, sequence up to {max(s.sequence for s in log.snapshots)}, "
          f"{len(truncated)} with a remainder, {len(cut)} takes cut a window")
    return check.report()


def case_power_long(harness, runner):
    """One window at k = 20 with I = Q = -32768 on A, whose sum is 2^51,
    then at q = 12 a level of 0x80000001, which never trips, and one of
    0x80000000, which trips on A when the 44-bit sum is 2^43."""
    check = harness.Checker("power_long")
    rng = np.random.default_rng(37)
    words_a = [word(-32768, -32768)] * 8192
    words_b = random_words(rng, 32767, 8192)
    events = playback_events(words_a) + [(10, BOARD_OFF, 0)]
    events += settings_events(600, Settings(k=20, q=12))
    later = 1200 + 256 * 4 + (1 << 20) + 400
    events += [(later, OVERPOWER_LEVEL, 0x80000001), (later, OVERPOWER_COUNT, 1)]
    events += [(later + 20000, OVERPOWER_LEVEL, 0x80000000)]
    cycles = later + 32000
    log = runner.simulate(Scenario("power_long", cycles, events, (words_a, words_b),
                                   plusargs={"dac_until": 6000, "dac_from": later - 100}))
    tap_a, tap_b, _ = playback_tap(log, words_a, words_b, check)
    outcome = evaluate(check, runner, log, tap_a, tap_b, harness)
    if outcome is None:
        return check.report()
    long = [w for w in outcome.windows if w.last - w.first == (1 << 20) - 1]
    check.expect(len(long) == 1 and long[0].mean_a == FULL_SCALE and long[0].peak_a == FULL_SCALE,
                 f"one k = 20 window of mean 0x80000000 on A expected, got {[fmt(w.words()) for w in long]}")
    takes = [s for s, _, _, _ in outcome.takes]
    check.expect(len(takes) == 3 and [c for _, c, _ in outcome.trips] == [1]
                 and outcome.trips[0][0] == takes[2] + 4095,
                 f"one trip on A at the end of the first q = 12 window after the take of 0x80000000 "
                 f"expected, takes {takes}, trips {outcome.trips}")
    return check.report()


TRIP_LAYOUT = [
    (1000, "quiet", "quiet"),
    (64, "loud", "quiet"),
    (300, "quiet", "quiet"),
    (64, "quiet", "loud"),
    (300, "quiet", "quiet"),
    (64, "loud", "loud"),
    (300, "quiet", "quiet"),
    (200, "under", "under"),
    (300, "quiet", "quiet"),
    (40, "loud", "quiet"),
    (24, "quiet", "quiet"),
    (40, "loud", "quiet"),
    (300, "quiet", "quiet"),
    (400, "loud", "under"),
    (500, "quiet", "quiet"),
]


def trips_in(outcome, start, layout, loop, first, length):
    """Trips whose tripping window ends in loop address range [first, first + length + 15]."""
    return [(t, c) for t, c, _ in outcome.trips
            if first <= (t - start) % loop < first + length + 16]


def case_power_trip(harness, runner, name="power_trip", clock=None):
    """q = 4 at OVERPOWER_COUNT 1 and then 3: trips on A, on B and on both,
    power of exactly LEVEL over and LEVEL - 1 under, two over windows and an
    under one that restart the count, and a clear while still over that
    trips again after exactly OVERPOWER_COUNT windows. cfg clears every trip
    150 tx cycles after setting its flop."""
    check = harness.Checker(name)
    rng = np.random.default_rng(41)
    words_a, words_b = sections(rng, TRIP_LAYOUT)
    loop = len(words_a)
    events = playback_events(words_a) + [(10, BOARD_OFF, 0), (10, AUTO_CLEAR, 150)]
    events += settings_events(600, Settings(k=8, q=4, level=LEVEL, count=1))
    # the last quiet section of the first loop, which starts 10 to 60 cycles after the release
    events += [(40 + loop - 250, OVERPOWER_COUNT, 3)]
    cycles = 40 + 2 * loop + 100
    log = runner.simulate(Scenario(name, cycles, events, (words_a, words_b), plusargs=clock or {}))
    tap_a, tap_b, starts = playback_tap(log, words_a, words_b, check)
    outcome = evaluate(check, runner, log, tap_a, tap_b, harness)
    if outcome is None or not starts:
        return check.report()

    start = starts[0]
    count_take = outcome.takes[-1][0]
    check.expect(len(outcome.takes) == 2 and (count_take - start) % loop >= loop - 500,
                 f"the count of 3 was taken at loop address {(count_take - start) % loop}, not in the last quiet section")
    layout = section_starts(TRIP_LAYOUT)
    names = {1: "loud A", 3: "loud B", 5: "loud A and B", 7: "under", 9: "two short bursts", 13: "long A"}
    for count, (low, high) in ((1, (outcome.takes[0][0], count_take)), (3, (count_take, cycles))):
        for index, name in names.items():
            at, length, _ = layout[index]
            found = [(t, c) for t, c in trips_in(outcome, start, TRIP_LAYOUT, loop, at, length) if low <= t < high]
            if index == 7 or (index == 9 and count == 3):
                check.expect(not found, f"count {count}, {name}: trips {found}, none expected")
            elif index != 13:
                wanted = {1: 1, 3: 2, 5: 3, 9: 1}[index]
                check.expect([c for _, c in found][:1] == [wanted],
                             f"count {count}, {name}: trips {found}, cause {wanted} expected")
        # the clear while still over: the opening inside the long section
        # trips again after exactly `count` windows
        at, length, _ = layout[13]
        again = []
        for s, _, free in outcome.openings:
            if free is not None and low <= s < high and at <= (s - start) % loop <= at + length - 16 * count:
                following = [t for t, _, _ in outcome.trips if t >= s]
                again.append((s, following[0] if following else None))
        check.expect(bool(again), f"count {count}: no opening while the long section is still over")
        for s, t in again:
            check.expect(t == s + 16 * count - 1, f"count {count}: opening at {s} while over, trip after the "
                         f"window ending in {t}, expected {s + 16 * count - 1}")
    return check.report()


RESET_LAYOUT = [(1000, "quiet", "quiet"), (300, "loud", "quiet"), (748, "quiet", "quiet")]


def case_power_resets(harness, runner):
    """Power-up and a tx reset alone open the gate at C = 2^q, a tx reset
    during a trip keeps the gate closed until the clear, and a trip request
    raised two cycles before a tx reset is held through it, taken by cfg once
    and never raised again."""
    check = harness.Checker("power_resets")
    rng = np.random.default_rng(43)
    words_a, words_b = sections(rng, RESET_LAYOUT)
    events = playback_events(words_a) + [(10, BOARD_OFF, 0), (10, AUTO_CLEAR, 700)]
    events += [(600, POWER_WINDOW, 8), (3000, RESET_ON, 0), (3020, RESET_OFF, 0)]
    events += settings_events(3200, Settings(k=8, q=4, level=LEVEL, count=1))
    events += [(3300, RESET_AFTER, 200 | 20 << 16), (4600, RESET_AFTER, 2 | 40 << 16)]
    cycles = 6300
    log = runner.simulate(Scenario("power_resets", cycles, events, (words_a, words_b)))
    tap_a, tap_b, _ = playback_tap(log, words_a, words_b, check)
    outcome = evaluate(check, runner, log, tap_a, tap_b, harness)
    if outcome is None:
        return check.report()

    resets = log.resets()
    check.expect(len(resets) == 4, f"power-up and three tx resets expected, got {resets}")
    if len(resets) != 4:
        return check.report()
    releases = [r for _, r in resets]
    for n, window in ((0, 256), (1, 256)):
        opening = next((o for o in outcome.openings if o[0] >= releases[n]), None)
        check.expect(opening is not None and opening[0] == releases[n] + window and opening[2] is None,
                     f"reset {n}: opening {opening}, expected at C = {window} (cycle {releases[n] + window})")
    check.expect(len(outcome.trips) >= 2, f"two trips expected, got {outcome.trips}")
    for n in (2, 3):
        asserted, release = resets[n]
        opening = next((o for o in outcome.openings if o[0] >= release), None)
        check.expect(opening is not None and opening[2] is not None,
                     f"reset {n} during a trip: opening {opening}, expected after a clear only")
        closed = log.dac_a[asserted:opening[0] + 1] if opening else log.dac_a[asserted:]
        check.expect(not np.any(closed), f"reset {n} during a trip: nonzero words before the opening")
    asserted = resets[3][0]
    acknowledged = next((t for t, value in log.acknowledges if value == 1 and t > log.time(asserted - 4)), None)
    fall = next((f for f in log.falls(log.request) if f > asserted), None)
    check.expect(log.request[asserted] == 1 and acknowledged is not None and fall is not None
                 and log.time(fall) > acknowledged,
                 f"the request was {log.request[asserted]} when the reset asserted in {asserted} and fell in "
                 f"{fall}, the acknowledge rose at {acknowledged} ns: it must be held until the acknowledge")
    rises = log.rises(log.request)
    check.expect(len(rises) == len(outcome.trips), f"requests rose in {rises} for trips {outcome.trips}")
    print(f"    releases {releases}, openings {[(s, n) for s, n, _ in outcome.openings]}")
    return check.report()


# cfg_clk at exactly five tx cycles. The timeline starts on a cfg edge, so
# cfg's settings handshake lands a word every 30 tx cycles at a phase that the
# cfg clock fixes and the tx release does not move.
LOCKED = {"cfg_half": 20.0, "cfg_start": 1.3}
LANDING_PERIOD = 30


def settings_word(settings):
    """The set as tx_power receives it, {k, q, level, count}."""
    return settings.k << 40 | settings.q << 36 | settings.level << 4 | settings.count


def case_power_take_repeat(harness, runner):
    """A changed set is taken at the first window start two cycles or more
    after it lands, although cfg's repeat of it lands in the cycle that
    decides that window start, and a repeat equal to the set in force that
    lands in such a cycle is never taken. A first run finds the landing
    cycles and the first take, and the second places the change and the grid
    of q = 5 windows on them."""
    check = harness.Checker("power_take_repeat")
    rng = np.random.default_rng(53)
    words_a, words_b = sections(rng, [(1000, "quiet", "quiet")])
    first = Settings(k=8, q=5, level=LEVEL, count=4)
    changed = replace(first, k=9, count=3)
    window = 1 << first.q

    def events(board_off, change=None):
        out = playback_events(words_a) + [(board_off, BOARD_OFF, 0)] + settings_events(600, first)
        if change is not None:
            out += [(change, POWER_WINDOW, changed.k), (change, OVERPOWER_COUNT, changed.count)]
        return out

    # LANDINGS AND THE FIRST TAKE
    trial = runner.simulate(Scenario("power_take_repeat_trial", 1200, events(10), (words_a, words_b),
                                     plusargs=LOCKED))
    landings = [c for c, _ in trial.landings]
    takes = [c for c, settings, _ in trial.take_probes if settings]
    check.expect(len(landings) > 10 and set(np.diff(landings).tolist()) == {LANDING_PERIOD},
                 f"landings in {landings[:8]}, one every {LANDING_PERIOD} cycles expected")
    check.expect(len(takes) == 1, f"one settings take expected in the first run, got {takes}")
    if check.failures:
        return check.report()

    # PLACEMENT
    # A repeat lands 30 cycles after its set, and every window start lies
    # 2^q from the take, so the repeat decides the due window start only
    # when the set lands an odd number of cycles after the take. A release
    # one cycle later moves the take and leaves the landings.
    shift = 1 - (landings[0] - takes[0]) % 2
    origin = takes[0] + shift
    phase = landings[0] % LANDING_PERIOD
    arrival = next((c for c in range(origin + 2 * window, origin + 40 * window)
                    if c % LANDING_PERIOD == phase and (c + LANDING_PERIOD + 1 - origin) % window == 0), None)
    check.expect(arrival is not None, f"no landing after the take in {origin} has its repeat in the cycle "
                 f"before a window start")
    if arrival is None:
        return check.report()
    due = arrival + LANDING_PERIOD + 1
    # Written two cycles after the landing before, so cfg's register changes
    # after that word's request loaded it and well ahead of the next request
    change = arrival - LANDING_PERIOD + 2
    cycles = due + 16 * LANDING_PERIOD + 600

    log = runner.simulate(Scenario("power_take_repeat", cycles, events(10 + shift, change),
                                   (words_a, words_b), plusargs=LOCKED))
    tap_a, tap_b, _ = playback_tap(log, words_a, words_b, check)
    outcome = evaluate(check, runner, log, tap_a, tap_b, harness)

    # THE CHANGED SET
    landed = dict(log.landings)
    old, new = settings_word(first), settings_word(changed)
    check.expect(all((c - phase) % LANDING_PERIOD == 0 for c in landed),
                 f"landings off the first run's phase: {[c for c in landed if (c - phase) % LANDING_PERIOD][:5]}")
    first_new = next((c for c, value in log.landings if value == new), None)
    check.expect(first_new == arrival, f"the changed set landed first in cycle {first_new}, placed in {arrival}")
    check.expect(landed.get(due - 1) == new, f"no repeat of the changed set landed in cycle {due - 1}, "
                 f"which decides the window start {due}: landings {sorted(c for c in landed if abs(c - due) < 40)}")
    settings_takes = [c for c, settings, _ in log.take_probes if settings]
    check.expect(settings_takes == [origin, due],
                 f"settings takes in {settings_takes}, expected the first set's in {origin} and the changed "
                 f"set's in {due}, the first window start two cycles or more after it landed in {arrival}")

    # REPEATS OF THE SET IN FORCE AT A WINDOW START
    deciding = [c for c, value in log.landings
                if (origin <= c < arrival and value == old and (c + 1 - origin) % window == 0)
                or (c >= due and value == new and (c + 1 - due) % window == 0)]
    check.expect(any(c >= due for c in deciding), "no repeat of the changed set landed in a cycle that "
                 "decides a window start after its take")
    taken = [c + 1 for c in deciding if any(t == c + 1 for t in settings_takes)]
    check.expect(not taken, f"repeats of the set in force taken at the window starts {taken}")
    if outcome is not None:
        check.expect(len(outcome.takes) == 2 and outcome.takes[-1][0] == due,
                     f"the reference placed the takes in {[s for s, _, _, _ in outcome.takes]}")
    print(f"    landings every {LANDING_PERIOD} cycles from {landings[0]}, release moved by {shift}, "
          f"changed set landed in {arrival} and again in {due - 1}, taken in {settings_takes[1:]}, "
          f"repeats of the set in force in the deciding cycles {deciding}")
    return check.report()


def gray_decode(value):
    out = 0
    while value:
        out ^= value
        value >>= 1
    return out


def link_tap(log, dac, harness, trips=None):
    """Tap words of the link path: DAC sample m of each anchored acquisition
    in the cycle before the formatter holds it, up to the trip that mutes
    it. The tap is zero from LINK_ZERO cycles after the tripping window's
    last sample, or without the trips from the cycle after the mute flag
    rises (the formatter shows a mute MUTE_TO_FORMATTER cycles after the
    flag), and then the cycles around it are returned as not known."""
    size = log.last + 2
    tap_a = np.zeros(size, np.int64)
    tap_b = np.zeros(size, np.int64)
    uncertain = np.zeros(size, np.int64)
    first_markers = [c for kind, c in log.markers if kind == "F"]
    anchored = [f for f in first_markers if any(n == f + 4 for n in log.anchors)]
    count = dac.shape[2]
    words = [(dac[a, 0].astype(np.int64) & 0xFFFF) << 16 | (dac[a, 1].astype(np.int64) & 0xFFFF) for a in range(2)]
    mutes = log.rises(log.mute)
    for f in anchored:
        start = f + harness.DAC_OFFSET
        if trips is None:
            stop = next((m for m in mutes if m > start), size - 1) + harness.MUTE_TO_FORMATTER - 1
            uncertain[max(0, stop - 4):stop + 4] = 1
        else:
            stop = next((t + LINK_ZERO for t, _, _ in trips if t > start), size - 1)
        stop = min(stop, start - 1 + count, size)
        cycles = np.arange(start - 1, stop)
        tap_a[cycles] = words[0][cycles - start + 1]
        tap_b[cycles] = words[1][cycles - start + 1]
    return tap_a, tap_b, uncertain, anchored


def case_power_link(harness, runner):
    """A trip on the link path's carriers mutes it and counts one mute, a
    marker during the trip is acknowledged without an anchor, and the
    opening requests a resync, after which the link path restarts bit-exact
    at L0. The power-up opening requests no resync of its own."""
    check = harness.Checker("power_link")
    indices = 2000
    lines, dac = harness.steady_buffer(47, indices)
    words = (dac[0, 0].astype(np.int64) ** 2 + dac[0, 1].astype(np.int64) ** 2)[400:2 * indices - 64]
    level = int(np.percentile(words.reshape(-1, 16).mean(axis=1), 90))
    events = [(10, BOARD_OFF, 0), (12, HEARTBEAT, 1), (10, AUTO_CLEAR, 2200)]
    events += settings_events(1300, Settings(k=8, q=4, level=level, count=1))
    events += [(2400, OVERPOWER_LEVEL, 0xFFFFFFFF), (2600, MARKER, 0)]
    cycles = 6800
    base = harness.pack(harness.BASE, (0, 0), harness.ramp_word(harness.BASE, harness.duc.OFF, 0), 0)
    log = runner.simulate(Scenario("power_link", cycles, events, buffer=lines,
                                   configs=[base] + [harness.pack(harness.config())] * 15,
                                   plusargs={"reacquire": harness.REACQUIRE}))
    # The trips found with the mute flag's tap place the tap's zero exactly
    tap_a, tap_b, uncertain, anchored = link_tap(log, dac, harness)
    reference = Reference(log, power_of(tap_a), power_of(tap_b), uncertain=uncertain)
    solutions, _, _ = solve(reference, log.snapshots, tap_a, tap_b)
    trips = solutions[0].trips if solutions else None
    check.expect(bool(solutions), "no outcome gives the snapshots with the tap from the mute flag")
    tap_a, tap_b, _, anchored = link_tap(log, dac, harness, trips)
    outcome = evaluate(check, runner, log, tap_a, tap_b, harness)
    if outcome is None:
        return check.report()

    check.expect(len(outcome.trips) == 1, f"one trip expected, got {outcome.trips}")
    check.expect(len(anchored) == 2, f"two anchored acquisitions expected, got markers {log.markers} "
                 f"and anchors {log.anchors}")
    if len(outcome.trips) != 1 or len(anchored) != 2 or len(outcome.openings) < 2:
        return check.report()
    trip_last = outcome.trips[0][0]
    power_up, opening = outcome.openings[0][0], outcome.openings[1][0]

    mute = next((m for m in log.rises(log.mute) if m > trip_last), None)
    check.expect(mute is not None and trip_last + FIRST_GATED <= mute <= trip_last + LINK_ZERO,
                 f"mute flag rose in cycle {mute}, the tripping window's last tap sample in {trip_last}")
    counts = [(c, gray_decode(v)) for c, v in log.mutes]
    check.expect([n for _, n in counts] == [1] and trip_last < counts[0][0] <= trip_last + 40,
                 f"MUTES steps {counts}, one step at the trip in {trip_last} expected")
    during = [n for n in log.anchors if trip_last < n < opening]
    markers = [c for kind, c in log.markers if kind == "F" and trip_last < c < opening]
    check.expect(markers and not during, f"markers {markers} and anchors {during} during the trip, "
                 f"a marker without an anchor expected")
    resyncs = log.rises(log.resync_request)
    near_opening = [r for r in resyncs if opening - 2 <= r <= opening + 8]
    check.expect(len(near_opening) == 1, f"resync requests in {resyncs}, one within 8 cycles of the "
                 f"opening at {opening} expected")
    near_power_up = [r for r in resyncs if power_up - 2 <= r <= power_up + 40]
    check.expect(not near_power_up, f"resync requests {near_power_up} at the power-up opening in {power_up}")
    before_trip = [r for r in resyncs if r < trip_last]
    check.expect(len(before_trip) == 1, f"resync requests {before_trip} before the trip, the reset's own only")
    restart = anchored[1] + harness.DAC_OFFSET
    check.expect(anchored[1] > opening and np.any(tap_a[restart:cycles] != 0),
                 f"restart at {restart} after the opening at {opening} expected")
    print(f"    level {level:#x}, trip at {trip_last}, mute in {mute}, opening {opening}, resyncs {resyncs}, "
          f"restart at DAC sample 0 in cycle {restart}")
    return check.report()


# cfg_clk slower by 1 in 2,000 and started at another phase, so the writes
# and clears meet tx at phases that move through the run
DRIFT = {"cfg_half": 20.01, "cfg_start": 13.7}


def register(harness):
    runner = Runner(harness)
    cases = {
        "power_meter": case_power_meter,
        "power_long": case_power_long,
        "power_trip": case_power_trip,
        "power_trip_drift": lambda h, r: case_power_trip(h, r, "power_trip_drift", DRIFT),
        "power_resets": case_power_resets,
        "power_take_repeat": case_power_take_repeat,
        "power_link": case_power_link,
    }
    return {name: (lambda function: lambda: function(harness, runner))(function)
            for name, function in cases.items()}
