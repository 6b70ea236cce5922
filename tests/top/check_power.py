import numpy as np

import check_top as top
from model import power

TX_PS = 8136
CFG_PS = 40002

# The formatter, output and ODDRX2F system-clock registers take a tap sample
# of tx cycle t to the DAC pins in cycle t + 3, as the RTL column of the
# specification's trip bound table gives it
TAP_TO_PINS = power.TAP_TO_PINS

# Determinism bounds of the specification, in ps from the 32nd rising spi_sclk
# edge of the write to the start of the take's tx cycle, each plus one
# protection window at the top
SETTINGS_BOUND = (190000, 570000)

# A set whose register changes less than one request period after a tx
# release, or before it, waits for the transfer that the reset held, so its
# bound counts from the release and grows by that period
RESET_REQUEST_PS = 320000
CLEAR_BOUND = (140000, 240000)
SNAPSHOT_BOUND = 500000

# tx sends a window's snapshot in cycle t + 20 of its last tap sample t. A tx
# reset held from that cycle drops it, and one held up to 0.16 us later may.
REPORT_CYCLES = 20
REPORT_RESET_PS = 160000

SETTINGS_REGISTERS = (power.POWER_WINDOW, power.OVERPOWER_WINDOW, power.OVERPOWER_LEVEL, power.OVERPOWER_COUNT)
POWER_READINGS = range(power.POWER_SEQUENCE, power.POWER_TAKEN + 1)
TRIP_MEAN_A, TRIP_MEAN_B = 0x095, 0x096

# Testbench allowances, not figures of the specification. cfg takes a trip
# request through two flops and sets its trip flop, and the txenable and irq_n
# flops follow one cycle later, so 6 cfg cycles cover the pins after the tx
# decision.
TRIP_PINS_CFG = 6

# The readings copy the snapshot while spi_cs_n reads high through its
# synchronizer and one flop more, so they can change up to the fourth cfg edge
# after spi_cs_n falls (interface specification, Power and protection
# registers).
CS_FALL_CFG = 4

# A clear that takes effect up to this long after a trip decision may meet
# the request in cfg. A write takes effect at most 5 cfg cycles after its edge.
REQUEST_MARGIN_PS = 300000
WRITE_CFG = 5

# Window ends this close to the end of the log may not yet have reached the probe
PROBE_PIPELINE = 32


def cycle_times(grid, cycles):
    """Time of the rising tx edge that starts each cycle."""
    cycles = np.asarray(cycles, np.int64)
    k = np.maximum(np.searchsorted(grid.count, cycles, side="right") - 1, 0)
    return grid.time[k] + (cycles - grid.count[k]) * grid.period[k]


def cycle_time(grid, cycle):
    return int(cycle_times(grid, [cycle])[0])


def hex_value(text):
    return -1 if "x" in text or "z" in text else int(text, 16)


# TAP
class Tap:
    """Tap samples of both antennas per tx cycle, from cycle `first`."""

    def __init__(self, directory, grid, start_time):
        path = directory / "tap.log"
        rows = [line.split() for line in path.read_text().splitlines()]
        if not rows or any(len(row) != 3 for row in rows):
            raise top.CheckError("tap.log is empty or holds an unparsed line")
        cycles = np.array([int(row[0]) for row in rows], np.int64)
        if len(cycles) > 1 and not np.all(np.diff(cycles) == 1):
            bad = int(np.flatnonzero(np.diff(cycles) != 1)[0])
            raise top.CheckError(f"tap.log skips from cycle {cycles[bad]} to {cycles[bad + 1]}")
        words = np.array([[hex_value(row[1]), hex_value(row[2])] for row in rows], np.int64).T
        keep = cycle_times(grid, cycles) > start_time
        if not keep.any():
            raise top.CheckError("no tap sample after the last board reset")
        cycles, words = cycles[keep], words[:, keep]
        self.first = int(cycles[0])
        self.last = int(cycles[-1])
        self.unknown = words < 0
        words = np.where(self.unknown, 0, words)
        i = (words >> 16) & 0xFFFF
        q = words & 0xFFFF
        self.i = np.where(i >= 0x8000, i - 0x10000, i)
        self.q = np.where(q >= 0x8000, q - 0x10000, q)

    def at_pins(self):
        """The tap as the model comparison takes the DAC stream, in pin cycles."""
        present = np.ones(self.i.shape, bool)
        return top.Capture.from_samples(self.first + TAP_TO_PINS, self.i.copy(), self.q.copy(), present,
                                        self.unknown.copy())


# PROBES
def probe_lines(events, kind):
    return [(time, word, rest) for name, time, word, rest in events if name == kind]


def levels(events, kind):
    """(cycle, level) of a probe logged at its changes."""
    return [(int(rest[0]), rest[1]) for _, _, rest in probe_lines(events, kind)]


class Power:
    """The tap, the tx probes and the model of the meter and protection for one run."""

    def __init__(self, directory, plan, events, result):
        self.plan = plan
        self.events = events
        self.result = result
        self.grid = top.TxGrid(events)
        self.release_time = max([time for kind, time, _, _ in events if kind == "RELEASE"], default=0)
        self.tap = Tap(directory, self.grid, self.release_time) if (directory / "tap.log").exists() else None
        self.probed = any(kind == "POWERPROBE" for kind, _, _, _ in events)
        self.meter = None
        self.take_delays = []
        self.clear_delays = []
        self.snapshots = []
        self.trips = []
        self.spans = []             # (decision cycle, opening cycle or None) of every trip
        if self.tap is None:
            if any(kind == "WINDOW" for kind, _, _, _ in events):
                raise top.CheckError("the RTL run wrote no tap.log")
            result.note("no tap probe in this design under test: the DAC stream is compared with the model, "
                        "and the gate, the meter and the protection are not checked")
            return
        if not self.probed:
            result.fail("the testbench has no probe of the tx power unit in this build")
            return
        self.run_model()

    def end_time(self):
        return cycle_time(self.grid, self.tap.last)

    # MODEL RUN
    def resets(self):
        """Every tx release in the tap stream, with the cycle from which tx was held."""
        changes = levels(self.events, "TXRESET")
        held = None
        level = "1"
        for cycle, value in changes:
            if cycle <= self.tap.first:
                level = value
        if level == "1":
            held = self.tap.first
        board_resets = [time for kind, time, _, _ in self.events if kind == "RESET"]
        resets = []
        previous = None
        for cycle, value in changes:
            if cycle <= self.tap.first or cycle > self.tap.last:
                continue
            if value == "1" and held is None:
                held = cycle
            elif value == "0" and held is not None:
                start_time = cycle_time(self.grid, held)
                board = previous is None or any(previous <= time <= start_time + TX_PS for time in board_resets)
                resets.append(power.Reset(cycle, start=held, board=board))
                previous = cycle_time(self.grid, cycle)
                held = None
        if held is not None:
            self.held_at_end = held
        else:
            self.held_at_end = None
        if not resets:
            raise top.CheckError("tx never left reset in the tap stream")
        return resets

    def takes(self):
        takes = []
        for _, _, rest in probe_lines(self.events, "POWERTAKE"):
            cycle = int(rest[0])
            if not self.tap.first <= cycle <= self.tap.last:
                continue
            k, q, level, count = int(rest[1]), int(rest[2]), int(rest[3], 16), int(rest[4])
            settings = power.Settings(k=k, q=q, level=level, count=count) if rest[5] == "1" else None
            takes.append(power.Take(cycle, settings=settings, opening=rest[6] == "1"))
        return takes

    def clears(self):
        return [int(self.grid.last_edge_at_or_before(time)) for time, _, rest in probe_lines(self.events, "BUSWRITE")
                if int(rest[0], 16) == power.OVERPOWER_CLEAR and int(rest[1], 16) & 1
                and time > self.release_time]

    def run_model(self):
        tap = self.tap
        if tap.unknown.any():
            cycle = int(np.flatnonzero(tap.unknown.any(axis=0))[0]) + tap.first
            raise top.CheckError(f"unknown tap sample at tx cycle {cycle}")
        self.reset_list = self.resets()
        first_release = self.reset_list[0].held_from
        low = first_release - tap.first
        self.first = first_release
        try:
            self.meter = power.run(first_release, tap.i[:, low:], tap.q[:, low:], self.reset_list,
                                   self.takes(), self.clears())
        except ValueError as error:
            raise top.CheckError(f"power model: {error}")
        for error in self.meter.errors:
            self.result.fail(f"power model: {error}")
        openings = [take.cycle for take in self.meter.takes if take.opening]
        for trip in self.meter.trips:
            later = [cycle for cycle in openings if cycle > trip.decision]
            self.spans.append((trip.decision, later[0] if later else None))
        self.trips = self.meter.trips

    # LINK PATH
    def tripped(self, cycle):
        """True while tx holds a trip, from its decision to the opening."""
        return any(start <= cycle and (stop is None or cycle < stop) for start, stop in self.spans)

    def resyncs(self, sent_time):
        """("tx", received word) of the resync that each opening after a trip requests."""
        words = []
        for _, stop in self.spans:
            if stop is not None:
                words.append(("tx", int(np.searchsorted(sent_time, cycle_time(self.grid, stop)))))
        return words

    def prepare_acquisition(self, acquisition, c0, anchor_edge):
        """The trip's mute on the acquisition whose DAC sample 0 is at pin cycle
        c0, and none of its output when tx anchored it during a trip."""
        if self.meter is None:
            return
        if self.tripped(anchor_edge):
            acquisition.dac_i = np.zeros_like(acquisition.dac_i)
            acquisition.dac_q = np.zeros_like(acquisition.dac_q)
            acquisition.state = np.full(len(acquisition.state), top.model_duc.MUTED, np.uint8)
            acquisition.mute_window = (0, 0)
            acquisition.during_trip = True
            self.cut_at_opening(acquisition, c0, anchor_edge)
            return
        for trip in self.trips:
            first, _ = power.link_mute(trip)
            if c0 - TAP_TO_PINS <= first < c0 - TAP_TO_PINS + len(acquisition.state):
                power.mute_acquisition(acquisition, c0 - TAP_TO_PINS, trip)
                acquisition.tripped = True
                self.cut_at_opening(acquisition, c0, trip.decision)
                break

    def cut_at_opening(self, acquisition, c0, cycle):
        """The muted samples end at the opening that ends the trip, after which
        the link path's output belongs to the restart. An acquisition that the
        model anchors while tx is held in reset reaches past it otherwise."""
        stops = [stop for start, stop in self.spans if stop is not None and start <= cycle < stop]
        if not stops:
            return
        end = max(stops[0] + TAP_TO_PINS - c0, 0)
        if end < len(acquisition.state):
            acquisition.dac_i = acquisition.dac_i[:, :end]
            acquisition.dac_q = acquisition.dac_q[:, :end]
            acquisition.state = acquisition.state[:end]

    def search_limit(self, anchor_edge, latency):
        """DAC samples from the anchor edge that the latency search may use: those
        before the earliest trip mute at any latency it tries."""
        firsts = [power.link_mute(trip)[0] for trip in self.trips]
        later = [first + TAP_TO_PINS - anchor_edge - latency - top.SEARCH_ABOVE for first in firsts
                 if first + TAP_TO_PINS > anchor_edge]
        return min(later, default=None)

    def mark_faults(self, plan):
        """A fault while tx holds a trip meets a link path that the trip has already muted."""
        for fault in plan["checks"]["faults"]:
            if "time" in fault and self.tripped(int(self.grid.last_edge_at_or_before(fault["time"]))):
                fault["during_trip"] = True

    def mutes(self, compared, stream, up):
        """MUTES as the specification counts them with trips: one for a link path
        that a trip mutes, none for an acquisition that tx never ran."""
        prepared = up.stream_with_resets(stream)
        adjustment = 0
        for acquisition, outcome in compared:
            counted = top.model_duc.Upconverter._mutes(prepared, acquisition)
            if getattr(acquisition, "during_trip", False):
                adjustment -= counted
            elif getattr(acquisition, "tripped", False):
                adjustment += 1 - counted
        return adjustment


# CHECKS
def check(directory, plan, power_run, result):
    if power_run is None or power_run.meter is None:
        return
    check_gate(power_run, result)
    check_windows(power_run, result)
    check_trips(power_run, result)
    check_pins(directory, power_run, result)
    check_snapshots(power_run, result)
    check_reads(power_run, result)
    check_settings_bounds(power_run, result)
    check_clear_bounds(power_run, result)
    check_trip_pins(power_run, result)
    check_expectations(power_run, plan, result)
    check_first_accesses(power_run, plan, result)
    check_trip_records(power_run, plan, result)
    check_snapshot_resets(power_run, plan, result)


def check_gate(power_run, result):
    meter, tap = power_run.meter, power_run.tap
    gate = np.zeros(len(meter.gate), bool)
    changes = levels(power_run.events, "GATE")
    value = False
    position = 0
    for cycle, level in changes + [(tap.last + 1, None)]:
        index = min(max(cycle - meter.first, 0), len(gate))
        gate[position:index] = value
        position = max(position, index)
        value = level == "1"
    differs = np.flatnonzero(gate != meter.gate)
    if len(differs):
        cycle = int(differs[0]) + meter.first
        result.fail(f"gate at tx cycle {cycle} is {'open' if gate[differs[0]] else 'closed'} at the probe, "
                    f"{'open' if meter.gate[differs[0]] else 'closed'} in the model "
                    f"({len(differs)} cycles differ)")
    spans = meter.closed_spans()
    result.note(f"gate closed in {len(spans)} spans, model and probe agree"
                if not len(differs) else f"gate closed in {len(spans)} spans in the model")


def check_windows(power_run, result):
    meter = power_run.meter
    windows = meter.windows
    probes = {}
    for _, _, rest in probe_lines(power_run.events, "POWERWINDOW"):
        values = [int(rest[0])] + [int(text, 16) for text in rest[1:]]
        probes[values[0]] = values[1:]
    last = power_run.tap.last
    holds = [reset.held_from for reset in power_run.reset_list[1:]]
    matched = 0
    for index in range(len(windows)):
        end = int(windows.end[index])
        dropped = any(end < held <= end + REPORT_CYCLES for held in holds)
        want = [int(windows.sequence[index]), int(windows.mean[0, index]), int(windows.peak[0, index]),
                int(windows.mean[1, index]), int(windows.peak[1, index]),
                int(windows.settings_taken[index]), int(windows.opening_taken[index])]
        got = probes.pop(end, None)
        certain = bool(windows.certain[index]) and end <= last - PROBE_PIPELINE and not dropped
        if got is None:
            if certain:
                result.fail(f"meter window {want[0]} ending at tx cycle {end} was not reported")
            continue
        if got != want:
            names = ("sequence", "mean A", "peak A", "mean B", "peak B", "settings taken", "opening taken")
            wrong = [f"{name} 0x{have:x}, model 0x{model:x}" for name, have, model in zip(names, got, want)
                     if have != model]
            result.fail(f"meter window ending at tx cycle {end}: {'; '.join(wrong)}")
        matched += 1
    for end, got in sorted(probes.items()):
        if power_run.first <= end <= last:
            result.fail(f"the probe reports a meter window {got[0]} ending at tx cycle {end}, which the "
                        f"model does not have")
    power_run.probe_windows = matched
    result.note(f"{matched} meter windows bit-exact against the model")


def check_trips(power_run, result):
    probes = [(int(rest[0]), int(rest[1])) for _, _, rest in probe_lines(power_run.events, "POWERTRIP")
              if power_run.first <= int(rest[0]) <= power_run.tap.last]
    model = [(trip.decision, trip.cause) for trip in power_run.trips]
    if probes != model:
        result.fail(f"trip decisions (tx cycle, cause) at the probe {probes}, in the model {model}")
    for trip in power_run.trips:
        result.note(f"trip after the window ending at tx cycle {trip.cycle}, cause {trip.cause}, "
                    f"decision at {trip.decision}")


def check_pins(directory, power_run, result):
    """Each DAC sample is the tap sample TAP_TO_PINS cycles earlier, after the gate."""
    meter, tap = power_run.meter, power_run.tap
    pins = top.Capture(directory, power_run.grid, power_run.release_time)
    gated_i, gated_q = meter.gated(tap.i[:, meter.first - tap.first:], tap.q[:, meter.first - tap.first:])
    low = max(pins.first, meter.first + TAP_TO_PINS)
    high = min(pins.last, tap.last + TAP_TO_PINS)
    if high < low:
        result.fail("no DAC sample overlaps the tap stream")
        return
    cycles = np.arange(low, high + 1)
    expect_i = gated_i[:, cycles - TAP_TO_PINS - meter.first]
    expect_q = gated_q[:, cycles - TAP_TO_PINS - meter.first]
    seen_i = pins.i[:, cycles - pins.first]
    seen_q = pins.q[:, cycles - pins.first]
    present = pins.present[:, cycles - pins.first]
    equal = (seen_i == expect_i) & (seen_q == expect_q)

    # The formatter and the serializers are reset with tx, so the samples still
    # in that pipeline at a reset may be zero
    zero = (seen_i == 0) & (seen_q == 0)
    excused = np.zeros(len(cycles), bool)
    for reset in power_run.reset_list:
        excused |= (cycles >= reset.held_from) & (cycles < reset.held_from + TAP_TO_PINS)
    bad = np.argwhere(present & ~equal & ~(zero & excused[np.newaxis, :]))
    if len(bad):
        antenna, index = bad[np.argsort(bad[:, 1], kind="stable")][0]
        cycle = int(cycles[index])
        result.fail(f"DAC {'AB'[antenna]} sends ({seen_i[antenna, index]}, {seen_q[antenna, index]}) at tx cycle "
                    f"{cycle}, the gated tap of cycle {cycle - TAP_TO_PINS} is ({expect_i[antenna, index]}, "
                    f"{expect_q[antenna, index]}); {len(bad)} samples differ")
    else:
        result.note(f"DAC samples of tx cycles {low} to {high} equal the gated tap {TAP_TO_PINS} cycles earlier")

    # Trip at the pins: zero from the RTL's cycle, 13 after the tripping
    # window, up to the opening, and the sample before it the ungated tap
    for trip, (_, stop) in zip(power_run.trips, power_run.spans):
        first = trip.pins
        if first - trip.cycle > power.TRIP_BOUND:
            result.fail(f"the model puts the first zero at the pins {first - trip.cycle} tx cycles after the "
                        f"tripping window, beyond the bound of {power.TRIP_BOUND}")
        last = high if stop is None else min(high, stop + TAP_TO_PINS - 1)
        span = (cycles >= first) & (cycles <= last)
        loud = np.flatnonzero(span & (present & ~zero).any(axis=0))
        if loud.size:
            result.fail(f"DAC output not zero at tx cycle {int(cycles[loud[0]])}, after the first zero at the "
                        f"pins in {first} of the window that ended at {trip.cycle}")
        elif first > last:
            result.fail(f"no DAC sample from the first zero at the pins in tx cycle {first} after the trip at "
                        f"{trip.cycle}")
        else:
            result.note(f"both DACs zero from tx cycle {first} to {last} after the trip at {trip.cycle}")
        before = first - 1
        if low <= before <= high:
            source = before - TAP_TO_PINS - tap.first
            seen = (pins.i[:, before - pins.first], pins.q[:, before - pins.first])
            wanted = (tap.i[:, source], tap.q[:, source])
            if not (pins.present[:, before - pins.first].all() and np.array_equal(seen[0], wanted[0])
                    and np.array_equal(seen[1], wanted[1])):
                result.fail(f"DAC samples at tx cycle {before}, the cycle before the first zero after the trip "
                            f"at {trip.cycle}, are not the ungated tap of cycle {before - TAP_TO_PINS}")
            elif not (np.any(wanted[0]) or np.any(wanted[1])):
                result.note(f"the tap of cycle {before - TAP_TO_PINS} is zero, so the DACs cannot show that the "
                            f"gate was still open then")


def check_snapshots(power_run, result):
    snapshots = []
    for time, _, rest in probe_lines(power_run.events, "SNAPSHOT"):
        snapshots.append((time, [int(text, 16) for text in rest]))
    windows = {}
    for _, _, rest in probe_lines(power_run.events, "POWERWINDOW"):
        windows.setdefault(int(rest[1], 16), []).append((int(rest[0]), [int(text, 16) for text in rest[1:]]))
    used = set()
    for time, words in snapshots:
        if time <= power_run.release_time:
            continue
        candidates = [(end, values) for end, values in windows.get(words[0], []) if end not in used
                      and cycle_time(power_run.grid, end + 1) <= time]
        if not candidates:
            result.fail(f"snapshot of window {words[0]} reached cfg at {time} ps with no window of that "
                        f"number before it at the probe")
            continue
        end, values = candidates[-1]
        used.add(end)
        taken = values[5] | values[6] << 16
        if values[:5] != words[:5] or taken != words[5]:
            result.fail(f"snapshot of window {words[0]} at {time} ps holds {[hex(word) for word in words]}, "
                        f"the probe {[hex(word) for word in values[:5]] + [hex(taken)]}")
        delay = time - cycle_time(power_run.grid, end + 1)
        if delay > SNAPSHOT_BOUND:
            result.fail(f"snapshot of window {words[0]} reached cfg {delay} ps after the window ended, "
                        f"bound {SNAPSHOT_BOUND} ps")
    holds = [cycle_time(power_run.grid, reset.held_from) for reset in power_run.reset_list[1:]]
    missing = [end for values in windows.values() for end, _ in values
               if end not in used and cycle_time(power_run.grid, end + 1) + SNAPSHOT_BOUND < power_run.end_time()
               and cycle_time(power_run.grid, end) > power_run.release_time
               and not any(0 <= held - cycle_time(power_run.grid, end + REPORT_CYCLES) <= REPORT_RESET_PS + CFG_PS
                           for held in holds)]
    if missing:
        result.fail(f"{len(missing)} meter windows never reached cfg as a snapshot, the first ending at tx "
                    f"cycle {min(missing)}")
    power_run.snapshots = [(time, words) for time, words in snapshots if time > power_run.release_time]



def read_transactions(power_run, addresses):
    """(address, value, tag) of the reads of `addresses` since the last board
    release, by the time of the spi_cs_n fall that started their transaction."""
    events = power_run.events
    edges = [(time, rest[0]) for time, _, rest in probe_lines(events, "CS")]
    falls = [time for time, level in edges if level == "0"]
    # A burst's words are logged with the address of its command, so each
    # word's address is counted from the start of its transaction
    words = {}
    for time, _, rest in probe_lines(events, "SPIR"):
        start = max([fall for fall in falls if fall < time], default=None)
        if start is None:
            raise top.CheckError(f"read at {time} ps has no spi_cs_n fall before it")
        words.setdefault(start, []).append((int(rest[0], 16), int(rest[1], 16), rest[2]))
    transactions = {}
    for start, items in words.items():
        base = items[0][0]
        for index, (address, value, tag) in enumerate(items):
            if len(items) > 1 and address == base:
                address = base + index
            if address in addresses and start > power_run.release_time:
                transactions.setdefault(start, []).append((address, value, tag))
    return transactions


def check_reads(power_run, result):
    """Every read of the power registers returns the snapshot that cfg held,
    and every word of one transaction comes from one window."""
    transactions = read_transactions(power_run, POWER_READINGS)

    # The readings follow the latest snapshot while spi_cs_n reads high, so a
    # transaction reads the latest one that reached cfg before the copy
    # stopped, a few cycles after spi_cs_n fell
    copies = [(power_run.release_time, [0] * 6)] + [(time + CFG_PS, words) for time, words in power_run.snapshots]
    copies.sort(key=lambda item: item[0])
    fields = {address: index for index, address in enumerate(POWER_READINGS)}
    for start, words in sorted(transactions.items()):
        settled = [values for time, values in copies if time <= start - CFG_PS]
        allowed = settled[-1:] + [values for time, values in copies
                                  if start - CFG_PS < time <= start + CS_FALL_CFG * CFG_PS]
        match = [values for values in allowed
                 if all(values[fields[address]] == value for address, value, _ in words)]
        tags = ", ".join(tag for _, _, tag in words)
        if not match:
            shown = ", ".join(f"0x{address:03x} 0x{value:08x}" for address, value, _ in words)
            result.fail(f"power register read ({tags}) at {start} ps gives {shown}, no snapshot that cfg held "
                        f"(windows {[values[0] for values in allowed]})")
        else:
            result.note(f"power register read ({tags}) at {start} ps gives window {match[0][0]}")
    power_run.read_transactions = transactions


def register_sets(power_run):
    """(edge time, settings after the write) of every settings write since the last board release."""
    held = {power.POWER_WINDOW: 16, power.OVERPOWER_WINDOW: 8, power.OVERPOWER_LEVEL: power.LEVEL_MASK,
            power.OVERPOWER_COUNT: 4}
    sets = [(power_run.release_time, power.RESET_SETTINGS, None)]
    for time, _, rest in probe_lines(power_run.events, "SPIW"):
        address = int(rest[0], 16)
        if address in SETTINGS_REGISTERS and time > power_run.release_time:
            held[address] = int(rest[1], 16)
            sets.append((time, power.Settings.from_registers(held[power.POWER_WINDOW],
                                                             held[power.OVERPOWER_WINDOW],
                                                             held[power.OVERPOWER_LEVEL],
                                                             held[power.OVERPOWER_COUNT]), address))
    return sets


def settings_at(sets, time):
    current = sets[0][1]
    for edge, settings, _ in sets:
        if edge <= time:
            current = settings
    return current


def in_force(power_run, time):
    """tx's settings at `time`, from the reported takes."""
    current = power.RESET_SETTINGS
    for take in power_run.meter.takes:
        if cycle_time(power_run.grid, take.cycle) <= time:
            current = take.settings
    return current


def held_in_reset(power_run, start, stop):
    for reset in power_run.reset_list[1:]:
        if cycle_time(power_run.grid, reset.held_from) <= stop and cycle_time(power_run.grid, reset.release) >= start:
            return True
    return power_run.held_at_end is not None and cycle_time(power_run.grid, power_run.held_at_end) <= stop


def window_ps(settings):
    return (1 << settings.q) * TX_PS


def reset_start(power_run, change, stop):
    """The tx release from which a settings bound counts, if one held the transfer."""
    releases = [cycle_time(power_run.grid, reset.release) for reset in power_run.reset_list[1:]]
    held = [time for time in releases if change - RESET_REQUEST_PS < time <= stop]
    return max(held) if held else None


def check_settings_bounds(power_run, result):
    sets = register_sets(power_run)
    end = power_run.end_time()
    checked = 0

    # Each settings take carries a set that cfg held between the bounds before it
    previous = power.RESET_SETTINGS
    for take in power_run.meter.takes:
        if not take.settings_take:
            previous = take.settings
            continue
        time = cycle_time(power_run.grid, take.cycle)
        upper = SETTINGS_BOUND[1] + window_ps(previous)
        if reset_start(power_run, time - upper - RESET_REQUEST_PS, time) is not None:
            upper += RESET_REQUEST_PS
        edges = [edge for edge, _, _ in sets if time - upper < edge <= time - SETTINGS_BOUND[0]]
        held = {settings_at(sets, moment) for moment in [time - upper] + edges}
        if take.settings not in held:
            result.fail(f"settings take at tx cycle {take.cycle} ({time} ps) takes {take.settings}, which cfg did "
                        f"not hold from {upper} ps to {SETTINGS_BOUND[0]} ps before it")
        previous = take.settings

    # Each write is taken, or overtaken by a later one, by its upper bound
    for index, (edge, settings, address) in enumerate(sets):
        if address is None:
            continue
        before = in_force(power_run, edge)
        upper = edge + SETTINGS_BOUND[1] + window_ps(before)
        release = reset_start(power_run, edge + WRITE_CFG * CFG_PS, upper)
        if release is not None:
            upper = max(edge, release) + SETTINGS_BOUND[1] + RESET_REQUEST_PS + window_ps(before)
        if upper > end:
            result.note(f"settings write of 0x{address:03x} at {edge} ps: the run ends before its bound")
            continue
        if held_in_reset(power_run, edge + WRITE_CFG * CFG_PS, upper):
            result.note(f"settings write of 0x{address:03x} at {edge} ps: tx is held in reset after the register "
                        f"changes and within its bound, not checked")
            continue
        later = [item[1] for item in sets[index:] if item[0] <= upper - SETTINGS_BOUND[0]]
        taken = in_force(power_run, upper)
        if taken not in later:
            result.fail(f"settings write of 0x{address:03x} at {edge} ps: tx holds {taken} "
                        f"{SETTINGS_BOUND[1] + window_ps(before)} ps after the edge, not {settings}")
            continue
        takes = [take for take in power_run.meter.takes if take.settings_take and take.settings == settings
                 and edge < cycle_time(power_run.grid, take.cycle) <= upper]
        if takes:
            delay = cycle_time(power_run.grid, takes[0].cycle) - edge
            result.note(f"settings write of 0x{address:03x} at {edge} ps taken at tx cycle {takes[0].cycle}, "
                        f"{delay} ps after the edge")
            power_run.take_delays.append((edge, takes[0].cycle, delay))
        checked += 1
    result.note(f"{checked} settings writes within the specification's bounds")


def trip_held(power_run, time):
    """The trip that cfg holds at `time`: decided before it and not yet opened."""
    for start, stop in power_run.spans:
        if cycle_time(power_run.grid, start) < time and (stop is None or cycle_time(power_run.grid, stop) > time):
            return start
    return None


def check_clear_bounds(power_run, result):
    clears = [time for time, _, rest in probe_lines(power_run.events, "SPIW")
              if int(rest[0], 16) == power.OVERPOWER_CLEAR and int(rest[1], 16) & 1
              and time > power_run.release_time]
    openings = [take for take in power_run.meter.takes if take.opening]
    decisions = [cycle_time(power_run.grid, trip.decision) for trip in power_run.trips]
    end = power_run.end_time()
    for edge in clears:
        decision = trip_held(power_run, edge)
        if decision is None:
            result.note(f"clear at {edge} ps with no trip held")
            continue
        if any(edge - REQUEST_MARGIN_PS < time <= edge + WRITE_CFG * CFG_PS for time in decisions):
            result.note(f"clear at {edge} ps within {REQUEST_MARGIN_PS} ps after a trip decision, bound not checked")
            continue
        upper = edge + CLEAR_BOUND[1] + window_ps(in_force(power_run, edge))
        if upper > end or held_in_reset(power_run, edge + WRITE_CFG * CFG_PS, upper):
            result.note(f"clear at {edge} ps: tx is held in reset or the run ends within its bound, not checked")
            continue
        after = [take for take in openings if cycle_time(power_run.grid, take.cycle) > edge]
        if not after or cycle_time(power_run.grid, after[0].cycle) > upper:
            result.fail(f"clear at {edge} ps: no opening by {upper - edge} ps after the edge")
            continue
        delay = cycle_time(power_run.grid, after[0].cycle) - edge
        if delay < CLEAR_BOUND[0]:
            result.fail(f"clear at {edge} ps opened the gate at tx cycle {after[0].cycle}, {delay} ps after the "
                        f"edge, before the bound of {CLEAR_BOUND[0]} ps")
        else:
            result.note(f"clear at {edge} ps opened the gate at tx cycle {after[0].cycle}, {delay} ps after the edge")
            power_run.clear_delays.append((edge, after[0].cycle, delay))


def pin_level(edges, time):
    value = None
    for when, level in edges:
        if when > time:
            break
        value = level
    return value


def check_trip_pins(power_run, result):
    """txenable low while cfg holds a trip, and irq_n low for an unmasked cause."""
    events = power_run.events
    pins = {}
    for kind, time, word, rest in events:
        if kind == "PIN":
            pins.setdefault(rest[0], []).append((time, rest[1]))
    masks = [(time, int(rest[1], 16)) for time, _, rest in probe_lines(events, "SPIW") if int(rest[0], 16) == 0x005]
    for trip, (start, stop) in zip(power_run.trips, power_run.spans):
        decided = cycle_time(power_run.grid, trip.decision)
        low_from = decided + TRIP_PINS_CFG * CFG_PS
        clears = [time for time, _, rest in probe_lines(events, "BUSWRITE")
                  if int(rest[0], 16) == power.OVERPOWER_CLEAR and int(rest[1], 16) & 1 and time > decided]
        boards = [time for kind, time, _, _ in events if kind == "RESET" and time > decided]
        low_to = min(clears + boards + [power_run.end_time()])
        for name in ("dac_a_txenable", "dac_b_txenable"):
            edges = pins.get(name, [])
            high = [time for time, level in edges if low_from <= time < low_to and level != "0"]
            if pin_level(edges, low_from) != "0" or high:
                result.fail(f"{name} is not low from {low_from} ps to {low_to} ps during the trip decided at tx "
                            f"cycle {trip.decision}")
        mask = max([(time, value) for time, value in masks if time < decided], default=(0, 0))[1]
        if mask >> 9 & trip.cause:
            if pin_level(pins.get("irq_n", []), low_from) != "0":
                result.fail(f"irq_n is not low {TRIP_PINS_CFG} cfg cycles after the trip decided at tx cycle "
                            f"{trip.decision}, with IRQ_MASK 0x{mask:03x}")


# TX RESETS AGAINST THE WINDOW GRID
def spi_reads(events):
    """The last value read at each tag."""
    return {rest[2]: int(rest[1], 16) for _, _, rest in probe_lines(events, "SPIR")}


def check_snapshot_resets(power_run, plan, result):
    """Each tx reset that the testbench placed against the window grid lies in
    its arc, and the reads after it give the snapshot of the window before the
    reset, or of the one before that, whole."""
    expect = plan["checks"].get("power", {}).get("snapshot_resets")
    if not expect:
        return
    placed = probe_lines(power_run.events, "SNAPRESET")
    if len(placed) != len(expect["resets"]):
        result.fail(f"{len(placed)} tx resets were placed against the window grid, {len(expect['resets'])} planned")
    windows = power_run.meter.windows
    reads = spi_reads(power_run.events)
    resets = power_run.reset_list
    offsets = []
    for index, ((time, _, rest), planned) in enumerate(zip(placed, expect["resets"])):
        cycle = int(power_run.grid.last_edge_at_or_before(time))
        number = next((k for k, reset in enumerate(resets) if reset.held_from in (cycle, cycle + 1)), 0)
        since = resets[number - 1].release if number else None
        held = resets[number].held_from
        before = [k for k in range(len(windows)) if number and since <= int(windows.end[k]) < held]
        if not before:
            result.fail(f"tx reset {index} at {time} ps is no tx reset of the tap stream that follows a meter "
                        f"window of the model")
            continue
        last = before[-1]
        end = int(windows.end[last])
        sequence = int(windows.sequence[last])
        offset = (time - cycle_time(power_run.grid, end)) / TX_PS
        offsets.append((offset, resets[number].held_from - end))
        label = f"tx reset {index} at t + {offset:.2f} after window {sequence}"
        if int(rest[0]) != end:
            result.fail(f"{label}: the testbench placed it against the window ending at tx cycle {rest[0]}, "
                        f"the model's window ends at {end}")
        arc = int(rest[1])
        if not 0 <= arc < len(expect["arcs"]):
            result.fail(f"{label}: the testbench found no window in which it lands in an open arc")
        elif not expect["arcs"][arc][0] <= offset <= expect["arcs"][arc][1]:
            result.fail(f"{label}: outside its arc, t + {expect['arcs'][arc][0]} to t + {expect['arcs'][arc][1]}")

        # Snapshots of this grid that the reads may give
        whole = {}
        for k in before[-2:]:
            whole[int(windows.sequence[k])] = [int(windows.sequence[k]), int(windows.mean[0, k]),
                                               int(windows.peak[0, k]), int(windows.mean[1, k]),
                                               int(windows.peak[1, k]),
                                               int(windows.settings_taken[k]) | int(windows.opening_taken[k]) << 16]
        names = " or ".join(str(known) for known in sorted(whole))
        cfr = reads.get(planned["cfr"])
        words = [reads.get(f"{planned['power']}_{offset_word}") for offset_word in range(6)]
        if cfr is None or None in words:
            result.fail(f"{label}: the reads after the reset did not happen")
            continue
        if cfr & 0xFFFF not in whole:
            result.fail(f"{label}: CFR_SEQUENCE {cfr & 0xFFFF}, not {names}")
        shown = ", ".join(f"0x{word:x}" for word in words[1:])
        if words[0] & 0xFFFF == 0 and any(words[1:5]):
            result.fail(f"{label}: torn snapshot, POWER_SEQUENCE 0 with nonzero readings {shown}")
        elif whole.get(words[0] & 0xFFFF) != words:
            result.fail(f"{label}: POWER_SEQUENCE {words[0] & 0xFFFF} with readings {shown}, not window "
                        f"{names} whole")
        else:
            result.note(f"{label} (tx cycle {end}), held from t + {held - end}: POWER_SEQUENCE "
                        f"{words[0] & 0xFFFF} whole, CFR_SEQUENCE {cfr & 0xFFFF}")
    after_request = sum(1 for _, held in offsets if REPORT_CYCLES < held <= REPORT_CYCLES + 2)
    result.note(f"tx resets at t + {', '.join(f'{offset:.2f}' for offset, _ in sorted(offsets))}, {after_request} "
                f"of them held from the first or second cycle after the snapshot's request rises")


# SCENARIO EXPECTATIONS
def marks(events):
    return {rest[0]: time for time, _, rest in probe_lines(events, "MARK")}


def phase_bins(power_run, times):
    """Distinct eighths of a tx cycle at which cfg edges fall after the tx edge before them."""
    bins = set()
    for time in times:
        edge = cycle_time(power_run.grid, int(power_run.grid.last_edge_at_or_before(time)))
        bins.add((time - edge) * 8 // TX_PS)
    return bins


def check_expectations(power_run, plan, result):
    expect = plan["checks"].get("power")
    if not expect:
        return
    if power_run is None or power_run.meter is None:
        result.fail("the scenario expects power readings, and the run has no power model")
        return
    meter = power_run.meter
    events = power_run.events
    marked = marks(events)

    # Trips
    trips = expect.get("trips")
    if trips is not None:
        causes = [trip.cause for trip in power_run.trips]
        if len(causes) != trips["count"] or (trips.get("causes") is not None and causes != trips["causes"]):
            result.fail(f"{len(causes)} trips with causes {causes}, the scenario expects {trips['count']}"
                        + (f" with causes {trips['causes']}" if trips.get("causes") is not None else ""))
        else:
            result.note(f"{len(causes)} trips with causes {causes}, as the scenario expects")

    # Closed forms
    probes = {int(rest[0]): [int(text, 16) for text in rest[1:]]
              for _, _, rest in probe_lines(events, "POWERWINDOW")}
    for tone in expect.get("tones", []):
        start, end = marked.get(tone["start"]), marked.get(tone["end"])
        if start is None or end is None:
            result.fail(f"no mark {tone['start']} or {tone['end']} in the log")
            continue
        inside = [index for index in range(len(meter.windows))
                  if cycle_time(power_run.grid, int(meter.windows.end[index]) - (1 << int(meter.windows.k[index])) + 1)
                  >= start and cycle_time(power_run.grid, int(meter.windows.end[index]) + 1) <= end]
        if not inside:
            result.fail(f"no meter window lies between {tone['start']} and {tone['end']}")
            continue
        figures = []
        for item in tone["tones"]:
            antenna = item["antenna"]
            if "amplitude" in item:
                figure = power.tone_power(item["amplitude"])
            else:
                figure = power.slot_tone_power(tuple(item["sample"]), item["gain"], item["frequency"])
            figures.append(figure)
            readings = []
            for index in inside:
                got = probes.get(int(meter.windows.end[index]))
                reading = got[1 + 2 * antenna] if got else int(meter.windows.mean[antenna, index])
                readings.append(reading)
                if tone.get("k") is not None and int(meter.windows.k[index]) != tone["k"]:
                    result.fail(f"window {int(meter.windows.sequence[index])} has k = {int(meter.windows.k[index])}, "
                                f"the scenario measures at k = {tone['k']}")
            outside = [reading for reading in readings if not figure.contains(reading)]
            label = f"antenna {'AB'[antenna]} from {tone['start']}"
            if outside:
                result.fail(f"{label}: mean {outside[0]} outside the closed form {figure.value:.1f} "
                            f"({figure.low:.1f} to {figure.high:.1f}) in {len(outside)} of {len(readings)} windows")
            else:
                result.note(f"{label}: {len(readings)} window means {min(readings)} to {max(readings)} within the "
                            f"closed form {figure.value:.1f} ({figure.low:.1f} to {figure.high:.1f}, "
                            f"{figure.dbfs:.2f} dBFS)")
        if tone.get("distinct") and len(figures) == 2:
            if figures[0].low <= figures[1].high and figures[1].low <= figures[0].high:
                result.fail(f"the closed forms of the two antennas overlap from {tone['start']}")

    # Sequence number across many windows
    reads = {}
    for time, _, rest in probe_lines(events, "SPIR"):
        reads.setdefault(rest[2], []).append(int(rest[1], 16))
    for span in expect.get("spans", []):
        first, last = reads.get(span["first"]), reads.get(span["last"])
        if not first or not last:
            result.fail(f"POWER_SEQUENCE was not read at {span['first']} and {span['last']}")
            continue
        moved = (last[-1] - first[-1]) & 0xFFFF
        if moved < span["windows"]:
            result.fail(f"POWER_SEQUENCE moved by {moved} from {span['first']} to {span['last']}, "
                        f"at least {span['windows']} expected")
        else:
            result.note(f"POWER_SEQUENCE moved by {moved} windows from {span['first']} to {span['last']}")

    # Phases of the settings writes and the clears
    phases = expect.get("phases")
    if phases:
        writes = [time for time, _, rest in probe_lines(events, "BUSWRITE")
                  if int(rest[0], 16) in SETTINGS_REGISTERS and time > power_run.release_time]
        clears = [time for time, _, rest in probe_lines(events, "BUSWRITE")
                  if int(rest[0], 16) == power.OVERPOWER_CLEAR and time > power_run.release_time]
        for name, times, delays in (("settings", writes, power_run.take_delays),
                                    ("clears", clears, power_run.clear_delays)):
            bins = phase_bins(power_run, times)
            windows = {(cycle - int(power_run.grid.last_edge_at_or_before(edge))) for edge, cycle, _ in delays}
            if len(bins) < phases[name]:
                result.fail(f"{name}: cfg edges at {len(bins)} eighths of a tx cycle, {phases[name]} wanted")
            else:
                result.note(f"{name}: cfg edges at {len(bins)} eighths of a tx cycle, taken {sorted(windows)} tx "
                            f"cycles after the edge")


def check_capture_trip(power_run, started, checks, reads, result):
    """A capture that covers a trip holds zeros from the first gated sample at the pins."""
    if power_run is None or power_run.meter is None:
        result.fail("the scenario expects a capture of a trip, and the run has no power model")
        return
    seen = False
    for antenna, time, first, unique in started:
        words = {}
        for read in checks.get("ram_reads", []):
            if read["ram"] != ("capture_a", "capture_b")[antenna]:
                continue
            for k in range(read["count"]):
                got = reads.get(f"{read['tag']}_{k}")
                if got and got[0][1] > time:
                    words[(read["address"] + k) % 8192] = got[0][0]
        for trip, (_, stop) in zip(power_run.trips, power_run.spans):
            zero_from = trip.gated + TAP_TO_PINS - first
            zero_to = 8192 if stop is None else min(8192, stop + TAP_TO_PINS - first)
            if not 0 < zero_from < 8192:
                continue
            before = [value for address, value in words.items() if address < zero_from]
            after = [value for address, value in words.items() if zero_from <= address < zero_to]
            label = f"capture {'AB'[antenna]} from {time} ps"
            if not after or any(after) or not any(before):
                result.fail(f"{label}: the words read back do not show the trip at capture word {zero_from} "
                            f"({len(before)} words before it, {sum(1 for value in after if value)} of "
                            f"{len(after)} after it nonzero)")
            else:
                seen = True
                result.note(f"{label}: zeros from word {zero_from}, the first gated sample of the trip at "
                            f"tx cycle {trip.cycle}, in the {len(after)} words read back after it")
    if not seen:
        result.fail("no capture read back covers a trip")


def check_first_accesses(power_run, plan, result):
    """Each held access lands its bus strobe `offset` cfg cycles after the
    release of the domain whose soft reset was forced for it."""
    accesses = plan["checks"].get("power", {}).get("first_accesses", [])
    if not accesses:
        return
    events = power_run.events
    pulses = [(time, int(rest[0])) for time, _, rest in probe_lines(events, "SOFTPULSE")]
    releases = [(time, int(rest[0])) for time, _, rest in probe_lines(events, "HELDRELEASE")]
    strobes = [(time, rest[0], int(rest[1], 16)) for time, _, rest in probe_lines(events, "RXSTROBE")]
    if plan.get("part"):
        # a scenario split at a board reset makes its accesses in order, so
        # each part holds a run of them at its own end of the list
        accesses = accesses[len(accesses) - len(pulses):] if plan["part"].startswith("after") \
            else accesses[:len(pulses)]
        if not accesses:
            return
    if len(pulses) != len(accesses):
        result.fail(f"{len(pulses)} forced soft resets for {len(accesses)} first accesses")
        return
    names = ("rx", "eng", "tx")
    for access, (pulse, domain) in zip(accesses, pulses):
        label = f"{access['tag']} ({access['kind']} 0x{access['address']:03x} after a {names[domain]} reset)"
        if domain != access["domain"]:
            result.fail(f"{label}: the forced pulse reset domain {names[domain]}")
            continue
        release = min([time for time, which in releases if which == domain and time > pulse], default=None)
        strobe = min([time for time, kind, address in strobes if time > pulse and kind == access["kind"]
                      and address == access["address"]], default=None)
        if release is None or strobe is None:
            result.fail(f"{label}: no {'release' if release is None else 'bus strobe'} after the forced reset")
            continue
        cycle = int(round((strobe - release) / CFG_PS))
        if cycle != access["offset"]:
            result.fail(f"{label}: bus strobe in cycle {cycle} after the release, planned {access['offset']}")
        else:
            result.note(f"{label}: bus strobe in cycle {cycle} after the release")


# TRIP AT THE PINS
# The specification's trip bound (Protection), in tx cycles
TRIP_BOUND_CYCLES = 16


def pin_settings(writes, before):
    """OVERPOWER_WINDOW, OVERPOWER_LEVEL and OVERPOWER_COUNT held at `before`."""
    held = {power.OVERPOWER_WINDOW: 8, power.OVERPOWER_LEVEL: power.LEVEL_MASK, power.OVERPOWER_COUNT: 4}
    for time, address, value in writes:
        if time < before and address in held:
            held[address] = value
    return held[power.OVERPOWER_WINDOW], held[power.OVERPOWER_LEVEL], held[power.OVERPOWER_COUNT]


def first_index(flags, low, high=None):
    hits = np.flatnonzero(flags[low:high])
    return None if not len(hits) else low + int(hits[0])


def check_pin_trips(directory, events, expect, result):
    """Trips of a full-scale playback from the DAC pins, the txenable pins and
    the logged writes alone, without a probe inside the design.

    The first trip follows a step that may fall anywhere in a window, so its
    first zero must come within OVERPOWER_COUNT + 1 windows and the bound of
    the first full-scale sample at the pins. A clear while still over opens
    the gate at a window start, so the protection trips again after exactly
    OVERPOWER_COUNT windows of full-scale samples, and the first zero must
    follow the last of them at the pins within the bound. Both ends are taken
    at the pins, which leaves out the tap's own delay to them."""
    bound = expect.get("bound", TRIP_BOUND_CYCLES)
    grid = top.TxGrid(events)
    release = max([time for kind, time, _, _ in events if kind == "RELEASE"], default=0)
    pins = top.Capture(directory, grid, release)
    writes = [(time, int(rest[0], 16), int(rest[1], 16)) for time, _, rest in probe_lines(events, "SPIW")
              if time > release]
    starts = [time for time, address, value in writes if address == 0x001 and value >> 1 & 3]
    if not starts:
        result.fail("pin trips: no playback was started")
        return
    start = starts[0]
    stops = [time for time, address, value in writes if address == 0x001 and not value >> 1 & 3 and time > start]
    q, level, count = pin_settings(writes, start)
    window = 1 << q
    clears = [time for time, address, value in writes
              if address == power.OVERPOWER_CLEAR and value & 1 and time > start]
    if pins.unknown.any() or not pins.present.all():
        result.fail("pin trips: the DAC pins have unknown or missing samples")
        return

    sample_power = pins.i ** 2 + pins.q ** 2
    loud = (sample_power >= level).any(axis=0)
    quiet = (pins.i == 0) & (pins.q == 0)
    closed = quiet.all(axis=0)

    def cycle(index):
        return pins.first + index

    def index_after(time):
        return max(int(grid.first_edge_after(time)) - pins.first, 0)

    played = index_after(stops[0]) if stops else pins.i.shape[1]
    step = first_index(loud, index_after(start), played)
    if step is None:
        result.fail(f"pin trips: no sample at or above OVERPOWER_LEVEL 0x{level:08x} at the DAC pins after the "
                    f"playback start")
        return
    opening = step
    zeros = []
    for number in range(expect["count"]):
        zero = first_index(closed, opening + 1, played)
        if zero is None:
            result.fail(f"pin trips: no trip at the pins after tx cycle {cycle(opening)}, before the playback "
                        f"stops")
            return
        firsts = [first_index(quiet[antenna], opening + 1) for antenna in range(2)]
        if firsts != [zero, zero]:
            result.fail(f"pin trips: trip {number + 1} zeroes DAC A from tx cycle {cycle(firsts[0])} and DAC B "
                        f"from {cycle(firsts[1])}, not at one sample")
        if number == 0:
            limit = (count + 1) * window + bound
            response = zero - step
            if response > limit:
                result.fail(f"pin trips: first zero at tx cycle {cycle(zero)}, {response} cycles after the first "
                            f"full-scale sample at the pins, beyond {limit} ({count + 1} windows of {window} and "
                            f"the trip bound of {bound})")
            else:
                result.note(f"pin trips: first zero {response} cycles after the first full-scale sample at the "
                            f"pins (tx cycle {cycle(step)}), within {limit}")
        else:
            last = opening + count * window - 1
            under = np.flatnonzero(~loud[opening:last + 1])
            if len(under):
                result.fail(f"pin trips: the sample of tx cycle {cycle(opening + int(under[0]))} in the windows "
                            f"after the opening at {cycle(opening)} is below the level")
            elif not last < zero <= last + bound:
                result.fail(f"pin trips: after the opening at tx cycle {cycle(opening)} the first zero is at "
                            f"{cycle(zero)}, {zero - last} cycles after the last full-scale sample of the "
                            f"tripping window ({count} windows of {window}), bound {bound}")
            else:
                result.note(f"pin trips: after the opening at tx cycle {cycle(opening)} the first zero is "
                            f"{zero - last} cycles after the last full-scale sample of the tripping window, "
                            f"bound {bound}")
        zeros.append(zero)

        later = [time for time in clears if time > cycle_time(grid, cycle(zero))]
        end = index_after(later[0]) if later else pins.i.shape[1]
        open_again = first_index(~closed, zero, end)
        if open_again is not None:
            result.fail(f"pin trips: DAC output at tx cycle {cycle(open_again)}, after the trip at "
                        f"{cycle(zero)} and before its clear")
            return
        if number + 1 < expect["count"]:
            if not later:
                result.fail(f"pin trips: no clear after trip {number + 1}")
                return
            opening = first_index(~closed, end)
            if opening is None or not (~quiet[:, opening]).all():
                result.fail(f"pin trips: the gate did not open both antennas at one sample after the clear at "
                            f"{later[0]} ps")
                return
    tail = first_index(~closed, zeros[-1])
    if tail is not None:
        result.fail(f"pin trips: DAC output at tx cycle {cycle(tail)} after the last trip, "
                    f"{expect['count']} trips expected")
    check_pin_enables(events, grid, [cycle(zero) for zero in zeros], clears, start, result)


def check_pin_enables(events, grid, zeros, clears, start, result):
    """Both txenable pins high before the playback and after each clear, and
    low from TRIP_PINS_CFG cfg cycles after each first zero to the next clear."""
    edges = {}
    for kind, time, _, rest in events:
        if kind == "PIN":
            edges.setdefault(rest[0], []).append((time, rest[1]))
    for name in ("dac_a_txenable", "dac_b_txenable"):
        pin = edges.get(name, [])
        if pin_level(pin, start) != "1":
            result.fail(f"pin trips: {name} is not high when the playback starts")
        falls = [time for time, level in pin if level == "0" and time > start]
        if len(falls) != len(zeros):
            result.fail(f"pin trips: {name} fell {len(falls)} times after the playback start, once per trip "
                        f"expected ({len(zeros)})")
        for zero in zeros:
            low_from = cycle_time(grid, zero) + TRIP_PINS_CFG * CFG_PS
            later = [time for time in clears if time > low_from]
            low_to = later[0] if later else max(time for kind, time, _, _ in events)
            high = [time for time, level in pin if low_from <= time < low_to and level != "0"]
            if pin_level(pin, low_from) != "0" or high:
                result.fail(f"pin trips: {name} is not low from {low_from} ps to {low_to} ps")
            if later and pin_level(pin, later[0] + (WRITE_CFG + 1) * CFG_PS) != "1":
                result.fail(f"pin trips: {name} is not high {WRITE_CFG + 1} cfg cycles after the clear at "
                            f"{later[0]} ps")
    result.note(f"pin trips: both txenable pins low through each of {len(zeros)} trips and high after each clear")


# TRIP RECORD
def trip_record(power_run, trip):
    """Each antenna's mean over the tripping protection window, from the tap:
    the window's sum of I^2 + Q^2 shifted right by q, truncated to 32 bits."""
    q = in_force(power_run, cycle_time(power_run.grid, trip.cycle)).q
    tap = power_run.tap
    low, high = trip.cycle - (1 << q) + 1 - tap.first, trip.cycle + 1 - tap.first
    if low < 0:
        raise top.CheckError(f"the tripping window ending at tx cycle {trip.cycle} starts before the tap log")
    sums = power.tap_power(tap.i[:, low:high], tap.q[:, low:high]).astype(np.uint64).sum(axis=1)
    record = tuple(int(total) >> q & power.MEAN_MASK for total in sums)
    model = tuple(int(value) for value in trip.mean)
    if model != record:
        raise top.CheckError(f"the model's record of the trip at tx cycle {trip.cycle} is {model}, the tap's "
                             f"tripping window gives {record}")
    return record


def check_trip_records(power_run, plan, result):
    """Every read of TRIP_MEAN_A and B returns the record of the last trip that
    cfg took before the read, zero before the first, and the trips that the
    scenario names."""
    transactions = read_transactions(power_run, (TRIP_MEAN_A, TRIP_MEAN_B))
    wanted = plan["checks"].get("power", {}).get("records", {})
    if plan.get("part"):
        # each part of a scenario split at a board reset holds its own reads
        logged = {rest[2] for _, _, rest in probe_lines(power_run.events, "SPIR")}
        logged |= {tag.rsplit("_", 1)[0] for tag in logged}
        wanted = {tag: number for tag, number in wanted.items() if tag in logged}
    if not transactions and not wanted:
        return
    records = [trip_record(power_run, trip) for trip in power_run.trips]
    takes = [cycle_time(power_run.grid, trip.decision) for trip in power_run.trips]
    for number, (trip, record) in enumerate(zip(power_run.trips, records), 1):
        named = [record[antenna] for antenna in range(2) if trip.cause >> antenna & 1]
        low = [value for value in named if value < in_force(power_run, cycle_time(power_run.grid, trip.cycle)).level]
        if low:
            result.fail(f"trip {number}: the record of a named antenna, 0x{low[0]:08x}, is below OVERPOWER_LEVEL")
    seen = {}
    for start, words in sorted(transactions.items()):
        # cfg takes a trip within TRIP_PINS_CFG cfg cycles of its decision, and
        # a read samples its register a few cycles after spi_cs_n falls
        settled = [number for number, time in enumerate(takes, 1) if time + TRIP_PINS_CFG * CFG_PS <= start]
        allowed = settled[-1:] or [0]
        allowed += [number for number, time in enumerate(takes, 1)
                    if start < time + TRIP_PINS_CFG * CFG_PS <= start + (16 + CS_FALL_CFG) * CFG_PS]
        values = {0: (0, 0)}
        values.update({number: record for number, record in enumerate(records, 1)})
        match = [number for number in allowed
                 if all(values[number][address - TRIP_MEAN_A] == value for address, value, _ in words)]
        tags = ", ".join(tag for _, _, tag in words)
        shown = ", ".join(f"0x{address:03x} 0x{value:08x}" for address, value, _ in words)
        for _, _, tag in words:
            seen[tag] = seen[tag.rsplit("_", 1)[0]] = match[0] if match else None
        if not match:
            expected = "; ".join(f"trip {number}: 0x{values[number][0]:08x} 0x{values[number][1]:08x}"
                                 for number in allowed)
            result.fail(f"trip record read ({tags}) at {start} ps gives {shown}, expected {expected}")
            continue
        result.note(f"trip record read ({tags}) at {start} ps gives {shown}, "
                    + (f"the record of trip {match[0]}" if match[0] else "no trip yet"))
    for tag, number in wanted.items():
        if tag not in seen:
            result.fail(f"trip record read {tag} did not happen after the last board reset")
        elif seen[tag] is not None and seen[tag] != number:
            result.fail(f"trip record read {tag} shows trip {seen[tag]}, the scenario expects trip {number}")
    named = sorted({number for number in wanted.values() if number})
    if len({records[number - 1] for number in named if number <= len(records)}) < len(named):
        result.fail(f"the trips {named} that the scenario names leave equal records, so a replaced record "
                    f"cannot be told from a kept one")

