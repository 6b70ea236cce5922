import pathlib
import sys

import numpy as np
import pytest

from model import duc, link

import harness as h
import reference as ref

TURNS = 10 * h.TURNS_PER_FRAME
STOP_CYCLES = 40
STOPS = ("clock stop", "short stop")
MUTE_BOUND = 64                 # DAC samples from the first bad word at the pins

FIRST = {0: ref.Setting(True, 10, 0, frequency=100_000_000, gain=0x9000),
         2: ref.Setting(True, 20, 0, frequency=-300_000_000, phase=0x4000),
         5: ref.Setting(True, 5, 1, frequency=500_000_000)}
SECOND = {0: ref.Setting(True, 10, 0, frequency=-200_000_000, gain=0x9000),
          2: FIRST[2]}
STARTED = [(0, h.config({})), (h.FIRST_TURN, h.config(FIRST))]


def stimulus():
    carriers = [(0, 10, 0, h.carrier(TURNS, 31)), (2, 20, 0, h.carrier(2 * TURNS, 32)),
                (5, 5, 0, h.carrier(TURNS // 2, 33))]
    return ref.place(TURNS, carriers)


def frame_starts(length):
    return [h.LEAD + h.FRAME * k for k in range(TURNS // h.TURNS_PER_FRAME) if h.LEAD + h.FRAME * k < length]


def lose_link(words, kind, at):
    """Impaired stream and the number of words it lost. A clock stop resets rx,
    and a short stop is one that the link-clock monitor does not see."""
    stream = link.LinkStream(words)
    if kind == "clock stop":
        return link.stop_clock(stream, at, STOP_CYCLES, rx_reset=True), STOP_CYCLES
    if kind == "short stop":
        return link.stop_clock(stream, at, STOP_CYCLES), STOP_CYCLES
    return link.drop_words(stream, at, 2), 2


def arrival(received, kind, removed):
    """rx cycle of a received word after the loss. Lost words take clock cycles
    only while the clock is stopped."""
    return received + (removed if kind in STOPS else 0)


def restart_case(kind, loss_word, second_ready, commit_frames):
    i, q, valid = stimulus()
    words = ref.encode(i, q, valid, h.FRAME, commit_frames=commit_frames)
    up = h.upconverter()
    h.configure(up, 0, FIRST)
    up.arm(0)
    h.configure(up, second_ready, SECOND)
    up.arm(second_ready)
    stream, removed = lose_link(words, kind, loss_word)
    run = up.run(stream)
    return run, up, i, q, removed


def check_first_acquisition(run, up, i, q, kind, loss_word, removed, timeline):
    first = run.acquisitions[0]
    assert first.anchor == h.LEAD
    if kind == "clock stop":
        assert first.end == loss_word
    elif kind == "short stop":
        assert first.end == loss_word + duc.HEARTBEAT_RESYNC_WORDS
        assert first.cause == link.RESYNC
    else:
        assert loss_word <= first.end < loss_word + 14

    # LIVE up to the loss at the pins, and exact
    lost = loss_word - h.LEAD                      # rx cycles from the anchor
    latency = up.latency
    assert latency >= 2 * duc.PLAYOUT_DELAY
    live_until = lost - latency - 2
    assert live_until > 0
    assert np.all(first.state[:live_until] == duc.LIVE)
    h.assert_live_matches(first, ref.expected_dac(timeline, i, q), minimum=live_until)

    # Muted within the bound, and held until the next anchor's output begins
    muted_from = lost + MUTE_BOUND - latency
    second = run.acquisitions[1]
    next_anchor = arrival(second.anchor, kind, removed) - h.LEAD
    assert len(first.state) >= next_anchor - 2
    assert np.all(first.state[muted_from:] == duc.MUTED)
    assert not h.dac(first)[..., muted_from:].any()


def check_restart(run, i, q, kind, loss_word, removed, timeline):
    first, second = run.acquisitions[:2]
    original_anchor = second.anchor + removed
    realigned = (loss_word if kind == "clock stop" else first.end + 1) + 64 + removed
    assert original_anchor == min(w for w in frame_starts(len(i) * 8 + h.LEAD) if w >= realigned)

    turn = (original_anchor - h.LEAD) // 8
    expected = ref.expected_dac(timeline, i[turn:], q[turn:])
    h.assert_live_matches(second, expected)

    # Every slot switches on at b = 83 from zero state
    out = h.dac(second)
    assert not out[..., :2 * ref.SWITCH_DELAY].any()
    assert out[0, :, 2 * ref.SWITCH_DELAY:2 * ref.SWITCH_DELAY + 24].any()
    return second


@pytest.mark.parametrize("kind", ["clock stop", "short stop", "word slip"])
def test_restart_uses_last_commit_and_keeps_the_armed_set(kind):
    loss = h.frame_word(3) + 77
    run, up, i, q, removed = restart_case(kind, loss, h.frame_word(1) + 3,
                                          commit_frames=(h.FIRST_FRAME,))
    assert len(run.acquisitions) == 2
    check_first_acquisition(run, up, i, q, kind, loss, removed, STARTED)
    second = check_restart(run, i, q, kind, loss, removed, [(0, h.config(FIRST))])
    assert second.commits == []
    assert run.counters["commits"] == 1


@pytest.mark.parametrize("kind", ["clock stop", "short stop", "word slip"])
def test_armed_set_commits_at_a_flag_after_the_restart(kind):
    loss = h.frame_word(3) + 77
    run, up, i, q, removed = restart_case(kind, loss, h.frame_word(1) + 3,
                                          commit_frames=(h.FIRST_FRAME, 7))
    assert len(run.acquisitions) == 2
    check_first_acquisition(run, up, i, q, kind, loss, removed, STARTED)
    second = run.acquisitions[1]
    flagged_turn = (h.frame_word(7) - second.anchor - removed) // 8
    check_restart(run, i, q, kind, loss, removed,
                  [(0, h.config(FIRST)), (flagged_turn, h.config(SECOND))])


@pytest.mark.parametrize("kind", ["clock stop", "short stop", "word slip"])
def test_commit_just_before_a_loss_is_kept(kind):
    loss = h.frame_word(3) + 5
    run, up, i, q, removed = restart_case(kind, loss, h.frame_word(1) + 3,
                                          commit_frames=(h.FIRST_FRAME, 3))
    assert len(run.acquisitions) == 2
    timeline = STARTED + [(3 * h.TURNS_PER_FRAME, h.config(SECOND))]
    check_first_acquisition(run, up, i, q, kind, loss, removed, timeline)
    check_restart(run, i, q, kind, loss, removed, [(0, h.config(SECOND))])


@pytest.mark.parametrize("kind", ["clock stop", "short stop", "word slip"])
def test_armed_set_never_commits_at_the_new_anchor(kind):
    # The flag on the new anchor neither commits nor counts, and the set
    # stays armed for the next flag
    loss = h.frame_word(3) + 77
    run, up, i, q, removed = restart_case(kind, loss, h.frame_word(1) + 3,
                                          commit_frames=(h.FIRST_FRAME, 4, 6))
    assert len(run.acquisitions) == 2
    second = run.acquisitions[1]
    assert second.anchor + removed == h.frame_word(4)
    check_first_acquisition(run, up, i, q, kind, loss, removed, STARTED)
    flagged_turn = (h.frame_word(6) - second.anchor - removed) // 8
    check_restart(run, i, q, kind, loss, removed,
                  [(0, h.config(FIRST)), (flagged_turn, h.config(SECOND))])
    assert [commit.turn for commit in second.commits] == [flagged_turn]
    assert run.counters["commit_unarmed"] == 0


# FORCED FRAMINGS
def test_forced_framings_of_another_stream_are_refused():
    i, q, valid = stimulus()
    words = ref.encode(i, q, valid, h.FRAME)
    reset_stream = link.stop_clock(link.LinkStream(words), 3 * h.FRAME, STOP_CYCLES, rx_reset=True)
    framings = link.deframe(reset_stream, h.FRAME)
    assert framings[0].cause == "rx reset"
    with pytest.raises(ValueError, match="no rx reset"):
        h.upconverter().run(link.LinkStream(words), framings=framings)


def test_checks_in_threads_keep_their_own_framings():
    # The top-level checks run in threads. One check's model run with forced
    # framings must not hand them to a run of another check that starts
    # meanwhile, which then failed on an rx reset its stream does not have.
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "top"))
    import check_top

    i, q, valid = stimulus()
    words = ref.encode(i, q, valid, h.FRAME)
    plain = link.LinkStream(words)
    reset_stream = link.stop_clock(link.LinkStream(words), 3 * h.FRAME, STOP_CYCLES, rx_reset=True)
    writes = [(0, duc.FRAME_LENGTH, h.FRAME, 0)]
    alone = check_top.run_model(plain, writes, duc.DEFAULT_LATENCY)
    meanwhile = []

    class Interleaved(list):
        def __iter__(self):
            if not meanwhile:
                meanwhile.append(None)
                meanwhile[0] = check_top.run_model(plain, writes, duc.DEFAULT_LATENCY)
            return super().__iter__()

    forced = Interleaved(link.deframe(reset_stream, h.FRAME))
    check_top.run_model(reset_stream, writes, duc.DEFAULT_LATENCY, framings=forced)
    assert meanwhile[0] is not None
    assert [(a.anchor, a.end, a.cause) for a in meanwhile[0].acquisitions] == \
        [(a.anchor, a.end, a.cause) for a in alone.acquisitions]


# COUNTERS
@pytest.mark.parametrize("domain, losses, mutes", [("rx", 0, 1), ("eng", 1, 1), ("tx", 1, 0)])
def test_counters_of_a_reset(domain, losses, mutes):
    i, q, valid = stimulus()
    up = h.upconverter()
    up.reset(domain, h.LEAD + 3 * h.FRAME + 50)
    run = up.run(link.LinkStream(ref.encode(i, q, valid, h.FRAME)))
    assert len(run.acquisitions) == 2
    assert (run.counters["framing_losses"], run.counters["mutes"]) == (losses, mutes)


@pytest.mark.parametrize("kind, losses", [("clock stop", 0), ("short stop", 1), ("dropped words", 1)])
def test_counters_of_a_link_loss(kind, losses):
    i, q, valid = stimulus()
    stream, _ = lose_link(ref.encode(i, q, valid, h.FRAME), kind, h.LEAD + 3 * h.FRAME + 50)
    run = h.upconverter().run(stream)
    assert len(run.acquisitions) == 2
    assert (run.counters["framing_losses"], run.counters["mutes"]) == (losses, 1)


# CLOCK STOPS THAT THE MONITOR DOES NOT SEE
def held_stream(words, at, cycles, heartbeat=None):
    """A stop that delays the words without losing any, as the testbench makes it."""
    return link.LinkStream(words, [link.ClockStop(at, cycles, False, heartbeat=heartbeat)])


def acquisitions_of(run):
    return [(a.anchor, a.end, a.cause) for a in run.acquisitions]


@pytest.mark.parametrize("cycles, heartbeat", [(9, None), (14, False), (19, False)])
def test_stop_without_heartbeat_timeout_passes_through(cycles, heartbeat):
    i, q, valid = stimulus()
    words = ref.encode(i, q, valid, h.FRAME)
    plain = h.upconverter().run(link.LinkStream(words))
    stopped = h.upconverter().run(held_stream(words, h.frame_word(3) + 77, cycles, heartbeat))
    assert acquisitions_of(stopped) == acquisitions_of(plain)
    assert np.all(stopped.acquisitions[0].state == duc.LIVE)
    assert np.array_equal(h.dac(stopped.acquisitions[0]), h.dac(plain.acquisitions[0]))
    assert (stopped.counters["framing_losses"], stopped.counters["mutes"]) == (0, 0)


@pytest.mark.parametrize("cycles, heartbeat", [(20, None), (300, None), (14, True), (19, True)])
def test_heartbeat_timeout_mutes_resyncs_and_restarts(cycles, heartbeat):
    i, q, valid = stimulus()
    words = ref.encode(i, q, valid, h.FRAME)
    at = h.frame_word(3) + 77
    run = h.upconverter().run(held_stream(words, at, cycles, heartbeat))
    first, second = run.acquisitions
    assert (first.end, first.cause) == (at + duc.HEARTBEAT_RESYNC_WORDS, link.RESYNC)
    assert second.anchor == h.frame_word(4)

    # Muted from the heartbeat's bounds, counted once each
    stopped = at - first.anchor
    assert first.mute_window == (stopped + duc.HEARTBEAT_EARLIEST - h.upconverter().latency - 3,
                                 stopped + duc.HEARTBEAT_LATEST - h.upconverter().latency + 1)
    assert (run.counters["framing_losses"], run.counters["mutes"]) == (1, 1)

    # The restart equals the one after a stop that resets rx
    reset = h.upconverter().run(link.LinkStream(words, [link.ClockStop(at, cycles, True)]))
    assert reset.acquisitions[1].anchor == second.anchor
    assert np.array_equal(h.dac(reset.acquisitions[1]), h.dac(second))
    assert (reset.counters["framing_losses"], reset.counters["mutes"]) == (0, 1)


@pytest.mark.parametrize("cycles", [10, 19])
def test_stop_of_ten_to_nineteen_cycles_needs_the_outcome(cycles):
    i, q, valid = stimulus()
    stream = held_stream(ref.encode(i, q, valid, h.FRAME), h.frame_word(3) + 77, cycles)
    with pytest.raises(ValueError, match="may or may not time out the heartbeat"):
        h.upconverter().run(stream)


def test_stop_while_rx_aligns_counts_nothing():
    # tx is already muted by the loss, so the heartbeat mutes nothing more and
    # rx has no framing for the resync to drop
    i, q, valid = stimulus()
    words = ref.encode(i, q, valid, h.FRAME)
    loss = h.frame_word(3) + 77
    slipped = link.drop_words(link.LinkStream(words), loss, 2)
    alone = h.upconverter().run(slipped)
    end = alone.acquisitions[0].end
    stopped = link.LinkStream(slipped.words, [link.ClockStop(end + 20, 300, False)])
    run = h.upconverter().run(stopped)
    assert acquisitions_of(run) == acquisitions_of(alone)
    assert (run.counters["framing_losses"], run.counters["mutes"]) == (1, 1)


def test_monitor_hold_after_a_stop_opens_its_mute_at_the_earliest_word():
    # The monitor's hold comes after the restart, as an rx reset spanning the
    # words at which it may reach rx
    i, q, valid = stimulus()
    words = ref.encode(i, q, valid, h.FRAME)
    up = h.upconverter()
    hold = h.frame_word(3) + 77
    exact = up.run(link.LinkStream(words, [link.ClockStop(hold, 0, True, held=300)]))
    spread = up.run(link.LinkStream(words, [link.ClockStop(hold, 0, True, held=300, earliest=hold - 8)]))
    assert acquisitions_of(spread) == acquisitions_of(exact)
    first_exact, first_spread = exact.acquisitions[0], spread.acquisitions[0]
    assert first_spread.mute_window == (first_exact.mute_window[0] - 8, first_exact.mute_window[1])
    assert (spread.counters["framing_losses"], spread.counters["mutes"]) == (0, 1)
