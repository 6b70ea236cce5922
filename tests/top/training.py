import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import link as model_link  # noqa: E402

WORD_PS = 8136
CFG_PS = 40002
UNIT_PS = 2034                  # one bit on a lane, 2 * QUARTER_PS of the testbench
TAP_PS = 25

LANE_DELAY = 0x010
LINK_CONTROL, TRAINING_CLEAR, LANE_SLIP = 0x060, 0x061, 0x062
TRAINING_STATUS, SELF_ERRORS, CROSS_ERRORS = 0x070, 0x071, 0x07A
SOFT_RESET = 0x007
VOID, CHECKING = 1 << 0, 1 << 1

# Offsets in a burst read of 18 words from TRAINING_STATUS
COUNT_OFFSETS = {"status": 0, **{f"self{lane}": 1 + lane for lane in range(9)},
                 **{f"cross{lane}": 10 + lane for lane in range(8)}}


class TrainingError(Exception):
    pass


class TrainingSteps:
    """Scenario steps of the link lane training, mixed into the Builder."""

    def training_init(self):
        self.pattern_spans = []         # [first generated word, last or None]
        self.lane_board = [0] * 9
        self.lane_jitter = [0] * 9
        self.checks["training"] = {"sweeps": [], "dwells": [], "first_accesses": []}

    # LANES
    def step_lane_timing(self, step):
        """Board delay of every lane: the frame lane's, and each data lane's
        skew and whole bits against it. Every transition of a lane moves by up
        to +-jitter_ps."""
        frame = step.get("frame_ps", 0)
        jitter = step.get("jitter_ps", 0)
        for lane in range(9):
            own = step.get("lanes", {}).get(str(lane), {}) if lane < 8 else {}
            board = frame + own.get("skew_ps", 0) + own.get("bits", 0) * UNIT_PS
            if board < jitter:
                raise TrainingError(f"{self.name}: lane {lane} has a board delay of {board} ps, "
                                    f"below its jitter of {jitter} ps")
            self.lane_board[lane] = board
            self.lane_jitter[lane] = jitter
            self.command("lane_timing", lane, board, jitter)

    def step_lane_stuck(self, step):
        """A lane's pin held at 0 or 1, or let go with level -1."""
        self.command("lane_stuck", step["lane"], step["level"])

    # BASEBAND PATTERN
    def step_training_pattern(self, step):
        """The baseband starts or stops the training pattern `after` words on."""
        word = self.word_now() + step.get("after", 0)
        if self.running:
            self.wait_word(word)
        generated = self.generated(word)
        if step.get("on", True):
            if self.pattern_spans and self.pattern_spans[-1][1] is None:
                raise TrainingError(f"{self.name}: the pattern is already on")
            self.pattern_spans.append([generated, None])
        else:
            if not self.pattern_spans or self.pattern_spans[-1][1] is not None:
                raise TrainingError(f"{self.name}: the pattern is not on")
            self.pattern_spans[-1][1] = generated

    def pattern_words(self, words):
        """The sent words with the training pattern in its spans, each span
        starting with s[0] on the frame lane."""
        for first, last in self.pattern_spans:
            last = len(words) if last is None else min(last, len(words))
            if last > first:
                words[first:last] = model_link.training_words(last - first)
        return words

    # HOST
    def step_training(self, step):
        """LINK_CONTROL.TRAINING set or cleared. A set in traffic is a framing
        loss, whose mute is checked from the edge at which rx takes it."""
        word = self.word_now()
        self.spi_write(LINK_CONTROL, int(step.get("on", True)))
        if step.get("on", True) and step.get("in_traffic"):
            self.record_fault(step, word, "training", mute=True)

    def step_commit_into_training(self, step):
        """ARM and a commit, with TRAINING set so that its write's last edge
        comes `words` words after the commit's frame start."""
        self.spi_write(0x002, 1)
        arm_word = self.word_now()
        self.spi_poll(0x003, 1 << 6, 1 << 6, step.get("reads", 3), "arm_ready")
        words = step["words"]
        sent, frame = self.next_frame_start(self.word_now() + max(64, self.write_edge_words() - words + 8))
        self.commit_frames.append(frame)
        self.apply_plan(frame)
        self.checks["commits"].append({"word": sent, "arm_word": arm_word})
        self.wait_word(sent + words - self.write_edge_words())
        self.step_training({"on": True, "in_traffic": True})

    def sweep_duration(self, first, last, dwell, reset_after, second_run=False):
        duration = self.spi_duration
        tap = duration(16 + 32 * 9) + duration(48) + dwell + duration(16 + 32 * 10)
        slip = duration(16 + 32 * 8) + duration(48) + dwell + duration(48) + duration(16 + 32 * 8)
        reset_tap = tap + max(0, reset_after + duration(48) - dwell) if reset_after >= 0 else tap
        again = 2 * duration(48) + 8 * slip if second_run else 0
        return {"tap": tap, "slip": slip, "reset_tap": reset_tap,
                "total": (last - first + 1) * tap + (reset_tap - tap) + duration(16 + 32 * 9) + 8 * slip
                + again + duration(16 + 32 * 8)}

    def step_training_sweep(self, step):
        """The host sweep: pass 1 over taps first to last, pass 2 over the
        slips, at `dwell_ps`, with up to `repeats` void dwells repeated.
        `second_run` marks a sweep in which pass 2 must run again with the
        frame lane at its second run, and plans the time for it."""
        first, last = step.get("taps", [0, 127])
        dwell = step["dwell_ps"]
        repeats = step.get("repeats", 2)
        reset_tap = step.get("reset_tap", -1)
        reset_after = step.get("reset_after_ps", -1) if reset_tap >= 0 else -1
        second_run = bool(step.get("second_run", False))
        if not 0 <= first <= last <= 127:
            raise TrainingError(f"{self.name}: taps {first} to {last} are outside 0 to 127")
        cost = self.sweep_duration(first, last, dwell, reset_after, second_run)
        self.command("training_sweep", first, last, dwell, repeats, reset_tap, reset_after)
        start = self.time
        self.time += cost["total"] + repeats * max(cost["reset_tap"], cost["slip"])
        self.sync_on_link()
        self.checks["training"]["sweeps"].append({
            "taps": [first, last], "dwell_ps": dwell, "repeats": repeats, "reset_tap": reset_tap,
            "voids": step.get("voids", 1 if reset_tap >= 0 else 0), "second_run": second_run,
            "failed": step.get("failed", []), "dead": step.get("dead", []), "start_ps": start,
            "planned_ps": cost["total"], "budget_ps": self.time - start})

    def step_training_dwell(self, step):
        """Clear, dwell and read the status and all 17 counts in one burst.
        `expect` gives counts by name: a number, "dwell" for a lane that errs
        in every word, or "nonzero"."""
        self.spi_write(TRAINING_CLEAR, 1)
        self.wait_ps(step["dwell_ps"])
        tag = step["tag"]
        self.command("spi_read_burst", f"{TRAINING_STATUS:x}", 18, tag)
        self.time += self.spi_duration(16 + 32 * 18)
        self.checks["training"]["dwells"].append({
            "tag": tag, "dwell_ps": step["dwell_ps"], "void": step.get("void", 0),
            "checking": step.get("checking", 1), "expect": step.get("expect", {}),
            "zero_others": step.get("zero_others", True)})

    # FIRST ACCESS AFTER AN RX RESET
    def step_rx_reset_access(self, step):
        """For each access, the link clock stops long enough for an rx reset,
        the access is shifted in up to its last bit, and that bit lands the bus
        strobe `offset` cfg cycles from the first cycle after rx is released."""
        window = self.spec.get("monitor_window")
        if window is None:
            raise TrainingError(f"{self.name}: rx_reset_access needs the scenario's own monitor_window")
        stop_ps = step.get("stop_ps", 2 * window * CFG_PS + 2000000)
        period = self.sclk_high + self.sclk_low
        for access in step["accesses"]:
            address = int(access["address"], 0)
            value = int(access.get("value", "0"), 0)
            read = access["kind"] == "read"
            tag = access.get("tag", f"first_{access['kind']}_{address:03x}")

            word = self.word_now() + 8
            self.wait_word(word - 1)
            self.command("link_stop")
            self.time = self.time_of_word(word)
            self.plan_event("LINKSTOP", self.time)
            self.running = False
            self.stopped_at = word

            self.command("spi_hold", int(read), f"{address:x}", f"{value:x}")
            self.time += (15 if read else 47) * period
            self.wait_ps(stop_ps)
            self.link_start(step.get("phase"))
            self.command("spi_release_after_rx_reset", access.get("offset", 0), tag)
            tail = self.spi_duration(32) if read else self.sclk_high + self.sclk_low + self.spi_gap
            self.time += (2 * window + 8) * CFG_PS + period + tail
            self.sync_on_link()
            self.checks["training"]["first_accesses"].append({
                "tag": tag, "kind": access["kind"], "address": address, "value": value, "stop_word": word,
                "offset": access.get("offset", 0), "expect": access.get("expect")})
            if not read:
                self.spi_read(address, tag + "_back")
            for follow in access.get("then", []):
                getattr(self, "step_" + follow["do"])(follow)

    def sync_on_link(self):
        """Hold the testbench at the planned point by the link's word count,
        which the Builder and the testbench share even where the Builder's
        clock runs ahead of the testbench's, as it does after board resets."""
        if self.running:
            self.wait_word(self.word_now())
        else:
            self.sync()

    def training_plan(self):
        return {"lane_board_ps": self.lane_board, "lane_jitter_ps": self.lane_jitter,
                "pattern_spans": self.pattern_spans}
