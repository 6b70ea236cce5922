"""Check a link testbench run against the reference of its case.

Exits with 0 when every check passes and with 1 when one fails. A log line that
cannot be parsed, a missing section or a missing file fails the run.
"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import link_cases  # noqa: E402

PIPELINE = 4            # rx edges from the edge that takes a word in to its check
PRESENT_MARGIN = 32     # entries of words this far before the end must have reached eng
RESYNC_DELAY = (-4, 8)  # loss word against the word of the resync request

COUNTERS = ["parity_errors", "position_errors", "framing_losses", "commits", "rate_errors",
            "commits_unarmed"]


class Log:
    def __init__(self, path):
        self.events, self.pops = [], [[] for _ in range(8)]
        self.notices, self.notice_falls = [], []
        self.probe = self.counters = self.edges = None
        self.unknown = []
        for line in path.read_text().splitlines():
            kind, *rest = line.split()
            if kind == "P" and len(rest) == 2:
                self.pops[int(rest[0])].append(int(rest[1], 16))
            elif kind in ("A", "F", "L", "R", "S", "D") and len(rest) == 1:
                self.events.append((kind, int(rest[0])))
            elif kind == "W" and len(rest) == 2:
                self.probe = (int(rest[0]), int(rest[1]))
            elif kind == "C" and len(rest) == len(COUNTERS):
                self.counters = dict(zip(COUNTERS, map(int, rest)))
            elif kind == "E" and len(rest) == 1:
                self.edges = int(rest[0])
            elif kind == "N" and len(rest) == 2:
                self.notices.append((int(rest[0]), int(rest[1])))
            elif kind == "n" and len(rest) == 2:
                self.notice_falls.append((int(rest[0]), int(rest[1])))
            elif kind in ("X", "V"):
                self.unknown.append(line)
            else:
                raise ValueError(f"unparsed log line: {line!r}")
        if self.counters is None or self.edges is None:
            raise ValueError("the log has no end of run (counters or edge count missing)")

    def acquisitions(self):
        """(anchor word, loss word or None) of every acquisition of the RTL."""
        found = []
        for kind, edge in self.events:
            # An rx reset drops framing at once, at the first word after it
            word = edge if kind == "R" else edge - PIPELINE
            if kind == "A":
                found.append([word, None])
            elif kind in ("L", "R"):
                if not found or found[-1][1] is not None:
                    raise ValueError(f"framing lost at word {word} without an acquisition")
                found[-1][1] = word
        return [tuple(item) for item in found]


def blocks(pops):
    """Entries of one FIFO split at each restart entry."""
    split, before = [], []
    for entry in pops:
        if entry >> 34 == link_cases.ENTRY_RESTART:
            split.append([])
        if split:
            split[-1].append(entry)
        else:
            before.append(entry)
    return before, split


def check_block(block, expected, limit):
    """The block is a prefix of the expected entries and holds every entry up to
    word `limit`. Returns a failure message or None."""
    entries = [int(text, 16) for _, text in expected]
    for k, entry in enumerate(block):
        if k >= len(entries):
            return f"entry {k} {entry:09x} beyond the {len(entries)} expected"
        if entry != entries[k]:
            return f"entry {k} is {entry:09x}, expected {entries[k]:09x} (word {expected[k][0]})"
    needed = sum(1 for word, _ in expected if word <= limit)
    if len(block) < needed:
        return f"{len(block)} entries, but the {needed} of the words up to {limit} must be there"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    case = json.loads((arguments.folder / "case.json").read_text())
    log = Log(arguments.folder / "tb.log")
    failures = list(log.unknown)

    rtl = log.acquisitions()
    if not rtl:
        failures.append("no acquisition")

    if case["phase"] or case["serial"] is not None:
        failures += check_alignment(case, log, rtl, arguments.folder)
    else:
        failures += check_framing(case, log, rtl, arguments.folder)

    for failure in failures:
        print(f"FAIL {case['name']}: {failure}")
    if not failures:
        print(f"PASS {case['name']}: {len(rtl)} acquisitions, "
              f"{sum(len(p) for p in log.pops)} entries, counters {log.counters}")
    return 1 if failures else 0


def check_framing(case, log, rtl, folder):
    failures = []

    # Losses the model cannot know (resync request, overflow) cut its framing
    cuts = []
    for _ in range(16):
        reference = link_cases.reference(folder, cuts)
        model_ends = {a["end"] for a in reference.acquisitions}
        extra = [end for _, end in rtl if end is not None and end not in model_ends]
        if not extra:
            break
        cuts = sorted(set(cuts) | {extra[0]})
    if case["resync"] is not None:
        low, high = case["resync"] + RESYNC_DELAY[0], case["resync"] + RESYNC_DELAY[1]
        if len(cuts) != 1 or not low <= cuts[0] <= high:
            failures.append(f"resync losses at {cuts}, expected one in [{low}, {high}]")
    elif case["stall"] is not None:
        first, last = case["stall"]
        if not cuts or any(not first <= cut <= last + 64 for cut in cuts):
            failures.append(f"overflow losses at {cuts}, expected during the stall {case['stall']}")
    elif cuts:
        failures.append(f"losses at {cuts} that the model does not have")

    expected = [(a["anchor"], a["end"]) for a in reference.acquisitions]
    if rtl != expected:
        failures.append(f"acquisitions {rtl}, expected {expected}")

    for slot in range(8):
        before, found = blocks(log.pops[slot])
        if before:
            failures.append(f"slot {slot}: {len(before)} entries before the first restart")
        if len(found) != len(reference.acquisitions):
            failures.append(f"slot {slot}: {len(found)} restarts, expected "
                            f"{len(reference.acquisitions)}")
            continue
        for k, (block, acquisition) in enumerate(zip(found, reference.acquisitions)):
            # Entries held back by an eng stall may be flushed
            end = acquisition["end"] if acquisition["end"] is not None else case["words"]
            if case["stall"] is not None and acquisition["anchor"] < case["stall"][1]:
                end = min(end, max(acquisition["anchor"], case["stall"][0]))
            # and entries still in the FIFO at an eng reset are dropped
            if case["eng_reset"] is not None and acquisition["anchor"] < case["eng_reset"][0]:
                end = min(end, case["eng_reset"][0])
            problem = check_block(block, acquisition["entries"][slot], end - PRESENT_MARGIN)
            if problem:
                failures.append(f"slot {slot} acquisition {k}: {problem}")

    if log.counters != reference.counters:
        failures.append(f"counters {log.counters}, expected {reference.counters}")

    failures += check_notices(case, log, reference)

    if case["probe"]:
        if log.probe != (300, 300):
            failures.append(f"slot 0 pointers at the rx reset {log.probe}, expected (300, 300)")
    return failures


def check_notices(case, log, reference):
    """One notice per commit, raised with the marker's delay after the frame
    start, carrying Tc[5:0], and dropped before the next one, by the
    acknowledge or by an rx reset."""
    failures = []
    expected = [(commit["word"] + PIPELINE, commit["turn"] % 64)
                for acquisition in reference.acquisitions for commit in acquisition["commits"]]
    if log.notices != expected:
        failures.append(f"notices (edge, turn) {log.notices}, expected {expected}")
    events = sorted([(edge, 0, None) for edge, _ in log.notices] +
                    [(edge, 1, reset) for edge, reset in log.notice_falls])
    if [kind for _, kind, _ in events] != [0, 1] * len(log.notices):
        failures.append(f"notice rises and falls out of order: {events}")
    resets = sum(reset for _, reset in log.notice_falls)
    if resets != case["notice_resets"]:
        failures.append(f"{resets} notices dropped by an rx reset, expected {case['notice_resets']}")
    return failures


def check_alignment(case, log, rtl, folder):
    """The stimulus starts some bits off the word boundary. The last
    acquisition must hold a true frame start and deliver its words."""
    failures = []
    if not rtl:
        return failures
    if rtl[-1][1] is not None:
        failures.append(f"framing lost at the end: {rtl}")
    reference = link_cases.reference(folder)
    config = reference.configs[case["restart"]]
    starts = range(200, case["words"], case["frame_length"])
    for slot in range(8):
        _, found = blocks(log.pops[slot])
        if not found:
            failures.append(f"slot {slot}: no restart")
            continue
        block = found[-1]
        matched = False
        for start in starts[:4]:
            entries = reference._entries(start, case["words"], [], config)[slot]
            if check_block(block, entries, case["words"] - PRESENT_MARGIN) is None:
                matched = True
                break
        if not matched:
            failures.append(f"slot {slot}: the last acquisition matches none of the first "
                            f"four frame starts")
    if log.notices or log.notice_falls:
        failures.append(f"notices without a commit: {log.notices} {log.notice_falls}")
    if log.counters["framing_losses"] != sum(1 for _, end in rtl if end is not None):
        failures.append(f"framing losses {log.counters['framing_losses']}, "
                        f"RTL acquisitions {rtl}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
