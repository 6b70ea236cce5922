#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import json
import os
import shutil
import subprocess
import sys
import tempfile

# CLOCK DOMAINS
# Keyed by the root net of a clock tree, behind its global and edge-clock
# buffers, with the nominal period in ns.
CLOCKS = {
    "cfg_clk": ("cfg", 40.000),
    "ref_clk_p": ("ref", 8.138),
    "link_clk_p": ("link clock", 4.069),
    "rx_edge_clk": ("rx edge", 4.069),
    "rx_clk": ("rx", 8.138),
    "eng_clk": ("eng", 10.851),
    "clocks.tx_edge_free": ("tx edge", 4.069),
    "clocks.tx_edge90_free": ("tx edge 90", 4.069),
    "tx_edge_clk_bank2": ("tx edge bank 2", 4.069),
    "tx_edge_clk_bank3": ("tx edge bank 3", 4.069),
    "tx_edge_clk90": ("tx edge 90 bank 3", 4.069),
    "tx_clk": ("tx", 8.138),
}
ASYNC = "asynchronous"

# CELL DELAYS, SPEED GRADE 8, SLOW CORNER
# From the Trellis timing database: flip-flop CLK to Q, and the slowest
# input-to-output path of a slice (CCU2 A0 to F1) for any logic level.
CLOCK_TO_OUT_NS = 0.395
LOGIC_LEVEL_NS = 0.500

# cfg cycles from an I/O reset release to the edge-clock start (STEP_CYCLES)
SEQUENCER_STEP = 8

# METHODS
# limit: the bound in ns, from the source and destination periods.
# logic: what may sit before the first destination stage. "none" allows
# nothing, "single" only cells with one varying input (a buffer or an
# inverter, which cannot glitch), "any" allows logic.
# measure: "delay" bounds each path, "skew" bounds the spread of the path
# delays over the stages that one source releases in one domain.
METHODS = {
    "two-flop level": (lambda source, destination: destination, "single", "delay"),
    "toggle heartbeat": (lambda source, destination: destination, "none", "delay"),
    "divided toggle": (lambda source, destination: destination, "none", "delay"),
    "four-phase handshake": (lambda source, destination: destination, "none", "delay"),
    "asynchronous input": (lambda source, destination: destination, "single", "delay"),
    "Gray pointer": (lambda source, destination: min(source, destination), "none", "delay"),
    "Gray counter": (lambda source, destination: min(source, destination), "none", "delay"),
    "held word": (lambda source, destination: 2 * destination, "any", "delay"),
    "falling-edge marker": (lambda source, destination: destination / 2, "none", "delay"),
    "reset synchronizer": (lambda source, destination: destination, "single", "skew"),
    "stopped-clock release": (lambda source, destination: SEQUENCER_STEP * CLOCKS["cfg_clk"][1], "single", "delay"),
    "divider alignment": (lambda source, destination: destination, "none", "delay"),
    "edge-clock stop": (lambda source, destination: destination / 2, "none", "delay"),
}

# First-stage methods whose stage must feed only the second stage
SYNCHRONIZERS = {
    "two-flop level", "toggle heartbeat", "divided toggle", "four-phase handshake",
    "asynchronous input", "Gray pointer", "Gray counter", "falling-edge marker",
}

# CLASSIFICATION
# (method, sink pattern, source pattern, sink port pattern). Patterns match
# the cell name, any name of the cell's output net, or "src:" and the source
# line that yosys recorded, of the sink and of the source. The first
# matching row wins.
CROSSINGS = [
    ("Gray pointer", "*.write_pointer_sync.meta*", "*write_gray*", "*"),
    # The top bit of the Gray code is the pointer's own, so synthesis keeps
    # one flop for both and may name its net after the full flag's LUTs
    ("Gray pointer", "*.write_pointer_sync.meta*", "*.write_pointer_TRELLIS_FF_Q*", "*"),
    ("Gray pointer", "*.read_pointer_sync.meta*", "*read_gray*", "*"),
    ("Gray counter", "control.training_counters.*.count_sync.meta*", "*", "*"),
    ("Gray counter", "*.count_sync.meta*", "*", "*"),
    ("held word", "src:*cdc_handshake.v:*", "*.held*", "*"),
    ("held word", "src:*cdc_handshake.v:*", "src:*tx_power.v:*", "*"),
    ("held word", "output_path.ramp_control.turn*", "*notice_turn*", "*"),
    ("held word", "*control.registers.events*", "*overpower_cause*", "*"),
    ("held word", "*control.registers.trip_record*", "*overpower_record*", "*"),
    # synthesis names the EVENTS flops of the image after merged LUTs, so
    # the cause's sinks are known there by the register block's source line
    ("held word", "src:*register_file.v:*", "*overpower_cause*", "*"),
    ("held word", "src:*register_file.v:*", "*overpower_record*", "*"),
    ("four-phase handshake", "*request_sync.meta*", "*request*", "*"),
    ("four-phase handshake", "*acknowledge_sync.meta*", "*acknowledge*", "*"),
    ("four-phase handshake", "*.marker_sync.meta*", "*marker_acknowledge*", "*"),
    ("four-phase handshake", "*.resync_sync.meta*", "*resync_request*", "*"),
    ("four-phase handshake", "*.commit_sync.meta*", "*commit_acknowledge*", "*"),
    ("four-phase handshake", "*.level_sync.meta*", "*resync_acknowledge*", "*"),
    ("toggle heartbeat", "*.level_sync.meta*", "*heartbeat*", "*"),
    ("two-flop level", "*.level_sync.meta*", "*framing*", "*"),
    ("two-flop level", "*.trip_sync.meta*", "*overpower_trip*", "*"),
    ("two-flop level", "*.tx_level_sync.meta*", "*", "*"),
    ("two-flop level", "*.rx_level_sync.meta*", "*", "*"),
    ("two-flop level", "control.training_counters.checking_sync.meta*", "*", "*"),
    ("two-flop level", "*.handover_sync.meta*", "*handover*", "*"),
    ("divided toggle", "*.toggle_sync.meta*", "*", "*"),
    ("asynchronous input", "*.pin_sync.meta*", "*", "*"),
    ("asynchronous input", "*.lock_sync.meta*", "*", "*"),
    ("falling-edge marker", "*.marker_captured*", "*marker_request*", "*"),
    ("reset synchronizer", "src:*reset_sync.v:*", "*", "LSR"),
    ("stopped-clock release", "*$IOL", "*io_reset*", "LSR"),
    ("stopped-clock release", "clocks.*_divider", "*io_reset*", "RST"),
    ("divider alignment", "clocks.rx_divider", "*", "ALIGNWD"),
    ("edge-clock stop", "clocks.*_sync", "*stop*", "STOP"),
]

# Sinks checked even when source and sink share a clock, because nextpnr
# does not time them: (cell pattern, port, method)
ALWAYS_CHECKED = [("clocks.tx_*_sync", "STOP", "edge-clock stop")]

CLOCK_BUFFERS = {"DCCA": "CLKI", "TRELLIS_ECLKBUF": "ECLKI"}
CLOCK_ROUTE_CELLS = dict(CLOCK_BUFFERS, ECLKSYNCB="ECLKI", CLKDIVF="CLKI")

# Inputs that reach each output of a slice half, by port name without its
# index. Other logic cells take every input to every output.
COMB_ARCS = {
    "TRELLIS_COMB": {
        "F": {"A", "B", "C", "D", "FCI"},
        "FCO": {"A", "B", "C", "D", "FCI"},
        "OFX": {"A", "B", "C", "D", "M", "FXA", "FXB", "F"},
    },
}
DEVICES = {
    "lfe5u_12f": "--12k", "lfe5u_25f": "--25k", "lfe5u_45f": "--45k", "lfe5u_85f": "--85k",
    "lfe5um_25f": "--um-25k", "lfe5um_45f": "--um-45k", "lfe5um_85f": "--um-85k",
    "lfe5um5g_25f": "--um5g-25k", "lfe5um5g_45f": "--um5g-45k", "lfe5um5g_85f": "--um5g-85k",
}


class CheckError(Exception):
    pass


def parameter_int(value):
    text = str(value).strip()
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


class Netlist:
    """The top module of a nextpnr JSON, with drivers, users and net names."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        modules = design.get("modules")
        if not isinstance(modules, dict) or not modules:
            raise CheckError(f"{path}: no modules")
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
        module = tops[0] if len(tops) == 1 else next(iter(modules.values()))
        if len(modules) > 1 and len(tops) != 1:
            raise CheckError(f"{path}: {len(modules)} modules and no single top")
        for key in ("cells", "netnames"):
            if not isinstance(module.get(key), dict):
                raise CheckError(f"{path}: top module has no {key}")
        self.settings = module.get("settings", {})
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            bits = net.get("bits")
            if not isinstance(bits, list):
                raise CheckError(f"{path}: net {name} has no bits")
            for bit in bits:
                if isinstance(bit, int):
                    self.names[bit].append(name)
        self.driver = {}
        self.users = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for key in ("type", "connections", "port_directions"):
                if key not in cell:
                    raise CheckError(f"{path}: cell {name} has no {key}")
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                if direction not in ("input", "output", "inout"):
                    raise CheckError(f"{path}: cell {name} port {port} has no direction")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise CheckError(f"{path}: net bit {bit} has two drivers")
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port) or []
        if len(bits) > 1:
            raise CheckError(f"cell {cell} port {port} has {len(bits)} bits")
        return bits[0] if bits and isinstance(bits[0], int) else None

    def net_name(self, bit):
        candidates = [n for n in self.names.get(bit, []) if "$" not in n] or self.names.get(bit, [])
        if not candidates:
            return f"<bit {bit}>"
        return min(candidates, key=lambda n: (n.count("_TRELLIS_") + n.count("_LUT4_"), len(n), n))

    def constant(self, bit):
        if bit is None:
            return True
        driver = self.driver.get(bit)
        return driver is None or driver[0] in ("$PACKER_GND", "$PACKER_VCC")


class Design:
    """Clock domains and timing roles of the pins of every cell."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.domain_memo = {}

    # CLOCKS
    def clock_domain(self, bit):
        netlist = self.netlist
        if bit is None:
            return None
        seen = set()
        while bit in netlist.driver and bit not in seen:
            seen.add(bit)
            cell, port = netlist.driver[bit]
            kind = netlist.cells[cell]["type"]
            if kind not in CLOCK_BUFFERS:
                break
            bit = netlist.bit(cell, CLOCK_BUFFERS[kind])
        for name in netlist.names.get(bit, []):
            key = name.replace("$TRELLIS_IO_IN", "")
            if key in CLOCKS:
                return CLOCKS[key][0]
        return "clock " + netlist.net_name(bit)

    def clocked_by(self, cell_name, port):
        """The clock pin that times an input or output pin, None when no clock
        does, "comb" for a combinational cell."""
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        if cell_name in ("$PACKER_GND", "$PACKER_VCC"):
            return None
        if kind == "TRELLIS_FF":
            return None if port == "CLK" else "CLK"
        if kind == "TRELLIS_COMB":
            if cell.get("parameters", {}).get("MODE") == "DPRAM" and (
                    port.startswith("WAD") or port in ("WD", "WRE")):
                return "WCK"
            return None if port == "WCK" else "comb"
        if kind == "TRELLIS_RAMW":
            return "comb"
        if kind == "DP16KD":
            stem = port.rstrip("0123456789")
            if stem in ("CLKA", "CLKB"):
                return None
            width = cell.get("parameters", {}).get("DATA_WIDTH_A", "18")
            try:
                pseudo_dual = parameter_int(width) == 36
            except ValueError:
                raise CheckError(f"cell {cell_name}: DATA_WIDTH_A {width!r} not parsed")
            # In 36-bit mode both data buses belong to the write port A and
            # both output buses to the read port B.
            if pseudo_dual and stem in ("DIA", "DIB"):
                return "CLKA"
            if pseudo_dual and stem in ("DOA", "DOB"):
                return "CLKB"
            if stem[-1] not in "AB":
                raise CheckError(f"cell {cell_name}: DP16KD port {port} not understood")
            return "CLK" + stem[-1]
        if kind in ("MULT18X18D", "ALU54B"):
            clocks = [p for p in ("CLK0", "CLK1", "CLK2", "CLK3")
                      if not self.netlist.constant(self.netlist.bit(cell_name, p))]
            if port in ("CLK0", "CLK1", "CLK2", "CLK3"):
                return None
            if not clocks:
                return "comb"
            domains = {self.clock_domain(self.netlist.bit(cell_name, p)) for p in clocks}
            if len(domains) > 1:
                raise CheckError(f"cell {cell_name}: registers on {sorted(domains)}")
            return clocks[0]
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port.startswith(("TXDATA", "TSDATA", "RXDATA")) or port in ("LSR", "SLIP", "CE"):
                return "CLK"
            return None
        if kind == "CLKDIVF":
            return "CLKI" if port in ("RST", "ALIGNWD") else None
        if kind == "ECLKSYNCB":
            return "ECLKI" if port == "STOP" else None
        if kind == "DCCA":
            # A global buffer on a reset net passes the reset through. Clock
            # pins are never traced, so a clock buffer is not reached here.
            return "comb"
        if kind in ("TRELLIS_IO", "EHXPLLL", "TRELLIS_ECLKBUF", "DLLDELD",
                    "DDRDLLA", "DQSBUFM", "GSR", "SGSR", "DCSC", "OSCG"):
            return None
        raise CheckError(f"cell {cell_name}: type {kind} not understood")

    def pin_domain(self, cell_name, port):
        clock = self.clocked_by(cell_name, port)
        if clock in (None, "comb"):
            return clock
        return self.clock_domain(self.netlist.bit(cell_name, clock))

    # SOURCES
    def comb_inputs(self, cell_name, output):
        """The varying inputs of a logic cell that reach one of its outputs."""
        cell = self.netlist.cells[cell_name]
        reach = COMB_ARCS.get(cell["type"], {}).get(output)
        inputs = []
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or not bits:
                continue
            if self.clocked_by(cell_name, port) != "comb":
                continue
            if reach is not None and port.rstrip("0123456789") not in reach:
                continue
            bit = bits[0] if isinstance(bits[0], int) else None
            if not self.netlist.constant(bit):
                inputs.append((port, bit))
        return inputs

    def launch(self, bit):
        """What launches a net that is not driven through logic: a domain,
        ASYNC, "const", or "comb" when the driver is a logic cell."""
        netlist = self.netlist
        if netlist.constant(bit):
            return "const"
        cell_name, port = netlist.driver[bit]
        kind = netlist.cells[cell_name]["type"]
        clock = self.clocked_by(cell_name, port)
        if clock == "comb":
            return "comb"
        if clock is not None:
            return self.clock_domain(netlist.bit(cell_name, clock))
        if kind == "TRELLIS_IO" or (kind in ("IOLOGIC", "SIOLOGIC")):
            return ASYNC
        if kind == "EHXPLLL" and port in ("LOCK", "INTLOCK"):
            return ASYNC
        raise CheckError(f"net {netlist.net_name(bit)}: driven by {kind} {cell_name}.{port}, "
                         "a clock or a pin this check does not know used as data")

    def source_domains(self, bit):
        """Every domain that reaches a net through logic."""
        if bit in self.domain_memo:
            result = self.domain_memo[bit]
            if result is None:
                raise CheckError(f"combinational loop through {self.netlist.net_name(bit)}")
            return result
        self.domain_memo[bit] = None
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.domain_memo and self.domain_memo[current] is not None:
                continue
            launched = self.launch(current)
            if launched != "comb":
                self.domain_memo[current] = frozenset() if launched == "const" else frozenset([launched])
                continue
            cell_name, output = self.netlist.driver[current]
            inputs = [b for _, b in self.comb_inputs(cell_name, output)]
            extra = set()
            cell = self.netlist.cells[cell_name]
            if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
                extra.add(self.clock_domain(self.netlist.bit(cell_name, "WCK")))
            pending = [b for b in inputs if self.domain_memo.get(b) is None and b != current]
            if expanded or not pending:
                result = set(extra)
                for b in inputs:
                    known = self.domain_memo.get(b)
                    if known is None:
                        raise CheckError(f"combinational loop through {self.netlist.net_name(b)}")
                    result |= known
                self.domain_memo[current] = frozenset(result)
                continue
            self.domain_memo[current] = None
            stack.append((current, True))
            for b in pending:
                if b in self.domain_memo and self.domain_memo[b] is None:
                    raise CheckError(f"combinational loop through {self.netlist.net_name(b)}")
                stack.append((b, False))
        return self.domain_memo[bit]


def names_of(netlist, cell_name, port=None):
    source_lines = netlist.cells[cell_name].get("attributes", {}).get("src", "")
    names = [cell_name] + ["src:" + line for line in source_lines.split("|") if line]
    if port is not None:
        bit = netlist.bit(cell_name, port)
        names += netlist.names.get(bit, [])
    return names


def output_port(netlist, cell_name):
    cell = netlist.cells[cell_name]
    for port in ("Q", "F", "OFX"):
        if cell["connections"].get(port):
            return port
    return None


def find_crossings(netlist, design):
    """Sink pins reached from another domain, with the arcs of their cones."""
    found = []
    for cell_name, cell in netlist.cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or not bits or not isinstance(bits[0], int):
                continue
            domain = design.pin_domain(cell_name, port)
            if domain in (None, "comb"):
                continue
            sources = design.source_domains(bits[0]) - {domain}
            forced = always_checked(cell_name, port) is not None
            if sources or forced:
                found.append((cell_name, port, domain))
    return found


def cone_paths(netlist, design, sink_cell, sink_port, sink_domain, forced):
    """Paths from every launching pin of another domain (or, for a forced
    sink, of any domain) to the sink: (source bit, [arcs], logic cells)."""
    paths = []
    start = netlist.bit(sink_cell, sink_port)
    stack = [(start, [(sink_cell, sink_port)], [])]
    while stack:
        bit, arcs, logic = stack.pop()
        if len(paths) > 4096:
            raise CheckError(f"{sink_cell}.{sink_port}: more than 4096 crossing paths")
        domains = design.source_domains(bit)
        if not forced and not (domains - {sink_domain}):
            continue
        launched = design.launch(bit)
        if launched == "comb":
            cell_name, output = netlist.driver[bit]
            for port, input_bit in design.comb_inputs(cell_name, output):
                stack.append((input_bit, arcs + [(cell_name, port)], logic + [(cell_name, output)]))
            continue
        if launched != "const" and (forced or launched != sink_domain):
            paths.append((bit, arcs, logic))
    return paths


def classify(netlist, sink_cell, sink_port, source_cell, source_port):
    sink_names = names_of(netlist, sink_cell, output_port(netlist, sink_cell))
    source_names = names_of(netlist, source_cell, source_port)
    for method, sink_pattern, source_pattern, port_pattern in CROSSINGS:
        if not fnmatch.fnmatchcase(sink_port, port_pattern):
            continue
        if not any(fnmatch.fnmatchcase(n, sink_pattern) for n in sink_names):
            continue
        if not any(fnmatch.fnmatchcase(n, source_pattern) for n in source_names):
            continue
        return method
    return always_checked(sink_cell, sink_port)


def always_checked(cell_name, port):
    for pattern, pin, method in ALWAYS_CHECKED:
        if port == pin and fnmatch.fnmatchcase(cell_name, pattern):
            return method
    return None


def single_input(design, cell_output):
    return len(design.comb_inputs(*cell_output)) == 1


def second_stage_fault(netlist, design, sink_cell, sink_domain):
    """A first stage must drive only flop data pins of its own domain."""
    if netlist.cells[sink_cell]["type"] != "TRELLIS_FF":
        return "first stage is not a flop"
    bit = netlist.bit(sink_cell, "Q")
    loads = netlist.users.get(bit, [])
    if not loads:
        return "first stage drives nothing"
    for cell_name, port in loads:
        if netlist.cells[cell_name]["type"] != "TRELLIS_FF" or port not in ("M", "DI"):
            return f"first stage drives {cell_name}.{port}, not a second flop"
        if design.pin_domain(cell_name, port) != sink_domain:
            return f"second stage {cell_name} is not on {sink_domain}"
    return None


def period_of(domain):
    for name, period in CLOCKS.values():
        if name == domain:
            return period
    return None


# ROUTED DELAYS
# The routed JSON names the wires and pips of each route but carries no
# delay, which only nextpnr's chip database holds. This file therefore runs
# again inside nextpnr-ecp5 (--run) on the same JSON, which restores placement
# and routing as written, and asks ctx.getNetinfoRouteDelay for each arc.
def nextpnr_delays(routed_json, arcs, netlist, nextpnr, timeout):
    arch = netlist.settings.get("arch.type")
    package = netlist.settings.get("arch.package")
    speed = netlist.settings.get("arch.speed")
    if arch not in DEVICES or not package or not speed:
        raise CheckError(f"{routed_json}: device settings missing (arch.type {arch!r}, "
                         f"arch.package {package!r}, arch.speed {speed!r})")
    if shutil.which(nextpnr) is None:
        raise CheckError(f"{nextpnr} not found")
    with tempfile.TemporaryDirectory() as work:
        request = os.path.join(work, "arcs.json")
        answer = os.path.join(work, "delays.json")
        with open(request, "w") as handle:
            json.dump(sorted(arcs), handle)
        environment = dict(os.environ, CHECK_CROSSINGS_ARCS=request, CHECK_CROSSINGS_DELAYS=answer)
        command = [nextpnr, DEVICES[arch], "--package", package, "--speed", str(int(str(speed).strip())),
                   "--json", routed_json, "--run", os.path.abspath(__file__)]
        try:
            result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"nextpnr-ecp5 did not finish in {timeout} s")
        if result.returncode != 0 or not os.path.exists(answer):
            tail = "\n".join((result.stdout + result.stderr).splitlines()[-12:])
            raise CheckError(f"nextpnr-ecp5 failed (exit {result.returncode}):\n{tail}")
        return read_delays(answer)


def read_delays(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read delays {path}: {error}")
    if not isinstance(data, dict) or data.get("complete") is not True or not isinstance(data.get("arcs"), list):
        raise CheckError(f"{path}: delay record incomplete")
    delays = {}
    for record in data["arcs"]:
        try:
            key = (record["cell"], record["port"])
            value = record["delay_ns"]
        except (KeyError, TypeError):
            raise CheckError(f"{path}: record {record!r} not parsed")
        if value is not None and not isinstance(value, (int, float)):
            raise CheckError(f"{path}: record {record!r} not parsed")
        delays[key] = value
    return delays


def dump_delays_inside_nextpnr():
    """Runs inside nextpnr-ecp5 (--run): the delay of each requested arc."""
    with open(os.environ["CHECK_CROSSINGS_ARCS"]) as handle:
        arcs = json.load(handle)
    records = []
    for cell_name, port in arcs:
        delay = None
        if cell_name in ctx.cells:  # noqa: F821 (nextpnr global)
            cell = ctx.cells[cell_name]  # noqa: F821
            net = cell.ports[port].net if port in cell.ports else None
            if net is not None and len(net.wires) > 0:
                for user in net.users:
                    if user.cell is not None and user.cell.name == cell_name and user.port == port:
                        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))  # noqa: F821
        records.append({"cell": cell_name, "port": port, "delay_ns": delay})
    with open(os.environ["CHECK_CROSSINGS_DELAYS"], "w") as handle:
        json.dump({"complete": True, "arcs": records}, handle)


# CHECK
def check(routed_json, delays_file=None, nextpnr="nextpnr-ecp5", timeout=1800):
    """Returns (records, errors, dual-clock RAMs, I/O clock routes)."""
    netlist = Netlist(routed_json)
    design = Design(netlist)
    errors = []

    endpoints = find_crossings(netlist, design)
    pending = []
    arcs = set()
    for sink_cell, sink_port, sink_domain in endpoints:
        forced = always_checked(sink_cell, sink_port) is not None
        for source_bit, path_arcs, logic in cone_paths(netlist, design, sink_cell, sink_port,
                                                        sink_domain, forced):
            pending.append((sink_cell, sink_port, sink_domain, source_bit, path_arcs, logic))
            arcs.update(path_arcs)

    # Dual-clock block RAMs have no routed crossing net, only a listing
    rams = []
    for cell_name, cell in netlist.cells.items():
        if cell["type"] == "DP16KD":
            domains = {design.clock_domain(netlist.bit(cell_name, p)) for p in ("CLKA", "CLKB")} - {None}
            if len(domains) == 2:
                rams.append((cell_name, tuple(sorted(domains))))

    # Clock routes of the I/O cells, reported for the I/O timing note
    clock_routes = []
    for cell_name, cell in netlist.cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            for port in ("ECLK", "CLK"):
                if not netlist.constant(netlist.bit(cell_name, port)):
                    route_arcs, chain = clock_route(netlist, cell_name, port)
                    clock_routes.append({"cell": cell_name, "port": port, "chain": chain, "arcs": route_arcs})
                    arcs.update(route_arcs)

    if delays_file is not None:
        delays = read_delays(delays_file)
    elif arcs:
        delays = nextpnr_delays(routed_json, arcs, netlist, nextpnr, timeout)
    else:
        delays = {}

    records = []
    for sink_cell, sink_port, sink_domain, source_bit, path_arcs, logic in pending:
        source_cell, source_port = netlist.driver[source_bit]
        source_domain = design.launch(source_bit)
        sink_output = output_port(netlist, sink_cell)
        record = {
            "sink": f"{sink_cell}.{sink_port}",
            "register": netlist.net_name(netlist.bit(sink_cell, sink_output)) if sink_output else sink_cell,
            "crossing": source_domain != sink_domain,
            "sink_domain": sink_domain,
            "source": netlist.net_name(source_bit),
            "source_domain": source_domain,
            "logic": len(logic),
            "method": classify(netlist, sink_cell, sink_port, source_cell, source_port),
            "fault": None,
        }
        routed = 0.0
        for arc in path_arcs:
            value = delays.get(arc)
            if value is None:
                record["fault"] = f"no routed delay for {arc[0]}.{arc[1]}"
                break
            routed += value
        record["routed_ns"] = routed
        launch_delay = CLOCK_TO_OUT_NS if netlist.cells[source_cell]["type"] == "TRELLIS_FF" else 0.0
        record["delay_ns"] = launch_delay + routed + LOGIC_LEVEL_NS * len(logic)

        method = record["method"]
        if record["fault"] is None and method is None:
            record["fault"] = "unclassified crossing"
        if record["fault"] is None:
            limit_of, allowed, record["measure"] = METHODS[method]
            source_period = period_of(source_domain)
            destination_period = period_of(sink_domain)
            if destination_period is None:
                record["fault"] = f"no period for {sink_domain}"
            else:
                if source_period is None:
                    source_period = destination_period
                record["bound_ns"] = limit_of(source_period, destination_period)
                if allowed == "none" and logic:
                    record["fault"] = f"{len(logic)} logic cells before the first stage"
                elif allowed == "single" and not all(single_input(design, c) for c in logic):
                    record["fault"] = "logic with more than one input before the first stage"
                elif method in SYNCHRONIZERS:
                    record["fault"] = second_stage_fault(netlist, design, sink_cell, sink_domain)
        records.append(record)

    # The measured value is the path delay, or for a skew method the spread
    # over the group of stages with the same source and domain
    groups = collections.defaultdict(list)
    for record in records:
        if record.get("measure") == "skew":
            groups[(record["method"], record["source"], record["sink_domain"])].append(record)
    for group in groups.values():
        spread = max(r["delay_ns"] for r in group) - min(r["delay_ns"] for r in group)
        for record in group:
            record["measured_ns"] = spread
    for record in records:
        if "measured_ns" not in record:
            record["measured_ns"] = record["delay_ns"]
        if record["fault"] is None and "bound_ns" in record and record["measured_ns"] > record["bound_ns"]:
            record["fault"] = "bound missed"

    for record in records:
        if record["fault"]:
            errors.append(f"{record['fault']}: {record['source']} ({record['source_domain']}) -> "
                          f"{record['sink']} ({record['sink_domain']})")
    for route in clock_routes:
        values = [delays.get(arc) for arc in route.pop("arcs")]
        route["routed_ns"] = None if None in values else sum(values)
    return records, errors, rams, clock_routes


def clock_route(netlist, cell_name, port):
    """The arcs from a clock pin back through buffers, edge-clock syncs and
    dividers to the PLL output or pin that drives them."""
    arcs = [(cell_name, port)]
    chain = []
    bit = netlist.bit(cell_name, port)
    while bit in netlist.driver:
        driver, output = netlist.driver[bit]
        kind = netlist.cells[driver]["type"]
        if kind not in CLOCK_ROUTE_CELLS:
            chain.append(f"{driver}.{output}")
            break
        chain.append(driver)
        arcs.append((driver, CLOCK_ROUTE_CELLS[kind]))
        bit = netlist.bit(driver, CLOCK_ROUTE_CELLS[kind])
    return arcs, list(reversed(chain))


def margin(record):
    return record["bound_ns"] - record["measured_ns"]


def write_report(path, routed_json, records, errors, rams, clock_routes):
    lines = [f"check_crossings on {routed_json}", ""]
    methods = collections.defaultdict(list)
    for record in records:
        methods[record["method"] or "unclassified"].append(record)
    lines.append(f"{'Method':24} {'Crossings':>9} {'Checked':>7} {'Source nets':>11} {'Least margin ns':>15}  Worst endpoint")
    for method in sorted(methods):
        group = methods[method]
        crossing = sum(1 for r in group if r["crossing"])
        nets = len({r["source"] for r in group})
        bounded = [r for r in group if "bound_ns" in r]
        if bounded:
            worst = min(bounded, key=margin)
            least, where = f"{margin(worst):.3f}", f"{worst['register']} ({worst['sink']})"
        else:
            least, where = "-", "-"
        lines.append(f"{method:24} {crossing:9} {len(group) - crossing:7} {nets:11} {least:>15}  {where}")
    lines.append(f"{'dual-clock RAM':24} {len(rams):9} {0:7} {'-':>11} {'no routed net':>15}")
    lines.append("")
    lines.append("Faults")
    lines += [f"  {e}" for e in errors] or ["  none"]
    lines.append("")
    lines.append("Endpoints. delay = clock-to-out + routed + logic levels, measured = delay or the group's skew")
    for r in sorted(records, key=lambda r: (r["method"] or "", r["register"], r["sink"])):
        bound = f"{r['bound_ns']:.3f}" if "bound_ns" in r else "-"
        lines.append(f"  {r['method'] or 'unclassified'} | {r['source_domain']} -> {r['sink_domain']} | "
                     f"{r['source']} -> {r['register']} ({r['sink']}) | routed {r['routed_ns']:.3f} "
                     f"logic {r['logic']} delay {r['delay_ns']:.3f} measured {r['measured_ns']:.3f} "
                     f"bound {bound} | {r['fault'] or 'ok'}")
    lines.append("")
    lines.append("Dual-clock RAMs")
    lines += [f"  {name} ({a}, {b})" for name, (a, b) in sorted(rams)]
    lines.append("")
    lines.append("I/O clock routes, sum of the routed nets from the clock source (cell delays not included)")
    groups = collections.defaultdict(list)
    for route in clock_routes:
        groups[(route["port"], " > ".join(route["chain"][:-1]))].append(route)
    for (port, chain), group in sorted(groups.items()):
        known = [r["routed_ns"] for r in group if r["routed_ns"] is not None]
        span = f"{min(known):.3f} to {max(known):.3f}" if known else "no routed delay"
        lines.append(f"  {port} via {chain}: {len(group)} cells, {span} ns")
    for route in sorted(clock_routes, key=lambda r: (r["port"], r["cell"])):
        value = "-" if route["routed_ns"] is None else f"{route['routed_ns']:.3f}"
        lines.append(f"    {route['cell']}.{route['port']} {value} ns via {' > '.join(route['chain'])}")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def summary(records, errors, rams):
    crossing = sum(1 for r in records if r["crossing"])
    bounded = [r for r in records if "bound_ns" in r and not r["fault"]]
    text = (f"check_crossings: {crossing} crossing endpoints, {len(rams)} dual-clock RAMs, "
            f"{len(records) - crossing} same-clock endpoints checked, "
            f"{sum(1 for r in records if r['fault'] == 'unclassified crossing')} unclassified, "
            f"{sum(1 for r in records if r['fault'] == 'bound missed')} over bound, "
            f"{len(errors)} faults")
    if bounded:
        worst = min(bounded, key=margin)
        text += f", least margin {margin(worst):.3f} ns ({worst['method']}, {worst['register']})"
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the clock-domain crossings of a routed design")
    parser.add_argument("routed_json")
    parser.add_argument("--report", help="endpoint table, default build/crossings/<run>.txt")
    parser.add_argument("--delays", help="routed delays from a file instead of nextpnr-ecp5")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args(argv)

    try:
        records, errors, rams, clock_routes = check(arguments.routed_json, arguments.delays,
                                                    arguments.nextpnr, arguments.timeout)
    except CheckError as error:
        print(f"check_crossings: error: {error}")
        print("check_crossings: 0 crossings checked, 1 fault")
        return 1

    report = arguments.report
    if report is None:
        stem = os.path.abspath(arguments.routed_json).replace(os.sep, "_").strip("_")
        report = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build",
                              "crossings", stem.replace(".json", "") + ".txt")
    write_report(report, arguments.routed_json, records, errors, rams, clock_routes)
    for line in errors[:40]:
        print(f"check_crossings: {line}")
    if len(errors) > 40:
        print(f"check_crossings: {len(errors) - 40} more faults in {report}")
    print(summary(records, errors, rams))
    return 1 if errors else 0


if "ctx" in globals():
    dump_delays_inside_nextpnr()
elif __name__ == "__main__":
    sys.exit(main())
