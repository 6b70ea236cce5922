#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
from dataclasses import replace

import numpy as np

import power_cases

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import arith, duc  # noqa: E402
from model.duc import SlotConfig, effective  # noqa: E402

BUILD = ROOT / "build" / "tx"
RTL = [
    "rtl/tx_path.v", "rtl/tx_control.v", "rtl/tx_slot_config.v", "rtl/tx_slot_gain.v",
    "rtl/nco.v", "rtl/cordic.v", "rtl/combiner.v", "rtl/final_halfband.v", "rtl/dsp_multiplier.v",
    "rtl/dac_formatter.v", "rtl/playback_capture.v", "rtl/tx_playback_ram.v",
    "rtl/tx_capture_ram.v", "rtl/cdc_sync.v", "rtl/cdc_handshake.v", "rtl/block_ram_dual.v",
    "rtl/block_ram_wide.v", "rtl/tx_trim_line.v", "rtl/tx_ramp_control.v", "rtl/tx_ramp_accumulator.v",
    "rtl/tx_power.v", "rtl/tx_cfr.v", "rtl/tx_cfr_detector.v", "rtl/tx_cfr_cordic.v",
    "rtl/tx_cfr_generator.v", "rtl/tx_cfr_counts.v",
    "sim/dp16kd.v",
]

# Fixed timing of the RTL, in tx cycles. The formatter register holds DAC
# sample m in cycle F + DAC_OFFSET + m, where F is the tx cycle whose falling
# edge first samples the marker request high. A missing entry at index b
# zeroes both antennas from DAC sample 2b - MUTE_LEAD. Index b is read in
# cycle F + DAC_OFFSET - READ_LEAD + 2b. CFR delays the link path by
# CFR_DELAY (D_cfr) while the mute keeps its tx timing, so a run that ends in
# a mute leaves that many DAC samples fewer to compare.
CFR_DELAY = 157
DAC_OFFSET = 313 + CFR_DELAY
MUTE_LEAD = 43 + CFR_DELAY
READ_LEAD = 52 + CFR_DELAY

# Cycles from the logged mute flag (running low) to the first zero word in
# the formatter register
MUTE_TO_FORMATTER = 2

# Tx cycles from the formatter register to the first transfer at the pins,
# on the primitive models of sim/ecp5_models.v
SERIALIZER_DELAY = 3

EVENT_RESET_ON, EVENT_RESET_OFF, EVENT_MARKER, EVENT_FRAMING = 0, 1, 2, 3
EVENT_HEARTBEAT, EVENT_NEXT, EVENT_COMMITTED, EVENT_NOTICE = 4, 5, 6, 7
EVENT_COMMIT = 8        # the commit's word: the set becomes the committed one, next_valid drops

IDLE_WORD = 0x5100000000
OVERRIDE = None
CELLS = False           # the SYNTHESIS branch on the ECP5 cell models
TIME_LIMIT = 900        # seconds for one simulation


# STIMULUS
def slot(enable=True, bandwidth=10, antenna=0, mhz=0.0, phase=0, gain=0x8000):
    code = {5: 0, 10: 1, 20: 2}[bandwidth]
    frequency = int(round(mhz * 1e6 / 61.44e6 * 2**32))
    return SlotConfig(enable=enable, bandwidth=code, antenna=antenna,
                      frequency=frequency, phase=phase, gain=gain)


def config(**slots):
    """config(s0=slot(...), s3=slot(...)), every other slot off."""
    out = [SlotConfig() for _ in range(8)]
    for name, value in slots.items():
        out[int(name[1:])] = value
    return tuple(out)


def ramp_word(new, old, length):
    """560-bit ramp word of the armed set `new` against the committed set
    `old` at RAMP.LENGTH `length`, 70 bits per slot."""
    new, old = effective(new), effective(old)
    ramp = length != 0
    word = 0
    for s in range(8):
        new_on, old_on = new[s].enable, old[s].enable
        g_new, g_old = arith.effective_gain(new[s].gain), arith.effective_gain(old[s].gain)
        changed = new[s].bandwidth != old[s].bandwidth
        starts = new_on and (not old_on or changed)
        stops = old_on and (not new_on or changed)
        step_new = g_new << (6 - length) if ramp else g_new << 6
        if ramp and starts:
            up = step_new
        else:
            up = ((g_new << 6 if new_on else 0)
                  - (g_old << 6 if old_on and not (ramp and stops) else 0)) % (1 << 22)
        down = -(g_old << (6 - length)) % (1 << 22) if ramp and stops else 0
        restart = step_new if new_on else 0
        offset = min(old[s].offset, new[s].offset) if new_on and changed else old[s].offset
        down_class = {0: 1, 44: 2, 66: 3}[offset] if ramp and stops else 0
        bits = (up | down << 22 | restart << 44 | int(ramp and starts) << 66
                | int(ramp and new_on) << 67 | down_class << 68)
        word |= bits << (70 * s)
    return word


def pack(configuration, trim=(0, 0), ramp=0, length=0):
    """1117-bit configuration bus: the slots with the gain as g_eff and raw
    enables, {TRIM_B, TRIM_A}, the ramp words and RAMP.LENGTH."""
    word = length << 1114 | ramp << 554 | (trim[1] << 5 | trim[0]) << 544
    for s, c in enumerate(configuration):
        bits = (int(c.enable) | c.bandwidth << 1 | c.antenna << 3
                | (c.frequency & 0xFFFFFFFF) << 4 | (c.phase & 0xFFFF) << 36
                | arith.effective_gain(c.gain) << 52)
        word |= bits << (68 * s)
    return word


def written_mask(timeline, indices):
    """Entries the engines write, per the buffer change table of the specification."""
    written = np.zeros((8, indices), bool)
    for s in range(8):
        previous = duc.OFF[s]
        runs = []
        for turn, configuration in timeline:
            new = configuration[s]
            if previous.enable and new.enable and previous.bandwidth == new.bandwidth:
                previous = new
                continue
            if previous.enable:
                runs[-1]["end"] = turn
                runs[-1]["removed"] = not new.enable
                runs[-1]["next_offset"] = new.offset if new.enable else None
            if new.enable:
                runs.append({"start": turn, "offset": new.offset, "end": None})
            previous = new
        for run in runs:
            first = 4 * run["start"] + run["offset"]
            if run["end"] is None:
                last = indices
            elif run["removed"]:
                last = 4 * run["end"] + duc.SWITCH_DELAY + 1
            else:
                last = 4 * run["end"] + max(run["offset"], run["next_offset"])
            written[s, first:min(last, indices)] = True
    return written


def epochs(timeline, indices):
    switches = [4 * turn + duc.SWITCH_DELAY for turn, _ in timeline]
    index = np.arange(indices)
    return sum((index >= sw).astype(int) for sw in switches) & 1


def model_output(up, timeline, si, sq, indices, lengths=None):
    """Buffer contents per slot and the DAC samples of both antennas, with
    the RAMP.LENGTH of each set of the timeline."""
    turns = si.shape[0]
    buffers = [up._buffer(s, timeline, si, sq, turns, indices) for s in range(8)]
    sums = np.zeros((2, 2, indices), np.int64)
    outputs = [duc.Output(ramp=length) for length in lengths] if lengths else None
    for s in range(8):
        up._output(s, timeline, buffers[s], sums, outputs)
    dac = np.stack([arith.final_half_band(arith.saturate(sums[a], 17), up.coefficients.fhb)
                    for a in range(2)])
    return buffers, dac                      # dac: (antenna, rail, 2 * indices)


def trimmed(dac, timeline, trims):
    """DAC samples with each antenna's trim: sample m carries FHB output
    m - t, zero before output 0, and a new trim applies from sample 2 Sw."""
    out = np.zeros_like(dac)
    count = dac.shape[2]
    m = np.arange(count)
    for antenna in range(2):
        trim = np.zeros(count, np.int64)
        for (turn, _), value in zip(timeline, trims):
            trim[min(count, 2 * (4 * turn + duc.SWITCH_DELAY)) if turn else 0:] = value[antenna]
        source = m - trim
        out[antenna] = np.where(source >= 0, dac[antenna][:, np.maximum(source, 0)], 0)
    return out


def buffer_lines(buffers, written, epoch, rng):
    indices = written.shape[1]
    lines = []
    for b in range(indices):
        word = 0
        for s in range(8):
            if written[s, b]:
                tag = (b >> 9) & 7
                value_i, value_q = buffers[s][0, b], buffers[s][1, b]
                bit = int(epoch[b])
            else:
                tag = ((b >> 9) ^ int(rng.integers(1, 8))) & 7
                value_i, value_q = rng.integers(-32768, 32768, 2)
                bit = int(rng.integers(0, 2))
            entry = (bit << 35 | tag << 32 | (int(value_i) & 0xFFFF) << 16
                     | (int(value_q) & 0xFFFF))
            word |= entry << (36 * s)
        lines.append("%072x" % word)
    return lines


def link_samples(rng, turns, amplitude=12000):
    """Link samples of every slot position: a tone plus noise, turns x 8."""
    t = np.arange(turns)[:, None]
    tone = np.exp(2j * np.pi * (0.013 + 0.007 * np.arange(8)[None, :]) * t)
    noise = rng.normal(0, 0.25, (turns, 8)) + 1j * rng.normal(0, 0.25, (turns, 8))
    x = amplitude * 0.6 * (tone + noise)
    return (np.clip(np.round(x.real), -32768, 32767).astype(np.int64),
            np.clip(np.round(x.imag), -32768, 32767).astype(np.int64))


# SIMULATION
def source(path, override):
    """An RTL file, or its stand-in from the override folder (fault injection)."""
    if override is not None and (override / pathlib.Path(path).name).exists():
        return str(override / pathlib.Path(path).name)
    return path


def cell_models():
    """The CCU2C and LUT4 models that yosys installs for ECP5, read in place."""
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if share.returncode != 0:
        raise RuntimeError("yosys-config --datdir failed")
    cells = pathlib.Path(share.stdout.strip()) / "ecp5"
    models = [cells / "common_sim.vh", cells / "ccu2c_sim.vh"]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        raise RuntimeError("no cell model " + ", ".join(missing))
    return [str(model) for model in models]


def compile_testbench(override=None, binary=None, cells=None):
    """The output path testbench, on the SYNTHESIS branch of the RTL with the
    cell models when `cells` (by default CELLS) is set."""
    binary = binary or BUILD / "tx_path_sim"
    cells = CELLS if cells is None else cells
    binary.parent.mkdir(parents=True, exist_ok=True)
    # The flip-flop and I/O cells that common_sim.vh would include are not used
    defines = ["-DSYNTHESIS", "-DNO_INCLUDES"] if cells else []
    models = ["sim/mult18x18d.v", *cell_models()] if cells else []
    command = ["iverilog", "-g2005", "-o", str(binary), "-I", "rtl", "-I", "rtl/generated", *defines,
               *[source(path, override) for path in RTL], *models, "tests/unit/tx/tx_path_tb.v"]
    subprocess.run(command, cwd=ROOT, check=True)


def simulate(name, lines, configurations, events, cycles, index_events=(), binary=None,
             trims=(), lengths=(), notices=(), anchor_events=(), **plusargs):
    """`lengths` gives the RAMP.LENGTH of each configuration, whose ramp word
    is formed against the configuration before it, `notices` the commit
    notices as (read index, Tc) or (acquisition, read index, Tc), and
    `anchor_events` words aimed at an anchor as (marker, offset, kind, config)."""
    binary = binary or BUILD / "tx_path_sim"
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    (work / "buffer.hex").write_text("\n".join(lines) + "\n")
    padded = list(configurations) + [config()] * (16 - len(configurations))
    trims = list(trims) + [(0, 0)] * (16 - len(trims))
    lengths = list(lengths) + [0] * (16 - len(lengths))
    words = [ramp_word(c, padded[k - 1] if k else duc.OFF, length)
             for k, (c, length) in enumerate(zip(padded, lengths))]
    (work / "configs.hex").write_text("".join("%0280x\n" % pack(c, t, w, length)
                                              for c, t, w, length in zip(padded, trims, words, lengths)))
    (work / "events.txt").write_text("".join("%d %d %d\n" % e for e in sorted(events)))
    rows = [e if len(e) == 3 else (0,) + tuple(e) for e in notices]
    (work / "notices.txt").write_text("".join("%d %d %d\n" % e for e in rows))
    # (read index, config) in every acquisition, or (acquisition, read index,
    # config), config -1 for a commit
    rows = [e if len(e) == 3 else (0,) + tuple(e) for e in index_events]
    (work / "index_events.txt").write_text("".join("%d %d %d\n" % e for e in rows))
    (work / "anchor_events.txt").write_text("".join("%d %d %d %d\n" % e for e in anchor_events))
    arguments = ["+indices=%d" % len(lines), "+cycles=%d" % cycles]
    arguments += ["+%s=%s" % item for item in plusargs.items()]
    result = subprocess.run(["vvp", "-n", str(binary), *arguments],
                            cwd=work, capture_output=True, text=True, timeout=TIME_LIMIT)
    (work / "vvp.txt").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "FAIL" in result.stdout:
        raise AssertionError(f"simulation failed, see {work / 'vvp.txt'}")
    return parse_log(work / "log.txt")


def decode(word):
    """I and Q of one DAC word, and whether the frame and clock pairs are right."""
    i = q = 0
    for k in range(8):
        pair = (word >> (4 * k)) & 0xF
        i |= (pair & 1) << (8 + k) | ((pair >> 1) & 1) << k
        q |= ((pair >> 2) & 1) << (8 + k) | ((pair >> 3) & 1) << k
    i = i - 65536 if i >= 32768 else i
    q = q - 65536 if q >= 32768 else q
    return i, q, (word >> 32) == 0x51


def parse_log(path):
    log = {"F": [], "R": [], "N": [], "A": [], "S": [], "Q": [], "K": [], "T": [], "W": [], "L": [], "C": [],
           "D": {}}
    for line in path.read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("T", "L", "C"):
            log[fields[0]].append((int(fields[1]), int(fields[2])))
        elif fields[0] == "D":
            cycle = int(fields[1])
            log["D"][cycle] = (int(fields[2], 16), int(fields[3], 16), int(fields[4]),
                               int(fields[5]), int(fields[6]))
        else:
            log[fields[0]].append(int(fields[1]))
    return log


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.cfr_takes_told = 0

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)

    def dac(self, log, cycle):
        a, b, *_ = log["D"][cycle]
        ia, qa, ok_a = decode(a)
        ib, qb, ok_b = decode(b)
        return (ia, qa), (ib, qb), ok_a and ok_b

    def compare(self, log, start, dac, first, last, label):
        """DAC samples first..last-1 against the model, DAC sample m in start + m."""
        bad = 0
        for m in range(first, last):
            got_a, got_b, framed = self.dac(log, start + m)
            want_a = (int(dac[0, 0, m]), int(dac[0, 1, m]))
            want_b = (int(dac[1, 0, m]), int(dac[1, 1, m]))
            if got_a != want_a or got_b != want_b or not framed:
                if bad < 5:
                    self.failures.append(f"{label}: sample {m} A {got_a} B {got_b}, "
                                         f"model A {want_a} B {want_b}, framed {framed}")
                bad += 1
        if bad:
            self.failures.append(f"{label}: {bad} of {last - first} samples differ")
        return bad

    def zeros(self, log, begin, end, label):
        bad = [c for c in range(begin, end)
               if log["D"][c][0] != IDLE_WORD or log["D"][c][1] != IDLE_WORD]
        self.expect(not bad, f"{label}: {len(bad)} nonzero words in cycles {begin}..{end - 1}"
                    + (f", first {bad[0]}" if bad else ""))

    def report(self):
        status = "PASS" if not self.failures else "FAIL"
        print(f"{status} {self.name}")
        for failure in self.failures:
            print("    " + failure)
        return not self.failures


def nonzero_span(dac):
    """Number of model samples that are not all zero at the start."""
    active = np.any(dac != 0, axis=(0, 1))
    return int(np.argmax(active)) if active.any() else dac.shape[2]


# CASES
BASE = config(
    s0=slot(bandwidth=10, antenna=0, mhz=5.0, phase=0x1234, gain=0x8000),
    s3=slot(bandwidth=5, antenna=1, mhz=-12.5, phase=0x8000, gain=0x6000),
    s4=slot(bandwidth=20, antenna=0, mhz=-8.0, phase=0x0100, gain=0x7000),
    s5=slot(bandwidth=10, antenna=1, mhz=3.0),      # off, under the 20 MHz slot 4
    s7=slot(bandwidth=10, antenna=1, mhz=15.0, phase=0xC000, gain=0x9000),
)

START_EVENTS = [(10, EVENT_RESET_OFF, 0), (12, EVENT_HEARTBEAT, 1), (12, EVENT_COMMITTED, 0)]
REACQUIRE = 120


def run_timeline(name, timeline, offers, indices, seed, commits=(), trims=None, lengths=None,
                 notices=(), **extra):
    """One acquisition with the given commits, armed sets offered at read indices,
    and cfg's commits at the read indices in `commits`. `trims` gives the
    (TRIM_A, TRIM_B) and `lengths` the RAMP.LENGTH of each set of the
    timeline, and `notices` the commit notices as (read index, Tc)."""
    check = Checker(name)
    rng = np.random.default_rng(seed)
    up = duc.Upconverter()
    turns = indices // 4 + 40
    si, sq = link_samples(rng, turns)
    modelled = [(turn, effective(c)) for turn, c in timeline]
    buffers, fhb = model_output(up, modelled, si, sq, indices, lengths)
    lines = buffer_lines(buffers, written_mask(modelled, indices), epochs(modelled, indices), rng)
    trims = trims or [(0, 0)] * len(timeline)
    dac = trimmed(fhb, timeline, trims)

    configurations = [c for _, c in timeline]
    index_events = [(at, k) for k, at in offers] + [(at, -1) for at in commits]
    # Reads run out of buffer entries, and so mute, about 400 + 2 * indices
    # cycles after the start
    cycles = 2 * indices + 420
    log = simulate(name, lines, configurations, START_EVENTS, cycles, index_events,
                   trims=trims, lengths=lengths or (), notices=notices, reacquire=REACQUIRE, **extra)

    check.expect(len(log["F"]) == 1 and len(log["N"]) == 1,
                 f"one marker and one anchor expected, got {len(log['F'])} and {len(log['N'])}")
    if not log["F"]:
        return check, log, dac, None
    start = log["F"][0] + DAC_OFFSET
    check.zeros(log, log["F"][0], start, "before DAC sample 0")
    check.compare(log, start, dac, 0, 2 * indices - 64 - CFR_DELAY, "acquisition")
    live = int(np.count_nonzero(np.any(dac[:, :, :2 * indices - 64 - CFR_DELAY] != 0, axis=1)))
    check.expect(live > indices, f"only {live} nonzero model samples to compare")

    # Each armed set is applied in the cycle after index Sw of its commit is
    # decided, except a set with no slot on before or after, which nothing
    # shows and which is applied when it is offered, but not within 256
    # cycles of the switch before it (the restart's at index 83 first)
    first_read = start - READ_LEAD
    for k, applied in enumerate(log["A"][:len(timeline) - 1]):
        turn = timeline[k + 1][0]
        switch = 4 * turn + duc.SWITCH_DELAY
        nothing_on = not any(c.enable for c in modelled[k][1] + modelled[k + 1][1])
        if nothing_on:
            previous = log["A"][k - 1] if k else first_read + 2 * duc.SWITCH_DELAY + 6
            offered = max(first_read + 2 * offers[k][1], previous + 256)
            check.expect(offered < applied <= offered + 8,
                         f"empty set offered or free from cycle {offered} applied in {applied}")
        else:
            check.expect(applied == first_read + 2 * switch + 6,
                         f"commit at turn {turn} applied in cycle {applied}, "
                         f"Sw {switch} read in {first_read + 2 * switch}")
    check.expect(len(log["A"]) == len(timeline) - 1,
                 f"{len(timeline) - 1} applied pulses expected, got {len(log['A'])}")
    check_cfr_takes(check, log, fhb, modelled)
    return check, log, dac, start


def check_cfr_takes(check, log, fhb, timeline):
    """CFR takes each set in the cycle in which FHB output 2 Sw of its switch
    enters it: the anchor's set first, then the restart's at index 83 and
    each commit's. A set with no slot on before or after switches when it is
    offered and is not checked. Where FHB outputs 2 Sw - 1 and 2 Sw + 1 hold
    other words, a take a sample off is told apart, and the number of such
    takes is kept for the cases that need one."""
    takes = [word for _, word in log["C"]]
    check.expect(len(takes) == len(timeline) + 1,
                 f"{len(timeline) + 1} CFR takes expected (anchor, restart, commits), got {len(takes)}")
    packed = lambda m: (int(fhb[0, 0, m]) & 0xFFFF) << 16 | (int(fhb[0, 1, m]) & 0xFFFF)
    told = 0
    for k, ((turn, configuration), word) in enumerate(zip(timeline, takes[1:])):
        if k and not any(c.enable for c in timeline[k - 1][1] + configuration):
            continue
        sample = 2 * (4 * turn + duc.SWITCH_DELAY)
        check.expect(word == packed(sample), f"the set of turn {turn} taken with FHB word 0x{word:08x}, "
                     f"FHB output {sample} is 0x{packed(sample):08x}")
        told += packed(sample - 1) != packed(sample) != packed(sample + 1)
    check.cfr_takes_told = told


def case_basic():
    check, *_ = run_timeline("basic", [(0, BASE)], [], 900, seed=1)
    return check.report()


def case_changes():
    retune = list(BASE)
    retune[0] = replace(BASE[0], frequency=BASE[0].frequency + 123456789, phase=0x4000)
    retune[3] = replace(BASE[3], gain=0x3000)
    retune[7] = replace(BASE[7], antenna=0, gain=0x5000)
    retune = tuple(retune)

    reshape = list(retune)
    reshape[1] = slot(bandwidth=5, antenna=1, mhz=-3.0, phase=0x2222, gain=0x8800)
    reshape[3] = SlotConfig()
    reshape[4] = slot(bandwidth=10, antenna=1, mhz=-8.0, phase=0x0100, gain=0x7000)
    reshape[6] = slot(bandwidth=20, antenna=1, mhz=6.0, gain=0x4000)
    reshape[7] = replace(retune[7], bandwidth=0)
    reshape = tuple(reshape)

    timeline = [(0, BASE), (96, retune), (256, reshape)]
    offers = [(1, 4 * 96 - 100), (2, 4 * 256 - 100)]
    check, *_ = run_timeline("changes", timeline, offers, 1400, seed=2)
    check.expect(check.cfr_takes_told > 0, "no CFR take could be told from its neighbours")
    return check.report()


def case_empty():
    """Slots added to an empty output, removed again, an empty set, added again."""
    empty = config()
    added = config(s2=slot(bandwidth=5, antenna=0, mhz=7.0, gain=0x9000),
                   s6=slot(bandwidth=20, antenna=1, mhz=-4.0))
    again = config(s1=slot(bandwidth=10, antenna=1, mhz=1.0, phase=0x7000))
    timeline = [(0, empty), (64, added), (160, empty), (224, empty), (288, again)]
    offers = [(1, 4 * 64 - 100), (2, 4 * 160 - 100), (3, 4 * 224 - 100), (4, 4 * 288 - 100)]
    check, log, dac, start = run_timeline("empty", timeline, offers, 1400, seed=3)
    return check.report()


def case_commit_before_take():
    """cfg commits an offered set before tx has taken it, while tx still waits
    for its restart switch. tx takes the set all the same and switches at Sw."""
    retune = list(BASE)
    retune[0] = replace(BASE[0], frequency=BASE[0].frequency - 50_000_000, gain=0x5000)
    retune[7] = replace(BASE[7], antenna=0)
    timeline = [(0, BASE), (64, tuple(retune))]
    check, *_ = run_timeline("commit_before_take", timeline, [(1, 10)], 900, seed=7,
                             commits=[20])
    return check.report()


def case_restart_after_commit():
    """A set taken by tx and committed, then a restart before its Sw: tx
    restarts on the committed set and does not take that set again, so the
    next set switches at its own Sw."""
    check = Checker("restart_after_commit")
    indices = 1400
    first = list(BASE)
    first[0] = replace(BASE[0], frequency=BASE[0].frequency + 80_000_000)
    first[3] = replace(BASE[3], phase=0x2000)
    first = tuple(first)
    second = list(first)
    second[4] = replace(first[4], frequency=first[4].frequency - 60_000_000, gain=0x4000)
    second[7] = replace(first[7], antenna=0, phase=0x1000)
    second = tuple(second)

    # The buffer holds the second acquisition: a restart on the first set and
    # a commit of the second at turn 160. The first acquisition reads the same
    # entries, with the slots of BASE, and ends before the epoch changes.
    tc = 160
    rng = np.random.default_rng(8)
    up = duc.Upconverter()
    si, sq = link_samples(rng, indices // 4 + 40)
    modelled = [(0, effective(first)), (tc, effective(second))]
    buffers, dac = model_output(up, modelled, si, sq, indices)
    lines = buffer_lines(buffers, written_mask(modelled, indices), epochs(modelled, indices), rng)

    events = START_EVENTS + [(1000, EVENT_FRAMING, 0), (1200, EVENT_FRAMING, 1),
                             (1202, EVENT_MARKER, 0)]
    index_events = [(1, 120, 1), (1, 130, -1), (2, 4 * tc - 100, 2), (2, 4 * tc - 90, -1)]
    cycles = 1202 + 2 * indices + 340       # before the second acquisition runs out of entries
    log = simulate("restart_after_commit", lines, [BASE, first, second], events, cycles,
                   index_events, reacquire=REACQUIRE)

    check.expect(len(log["F"]) == 2 and len(log["N"]) == 2,
                 f"two markers and anchors expected, got {log['F']} and {log['N']}")
    if len(log["F"]) != 2:
        return check.report()
    start = log["F"][1] + DAC_OFFSET
    switch = 4 * tc + duc.SWITCH_DELAY
    check.expect(log["A"] == [start - READ_LEAD + 2 * switch + 6],
                 f"one switch report at Sw {switch} of the second acquisition expected, "
                 f"got {log['A']}")
    check.compare(log, start, dac, 0, 2 * indices - 64 - CFR_DELAY, "after the restart")
    return check.report()


# SET WORD AT AN ANCHOR
# The restart after a framing loss reads a buffer made for its expected
# timeline. The start-up acquisition runs ANCHOR_COMMITTED on the same
# entries and ends before any epoch change, so every slot that it has on is
# on in every restart set. The committed and armed sets have no 20 MHz
# carrier, so every slot's own fields reach the output, and each slot
# differs between them.
ANCHOR_COMMITTED = config(
    s0=slot(bandwidth=10, antenna=0, mhz=5.0, phase=0x1234, gain=0x8000),
    s2=slot(bandwidth=5, antenna=1, mhz=-7.0, gain=0x5000),
    s3=slot(bandwidth=5, antenna=1, mhz=-12.5, phase=0x8000, gain=0x6000),
    s4=slot(bandwidth=10, antenna=0, mhz=-8.0, phase=0x0100, gain=0x7000),
    s7=slot(bandwidth=10, antenna=1, mhz=15.0, phase=0xC000, gain=0x9000),
)
ANCHOR_ARMED = config(
    s0=slot(bandwidth=10, antenna=1, mhz=6.3, phase=0x4000, gain=0x7000),
    s1=slot(bandwidth=5, antenna=0, mhz=-3.0, phase=0x2222, gain=0x8800),
    s2=slot(bandwidth=5, antenna=1, mhz=-6.0, gain=0x6000),
    s3=slot(bandwidth=5, antenna=0, mhz=-12.5, phase=0x2000, gain=0x3000),
    s4=slot(bandwidth=10, antenna=1, mhz=-9.0, phase=0x0100, gain=0x5000),
    s5=slot(bandwidth=10, antenna=1, mhz=3.0, gain=0x5000),
    s6=slot(bandwidth=10, antenna=0, mhz=10.0, phase=0x7000, gain=0x4400),
    s7=slot(bandwidth=10, antenna=0, mhz=12.0, phase=0x1000, gain=0x4000),
)
ANCHOR_LATER = config(
    s0=slot(bandwidth=10, antenna=1, mhz=7.1, phase=0x4000, gain=0x7000),
    s2=slot(bandwidth=10, antenna=1, mhz=-6.0, gain=0x6000),
    s3=slot(bandwidth=5, antenna=0, mhz=-12.5, phase=0x2000, gain=0x7000),
    s4=slot(bandwidth=10, antenna=1, mhz=-9.0, phase=0x0100, gain=0x5000),
    s6=slot(bandwidth=20, antenna=0, mhz=4.0, phase=0x7000, gain=0x4400),
    s7=slot(bandwidth=10, antenna=0, mhz=12.0, phase=0x1000, gain=0x4000),
)
ANCHOR_SETS = [ANCHOR_COMMITTED, ANCHOR_ARMED, ANCHOR_LATER]
ANCHOR_TRIMS = [(3, 9), (11, 2), (20, 27)]
ANCHOR_TURN = 160
ANCHOR_OFFSETS = {"before": -1, "at": 0, "after": 1}


def anchor_case(kind, where, seed):
    """The tx set word lands in the cycle before the restart's anchor, in the
    anchor's cycle or in the cycle after it (specification, Link loss and
    epochs).

    offer: the word arms a set that differs from the committed one, as an ARM
    does. Wherever it lands, the restart runs the committed set and the armed
    set switches at the Sw of its commit.

    commit: the word makes the set that tx took in the start-up acquisition
    the committed one and clears the valid flag, as a commit does. Held in
    the anchor's cycle, it restarts tx on that set, and the next commit
    switches at its own Sw. A word after the anchor's cycle leaves the
    restart on the old set with the taken set still armed, so that set
    switches at the next epoch change. A commit's word never comes this close
    to an anchor in operation."""
    def case():
        offset = ANCHOR_OFFSETS[where]
        name = f"anchor_{kind}_{where}"
        check = Checker(name)
        indices, tc = 1400, ANCHOR_TURN
        committed, armed, later = range(3)
        if kind == "offer":
            anchor_events = [(2, offset, EVENT_NEXT, armed)]
            index_events = [(2, 4 * tc - 90, -1)]
            expected = [committed, armed]
        else:
            anchor_events = [(2, offset, EVENT_COMMIT, armed)]
            index_events = [(1, 120, armed), (2, 4 * tc - 100, later), (2, 4 * tc - 90, -1)]
            expected = [armed, later] if offset <= 0 else [committed, armed]

        timeline = [(0, ANCHOR_SETS[expected[0]]), (tc, ANCHOR_SETS[expected[1]])]
        rng = np.random.default_rng(seed)
        up = duc.Upconverter()
        si, sq = link_samples(rng, indices // 4 + 40)
        modelled = [(turn, effective(c)) for turn, c in timeline]
        buffers, dac = model_output(up, modelled, si, sq, indices)
        lines = buffer_lines(buffers, written_mask(modelled, indices), epochs(modelled, indices), rng)
        dac = trimmed(dac, timeline, [ANCHOR_TRIMS[k] for k in expected])

        events = START_EVENTS + [(1000, EVENT_FRAMING, 0), (1200, EVENT_FRAMING, 1),
                                 (1202, EVENT_MARKER, 0)]
        cycles = 1202 + 2 * indices + 340
        log = simulate(name, lines, ANCHOR_SETS, events, cycles, index_events, trims=ANCHOR_TRIMS,
                       anchor_events=anchor_events, reacquire=REACQUIRE)

        check.expect(len(log["F"]) == 2 and len(log["N"]) == 2,
                     f"two markers and anchors expected, got {log['F']} and {log['N']}")
        if len(log["F"]) < 2 or len(log["N"]) < 2:
            return check.report()
        anchor = log["N"][1]
        near = [w - anchor for w in log["W"] if abs(w - anchor) <= 4]
        check.expect(near == [offset], f"the word must land at anchor {offset:+d} alone, "
                     f"words near the anchor in cycle {anchor}: {near}")
        start = log["F"][1] + DAC_OFFSET
        switch = 4 * tc + duc.SWITCH_DELAY
        check.expect(log["A"] == [start - READ_LEAD + 2 * switch + 6],
                     f"one switch report at Sw {switch} of the restart expected, got {log['A']}")

        # A mute ends the comparison at the next marker
        end = min(log["F"][2] if len(log["F"]) > 2 else cycles, start + 2 * indices - 64 - CFR_DELAY)
        check.compare(log, start, dac, 0, end - start, "restart")
        muted = [c for c in range(start, end) if log["D"][c][2] == 1]
        if muted:
            check.expect(False, f"muted from cycle {muted[0]}, DAC sample {muted[0] - start}")
        print(f"    word at anchor {offset:+d} (cycle {anchor}), restart on set {expected[0]}, "
              f"set {expected[1]} from DAC sample {2 * switch}")
        return check.report()
    return case


ANCHOR_TRIM_AT = (25, 6)


def case_anchor_trim_at():
    """A commit's word in the restart anchor's own cycle that changes only the
    trims. The slots restart on that word, and the trim register of the slot
    configuration must take it too, at the anchor and at the restart switch
    (specification, Link loss and epochs). The DAC cannot show the anchor's
    load, because the final half-band output is zero until index 83, so the
    case reads every load of the register."""
    name = "anchor_trim_at"
    check = Checker(name)
    indices = 1400
    sets = ANCHOR_SETS + [ANCHOR_COMMITTED]
    trims = ANCHOR_TRIMS + [ANCHOR_TRIM_AT]
    anchor_events = [(2, 0, EVENT_COMMIT, len(sets) - 1)]

    rng = np.random.default_rng(47)
    up = duc.Upconverter()
    si, sq = link_samples(rng, indices // 4 + 40)
    modelled = [(0, effective(ANCHOR_COMMITTED))]
    buffers, dac = model_output(up, modelled, si, sq, indices)
    lines = buffer_lines(buffers, written_mask(modelled, indices), epochs(modelled, indices), rng)
    dac = trimmed(dac, [(0, ANCHOR_COMMITTED)], [ANCHOR_TRIM_AT])

    events = START_EVENTS + [(1000, EVENT_FRAMING, 0), (1200, EVENT_FRAMING, 1), (1202, EVENT_MARKER, 0)]
    cycles = 1202 + 2 * indices + 340
    log = simulate(name, lines, sets, events, cycles, trims=trims, anchor_events=anchor_events,
                   reacquire=REACQUIRE)

    check.expect(len(log["F"]) == 2 and len(log["N"]) == 2,
                 f"two markers and anchors expected, got {log['F']} and {log['N']}")
    if len(log["F"]) < 2 or len(log["N"]) < 2:
        return check.report()
    anchor = log["N"][1]
    near = [w - anchor for w in log["W"] if abs(w - anchor) <= 4]
    check.expect(near == [0], f"the word must land in the anchor's cycle {anchor} alone, words near it: {near}")

    # Loads of the trim register: the anchor's, then the restart switch's
    wanted = ANCHOR_TRIM_AT[1] << 5 | ANCHOR_TRIM_AT[0]
    loads = [(cycle, value) for cycle, value in log["L"] if cycle > anchor]
    check.expect(len(loads) == 2 and loads[0][0] == anchor + 1,
                 f"two trim loads expected after the anchor in cycle {anchor}, the first in the next cycle, "
                 f"got {loads}")
    for cycle, value in loads:
        check.expect(value == wanted,
                     f"trim loaded in cycle {cycle} (anchor {anchor}) is A {value & 31} B {value >> 5}, the "
                     f"word of the anchor's cycle holds A {ANCHOR_TRIM_AT[0]} B {ANCHOR_TRIM_AT[1]}")

    start = log["F"][1] + DAC_OFFSET
    end = min(log["F"][2] if len(log["F"]) > 2 else cycles, start + 2 * indices - 64 - CFR_DELAY)
    check.compare(log, start, dac, 0, end - start, "restart")
    return check.report()


def case_trim():
    """Trims at their limits from the anchor, then changes that skip and repeat
    samples of each antenna at DAC sample 2 Sw."""
    retune = list(BASE)
    retune[0] = replace(BASE[0], frequency=BASE[0].frequency + 22_000_000)
    retune = tuple(retune)
    timeline = [(0, BASE), (96, retune), (256, BASE)]
    trims = [(31, 0), (5, 17), (0, 31)]
    offers = [(1, 4 * 96 - 100), (2, 4 * 256 - 100)]
    check, log, dac, start = run_timeline("trim", timeline, offers, 1400, seed=11, trims=trims)
    if start is not None:
        head = [m for m in range(31) if log["D"][start + m][0] != IDLE_WORD]
        check.expect(not head, f"antenna A not zero in its first 31 samples: {head[:5]}")
    return check.report()


def case_trim_mute():
    """A missing entry mutes both trimmed antennas at the same sample as
    without a trim."""
    check = Checker("trim_mute")
    indices, miss = 2000, 500
    lines, dac = steady_buffer(4, indices)
    dac = trimmed(dac, [(0, BASE)], [(31, 9)])
    cycles = 3600
    log = simulate("trim_mute", lines, [BASE], START_EVENTS, cycles, trims=[(31, 9)],
                   reacquire=REACQUIRE, miss_index=miss, miss_slot=7)
    check.expect(len(log["F"]) == 2, f"two markers expected, got {len(log['F'])}")
    if len(log["F"]) == 2:
        first, second = log["F"][0] + DAC_OFFSET, log["F"][1] + DAC_OFFSET
        muted = 2 * miss - MUTE_LEAD
        check.compare(log, first, dac, 0, muted, "before the mute")
        check.zeros(log, first + muted, second, "from the mute to the next acquisition")
        check.compare(log, second, dac, 0, cycles - second - 1, "after the restart")
    return check.report()


def case_trim_empty_after_stop():
    """A commit that switches every slot off, and an empty set with other
    trims offered before its Sw. tx takes the empty set 256 cycles after the
    switch, once the stop's trim load has left the trim line's wait line,
    while the FHB still plays out the removed carriers. The output must be
    the model's, which applies each set's trim at DAC sample 2 Sw of its
    commit."""
    check = Checker("trim_empty_after_stop")
    indices, stop, later = 1400, 96, 224
    timeline = [(0, BASE), (stop, config()), (later, config())]
    trims = [(3, 9), (20, 27), (11, 2)]
    rng = np.random.default_rng(12)
    up = duc.Upconverter()
    si, sq = link_samples(rng, indices // 4 + 40)
    modelled = [(turn, effective(c)) for turn, c in timeline]
    buffers, dac = model_output(up, modelled, si, sq, indices)
    lines = buffer_lines(buffers, written_mask(modelled, indices), epochs(modelled, indices), rng)
    switch = 4 * stop + duc.SWITCH_DELAY
    index_events = [(4 * stop - 100, 1), (4 * stop - 60, -1), (switch - 40, 2), (4 * later - 60, -1)]
    log = simulate("trim_empty_after_stop", lines, [c for _, c in timeline], START_EVENTS,
                   2 * indices + 420, index_events, trims=trims, reacquire=REACQUIRE)

    check.expect(len(log["F"]) == 1 and len(log["N"]) == 1,
                 f"one marker and one anchor expected, got {len(log['F'])} and {len(log['N'])}")
    check.expect(len(log["A"]) == 2, f"two applied pulses expected, got {log['A']}")
    if len(log["F"]) != 1 or len(log["A"]) != 2:
        return check.report()
    start = log["F"][0] + DAC_OFFSET
    check.expect(log["A"][0] == start - READ_LEAD + 2 * switch + 6,
                 f"the stop applied in cycle {log['A'][0]}, Sw {switch} read in "
                 f"{start - READ_LEAD + 2 * switch}")
    print(f"    trims loaded {log['A'][1] - log['A'][0]} cycles apart, the first at DAC sample {2 * switch}")

    # Where the output leaves the model, compare it with the empty set's trim
    # taken from DAC sample 2 Sw of the stop, which is what the trim line
    # does when its wait line sees the second load before the first is out
    count = 2 * indices - 64 - CFR_DELAY
    wanted = trimmed(dac, timeline, trims)
    early = trimmed(dac, [(0, BASE), (stop, config()), (stop, config())], trims)
    differ = [m for m in range(count) if tuple(check.dac(log, start + m)[0]) != tuple(wanted[0, :, m])
              or tuple(check.dac(log, start + m)[1]) != tuple(wanted[1, :, m])]
    check.compare(log, start, wanted, 0, count, "against the model")
    if differ:
        probe = Checker("early")
        probe.compare(log, start, early, 0, count, "early")
        print(f"    {len(differ)} samples differ from the model, DAC samples {differ[0]} to {differ[-1]}; "
              + ("the output equals the empty set's trim applied from DAC sample "
                 f"{2 * switch}" if not probe.failures else "the output is not the early trim either"))
    return check.report()


# RAMP
# Commits with a ramp come at least one 1,024-word frame (128 turns) apart.
# The armed set is offered well before the notice, so that tx holds it when
# the notice comes. tx reads index 4Tc - 129 at the earliest when rx commits
# at turn Tc, and the synchronizer takes two to four cycles more. The
# specification's margin table allows the notice up to the read of index
# 4Tc - 115.
NOTICE_EARLIEST = 130
NOTICE_LATEST = 116
OFFER_LEAD = 200


def ramp_timeline(name, timeline, lengths, seed, notice_lead=NOTICE_EARLIEST, extra_indices=300,
                  binary=None):
    """A timeline whose commits each send their notice `notice_lead` indices
    before 4Tc, and whose sets are offered OFFER_LEAD indices before it."""
    indices = 4 * timeline[-1][0] + extra_indices
    offers = [(k, 4 * turn - OFFER_LEAD) for k, (turn, _) in enumerate(timeline) if k]
    notices = [(4 * turn - notice_lead, turn & 63) for turn, _ in timeline[1:]]
    check, log, dac, start = run_timeline(name, timeline, offers, indices, seed,
                                          lengths=lengths, notices=notices, binary=binary)
    takes = [index for _, index in log["T"]]
    check.expect(len(takes) == len(notices), f"{len(notices)} notices taken expected, got {takes}")
    for (at, _), taken in zip(notices, takes):
        check.expect(at < taken <= at + 6, f"notice raised at the read of {at} taken at {taken}")
    return check, log, dac, start


# Slots 0 to 7 of the sets in RAMP_SETS: every bandwidth is added, removed
# and changed, a 20 MHz carrier on slot 2 takes slot 3 and leaves it again,
# and slot 5 starts when slot 4 leaves 20 MHz.
RAMP_START = config(
    s0=slot(bandwidth=10, antenna=0, mhz=5.0, phase=0x1234, gain=0x8000),
    s3=slot(bandwidth=5, antenna=1, mhz=-12.5, phase=0x8000, gain=0x6000),
    s4=slot(bandwidth=20, antenna=0, mhz=-8.0, phase=0x0100, gain=0x7000),
    s5=slot(bandwidth=10, antenna=1, mhz=3.0, gain=0x5000),
    s7=slot(bandwidth=10, antenna=1, mhz=15.0, phase=0xC000, gain=0x9000),
)
RAMP_CHANGE = config(
    s0=slot(bandwidth=5, antenna=0, mhz=5.0, phase=0x1234, gain=0x8000),
    s1=slot(bandwidth=5, antenna=1, mhz=-2.0, gain=0xFFFF),
    s2=slot(bandwidth=20, antenna=0, mhz=9.0, gain=0x4000),
    s3=slot(bandwidth=5, antenna=1, mhz=-12.5, phase=0x8000, gain=0x6000),
    s4=slot(bandwidth=10, antenna=0, mhz=-8.0, phase=0x0100, gain=0x7000),
    s5=slot(bandwidth=10, antenna=1, mhz=3.0, gain=0x5000),
    s6=slot(bandwidth=20, antenna=1, mhz=-15.0, gain=0x6800),
)
RAMP_REMOVE = config(
    s0=slot(bandwidth=20, antenna=0, mhz=5.0, phase=0x1234, gain=0x8000),
    s3=slot(bandwidth=5, antenna=1, mhz=-12.5, phase=0x8000, gain=0x6000),
    s4=slot(bandwidth=5, antenna=0, mhz=-8.0, phase=0x0100, gain=0x7000),
    s7=slot(bandwidth=5, antenna=1, mhz=11.0, gain=0x2000),
)


def ramp_case(length, seed):
    def case():
        timeline = [(0, RAMP_START), (160, RAMP_CHANGE), (320, RAMP_REMOVE)]
        check, log, *_ = ramp_timeline(f"ramp_{length}", timeline, [0, length, length], seed)
        takes = [4 * turn - index for (_, index), (turn, _) in zip(log["T"], timeline[1:])]
        check.expect(takes and max(takes) == 129, f"notices taken {takes} indices before 4Tc, "
                     "the earliest arrival is 129")
        return check.report()
    return case


def case_ramp_restart():
    """A restart on a committed set with a ramp ramps every slot up from
    index 83, and the next commit takes R from its own set."""
    timeline = [(0, RAMP_CHANGE), (160, RAMP_REMOVE), (320, RAMP_START)]
    check, *_ = ramp_timeline("ramp_restart", timeline, [6, 3, 5], seed=31)
    return check.report()


def case_ramp_notice_latest():
    """The notice taken at the read of 4Tc - 115, the latest arrival of the
    specification's margin table, with the longest ramp."""
    timeline = [(0, RAMP_START), (160, RAMP_CHANGE), (320, RAMP_REMOVE)]
    check, log, *_ = ramp_timeline("ramp_notice_latest", timeline, [0, 6, 6], seed=32,
                                   notice_lead=NOTICE_LATEST)
    takes = [4 * turn - index for (_, index), (turn, _) in zip(log["T"], timeline[1:])]
    check.expect(takes and min(takes) == 115, f"notices taken {takes} indices before 4Tc, "
                 "the latest arrival is 115")
    return check.report()


def case_ramp_gain_change():
    """A ramped start, a gain change without a ramp, then a ramped stop: the
    stop ends at zero."""
    started = config(s1=slot(bandwidth=10, antenna=0, mhz=2.0, gain=0x8000),
                     s6=slot(bandwidth=20, antenna=1, mhz=-6.0, gain=0xFFFF))
    halved = config(s1=slot(bandwidth=10, antenna=0, mhz=2.0, gain=0x4000),
                    s6=slot(bandwidth=20, antenna=1, mhz=-6.0, gain=0x1234))
    timeline = [(0, config()), (160, started), (320, halved), (480, config())]
    check, *_ = ramp_timeline("ramp_gain_change", timeline, [0, 6, 0, 6], seed=33)
    return check.report()


def case_ramp_unramped_start():
    """A carrier started without a ramp and stopped with one, and a ramp
    length changed between a start and a stop."""
    started = config(s2=slot(bandwidth=5, antenna=1, mhz=-4.0, gain=0x9000),
                     s5=slot(bandwidth=10, antenna=0, mhz=7.0, gain=0x7777))
    timeline = [(0, config()), (160, started), (320, config())]
    check, *_ = ramp_timeline("ramp_unramped_start", timeline, [0, 0, 6], seed=34)
    changed = [(0, config()), (160, started), (320, config())]
    other, *_ = ramp_timeline("ramp_length_change", changed, [0, 3, 6], seed=35)
    check.failures += other.failures
    return check.report()


def case_ramp_mute():
    """A missing entry mutes in the middle of a ramp-down. The windows left
    running reach into the next acquisition, which must still be exact from
    its restart, through the same commits and ramps."""
    check = Checker("ramp_mute")
    timeline = [(0, RAMP_START), (160, RAMP_CHANGE), (320, RAMP_REMOVE)]
    lengths = [0, 6, 6]
    indices = 4 * 320 + 300
    miss = 4 * 160 - 20
    rng = np.random.default_rng(36)
    up = duc.Upconverter()
    si, sq = link_samples(rng, indices // 4 + 40)
    modelled = [(turn, effective(c)) for turn, c in timeline]
    buffers, dac = model_output(up, modelled, si, sq, indices, lengths)
    lines = buffer_lines(buffers, written_mask(modelled, indices), epochs(modelled, indices), rng)
    offers = [(4 * turn - OFFER_LEAD, k) for k, (turn, _) in enumerate(timeline) if k]
    notices = [(4 * turn - NOTICE_EARLIEST, turn & 63) for turn, _ in timeline[1:]]
    cycles = 1800 + 2 * indices + 300     # the reacquisition starts near cycle 1780
    log = simulate("ramp_mute", lines, [c for _, c in timeline], START_EVENTS, cycles, offers,
                   lengths=lengths, notices=notices, reacquire=REACQUIRE, miss_index=miss, miss_slot=7)
    check.expect(len(log["F"]) == 2 and len(log["N"]) == 2,
                 f"two markers and anchors expected, got {log['F']} and {log['N']}")
    if len(log["F"]) == 2:
        first, second = log["F"][0] + DAC_OFFSET, log["F"][1] + DAC_OFFSET
        check.compare(log, first, dac, 0, 2 * miss - MUTE_LEAD, "before the mute")
        check.zeros(log, first + 2 * miss - MUTE_LEAD, second, "from the mute to the next acquisition")
        check.compare(log, second, dac, 0, 2 * indices - 64 - CFR_DELAY, "after the restart")
    return check.report()


def case_ramp_reset_notice():
    """A notice request raised in a tx reset and held until it ends is
    acknowledged without being taken, and the restart is exact."""
    check = Checker("ramp_reset_notice")
    indices = 3000
    lines, dac = steady_buffer(9, indices, length=6)
    events = START_EVENTS + [
        (1200, EVENT_FRAMING, 0), (1300, EVENT_RESET_ON, 0), (1304, EVENT_NOTICE, 21),
        (1306, EVENT_FRAMING, 1), (1306, EVENT_MARKER, 0), (1380, EVENT_RESET_OFF, 0),
    ]
    cycles = 4200
    log = simulate("ramp_reset_notice", lines, [BASE], events, cycles, lengths=[6],
                   reacquire=REACQUIRE)
    check.expect(len(log["Q"]) == 1, f"one notice request expected, got {log['Q']}")
    check.expect(not log["T"], f"a notice held through the reset was taken: {log['T']}")
    check.expect(len(log["K"]) == 1 and log["K"][0] > 1380,
                 f"the request must fall once after the reset ends, fell in {log['K']}")
    check.expect(len(log["N"]) == 2, f"two anchors expected, got {log['N']}")
    if len(log["F"]) >= 3 and len(log["N"]) == 2:
        starts = [log["F"][0] + DAC_OFFSET, log["F"][-1] + DAC_OFFSET]
        check.compare(log, starts[0], dac, 0, 1200 - starts[0], "start-up acquisition")
        check.zeros(log, 1210, starts[1], "after the reset")
        check.compare(log, starts[1], dac, 0, cycles - starts[1] - 1, "after the reset")
    return check.report()


def steady_buffer(name_seed, indices, length=0):
    """Buffer and model output of the BASE configuration from a restart at
    RAMP.LENGTH `length`."""
    rng = np.random.default_rng(name_seed)
    up = duc.Upconverter()
    si, sq = link_samples(rng, indices // 4 + 40)
    timeline = [(0, effective(BASE))]
    buffers, dac = model_output(up, timeline, si, sq, indices, [length])
    lines = buffer_lines(buffers, written_mask(timeline, indices), epochs(timeline, indices), rng)
    return lines, dac


def before(events, cycle):
    return [event for event in events if event < cycle]


def case_missing():
    """A missing entry mutes both antennas at one sample, then rx reacquires."""
    check = Checker("missing")
    indices, miss = 2000, 500
    lines, dac = steady_buffer(4, indices)
    cycles = 3600
    log = simulate("missing", lines, [BASE], START_EVENTS, cycles,
                   reacquire=REACQUIRE, miss_index=miss, miss_slot=7)

    check.expect(len(log["N"]) == 2 and len(log["F"]) == 2,
                 f"two markers and anchors expected, got {len(log['F'])} and {len(log['N'])}")
    check.expect(len(log["S"]) == 2, f"resyncs at start and after the miss, got {len(log['S'])}")
    if len(log["F"]) == 2:
        first, second = log["F"][0] + DAC_OFFSET, log["F"][1] + DAC_OFFSET
        muted = 2 * miss - MUTE_LEAD
        check.compare(log, first, dac, 0, muted, "before the mute")
        check.zeros(log, first + muted, second, "from the mute to the next acquisition")
        check.compare(log, second, dac, 0, cycles - second - 1, "after the restart")
        mute_cycle = next(c for c in range(first, second) if log["D"][c][2] == 1)
        print(f"    mute register set in cycle {mute_cycle}, read of index {miss} in "
              f"{first - READ_LEAD + 2 * miss}, first zero word in {first + muted}")
    return check.report()


def case_reset_marker():
    """A marker request left waiting through a tx reset never anchors."""
    check = Checker("reset_marker")
    indices = 3000
    lines, dac = steady_buffer(5, indices)

    # Framing is lost and acquired again, and the tx reset comes while the
    # new marker request waits for its acknowledge. Later the request is
    # raised during a tx reset and held until the reset ends.
    events = START_EVENTS + [
        (1200, EVENT_FRAMING, 0), (1300, EVENT_FRAMING, 1), (1300, EVENT_MARKER, 0),
        (1303, EVENT_RESET_ON, 0), (1340, EVENT_RESET_OFF, 0),
        (3000, EVENT_FRAMING, 0), (3100, EVENT_RESET_ON, 0),
        (3104, EVENT_FRAMING, 1), (3104, EVENT_MARKER, 0), (3180, EVENT_RESET_OFF, 0),
    ]
    cycles = 4900
    log = simulate("reset_marker", lines, [BASE], events, cycles, reacquire=REACQUIRE)

    # Markers: start-up, before the first reset, its reacquisition, during
    # the second reset, its reacquisition
    check.expect(len(log["F"]) == 5, f"five marker requests expected, got {log['F']}")
    check.expect(len(log["N"]) == 3, f"three anchors expected, got {log['N']}")
    if len(log["F"]) == 5 and len(log["N"]) == 3:
        for k, f in ((0, 0), (1, 2), (2, 4)):
            check.expect(log["N"][k] == log["F"][f] + 4,
                         f"anchor {k} in cycle {log['N'][k]}, marker {f} seen in {log['F'][f]}")
        starts = [log["F"][f] + DAC_OFFSET for f in (0, 2, 4)]
        check.compare(log, starts[0], dac, 0, 1200 - starts[0], "start-up acquisition")
        check.zeros(log, 1210, starts[1], "after the first reset")
        check.compare(log, starts[1], dac, 0, 3000 - starts[1], "after the first reset")
        check.zeros(log, 3010, starts[2], "after the second reset")
        check.compare(log, starts[2], dac, 0, cycles - starts[2] - 1, "after the second reset")
        check.expect(all(log["D"][c][3] == 0 for c in range(1300, log["N"][1])),
                     "buffer read before the anchor that follows the first reset")
    return check.report()


def case_heartbeat():
    """Heartbeat stop and framing loss mute both antennas at one sample. The
    heartbeat's mute asks for a resync, which rx takes once its clock runs
    again, and the restart needs no other marker."""
    check = Checker("heartbeat")
    indices = 3000
    lines, dac = steady_buffer(6, indices)
    events = START_EVENTS + [(1500, EVENT_HEARTBEAT, 0), (1700, EVENT_HEARTBEAT, 1),
                             (3500, EVENT_FRAMING, 0), (3700, EVENT_FRAMING, 1),
                             (3702, EVENT_MARKER, 0)]
    cycles = 5200
    log = simulate("heartbeat", lines, [BASE], events, cycles, reacquire=REACQUIRE)
    check.expect(len(log["N"]) == 3, f"three anchors expected, got {log['N']}")
    check.expect(len(log["S"]) == 2 and 1700 <= log["S"][1] < 1800,
                 f"resyncs at start and after the heartbeat's return expected, got {log['S']}")
    if len(log["F"]) != 3:
        check.expect(False, f"three markers expected, got {log['F']}")
        return check.report()

    for k, (stop, label) in enumerate(((1500, "heartbeat"), (3500, "framing"))):
        start = log["F"][k] + DAC_OFFSET
        following = log["F"][k + 1] + DAC_OFFSET
        mute_cycle = next(c for c in range(stop, following) if log["D"][c][2] == 1)
        first_zero = mute_cycle + MUTE_TO_FORMATTER
        check.compare(log, start, dac, 0, first_zero - start, f"before the {label} mute")
        check.zeros(log, first_zero, following, f"after the {label} mute")
        print(f"    {label}: mute register set in cycle {mute_cycle}, "
              f"{mute_cycle - stop} cycles after the stop")
    final = log["F"][2] + DAC_OFFSET
    check.compare(log, final, dac, 0, cycles - final - 1, "after the last restart")
    return check.report()


def saturating_buffers(rng, indices):
    """Full-scale buffer entries: square waves of both extremes with a few
    random full-scale runs between them."""
    buffers = []
    for s in range(8):
        b = np.arange(indices)
        square = np.where((b // (12 + 2 * s)) % 2 == 0, 32767, -32768)
        rails = np.stack([square, np.where(s % 2, square, -1 - square)])
        noisy = (b // 100) % 4 == 3
        rails[:, noisy] = rng.choice([-32768, 32767, -32767, 32766], size=(2, int(noisy.sum())))
        buffers.append(rails.astype(np.int16))
    return buffers


SATURATING = config(
    s0=slot(bandwidth=10, antenna=0, gain=0xFFFF),
    s1=slot(bandwidth=10, antenna=0, phase=0x0010, gain=0xFFFF),
    s2=slot(bandwidth=5, antenna=0, mhz=-0.25, gain=0xFFFF),
    s4=slot(bandwidth=20, antenna=1, mhz=7.0, phase=0x4000, gain=0xFFFF),
    s6=slot(bandwidth=10, antenna=1, mhz=-7.0, phase=0x8000, gain=0xFFFF),
    s7=slot(bandwidth=5, antenna=1, mhz=2.5, phase=0xE000, gain=0xF000),
)


def case_saturation():
    """Largest gains on full-scale entries: the slot gains reach their largest
    outputs and both antenna sums and final half-bands saturate, bit for bit
    with the model."""
    check = Checker("saturation")
    indices = 1400
    rng = np.random.default_rng(11)
    up = duc.Upconverter()
    timeline = [(0, effective(SATURATING))]
    written = written_mask(timeline, indices)
    buffers = [np.where(written[s], rails, 0).astype(np.int16)
               for s, rails in enumerate(saturating_buffers(rng, indices))]
    sums = np.zeros((2, 2, indices), np.int64)
    for s in range(8):
        up._output(s, timeline, buffers[s], sums)
    dac = np.stack([arith.final_half_band(arith.saturate(sums[a], 17), up.coefficients.fhb)
                    for a in range(2)])
    lines = buffer_lines(buffers, written, epochs(timeline, indices), rng)

    # The model must saturate at each stage, or the case shows nothing
    scaled = arith.apply_gain(buffers[0][:, written[0]], arith.effective_gain(0xFFFF))
    over_sum = int(np.count_nonzero((sums > 65535) | (sums < -65536)))
    over_fhb = int(np.count_nonzero((dac == 32767) | (dac == -32768)))
    check.expect(scaled.max() == 39795 and scaled.min() == -39796,
                 f"slot gain reaches {scaled.min()} to {scaled.max()}, not its limits")
    check.expect(over_sum > indices // 2, f"only {over_sum} antenna sums beyond 17 bits")
    check.expect(np.count_nonzero(dac == 32767) > 100 and np.count_nonzero(dac == -32768) > 100,
                 "the final half-bands do not saturate at both limits")
    print(f"    model: {over_sum} antenna sums beyond 17 bits, {over_fhb} DAC words at a limit")

    def differences(name, binary=None):
        log = simulate(name, lines, [SATURATING], START_EVENTS, 2 * indices + 420,
                       binary=binary, reacquire=REACQUIRE)
        if len(log["F"]) != 1 or len(log["N"]) != 1:
            return f"one marker and one anchor expected, got {len(log['F'])} and {len(log['N'])}"
        probe = Checker(name)
        probe.compare(log, log["F"][0] + DAC_OFFSET, dac, 0, 2 * indices - 64 - CFR_DELAY, "saturating acquisition")
        return probe.failures

    for failure in differences("saturation") or []:
        check.expect(False, failure)

    # Copies whose antenna sum or final half-band wraps instead of saturating
    # must fail the same comparison
    for name, file, text, replacement in SATURATION_FAULTS:
        folder = BUILD / "saturation_faults" / name
        folder.mkdir(parents=True, exist_ok=True)
        original = (ROOT / "rtl" / file).read_text()
        if original.count(text) != 1:
            check.expect(False, f"fault {name} does not apply to rtl/{file}")
            continue
        (folder / file).write_text(original.replace(text, replacement))
        compile_testbench(folder, folder / "tx_path_sim")
        check.expect(bool(differences(f"saturation_{name}", folder / "tx_path_sim")),
                     f"the copy with {name} matches the model")
    return check.report()


SATURATION_FAULTS = [
    ("antenna_sum_wraps", "combiner.v", "if (level3 > 21'sd65535)", "if (1'b0)"),
    ("fhb_limit_low", "final_halfband.v", "if (value > 32767)\n            saturate16 = 16'sd32767;",
     "if (value > 32766)\n            saturate16 = 16'sd32766;"),
]


CORDIC_ANGLES = [536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838,
                 5340245, 2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861]


def residuals(theta):
    """Residual angle after each stage, as the specification forms it."""
    q = ((theta + (1 << 29)) >> 30) & 3
    z = (theta - q * (1 << 30)) & 0xFFFFFFFF
    z = z - (1 << 32) if z >= 1 << 31 else z
    out = []
    for angle in CORDIC_ANGLES:
        z = z - angle if z >= 0 else z + angle
        out.append(z)
    return out


def spec_cordic(x, y, theta):
    """The rotation as the specification writes it, one sample in Python integers."""
    q = ((theta + (1 << 29)) >> 30) & 3
    z = (theta - q * (1 << 30)) & 0xFFFFFFFF
    z = z - (1 << 32) if z >= 1 << 31 else z
    x, y = [(x, y), (-y, x), (-x, -y), (y, -x)][q]
    x, y = x << 2, y << 2
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return (x + 2) >> 2, (y + 2) >> 2


def boundary_angles(rng, per_stage=40):
    """Angles whose residual after stage k is exactly 0 or -1, so that the
    next decision turns on the last bit of every angle up to stage k."""
    found = []
    for k in range(15):
        while sum(1 for stage, _ in found if stage == k) < per_stage:
            theta = int(rng.integers(0, 1 << 32))
            delta = int(rng.integers(-1, 1))
            candidate = (theta - residuals(theta)[k] + delta) & 0xFFFFFFFF
            if residuals(candidate)[k] == delta:
                found.append((k, candidate))
    return [theta for _, theta in found]


def cordic_vectors(count):
    rng = np.random.default_rng(7)
    limit = 39796
    x = rng.integers(-limit, limit + 1, count)
    y = rng.integers(-limit, limit + 1, count)
    theta = rng.integers(0, 1 << 32, count)
    corners = [(-limit, -limit), (limit, limit), (-limit, limit), (limit, -limit), (0, 0), (1, -1)]
    angles = [0, 1 << 29, (1 << 29) - 1, 1 << 30, 3 << 30, (1 << 32) - 1, 1 << 31,
              (3 << 29), (1 << 29) + 1, (7 << 29) - 1]
    k = 0
    for xc, yc in corners:
        for a in angles:
            x[k], y[k], theta[k] = xc, yc, a
            k += 1
    for a in boundary_angles(rng):
        theta[k] = a
        k += 1
    return x, y, theta


def run_cordic(check, work, sources, x, y, theta, flags=("-g2005",)):
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "vectors.hex", "w") as f:
        for a, b, c in zip(x, y, theta):
            f.write("%017x\n" % ((int(a) & 0x3FFFF) << 50 | (int(b) & 0x3FFFF) << 32 | int(c)))
    subprocess.run(["iverilog", *flags, "-o", str(work / "sim"), "-I", "rtl", *sources,
                    "tests/unit/tx/cordic_tb.v"], cwd=ROOT, check=True)
    result = subprocess.run(["vvp", "-n", "sim", "+count=%d" % len(x)], cwd=work,
                            capture_output=True, text=True, timeout=TIME_LIMIT)
    check.expect(result.returncode == 0, "simulation failed")
    got = np.loadtxt(work / "results.txt", dtype=np.int64).reshape(-1, 2)
    check.expect(got.shape[0] == len(x), f"{got.shape[0]} results for {len(x)} vectors")
    want = np.array([spec_cordic(int(a), int(b), int(c)) for a, b, c in zip(x, y, theta)])
    if got.shape[0] == len(x):
        bad = np.flatnonzero(np.any(got != want, axis=1))
        check.expect(bad.size == 0, f"{bad.size} results differ from the specification's "
                     f"algorithm" + (f", first vector {bad[0]}" if bad.size else ""))
    return want


def case_cordic():
    check = Checker("cordic")
    x, y, theta = cordic_vectors(20000)
    want = run_cordic(check, BUILD / "cordic", [source("rtl/cordic.v", OVERRIDE)], x, y, theta)
    model_i, model_q = arith.cordic_rotate(x, y, theta)
    check.expect(np.array_equal(want[:, 0], model_i) and np.array_equal(want[:, 1], model_q),
                 "the model differs from the specification's algorithm")
    return check.report()


def case_cordic_netlist():
    """The synthesized CORDIC on the ECP5 cell models, including the boundary angles."""
    check = Checker("cordic_netlist")
    work = BUILD / "cordic_netlist"
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "cordic_netlist.v"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -Irtl {source('rtl/cordic.v', OVERRIDE)}; "
                    f"synth_ecp5 -nowidelut -top cordic; write_verilog -noattr {netlist}"],
                   cwd=ROOT, check=True, capture_output=True, env={**os.environ, "TMPDIR": "/tmp"})
    cells = pathlib.Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                                        text=True, check=True).stdout.strip()) / "ecp5"
    x, y, theta = (v[:800] for v in cordic_vectors(20000))
    run_cordic(check, work, ["-I", str(cells), str(netlist), str(cells / "cells_sim.v")],
               x, y, theta, flags=("-g2012", "-DNO_INCLUDES"))
    return check.report()


def run_multiplier(label, sources, flags, a, b, pipeline):
    """Products of the pairs through one build of the DSP multiplier, and what went wrong."""
    work = BUILD / "multiplier" / f"{label}_pipeline{pipeline}"
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "vectors.hex", "w") as f:
        for x, y in zip(a, b):
            f.write("%09x\n" % ((int(x) & 0x3FFFF) << 18 | (int(y) & 0x3FFFF)))
    subprocess.run(["iverilog", "-g2005", *flags, "-P", f"multiplier_tb.PIPELINE={pipeline}",
                    "-o", str(work / "sim"), *sources, "tests/unit/tx/multiplier_tb.v"],
                   cwd=ROOT, check=True)
    result = subprocess.run(["vvp", "-n", "sim", "+count=%d" % len(a)], cwd=work,
                            capture_output=True, text=True, timeout=TIME_LIMIT)
    (work / "vvp.txt").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "FAIL" in result.stdout:
        return ["simulation failed: " + " | ".join(result.stdout.split("\n")[:3])]
    lines = (work / "results.txt").read_text().split()
    unknown = [number for number, line in enumerate(lines) if not line.lstrip("-").isdigit()]
    if unknown:
        return [f"{len(unknown)} results are not numbers, first pair {unknown[0]}"]
    got = np.array([int(line) for line in lines], dtype=np.int64)
    if got.shape != a.shape:
        return [f"{got.size} results for {a.size} pairs"]
    bad = np.flatnonzero(got != a * b)
    return [f"{bad.size} products differ, first pair {bad[0]}"] if bad.size else []


def case_multiplier():
    """The DSP multiplier as simulated and as instantiated for synthesis, on the
    project's MULT18X18D model, against Python products, with and without the
    pipeline register (latency 3 and 2). A copy that takes b as unsigned must
    fail, and so must a copy whose cell keeps the pipeline register without
    PIPELINE."""
    check = Checker("multiplier")
    rng = np.random.default_rng(11)
    corners = [-131072, -131071, -1, 0, 1, 131071]
    a = np.concatenate([np.repeat(corners, 6), rng.integers(-131072, 131072, 4000)])
    b = np.concatenate([np.tile(corners, 6), rng.integers(-131072, 131072, 4000)])
    design = source("rtl/dsp_multiplier.v", OVERRIDE)
    model = "sim/mult18x18d.v"
    for pipeline in (1, 0):
        for failure in run_multiplier("behavioural", [design], [], a, b, pipeline):
            check.expect(False, f"behavioural, PIPELINE {pipeline}: " + failure)
        for failure in run_multiplier("instantiated", [design, model], ["-DSYNTHESIS"], a, b, pipeline):
            check.expect(False, f"instantiated, PIPELINE {pipeline}: " + failure)
        unsigned = "tests/cases/tx_multiplier_unsigned/dsp_multiplier.v"
        check.expect(run_multiplier("unsigned", [unsigned, model], ["-DSYNTHESIS"], a, b, pipeline) != [],
                     f"the copy with b unsigned passed with PIPELINE {pipeline}")
    kept = "tests/cases/tx_multiplier_pipeline_kept/dsp_multiplier.v"
    check.expect(run_multiplier("pipeline_kept", [kept, model], ["-DSYNTHESIS"], a, b, 0) != [],
                 "the copy that keeps the pipeline register passed with PIPELINE 0")
    return check.report()


def settings_table(check, model, table, testbench, passing, least_checked):
    """Runs the model in every setting of a table in tests/cases. A row passes
    when the testbench reports no error (outcome passing), reports errors
    (outcome mismatch), or when the run stops with the outcome text."""
    rows = (ROOT / "tests" / "cases" / table).read_text().splitlines()
    if not rows or rows[0].split("\t") != ["name", "setting", "plusargs", "outcome"]:
        check.expect(False, f"{table} has no header")
        return
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 4:
            check.expect(False, f"{table} line {number} has {len(fields)} fields")
            continue
        name, setting, plusargs, outcome = fields
        work = BUILD / check.name / name
        work.mkdir(parents=True, exist_ok=True)
        built = subprocess.run(["iverilog", "-g2005", f"-DSETTING={setting}", "-o", str(work / "sim"),
                                model, testbench], cwd=ROOT, capture_output=True, text=True)
        if built.returncode != 0:
            check.expect(False, f"{name}: build failed: {built.stderr.strip()[:200]}")
            continue
        result = subprocess.run(["vvp", "-n", "sim", *plusargs.split()], cwd=work,
                                capture_output=True, text=True, timeout=TIME_LIMIT)
        log = result.stdout + result.stderr
        (work / "vvp.txt").write_text(log)
        summary = re.search(r"checked (\d+) errors (\d+)", log)
        if outcome in (passing, "mismatch"):
            checked, errors = (int(summary.group(1)), int(summary.group(2))) if summary else (0, 0)
            check.expect(result.returncode == 0 and checked >= least_checked
                         and (errors == 0) == (outcome == passing),
                         f"{name}: expected {outcome}: " + " | ".join(log.strip().split("\n")[:3]))
        else:
            check.expect(result.returncode != 0 and outcome in log,
                         f"{name}: not refused with '{outcome}': " + " | ".join(log.strip().split("\n")[:2]))


def case_mult18x18d():
    """The MULT18X18D model in every setting of tests/cases/mult18x18d_settings.tsv,
    with a hold on CE0 and a clear on RST0. Each setting must give the products
    at its latency, or stop with its refusal, or, for a row given the wrong
    latency, show the mismatch. The model must also declare the ports and
    parameters of the installed yosys black box."""
    check = Checker("mult18x18d")
    model = "sim/mult18x18d.v"
    done = subprocess.run([sys.executable, "scripts/check_mult18x18d.py", "--model", model],
                          cwd=ROOT, capture_output=True, text=True)
    check.expect(done.returncode == 0, "check_mult18x18d.py: " + (done.stdout + done.stderr).strip())
    settings_table(check, model, "mult18x18d_settings.tsv", "tests/unit/tx/mult18x18d_tb.v", "products", 190)
    return check.report()


def case_dp16kd():
    """The DP16KD model in every setting of tests/cases/dp16kd_settings.tsv, with
    random reads and writes on both ports against the testbench's own reference.
    Each setting must read as the reference, or stop with its refusal, or, for a
    row given the wrong latency or write mode, show the mismatch. The model must
    also declare the ports and parameters of the installed yosys cell."""
    check = Checker("dp16kd")
    model = "sim/dp16kd.v"
    done = subprocess.run([sys.executable, "scripts/check_dp16kd.py", "--model", model],
                          cwd=ROOT, capture_output=True, text=True)
    check.expect(done.returncode == 0, "check_dp16kd.py: " + (done.stdout + done.stderr).strip())
    settings_table(check, model, "dp16kd_settings.tsv", "tests/unit/tx/dp16kd_tb.v", "reads", 390)
    return check.report()


def case_ramp_accumulator():
    """The ramp accumulator's carry chain proved equal to its plain sum, and a
    copy with one wrong LUT INIT refused."""
    check = Checker("ramp_accumulator")
    script = [sys.executable, "scripts/check_ramp_accumulator.py", "--rtl"]
    done = subprocess.run(script + [source("rtl/tx_ramp_accumulator.v", OVERRIDE)], cwd=ROOT,
                          capture_output=True, text=True)
    check.expect(done.returncode == 0, (done.stdout + done.stderr).strip())
    wrong = "tests/cases/ramp_accumulator_wrong_init/tx_ramp_accumulator.v"
    done = subprocess.run(script + [wrong], cwd=ROOT, capture_output=True, text=True)
    check.expect(done.returncode == 1 and "base case: FAIL" in done.stdout,
                 "the copy with a wrong INIT1 was not refused: " + (done.stdout + done.stderr).strip())
    return check.report()


def case_ramp_wrong_init():
    """On the cell models, the ramps of ramp_6 through a copy of the
    accumulator with one wrong LUT INIT must differ from the model."""
    check = Checker("ramp_wrong_init")
    folder = ROOT / "tests" / "cases" / "ramp_accumulator_wrong_init"
    binary = BUILD / "ramp_wrong_init" / "tx_path_sim"
    compile_testbench(folder, binary, cells=True)
    timeline = [(0, RAMP_START), (160, RAMP_CHANGE), (320, RAMP_REMOVE)]
    try:
        probe, *_ = ramp_timeline("ramp_wrong_init", timeline, [0, 6, 6], 24, binary=binary)
        failures = probe.failures
    except AssertionError as error:
        failures = [str(error)]
    check.expect(bool(failures), "the copy with a wrong INIT1 matches the model")
    if failures:
        print(f"    wrong INIT1 refused: {failures[0]}")
    return check.report()


def case_dac_io():
    """Serializer order, frame and clock pairs and latency on the project's primitive models."""
    check = Checker("dac_io")
    work = BUILD / "dac_io"
    work.mkdir(parents=True, exist_ok=True)
    subprocess.run(["iverilog", "-g2005", "-o", str(work / "sim"), "-I", "rtl",
                    source("rtl/dac_io.v", OVERRIDE), "sim/ecp5_models.v",
                    "tests/unit/tx/dac_io_tb.v"], cwd=ROOT, check=True)
    result = subprocess.run(["vvp", "-n", "sim"], cwd=work, capture_output=True, text=True,
                            timeout=TIME_LIMIT)
    (work / "vvp.txt").write_text(result.stdout + result.stderr)
    check.expect(result.returncode == 0 and "FAIL" not in result.stdout,
                 "simulation failed: " + " | ".join(result.stdout.split("\n")[:3]))
    latency = [line.split()[-1] for line in result.stdout.split("\n") if line.startswith("words")]
    check.expect(latency == [str(SERIALIZER_DELAY)],
                 f"expected latency {SERIALIZER_DELAY} before and after a tx reset, got {latency}")
    return check.report()


def case_playback():
    """Host RAM port, playback loops of two lengths and capture of both antennas."""
    check = Checker("playback")
    work = BUILD / "playback"
    work.mkdir(parents=True, exist_ok=True)
    subprocess.run(["iverilog", "-g2005", "-o", str(work / "sim"), "-I", "rtl",
                    "-I", "rtl/generated", *[source(path, OVERRIDE) for path in RTL],
                    "tests/unit/tx/playback_tb.v"], cwd=ROOT, check=True)
    result = subprocess.run(["vvp", "-n", "sim"], cwd=work, capture_output=True, text=True,
                            timeout=TIME_LIMIT)
    (work / "vvp.txt").write_text(result.stdout + result.stderr)
    check.expect(result.returncode == 0 and "FAIL" not in result.stdout
                 and "errors 0" in result.stdout,
                 "simulation failed: " + " | ".join(result.stdout.split("\n")[:3]))
    return check.report()


def run_power_smoke(work, meter):
    work.mkdir(parents=True, exist_ok=True)
    subprocess.run(["iverilog", "-g2012", "-o", str(work / "sim"), "-I", "rtl", str(meter),
                    "rtl/cdc_sync.v", "rtl/cdc_handshake.v", "rtl/dsp_multiplier.v",
                    "tests/unit/tx/power_smoke_tb.v"], cwd=ROOT, check=True)
    result = subprocess.run(["vvp", "-n", "sim"], cwd=work, capture_output=True, text=True,
                            timeout=TIME_LIMIT)
    (work / "vvp.txt").write_text(result.stdout + result.stderr)
    return result


def case_power_smoke():
    """Smoke case of tx_power alone, not the unit's tests: the opening 2^q samples
    after a reset, every snapshot against the testbench's sums, the gate closed
    from tap cycle t + 10 of two trips, a tx reset in a trip, a clear with the
    power high and one with it low, and a copy of the unit that decides a trip
    from the gate of the wrong cycle, which must fail."""
    check = Checker("power_smoke")
    meter = source("rtl/tx_power.v", OVERRIDE)
    result = run_power_smoke(BUILD / "power_smoke", meter)
    check.expect(result.returncode == 0 and "PASS power_smoke" in result.stdout
                 and "FAIL" not in result.stdout,
                 "simulation failed: " + " | ".join(result.stdout.split("\n")[:3]))

    work = BUILD / "power_smoke_wrong_gate"
    work.mkdir(parents=True, exist_ok=True)
    text = (ROOT / meter).read_text()
    decision = "trip <= protection_end_delay[8] && open_delay[8]"
    check.expect(decision in text, "trip decision not found for the planted fault")
    wrong = work / "tx_power.v"
    wrong.write_text(text.replace(decision, "trip <= protection_end_delay[8] && open_delay[7]"))
    result = run_power_smoke(work, wrong)
    check.expect("FAIL" in result.stdout, "the gate of the wrong cycle passed")
    return check.report()


CASES = {
    "cordic": case_cordic,
    "cordic_netlist": case_cordic_netlist,
    "basic": case_basic,
    "changes": case_changes,
    "empty": case_empty,
    "commit_before_take": case_commit_before_take,
    "restart_after_commit": case_restart_after_commit,
    **{f"anchor_{kind}_{where}": anchor_case(kind, where, 40 + 3 * k + j)
       for k, kind in enumerate(("offer", "commit")) for j, where in enumerate(ANCHOR_OFFSETS)},
    "anchor_trim_at": case_anchor_trim_at,
    "missing": case_missing,
    "trim": case_trim,
    "trim_mute": case_trim_mute,
    "trim_empty_after_stop": case_trim_empty_after_stop,
    "ramp_3": ramp_case(3, 21),
    "ramp_4": ramp_case(4, 22),
    "ramp_5": ramp_case(5, 23),
    "ramp_6": ramp_case(6, 24),
    "ramp_restart": case_ramp_restart,
    "ramp_notice_latest": case_ramp_notice_latest,
    "ramp_gain_change": case_ramp_gain_change,
    "ramp_unramped_start": case_ramp_unramped_start,
    "ramp_reset_notice": case_ramp_reset_notice,
    "ramp_mute": case_ramp_mute,
    "reset_marker": case_reset_marker,
    "heartbeat": case_heartbeat,
    "saturation": case_saturation,
    "multiplier": case_multiplier,
    "ramp_accumulator": case_ramp_accumulator,
    "mult18x18d": case_mult18x18d,
    "dp16kd": case_dp16kd,
    "dac_io": case_dac_io,
    "playback": case_playback,
    "power_smoke": case_power_smoke,
}

CASES.update(power_cases.register(sys.modules[__name__]))

# Cases run on the SYNTHESIS branch with the ECP5 cell models (--cells). The
# anchor cases load each accumulator's restart operand from the input stage.
CELL_CASES = {name: CASES[name] for name in CASES
              if name.startswith(("ramp_", "anchor_")) and name != "ramp_accumulator"}
CELL_CASES["ramp_wrong_init"] = case_ramp_wrong_init


def main():
    parser = argparse.ArgumentParser(
        description="Output path and CORDIC against the bit-exact model. Each case writes "
                    "build/tx/<case>/, and the exit status counts the failed cases.")
    parser.add_argument("cases", nargs="*", help="cases to run: " + ", ".join(CASES))
    parser.add_argument("--override", type=pathlib.Path,
                        help="folder whose RTL files replace those of rtl/ (fault injection)")
    parser.add_argument("--cells", action="store_true",
                        help="the ramp cases on the SYNTHESIS branch with the ECP5 cell models of "
                             "yosys, in build/tx/cells/")
    arguments = parser.parse_args()
    global OVERRIDE, CELLS, BUILD
    cases = CELL_CASES if arguments.cells else CASES
    names = arguments.cases or list(cases)
    unknown = [name for name in names if name not in cases]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))
    OVERRIDE = arguments.override.resolve() if arguments.override else None
    if arguments.cells:
        CELLS = True
        BUILD = BUILD / "cells"
    try:
        compile_testbench(OVERRIDE)
    except (RuntimeError, subprocess.CalledProcessError) as error:
        print(f"FAIL build: {error}")
        return len(names)
    failed = 0
    for name in names:
        try:
            ok = cases[name]()
        except Exception as error:          # a crash is a failure, never a skip
            print(f"FAIL {name}: {type(error).__name__}: {error}")
            ok = False
        failed += not ok
    print(f"{len(names) - failed} of {len(names)} cases passed")
    return failed


if __name__ == "__main__":
    sys.exit(main())
