from dataclasses import dataclass, replace

import numpy as np

import reference as ref


@dataclass(frozen=True)
class Step:
    """A restart (turn 0) or a commit at turn Tc, with its set's RAMP.LENGTH and trims."""
    turn: int
    config: tuple
    ramp: int = 0
    trim: tuple = (0, 0)


def configs(steps):
    return [(step.turn, step.config) for step in steps]


# RAMP
def ramp_bounds(slot, steps):
    """B_on and B_off events of one slot, by the specification's table of cases.

    Returns (starts, stops): starts are (B_on, k), stops (B_off, k, Sw).
    """
    starts, stops = [], []
    previous = ref.Setting()
    for step in steps:
        new = ref.in_use(step.config)[slot]
        sw = 4 * step.turn + ref.SWITCH_DELAY
        was_on, is_on = previous.enable, new.enable
        changed = was_on and is_on and previous.bandwidth != new.bandwidth
        if step.ramp and was_on and (not is_on or changed):
            old_offset = ref.OFFSETS[previous.bandwidth]
            if is_on:
                stops.append((4 * step.turn + min(old_offset, ref.OFFSETS[new.bandwidth]),
                              step.ramp, sw))
            else:
                stops.append((4 * step.turn + old_offset, step.ramp, sw))
        if step.ramp and is_on and (not was_on or changed):
            starts.append((sw, step.ramp))
        previous = new
    return starts, stops


def ramp_gains(slot, steps, indices):
    """g per index: g_eff, or (g_eff * f) >> k inside a ramp."""
    _, _, _, g_eff = ref.output_schedule(slot, configs(steps), indices)
    gains = g_eff.copy()
    starts, stops = ramp_bounds(slot, steps)
    for on, k in starts:
        for b in range(on, min(on + 2 ** k, indices)):
            gains[b] = (int(g_eff[b]) * (b - on)) >> k
    for off, k, sw in stops:
        for b in range(max(off - 2 ** k, 0), min(sw, indices)):
            f = max(0, min(2 ** k, off - b))
            gains[b] = (int(g_eff[b]) * f) >> k
    return gains


# TRIM
def trimmed(fhb, steps, antenna):
    """DAC samples of one antenna: FHB output m - t, zero before output 0,
    the trim changing at DAC sample 2 Sw."""
    count = fhb.shape[-1]
    trim = np.zeros(count, np.int64)
    for step in steps:
        start = 0 if step.turn == 0 else 2 * (4 * step.turn + ref.SWITCH_DELAY)
        trim[min(start, count):] = step.trim[antenna]
    source = np.arange(count) - trim
    out = np.zeros_like(fhb)
    present = source >= 0
    out[:, present] = fhb[:, source[present]]
    return out


# DAC
def expected_dac(steps, i, q, turns=None):
    """DAC samples (antenna, rail, m) of one acquisition with ramps and trims."""
    turns = i.shape[0] if turns is None else turns
    indices = 4 * turns
    sums = np.zeros((2, 2, indices), np.int64)
    for slot in range(8):
        buffer = ref.buffer_entries(slot, configs(steps), i, q, indices)
        enable, antenna, theta, _ = ref.output_schedule(slot, configs(steps), indices)
        scaled = ref.apply_gain(buffer, ramp_gains(slot, steps, indices))
        out_i, out_q = ref.rotate(scaled[0], scaled[1], theta)
        for ant in range(2):
            mask = enable & (antenna == ant)
            sums[ant, 0] += np.where(mask, out_i, 0)
            sums[ant, 1] += np.where(mask, out_q, 0)
    return np.stack([trimmed(ref.final_half_band(ref.saturate(sums[ant], 17)), steps, ant)
                     for ant in range(2)])


# ACCUMULATOR
def operands(new, old, k):
    """Up, down and restart operands of one slot formed at ARM, by the
    specification's table. new and old are the armed and committed settings
    with effective enables, k the armed RAMP.LENGTH or 0."""
    changed = new.enable and old.enable and new.bandwidth != old.bandwidth
    starts = new.enable and (not old.enable or changed)
    stops = old.enable and (not new.enable or changed)
    g_new, g_old = ref.effective_gain(new.gain), ref.effective_gain(old.gain)
    if k and starts:
        up = g_new << (6 - k)
    else:
        full_new = g_new << 6 if new.enable else 0
        full_old = g_old << 6 if old.enable and not (k and stops) else 0
        up = full_new - full_old
    down = -(g_old << (6 - k)) if k and stops else 0
    restart = (g_new << (6 - k) if k else g_new << 6) if new.enable else 0
    return up % 2 ** 22, down % 2 ** 22, restart, bool(k and starts), bool(k and new.enable)


def accumulator_gains(slot, steps, indices, differences=True, down_from_armed=False):
    """Bits 21:6 of the 22-bit ramp accumulator, adding the operands of the
    specification's tables modulo 2^22. The first step is the restart.
    differences=False adds nothing at the Sw of a commit, as a stepped
    accumulator without the up operand's difference would, and down_from_armed forms
    the down operand from the armed gain in place of the committed one."""
    mask = (1 << 22) - 1
    adds = {}
    committed = ref.Setting()
    for position, step in enumerate(steps):
        new = ref.in_use(step.config)[slot]
        sw = 4 * step.turn + ref.SWITCH_DELAY
        k = step.ramp
        old = committed
        if position == 0:
            old = ref.Setting()
        up, down, restart, ramp_start, restart_ramp = operands(
            new, replace(new, enable=old.enable, bandwidth=old.bandwidth) if down_from_armed else old, k)
        if position == 0:
            up, ramp_start = restart, restart_ramp
        elif not differences and not ramp_start:
            up = 0
        if not ramp_start:
            adds.setdefault(sw, []).append(up)
        else:
            for b in range(sw + 1, sw + 2 ** k + 1):
                adds.setdefault(b, []).append(up)
        if down:
            changed = new.enable and old.enable and new.bandwidth != old.bandwidth
            offset = ref.OFFSETS[old.bandwidth]
            if changed:
                offset = min(offset, ref.OFFSETS[new.bandwidth])
            off = 4 * step.turn + offset
            for b in range(off - 2 ** k + 1, off + 1):
                adds.setdefault(b, []).append(down)
        committed = new

    values = np.zeros(indices, np.int64)
    a = 0
    for b in range(indices):
        for amount in adds.get(b, []):
            a = (a + amount) & mask
        values[b] = a >> 6
    return values
