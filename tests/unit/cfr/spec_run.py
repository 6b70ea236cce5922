#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys
from dataclasses import replace

import numpy as np

import spec_cases
from spec_cases import CASES, cfr

ROOT = spec_cases.ROOT
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "cfr-spec"
RTL = pathlib.Path(os.environ.get("CFR_RTL", str(ROOT / "rtl")))
TIME_LIMIT = 900

# The parameters that the cases are built for, from the specification
PLANNED = cfr.Parameters()

# Cases that fail against the RTL, with the reason. A listed case that passes
# fails the run too, so the list stays true.
MISSES = {
    "reset_access": "the unit takes the page on its inputs while the tx reset is held, where the case keeps "
                    "page 0 of the old set, so page 0's level is set for one cycle after the release although "
                    "the take in the first cycle after it names page 1. At the top level "
                    "tx_slot_config holds the committed set on the inputs through the reset",
}


# SIMULATION
def compile_bench():
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "spec_tb.vvp"
    # The block RAM model of the RTL's own tree; the rest is found by module name
    sources = [HERE / "spec_tb.v", HERE / "spec_dut.v", RTL.parent / "sim" / "dp16kd.v"]
    command = ["iverilog", "-g2012", "-o", str(binary), "-I", str(RTL), "-I", str(RTL / "generated"),
               "-y", str(RTL), "-Y", ".v", "-s", "spec_tb", *map(str, sources)]
    subprocess.run(command, check=True, timeout=TIME_LIMIT)
    return binary


def simulate(binary, name, stimulus, writes, extra=()):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (folder / "writes.hex").write_text("\n".join(writes) + ("\n" if writes else ""))
    dump = folder / "dump.hex"
    if dump.exists():
        dump.unlink()
    subprocess.run(["vvp", "-n", str(binary), f"+stimulus={folder / 'stimulus.hex'}",
                    f"+writes={folder / 'writes.hex'}", f"+dump={dump}", *extra],
                   check=True, timeout=TIME_LIMIT, stdout=subprocess.DEVNULL)
    return dump


def read_parameters(line):
    fields = line.split()
    if fields[:2] != ["#", "parameters"] or len(fields) != 11:
        raise ValueError(f"dump header not understood: {line!r}")
    n, length, window, stages, guard, fraction, tail, offer, delay = map(int, fields[2:])
    return replace(PLANNED, generators=n, length=length, window=window, stages=stages, guard=guard,
                   error_fraction=fraction, tail=tail, offer_latency=offer, delay=delay)


def read_dump(path, cycles):
    lines = pathlib.Path(path).read_text().splitlines()
    parameters = read_parameters(lines[0])
    rows = lines[1:]
    if len(rows) < cycles:
        raise ValueError(f"{path}: {len(rows)} cycles dumped of {cycles}")
    columns = [[] for _ in range(5)]
    unknown = 0
    for row in rows[:cycles]:
        fields = row.split()
        if len(fields) != 5:
            raise ValueError(f"{path}: line {row!r} not understood")
        for column, text in zip(columns, fields):
            if any(c in "xXzZ" for c in text):
                unknown += 1
                column.append(-1 << 40)
            else:
                column.append(int(text, 16))
    y_i, y_q, busy, peaks, drops = (np.array(column, np.int64) for column in columns)
    signed = lambda v: np.where((v >= 0) & (v >= 1 << 15), v - (1 << 16), v)
    return parameters, signed(y_i), signed(y_q), busy, peaks, drops, unknown


# CHECKS
def check(case, y_i, y_q, busy, peaks, drops, unknown):
    """Every problem found, as text. An empty list is a pass."""
    problems = []
    if unknown:
        problems.append(f"{unknown} unknown fields in the dump")
    expect = spec_cases.expected(case)
    delay = case.parameters.delay

    # Output, sample by sample
    wrong = np.flatnonzero((y_i != expect.y_i) | (y_q != expect.y_q))
    if len(wrong):
        n = wrong[0]
        problems.append(f"output differs in {len(wrong)} cycles, first cycle {n} (sample {n - delay}): "
                        f"({y_i[n]}, {y_q[n]}) expected ({expect.y_i[n]}, {expect.y_q[n]})"
                        + shift_hint(y_i, y_q, expect))

    # Counts, at one fixed registration delay after the offer
    fits = []
    for lag in range(0, 5):
        good = all(np.array_equal(counts, spec_cases.expected_counts(case, offers, lag))
                   for counts, offers in ((peaks, expect.offers), (drops, expect.drop_offers)))
        if good:
            fits.append(lag)
    if not fits:
        model_peaks = spec_cases.expected_counts(case, expect.offers, 1)
        model_drops = spec_cases.expected_counts(case, expect.drop_offers, 1)
        wrong = np.flatnonzero((peaks != model_peaks) | (drops != model_drops))
        problems.append(f"counts match no delay of 0 to 4 cycles after the offer: at one cycle, "
                        f"first off in cycle {wrong[0]} with peaks and drops "
                        f"({peaks[wrong[0]]}, {drops[wrong[0]]}) against ({model_peaks[wrong[0]]}, "
                        f"{model_drops[wrong[0]]}), final ({peaks[-1]}, {drops[-1]}) against "
                        f"({model_peaks[-1]}, {model_drops[-1]})")

    # Page levels
    levels = spec_cases.page_levels(case, expect)
    for page in (0, 1):
        seen = (busy >> page) & 1
        low = np.flatnonzero((levels[page] == 1) & (seen != 1))
        high = np.flatnonzero((levels[page] == 0) & (seen != 0))
        if len(low):
            problems.append(f"page {page} level clear in {len(low)} cycles where it is in use, "
                            f"first {low[0]}")
        if len(high):
            problems.append(f"page {page} level set in {len(high)} cycles where it is free, "
                            f"first {high[0]}")

    # Closed form on the delta pulse
    for peak, _ in case.closed_form:
        problems += spec_cases.closed_form(case, peak, y_i, y_q, delay)
    return problems, expect


def shift_hint(y_i, y_q, expect):
    """Whether the output matches the model at another delay."""
    for shift in range(-8, 9):
        if shift == 0:
            continue
        rolled_i = np.roll(expect.y_i, shift)
        rolled_q = np.roll(expect.y_q, shift)
        span = slice(40, len(y_i) - 40)
        if np.array_equal(y_i[span], rolled_i[span]) and np.array_equal(y_q[span], rolled_q[span]):
            return f"; it matches the model {shift:+d} cycles from D_cfr"
    return ""


def build(name, parameters):
    case = CASES[name](parameters)
    return case, spec_cases.stimulus_lines(case), spec_cases.write_lines(case)


def self_check(names):
    """The checks on the model's own output pass, and fail on a corrupted one."""
    failures = 0
    for name in names:
        case, _, _ = build(name, PLANNED)
        expect = spec_cases.expected(case)
        levels = spec_cases.page_levels(case, expect)
        busy = np.where(levels[0] == 1, 1, 0) | np.where(levels[1] == 1, 2, 0)
        peaks = spec_cases.expected_counts(case, expect.offers, 1)
        drops = spec_cases.expected_counts(case, expect.drop_offers, 1)
        problems, _ = check(case, expect.y_i, expect.y_q, busy, peaks, drops, 0)
        bad_i = expect.y_i.copy()
        live = np.flatnonzero(~expect.forced & (expect.y_i != case.i[np.arange(case.cycles)
                                                                      - case.parameters.delay]))
        target = live[len(live) // 2] if len(live) else np.flatnonzero(~expect.forced)[-1]
        bad_i[target] += 1
        caught, _ = check(case, bad_i, expect.y_q, busy, peaks, drops + (np.arange(case.cycles) > target), 0)
        verdict = "pass" if not problems and len(caught) >= 2 else "FAIL"
        failures += verdict != "pass"
        print(f"self-check {name}: {verdict}, {len(expect.offers)} peaks, {len(expect.drop_offers)} drops, "
              f"{len(caught)} problems found in the corrupted output" + "".join(f"\n  {p}" for p in problems))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="cases to run, every case by default")
    parser.add_argument("--self-check", action="store_true",
                        help="check the checks on the model's own output, without a simulation")
    args = parser.parse_args()
    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases {unknown}, known {list(CASES)}")
    if args.self_check:
        return 1 if self_check(names) else 0

    binary = compile_bench()
    header = simulate(binary, "parameters", ["0 0 0 0 0 0 0 0 0"], [], ["+parameters"])
    parameters = read_parameters(pathlib.Path(header).read_text().splitlines()[0])
    planned = replace(PLANNED, offer_latency=parameters.offer_latency, delay=parameters.delay)
    if parameters != planned:
        print(f"the unit's parameters {parameters} differ from those the cases are built for {planned}")
        return 1
    print(f"unit at {RTL}: D_cfr {parameters.delay}, offer latency {parameters.offer_latency}")

    failed, listed = [], []
    for name in names:
        case, stimulus, writes = build(name, parameters)
        dump = simulate(binary, name, stimulus, writes)
        _, y_i, y_q, busy, peaks, drops, unknown_fields = read_dump(dump, case.cycles)
        problems, expect = check(case, y_i, y_q, busy, peaks, drops, unknown_fields)
        summary = f"{len(expect.offers)} peaks and {len(expect.drop_offers)} drops in the model"
        if problems:
            (listed if name in MISSES else failed).append(name)
            label = "listed miss" if name in MISSES else "FAIL"
            print(f"{name}: {label}, {summary}" + "".join(f"\n  {p}" for p in problems))
            if name in MISSES:
                print(f"  reason: {MISSES[name]}")
        elif name in MISSES:
            failed.append(name)
            print(f"{name}: FAIL, listed as a miss but passes; take it off the list")
        else:
            print(f"{name}: pass, {summary}")
    print(f"{len(names) - len(failed) - len(listed)} passed, {len(listed)} listed misses, "
          f"{len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
