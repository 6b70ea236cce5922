import numpy as np

from model import arith, duc, power

FAST = power.Settings(k=8, q=4, level=100_000_000, count=2)


def quiet(count):
    return np.zeros((2, count), np.int16), np.zeros((2, count), np.int16)


def test_release_opens_at_the_first_window_start():
    i, q = quiet(3000)
    meter = power.run(0, i, q, [power.Reset(0, board=True)], [power.Take(256, opening=True)])

    assert meter.errors == []
    assert meter.closed_spans() == [(0, 256)]
    assert meter.dropped == [power.Dropped("meter", 0, 256, "take", 1)]
    assert meter.takes[0].sequence == 1 and len(meter.windows) == 0


def test_windows_count_from_the_opening():
    i, q = quiet(3000)
    i[1] = 3
    meter = power.run(0, i, q, [power.Reset(0)], [power.Take(16, opening=True)], settings=FAST)

    assert meter.errors == []
    assert list(meter.windows.sequence[:3]) == [1, 2, 3]
    assert list(meter.windows.end[:2]) == [16 + 255, 16 + 511]
    assert list(meter.windows.mean[:, 0]) == [0, 9] and list(meter.windows.opening_taken[:2]) == [1, 1]


def test_step_trips_and_clear_reopens():
    i, q = quiet(4000)
    i[0, 1000:2000] = 20000
    takes = [power.Take(16, opening=True), power.Take(2512, opening=True)]
    meter = power.run(0, i, q, [power.Reset(0)], takes, clears=[2400], settings=FAST)

    assert meter.errors == []
    trip, = meter.trips
    assert (trip.cycle, trip.cause) == (1023, power.CAUSE_A)
    assert meter.closed_spans() == [(0, 16), (1023 + power.GATE_DELAY, 2512)]
    gated_i, _ = meter.gated(i, q)
    assert gated_i[0, 1032] == 20000 and gated_i[0, 1033] == 0

    acquisition = duc.Acquisition(anchor=0, anchor_time=0, frame_length=256, offset=0, end=None,
                                  cause="", restart_config=duc.OFF, commits=[],
                                  dac_i=np.zeros((2, 2000), np.int16), dac_q=np.zeros((2, 2000), np.int16),
                                  state=np.zeros(2000, np.uint8), mute_window=None)
    power.mute_acquisition(acquisition, 100, trip)
    assert acquisition.mute_window == (1023 + power.LINK_MUTE_EARLIEST - 100, 1023 + power.LINK_MUTE_LATEST - 100)
    assert np.all(acquisition.state[acquisition.mute_window[1]:] == duc.MUTED)


def test_opening_without_clear_and_off_grid_take_are_errors():
    i, q = quiet(4000)
    i[0, 1000:2000] = 20000
    takes = [power.Take(16, opening=True), power.Take(2512, opening=True),
             power.Take(3001, settings=power.RESET_SETTINGS)]
    meter = power.run(0, i, q, [power.Reset(0)], takes, settings=FAST)

    assert len(meter.errors) == 2
    assert "no clear" in meter.errors[0] and "not at a window start" in meter.errors[1]


def test_tone_mean_within_closed_form():
    amplitude = 12000.7
    phase = 2 * np.pi * 0.0123 * np.arange(1 << 12)
    i = np.tile(np.round(amplitude * np.cos(phase)).astype(np.int16), (2, 1))
    q = np.tile(np.round(amplitude * np.sin(phase)).astype(np.int16), (2, 1))
    meter = power.run(0, i, q, [power.Reset(0)], [power.Take(0, settings=power.Settings(k=8))])

    figure = power.tone_power(amplitude)
    assert len(meter.windows) == 16
    assert all(figure.contains(int(mean)) for mean in meter.windows.mean.ravel())


def test_slot_tone_within_closed_form():
    coefficients = arith.load_coefficients()
    sample, gain, frequency = (9000, -14000), 0x6000, 700_000_000
    figure = power.slot_tone_power(sample, gain, frequency, coefficients)

    # The slot's filters pass a constant exactly, so the chain starts at the gain
    count = 1 << 11
    gained = arith.apply_gain(np.array([[sample[0]], [sample[1]]]).repeat(count, 1), arith.effective_gain(gain))
    rotated = arith.cordic_rotate(gained[0], gained[1], arith.nco_accumulator(0, frequency, np.arange(count)))
    tap = arith.final_half_band(np.stack(rotated), coefficients.fhb)[:, 100:100 + (1 << 10)]
    means = (tap[0] ** 2 + tap[1] ** 2).reshape(-1, 1 << 8).sum(axis=1) >> 8
    assert all(figure.contains(int(mean)) for mean in means)
