import json
import math
import pathlib
import re
import sys
from dataclasses import replace

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import duc as model_duc  # noqa: E402
from model import link as model_link  # noqa: E402
import check_cfr  # noqa: E402
import check_power  # noqa: E402
import check_scenarios  # noqa: E402
import check_training  # noqa: E402

WORD_PS = 8136
QUARTER_PS = 1017
ID_VALUE = 0xB0DC0001
SEARCH_BELOW, SEARCH_ABOVE = 64, 64  # latency search window around L0
SEARCH_SAMPLES = 4000
ARM_CROSSING_WORDS = 32             # ARM to rx, for the model's host-timed rule
RESET_ACCESS_SETTLED = 4            # cfg cycles after release from which an access must work

# Soft resets reach rx through the register bus and a crossing. The model takes
# each as a reset of its domain at the latest word at which the RTL may drop
# framing, and the output may mute from the write on. rx drops framing 78 to 80 words after an eng reset
# write (9 cfg cycles of reset, then the release toggle to rx), and the model
# must neither mute later nor anchor earlier than that.
SOFT_RESET_RX_WORDS = {"soft_reset_rx": 40, "soft_reset_eng": 80, "soft_reset_tx": 60}

# The monitor decides a hold of rx at a cfg edge, and rx drops framing two cfg
# cycles later, 10 words after the LINKLOST line at the pins and about 6 at the
# deframer in link_faults, phase_sweep and trim_link_faults. The model's rx
# reset spans these received words after the line.
MONITOR_HOLD_WORDS = (2, 10)
MONITOR_SLACK_PS = 8 * 40002        # the monitor's synchronizer and decision after its window
HEARTBEAT_DECISION_PS = 32 * WORD_PS    # a heartbeat timeout after a short stop comes within this

# Diagnostic: the model runs without the RAMP writes, to show where the ramp
# alone makes the difference. Such a run never passes.
MODEL_WITHOUT_RAMP = False

# A playback replaces its antenna's output from the CONTROL write, and those
# samples are checked against the RAM, not the model. The specification bounds
# only the start (0.63 us), so the end is allowed 1 us after the clearing write.
PLAYBACK_END_PS = 1000000


class CheckError(Exception):
    pass


# LOGS
def read_events(directory):
    path = directory / "events.log"
    if not path.exists():
        raise CheckError(f"no {path}: the simulation did not start")
    events = []
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) < 3:
            raise CheckError(f"unparsed event line: {line!r}")
        events.append((parts[0], int(parts[1]), int(parts[2]), parts[3:]))
    return events


def read_sent(directory):
    path = directory / "words_sent.log"
    if not path.exists() or path.stat().st_size == 0:
        raise CheckError("no words were sent")
    index, time, data, nibble = [], [], [], []
    for line in path.read_text().splitlines():
        a, b, c, d = line.split()
        index.append(int(a))
        time.append(int(b))
        data.append(int(c, 16))
        nibble.append(int(d, 16))
    index = np.array(index)
    if not np.array_equal(index, np.arange(len(index))):
        raise CheckError("words_sent.log is not in order")
    words = np.array(data, np.uint64) | (np.array(nibble, np.uint64) << np.uint64(32))
    return np.array(time, np.int64), words


def read_dac(directory, name):
    path = directory / f"dac_{name}.log"
    if not path.exists():
        raise CheckError(f"no {path}")
    times, values, broken = [], [], []
    for line in path.read_text().splitlines():
        parts = line.split()
        if parts[0] == "STOPPED":
            continue
        if parts[0] in ("BROKEN", "UNKNOWN"):
            broken.append((parts[0], int(parts[1])))
            continue
        times.append(int(parts[0]))
        values.append(int(parts[1], 16) if "x" not in parts[1] else -1)
    return np.array(times, np.int64), np.array(values, np.int64), broken


class TxGrid:
    """Every rising tx edge, rebuilt from the lines written when the period changes."""

    def __init__(self, events):
        rows = [(count, time, int(rest[0])) for kind, time, count, rest in events
                if kind == "TXGRID"]
        if len(rows) < 2:
            raise CheckError("the tx clock never ran")
        self.count = np.array([row[0] for row in rows], np.int64)
        self.time = np.array([row[1] for row in rows], np.int64)
        self.period = np.array([row[2] for row in rows], np.int64)

    def last_edge_at_or_before(self, t):
        # Within row k the edges are period[k] apart, up to the edge of row k + 1.
        t = np.asarray(t, np.int64)
        k = np.maximum(np.searchsorted(self.time, t, side="right") - 1, 0)
        index = self.count[k] + np.maximum(t - self.time[k], 0) // self.period[k]
        following = np.minimum(k + 1, len(self.count) - 1)
        limit = np.where(k + 1 < len(self.count), self.count[following] - 1, index)
        return np.minimum(index, limit)

    def first_edge_after(self, t):
        return self.last_edge_at_or_before(t) + 1


# SPECIFICATION
def specified_latency():
    """L0 from the interface specification: a stated L0, or D with L0 = 2P + D."""
    text = (ROOT / "doc" / "interface.rst").read_text()
    text += (ROOT / "doc" / "specification.rst").read_text()
    for pattern in (r"``L0\s*=\s*(\d+)``", r"L0\s*=\s*(\d+)\b(?!\s*\+)", r"L0``\s+(?:is|of)\s+(\d+)"):
        match = re.search(pattern, text)
        if match:
            return int(match.group(1)), "L0"
    match = re.search(r"``D\s*=\s*(\d+)``|\bD\b``?\s+(?:is|=)\s+(\d+)", text)
    if match:
        return 2 * 128 + int(match.group(1) or match.group(2)), "D"
    return None, "the interface specification states neither L0 nor D"


# MODEL INPUT
def received_stream(words, events, plan, planned=False):
    """Words at the receiver: the sent words with bit-level faults and stops.
    A planned run has no monitor, so each of its stops is taken as an rx reset."""
    stream = model_link.LinkStream(check_training.pin_words(words, events))
    stops = [] if planned else link_stops(events, plan)
    stop_time = None
    slips = {}
    for kind, time, word, rest in events:
        if kind == "LINKSTOP":
            stop_time = (time, word)
        elif kind == "LINKSTART" and stop_time is not None:
            if planned:
                stops.append(model_link.ClockStop(word, int(round((time - stop_time[0]) / WORD_PS)), True))
            stop_time = None
        elif kind == "FAULT" and rest[0] == "clock_swallow":
            for _ in range(int(rest[1])):
                stream = model_link.slip_bit(stream, word, lane=None, late=False)
        elif kind == "FAULT" and rest[0] == "lane_slip":
            for lane in range(9):
                if int(rest[1]) >> lane & 1:
                    slips[lane] = word
        elif kind == "RESTORE":
            for lane in range(9):
                if int(rest[1]) >> lane & 1:
                    stream = model_link.slip_bit(stream, slips.pop(lane), lane=lane, late=True,
                                                 until=word)
    for lane, word in slips.items():
        stream = model_link.slip_bit(stream, word, lane=lane, late=True)
    for fault in plan["checks"]["faults"]:
        if "rx_reset_word" in fault:
            stops.append(model_link.ClockStop(fault["rx_reset_word"], 0, True))
    return model_link.LinkStream(stream.words, stops)


def link_stops(events, plan):
    """Each link clock stop and the monitor's hold of rx that follows it.

    A stop during which the monitor holds rx is an rx reset at the stop. After
    any other stop rx runs on, the heartbeat mutes and asks for a resync, and a
    hold that the monitor decides after the restart is an rx reset of its own,
    from the monitor's decision to the rx release. A stop of 10 to 19 cycles
    times out the heartbeat where tx mutes during it or just after it.
    """
    stops = []
    pairs = []
    stop_time = None
    for kind, time, word, rest in events:
        if kind == "LINKSTOP":
            stop_time = (time, word)
        elif kind == "LINKSTART" and stop_time is not None:
            pairs.append((stop_time[0], time, word))
            stop_time = None
    if not pairs:
        return stops
    window_ps = check_scenarios.monitor_window(events) * check_scenarios.CFG_PS
    losses = [(time, word) for kind, time, word, rest in events if kind == "LINKLOST"]
    mutes = [time for kind, time, word, rest in events if kind == "TXMUTE"]
    releases = [(time, word) for kind, time, word, rest in events if kind == "RXRELEASE"]
    faults = {fault["word"]: fault for fault in plan["checks"]["faults"] if fault["kind"] == "link_stop"}
    for number, (stopped, started, word) in enumerate(pairs):
        cycles = int(round((started - stopped) / WORD_PS))
        following = pairs[number + 1][0] if number + 1 < len(pairs) else math.inf
        seen = [(time, lost) for time, lost in losses
                if stopped <= time <= min(started + window_ps + MONITOR_SLACK_PS, following)]
        if seen and seen[0][0] <= started:
            stops.append(model_link.ClockStop(word, cycles, True))
            continue
        heartbeat = None
        if model_duc.HEARTBEAT_POSSIBLE <= cycles < model_duc.HEARTBEAT_CERTAIN:
            heartbeat = any(stopped <= time <= started + HEARTBEAT_DECISION_PS for time in mutes)
        stops.append(model_link.ClockStop(word, cycles, False, heartbeat=heartbeat))
        fault = faults.get(word)
        if fault is not None and fault["mute"] == "heartbeat":
            fault["mute"] = bool(heartbeat) if heartbeat is not None else cycles >= model_duc.HEARTBEAT_CERTAIN
            fault["heartbeat"] = {"cycles": cycles, "timed_out": fault["mute"]}
        if seen:
            time, lost = seen[0]
            later = [released for when, released in releases if when > time]
            first, last = lost + MONITOR_HOLD_WORDS[0], lost + MONITOR_HOLD_WORDS[1]
            release = max(later[0], last) if later else last + (1 << 40)    # held to the end of the run
            stops.append(model_link.ClockStop(last, 0, True, held=release - last, earliest=first))
    return stops


def soft_resets(plan):
    """Each SOFT_RESET as its domain and the received word at which rx drops framing."""
    return [(fault["kind"].removeprefix("soft_reset_"),
             fault["write_word"] + SOFT_RESET_RX_WORDS[fault["kind"]])
            for fault in plan["checks"]["faults"] if fault["kind"] in SOFT_RESET_RX_WORDS]


def register_writes(events):
    """Writes after the last board reset release, as (word, address, value)."""
    release = max([k for k, event in enumerate(events) if event[0] == "RELEASE"], default=-1)
    writes = []
    for kind, time, word, rest in events[release + 1:]:
        if kind == "SPIW":
            writes.append((word, int(rest[0], 16), int(rest[1], 16), time))
    return writes


def clock_swallows(events):
    return [(word, int(rest[1])) for kind, time, word, rest in events
            if kind == "FAULT" and rest[0] == "clock_swallow"]


def word_shift(acquisition, swallows):
    """Sent word of received word 0 after bits were lost to swallowed clock edges.

    The model realigns on the received bits, so its word j is sent word
    j + (offset + lost bits) / 4.
    """
    lost = sum(edges for word, edges in swallows if word <= acquisition.anchor)
    return (acquisition.offset + lost) // 4


def modelled(address):
    return address in (model_duc.CONTROL, model_duc.ARM, model_duc.FRAME_LENGTH, model_duc.RAMP,
                       model_duc.TRIM, model_duc.LINK_CONTROL, *model_duc.CFR_REGISTERS) \
        or model_duc.LANE_SLIP <= address < model_duc.LANE_SLIP + model_duc.SLOTS \
        or model_duc.Upconverter._is_slot_register(address)


def playback_spans(writes):
    """(antenna, first ps, last ps) of every playback, from the CONTROL writes."""
    spans = []
    started = [None, None]
    for _, address, value, time in writes:
        if address != model_duc.CONTROL:
            continue
        for antenna in range(2):
            playing = bool(value >> (1 + antenna) & 1)
            if playing and started[antenna] is None:
                started[antenna] = time
            elif not playing and started[antenna] is not None:
                spans.append((antenna, started[antenna], time + PLAYBACK_END_PS))
                started[antenna] = None
    spans += [(antenna, time, None) for antenna, time in enumerate(started) if time is not None]
    return spans


def upconverter(writes, latency, resets=()):
    """The model with the register writes and soft resets of a run. rx drops
    framing at the word of each reset and may align again from there."""
    up = model_duc.Upconverter(latency=latency)
    for word, address, value, _ in writes:
        if not modelled(address):
            continue
        if address == model_duc.ARM:
            if value & 1:
                up.arm(word, ready=word + ARM_CROSSING_WORDS)
        else:
            up.write(word, address, value)
    for domain, word in resets:
        up.reset(domain, word, release=word)
    return up


def run_model(stream, writes, latency, resets=(), framings=None):
    return upconverter(writes, latency, resets).run(stream, framings)


def forced_framings(stream, writes, latency, resets, anchors):
    """Framings with some acquisitions anchored at later frame starts than the model's."""
    up = upconverter(writes, latency, resets)
    stream = up.stream_with_resets(stream)
    framings = model_link.deframe(stream, up._frame_length_at)
    reset_words = [stop.index for stop in stream.stops if stop.rx_reset]
    adjusted = []
    for k, framing in enumerate(framings):
        anchor = anchors.get(k, framing.anchor)
        if anchor != framing.anchor:
            if framing.end is not None and anchor >= framing.end:
                raise CheckError(f"acquisition {k}: forced anchor {anchor} after its loss {framing.end}")
            word = stream.view(framing.offset, anchor, anchor + 1)
            if model_link.parity(word)[0] or not model_link.flag(word, model_link.S_BIT)[0]:
                raise CheckError(f"acquisition {k}: word {anchor} is not a frame start at bit offset "
                                 f"{framing.offset}")
            framing = model_link._track(stream, reset_words, anchor, framing.offset, framing.frame_length)
        adjusted.append(framing)
    return adjusted


# CAPTURE
class Capture:
    def __init__(self, directory, grid, start_time):
        self.cycles = {}
        self.broken = []
        for name in ("a", "b"):
            times, values, broken = read_dac(directory, name)
            self.broken += [(name,) + item for item in broken if item[1] > start_time]
            keep = times > start_time
            times, values = times[keep], values[keep]
            if len(times) == 0:
                raise CheckError(f"empty DAC {name.upper()} capture")
            cycles = grid.last_edge_at_or_before(times - QUARTER_PS + QUARTER_PS // 2)
            self.cycles[name] = (cycles, values)
        first = max(self.cycles["a"][0][0], self.cycles["b"][0][0])
        last = min(self.cycles["a"][0][-1], self.cycles["b"][0][-1])
        self.first, self.last = int(first), int(last)
        self.i = np.zeros((2, last - first + 1), np.int64)
        self.q = np.zeros((2, last - first + 1), np.int64)
        self.present = np.zeros((2, last - first + 1), bool)
        self.unknown = np.zeros((2, last - first + 1), bool)
        for antenna, name in enumerate(("a", "b")):
            cycles, values = self.cycles[name]
            keep = (cycles >= first) & (cycles <= last)
            offset = cycles[keep] - first
            if len(np.unique(offset)) != len(offset):
                raise CheckError(f"DAC {name.upper()}: two samples in one tx cycle")
            value = values[keep]
            self.unknown[antenna, offset] = value < 0
            value = np.where(value < 0, 0, value)
            i = (value >> 16) & 0xFFFF
            q = value & 0xFFFF
            self.i[antenna, offset] = np.where(i >= 0x8000, i - 0x10000, i)
            self.q[antenna, offset] = np.where(q >= 0x8000, q - 0x10000, q)
            self.present[antenna, offset] = True
        gaps = np.flatnonzero(~self.present.all(axis=0))
        self.gaps = [int(first + gap) for gap in gaps[:5]]

    @classmethod
    def from_samples(cls, first, i, q, present, unknown):
        """A stream of both antennas from tx cycle `first`, as the probes give it."""
        self = cls.__new__(cls)
        self.cycles = {}
        self.broken = []
        self.first, self.last = int(first), int(first) + i.shape[1] - 1
        self.i, self.q, self.present, self.unknown = i, q, present, unknown
        gaps = np.flatnonzero(~present.all(axis=0))
        self.gaps = [int(first + gap) for gap in gaps[:5]]
        return self

    def window(self, c0, count):
        """Captured I, Q and presence for cycles c0 .. c0+count-1."""
        i = np.zeros((2, count), np.int64)
        q = np.zeros((2, count), np.int64)
        present = np.zeros((2, count), bool)
        low, high = max(c0, self.first), min(c0 + count, self.last + 1)
        if high > low:
            i[:, low - c0:high - c0] = self.i[:, low - self.first:high - self.first]
            q[:, low - c0:high - c0] = self.q[:, low - self.first:high - self.first]
            present[:, low - c0:high - c0] = self.present[:, low - self.first:high - self.first]
        return i, q, present


# COMPARISON
def classify(acquisition, i, q, present, limit=None):
    """Per sample: 0 agrees, 1 mismatch, 2 not captured. Honours LIVE, EITHER and MUTED."""
    count = acquisition.dac_i.shape[1] if limit is None else min(limit, acquisition.dac_i.shape[1])
    model_i = acquisition.dac_i[:, :count].astype(np.int64)
    model_q = acquisition.dac_q[:, :count].astype(np.int64)
    state = acquisition.state[:count]
    i, q, present = i[:, :count], q[:, :count], present[:, :count]
    equal = (i == model_i) & (q == model_q)
    zero = (i == 0) & (q == 0)
    good = np.where(state == model_duc.LIVE, equal,
                    np.where(state == model_duc.MUTED, zero, equal | zero))
    result = np.where(good, 0, 1)
    return np.where(present, result, 2)


def mute_point(acquisition, i, q):
    """First sample of the EITHER window where the output left the model for zero."""
    if acquisition.mute_window is None:
        return None
    first, last = acquisition.mute_window
    model_i = acquisition.dac_i.astype(np.int64)
    model_q = acquisition.dac_q.astype(np.int64)
    differs = ((i != model_i) | (q != model_q)).any(axis=0)
    hits = np.flatnonzero(differs[first:last])
    return first + int(hits[0]) if len(hits) else last


def extend_mute_windows(acquisitions, plan, sent_time, grid, latency):
    """Soft resets are not in the model: the output may mute from the write on."""
    for fault in plan["checks"]["faults"]:
        if fault["kind"] not in SOFT_RESET_RX_WORDS and "either_from_word" not in fault:
            continue
        word = fault.get("either_from_word", fault.get("write_word"))
        for acquisition in acquisitions:
            end = acquisition.end if acquisition.end is not None else fault.get("either_open_end")
            if end is None or not (acquisition.sent_anchor <= word < end):
                continue
            first = max(0, word - acquisition.sent_anchor - latency - 4)
            state = acquisition.state.copy()
            if first < len(state):
                state[first:] = np.where(state[first:] == model_duc.LIVE, model_duc.EITHER, state[first:])
            window = acquisition.mute_window
            end = window[1] if window else len(state)
            acquisition.state = state
            acquisition.mute_window = (min(first, window[0]) if window else first, end)


class Result:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def check(directory, assume_latency=None):
    directory = pathlib.Path(directory)
    plan = json.loads((directory / "plan.json").read_text())
    result = Result(plan["name"])
    try:
        if check_scenarios.split_points(plan):
            check_scenarios.check_parts(directory, plan, result, assume_latency)
        else:
            events = read_events(directory)
            power_run = None
            if any(event[0] == "END" for event in events):
                power_run = check_power.Power(directory, plan, events, result)
            result.power = power_run
            _check(directory, plan, result, assume_latency, power_run)
            check_power.check(directory, plan, power_run, result)
            check_cfr.check_snapshots(power_run, result)
        check_scenarios.check(directory, plan, result)
    except CheckError as error:
        result.fail(str(error))
    except Exception as error:  # a model or parser crash is a failure, never a pass
        result.fail(f"checker error: {type(error).__name__}: {error}")
    # The training checks read the host's registers, not the output, so they
    # run even where the model comparison stopped early
    try:
        check_training.check(directory, plan, result)
    except CheckError as error:
        result.fail(str(error))
    except Exception as error:
        result.fail(f"checker error: {type(error).__name__}: {error}")
    summary = {"name": result.name, "failures": result.failures, "notes": result.notes}
    (directory / "result.json").write_text(json.dumps(summary, indent=1))
    return result


def _check(directory, plan, result, assume_latency=None, power_run=None):
    events = read_events(directory)
    ends = [event for event in events if event[0] == "END"]
    for kind, time, word, rest in events:
        if kind == "ERROR":
            result.fail(f"testbench at {time} ps, word {word}: {' '.join(rest)}")
    if not ends:
        raise CheckError("the simulation ended before its last command")

    reads = {}
    for kind, time, word, rest in events:
        if kind == "SPIR":
            reads.setdefault(rest[2], []).append((int(rest[1], 16), word, int(rest[3]) if len(rest) > 3 else 0,
                                                  rest[4] if len(rest) > 4 else ""))
    for tag, values in reads.items():
        for _, _, unknown, raw in values:
            if unknown:
                result.fail(f"read {tag}: spi_miso unknown, bits 31 to 0 read {raw}")
    for expect in plan["checks"]["reads"]:
        got = reads.get(expect["tag"])
        if not got:
            result.fail(f"read {expect['tag']} did not happen")
        elif got[-1][0] & expect["mask"] != expect["value"]:
            result.fail(f"read {expect['tag']}: 0x{got[-1][0]:08x}, expected 0x{expect['value']:08x}")
    check_reset_accesses(plan, reads, result)
    if not any(event[0] == "LINKSTART" for event in events):
        return
    sent_time, sent_words = read_sent(directory)
    sent_time = check_training.pin_times(sent_time, events)
    if len(sent_words) < plan["planned_words"] - 2:
        result.fail(f"only {len(sent_words)} of {plan['planned_words']} planned words were sent")

    latency = reads.get("latency", [(None,)])[0][0]
    if latency is None:
        raise CheckError("LATENCY was not read")
    if assume_latency is not None:
        result.fail(f"diagnostic run: L0 taken as {assume_latency}, not the LATENCY register {latency}")
        latency = assume_latency
    result.latency_register = latency
    result.note(f"LATENCY register {latency}")
    if latency > 4096:
        raise CheckError(f"LATENCY register 0x{latency:08x} is not a latency")

    # Fault words from the testbench, where it placed them
    fault_times = {}
    for kind, time, word, rest in events:
        if kind == "FAULT":
            fault_times[(rest[0], word)] = time
        elif kind == "LINKSTOP":
            fault_times[("link_stop", word)] = time
    writes = register_writes(events)
    if MODEL_WITHOUT_RAMP:
        result.fail("diagnostic run: RAMP writes left out of the model")
        writes = [write for write in writes if write[1] != model_duc.RAMP]
    soft_writes = [(word, time) for word, address, value, time in writes if address == 0x007]
    for fault in plan["checks"]["faults"]:
        if fault["kind"].startswith("soft_reset"):
            later = [item for item in soft_writes if item[0] >= fault["word"]]
            if not later:
                raise CheckError(f"{fault['kind']}: the SOFT_RESET write is not in the log")
            fault["write_word"], fault["time"] = later[0]
            soft_writes.remove(later[0])
        elif (fault["kind"], fault["word"]) in fault_times:
            fault["time"] = fault_times[(fault["kind"], fault["word"])]
        elif fault["word"] < len(sent_time):
            fault["time"] = int(sent_time[fault["word"]])
        else:
            raise CheckError(f"{fault['kind']} at word {fault['word']}: never sent")
    check_scenarios.prepare_faults(plan, events, sent_time)
    check_training.prepare_faults(plan, events)
    if power_run is not None and power_run.meter is not None:
        power_run.mark_faults(plan)

    grid = TxGrid(events)
    release = max([time for kind, time, _, _ in events if kind == "RELEASE"], default=0)
    capture = Capture(directory, grid, release)
    check_scenarios.excuse_clock_stops(capture, events, grid, result)
    for name, kind, time in capture.broken:
        result.fail(f"DAC {name.upper()} frame pattern {kind.lower()} at {time} ps")
    if capture.gaps:
        result.fail(f"DAC samples missing at tx cycles {capture.gaps}")
    if capture.unknown.any():
        result.fail(f"unknown DAC data at {int(np.flatnonzero(capture.unknown.any(axis=0))[0]) + capture.first}")

    # The tap, ahead of the gate, is compared with the model, and the DAC pins
    # with the gated tap
    if power_run is not None and power_run.tap is not None:
        power_run.pins = capture
        capture = power_run.tap.at_pins()
        check_scenarios.excuse_clock_stops(capture, events, grid, result, check_power.TAP_TO_PINS)
    for antenna, first, last in playback_spans(writes):
        low = max(int(grid.first_edge_after(first)) - capture.first, 0)
        high = capture.last + 1 - capture.first if last is None else int(grid.first_edge_after(last)) - capture.first
        capture.i[antenna, low:high] = 0
        capture.q[antenna, low:high] = 0
        capture.present[antenna, low:high] = False
        result.note(f"DAC {'AB'[antenna]} plays back from tx cycle {low + capture.first}, not compared "
                    f"with the model up to cycle {high + capture.first}")

    stream = received_stream(sent_words, events, plan)
    resets = soft_resets(plan)
    if power_run is not None and power_run.meter is not None:
        resets += power_run.resyncs(sent_time)
    run = run_model(stream, writes, latency, resets)
    acquisitions = run.acquisitions
    if plan.get("expect_no_acquisition"):
        check_training.no_acquisition(run, capture, result)
        return
    if not acquisitions:
        raise CheckError("the model found no acquisition in the sent words")

    # Acquisitions one by one, anchoring later where the RTL took a later frame start
    swallows = clock_swallows(events)
    forced = {}
    compared = []
    k = 0
    while k < len(acquisitions):
        acquisition = acquisitions[k]
        acquisition.sent_anchor = acquisition.anchor + word_shift(acquisition, swallows)
        extend_mute_windows([acquisition], plan, sent_time, grid, latency)
        check_scenarios.cut_at_clock_stops(acquisition, events, grid, sent_time, latency)
        outcome = compare_acquisition(acquisition, sent_time, grid, capture, latency, power_run)
        if outcome["mismatches"] and k not in forced:
            previous = compared[-1] if compared else None
            candidate = later_anchor(acquisition, previous, sent_time, sent_words, grid, capture, latency)
            if candidate is not None:
                forced[k] = candidate - (acquisition.sent_anchor - acquisition.anchor)
                framings = forced_framings(stream, writes, latency, resets, forced)
                run = run_model(stream, writes, latency, resets, framings)
                acquisitions = run.acquisitions
                continue
        compared.append((acquisition, outcome))
        k += 1
    for k, anchor in forced.items():
        result.note(f"acquisition {k}: the RTL anchored at word {anchor}, a later frame start than "
                    f"the model's first candidate")

    latencies = []
    for k, (acquisition, outcome) in enumerate(compared):
        tag = f"acquisition {k} (anchor word {acquisition.sent_anchor}, {acquisition.cause})"
        if outcome["compared"] == 0:
            result.fail(f"{tag}: no DAC sample was captured for it")
            continue
        measured = outcome["nonzero"] > 0 and outcome["exact"]
        if outcome["nonzero"] == 0:
            result.note(f"{tag}: the model output is zero throughout, so no latency is measured")
        elif measured:
            latencies.append(outcome["latency"])
        if not measured and outcome["nonzero"]:
            result.fail(f"{tag}: no latency from L0 - {SEARCH_BELOW} to L0 + {SEARCH_ABOVE} matches the "
                        f"model; {outcome['mismatches']} samples differ at the nearest, "
                        f"{outcome['latency']}; first {outcome['first']}")
        elif outcome["mismatches"]:
            result.fail(f"{tag}: {outcome['mismatches']} samples differ from the model at latency "
                        f"{outcome['latency']}; first {outcome['first']}")
        if measured and outcome["latency"] not in (latency, latency + 1):
            result.fail(f"{tag}: latency {outcome['latency']} is not L0 {latency} or L0 + 1")
        if outcome.get("aligned") is False:
            result.fail(f"{tag}: the antennas leave at different samples: {outcome['antennas']}")
        shown = outcome["latency"] if measured else "not found"
        result.note(f"{tag}: latency {shown}, {outcome['compared']} samples compared, "
                    f"{outcome['nonzero']} nonzero")
    result.latencies = latencies
    result.acquisitions = [(acquisition.sent_anchor, outcome["latency"] if outcome["exact"] else None,
                            outcome["nonzero"], outcome["c0"]) for acquisition, outcome in compared]

    check_silence(compared, capture, result)
    check_mutes(plan, compared, grid, result)
    check_commits(plan, run, sent_words, events, result)
    if power_run is not None and power_run.meter is not None:
        run.counters["mutes"] += power_run.mutes(compared, stream, upconverter(writes, latency, resets))
    check_counters(plan, run, reads, result)
    check_saturation(plan, compared, result)
    check_cfr.check(plan, compared, power_run, reads, result)



def compare_acquisition(acquisition, sent_time, grid, capture, latency, power_run=None):
    anchor_edge = int(grid.first_edge_after(sent_time[acquisition.sent_anchor]))
    count = acquisition.dac_i.shape[1]

    # Search from the first nonzero model sample, since zeros match at any
    # latency, and stop before a trip's mute where enough samples come before it
    live = ((acquisition.dac_i != 0) | (acquisition.dac_q != 0)).any(axis=0)
    start = int(np.flatnonzero(live)[0]) if live.any() else 0
    limit = min(count, start + SEARCH_SAMPLES)
    if power_run is not None:
        cut = power_run.search_limit(anchor_edge, latency)
        if cut is not None and cut >= start + SEARCH_BELOW:
            limit = min(limit, cut)
    scores = {}
    for candidate in range(latency - SEARCH_BELOW, latency + SEARCH_ABOVE + 1):
        i, q, present = capture.window(anchor_edge + candidate, limit)
        marks = classify(acquisition, i, q, present, limit)
        scores[candidate] = int((marks == 1).sum())
    best = min(scores, key=lambda candidate: (scores[candidate], abs(candidate - latency)))
    c0 = anchor_edge + best
    if power_run is not None:
        power_run.prepare_acquisition(acquisition, c0, anchor_edge)
        i, q, present = capture.window(c0, limit)
        scores[best] = int((classify(acquisition, i, q, present, limit) == 1).sum())
        count = acquisition.dac_i.shape[1]
    full_i, full_q, full_present = capture.window(c0, count)
    i, q = full_i, full_q
    marks = classify(acquisition, full_i, full_q, full_present)
    bad = np.argwhere(marks == 1)
    first = []
    for antenna, m in bad[np.argsort(bad[:, 1], kind="stable")][:4]:
        first.append({"m": int(m), "cycle": int(c0 + m), "antenna": "AB"[antenna],
                      "state": ["LIVE", "MUTED", "EITHER"][int(acquisition.state[m])],
                      "rtl": [int(i[antenna, m]), int(q[antenna, m])],
                      "model": [int(acquisition.dac_i[antenna, m]), int(acquisition.dac_q[antenna, m])]})
    # A playback takes its antenna out of the comparison, so a sample counts
    # where either antenna was compared
    compared = int((marks != 2).any(axis=0).sum())
    nonzero = int(((acquisition.dac_i != 0) | (acquisition.dac_q != 0)).any(axis=0).sum())

    # Sample alignment of the antennas: each alone must also match best at c0
    antennas = {}
    aligned = True
    for antenna in range(2):
        live = (acquisition.dac_i[antenna] != 0) | (acquisition.dac_q[antenna] != 0)
        if not live[:limit].any():
            continue
        own = {}
        for shift in (-1, 0, 1):
            shifted_i, shifted_q, shifted_present = capture.window(c0 + shift, limit)
            marks_one = classify(acquisition, shifted_i, shifted_q, shifted_present, limit)[antenna]
            own[shift] = int((marks_one == 1).sum())
        antennas["AB"[antenna]] = own
        if own[0] > min(own.values()):
            aligned = False

    return {"latency": best, "exact": scores[best] == 0, "c0": c0, "mismatches": int((marks == 1).sum()),
            "first": first,
            "compared": compared, "nonzero": nonzero,
            "mute": mute_point(acquisition, full_i, full_q) if acquisition.mute_window else None,
            "aligned": aligned, "antennas": antennas, "anchor_edge": anchor_edge,
            "marks": marks}


def later_anchor(acquisition, previous, sent_time, sent_words, grid, capture, latency):
    """The frame start that the RTL took, when it aligned more slowly than the model.

    The first nonzero output after the previous acquisition, less the model's
    first live sample and L0, gives the anchor's tx edge. The frame start
    nearest to it is taken, if it is a later one than the model's.
    """
    live = ((acquisition.dac_i != 0) | (acquisition.dac_q != 0)).any(axis=0)
    if not live.any():
        return None
    first_live = int(np.flatnonzero(live)[0])
    if previous is None:
        after = capture.first
    else:
        done, outcome = previous
        after = outcome["c0"] + (outcome["mute"] if outcome["mute"] is not None else done.dac_i.shape[1])
    loud = ((capture.i != 0) | (capture.q != 0)).any(axis=0)
    loud[:max(0, after - capture.first)] = False
    if not loud.any():
        return None
    anchor_edge = int(np.flatnonzero(loud)[0]) + capture.first - first_live - latency
    nibble = (sent_words >> np.uint64(32)).astype(np.int64)
    starts = np.flatnonzero((nibble & 8 != 0) & model_link_good(sent_words))
    end = acquisition.end if acquisition.end is not None else len(sent_words)
    starts = starts[(starts > acquisition.sent_anchor) & (starts < end)]
    if not len(starts):
        return None
    edges = grid.first_edge_after(sent_time[starts])
    nearest = int(np.argmin(np.abs(edges - anchor_edge)))
    if abs(int(edges[nearest]) - anchor_edge) > SEARCH_BELOW:
        return None
    return int(starts[nearest])


def model_link_good(words):
    return model_link.parity(words) == 0


def check_silence(compared, capture, result):
    """Outside every acquisition the DAC outputs are zero."""
    covered = np.zeros(capture.last - capture.first + 1, bool)
    for acquisition, outcome in compared:
        low = max(outcome["c0"], capture.first) - capture.first
        high = min(outcome["c0"] + acquisition.dac_i.shape[1], capture.last + 1) - capture.first
        if high > low:
            covered[low:high] = True
    if compared:
        # Before the first acquisition, and after the last one's samples
        loud = ((capture.i != 0) | (capture.q != 0)).any(axis=0) & ~covered
        if loud.any():
            cycle = int(np.flatnonzero(loud)[0]) + capture.first
            result.fail(f"DAC output not zero at tx cycle {cycle}, outside every acquisition")


def check_mutes(plan, compared, grid, result):
    for fault in plan["checks"]["faults"]:
        fault_edge = int(grid.first_edge_after(fault["time"]))
        owner = None
        for acquisition, outcome in compared:
            start = outcome["c0"]
            end = start + acquisition.dac_i.shape[1]
            if start <= fault_edge < end:
                owner = (acquisition, outcome)
        label = f"{fault['kind']} at word {fault['word']}"
        if fault.get("during_trip"):
            result.note(f"{label}: during a trip, whose mute holds the link path")
            continue
        if owner is None:
            result.fail(f"{label}: no acquisition was running at the fault")
            continue
        acquisition, outcome = owner
        if not fault["mute"]:
            continue
        if acquisition.mute_window is None or outcome["mute"] is None:
            result.fail(f"{label}: no mute followed")
            continue
        mute_cycle = outcome["c0"] + outcome["mute"]
        samples = mute_cycle - fault_edge
        result.note(f"{label}: first zero sample {samples} output samples after the fault")
        if fault["kind"].startswith("soft_reset"):
            continue
        if samples > plan["mute_bound"]:
            result.fail(f"{label}: {samples} output samples from the fault to zero, bound {plan['mute_bound']}")
        if samples < 0:
            result.fail(f"{label}: the output was zero {-samples} samples before the fault")


def check_commits(plan, run, sent_words, events, result):
    done = sorted(commit.word for acquisition in run.acquisitions for commit in acquisition.commits)
    for commit in plan["checks"]["commits"]:
        if commit["word"] not in done:
            result.fail(f"planned commit at word {commit['word']} is not a commit of the model ({done})")
        if not plan["host_timed"]:
            nibble = int(sent_words[commit["word"]]) >> 32
            if nibble & 0xC != 0xC:
                result.fail(f"commit word {commit['word']} was sent without S and C")
            polls = [word for kind, time, word, rest in events
                     if kind == "SPIR" and rest[2] == "arm_ready" and int(rest[1], 16) & 0x40]
            if not any(commit["arm_word"] <= word < commit["word"] for word in polls):
                result.fail(f"ARM_READY was not seen before the commit frame at word {commit['word']}")


def check_saturation(plan, compared, result):
    """A scenario that asks for saturation must reach the DAC limits in the
    samples that were compared with the model."""
    wanted = plan["checks"].get("saturation")
    if not wanted:
        return
    limits = 0
    for acquisition, outcome in compared:
        count = outcome["compared"]
        for rail in (acquisition.dac_i[:, :count], acquisition.dac_q[:, :count]):
            limits += int(((rail == 32767) | (rail == -32768)).sum())
    result.note(f"{limits} model DAC words at a saturation limit in the compared samples")
    if limits < wanted:
        result.fail(f"only {limits} compared DAC words at a saturation limit, {wanted} wanted")


def check_counters(plan, run, reads, result):
    for counters in plan["checks"]["counters"]:
        for name in counters["exact"]:
            got = reads.get("counter_" + name)
            if not got:
                result.fail(f"counter {name} was not read")
                continue
            value = got[-1][0]
            want = run.counters.get(name)
            if want is None:
                result.fail(f"the model keeps no counter {name}")
            elif value != want:
                result.fail(f"counter {name} reads {value}, the model counts {want}")
            else:
                result.note(f"counter {name} {value}")


def check_reset_accesses(plan, reads, result):
    for access in plan["checks"]["reset_accesses"]:
        got = reads.get(access["tag"])
        if not got:
            result.fail(f"{access['tag']}: no read")
            continue
        value = got[-1][0]
        if value not in (0, access["value"]):
            result.fail(f"{access['tag']}: 0x{value:08x} is neither the whole access nor nothing")
        elif not access.get("early") and access["offset"] >= RESET_ACCESS_SETTLED and value != access["value"]:
            result.fail(f"{access['tag']}: an access {access['offset']} cfg cycles after the reset "
                        f"release was lost")
        else:
            result.note(f"{access['tag']}: 0x{value:08x}")


if __name__ == "__main__":
    assumed = [int(word.split("=")[1]) for word in sys.argv if word.startswith("--assume-latency=")]
    MODEL_WITHOUT_RAMP = "--model-without-ramp" in sys.argv
    outcome = check(sys.argv[1], assume_latency=assumed[0] if assumed else None)
    for line in outcome.notes:
        print("  " + line)
    for line in outcome.failures:
        print("  FAIL " + line)
    sys.exit(1 if outcome.failures else 0)
