#!/usr/bin/env python3
import argparse
import concurrent.futures
import dataclasses
import itertools
import json
import multiprocessing
import os
import pathlib
import sys
import time

# One BLAS thread per process, so --jobs is the number of cores used
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts"))

import measure_evm  # noqa: E402
from model import cfr, cfr_pulse, evm  # noqa: E402
from model.evm import Carrier  # noqa: E402

PAPR_LIMIT = 8.0                    # dB at a CCDF of 1e-4
EVM_LIMIT = 0.04
EVM_OFF_LIMIT = measure_evm.TARGET
OUT_OF_BAND_LIMIT = -65.0           # dBc
CCDF = 1e-4
THRESHOLD_DB = 7.7                  # X of the host rule T = rms * 10^(X / 20)
BACKOFFS = (13.0, 12.6)
SUBFRAMES = 50
SEEDS = (1, 2)
DAC_PER_TURN = int(evm.DAC_RATE / evm.TURN_RATE)

# CASES
CASES = dict(measure_evm.CASES)
CASES["sparse 5 MHz plan"] = evm.share_gains([
    Carrier(0, 5, 0, -20e6),
    Carrier(1, 5, 0, -10e6, phase=0x4000),
    Carrier(2, 5, 0, 0.0, phase=0x8000),
    Carrier(3, 5, 0, 10e6, phase=0xC000),
    Carrier(4, 5, 1, -15e6, phase=0x2000),
    Carrier(5, 5, 1, -5e6),
    Carrier(6, 5, 1, 5e6, phase=0x6000),
    Carrier(7, 5, 1, 15e6, phase=0xA000),
])


@dataclasses.dataclass(frozen=True)
class Choice:
    parameters: cfr.Parameters
    threshold_db: float
    attenuation: float
    margin: float
    narrowing: bool

    def label(self):
        p = self.parameters
        return (f"N {p.generators}, L {p.length}, W {p.window}, X {self.threshold_db:g} dB, "
                f"window {self.attenuation:g} dB, margin {self.margin:g}"
                + ("" if self.narrowing else ", no narrowing"))


def active_span(subframes):
    """DAC samples from the first symbol to the end of the last, as the
    demodulator finds them (lead plus the chain delay)."""
    start = evm.LEAD_TURNS * DAC_PER_TURN + evm.CHAIN_DELAY
    return start, start + subframes * evm.TURNS_PER_SUBFRAME * DAC_PER_TURN


def papr(samples):
    power = np.abs(samples) ** 2
    return float(10 * np.log10(np.quantile(power, 1 - CCDF) / power.mean()))


def band_power(spectrum, frequency, centre, half_width):
    return spectrum[np.abs(frequency - centre) <= half_width].sum()


def adjacent_channels(carrier, carriers):
    """Centre of the first adjacent channel on each side that no carrier of
    the antenna overlaps and that lies inside the DAC's Nyquist band."""
    spacing = carrier.bandwidth * 1e6
    occupied = cfr_pulse.occupied_edge(carrier.bandwidth)
    frequency = evm.nco_frequency(carrier.word)
    found = []
    for side in (-1, 1):
        step = 1
        while True:
            centre = frequency + side * step * spacing
            if abs(centre) + occupied > evm.DAC_RATE / 2:
                break
            if not any(other.antenna == carrier.antenna
                       and centre - occupied < evm.nco_frequency(other.word) + other.bandwidth * 5e5
                       and centre + occupied > evm.nco_frequency(other.word) - other.bandwidth * 5e5
                       for other in carriers):
                found.append(centre)
                break
            step += 1
    return found


def plan_of(carriers, antenna):
    """The host's view of an antenna's plan, each carrier's power from its slot gain."""
    return [cfr_pulse.PlanCarrier(evm.nco_frequency(c.word), c.bandwidth, (c.gain / 0x8000) ** 2)
            for c in carriers if c.antenna == antenna]


def measure_choice(carriers, transmission, choice, span):
    """CFR on every antenna with one choice, and its figures."""
    start, stop = span
    antennas, rows, failures = [], [], []
    outputs = {}
    for antenna in sorted({c.antenna for c in carriers}):
        x = transmission.dac[antenna]
        x_i = np.rint(x.real).astype(np.int64)
        x_q = np.rint(x.imag).astype(np.int64)
        rms = float(np.sqrt(np.mean(np.abs(x[start:stop]) ** 2)))
        threshold = cfr.threshold_for(rms, choice.threshold_db)
        words = cfr_pulse.design(plan_of(carriers, antenna), choice.parameters.length,
                                 choice.attenuation, choice.margin, choice.narrowing)
        settings = cfr.Settings(enable=True, threshold=threshold, page=0)
        result = cfr.run(x_i, x_q, [cfr.Take(0, settings)], [0], np.stack([words, words]),
                         choice.parameters)
        y = result.i + 1j * result.q.astype(float)
        outputs[antenna] = y
        peaks = result.peaks + result.drops
        antennas.append(dict(antenna="AB"[antenna], rms=rms, threshold=threshold,
                             papr_off=papr(x[start:stop]), papr_on=papr(y[start:stop]),
                             peaks=result.peaks, drops=result.drops,
                             drop_rate=result.drops / peaks if peaks else 0.0,
                             saturated=int(np.count_nonzero(
                                 (np.abs(result.i) >= 32767) | (np.abs(result.q) >= 32767)))))

    # Spectra over the symbols, Hann window
    window = np.hanning(stop - start)
    frequency = np.fft.fftfreq(stop - start, 1 / evm.DAC_RATE)
    spectra = {}
    for antenna, y in outputs.items():
        x = transmission.dac[antenna]
        spectra[antenna] = (np.abs(np.fft.fft(x[start:stop] * window)) ** 2,
                            np.abs(np.fft.fft((y - x)[start:stop] * window)) ** 2)

    for carrier, waveform in zip(carriers, transmission.waveforms):
        y = outputs[carrier.antenna]
        result = evm.demodulate(y, carrier, waveform)
        occupied = cfr_pulse.occupied_edge(carrier.bandwidth)
        signal, difference = spectra[carrier.antenna]
        own = band_power(signal, frequency, evm.nco_frequency(carrier.word), occupied)
        leaks = [(centre, 10 * np.log10(band_power(difference, frequency, centre, occupied) / own))
                 for centre in adjacent_channels(carrier, carriers)]
        worst = max(leaks, key=lambda leak: leak[1]) if leaks else (None, None)
        rows.append(dict(carrier=carrier.name, evm=result.evm, delay=result.delay,
                         channel=worst[0], out_of_band=worst[1]))
        if not result.evm <= EVM_LIMIT:
            failures.append(f"{carrier.name}: EVM {100 * result.evm:.3f}% with CFR is above "
                            f"{100 * EVM_LIMIT:g}%")
        if worst[1] is None:
            failures.append(f"{carrier.name}: no empty adjacent channel to measure")
        elif not worst[1] <= OUT_OF_BAND_LIMIT:
            failures.append(f"{carrier.name}: CFR's contribution at {worst[0] / 1e6:+g} MHz is "
                            f"{worst[1]:.2f} dBc, above {OUT_OF_BAND_LIMIT:g} dBc")
    for row in antennas:
        if not row["papr_on"] <= PAPR_LIMIT:
            failures.append(f"antenna {row['antenna']}: PAPR {row['papr_on']:.2f} dB with CFR is "
                            f"above {PAPR_LIMIT:g} dB")
        if row["peaks"] == 0:
            failures.append(f"antenna {row['antenna']}: no peak above the threshold")
    return dict(choice=choice.label(), antennas=antennas, carriers=rows, failures=failures)


def measure_case(name, backoff, seed, choices, subframes):
    started = time.time()
    carriers = CASES[name]
    outcome = dict(case=name, backoff=backoff, seed=seed, off=[], choices=[], failures=[])
    try:
        transmission = evm.transmit(carriers, subframes, backoff, seed)
        span = active_span(subframes)
        if transmission.dac.shape[1] < span[1]:
            raise evm.MeasurementError(f"{transmission.dac.shape[1]} DAC samples, the symbols end "
                                       f"at {span[1]}")
        for carrier, waveform in zip(carriers, transmission.waveforms):
            off = evm.demodulate(transmission.dac[carrier.antenna], carrier, waveform)
            outcome["off"].append(dict(carrier=carrier.name, evm=off.evm))
            if not off.evm < EVM_OFF_LIMIT:
                outcome["failures"].append(f"{carrier.name}: EVM {100 * off.evm:.4f}% with CFR "
                                           f"off is not below {100 * EVM_OFF_LIMIT:g}%")
        for choice in choices:
            measured = measure_choice(carriers, transmission, choice, span)
            outcome["choices"].append(measured)
            outcome["failures"] += [f"{choice.label()}: {failure}"
                                    for failure in measured["failures"]]
    except (evm.MeasurementError, ValueError, IndexError, OverflowError) as error:
        outcome["failures"].append(f"measurement could not be made: {error}")
    print(f"backoff {backoff:g} dB, seed {seed}, {name}: {time.time() - started:.0f} s",
          file=sys.stderr)
    return outcome


def report(outcomes, args):
    print(f"commit {args.commit}, subframes {args.subframes} "
          f"({args.subframes * evm.TURNS_PER_SUBFRAME * DAC_PER_TURN} samples per antenna), "
          f"PAPR at CCDF {CCDF:g}")
    for outcome in outcomes:
        print()
        print(f"{outcome['case']}, backoff {outcome['backoff']:g} dB, seed {outcome['seed']}")
        off = {row["carrier"]: row["evm"] for row in outcome["off"]}
        for measured in outcome["choices"]:
            print(f"  {measured['choice']}")
            for row in measured["antennas"]:
                print(f"    antenna {row['antenna']}: rms {row['rms']:.0f}, T {row['threshold']}, "
                      f"PAPR off {row['papr_off']:.2f} dB, on {row['papr_on']:.2f} dB, "
                      f"{row['peaks']} peaks, {row['drops']} dropped "
                      f"({100 * row['drop_rate']:.3f}%), {row['saturated']} saturated")
            for row in measured["carriers"]:
                channel = ("none" if row["channel"] is None else
                           f"{row['out_of_band']:7.2f} dBc at {row['channel'] / 1e6:+7.2f} MHz")
                print(f"    {row['carrier']:<28} EVM off {100 * off.get(row['carrier'], np.nan):.4f}%, "
                      f"on {100 * row['evm']:.3f}%, out of band {channel}")

    # Worst figures of each choice over every case, backoff and seed
    print()
    worst = {}
    for outcome in outcomes:
        for measured in outcome["choices"]:
            figures = worst.setdefault(measured["choice"], [[], [], [], [], []])
            figures[0] += [row["papr_off"] for row in measured["antennas"]]
            figures[1] += [row["papr_on"] for row in measured["antennas"]]
            figures[2] += [row["evm"] for row in measured["carriers"]]
            figures[3] += [row["out_of_band"] for row in measured["carriers"]
                           if row["out_of_band"] is not None]
            figures[4] += [row["drop_rate"] for row in measured["antennas"]]
    for label, figures in worst.items():
        print(f"worst of {label}: PAPR off {max(figures[0]):.2f} dB, on {max(figures[1]):.2f} dB, "
              f"EVM {100 * max(figures[2]):.3f}%, out of band {max(figures[3], default=np.nan):.2f} dBc, "
              f"drops {100 * max(figures[4]):.3f}%")


def main(argv=None):
    parser = argparse.ArgumentParser(description="PAPR, EVM and out-of-band figures of CFR on the "
                                                 "bit-exact model")
    parser.add_argument("--subframes", type=int, default=SUBFRAMES)
    parser.add_argument("--backoff", type=float, action="append",
                        help="rms in dB below full scale (repeatable, default 13 and 12.6)")
    parser.add_argument("--seed", type=int, action="append",
                        help="seed of the QAM symbols (repeatable, default 1 and 2)")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="run only this case (repeatable)")
    parser.add_argument("--threshold-db", type=float, action="append",
                        help=f"X of the threshold rule (repeatable, default {THRESHOLD_DB:g})")
    defaults = cfr.Parameters()
    parser.add_argument("--generators", type=int, action="append")
    parser.add_argument("--length", type=int, action="append")
    parser.add_argument("--window", type=int, action="append")
    parser.add_argument("--attenuation", type=float, action="append",
                        help=f"component window's stopband in dB (default {cfr_pulse.ATTENUATION:g})")
    parser.add_argument("--margin", type=float, action="append",
                        help=f"transition widths kept from an adjacent channel "
                             f"(default {cfr_pulse.EDGE_MARGIN:g})")
    parser.add_argument("--no-narrowing", action="store_true",
                        help="components as wide as the occupied band (a deliberate fault)")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "cfr")
    args = parser.parse_args(argv)
    if args.subframes < 1 or args.jobs < 1:
        parser.error("--subframes and --jobs must be at least 1")
    args.commit = measure_evm.commit_id()

    choices = []
    for generators, length, window, threshold, attenuation, margin in itertools.product(
            args.generators or [defaults.generators], args.length or [defaults.length],
            args.window or [defaults.window], args.threshold_db or [THRESHOLD_DB],
            args.attenuation or [cfr_pulse.ATTENUATION], args.margin or [cfr_pulse.EDGE_MARGIN]):
        fraction = 1 if generators == 4 else 0
        try:
            parameters = dataclasses.replace(defaults, generators=generators, length=length,
                                             window=window, error_fraction=fraction)
        except ValueError as error:
            parser.error(str(error))
        choices.append(Choice(parameters, threshold, attenuation, margin, not args.no_narrowing))

    names = args.case or list(CASES)
    tasks = sorted(itertools.product(names, args.backoff or BACKOFFS, args.seed or SEEDS),
                   key=lambda task: -len(CASES[task[0]]))
    if args.jobs == 1:
        outcomes = [measure_case(name, backoff, seed, choices, args.subframes)
                    for name, backoff, seed in tasks]
    else:
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(args.jobs, mp_context=context) as pool:
            futures = [pool.submit(measure_case, name, backoff, seed, choices, args.subframes)
                       for name, backoff, seed in tasks]
            outcomes = [future.result() for future in futures]
    outcomes.sort(key=lambda outcome: (names.index(outcome["case"]), -outcome["backoff"],
                                       outcome["seed"]))

    report(outcomes, args)
    failures = [f"{o['case']}, {o['backoff']:g} dB, seed {o['seed']}: {failure}"
                for o in outcomes for failure in o["failures"]]
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.json").write_text(json.dumps(dict(
        commit=args.commit, subframes=args.subframes, outcomes=outcomes,
        failures=failures), indent=1) + "\n")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("every CFR target met" if not failures else f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
