import numpy as np
import pytest

from model import power

RESET = (16, 8, 0xFFFFFFFF, 4)          # k, q, OVERPOWER_LEVEL, OVERPOWER_COUNT after the board reset
COUNT_STOP = 15
GATE_TO_PINS = 3                        # first gated tap sample to the DAC pins, in the trip bound's table
TRIP_PINS = 13                          # last tap sample of the window to the first zero at the pins
TRIP_BOUND = 16
FULL = -32768                           # I = Q = -32768 gives p = 2^31


# REFERENCE
# Worked from the specification alone. Events are ("release", cycle, held_from,
# board) and ("take", cycle, settings or None, opening), in time order, the
# first a release at the first cycle.

def reference(first, tap_i, tap_q, events, settings):
    p = tap_i.astype(np.int64) ** 2 + tap_q.astype(np.int64) ** 2
    stream_end = first + p.shape[1]
    k, q, level, count = settings
    windows = {"end": [], "sequence": [], "k": [], "mean": [], "peak": [], "settings_taken": [], "opening_taken": []}
    protection = {"end": [], "mean": [], "over": [], "count": []}
    dropped, trips, takes, closed = [], [], [], []
    sequence = 1
    counts = [0, 0]
    armed = False
    closed_from = None
    last_settings = last_opening = None

    for index, event in enumerate(events):
        start = event[1]
        if event[0] == "release":
            sequence = 1
            counts = [0, 0]
            armed = False
            last_settings = last_opening = None           # left open by the specification after a reset
            if event[3]:
                k, q, level, count = RESET
            if closed_from is None:
                closed_from = ("release", event[2])
        else:
            new, opening = event[2], event[3]
            if new is not None:
                k, q, level, count = new
                last_settings = sequence
            counts = [0, 0]
            takes.append((start, sequence))
            if opening:
                armed = True
                last_opening = sequence
                if closed_from is not None:
                    closed.append((closed_from[0], closed_from[1], start))
                    closed_from = None

        following = events[index + 1] if index + 1 < len(events) else None
        if following is None:
            stop = stream_end
        elif following[0] == "release":
            stop = following[2]
        else:
            stop = following[1]
        cut = "take" if following is not None and following[0] == "take" else "reset"

        # Meter windows
        size = 1 << k
        whole = (stop - start) // size
        block = p[:, start - first:start - first + whole * size].reshape(2, whole, size)
        sums, peaks = block.sum(axis=2), block.max(axis=2, initial=0)
        for w in range(whole):
            windows["end"].append(start + (w + 1) * size - 1)
            windows["sequence"].append(sequence & 0xFFFF)
            windows["k"].append(k)
            windows["mean"].append([int(sums[0, w]) >> k, int(sums[1, w]) >> k])
            windows["peak"].append([int(peaks[0, w]), int(peaks[1, w])])
            windows["settings_taken"].append(last_settings)
            windows["opening_taken"].append(last_opening)
            sequence += 1
        if following is not None and (stop - start) % size:
            dropped.append(("meter", start + whole * size, stop, cut, sequence & 0xFFFF if cut == "take" else None))

        # Protection windows
        size = 1 << q
        whole = (stop - start) // size
        block = p[:, start - first:start - first + whole * size].reshape(2, whole, size)
        means = block.sum(axis=2) >> q
        for w in range(whole):
            end = start + (w + 1) * size - 1
            over = [int(means[0, w]) >= level, int(means[1, w]) >= level]
            reached = []
            for antenna in (0, 1):
                before = counts[antenna]
                counts[antenna] = min(counts[antenna] + 1, COUNT_STOP) if over[antenna] else 0
                if counts[antenna] >= count > before:
                    reached.append(antenna)
            protection["end"].append(end)
            protection["mean"].append([int(means[0, w]), int(means[1, w])])
            protection["over"].append(over)
            protection["count"].append(list(counts))
            if armed and reached:
                trips.append((end, set(reached)))
                armed = False
                closed_from = ("trip", end)
        if following is not None and (stop - start) % size:
            dropped.append(("protection", start + whole * size, stop, cut, None))

    if closed_from is not None:
        closed.append((closed_from[0], closed_from[1], stream_end))
    result = {name: np.array(values, dtype=object if name.endswith("taken") else np.int64)
              for name, values in windows.items()}
    result.update({"protection_" + name: np.array(values, np.int64) for name, values in protection.items()})
    result.update(dropped=dropped, trips=trips, takes=takes, closed=closed)
    return result


# MODEL
def model_run(first, tap_i, tap_q, events, settings, clears=()):
    resets, takes = [], []
    for event in events:
        if event[0] == "release":
            held = None if event[2] == event[1] else event[2]
            resets.append(power.Reset(event[1], start=held, board=event[3]))
        else:
            new = None if event[2] is None else power.Settings(*event[2])
            takes.append(power.Take(event[1], settings=new, opening=event[3]))
    return power.run(first, tap_i, tap_q, resets, takes, list(clears), power.Settings(*settings))


def quiet(count):
    return np.zeros((2, count), np.int16), np.zeros((2, count), np.int16)


def release(cycle, held_from=None, board=False):
    return ("release", cycle, cycle if held_from is None else held_from, board)


def take(cycle, settings=None, opening=False):
    return ("take", cycle, settings, opening)


def cause_of(antennas):
    return (power.CAUSE_A if 0 in antennas else 0) | (power.CAUSE_B if 1 in antennas else 0)


def by_window(readings):
    """Antenna-first readings of the model as one row per window."""
    return np.asarray(readings).reshape(2, -1).T


def compare(meter, expected, tap_i, tap_q):
    """Every reading, protection window, drop, take and trip of the model against the reference."""
    assert meter.errors == []
    windows = meter.windows
    assert len(windows) == len(expected["end"])
    np.testing.assert_array_equal(np.asarray(windows.end), expected["end"])
    np.testing.assert_array_equal(np.asarray(windows.sequence), expected["sequence"])
    np.testing.assert_array_equal(np.asarray(windows.k), expected["k"])
    np.testing.assert_array_equal(by_window(windows.mean), expected["mean"].reshape(-1, 2))
    np.testing.assert_array_equal(by_window(windows.peak), expected["peak"].reshape(-1, 2))
    for name in ("settings_taken", "opening_taken"):
        known = np.array([value is not None for value in expected[name]], bool)
        got = np.asarray(getattr(windows, name))[known]
        np.testing.assert_array_equal(got, expected[name][known].astype(np.int64))

    protection = meter.protection
    np.testing.assert_array_equal(np.asarray(protection.end), expected["protection_end"])
    np.testing.assert_array_equal(by_window(protection.mean),
                                  expected["protection_mean"].reshape(-1, 2))
    np.testing.assert_array_equal(by_window(protection.over),
                                  expected["protection_over"].reshape(-1, 2))
    np.testing.assert_array_equal(by_window(protection.count),
                                  expected["protection_count"].reshape(-1, 2))

    got = sorted((d.start, d.kind, d.stop, d.cause) for d in meter.dropped)
    assert got == sorted((d[1], d[0], d[2], d[3]) for d in expected["dropped"])
    sequences = {(d.start, d.kind): d.sequence for d in meter.dropped}
    for drop in expected["dropped"]:
        if drop[0] == "meter" and drop[3] == "take":
            assert sequences[(drop[1], drop[0])] == drop[4]

    assert [(t.cycle, t.sequence) for t in meter.takes] == expected["takes"]
    assert [(t.cycle, t.cause) for t in meter.trips] == [(c, cause_of(a)) for c, a in expected["trips"]]
    check_gate(meter, expected, tap_i, tap_q)


def check_gate(meter, expected, tap_i, tap_q):
    """Closed from each release to its opening, and from within the trip bound of each trip to the next opening."""
    spans = []
    for first, stop in meter.closed_spans():
        if spans and spans[-1][1] == first:
            spans[-1] = (spans[-1][0], stop)
        else:
            spans.append((first, stop))
    assert len(spans) == len(expected["closed"])
    for (first, stop), (kind, anchor, opening) in zip(spans, expected["closed"]):
        assert stop == opening
        if kind == "release":
            assert first <= anchor
        else:
            assert anchor < first <= anchor + TRIP_PINS - GATE_TO_PINS
    for trip in meter.trips:
        assert trip.pins - trip.cycle == TRIP_PINS <= TRIP_BOUND

    # Zero where the bound leaves the gate surely closed, the tap where it is open
    closed = np.zeros(tap_i.shape[1], bool)
    sure = np.zeros(tap_i.shape[1], bool)
    for (first, stop), (kind, anchor, opening) in zip(spans, expected["closed"]):
        closed[first:stop] = True
        sure[(anchor if kind == "release" else anchor + TRIP_PINS - GATE_TO_PINS):opening] = True
    gated_i, gated_q = meter.gated(tap_i, tap_q)
    assert not np.any(gated_i[:, sure]) and not np.any(gated_q[:, sure])
    np.testing.assert_array_equal(gated_i[:, ~closed], tap_i[:, ~closed])
    np.testing.assert_array_equal(gated_q[:, ~closed], tap_q[:, ~closed])


def fill(tap_i, tap_q, antenna, start, stop, value_i, value_q=0):
    tap_i[antenna, start:stop] = value_i
    tap_q[antenna, start:stop] = value_q


# METER
def test_window_means_peaks_and_truncation():
    settings = (8, 4, 0xFFFFFFFF, 4)
    i, q = quiet(16 + 8 * 256 + 40)
    base = 16
    fill(i, q, 0, base, base + 256, FULL, FULL)                  # every p = 2^31
    i[1, base + 256:base + 511] = 1                               # 255 of p = 1
    i[0, base + 512:base + 768] = 1                               # 256 of p = 1
    i[1, base + 768 + 100], q[1, base + 768 + 100] = FULL, FULL   # one 2^31
    i[0, base + 1024:base + 1280] = 3                             # sum 9 * 256 + 49
    i[0, base + 1024:base + 1031] = 4
    rng = np.random.default_rng(5)
    i[:, base + 1280:] = rng.integers(-32768, 32768, (2, i.shape[1] - base - 1280))
    q[:, base + 1280:] = rng.integers(-32768, 32768, (2, i.shape[1] - base - 1280))
    events = [release(0), take(base, opening=True)]
    meter = model_run(0, i, q, events, settings)

    mean = by_window(meter.windows.mean)
    peak = by_window(meter.windows.peak)
    assert list(mean[0]) == [2 ** 31, 0] and list(peak[0]) == [2 ** 31, 0]
    assert list(mean[1]) == [0, 0] and list(peak[1]) == [0, 1]
    assert list(mean[2]) == [1, 0]
    assert list(mean[3]) == [0, 2 ** 23] and list(peak[3]) == [0, 2 ** 31]
    assert mean[4, 0] == 9 and peak[4, 0] == 16
    compare(meter, reference(0, i, q, events, settings), i, q)


def test_full_scale_window_of_2_to_the_20():
    settings = (20, 12, 0xFFFFFFFF, 4)
    n = (1 << 21) + (1 << 12) + 10
    i = np.full((2, n), FULL, np.int16)
    q = np.full((2, n), FULL, np.int16)
    events = [release(0), take(1 << 12, opening=True)]
    meter = model_run(0, i, q, events, settings)

    assert list(meter.windows.end) == [(1 << 12) + (1 << 20) - 1, (1 << 12) + (1 << 21) - 1]
    assert by_window(meter.windows.mean).tolist() == [[2 ** 31, 2 ** 31]] * 2
    assert by_window(meter.windows.peak).tolist() == [[2 ** 31, 2 ** 31]] * 2
    compare(meter, reference(0, i, q, events, settings), i, q)


def test_sequence_from_one_and_16_bit_wrap():
    settings = (8, 8, 0xFFFFFFFF, 4)
    windows = (1 << 16) + 3
    i, q = quiet(256 + windows * 256 + 100)
    meter = model_run(0, i, q, [release(0), take(256, opening=True)], settings)

    assert meter.errors == []
    sequence = np.asarray(meter.windows.sequence)
    assert len(sequence) == windows + 1
    # The window before the opening is whole, so it is reported as 1.
    assert list(sequence[:3]) == [1, 2, 3]
    assert list(sequence[65533:65538]) == [65534, 65535, 0, 1, 2]
    np.testing.assert_array_equal(sequence, np.arange(1, windows + 2) & 0xFFFF)


# TAKES
def test_dropped_window_and_count_restart_at_a_settings_take():
    settings = (8, 4, 0xFFFFFFFF, 4)
    cut = 16 + 2 * 256 + 48
    i, q = quiet(cut + 3 * 512 + 77)
    rng = np.random.default_rng(11)
    i[:] = rng.integers(-2000, 2000, i.shape)
    events = [release(0), take(16, opening=True), take(cut, settings=(9, 4, 0xFFFFFFFF, 4))]
    meter = model_run(0, i, q, events, settings)

    assert list(meter.windows.end[:4]) == [16 + 255, 16 + 511, cut + 511, cut + 1023]
    assert list(meter.windows.sequence[:4]) == [1, 2, 3, 4]
    assert list(meter.windows.k[:4]) == [8, 8, 9, 9]
    meter_drops = [d for d in meter.dropped if d.kind == "meter" and d.cause == "take"]
    assert [(d.start, d.stop, d.sequence) for d in meter_drops] == [(0, 16, 1), (16 + 512, cut, 3)]
    assert not [d for d in meter.dropped if d.kind == "protection" and d.cause == "take"]
    assert meter.takes[-1].sequence == 3
    assert list(meter.windows.settings_taken[2:4]) == [3, 3]
    assert list(meter.windows.opening_taken[:4]) == [1, 1, 1, 1]
    count = np.asarray(meter.sample_count)
    assert count[cut] == 0 and count[cut - 1] == cut - 1 - 16 and count[cut + 700] == 700
    compare(meter, reference(0, i, q, events, settings), i, q)


def test_sample_count_wraps_at_2_to_the_20():
    settings = (8, 4, 0xFFFFFFFF, 4)
    i, q = quiet(16 + (1 << 20) + 600)
    events = [release(0), take(16, opening=True)]
    meter = model_run(0, i, q, events, settings)

    count = np.asarray(meter.sample_count)
    assert count[16] == 0 and count[16 + (1 << 20) - 1] == (1 << 20) - 1 and count[16 + (1 << 20)] == 0
    assert np.all(np.diff(np.asarray(meter.windows.end)) == 256)
    compare(meter, reference(0, i, q, events, settings), i, q)


def test_count_restart_and_numbering_at_a_tx_reset():
    settings = (8, 8, 0xFFFFFFFF, 4)
    i, q = quiet(6000)
    i[:] = 5
    events = [release(0), take(256, opening=True), release(3000, held_from=2990), take(3256, opening=True)]
    meter = model_run(0, i, q, events, settings)

    ends = list(meter.windows.end)
    sequence = list(meter.windows.sequence)
    assert ends[:3] == [255, 511, 767]
    assert sequence[ends.index(3255)] == 1 and sequence[ends.index(3511)] == 2
    assert sorted((d.kind, d.start, d.stop, d.cause) for d in meter.dropped) == \
        [("meter", 2816, 2990, "reset"), ("protection", 2816, 2990, "reset")]
    assert meter.takes[-1].sequence == 2
    assert meter.sample_count[3000] == 0 and meter.sample_count[3255] == 255 and meter.sample_count[3256] == 0
    compare(meter, reference(0, i, q, events, settings), i, q)


def test_take_off_the_window_start_is_an_error():
    settings = (8, 4, 0xFFFFFFFF, 4)
    i, q = quiet(4000)
    good = model_run(0, i, q, [release(0), take(16, opening=True), take(16 + 48, settings=(9, 4, 0xFFFFFFFF, 4))],
                     settings)
    assert good.errors == []

    for cycle in (16 + 49, 16 + 47, 16 + 8):
        bad = model_run(0, i, q, [release(0), take(16, opening=True), take(cycle, settings=(9, 4, 0xFFFFFFFF, 4))],
                        settings)
        assert len(bad.errors) >= 1, cycle

    # On the protection grid of the set in force, not of the new one
    bad = model_run(0, i, q, [release(0), take(16, opening=True), take(16 + 48, settings=(9, 6, 0xFFFFFFFF, 4)),
                              take(16 + 48 + 80, settings=(9, 4, 0xFFFFFFFF, 4))], settings)
    assert len(bad.errors) >= 1

    opening_late = model_run(0, i, q, [release(0), take(17, opening=True)], settings)
    assert len(opening_late.errors) >= 1


# PROTECTION
def test_over_counts_saturate_and_reset_at_takes():
    # Count 2 trips at the second over window after the opening. The power
    # stays over behind the closed gate, so the counts run to 15 and stay.
    settings = (8, 4, 1, 2)
    base = 16
    i, q = quiet(base + 60 * 16 + 5)
    fill(i, q, 0, base, base + 25 * 16, 1)
    fill(i, q, 1, base + 16, base + 4 * 16, 1)
    fill(i, q, 1, base + 5 * 16, base + 30 * 16, 1)
    i[1, base + 5 * 16 + 3] = 0                                  # sum 15, mean 0, under
    events = [release(0), take(base, opening=True), take(base + 21 * 16, settings=(8, 4, 1, 3))]
    meter = model_run(0, i, q, events, settings)

    count = by_window(meter.protection.count)
    ends = list(meter.protection.end)
    first = ends.index(base + 15)
    assert list(count[first:first + 25, 0]) == [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15, 15, 15, 15, 15,
                                                15, 1, 2, 3, 4]
    assert list(count[first:first + 8, 1]) == [0, 1, 2, 3, 0, 0, 1, 2]
    assert count[first + 25, 0] == 0
    assert [(t.cycle, t.cause) for t in meter.trips] == [(base + 2 * 16 - 1, power.CAUSE_A)]
    compare(meter, reference(0, i, q, events, settings), i, q)


def test_trip_at_count_windows_with_cause():
    settings = (8, 4, 1 << 30, 3)
    base = 16
    cases = [
        ({0: 2}, [], power.CAUSE_A, base + 5 * 16 - 1),
        ({1: 2}, [], power.CAUSE_B, base + 5 * 16 - 1),
        ({0: 2, 1: 2}, [], power.CAUSE_A | power.CAUSE_B, base + 5 * 16 - 1),
        ({0: 2, 1: 3}, [], power.CAUSE_A, base + 5 * 16 - 1),
        ({0: 2}, [(0, 4)], power.CAUSE_A, base + 8 * 16 - 1),      # an under window restarts the count
    ]
    for starts, unders, cause, cycle in cases:
        i, q = quiet(base + 20 * 16)
        for antenna, window in starts.items():
            fill(i, q, antenna, base + window * 16, base + 20 * 16, -32768)       # p = 2^30, at the level
        for antenna, window in unders:
            i[antenna, base + window * 16 + 7] = -32767
        events = [release(0), take(base, opening=True)]
        meter = model_run(0, i, q, events, settings)
        assert [(t.cycle, t.cause) for t in meter.trips] == [(cycle, cause)], (starts, unders)
        compare(meter, reference(0, i, q, events, settings), i, q)


def samples_for(total):
    """14 equal samples on I and two (I, Q) whose powers add up to total."""
    squares = {x * x + y * y: (x, y) for x in range(80) for y in range(80)}
    for value in range(33, 20, -1):
        rest = total - 14 * value ** 2
        for power_one, pair in squares.items():
            if rest - power_one in squares:
                return value, pair, squares[rest - power_one]
    raise AssertionError(total)


def test_level_edge():
    # A window is over when the sum is at least OVERPOWER_LEVEL * 2^q.
    settings = (8, 4, 1000, 1)
    base = 16
    for delta, trips in ((0, 1), (-1, 0)):
        i, q = quiet(base + 8 * 16)
        value, one, two = samples_for(1000 * 16 + delta)
        i[0, base + 16:base + 30] = value
        i[0, base + 30], q[0, base + 30] = one
        i[0, base + 31], q[0, base + 31] = two
        assert int((i[0].astype(np.int64) ** 2 + q[0].astype(np.int64) ** 2).sum()) == 1000 * 16 + delta
        events = [release(0), take(base, opening=True)]
        meter = model_run(0, i, q, events, settings)
        assert len(meter.trips) == trips, delta
        compare(meter, reference(0, i, q, events, settings), i, q)


def test_no_trip_while_the_gate_is_closed():
    # Over from the release: the window before the opening trips nothing, and
    # the opening returns the count to zero.
    settings = (8, 4, 1, 1)
    i, q = quiet(200)
    i[0, :] = 1
    events = [release(0), take(16, opening=True)]
    meter = model_run(0, i, q, events, settings)
    assert [(t.cycle, t.cause) for t in meter.trips] == [(31, power.CAUSE_A)]
    count = by_window(meter.protection.count)
    assert list(count[:3, 0]) == [1, 1, 2]
    compare(meter, reference(0, i, q, events, settings), i, q)


def test_disabled_level():
    base = 16
    i = np.full((2, base + 40 * 16), FULL, np.int16)
    q = np.full((2, base + 40 * 16), FULL, np.int16)
    for level, trips in ((0xFFFFFFFF, 0), (0x80000001, 0), (0x80000000, 1)):
        settings = (8, 4, level, 1)
        events = [release(0), take(base, opening=True)]
        meter = model_run(0, i, q, events, settings)
        assert len(meter.trips) == trips, hex(level)
        if trips:
            assert (meter.trips[0].cycle, meter.trips[0].cause) == (base + 15, power.CAUSE_A | power.CAUSE_B)
        else:
            assert not np.asarray(meter.protection.over).any()
        compare(meter, reference(0, i, q, events, settings), i, q)


def test_clear_while_still_over_trips_again():
    settings = (8, 4, 1, 2)
    i, q = quiet(2000)
    i[1, 200:] = 1
    opening = 16 + 20 * 16
    events = [release(0), take(16, opening=True), take(opening, opening=True)]
    meter = model_run(0, i, q, events, settings, clears=[opening - 8])
    trip_cycles = [t.cycle for t in meter.trips]
    first_over = 16 + 12 * 16                                     # the window holding sample 200 is under
    assert trip_cycles == [first_over + 2 * 16 - 1, opening + 2 * 16 - 1]
    compare(meter, reference(0, i, q, events, settings), i, q)


def test_board_reset_during_a_trip_opens_without_a_clear():
    settings = (8, 4, 1, 1)
    i, q = quiet(3000)
    i[0, 100:400] = 1
    events = [release(0), take(16, opening=True), release(1000, held_from=990, board=True), take(1256, opening=True)]
    meter = model_run(0, i, q, events, settings)
    assert [t.cycle for t in meter.trips] == [127]
    assert list(meter.protection.q)[-1] == 8
    compare(meter, reference(0, i, q, events, settings), i, q)


def test_tx_reset_during_a_trip_keeps_the_gate_closed():
    settings = (8, 4, 1, 1)
    i, q = quiet(3000)
    i[0, 100:400] = 1
    events = [release(0), take(16, opening=True), release(1000, held_from=990), take(1512, opening=True)]
    meter = model_run(0, i, q, events, settings, clears=[1500])
    trip, = meter.trips
    spans = meter.closed_spans()
    assert spans[-1][1] == 1512 and spans[-1][0] <= trip.cycle + TRIP_PINS - GATE_TO_PINS
    compare(meter, reference(0, i, q, events, settings), i, q)


# GRIDS
def burst_stream(count, seed, level):
    rng = np.random.default_rng(seed)
    i = rng.integers(-3000, 3000, (2, count)).astype(np.int16)
    q = rng.integers(-3000, 3000, (2, count)).astype(np.int16)
    for _ in range(count // 700):
        antenna = int(rng.integers(0, 2))
        start = int(rng.integers(0, count - 1))
        length = int(rng.integers(8, 3000))
        amplitude = int(rng.integers(int(np.sqrt(level)) - 200, 32767))
        i[antenna, start:start + length] = amplitude
        q[antenna, start:start + length] = rng.integers(-300, 300, min(length, count - start))
    return i, q


@pytest.mark.parametrize("k, q", [(8, 10), (8, 12), (9, 4), (12, 5), (8, 8)])
def test_grids_against_the_reference(k, q):
    level = 20_000 ** 2
    settings = (k, q, level, 2)
    size = 1 << q
    count = 60 * max(size, 1 << k)
    i, q_rail = burst_stream(count, seed=k * 100 + q, level=level)

    # Openings after each trip, the clear 8 cycles ahead, and settings takes on the grid
    events = [release(0), take(size, opening=True)]
    clears = []
    in_force = settings
    cycle = size
    for attempt in range(40):
        expected = reference(0, i, q_rail, events, settings)
        if not expected["trips"] or expected["trips"][-1][0] < cycle:
            break
        trip_end = expected["trips"][-1][0]
        cycle = (trip_end + 1 + 5 * size) // size * size
        if cycle >= count - size:
            break
        new = None
        if attempt % 3 == 1:
            new = (in_force[0] + 1 if in_force[0] < 20 else 8, in_force[1], level, in_force[3] % 3 + 1)
            in_force = new
        events.append(take(cycle, settings=new, opening=True))
        clears.append(cycle - 8)
    expected = reference(0, i, q_rail, events, settings)
    meter = model_run(0, i, q_rail, events, settings, clears=clears)
    assert len(expected["trips"]) >= 2
    compare(meter, expected, i, q_rail)
    assert any(t.settings_take and t.opening for t in meter.takes)


def test_opening_needs_a_clear_after_the_trip():
    settings = (8, 4, 1, 1)
    i, q = quiet(2000)
    i[0, 100:400] = 1
    events = [release(0), take(16, opening=True), take(1008, opening=True)]
    assert model_run(0, i, q, events, settings, clears=[1000]).errors == []
    assert len(model_run(0, i, q, events, settings, clears=[60]).errors) >= 1
    assert len(model_run(0, i, q, events, settings).errors) >= 1


def test_opening_after_a_release_is_at_the_first_window_start():
    settings = (8, 4, 0xFFFFFFFF, 4)
    i, q = quiet(400)
    assert model_run(0, i, q, [release(0), take(16, opening=True)], settings).errors == []
    assert len(model_run(0, i, q, [release(0), take(32, opening=True)], settings).errors) >= 1


# TRIP RECORD
def test_trip_record_held_and_replaced():
    # Trips at q = 4 and then q = 6, each recording the tripping window's
    # mean of both antennas. The record holds through the clear and a tx
    # reset, a second trip replaces it and the board reset returns it to zero.
    base = 16
    i, q = quiet(1600)
    fill(i, q, 0, base + 32, base + 48, 3000, 4000)          # p = 25,000,000 on A
    fill(i, q, 1, base + 32, base + 48, 1000)                # 1,000,000 on B
    i[1, base + 47] = 2000                                   # B's sum is 16,000,000 + 3,000,000
    fill(i, q, 0, 576, 640, 100)
    fill(i, q, 1, 576, 640, -5000, 5000)                     # 50,000,000 on B
    i[1, 639] = 5001
    settings = (8, 4, 20_000_000, 1)
    events = [release(0), take(base, opening=True), take(512, settings=(8, 6, 20_000_000, 1), opening=True),
              release(1000, held_from=990), release(1400, held_from=1390, board=True)]
    meter = model_run(0, i, q, events, settings, clears=[300])
    first, second = meter.trips
    assert (first.cycle, first.cause, first.mean) == (base + 47, power.CAUSE_A, (25_000_000, (19_000_000) // 16))
    b_sum = 63 * 50_000_000 + 5001 ** 2 + 5000 ** 2
    assert (second.cycle, second.cause, second.mean) == (639, power.CAUSE_B, (10_000, b_sum >> 6))

    assert meter.record(first.decision) == {power.TRIP_MEAN_A: 0, power.TRIP_MEAN_B: 0}
    assert meter.record(first.decision + 1) is None
    held = {power.TRIP_MEAN_A: 25_000_000, power.TRIP_MEAN_B: 19_000_000 // 16}
    assert meter.record(first.decision + power.REQUEST_CYCLES + 1) == held
    assert meter.record(500) == held                         # after the clear at 300
    assert meter.record(second.decision + power.REQUEST_CYCLES + 1)[power.TRIP_MEAN_B] == b_sum >> 6
    assert meter.record(1200)[power.TRIP_MEAN_B] == b_sum >> 6          # after a tx reset
    assert meter.record(1395) == {power.TRIP_MEAN_A: 0, power.TRIP_MEAN_B: 0}


def test_trip_record_full_scale_at_q_12():
    # The largest mean, 2^31 from a 44-bit sum of 2^43, fits the record.
    i, q = quiet(16 + 3 * 4096)
    fill(i, q, 0, 16, 16 + 3 * 4096, FULL, FULL)
    meter = model_run(0, i, q, [release(0), take(16, opening=True)], (8, 12, 0x80000000, 1))
    assert [(t.cycle, t.mean) for t in meter.trips] == [(16 + 4095, (1 << 31, 0))]
