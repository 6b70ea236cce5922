"""Cases of the link unit testbench: stimulus files and the reference the RTL must match.

The link words and the acquisitions come from the link model (model/link.py).
The routing of words into the slot FIFOs, the commits and the counters are
worked out here from the specification.
"""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
from model import link  # noqa: E402

# CONTROL LINE BITS
CONTROL_STOP = 1 << 0       # no rx clock edge in this slot
CONTROL_RESET = 1 << 1      # rx reset asserted in this slot
CONTROL_ARM = 1 << 2        # next_config := configs[index], next_valid := 1
CONTROL_RESYNC = 1 << 3     # tx raises a resync request
CONTROL_PROBE = 1 << 4      # log the slot 0 FIFO pointers
CONTROL_STALL = 1 << 5      # eng stops popping while set
CONTROL_IDLE = 1 << 6       # an rx clock edge that takes no link word
CONTROL_ENG_RESET = 1 << 7  # eng reset asserted in this slot
CONTROL_INDEX = 8           # config index in bits 11:8
CONTROL_ENG_RESTART = 1 << 12   # cfg toggles the eng restart bit

ENTRY_SAMPLE, ENTRY_COMMIT, ENTRY_RESTART = 0, 1, 2
BW_5, BW_10, BW_20 = 0, 1, 2
LEAD = 96

# Slot configurations as (enable, bandwidth code)
MIXED = [(1, BW_10), (1, BW_5), (1, BW_20), (1, BW_10), (1, BW_10), (0, BW_5), (1, BW_5), (1, BW_10)]
CHANGED = [(1, BW_5), (1, BW_10), (1, BW_20), (0, BW_5), (1, BW_10), (1, BW_10), (1, BW_20), (1, BW_5)]
R3_SET = [(1, BW_5), (1, BW_10), (0, BW_5), (1, BW_20), (1, BW_10), (1, BW_5), (1, BW_20), (0, BW_5)]


def config_bits(config):
    value = 0
    for slot, (enable, bandwidth) in enumerate(config):
        value |= (enable & 1) << (68 * slot)
        value |= (bandwidth & 3) << (68 * slot + 1)
    return value


def effective(config):
    slots = list(config)
    for even in range(0, 8, 2):
        if slots[even][0] and slots[even][1] == BW_20:
            slots[even + 1] = (0, slots[even + 1][1])
    return slots


# STREAMS
def random_traffic(turns, seed, valid_probability=0.9):
    """Random samples. The last 8 turns carry nothing, so that the words still in
    the RTL pipeline when the stimulus ends hold no rate error."""
    rng = np.random.default_rng(seed)
    i = rng.integers(-32768, 32768, size=(turns, 8))
    q = rng.integers(-32768, 32768, size=(turns, 8))
    valid = (rng.random((turns, 8)) < valid_probability).astype(np.uint8)
    valid[-8:] = 0
    return i, q, valid


def set_start_bit(stream, at):
    """A frame start at word `at` with good parity."""
    return link.flip_bits(stream, at, [link.S_BIT, link.P_BIT])


def flip_parity(stream, at):
    return link.flip_bits(stream, at, [5])


def flagged_start(stream, at):
    """Word `at` made a frame start with C set and good parity."""
    word = int(stream.words[at])
    flips = [bit for bit in (link.S_BIT, link.C_BIT) if not word >> bit & 1]
    if len(flips) % 2:
        flips.append(link.P_BIT)
    return link.flip_bits(stream, at, flips)


# REFERENCE
class Reference:
    """Acquisitions, commits, FIFO entries and counters of a stream.

    arms holds (word, config index): the set reaches rx so that the frame starts
    from that word on see it. The committed set is the one loaded at the next
    acquisition. hold is a (first, last) word range in which the receiver may
    not acquire, because a commit is still on its way through cfg.
    """

    def __init__(self, stream, frame_length, configs, restart_index, arms, host_timed,
                 cuts=(), hold=None):
        self.stream = stream
        self.frame_length = frame_length
        self.configs = configs
        self.host_timed = host_timed
        self.hold = hold
        self.arms = sorted(arms)
        self.framings = self._deframe(sorted(cuts))
        self.committed = configs[restart_index]
        self.counters = dict(parity_errors=0, position_errors=0, framing_losses=0,
                             commits=0, rate_errors=0, commits_unarmed=0)
        self.acquisitions = [self._acquisition(framing) for framing in self.framings]

    def _deframe(self, cuts):
        """The model's acquisitions, with framing also dropped at each cut word
        (a resync request or an overflow, at the word where the RTL dropped it)."""
        framings, start = [], 0
        while start < len(self.stream):
            part = link.LinkStream(self.stream.words[start:],
                                   [link.ClockStop(s.index - start, s.cycles, s.rx_reset, s.held)
                                    for s in self.stream.stops if s.index >= start])
            found = link.deframe(part, self.frame_length)
            if not found:
                break
            first = found[0]
            first.anchor += start
            first.frame_starts = first.frame_starts + start
            if first.end is not None:
                first.end += start
            if self.hold and self.hold[0] < first.anchor < self.hold[1]:
                start = self.hold[1]
                continue
            cut = next((c for c in cuts if c > first.anchor), None)
            if cut is not None and (first.end is None or cut < first.end):
                keep = first.frame_starts < cut
                first.frame_starts = first.frame_starts[keep]
                first.commit_flags = first.commit_flags[keep]
                first.end, first.cause = cut, "cut"
                first.parity_errors, first.position_errors = self._errors(first, cut)
            framings.append(first)
            if first.end is None:
                break
            if first.cause == "rx reset":
                start = first.end + sum(s.held for s in self.stream.stops if s.index == first.end)
            else:
                start = first.end + 1
        return framings

    def _errors(self, framing, end):
        words = self.stream.view(0, framing.anchor, end + 1)
        position = (np.arange(framing.anchor, end + 1) - framing.anchor) % self.frame_length
        good = link.parity(words) == 0
        c = link.flag(words, link.C_BIT)
        wrong = (position != 0) & (c != link.expected_position_bit(np.maximum(position, 1)))
        return int((~good).sum()), int(wrong.sum())

    def _acquisition(self, framing):
        anchor = framing.anchor
        end = framing.end if framing.end is not None else len(self.stream)
        commits = []
        config = self.committed
        for word, c in zip(framing.frame_starts.tolist(), framing.commit_flags.tolist()):
            # The anchor never commits, and its flag counts only with nothing armed
            armed = self._armed(word)
            if word == anchor:
                if c and armed is None:
                    self.counters["commits_unarmed"] += 1
            elif armed is not None and (self.host_timed or c):
                commits.append({"word": word, "turn": (word - anchor) // 8, "config": armed})
                self.committed = self.configs[armed]
                self.arms = [arm for arm in self.arms if arm[0] > word]
                self.counters["commits"] += 1
            elif c:
                self.counters["commits_unarmed"] += 1

        timeline = [(0, config)]
        timeline += [(commit["turn"], self.configs[commit["config"]]) for commit in commits]

        entries = self._entries(anchor, end, commits, config)
        if framing.end is not None:
            self.counters["framing_losses"] += 1
        self.counters["parity_errors"] += framing.parity_errors
        self.counters["position_errors"] += framing.position_errors
        self.counters["rate_errors"] += self._rate_errors(anchor, end, timeline)
        return {"anchor": anchor, "end": framing.end, "cause": framing.cause,
                "commits": [{"word": c["word"], "turn": c["turn"]} for c in commits],
                "entries": entries}

    def _armed(self, word):
        pending = [arm for arm in self.arms if arm[0] <= word]
        return pending[0][1] if pending else None

    def _config_at(self, turn, timeline):
        current = timeline[0][1]
        for first, config in timeline:
            if first <= turn:
                current = config
        return current

    def _entries(self, anchor, end, commits, restart):
        """Entries of each slot FIFO with the word that wrote them, in order."""
        fifo = [[] for _ in range(8)]
        for slot in range(8):
            fifo[slot].append((anchor, (ENTRY_RESTART << 34)))
        epoch = 0
        config = effective(restart)
        by_turn = {commit["turn"]: commit for commit in commits}
        words = self.stream.view(0, anchor, end)
        for offset, word in enumerate(words.tolist()):
            index = anchor + offset
            turn, slot = divmod(offset, 8)
            if slot == 0 and turn in by_turn:
                epoch ^= 1
                config = effective(self.configs[by_turn[turn]["config"]])
                entry = (ENTRY_COMMIT << 34) | (epoch << 33) | (turn % 1024)
                for target in range(8):
                    fifo[target].append((index, entry))
            target = self._target(slot, turn, config)
            if target is None:
                continue
            valid = (word >> link.V_BIT) & 1
            data = word & 0xFFFFFFFF if valid else 0
            fifo[target].append((index, (ENTRY_SAMPLE << 34) | (epoch << 33) | data))
        return [[[index, f"{entry:09x}"] for index, entry in slot] for slot in fifo]

    @staticmethod
    def _target(slot, turn, config):
        if slot % 2 and config[slot - 1][0] and config[slot - 1][1] == BW_20:
            return slot - 1
        enable, bandwidth = config[slot]
        if not enable or (bandwidth == BW_5 and turn % 2):
            return None
        return slot

    def _rate_errors(self, anchor, end, timeline):
        turns = (end - anchor) // 8
        words = self.stream.view(0, anchor, anchor + 8 * turns)
        valid = link.flag(words, link.V_BIT).reshape(turns, 8) if turns else np.zeros((0, 8))
        errors = 0
        for turn in range(1, turns, 2):
            config = effective(self._config_at(turn, timeline))
            for slot in range(8):
                if config[slot][0] and config[slot][1] == BW_5:
                    errors += int(valid[turn, slot])
        return errors


# CASES
def base_stream(frame_length, frames, seed, commit_frames=()):
    turns = frames * frame_length // 8
    i, q, valid = random_traffic(turns, seed)
    return link.encode(i, q, valid, frame_length, commits=commit_frames, lead=LEAD)


def case_basic():
    stream = base_stream(256, 12, 1, commit_frames=(3, 5, 8))
    arms = [(LEAD + 2 * 256 + 100, 1), (LEAD + 6 * 256 + 100, 0)]
    return dict(stream=stream, frame_length=256, configs=[MIXED, CHANGED], restart=0,
                arms=arms, host_timed=0)


def case_host():
    stream = base_stream(256, 8, 2, commit_frames=(5,))
    arms = [(40, 1), (LEAD + 2 * 256 + 50, 0)]
    return dict(stream=stream, frame_length=256, configs=[MIXED, CHANGED], restart=0,
                arms=arms, host_timed=1)


def case_anchor_flag():
    # A set armed before the anchor and a C flag on the anchor: the anchor
    # neither commits nor counts, and the set commits at the next flag
    stream = base_stream(256, 6, 12, commit_frames=(0, 2))
    return dict(stream=stream, frame_length=256, configs=[MIXED, CHANGED], restart=0,
                arms=[(40, 1)], host_timed=0)


def case_handover(hold_by):
    def build():
        # Framing is lost 30 words after a commit, and the frame start 256
        # words later comes while cfg still hands the committed set out
        # (level) or has not yet acknowledged the request (request). The
        # receiver acquires on the following frame start, with the new set.
        at = LEAD + 2 * 256
        stream = set_start_bit(base_stream(256, 6, 13, commit_frames=(2,)), at + 30)
        delay = {"level": dict(handover=60), "request": dict(acknowledge_delay=60)}[hold_by]
        return dict(stream=stream, frame_length=256, configs=[MIXED, CHANGED], restart=0,
                    arms=[(40, 1)], host_timed=0, hold=(at, at + 400), **delay)
    return build


def case_misplaced():
    stream = set_start_bit(base_stream(256, 8, 3), LEAD + 3 * 256 + 77)
    return dict(stream=stream, frame_length=256, configs=[MIXED], restart=0, arms=[],
                host_timed=0)


def case_parity():
    stream = base_stream(256, 8, 4)
    for at in (LEAD + 2 * 256 + 10, LEAD + 2 * 256 + 30, LEAD + 2 * 256 + 200,
               LEAD + 2 * 256 + 205, LEAD + 2 * 256 + 212):
        stream = flip_parity(stream, at)
    return dict(stream=stream, frame_length=256, configs=[MIXED], restart=0, arms=[],
                host_timed=0)


def case_dropped():
    stream = link.drop_words(base_stream(256, 8, 5), LEAD + 4 * 256 + 50, 2)
    return dict(stream=stream, frame_length=256, configs=[MIXED], restart=0, arms=[],
                host_timed=0)


def case_r3():
    # Slot 0 at 5 MHz has its 300th entry (restart and 299 samples) written when
    # the clock stops, and the next frame start comes 64 words after the reset,
    # so the acquisition needs the word of the first rx cycle after the reset.
    frame_length, stop_cycles = 4880, 40
    at = LEAD + frame_length - stop_cycles - 64
    stream = link.stop_clock(base_stream(frame_length, 3, 6), at, stop_cycles, rx_reset=True)
    return dict(stream=stream, frame_length=frame_length, configs=[R3_SET], restart=0,
                arms=[], host_timed=0, probe=True)


def case_rx_soft():
    # rx reset with the link clock running, as SOFT_RESET.RX gives it, and the
    # next frame start 64 words after the reset
    reset_cycles = 12
    at = LEAD + 3 * 256 - reset_cycles - 64
    stream = link.stop_clock(base_stream(256, 8, 10), at, reset_cycles, rx_reset=True)
    return dict(stream=stream, frame_length=256, configs=[MIXED], restart=0, arms=[],
                host_timed=0, running_reset=True)


def case_notice_reset():
    # tx holds its acknowledge back, and an rx reset 10 words after the first
    # commit drops the notice request before it. The second commit after the
    # restart sends its notice as usual. Frames of 166 turns give commit
    # turns 166 and 332, so Tc[5:0] is neither 0 nor 32.
    frame_length, reset_cycles = 1328, 12
    at = LEAD + frame_length + 10
    stream = link.stop_clock(base_stream(frame_length, 6, 15, commit_frames=(1, 4)), at,
                             reset_cycles, rx_reset=True)
    return dict(stream=stream, frame_length=frame_length, configs=[MIXED, CHANGED], restart=0,
                arms=[(40, 1), (LEAD + 3 * frame_length, 0)], host_timed=0, running_reset=True,
                notice_delay=200, notice_resets=1)


def case_eng_reset():
    # eng reset alone in mid-traffic. The eng side shows nothing until a
    # restart, which rx starts when cfg toggles the eng restart bit after the
    # release, as it does whether or not a slot is on.
    stream = base_stream(256, 10, 11)
    return dict(stream=stream, frame_length=256, configs=[MIXED], restart=0, arms=[],
                host_timed=0, eng_reset=(LEAD + 2 * 256 + 140, 6),
                eng_restart=LEAD + 2 * 256 + 160)


def case_rx_held():
    # rx reset while the link words keep coming. The held words carry bad
    # parity and a flagged frame start with a set armed, and none of them may
    # count or commit. The next frame start comes 64 words after the release,
    # so the acquisition needs the word of the first rx cycle after the reset.
    held = 12
    at = LEAD + 3 * 256 - held - 64
    stream = base_stream(256, 8, 14)
    for word in (at, at + 4, at + 7, at + held - 1):
        stream = flip_parity(stream, word)
    stream = flagged_start(stream, at + 2)
    stream = link.LinkStream(stream.words, [link.ClockStop(at, 0, True, held=held)])
    return dict(stream=stream, frame_length=256, configs=[MIXED, CHANGED], restart=0,
                arms=[(40, 1)], host_timed=0)


def case_resync():
    stream = base_stream(256, 8, 7)
    return dict(stream=stream, frame_length=256, configs=[MIXED], restart=0, arms=[],
                host_timed=0, resync=LEAD + 4 * 256 + 100)


def case_overflow():
    stream = base_stream(256, 24, 8)
    return dict(stream=stream, frame_length=256, configs=[MIXED], restart=0, arms=[],
                host_timed=0, stall=(LEAD + 2 * 256, LEAD + 14 * 256))


def case_align(phase):
    def build():
        i, q, valid = random_traffic(10 * 256 // 8, 9 + phase)
        valid[:64] = 0
        stream = link.encode(i, q, valid, 256, lead=200)
        return dict(stream=stream, frame_length=256, configs=[MIXED], restart=0, arms=[],
                    host_timed=0, phase=phase)
    return build


def case_serial(skew):
    def build():
        case = case_align(0)()
        case["serial"] = skew
        return case
    return build


CASES = {
    "basic": case_basic,
    "host": case_host,
    "anchor_flag": case_anchor_flag,
    "handover_level": case_handover("level"),
    "handover_request": case_handover("request"),
    "misplaced": case_misplaced,
    "parity": case_parity,
    "dropped": case_dropped,
    "r3": case_r3,
    "resync": case_resync,
    "rx_soft": case_rx_soft,
    "notice_reset": case_notice_reset,
    "eng_reset": case_eng_reset,
    "rx_held": case_rx_held,
    "overflow": case_overflow,
    "align1": case_align(1),
    "align2": case_align(2),
    "align3": case_align(3),
    "serial0": case_serial(0),
    "serial1": case_serial(1),
    "serial2": case_serial(2),
    "serial3": case_serial(3),
}


# FILES
def write_case(name, folder):
    case = CASES[name]()
    stream = case["stream"]
    folder.mkdir(parents=True, exist_ok=True)

    stops = {stop.index: stop for stop in stream.stops}
    held = {index for stop in stream.stops for index in range(stop.index, stop.index + stop.held)}
    arms = dict(case["arms"])
    control = []
    for index in range(len(stream) + 1):
        if index in stops:
            stop = stops[index]
            for k in range(stop.cycles):
                line = CONTROL_IDLE if case.get("running_reset") else CONTROL_STOP
                line |= CONTROL_RESET if stop.rx_reset else 0
                if case.get("probe") and k == stop.cycles // 2:
                    line |= CONTROL_PROBE
                control.append(line)
        if index == len(stream):
            break
        line = 0
        if index in arms:
            line |= CONTROL_ARM | (arms[index] << CONTROL_INDEX)
        if index == case.get("resync"):
            line |= CONTROL_RESYNC
        if index == case.get("eng_restart"):
            line |= CONTROL_ENG_RESTART
        if index in held:
            line |= CONTROL_RESET
        if "stall" in case and case["stall"][0] <= index < case["stall"][1]:
            line |= CONTROL_STALL
        if "eng_reset" in case and 0 <= index - case["eng_reset"][0] < case["eng_reset"][1]:
            line |= CONTROL_ENG_RESET
        control.append(line)

    (folder / "words.hex").write_text(
        "".join(f"{int(w):09x}\n" for w in stream.words) + "000000000\n" * 16)
    (folder / "control.hex").write_text("".join(f"{line:04x}\n" for line in control))
    (folder / "configs.hex").write_text(
        "".join(f"{config_bits(c):0136x}\n" for c in case["configs"]))
    (folder / "plusargs").write_text(
        f"+frame_length={case['frame_length']} +host_timed={case['host_timed']} "
        f"+restart={case['restart']} +slots={len(control)} +phase={case.get('phase', 0)} "
        f"+words={len(stream)} +skew={case.get('serial', 0)} "
        f"+acknowledge_delay={case.get('acknowledge_delay', 0)} +handover={case.get('handover', 0)} "
        f"+notice_delay={case.get('notice_delay', 0)}\n")

    description = {
        "name": name,
        "frame_length": case["frame_length"],
        "words": len(stream),
        "configs": case["configs"],
        "restart": case["restart"],
        "arms": case["arms"],
        "host_timed": case["host_timed"],
        "resync": case.get("resync", case.get("eng_restart")),
        "stall": case.get("stall"),
        "eng_reset": case.get("eng_reset"),
        "phase": case.get("phase", 0),
        "serial": case.get("serial"),
        "probe": case.get("probe", False),
        "notice_resets": case.get("notice_resets", 0),
    }
    (folder / "case.json").write_text(json.dumps(description, indent=1))


def reference(case_folder, cuts=()):
    """Expected results of a written case, with framing also dropped at `cuts`."""
    description = json.loads((case_folder / "case.json").read_text())
    case = CASES[description["name"]]()
    return Reference(case["stream"], case["frame_length"], case["configs"], case["restart"],
                     case["arms"], case["host_timed"], cuts, case.get("hold"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    write_case(arguments.case, arguments.folder)


if __name__ == "__main__":
    main()
