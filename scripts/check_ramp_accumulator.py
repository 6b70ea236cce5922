#!/usr/bin/env python3
"""Prove the ramp accumulator built on CCU2C cells equal to its plain expression.

Usage: check_ramp_accumulator.py [--rtl FILE]

The file is read twice by yosys, once without SYNTHESIS (the plain sum) and
once with it (the instantiated chain of eleven CCU2C, with the CCU2C and LUT4
models that yosys installs for ECP5). A miter of the two, both starting from zero,
must hold in every cycle by temporal induction. Each error is printed as a
line starting "error: ", and the exit status is 1 when there is one.
"""
import argparse
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
MODULE = "tx_ramp_accumulator"
TIME_LIMIT = 300


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / f"{MODULE}.v"))
    arguments = parser.parse_args(argv)

    rtl = pathlib.Path(arguments.rtl).resolve()
    if not rtl.is_file():
        print(f"error: no file {rtl}")
        return 1
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if share.returncode != 0:
        print("error: yosys-config --datdir failed")
        return 1
    cells = pathlib.Path(share.stdout.strip()) / "ecp5"
    models = [cells / "common_sim.vh", cells / "ccu2c_sim.vh"]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        print("error: no cell model " + ", ".join(missing))
        return 1

    script = "\n".join([
        f"read_verilog -nosynthesis {rtl}",
        f"rename {MODULE} gold",
        f"read_verilog -DSYNTHESIS {rtl}",
        f"rename {MODULE} gate",
        "read_verilog " + " ".join(str(model) for model in models),
        "hierarchy -check",
        "select -assert-count 11 gate/t:*CCU2C*",
        "proc",
        "flatten",
        "opt_clean",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "sat -verify -prove-asserts -set-init-zero -tempinduct miter",
    ])
    with tempfile.TemporaryDirectory() as work:
        path = pathlib.Path(work) / "equivalence.ys"
        path.write_text(script + "\n")
        try:
            done = subprocess.run(["yosys", "-s", str(path)], capture_output=True, text=True,
                                  timeout=TIME_LIMIT)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"error: yosys did not finish: {error}")
            return 1
    log = done.stdout + done.stderr
    if done.returncode != 0 or "Induction step proven: SUCCESS!" not in log:
        reason = [line for line in log.splitlines() if "ERROR" in line or "FAIL" in line]
        print("error: the carry chain differs from the plain sum: "
              + (" | ".join(reason[:3]) or f"yosys exit status {done.returncode}"))
        return 1
    print(f"{rtl.name}: carry chain equal to the plain sum in every cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
