from model import duc as model_duc

import check_power

# Input sample n of an acquisition's CFR enters it D_cfr + 6 tx cycles before
# DAC sample n of trim 0 reaches the pins: the trim line's read takes 3 and the
# tap to the pins 3 (check_power.TAP_TO_PINS). A peak is offered lambda cycles
# after its sample entered, its count pulse follows a cycle later, and the
# snapshot taken in cycle t + 20 of a window whose last tap sample is in cycle
# t holds the pulses up to t + 19.
TRIM_LINE_CYCLES = 3
ENTRY_TO_PINS = model_duc.CFR_PARAMETERS.delay + TRIM_LINE_CYCLES + check_power.TAP_TO_PINS
COUNT_PULSE = model_duc.CFR_PARAMETERS.offer_latency + 1
SNAPSHOT_LAST = check_power.REPORT_CYCLES - 1


def model_counts(compared, releases, end):
    """Peaks and drops of each antenna up to the snapshot of the window ending
    in tap cycle `end`, counted from the last tx release before it."""
    since = max([release for release in releases if release <= end], default=None)
    counts = [0, 0, 0, 0]               # PEAKS_A, DROPS_A, PEAKS_B, DROPS_B
    for acquisition, outcome in compared:
        if since is not None and outcome["anchor_edge"] < since:
            continue
        for antenna, result in enumerate(acquisition.cfr):
            if result is None:
                continue
            for slot, samples in enumerate((result.allocated[:, 0], result.dropped)):
                pulses = outcome["c0"] + samples - ENTRY_TO_PINS + COUNT_PULSE
                counts[2 * antenna + slot] += int((pulses <= end + SNAPSHOT_LAST).sum())
    return counts


def check_snapshots(power_run, result):
    """Every CFR count snapshot that reaches cfg carries the number of a meter
    window that tx reported before it, each window once."""
    if power_run is None or power_run.meter is None:
        return
    reported = {}
    for _, _, rest in check_power.probe_lines(power_run.events, "POWERWINDOW"):
        end = int(rest[0])
        if check_power.cycle_time(power_run.grid, end) > power_run.release_time:
            reported.setdefault(int(rest[1], 16), []).append(end)
    used = set()
    arrived = 0
    for time, _, rest in check_power.probe_lines(power_run.events, "CFRSNAPSHOT"):
        if time <= power_run.release_time:
            continue
        arrived += 1
        sequence = int(rest[0], 16)
        ends = [end for end in reported.get(sequence, []) if end not in used
                and check_power.cycle_time(power_run.grid, end + 1) <= time]
        if not ends:
            result.fail(f"CFR count snapshot of window {sequence} reached cfg at {time} ps with no window of that "
                        f"number before it at the probe")
            continue
        used.add(ends[-1])
    windows = sum(len(ends) for ends in reported.values())
    if windows > 2 and not arrived:
        result.fail(f"no CFR count snapshot reached cfg, though the probe reported {windows} meter windows")
    else:
        result.note(f"{arrived} CFR count snapshots reached cfg, {len(used)} of them of a window that the probe "
                    f"reported")


def check(plan, compared, power_run, reads, result):
    """The CFR counts read over SPI against the model, at the meter window
    whose sequence number they carry."""
    requests = plan["checks"].get("cfr", {}).get("counts", [])
    if not requests:
        return
    if power_run is None or power_run.meter is None:
        result.fail("CFR counts were read, but no meter model places their windows")
        return
    windows = power_run.meter.windows
    releases = [reset.release for reset in power_run.reset_list]
    names = ("CFR_PEAKS_A", "CFR_DROPS_A", "CFR_PEAKS_B", "CFR_DROPS_B")
    for request in requests:
        tag = request["tag"]
        words = [reads.get(f"{tag}_{offset}") for offset in range(5)]
        if not all(words):
            result.fail(f"CFR count read {tag} did not happen")
            continue
        values = [word[-1][0] for word in words]
        sequence = values[0] & 0xFFFF
        matches = [k for k in range(len(windows)) if int(windows.sequence[k]) == sequence]
        if not matches:
            result.fail(f"CFR count read {tag}: sequence {sequence} is no meter window of the model")
            continue
        end = int(windows.end[matches[-1]])
        want = model_counts(compared, releases, end)
        wrong = [f"{name} {got}, model {model}" for name, got, model in zip(names, values[1:], want)
                 if got != model]
        if wrong:
            result.fail(f"CFR count read {tag} (window {sequence}, ending at tx cycle {end}): {'; '.join(wrong)}")
        else:
            result.note(f"CFR count read {tag} (window {sequence}): peaks A {want[0]}, drops A {want[1]}, "
                        f"peaks B {want[2]}, drops B {want[3]}, as the model counts")
        if want[0] + want[2] < request["min_peaks"]:
            result.fail(f"CFR count read {tag}: {want[0] + want[2]} peaks in the model, fewer than the "
                        f"{request['min_peaks']} the scenario asks for")
