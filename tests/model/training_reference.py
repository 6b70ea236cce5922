import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[2]
PERIOD = 32767


def prbs15():
    """s[0..14] = 1, s[n] = s[n-14] XOR s[n-15]."""
    bits = [1] * 15
    while len(bits) < PERIOD:
        bits.append(bits[-14] ^ bits[-15])
    return bits


SEQUENCE = prbs15()


def nominal_delays():
    """d_L = L + 1 bits for data lanes 0 to 7."""
    return [lane + 1 for lane in range(8)]


def delays_of_case(name):
    """d_L of a committed case, for the checks that must refuse a wrong one."""
    return json.loads((ROOT / "tests" / "cases" / "model" / name).read_text())["delays"]


def lane_streams(count, delays, first_bit=0):
    """Bits in time order of the nine lanes for `count` words, frame lane last."""
    streams = []
    for lane in range(9):
        delay = 0 if lane == 8 else delays[lane]
        streams.append([SEQUENCE[(first_bit + n - delay) % PERIOD] for n in range(4 * count)])
    return streams


def words_of(streams):
    """Link words: lane L in bits 4L+3..4L, bit 4L+3 first in time."""
    count = len(streams[0]) // 4
    words = []
    for m in range(count):
        word = 0
        for lane in range(9):
            for t in range(4):
                word |= streams[lane][4 * m + t] << (4 * lane + 3 - t)
        words.append(word)
    return words


def streams_of(words):
    streams = [[] for _ in range(9)]
    for word in words:
        for lane in range(9):
            for t in range(4):
                streams[lane].append((int(word) >> (4 * lane + 3 - t)) & 1)
    return streams


def checker(words, slips, delays):
    """Error flags of each rx cycle, worked through the windows one cycle at a
    time: 9 self-checks, then 8 cross-checks. History starts at zero."""
    history = [[0] * 64 for _ in range(9)]      # newest last
    flags = []
    for word in words:
        for lane in range(9):
            for t in range(4):
                history[lane].append((int(word) >> (4 * lane + 3 - t)) & 1)
            history[lane] = history[lane][-64:]
        row = []
        for lane in range(9):
            h = history[lane]
            wrong = any(h[-1 - i] != h[-1 - i - 14] ^ h[-1 - i - 15] for i in range(4))
            row.append(wrong or not any(h[-15:]))

        # W[i] is the bit i places before the newest
        for lane in range(8):
            k = slips[lane]
            window = history[lane]
            frame = history[8]
            lane_bits = [window[-1 - i] for i in range(4 - k, 8 - k)]
            frame_bits = [frame[-1 - i] for i in range(4 + delays[lane], 8 + delays[lane])]
            row.append(lane_bits != frame_bits)
        flags.append(row)
    return flags
