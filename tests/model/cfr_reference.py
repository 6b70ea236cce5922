"""CFR of one antenna written sample by sample from the specification, with
Python integers only, to check the vectorized model against."""

import math


def gain_inverse(stages):
    gain = 1.0
    for k in range(stages):
        gain *= math.sqrt(1 + 4.0 ** -k)
    return round(65536 / gain)


def peak_error(i, q, threshold, stages, guard, fraction, widths=None):
    start = (threshold * gain_inverse(stages) + (1 << (15 - guard))) >> (16 - guard)
    negate = i < 0
    x = (-i if negate else i) << guard
    y = (-q if negate else q) << guard
    u, v = start, 0
    for k in range(stages):
        d = 1 if y >= 0 else -1
        x, y = x + d * (y >> k), y - d * (x >> k)
        u, v = u - d * (v >> k), v + d * (u >> k)
        if widths is not None:
            widths.extend([x, y, u, v])
    if negate:
        u, v = -u, -v
    shift = guard - fraction
    e = ((i << guard) - u, (q << guard) - v)
    if widths is not None:
        widths.extend(e)
    return tuple((part + (1 << (shift - 1))) >> shift for part in e)


def simulate(i, q, settings_at, anchors, pages, p):
    """``settings_at(n)`` gives (enable, threshold, page) in force at n, and
    ``pages(page, n0)`` the (L, 2) words a peak at n0 reads. ``p`` holds N,
    L, W, NC, G, EF, TAIL, LAMBDA and D as attributes."""
    count = len(i)
    power = [i[n] * i[n] + q[n] * q[n] for n in range(count)]
    anchors = sorted(anchors)

    def latest_anchor(time):
        found = [a for a in anchors if a <= time]
        return found[-1] if found else None

    def seen(m, anchor):
        if m < 0 or m >= count or (anchor is not None and m < anchor):
            return 0
        return power[m]

    # Detection
    peaks = []
    for n in range(count):
        enable, threshold, page = settings_at(n)
        if not enable or power[n] <= threshold * threshold:
            continue
        anchor = latest_anchor(n)
        if all(power[n] > seen(m, anchor) for m in range(n - p.W, n)) and \
                all(power[n] >= power[m] if m < count else True for m in range(n + 1, n + p.W + 1)):
            peaks.append(n)

    # Allocation in offer order
    generators = [None] * p.N
    epoch = None
    allocated, dropped, suppressed = [], [], []
    for n0 in peaks:
        anchor = latest_anchor(n0 + p.LAMBDA)
        if anchor != epoch:
            generators = [None] * p.N
            epoch = anchor
        if anchor is not None and n0 < anchor + p.TAIL:
            suppressed.append(n0)
            continue
        enable, threshold, page = settings_at(n0)
        free = [g for g in range(p.N) if generators[g] is None or n0 - generators[g] >= p.L]
        if not free:
            dropped.append(n0)
            continue
        generators[free[0]] = n0
        e = peak_error(i[n0], q[n0], threshold, p.NC, p.G, p.EF)
        following = [a for a in anchors if a > n0 + p.LAMBDA]
        stop = following[0] if following else count
        allocated.append(dict(n0=n0, generator=free[0], e=e, words=pages(page, n0), page=page,
                              stop=stop))

    # Sum, one rounding, subtraction with saturation, anchor hold
    shift = 14 + p.EF
    y_i, y_q = [], []
    for n in range(count):
        total_i = total_q = 0
        for peak in allocated:
            k = n - peak["n0"] + p.L // 2
            if 0 <= k < p.L and n < peak["stop"]:
                c_i, c_q = peak["words"][k]
                e_i, e_q = peak["e"]
                total_i += e_i * c_i - e_q * c_q
                total_q += e_i * c_q + e_q * c_i
        s_i = (total_i + (1 << (shift - 1))) >> shift
        s_q = (total_q + (1 << (shift - 1))) >> shift
        held = any(a - p.D <= n < a + p.TAIL for a in anchors)
        y_i.append(0 if held else min(32767, max(-32768, i[n] - s_i)))
        y_q.append(0 if held else min(32767, max(-32768, q[n] - s_q)))
    return y_i, y_q, allocated, dropped, suppressed
