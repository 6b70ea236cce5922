import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from check_training import host_choice, keeps_again, second_run_tap, slip_choice  # noqa: E402


def counts_with_runs(*runs):
    """Self-check counts over taps 0 to 127, zero on the given runs."""
    return {tap: 0 if any(first <= tap <= last for first, last in runs) else 9 for tap in range(128)}


def cross_counts(passing):
    """Cross-check counts by slip, zero where a lane passes."""
    return {k: [0 if k in passing.get(lane, []) else 5 for lane in range(8)] for k in range(-4, 4)}


# FRAME LANE'S SECOND RUN
def test_second_run_one_tap_shorter_cut_by_tap_0():
    counts = counts_with_runs((0, 30), (80, 111))
    assert host_choice(counts, 0, 127) == 95
    assert second_run_tap(counts, 0, 127) == 15


def test_second_run_two_taps_shorter_is_taken():
    assert second_run_tap(counts_with_runs((0, 29), (80, 111)), 0, 127) == 14


def test_second_run_three_taps_shorter_is_not():
    assert second_run_tap(counts_with_runs((0, 28), (80, 111)), 0, 127) is None


def test_equal_runs_take_the_lower_first_and_the_upper_second():
    counts = counts_with_runs((7, 38), (89, 120))
    assert host_choice(counts, 0, 127) == 22
    assert second_run_tap(counts, 0, 127) == 104


def test_one_run_has_no_second():
    assert second_run_tap(counts_with_runs((40, 71)), 0, 127) is None
    assert second_run_tap(counts_with_runs(), 0, 127) is None


def test_second_run_inside_a_reduced_range():
    # Taps outside the range are not read, so the lower run is cut at tap 19
    counts = counts_with_runs((19, 41))
    assert second_run_tap(counts, 19, 41) is None


# SLIPS
def test_lane_without_a_passing_slip_is_missing():
    taps = [30] * 9
    slips, missing = slip_choice(cross_counts({0: [1], 1: [], 2: [-4, 3], 3: [-4]}), taps)
    assert slips[:4] == [1, None, None, -4]
    assert missing == [1, 4, 5, 6, 7]


def test_lane_without_a_tap_is_not_missing():
    taps = [None] + [30] * 8
    slips, missing = slip_choice(cross_counts({lane: [0] for lane in range(1, 8)}), taps)
    assert slips == [None] + [0] * 7
    assert missing == []


def test_again_kept_only_with_fewer_failures():
    first = [0, 1, -1, None, 2, 3, 0, 0]
    assert keeps_again(first, [1, 2, 0, -4, 3, None, 1, 1]) is False      # one lane each way
    assert keeps_again(first, [1, 2, 0, -4, 3, 3, 1, 1]) is True
    assert keeps_again(first, [None, 2, 0, None, 3, 3, 1, 1]) is False
