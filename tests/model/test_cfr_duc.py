import pathlib
import re

import numpy as np
import pytest

from model import cfr, cfr_pulse, duc, link

import harness as h
import ramp_harness as rh
import reference as ref

ROOT = pathlib.Path(__file__).resolve().parents[2]
TURNS = 3 * rh.FRAME_TURNS + 64
SETTINGS = {0: ref.Setting(True, 10, 0, frequency=120_000_000, gain=0x9000),
            2: ref.Setting(True, 20, 0, frequency=-300_000_000, gain=0x7000),
            4: ref.Setting(True, 5, 1, frequency=-350_000_000, phase=0x5000),
            6: ref.Setting(True, 10, 1, frequency=500_000_000)}
THRESHOLD = 9000


def stimulus(turns=TURNS):
    return rh.segments([(0, 10, 0, turns, 90), (2, 20, 0, turns, 92), (4, 5, 0, turns, 91),
                        (6, 10, 0, turns, 93)], turns)


def pulse(antenna):
    plan = [cfr_pulse.PlanCarrier(s.frequency * 61.44e6 / 2**32, s.bandwidth, 1.0)
            for s in SETTINGS.values() if s.antenna == antenna]
    return cfr_pulse.design(plan, duc.CFR_PARAMETERS.length)


def write_pulse(up, word, antenna, page, words):
    up.write(word, duc.CFR_PULSE_ADDRESS, antenna << 12 | page << 8)
    for c_i, c_q in words:
        up.write(word, duc.CFR_PULSE_DATA, (int(c_i) & 0xFFFF) << 16 | (int(c_q) & 0xFFFF))


def enable(up, word, thresholds=(THRESHOLD, THRESHOLD), page=3, antennas=3):
    up.write(word, duc.CFR_THRESHOLD[0], thresholds[0])
    up.write(word, duc.CFR_THRESHOLD[1], thresholds[1])
    up.write(word, duc.CFR_PAGE, page)
    up.write(word, duc.CFR_ENABLE, antennas)


def plain_run(i, q, valid):
    """The plan committed at frame 1, CFR off."""
    return rh.run([(0, SETTINGS, 0, (0, 0))], i, q, valid, (1,))


def cfr_run(i, q, valid, before_arm=None):
    """The plan at frame 1, then a set that enables CFR at frame 2."""
    up = rh.upconverter([(0, SETTINGS, 0, (0, 0))])
    word = rh.frame_word(1) + 200
    for antenna in range(2):
        write_pulse(up, word, antenna, 1, pulse(antenna))
    enable(up, word)
    if before_arm is not None:
        before_arm(up, word)
    up.arm(word + 10)
    words = ref.encode(i, q, valid, rh.FRAME, commit_frames=(1, 2))
    return up.run(link.LinkStream(np.asarray(words, dtype=np.uint64)))


def test_latency_follows_the_rtl_delay():
    """L0 = 2P + 63 + D_cfr, with D_cfr and lambda from the RTL's timing functions."""
    defines = dict(re.findall(r"localparam (CFR_\w+)\s*=\s*(\d+);", (ROOT / "rtl" / "duc_defs.vh").read_text()))
    parameters = duc.CFR_PARAMETERS
    assert int(defines["CFR_GENERATORS"]) == parameters.generators
    assert int(defines["CFR_LENGTH"]) == parameters.length
    assert int(defines["CFR_WINDOW"]) == parameters.window
    assert int(defines["CFR_STAGES"]) == parameters.stages
    offer = max(parameters.stages + 4, parameters.window + 7)
    levels = (parameters.generators + 1 - 1).bit_length()
    assert parameters.offer_latency == offer
    assert parameters.delay == offer + parameters.length // 2 + 10 + levels
    assert duc.DEFAULT_LATENCY == 2 * duc.PLAYOUT_DELAY + 63 + parameters.delay == 476


def test_cfr_off_leaves_the_output_and_on_applies_from_2sw():
    i, q, valid = stimulus()
    plain = plain_run(i, q, valid).acquisitions[0]
    run = cfr_run(i, q, valid)
    acquisition = run.acquisitions[0]
    commit = acquisition.commits[-1]
    take = 2 * commit.switch_index
    assert commit.output.cfr == (cfr.Settings(True, THRESHOLD, 1), cfr.Settings(True, THRESHOLD, 1))

    # The same stream up to the first sample that a pulse can reach
    half = duc.CFR_PARAMETERS.length // 2
    assert np.array_equal(h.dac(acquisition)[0][:, :take - half], h.dac(plain)[0][:, :take - half])

    # CFR of the plain output with the set from 2 Sw, on each antenna
    count = plain.dac_i.shape[1] - half - duc.CFR_PARAMETERS.window
    for antenna in range(2):
        pages = np.zeros((2, duc.CFR_PARAMETERS.length, 2), np.int64)
        pages[1] = pulse(antenna)
        expected = cfr.run(plain.dac_i[antenna].astype(np.int64), plain.dac_q[antenna].astype(np.int64),
                           [cfr.Take(take, commit.output.cfr[antenna])], (), pages, duc.CFR_PARAMETERS)
        assert expected.peaks > 10
        assert np.array_equal(acquisition.dac_i[antenna, :count], expected.i[:count])
        assert np.array_equal(acquisition.dac_q[antenna, :count], expected.q[:count])
        got = acquisition.cfr[antenna].allocated
        want = expected.allocated
        assert np.array_equal(got[got[:, 0] < count], want[want[:, 0] < count])


def test_pulse_writes_into_a_named_page_are_refused():
    i, q, valid = stimulus()

    # After the ARM names page 1, a write into it changes nothing that tx reads
    def late_write(up, word):
        up.arm(word + 10)
        write_pulse(up, word + 20, 0, 1, np.zeros_like(pulse(0)))
        write_pulse(up, word + 20, 0, 0, np.zeros_like(pulse(0)))

    run = cfr_run(i, q, valid, before_arm=late_write)
    refused = [event for event in run.events if event["event"] == "pulse refused"]
    # page 1 is armed, page 0 committed: every word of both bursts
    assert len(refused) == 2 * duc.CFR_PARAMETERS.length
    reference = cfr_run(i, q, valid)
    assert np.array_equal(run.acquisitions[0].dac_i, reference.acquisitions[0].dac_i)


def test_a_write_into_the_page_just_left_is_placed_or_rejected():
    i, q, valid = stimulus()
    commit = rh.frame_word(2)
    for since, outcome in ((100, "refused"), (600, "error"), (900, "taken")):
        up = rh.upconverter([(0, SETTINGS, 0, (0, 0))])
        enable(up, rh.frame_word(1) + 200)
        up.arm(rh.frame_word(1) + 210)
        write_pulse(up, commit + since, 0, 0, pulse(0)[:1])
        words = ref.encode(i, q, valid, rh.FRAME, commit_frames=(1, 2))
        stream = link.LinkStream(np.asarray(words, dtype=np.uint64))
        if outcome == "error":
            with pytest.raises(ValueError, match="refused or taken"):
                up.run(stream)
            continue
        refused = [event for event in up.run(stream).events if event["event"] == "pulse refused"]
        assert len(refused) == (outcome == "refused")
