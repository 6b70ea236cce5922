#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import zlib
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "cfr"
RTL = ["rtl/tx_cfr.v", "rtl/tx_cfr_detector.v", "rtl/tx_cfr_cordic.v", "rtl/tx_cfr_generator.v",
       "rtl/dsp_multiplier.v", "rtl/block_ram_wide.v", "sim/dp16kd.v"]
TIME_LIMIT = 1800       # seconds for one simulation
START = 4               # cycles of the first tx reset
UNKNOWN = -(1 << 40)

cfr = None              # model.cfr, imported in main


# CONFIGURATIONS
@dataclass(frozen=True)
class Shape:
    generators: int
    length: int
    window: int
    stages: int
    guard: int
    error_fraction: int
    three: int
    tail: int = 24

    def plusargs(self):
        return {"GENERATORS": self.generators, "LENGTH": self.length, "WINDOW": self.window,
                "STAGES": self.stages, "GUARD": self.guard, "ERROR_FRACTION": self.error_fraction,
                "TAIL": self.tail, "THREE_MULTIPLIERS": self.three}


# The unit's own parameters, the three-multiplier form at EF = 1 where the
# error sum takes all 18 bits, and the four-multiplier form
SHAPES = {
    "unit": Shape(5, 256, 3, 12, 3, 0, 1),
    "fraction": Shape(5, 256, 4, 14, 4, 1, 1),
    "four": Shape(4, 128, 4, 14, 4, 1, 0),
}


# STIMULUS
@dataclass
class Stimulus:
    i: np.ndarray
    q: np.ndarray
    takes: list = field(default_factory=list)        # (cycle, enable, T, page)
    anchors: list = field(default_factory=list)      # input sample a, pulse in a - 1
    resets: list = field(default_factory=list)       # (first cycle in reset, first cycle out)
    pages: np.ndarray = None                         # (2, L, 2) written before tx starts
    late_writes: list = field(default_factory=list)  # (tx cycle, page, words (L, 2))


def pulse_pages(length, rng, scale=1.0):
    """Two pages of a windowed pulse with c[L/2] = 1.0 and some noise."""
    k = np.arange(length) - length // 2
    pages = np.zeros((2, length, 2), np.int64)
    for page in range(2):
        frequency = rng.uniform(-0.2, 0.2)
        window = np.hanning(length + 2)[1:-1]
        shape = np.sinc(k * rng.uniform(0.1, 0.4)) * window * scale
        phase = 2 * np.pi * frequency * k
        c = shape * np.exp(1j * phase)
        c += (rng.normal(size=length) + 1j * rng.normal(size=length)) * 0.01 * scale
        pages[page, :, 0] = np.clip(np.round(c.real * 16384), -32768, 32767)
        pages[page, :, 1] = np.clip(np.round(c.imag * 16384), -32768, 32767)
        pages[page, length // 2] = (16384, 0)
    return pages


def case_random(shape, rng, count=24000):
    sigma = 6000
    i = np.clip(np.round(rng.normal(0, sigma, count)), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(rng.normal(0, sigma, count)), -32768, 32767).astype(np.int64)
    takes = [(START + 2, 1, 15000, 0), (9000, 1, 12000, 1), (15000, 0, 12000, 1), (17000, 1, 20000, 0),
             (20000, 1, 9000, 1)]
    return Stimulus(i, q, takes=takes, pages=pulse_pages(shape.length, rng))


def case_peaky(shape, rng, count=24000):
    """Sparse peaks, peaks closer than W, bursts that take every generator,
    full scale and a threshold at its lower limit."""
    i = np.round(rng.normal(0, 1500, count)).astype(np.int64)
    q = np.round(rng.normal(0, 1500, count)).astype(np.int64)
    for n in range(600, count - 100, 350):
        amplitude = rng.uniform(9000, 46000)
        angle = rng.uniform(0, 2 * np.pi)
        i[n] = amplitude * np.cos(angle)
        q[n] = amplitude * np.sin(angle)
        if rng.random() < 0.4:      # a second peak inside the window
            gap = int(rng.integers(1, shape.window + 1))
            i[n + gap] = i[n] * rng.choice([1, -1]) + int(rng.integers(-3, 4))
            q[n + gap] = q[n] + int(rng.integers(-3, 4))
    # |x|^2 exactly at T^2 (no peak) and one above it, with T = 8000 in force
    for n, (a, b) in zip(range(2975, 7000, 350), [(8000, 0), (0, -8000), (4800, 6400), (8000, 1),
                                                 (-6400, 4800), (1, 8000)]):
        i[n], q[n] = a, b
    # equal maxima inside the window, where the earlier one is the peak
    for n in range(7075, 7800, 350):
        i[n], q[n] = 20000, 5000
        i[n + shape.window], q[n + shape.window] = -20000, -5000
        i[n + 1], q[n + 1] = 5000, -20000
    # a burst of peaks W + 1 apart, more than the generators take
    for n in range(8000, 8000 + 12 * (shape.window + 1), shape.window + 1):
        i[n], q[n] = 30000, -20000
    # full scale at every corner, with a pulse scaled up to saturate
    for n, (a, b) in zip(range(11000, 11400, 50), [(-32768, -32768), (32767, 32767), (-32768, 32767),
                                                   (32767, -32768), (-32768, 0), (0, -32768),
                                                   (32767, 0), (1, -32768)]):
        i[n], q[n] = a, b
    i = np.clip(i, -32768, 32767)
    q = np.clip(q, -32768, 32767)
    takes = [(START + 2, 1, 8000, 0), (10500, 1, 1, 1), (14000, 1, 32767, 0), (16000, 1, 1, 0),
             (18000, 1, 5000, 1)]
    return Stimulus(i, q, takes=takes, pages=pulse_pages(shape.length, rng, scale=1.8))


def case_anchor(shape, rng, count=24000):
    """Anchors with peaks just before them, a tx reset with pulses in flight
    and a write to the idle page while tx runs."""
    i = np.round(rng.normal(0, 5000, count)).astype(np.int64)
    q = np.round(rng.normal(0, 5000, count)).astype(np.int64)
    anchors = [5000, 5400, 12000]
    # the last anchor has a peak at a + TAIL - 1, the others at a + TAIL
    for a, first in zip(anchors, (-60, -60, -61)):
        for offset in range(first, 40, 7):
            i[a + offset] = 25000 * rng.choice([1, -1])
    reset = (16000, 16010)
    for offset in range(-300, 0, 13):
        i[reset[0] + offset], q[reset[0] + offset] = 24000, -9000
    takes = [(START + 2, 1, 12000, 0), (reset[1] + 3, 1, 11000, 0), (20000, 1, 10000, 1)]
    pages = pulse_pages(shape.length, rng)
    later = pulse_pages(shape.length, rng)[1]
    return Stimulus(np.clip(i, -32768, 32767), np.clip(q, -32768, 32767), takes=takes, anchors=anchors,
                    resets=[reset], pages=pages, late_writes=[(2000, 1, later)])


CASES = {"random": case_random, "peaky": case_peaky, "anchor": case_anchor}


# NETLIST
# The unit as make ooc synthesizes it, at its own parameters, on the yosys
# cell library and the project's DP16KD and MULT18X18D models, each checked
# against the netlist by its script as the top-level netlist run does
def netlist_sources():
    json = BUILD / "ooc" / "tx_cfr.json"
    done = subprocess.run(["make", "-C", str(ROOT / "tests" / "unit" / "cfr"), str(json)],
                          capture_output=True, text=True)
    if done.returncode != 0 or not json.exists():
        raise AssertionError("synthesis failed: " + (done.stdout + done.stderr).strip()[-400:])
    netlist = BUILD / "netlist" / "tx_cfr.v"
    netlist.parent.mkdir(parents=True, exist_ok=True)
    done = subprocess.run(["yosys", "-q", "-p", f"read_json {json}; write_verilog -noattr {netlist}"],
                          capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if done.returncode != 0:
        raise AssertionError("yosys write_verilog failed: " + done.stderr.strip()[-400:])
    if re.search(r"^\s*\\\$_", netlist.read_text(), re.M):
        raise AssertionError("the netlist keeps yosys generic cells")
    for script, model in (("check_dp16kd.py", "sim/dp16kd.v"), ("check_mult18x18d.py", "sim/mult18x18d.v")):
        done = subprocess.run([sys.executable, str(ROOT / "scripts" / script), "--model", str(ROOT / model),
                               "--netlist", str(netlist)], capture_output=True, text=True)
        if done.returncode != 0:
            raise AssertionError(f"{script} failed: " + (done.stdout + done.stderr).strip()[-400:])
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True)
    library = pathlib.Path(share.stdout.strip()) / "ecp5"
    cells = [library / name for name in ("common_sim.vh", "ccu2c_sim.vh")]
    return [str(netlist)] + [str(path) for path in cells] + ["sim/dp16kd.v", "sim/mult18x18d.v"], library


# SIMULATION
def simulate(work, shape, stimulus, parameters, netlist=False):
    count = len(stimulus.i)
    reset = np.zeros(count, bool)
    reset[:START] = True
    for first, end in stimulus.resets:
        reset[first:end] = True
    take = np.zeros(count, bool)
    enable = np.zeros(count, bool)
    page = np.zeros(count, bool)
    squared = np.zeros(count, np.int64)
    rotation = np.zeros(count, np.int64)
    for cycle, on, threshold, number in stimulus.takes:
        take[cycle], enable[cycle], page[cycle] = True, bool(on), bool(number)
        squared[cycle] = cfr.threshold_squared(threshold)
        rotation[cycle] = cfr.rotation_start(threshold, parameters)
    anchor = np.zeros(count, bool)
    for a in stimulus.anchors:
        anchor[a - 1] = True

    work.mkdir(parents=True, exist_ok=True)
    with open(work / "steps.hex", "w") as f:
        for n in range(count):
            control = (int(reset[n]) << 4 | int(take[n]) << 3 | int(enable[n]) << 2 | int(page[n]) << 1
                       | int(anchor[n]))
            word = (control << 82 | (int(stimulus.i[n]) & 0xFFFF) << 66 | (int(stimulus.q[n]) & 0xFFFF) << 50
                    | int(squared[n]) << 20 | int(rotation[n]))
            f.write("%022x\n" % word)
    writes = []
    for number in range(2):
        for k, (c_i, c_q) in enumerate(stimulus.pages[number]):
            writes.append((0, number, k, c_i, c_q))
    ahead = len(writes)
    for cycle, number, words in stimulus.late_writes:
        for k, (c_i, c_q) in enumerate(words):
            writes.append((cycle, number, k, c_i, c_q))
    with open(work / "writes.hex", "w") as f:
        for cycle, number, k, c_i, c_q in writes:
            f.write("%016x\n" % (cycle << 41 | number << 40 | k << 32 | (int(c_i) & 0xFFFF) << 16
                                 | (int(c_q) & 0xFFFF)))

    defines = []
    for name, value in shape.plusargs().items():
        defines += ["-P", f"cfr_tb.{name}={value}"]
    if netlist:
        sources, library = netlist_sources()
        defines += ["-g2012", "-DNETLIST", "-I", str(library)]
    else:
        sources = RTL
        defines += ["-g2005"]
    subprocess.run(["iverilog", "-o", str(work / "sim"), "-I", "rtl", *defines, *sources,
                    "tests/unit/cfr/cfr_tb.v"], cwd=ROOT, check=True)
    result = subprocess.run(["vvp", "-n", "sim", f"+count={count}", f"+writes={len(writes)}",
                             f"+ahead={ahead}"], cwd=work, capture_output=True, text=True,
                            timeout=TIME_LIMIT)
    (work / "vvp.txt").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "FAIL" in result.stdout or "fatal" in result.stdout.lower():
        raise AssertionError(f"simulation failed, see {work / 'vvp.txt'}")
    lines = (work / "outputs.txt").read_text().splitlines()
    header = lines[0].split()
    delay, offer = int(header[1]), int(header[3])
    # The probe's error fields are unknown until the first offer, so only
    # those two may hold x, and only in a cycle without an allocation
    table = np.array([[UNKNOWN if v in ("x", "z") and column in (7, 8) else int(v)
                       for column, v in enumerate(line.split())] for line in lines[1:]], dtype=np.int64)
    if table.shape != (count, 10):
        raise AssertionError(f"log of shape {table.shape}, expected ({count}, 10)")
    if np.any((table[:, 5] == 1) & np.any(table[:, 7:9] == UNKNOWN, axis=1)):
        raise AssertionError("an allocation with an unknown error")
    return delay, offer, reset, table


# CHECK
def run_case(name, shape_name, seed, netlist=False):
    shape = SHAPES[shape_name]
    if netlist and shape_name != "unit":
        raise ValueError("the netlist has the unit's own parameters only")
    rng = np.random.default_rng(seed)
    stimulus = CASES[name](shape, rng)
    count = len(stimulus.i)
    work = BUILD / (f"{name}_{shape_name}" + ("_netlist" if netlist else ""))

    # The model's latencies are the RTL's, read from the log
    guess = cfr.Parameters(generators=shape.generators, length=shape.length, window=shape.window,
                           stages=shape.stages, guard=shape.guard, error_fraction=shape.error_fraction,
                           tail=shape.tail, offer_latency=200, delay=400)
    delay, offer, reset, table = simulate(work, shape, stimulus, guess, netlist)
    parameters = cfr.Parameters(generators=shape.generators, length=shape.length, window=shape.window,
                                stages=shape.stages, guard=shape.guard, error_fraction=shape.error_fraction,
                                tail=shape.tail, offer_latency=offer, delay=delay)

    # A tx reset release is an anchor, and the settings return to off
    anchors = [START] + list(stimulus.anchors) + [end for _, end in stimulus.resets]
    takes = [cfr.Take(end, cfr.Settings()) for _, end in stimulus.resets]
    takes += [cfr.Take(cycle, cfr.Settings(enable=bool(on), threshold=threshold, page=number))
              for cycle, on, threshold, number in stimulus.takes]
    loads = [cfr.Load(cycle, number, words) for cycle, number, words in stimulus.late_writes]
    model = cfr.run(stimulus.i, stimulus.q, takes=takes, anchors=anchors, pages=stimulus.pages,
                    parameters=parameters, loads=loads)

    problems = []

    # Output, outside the resets
    cycles = np.arange(START + delay, count)
    cycles = cycles[~reset[cycles]]
    got = table[cycles, 0:2]
    want = np.stack([model.i[cycles - delay], model.q[cycles - delay]], axis=1)
    bad = np.flatnonzero(np.any(got != want, axis=1))
    if bad.size:
        first = cycles[bad[0]]
        problems.append(f"{bad.size} of {cycles.size} outputs differ, first y[{first - delay}] "
                        f"RTL {tuple(table[first, 0:2])} model {tuple(want[bad[0]])}")

    # Allocations and drops, by offer cycle, outside the resets
    def offered_outside(n0):
        cycle = n0 + offer
        return (cycle >= START) & (cycle + 1 < count) & ~reset[np.minimum(cycle, count - 1)]

    rows = model.allocated[offered_outside(model.allocated[:, 0])] if len(model.allocated) else \
        np.zeros((0, 5), np.int64)
    want_rows = {(int(n0) + offer + 1, int(g), int(a), int(b), int(p)) for n0, g, a, b, p in rows}
    got_rows = {(int(c), int(table[c, 6]), int(table[c, 7]), int(table[c, 8]), int(table[c, 9]))
                for c in np.flatnonzero(table[:, 5])}
    if want_rows != got_rows:
        extra = sorted(got_rows - want_rows)[:3]
        missing = sorted(want_rows - got_rows)[:3]
        problems.append(f"allocations differ: {len(got_rows)} in RTL, {len(want_rows)} in the model, "
                        f"RTL only {extra}, model only {missing}")
    if not np.array_equal(table[:, 3], table[:, 5]):
        problems.append("peak_cancelled differs from the allocation probe")
    drops = model.dropped[offered_outside(model.dropped)]
    want_drops = set((drops + offer + 1).tolist())
    got_drops = set(np.flatnonzero(table[:, 4]).tolist())
    if want_drops != got_drops:
        problems.append(f"drops differ: {len(got_drops)} in RTL, {len(want_drops)} in the model")

    # Page use: a page is busy in cycle t when a sample in t - 1 - lambda to
    # t - 2 has it in force, or a generator addresses it in t - 1
    sets, index = cfr.settings_per_sample(takes, count)
    paged = np.array([x.page for x in sets])[index]
    usable = np.ones(count, bool)
    usable[:START + offer + 2] = False
    for first, end in stimulus.resets:
        usable[first:end + offer + 2] = False
    anchor_list = np.array(sorted(anchors), dtype=np.int64)
    for number in range(2):
        use = np.concatenate([[0], np.cumsum(paged == number)])
        t = np.arange(count)
        low, high = np.clip(t - 1 - offer, 0, count), np.clip(t - 1, 0, count)
        want = use[high] - use[low] > 0
        reading = np.zeros(count + 1, np.int64)
        for n0, _, _, _, number_used in model.allocated:
            if number_used != number:
                continue
            start = n0 + offer + 1
            later = anchor_list[anchor_list > n0 + offer]
            end = min(start + shape.length, (later[0] if later.size else count + 1), count)
            if end > start:
                reading[start:end] += 1
        want |= np.concatenate([[False], reading[:count - 1] > 0])
        got = (table[:, 2] >> number & 1).astype(bool)
        bad = np.flatnonzero(usable & (got != want))
        if bad.size:
            problems.append(f"page {number} busy differs in {bad.size} cycles, first cycle {bad[0]} "
                            f"RTL {int(got[bad[0]])}")

    figures = (f"{len(got_rows)} peaks cancelled, {len(got_drops)} dropped, "
               f"{int(np.sum(np.abs(table[:, 0]) == 32767) + np.sum(table[:, 0] == -32768))} saturated i")
    return problems, figures, delay, offer


def main():
    global cfr
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case:shape, every pair when none")
    parser.add_argument("--netlist", action="store_true",
                        help="the synthesized unit in place of the RTL, unit shape only")
    parser.add_argument("--model-root", default=os.environ.get("CFR_MODEL_ROOT", str(ROOT)),
                        help="checkout whose model/cfr.py is the reference")
    arguments = parser.parse_args()
    sys.path.insert(0, arguments.model_root)
    from model import cfr as model_cfr
    cfr = model_cfr
    print(f"model: {pathlib.Path(cfr.__file__).resolve()}")

    pairs = arguments.cases or [f"{c}:{s}" for s in SHAPES for c in CASES
                                if s == "unit" or not arguments.netlist]
    failed = 0
    for pair in pairs:
        name, shape_name = pair.split(":")
        try:
            problems, figures, delay, offer = run_case(name, shape_name, zlib.crc32(pair.encode()),
                                                       arguments.netlist)
        except (AssertionError, subprocess.CalledProcessError, subprocess.TimeoutExpired, ValueError,
                OverflowError) as error:
            problems, figures, delay, offer = [str(error)], "", "?", "?"
        status = "PASS" if not problems else "FAIL"
        failed += bool(problems)
        print(f"{status} {pair} (D_cfr {delay}, lambda {offer}) {figures}")
        for problem in problems:
            print(f"    {problem}")
    print(f"{len(pairs) - failed} of {len(pairs)} cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
