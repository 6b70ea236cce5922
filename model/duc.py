"""The up-converter from link words and register writes to DAC samples.

    up = Upconverter()                        # reads model/coefficients.json
    up.write(word, address, value)            # register write, in effect from that word on
    up.arm(word, ready=None)                  # ARM, held by rx from word `ready` (default `word`)
    up.write(word, RAMP, length)              # ramp and trim of the next image, armed with the slots
    up.write(word, CFR_ENABLE, 3)             # CFR settings, armed with the slots; pulse words
                                              # through CFR_PULSE_ADDRESS and CFR_PULSE_DATA
    up.reset(domain, word, latest, release, anchor)   # rx, eng, tx or board reset
    up.write(word, LINK_CONTROL, 1)           # training: out of framing until cleared
    up.write(word, LANE_SLIP + lane, k)       # whole-bit slip of a data lane
    run = up.run(stream, framings=None)       # stream: link.LinkStream

Word numbers count the words of the stream as received. `run.acquisitions`
holds one Acquisition per framing acquisition, with the DAC samples of both
antennas indexed by DAC sample m from the anchor and a state per sample: LIVE
(the RTL must give exactly this value), MUTED (must be zero) or EITHER (the
uncertainty window of a mute onset, zero or this value).
"""

from dataclasses import dataclass, field, replace

import numpy as np

from . import arith, cfr
from .link import (ALIGN_WORDS, RESYNC, TRAINING, V_BIT, ClockStop, LinkStream, deframe, flag, samples,
                   shift_lanes)

# REGISTERS
CONTROL = 0x001
ARM = 0x002
FRAME_LENGTH = 0x006
RAMP = 0x050
TRIM = 0x051
LINK_CONTROL = 0x060
LANE_SLIP = 0x062               # LANE_SLIP0 to 7 at 0x062 to 0x069
CFR_ENABLE = 0x0A0
CFR_THRESHOLD = (0x0A1, 0x0A2)  # antenna A, B
CFR_PAGE = 0x0A3
CFR_PULSE_ADDRESS = 0x0A4
CFR_PULSE_DATA = 0x0A5
CFR_REGISTERS = (CFR_ENABLE, *CFR_THRESHOLD, CFR_PAGE, CFR_PULSE_ADDRESS, CFR_PULSE_DATA)
SLOT_BASE = 0x100
SLOT_STRIDE = 0x10
SLOT_CONTROL, FREQUENCY, PHASE, GAIN = 0, 1, 2, 3
HOST_TIMED = 1
DEFAULT_FRAME_LENGTH = 122880
SHORTEST_FRAME_LENGTH = 256
FRAME_LENGTH_FIELD = 0x1FFFF0   # bits 20:4, so the length is a multiple of 16
RAMP_LENGTHS = (0, 3, 4, 5, 6)       # RAMP.LENGTH codes that an ARM accepts
RAMP_FRAME_LENGTH = 1024        # shortest frame that an ARM with a ramp accepts

SLOTS = 8
PLAYOUT_DELAY = 128
SWITCH_DELAY = 83
BANDWIDTH_MHZ = {0: 5, 1: 10, 2: 20}
GROUP_DELAY_OFFSET = {0: 0, 1: 44, 2: 66}

# CFR of each antenna with the RTL's offer latency lambda and delay D_cfr
CFR_PARAMETERS = cfr.Parameters(offer_latency=16, delay=157)

# Pipeline depth D of the RTL, as the interface specification states it
DEFAULT_LATENCY = 2 * PLAYOUT_DELAY + 63 + CFR_PARAMETERS.delay

# A pulse write into the page that a commit leaves is refused until the page
# is free in tx, which depends on the pulses in flight and the crossing. In
# received words after the commit's frame start: refused for certain before
# the first figure (tx takes the new set at about 480), accepted for certain
# from the second (the last old pulse ends about 760 and cfg decides a write
# up to 30 words after its edge). The model does not place a write between.
CFR_LEFT_PAGE_WORDS = (480, 820)

# Tuning limit |f_c| + f_in/2 <= 25.6 MHz as NCO words, per bandwidth code
# Largest |FREQUENCY| per bandwidth code, from the rounded cascade response
TUNING_LIMITS = {0: 1600616311, 1: 1374473421, 2: 896462575}

# Mute onset bounds in tx cycles after the loss word or the clock stop
MUTE_EARLIEST = 1
MUTE_LATEST = 4 + 1 + 3 + 6
HEARTBEAT_EARLIEST = 13
HEARTBEAT_LATEST = 30
HEARTBEAT_POSSIBLE = 10
HEARTBEAT_CERTAIN = 20

# A heartbeat timeout asks rx for a resync, whose request waits in rx's
# synchronizer while the clock is stopped, so rx drops framing within a few
# words of the restart. The model drops it at the first word after the stop,
# which never makes it align later than the RTL, so the RTL's anchor is the
# same or a later frame start.
HEARTBEAT_RESYNC_WORDS = 0

# Resets of one domain and the board reset
RESET_CAUSES = {"rx": "soft reset rx", "eng": "soft reset eng", "tx": "soft reset tx",
                "board": "board reset"}

# The cfg copy of a domain's counts is frozen while the domain is held in
# reset, so rx does not count a loss that its own reset causes, and tx does
# not count the zeros of its own reset as a mute.
UNCOUNTED_LOSSES = ("rx reset", "soft reset rx", "board reset")
UNCOUNTED_MUTES = ("soft reset tx", "board reset")
RX_SEQUENCE_WORDS = 160         # the rx reset sequence, about 1.3 us
TX_RESYNC_WORDS = 48            # 9 cfg cycles of tx reset, then the resync to rx
ENG_RESYNC_WORDS = 64           # 9 cfg cycles of eng reset, then the release toggle to rx

# LINK_CONTROL.TRAINING and LANE_SLIP reach rx through the rx transfers, in
# received words after the write's word. The model enters training at the
# latest word, with the mute uncertain from the earliest, and leaves it at the
# earliest, so that rx never aligns before the model does.
TRAINING_WORDS = (8, 80)

LIVE, MUTED, EITHER = 0, 1, 2

CHUNK = 1 << 20


@dataclass(frozen=True)
class SlotConfig:
    enable: bool = False
    bandwidth: int = 0          # 0 5 MHz, 1 10 MHz, 2 20 MHz
    antenna: int = 0            # 0 A, 1 B
    frequency: int = 0          # signed NCO word
    phase: int = 0
    gain: int = 0x8000

    @property
    def offset(self):
        return GROUP_DELAY_OFFSET[self.bandwidth]


OFF = tuple(SlotConfig() for _ in range(SLOTS))


OFF_CFR = (cfr.Settings(), cfr.Settings())


@dataclass(frozen=True)
class Output:
    ramp: int = 0               # RAMP.LENGTH: 0 no ramp, k = 3 to 6 for R = 2^k
    trim: tuple = (0, 0)        # TRIM_A and TRIM_B in DAC samples
    cfr: tuple = OFF_CFR        # cfr.Settings of antenna A and B
    pulses: tuple = field(default=(None, None), compare=False)  # words of each named page at the ARM


NO_OUTPUT_CHANGE = Output()


def frame_length_held(value):
    """FRAME_LENGTH as the register holds a written value."""
    return max(SHORTEST_FRAME_LENGTH, value & FRAME_LENGTH_FIELD)


def trim_fields(value):
    return (value & 0x1F, (value >> 8) & 0x1F)


def effective(config):
    """Slot 2j+1 is off while slot 2j carries a 20 MHz carrier."""
    slots = list(config)
    for even in range(0, SLOTS, 2):
        if slots[even].enable and slots[even].bandwidth == 2:
            slots[even + 1] = replace(slots[even + 1], enable=False)
    return tuple(slots)


@dataclass
class Commit:
    word: int                   # received word of the frame start
    turn: int                   # Tc from the anchor
    switch_index: int           # Sw = 4 Tc + 83
    config: tuple
    output: Output = NO_OUTPUT_CHANGE


@dataclass
class Acquisition:
    anchor: int                 # received word index of the anchor
    anchor_time: int            # rx cycle of the anchor, counting clock stops
    frame_length: int
    offset: int                 # bit offset of the word alignment
    end: int | None             # word at which framing is lost
    cause: str
    restart_config: tuple       # committed configuration loaded at the anchor
    commits: list
    dac_i: np.ndarray           # int16, (2, M): antenna A and B
    dac_q: np.ndarray
    state: np.ndarray           # uint8, (M,): LIVE, MUTED or EITHER
    mute_window: tuple | None   # (first EITHER sample, first MUTED sample)
    rate_errors: int = 0
    restart_output: Output = NO_OUTPUT_CHANGE
    cfr: tuple = (None, None)   # cfr.Result of each antenna where a set enables CFR


@dataclass
class Run:
    acquisitions: list
    events: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)


@dataclass
class _Reset:
    domain: str
    word: int                   # earliest received word of the assertion
    latest: int
    release: int | None
    anchor: int | None
    end: int | None = None      # word at which rx stops tracking


@dataclass
class _Armed:
    word: int
    ready: int
    config: tuple
    host_timed: bool
    output: Output = NO_OUTPUT_CHANGE


def _output_shadow():
    """RAMP, TRIM and the CFR settings as the board reset leaves them."""
    return {RAMP: 0, TRIM: 0, CFR_ENABLE: 0, CFR_THRESHOLD[0]: cfr.FULL_SCALE,
            CFR_THRESHOLD[1]: cfr.FULL_SCALE, CFR_PAGE: 0}


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class _PulseRams:
    """The pulse pages of both antennas as the host's writes leave them.

    A write is refused while the committed or the armed set names its page,
    and after a commit that leaves the page until its last pulse has ended
    (CFR_LEFT_PAGE_WORDS). The pages keep their words through the board reset.
    """

    def __init__(self, length):
        self.length = length
        self.ram = np.zeros((2, 2, 256, 2), np.int64)     # antenna, page, k, (c_i, c_q)
        self.address = 0
        self.left = []          # (antenna, page, word of the commit that left it)

    def board_reset(self):
        self.address = 0
        self.left = []

    def words(self, antenna, page):
        return self.ram[antenna, page, :self.length].copy()

    def leave(self, word, old, new):
        for antenna in range(2):
            if new.cfr[antenna].page != old.cfr[antenna].page:
                self.left.append((antenna, old.cfr[antenna].page, word))

    def write(self, word, value, committed, armed, events):
        k, page, antenna = self.address & 0xFF, self.address >> 8 & 1, self.address >> 12 & 1
        self.address = (self.address & ~0xFF) | ((k + 1) & 0xFF)
        held = committed.cfr[antenna].page == page
        held |= armed is not None and armed.output.cfr[antenna].page == page
        for left_antenna, left_page, commit in self.left:
            if (left_antenna, left_page) != (antenna, page):
                continue
            since = word - commit
            if since < CFR_LEFT_PAGE_WORDS[0]:
                held = True
            elif since < CFR_LEFT_PAGE_WORDS[1]:
                raise ValueError(f"pulse write at word {word} into page {page} of antenna {'AB'[antenna]}, "
                                 f"{since} words after the commit that left it: refused or taken")
        if held:
            events.append({"word": word, "event": "pulse refused", "antenna": antenna, "page": page, "k": k})
            return
        self.ram[antenna, page, k] = (_signed16(value >> 16), _signed16(value))


def heartbeat_lost(stop):
    """Whether tx's heartbeat times out in a link clock stop without an rx reset.
    A stop of 10 to 19 cycles may or may not, so its caller must say which."""
    if stop.heartbeat is not None:
        return stop.heartbeat
    if stop.cycles >= HEARTBEAT_CERTAIN:
        return True
    if stop.cycles < HEARTBEAT_POSSIBLE:
        return False
    raise ValueError(f"a clock stop of {stop.cycles} cycles at word {stop.index} may or may not time out "
                     f"the heartbeat, so the stop must say which")


def _mutes_in_stop(stop):
    """A clock stop that mutes the output through the heartbeat."""
    if stop.rx_reset:
        return stop.cycles >= HEARTBEAT_CERTAIN
    return stop.cycles > 0 and heartbeat_lost(stop)


class Upconverter:
    def __init__(self, coefficients=None, latency=DEFAULT_LATENCY, tuning_limits=None):
        self.coefficients = coefficients if coefficients is not None else arith.load_coefficients()
        self.latency = latency
        self.tuning_limits = dict(tuning_limits or TUNING_LIMITS)
        self._writes = []
        self._resets = []

    # REGISTER WRITES
    def write(self, word, address, value, ready=None):
        modelled = (CONTROL, ARM, FRAME_LENGTH, RAMP, TRIM, LINK_CONTROL, *CFR_REGISTERS)
        if address not in modelled and not self._is_slot_register(address) \
                and not LANE_SLIP <= address < LANE_SLIP + SLOTS:
            raise ValueError(f"register 0x{address:03x} is not modelled")
        self._writes.append((int(word), len(self._writes), address, int(value), ready))

    def arm(self, word, ready=None):
        self.write(word, ARM, 1, ready)

    def reset(self, domain, word, latest=None, release=None, anchor=None):
        """A reset of one domain ("rx", "eng" or "tx") or the board reset ("board").

        The reset asserts in the rx cycle of a received word from `word` to
        `latest`. `release` is the received word from which rx takes words
        again after its own reset or the resync that follows. `anchor` is the
        received word of the restart's frame start where the caller measured it.
        """
        if domain not in RESET_CAUSES:
            raise ValueError(f"domain {domain!r} is none of {', '.join(RESET_CAUSES)}")
        latest = word if latest is None else latest
        if latest < word:
            raise ValueError("the latest word of a reset comes before its earliest")
        if domain == "board" and release is None:
            raise ValueError("a board reset needs the word of its release")
        self._resets.append(_Reset(domain, int(word), int(latest),
                                   None if release is None else int(release),
                                   None if anchor is None else int(anchor)))

    def set_slot(self, word, slot, enable=True, bandwidth=10, antenna=0, frequency=0,
                 phase=0, gain=0x8000):
        """Write the four shadow registers of a slot. bandwidth in MHz."""
        code = {5: 0, 10: 1, 20: 2}[bandwidth]
        base = SLOT_BASE + SLOT_STRIDE * slot
        self.write(word, base + SLOT_CONTROL, int(enable) | code << 1 | antenna << 3)
        self.write(word, base + FREQUENCY, frequency & 0xFFFFFFFF)
        self.write(word, base + PHASE, phase & 0xFFFF)
        self.write(word, base + GAIN, gain & 0xFFFF)

    @staticmethod
    def _is_slot_register(address):
        return (SLOT_BASE <= address < SLOT_BASE + SLOT_STRIDE * SLOTS
                and (address - SLOT_BASE) % SLOT_STRIDE <= GAIN)

    def _frame_length_at(self, word):
        length = DEFAULT_FRAME_LENGTH
        changes = [(index, 1, sequence, address, value)
                   for index, sequence, address, value, _ in self._kept_writes()]
        changes += [(release, 0, 0, None, None) for release in self._board_releases()]
        for index, kind, _, address, value in sorted(changes, key=lambda item: item[:3]):
            if index > word:
                break
            if kind == 0:
                length = DEFAULT_FRAME_LENGTH
            elif address == FRAME_LENGTH:
                length = frame_length_held(value)
        return length

    def _board_releases(self):
        return sorted(r.release for r in self._resets if r.domain == "board")

    def _kept_writes(self):
        """Writes outside every board reset, which the register bus does not take."""
        held = [(r.word, r.release) for r in self._resets if r.domain == "board"]
        return [write for write in self._writes
                if not any(low <= write[0] < high for low, high in held)]

    # LANE SLIPS AND TRAINING
    def _link_writes(self):
        """Kept writes of LINK_CONTROL and LANE_SLIP, with a clearing write at
        every board release, as (word, address, value) in order."""
        writes = [(index, sequence, address, value) for index, sequence, address, value, _
                  in self._kept_writes() if address == LINK_CONTROL or LANE_SLIP <= address < LANE_SLIP + SLOTS]
        for release in self._board_releases():
            writes.append((release, -1, LINK_CONTROL, 0))
            writes += [(release, -1, LANE_SLIP + lane, 0) for lane in range(SLOTS)]
        return [(index, address, value) for index, _, address, value in sorted(writes, key=lambda item: item[:2])]

    def _slipped(self, stream):
        """The stream with each data lane taken as its LANE_SLIP gives, from
        the latest word at which rx holds the new value."""
        slips = [0] * SLOTS
        segments = []
        for word, address, value in self._link_writes():
            if address == LINK_CONTROL:
                continue
            value &= 7
            slips[address - LANE_SLIP] = value - 8 if value & 4 else value
            segments.append((word + TRAINING_WORDS[1], [-k for k in slips] + [0]))
        if not segments:
            return stream

        # A lane taken later lacks its last bits, so those words are left out
        segments.insert(0, (0, [0] * 9))
        words = shift_lanes(stream.words, segments)
        short = -(-max(max(-delay for delay in delays) for _, delays in segments) // 4)
        return LinkStream(words[:len(words) - short], list(stream.stops))

    def training_spans(self, length=None):
        """(earliest entry, entry, exit) in received words of every training
        span, exit None while training lasts to the end."""
        spans = []
        on = None
        for word, address, value in self._link_writes():
            if address != LINK_CONTROL:
                continue
            training = bool(value & 1)
            if training and on is None:
                on = word
            elif not training and on is not None:
                spans.append((on + TRAINING_WORDS[0], on + TRAINING_WORDS[1],
                              max(word + TRAINING_WORDS[0], on + TRAINING_WORDS[1])))
                on = None
        if on is not None:
            spans.append((on + TRAINING_WORDS[0], on + TRAINING_WORDS[1], None))
        return spans

    def _training_stream(self, stream):
        stops = list(stream.stops)
        for earliest, entry, leave in self.training_spans():
            if entry >= len(stream):
                continue
            end = len(stream) if leave is None else leave
            stops.append(ClockStop(entry, 0, True, held=end - entry, cause=TRAINING, earliest=earliest))
        return LinkStream(stream.words, stops)

    def _prepared(self, stream):
        resets = self._place_resets()
        stream = self._slipped(stream)
        if resets:
            stream = self._reset_stream(stream, resets)
        stream = self._resync_stream(stream)
        return self._training_stream(stream), resets

    @staticmethod
    def _resync_stream(stream):
        """The stream with tx's resync request after every clock stop that
        times out the heartbeat while rx runs on. rx takes the request only
        where it frames."""
        resyncs = [ClockStop(stop.index + HEARTBEAT_RESYNC_WORDS, 0, False, cause=RESYNC)
                   for stop in stream.stops if not stop.rx_reset and stop.cycles and heartbeat_lost(stop)]
        if not resyncs:
            return stream
        return LinkStream(stream.words, list(stream.stops) + resyncs)

    # RUN
    def run(self, stream, framings=None):
        """framings, when given, replace the deframer's acquisitions and must
        have been found on the same stream."""
        stream, resets = self._prepared(stream)
        if framings is None:
            framings = deframe(stream, self._frame_length_at)
        events, counters = [], {"arm_refused": 0, "commit_unarmed": 0, "commits": 0,
                                "framing_losses": 0, "mutes": 0, "parity_errors": 0,
                                "position_errors": 0, "rate_errors": 0}
        restarts, restart_outputs, commits = self._commits(framings, events, counters)

        acquisitions = []
        counted_from = max(self._board_releases(), default=-1)
        for k, framing in enumerate(framings):
            following = framings[k + 1].anchor if k + 1 < len(framings) else None
            own = self._own_resets(framing, resets)
            for reset in own:
                if reset.end is not None and reset.end == framing.end:
                    framing.cause = RESET_CAUSES[reset.domain]
            acquisitions.append(self._acquisition(stream, framing, restarts[k], commits[k],
                                                  following, own, restart_outputs[k]))
            if framing.anchor < counted_from:
                continue
            counters["framing_losses"] += (framing.end is not None
                                           and framing.cause not in UNCOUNTED_LOSSES)
            counters["mutes"] += self._mutes(stream, framing)
            counters["parity_errors"] += framing.parity_errors
            counters["position_errors"] += framing.position_errors
            counters["rate_errors"] += acquisitions[-1].rate_errors
        if resets:
            events.sort(key=lambda event: event["word"])
        return Run(acquisitions, events, counters)

    @staticmethod
    def _mutes(stream, framing):
        """1 when the output of an acquisition is muted: by its loss, or by a
        clock stop that times out the heartbeat."""
        end = framing.end if framing.end is not None else len(stream)
        stopped = any(framing.anchor < stop.index <= end and _mutes_in_stop(stop) for stop in stream.stops)
        lost = framing.end is not None and framing.cause not in UNCOUNTED_MUTES
        return int(stopped or lost)

    def stream_with_resets(self, stream):
        """The stream as run() deframes it, with rx stopping at each reset and
        held in training."""
        return self._prepared(stream)[0]

    # RESETS
    def _place_resets(self):
        """Where rx stops tracking for each reset."""
        resets = [replace(r) for r in sorted(self._resets, key=lambda r: r.word)]
        for reset in resets:
            if reset.domain in ("rx", "board"):
                reset.end = reset.word
                if reset.release is None:
                    reset.release = reset.latest + RX_SEQUENCE_WORDS
            else:
                if reset.release is None:
                    resync = TX_RESYNC_WORDS if reset.domain == "tx" else ENG_RESYNC_WORDS
                    reset.release = reset.latest + resync
                reset.end = reset.release
        return resets

    @staticmethod
    def _reset_stream(stream, resets):
        """The stream with rx stopping at each reset and aligning again at its
        release, or just early enough to anchor on the caller's anchor."""
        stops = list(stream.stops)
        for reset in resets:
            if reset.end is None:
                continue
            restart = reset.release if reset.domain in ("rx", "board") else reset.end
            if reset.anchor is not None:
                restart = reset.anchor - ALIGN_WORDS
                if restart < reset.end:
                    raise ValueError(f"anchor {reset.anchor} leaves no {ALIGN_WORDS} words to "
                                     f"align after the {reset.domain} reset at word {reset.end}")
            if restart < reset.end:
                raise ValueError(f"the {reset.domain} reset at word {reset.end} is released before it")
            stops.append(ClockStop(reset.end, 0, True, held=restart - reset.end))
        return LinkStream(stream.words, stops)

    @staticmethod
    def _own_resets(framing, resets):
        return [r for r in resets if framing.anchor <= r.word
                and (framing.end is None or r.word <= framing.end)]

    # ARMING AND COMMITS
    def _commits(self, framings, events, counters):
        timeline = [(index, 0, sequence, ("write", address, value, ready))
                    for index, sequence, address, value, ready in self._kept_writes()]
        timeline += [(release, -1, 0, ("board",)) for release in self._board_releases()]
        for k, framing in enumerate(framings):
            for word, c in zip(framing.frame_starts, framing.commit_flags):
                timeline.append((int(word), 1, 0, ("start", k, int(c))))
        timeline.sort(key=lambda item: item[:3])

        shadow = {slot: [0, 0, 0, 0x8000] for slot in range(SLOTS)}
        control = 0
        output_shadow = _output_shadow()
        pulses = _PulseRams(CFR_PARAMETERS.length)
        committed = OFF
        committed_output = NO_OUTPUT_CHANGE
        armed = None
        restarts = [None] * len(framings)
        restart_outputs = [NO_OUTPUT_CHANGE] * len(framings)
        commits = [[] for _ in framings]

        for word, _, _, event in timeline:
            if event[0] == "board":
                shadow = {slot: [0, 0, 0, 0x8000] for slot in range(SLOTS)}
                control, committed, armed = 0, OFF, None
                output_shadow = _output_shadow()
                pulses.board_reset()
                committed_output = NO_OUTPUT_CHANGE
                for name in counters:
                    counters[name] = 0
                events.append({"word": word, "event": "board reset"})
                continue
            if event[0] == "write":
                _, address, value, ready = event
                if address == CONTROL:
                    control = value
                elif address == ARM and value & 1:
                    armed = self._arm(word, ready, shadow, control, armed, events, counters,
                                      output_shadow, pulses)
                elif address == RAMP:
                    output_shadow[RAMP] = value & 0x7
                elif address == TRIM:
                    output_shadow[TRIM] = value & 0x1F1F
                elif address == CFR_ENABLE:
                    output_shadow[CFR_ENABLE] = value & 3
                elif address in CFR_THRESHOLD:
                    output_shadow[address] = max(1, value & 0x7FFF)
                elif address == CFR_PAGE:
                    output_shadow[CFR_PAGE] = value & 3
                elif address == CFR_PULSE_ADDRESS:
                    pulses.address = value & 0x11FF
                elif address == CFR_PULSE_DATA:
                    pulses.write(word, value, committed_output, armed, events)
                elif self._is_slot_register(address):
                    slot, register = divmod(address - SLOT_BASE, SLOT_STRIDE)
                    shadow[slot][register] = value
                continue

            # The anchor never commits: the output path cannot tell a commit at
            # turn 0 from the restart, so an armed set waits for a later frame start.
            _, k, c = event
            anchor = framings[k].anchor
            if word == anchor:
                restarts[k] = committed
                restart_outputs[k] = committed_output
            ready = armed is not None and word >= armed.ready
            if ready and word != anchor and (armed.host_timed or c):
                pulses.leave(word, committed_output, armed.output)
                committed = armed.config
                committed_output = armed.output
                turn = (word - anchor) // 8
                commits[k].append(Commit(word, turn, 4 * turn + SWITCH_DELAY, committed,
                                         committed_output))
                events.append({"word": word, "event": "commit", "turn": turn})
                counters["commits"] += 1
                armed = None
            elif c and not ready:
                events.append({"word": word, "event": "commit flag with nothing armed"})
                counters["commit_unarmed"] += 1
        return restarts, restart_outputs, commits

    def _arm(self, word, ready, shadow, control, armed, events, counters, output_shadow, pulses):
        if armed is not None:
            events.append({"word": word, "event": "arm refused", "reason": "a set is pending"})
            counters["arm_refused"] += 1
            return armed
        config = []
        for slot in range(SLOTS):
            control_bits, frequency, phase, gain = shadow[slot]
            frequency &= 0xFFFFFFFF
            config.append(SlotConfig(
                enable=bool(control_bits & 1), bandwidth=(control_bits >> 1) & 3,
                antenna=(control_bits >> 3) & 1,
                frequency=frequency - (1 << 32) if frequency >= 1 << 31 else frequency,
                phase=phase & 0xFFFF, gain=gain & 0xFFFF))
        config = tuple(config)
        settings = tuple(cfr.Settings(enable=bool(output_shadow[CFR_ENABLE] >> antenna & 1),
                                      threshold=output_shadow[CFR_THRESHOLD[antenna]],
                                      page=output_shadow[CFR_PAGE] >> antenna & 1)
                         for antenna in range(2))
        output = Output(ramp=output_shadow[RAMP], trim=trim_fields(output_shadow[TRIM]), cfr=settings,
                        pulses=tuple(pulses.words(antenna, settings[antenna].page) for antenna in range(2)))
        reason = self._refusal(config) or self._output_refusal(output, word)
        if reason:
            events.append({"word": word, "event": "arm refused", "reason": reason})
            counters["arm_refused"] += 1
            return None
        events.append({"word": word, "event": "armed"})

        # Slot 2j+1 is armed with ENABLE clear under a 20 MHz slot 2j, so the
        # committed set and its read-back registers hold it off as well.
        return _Armed(word, word if ready is None else int(ready), effective(config),
                      bool(control & HOST_TIMED), output)

    def _refusal(self, config):
        taken = effective(config)
        for slot, (own, used) in enumerate(zip(config, taken)):
            if not used.enable:
                continue
            if own.bandwidth == 3:
                return f"slot {slot} has the reserved bandwidth code"
            if own.bandwidth == 2 and slot % 2:
                return f"slot {slot} is odd and set to 20 MHz"
            if abs(own.frequency) > self.tuning_limits[own.bandwidth]:
                return f"slot {slot} frequency is beyond the tuning limit"
        return None

    def _output_refusal(self, output, word):
        if output.ramp not in RAMP_LENGTHS:
            return f"RAMP.LENGTH {output.ramp} is reserved"
        if output.ramp and self._frame_length_at(word) < RAMP_FRAME_LENGTH:
            return f"a ramp needs frames of at least {RAMP_FRAME_LENGTH} words"
        return None

    # ACQUISITION
    def _acquisition(self, stream, framing, restart, commits, following, resets=(),
                     restart_output=NO_OUTPUT_CHANGE):
        anchor = framing.anchor
        start_time = stream.time(anchor)
        end = framing.end if framing.end is not None else len(stream)
        turns = (end - anchor) // 8
        words = stream.view(framing.offset, anchor, anchor + 8 * turns).reshape(turns, 8)
        si, sq = samples(words)

        # Configuration timeline in turns, restart first
        stopped = min([reset.word for reset in resets if reset.domain == "eng"], default=None)
        served = [commit for commit in commits if stopped is None or commit.word < stopped]
        timeline = [(0, effective(restart))]
        timeline += [(commit.turn, effective(commit.config)) for commit in served]
        outputs = [restart_output] + [commit.output for commit in served]

        # Mute window in DAC samples
        window = self._mute_window(stream, framing, anchor, end, resets)
        data_limit = 8 * turns
        if window is None:
            count = data_limit
            live_limit = data_limit
        else:
            first_either, first_muted = window
            if first_muted is None:
                first_muted = data_limit
            first_muted = min(first_muted, data_limit)
            first_either = min(first_either, first_muted)
            window = (first_either, first_muted)
            if following is not None:
                tail = stream.time(following) - start_time - 2
            else:
                tail = stream.time(len(stream)) - start_time - self.latency
            count = max(first_muted, tail)
            live_limit = first_muted

        # With CFR the FHB outputs are needed up to a pulse's half length and
        # the peak window past the last live sample
        cfr_on = [any(output.cfr[antenna].enable for output in outputs) for antenna in range(2)]
        indices = (live_limit + 1) // 2
        if any(cfr_on):
            indices += (CFR_PARAMETERS.length // 2 + CFR_PARAMETERS.window) // 2 + 2
        sums = np.zeros((2, 2, indices), np.int64)
        for slot in range(SLOTS):
            buffer = self._buffer(slot, timeline, si, sq, turns, indices)
            self._output(slot, timeline, buffer, sums, outputs)

        dac_i = np.zeros((2, count), np.int16)
        dac_q = np.zeros((2, count), np.int16)
        reductions = [None, None]
        for antenna in range(2):
            out = arith.final_half_band(arith.saturate(sums[antenna], 17), self.coefficients.fhb)
            if cfr_on[antenna]:
                out, reductions[antenna] = self._cfr(antenna, out, timeline, outputs)
            source = self._trimmed(antenna, timeline, outputs, live_limit)
            present = source >= 0
            dac_i[antenna, :live_limit] = np.where(present, out[0, np.maximum(source, 0)], 0)
            dac_q[antenna, :live_limit] = np.where(present, out[1, np.maximum(source, 0)], 0)

        state = np.full(count, LIVE, np.uint8)
        if window is not None:
            state[window[0]:window[1]] = EITHER
            state[window[1]:] = MUTED

        return Acquisition(
            anchor=anchor, anchor_time=start_time, frame_length=framing.frame_length,
            offset=framing.offset, end=framing.end, cause=framing.cause,
            restart_config=restart, commits=commits, dac_i=dac_i, dac_q=dac_q,
            state=state, mute_window=window,
            rate_errors=self._rate_errors(words, timeline, turns),
            restart_output=restart_output, cfr=tuple(reductions))

    def _mute_window(self, stream, framing, anchor, end, resets=()):
        """(first EITHER, first MUTED) DAC sample, first MUTED None if no mute
        is certain, or None when nothing can mute."""
        origin = stream.time(anchor)
        earliest, latest = [], []
        for reset in resets:
            earliest.append(stream.time(reset.word) - origin + MUTE_EARLIEST)
            latest.append(stream.time(reset.latest) - origin + MUTE_LATEST)
        # A resync follows the heartbeat's mute, whose bounds come from its stop below
        if framing.end is not None and framing.cause not in (*RESET_CAUSES.values(), RESYNC):
            loss = stream.time(framing.end) - origin
            if framing.cause == "rx reset":
                stops = [s for s in stream.stops if s.index == framing.end and s.rx_reset]
                if not stops:
                    raise ValueError(f"the framing from word {anchor} ends in an rx reset at word "
                                     f"{framing.end}, where the stream has no rx reset")
                first = [s.earliest for s in stops if s.earliest is not None]
                if first:
                    earliest.append(stream.time(min(first)) - origin + MUTE_EARLIEST)
                else:
                    earliest.append(loss - sum(s.cycles for s in stops) + MUTE_EARLIEST)
            elif framing.cause == TRAINING:
                stop = next(s for s in stream.stops if s.index == framing.end and s.cause == TRAINING)
                earliest.append(stream.time(stop.earliest) - origin + MUTE_EARLIEST)
            else:
                earliest.append(loss + MUTE_EARLIEST)
            latest.append(loss + MUTE_LATEST)
        for stop in stream.stops:
            if anchor < stop.index <= end:
                stopped = stream.time(stop.index) - stop.cycles - origin
                if stop.rx_reset and stop.cycles >= HEARTBEAT_POSSIBLE or _mutes_in_stop(stop):
                    earliest.append(stopped + HEARTBEAT_EARLIEST)
                if _mutes_in_stop(stop):
                    latest.append(stopped + HEARTBEAT_LATEST)
        if not earliest:
            return None

        # The first zero leaves between these bounds for latency L0 or L0 + 1,
        # any phase of the anchor against tx, and half a cycle of wander.
        first_either = max(0, min(earliest) - self.latency - 3)
        bounds = [bound - self.latency + 1 for bound in latest]
        first_muted = max(0, min(bounds)) if bounds else None
        return first_either, first_muted

    @staticmethod
    def _cfr(antenna, out, timeline, outputs):
        """CFR of one antenna on the FHB outputs of an acquisition. The restart
        set applies from output 0 and each commit's set from FHB output 2 Sw,
        and each set's page holds the words that it held at the set's ARM."""
        length = CFR_PARAMETERS.length
        restart = outputs[0]
        pages = np.zeros((2, length, 2), np.int64)
        if restart.pulses[antenna] is not None:
            pages[restart.cfr[antenna].page] = restart.pulses[antenna]
        takes, loads = [], []
        for (turn, _), output in zip(timeline[1:], outputs[1:]):
            sample = 2 * (4 * turn + SWITCH_DELAY)
            settings = output.cfr[antenna]
            words = output.pulses[antenna]
            takes.append(cfr.Take(sample, settings))
            loads.append(cfr.Load(sample, settings.page,
                                  np.zeros((length, 2), np.int64) if words is None else words))
        result = cfr.run(out[0], out[1], takes, (), pages, CFR_PARAMETERS, restart.cfr[antenna], loads)
        return np.stack([result.i, result.q]), result

    @staticmethod
    def _trimmed(antenna, timeline, outputs, count):
        """FHB output carried by each DAC sample of an antenna, -1 for the
        zeros that the delay line holds after the anchor. A new trim takes
        effect at DAC sample 2 Sw."""
        m = np.arange(count, dtype=np.int64)
        trim = np.zeros(count, np.int64)
        for (turn, _), output in zip(timeline, outputs):
            trim[min(count, 2 * (4 * turn + SWITCH_DELAY)) if turn else 0:] = output.trim[antenna]
        return np.where(m >= trim, m - trim, -1)

    def _rate_errors(self, words, timeline, turns):
        valid = flag(words, V_BIT).reshape(turns, 8) if turns else np.zeros((0, 8), np.uint8)
        errors = 0
        bounds = [turn for turn, _ in timeline[1:]] + [turns]
        for (first, config), last in zip(timeline, bounds):
            for slot, slot_config in enumerate(config):
                if slot_config.enable and slot_config.bandwidth == 0:
                    odd = np.arange(first + 1 - (first & 1), min(last, turns), 2)
                    errors += int(valid[odd, slot].sum())
        return errors

    # CHAINS AND ALIGNMENT BUFFER
    def _buffer(self, slot, timeline, si, sq, turns, indices):
        """Entries of one slot's alignment buffer at indices 0..indices-1."""
        buffer = np.zeros((2, indices), np.int64)
        runs = []
        previous = OFF[slot]
        for turn, config in timeline:
            new = config[slot]
            if previous.enable and new.enable and previous.bandwidth == new.bandwidth:
                previous = new
                continue
            if previous.enable:
                runs[-1][2] = turn
            if new.enable:
                runs.append([new.bandwidth, turn, turns])
            previous = new

        # Writes in order, so a new chain overwrites the tail of the old one
        for bandwidth, first, last in runs:
            offset = GROUP_DELAY_OFFSET[bandwidth]
            needed = -(-(indices - offset) // 4) + 2
            last = min(last, turns, first + max(needed - first, 0))
            if last <= first:
                continue
            out = self._chain(bandwidth, slot, si, sq, first, last)
            lowest = 4 * first + offset
            count = min(4 * (last - first), out.shape[1], indices - lowest)
            if count > 0:
                buffer[:, lowest:lowest + count] = out[:, :count]
        return buffer

    def _chain(self, bandwidth, slot, si, sq, first, last):
        """Chain outputs j = 4 first onward for the input of turns first..last-1."""
        h, d = self.coefficients.cf, self.coefficients.hb
        if bandwidth == 1:
            x = np.stack([si[first:last, slot], sq[first:last, slot]])
            return arith.half_band_2(arith.channel_filter(x, h), d)
        if bandwidth == 0:
            x = np.stack([si[first:last:2, slot], sq[first:last:2, slot]])
            return arith.half_band_2(arith.half_band_1(arith.channel_filter(x, h), d), d)
        x = np.stack([si[first:last, slot:slot + 2].reshape(-1),
                      sq[first:last, slot:slot + 2].reshape(-1)])
        return arith.round_to_buffer(arith.channel_filter(x, h))

    # OUTPUT PATH
    def _output(self, slot, timeline, buffer, sums, outputs=None):
        indices = buffer.shape[1]
        outputs = outputs or [NO_OUTPUT_CHANGE] * len(timeline)
        switches = [4 * turn + SWITCH_DELAY for turn, _ in timeline] + [None]
        previous = OFF[slot]
        accumulator = 0
        ramp_on = None
        for k, ((_, config), first, last) in enumerate(zip(timeline, switches[:-1], switches[1:])):
            current = config[slot]
            switch_on = current.enable and not previous.enable
            started = switch_on or (current.enable and previous.bandwidth != current.bandwidth)
            previous = current
            if not current.enable:
                continue

            # B_on at a ramped start, B_off when the next commit stops the carrier with a ramp
            if started:
                ramp_on = (first, outputs[k].ramp) if outputs[k].ramp else None
            ramp_off = None
            if last is not None and outputs[k + 1].ramp:
                turn, following = timeline[k + 1]
                new = following[slot]
                if not new.enable:
                    ramp_off = (4 * turn + current.offset, outputs[k + 1].ramp)
                elif new.bandwidth != current.bandwidth:
                    ramp_off = (4 * turn + min(current.offset, new.offset), outputs[k + 1].ramp)

            # acc[b] = base + F * (b - first + step), zero at a switch-on index
            base, step = (0, 0) if switch_on else (accumulator, 1)
            frequency = current.frequency
            if last is not None:
                accumulator = int(arith.nco_accumulator(base, frequency, last - 1 - first + step))

            g_eff = arith.effective_gain(current.gain)
            phase_offset = current.phase << 16
            stop = indices if last is None else min(last, indices)
            gains = _ramp_gains(slot, g_eff, first, stop, ramp_on, ramp_off)
            for begin in range(first, stop, CHUNK):
                finish = min(begin + CHUNK, stop)
                acc = arith.nco_accumulator(
                    base, frequency, np.arange(begin, finish, dtype=np.int64) - first + step)
                gain = g_eff if gains is None else gains[begin - first:finish - first]
                x = arith.apply_gain(buffer[:, begin:finish], gain)
                i, q = arith.cordic_rotate(x[0], x[1], acc + phase_offset)
                sums[current.antenna, 0, begin:finish] += i
                sums[current.antenna, 1, begin:finish] += q


def _ramp_gains(slot, g_eff, first, stop, ramp_on, ramp_off):
    """g_ramp for indices first to stop - 1, None where no ramp reaches them.

    f = max(0, min(R, b - B_on, B_off - b)). The frame length rule keeps the
    ramps of one carrier apart, and a case that breaks it is not modelled.
    """
    if stop <= first or (ramp_on is None and ramp_off is None):
        return None
    b = np.arange(first, stop, dtype=np.int64)
    gains = np.full(len(b), g_eff, np.int64)
    rising_end = None
    if ramp_on is not None:
        on, shift = ramp_on
        rising_end = on + (1 << shift)
        if on < first < rising_end:
            raise ValueError(f"slot {slot} ramps up across the switch index {first}")
        rising = b < rising_end
        gains[rising] = arith.ramp_gain(g_eff, b[rising] - on, shift)
    if ramp_off is not None:
        off, shift = ramp_off
        falling_start = off - (1 << shift)
        if rising_end is not None and falling_start < rising_end:
            raise ValueError(f"slot {slot} ramps down from index {falling_start} before its "
                             f"ramp-up ends at {rising_end}")
        falling = b >= falling_start
        gains[falling] = arith.ramp_gain(g_eff, np.maximum(off - b[falling], 0), shift)
    return gains
