import json
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from model import link as model_link  # noqa: E402
from model import duc as model_duc  # noqa: E402
import link_format  # noqa: E402
from cfr_steps import CfrSteps  # noqa: E402
from cfr_scenario_steps import CfrScenarioSteps  # noqa: E402
from power_steps import PowerSteps  # noqa: E402
from training import TrainingSteps  # noqa: E402

WORD_PS = 8136
CFG_PS = 40002

# REGISTERS
ID, CONTROL, ARM, STATUS, EVENTS, IRQ_MASK, FRAME_LENGTH, SOFT_RESET = 0x000, 0x001, 0x002, 0x003, 0x004, 0x005, 0x006, 0x007
COUNTERS = {"parity_errors": 0x008, "position_errors": 0x009, "framing_losses": 0x00A,
            "mutes": 0x00B, "commits": 0x00C, "rate_errors": 0x00D}
LATENCY = 0x00E
SLOT_BASE = 0x100
STATUS_FRAMING = 1 << 3
STATUS_ARM_READY = 1 << 6
HOST_TIMED = 1 << 0
TXENABLE = (1 << 8) | (1 << 9)
BANDWIDTH_CODE = {5: 0, 10: 1, 20: 2}
RESET_BIT = {"rx": 1, "eng": 2, "tx": 4}
CLOCKS = {"rx": 0x020, "tx": 0x021, "eng": 0x022, "ref": 0x023}
PLAYBACK_LENGTH = (0x030, 0x031)
CAPTURE = 0x032
RAM_SELECT, RAM_ADDRESS, RAM_DATA = 0x040, 0x041, 0x042
RAMS = {"playback_a": 0, "playback_b": 1, "capture_a": 2, "capture_b": 3}
CFR_PULSE_DATA = 0x0A5
PLAYBACK = (1 << 1, 1 << 2)


class ScheduleError(Exception):
    pass


class Builder(TrainingSteps, PowerSteps, CfrSteps, CfrScenarioSteps):
    """Turns a scenario's steps into testbench commands and link words.

    Time is tracked in picoseconds as the testbench will run it, so word
    positions can be planned. A poll, whose length is not known beforehand,
    is followed by a wait to its worst-case end.
    """

    def __init__(self, spec):
        self.spec = spec
        self.name = spec["name"]
        self.rng = np.random.default_rng(spec.get("seed", 1))
        self.frame_length = spec.get("frame_length", 122880)
        self.lead = spec.get("lead", min(self.frame_length - 16, 4000))
        self.sclk_high = spec.get("sclk_high_ps", 160000)
        self.sclk_low = spec.get("sclk_low_ps", 160000)
        self.spi_gap = spec.get("spi_gap_ps", 320000)
        self.amplitude = spec.get("amplitude", 3000)
        self.idle = spec.get("idle", "empty")

        self.commands = []
        self.time = 0
        self.unplanned = 0          # ps that the testbench may run past self.time, in steps it times itself
        self.running = False
        self.run_time = 0           # time of word run_word in the current run
        self.run_word = 0
        self.stopped_at = 0         # sent words before the stop
        self.dropped = 0            # words dropped so far (sent = generated - dropped)
        self.edits = []             # (generated word, kind, argument)
        self.commit_frames = []     # generated frame numbers with C set
        self.host_timed = False

        self.shadow = {slot: dict(enable=False, bandwidth=10, antenna=0, frequency=0, phase=0,
                                  gain=0x8000, sample=None) for slot in range(8)}
        self.active = {}            # slot -> open baseband segment
        self.segments = []
        self.checks = {"reads": [], "commits": [], "faults": [], "counters": [],
                       "reset_accesses": [], "expect_mute": [], "no_mute": []}
        self.planned_events = []    # the testbench's event lines as planned, for a model-only run
        self.training_init()
        self.power_init()
        self.cfr_init()

    # TIMELINE
    def command(self, *words):
        self.commands.append(" ".join(str(word) for word in words))

    def word_now(self):
        if not self.running:
            return self.stopped_at
        return self.run_word + max(0, (self.time - self.run_time) // WORD_PS)

    def time_of_word(self, word):
        if not self.running:
            raise ScheduleError("no word time while the link is stopped")
        return self.run_time + (word - self.run_word) * WORD_PS

    def wait_word(self, word):
        self.planned("wait_word")
        if word < self.word_now():
            raise ScheduleError(f"{self.name}: word {word} is already past ({self.word_now()})")
        self.command("wait_word", word)
        self.time = max(self.time, self.time_of_word(word))

    def wait_ps(self, duration):
        self.command("wait_ps", int(duration))
        self.time += int(duration)

    def sync(self):
        """Hold the testbench at the planned time, after a poll."""
        self.planned("wait_until")
        self.command("wait_until", self.time)

    def planned(self, kind):
        if self.unplanned:
            raise ScheduleError(f"{self.name}: {kind} after a step that the testbench times itself")

    # GENERATED AND SENT WORDS
    def generated(self, sent):
        return sent + self.dropped

    def next_frame_start(self, sent):
        """First sent word at or after `sent` that is a frame start."""
        position = self.generated(sent) - self.lead
        frame = max(0, -(-position // self.frame_length))
        return self.lead + frame * self.frame_length - self.dropped, frame

    def turn_of_frame(self, frame):
        return frame * self.frame_length // 8

    # SPI
    def spi_duration(self, bits):
        return bits * (self.sclk_high + self.sclk_low) + self.sclk_low + self.spi_gap

    def spi_write(self, address, *values):
        self.command("spi_write", f"{address:x}", len(values), *(f"{value & 0xFFFFFFFF:x}" for value in values))
        for k, value in enumerate(values):
            edge = self.time + (16 + 32 * k + 31) * (self.sclk_low + self.sclk_high) + self.sclk_low
            target = address if address in (RAM_DATA, CFR_PULSE_DATA) else address + k
            self.plan_event("SPIW", edge, f"{target:03x}", f"{value & 0xFFFFFFFF:08x}")
        self.time += self.spi_duration(16 + 32 * len(values))

    def write_edge_words(self):
        """Words from the start of a one-word write to the rising edge of its 32nd bit."""
        return -(-(47 * (self.sclk_low + self.sclk_high) + self.sclk_low) // WORD_PS)

    def plan_event(self, kind, time, *rest):
        if self.running:
            word = self.run_word + max(0, (time - self.run_time) // WORD_PS)
        else:
            word = self.stopped_at
        self.planned_events.append((kind, int(time), int(word), list(rest)))

    def spi_read(self, address, tag, expect=None, mask=0xFFFFFFFF):
        self.command("spi_read", f"{address:x}", tag)
        self.time += self.spi_duration(48)
        if expect is not None:
            self.checks["reads"].append({"tag": tag, "mask": mask, "value": expect})

    def spi_poll(self, address, mask, value, reads, tag):
        self.command("spi_poll", f"{address:x}", f"{mask:x}", f"{value:x}", reads, tag)
        self.time += reads * self.spi_duration(48)
        self.sync()

    # STEPS
    def run_steps(self):
        for step in self.spec["steps"]:
            kind = step["do"]
            getattr(self, "step_" + kind)(step)
        self.step_finish({})

    def step_setup(self, step):
        self.command("spi_timing", self.sclk_high, self.sclk_low, self.spi_gap)
        self.command("board_reset", 1000000)
        self.time += 1000000 + CFG_PS + 1000
        self.plan_event("RELEASE", self.time)
        if step.get("check_controls"):
            self.wait_ps(2000000)
            self.command("check_controls", 1)
        # With the production monitor window the link must run through the
        # whole first window, or rx is held in reset until the second one.
        wander = step.get("wander", [2000, 40])
        if step.get("link_first"):
            self.command("wander", wander[0], wander[1])
            self.step_link_start(step)
        if step.get("short"):
            self.control = TXENABLE | (HOST_TIMED if step.get("host_timed") else 0)
            self.host_timed = bool(step.get("host_timed"))
            self.spi_write(CONTROL, self.control)
            self.spi_read(ID, "id", expect=0xB0DC0001)
            return
        self.initial_registers(step)
        if not step.get("link_first"):
            self.command("wander", wander[0], wander[1])
        if step.get("link", True) and not step.get("link_first"):
            self.step_link_start(step)

    def initial_registers(self, step):
        self.control = TXENABLE | (HOST_TIMED if step.get("host_timed") else 0)
        self.host_timed = bool(step.get("host_timed"))
        if self.frame_length != model_duc.DEFAULT_FRAME_LENGTH:
            self.spi_write(FRAME_LENGTH, self.frame_length)
        self.spi_write(CONTROL, self.control)
        self.spi_read(ID, "id", expect=0xB0DC0001)
        self.spi_read(LATENCY, "latency")
        self.spi_read(CONTROL, "control", expect=self.control)
        self.spi_read(FRAME_LENGTH, "frame_length", expect=self.frame_length)

    def step_link_start(self, step):
        self.link_start(step.get("phase"))
        if step.get("framing_reads"):
            self.spi_poll(STATUS, STATUS_FRAMING, STATUS_FRAMING, step["framing_reads"], "framing")

    def link_start(self, phase=None):
        if phase is None:
            phase = int(self.rng.integers(0, WORD_PS))
        self.command("link_start", phase)
        start = math.ceil((self.time - phase) / WORD_PS) * WORD_PS + phase
        self.running = True
        self.run_time = start
        self.run_word = self.stopped_at
        self.time = start
        self.plan_event("LINKSTART", start, str(phase))

    def step_configure(self, step):
        for slot_text, settings in step["slots"].items():
            slot = int(slot_text)
            config = self.shadow[slot]
            config.update({key: value for key, value in settings.items() if key in config})
            if "frequency_mhz" in settings:
                config["frequency"] = int(round(settings["frequency_mhz"] / 61.44 * 2**32))
            if isinstance(config["gain"], str):
                config["gain"] = int(config["gain"], 0)
            control = int(config["enable"]) | BANDWIDTH_CODE[config["bandwidth"]] << 1 | config["antenna"] << 3
            if step.get("control_only"):
                self.spi_write(SLOT_BASE + 0x10 * slot, control)
            else:
                self.spi_write(SLOT_BASE + 0x10 * slot, control, config["frequency"], config["phase"], config["gain"])

    def step_commit(self, step):
        """ARM and commit at a frame start chosen after the arm is ready."""
        if step.get("arm", True):
            self.spi_write(ARM, 1)
        arm_word = self.word_now()
        if self.host_timed:
            raise ScheduleError("use timed_commit in the host-timed mode")
        self.spi_poll(STATUS, STATUS_ARM_READY, STATUS_ARM_READY, step.get("reads", 3), "arm_ready")
        reset = step.get("reset_after")
        margin = step.get("margin", 64)
        if reset:
            margin = max(margin, self.write_edge_words() - reset["words"] + 8)
        sent, frame = self.next_frame_start(self.word_now() + margin)
        if step.get("flag", True):
            self.commit_frames.append(frame)
        if step.get("applies", True):
            self.apply_plan(frame)
            self.checks["commits"].append({"word": sent, "arm_word": arm_word})
        if reset:
            self.reset_after_commit(sent, reset)
        else:
            self.wait_word(sent + 8)

    def reset_after_commit(self, sent, reset):
        """SOFT_RESET whose 32nd bit rises `words` words after the commit's frame start."""
        start = sent + reset["words"] - self.write_edge_words()
        self.wait_word(start)
        self.step_soft_reset({"domain": reset["domain"]})

    def step_timed_commit(self, step):
        """Host-timed ARM that ends early in a frame, so the next frame start commits."""
        duration_words = -(-self.spi_duration(48) // WORD_PS)
        sent, frame = self.next_frame_start(self.word_now() + duration_words + 16)
        ready = sent + step.get("position", 64)
        self.wait_word(ready - duration_words)
        self.spi_write(ARM, 1)
        next_sent, next_frame = self.next_frame_start(ready + 1)
        if next_sent - ready < 256:
            raise ScheduleError("host-timed ARM too close to the next frame start")
        self.apply_plan(next_frame)
        self.checks["commits"].append({"word": next_sent, "arm_word": ready})
        self.wait_word(next_sent + 8)
        self.spi_read(STATUS, "status_after_commit")

    def step_restart_arm(self, step):
        """A stray frame start `lead_words` before a frame start, on which rx
        anchors again, and a host-timed ARM whose 32nd bit rises `arm_ps`
        from that frame start at the pins, so that its set word reaches tx
        beside the anchor. The set commits at the next frame start.

        `arm_ps` was found by runs. The word follows the first cfg edge after
        the ARM's bit, so it moves in steps of one cfg cycle (4.9 tx cycles),
        and the scenario's lead sets where those steps fall against the tx
        anchor. The check fails where the word leaves `landing`."""
        if not self.host_timed:
            raise ScheduleError(f"{self.name}: restart_arm runs in the host-timed mode")
        lead = step.get("lead_words", 160)
        if not 96 <= lead <= self.frame_length - 32:
            raise ScheduleError(f"{self.name}: the stray start must come 96 words or more before the "
                                f"anchor and after the frame start before it")
        edge = 47 * (self.sclk_low + self.sclk_high) + self.sclk_low
        earliest = self.word_now() + -(-(edge - step["arm_ps"]) // WORD_PS) + lead + 16
        anchor, _ = self.next_frame_start(earliest)
        fault = anchor - lead
        self.edits.append((self.generated(fault), "start", 1))
        self.record_fault(step, fault, "stray_start", mute=True)

        arm_edge = self.time_of_word(anchor) + step["arm_ps"]
        if arm_edge - edge < self.time:
            raise ScheduleError(f"{self.name}: the ARM for frame start {anchor} would start in the past")
        self.time = arm_edge - edge
        self.sync()
        self.spi_write(ARM, 1)
        arm_word = self.run_word + (arm_edge - self.run_time) // WORD_PS
        commit, frame = self.next_frame_start(anchor + 1)
        self.apply_plan(frame)
        self.checks["commits"].append({"word": commit, "arm_word": arm_word})
        self.checks.setdefault("anchor_arms", []).append(
            {"anchor_word": anchor, "arm_edge_ps": arm_edge, "landing": step.get("landing", [-1, 1])})
        self.wait_word(commit + 8)

    def step_flag(self, step):
        """A frame start with C set and nothing armed."""
        sent, frame = self.next_frame_start(self.word_now() + 64)
        self.commit_frames.append(frame)
        self.wait_word(sent + 8)

    def step_arm_only(self, step):
        self.spi_write(ARM, 1)

    def apply_plan(self, frame):
        """Switch the baseband to the shadow plan at the turn of `frame`."""
        turn = self.turn_of_frame(frame)
        plan = {}
        for slot, config in self.shadow.items():
            if config["enable"] and not (slot % 2 and self.shadow[slot - 1]["enable"]
                                         and self.shadow[slot - 1]["bandwidth"] == 20):
                plan[slot] = config["bandwidth"]
        for slot in list(self.active):
            if plan.get(slot) != self.active[slot]["bandwidth"]:
                self.active[slot]["stop"] = turn
                del self.active[slot]
        for slot, bandwidth in plan.items():
            if slot not in self.active:
                segment = {"slot": slot, "bandwidth": bandwidth, "start": turn, "stop": None,
                           "sample": self.shadow[slot]["sample"]}
                self.active[slot] = segment
                self.segments.append(segment)

    def step_run(self, step):
        words = step.get("words", 0) + step.get("frames", 0) * self.frame_length
        self.wait_word(self.word_now() + words)

    def step_read(self, step):
        self.spi_read(int(step["address"], 0), step["tag"],
                      expect=int(step["expect"], 0) if "expect" in step else None,
                      mask=int(step.get("mask", "0xFFFFFFFF"), 0))

    def step_read_burst(self, step):
        """One read transaction over `count` addresses, each word tagged tag_offset."""
        address, count, tag = int(step["address"], 0), step["count"], step["tag"]
        self.command("spi_read_burst", f"{address:x}", count, tag)
        self.time += self.spi_duration(16 + 32 * count)
        for expect in step.get("expect", []):
            if not 0 <= expect["offset"] < count:
                raise ScheduleError(f"{self.name}: offset {expect['offset']} is outside the burst")
            self.checks["reads"].append({"tag": f"{tag}_{expect['offset']}", "mask": int(expect["mask"], 0),
                                         "value": int(expect["value"], 0)})

    def step_write(self, step):
        self.spi_write(int(step["address"], 0), *(int(value, 0) for value in step["values"]))

    def step_counters(self, step):
        for name in step.get("names", list(COUNTERS)):
            self.spi_read(COUNTERS[name], "counter_" + name)
        self.checks["counters"].append({"exact": step.get("exact", [])})

    def step_stop_counts(self, step):
        """MUTES and FRAMING_LOSSES after the link stops so far, each step of
        them held to the stops that muted since the previous read."""
        entries = self.checks.setdefault("stop_counts", [])
        number = len(entries)
        for name in ("mutes", "framing_losses"):
            self.spi_read(COUNTERS[name], f"stop_counts_{number}_{name}")
        stops = sum(1 for fault in self.checks["faults"] if fault["kind"] == "link_stop")
        entries.append({"number": number, "stops": stops})

    def step_expect_saturation(self, step):
        """The model output must hold at least this many DAC words at a limit."""
        self.checks["saturation"] = step["words"]

    def step_spi_timing(self, step):
        self.sclk_high, self.sclk_low = step["high_ps"], step["low_ps"]
        self.spi_gap = step.get("gap_ps", self.spi_gap)
        self.command("spi_timing", self.sclk_high, self.sclk_low, self.spi_gap)

    # FAULTS
    def fault_word(self, step):
        """`after` words from now, moved on to `frame_position` in its frame where given."""
        word = self.word_now() + step.get("after", 40)
        if "frame_position" in step:
            position = (self.generated(word) - self.lead) % self.frame_length
            word += (step["frame_position"] - position) % self.frame_length
        return word

    def step_parity(self, step):
        """Bad parity on `count` words `spacing` apart."""
        first = self.fault_word(step)
        count, spacing = step.get("count", 1), step.get("spacing", 5)
        for k in range(count):
            bit = int(self.rng.integers(0, 32))
            self.edits.append((self.generated(first + k * spacing), "flip", bit))
        self.record_fault(step, first, "parity", mute=count >= 3 and spacing * 2 < 16)
        self.wait_word(first + count * spacing + 1)

    def step_stall(self, step):
        """V clear on words of active slots, with nonzero data on some."""
        first = self.fault_word(step)
        for k in range(step.get("count", 8)):
            word = first + int(self.rng.integers(0, step.get("span", 200)))
            self.edits.append((self.generated(word), "stall", int(self.rng.integers(1, 1 << 32))
                               if k % 2 else 0))
        self.wait_word(first + step.get("span", 200) + 1)

    def step_rate_error(self, step):
        """V set on words of odd turns of a 5 MHz slot."""
        slot = step["slot"]
        first = self.fault_word(step)
        placed = 0
        word = first
        while placed < step.get("count", 3):
            generated = self.generated(word)
            turn, position = divmod(generated - self.lead, 8)
            if position == slot and turn % 2 == 1:
                self.edits.append((generated, "rate", int(self.rng.integers(1, 1 << 32))))
                placed += 1
                word += 64
            word += 1
        self.wait_word(word + 1)

    def step_lost_pair(self, step):
        word = self.fault_word(step)
        self.edits.append((self.generated(word), "drop", 2))
        self.record_fault(step, word, "lost_pair", mute=True)
        self.dropped += 2
        self.wait_word(word + 1)

    def step_stray_start(self, step):
        word = self.fault_word(step)
        self.edits.append((self.generated(word), "start", 1))
        self.record_fault(step, word, "stray_start", mute=True)
        self.wait_word(word + 1)

    def step_clock_swallow(self, step):
        """Drop forwarded-clock edges. An odd count is undone by one more
        dropped edge while the receiver realigns, so the words start on the
        same clock edge at every acquisition."""
        word = self.fault_word(step)
        edges = step.get("edges", 2)
        self.wait_word(word - 1)
        self.command("clock_swallow", edges)
        self.plan_event("FAULT", self.time_of_word(word), "clock_swallow", str(edges))
        self.record_fault(step, word, "clock_swallow", mute=True)
        self.wait_word(word + 1)
        if edges % 2:
            self.wait_word(word + step.get("restore_after", 20) - 1)
            self.command("clock_swallow", 1)
            self.plan_event("FAULT", self.time_of_word(word + step.get("restore_after", 20)), "clock_swallow", "1")
            self.wait_word(word + step.get("restore_after", 20) + 1)

    def step_lane_slip(self, step):
        word = self.fault_word(step)
        self.wait_word(word - 1)
        self.command("lane_slip", step["lane"])
        self.plan_event("FAULT", self.time_of_word(word), "lane_slip", str(1 << step["lane"]))
        self.record_fault(step, word, "lane_slip", mute=True)
        restore = word + step.get("words", 200)
        self.wait_word(restore - 1)
        self.command("lane_restore", step["lane"])
        self.plan_event("RESTORE", self.time_of_word(restore), "lane", str(1 << step["lane"]))
        self.wait_word(restore + 1)

    def step_link_stop(self, step):
        word = self.fault_word(step)
        self.wait_word(word - 1)
        self.command("link_stop")
        self.record_fault(step, word, "link_stop", mute=True)
        self.time = self.time_of_word(word)
        self.plan_event("LINKSTOP", self.time)
        self.running = False
        self.stopped_at = word
        start = self.time
        self.follow(step, "during")
        remaining = step.get("stop_ps", 2000000) - (self.time - start)
        if remaining > 0:
            self.wait_ps(remaining)
        if step.get("restart", True):
            self.link_start(step.get("phase"))

    def step_soft_reset(self, step):
        word = self.word_now()
        self.spi_write(SOFT_RESET, RESET_BIT[step["domain"]])
        self.record_fault(step, word, "soft_reset_" + step["domain"], mute=True)
        for follow in step.get("then", []):
            getattr(self, "step_" + follow["do"])(follow)

    def record_fault(self, step, word, kind, mute):
        self.checks["faults"].append({"kind": kind, "word": word,
                                      "mute": step.get("mute", mute)})

    def step_recover(self, step):
        """Run long enough for realignment, acquisition and the output to settle."""
        self.step_run({"words": step.get("words", 2 * self.frame_length + 4000)})

    # RESET ACCESSES
    def step_reset_access(self, step):
        """Board resets, each followed by an access `offset` cfg cycles after release."""
        for offset in step.get("offsets", range(8)):
            self.command("board_reset_read", 200000, offset, f"{ID:x}", f"reset_read_{offset}")
            self.time += 200000 + (offset + 2) * CFG_PS + self.spi_duration(48)
            self.checks["reset_accesses"].append({"tag": f"reset_read_{offset}", "offset": offset,
                                                  "kind": "read", "value": 0xB0DC0001})
            self.command("board_reset_write", 200000, offset, f"{IRQ_MASK:x}", "155")
            self.time += 200000 + (offset + 2) * CFG_PS + self.spi_duration(48)
            self.spi_read(IRQ_MASK, f"reset_write_{offset}")
            self.checks["reset_accesses"].append({"tag": f"reset_write_{offset}", "offset": offset,
                                                  "kind": "write", "value": 0x155})

    def step_reset_access_early(self, step):
        """spi_cs_n low through the reset, the first spi_sclk edge `offset` cfg
        cycles after the release: the access is whole or ignored, never shifted."""
        for offset in step.get("offsets", range(6)):
            self.command("board_reset_early", 200000, offset, 0, f"{ID:x}", "0", f"early_read_{offset}")
            self.time += 200000 + (offset + 3) * CFG_PS + self.spi_duration(48)
            self.checks["reset_accesses"].append({"tag": f"early_read_{offset}", "offset": offset,
                                                  "kind": "read", "value": 0xB0DC0001, "early": True})
            self.command("board_reset_early", 200000, offset, 1, f"{IRQ_MASK:x}", "155", "-")
            self.time += 200000 + (offset + 3) * CFG_PS + self.spi_duration(48)
            self.spi_read(IRQ_MASK, f"early_write_{offset}")
            self.checks["reset_accesses"].append({"tag": f"early_write_{offset}", "offset": offset,
                                                  "kind": "write", "value": 0x155, "early": True})
            self.spi_read(STATUS, f"early_status_{offset}", expect=0, mask=1 << 5)
            self.spi_read(FRAME_LENGTH, f"early_frame_length_{offset}", expect=122880)

    def step_check_controls(self, step):
        self.command("check_controls", int(step.get("on", True)))

    def step_finish(self, step):
        self.wait_ps(self.spec.get("tail_ps", 6000000))
        self.command("end")

    # REFERENCE LOSS, LINK PAUSE AND BOARD RESET IN TRAFFIC
    def follow(self, step, key):
        for follow in step.get(key, []):
            getattr(self, "step_" + follow["do"])(follow)

    def step_wait(self, step):
        self.wait_ps(step["ps"])

    def step_ref_loss(self, step):
        """The reference stops for stop_ps while the link runs on. The steps in
        `during` run while it is away, and those in `once_back` after it returns."""
        word = self.fault_word(step)
        self.wait_word(word)
        self.command("ref_off")
        self.record_fault(step, word, "ref_stop", mute=False)
        self.checks.setdefault("ref_stops", []).append({"word": word, "stop_ps": step.get("stop_ps", 30000000)})
        start = self.time
        self.follow(step, "during")
        remaining = step.get("stop_ps", 30000000) - (self.time - start)
        if remaining > 0:
            self.wait_ps(remaining)
        self.command("ref_on")
        self.time += CFG_PS
        self.follow(step, "once_back")

    def step_ref_off(self, step):
        self.command("ref_off")
        self.checks.setdefault("ref_stops", []).append({"word": self.word_now(), "quiet": True})

    def step_ref_on(self, step):
        self.command("ref_on")
        self.time += CFG_PS

    def step_board_reset_traffic(self, step):
        """board_reset_n low in traffic, a write while it is low, and the first
        access in the first cfg cycle after the release."""
        word = self.fault_word(step)
        self.wait_word(word)
        self.command("board_reset_assert")
        hold = step.get("hold_ps", 1000000)
        start = self.time
        ignored = step.get("write_during", {"address": IRQ_MASK, "value": 0x1FF})
        self.spi_write(ignored["address"], ignored["value"])
        self.time = max(self.time, start + hold)
        self.command("wait_until", self.time)
        offset = step.get("offset", 0)
        self.command("board_reset_release", offset)
        self.time += CFG_PS + offset * CFG_PS + 1000
        access = step.get("access", {"kind": "read", "address": ID, "value": 0xB0DC0001})
        tag = "board_reset_first_access"
        if access["kind"] == "read":
            self.spi_read(access["address"], tag)
        else:
            self.spi_write(access["address"], access["value"])
            self.spi_read(access["address"], tag)
        self.checks.setdefault("board_resets", []).append(
            {"word": word, "offset": offset, "tag": tag, "value": access["value"],
             "ignored_address": ignored["address"], "ignored_tag": "board_reset_ignored_write"})
        self.spi_read(ignored["address"], "board_reset_ignored_write")

        # Every register is back at its default, and every slot is off
        self.shadow = {slot: dict(enable=False, bandwidth=10, antenna=0, frequency=0, phase=0,
                                  gain=0x8000, sample=None) for slot in range(8)}
        self.initial_registers(step)

    def step_reset_read(self, step):
        """A board reset with a read `offset` cfg cycles after the release."""
        offset = step.get("offset", 0)
        self.command("board_reset_read", step.get("hold_ps", 200000), offset, step["address"][2:], step["tag"])
        self.time += step.get("hold_ps", 200000) + (offset + 2) * CFG_PS + self.spi_duration(48)
        if "expect" in step:
            self.checks["reads"].append({"tag": step["tag"], "mask": int(step.get("mask", "0xFFFFFFFF"), 0),
                                         "value": int(step["expect"], 0)})

    # CLOCK MONITORS
    def step_clock_reads(self, step):
        """CLOCK_RX, TX, ENG and REF, checked against the clock periods."""
        for name in step.get("clocks", list(CLOCKS)):
            tag = f"clock_{name}_{step['tag']}"
            self.spi_read(CLOCKS[name], tag)
            self.checks.setdefault("clock_reads", []).append(
                {"tag": tag, "clock": name, "running": name not in step.get("stopped", [])})

    # PLAYBACK AND CAPTURE
    def ram_words(self, step):
        if "words" in step:
            return [int(word, 0) for word in step["words"]]
        if "tone" in step:
            tone = step["tone"]
            phase = 2 * np.pi * tone["cycles"] * np.arange(tone["length"]) / tone["length"]
            i = np.round(tone["amplitude"] * np.cos(phase)).astype(np.int64)
            q = np.round(tone["amplitude"] * np.sin(phase)).astype(np.int64)
            return [int((a & 0xFFFF) << 16 | (b & 0xFFFF)) for a, b in zip(i, q)]
        return [int(word) for word in self.rng.integers(0, 1 << 32, step["random"], dtype=np.uint64)]

    def step_ram_write(self, step):
        words = self.ram_words(step)
        self.spi_write(RAM_SELECT, RAMS[step["ram"]])
        self.spi_write(RAM_ADDRESS, step.get("address", 0))
        for first in range(0, len(words), 32):
            self.spi_write(RAM_DATA, *words[first:first + 32])
        self.checks.setdefault("ram_writes", []).append(
            {"ram": step["ram"], "address": step.get("address", 0), "words": words})

    def step_ram_read(self, step):
        self.spi_write(RAM_SELECT, RAMS[step["ram"]])
        self.spi_write(RAM_ADDRESS, step.get("address", 0))
        for first in range(0, step["count"], 64):
            count = min(64, step["count"] - first)
            tag = f"{step['tag']}{first // 64}" if step["count"] > 64 else step["tag"]
            self.command("spi_read_burst", f"{RAM_DATA:x}", count, tag)
            self.time += self.spi_duration(16 + 32 * count)
            self.checks.setdefault("ram_reads", []).append(
                {"ram": step["ram"], "address": (step.get("address", 0) + first) % 8192, "count": count,
                 "tag": tag, "during_capture": step.get("during_capture", False)})

    def step_playback(self, step):
        lengths = step.get("lengths", [8192, 8192])
        for antenna in range(2):
            if lengths[antenna] is not None:
                self.spi_write(PLAYBACK_LENGTH[antenna], lengths[antenna])
        enable = 0
        for antenna in step.get("antennas", "ab"):
            enable |= PLAYBACK["ab".index(antenna)]
        self.control = (self.control & ~(PLAYBACK[0] | PLAYBACK[1])) | enable
        self.spi_write(CONTROL, self.control)
        self.checks.setdefault("playbacks", []).append({"enable": enable, "lengths": lengths})

    def step_capture(self, step):
        bits = sum(1 << "ab".index(antenna) for antenna in step.get("antennas", "ab"))
        self.spi_write(CAPTURE, bits)
        self.checks.setdefault("captures", []).append({"bits": bits})
        self.follow(step, "during")

    # WORDS
    def words(self):
        """Sent words as 36-bit values, made with the model's encoder."""
        count = self.word_now() + self.dropped + 4096 + -(-self.unplanned // WORD_PS)
        turns = -(-(count - self.lead) // 8)
        carriers = []
        for segment in self.segments:
            stop = turns if segment["stop"] is None else segment["stop"]
            need = 2 * (stop - segment["start"]) + 2
            if segment.get("sample") is not None:
                samples = np.tile(np.array(segment["sample"], np.int64), (need, 1))
            elif self.waveform == "ofdm":
                samples = self.ofdm_samples(segment["bandwidth"], need)
            else:
                samples = self.samples(need)
            carriers.append({"slot": segment["slot"], "bandwidth": segment["bandwidth"],
                             "start": segment["start"], "stop": stop, "samples": samples})
        i, q, valid = model_link.place_carriers(turns, carriers)
        if self.idle == "random":
            idle = valid == 0
            i[idle] = self.rng.integers(-32768, 32768, idle.sum())
            q[idle] = self.rng.integers(-32768, 32768, idle.sum())
            valid[idle] = 1
            for segment in self.segments:
                if segment["bandwidth"] == 5:
                    stop = turns if segment["stop"] is None else segment["stop"]
                    odd = np.arange(segment["start"] + 1, stop, 2)
                    valid[odd, segment["slot"]] = 0
        stream = model_link.encode(i, q, valid, self.frame_length, commits=self.commit_frames,
                                   lead=self.lead)
        words = stream.words[:count].copy()
        self.cross_check(words)
        words = self.pattern_words(words)

        for generated, kind, argument in sorted(self.edits, key=lambda edit: -edit[0]):
            if kind == "flip":
                words[generated] ^= np.uint64(1 << argument)
            elif kind in ("stall", "rate"):
                valid_bit = 1 if kind == "rate" else 0
                data = argument
                s = (int(words[generated]) >> 35) & 1
                c = (int(words[generated]) >> 34) & 1
                nibble = int(link_format.encode([data], np.array([s], np.uint8), np.array([c], np.uint8),
                                                np.array([valid_bit], np.uint8))[0])
                words[generated] = np.uint64(data | nibble << 32)
            elif kind == "start":
                value = int(words[generated]) | 1 << 35
                value ^= 1 << 32
                words[generated] = np.uint64(value)
            elif kind == "drop":
                words = np.delete(words, np.arange(generated, generated + argument))
        return words

    def samples(self, count):
        values = self.rng.normal(0, self.amplitude, (count, 2))
        return np.clip(np.round(values), -32768, 32767).astype(np.int64)

    def cross_check(self, words):
        """The model's encoder and the specification-based one must agree."""
        data = (words & np.uint64(0xFFFFFFFF)).astype(np.int64)
        nibble = (words >> np.uint64(32)).astype(np.uint8)
        start, commit, _ = link_format.frame_bits(len(words), self.frame_length,
                                                  self.commit_frames, lead=self.lead)
        valid = (nibble >> 1) & 1
        mine = link_format.encode(data, start, commit, valid)
        if not np.array_equal(mine, nibble):
            bad = int(np.flatnonzero(mine != nibble)[0])
            raise ScheduleError(f"{self.name}: link encoders disagree at word {bad}: "
                                f"model {nibble[bad]:x}, specification {mine[bad]:x}")

    def write(self, directory):
        directory = pathlib.Path(directory)
        directory.mkdir(parents=True, exist_ok=True)
        self.run_steps()
        words = self.words()
        (directory / "commands.txt").write_text("\n".join(self.commands) + "\n")
        with open(directory / "words.txt", "w") as handle:
            for value in words.tolist():
                handle.write(f"{value & 0xFFFFFFFF:08x} {value >> 32:x}\n")
        plan = {"name": self.name, "frame_length": self.frame_length, "lead": self.lead,
                "host_timed": self.host_timed, "checks": self.checks,
                "segments": self.segments, "commit_frames": self.commit_frames,
                "planned_end_ps": self.time + self.unplanned, "planned_words": self.word_now(),
                "mute_bound": self.spec.get("mute_bound", 64),
                "notice_delay_cycles": self.spec.get("notice_delay_cycles", 0),
                "training": self.training_plan(), "jitter_seed": self.spec.get("seed", 1),
                "expect_no_acquisition": self.spec.get("expect_no_acquisition", False)}
        (directory / "plan.json").write_text(json.dumps(plan, indent=1))
        return plan


def build(path, directory):
    spec = json.loads(pathlib.Path(path).read_text())
    spec.setdefault("name", pathlib.Path(path).stem)
    return Builder(spec).write(directory)


if __name__ == "__main__":
    print(json.dumps(build(sys.argv[1], sys.argv[2])["checks"], indent=1))
