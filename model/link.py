"""Link words, the deframer and link impairments.

A link word is a 36-bit integer in a uint64: data bits 31:0 (I in 31:16, Q in
15:0) and the frame-lane bits S, C, V, P in bits 35, 34, 33, 32. Lane L (0 to 7)
is bits 4L+3:4L and the frame lane is lane 8, bits 35:32, each most significant
bit first in time.

A LinkStream holds the words the receiver gets, in order, and the clock stops
between them. `deframe` applies the framing rules of the specification and
returns one Framing per acquisition. rx resets and training hold the
receiver without a clock stop and are kept as stops of zero cycles, and so is a
resync that tx requests, which drops framing where it reaches a framed receiver.
Word alignment is abstracted: the receiver
counts good-parity words at its current bit offset, moves the offset by one bit
after every bad word, and hunts for a frame start after 64 good words in a row.
"""

import bisect
from dataclasses import dataclass, field, replace

import numpy as np

S_BIT, C_BIT, V_BIT, P_BIT = 35, 34, 33, 32
LANES = 9
ALIGN_WORDS = 64
ERROR_WINDOW = 16
ERROR_LIMIT = 3
LEAD_WORDS = 96
CHUNK = 1 << 20

WORD_MASK = (1 << 36) - 1

TRAINING = "training"
RESYNC = "resync"
HOLD_CAUSES = ("rx reset", TRAINING)   # framing ends at a hold of rx, which then skips its words


def _prbs7():
    bits = [1] * 7
    while len(bits) < 127:
        bits.append(bits[-6] ^ bits[-7])
    return np.array(bits, dtype=np.uint64)


POSITION_SEQUENCE = _prbs7()


# WORDS
def parity(words):
    """XOR of the 36 bits of each word, 0 for a good word."""
    v = np.asarray(words, dtype=np.uint64)
    v = v ^ (v >> np.uint64(32))
    v = v ^ (v >> np.uint64(16))
    v = v ^ (v >> np.uint64(8))
    v = v ^ (v >> np.uint64(4))
    v = v ^ (v >> np.uint64(2))
    v = v ^ (v >> np.uint64(1))
    return (v & np.uint64(1)).astype(np.uint8)


def make_words(i, q, s, c, v):
    """Words with even parity. A word with V clear carries zero data."""
    v = np.asarray(v, dtype=np.uint64)
    data = ((np.asarray(i, dtype=np.int64) & 0xFFFF).astype(np.uint64) << np.uint64(16)) \
        | (np.asarray(q, dtype=np.int64) & 0xFFFF).astype(np.uint64)
    data = np.where(v != 0, data, np.uint64(0))
    words = (data | (np.asarray(s, dtype=np.uint64) << np.uint64(S_BIT))
             | (np.asarray(c, dtype=np.uint64) << np.uint64(C_BIT))
             | (v << np.uint64(V_BIT)))
    return words | (parity(words).astype(np.uint64) << np.uint64(P_BIT))


def flag(words, bit):
    return ((np.asarray(words, dtype=np.uint64) >> np.uint64(bit)) & np.uint64(1)).astype(np.uint8)


def samples(words):
    """I and Q of each word as int64, zero where V is clear."""
    words = np.asarray(words, dtype=np.uint64)
    i = ((words >> np.uint64(16)) & np.uint64(0xFFFF)).astype(np.int64)
    q = (words & np.uint64(0xFFFF)).astype(np.int64)
    i = np.where(i >= 1 << 15, i - (1 << 16), i)
    q = np.where(q >= 1 << 15, q - (1 << 16), q)
    valid = flag(words, V_BIT) == 1
    return np.where(valid, i, 0), np.where(valid, q, 0)


def expected_position_bit(position):
    """C of a word `position` words after its frame start (position >= 1)."""
    return POSITION_SEQUENCE[(np.asarray(position, dtype=np.int64) - 1) % 127]


# STREAM
@dataclass(frozen=True)
class ClockStop:
    index: int          # first word received after the stop
    cycles: int         # rx cycles without a clock
    rx_reset: bool      # the stop also resets rx
    held: int = 0       # received words that rx ignores from `index` on, held in reset
    cause: str = "rx reset"
    earliest: int | None = None     # earliest word at which rx may stop, when uncertain
    heartbeat: bool | None = None   # tx's heartbeat timed out in the stop, None to take it from the length


@dataclass
class LinkStream:
    words: np.ndarray
    stops: list = field(default_factory=list)

    def __post_init__(self):
        self.words = np.ascontiguousarray(self.words, dtype=np.uint64)
        self.stops = sorted(self.stops, key=lambda stop: stop.index)

    def __len__(self):
        return len(self.words)

    def time(self, index):
        """rx cycle at which word `index` arrives, counting clock stops."""
        lost = sum(stop.cycles for stop in self.stops if stop.index <= index)
        return int(index) + lost

    def view(self, offset, start, stop):
        """Words start..stop-1 cut `offset` bits later on every lane."""
        start, stop = max(0, start), min(len(self.words), stop)
        if offset == 0 or stop <= start:
            return self.words[start:stop]
        head = self.words[start:stop]
        tail = self.words[start + 1:stop + 1]
        if len(tail) < len(head):
            tail = np.concatenate([tail, np.zeros(1, np.uint64)])
        low = (1 << offset) - 1
        keep = _every_lane(0xF & ~low)
        carry = _every_lane(low)
        return ((head << np.uint64(offset)) & keep) | ((tail >> np.uint64(4 - offset)) & carry)


def _every_lane(nibble):
    return np.uint64(sum(nibble << (4 * lane) for lane in range(LANES)))


# ENCODER
def encode(i, q, valid, frame_length, commits=(), lead=LEAD_WORDS):
    """Link words for per-turn slot samples.

    i, q and valid have shape (turns, 8). Frame k starts at word lead + k *
    frame_length and has its commit flag set when k is in `commits`. The lead
    words are the idle tail of a preceding frame, so the receiver can align
    before the first frame start.
    """
    check_frame_length(frame_length)
    if not 0 <= lead < frame_length:
        raise ValueError("lead must be shorter than a frame")
    i = np.asarray(i).reshape(-1)
    q = np.asarray(q).reshape(-1)
    valid = np.asarray(valid).reshape(-1).astype(np.uint8)

    count = lead + len(i)
    position = (np.arange(count, dtype=np.int64) - lead) % frame_length
    start = (position == 0).astype(np.uint8)
    c = np.where(start == 1, 0, expected_position_bit(np.maximum(position, 1))).astype(np.uint8)
    frames = (np.arange(count) - lead) // frame_length
    commit_frames = np.asarray(sorted(commits), dtype=np.int64)
    c[(start == 1) & np.isin(frames, commit_frames)] = 1

    full_i = np.concatenate([np.zeros(lead, np.int64), i])
    full_q = np.concatenate([np.zeros(lead, np.int64), q])
    full_v = np.concatenate([np.zeros(lead, np.uint8), valid])
    return LinkStream(make_words(full_i, full_q, start, c, full_v))


def check_frame_length(frame_length):
    if frame_length < 256 or frame_length % 16:
        raise ValueError(f"frame length {frame_length} is not a multiple of 16 of at least 256")


def place_carriers(turns, carriers):
    """Per-turn slot samples for a set of carriers.

    Each carrier is a dict with slot, bandwidth (5, 10 or 20), start and stop
    turns and samples, an (n, 2) array of I and Q. A 10 MHz carrier takes one
    sample a turn, a 5 MHz carrier one on every even turn, and a 20 MHz carrier
    on slot 2j two a turn on slots 2j and 2j+1. Returns i, q and valid of shape
    (turns, 8).
    """
    i = np.zeros((turns, 8), np.int64)
    q = np.zeros((turns, 8), np.int64)
    valid = np.zeros((turns, 8), np.uint8)
    for carrier in carriers:
        slot, bandwidth = carrier["slot"], carrier["bandwidth"]
        first, last = carrier["start"], min(carrier["stop"], turns)
        data = np.asarray(carrier["samples"], dtype=np.int64)
        if bandwidth == 10:
            rows, columns = np.arange(first, last), np.full(last - first, slot)
        elif bandwidth == 5:
            rows = np.arange(first + (first & 1), last, 2)
            columns = np.full(len(rows), slot)
        elif bandwidth == 20:
            if slot % 2:
                raise ValueError("a 20 MHz carrier is placed on an even slot")
            rows = np.repeat(np.arange(first, last), 2)
            columns = np.tile([slot, slot + 1], last - first)
        else:
            raise ValueError(f"bandwidth {bandwidth} MHz")
        if len(data) < len(rows):
            raise ValueError(f"carrier on slot {slot} needs {len(rows)} samples")
        i[rows, columns] = data[:len(rows), 0]
        q[rows, columns] = data[:len(rows), 1]
        valid[rows, columns] = 1
    return i, q, valid


# IMPAIRMENTS
def _shifted_stops(stream, at, removed):
    stops = []
    for stop in stream.stops:
        if stop.index >= at + removed:
            stops.append(replace(stop, index=stop.index - removed))
        elif stop.index <= at:
            stops.append(stop)
    return stops


def drop_words(stream, at, count):
    """Lose `count` whole words from word `at` on, the clock running on."""
    words = np.concatenate([stream.words[:at], stream.words[at + count:]])
    return LinkStream(words, _shifted_stops(stream, at, count))


def stop_clock(stream, at, cycles, rx_reset=False, heartbeat=None):
    """Stop the link clock for `cycles` words from word `at`; those words are lost.

    heartbeat says whether tx's heartbeat timed out in the stop, which the
    length decides for a stop below 10 cycles or of 20 cycles or more.
    """
    words = np.concatenate([stream.words[:at], stream.words[at + cycles:]])
    stops = _shifted_stops(stream, at, cycles) + [ClockStop(at, cycles, rx_reset, heartbeat=heartbeat)]
    return LinkStream(words, stops)


def slip_bit(stream, at, lane=None, late=True, until=None):
    """Slip the lane bit streams by one bit from word `at` to word `until`.

    lane None slips every lane, as a slip of the forwarded clock does. late
    delays the bits by one (a bit is repeated), otherwise they advance (a bit is
    lost).
    """
    words = stream.words.copy()
    stop = len(words) if until is None else min(until, len(words))
    lanes = range(LANES) if lane is None else [lane]
    mask = _every_lane(0xF) if lane is None else np.uint64(0xF << (4 * lane))
    body = stream.words[at:stop]
    if late:
        before = stream.words[at - 1:stop - 1] if at > 0 else \
            np.concatenate([np.zeros(1, np.uint64), stream.words[:stop - 1]])
        low = np.uint64(sum(1 << (4 * k) for k in lanes))
        moved = ((body >> np.uint64(1)) & _every_lane(0x7)) | ((before & low) << np.uint64(3))
    else:
        after = stream.words[at + 1:stop + 1]
        if len(after) < len(body):
            after = np.concatenate([after, np.zeros(1, np.uint64)])
        top = np.uint64(sum(8 << (4 * k) for k in lanes))
        moved = ((body << np.uint64(1)) & _every_lane(0xE)) | ((after & top) >> np.uint64(3))
    words[at:stop] = (body & ~mask) | (moved & mask)
    return LinkStream(words, list(stream.stops))


def flip_bits(stream, at, bits):
    """Invert the given bits (0 to 35) of word `at`."""
    words = stream.words.copy()
    for bit in np.atleast_1d(bits):
        words[at] ^= np.uint64(1) << np.uint64(int(bit))
    return LinkStream(words, list(stream.stops))


# LANE BITS
_LANE_SHIFTS = np.array([[4 * lane + 3 - t for t in range(4)] for lane in range(LANES)], np.uint64)


def lane_bits(words):
    """Bits of the nine lanes in time order, shape (9, 4 * words)."""
    words = np.asarray(words, dtype=np.uint64)
    bits = (words[None, :, None] >> _LANE_SHIFTS[:, None, :]) & np.uint64(1)
    return bits.reshape(LANES, -1).astype(np.uint8)


def lane_words(bits):
    """Words from the bits of the nine lanes, the inverse of lane_bits."""
    bits = np.asarray(bits, dtype=np.uint64).reshape(LANES, -1, 4)
    words = np.zeros(bits.shape[1], np.uint64)
    for lane in range(LANES):
        for t in range(4):
            words |= bits[lane, :, t] << _LANE_SHIFTS[lane, t]
    return words


def shift_lanes(words, segments):
    """Delay each lane by whole bits, piecewise.

    segments is a list of (first word, delays), delays holding one integer per
    lane (positive later in time, negative earlier), each applying from its
    first word up to the next. A bit from outside the words is 0.
    """
    words = np.asarray(words, dtype=np.uint64)
    if not len(segments) or all(not any(delays) for _, delays in segments):
        return words.copy()
    bits = lane_bits(words)
    total = bits.shape[1]
    out = bits.copy()
    bounds = [4 * first for first, _ in segments[1:]] + [total]
    for (first, delays), last in zip(segments, bounds):
        low, high = max(4 * first, 0), min(last, total)
        if high <= low:
            continue
        n = np.arange(low, high)
        for lane in range(LANES):
            source = n - int(delays[lane])
            inside = (source >= 0) & (source < total)
            out[lane, low:high] = np.where(inside, bits[lane, np.clip(source, 0, total - 1)], 0)
    return lane_words(out)


def delay_lanes(words, delays):
    """Every lane late by its own whole number of bits over all the words."""
    return shift_lanes(words, [(0, delays)])


# TRAINING PATTERN
# PRBS-15, x^15 + x^14 + 1 in Fibonacci form, seed all ones. The frame lane
# sends s[n] and data lane L sends s[n - (L + 1)], n counting the bits of a
# lane from the first bit in time of the first training word.
PRBS_PERIOD = 32767
TRAINING_DELAYS = tuple(range(1, 9))     # d_L of data lanes 0 to 7, in bits
SLIP_RANGE = (-4, 3)
SLIP_BASE = 4                            # f0 of the cross-check window


def _prbs15():
    bits = np.ones(PRBS_PERIOD + 15, np.uint8)
    for n in range(15, len(bits)):
        bits[n] = bits[n - 14] ^ bits[n - 15]
    return bits[:PRBS_PERIOD]


PRBS15 = _prbs15()


def training_words(count, first_bit=0, delays=TRAINING_DELAYS):
    """`count` link words of the training pattern, bit `first_bit` first."""
    n = first_bit + np.arange(4 * count, dtype=np.int64)
    bits = np.zeros((LANES, len(n)), np.uint8)
    bits[8] = PRBS15[n % PRBS_PERIOD]
    for lane, delay in enumerate(delays):
        bits[lane] = PRBS15[(n - delay) % PRBS_PERIOD]
    return lane_words(bits)


def slip_lanes(words, slips):
    """The data lanes as LANE_SLIP takes them: slip k takes a lane's bits k
    bits later in time. slips holds one value per data lane."""
    return shift_lanes(words, [(0, [-int(k) for k in slips] + [0])])


# LANE CHECKERS
def lane_checks(words, slips=(0,) * 8, delays=TRAINING_DELAYS):
    """Error words of the self-checks (9 lanes) and cross-checks (8 data lanes).

    Each word is one rx cycle of raw group bits. A self-check word is in error
    when a new bit differs from b[-14] XOR b[-15] of its lane or the lane's
    last 15 bits are all zero. A cross-check word compares the lane's bits at
    the slipped window W[7-k:4-k] with the frame lane's raw W[7+d:4+d]. Bits
    before the first word read as 0, so the first four words are not
    meaningful.
    """
    bits = lane_bits(words).astype(np.int8)
    count = bits.shape[1] // 4
    history = 64
    padded = np.concatenate([np.zeros((LANES, history), np.int8), bits], axis=1)
    n = history + np.arange(4 * count)

    recurrence = padded[:, n] != (padded[:, n - 14] ^ padded[:, n - 15])
    self_errors = recurrence.reshape(LANES, count, 4).any(axis=2)
    ones = np.concatenate([np.zeros((LANES, 1), np.int64), np.cumsum(padded, axis=1)], axis=1)
    newest = history + 4 * np.arange(count) + 3
    zero = (ones[:, newest + 1] - ones[:, newest - 14]) == 0
    self_errors |= zero

    # W[i] of word m is bit 4m + 3 - i
    cross_errors = np.zeros((8, count), bool)
    j = (history + 4 * np.arange(count))[:, None] + np.arange(-4, 0)[None, :]
    for lane in range(8):
        k, d = int(slips[lane]), int(delays[lane])
        lane_side = padded[lane, np.clip(j + k, 0, padded.shape[1] - 1)]
        frame_side = padded[8, j - d]
        cross_errors[lane] = (lane_side != frame_side).any(axis=1)
    return self_errors.T, cross_errors.T


# EYES AT THE DELAYF
def eye_centres(delay_ps, unit_ps, step_ps=25, taps=128, margin=0):
    """(tap, bits) of every eye centre in the tap range, widened by `margin`
    taps either side, for a lane whose bits reach the DELAYF `delay_ps` after
    the clock-centred position. At a centre delay_ps + tap * step_ps is a
    whole number `bits` of unit intervals, and the lane is sampled `bits`
    bits late."""
    centres = []
    bits = int(np.floor((delay_ps - margin * step_ps) / unit_ps))
    while True:
        tap = (bits * unit_ps - delay_ps) / step_ps
        if tap > taps - 0.5 + margin:
            return centres
        if tap >= -0.5 - margin:
            centres.append((tap, bits))
        bits += 1


def lane_offset(delay_ps, tap, unit_ps, step_ps=25):
    """Whole bits by which a lane is sampled late at a tap, and the distance
    in ps of the sample point from the eye centre."""
    total = delay_ps + tap * step_ps
    bits = int(np.floor(total / unit_ps + 0.5))
    return bits, total - bits * unit_ps


# DEFRAMER
@dataclass
class Framing:
    anchor: int                 # received word index of word 0
    frame_length: int
    offset: int                 # bit offset of the word alignment
    aligned: int                # word after the 64 good-parity words
    end: int | None             # word at which framing is lost, None at stream end
    cause: str
    frame_starts: np.ndarray    # words of acquired frame starts (S and good parity)
    commit_flags: np.ndarray    # C on those words
    parity_errors: int = 0
    position_errors: int = 0


class _Aligner:
    """Good-parity search at each bit offset, in growing windows."""

    def __init__(self, stream):
        self.stream = stream

    def next_bad(self, offset, start):
        size = 256
        position = start
        while position < len(self.stream):
            good = parity(self.stream.view(offset, position, position + size)) == 0
            bad = np.flatnonzero(~good)
            if len(bad):
                return position + int(bad[0])
            position += size
            size = min(size * 4, CHUNK)
        return len(self.stream)

    def next_start(self, offset, start):
        position = start
        while position < len(self.stream):
            words = self.stream.view(offset, position, position + CHUNK)
            hit = np.flatnonzero((parity(words) == 0) & (flag(words, S_BIT) == 1))
            if len(hit):
                return position + int(hit[0])
            position += CHUNK
        return None


def deframe(stream, frame_length):
    """Acquisitions of a stream. frame_length is a number or a function of the
    anchor's word index (FRAME_LENGTH is taken at each acquisition)."""
    length_at = frame_length if callable(frame_length) else (lambda index: frame_length)
    resets = [stop.index for stop in stream.stops if stop.rx_reset]
    held = {stop.index: stop.held for stop in stream.stops if stop.rx_reset}
    aligner = _Aligner(stream)
    acquisitions = []
    position, offset = 0, 0

    released = None
    while True:
        found = _acquire(stream, aligner, resets, position, offset, held, released)
        if found is None:
            return acquisitions
        anchor, offset, aligned = found
        length = length_at(anchor)
        check_frame_length(length)
        framing = _track(stream, resets, anchor, offset, length)
        framing.aligned = aligned
        acquisitions.append(framing)
        if framing.end is None:
            return acquisitions
        if framing.cause in HOLD_CAUSES:
            position = framing.end + held.get(framing.end, 0)
            released = framing.end
        else:
            position = framing.end + 1
            released = None


def _acquire(stream, aligner, resets, position, offset, held=None, released=None):
    """Anchor, bit offset and end of alignment of the next acquisition from
    word `position`. `released` is the rx reset that `position` follows, which
    is not taken again."""
    held = held or {}
    first = position if released is None else max(position, released + 1)
    while position < len(stream):
        reset = _next_reset(resets, first)
        bad = aligner.next_bad(offset, position)
        run_end = min(bad, reset)
        if run_end - position >= ALIGN_WORDS:
            aligned = position + ALIGN_WORDS
            anchor = aligner.next_start(offset, aligned)
            if anchor is None:
                return None
            # A reset on the first word of the hunt restarts the count too
            if reset <= anchor:
                position, first = reset + held.get(reset, 0), reset + 1
                continue
            return anchor, offset, aligned
        if reset <= bad:
            position, first = reset + held.get(reset, 0), reset + 1
        else:
            position, offset = bad + 1, (offset + 1) % 4
            first = max(first, position)
    return None


def _next_reset(resets, position):
    """The first rx reset at or after word `position`."""
    k = bisect.bisect_left(resets, position)
    return resets[k] if k < len(resets) else float("inf")


def _track(stream, resets, anchor, offset, length):
    causes = {}
    for stop in stream.stops:
        if stop.rx_reset:
            causes.setdefault(stop.index, stop.cause)

    # A resync request ends the framing like a reset, and rx then aligns again
    # from the next word
    resyncs = sorted(stop.index for stop in stream.stops if stop.cause == RESYNC and not stop.rx_reset)
    resync = _next_reset(resyncs, anchor + 1)
    reset = _next_reset(resets, anchor + 1)
    if resync < reset:
        reset = resync
        causes[int(resync)] = RESYNC
    limit = len(stream) if reset == float("inf") else int(reset)
    history = np.zeros(ERROR_WINDOW - 1, np.int64)
    starts, flags = [], []
    parity_errors = position_errors = 0

    for begin in range(anchor, len(stream), CHUNK):
        finish = min(limit, begin + CHUNK)
        if finish <= begin:
            break
        words = stream.view(offset, begin, finish)
        good = parity(words) == 0
        s = flag(words, S_BIT)
        c = flag(words, C_BIT)
        position = (np.arange(begin, finish, dtype=np.int64) - anchor) % length
        at_start = position == 0
        wrong_c = ~at_start & (c != expected_position_bit(np.maximum(position, 1)))
        error = (~good | wrong_c).astype(np.int64)

        padded = np.concatenate([[0], np.cumsum(np.concatenate([history, error]))])
        in_window = padded[ERROR_WINDOW:] - padded[:-ERROR_WINDOW]
        misplaced = good & (s == 1) & ~at_start
        missing = good & (s == 0) & at_start
        lost = misplaced | missing | (in_window >= ERROR_LIMIT)

        hit = np.flatnonzero(lost)
        stop = int(hit[0]) if len(hit) else len(words)
        head = slice(0, stop + 1 if len(hit) else stop)
        parity_errors += int((~good[head]).sum())
        position_errors += int(wrong_c[head].sum())
        acquired = np.flatnonzero(good[:stop] & (s[:stop] == 1) & at_start[:stop])
        starts.append(begin + acquired)
        flags.append(c[acquired])

        if len(hit):
            k = int(hit[0])
            cause = ("misplaced frame start" if misplaced[k] else
                     "missing frame start" if missing[k] else "word errors")
            return _framing(anchor, length, offset, begin + k, cause, starts, flags,
                            parity_errors, position_errors)
        history = np.concatenate([history, error])[-(ERROR_WINDOW - 1):]
        if finish == limit and limit < len(stream):
            return _framing(anchor, length, offset, reset, causes.get(reset, "rx reset"), starts, flags,
                            parity_errors, position_errors)

    return _framing(anchor, length, offset, None, "end of stream", starts, flags,
                    parity_errors, position_errors)


def _framing(anchor, length, offset, end, cause, starts, flags, parity_errors, position_errors):
    starts = np.concatenate(starts).astype(np.int64) if starts else np.zeros(0, np.int64)
    flags = np.concatenate(flags).astype(np.uint8) if flags else np.zeros(0, np.uint8)
    return Framing(anchor=anchor, frame_length=length, offset=offset, aligned=anchor, end=end,
                   cause=cause, frame_starts=starts, commit_flags=flags,
                   parity_errors=parity_errors, position_errors=position_errors)
