import math

import numpy as np

from model import cfr as model_cfr
from model import cfr_pulse
from model import duc as model_duc
from model import evm as model_evm

EVENTS = 0x004
CFR_ENABLE, CFR_THRESHOLD_A, CFR_THRESHOLD_B, CFR_PAGE = 0x0A0, 0x0A1, 0x0A2, 0x0A3
CFR_PULSE_ADDRESS, CFR_PULSE_DATA, CFR_SEQUENCE = 0x0A4, 0x0A5, 0x0A7
PULSE_REFUSED = 1 << 11
PULSE_BURST = 32                # words per CFR_PULSE_DATA transaction
THRESHOLD_DB = 7.7              # X of the host's threshold rule
SUBFRAME_SAMPLES = {5: 7680, 10: 15360, 20: 30720}


class CfrError(Exception):
    pass


class CfrSteps:
    """Scenario steps of crest factor reduction, mixed into the Builder."""

    def cfr_init(self):
        self.waveform = self.spec.get("waveform", "gaussian")
        self.checks["cfr"] = {"counts": []}

    # HOST VIEW OF A PLAN
    def antenna_plan(self, antenna):
        """Each carrier of the antenna's shadow plan with its frequency, bandwidth
        and power from the scenario's amplitude and its slot gain."""
        plan = []
        for slot, config in self.shadow.items():
            if not config["enable"] or config["antenna"] != antenna:
                continue
            if slot % 2 and self.shadow[slot - 1]["enable"] and self.shadow[slot - 1]["bandwidth"] == 20:
                continue
            word = config["frequency"] & 0xFFFFFFFF
            word -= (1 << 32) if word >= 1 << 31 else 0
            level = self.amplitude * config["gain"] / 0x8000
            plan.append(cfr_pulse.PlanCarrier(word * 61.44e6 / 2**32, config["bandwidth"], level ** 2))
        return plan

    # STEPS
    def step_cfr_pulse(self, step):
        """The host's pulse for the antenna's shadow plan, written into a page
        in bursts, and EVENTS read to see that no word was refused."""
        antenna = "ab".index(step["antenna"])
        page = step["page"]
        plan = self.antenna_plan(antenna)
        if not plan:
            raise CfrError(f"{self.name}: antenna {step['antenna']} has no carrier to design a pulse for")
        words = cfr_pulse.design(plan, model_duc.CFR_PARAMETERS.length)
        values = [(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF) for i, q in words]
        self.spi_write(CFR_PULSE_ADDRESS, antenna << 12 | page << 8)
        for first in range(0, len(values), PULSE_BURST):
            self.spi_write(CFR_PULSE_DATA, *values[first:first + PULSE_BURST])
        self.spi_read(EVENTS, f"cfr_pulse_{step['antenna']}{page}_refused", expect=0, mask=PULSE_REFUSED)

    def step_cfr_settings(self, step):
        """CFR_THRESHOLD_A and B, CFR_PAGE and CFR_ENABLE, one write each. A
        threshold "rule" is the host's rule on the antenna's planned level."""
        thresholds = []
        for antenna, value in enumerate(step.get("thresholds", ["rule", "rule"])):
            if value == "rule":
                rms = math.sqrt(sum(carrier.power for carrier in self.antenna_plan(antenna)))
                value = model_cfr.threshold_for(rms, step.get("threshold_db", THRESHOLD_DB))
            thresholds.append(int(value))
        pages = step.get("pages", [0, 0])
        enable = sum(1 << "ab".index(name) for name in step.get("enable", "ab"))
        self.spi_write(CFR_THRESHOLD_A, thresholds[0])
        self.spi_write(CFR_THRESHOLD_B, thresholds[1])
        self.spi_write(CFR_PAGE, pages[0] | pages[1] << 1)
        self.spi_write(CFR_ENABLE, enable)

    def step_cfr_counts(self, step):
        """A burst read of CFR_SEQUENCE and the four counts, checked against
        the model at the meter window that the sequence number names."""
        tag = step["tag"]
        self.command("spi_read_burst", f"{CFR_SEQUENCE:x}", 5, tag)
        self.time += self.spi_duration(16 + 32 * 5)
        self.checks["cfr"]["counts"].append({"tag": tag, "min_peaks": step.get("min_peaks", 0)})

    # LINK SAMPLES
    def ofdm_samples(self, bandwidth, count):
        """64-QAM OFDM link samples of the EVM measurement's generator, rms
        magnitude `amplitude`, as (count, 2) I and Q."""
        subframes = -(-count // SUBFRAME_SAMPLES[bandwidth]) + 1
        waveform = model_evm.generate(bandwidth, subframes, [int(self.rng.integers(1 << 31)), bandwidth])
        samples, _ = model_evm.quantize(waveform.signal, self.amplitude)
        if len(samples) < count:
            samples = np.concatenate([samples, np.zeros((count - len(samples), 2), np.int64)])
        return samples[:count]
