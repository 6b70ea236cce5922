#!/usr/bin/env python3
"""Setup and hold results of the full place-and-route seeds, and the release rule.

usage: pnr_summary.py [--build DIR] [--meeting N] [--margin PERCENT] COMMITTED_SEED SEED...
       pnr_summary.py --watch LOG

Reads DIR/pnr/seedN/nextpnr.log and DIR/pnr/seedN/times.txt (DIR is build by
default) for every seed and prints each clock's routed Fmax against its target,
the hold violations after routing, and the stage and run time of a seed that did
not finish. Every seed is printed before the verdict. The exit status is 1
unless the release rule below holds, and 1 if any seed reports a hold
violation.

Hold is counted from the post-route timing report: nextpnr prints
"N Hold/min time violations" only when N is above zero, so a report with no
such line counts as zero, and a log without the post-route report counts as
not analysed.

router2 with the timing-driven rip-up can go on rerouting a few arcs that
fail timing long after the overuse reaches zero. A router that has run
ROUTER_PATIENCE iterations past its first iteration of zero overuse has not
converged. --watch checks a running seed's log for that, and for a router
iteration line it cannot read, and exits with 1 and the reason if it finds
either, so that flow/pnr.sh stops the seed and routes it again without the
rip-up. A router whose overuse has risen far above its least value and
stays there is stopped the same way: when the least overuse of the last
DIVERGE_WINDOW iterations is above DIVERGE_FACTOR times the least of the run
and above DIVERGE_FLOOR wires, before the overuse has ever reached zero. A
router whose overuse has not fallen below its least value for ROUTER_STALL
iterations, before it has ever reached zero, is stopped the same way.

The release rule takes every seed given: each must finish routing with a
timing report, at least --meeting of them (3 by default) must meet every
clock with no hold violation, and the committed seed must meet every clock
with --margin percent (5 by default) to spare.
"""
import argparse
import os
import re
import sys

FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                  r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
HOLD_COUNT = re.compile(r"^Info: ([0-9]+) Hold/min time violations \(showing [0-9]+ worst paths\):$")
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for (clock|path) ")
ROUTER_ITERATION = re.compile(r"^Info:\s+iter=([0-9]+) wires=[0-9]+ overused=([0-9]+) overuse=([0-9]+) "
                              r"(?:resources=[0-9]+ overused=([0-9]+) overuse=([0-9]+) )?"
                              r"(?:tmgfail=([0-9]+) )?archfail=(NA|[0-9]+)$")

# A converging router has ended on its first iteration of zero overuse in
# every full run of this flow so far
ROUTER_PATIENCE = 50

# Seed 2 of release 1.1 fell to an overuse of 257 at iteration 53 and then
# rose to above 1,000 by iteration 73 while the timing-driven rip-up grew from
# 9 to 249 arcs. Converging seeds at the same commit stalled for up to 32
# iterations at an overuse of 1 to 8 before reaching zero, which the floor
# keeps apart from a rise.
DIVERGE_WINDOW = 10
DIVERGE_FACTOR = 2
DIVERGE_FLOOR = 100

# In the 20 router logs of the release 1.2 run and its trials that reached
# zero overuse with the rip-up, the longest run of iterations without a new
# least overuse before zero was 37. Two seeds of a later trial, with an rx
# path that could not meet its clock, held an overuse of 1 from iterations
# 252 and 555 until stopped at 947 and 876 with 47 to 92 arcs failing timing.
ROUTER_STALL = 100

# Stages in the order nextpnr runs them, with the log line that opens each
STAGES = [
    ("pack", "Info: Packing IOs.."),
    ("placement", "Info: Running Static placer..."),
    ("placement", "Info: Running main analytical placer"),
    ("legalisation", "Info: Strict legalising"),
    ("placement refinement", "Info: Running simulated annealing placer for refinement"),
    ("routing", "Info: Routing globals..."),
    ("routing", "Info: Setting up routing queue."),
    ("routing", "Info: Running router2..."),
    ("post-route timing", "Info: Routing complete."),
]


class SeedResult:
    def __init__(self, seed):
        self.seed = seed
        self.clocks = {}
        self.hold = None        # None when not analysed
        self.hold_paths = 0
        self.stage = "not started"
        self.finished = False
        self.seconds = None
        self.problem = None
        self.reason = None
        self.stopped = False
        self.stop_reason = None
        self.router = None
        self.rerouted = None

    def meets(self):
        return (self.finished and self.problem is None and self.hold == 0
                and all(verdict == "PASS" for _, verdict, _ in self.clocks.values()))


def read_times(path, log_path, result):
    # times.txt holds "start EPOCH", "stopped after N s" when the flow stopped
    # nextpnr (followed by ": REASON" when it was not a time limit), and
    # "end EPOCH RC" once the flow is done
    start = end = None
    rc = None
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "start":
                    start = int(words[1])
                elif len(words) >= 3 and words[0] == "end":
                    end, rc = int(words[1]), int(words[2])
                elif words and words[0] == "rerouted":
                    result.rerouted = line.split(": ", 1)[1].strip() if ": " in line else "no reason given"
                elif words and words[0] == "stopped":
                    result.stopped = True
                    if ": " in line:
                        result.stop_reason = line.split(": ", 1)[1].strip()
    if start is not None:
        if end is None and os.path.exists(log_path):
            end = int(os.path.getmtime(log_path))
        if end is not None:
            result.seconds = end - start
    return rc


def router_progress(lines):
    """Progress of router2's main loop: None before it starts, else a dict of
    the last iteration, the first with zero overuse and the arcs failing timing"""
    progress = None
    for line in lines:
        if "iter=" not in line or " wires=" not in line:
            continue
        match = ROUTER_ITERATION.match(line)
        if not match:
            raise ValueError(f"unparsed line: {line}")
        iteration = int(match.group(1))
        overuse = int(match.group(3)) + int(match.group(5) or 0)
        if progress is None:
            progress = {"iteration": iteration, "zero_at": None, "failing": 0, "least": None,
                        "least_at": None, "recent": []}
        progress["iteration"] = iteration
        progress["failing"] = int(match.group(6) or 0)
        if overuse == 0 and progress["zero_at"] is None:
            progress["zero_at"] = iteration
        if progress["least"] is None or overuse < progress["least"]:
            progress["least"], progress["least_at"] = overuse, iteration
        progress["recent"] = (progress["recent"] + [overuse])[-DIVERGE_WINDOW:]
    return progress


def diverging(progress):
    if progress is None or progress["zero_at"] is not None or len(progress["recent"]) < DIVERGE_WINDOW:
        return None
    floor = min(progress["recent"])
    if floor <= DIVERGE_FACTOR * progress["least"] or floor <= DIVERGE_FLOOR:
        return None
    return (f"router overuse rising (least {progress['least']} at iteration {progress['least_at']}, "
            f"at least {floor} in the {DIVERGE_WINDOW} iterations to {progress['iteration']}, "
            f"{progress['failing']} arcs failing timing)")


def stalled(progress):
    if progress is None or progress["zero_at"] is not None:
        return None
    without = progress["iteration"] - progress["least_at"]
    if without < ROUTER_STALL:
        return None
    return (f"router overuse stalled (least {progress['least']} at iteration {progress['least_at']}, "
            f"none lower in the {without} iterations to {progress['iteration']}, "
            f"{progress['failing']} arcs failing timing)")


def not_converged(progress):
    if progress is None:
        return None
    if progress["zero_at"] is None:
        return diverging(progress) or stalled(progress)
    past = progress["iteration"] - progress["zero_at"]
    if past < ROUTER_PATIENCE:
        return None
    return (f"router did not converge ({past} iterations past zero overuse at iteration "
            f"{progress['zero_at']}, {progress['failing']} arcs failing timing)")


def read_log(path, result):
    with open(path) as handle:
        lines = handle.read().splitlines()
    result.router = router_progress(lines)
    routed_at = None
    for index, line in enumerate(lines):
        for stage, marker in STAGES:
            if line.startswith(marker):
                result.stage = stage
        if line.startswith("Info: Routing complete."):
            routed_at = index
    if routed_at is None:
        return

    # Post-route timing report: the clock table and the hold count after routing
    report = False
    for line in lines[routed_at:]:
        if "Max frequency for clock" in line:
            match = FMAX.match(line)
            if not match:
                raise ValueError(f"unparsed line: {line}")
            result.clocks[match.group(2)] = (float(match.group(3)), match.group(4), float(match.group(5)))
        elif "Hold/min time violations" in line:
            match = HOLD_COUNT.match(line)
            if not match:
                raise ValueError(f"unparsed line: {line}")
            result.hold = int(match.group(1))
        elif HOLD_PATH.match(line):
            result.hold_paths += 1
        elif line.startswith("Info: Critical path report for clock"):
            report = True
    if report and result.clocks:
        if result.hold is None:
            result.hold = 0
        elif result.hold_paths == 0:
            raise ValueError("hold count without the reported paths")
    else:
        result.clocks = {}
        result.hold = None


def collect(build, seed):
    result = SeedResult(seed)
    directory = os.path.join(build, "pnr", f"seed{seed}")
    log_path = os.path.join(directory, "nextpnr.log")
    rc = read_times(os.path.join(directory, "times.txt"), log_path, result)
    if not os.path.exists(log_path):
        result.problem = "no log"
        return result
    try:
        read_log(log_path, result)
    except ValueError as error:
        result.problem = str(error)
        return result
    result.finished = result.hold is not None
    if not result.finished:
        result.reason = result.stop_reason or not_converged(result.router)
        if result.reason:
            result.problem = f"failed in {result.stage}"
        else:
            limit = " by the flow's time limit" if result.stopped else ""
            result.problem = f"stopped{limit} in {result.stage}"
    elif rc not in (None, 0):
        result.problem = f"flow returned {rc}"
    return result


def watch(path):
    try:
        with open(path) as handle:
            text = handle.read()
        # nextpnr may be partway through writing the last line
        lines = text.splitlines()
        if lines and not text.endswith("\n"):
            lines.pop()
        reason = not_converged(router_progress(lines))
    except (OSError, ValueError) as error:
        reason = f"router check failed ({error})"
    if reason:
        print(reason)
        return 1
    return 0


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--watch", metavar="LOG")
    parser.add_argument("--meeting", type=int, default=3)
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("seeds", nargs="*")
    arguments = parser.parse_args(argv)
    if arguments.watch:
        if arguments.seeds:
            parser.error("--watch takes no seeds")
        return watch(arguments.watch)
    if len(arguments.seeds) < 2:
        parser.error("give the committed seed and at least one other")
    committed = arguments.seeds[0]
    seeds = list(dict.fromkeys(arguments.seeds))
    results = [collect(arguments.build, seed) for seed in seeds]

    clocks = sorted({clock for result in results for clock in result.clocks})
    print("clock".ljust(40) + "".join(f"seed {result.seed}".rjust(20) for result in results))
    for clock in clocks:
        cells = []
        for result in results:
            if clock not in result.clocks:
                cells.append("-".rjust(20))
            else:
                fmax, verdict, target = result.clocks[clock]
                cells.append(f"{fmax:.2f}/{target:.2f}{'' if verdict == 'PASS' else ' FAIL'}".rjust(20))
        print(clock.ljust(40) + "".join(cells))
    print("hold violations".ljust(40) + "".join(
        ("not analysed" if result.hold is None else str(result.hold)).rjust(20) for result in results))
    print("run time (s)".ljust(40) + "".join(
        ("-" if result.seconds is None else str(result.seconds)).rjust(20) for result in results))
    for result in results:
        if result.problem:
            time = "" if result.seconds is None else f" after {result.seconds} s"
            reason = f": {result.reason}" if result.reason else ""
            print(f"seed {result.seed}: {result.problem}{time}{reason}")
        if result.rerouted:
            print(f"seed {result.seed}: routed again without the timing-driven rip-up after {result.rerouted}")

    meets = {result.seed: result.meets() for result in results}
    meeting = [seed for seed in seeds if meets[seed]]
    unfinished = [result.seed for result in results if not result.finished]
    hold_failures = [result.seed for result in results if result.hold]
    short = []
    for clock, (fmax, _, target) in next(r for r in results if r.seed == committed).clocks.items():
        if fmax < target * (1 + arguments.margin / 100):
            short.append(f"{clock} {fmax:.2f} MHz below {target * (1 + arguments.margin / 100):.2f}")
    print(f"committed seed {committed}: {'meets every clock and hold' if meets[committed] else 'FAILS'}"
          f"{', with ' + format(arguments.margin, 'g') + '% to spare' if meets[committed] and not short else ''}; "
          f"seeds meeting every clock and hold: {', '.join(meeting) or 'none'} of {len(seeds)}")
    if short:
        print(f"committed seed {committed} short of the {arguments.margin:g}% margin: {'; '.join(short)}")
    if unfinished:
        print(f"not routed to a timing report: seed {', '.join(unfinished)}")
    if hold_failures:
        print(f"hold violations on seed {', '.join(hold_failures)}")
    passed = (meets[committed] and not short and len(meeting) >= arguments.meeting
              and not unfinished and not hold_failures)
    print(f"release rule: {'met' if passed else 'NOT met'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
