"""Lane training pattern and the error words of the lane checkers, from the specification."""

import numpy as np

LANES = 9
FRAME = 8
PERIOD = 32767
NOMINAL_DELAY = [lane + 1 for lane in range(8)]


def prbs15():
    """One period of s[n] = s[n-14] XOR s[n-15] from the all-ones seed."""
    bits = np.ones(PERIOD + 15, dtype=np.uint8)
    for n in range(15, PERIOD + 15):
        bits[n] = bits[n - 14] ^ bits[n - 15]
    return bits[:PERIOD]


SEQUENCE = prbs15()


def pattern(start, length, delay=0):
    """Bits start..start+length-1 in time of a lane sending s[n - delay]."""
    return SEQUENCE[(np.arange(start, start + length) - delay) % PERIOD]


def lane_bits(groups, lane):
    """The serial stream of one lane from the 4-bit groups of successive rx cycles."""
    nibbles = (np.asarray(groups, dtype=np.uint64) >> np.uint64(4 * lane)) & np.uint64(0xF)
    stream = np.zeros(4 * len(nibbles), dtype=np.uint8)
    for position in range(4):
        stream[position::4] = (nibbles >> np.uint64(3 - position)) & np.uint64(1)
    return stream


def self_errors(stream):
    """Error flag of each rx cycle's word on the self-check.

    A word fails when one of its four bits breaks the recurrence, or when the
    15 bits ending with its newest bit are all zero. Words whose history starts
    before the stream are marked -1 (unknown).
    """
    cycles = len(stream) // 4
    flags = np.full(cycles, -1, dtype=np.int8)
    bits = stream.astype(np.int32)
    for cycle in range(4, cycles):
        newest = 4 * cycle + 3
        broken = any(bits[n] != bits[n - 14] ^ bits[n - 15] for n in range(4 * cycle, newest + 1))
        silent = not bits[newest - 14:newest + 1].any()
        flags[cycle] = int(broken or silent)
    return flags


def cross_errors(data, frame, lane, slips):
    """Error flag of each rx cycle's word on the cross-check of a data lane.

    The lane's four bits after its slip k, W_L[7-k:4-k], are compared with the
    frame lane's W_F[7+d:4+d], d being the lane's nominal delay. W[i] is the
    bit 4c+3-i of the stream in cycle c. slips holds the slip of each cycle.
    """
    delay = NOMINAL_DELAY[lane]
    cycles = len(data) // 4
    flags = np.full(cycles, -1, dtype=np.int8)
    for cycle in range(4, cycles):
        slip = int(slips[cycle])
        lane_first = 4 * cycle - 4 + slip
        frame_first = 4 * cycle - 4 - delay
        if lane_first < 0 or frame_first < 0:
            continue
        flags[cycle] = int(np.any(data[lane_first:lane_first + 4] != frame[frame_first:frame_first + 4]))
    return flags


def window_word(groups, cycle, lane, first):
    """Bits W[first+3:first] of a lane's window in a cycle, as a 4-bit value.

    W[3:0] is the group of the cycle, W[7:4] and W[11:8] those of the two
    cycles before."""
    window = 0
    for back in range(3):
        index = cycle - back
        nibble = (int(groups[index]) >> (4 * lane)) & 0xF if index >= 0 else 0
        window |= nibble << (4 * back)
    return (window >> first) & 0xF


def gray_to_binary(gray, width=5):
    value = 0
    for bit in reversed(range(width)):
        value |= (((value >> (bit + 1)) & 1) ^ ((gray >> bit) & 1)) << bit
    return value
