import math
from types import SimpleNamespace

import numpy as np
import pytest

from model import cfr, cfr_pulse

import cfr_reference

P = cfr.Parameters()
SPEC = SimpleNamespace(N=P.generators, L=P.length, W=P.window, NC=P.stages, G=P.guard,
                       EF=P.error_fraction, TAIL=P.tail, LAMBDA=P.offer_latency, D=P.delay)
CENTRE = P.length // 2
ONE = 16384


def impulse_pages():
    """Page 0 a decaying real pulse, page 1 the same turned by 90 degrees."""
    k = np.arange(P.length) - CENTRE
    real = np.round(ONE * np.exp(-np.abs(k) / 6.0) * np.cos(k * 0.7)).astype(np.int64)
    first = np.stack([real, np.zeros_like(real)], axis=1)
    second = np.stack([np.zeros_like(real), real], axis=1)
    second[CENTRE] = (ONE, 0)
    return np.stack([first, second])


def spikes(count, positions, values):
    i = np.zeros(count, np.int64)
    q = np.zeros(count, np.int64)
    for n, (vi, vq) in zip(positions, values):
        i[n], q[n] = vi, vq
    return i, q


def on(threshold, page=0, sample=0):
    return cfr.Take(sample, cfr.Settings(True, threshold, page))


def check_against_reference(i, q, takes, anchors, pages, result):
    def settings_at(n):
        current = cfr.Settings()
        for take in sorted(takes, key=lambda take: take.sample):
            if take.sample <= n:
                current = take.settings
        return current.enable, current.threshold, current.page

    y_i, y_q, allocated, dropped, suppressed = cfr_reference.simulate(
        i.tolist(), q.tolist(), settings_at, anchors, lambda page, n0: pages[page].tolist(), SPEC)
    assert result.i.tolist() == y_i
    assert result.q.tolist() == y_q
    assert result.allocated[:, 0].tolist() == [peak["n0"] for peak in allocated]
    assert result.allocated[:, 1].tolist() == [peak["generator"] for peak in allocated]
    assert [tuple(row) for row in result.allocated[:, 2:4].tolist()] == [peak["e"] for peak in allocated]
    assert result.dropped.tolist() == dropped
    assert result.suppressed.tolist() == suppressed


# CFG-SIDE RULES
def test_threshold_rules():
    assert cfr.gain_inverse(P.stages) == cfr_reference.gain_inverse(P.stages) == 39797
    assert cfr.threshold_squared(32767) == 32767 ** 2 < 1 << 30
    for threshold in (1, 2, 100, 17768, 32767):
        start = cfr.rotation_start(threshold, P)
        gain = math.prod(math.sqrt(1 + 4.0 ** -k) for k in range(P.stages))
        assert abs(start - threshold * 2 ** P.guard / gain) <= 1
    assert cfr.rotation_start(32767, P) < 1 << (P.cordic_width - 3)
    assert cfr.threshold_for(7320, 7.7) == round(7320 * 10 ** (7.7 / 20))
    assert cfr.threshold_for(20000, 7.7) == 32767
    with pytest.raises(ValueError):
        cfr.Settings(True, 0)


def test_error_close_to_exact_and_inside_its_widths():
    rng = np.random.default_rng(5)
    corners = [(-32768, -32768), (-32768, 0), (32767, 32767), (0, -32768), (-1, 32767), (32767, -1)]
    points = corners + [tuple(v) for v in rng.integers(-32768, 32768, (400, 2))]
    for threshold in (1, 17768, 32767):
        widths = []
        for i, q in points:
            if i * i + q * q <= threshold * threshold:
                continue
            e = cfr_reference.peak_error(i, q, threshold, P.stages, P.guard, P.error_fraction,
                                         widths)
            exact = complex(i, q) * (1 - threshold / abs(complex(i, q)))
            assert abs(complex(*e) - exact) <= threshold * 2.0 ** (1 - P.stages) + 2
            assert max(abs(part) for part in e) < 1 << (P.error_width - 1)
            model = cfr.error(np.array([i]), np.array([q]), cfr.rotation_start(threshold, P), P)
            assert (int(model[0][0]), int(model[1][0])) == e
        assert max(abs(value) for value in widths) < 1 << (P.cordic_width - 1)


# DETECTION AND CANCELLATION
def test_isolated_peak_is_cut_to_the_threshold():
    pages = impulse_pages()
    n0 = 600
    i, q = spikes(1200, [n0 - 1, n0, n0 + 1], [(9000, 2000), (18000, 12000), (8000, 9000)])
    threshold = 15000
    result = cfr.run(i, q, [on(threshold)], [], pages, P)
    check_against_reference(i, q, [on(threshold)], [], pages, result)
    assert result.peaks == 1 and result.drops == 0
    assert abs(math.hypot(result.i[n0], result.q[n0]) - threshold) < 4

    # Away from the peak the output is x less e times the pulse, rounded once
    e_i, e_q = result.allocated[0, 2:4]
    for n in (n0 - 5, n0 + 9, n0 + CENTRE - 1):
        c = pages[0, n - n0 + CENTRE, 0]
        assert result.i[n] == i[n] - ((e_i * c + (1 << 13)) >> 14)
        assert result.q[n] == q[n] - ((e_q * c + (1 << 13)) >> 14)
    assert result.i[n0 + CENTRE] == i[n0 + CENTRE] and result.i[n0 - CENTRE - 1] == 0


@pytest.mark.parametrize("threshold", [1, 3, 15000, 32767])
def test_threshold_limits(threshold):
    # |x| equal to T is not above it, one LSB more in q is
    i, q = spikes(800, [200, 500], [(threshold, 0), (threshold, 1)])
    result = cfr.run(i, q, [on(threshold)], [], impulse_pages(), P)
    assert result.allocated[:, 0].tolist() == [500]


@pytest.mark.parametrize("gap", [1, P.window, P.window + 1])
def test_peaks_closer_than_w(gap):
    n0 = 700
    i, q = spikes(1400, [n0, n0 + gap], [(20000, 0), (21000, 0)])
    result = cfr.run(i, q, [on(15000)], [], impulse_pages(), P)
    if gap <= P.window:
        assert result.allocated[:, 0].tolist() == [n0 + gap]
    else:
        assert result.allocated[:, 0].tolist() == [n0, n0 + gap]

    # Equal maxima: the earlier one wins
    i, q = spikes(1400, [n0, n0 + gap], [(20000, 0), (0, 20000)])
    result = cfr.run(i, q, [on(15000)], [], impulse_pages(), P)
    expected = [n0] if gap <= P.window else [n0, n0 + gap]
    assert result.allocated[:, 0].tolist() == expected


def test_burst_takes_every_generator_and_drops_the_rest():
    pages = impulse_pages()
    positions = [300 + 10 * k for k in range(P.generators + 2)] + [300 + P.length, 309 + P.length]
    values = [(20000 + 100 * k, 0) for k in range(len(positions))]
    i, q = spikes(1200, positions, values)
    result = cfr.run(i, q, [on(15000)], [], pages, P)
    check_against_reference(i, q, [on(15000)], [], pages, result)

    # Generator 0 is free again exactly L samples after its peak
    assert result.allocated[:, 1].tolist() == list(range(P.generators)) + [0]
    assert result.allocated[-1, 0] == 300 + P.length
    assert result.dropped.tolist() == positions[P.generators:P.generators + 2] + [309 + P.length]
    assert (result.peaks, result.drops) == (P.generators + 1, 3)


def test_saturation_at_full_scale():
    pages = impulse_pages()
    pages[0, CENTRE + 5] = (-32768, 0)
    pages[0, CENTRE - 5] = (32767, 0)
    n0 = 500
    i, q = spikes(1000, [n0 - 5, n0, n0 + 5], [(-1000, 0), (30000, 0), (2000, 0)])
    result = cfr.run(i, q, [on(10000)], [], pages, P)
    check_against_reference(i, q, [on(10000)], [], pages, result)
    e_i = result.allocated[0, 2]
    assert 19990 < e_i < 20010
    assert result.i[n0 + 5] == 32767 and result.i[n0 - 5] == -32768


def test_take_mid_pulse_keeps_the_page():
    pages = impulse_pages()
    first, second, take = 400, 900, 450
    i, q = spikes(1500, [first, second], [(21000, 3000), (3000, 21000)])
    takes = [on(15000, page=0), on(16000, page=1, sample=take)]
    result = cfr.run(i, q, takes, [], pages, P)
    check_against_reference(i, q, takes, [], pages, result)
    assert result.allocated[:, 4].tolist() == [0, 1]

    # After the take the first pulse still plays page 0, which is real
    e_i, e_q = result.allocated[0, 2:4]
    for n in (take, take + 20, first + CENTRE - 1):
        c = pages[0, n - first + CENTRE, 0]
        assert (result.i[n], result.q[n]) == (-((e_i * c + (1 << 13)) >> 14),
                                              -((e_q * c + (1 << 13)) >> 14))

    # A take that clears enable stops new peaks only
    takes = [on(15000), cfr.Take(take, cfr.Settings(False, 15000))]
    result = cfr.run(i, q, takes, [], pages, P)
    assert result.allocated[:, 0].tolist() == [first]
    i[second] = q[second] = 0
    alone = cfr.run(i, q, [on(15000)], [], pages, P)
    assert np.array_equal(result.i[:second], alone.i[:second])


def test_page_contents_follow_a_load():
    pages = impulse_pages()
    i, q = spikes(1500, [300, 900], [(21000, 0), (21000, 0)])
    written = pages[1].copy()
    loads = [cfr.Load(600, 0, written)]
    result = cfr.run(i, q, [on(15000)], [], pages, P, loads=loads)
    check = cfr.run(i[600:], q[600:], [on(15000)], [], np.stack([written, written]), P)
    assert np.array_equal(result.i[900 - CENTRE:], check.i[300 - CENTRE:])
    assert np.array_equal(result.q[900 - CENTRE:], check.q[300 - CENTRE:])


def test_anchor_rule():
    pages = impulse_pages()
    anchor = 2000
    lam, tail, delay = P.offer_latency, P.tail, P.delay
    positions = [anchor - 100, anchor - lam, anchor + tail - 1, anchor + tail + 30]
    i, q = spikes(3000, positions, [(20000, 1000 * k) for k in range(len(positions))])
    i[anchor - delay - 3:anchor + tail + 3] += 500
    result = cfr.run(i, q, [on(15000)], [anchor], pages, P)
    check_against_reference(i, q, [on(15000)], [anchor], pages, result)

    # Offered before the anchor: allocated and counted; from it to a + TAIL: neither
    assert result.allocated[:, 0].tolist() == [anchor - 100, anchor + tail + 30]
    assert result.suppressed.tolist() == [anchor - lam, anchor + tail - 1]
    assert result.drops == 0

    # The anchor frees every generator
    assert result.allocated[:, 1].tolist() == [0, 0]

    # Output held at zero from a - D_cfr to a + TAIL
    assert not np.any(result.i[anchor - delay:anchor + tail])
    assert result.i[anchor - delay - 1] != 0 and result.i[anchor + tail] != 0

    # Past the hold only the pulse of the peak after the anchor remains
    e_i = result.allocated[1, 2]
    for n in (anchor + tail, anchor + tail + 1):
        c = pages[0, n - (anchor + tail + 30) + CENTRE, 0]
        assert result.i[n] == i[n] - ((e_i * c + (1 << 13)) >> 14)

    # The last peak offered before the anchor and the first at it
    for n0, allocated in ((anchor - lam - 1, True), (anchor - lam, False), (anchor + tail, True)):
        i, q = spikes(3000, [n0], [(20000, 0)])
        result = cfr.run(i, q, [on(15000)], [anchor], pages, P)
        check_against_reference(i, q, [on(15000)], [anchor], pages, result)
        assert result.peaks == int(allocated) and len(result.suppressed) == int(not allocated)


def test_anchor_masks_the_window_before_it():
    # A sample just after an anchor compares only with samples from the anchor on
    short = cfr.Parameters(tail=0)
    anchor = 500
    i, q = spikes(1000, [anchor - 1, anchor + 1], [(25000, 0), (20000, 0)])
    result = cfr.run(i, q, [on(15000)], [anchor], impulse_pages(), short)
    assert result.allocated[:, 0].tolist() == [anchor + 1]


def test_random_stream_against_reference():
    rng = np.random.default_rng(11)
    count = 2500
    noise = rng.normal(size=(2, count + 64)) * 7000
    smooth = np.array([np.convolve(rail, np.hanning(9), "same")[32:32 + count] for rail in noise]) / 2.5
    i, q = np.clip(np.rint(smooth), -32768, 32767).astype(np.int64)
    pages = impulse_pages()
    takes = [on(14000), on(12000, page=1, sample=900), cfr.Take(1700, cfr.Settings(False, 12000))]
    result = cfr.run(i, q, takes, [1300], pages, P)
    assert result.peaks > 10 and result.drops > 0
    check_against_reference(i, q, takes, [1300], pages, result)


def test_disabled_is_the_input():
    rng = np.random.default_rng(3)
    i, q = rng.integers(-32768, 32768, (2, 4000))
    takes = [cfr.Take(0, cfr.Settings(False, 1))]
    result = cfr.run(i, q, takes, [], impulse_pages(), P)
    assert np.array_equal(result.i, i) and np.array_equal(result.q, q)
    assert result.peaks == result.drops == 0

    # With an anchor, everything outside the hold
    result = cfr.run(i, q, takes, [2000], impulse_pages(), P)
    outside = np.ones(4000, bool)
    outside[2000 - P.delay:2000 + P.tail] = False
    assert np.array_equal(result.i[outside], i[outside])
    assert not np.any(result.i[~outside])


# PULSE DESIGN
def plan_of_5_mhz(centres):
    return [cfr_pulse.PlanCarrier(f, 5, 1.0) for f in centres]


def pulse_response(words, frequencies):
    c = (words[:, 0] + 1j * words[:, 1]) / ONE
    m = np.arange(len(c)) - len(c) // 2
    return np.abs(np.exp(-2j * np.pi * np.outer(frequencies, m) / cfr_pulse.SAMPLE_RATE) @ c)


def test_pulse_centre_is_one_and_design_is_repeatable():
    plan = [cfr_pulse.PlanCarrier(-12e6, 20, 2.0), cfr_pulse.PlanCarrier(12e6, 10, 1.0)]
    words = cfr_pulse.design(plan, P.length)
    assert words.shape == (P.length, 2)
    assert tuple(words[CENTRE]) == (ONE, 0)
    assert np.array_equal(words, cfr_pulse.design(plan, P.length))


def test_5_mhz_component_is_narrowed_only_beside_an_empty_channel():
    plan = plan_of_5_mhz([-10e6, -5e6])
    low, high = cfr_pulse.component_edges(plan[1], plan, P.length)
    transition = (cfr_pulse.ATTENUATION - 7.95) / 14.36 * cfr_pulse.SAMPLE_RATE / P.length
    assert high == pytest.approx(2.75e6 - transition / 2)
    assert low == -2.25e6
    ten = cfr_pulse.PlanCarrier(0.0, 10, 1.0)
    assert cfr_pulse.component_edges(ten, [ten], P.length) == [-4.5e6, 4.5e6]


def test_pulse_stays_out_of_the_empty_adjacent_channel():
    words = cfr_pulse.design(plan_of_5_mhz([0.0]), P.length)
    inside = pulse_response(words, np.linspace(-1.5e6, 1.5e6, 61))
    adjacent = pulse_response(words, np.linspace(2.75e6, 7.25e6, 181))
    assert 20 * np.log10(adjacent.max() / inside.mean()) < -45

    # Components as wide as the occupied band reach into it
    wide = cfr_pulse.design(plan_of_5_mhz([0.0]), P.length, narrowing=False)
    assert 20 * np.log10(pulse_response(wide, [2.75e6])[0] / inside.mean()) > -30


def test_power_weights_follow_the_plan():
    plan = [cfr_pulse.PlanCarrier(-10e6, 10, 4.0), cfr_pulse.PlanCarrier(10e6, 10, 1.0)]
    pulse = cfr_pulse.design_float(plan, P.length)
    strong = pulse_response(cfr_pulse.quantize(pulse), [-10e6])[0]
    weak = pulse_response(cfr_pulse.quantize(pulse), [10e6])[0]
    assert strong / weak == pytest.approx(2.0, rel=0.01)
