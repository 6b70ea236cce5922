import numpy as np

import check_top as top
from check_scenarios import spi_reads
from training import (CFG_PS, CROSS_ERRORS, LANE_DELAY, LANE_SLIP, LINK_CONTROL, SELF_ERRORS, TAP_PS,
                      TRAINING_CLEAR, TRAINING_STATUS, UNIT_PS, VOID, CHECKING, WORD_PS, COUNT_OFFSETS)

link = top.model_link
duc = top.model_duc

SATURATED = 65535
DEEP_TAPS = 2                   # taps from an eye's edge beyond which a count must be zero or not
CENTRE_TAPS = 2                 # largest distance of a chosen tap from its eye's centre

# A count of a lane that errs in every word, against the words from the
# clearing write's last edge to the edge after which the read samples it: the
# write takes 3 to 5 cfg cycles, the read samples 3 cycles after its edge and
# the count reaches cfg through two flops after one or two rx stages.
DWELL_BELOW = 24
DWELL_ABOVE = 8


# LOGS
def lane_timing(events):
    """Board delay and jitter of each lane, as the testbench applied them."""
    board, jitter = [0] * 9, [0] * 9
    started = False
    for kind, _, _, rest in events:
        if kind == "LINKSTART":
            started = True
        elif kind == "LANETIMING":
            if started:
                raise top.CheckError("a lane's board delay changed after the link started")
            lane = int(rest[0])
            board[lane], jitter[lane] = int(rest[1]), int(rest[2])
    return board, jitter


def writes_to(events, first, count):
    """(word, time, address, value) of every write to the addresses first to first + count - 1."""
    return [(word, time, int(rest[0], 16), int(rest[1], 16)) for kind, time, word, rest in events
            if kind == "SPIW" and first <= int(rest[0], 16) < first + count]


def slip_value(value):
    value &= 7
    return value - 8 if value & 4 else value


# MODEL INPUT
def pin_times(sent_time, events):
    """Times at which each word reaches the link pins: the frame lane's board
    delay after it was sent, since the latency counts from the frame start
    bit at the pins."""
    board, _ = lane_timing(events)
    return sent_time + board[8]


def pin_words(words, events):
    """The sent words as rx takes them before its slips: each data lane late
    against the frame lane by the whole bits of its board delay and taps, and
    stuck lanes at their level."""
    board, _ = lane_timing(events)
    taps = [0] * 9
    changes = [(0, None)]
    for word, _, address, value in writes_to(events, LANE_DELAY, 9):
        taps[address - LANE_DELAY] = value & 0x7F
        changes.append((word, list(taps)))
    segments = []
    current = [0] * 9
    for word, state in changes:
        current = current if state is None else state
        frame_bits = link.lane_offset(board[8], current[8], UNIT_PS, TAP_PS)[0]
        delays = [link.lane_offset(board[lane], current[lane], UNIT_PS, TAP_PS)[0] - frame_bits
                  for lane in range(8)] + [0]
        segments.append((word, delays))
    words = link.shift_lanes(words, segments)

    # A lane that is early lacks its last bits at the end of the run
    short = -(-max(max(-delay for delay in delays) for _, delays in segments) // 4)
    words = words[:len(words) - short]

    stuck = [(word, int(rest[0]), int(rest[1])) for kind, _, word, rest in events if kind == "STUCK"]
    if stuck:
        bits = link.lane_bits(words)
        for k, (word, lane, level) in enumerate(stuck):
            if level < 0:
                continue
            until = next((later for later, other, _ in stuck[k + 1:] if other == lane), len(words))
            bits[lane, 4 * word:4 * until] = level
        words = link.lane_words(bits)
    return words


def prepare_faults(plan, events):
    """A training entry in traffic mutes from the edge at which rx takes it."""
    rises = [(time, word) for kind, time, word, rest in events if kind == "RXTRAINING" and rest[0] == "1"]
    for fault in plan["checks"]["faults"]:
        if fault["kind"] != "training":
            continue
        later = [time for time, word in rises if word >= fault["word"]]
        if not later:
            raise top.CheckError(f"training set at word {fault['word']}: rx never took it "
                                 f"(no RXTRAINING line, or no probe in this build)")
        fault["time"] = later[0]


def no_acquisition(run, capture, result):
    """A scenario that ends with lanes the sweep could not train acquires
    nothing, and the DACs stay at zero."""
    if run.acquisitions:
        result.fail(f"the model acquired at word {run.acquisitions[0].anchor}, where the scenario "
                    f"expects no acquisition")
    loud = ((capture.i != 0) | (capture.q != 0)).any(axis=0)
    if loud.any():
        result.fail(f"DAC output not zero at tx cycle {int(np.flatnonzero(loud)[0]) + capture.first}")


# SCENARIO CHECKS
def check(directory, plan, result):
    events = top.read_events(directory)
    if not any(event[0] == "END" for event in events):
        return
    training = plan["checks"].get("training")
    if not training:
        return
    reads = spi_reads(events)
    board, jitter = lane_timing(events)
    if board != plan["training"]["lane_board_ps"] or jitter != plan["training"]["lane_jitter_ps"]:
        result.fail(f"lane delays {board} ps and jitter {jitter} ps in the log, planned "
                    f"{plan['training']['lane_board_ps']} and {plan['training']['lane_jitter_ps']}")
    check_eyes(events, board, result)
    check_crossing(events, result)
    check_slip_copy(events, result)
    sweeps = [k for k, event in enumerate(events) if event[0] == "TRAIN" and event[3][0] == "sweep"]
    if len(sweeps) != len(training["sweeps"]):
        result.fail(f"{len(sweeps)} sweeps ran, {len(training['sweeps'])} planned")
    for index, (sweep, start) in enumerate(zip(training["sweeps"], sweeps)):
        check_sweep(events, start, sweep, board, jitter[0], result, f"sweep {index}")
    for dwell in training["dwells"]:
        check_dwell(events, reads, dwell, result)
    if training["first_accesses"]:
        check_first_accesses(events, reads, training["first_accesses"], result)


def check_eyes(events, board, result):
    """The testbench's eye centres are those of the link model."""
    logged = {}
    for kind, _, _, rest in events:
        if kind == "EYE":
            logged.setdefault(int(rest[0]), []).append((int(rest[1]), int(rest[2])))
    for lane in range(9):
        if not board[lane] and lane not in logged:
            continue
        model = [(int(round(100 * tap)), bits) for tap, bits in link.eye_centres(board[lane], UNIT_PS, TAP_PS)]
        mine = logged.get(lane, [])
        if [bits for _, bits in mine] != [bits for _, bits in model] or \
                any(abs(a - b) > 1 for (a, _), (b, _) in zip(mine, model)):
            result.fail(f"lane {lane}: the testbench puts its eye centres at {mine} (hundredths of a tap, "
                        f"bits), the link model at {model}")


def check_crossing(events, result):
    """rx takes each LINK_CONTROL.TRAINING change within the model's bounds."""
    edges = [(word, rest[0] == "1") for kind, _, word, rest in events if kind == "RXTRAINING"]
    level = False
    for word, _, _, value in writes_to(events, LINK_CONTROL, 1):
        wanted = bool(value & 1)
        if wanted == level:
            continue
        level = wanted
        seen = [edge for edge, high in edges if high == wanted and edge >= word]
        if not seen:
            result.fail(f"LINK_CONTROL.TRAINING {int(wanted)} written at word {word} never reached rx")
            continue
        delay = seen[0] - word
        low, high = duc.TRAINING_WORDS
        if not low <= delay <= high:
            result.fail(f"LINK_CONTROL.TRAINING {int(wanted)} written at word {word} reached rx {delay} words "
                        f"later, outside the model's {low} to {high}")
        else:
            result.note(f"LINK_CONTROL.TRAINING {int(wanted)} reached rx {delay} words after its write")


def check_slip_copy(events, result):
    """rx's copy of the slips changes only for a lane that was written, so an
    rx reset keeps it."""
    written = {}
    previous = None
    for kind, time, word, rest in events:
        if kind == "SPIW" and LANE_SLIP <= int(rest[0], 16) < LANE_SLIP + 8:
            written.setdefault(int(rest[0], 16) - LANE_SLIP, []).append(int(rest[1], 16) & 7)
        elif kind == "RXSLIP":
            value = int(rest[0], 16)
            if previous is not None:
                for lane in range(8):
                    now = (value >> (3 * lane)) & 7
                    if now != (previous >> (3 * lane)) & 7 and now not in written.get(lane, []):
                        result.fail(f"rx's slip of lane {lane} became {now} at {time} ps with no such write")
            previous = value
            written = {}


# HOST SWEEP
SECOND_RUN_SHORTER = 2          # taps by which the frame lane's second run may be shorter than its first


def widest_run(counts, first, last, leave_out=()):
    """(start, length) of the widest run of zero counts outside `leave_out`,
    ties to the lower run; None if there is none."""
    best, best_length, start = None, 0, None
    for tap in range(first, last + 1):
        if counts[tap] == 0 and tap not in leave_out:
            start = tap if start is None else start
            if tap - start + 1 > best_length:
                best, best_length = start, tap - start + 1
        else:
            start = None
    return None if best is None else (best, best_length)


def run_centre(run):
    """The lower middle tap of an even run."""
    return None if run is None else run[0] + (run[1] - 1) // 2


def host_choice(counts, first, last):
    """The procedure's tap: the centre of the widest run of zero counts, ties
    to the lower run, the lower middle tap of an even run; None if no tap."""
    return run_centre(widest_run(counts, first, last))


def second_run_tap(counts, first, last):
    """The frame lane's second tap: the centre of its widest run apart from
    the one taken, if that run is at most SECOND_RUN_SHORTER taps shorter."""
    taken = widest_run(counts, first, last)
    if taken is None:
        return None
    second = widest_run(counts, first, last, range(taken[0], taken[0] + taken[1]))
    if second is None or second[1] + SECOND_RUN_SHORTER < taken[1]:
        return None
    return run_centre(second)


def slip_choice(cross_counts, taps):
    """Each data lane's one passing slip, or None, and the lanes with a tap
    but no passing slip."""
    slips, missing = [], []
    for lane in range(8):
        passing = [k for k in range(-4, 4) if cross_counts[k][lane] == 0]
        good = taps[lane] is not None and taps[8] is not None and len(passing) == 1
        slips.append(passing[0] if good else None)
        if taps[lane] is not None and not passing:
            missing.append(lane)
    return slips, missing


def keeps_again(slips, again_slips):
    """Pass 2 again is kept only when fewer data lanes fail in it."""
    return again_slips.count(None) < slips.count(None)


def truth(board, jitter, first, last):
    """Eye centres of a lane with the width of their open run inside the range."""
    half = UNIT_PS / 2 - jitter
    eyes = []
    for centre, bits in link.eye_centres(board, UNIT_PS, TAP_PS, margin=UNIT_PS // TAP_PS):
        taps = [tap for tap in range(first, last + 1) if abs(tap - centre) * TAP_PS <= half]
        eyes.append({"centre": centre, "bits": bits, "width": len(taps)})
    return eyes


def sweep_reads(events, start):
    """Reads, writes and host lines of the sweep that begins at event `start`."""
    section = []
    for event in events[start + 1:]:
        if event[0] == "TRAIN" and event[3][0] == "end":
            return section, event
        section.append(event)
    raise top.CheckError("a sweep did not end")


def check_sweep(events, start, sweep, board, jitter, result, label):
    section, end = sweep_reads(events, start)
    first, last = sweep["taps"]
    started = events[start][1]
    result.note(f"{label}: taps {first} to {last}, dwell {sweep['dwell_ps'] / 1e6:.2f} us, "
                f"{(end[1] - started) / 1e9:.3f} ms simulated")

    # Reads as the host saw them, pass 2 and pass 2 again
    self_counts, cross_counts = {}, ({}, {})
    voids = checking_missing = 0
    void_counts = {}
    complete = {}
    status = None
    again_from = None
    for kind, time, word, rest in section:
        if kind != "SPIR":
            continue
        value, tag = int(rest[1], 16), rest[2]
        name, _, offset = tag.rpartition("_")
        offset = int(offset)
        again = name.startswith("again_")
        if again:
            name = name[6:]
            again_from = time if again_from is None else again_from
        if name.startswith("self_"):
            tap = int(name[5:])
            if offset == 0:
                complete[tap] = set()
            complete.setdefault(tap, set()).add(offset)
            if offset == 0:
                status = value
                if value & VOID:
                    voids += 1
                elif not value & CHECKING:
                    checking_missing += 1
            elif not status & VOID:
                self_counts.setdefault(tap, [0] * 9)[offset - 1] = value
            else:
                void_counts.setdefault(tap, [0] * 9)[offset - 1] = value
        elif name.startswith("status_slip"):
            status = value
            if value & VOID:
                voids += 1
            elif not value & CHECKING:
                checking_missing += 1
        elif name.startswith("cross_slip") and not status & VOID:
            cross_counts[int(again)].setdefault(int(name[10:]) - 4, [0] * 8)[offset] = value
    if voids != sweep["voids"]:
        result.fail(f"{label}: {voids} dwells read VOID, {sweep['voids']} expected")
    if checking_missing:
        result.fail(f"{label}: {checking_missing} dwells ended with CHECKING clear and VOID clear")
    # The checkers count nothing until the walk after an rx reset ends, so a
    # void dwell at a tap inside every eye reads no error either
    for tap, counts in sorted(void_counts.items()):
        if tap == sweep["reset_tap"] and any(counts):
            result.fail(f"{label}: the void dwell at tap {tap} after the rx reset reads self-check "
                        f"errors {counts}, so the walk was counted")
        elif tap == sweep["reset_tap"]:
            result.note(f"{label}: the void dwell at tap {tap} reads no self-check error")
    missing = [tap for tap in range(first, last + 1)
               if tap not in self_counts or complete.get(tap) != set(range(10))]
    slips_read = [sorted(counts) == list(range(-4, 4)) for counts in cross_counts]
    if missing or not slips_read[0] or (cross_counts[1] and not slips_read[1]):
        result.fail(f"{label}: no valid dwell at taps {missing} or slips "
                    f"{sorted(set(range(-4, 4)) - set(cross_counts[0]))}"
                    + (f", again {sorted(set(range(-4, 4)) - set(cross_counts[1]))}" if cross_counts[1] else ""))
        return

    # The procedure worked again from the reads, against the testbench's host
    taps = [host_choice({tap: self_counts[tap][lane] for tap in self_counts}, first, last) for lane in range(9)]
    slips, no_slip = slip_choice(cross_counts[0], taps)
    second = None
    if no_slip and taps[8] is not None:
        second = second_run_tap({tap: self_counts[tap][8] for tap in self_counts}, first, last)
    if (second is not None) != sweep["second_run"]:
        result.fail(f"{label}: the procedure {'runs' if second is not None else 'does not run'} pass 2 again "
                    f"(lanes without a slip {no_slip}, frame lane's second tap {second}), the scenario "
                    f"expects {'it' if sweep['second_run'] else 'no second run'}")
    if (second is not None) != bool(cross_counts[1]):
        result.fail(f"{label}: the testbench's host {'ran' if cross_counts[1] else 'did not run'} pass 2 "
                    f"again, the procedure {'runs it at tap ' + str(second) if second is not None else 'does not'}")
        return
    frame_tap, kept = taps[8], 0
    if second is not None:
        again_slips, _ = slip_choice(cross_counts[1], taps)
        result.note(f"{label}: pass 2 again with the frame lane at tap {second}: {again_slips.count(None)} data "
                    f"lanes failed, {slips.count(None)} at tap {taps[8]}")
        if keeps_again(slips, again_slips):
            frame_tap, kept, slips = second, 1, again_slips
    failed = sorted({lane for lane in range(9) if taps[lane] is None}
                    | {lane for lane in range(8) if slips[lane] is None}
                    | (set(range(8)) if taps[8] is None else set()))
    host = {"tap": {}, "slip": {}, "failed": set(), "again": [], "frame": []}
    for kind, _, _, rest in section:
        if kind == "TRAIN" and rest[0] in ("tap", "slip"):
            host[rest[0]][int(rest[1])] = int(rest[2])
        elif kind == "TRAIN" and rest[0] == "failed":
            host["failed"].add(int(rest[1]))
        elif kind == "TRAIN" and rest[0] in ("again", "frame"):
            host[rest[0]].append(int(rest[1]))
    mine_taps = {lane: -1 if tap is None else tap for lane, tap in enumerate(taps)}
    if host["tap"] != mine_taps:
        result.fail(f"{label}: the testbench's host chose taps {host['tap']}, the procedure {mine_taps}")
    if host["again"] != ([] if second is None else [second]):
        result.fail(f"{label}: the testbench's host ran pass 2 again at frame taps {host['again']}, "
                    f"the procedure at {second}")
    if host["frame"] != [-1 if frame_tap is None else frame_tap]:
        result.fail(f"{label}: the testbench's host left the frame lane at {host['frame']}, the procedure at "
                    f"{frame_tap}")
    if sorted(host["failed"] | {lane for lane, tap in host["tap"].items() if tap < 0}) != failed:
        result.fail(f"{label}: the testbench's host failed lanes {sorted(host['failed'])}, the procedure {failed}")
    for lane in range(8):
        if slips[lane] is not None and host["slip"].get(lane) != slips[lane]:
            result.fail(f"{label}: lane {lane}: the testbench's host chose slip {host['slip'].get(lane)}, "
                        f"the procedure {slips[lane]}")

    # What the host left in the registers, the last write to each
    delay_writes = [item for item in section if item[0] == "SPIW" and 0x010 <= int(item[3][0], 16) <= 0x018]
    slip_writes = [item for item in section if item[0] == "SPIW" and 0x062 <= int(item[3][0], 16) <= 0x069]
    final_taps = {int(item[3][0], 16) - 0x010: int(item[3][1], 16) for item in delay_writes}
    final_slips = {int(item[3][0], 16) - 0x062: slip_value(int(item[3][1], 16)) for item in slip_writes}
    if second is not None:
        moved = [int(item[3][1], 16) for item in delay_writes if int(item[3][0], 16) == 0x018 and item[1] < again_from]
        if not moved or moved[-1] != second:
            result.fail(f"{label}: LANE_DELAY8 was {moved[-1] if moved else None} for pass 2 again, the "
                        f"procedure's second tap {second}")
    for lane in range(9):
        want = frame_tap if lane == 8 else taps[lane]
        if lane not in failed and final_taps.get(lane) != want:
            result.fail(f"{label}: LANE_DELAY{lane} left at {final_taps.get(lane)}, chosen {want}")
    for lane in range(8):
        if lane not in failed and final_slips.get(lane) != slips[lane]:
            result.fail(f"{label}: LANE_SLIP{lane} left at {final_slips.get(lane)}, chosen {slips[lane]}")

    # Against the eyes that the testbench made
    if failed != sorted(sweep["failed"]):
        result.fail(f"{label}: lanes {failed} failed, {sorted(sweep['failed'])} expected to")
    frame_bits = None if frame_tap is None else link.lane_offset(board[8], frame_tap, UNIT_PS, TAP_PS)[0]
    for lane in range(9):
        eyes = truth(board[lane], jitter, first, last)
        check_counts(label, lane, eyes, {tap: self_counts[tap][lane] for tap in self_counts}, jitter,
                     lane in sweep["dead"], result)
        if lane in failed:
            continue
        tap = frame_tap if lane == 8 else taps[lane]
        widest = max(eye["width"] for eye in eyes)
        near = min(eyes, key=lambda eye: abs(eye["centre"] - tap))
        off = tap - near["centre"]
        if abs(off) > CENTRE_TAPS or near["width"] < widest - 2:
            result.fail(f"{label}: lane {lane} at tap {tap}, {off:+.2f} taps from the eye at "
                        f"{near['centre']:.2f} (run of {near['width']} taps, widest {widest})")
            continue
        result.note(f"{label}: lane {lane} at tap {tap}, {off:+.2f} taps from its eye's centre")
        if lane == 8:
            continue
        bits = link.lane_offset(board[lane], tap, UNIT_PS, TAP_PS)[0]
        right = bits - frame_bits
        if slips[lane] != right:
            result.fail(f"{label}: lane {lane} is {right} bits late against the frame lane, slip "
                        f"{slips[lane]} chosen")
        wrong = [k for k in range(-4, 4) if k != right and cross_counts[kept][k][lane] == 0]
        if wrong:
            result.fail(f"{label}: lane {lane} reads no cross-check error at the wrong slips {wrong}")


def check_counts(label, lane, eyes, counts, jitter, dead, result):
    """Zero self-check errors deep inside an eye and some well outside every
    eye, or errors at every tap for a dead lane."""
    half = UNIT_PS / 2 - jitter
    for tap, value in sorted(counts.items()):
        if dead:
            if value == 0:
                result.fail(f"{label}: lane {lane} is dead, yet tap {tap} reads no self-check error")
            continue
        distance = min(abs(tap - eye["centre"]) * TAP_PS for eye in eyes) if eyes else float("inf")
        if distance <= half - DEEP_TAPS * TAP_PS and value:
            result.fail(f"{label}: lane {lane} tap {tap}, {distance / TAP_PS:.1f} taps from an eye centre, "
                        f"reads {value} self-check errors")
        elif distance >= half + DEEP_TAPS * TAP_PS and not value:
            result.fail(f"{label}: lane {lane} tap {tap}, {distance / TAP_PS:.1f} taps from every eye centre, "
                        f"reads no self-check error")


# DWELLS
def dwell_words(events, dwell, reads, offset):
    """Words from the clearing write's last edge to the edge after which the
    burst read samples word `offset`: the last command edge, or the last edge
    of the word before. The counts go on counting while the burst runs."""
    first = reads[f"{dwell['tag']}_0"][0][1]
    clears = [time for kind, time, _, rest in events if kind == "SPIW" and int(rest[0], 16) == TRAINING_CLEAR
              and time < first]
    if not clears:
        raise top.CheckError(f"{dwell['tag']}: no TRAINING_CLEAR before the read")
    period = 320000
    command_edge = first - 32 * period - period // 2
    return (command_edge + 32 * offset * period - clears[-1]) / WORD_PS


def check_dwell(events, reads, dwell, result):
    tag = dwell["tag"]
    values = {}
    for name, offset in COUNT_OFFSETS.items():
        got = reads.get(f"{tag}_{offset}")
        if not got:
            result.fail(f"{tag}: {name} was not read")
            return
        values[name] = got[-1][0]
    status = values["status"]
    if bool(status & VOID) != bool(dwell["void"]) or bool(status & CHECKING) != bool(dwell["checking"]):
        result.fail(f"{tag}: TRAINING_STATUS 0x{status:x}, expected VOID {dwell['void']} and CHECKING "
                    f"{dwell['checking']}")
    for name in COUNT_OFFSETS:
        if name == "status":
            continue
        value = values[name]
        words = dwell_words(events, dwell, reads, COUNT_OFFSETS[name])
        want = dwell["expect"].get(name, 0 if dwell["zero_others"] else None)
        if want is None:
            continue
        if want == "dwell":
            low, high = int(words) - DWELL_BELOW, int(words) + DWELL_ABOVE
            if not low <= value <= min(high, SATURATED):
                result.fail(f"{tag}: {name} reads {value}, expected {low} to {high} for a lane in error "
                            f"in every word of the dwell")
            else:
                result.note(f"{tag}: {name} {value} for {words:.1f} words of dwell")
        elif want == "nonzero":
            if not value:
                result.fail(f"{tag}: {name} reads 0")
        elif value != want:
            result.fail(f"{tag}: {name} reads {value}, expected {want}")


# FIRST ACCESS AFTER AN RX RESET
def check_first_accesses(events, reads, accesses, result):
    releases = np.array([time for kind, time, _, _ in events if kind == "RXRELEASE"], np.int64)
    strobes = []
    for kind, time, _, rest in events:
        if kind == "RXSTROBE" and len(releases):
            nearest = releases[np.argmin(np.abs(releases - time))]
            strobes.append((time, int(round((time - nearest) / CFG_PS)), rest[0], int(rest[1], 16)))
    stops = {word: time for kind, time, word, rest in events if kind == "LINKSTOP"}
    slips = [(time, int(rest[0], 16)) for kind, time, _, rest in events if kind == "RXSLIP"]
    trained = [(time, rest[0]) for kind, time, _, rest in events if kind == "RXTRAINING"]
    for access in accesses:
        label = f"{access['tag']} ({access['kind']} 0x{access['address']:03x})"
        stop = stops.get(access["stop_word"])
        if stop is None:
            result.fail(f"{label}: the link did not stop at word {access['stop_word']}")
            continue
        later = sorted(time for time in stops.values() if time > stop)
        until = later[0] if later else float("inf")
        mine = [item for item in strobes if stop < item[0] < until
                and item[3] == access["address"] and item[2] == access["kind"]]
        if not mine:
            result.fail(f"{label}: no bus strobe of the held access")
            continue
        when, cycle = mine[0][0], mine[0][1]
        if cycle != access["offset"]:
            result.fail(f"{label}: bus strobe in cycle {cycle} after the rx release, planned {access['offset']}")
        else:
            result.note(f"{label}: bus strobe in cycle {cycle} after the rx release")

        address, value = access["address"], access["value"]
        back = reads.get(access["tag"] + "_back")
        seen = back[-1][1] if back else when + 2 * 10 ** 7
        if access["kind"] == "write" and LANE_SLIP <= address < LANE_SLIP + 8:
            lane = address - LANE_SLIP
            if not back or back[-1][0] != value & 7:
                result.fail(f"{label}: LANE_SLIP{lane} reads back {back[-1][0] if back else None}, written {value}")
            held = [copy for time, copy in slips if time <= seen]
            if not held or (held[-1] >> (3 * lane)) & 7 != value & 7:
                result.fail(f"{label}: rx holds slip {None if not held else (held[-1] >> (3 * lane)) & 7} for "
                            f"lane {lane} after the write of {value & 7}")
        elif access["kind"] == "write" and address == LINK_CONTROL:
            if not back or back[-1][0] & 1 != value & 1:
                result.fail(f"{label}: LINK_CONTROL reads back {back[-1][0] if back else None}, written {value}")
            level = [state for time, state in trained if time <= seen]
            if (level[-1] if level else "0") != str(value & 1):
                result.fail(f"{label}: rx's TRAINING is {level[-1] if level else None} after the write of "
                            f"{value & 1}")
        expect = access.get("expect")
        if access["kind"] == "read" and expect is not None:
            got = reads.get(access["tag"])
            if not got:
                result.fail(f"{label}: not read")
                continue
            got = got[-1][0]
            if "same_as" in expect:
                before = reads.get(expect["same_as"])
                want = before[-1][0] if before else None
            else:
                want = int(expect["value"], 0)
            mask = int(expect.get("mask", "0xFFFFFFFF"), 0)
            if want is None or got & mask != want & mask:
                result.fail(f"{label}: reads 0x{got:08x}, expected "
                            f"{'an earlier read that was not made' if want is None else hex(want & mask)} "
                            f"under mask 0x{mask:x}")
