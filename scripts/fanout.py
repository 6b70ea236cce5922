#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from flip_flops import AccountError, load

# CELL LIBRARY
# Clock pins of each cell type after synth_ecp5, and for each other input the
# clock pin that samples it. "*" samples an input on every connected clock pin,
# None leaves it unclocked (asynchronous controls of clock cells).
SEQUENTIAL = {
    "TRELLIS_FF": ({"CLK"}, lambda port: "CLK"),
    "DP16KD": ({"CLKA", "CLKB"}, lambda port: "CLKA" if port.endswith("A") else "CLKB"),
    "TRELLIS_DPR16X4": ({"WCK"}, lambda port: "WCK"),
    "MULT18X18D": ({"CLK0", "CLK1", "CLK2", "CLK3"}, lambda port: "*"),
    "ALU54B": ({"CLK0", "CLK1", "CLK2", "CLK3"}, lambda port: "*"),
    "IDDRX2F": ({"SCLK", "ECLK"}, lambda port: "SCLK"),
    "ODDRX2F": ({"SCLK", "ECLK"}, lambda port: "SCLK"),
    "CLKDIVF": ({"CLKI"}, lambda port: "CLKI"),
    "ECLKSYNCB": ({"ECLKI"}, lambda port: "ECLKI"),
    "EHXPLLL": ({"CLKI", "CLKFB"}, lambda port: None),
}

# Inputs that pass to outputs without a clock: {type: {input: outputs}}
COMBINATIONAL = {
    "LUT4": {"A": ["Z"], "B": ["Z"], "C": ["Z"], "D": ["Z"]},
    "LUT2": {"A": ["Z"], "B": ["Z"]},
    "CCU2C": {port: ["S", "COUT"] for port in ("A", "B", "C", "D", "CIN")},
    "PFUMX": {"ALUT": ["Z"], "BLUT": ["Z"], "C0": ["Z"]},
    "L6MUX21": {"D0": ["Z"], "D1": ["Z"], "SD": ["Z"]},
    "TRELLIS_DPR16X4": {"RAD": ["DO"]},
    "DCCA": {"CLKI": ["CLKO"], "CE": []},
    "DELAYF": {"A": ["Z"], "LOADN": [], "MOVE": [], "DIRECTION": []},
    "DELAYG": {"A": ["Z"]},
    "$_TBUF_": {"A": ["Y"], "E": ["Y"]},
}

# A buffer whose input counts as a clock pin only when its output is a clock
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO")}

IGNORED = {"$scopeinfo"}


class FanoutError(Exception):
    pass


class Netlist:

    def __init__(self, path):
        try:
            module = load(path)
        except AccountError as error:
            raise FanoutError(str(error))

        # Names of every bit, with the index of a bit in a bus
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            bits = net.get("bits") if isinstance(net, dict) else None
            if not isinstance(bits, list):
                raise FanoutError(f"{path}: net {name} has no bits")
            offset = int(net.get("offset", 0))
            for position, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) == 1:
                    self.names[bit].append(name)
                else:
                    index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                    self.names[bit].append(f"{name}[{index}]")

        # Drivers and users of every bit
        self.cells = {}
        self.driver = {}
        self.users = collections.defaultdict(list)
        for name, cell in module["cells"].items():
            kind = cell.get("type") if isinstance(cell, dict) else None
            if kind in IGNORED:
                continue
            if kind not in SEQUENTIAL and kind not in COMBINATIONAL:
                raise FanoutError(f"{path}: cell {name} has type {kind}, which the script does not know")
            for key in ("connections", "port_directions"):
                if not isinstance(cell.get(key), dict):
                    raise FanoutError(f"{path}: cell {name} has no {key}")
            self.cells[name] = cell
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                if direction not in ("input", "output"):
                    raise FanoutError(f"{path}: cell {name} port {port} has direction {direction}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise FanoutError(f"{path}: net bit {bit} has two drivers")
                        self.driver[bit] = (name, port)
                    else:
                        self.users[bit].append((name, port))
        if not self.cells:
            raise FanoutError(f"{path}: top module has no cells")

    def kind(self, cell):
        return self.cells[cell]["type"]

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port) or []
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def net_name(self, bit):
        # A name marked unused is one level's view of a net that has loads elsewhere
        names = self.names.get(bit, [])
        visible = [name for name in names if not name.startswith("$")] or names
        visible = [name for name in visible if not name.split(".")[-1].startswith("unused")] or visible
        if not visible:
            return f"<bit {bit}>"
        return min(visible, key=lambda name: (name.count("$"), name.count("."), len(name), name))

    def is_clock_pin(self, cell, port, seen=None):
        kind = self.kind(cell)
        if kind in CLOCK_BUFFERS and port == CLOCK_BUFFERS[kind][0]:
            output = self.bit(cell, CLOCK_BUFFERS[kind][1])
            return output is not None and self.is_clock(output, seen)
        return kind in SEQUENTIAL and port in SEQUENTIAL[kind][0]

    def is_clock(self, bit, seen=None):
        seen = set() if seen is None else seen
        if bit in seen:
            return False
        seen.add(bit)
        return any(self.is_clock_pin(cell, port, seen) for cell, port in self.users.get(bit, []))

    def clocks_of(self, cell, port):
        """Clock net names that sample an input pin of a sequential cell."""
        clock_pins, sampled_by = SEQUENTIAL[self.kind(cell)]
        chosen = sampled_by(port)
        if chosen is None:
            return set()
        pins = sorted(clock_pins) if chosen == "*" else [chosen]
        clocks = set()
        for pin in pins:
            bits = self.cells[cell]["connections"].get(pin) or []
            clocks.update(self.net_name(bit) for bit in bits if isinstance(bit, int))
        return clocks

    def domain(self, bit):
        """Clocks of the sequential inputs reached from a bit, directly or through logic."""
        clocks = set()
        seen = {bit}
        queue = collections.deque([bit])
        while queue:
            current = queue.popleft()
            for cell, port in self.users.get(current, []):
                kind = self.kind(cell)
                through = COMBINATIONAL.get(kind, {}).get(port)
                if through is not None:
                    for output in through:
                        for next_bit in self.cells[cell]["connections"].get(output, []):
                            if isinstance(next_bit, int) and next_bit not in seen:
                                seen.add(next_bit)
                                queue.append(next_bit)
                elif kind in SEQUENTIAL and port not in SEQUENTIAL[kind][0]:
                    clocks |= self.clocks_of(cell, port)
        return clocks


def domain_label(clocks):
    if not clocks:
        return "none"
    if len(clocks) == 1:
        return next(iter(clocks))
    return "mixed (" + ", ".join(sorted(clocks)) + ")"


def high_fanout(netlist, above, drivers=()):
    rows = []
    for bit, users in netlist.users.items():
        if len(users) <= above or netlist.is_clock(bit):
            continue
        driver = netlist.driver.get(bit)
        if drivers and not (driver and any(matches(pattern, driver[0]) for pattern in drivers)):
            continue
        if driver is None:
            driver_text = "port"
        else:
            driver_text = f"{netlist.kind(driver[0])} {driver[0]}"
        rows.append({
            "domain": domain_label(netlist.domain(bit)),
            "loads": len(users),
            "driver": driver_text,
            "driver_cell": driver[0] if driver else "",
            "load_cells": [cell for cell, _ in users],
            "net": netlist.net_name(bit),
        })
    rows.sort(key=lambda row: (row["domain"].startswith("mixed"), row["domain"] == "none",
                               row["domain"], -row["loads"], row["net"]))
    return rows


def read_keep(path):
    """(pattern, reason) rows of the keep list, which has a header line."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise FanoutError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["net", "reason"]:
        raise FanoutError(f"{path}: first line must be the header 'net<TAB>reason'")
    keep = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            raise FanoutError(f"{path} line {number}: not a net and a reason separated by one tab")
        keep.append((fields[0].strip(), fields[1].strip()))
    return keep


def matches(pattern, name):
    """A keep pattern matches a whole net name, with * for any text and brackets taken literally."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def keeps(pattern, row):
    """A keep row names a net, or with "driver " ahead of the pattern the cell that drives it,
    because synthesis names some merged LUT outputs after unrelated flops. With "loads " ahead
    of the pattern it keeps a net of which more than half of the loads are pins of matching
    cells, for a merged LUT whose driver and net both take unrelated names."""
    if pattern.startswith("driver "):
        return matches(pattern[len("driver "):], row["driver_cell"])
    if pattern.startswith("loads "):
        inside = sum(1 for cell in row["load_cells"] if matches(pattern[len("loads "):], cell))
        return 2 * inside > len(row["load_cells"])
    return matches(pattern, row["net"])


def format_table(rows, above, netlist_path):
    lines = [f"Nets above {above} loads in {netlist_path}, clock nets left out", ""]
    if not rows:
        lines.append("none")
        return lines
    width = max(len(row["driver"]) for row in rows)
    domain = None
    for row in rows:
        if row["domain"] != domain:
            domain = row["domain"]
            count = sum(1 for other in rows if other["domain"] == domain)
            lines += ([""] if len(lines) > 2 else []) + [f"{domain}: {count} net{'s' if count > 1 else ''}",
                                                         f"  {'loads':>6}  {'driver':<{width}}  net"]
        lines.append(f"  {row['loads']:6d}  {row['driver']:<{width}}  {row['net']}")
    return lines


def main(argv):
    parser = argparse.ArgumentParser(
        description="List the non-clock nets of a synthesized ECP5 netlist above a load count, by clock domain.")
    parser.add_argument("netlist", help="flattened yosys JSON after synth_ecp5")
    parser.add_argument("--above", type=int, default=100, help="list nets with more loads than this")
    parser.add_argument("--limit", type=int, help="loads above which a net must be in the keep list")
    parser.add_argument("--fail", action="store_true", help="exit 1 if a net above the limit is not kept")
    parser.add_argument("--keep", default="flow/fanout_keep.tsv", help="nets allowed above the limit")
    parser.add_argument("--driver", action="append", default=[],
                        help="list only nets whose driver cell matches this name, * for any text")
    parser.add_argument("--out", help="write the table here as well")
    options = parser.parse_args(argv)
    if options.fail and options.limit is None:
        parser.error("--fail needs --limit")

    try:
        netlist = Netlist(options.netlist)
        above = options.above if options.limit is None else min(options.above, options.limit)
        rows = high_fanout(netlist, above, options.driver)
        keep = read_keep(options.keep) if options.limit is not None else []
    except FanoutError as error:
        print(f"fanout: {error}", file=sys.stderr)
        return 1

    lines = format_table(rows, above, options.netlist)

    # Limit
    failures = []
    if options.limit is not None:
        over = [row for row in rows if row["loads"] > options.limit]
        kept = []
        for row in over:
            reasons = [reason for pattern, reason in keep if keeps(pattern, row)]
            (kept if reasons else failures).append(row)
        unused = [pattern for pattern, _ in keep if not any(keeps(pattern, row) for row in over)]
        lines += ["", f"Limit {options.limit} loads: {len(over)} nets above it, "
                      f"{len(kept)} kept by {options.keep}, {len(failures)} not kept"]
        lines += [f"  not kept: {row['net']} ({row['loads']} loads, {row['domain']})" for row in failures]
        lines += [f"  keep entry matches no net above the limit: {pattern}" for pattern in unused]

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.out:
        try:
            with open(options.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"fanout: cannot write {options.out}: {error}", file=sys.stderr)
            return 1
    if options.fail and failures:
        print(f"fanout: {len(failures)} nets above {options.limit} loads are not in {options.keep}",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
