#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))

import check_top  # noqa: E402
import run_top  # noqa: E402

CASES = ROOT / "tests" / "cases" / "top"
CORRUPTIONS = CASES / "negative" / "corruptions.json"
LOGS = ("plan.json", "events.log", "words_sent.log", "dac_a.log", "dac_b.log", "tap.log")
# A netlist run has no tap, and a run without the link sends no words
OPTIONAL = {"netlist_netlist": ("tap.log", "words_sent.log")}
# make top-sweep and make top-netlist run in folders of their own
SET_FOLDERS = {"sweep": "top-sweep", "netlist_netlist": "top-netlist"}


def corrupt(text, item):
    if item.get("all"):
        text, count = re.subn(item["pattern"], item["replace"], text, flags=re.M)
        return text if count else None
    matches = list(re.finditer(item["pattern"], text, re.M))
    occurrence = item.get("occurrence", 1)
    if len(matches) < occurrence:
        return None
    match = matches[occurrence - 1]
    return text[:match.start()] + match.expand(item["replace"]) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Each scenario check must fail on its corrupted log.")
    parser.add_argument("--runs", default=str(ROOT / "build" / "top" / "ci"), help="folder of finished scenario runs")
    parser.add_argument("--only", nargs="*", default=[], help="names of the corruptions to apply")
    arguments = parser.parse_args()
    runs = pathlib.Path(arguments.runs)
    failed = 0
    items = [item for item in json.loads(CORRUPTIONS.read_text()) if not arguments.only or item["name"] in arguments.only]
    if not items:
        print("FAIL no corruption selected")
        return 1
    for item in items:
        # A run of another set lies beside the ci folder or in its own build folder
        source = (runs.parent / item["set"] if "set" in item else runs) / item["run"]
        if "set" in item and not source.exists() and item["set"] in SET_FOLDERS:
            source = ROOT / "build" / SET_FOLDERS[item["set"]] / item["set"] / item["run"]
        target = ROOT / "build" / "top" / "negative" / item["name"]
        optional = OPTIONAL.get(item.get("set"), ())
        logs = [name for name in LOGS if name not in optional or (source / name).exists()]
        missing = [name for name in logs if not (source / name).exists()]
        if missing:
            failed += 1
            print(f"FAIL {item['name']}: run {source} has no {' '.join(missing)}")
            continue
        if target.exists():
            shutil.rmtree(target)
        target.mkdir(parents=True)
        for name in logs:
            shutil.copy(source / name, target / name)
        text = corrupt((target / item["file"]).read_text(), item)
        if text is None:
            failed += 1
            print(f"FAIL {item['name']}: pattern not found in {item['file']}")
            continue
        (target / item["file"]).write_text(text)
        outcome = check_top.check(target)
        failures = outcome.failures

        # Judged against the listed miss of the run's scenario, the added failure must fail the run
        if item.get("listed"):
            miss = json.loads((CASES / f"{item['run']}.json").read_text()).get("miss")
            verdict, failures = run_top.judge(outcome.failures, miss)
            if miss is None or verdict != "FAIL" or not failures[0].startswith("failures besides the listed miss"):
                failed += 1
                print(f"FAIL {item['name']}: judged {verdict} against the listed miss {miss}, "
                      f"not failed on a line besides it; lines {failures[:3]}")
                continue

        hits = [line for line in failures if item["expect"] in line]
        if hits:
            print(f"PASS {item['name']}: {hits[0]}" + (f" ({failures[0]})" if item.get("listed") else ""))
        else:
            failed += 1
            print(f"FAIL {item['name']}: no failure contains {item['expect']!r}; failures {failures[:3]}")
    print(f"{failed} of the corrupted logs were not caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
