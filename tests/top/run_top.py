#!/usr/bin/env python3
import argparse
import concurrent.futures
import fcntl
import hashlib
import json
import os
import re
import pathlib
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))

import check_top  # noqa: E402
import scenario  # noqa: E402

CASES = ROOT / "tests" / "cases" / "top"
BUILD = ROOT / "build" / "top"
TESTBENCH = HERE / "tb_top.sv"
MODELS = ROOT / "sim" / "ecp5_models.v"
MULTIPLIER = ROOT / "sim" / "mult18x18d.v"
BLOCK_RAM = ROOT / "sim" / "dp16kd.v"
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
            "-Wno-TIMESCALEMOD", "-Wno-INITIALDLY"]


# The flat netlist is a million lines of C++; unoptimized code builds several
# times faster, and the smoke run is short.
NETLIST_COMPILE = ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


class RunError(Exception):
    pass


def rtl_sources(override=None):
    sources = sorted((ROOT / "rtl").glob("*.v"))
    if override is not None:
        if not list(override.glob("*.v")):
            raise RunError(f"{override} holds no RTL file")
        unknown = [path.name for path in override.glob("*.v") if not (ROOT / "rtl" / path.name).exists()]
        if unknown:
            raise RunError(f"{override} replaces no file of rtl/: {' '.join(unknown)}")
        sources = [override / path.name if (override / path.name).exists() else path for path in sources]
    if not (ROOT / "rtl" / "burnisher_duc_top.v").exists():
        raise RunError("rtl/burnisher_duc_top.v is missing")
    if not MODELS.exists():
        raise RunError("sim/ecp5_models.v is missing")
    if not BLOCK_RAM.exists():
        raise RunError("sim/dp16kd.v is missing")
    return sources + [MODELS, BLOCK_RAM]


def yosys_cells():
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if share.returncode != 0:
        raise RunError("yosys-config --datdir failed")
    cells = pathlib.Path(share.stdout.strip()) / "ecp5" / "cells_sim.v"
    if not cells.exists():
        raise RunError(f"{cells} is missing")
    return cells


def netlist_sources():
    """The CI synthesis result (make synth) written out as Verilog."""
    synthesized = ROOT / "build" / "synth" / "burnisher_duc.json"
    done = subprocess.run(["make", "-C", str(ROOT), "synth"], capture_output=True, text=True)
    if done.returncode != 0 or not synthesized.exists():
        raise RunError("make synth failed: " + (done.stdout + done.stderr).strip()[-400:])
    netlist = BUILD / "netlist" / "burnisher_duc_top.v"
    netlist.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, TMPDIR="/tmp")
    done = subprocess.run(["yosys", "-q", "-p", f"read_json {synthesized}; write_verilog -noattr {netlist}"],
                          capture_output=True, text=True, env=environment)
    if done.returncode != 0:
        raise RunError("yosys write_verilog failed: " + done.stderr.strip()[-400:])
    # The netlist keeps the I/O and clock primitives as cells, so it is
    # simulated with the yosys cell library and the project's own primitive models.
    library = yosys_cells().parent
    cells = [library / name for name in ("common_sim.vh", "ccu2c_sim.vh", "cells_ff.vh", "cells_io.vh")]
    missing = [str(path) for path in cells if not path.exists()]
    if missing:
        raise RunError(f"missing {' '.join(missing)}")
    return [netlist] + cells + [block_ram_model(netlist), multiplier_model(netlist), generic_cells(netlist), MODELS]


def generic_cells(netlist):
    """yosys generic cells left in the netlist, taken from the installed simcells.v."""
    text = netlist.read_text()
    library = (yosys_cells().parents[1] / "simcells.v").read_text()
    used = sorted(set(re.findall(r"^\s*\\(\$_[A-Z0-9_]+_)\s", text, re.M)))
    modules = []
    for name in used:
        match = re.search(r"module \\" + re.escape(name) + r" \(.*?endmodule", library, re.S)
        if not match:
            raise RunError(f"the netlist uses {name}, which simcells.v does not define")
        modules.append(match.group(0))
    path = BUILD / "netlist" / "generic_cells.v"
    path.write_text("\n\n".join(modules) + "\n")
    return path


def multiplier_model(netlist):
    """sim/mult18x18d.v, once scripts/check_mult18x18d.py finds that it declares the
    installed MULT18X18D and that the netlist reads no output it leaves open."""
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_mult18x18d.py"),
                           "--model", str(MULTIPLIER), "--netlist", str(netlist)],
                          capture_output=True, text=True)
    (netlist.parent / "check_mult18x18d.txt").write_text(done.stdout + done.stderr)
    print(done.stdout.rstrip(), flush=True)
    if done.returncode != 0:
        raise RunError("check_mult18x18d.py failed: " + (done.stdout + done.stderr).strip()[-400:])
    return MULTIPLIER


def block_ram_model(netlist):
    """sim/dp16kd.v, once scripts/check_dp16kd.py finds that it declares the
    installed DP16KD and models every setting that the netlist gives one."""
    done = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_dp16kd.py"),
                           "--model", str(BLOCK_RAM), "--netlist", str(netlist)],
                          capture_output=True, text=True)
    (netlist.parent / "check_dp16kd.txt").write_text(done.stdout + done.stderr)
    print(done.stdout.rstrip(), flush=True)
    if done.returncode != 0:
        raise RunError("check_dp16kd.py failed: " + (done.stdout + done.stderr).strip()[-400:])
    return BLOCK_RAM


def build(simulator, dut, coverage, tx_clock, monitor_window, override=None, build_jobs=4):
    if dut == "netlist":
        sources = netlist_sources()
    else:
        sources = rtl_sources(override)
    sources = [TESTBENCH] + sources
    name = f"{simulator}_{dut}" + ("_coverage" if coverage else "") + (f"_window{monitor_window}" if monitor_window else "")
    if override is not None:
        name += f"_{override.name}"
    directory = BUILD / "sim" / name
    directory.mkdir(parents=True, exist_ok=True)
    includes = [ROOT / "rtl", ROOT / "rtl" / "generated"]
    if dut == "netlist":
        includes.append(yosys_cells().parent)
    defines = [f"TX_CLOCK={tx_clock}"]
    if dut == "rtl":
        defines.append("RTL_DUT")
    if dut == "rtl" and simulator == "verilator" and has_notice(sources):
        defines.append("NOTICE_HOOK")
    if dut == "rtl" and has_training(sources):
        defines.append("TRAINING_PROBE")
    if dut == "rtl" and has_power(sources):
        defines.append("POWER_PROBE")
    if dut == "rtl" and monitor_window:
        defines.append(f"MONITOR_WINDOW={monitor_window}")

    if simulator == "verilator":
        binary = directory / "tb_top"
        command = (["verilator", "--binary", "--timing", "-O3", "--top-module", "tb_top", "-j", str(build_jobs),
                    "-Mdir", str(directory / "obj"), "-o", str(binary)] + WARNINGS
                   + [f"-I{path}" for path in includes] + [f"-D{define}" for define in defines]
                   + (["--coverage-line"] if coverage else [])
                   + (NETLIST_COMPILE if dut == "netlist" else [])
                   + [str(path) for path in sources])
        run = [str(binary)]
    else:
        binary = directory / "tb_top.vvp"
        command = (["iverilog", "-g2012", "-s", "tb_top", "-o", str(binary)]
                   + [f"-I{path}" for path in includes] + [f"-D{define}" for define in defines]
                   + [str(path) for path in sources])
        run = ["vvp", "-n", str(binary)]

    digest = hashlib.sha256(" ".join(command).encode()
                            + b"".join(path.read_bytes() for path in sources)).hexdigest()
    stamp = directory / "build.sha256"
    if not (binary.exists() and stamp.exists() and stamp.read_text() == digest):
        started = time.time()
        done = subprocess.run(command, capture_output=True, text=True, cwd=directory)
        (directory / "build.log").write_text(done.stdout + done.stderr)
        if done.returncode != 0 or not binary.exists():
            raise RunError(f"{simulator} build failed, see {directory / 'build.log'}")
        stamp.write_text(digest)
        print(f"built {name} in {time.time() - started:.0f} s", flush=True)
    return run


def has_notice(sources):
    """The top level carries rx's commit notice to tx."""
    top = [path for path in sources if path.name == "burnisher_duc_top.v"]
    return bool(top) and re.search(r"\bnotice_request\b", top[0].read_text()) is not None


def has_training(sources):
    """The control unit hands rx its training level and lane slips."""
    control = [path for path in sources if path.name == "cfg_top.v"]
    return bool(control) and re.search(r"\brx_training\b", control[0].read_text()) is not None


def has_power(sources):
    """The output path holds the power meter and the gate."""
    path = [path for path in sources if path.name == "tx_path.v"]
    return bool(path) and re.search(r"\btx_power\s+power_meter\b", path[0].read_text()) is not None


def scenarios(selection, only, cases=CASES):
    found = []
    for path in sorted(pathlib.Path(cases).glob("*.json")):
        spec = json.loads(path.read_text())
        if only and path.stem not in only:
            continue
        if not only and spec.get("set", "ci") != selection:
            continue
        found.append(path)
    if only and len(found) != len(only):
        missing = set(only) - {path.stem for path in found}
        raise RunError(f"no scenario {' '.join(sorted(missing))}")
    if not found:
        raise RunError(f"no scenario in set {selection}")
    # A scenario marked long starts first, so that it does not run alone at the end
    return sorted(found, key=lambda path: not json.loads(path.read_text()).get("long", False))


# An rx sequence stops the rx edge clock for 16 cfg cycles, which costs the
# link-clock monitor five or six edges of the divided clock. A window of 250
# cfg cycles tolerates 4.8, so there a SOFT_RESET.RX can clear LINK_CLOCK,
# depending on where the stop falls against the window. A scenario with
# SOFT_RESET.RX therefore names a window of its own (500 tolerates 9.6).
def monitor_windows(paths, default, dut):
    """The clock-monitor window of each scenario, its own or the default."""
    windows = {}
    for path in paths:
        spec = json.loads(path.read_text())
        if "monitor_window" in spec and dut != "rtl":
            raise RunError(f"{path.stem} names a clock-monitor window, which only the RTL takes")
        windows[path] = spec.get("monitor_window", default)
    return windows


def simulate(run, path, directory, limit_s, coverage):
    started = time.time()
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    try:
        plan = scenario.build(path, directory)
    except Exception as error:
        return path.stem, [f"scenario build failed: {type(error).__name__}: {error}"], [], 0.0, {}
    simulated_us = plan["planned_end_ps"] // 1000000 + 200
    arguments = run + [f"+out={directory}", f"+commands={directory / 'commands.txt'}",
                       f"+words={directory / 'words.txt'}", f"+max_us={simulated_us}"]
    if plan.get("notice_delay_cycles"):
        arguments.append(f"+notice_delay_cycles={plan['notice_delay_cycles']}")
    if plan.get("jitter_seed"):
        arguments.append(f"+jitter_seed={plan['jitter_seed']}")
    if coverage:
        arguments.append(f"+verilator+coverage+file+{directory / 'coverage.dat'}")
    failures = []
    try:
        with open(directory / "simulator.log", "w") as handle:
            done = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=limit_s,
                                  cwd=directory)
        if done.returncode != 0:
            failures.append(f"simulator exited with {done.returncode}, see {directory / 'simulator.log'}")
    except subprocess.TimeoutExpired:
        failures.append(f"simulation timed out after {limit_s} s")
    simulated = time.time() - started
    result = check_top.check(directory)
    failures += result.failures
    facts = {"latencies": getattr(result, "latencies", []),
             "latency_register": getattr(result, "latency_register", None),
             "simulated_us": plan["planned_end_ps"] / 1e6, "wall_s": simulated}
    (directory / "facts.json").write_text(json.dumps(facts))
    return path.stem, failures, result.notes, simulated, facts


# A listed miss waives only the failure lines that contain its text
def judge(failures, miss):
    """PASS, MISS or FAIL of one scenario, and the failure lines behind it."""
    if miss is None:
        return ("FAIL", failures) if failures else ("PASS", [])
    if not failures:
        return "FAIL", ["listed as a miss but passes, so the list is out of date"]
    waived = [line for line in failures if miss["expect"] in line]
    others = [line for line in failures if miss["expect"] not in line]
    if not waived:
        return "FAIL", [f"listed miss whose failures no longer contain {miss['expect']!r}"] + failures
    if others:
        return "FAIL", [f"failures besides the listed miss {miss['expect']!r} ({len(others)} not waived, "
                        f"{len(waived)} waived)"] + others
    return "MISS", waived


def coverage_report(directories):
    files = [str(directory / "coverage.dat") for directory in directories
             if (directory / "coverage.dat").exists()]
    if not files:
        raise RunError("no coverage.dat was written")
    info = BUILD / "coverage" / "merged.info"
    info.parent.mkdir(parents=True, exist_ok=True)
    done = subprocess.run(["verilator_coverage", "--write-info", str(info)] + files,
                          capture_output=True, text=True)
    if done.returncode != 0:
        raise RunError("verilator_coverage failed: " + done.stderr.strip())
    per_file = {}
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = line[3:]
            per_file.setdefault(current, {})
        elif line.startswith("DA:") and current:
            number, hits = line[3:].split(",")[:2]
            lines = per_file[current]
            lines[number] = lines.get(number, 0) + int(hits)
    total = hit = 0
    rows = []
    for name, lines in sorted(per_file.items()):
        if "/rtl/" not in name:
            continue
        covered = sum(1 for hits in lines.values() if hits > 0)
        rows.append((pathlib.Path(name).name, covered, len(lines)))
        total += len(lines)
        hit += covered
    if total == 0:
        raise RunError("coverage has no line of rtl/")
    return hit, total, rows


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", default="ci", choices=["ci", "full", "sweep", "netlist", "four_state"])
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--cases", default=str(CASES), help="folder of scenario files")
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--dut", default="rtl", choices=["rtl", "netlist"])
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--coverage-target", type=float, default=90.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--build-jobs", type=int, default=4, help="Verilator build parallelism")
    parser.add_argument("--tx-clock", default="dut.tx_clk")
    parser.add_argument("--override", type=lambda text: pathlib.Path(text).resolve(),
                        help="folder whose RTL files replace those of rtl/ (faulty copies)")
    parser.add_argument("--model-without-ramp", action="store_true",
                        help="diagnostic: leave RAMP writes out of the model, which fails every scenario")
    parser.add_argument("--build", type=lambda text: pathlib.Path(text).resolve(), default=None,
                        help="folder for the builds and runs in place of build/top, so that runs "
                             "in folders of their own go side by side")
    parser.add_argument("--monitor-window", type=int, default=None,
                        help="cfg cycles per clock-monitor window where the scenario names none; "
                             "the RTL default (1 ms) when not given")
    arguments = parser.parse_args()
    check_top.MODEL_WITHOUT_RAMP = arguments.model_without_ramp
    if arguments.build is not None:
        BUILD = arguments.build

    # Runs share their build folder, so a second one waits for the first.
    BUILD.mkdir(parents=True, exist_ok=True)
    lock = open(BUILD / "run.lock", "w")
    try:
        fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except BlockingIOError:
        print("waiting for another run of tests/top/run_top.py", flush=True)
        fcntl.flock(lock, fcntl.LOCK_EX)

    passed = failed = missed = 0
    try:
        paths = scenarios(arguments.set, arguments.only, arguments.cases)
        listed_misses = {path.stem: json.loads(path.read_text())["miss"] for path in paths
                         if "miss" in json.loads(path.read_text())}
        windows = monitor_windows(paths, arguments.monitor_window, arguments.dut)
        runs = {window: build(arguments.simulator, arguments.dut, arguments.coverage, arguments.tx_clock,
                              window, arguments.override, arguments.build_jobs)
                for window in dict.fromkeys(windows.values())}
    except RunError as error:
        print(f"FAIL setup: {error}")
        print("0 passed, 1 failed")
        return 1

    label = arguments.set + ("_" + arguments.dut if arguments.dut != "rtl" else "")
    if arguments.override is not None:
        label += f"_{arguments.override.name}"
    directories = []
    latency_registers = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = []
        for path in paths:
            directory = BUILD / label / path.stem
            directories.append(directory)
            futures.append(pool.submit(simulate, runs[windows[path]], path, directory, arguments.timeout,
                                       arguments.coverage))
        for future in futures:
            name, failures, notes, seconds, facts = future.result()
            if facts.get("latency_register") is not None:
                latency_registers.add(facts["latency_register"])
            values = sorted(set(facts.get("latencies", [])))
            miss = listed_misses.get(name)
            verdict, lines = judge(failures, miss)
            if verdict == "MISS":
                missed += 1
                print(f"MISS {name} ({seconds:.0f} s, latencies {values}), listed: {miss['reason']}")
                for line in lines[:6]:
                    print(f"    {line}")
            elif verdict == "FAIL":
                failed += 1
                print(f"FAIL {name} ({seconds:.0f} s, latencies {values})")
                shown = lines if miss is not None else lines[:12]
                for line in shown:
                    print(f"    {line}")
                if len(lines) > len(shown):
                    print(f"    ... {len(lines) - len(shown)} more in {BUILD / label / name / 'result.json'}")
            else:
                passed += 1
                print(f"PASS {name} ({seconds:.0f} s, {facts.get('simulated_us', 0):.0f} us simulated, "
                      f"latencies {values})")
            sys.stdout.flush()

    # LATENCY against the specification
    specified, source = check_top.specified_latency()
    if arguments.only and not latency_registers:
        print("SKIP latency_specification: no scenario of this selection reads LATENCY")
    elif specified is None:
        failed += 1
        print(f"FAIL latency_specification: {source}")
    elif latency_registers != {specified}:
        failed += 1
        print(f"FAIL latency_specification: LATENCY read {sorted(latency_registers)}, "
              f"specification L0 {specified}")
    else:
        passed += 1
        print(f"PASS latency_specification: LATENCY {specified}")

    if arguments.coverage:
        try:
            hit, total, rows = coverage_report(directories)
            percent = 100.0 * hit / total
            for name, covered, lines in rows:
                print(f"    {name:32s} {covered:6d} / {lines:6d}  {100.0 * covered / max(lines, 1):5.1f}%")
            if percent >= arguments.coverage_target:
                passed += 1
                print(f"PASS line_coverage: {percent:.1f}% of {total} RTL lines")
            else:
                failed += 1
                print(f"FAIL line_coverage: {percent:.1f}% of {total} RTL lines, target "
                      f"{arguments.coverage_target:.0f}%")
        except RunError as error:
            failed += 1
            print(f"FAIL line_coverage: {error}")

    print(f"{passed} passed, {missed} listed misses, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
