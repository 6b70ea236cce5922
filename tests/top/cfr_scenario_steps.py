from model import cfr_pulse
from model import duc as model_duc

from cfr_steps import CFR_PULSE_ADDRESS, CFR_PULSE_DATA, EVENTS, PULSE_REFUSED, PULSE_BURST, CfrError

ARM, STATUS = 0x002, 0x003
STATUS_ARM_READY = 1 << 6
CFR_PAGE_BUSY = 0x0A6


class CfrScenarioSteps:
    """Steps of the CFR scenarios: part pulses, page holds and timed refusals."""

    def cfr_plan_without(self, antenna, without):
        """The antenna's host plan with the slots in `without` left out."""
        kept = self.shadow
        self.shadow = {slot: dict(config, enable=config["enable"] and slot not in without)
                       for slot, config in kept.items()}
        try:
            return self.antenna_plan(antenna)
        finally:
            self.shadow = kept

    # STEPS
    def step_cfr_pulse_span(self, step):
        """The words of the host's pulse from k = L/2 - span/2 on, written in
        bursts into a page. The other words keep what they held.

        A scenario that writes only a span relies on the zeros with which the
        simulation's DP16KD and the model's pages start, because a whole pulse
        takes 2.7 ms of SPI. A device's pages are undefined until written, so
        the host writes all L words."""
        antenna = "ab".index(step["antenna"])
        page = step["page"]
        length = model_duc.CFR_PARAMETERS.length
        span = step.get("span", length)
        plan = self.cfr_plan_without(antenna, [int(slot) for slot in step.get("without", [])])
        if not plan:
            raise CfrError(f"{self.name}: antenna {step['antenna']} has no carrier to design a pulse for")
        words = cfr_pulse.design(plan, length)
        first = length // 2 - span // 2
        values = [(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF) for i, q in words[first:first + span]]
        self.spi_write(CFR_PULSE_ADDRESS, antenna << 12 | page << 8 | first)
        for start in range(0, len(values), PULSE_BURST):
            self.spi_write(CFR_PULSE_DATA, *values[start:start + PULSE_BURST])
        self.spi_read(EVENTS, f"cfr_pulse_{step['antenna']}{page}_refused_{len(self.commands)}",
                      expect=0, mask=PULSE_REFUSED)

    def step_cfr_page_free(self, step):
        """CFR_PAGE_BUSY polled until cfg takes writes into the page, as the
        host does before a pulse."""
        bit = 1 << (2 * "ab".index(step["antenna"]) + step["page"])
        self.spi_poll(CFR_PAGE_BUSY, bit, 0, step.get("reads", 3), f"cfr_page_free_{len(self.commands)}")

    def step_cfr_refused_after_commit(self, step):
        """ARM and commit, with a one-word pulse write whose 32nd bit rises
        `words` words after the commit's frame start, into the page that the
        commit leaves. The write must be refused, and EVENTS.PULSE_REFUSED is
        read set and then cleared."""
        antenna = "ab".index(step["antenna"])
        page = step["page"]
        self.spi_write(CFR_PULSE_ADDRESS, antenna << 12 | page << 8 | step.get("k", 128))
        self.spi_write(ARM, 1)
        arm_word = self.word_now()
        self.spi_poll(STATUS, STATUS_ARM_READY, STATUS_ARM_READY, step.get("reads", 3), "arm_ready")
        edge = self.write_edge_words()
        sent, frame = self.next_frame_start(self.word_now() + max(64, edge - step["words"] + 8))
        self.commit_frames.append(frame)
        self.apply_plan(frame)
        self.checks["commits"].append({"word": sent, "arm_word": arm_word})
        self.wait_word(sent + step["words"] - edge)
        self.spi_write(CFR_PULSE_DATA, int(step.get("value", "0x7FFF7FFF"), 0))
        tag = step.get("tag", f"cfr_refused_{len(self.commands)}")
        self.spi_read(EVENTS, tag, expect=PULSE_REFUSED, mask=PULSE_REFUSED)
        self.spi_write(EVENTS, PULSE_REFUSED)
        self.spi_read(EVENTS, tag + "_cleared", expect=0, mask=PULSE_REFUSED)
