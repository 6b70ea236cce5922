"""The host's cancellation pulse of one antenna, from its carrier plan."""

from dataclasses import dataclass

import numpy as np

from .cfr import PULSE_ONE

SAMPLE_RATE = 122.88e6
SUBCARRIER_SPACING = 15e3
SUBCARRIERS = {5: 300, 10: 600, 20: 1200}
ATTENUATION = 50.0                  # dB, the component window's stopband
EDGE_MARGIN = 0.5                   # transition widths between a component's edge and its adjacent channel


@dataclass(frozen=True)
class PlanCarrier:
    frequency: float                # Hz, centre as the NCO places it
    bandwidth: int                  # MHz, 5, 10 or 20
    power: float                    # linear, any common unit


def occupied_edge(bandwidth):
    return SUBCARRIERS[bandwidth] // 2 * SUBCARRIER_SPACING


def kaiser_beta(attenuation):
    if attenuation > 50:
        return 0.1102 * (attenuation - 8.7)
    if attenuation >= 21:
        return 0.5842 * (attenuation - 21) ** 0.4 + 0.07886 * (attenuation - 21)
    return 0.0


def transition_width(attenuation, length):
    """Kaiser's estimate of the window's transition band in Hz."""
    return (attenuation - 7.95) / 14.36 * SAMPLE_RATE / length


def component_edges(carrier, plan, length, attenuation=ATTENUATION, margin=EDGE_MARGIN,
                    narrowing=True):
    """Lower and upper edge of a carrier's component, in Hz from its centre.

    Each edge is the occupied edge, pulled in where the window's transition
    would otherwise reach the adjacent channel at channel spacing on that
    side. A side whose adjacent channel holds another carrier of the antenna
    is not pulled in, because that carrier's own component covers it.
    """
    occupied = occupied_edge(carrier.bandwidth)
    adjacent = carrier.bandwidth * 1e6 - occupied
    limit = adjacent - margin * transition_width(attenuation, length)
    edges = []
    for side in (-1, 1):
        centre = carrier.frequency + side * carrier.bandwidth * 1e6
        low = centre - occupied
        high = centre + occupied
        taken = any(other is not carrier
                    and low < other.frequency + other.bandwidth * 5e5
                    and high > other.frequency - other.bandwidth * 5e5 for other in plan)
        edge = occupied if taken or not narrowing else min(occupied, limit)
        if edge <= 0:
            raise ValueError(f"a {carrier.bandwidth} MHz carrier leaves no band for its component "
                             f"at L = {length} and {attenuation:g} dB")
        edges.append(side * edge)
    return edges


def component(carrier, edges, length, attenuation):
    """Windowed band-pass from the two edges, centred at k = L/2, complex."""
    m = np.arange(length) - length // 2
    low, high = edges
    with np.errstate(divide="ignore", invalid="ignore"):
        band = (np.exp(2j * np.pi * high * m / SAMPLE_RATE)
                - np.exp(2j * np.pi * low * m / SAMPLE_RATE)) / (2j * np.pi * m)
    band[length // 2] = (high - low) / SAMPLE_RATE
    window = np.kaiser(length + 1, kaiser_beta(attenuation))[:length]
    return band * window * np.exp(2j * np.pi * carrier.frequency * m / SAMPLE_RATE)


def design_float(plan, length, attenuation=ATTENUATION, margin=EDGE_MARGIN, narrowing=True):
    """Sum of the components, each weighted so that its share of the
    cancellation noise follows its carrier's power, scaled to 1 at L/2."""
    if not plan:
        raise ValueError("an empty plan has no pulse")
    pulse = np.zeros(length, complex)
    for carrier in plan:
        if carrier.power <= 0:
            raise ValueError(f"carrier at {carrier.frequency / 1e6:g} MHz has power {carrier.power}")
        edges = component_edges(carrier, plan, length, attenuation, margin, narrowing)
        shape = component(carrier, edges, length, attenuation)
        pulse += np.sqrt(carrier.power / np.vdot(shape, shape).real) * shape
    return pulse / pulse[length // 2].real


def quantize(pulse):
    """Words (L, 2) of c_i and c_q, 16 bits with 14 fraction bits, centre exactly 1."""
    words = np.round(np.stack([pulse.real, pulse.imag], axis=1) * PULSE_ONE)
    if np.any(np.abs(words) > 32767):
        raise ValueError("pulse exceeds the 16-bit word")
    words = words.astype(np.int64)
    words[len(pulse) // 2] = (PULSE_ONE, 0)
    return words


def design(plan, length, attenuation=ATTENUATION, margin=EDGE_MARGIN, narrowing=True):
    return quantize(design_float(plan, length, attenuation, margin, narrowing))
