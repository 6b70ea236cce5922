import json
import math
import pathlib
import shutil

import numpy as np

import check_top as top

CFG_PS = 40002
TX_PS = 8136
# eng_clk is CLKOS2 of a VCO at six times the reference, divided by 8
CLOCK_PS = {"rx": TX_PS, "tx": TX_PS, "ref": TX_PS, "eng": TX_PS * 8 // 6}
STOP_MARGIN = (8, 16)               # tx cycles before and after a clock stop whose samples may be lost
PLL_RELOCK_PS = 10000000            # allowance for the PLL to lock again, not a figure of the specification
STATUS_PLL_LOCK, STATUS_LINK_CLOCK, STATUS_REF_ALARM = 1 << 0, 1 << 1, 1 << 7
RAM_NAMES = ("playback_a", "playback_b", "capture_a", "capture_b")
RAM_SAMPLES = 8192
CAPTURE_SEARCH = 4000               # tx cycles after the CAPTURE write searched for the first sample
PLAYBACK_SEARCH = 4000              # the same after the CONTROL write for the first played word
PLAYBACK_PIPELINE = 16              # tx cycles allowed from the playback RAM read to the pins


# LOGS
def spi_reads(events):
    """tag -> list of (value, time, word)."""
    reads = {}
    for kind, time, word, rest in events:
        if kind == "SPIR":
            reads.setdefault(rest[2], []).append((int(rest[1], 16), time, word))
    return reads


def pin_edges(events):
    pins = {}
    for kind, time, word, rest in events:
        if kind == "PIN":
            pins.setdefault(rest[0], []).append((time, rest[1]))
    return pins


def pin_value(edges, time):
    """Level of a pin just after `time`."""
    value = None
    for when, level in edges:
        if when > time:
            break
        value = level
    return value


def first_edge(edges, level, after, before=None):
    for when, value in edges:
        if when > after and value == level and (before is None or when < before):
            return when
    return None


def event_times(events, kind):
    return [time for name, time, word, rest in events if name == kind]


def monitor_window(events):
    for kind, time, word, rest in events:
        if kind == "WINDOW":
            return int(rest[0])
    raise top.CheckError("the testbench did not log the clock-monitor window")


def allowed_stops(events):
    """Intervals in which the DAC clock may stop: board reset and reference loss."""
    intervals = []
    for start_kind, end_kind in (("RESET", "RELEASE"), ("REFSTOP", "REFSTART")):
        starts, ends = event_times(events, start_kind), event_times(events, end_kind)
        for start in starts:
            later = [end for end in ends if end >= start]
            intervals.append((start, later[0] if later else math.inf))
    return intervals


def grid_time(grid, cycle):
    k = max(int(np.searchsorted(grid.count, cycle, side="right")) - 1, 0)
    return int(grid.time[k] + (cycle - grid.count[k]) * grid.period[k])


def clock_gaps(grid):
    """(last edge before, first edge after) for every stop of the tx clock."""
    return [(int(count) - 1, int(count)) for count, period in zip(grid.count, grid.period)
            if period > 2 * TX_PS]


def stops_after(grid, time):
    """The tx clock stop that follows `time`, as (last edge before, first edge after)."""
    for before, after in clock_gaps(grid):
        if grid_time(grid, before) >= time - 2 * TX_PS:
            return before, after
    return None


# HOOKS OF THE MODEL COMPARISON
def prepare_faults(plan, events, sent_time):
    """A reference loss resets eng and tx, and tx requests a resync once it is
    released. The model takes it as an rx reset at the word that arrives as the
    reference returns, which is never later than the real resync, so the RTL's
    anchor is the same or a later frame start."""
    starts = event_times(events, "REFSTART")
    for fault in plan["checks"]["faults"]:
        if fault["kind"] != "ref_stop":
            continue
        later = [time for time in starts if time > fault["time"]]
        if not later:
            raise top.CheckError(f"reference stopped at word {fault['word']} and never restarted")
        fault["rx_reset_word"] = int(np.searchsorted(sent_time, later[0]))


def excuse_clock_stops(capture, events, grid, result, delay=0):
    """Samples cut short by an allowed stop of the DAC clock are not gaps.

    The tx domain is in reset when its clock runs again, so the first samples
    after the restart must be zero. They are checked here and then cleared,
    so that a stale sample does not also upset the search for the next anchor.
    A stream taken `delay` cycles ahead of the pins (the tap) is checked from
    `delay` cycles after the restart, and the samples that it carried into the
    stop, which never reach the pins, are cleared with them.
    """
    missing = np.flatnonzero(~capture.present.all(axis=0)) + capture.first
    excused = np.zeros(len(missing), bool)
    for start, end in allowed_stops(events):
        gap = stops_after(grid, start)
        if gap is None:
            continue
        before, after = gap
        if grid_time(grid, before) > end:
            continue
        excused |= (missing >= before - STOP_MARGIN[0]) & (missing <= after + STOP_MARGIN[1])
        low = max(after - capture.first, 0)
        high = min(after + delay + STOP_MARGIN[1] - capture.first, capture.i.shape[1])
        for offset in range(min(low + delay, high), high):
            for antenna in range(2):
                if capture.i[antenna, offset] or capture.q[antenna, offset]:
                    result.fail(f"{'tap' if delay else 'DAC'} {'AB'[antenna]} sends "
                                f"({capture.i[antenna, offset]}, {capture.q[antenna, offset]}) at tx cycle "
                                f"{capture.first + offset - delay}, {capture.first + offset - delay - after} "
                                f"cycles after its clock ran again while tx is still in reset")
        capture.i[:, low:high] = 0
        capture.q[:, low:high] = 0
    capture.gaps = [int(cycle) for cycle in missing[~excused][:5]]


def cut_at_clock_stops(acquisition, events, grid, sent_time, latency):
    """An acquisition ends where the reference stop halts the tx clock. The
    model does not see the stop, so its later samples would land on tx
    cycles after the restart."""
    anchor_edge = int(grid.first_edge_after(sent_time[acquisition.sent_anchor]))
    for stop in event_times(events, "REFSTOP"):
        gap = stops_after(grid, stop)
        if gap is None:
            continue
        before, after = gap
        end = after - anchor_edge - latency
        if end <= 0 or end >= acquisition.dac_i.shape[1]:
            continue
        acquisition.dac_i = acquisition.dac_i[:, :end]
        acquisition.dac_q = acquisition.dac_q[:, :end]
        state = acquisition.state[:end].copy()
        state[-2:] = np.where(state[-2:] == top.model_duc.LIVE, top.model_duc.EITHER, state[-2:])
        acquisition.state = state
        if acquisition.mute_window is not None and acquisition.mute_window[0] >= end:
            acquisition.mute_window = None
        elif acquisition.mute_window is not None:
            acquisition.mute_window = (acquisition.mute_window[0], min(acquisition.mute_window[1], end))


# BOARD RESET IN TRAFFIC: THE RUN IS CHECKED IN TWO PARTS
def split_points(plan):
    return plan["checks"].get("board_resets", []) if not plan.get("part") else []


def check_parts(directory, plan, result, assume_latency):
    """Before the reset and after it, each against its own model run."""
    events = top.read_events(directory)
    lines = (directory / "events.log").read_text().splitlines()
    if len(split_points(plan)) != 1:
        raise top.CheckError("only one board reset in traffic is supported per scenario")
    first_link = next((k for k, event in enumerate(events) if event[0] == "LINKSTART"), None)
    resets = [k for k, event in enumerate(events) if event[0] == "RESET" and first_link is not None
              and k > first_link]
    releases = [k for k, event in enumerate(events) if event[0] == "RELEASE" and resets and k > resets[0]]
    if not resets or not releases:
        raise top.CheckError("the board reset in traffic is not in the event log")
    reset, release = resets[0], releases[0]
    reset_time, reset_word = events[reset][1], events[reset][2]
    release_time, base = events[release][1], events[release][2]
    sent = (directory / "words_sent.log").read_text().splitlines()

    # Before the reset: the output may stop or go to zero from the reset on
    before = directory / "before_reset"
    part_plan = part_of(plan, lines[:reset], 0, reset_word, "before the board reset")
    part_plan["checks"]["faults"].append({"kind": "board_reset", "word": reset_word - 1, "mute": False,
                                          "either_from_word": reset_word - 1, "either_open_end": 1 << 40})
    write_part(directory, before, part_plan, lines[:reset] + [f"END {reset_time} {reset_word} 0"],
               sent[:reset_word], lambda time: time < reset_time)

    # After the release: words, writes and faults counted from the release
    after = directory / "after_reset"
    renumbered = ["BEGIN 0 0", f"LINKSTART {release_time} 0 0"]
    for line in lines[reset:]:
        parts = line.split()
        if parts[0] != "TXGRID":
            parts[2] = str(max(0, int(parts[2]) - base))
        renumbered.append(" ".join(parts))
    renumbered += [line for line in lines if line.startswith("WINDOW") or line.startswith("PIN 0 ")
                   or line.startswith("POWERPROBE")]
    shifted = []
    for line in sent[base:]:
        parts = line.split()
        parts[0] = str(int(parts[0]) - base)
        shifted.append(" ".join(parts))
    part_plan = part_of(plan, lines[reset:], base, None, "after the board reset")
    write_part(directory, after, part_plan, renumbered, shifted, lambda time: True)

    for folder, label in ((before, "before the board reset"), (after, "after the board reset")):
        outcome = top.check(folder, assume_latency)
        result.failures += [f"{label}: {line}" for line in outcome.failures]
        result.notes += [f"{label}: {line}" for line in outcome.notes]
        result.latencies = getattr(result, "latencies", []) + getattr(outcome, "latencies", [])
        if getattr(outcome, "latency_register", None) is not None:
            result.latency_register = outcome.latency_register


def part_of(plan, lines, base, end, label):
    tags = {line.split()[5] for line in lines if line.startswith("SPIR ")}
    part = json.loads(json.dumps(plan))
    part["part"] = label
    checks = part["checks"]

    def inside(word):
        return word >= base and (end is None or word < end)

    checks["reads"] = [read for read in checks["reads"] if read["tag"] in tags]
    checks["reset_accesses"] = [access for access in checks["reset_accesses"] if access["tag"] in tags]
    if "cfr" in checks:
        checks["cfr"]["counts"] = [count for count in checks["cfr"]["counts"] if f"{count['tag']}_0" in tags]
    checks["faults"] = [dict(fault, word=fault["word"] - base) for fault in checks["faults"] if inside(fault["word"])]
    checks["commits"] = [dict(commit, word=commit["word"] - base, arm_word=commit["arm_word"] - base)
                         for commit in checks["commits"] if inside(commit["word"])]
    if end is not None:
        checks["counters"] = []
    for key in ("board_resets", "clock_reads", "ram_writes", "ram_reads", "playbacks", "captures", "ref_stops"):
        checks.pop(key, None)
    part["planned_words"] = (end if end is not None else plan["planned_words"]) - base
    return part


def write_part(directory, folder, plan, events, sent, keep):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir()
    (folder / "plan.json").write_text(json.dumps(plan, indent=1))
    (folder / "events.log").write_text("\n".join(events) + "\n")
    (folder / "words_sent.log").write_text("\n".join(sent) + "\n")
    for name in ("a", "b"):
        lines = (directory / f"dac_{name}.log").read_text().splitlines()
        kept = [line for line in lines if keep(int(line.split()[0] if line[0].isdigit() else line.split()[1]))]
        (folder / f"dac_{name}.log").write_text("\n".join(kept) + "\n")
    if (directory / "tap.log").exists():
        grid = top.TxGrid(top.read_events(directory))
        lines = (directory / "tap.log").read_text().splitlines()
        times = top.check_power.cycle_times(grid, [int(line.split()[0]) for line in lines])
        kept = [line for line, time in zip(lines, times) if keep(int(time))]
        (folder / "tap.log").write_text("\n".join(kept) + "\n")


# SCENARIO CHECKS AT THE PINS AND REGISTERS
def check(directory, plan, result):
    events = top.read_events(directory)
    if not any(event[0] == "END" for event in events):
        return
    checks = plan["checks"]
    reads = spi_reads(events)
    pins = pin_edges(events)
    if not plan.get("part"):
        check_stopped_lines(directory, events, result)
        check_reset_copy(events, result)
    if checks.get("clock_reads"):
        check_clock_reads(checks["clock_reads"], reads, monitor_window(events), result)
    for stop in checks.get("ref_stops", []):
        if not stop.get("quiet"):
            check_ref_stop(stop, events, pins, monitor_window(events), result)
            check_antennas_stop(directory, events, stop["time"], "reference stop", result)
    for reset in checks.get("board_resets", []):
        check_board_reset(reset, events, reads, pins, result)
        check_antennas_stop(directory, events, reset["time"], "board reset", result)
    if checks.get("ram_reads") or checks.get("playbacks"):
        check_playback_capture(directory, plan, events, reads, result)
    if plan.get("notice_delay_cycles"):
        check_notice_delay(plan, events, result)
    if checks.get("anchor_arms"):
        check_anchor_arms(plan, events, result)
    if checks.get("power", {}).get("pin_trips"):
        top.check_power.check_pin_trips(directory, events, checks["power"]["pin_trips"], result)
    if checks.get("stop_counts"):
        check_stop_counts(plan, reads, result)


def check_stop_counts(plan, reads, result):
    """Every link stop that mutes counts one mute and, through its resync, one
    framing loss, so from one read to the next each count steps by the number
    of such stops between them."""
    stops = [fault for fault in plan["checks"]["faults"] if fault["kind"] == "link_stop"]
    previous = None
    for entry in plan["checks"]["stop_counts"]:
        values = {}
        for name in ("mutes", "framing_losses"):
            got = reads.get(f"stop_counts_{entry['number']}_{name}")
            if not got:
                result.fail(f"stop counts {entry['number']}: {name.upper()} was not read")
                return
            values[name] = got[-1][0]
        if previous is not None:
            between = stops[previous[0]["stops"]:entry["stops"]]
            if any(fault["mute"] == "heartbeat" for fault in between):
                result.fail(f"stop counts {entry['number']}: a stop's heartbeat outcome was never decided")
                return
            for fault in between:
                if "heartbeat" in fault:
                    outcome = "timed out" if fault["heartbeat"]["timed_out"] else "did not time out"
                    result.note(f"link stop at word {fault['word']}, {fault['heartbeat']['cycles']} cycles: "
                                f"the heartbeat {outcome}")
            muted = sum(1 for fault in between if fault["mute"])
            words = ", ".join(str(fault["word"]) for fault in between)
            for name, value in values.items():
                stepped = value - previous[1][name]
                if stepped != muted:
                    result.fail(f"stop counts {entry['number']}: {name.upper()} stepped by {stepped} over the "
                                f"stops at words {words}, of which {muted} muted")
                else:
                    result.note(f"stop counts {entry['number']}: {name.upper()} {value}, stepped by {stepped} "
                                f"over the stops at words {words}")
        previous = (entry, values)


def check_anchor_arms(plan, events, result):
    """The first rise of tx's valid flag after each planned ARM lies within
    the planned tx cycles of the anchor taken on the planned frame start."""
    anchors = [(time, word) for kind, time, word, rest in events if kind == "TXANCHOR"]
    rises = [time for kind, time, word, rest in events if kind == "TXVALID" and rest[0] == "1"]
    if not anchors or not rises:
        result.fail("no TXANCHOR or TXVALID line, so the ARM's word was not placed against the anchor")
        return
    grid = top.TxGrid(events)
    for arm in plan["checks"]["anchor_arms"]:
        word = arm["anchor_word"]
        near = [time for time, logged in anchors if word <= logged <= word + 64]
        later = [time for time in rises if time > arm["arm_edge_ps"]]
        if not near or not later:
            result.fail(f"ARM at {arm['arm_edge_ps']} ps: no tx anchor on frame start {word}, or no rise "
                        f"of tx's valid flag after the ARM")
            continue
        offset = int(grid.last_edge_at_or_before(later[0])) - int(grid.last_edge_at_or_before(near[0]))
        low, high = arm["landing"]
        if low <= offset <= high:
            result.note(f"ARM's set word at tx anchor {offset:+d} (frame start {word})")
        else:
            result.fail(f"ARM's set word at tx anchor {offset:+d} (frame start {word}), "
                        f"planned {low:+d} to {high:+d}")


def check_notice_delay(plan, events, result):
    """Every commit sends a notice, and tx's input follows rx's request the
    requested number of rx cycles later."""
    delay = plan["notice_delay_cycles"]
    hooks = [int(rest[0]) for kind, _, _, rest in events if kind == "NOTICEHOOK"]
    if hooks != [delay]:
        result.fail(f"the testbench did not delay the commit notice by {delay} rx cycles ({hooks})")
        return
    edges = {"rx": [], "tx": []}
    levels = {"rx": "0", "tx": "0"}
    for kind, time, word, rest in events:
        if kind == "NOTICE" and rest[1] in ("0", "1") and rest[1] != levels[rest[0]]:
            edges[rest[0]].append((time, rest[1]))
            levels[rest[0]] = rest[1]
    rises = [time for time, level in edges["rx"] if level == "1"]
    commits = len(plan["checks"]["commits"])
    if len(rises) < commits:
        result.fail(f"{len(rises)} commit notices for {commits} planned commits")
    if len(edges["tx"]) != len(edges["rx"]):
        result.fail(f"{len(edges['rx'])} edges of rx's notice request, {len(edges['tx'])} at tx's input")
        return
    for (sent, level), (seen, tx_level) in zip(edges["rx"], edges["tx"]):
        if level != tx_level or abs(seen - sent - delay * TX_PS) >= TX_PS // 2:
            result.fail(f"notice request {level} at {sent} ps reached tx as {tx_level} at {seen} ps, "
                        f"not {delay} rx cycles later")
            return
    result.note(f"{len(rises)} commit notices, each reaching tx {delay} rx cycles after rx raised it")


def check_reset_copy(events, result):
    """The testbench checks every eng cycle in which a scheduler's reset copy is
    still set after the eng reset. Every run releases eng at least once."""
    lines = [rest for kind, _, _, rest in events if kind == "RESETCOPY"]
    if len(lines) != 1 or len(lines[0]) != 1:
        result.fail(f"expected one RESETCOPY line with one count, found {lines}")
        return
    cycles = int(lines[0][0])
    if cycles == -1:
        result.note("reset copy not probed, the design under test has no RTL hierarchy")
    elif cycles < 1:
        result.fail(f"reset copy checked in {cycles} eng cycles, expected at least one")


def check_stopped_lines(directory, events, result):
    intervals = allowed_stops(events)
    for name in ("a", "b"):
        path = directory / f"dac_{name}.log"
        if not path.exists():
            continue
        for line in path.read_text().splitlines():
            if not line.startswith("STOPPED"):
                continue
            time = int(line.split()[1])
            if not any(start - 4 * TX_PS <= time <= end for start, end in intervals):
                result.fail(f"DAC {name.upper()} clock stopped at {time} ps, outside a board reset or "
                            f"reference loss")


def expected_count(window, clock):
    count = window * CFG_PS / (16 * CLOCK_PS[clock])
    return math.floor(count), math.ceil(count)


def check_clock_reads(clock_reads, reads, window, result):
    """The specification's monitor rule: rising edges of the clock divided by
    16, counted over `window` cfg cycles, which is floor or ceil of the ratio."""
    for read in clock_reads:
        got = reads.get(read["tag"])
        if not got:
            result.fail(f"{read['tag']}: not read")
            continue
        value = got[-1][0]
        low, high = expected_count(window, read["clock"]) if read["running"] else (0, 0)
        if not low <= value <= high:
            result.fail(f"{read['tag']}: CLOCK_{read['clock'].upper()} reads {value}, expected "
                        f"{low}" + (f" or {high}" if high != low else "") + f" for a window of {window} cfg cycles")
        else:
            result.note(f"{read['tag']}: {value}")


def event_pair(events, start_kind, word, end_kind):
    """Time of the `start_kind` event at `word` and of the next `end_kind` event."""
    starts = [time for kind, time, at, rest in events if kind == start_kind and at == word]
    if not starts:
        raise top.CheckError(f"no {start_kind} at word {word}")
    end = min([time for time in event_times(events, end_kind) if time > starts[0]], default=None)
    if end is None:
        raise top.CheckError(f"no {end_kind} after the {start_kind} at word {word}")
    return starts[0], end


def check_antennas_stop(directory, events, time, label, result):
    """Both DACs send their last sample before a clock stop in the same tx cycle."""
    grid = top.TxGrid(events)
    gap = stops_after(grid, time)
    if gap is None:
        result.fail(f"{label} at {time} ps: the tx clock did not stop")
        return
    capture = top.Capture(directory, grid, 0)
    last = []
    for antenna in range(2):
        present = np.flatnonzero(capture.present[antenna, :gap[0] + 1 - capture.first])
        last.append(int(present[-1]) + capture.first if len(present) else None)
    if last[0] != last[1]:
        result.fail(f"{label} at {time} ps: the last DAC samples before the stop are in tx cycles "
                    f"{last[0]} (A) and {last[1]} (B)")
    else:
        result.note(f"{label} at {time} ps: both DACs sent their last sample in tx cycle {last[0]}")


def check_ref_stop(stop, events, pins, window, result):
    stopped, restarted = event_pair(events, "REFSTOP", stop["word"], "REFSTART")
    stop["time"] = stopped
    alarm = pins.get("ref_alarm", [])
    label = f"reference stop at {stopped} ps"

    # ref_alarm rises within two monitor windows, as STATUS.REF_ALARM does
    bound = (2 * window + 3) * CFG_PS
    if pin_value(alarm, stopped) != "0":
        result.fail(f"{label}: ref_alarm was {pin_value(alarm, stopped)} before the stop")
    rise = first_edge(alarm, "1", stopped)
    if rise is None or rise > stopped + bound:
        result.fail(f"{label}: ref_alarm did not rise within {bound} ps")
        return
    result.note(f"{label}: ref_alarm rose {rise - stopped} ps after the stop (bound {bound} ps)")
    fall = first_edge(alarm, "0", rise)
    if fall is None or fall < restarted:
        result.fail(f"{label}: ref_alarm fell at {fall} ps, before the reference returned at {restarted} ps")
        return
    bound = PLL_RELOCK_PS + (2 * window + 3) * CFG_PS
    if fall > restarted + bound:
        result.fail(f"{label}: ref_alarm still high {fall - restarted} ps after the reference returned")
    result.note(f"{label}: ref_alarm fell {fall - restarted} ps after the reference returned")

    # irq_n follows EVENTS.REF_LOST when it is unmasked
    irq = pins.get("irq_n", [])
    low = first_edge(irq, "0", rise - CFG_PS)
    if low is not None and low <= rise + 3 * CFG_PS:
        result.note(f"{label}: irq_n fell {low - rise} ps after ref_alarm")

    # both antennas stop at the same tx cycle
    grid = top.TxGrid(events)
    gap = stops_after(grid, stopped)
    if gap is None:
        result.fail(f"{label}: the tx clock did not stop")
    else:
        result.note(f"{label}: tx clock stopped after cycle {gap[0]} and ran again from {gap[1]}, "
                    f"{grid_time(grid, gap[1]) - restarted} ps after the reference returned")

    # A trip holds the link path's mute through the reference loss, so the
    # output resumes only after the host's clear
    power_run = getattr(result, "power", None)
    if power_run is not None and power_run.meter is not None and top.check_power.trip_held(power_run, stopped):
        result.note(f"{label}: during a trip, so the output stays muted until the host clears it")
        return

    # traffic resumes without a host write, latency L0 or L0 + 1, checked by the model comparison
    writes = [time for kind, time, word, rest in events if kind == "SPIW" and stopped <= time]
    acquisitions = getattr(result, "acquisitions", [])
    resumed = [item for item in acquisitions if item[3] > (gap[1] if gap else 0) and item[2] > 0]
    if not resumed:
        result.fail(f"{label}: no acquisition with output after the tx clock ran again")
        return
    anchor, latency, nonzero, c0 = resumed[0]
    if latency is None:
        result.fail(f"{label}: the first acquisition after the restart does not match the model")
    first_write = min(writes, default=math.inf)
    if first_write < grid_time(grid, c0):
        result.fail(f"{label}: a register write at {first_write} ps came before the output resumed")
    result.note(f"{label}: output resumed at tx cycle {c0}, latency {latency}, anchor word {anchor}")


def check_board_reset(reset, events, reads, pins, result):
    asserted, released = event_pair(events, "RESET", reset["word"], "RELEASE")
    reset["time"] = asserted
    label = f"board reset at {asserted} ps"

    got = reads.get(reset["tag"])
    if not got:
        result.fail(f"{label}: the first access after the release was not made")
    elif got[0][0] != reset["value"]:
        result.fail(f"{label}: the access in the first cfg cycle after the release read 0x{got[0][0]:08x}, "
                    f"expected 0x{reset['value']:08x}")
    else:
        result.note(f"{label}: the access in the first cfg cycle after the release read 0x{got[0][0]:08x}")

    got = reads.get(reset["ignored_tag"])
    if not got or got[0][0] != 0:
        result.fail(f"{label}: the write made while board_reset_n was low was accepted "
                    f"({'no read' if not got else hex(got[0][0])})")

    for name in ("dac_a_txenable", "dac_b_txenable"):
        edges = pins.get(name, [])
        level = pin_value(edges, asserted + 3 * CFG_PS)
        if level != "0":
            result.fail(f"{label}: {name} is {level} three cfg cycles into the reset")
        risen = first_edge(edges, "1", asserted - 1, released)
        if risen is not None:
            result.fail(f"{label}: {name} rose at {risen} ps while board_reset_n was low")
    alarm = pins.get("ref_alarm", [])
    pulse = first_edge(alarm, "1", asserted - 1, released)
    if pulse is not None:
        result.note(f"{label}: ref_alarm was high from {pulse} ps during the reset")


# PLAYBACK AND CAPTURE
def word_of(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def pin_words(capture):
    words = ((capture.i & 0xFFFF) << 16) | (capture.q & 0xFFFF)
    return np.where(capture.present, words, -1)


def writes_of(events):
    return [(time, int(rest[0], 16), int(rest[1], 16)) for kind, time, word, rest in events
            if kind == "SPIW"]


def check_playback_capture(directory, plan, events, reads, result):
    checks = plan["checks"]
    grid = top.TxGrid(events)
    release = max(event_times(events, "RELEASE"), default=0)
    capture = top.Capture(directory, grid, release)
    pins = pin_words(capture)
    writes = writes_of(events)

    # Host side of the RAMs, replayed from the logged writes
    rams = np.full((4, RAM_SAMPLES), -1, np.int64)
    history = []                    # (time, ram, address, value) of every RAM_DATA write
    select = pointer = 0
    lengths = [RAM_SAMPLES, RAM_SAMPLES]
    control = []                    # (time, playback bits)
    capture_writes = []             # (time, bits)
    for time, address, value in writes:
        if address == 0x040:
            select = value & 3
        elif address == 0x041:
            pointer = value & 0x1FFF
        elif address == 0x042:
            if select < 2:
                rams[select, pointer] = value
                history.append((time, select, pointer, value))
            pointer = (pointer + 1) % RAM_SAMPLES
        elif address in (0x030, 0x031):
            lengths[address - 0x030] = 1 if value == 0 else min(value, RAM_SAMPLES)
        elif address == 0x001:
            control.append((time, (value >> 1) & 3, list(lengths)))
        elif address == 0x032:
            capture_writes.append((time, value & 3))

    # Playback is checked at the tap, ahead of the gate, and capture at the pins
    power_run = getattr(result, "power", None)
    if power_run is not None and power_run.tap is not None:
        tap = power_run.tap.at_pins()
        resets = [] if power_run.meter is None else [
            (reset.held_from + top.check_power.TAP_TO_PINS, reset.release + top.check_power.TAP_TO_PINS)
            for reset in power_run.reset_list[1:]]
        played = check_playbacks(control, history, grid, pin_words(tap), tap, result, resets)
    else:
        played = check_playbacks(control, history, grid, pins, capture, result)
    started = find_captures(checks, capture_writes, reads, grid, pins, capture, result)
    if checks.get("power", {}).get("capture_trip"):
        top.check_power.check_capture_trip(power_run, started, checks, reads, result)
    check_ram_reads(checks, reads, rams, history, started, pins, capture, result)
    return played


def playback_expected(antenna, length, history, start, stop, cycle_time):
    """Expected words for cycles start .. stop - 1 of a playback, and a mask of
    cycles where the old or the new value of a host write may be played."""
    ram = np.full(RAM_SAMPLES, -1, np.int64)
    older = [item for item in history if item[1] == antenna and cycle_time(start) > item[0]]
    for time, ram_index, address, value in older:
        ram[address] = value
    count = stop - start
    positions = np.arange(count) % length
    expected = ram[positions].copy()
    other = np.full(count, -1, np.int64)
    for time, ram_index, address, value in history:
        if ram_index != antenna or time < cycle_time(start) or address >= length:
            continue
        # Played from the next pass of that address after the write has taken
        # effect, 4 to 6 cfg cycles after the 32nd bit. The pins lag the RAM
        # read by the output pipeline, whose depth is not specified, so a pass
        # up to PLAYBACK_PIPELINE cycles later may still show the old value.
        for k in np.flatnonzero(positions == address):
            when = cycle_time(start + k)
            if when >= time + 6 * CFG_PS + PLAYBACK_PIPELINE * TX_PS:
                expected[k] = value
            elif when >= time + 4 * CFG_PS:
                other[k] = value
    return expected, other


def check_playbacks(control, history, grid, pins, capture, result, resets=()):
    """Each playback plays its loop from word 0. A tx reset, given as the
    (first held, release) pin cycles, stops it, and the loop starts again
    from word 0 after the release, with zeros in between."""
    played = []
    for index, (time, bits, lengths) in enumerate(control):
        if not bits:
            continue
        stop_time = next((later for later, later_bits, _ in control[index + 1:] if later_bits != bits), None)
        first = int(grid.first_edge_after(time))
        stop = int(grid.first_edge_after(stop_time)) if stop_time else capture.last + 1
        cuts = [(held, release) for held, release in resets if first < held < stop]
        for antenna in range(2):
            if not bits >> antenna & 1:
                continue
            label = f"playback {'AB'[antenna]} from {time} ps"
            start = first
            for held, release in cuts + [(stop, None)]:
                found = play_segment(antenna, lengths[antenna], history, grid, pins, capture, start, held,
                                     label, "the CONTROL write" if start == first else "the release", result)
                if found is None:
                    break
                if start == first:
                    played.append((antenna, found))
                if release is None:
                    break
                after = pins[antenna, held - capture.first:min(release, stop) - capture.first]
                if (after != 0).any():
                    result.fail(f"{label}: the tap is not zero while tx is held in reset from cycle {held}")
                    break
                start = release
                label = f"playback {'AB'[antenna]} after the tx release at cycle {release}"
    return played


def play_segment(antenna, length, history, grid, pins, capture, first, stop, label, since, result):
    """The pin cycle of word 0 of a loop that starts after cycle `first` and
    plays up to `stop`, None when it fails."""
    row = pins[antenna, first - capture.first:stop - capture.first]
    loud = np.flatnonzero(row != 0)
    if not len(loud) or loud[0] >= PLAYBACK_SEARCH:
        result.fail(f"{label}: no playback at the DAC pins within {PLAYBACK_SEARCH} tx cycles")
        return None

    # The first nonzero sample where the link path carries nothing, else the
    # first sample from which the loop's first words follow
    found = int(loud[0])
    probe = length + 64
    for candidate in loud[loud < PLAYBACK_SEARCH]:
        candidate = int(candidate)
        count = min(probe, len(row) - candidate)
        expected, other = playback_expected(antenna, length, history, first + candidate,
                                            first + candidate + count, lambda cycle: grid_time(grid, cycle))
        seen = row[candidate:candidate + count]
        if ((seen == expected) | (seen == other)).all():
            found = candidate
            break
    expected, other = playback_expected(antenna, length, history, first + found, stop,
                                        lambda cycle: grid_time(grid, cycle))
    seen = row[found:]
    good = (seen == expected) | (seen == other)
    if (expected < 0).any():
        result.fail(f"{label}: RAM words below the length {length} were never written")
        return None
    if not good.all():
        bad = int(np.flatnonzero(~good)[0])
        result.fail(f"{label}: cycle {first + found + bad} shows 0x{int(seen[bad]) & 0xFFFFFFFF:08x}, "
                    f"RAM word {bad % length} is 0x{int(expected[bad]):08x}; the loop starts "
                    f"{found} cycles after {since}")
        return None
    result.note(f"{label}: word 0 at the pins {found} tx cycles after {since}, "
                f"{len(seen)} cycles of a loop of {length} compared")
    return first + found


def find_captures(checks, capture_writes, reads, grid, pins, capture, result):
    """First tx cycle of each capture, from the words read back after it ended."""
    started = []
    for number, (time, bits) in enumerate(capture_writes):
        for antenna in range(2):
            if not bits >> antenna & 1:
                continue
            end_time = min([later for later, later_bits in capture_writes[number + 1:]
                            if later_bits >> antenna & 1], default=math.inf)
            words = {}
            for read in checks.get("ram_reads", []):
                if read["ram"] != RAM_NAMES[2 + antenna] or read["during_capture"]:
                    continue
                for k in range(read["count"]):
                    got = reads.get(f"{read['tag']}_{k}")
                    if got and time < got[0][1] < end_time:
                        words[(read["address"] + k) % RAM_SAMPLES] = got[0][0]
            label = f"capture {'AB'[antenna]} from {time} ps"
            if not words:
                result.fail(f"{label}: no word of it was read back")
                continue
            first = int(grid.first_edge_after(time)) - capture.first
            addresses = np.array(sorted(words))
            values = np.array([words[address] for address in addresses], np.int64)
            matches = []
            for offset in range(CAPTURE_SEARCH):
                cycles = first + offset + addresses
                if cycles[-1] >= pins.shape[1]:
                    break
                if np.array_equal(pins[antenna, cycles], values):
                    matches.append(offset)
            if not matches:
                result.fail(f"{label}: the {len(words)} words read back are not the DAC samples of "
                            f"8192 cycles starting within {CAPTURE_SEARCH} cycles of the write")
                continue
            # A loop played throughout the capture leaves the start open by its length
            unique = len(matches) == 1
            result.note(f"{label}: {len(words)} words read back equal the DAC {'AB'[antenna]} pins from "
                        f"{matches[0]} tx cycles after the CAPTURE write"
                        + ("" if unique else f", or from any of {len(matches) - 1} later starts"))
            started.append((antenna, time, first + matches[0] + capture.first, unique))
    for time in {item[1] for item in started}:
        cycles = {antenna: cycle for antenna, when, cycle, unique in started if when == time and unique}
        if len(cycles) == 2:
            result.note(f"captures from {time} ps start {cycles[1] - cycles[0]} cycles apart on A and B")
    return started


def check_ram_reads(checks, reads, rams, history, started, pins, capture, result):
    for read in checks.get("ram_reads", []):
        ram = RAM_NAMES.index(read["ram"])
        for k in range(read["count"]):
            tag = f"{read['tag']}_{k}"
            got = reads.get(tag)
            if not got:
                result.fail(f"{tag}: not read")
                continue
            value, time, _ = got[0]
            address = (read["address"] + k) % RAM_SAMPLES
            if ram < 2:
                written = [item for item in history if item[1] == ram and item[2] == address and item[0] < time]
                if written and value != written[-1][3]:
                    result.fail(f"{tag}: {read['ram']} word {address} reads 0x{value:08x}, "
                                f"written 0x{written[-1][3]:08x}")
                continue
            antenna = ram - 2
            runs = [item[:3] for item in started if item[0] == antenna]
            new = [cycle for _, when, cycle in runs if when < time]
            if not new:
                continue
            expect_new = int(pins[antenna, new[-1] + address - capture.first])
            if not read["during_capture"]:
                continue
            old = [cycle for _, when, cycle in runs if cycle < new[-1]]
            allowed = {expect_new}
            if old:
                allowed.add(int(pins[antenna, old[-1] + address - capture.first]))
            if value not in allowed:
                result.fail(f"{tag}: read during the capture gave 0x{value:08x}, neither the old nor the "
                            f"new sample of word {address} ({', '.join(f'0x{item:08x}' for item in allowed)})")
            else:
                result.note(f"{tag}: read during the capture gave the "
                            f"{'new' if value == expect_new else 'old'} sample of word {address}")
