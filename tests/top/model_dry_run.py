#!/usr/bin/env python3
"""Top-level scenarios through the model alone, with the register writes and
link events placed where the scenario builder plans them.

Each scenario must build, the model must take its stimulus, every planned
commit must be a commit of the model, and every planned refusal a refusal.
For the ramp scenarios the start and stop cases are listed per bandwidth and
ramp length, and each (case, bandwidth, R) must appear in a ramp that ends
inside the live output of its acquisition.
"""
import argparse
import json
import pathlib
import sys
import time

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))

import check_top  # noqa: E402
import scenario  # noqa: E402
from model import duc as model_duc  # noqa: E402

CASES = ROOT / "tests" / "cases" / "top"
BANDWIDTHS = {0: 5, 1: 10, 2: 20}
LENGTHS = (3, 4, 5, 6)
REQUIRED = ("add", "remove", "bandwidth from", "bandwidth to")
FHB_SETTLE = 64                     # DAC samples after an index before its effect is taken as played


class DryRunError(Exception):
    pass


def planned_run(path):
    spec = json.loads(path.read_text())
    spec.setdefault("name", path.stem)
    builder = scenario.Builder(spec)
    builder.run_steps()
    words = builder.words()
    events = builder.planned_events
    plan = {"checks": builder.checks, "name": builder.name}

    writes = check_top.register_writes(events)
    soft = [(word, t) for word, address, value, t in writes if address == scenario.SOFT_RESET]
    for fault in plan["checks"]["faults"]:
        if fault["kind"].startswith("soft_reset"):
            later = [item for item in soft if item[0] >= fault["word"]]
            if not later:
                raise DryRunError(f"{fault['kind']}: no SOFT_RESET write planned")
            fault["write_word"] = later[0][0]
            soft.remove(later[0])
    stream = check_top.received_stream(words, events, plan, planned=True)
    resets = check_top.soft_resets(plan)
    return spec, builder, stream, writes, resets


def model_run(stream, writes, resets, ramp=True):
    if not ramp:
        writes = [write for write in writes if write[1] != model_duc.RAMP]
    return check_top.upconverter(writes, model_duc.DEFAULT_LATENCY, resets).run(stream)


def live_samples(acquisition):
    live = np.flatnonzero(acquisition.state != model_duc.LIVE)
    return int(live[0]) if len(live) else acquisition.state.shape[0]


def ramp_cases(acquisition):
    """(case, bandwidth, R, last index of the ramp) of every ramped start and stop."""
    cases = []
    restart = model_duc.effective(acquisition.restart_config)
    if acquisition.restart_output.ramp:
        length = 1 << acquisition.restart_output.ramp
        for config in restart:
            if config.enable:
                cases.append(("restart", BANDWIDTHS[config.bandwidth], length,
                              model_duc.SWITCH_DELAY + length))
    previous = restart
    for commit in acquisition.commits:
        config = model_duc.effective(commit.config)
        length = 1 << commit.output.ramp if commit.output.ramp else 0
        for slot, (old, new) in enumerate(zip(previous, config)):
            if not length:
                continue
            started_at = commit.switch_index + length
            if old.enable and not new.enable:
                case = "taken" if slot % 2 == 1 and config[slot - 1].enable \
                    and config[slot - 1].bandwidth == 2 else "remove"
                cases.append((case, BANDWIDTHS[old.bandwidth], length, 4 * commit.turn + old.offset))
            elif new.enable and not old.enable:
                case = "freed" if slot % 2 == 1 and previous[slot - 1].enable \
                    and previous[slot - 1].bandwidth == 2 else "add"
                cases.append((case, BANDWIDTHS[new.bandwidth], length, started_at))
            elif new.enable and old.bandwidth != new.bandwidth:
                cases.append(("bandwidth from", BANDWIDTHS[old.bandwidth], length,
                              4 * commit.turn + min(old.offset, new.offset)))
                cases.append(("bandwidth to", BANDWIDTHS[new.bandwidth], length, started_at))
        previous = config
    return cases


def dry_run(path):
    started = time.time()
    spec, builder, stream, writes, resets = planned_run(path)
    run = model_run(stream, writes, resets)
    plain = model_run(stream, writes, resets, ramp=False)
    failures = []

    done = sorted(commit.word for acquisition in run.acquisitions for commit in acquisition.commits)
    planned = sorted(commit["word"] for commit in builder.checks["commits"])
    if done != planned:
        failures.append(f"planned commits at words {planned}, the model commits at {done}")
    refusals = spec.get("arm_refusals", 0)
    if run.counters["arm_refused"] != refusals:
        failures.append(f"{run.counters['arm_refused']} ARMs refused by the model, {refusals} planned")

    cases = []
    differing = 0
    for acquisition, other in zip(run.acquisitions, plain.acquisitions):
        limit = live_samples(acquisition)
        for case in ramp_cases(acquisition):
            if 2 * case[3] + FHB_SETTLE <= limit:
                cases.append(case[:3])
        width = min(acquisition.dac_i.shape[1], other.dac_i.shape[1])
        differing += int(((acquisition.dac_i[:, :width] != other.dac_i[:, :width])
                          | (acquisition.dac_q[:, :width] != other.dac_q[:, :width])).any(axis=0).sum())
    if cases and not differing:
        failures.append("the ramps change no DAC sample")
    return {"name": path.stem, "set": spec.get("set", "ci"), "failures": failures,
            "simulated_us": builder.time / 1e6, "acquisitions": len(run.acquisitions),
            "commits": len(done), "refused": run.counters["arm_refused"], "ramp_samples": differing,
            "cases": cases, "seconds": time.time() - started}


def coverage(results):
    """Missing (case, bandwidth, R) combinations over every result."""
    seen = {case for result in results for case in result["cases"]}
    return [(case, bandwidth, 1 << length) for case in REQUIRED for bandwidth in (5, 10, 20)
            for length in LENGTHS if (case, bandwidth, 1 << length) not in seen]


def table(results):
    counts = {}
    for result in results:
        for case in result["cases"]:
            counts[case] = counts.get(case, 0) + 1
    lines = ["case            bandwidth    R=8  R=16  R=32  R=64"]
    for case in REQUIRED + ("taken", "freed", "restart"):
        for bandwidth in (5, 10, 20):
            row = [counts.get((case, bandwidth, 1 << length), 0) for length in LENGTHS]
            lines.append(f"{case:15s} {bandwidth:4d} MHz  " + "".join(f"{count:5d} " for count in row))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(CASES), help="folder of scenario files")
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--pattern", default="ramp_*.json")
    parser.add_argument("--no-coverage", action="store_true", help="do not ask for every combination")
    arguments = parser.parse_args()

    paths = sorted(pathlib.Path(arguments.cases).glob(arguments.pattern))
    if arguments.only:
        paths = [path for path in paths if path.stem in arguments.only]
    if not paths:
        print("FAIL no scenario found")
        return 1
    failed = 0
    results = []
    for path in paths:
        try:
            result = dry_run(path)
        except Exception as error:  # a build or model error fails the scenario
            failed += 1
            print(f"FAIL {path.stem}: {type(error).__name__}: {error}")
            continue
        results.append(result)
        status = "FAIL" if result["failures"] else "PASS"
        failed += bool(result["failures"])
        print(f"{status} {result['name']} ({result['set']}): {result['simulated_us']:.0f} us planned, "
              f"{result['acquisitions']} acquisitions, {result['commits']} commits, "
              f"{result['refused']} refused ARMs, {len(result['cases'])} ramps played, "
              f"{result['ramp_samples']} DAC samples changed by the ramps ({result['seconds']:.0f} s)")
        for line in result["failures"]:
            print(f"    {line}")
    for line in table(results):
        print("    " + line)
    if not arguments.no_coverage:
        missing = coverage(results)
        if missing:
            failed += 1
            print(f"FAIL coverage: {len(missing)} combinations missing: "
                  + ", ".join(f"{case} {bandwidth} MHz R={length}" for case, bandwidth, length in missing))
        else:
            print(f"PASS coverage: every case at 5, 10 and 20 MHz with R = 8, 16, 32 and 64")
    print(f"{len(results) - sum(bool(result['failures']) for result in results)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
