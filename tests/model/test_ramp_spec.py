import numpy as np
import pytest

from model import duc, link, playback

import spec_arithmetic as s

FRAME = 1024
TURNS_PER_FRAME = FRAME // 8
TURNS = 5 * TURNS_PER_FRAME
LENGTHS = (3, 4, 5, 6)

# g_eff and (g_eff * f) >> k worked by hand for the gains used below
G_EFF = {0x8000: 19899, 0x4000: 9949, 0xB000: 27360, 0x6000: 14924}
FIRST_STEP = {(0x8000, 3): 2487, (0x8000, 4): 1243, (0x8000, 5): 621, (0x8000, 6): 310,
              (0xB000, 3): 3420, (0xB000, 4): 1710, (0xB000, 5): 855, (0xB000, 6): 427,
              (0x4000, 6): 155}


def commit_turn(frame):
    return frame * TURNS_PER_FRAME


def switch_index(frame):
    return 4 * commit_turn(frame) + s.SWITCH_DELAY


def arm_word(n):
    """Set n is armed in frame n and commits at the flagged start of frame n + 1."""
    return 0 if n == 0 else s.LEAD + n * FRAME + 700


def run_sets(carriers, sets, frame_length=FRAME, stream=None):
    """sets: (slots, ramp, trim) armed in order, each committing one frame after the last."""
    up = duc.Upconverter()
    up.write(0, duc.FRAME_LENGTH, frame_length)
    for n, (slots, ramp, trim) in enumerate(sets):
        s.program(up, arm_word(n), slots, ramp, trim)
    if stream is None:
        stream = carriers.stream(frame_length, commits=range(1, len(sets) + 1))
    run = up.run(stream)
    refused = [event for event in run.events if event["event"] == "arm refused"]
    assert not refused, refused
    commits = run.acquisitions[0].commits
    assert [c.turn for c in commits] == [commit_turn(n + 1) for n in range(len(commits))]
    return run


def assert_sums(acquisition, expected, low=0, high=None, trim=(0, 0)):
    """Antenna sums read from the FHB delay phase equal the expected ones where LIVE."""
    got = s.delay_phase(acquisition, trim)
    high = got.shape[-1] if high is None else min(high, got.shape[-1])
    state = acquisition.state[23 + max(trim) + 2 * np.arange(low, high)]
    live = state == duc.LIVE
    assert live.any()
    wrong = np.flatnonzero(live & np.any(got[..., low:high] != expected[..., low:high], axis=(0, 1)))
    if len(wrong):
        b = low + int(wrong[0])
        raise AssertionError(f"{len(wrong)} indices differ, first b = {b}: model "
                             f"{got[:, :, b].tolist()} specification {expected[:, :, b].tolist()}")


def assert_point(acquisition, b, antenna, x, g, phase=0, what=""):
    """One antenna sum at index b from a single slot: rotate((x * g + 2^14) >> 15)."""
    gained = s.apply_gain(x[:, b], g)
    i, q = s.rotate(gained[0], gained[1], phase << 16)
    got = s.delay_phase(acquisition)[antenna, :, b]
    assert acquisition.state[2 * b + 23] == duc.LIVE
    assert got.tolist() == [int(i), int(q)], f"{what} b = {b}, g = {g}"


def test_hand_values_follow_the_formulas():
    for gain, g in G_EFF.items():
        assert s.effective_gain(gain) == g
    for (gain, k), g in FIRST_STEP.items():
        assert (G_EFF[gain] * int(s.ramp_factor(100, 2 ** k, on=99))) >> k == g
    assert s.ramp_factor(np.arange(8), 8, on=2, off=7).tolist() == [0, 0, 0, 1, 2, 2, 1, 0]
    assert s.ramp_factor(np.arange(4), 4).tolist() == [4] * 4


# NO RAMP
def test_no_ramp_gives_release_output():
    carriers = s.Carriers(TURNS)
    carriers.random(0, 10, 0, 2 * TURNS_PER_FRAME, 1)
    carriers.random(2, 20, 0, 2 * TURNS_PER_FRAME, 2)
    carriers.random(2, 5, 2 * TURNS_PER_FRAME, TURNS, 3)
    carriers.random(7, 5, 0, TURNS, 4)
    first = {0: dict(bandwidth=10, gain=0x6000), 2: dict(bandwidth=20, antenna=1, phase=0x1234),
             7: dict(bandwidth=5, antenna=1, gain=0xB000)}
    second = {2: dict(bandwidth=5, antenna=0, phase=0x4321), 7: first[7]}
    run = run_sets(carriers, [(first, None, None), (second, 0, (0, 0))])
    acquisition = run.acquisitions[0]
    assert acquisition.commits[1].output == duc.Output(0, (0, 0))

    indices = s.delay_phase(acquisition).shape[-1]
    on, change = switch_index(1), switch_index(2)
    tc = commit_turn(2)
    slot0 = s.Slot(indices)
    slot0.write_chain(carriers, 10, 0, commit_turn(1), tc)
    slot0.play(on, change, G_EFF[0x6000])
    slot2 = s.Slot(indices)
    slot2.write_chain(carriers, 20, 2, commit_turn(1), tc)
    slot2.write_chain(carriers, 5, 2, tc, TURNS)
    slot2.play(on, change, G_EFF[0x8000], antenna=1, phase=0x1234)
    slot2.play(change, indices, G_EFF[0x8000], antenna=0, phase=0x4321)
    slot7 = s.Slot(indices)
    slot7.write_chain(carriers, 5, 7, commit_turn(1), TURNS)
    slot7.play(on, indices, G_EFF[0xB000], antenna=1)
    assert_sums(acquisition, s.antenna_sums([slot0, slot2, slot7], indices))
    assert np.all(acquisition.state == duc.LIVE)


# RAMP ON ADD, REMOVE AND BANDWIDTH CHANGE
@pytest.mark.parametrize("bandwidth", (5, 10, 20))
@pytest.mark.parametrize("k", LENGTHS)
def test_ramp_up_on_add(bandwidth, k):
    length, gain = 2 ** k, 0x8000
    carriers = s.Carriers(TURNS)
    carriers.random(2, bandwidth, 0, TURNS, 10 + bandwidth)
    run = run_sets(carriers, [({2: dict(bandwidth=bandwidth, gain=gain)}, k, None)])
    acquisition = run.acquisitions[0]
    assert acquisition.commits[0].output.ramp == k

    indices = s.delay_phase(acquisition).shape[-1]
    on = switch_index(1)
    slot = s.Slot(indices)
    slot.write_chain(carriers, bandwidth, 2, commit_turn(1), TURNS)
    slot.ramp(on, indices, G_EFF[gain], k, on=on)
    assert_sums(acquisition, s.antenna_sums([slot], indices))

    assert_point(acquisition, on - 1, 0, slot.x, 0, what="off below Sw,")
    assert_point(acquisition, on, 0, slot.x, 0, what="B_on,")
    assert_point(acquisition, on + 1, 0, slot.x, FIRST_STEP[gain, k], what="B_on + 1,")
    assert_point(acquisition, on + length, 0, slot.x, G_EFF[gain], what="B_on + R,")
    assert np.any(slot.x[:, on + 1]), "the chain output at B_on + 1 must not be zero"


@pytest.mark.parametrize("bandwidth", (5, 10, 20))
@pytest.mark.parametrize("k", LENGTHS)
def test_ramp_down_on_remove(bandwidth, k):
    length, gain = 2 ** k, 0xB000
    carriers = s.Carriers(TURNS)
    carriers.random(2, bandwidth, 0, 2 * TURNS_PER_FRAME, 20 + bandwidth)
    carriers.random(5, 10, 0, TURNS, 30)

    # The removed slot's registers hold another gain, which it must not play
    other = {5: dict(bandwidth=10, antenna=1)}
    first = {2: dict(bandwidth=bandwidth, gain=gain, phase=0x5000), **other}
    second = {2: dict(enable=False, bandwidth=bandwidth, gain=0x4000), **other}
    run = run_sets(carriers, [(first, k, None), (second, k, None)])
    acquisition = run.acquisitions[0]

    indices = s.delay_phase(acquisition).shape[-1]
    on, switch = switch_index(1), switch_index(2)
    off = 4 * commit_turn(2) + s.OFFSET[bandwidth]
    slot = s.Slot(indices)
    slot.write_chain(carriers, bandwidth, 2, commit_turn(1), commit_turn(2))
    slot.ramp(on, switch, G_EFF[gain], k, on=on, off=off, phase=0x5000)
    neighbour = s.Slot(indices)
    neighbour.write_chain(carriers, 10, 5, commit_turn(1), TURNS)
    neighbour.ramp(on, indices, G_EFF[0x8000], k, on=on, antenna=1)
    assert_sums(acquisition, s.antenna_sums([slot, neighbour], indices))

    assert_point(acquisition, off - length - 1, 0, slot.x, G_EFF[gain], 0x5000, "before the ramp,")
    assert_point(acquisition, off - length, 0, slot.x, G_EFF[gain], 0x5000, "B_off - R,")
    assert_point(acquisition, off - 1, 0, slot.x, FIRST_STEP[gain, k], 0x5000, "B_off - 1,")
    assert_point(acquisition, off, 0, slot.x, 0, what="B_off,")
    sums = s.delay_phase(acquisition)
    assert not sums[0, :, off:switch + 1].any(), "the slot plays zero from B_off up to Sw"
    assert np.any(slot.x[:, off - 1])


BANDWIDTH_CHANGES = [(5, 10), (10, 5), (10, 20), (20, 10), (5, 20), (20, 5)]


@pytest.mark.parametrize("old, new", BANDWIDTH_CHANGES)
@pytest.mark.parametrize("k", LENGTHS)
def test_ramp_on_bandwidth_change(old, new, k):
    length = 2 ** k
    tc = commit_turn(2)
    carriers = s.Carriers(TURNS)
    carriers.random(2, old, 0, tc, 40 + old)
    carriers.random(2, new, tc, TURNS, 50 + new)

    # Gain, phase and antenna change with the bandwidth
    first = {2: dict(bandwidth=old, gain=0x8000, phase=0x0800, antenna=0)}
    second = {2: dict(bandwidth=new, gain=0xB000, phase=0x9000, antenna=1)}
    run = run_sets(carriers, [(first, k, None), (second, k, None)])
    acquisition = run.acquisitions[0]

    indices = s.delay_phase(acquisition).shape[-1]
    on, switch = switch_index(1), switch_index(2)
    off = 4 * tc + min(s.OFFSET[old], s.OFFSET[new])
    slot = s.Slot(indices)
    slot.write_chain(carriers, old, 2, commit_turn(1), tc)
    slot.write_chain(carriers, new, 2, tc, TURNS)
    slot.ramp(on, switch, G_EFF[0x8000], k, on=on, off=off, antenna=0, phase=0x0800)
    slot.ramp(switch, indices, G_EFF[0xB000], k, on=switch, antenna=1, phase=0x9000)
    assert_sums(acquisition, s.antenna_sums([slot], indices))

    assert_point(acquisition, off - length, 0, slot.x, G_EFF[0x8000], 0x0800, "B_off - R,")
    assert_point(acquisition, off - 1, 0, slot.x, FIRST_STEP[0x8000, k], 0x0800, "B_off - 1,")
    assert_point(acquisition, off, 0, slot.x, 0, what="B_off,")
    assert_point(acquisition, switch, 1, slot.x, 0, what="B_on,")
    assert_point(acquisition, switch + 1, 1, slot.x, FIRST_STEP[0xB000, k], 0x9000, "B_on + 1,")
    assert_point(acquisition, switch + length, 1, slot.x, G_EFF[0xB000], 0x9000, "B_on + R,")
    sums = s.delay_phase(acquisition)
    assert not sums[:, :, off:switch + 1].any(), "silent from B_off to Sw on both antennas"
    assert np.any(slot.x[:, 4 * tc + s.OFFSET[new]:switch]), "new chain entries below Sw"


def test_stop_without_ramp_is_immediate():
    k, tc = 6, commit_turn(2)
    carriers = s.Carriers(TURNS)
    carriers.random(1, 10, 0, tc, 60)
    first = {1: dict(bandwidth=10)}
    second = {1: dict(enable=False)}
    run = run_sets(carriers, [(first, k, None), (second, 0, None)])
    acquisition = run.acquisitions[0]

    indices = s.delay_phase(acquisition).shape[-1]
    on, switch = switch_index(1), switch_index(2)
    slot = s.Slot(indices)
    slot.write_chain(carriers, 10, 1, commit_turn(1), tc)
    slot.ramp(on, switch, G_EFF[0x8000], k, on=on)
    assert_sums(acquisition, s.antenna_sums([slot], indices))
    assert_point(acquisition, 4 * tc + 44 - 1, 0, slot.x, G_EFF[0x8000], what="no B_off,")


def test_gain_phase_and_antenna_change_is_not_ramped():
    carriers = s.Carriers(TURNS)
    carriers.random(4, 10, 0, TURNS, 61)
    first = {4: dict(bandwidth=10, gain=0x6000, phase=0x1000)}
    second = {4: dict(bandwidth=10, gain=0xB000, phase=0xC000, antenna=1)}
    run = run_sets(carriers, [(first, 6, None), (second, 6, None)])
    acquisition = run.acquisitions[0]
    indices = s.delay_phase(acquisition).shape[-1]
    on, switch = switch_index(1), switch_index(2)
    slot = s.Slot(indices)
    slot.write_chain(carriers, 10, 4, commit_turn(1), TURNS)
    slot.ramp(on, switch, G_EFF[0x6000], 6, on=on, phase=0x1000)
    slot.ramp(switch, indices, G_EFF[0xB000], 0, antenna=1, phase=0xC000)
    assert_sums(acquisition, s.antenna_sums([slot], indices))
    assert_point(acquisition, switch - 1, 0, slot.x, G_EFF[0x6000], 0x1000, "before Sw,")
    assert_point(acquisition, switch, 1, slot.x, G_EFF[0xB000], 0xC000, "at Sw,")


@pytest.mark.parametrize("k", (3, 6))
def test_slot_removed_then_added_again(k):
    """B_off of the removal must not outlive it, nor B_on of the first start."""
    t1, t2, t3 = commit_turn(1), commit_turn(2), commit_turn(3)
    carriers = s.Carriers(TURNS)
    carriers.random(6, 5, 0, t2, 62)
    carriers.random(6, 10, t3, TURNS, 63)
    sets = [({6: dict(bandwidth=5, antenna=1)}, k, None),
            ({6: dict(enable=False, bandwidth=5)}, k, None),
            ({6: dict(bandwidth=10, antenna=0, gain=0xB000)}, k, None)]
    acquisition = run_sets(carriers, sets).acquisitions[0]
    indices = s.delay_phase(acquisition).shape[-1]
    on, stop, again = switch_index(1), switch_index(2), switch_index(3)
    slot = s.Slot(indices)
    slot.write_chain(carriers, 5, 6, t1, t2)
    slot.write_chain(carriers, 10, 6, t3, TURNS)
    slot.ramp(on, stop, G_EFF[0x8000], k, on=on, off=4 * t2, antenna=1)
    slot.ramp(again, indices, G_EFF[0xB000], k, on=again)
    assert_sums(acquisition, s.antenna_sums([slot], indices))
    assert_point(acquisition, again + 1, 0, slot.x, FIRST_STEP[0xB000, k], what="B_on + 1,")
    assert_point(acquisition, again + 2 ** k, 0, slot.x, G_EFF[0xB000], what="B_on + R,")


@pytest.mark.parametrize("k", (3, 6))
def test_bandwidth_change_then_remove(k):
    """B_on of the bandwidth change governs, and B_off of the change is gone after its Sw."""
    t1, t2, t3 = commit_turn(1), commit_turn(2), commit_turn(3)
    carriers = s.Carriers(TURNS)
    carriers.random(7, 5, 0, t2, 64)
    carriers.random(7, 10, t2, t3, 65)
    sets = [({7: dict(bandwidth=5)}, k, None),
            ({7: dict(bandwidth=10, gain=0x6000)}, k, None),
            ({}, k, None)]
    acquisition = run_sets(carriers, sets).acquisitions[0]
    indices = s.delay_phase(acquisition).shape[-1]
    on, change, stop = switch_index(1), switch_index(2), switch_index(3)
    slot = s.Slot(indices)
    slot.write_chain(carriers, 5, 7, t1, t2)
    slot.write_chain(carriers, 10, 7, t2, t3)
    slot.ramp(on, change, G_EFF[0x8000], k, on=on, off=4 * t2)
    slot.ramp(change, stop, G_EFF[0x6000], k, on=change, off=4 * t3 + 44)
    assert_sums(acquisition, s.antenna_sums([slot], indices))
    assert_point(acquisition, 4 * t3 + 44 - 1, 0, slot.x, G_EFF[0x6000] >> k, what="B_off - 1,")
    assert_point(acquisition, 4 * t3 + 44, 0, slot.x, 0, what="B_off,")


# 20 MHZ PAIRS
def pair_slots(indices, carriers, plays):
    """plays: (slot, bandwidth, chain turns, index range, gain, B_on, B_off, k, antenna)."""
    slots = []
    for number, bandwidth, turns, (low, high), gain, on, off, k, antenna in plays:
        slot = s.Slot(indices)
        slot.write_chain(carriers, bandwidth, number, *turns)
        slot.ramp(low, indices if high is None else high, G_EFF[gain], k, on=on, off=off,
                  antenna=antenna)
        slots.append(slot)
    return slots


@pytest.mark.parametrize("k", (3, 6))
def test_20_mhz_carrier_takes_a_running_odd_slot(k):
    """Slot 2 goes from 10 to 20 MHz, which stops the 5 MHz carrier of slot 3."""
    t1, tc = commit_turn(1), commit_turn(2)
    carriers = s.Carriers(TURNS)
    carriers.random(2, 10, 0, tc, 70)
    carriers.random(3, 5, 0, tc, 71)
    carriers.random(2, 20, tc, TURNS, 72)
    first = {2: dict(bandwidth=10), 3: dict(bandwidth=5, antenna=1)}
    second = {2: dict(bandwidth=20), 3: dict(bandwidth=5, antenna=1)}
    run = run_sets(carriers, [(first, k, None), (second, k, None)])
    acquisition = run.acquisitions[0]
    on, switch = switch_index(1), switch_index(2)
    off2, off3 = 4 * tc + 44, 4 * tc + 0
    indices = s.delay_phase(acquisition).shape[-1]
    slot2, slot3 = pair_slots(indices, carriers, [
        (2, 10, (t1, tc), (on, switch), 0x8000, on, off2, k, 0),
        (3, 5, (t1, tc), (on, switch), 0x8000, on, off3, k, 1)])
    slot2.write_chain(carriers, 20, 2, tc, TURNS)
    slot2.ramp(switch, indices, G_EFF[0x8000], k, on=switch)
    assert_sums(acquisition, s.antenna_sums([slot2, slot3], indices))
    assert_point(acquisition, off3 - 1, 1, slot3.x, FIRST_STEP[0x8000, k], what="slot 3 B_off - 1,")
    assert_point(acquisition, off3, 1, slot3.x, 0, what="slot 3 B_off,")
    assert not s.delay_phase(acquisition)[1, :, off3:].any()


@pytest.mark.parametrize("k", (3, 6))
def test_20_mhz_carrier_added_on_even_slot_stops_odd_slot(k):
    t1, tc = commit_turn(1), commit_turn(2)
    carriers = s.Carriers(TURNS)
    carriers.random(3, 10, 0, tc, 80)
    carriers.random(2, 20, tc, TURNS, 81)
    first = {3: dict(bandwidth=10, gain=0xB000, antenna=1)}
    second = {2: dict(bandwidth=20), 3: dict(bandwidth=10, gain=0xB000, antenna=1)}
    run = run_sets(carriers, [(first, k, None), (second, k, None)])
    acquisition = run.acquisitions[0]
    on, switch = switch_index(1), switch_index(2)
    off3 = 4 * tc + 44
    indices = s.delay_phase(acquisition).shape[-1]
    slot3, slot2 = pair_slots(indices, carriers, [
        (3, 10, (t1, tc), (on, switch), 0xB000, on, off3, k, 1),
        (2, 20, (tc, TURNS), (switch, None), 0x8000, switch, None, k, 0)])
    assert_sums(acquisition, s.antenna_sums([slot3, slot2], indices))
    assert_point(acquisition, off3 - 2 ** k, 1, slot3.x, G_EFF[0xB000], what="slot 3 B_off - R,")
    assert_point(acquisition, off3 - 1, 1, slot3.x, FIRST_STEP[0xB000, k], what="slot 3 B_off - 1,")
    assert_point(acquisition, off3, 1, slot3.x, 0, what="slot 3 B_off,")
    assert_point(acquisition, switch + 1, 0, slot2.x, FIRST_STEP[0x8000, k], what="slot 2 B_on + 1,")


@pytest.mark.parametrize("k", (3, 6))
@pytest.mark.parametrize("leaves_to", (10, None))
def test_20_mhz_carrier_leaving_starts_odd_slot(k, leaves_to):
    """Slot 3 is enabled in its registers all along and starts when slot 2 leaves 20 MHz."""
    t1, tc = commit_turn(1), commit_turn(2)
    carriers = s.Carriers(TURNS)
    carriers.random(2, 20, 0, tc, 90)
    carriers.random(3, 5, tc, TURNS, 91)
    if leaves_to:
        carriers.random(2, leaves_to, tc, TURNS, 92)
    odd = dict(bandwidth=5, gain=0xB000, antenna=1)
    first = {2: dict(bandwidth=20), 3: odd}
    second = {3: odd}
    if leaves_to:
        second[2] = dict(bandwidth=leaves_to)
    run = run_sets(carriers, [(first, k, None), (second, k, None)])
    acquisition = run.acquisitions[0]
    on, switch = switch_index(1), switch_index(2)
    off2 = 4 * tc + (44 if leaves_to else 66)
    indices = s.delay_phase(acquisition).shape[-1]
    slot2, slot3 = pair_slots(indices, carriers, [
        (2, 20, (t1, tc), (on, switch), 0x8000, on, off2, k, 0),
        (3, 5, (tc, TURNS), (switch, None), 0xB000, switch, None, k, 1)])
    if leaves_to:
        slot2.write_chain(carriers, leaves_to, 2, tc, TURNS)
        slot2.ramp(switch, indices, G_EFF[0x8000], k, on=switch)
    assert_sums(acquisition, s.antenna_sums([slot2, slot3], indices))
    assert_point(acquisition, switch - 1, 1, slot3.x, 0, what="slot 3 off below Sw,")
    assert_point(acquisition, switch + 1, 1, slot3.x, FIRST_STEP[0xB000, k], what="slot 3 B_on + 1,")
    assert_point(acquisition, switch + 2 ** k, 1, slot3.x, G_EFF[0xB000], what="slot 3 B_on + R,")
    assert_point(acquisition, off2, 0, slot2.x, 0, what="slot 2 B_off,")


def test_odd_slot_under_a_20_mhz_carrier_is_committed_off():
    carriers = s.Carriers(TURNS)
    carriers.random(2, 20, 0, carriers.turns, 93)
    stream = lose_framing(carriers.stream(FRAME, commits=[1]), 2)
    odd = dict(bandwidth=10, antenna=1, gain=0xB000)
    run = run_sets(carriers, [({2: dict(bandwidth=20), 3: odd}, 6, None)], stream=stream)
    (commit,) = run.acquisitions[0].commits
    assert len(run.acquisitions) == 2
    for config in (commit.config, run.acquisitions[1].restart_config):
        assert config[2].enable
        assert not config[3].enable
        assert (config[3].bandwidth, config[3].antenna, config[3].gain) == (1, 1, 0xB000)


# RESTART
def lose_framing(stream, frame):
    """Drop one turn of words in mid-frame, so framing is lost and the next frame start anchors."""
    return link.drop_words(stream, s.LEAD + frame * FRAME + 300, 8)


def restart_carriers(carriers, anchor_turn):
    moved = s.Carriers(carriers.turns - anchor_turn)
    moved.i, moved.q = carriers.i[anchor_turn:], carriers.q[anchor_turn:]
    moved.valid = carriers.valid[anchor_turn:]
    return moved


@pytest.mark.parametrize("k", (0, 3, 6))
def test_restart_ramps_every_slot_on_from_83(k):
    carriers = s.Carriers(TURNS)
    carriers.random(0, 10, 0, TURNS, 100)
    carriers.random(6, 5, 0, TURNS, 101)
    carriers.random(4, 20, 0, TURNS, 102)
    slots = {0: dict(bandwidth=10), 6: dict(bandwidth=5, antenna=1, gain=0xB000),
             4: dict(bandwidth=20, antenna=1, gain=0x6000)}

    # Slot 5 is enabled in its registers but taken by the 20 MHz carrier of slot 4
    odd = {5: dict(bandwidth=10, antenna=0, gain=0xB000)}
    stream = lose_framing(carriers.stream(FRAME, commits=[1]), 2)
    run = run_sets(carriers, [({**slots, **odd}, k, None)], stream=stream)
    assert len(run.acquisitions) == 2
    restart = run.acquisitions[1]
    assert restart.commits == []
    assert restart.restart_output == duc.Output(k, (0, 0))

    # The dropped turn moves every later word down by 8
    anchor_turn = (restart.anchor + 8 - s.LEAD) // 8
    assert anchor_turn == commit_turn(3)
    moved = restart_carriers(carriers, anchor_turn)
    indices = s.delay_phase(restart).shape[-1]
    on = s.SWITCH_DELAY
    expected_slots = []
    for number, setting in slots.items():
        slot = s.Slot(indices)
        slot.write_chain(moved, setting["bandwidth"], number, 0, moved.turns)
        slot.ramp(on, indices, G_EFF[setting.get("gain", 0x8000)], k, on=on,
                  antenna=setting.get("antenna", 0))
        expected_slots.append(slot)
    assert_sums(restart, s.antenna_sums(expected_slots, indices))

    slot0 = expected_slots[0]
    assert_point(restart, on, 0, slot0.x, 0 if k else G_EFF[0x8000], what="restart B_on,")
    assert_point(restart, on + 1, 0, slot0.x, FIRST_STEP[0x8000, k] if k else G_EFF[0x8000],
                 what="restart B_on + 1,")
    if k:
        assert_point(restart, on + 2 ** k, 0, slot0.x, G_EFF[0x8000], what="restart B_on + R,")


def test_restart_takes_the_committed_ramp_not_the_armed_one():
    carriers = s.Carriers(TURNS)
    carriers.random(0, 10, 0, TURNS, 110)
    slots = {0: dict(bandwidth=10)}
    up = duc.Upconverter()
    up.write(0, duc.FRAME_LENGTH, FRAME)
    s.program(up, 0, slots, 6, (0, 3))
    s.program(up, arm_word(1), {0: dict(bandwidth=10, gain=0x4000)}, 3, (20, 30))
    stream = lose_framing(carriers.stream(FRAME, commits=[1]), 2)
    run = up.run(stream)
    restart = run.acquisitions[1]
    assert restart.restart_output == duc.Output(6, (0, 3))
    assert restart.restart_config[0].gain == 0x8000

    moved = restart_carriers(carriers, (restart.anchor + 8 - s.LEAD) // 8)
    indices = s.delay_phase(restart).shape[-1]
    slot = s.Slot(indices)
    slot.write_chain(moved, 10, 0, 0, moved.turns)
    slot.ramp(83, indices, G_EFF[0x8000], 6, on=83)
    assert_sums(restart, s.antenna_sums([slot], indices), high=83 + 100, trim=(0, 3))
    assert_point(restart, 84, 0, slot.x, FIRST_STEP[0x8000, 6], what="restart B_on + 1,")


# STALE ACCUMULATOR CASES
DC = (4000, -2500)


def stale_case(sets, segments):
    """Slot 1 at 10 MHz with DC input, removed by the last set. segments are
    (low, high, g_eff, k, B_on, ramped down) for index ranges."""
    carriers = s.Carriers(TURNS)
    stop = commit_turn(len(sets))
    carriers.constant(1, 10, 0, stop, DC)
    acquisition = run_sets(carriers, sets).acquisitions[0]
    indices = s.delay_phase(acquisition).shape[-1]
    slot = s.Slot(indices)
    slot.write_chain(carriers, 10, 1, commit_turn(1), stop)
    off = 4 * stop + 44
    for low, high, g_eff, k, on, ramp_off in segments:
        slot.ramp(low, high, g_eff, k, on=on, off=off if ramp_off else None)
    assert_sums(acquisition, s.antenna_sums([slot], indices))
    return acquisition, slot, off


def assert_zero_at_b_off(acquisition, slot, off, g_eff, what, k=6):
    length = 2 ** k
    assert_point(acquisition, off - length, 0, slot.x, g_eff, what=f"{what}, B_off - R,")
    assert_point(acquisition, off - 1, 0, slot.x, g_eff >> k, what=f"{what}, B_off - 1,")
    sums = s.delay_phase(acquisition)
    assert sums[0, :, off].tolist() == [0, 0], f"{what}: exactly zero at B_off"
    assert not sums[0, :, off:switch_index(len(acquisition.commits)) + 1].any()


@pytest.mark.parametrize("middle_ramp", (0, 6))
def test_gain_change_between_ramped_start_and_ramped_stop(middle_ramp):
    """GAIN 0x8000 ramped up at R = 64, halved, then ramped down at R = 64."""
    on, change, stop = switch_index(1), switch_index(2), switch_index(3)
    acquisition, slot, off = stale_case(
        [({1: dict(bandwidth=10, gain=0x8000)}, 6, None),
         ({1: dict(bandwidth=10, gain=0x4000)}, middle_ramp, None),
         ({1: dict(enable=False)}, 6, None)],
        [(on, change, G_EFF[0x8000], 6, on, False),
         (change, stop, G_EFF[0x4000], 6, on, True)])
    assert off - 64 > change
    assert_zero_at_b_off(acquisition, slot, off, G_EFF[0x4000], "gain halved")


def test_start_without_ramp_then_ramped_stop():
    on, stop = switch_index(1), switch_index(2)
    acquisition, slot, off = stale_case(
        [({1: dict(bandwidth=10, gain=0x8000)}, 0, None),
         ({1: dict(enable=False)}, 6, None)],
        [(on, stop, G_EFF[0x8000], 6, None, True)])
    assert_point(acquisition, on, 0, slot.x, G_EFF[0x8000], what="no ramp-up, Sw,")
    assert_zero_at_b_off(acquisition, slot, off, G_EFF[0x8000], "no ramp-up")


@pytest.mark.parametrize("up, down", [(3, 6), (6, 3)])
def test_ramp_length_changed_between_start_and_stop(up, down):
    on, stop = switch_index(1), switch_index(2)
    off = 4 * commit_turn(2) + 44
    acquisition, slot, _ = stale_case(
        [({1: dict(bandwidth=10, gain=0x8000)}, up, None),
         ({1: dict(enable=False)}, down, None)],
        [(on, off - 2 ** down, G_EFF[0x8000], up, on, False),
         (off - 2 ** down, stop, G_EFF[0x8000], down, on, True)])
    assert_point(acquisition, on + 1, 0, slot.x, FIRST_STEP[0x8000, up], what="B_on + 1,")
    assert_zero_at_b_off(acquisition, slot, off, G_EFF[0x8000], f"R from {2 ** up} to {2 ** down}",
                         k=down)


def accumulator(events, indices):
    """Bits 21:6 of a ramp accumulator. events maps an index to the operand that
    it adds modulo 2^22, and every other index holds."""
    value, out = 0, np.zeros(indices, np.int64)
    for b in range(indices):
        value = (value + events.get(b, 0)) % (1 << 22)
        out[b] = value >> 6
    return out


def accumulator_by_the_table(on, off, g_up, g_down, k, indices, ramp_up=True, change=None):
    """Operands of one slot started at `on` and stopped at `off` with R = 2^k, its
    gain changing without a ramp to g_down at Sw = change when given, by the
    specification's tables of operands and adds."""
    length = 2 ** k
    events = {}
    if ramp_up:
        events.update({b: g_up << (6 - k) for b in range(on + 1, on + length + 1)})
    else:
        events[on] = g_up << 6
    if change is not None:
        events[change] = (g_down - g_up) << 6
    committed = g_down if change is not None else g_up
    events.update({b: -(committed << (6 - k)) for b in range(off - length + 1, off + 1)})
    return accumulator(events, indices)


@pytest.mark.parametrize("k", LENGTHS)
@pytest.mark.parametrize("ramp_up", (True, False))
@pytest.mark.parametrize("gain_change", (False, True))
def test_accumulator_table_gives_the_formula(k, ramp_up, gain_change):
    on, change, off, indices = 10, 150, 300, 320
    g_up, g_down = G_EFF[0xB000], G_EFF[0x4000] if gain_change else G_EFF[0xB000]
    b = np.arange(on, off + 1)
    g_eff = np.where(gain_change & (b >= change), g_down, g_up)
    formula = (g_eff * s.ramp_factor(b, 2 ** k, on=on if ramp_up else None, off=off)) >> k
    got = accumulator_by_the_table(on, off, g_up, g_down, k, indices, ramp_up,
                                   change if gain_change else None)
    assert np.array_equal(got[on:off + 1], formula)
    assert got[off] == 0


def test_stale_accumulator_is_rejected():
    """Stepped without its loads, the example of the specification leaves 9,950 at
    B_off. The model's output is compared with that stale series and must differ."""
    g_up, g_down = G_EFF[0x8000], G_EFF[0x4000]
    events = {b: g_up for b in range(21, 85)}
    events.update({b: -g_down for b in range(337, 401)})
    assert accumulator(events, 401)[400] == 9950
    assert accumulator_by_the_table(20, 400, g_up, g_down, 6, 401, change=200)[400] == 0

    on, change, stop = switch_index(1), switch_index(2), switch_index(3)
    off = 4 * commit_turn(3) + 44
    steps = np.minimum(np.arange(off - 63, stop) - (off - 64), 64)
    stale = ((g_up << 6) - steps * g_down) >> 6
    assert stale[63] == 9950
    with pytest.raises(AssertionError, match="indices differ"):
        stale_case([({1: dict(bandwidth=10, gain=0x8000)}, 6, None),
                    ({1: dict(bandwidth=10, gain=0x4000)}, 0, None),
                    ({1: dict(enable=False)}, 6, None)],
                   [(on, change, g_up, 6, on, False),
                    (change, off - 63, g_down, 0, None, False),
                    (off - 63, stop, stale, 0, None, False)])


# ARM CHECKS
def frame_length_taken(value):
    return max(256, value & 0x1FFFF0)


def arm_outcome(ramp, frame_length, later_frame_length=None):
    """Events of one ARM with RAMP written as given and FRAME_LENGTH written before it.

    A FRAME_LENGTH that the register would round is written again after the ARM
    as the value it takes, so that the run checks the ARM and not the register."""
    up = duc.Upconverter()
    up.write(0, duc.FRAME_LENGTH, frame_length)
    s.program(up, 10, {0: dict(bandwidth=10)}, ramp)
    if later_frame_length is None and frame_length_taken(frame_length) != frame_length:
        later_frame_length = frame_length_taken(frame_length)
    if later_frame_length is not None:
        up.write(20, duc.FRAME_LENGTH, later_frame_length)
    stream_length = frame_length_taken(later_frame_length or frame_length)
    carriers = s.Carriers(3 * stream_length // 8)
    run = up.run(carriers.stream(stream_length, commits=[1]))
    return [event["event"] for event in run.events if event["word"] == 10], run


@pytest.mark.parametrize("ramp, frame_length, accepted", [
    (1, 1024, False), (2, 1024, False), (7, 1024, False),
    (3, 1024, True), (4, 1024, True), (5, 1024, True), (6, 1024, True),
    (0, 256, True), (0, 1008, True),
    (3, 1008, False), (6, 256, False), (4, 1008, False),
    (3, 1039, True),            # bits 3:0 of FRAME_LENGTH are ignored, so 1024
    (3, 1023, False),           # taken as 1008
    (3, 100, False),            # taken as 256
    (0, 100, True),
    (0x0B, 1024, True),         # RAMP bits above LENGTH are unused
    (0xF8, 1024, True),         # LENGTH 0
    (0xFF, 1024, False),        # LENGTH 7
])
def test_arm_ramp_checks(ramp, frame_length, accepted):
    events, run = arm_outcome(ramp, frame_length)
    assert events == (["armed"] if accepted else ["arm refused"])
    if accepted:
        assert [c.output.ramp for c in run.acquisitions[0].commits] == [ramp & 7]
    else:
        assert run.counters["arm_refused"] == 1
        assert all(not a.commits for a in run.acquisitions)


@pytest.mark.parametrize("written", (1039, 100, 1 << 21 | 1024))
def test_frame_length_write_is_rounded_by_the_register(written):
    up = duc.Upconverter()
    up.write(0, duc.FRAME_LENGTH, written)
    s.program(up, 10, {0: dict(bandwidth=10)}, 3 if written > 1024 else 0)
    carriers = s.Carriers(3 * frame_length_taken(written) // 8)
    run = up.run(carriers.stream(frame_length_taken(written), commits=[1]))
    assert run.acquisitions[0].frame_length == frame_length_taken(written)
    assert len(run.acquisitions[0].commits) == 1


def test_arm_check_reads_frame_length_at_the_arm():
    events, _ = arm_outcome(6, 1024, later_frame_length=256)
    assert events == ["armed"]
    events, _ = arm_outcome(6, 256, later_frame_length=1024)
    assert events == ["arm refused"]


def test_shadow_writes_after_the_arm_leave_the_pending_set():
    up = duc.Upconverter()
    up.write(0, duc.FRAME_LENGTH, FRAME)
    s.program(up, 10, {0: dict(bandwidth=10)}, 6, (4, 5))
    up.write(30, duc.RAMP, 3)
    up.write(30, duc.TRIM, 0x1F1F)
    carriers = s.Carriers(3 * TURNS_PER_FRAME)
    (commit,) = up.run(carriers.stream(FRAME, commits=[1])).acquisitions[0].commits
    assert commit.output == duc.Output(6, (4, 5))


def short_frame_restart(seed, second_set, ramp):
    """Slot 0 started with R = 64 at 1,024 words, FRAME_LENGTH lowered to 256 before
    a restart, and a second set armed in the first frame, which commits one frame
    after the anchor. Returns the run and the carriers of the restart."""
    first = s.Carriers(3 * TURNS_PER_FRAME)
    first.random(0, 10, 0, first.turns, seed)
    second = s.Carriers(8 * 32)
    second.random(0, 10, 0, second.turns, seed + 1)
    cut = s.LEAD + 2 * FRAME + 300
    words = np.concatenate([first.stream(FRAME, commits=[1]).words[:cut],
                            second.stream(256, commits=range(1, 8)).words])
    up = duc.Upconverter()
    up.write(0, duc.FRAME_LENGTH, FRAME)
    s.program(up, 0, {0: dict(bandwidth=10)}, 6)
    s.program(up, arm_word(1), second_set, ramp)
    up.write(cut - 100, duc.FRAME_LENGTH, 256)
    return up.run(link.LinkStream(words)), second


def test_commit_inside_the_ramps_of_a_restart_is_not_predicted():
    """With a ramp in the second set the output is not specified, and the model
    refuses to give one."""
    with pytest.raises(ValueError, match="ramp"):
        short_frame_restart(140, {0: dict(enable=False)}, 6)

    # The same without a ramp in the second set is predicted
    run, _ = short_frame_restart(140, {0: dict(enable=False)}, 0)
    restart = run.acquisitions[1]
    assert (restart.frame_length, [c.turn for c in restart.commits]) == (256, [32])


def test_set_without_a_ramp_keeps_the_restart_ramp_apart():
    """A gain change without a ramp one frame after a restart with R = 64 at frames of
    256 words: the kept B_on of 83 lies 128 indices below Sw, so the new set plays
    g_eff from Sw on."""
    run, second = short_frame_restart(150, {0: dict(bandwidth=10, gain=0x4000)}, 0)
    restart = run.acquisitions[1]
    assert restart.restart_output.ramp == 6
    assert [(c.turn, c.output.ramp) for c in restart.commits] == [(32, 0)]

    on, switch = s.SWITCH_DELAY, 4 * 32 + s.SWITCH_DELAY
    indices = s.delay_phase(restart).shape[-1]
    slot = s.Slot(indices)
    slot.write_chain(second, 10, 0, 0, second.turns)
    slot.ramp(on, switch, G_EFF[0x8000], 6, on=on)
    slot.play(switch, indices, G_EFF[0x4000])
    assert_sums(restart, s.antenna_sums([slot], indices))
    assert_point(restart, on + 64, 0, slot.x, G_EFF[0x8000], what="restart B_on + R,")
    assert_point(restart, switch - 1, 0, slot.x, G_EFF[0x8000], what="below Sw,")
    assert_point(restart, switch, 0, slot.x, G_EFF[0x4000], what="Sw,")
    assert_point(restart, switch + 1, 0, slot.x, G_EFF[0x4000], what="Sw + 1,")


def test_refused_ramp_leaves_nothing_pending():
    up = duc.Upconverter()
    up.write(0, duc.FRAME_LENGTH, FRAME)
    s.program(up, 10, {0: dict(bandwidth=10)}, 2)
    s.program(up, 40, {0: dict(bandwidth=10, gain=0x4000)}, 4, (3, 9))
    carriers = s.Carriers(3 * TURNS_PER_FRAME)
    run = up.run(carriers.stream(FRAME, commits=[1]))
    assert [e["event"] for e in run.events if e["word"] in (10, 40)] == ["arm refused", "armed"]
    (commit,) = run.acquisitions[0].commits
    assert commit.output == duc.Output(4, (3, 9))
    assert commit.config[0].gain == 0x4000


# DELAY TRIM
def trim_scenario(trims, loss_frame=None, second_trims=None):
    """Carriers on both antennas from frame 1. Returns the run and the run with both trims 0,
    whose antenna sums are checked against the specification's arithmetic first."""
    carriers = s.Carriers(TURNS)
    carriers.random(0, 10, 0, TURNS, 120)
    carriers.random(5, 5, 0, TURNS, 121)
    slots = {0: dict(bandwidth=10, phase=0x2000), 5: dict(bandwidth=5, antenna=1, gain=0xB000)}
    runs = []
    for trim, second in ((trims, second_trims), ((0, 0), (0, 0) if second_trims else None)):
        sets = [(slots, 0, trim)]
        if second is not None:
            sets.append((slots, 0, second))
        stream = carriers.stream(FRAME, commits=range(1, len(sets) + 1))
        if loss_frame is not None:
            stream = lose_framing(stream, loss_frame)
        runs.append(run_sets(carriers, sets, stream=stream))

    base = runs[1].acquisitions[0]
    indices = s.delay_phase(base).shape[-1]
    on = switch_index(1)
    expected = []
    for number, setting in slots.items():
        slot = s.Slot(indices)
        slot.write_chain(carriers, setting["bandwidth"], number, commit_turn(1), TURNS)
        slot.play(on, indices, G_EFF[setting.get("gain", 0x8000)], setting.get("antenna", 0),
                  setting.get("phase", 0))
        expected.append(slot)
    assert_sums(base, s.antenna_sums(expected, indices))
    return runs


def dac(acquisition):
    return np.stack([acquisition.dac_i, acquisition.dac_q], axis=1).astype(np.int64)


def shifted(base, delays):
    """DAC m = base FHB output m - delay(m), zero before output 0."""
    m = np.arange(base.shape[-1])
    out = np.zeros_like(base)
    for antenna in (0, 1):
        source = m - delays[antenna]
        inside = source >= 0
        out[antenna][:, inside] = base[antenna][:, source[inside]]
    return out


def assert_live_equal(acquisition, expected):
    got = dac(acquisition)
    live = acquisition.state == duc.LIVE
    wrong = np.flatnonzero(live & np.any(got != expected, axis=(0, 1)))
    assert not len(wrong), (f"{len(wrong)} DAC samples differ, first m = {wrong[0]}: "
                            f"model {got[:, :, wrong[0]].tolist()} "
                            f"specification {expected[:, :, wrong[0]].tolist()}")


@pytest.mark.parametrize("trims", [(0, 31), (31, 0), (31, 31), (0, 0), (1, 30)])
def test_trim_limits_from_the_commit_and_the_restart(trims):
    run, base = trim_scenario(trims, loss_frame=2)
    assert len(run.acquisitions) == 2 and len(base.acquisitions) == 2

    # From DAC sample 2 Sw of the commit
    acquisition, reference = run.acquisitions[0], base.acquisitions[0]
    assert acquisition.commits[0].output.trim == trims
    m = np.arange(dac(reference).shape[-1])
    delays = [np.where(m >= 2 * switch_index(1), t, 0) for t in trims]
    assert_live_equal(acquisition, shifted(dac(reference), delays))
    assert np.array_equal(acquisition.state, reference.state)

    # From DAC sample 0 of the restart, zeros first
    restart, reference = run.acquisitions[1], base.acquisitions[1]
    assert restart.restart_output.trim == trims
    expected = shifted(dac(reference), [np.full(len(restart.state), t) for t in trims])
    assert_live_equal(restart, expected)
    for antenna, t in enumerate(trims):
        assert not dac(restart)[antenna, :, :t].any()
        assert np.all(restart.state[:t] == duc.LIVE)

    # The trimmed carrier itself, from the delay phase
    assert_sums(restart, s.delay_phase(reference), low=83, trim=trims)


@pytest.mark.parametrize("old, new", [((5, 20), (12, 3)), ((0, 31), (31, 0)), ((31, 0), (0, 31))])
def test_trim_change_repeats_or_skips_once_at_2sw(old, new):
    run, base = trim_scenario(old, second_trims=new)
    acquisition, reference = run.acquisitions[0], base.acquisitions[0]
    assert acquisition.commits[1].output.trim == new
    m = np.arange(dac(reference).shape[-1])
    first, change = 2 * switch_index(1), 2 * switch_index(2)
    delays = [np.select([m < first, m < change], [0, old[a]], new[a]) for a in (0, 1)]
    assert_live_equal(acquisition, shifted(dac(reference), delays))

    # Explicitly at 2 Sw: DAC 2 Sw - 1 carries FHB 2 Sw - 1 - old, DAC 2 Sw carries FHB 2 Sw - new
    got, fhb = dac(acquisition), dac(reference)
    for antenna in (0, 1):
        before, after = change - 1 - old[antenna], change - new[antenna]
        assert got[antenna, :, change - 1].tolist() == fhb[antenna, :, before].tolist()
        assert got[antenna, :, change].tolist() == fhb[antenna, :, after].tolist()
        d = new[antenna] - old[antenna]
        assert after - before - 1 == -d
        if d > 0:
            assert np.array_equal(got[antenna, :, change:change + d],
                                  got[antenna, :, change - d:change]), "repeated once"


def test_mute_with_trim_at_the_same_sample():
    run, base = trim_scenario((31, 7), loss_frame=2)
    acquisition, reference = run.acquisitions[0], base.acquisitions[0]
    assert acquisition.mute_window is not None
    assert acquisition.mute_window == reference.mute_window
    assert np.array_equal(acquisition.state, reference.state)
    muted = acquisition.state == duc.MUTED
    assert muted.any()
    assert not dac(acquisition)[:, :, muted].any()
    m = np.arange(len(acquisition.state))
    delays = [np.where(m >= 2 * switch_index(1), t, 0) for t in (31, 7)]
    expected = shifted(dac(reference), delays)
    either = acquisition.state == duc.EITHER
    assert np.array_equal(dac(acquisition)[:, :, either], expected[:, :, either])
    assert_live_equal(acquisition, expected)


def test_playback_with_trim_31_and_no_link_is_never_muted():
    up = duc.Upconverter()
    up.write(0, duc.FRAME_LENGTH, FRAME)
    s.program(up, 0, {0: dict(bandwidth=10)}, 0, (31, 31))
    run = up.run(link.LinkStream(np.zeros(0, np.uint64)))
    assert run.acquisitions == []

    host = playback.HostPort()
    pattern = [(n * 0x00030001 + 0x10000) & 0xFFFFFFFF for n in range(100)]
    host.write(playback.RAM_SELECT, 0)
    host.write(playback.RAM_ADDRESS, 0)
    for word in pattern:
        host.write(playback.RAM_DATA, word)
    host.write(playback.PLAYBACK_LENGTH_A, len(pattern))
    host.write(duc.CONTROL, 1 << 1)
    played = host.playback(0, start=500)
    timeline = playback.dac_timeline(run, [], 0, 2000, [played])
    words = timeline.words(0, 500, 1500)
    assert np.all(words.state == duc.LIVE), "a playing antenna is never muted"
    assert np.array_equal(words.value, np.resize(pattern, 1500)), "playback is not trimmed"
    assert np.all(timeline.state[1] == duc.MUTED)


def test_playback_with_trim_31_and_a_link_loss():
    run, base = trim_scenario((31, 31), loss_frame=2)
    c0 = [a.anchor_time + duc.DEFAULT_LATENCY for a in run.acquisitions]
    host = playback.HostPort()
    pattern = [(n * 0x01010003) & 0xFFFFFFFF for n in range(64)]
    host.write(playback.RAM_SELECT, 0)
    for word in pattern:
        host.write(playback.RAM_DATA, word)
    host.write(playback.PLAYBACK_LENGTH_A, len(pattern))
    host.write(duc.CONTROL, 1 << 1)
    played = host.playback(0, start=1200)
    count = c0[1] + 3000
    timeline = playback.dac_timeline(run, c0, 0, count, [played])
    words = timeline.words(0, 1200, count - 1200)
    assert np.all(words.state == duc.LIVE), "the playback goes on through the mute and the anchor"
    assert np.array_equal(words.value, np.resize(pattern, count - 1200))

    # Antenna B carries the trimmed link, muted at the same samples as without a trim
    untrimmed = playback.dac_timeline(base, c0, 0, count)
    assert np.array_equal(timeline.state[1], untrimmed.state[1])
    assert (timeline.state[1] == duc.MUTED).any()


# REGISTERS
def test_register_addresses_and_fields():
    assert (duc.RAMP, duc.TRIM) == (0x050, 0x051)
    carriers = s.Carriers(3 * TURNS_PER_FRAME)
    for value, trims in [(0xFFFFFFFF, (31, 31)), (0x1F00, (0, 31)), (0x001F, (31, 0)),
                         (0xE0E0, (0, 0)), (0x0A11, (17, 10))]:
        up = duc.Upconverter()
        up.write(0, duc.FRAME_LENGTH, FRAME)
        s.program(up, 0, {0: dict(bandwidth=10)}, arm=False)
        up.write(0, duc.TRIM, value)
        up.arm(0)
        (commit,) = up.run(carriers.stream(FRAME, commits=[1])).acquisitions[0].commits
        assert commit.output.trim == trims, hex(value)


def test_reset_values_are_zero():
    carriers = s.Carriers(3 * TURNS_PER_FRAME)
    up = duc.Upconverter()
    up.write(0, duc.FRAME_LENGTH, FRAME)
    s.program(up, 0, {0: dict(bandwidth=10)})
    acquisition = up.run(carriers.stream(FRAME, commits=[1])).acquisitions[0]
    assert acquisition.restart_output == duc.Output(0, (0, 0))
    assert acquisition.commits[0].output == duc.Output(0, (0, 0))


def test_read_back_addresses_take_no_write():
    """0x058 and 0x059 are read-only copies of the committed values."""
    carriers = s.Carriers(3 * TURNS_PER_FRAME)
    for address in (0x058, 0x059):
        up = duc.Upconverter()
        up.write(0, duc.FRAME_LENGTH, FRAME)
        s.program(up, 0, {0: dict(bandwidth=10)}, arm=False)
        try:
            up.write(0, address, 0x1F1F if address == 0x059 else 4)
        except ValueError:
            continue            # the model declines the address, it does not take it
        up.arm(0)
        (commit,) = up.run(carriers.stream(FRAME, commits=[1])).acquisitions[0].commits
        assert commit.output == duc.Output(0, (0, 0))


def test_board_reset_clears_shadow_and_committed_ramp_and_trim():
    carriers = s.Carriers(TURNS)
    carriers.random(0, 10, 0, TURNS, 130)
    up = duc.Upconverter()
    up.write(0, duc.FRAME_LENGTH, FRAME)
    s.program(up, 0, {0: dict(bandwidth=10)}, 6, (31, 31))
    reset_word = s.LEAD + 2 * FRAME + 100
    release = reset_word + 200
    up.reset("board", reset_word, release=release)

    # FRAME_LENGTH returns to its default too, so it is written again; the
    # slot is armed again without RAMP or TRIM writes
    up.write(release + 10, duc.FRAME_LENGTH, FRAME)
    s.program(up, release + 20, {0: dict(bandwidth=10, gain=0x4000)})
    run = up.run(carriers.stream(FRAME, commits=[1, 4]))
    first, second = run.acquisitions[0], run.acquisitions[-1]
    assert first.commits[0].output == duc.Output(6, (31, 31))
    assert second.restart_output == duc.Output(0, (0, 0))
    assert [c.output for c in second.commits] == [duc.Output(0, (0, 0))]
