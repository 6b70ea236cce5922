"""Lane training cases of the link receiver: stimulus, and the check of a run against the reference.

  training_cases.py write CASE FOLDER   writes streams.hex, control.hex, plusargs and case.json
  training_cases.py check FOLDER        checks FOLDER/tb.log, exits 1 on any failure
  training_cases.py corrupt FOLDER TABLE  checks copies of a passing run, each with one
                                          edit of TABLE, and exits 1 unless each fails

The error words expected of every checker are computed by checker_reference.py
from the groups that the receiver took, as logged by the testbench.
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from model import link  # noqa: E402
import checker_reference as reference  # noqa: E402

TRAINING, BUSY, RESET, BOARD, STALL = 0, 1, 2, 3, 4
SLIP_SHIFT = 8
ENTRY_RESTART = 2
FRAME_LENGTH = 256
LEAD = 96

# A count step may come this many rx cycles after the word, and CHECKING this
# many after the cycle whose condition it shows
FLAG_LATENCIES = range(0, 5)
CHECKING_LATENCIES = range(0, 4)
SLIP_GUARD = 3          # cycles after a LANE_SLIP change in which a cross flag is free
LATE_START = 4          # cycles after the 4 of a walk in which counting may still be off
SETTLED = 3             # cycles of TRAINING before the aligner and deframer must be idle


# STIMULUS
class Stimulus:
    """Lane bits by bit time for both receivers, and one control line per rx cycle."""

    def __init__(self, cycles, phase=0, frame_length=FRAME_LENGTH):
        self.cycles = cycles
        self.phase = phase
        self.frame_length = frame_length
        self.bits = 5 * cycles + 64
        self.test = np.zeros((9, self.bits), np.uint8)
        self.undelayed = np.zeros((9, self.bits), np.uint8)
        self.control = np.zeros(cycles, np.int64)
        self.expect = {}

    def time(self, cycle):
        """Bit time of the first bit of a cycle while no divider slip has come."""
        return self.phase + 4 * cycle

    def set(self, first, last, field, value=1):
        mask = 1 << field
        self.control[first:last] = (self.control[first:last] & ~mask) | (mask if value else 0)

    def slips(self, first, last, slips):
        value = sum((slip & 7) << (3 * lane) for lane, slip in enumerate(slips))
        self.control[first:last] = (self.control[first:last] & 0xFF) | (value << SLIP_SHIFT)

    def start(self, busy_until=12):
        """Board reset over four cycles with the walk after it, as link_io gives it."""
        self.set(0, 4, BOARD)
        self.set(0, 4, RESET)
        self.set(0, busy_until, BUSY)

    def pattern(self, first, last, start=None, offsets=(0,) * 8, lanes=range(9)):
        """The training pattern on the lanes under test from cycle first to last.

        start is the sequence index n of the frame lane's first bit, by default
        its bit time, so that two segments with the default join without a
        break. Data lane L sends s[n - d_L - offset_L].
        """
        begin, end = self.time(first), self.time(last)
        start = begin if start is None else start
        for lane in lanes:
            delay = 0 if lane == reference.FRAME else reference.NOMINAL_DELAY[lane] + offsets[lane]
            self.test[lane, begin:end] = reference.pattern(start, end - begin, delay)

    def constant(self, first, last, lanes, value):
        self.test[list(lanes), self.time(first):self.time(last)] = value

    def noise(self, first, last, seed):
        rng = np.random.default_rng(seed)
        self.test[:, self.time(first):self.time(last)] = rng.integers(
            0, 2, size=(9, self.time(last) - self.time(first)), dtype=np.uint8)

    def flip(self, cycle, lane, bit):
        """Invert bit `bit` (0 first in time) of a lane in a cycle."""
        self.test[lane, self.time(cycle) + bit] ^= 1

    def write(self, folder, name, checks):
        folder.mkdir(parents=True, exist_ok=True)
        packed = np.zeros(self.bits, np.int64)
        for lane in range(9):
            packed |= self.test[lane].astype(np.int64) << lane
            packed |= self.undelayed[lane].astype(np.int64) << (9 + lane)
        (folder / "streams.hex").write_text("".join(f"{value:05x}\n" for value in packed))
        (folder / "control.hex").write_text("".join(f"{int(line):08x}\n" for line in self.control))
        (folder / "plusargs").write_text(
            f"+cycles={self.cycles} +phase={self.phase} +frame_length={self.frame_length}\n")
        (folder / "case.json").write_text(json.dumps({"name": name, "checks": checks,
                                                      "expect": self.expect}, indent=1))


def words_to_lanes(words):
    """Lane bits by bit time of a word stream, word w in bit times 4w to 4w+3."""
    words = np.asarray(words, dtype=np.uint64)
    lanes = np.zeros((9, 4 * len(words)), np.uint8)
    for lane in range(9):
        for position in range(4):
            lanes[lane, position::4] = (words >> np.uint64(4 * lane + 3 - position)) & np.uint64(1)
    return lanes


def delay_lanes(lanes, delays):
    """Each data lane L delayed by delays[L] bits, a negative value sending it
    early, with zeros where the delayed lane has no source bit."""
    delayed = lanes.copy()
    length = lanes.shape[1]
    for lane, delay in enumerate(delays):
        source = np.arange(length) - delay
        inside = (source >= 0) & (source < length)
        delayed[lane] = np.where(inside, lanes[lane, np.clip(source, 0, length - 1)], 0)
    return delayed


def training_words(first, count):
    """Words first..first+count-1 of the training pattern, as the baseband sends it."""
    words = np.zeros(count, dtype=np.uint64)
    for lane in range(9):
        delay = 0 if lane == reference.FRAME else reference.NOMINAL_DELAY[lane]
        bits = reference.pattern(4 * first, 4 * count, delay)
        for position in range(4):
            words |= bits[position::4].astype(np.uint64) << np.uint64(4 * lane + 3 - position)
    return words


# CASES
def case_checker():
    """Every data lane at each offset from -4 to +3 bits and four out of range,
    against every slip, 64 cycles each, with TRAINING held throughout."""
    phases, length = 96, 64
    stimulus = Stimulus(16 + phases * length + 16)
    stimulus.start()
    stimulus.set(0, stimulus.cycles, TRAINING)
    stimulus.pattern(0, 16)
    table = []
    for index in range(phases):
        first = 16 + index * length
        if index < 64:
            offsets = [((index // 8) + lane) % 8 - 4 for lane in range(8)]
        else:
            offsets = [[-6, -5, 4, 5][((index - 64) // 8 + lane) % 4] for lane in range(8)]
        slips = [((index % 8) + 3 * lane) % 8 - 4 for lane in range(8)]
        stimulus.slips(first, first + length, slips)
        stimulus.pattern(first, first + length, offsets=offsets + [0])
        table.append([first, first + length, offsets, slips])
    last = 16 + phases * length
    stimulus.slips(last, stimulus.cycles, [0] * 8)
    stimulus.pattern(last, stimulus.cycles)
    stimulus.expect["phases"] = table
    return stimulus, ["counts", "phases"]


def case_faults():
    """Stuck lanes on both checks and single bit errors at known words."""
    stimulus = Stimulus(1200)
    stimulus.start()
    stimulus.set(0, stimulus.cycles, TRAINING)
    stimulus.pattern(0, stimulus.cycles)
    stimulus.constant(170, 320, [2], 0)
    stimulus.constant(170, 320, [5], 1)
    stimulus.constant(380, 440, [reference.FRAME], 0)
    stimulus.constant(500, 560, [reference.FRAME], 1)
    flips = [(640, 0, 1), (660, 7, 3), (680, 8, 0), (700, 4, 2), (702, 4, 2), (740, 3, 0),
             (740, 3, 3), (780, 8, 3), (820, 6, 1), (860, 1, 0), (861, 1, 3)]
    for cycle, lane, bit in flips:
        stimulus.flip(cycle, lane, bit)
    stimulus.constant(920, 1100, [1], 0)
    stimulus.constant(920, 1100, [6], 1)
    stimulus.expect["clean"] = [[16, 165], [330, 375], [1110, 1200]]
    stimulus.expect["flips"] = flips
    stimulus.expect["stuck"] = [[170, 320, [2, 5]], [380, 440, [8]], [500, 560, [8]], [920, 1100, [1, 6]]]
    return stimulus, ["counts", "faults"]


def case_enable():
    """TRAINING edges, DELAYF walks, rx resets and a board reset, each with
    error words on both sides of the edge."""
    stimulus = Stimulus(1000)
    stimulus.start(busy_until=20)
    stimulus.set(0, 760, TRAINING)
    stimulus.set(800, stimulus.cycles, TRAINING)

    # Walk after the board reset: noise until it ends, the pattern from an
    # arbitrary index after it, so the four words after the walk fail.
    stimulus.noise(0, 20, seed=21)
    stimulus.pattern(20, 100, start=5000)

    # A second walk, from a LANE_DELAY load
    stimulus.set(100, 130, BUSY)
    stimulus.noise(100, 130, seed=22)
    stimulus.pattern(130, 200, start=9000)

    # Every word fails on every check: data lanes high, frame lane low.
    # TRAINING is clear from 240 to 289.
    stimulus.constant(200, 330, range(8), 1)
    stimulus.constant(200, 330, [reference.FRAME], 0)
    stimulus.set(240, 290, TRAINING, 0)
    stimulus.pattern(330, 395, start=13000)

    # rx reset with its walk, every word failing until the walk ends
    stimulus.set(400, 410, RESET)
    stimulus.set(400, 441, BUSY)
    stimulus.constant(395, 441, range(8), 1)
    stimulus.constant(395, 441, [reference.FRAME], 0)
    stimulus.pattern(441, 520, start=17000)

    # Board reset in the middle of the run returns every count to zero
    stimulus.set(520, 524, BOARD)
    stimulus.set(520, 524, RESET)
    stimulus.set(520, 540, BUSY)
    stimulus.pattern(520, stimulus.cycles, start=21000)
    stimulus.constant(600, 700, [3], 1)

    # TRAINING clear with a stuck lane, then set again
    stimulus.constant(740, 820, [6], 0)
    stimulus.set(760, 800, TRAINING, 0)
    stimulus.expect["walk_ends"] = [20, 130, 441]
    stimulus.expect["board_resets"] = [[520, 524]]
    return stimulus, ["counts", "edges"]


def slip_words(seed, framed):
    rng = np.random.default_rng(seed)
    if not framed:
        # Zero words first, so that both receivers leave reset on the same words
        words = rng.integers(0, 1 << 36, size=4000, dtype=np.uint64)
        words[:20] = 0
        return words
    turns = 12 * FRAME_LENGTH // 8
    i = rng.integers(-32768, 32768, size=(turns, 8))
    q = rng.integers(-32768, 32768, size=(turns, 8))
    valid = np.ones((turns, 8), np.uint8)
    return link.encode(i, q, valid, FRAME_LENGTH, lead=LEAD).words


SLIP_ORDERS = {"a": [lane - 4 for lane in range(8)], "b": [3, -1, 2, -4, 0, 1, -3, -2]}


def case_slip(order, framed, phase):
    """Data lanes delayed by a different whole number of bits each, from -4 to
    +3, each with its LANE_SLIP at that value, beside an undelayed receiver
    with every slip at zero. TRAINING stays clear."""
    def build():
        words = slip_words(11 + phase + 7 * framed, framed)
        cycles = len(words) - 40 if framed else 3000
        stimulus = Stimulus(cycles, phase=phase)
        stimulus.start()
        lanes = words_to_lanes(words)[:, :stimulus.bits]
        width = lanes.shape[1]
        stimulus.undelayed[:, :width] = lanes
        delays = SLIP_ORDERS[order]
        stimulus.test[:, :width] = delay_lanes(lanes, delays + [0])
        stimulus.slips(0, cycles, delays)
        stimulus.expect["delays"] = delays
        stimulus.expect["framed"] = framed
        return stimulus, ["counts", "slip"]
    return build


def case_mode():
    """Training entered while framed and while aligning, held over valid framed
    traffic and over the training pattern, an rx reset in training, and the
    acquisitions after each exit."""
    rng = np.random.default_rng(31)
    turns = 3000 // 8
    i = rng.integers(-32768, 32768, size=(turns, 8))
    q = rng.integers(-32768, 32768, size=(turns, 8))
    words = link.encode(i, q, np.ones((turns, 8), np.uint8), FRAME_LENGTH, lead=LEAD).words.copy()
    words[920:1120] = training_words(920, 200)
    stimulus = Stimulus(len(words) - 40, phase=2)
    stimulus.start()
    lanes = words_to_lanes(words)[:, :stimulus.bits]
    stimulus.test[:, :lanes.shape[1]] = lanes
    stimulus.undelayed[:, :lanes.shape[1]] = lanes

    periods = [[900, 1592, True], [2200, 2250, True], [2270, 2506, False]]
    for entry, exit_, _ in periods:
        stimulus.set(entry, exit_, TRAINING)
    stimulus.set(870, 1000, STALL)
    stimulus.set(1300, 1310, RESET)
    stimulus.set(1300, 1340, BUSY)
    stimulus.expect["periods"] = periods
    stimulus.expect["rx_resets"] = [[1300, 1310]]
    stimulus.expect["flush"] = [900, 1592]
    stimulus.expect["acquisitions_after"] = [1592, 2506]
    stimulus.expect["words"] = [f"{int(word):09x}" for word in words]
    return stimulus, ["counts", "mode"]


CASES = {
    "train_checker": case_checker,
    "train_faults": case_faults,
    "train_enable": case_enable,
    "train_slip_a": case_slip("a", False, 0),
    "train_slip_b": case_slip("b", False, 3),
    "train_slip_framed_1": case_slip("a", True, 1),
    "train_slip_framed_2": case_slip("b", True, 2),
    "train_mode": case_mode,
}


# LOG
class Run:
    """The per-cycle lines and FIFO entries of one testbench run."""

    def __init__(self, folder):
        self.case = json.loads((folder / "case.json").read_text())
        self.unknown = []
        rows, self.pops, self.undelayed_pops = [], [[] for _ in range(8)], [[] for _ in range(8)]
        ended = False
        for line in (folder / "tb.log").read_text().splitlines():
            kind, *rest = line.split()
            if kind == "c" and len(rest) == 16:
                rows.append(rest)
            elif kind in ("p", "q") and len(rest) == 3:
                target = self.pops if kind == "p" else self.undelayed_pops
                target[int(rest[1])].append((int(rest[0]), rest[2]))
            elif kind == "E" and len(rest) == 1:
                ended = True
            else:
                raise ValueError(f"unparsed log line: {line!r}")
        if not ended or not rows:
            raise ValueError("the log has no end of run")
        self.cycles = len(rows)
        self.cycle = np.array([int(row[0]) for row in rows])
        if not np.array_equal(self.cycle, np.arange(self.cycles)):
            raise ValueError("cycles missing from the log")
        self.position = np.array([int(row[1]) for row in rows])
        self.position_undelayed = np.array([int(row[2]) for row in rows])
        self.control = self._hex(rows, 3, "control")
        self.group = self._hex(rows, 4, "group_test")
        self.group_undelayed = self._hex(rows, 5, "group_undelayed")
        self.self_gray = self._hex(rows, 6, "self_errors")
        self.cross_gray = self._hex(rows, 7, "cross_errors")
        self.flags = self._hex(rows, 8, "flags")
        self.losses = self._hex(rows, 9, "framing_losses")
        self.parity = self._hex(rows, 10, "parity_errors")
        self.positions = self._hex(rows, 11, "position_errors")
        self.unarmed = self._hex(rows, 12, "commits_unarmed")
        self.word = self._hex(rows, 13, "formed word")
        self.word_undelayed = self._hex(rows, 14, "undelayed formed word")
        self.losses_undelayed = self._hex(rows, 15, "undelayed framing_losses")

    def _hex(self, rows, column, name):
        values = []
        for cycle, row in enumerate(rows):
            text = row[column]
            if any(c in "xXzZ" for c in text):
                self.unknown.append((cycle, name, text))
                values.append(-1)
            else:
                values.append(int(text, 16))
        return np.array(values, dtype=object)

    def field(self, bit):
        return np.array([(int(line) >> bit) & 1 for line in self.control])

    def flag(self, bit):
        return np.array([(int(value) >> bit) & 1 if value >= 0 else -1 for value in self.flags])


# CHECKS
class Checker:
    def __init__(self, run):
        self.run = run
        self.failures = []
        self.notes = []
        self.training = run.field(TRAINING)
        self.busy = run.field(BUSY)
        self.reset = run.field(RESET)
        self.board = run.field(BOARD)
        self.slips = np.array([[((int(line) >> (SLIP_SHIFT + 3 * lane)) & 7) for lane in range(8)]
                              for line in run.control])
        self.slips = np.where(self.slips >= 4, self.slips - 8, self.slips)
        self.out_of_board_reset = int(np.argmax(self.board == 0))

    def fail(self, text):
        self.failures.append(text)

    # Enable of each cycle's word: 1 counts, 0 must not, -1 either
    def enable(self):
        cycles = self.run.cycles
        enable = np.ones(cycles, np.int8)
        for cycle in range(cycles):
            recent_busy = self.busy[max(0, cycle - 4):cycle + 1].any()
            late_busy = self.busy[max(0, cycle - 4 - LATE_START):max(0, cycle - 4)].any()
            if not self.training[cycle] or self.reset[cycle] or recent_busy:
                enable[cycle] = 0
            elif late_busy or (cycle > 0 and not self.training[cycle - 1]) or \
                    (cycle > 1 and not self.training[cycle - 2]) or \
                    self.reset[max(0, cycle - 8):cycle].any():
                enable[cycle] = -1
            # Words just ahead of an rx reset may be dropped with the reset
            if self.reset[cycle + 1:cycle + 3].any() and enable[cycle] == 1:
                enable[cycle] = -1
        return enable

    def reference_flags(self):
        groups = [int(group) if group >= 0 else 0 for group in self.run.group]
        streams = [reference.lane_bits(groups, lane) for lane in range(9)]
        self_flags = np.array([reference.self_errors(streams[lane]) for lane in range(9)])
        cross_flags = np.array([reference.cross_errors(streams[lane], streams[reference.FRAME], lane,
                                                       self.slips[:, lane]) for lane in range(8)])
        changed = np.zeros((8, self.run.cycles), bool)
        for cycle in range(1, self.run.cycles):
            for lane in range(8):
                if self.slips[cycle, lane] != self.slips[cycle - 1, lane]:
                    changed[lane, cycle:cycle + SLIP_GUARD] = True
        cross_flags = np.where(changed, -1, cross_flags)
        return self_flags, cross_flags

    def steps(self, grays, lanes, name):
        """Per-cycle steps of each 5-bit Gray count, with jumps and board resets checked."""
        steps = np.zeros((lanes, self.run.cycles), np.int64)
        for lane in range(lanes):
            previous = None
            for cycle in range(self.run.cycles):
                gray = grays[cycle]
                if gray < 0:
                    previous = None
                    continue
                value = reference.gray_to_binary((int(gray) >> (5 * lane)) & 31)
                if self.board[cycle]:
                    if value != 0:
                        self.fail(f"{name}{lane} reads {value} in a board reset at cycle {cycle}, expected 0")
                    previous = 0
                    continue
                if previous is not None:
                    step = (value - previous) % 32
                    if step > 1:
                        self.fail(f"{name}{lane} jumps from {previous} to {value} at cycle {cycle}")
                    steps[lane, cycle] = min(step, 1)
                previous = value
        return steps

    def match(self, flags, enable, steps, name, latencies):
        """Finds the latency at which the count steps follow the reference, and
        lists every word that differs at that latency."""
        cycles = self.run.cycles
        best = None
        for latency in latencies:
            wrong = []
            for lane in range(flags.shape[0]):
                for cycle in range(cycles - latency):
                    got = steps[lane, cycle + latency]
                    flag, allowed = flags[lane, cycle], enable[cycle]
                    if allowed == 0:
                        expected = {0}
                    elif flag < 0:
                        expected = {0, 1}
                    elif allowed < 0:
                        expected = {0, flag}
                    else:
                        expected = {flag}
                    if got not in expected:
                        wrong.append((lane, cycle, sorted(expected), got))
            if best is None or len(wrong) < len(best[1]):
                best = (latency, wrong)
        latency, wrong = best
        counted = int(steps.sum())
        self.notes.append(f"{name}: count steps {latency} cycles after the word, {counted} steps, "
                          f"{len(wrong)} words differ")
        by_cycle = {}
        for lane, cycle, expected, got in wrong:
            by_cycle.setdefault((cycle, tuple(expected), got), []).append(lane)
        for (cycle, expected, got), lanes in sorted(by_cycle.items())[:16]:
            self.fail(f"{name} word of cycle {cycle} (training {self.training[cycle]}, delay_busy "
                      f"{self.busy[cycle]}, rx reset {self.reset[cycle]}) on lanes "
                      f"{','.join(map(str, lanes))}: expected step {' or '.join(map(str, expected))}, got {got}")
        if len(by_cycle) > 16:
            self.fail(f"{name}: words of {len(by_cycle) - 16} more cycles differ")
        return latency

    def counts(self):
        enable = self.enable()
        self_flags, cross_flags = self.reference_flags()
        self.self_flags, self.cross_flags, self.enable_levels = self_flags, cross_flags, enable
        self_steps = self.steps(self.run.self_gray, 9, "SELF_ERRORS")
        cross_steps = self.steps(self.run.cross_gray, 8, "CROSS_ERRORS")
        self.match(self_flags, enable, self_steps, "SELF_ERRORS", FLAG_LATENCIES)
        self.match(cross_flags, enable, cross_steps, "CROSS_ERRORS", FLAG_LATENCIES)
        counted = [int(((self_flags[:, c] == 1) & (enable[c] == 1)).sum()) for c in range(self.run.cycles)]
        refused = [int(((self_flags[:, c] == 1) & (enable[c] == 0)).sum()) for c in range(self.run.cycles)]
        self.notes.append(f"reference: {sum(counted)} self-check error words counted and "
                          f"{sum(refused)} that must not count")

        # CHECKING
        checking = self.run.flag(0)
        best = None
        for latency in CHECKING_LATENCIES:
            wrong = [cycle for cycle in range(self.run.cycles - latency)
                     if enable[cycle] >= 0 and checking[cycle + latency] != enable[cycle]]
            if best is None or len(wrong) < len(best[1]):
                best = (latency, wrong)
        latency, wrong = best
        self.notes.append(f"CHECKING: {latency} cycles after the condition, {len(wrong)} cycles differ")
        for cycle in wrong[:8]:
            self.fail(f"CHECKING {checking[cycle + latency]} at cycle {cycle + latency}, expected "
                      f"{enable[cycle]} from cycle {cycle}")

        # Training mode: no step, no alignment, no framing, no marker
        settled = np.array([self.training[max(0, c - SETTLED):c + 1].all() for c in range(self.run.cycles)])
        for bit, name in ((3, "divider_align"), (2, "word_aligned"), (1, "framing"), (4, "marker_request")):
            level = self.run.flag(bit)
            high = [c for c in range(self.run.cycles) if settled[c] and level[c] != 0]
            if high:
                self.fail(f"{name} high in training at cycles {high[:8]}")

    # Case checks
    def phases(self):
        table = self.run.case["expect"]["phases"]
        zero, nonzero, wrong = 0, 0, []
        for first, last, offsets, slips in table:
            for lane in range(8):
                flags = self.cross_flags[lane, first + 8:last]
                errors = int((flags == 1).sum())
                if offsets[lane] == slips[lane]:
                    zero += 1
                    if errors:
                        wrong.append((first, lane, offsets[lane], slips[lane], errors))
                else:
                    nonzero += 1
                    if errors == 0:
                        wrong.append((first, lane, offsets[lane], slips[lane], errors))
        self.notes.append(f"reference: {zero} lane phases at the right slip without a cross error, "
                          f"{nonzero} at a wrong slip or out of range with errors")
        for item in wrong:
            self.fail("the reference itself breaks the slip rule at phase %d lane %d offset %d slip %d "
                      "(%d errors)" % item)
        inside = sum(int((self.self_flags[:, first + 8:last] == 1).sum()) for first, last, _, _ in table)
        if inside:
            self.fail(f"the reference finds {inside} self-check errors away from the phase changes")
        self.notes.append(f"reference: {int((self.self_flags == 1).sum())} self-check error words, "
                          "all in the 8 words after a phase change")

    def faults(self):
        expect = self.run.case["expect"]
        for first, last in expect["clean"]:
            if (self.self_flags[:, first:last] == 1).any() or (self.cross_flags[:, first:last] == 1).any():
                self.fail(f"the reference finds errors in the clean stretch {first} to {last}")
        for first, last, lanes in expect["stuck"]:
            for lane in lanes:
                self_words = int((self.self_flags[lane, first + 4:last] == 1).sum())
                if self_words != last - first - 4:
                    self.fail(f"the reference misses self errors of stuck lane {lane} from {first}")
                if lane < 8:
                    cross = int((self.cross_flags[lane, first + 4:last] == 1).sum())
                    if cross < (last - first) // 2:
                        self.fail(f"the reference finds only {cross} cross errors of stuck lane {lane}")
                else:
                    cross = int((self.cross_flags[:, first + 4:last] == 1).sum())
                    if cross < 4 * (last - first):
                        self.fail(f"the reference finds only {cross} cross errors with the frame lane stuck")
        self.notes.append(f"reference: stuck stretches and {len(expect['flips'])} flipped bits give "
                          f"{int((self.self_flags == 1).sum())} self and {int((self.cross_flags == 1).sum())} "
                          "cross error words")

    def edges(self):
        expect = self.run.case["expect"]
        for end in expect["walk_ends"]:
            words = self.self_flags[:, end:end + 4]
            if not (words == 1).any(axis=0)[3]:
                self.fail(f"the reference has no error word 3 cycles after the walk ending at {end}, "
                          "so that walk's test is blunt")
        refused = int(((self.self_flags == 1).any(axis=0) & (self.enable_levels == 0)).sum())
        self.notes.append(f"reference: {refused} cycles with error words that must not count")

    def slip(self):
        """The formed word of the delayed receiver equals the undelayed one, which
        is W[f+3:f] of its window with f 3 or 4 for all nine lanes alike."""
        run = self.run
        start = self.out_of_board_reset + 4
        # A divider slip drops two bits of every lane, and a slipped lane
        # crosses that gap at another bit of its word, so the three words
        # after the slip may differ.
        divider = run.flag(3)
        gap = {c for d in range(run.cycles) if divider[d] == 1 for c in range(d + 1, d + 4)}
        differ = [c for c in range(start, run.cycles) if c not in gap and run.word[c] != run.word_undelayed[c]]
        if differ:
            c = differ[0]
            self.fail(f"formed word under slip differs from the undelayed word in {len(differ)} cycles, "
                      f"first at cycle {c}: {run.word[c]:09x} against {run.word_undelayed[c]:09x}")
        counts = {3: 0, 4: 0}
        groups = [int(g) for g in run.group_undelayed]
        for c in range(start, run.cycles):
            found = [f for f in (3, 4)
                     if all(reference.window_word(groups, c, lane, f) == (run.word_undelayed[c] >> (4 * lane)) & 15
                            for lane in range(9))]
            if not found:
                self.fail(f"undelayed formed word {run.word_undelayed[c]:09x} at cycle {c} is neither "
                          "W[7:4] nor W[6:3] of its window")
                break
            if len(found) == 1:
                counts[found[0]] += 1
        self.notes.append(f"formed words: {counts[4]} cycles at f = 4 and {counts[3]} at f = 3, "
                          f"{len(differ)} of {run.cycles - start - len(gap)} differ under slip, {len(gap)} "
                          "after a divider slip not compared")
        framed = run.case["expect"]["framed"]
        if not framed and (counts[3] < 20 or counts[4] < 20):
            self.fail("the aligner did not visit both values of the odd-step flag")
        steps = [c for c in range(run.cycles) if run.flag(3)[c] == 1]
        self.notes.append(f"{len(steps)} divider slips")
        if framed:
            if not (run.flag(1) == 1).any():
                self.fail("the receiver under slip never acquired framing")
            samples = sum(len(pops) for pops in run.pops)
            for slot in range(8):
                mine = [entry for _, entry in run.pops[slot]]
                theirs = [entry for _, entry in run.undelayed_pops[slot]]
                if mine != theirs:
                    self.fail(f"slot {slot} FIFO entries differ from the undelayed receiver's "
                              f"({len(mine)} against {len(theirs)})")
            if samples < 1000:
                self.fail(f"only {samples} FIFO entries under slip")
            self.notes.append(f"{samples} FIFO entries equal to the undelayed receiver's")

    def mode(self):
        run, expect = self.run, self.run.case["expect"]
        words = [int(word, 16) for word in expect["words"]]
        framing = run.flag(1)
        rises = [c for c in range(1, run.cycles) if framing[c] == 1 and framing[c - 1] == 0]
        groups = [int(g) for g in run.group]

        # FRAMING_LOSSES steps once at each entry while framed, and never else
        losses = [reference.gray_to_binary(int(value), 32) if value >= 0 else None for value in run.losses]
        steps = [c for c in range(1, run.cycles) if losses[c] != losses[c - 1]]
        expected = []
        for entry, _, framed in expect["periods"]:
            if framed:
                expected.append(entry)
            if framing[entry - 1] != (1 if framed else 0):
                self.fail(f"framing is {framing[entry - 1]} before the entry at {entry}, the case "
                          f"expects {int(framed)}")
        if len(steps) != len(expected) or any(not 0 <= s - e <= 8 for s, e in zip(steps, expected)):
            self.fail(f"FRAMING_LOSSES steps at cycles {steps}, expected one step within 8 cycles of "
                      f"each entry while framed at {expected}")
        for c in steps:
            if losses[c - 1] is None or losses[c] != losses[c - 1] + 1:
                self.fail(f"FRAMING_LOSSES moves from {losses[c - 1]} to {losses[c]} at cycle {c}")

        for value, name in ((run.parity, "PARITY_ERRORS"), (run.positions, "POSITION_ERRORS"),
                            (run.unarmed, "COMMITS_UNARMED")):
            for entry, exit_, _ in expect["periods"]:
                if len({int(v) for v in value[entry + SETTLED:exit_]}) > 1:
                    self.fail(f"{name} steps in training between {entry} and {exit_}")

        # The aligner keeps its bit offset in training, and an rx reset returns it to f = 4
        for entry, exit_, _ in expect["periods"]:
            f0 = None
            for c in range(entry - 1, entry - 40, -1):
                found = self._offsets(groups, c)
                if len(found) == 1:
                    f0 = found[0]
                    break
            for c in range(entry + SETTLED, exit_):
                if self.reset[c - 1]:
                    f0 = 4
                found = self._offsets(groups, c)
                if f0 not in found and not self.reset[c] and not self.reset[c - 1]:
                    self.fail(f"formed word at cycle {c} in training is not at the offset {f0} held "
                              f"since the entry at {entry}")
                    break

        # Flush: nothing reaches eng between the entry and the next acquisition
        entry, exit_ = expect["flush"]
        after = [r for r in rises if r > exit_]
        if not after:
            self.fail(f"no acquisition after the exit at {exit_}")
        else:
            stray = [(c, slot, e) for slot in range(8) for c, e in run.pops[slot] if entry + 4 <= c < after[0]]
            if stray:
                self.fail(f"{len(stray)} FIFO entries reach eng after the entry at {entry} and before "
                          f"the acquisition at {after[0]}, first {stray[0]}")

        # Anchor after each exit: the first slot 0 sample after the restart
        for exit_ in expect["acquisitions_after"]:
            word_at_exit = (run.position[exit_] - 4) // 4
            start = next(w for w in range(word_at_exit, len(words)) if (words[w] >> link.S_BIT) & 1
                         and (w - LEAD) % FRAME_LENGTH == 0)
            gap = start - word_at_exit
            if gap >= 100:
                wanted = start
            elif gap <= 60:
                wanted = start + FRAME_LENGTH
            else:
                self.fail(f"exit at {exit_} is {gap} words before a frame start, too close to tell")
                continue
            anchor = self._anchor(words, exit_)
            if anchor != wanted:
                self.fail(f"acquisition after the exit at cycle {exit_} (word {word_at_exit}) anchors at "
                          f"word {anchor}, expected the frame start at word {wanted}")
            else:
                self.notes.append(f"exit at word {word_at_exit}: anchor at the frame start {anchor}")

    def _offsets(self, groups, c):
        word = self.run.word[c]
        return [f for f in (3, 4)
                if all(reference.window_word(groups, c, lane, f) == (word >> (4 * lane)) & 15 for lane in range(9))]

    def _anchor(self, words, after):
        for slot in range(8):
            entries = [(c, e) for c, e in self.run.pops[slot] if c > after]
            if not entries or int(entries[0][1], 16) >> 34 != ENTRY_RESTART:
                self.fail(f"slot {slot}: the first entry after cycle {after} is not a restart entry")
                return None
        entries = [int(e, 16) for c, e in self.run.pops[0] if c > after][1:]
        if not entries:
            return None
        data = entries[0] & 0xFFFFFFFF
        matches = [w for w in range(len(words)) if words[w] & 0xFFFFFFFF == data and (words[w] >> link.V_BIT) & 1]
        return matches[0] if len(matches) == 1 else None


def check(folder):
    try:
        run = Run(folder)
    except (OSError, ValueError) as error:
        print(f"FAIL {folder.name}: {error}")
        return 1
    checker = Checker(run)
    unknown = [item for item in run.unknown if item[0] >= checker.out_of_board_reset]
    for cycle, name, text in unknown[:8]:
        checker.fail(f"unknown {name} {text} at cycle {cycle}")
    checks = run.case["checks"]
    try:
        if "counts" in checks:
            checker.counts()
        for name in checks:
            if name != "counts":
                getattr(checker, name)()
    except (ValueError, TypeError, IndexError, StopIteration) as error:
        checker.fail(f"check could not run: {error!r}")
    for note in checker.notes:
        print(f"  {note}")
    for failure in checker.failures:
        print(f"FAIL {run.case['name']}: {failure}")
    if checker.failures:
        return 1
    print(f"PASS {run.case['name']}")
    return 0


# BAD LOGS
def corrupt(source, table, work):
    """Each row of the table edits one copy of a passing run's log, and the
    check must then fail with the row's text."""
    if check(source) != 0:
        print(f"FAIL the unedited run {source} does not pass, so its copies prove nothing")
        return 1
    lines = (source / "tb.log").read_text().splitlines()
    rows = [row.split("\t") for row in table.read_text().splitlines()[1:] if row.strip()]
    missed = 0
    for name, edit, where, value, text in rows:
        edited = list(lines)
        if edit == "field":
            cycle, column = map(int, where.split(":"))
            index = next(i for i, line in enumerate(edited) if line.startswith(f"c {cycle} "))
            fields = edited[index].split()
            fields[column + 1] = value
            edited[index] = " ".join(fields)
        elif edit == "drop":
            edited = [line for line in edited if not line.startswith(where)]
        elif edit == "append":
            edited.append(value)
        else:
            raise SystemExit(f"{table}: unknown edit {edit}")
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "case.json").write_text((source / "case.json").read_text())
        (folder / "tb.log").write_text("\n".join(edited) + "\n")
        result = subprocess.run([sys.executable, __file__, "check", str(folder)], capture_output=True, text=True)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode == 0 or not any(text in line for line in failures):
            print(f"MISSED {name}: the check did not fail with '{text}'")
            missed += 1
        else:
            print(f"caught {name}: {next(line for line in failures if text in line)[:140]}")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("case", choices=sorted(CASES))
    writing.add_argument("folder", type=Path)
    checking = commands.add_parser("check")
    checking.add_argument("folder", type=Path)
    corrupting = commands.add_parser("corrupt")
    corrupting.add_argument("source", type=Path)
    corrupting.add_argument("table", type=Path)
    corrupting.add_argument("work", type=Path)
    arguments = parser.parse_args()
    if arguments.command == "write":
        stimulus, checks = CASES[arguments.case]()
        stimulus.write(arguments.folder, arguments.case, checks)
        return 0
    if arguments.command == "corrupt":
        return corrupt(arguments.source, arguments.table, arguments.work)
    return check(arguments.folder)


if __name__ == "__main__":
    sys.exit(main())
