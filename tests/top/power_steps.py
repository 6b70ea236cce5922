CFG_PS = 40002
TX_PS = 8136
SOFT_RESET = 0x007
CFR_SEQUENCE = 0x0A7

# cfg cycles from the edge that a SOFT_RESET write's last spi_sclk edge follows
# to the tx reset
RESET_EDGES = 5

POWER_WINDOW, OVERPOWER_WINDOW, OVERPOWER_LEVEL, OVERPOWER_COUNT, OVERPOWER_CLEAR = 0x090, 0x091, 0x092, 0x093, 0x094
POWER_SEQUENCE = 0x098
SETTINGS = {"k": POWER_WINDOW, "q": OVERPOWER_WINDOW, "level": OVERPOWER_LEVEL, "count": OVERPOWER_COUNT}


class PowerError(Exception):
    pass


class PowerSteps:
    """Scenario steps of the power meter and over-power protection, mixed into the Builder."""

    def power_init(self):
        self.checks["power"] = {"trips": None, "tones": [], "spans": [], "phases": None,
                                "capture_trip": False}
        self.marks = 0
        self.meter_k = 16

    def mark(self, tag):
        self.command("mark", tag)
        return tag

    def step_power_settings(self, step):
        """Writes of the settings given, a burst where they are consecutive."""
        values = [(SETTINGS[name], int(str(step[name]), 0)) for name in ("k", "q", "level", "count") if name in step]
        if "k" in step:
            self.meter_k = min(max(int(str(step["k"]), 0) & 0x1F, 8), 20)
        run = []
        for address, value in values:
            if run and address != run[-1][0] + 1:
                self.spi_write(run[0][0], *(item[1] for item in run))
                run = []
            run.append((address, value))
        if run:
            self.spi_write(run[0][0], *(item[1] for item in run))

    def step_clear(self, step):
        self.spi_write(OVERPOWER_CLEAR, 1)

    def step_expect_trips(self, step):
        """The number of trips in the run and, where given, the cause of each."""
        self.checks["power"]["trips"] = {"count": step["count"], "causes": step.get("causes")}

    def step_expect_tone(self, step):
        """Every meter window inside the next `ps` reads each antenna's closed form.

        A slot tone names its slot, whose constant link sample, gain and
        frequency give the figure, and which must be the only carrier of its
        antenna. A playback tone names its amplitude."""
        number = self.marks
        self.marks += 1
        tones = []
        for tone in step["antennas"]:
            antenna = tone["antenna"]
            if "slot" in tone:
                slot = tone["slot"]
                config = self.shadow[slot]
                if config["sample"] is None or not config["enable"] or config["antenna"] != antenna:
                    raise PowerError(f"{self.name}: slot {slot} carries no constant sample on antenna {antenna}")
                others = [other for other, item in self.shadow.items()
                          if other != slot and item["enable"] and item["antenna"] == antenna]
                if others:
                    raise PowerError(f"{self.name}: antenna {antenna} also carries slots {others}")
                tones.append({"antenna": antenna, "sample": list(config["sample"]), "gain": config["gain"],
                              "frequency": config["frequency"] & 0xFFFFFFFF})
            else:
                tones.append({"antenna": antenna, "amplitude": tone["amplitude"]})
        start = self.mark(f"tone{number}_start")
        self.wait_ps(step["ps"])
        end = self.mark(f"tone{number}_end")
        self.checks["power"]["tones"].append({"start": start, "end": end, "tones": tones, "k": step.get("k"),
                                              "distinct": step.get("distinct", False)})

    def step_expect_sequence_span(self, step):
        """POWER_SEQUENCE read at two tags, at least `windows` apart."""
        self.checks["power"]["spans"].append({"first": step["first"], "last": step["last"],
                                              "windows": step["windows"]})

    def step_expect_phases(self, step):
        """Settings writes and clears taken at no fewer distinct delays, in tx cycles, than given."""
        self.checks["power"]["phases"] = {"settings": step.get("settings", 0), "clears": step.get("clears", 0)}

    def step_expect_trip_records(self, step):
        """The trip whose record each read of TRIP_MEAN_A and B returns, by
        tag, counted from 1 after the last board reset, 0 for none."""
        self.checks["power"]["records"] = step["reads"]

    def step_expect_pin_trips(self, step):
        """Trips of a playback checked at the DAC and txenable pins alone, for a
        design under test without probes; `bound` replaces the trip bound."""
        self.checks["power"]["pin_trips"] = {key: step[key] for key in ("count", "bound") if key in step}

    def step_expect_capture_trip(self, step):
        """A capture that holds a trip records zeros from the first gated sample."""
        self.checks["power"]["capture_trip"] = True

    def step_settings_phases(self, step):
        """Writes of one register alternating between values, each after a wait
        that steps by `step_ps` from `wait_ps`, so the writes fall at many
        phases of cfg_clk against tx and against the window grid."""
        address = SETTINGS[step["register"]]
        values = [int(str(value), 0) for value in step["values"]]
        for index in range(step["writes"]):
            self.spi_write(address, values[index % len(values)])
            self.wait_ps(step["wait_ps"] + index * step["step_ps"])

    def step_clear_phases(self, step):
        """Clears after waits that step by `step_ps`, for a trip that comes back."""
        for index in range(step["clears"]):
            self.spi_write(OVERPOWER_CLEAR, 1)
            self.wait_ps(step["wait_ps"] + index * step["step_ps"])

    # FIRST ACCESS AFTER A RESET
    def step_soft_reset_access(self, step):
        """For each access, a held transaction whose strobe lands in the first
        cfg cycle after a forced soft reset of the domain ends, and a read back
        of a write with the value that the register holds after its limits."""
        period = self.sclk_high + self.sclk_low
        domains = {"rx": 0, "eng": 1, "tx": 2}
        rx_pulse = None
        for access in step["accesses"]:
            address = int(access["address"], 0)
            value = int(access.get("value", "0"), 0)
            read = access["kind"] == "read"
            domain = access["domain"]
            tag = access.get("tag", f"first_{domain}_{access['kind']}_{address:03x}")
            hold = (15 if read else 47) * period

            # Two 16-cycle stops of the rx edge clock in one short monitor
            # window take its count below RX_MINIMUM, and rx then waits for a
            # good window, so rx pulses are kept more than a window apart.
            if domain == "rx":
                window = self.spec.get("monitor_window")
                if window is None:
                    raise PowerError(f"{self.name}: a first access after an rx reset needs the scenario's own "
                                     f"monitor_window")
                if rx_pulse is not None and self.time + hold < rx_pulse + (window + 32) * CFG_PS:
                    self.wait_ps(rx_pulse + (window + 32) * CFG_PS - self.time - hold)
                rx_pulse = self.time + hold

            self.command("spi_hold", int(read), f"{address:x}", f"{value:x}")
            self.time += hold
            self.command("spi_release_after_soft_reset", domains[domain], access.get("offset", 0), tag)
            tail = self.spi_duration(32) if read else period + self.spi_gap
            self.time += 60 * CFG_PS + tail
            self.sync()
            self.checks["power"].setdefault("first_accesses", []).append(
                {"tag": tag, "domain": domains[domain], "kind": access["kind"], "address": address,
                 "offset": access.get("offset", 0)})
            if "expect" in access:
                self.checks["reads"].append({"tag": tag, "mask": 0xFFFFFFFF, "value": int(access["expect"], 0)})
            if "back" in access:
                self.spi_read(address, tag + "_back", expect=int(access["back"], 0))
            for follow in access.get("then", []):
                getattr(self, "step_" + follow["do"])(follow)

    # TX RESETS AGAINST THE WINDOW GRID
    def step_snapshot_resets(self, step):
        """One SOFT_RESET.TX per arc, each asserting the tx reset inside its
        arc, given in tx cycles from the rising edge that starts the last tap
        cycle t of a meter window, and each followed 0.6 us after the reset by
        a read of CFR_SEQUENCE and a burst read of POWER_SEQUENCE to
        POWER_TAKEN.

        The write is held at its last bit, and the testbench raises that bit's
        spi_sclk edge 1 ns after a cfg edge. The tx reset asserts RESET_EDGES
        cfg cycles after that edge (two pin flops, the bus strobe, the
        SOFT_RESET register and tx_reset_request, which sets the reset
        asynchronously), and the testbench flags a reset that asserts at any
        other edge. Against one window end the cfg edges fall 4.9 tx cycles
        apart, and at k = 12 they move 0.42 tx cycles from one window to the
        next, so the testbench predicts the window ends from the last report
        of the tx probe and takes the first window in which a cfg edge puts
        the reset inside an arc not yet hit, passing over at most `budget`
        windows in all. It logs each reset with its window and offset, and the
        checker holds the offset to its arc and the reads to the snapshots of
        the last two windows before the reset."""
        arcs = [(float(low), float(high)) for low, high in step["arcs"]]
        if not 0 < len(arcs) <= 16:
            raise PowerError(f"{self.name}: 1 to 16 arcs")
        if any(abs(bound * 10 - round(bound * 10)) > 1e-9 or bound < 0 for arc in arcs for bound in arc):
            raise PowerError(f"{self.name}: arcs are given in tenths of a tx cycle from t")
        budget = step.get("budget", 24)
        window_ps = (1 << self.meter_k) * TX_PS
        self.command("snapshot_arcs", len(arcs), budget,
                     *(f"{round(low * 10)} {round(high * 10)}" for low, high in arcs))
        period = self.sclk_high + self.sclk_low
        resets = []
        for index in range(len(arcs)):
            word = self.word_now()
            self.command("spi_hold", 0, f"{SOFT_RESET:x}", "4")
            self.time += 47 * period
            tag = f"snapshot_reset_{index}"
            self.command("spi_release_in_arc", RESET_EDGES, tag)
            self.record_fault(step, word, "soft_reset_tx", mute=True)
            self.time += period + self.spi_gap
            self.unplanned += 3 * window_ps
            self.spi_read(CFR_SEQUENCE, f"{tag}_cfr")
            self.command("spi_read_burst", f"{POWER_SEQUENCE:x}", 6, f"{tag}_power")
            self.time += self.spi_duration(16 + 32 * 6)
            resets.append({"tag": tag, "cfr": f"{tag}_cfr", "power": f"{tag}_power"})
        self.unplanned += budget * window_ps
        self.checks["power"]["snapshot_resets"] = {"arcs": arcs, "resets": resets}

    def step_board_reset_access(self, step):
        """Board resets, each with one access in the first cfg cycle after the
        release, and a read back of a write."""
        for access in step["accesses"]:
            address = int(access["address"], 0)
            tag = access.get("tag", f"board_{access['kind']}_{address:03x}")
            if access["kind"] == "read":
                self.command("board_reset_read", 200000, 0, f"{address:x}", tag)
                self.time += 200000 + 2 * CFG_PS + self.spi_duration(48)
                self.checks["reset_accesses"].append({"tag": tag, "offset": 0, "kind": "read",
                                                      "value": int(access["expect"], 0)})
                self.checks["reads"].append({"tag": tag, "mask": 0xFFFFFFFF, "value": int(access["expect"], 0)})
            else:
                self.command("board_reset_write", 200000, 0, f"{address:x}", access["value"][2:])
                self.time += 200000 + 2 * CFG_PS + self.spi_duration(48)
                self.spi_read(address, tag, expect=int(access["back"], 0))
