import pathlib
import sys

import numpy as np
import pytest

from model import duc, link

import harness as h
import reference as ref
import training_reference as tref

TURNS = 12 * h.TURNS_PER_FRAME
SETTINGS = {1: ref.Setting(True, 10, 0, frequency=150_000_000, gain=0x7000),
            4: ref.Setting(True, 5, 1, frequency=-400_000_000)}
ENTRY, LATEST = duc.TRAINING_WORDS[0], duc.TRAINING_WORDS[1]


# PATTERN
def test_prbs15_against_the_reference():
    assert [int(bit) for bit in link.PRBS15] == tref.SEQUENCE
    assert tref.SEQUENCE[:15] == [1] * 15
    assert tref.SEQUENCE[15:20] == [0, 0, 0, 0, 0]      # s[15] = s[1] ^ s[0] and so on
    assert sum(tref.SEQUENCE) == 16384


def test_prbs15_is_maximal_length():
    # The recurrence holds across the wrap, and no shorter period repeats the seed
    s = np.concatenate([link.PRBS15, link.PRBS15[:15]])
    assert np.array_equal(s[15:], s[1:-14] ^ s[:-15])
    runs = np.convolve(link.PRBS15.astype(int), np.ones(15, int), "valid")
    assert (runs == 15).sum() == 1 and (runs == 0).sum() == 0


@pytest.mark.parametrize("first_bit", [0, 1, 7, 32760])
def test_training_words_bit_order(first_bit):
    expected = tref.words_of(tref.lane_streams(24, tref.nominal_delays(), first_bit))
    assert [int(word) for word in link.training_words(24, first_bit)] == expected


def test_first_training_word_by_hand():
    word = int(link.training_words(1)[0])
    assert (word >> 32) == 0xF                          # s[0..3] on the frame lane, s[0] in bit 35
    # Lane 0 is one bit late: s[-1] = s[32766], then s[0..2]
    assert (word >> 0) & 0xF == tref.SEQUENCE[-1] << 3 | 0b111
    assert (word >> 28) & 0xF == (tref.SEQUENCE[-8] << 3 | tref.SEQUENCE[-7] << 2
                                  | tref.SEQUENCE[-6] << 1 | tref.SEQUENCE[-5])


# LANE SHIFTS
def test_lane_bits_round_trip():
    words = np.random.default_rng(3).integers(0, 1 << 36, 50, dtype=np.uint64)
    assert np.array_equal(link.lane_words(link.lane_bits(words)), words)
    assert link.lane_bits(words).tolist() == tref.streams_of(words)


def test_delay_then_slip_gives_the_words_back():
    words = link.training_words(60)
    delays = [1, -2, 3, 0, -4, 2, 0, -1, 0]
    skewed = link.delay_lanes(words, delays)
    back = link.slip_lanes(skewed, delays[:8])
    assert np.array_equal(back[8:-8], words[8:-8])
    streams, late = tref.streams_of(words), tref.streams_of(skewed)
    for lane in range(9):
        d = delays[lane]
        assert late[lane][20:200] == streams[lane][20 - d:200 - d]


def test_shift_lanes_piecewise():
    words = link.training_words(40)
    shifted = link.shift_lanes(words, [(0, [0] * 9), (20, [2] + [0] * 8)])
    assert np.array_equal(shifted[:20], words[:20])
    streams, late = tref.streams_of(words), tref.streams_of(shifted)
    assert late[0][80:] == streams[0][78:-2]
    assert late[1:] == streams[1:]


# CHECKERS
def pattern_problems(words, slips=(0,) * 8):
    """Error words of the checkers on a clean pattern, after the warm-up."""
    self_errors, cross_errors = link.lane_checks(words, slips)
    problems = [f"self-check of lane {lane}" for lane in range(9) if self_errors[5:, lane].any()]
    problems += [f"cross-check of lane {lane}" for lane in range(8) if cross_errors[5:, lane].any()]
    return problems


@pytest.mark.parametrize("first_bit", [0, 1, 2, 3, 1001])
def test_pattern_passes_every_check_at_any_word_boundary(first_bit):
    assert pattern_problems(link.training_words(200, first_bit)) == []


def test_pattern_with_a_wrong_delay_fails_the_cross_checks():
    # Bad input: the committed case sends data lane L at d_L = L
    wrong = tref.delays_of_case("training_wrong_delays.json")
    words = link.training_words(200, delays=wrong)
    assert pattern_problems(words) == [f"cross-check of lane {lane}" for lane in range(8)]


def test_reference_checker_refuses_a_wrong_delay():
    wrong = tref.delays_of_case("training_wrong_delays.json")
    words = tref.words_of(tref.lane_streams(40, wrong))
    flags = tref.checker(words, [0] * 8, tref.nominal_delays())
    assert all(any(row[9 + lane] for row in flags[5:]) for lane in range(8))
    assert not any(any(row[:9]) for row in flags[5:])


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_checkers_match_the_reference(seed):
    generator = np.random.default_rng(seed)
    words = link.training_words(60, first_bit=int(generator.integers(0, 1000)))
    delays = [int(value) for value in generator.integers(-4, 4, 9)]
    words = link.delay_lanes(words, delays)
    words[30] ^= np.uint64(1 << int(generator.integers(0, 36)))
    slips = [int(value) for value in generator.integers(-4, 4, 8)]
    self_errors, cross_errors = link.lane_checks(words, slips)
    flags = np.array(tref.checker(words, slips, tref.nominal_delays()))
    assert np.array_equal(self_errors, flags[:, :9])
    assert np.array_equal(cross_errors, flags[:, 9:])


@pytest.mark.parametrize("late", [-4, -1, 1, 3])
def test_only_the_matching_slip_passes_a_late_lane(late):
    words = link.delay_lanes(link.training_words(300), [0, 0, late, 0, 0, 0, 0, 0, 0])
    passing = [k for k in range(-4, 4) if not link.lane_checks(words, [0, 0, k, 0, 0, 0, 0, 0])[1][10:-2, 2].any()]
    assert passing == [late]
    assert not link.lane_checks(words)[0][10:-2].any()


@pytest.mark.parametrize("level", [0, 1])
def test_stuck_lane_fails_every_word(level):
    words = link.training_words(100)
    bits = link.lane_bits(words)
    bits[6] = level
    self_errors, _ = link.lane_checks(link.lane_words(bits))
    assert self_errors[5:, 6].all()
    assert not self_errors[5:, [0, 1, 2, 3, 4, 5, 7, 8]].any()


# EYES
def test_eye_centres_of_the_frame_lane():
    # 1459 ps after the clock-centred position: eyes at taps 23 and 104
    centres = link.eye_centres(1459, 2034)
    assert [(round(tap, 2), bits) for tap, bits in centres] == [(23.0, 1), (104.36, 2)]
    assert link.lane_offset(1459, 23, 2034) == (1, 0)
    assert link.lane_offset(1459, 104, 2034) == (2, -9)


def test_eye_centres_cover_every_delay():
    # The range is longer than one bit, so every lane has at least one eye
    # with 16 taps either side inside it
    for delay in range(0, 6000, 37):
        full = [tap for tap, _ in link.eye_centres(delay, 2034) if 16 <= tap <= 111]
        assert full, delay


# OUTPUT MODEL IN TRAINING
def stimulus(commit_frames=(h.FIRST_FRAME,)):
    carriers = [(1, 10, 0, h.carrier(TURNS, 41)), (4, 5, 0, h.carrier(TURNS // 2, 42))]
    i, q, valid = ref.place(TURNS, carriers)
    return i, q, ref.encode(i, q, valid, h.FRAME, commit_frames=commit_frames)


def with_training(words, first, last):
    words = words.copy()
    words[first:last] = link.training_words(last - first)
    return words


def trained_run(words, on, off, prepare=None):
    up = h.upconverter()
    h.configure(up, 0, SETTINGS)
    up.arm(0)
    up.write(on, duc.LINK_CONTROL, 1)
    if off is not None:
        up.write(off, duc.LINK_CONTROL, 0)
    if prepare:
        prepare(up)
    return up, up.run(link.LinkStream(words))


def check_restart(acquisition, i, q):
    turn = (acquisition.anchor - h.LEAD) // 8
    h.assert_live_matches(acquisition, ref.expected_dac([(0, h.config(SETTINGS))], i[turn:], q[turn:]))


def test_training_in_traffic_is_a_framing_loss():
    i, q, words = stimulus()
    on, first, last, off = h.frame_word(3) + 40, h.frame_word(4), h.frame_word(6) + 10, h.frame_word(6) + 30
    up, run = trained_run(with_training(words, first, last), on, off)
    assert len(run.acquisitions) == 2
    lost, second = run.acquisitions

    # Framing ends where rx takes TRAINING, and both antennas mute from there
    assert (lost.end, lost.cause) == (on + LATEST, "training")
    assert lost.mute_window[0] == on + ENTRY - h.LEAD + duc.MUTE_EARLIEST - up.latency - 3
    muted = on + LATEST - h.LEAD + duc.MUTE_LATEST - up.latency + 1
    assert lost.mute_window[1] == muted
    assert np.all(lost.state[muted:] == duc.MUTED) and not h.dac(lost)[..., muted:].any()
    assert len(lost.state) >= second.anchor - h.LEAD - 2

    # Alignment starts again once the pattern stops, as after a loss
    assert second.anchor == h.frame_word(7)
    assert second.anchor >= last + link.ALIGN_WORDS
    check_restart(second, i, q)
    assert run.counters["framing_losses"] == 1
    assert run.counters["mutes"] == 1
    assert run.counters["parity_errors"] == 0
    assert run.counters["position_errors"] == 0


def test_training_holds_the_aligner_while_data_runs():
    # The pattern stops before TRAINING clears: no acquisition until the exit
    i, q, words = stimulus()
    on, off = h.frame_word(3) + 40, h.frame_word(6) + 100
    _, run = trained_run(with_training(words, h.frame_word(4), h.frame_word(5)), on, off)
    second = run.acquisitions[1]
    assert second.anchor == min(h.frame_word(k) for k in range(20)
                                if h.frame_word(k) >= off + ENTRY + link.ALIGN_WORDS)
    check_restart(second, i, q)


def test_training_before_framing_counts_nothing():
    i, q, words = stimulus()
    _, run = trained_run(with_training(words, 0, h.frame_word(2)), 0, h.frame_word(2) - 50)
    assert len(run.acquisitions) == 1
    assert run.acquisitions[0].anchor == h.frame_word(3)
    assert run.counters["framing_losses"] == 0 and run.counters["mutes"] == 0


def test_training_to_the_end_never_acquires_again():
    _, _, words = stimulus()
    _, run = trained_run(with_training(words, h.frame_word(4), len(words)), h.frame_word(3) + 40, None)
    assert len(run.acquisitions) == 1
    assert run.acquisitions[0].cause == "training"


def test_rx_reset_inside_training_adds_nothing():
    i, q, words = stimulus()
    on, off = h.frame_word(3) + 40, h.frame_word(6) + 30
    words = with_training(words, h.frame_word(4), h.frame_word(6) + 10)
    _, run = trained_run(words, on, off, lambda up: up.reset("rx", h.frame_word(5)))
    assert [a.cause for a in run.acquisitions[:1]] == ["training"]
    assert run.acquisitions[1].anchor == h.frame_word(7)
    assert run.counters["framing_losses"] == 1 and run.counters["mutes"] == 1
    check_restart(run.acquisitions[1], i, q)


@pytest.mark.parametrize("delays", [[0, 0, 0, 2, 0, 0, 0, 0, 0], [1, -3, 0, 0, 3, 0, -4, 0, 0]])
def test_lane_slips_undo_lane_delays(delays):
    # Bring-up: the lanes are apart from the start, the link trains first and
    # the set armed meanwhile commits at frame 8
    i, q, words = stimulus(commit_frames=(8,))
    on, off = 0, h.frame_word(6) + 30
    skewed = link.delay_lanes(with_training(words, 0, h.frame_word(6) + 10), delays)

    def slips(up):
        for lane in range(8):
            up.write(on + 200, duc.LANE_SLIP + lane, delays[lane] & 7)

    _, run = trained_run(skewed, on, off, slips)
    assert len(run.acquisitions) == 1
    trained = run.acquisitions[0]
    assert trained.anchor == h.frame_word(7)
    turn = (trained.anchor - h.LEAD) // 8
    timeline = [(0, h.config({})), (h.TURNS_PER_FRAME, h.config(SETTINGS))]
    expected = ref.expected_dac(timeline, i[turn:], q[turn:])
    # A slipped lane lacks its last bits, so the model leaves out the last word
    h.assert_live_matches(trained, expected, minimum=expected.shape[-1] - 16)
    assert [commit.word for commit in trained.commits] == [h.frame_word(8)]

    # Without the slips the lanes stay apart and nothing is acquired after training
    _, run = trained_run(skewed, on, off)
    assert run.acquisitions == []


def test_no_training_write_leaves_the_run_unchanged():
    i, q, words = stimulus()
    plain = h.upconverter()
    h.configure(plain, 0, SETTINGS)
    plain.arm(0)
    zeroed = h.upconverter()
    h.configure(zeroed, 0, SETTINGS)
    zeroed.arm(0)
    for lane in range(8):
        zeroed.write(h.frame_word(2), duc.LANE_SLIP + lane, 0)
    zeroed.write(h.frame_word(2), duc.LINK_CONTROL, 0)
    a = plain.run(link.LinkStream(words)).acquisitions
    b = zeroed.run(link.LinkStream(words)).acquisitions
    assert len(a) == len(b) == 1
    assert np.array_equal(h.dac(a[0]), h.dac(b[0]))
    assert np.array_equal(a[0].state, b[0].state)


# HOST PROCEDURE OF THE TOP-LEVEL CHECK
def host_choice():
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "top"))
    import check_training
    return check_training.host_choice


@pytest.mark.parametrize("zero, first, last, chosen", [
    ([range(2, 6), range(10, 14)], 0, 19, 3),       # equal runs: the lower, its lower middle tap
    ([range(2, 5), range(10, 14)], 0, 19, 11),      # the wider run wins
    ([range(0, 10)], 0, 9, 4),                      # a run touching both ends is not special
    ([range(7, 8)], 0, 9, 7),
    ([], 0, 9, None),
])
def test_host_choice_follows_the_procedure(zero, first, last, chosen):
    counts = {tap: 5 for tap in range(first, last + 1)}
    for run in zero:
        for tap in run:
            counts[tap] = 0
    assert host_choice()(counts, first, last) == chosen


def test_eye_centres_with_a_margin_take_eyes_cut_by_the_range():
    # Centred at tap -1 and 128.36, these eyes still open taps 0 to 15 and 113 to 127
    assert [round(tap, 2) for tap, _ in link.eye_centres(10195, 2034)] == [80.36]
    assert [round(tap, 2) for tap, _ in link.eye_centres(10195, 2034, margin=16)] == [-1.0, 80.36]
    assert [round(tap, 2) for tap, _ in link.eye_centres(8995, 2034, margin=16)] == [47.0, 128.36]
