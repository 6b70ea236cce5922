import os
import shutil
import signal
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "pnr_summary.py"
CASES = ROOT / "tests" / "cases" / "pnr"


def run(tmp_path, seeds, options=()):
    """seeds: list of (seed, case log name or None, times text or None)"""
    for seed, case, times in seeds:
        directory = tmp_path / "pnr" / f"seed{seed}"
        directory.mkdir(parents=True)
        if case:
            shutil.copy(CASES / case, directory / "nextpnr.log")
        if times:
            (directory / "times.txt").write_text(times)
    names = [str(seed) for seed, _, _ in seeds]
    return subprocess.run([sys.executable, str(SCRIPT), "--build", str(tmp_path), *options, *names],
                          capture_output=True, text=True)


def test_three_of_four_meeting_pass(tmp_path):
    result = run(tmp_path, [(1, "meets.log", "start 100\nend 2500 0\n"), (2, "meets.log", None),
                            (3, "setup_fail.log", "start 0\nend 50 1\n"), (4, "meets.log", None)])
    assert result.returncode == 0, result.stdout
    assert "hold violations" in result.stdout
    assert "committed seed 1: meets every clock and hold, with 5% to spare" in result.stdout
    assert "seeds meeting every clock and hold: 1, 2, 4 of 4" in result.stdout
    assert "release rule: met" in result.stdout


def test_two_of_four_meeting_fails(tmp_path):
    result = run(tmp_path, [(1, "meets.log", None), (2, "meets.log", None),
                            (3, "setup_fail.log", None), (4, "setup_fail.log", None)])
    assert result.returncode == 1
    assert "release rule: NOT met" in result.stdout


def test_unrouted_seed_fails(tmp_path):
    result = run(tmp_path, [(1, "meets.log", "start 100\nend 2500 0\n"), (2, "meets.log", None),
                            (3, None, None), (4, "legalisation.log", "start 100\nstopped after 900 s\nend 1060 143\n")],
                 options=("--meeting", "2"))
    assert result.returncode == 1, result.stdout
    assert "seed 3: no log" in result.stdout
    assert "seed 4: stopped by the flow's time limit in legalisation after 960 s" in result.stdout
    assert "not routed to a timing report: seed 3, 4" in result.stdout


def test_committed_seed_without_margin_fails(tmp_path):
    result = run(tmp_path, [(1, "meets_no_margin.log", None), (2, "meets.log", None), (3, "meets.log", None)])
    assert result.returncode == 1
    assert "committed seed 1: meets every clock and hold; " in result.stdout
    assert "short of the 5% margin: $glbnet$rx_clk 125.40 MHz below 129.09" in result.stdout
    assert run(tmp_path / "other", [(1, "meets.log", None), (2, "meets_no_margin.log", None),
                                    (3, "meets.log", None)]).returncode == 0


def test_every_seed_printed_when_one_is_missing(tmp_path):
    result = run(tmp_path, [(1, None, None), (2, "meets.log", None), (3, "routing.log", "start 0\n"),
                            (4, "meets.log", None)])
    assert result.returncode == 1
    for seed in (1, 2, 3, 4):
        assert f"seed {seed}" in result.stdout
    assert "seed 3: stopped in routing" in result.stdout
    assert "committed seed 1: FAILS" in result.stdout


def test_hold_violation_fails(tmp_path):
    result = run(tmp_path, [(1, "meets.log", None), (2, "meets.log", None), (3, "hold.log", "start 0\nend 10 1\n")])
    assert result.returncode == 1
    assert "hold violations on seed 3" in result.stdout
    line = next(line for line in result.stdout.splitlines() if line.startswith("hold violations "))
    assert line.split()[-1] == "2"


def test_hold_on_committed_seed_fails(tmp_path):
    result = run(tmp_path, [(1, "hold.log", None), (2, "meets.log", None)])
    assert result.returncode == 1
    assert "committed seed 1: FAILS" in result.stdout


def test_setup_failure(tmp_path):
    result = run(tmp_path, [(1, "meets.log", None), (2, "setup_fail.log", "start 0\nend 50 1\n")])
    assert result.returncode == 1
    assert "118.61/122.94 FAIL" in result.stdout
    assert "seeds meeting every clock and hold: 1 of 2" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("unparsed.log", "unparsed line"),
    ("no_report.log", "stopped in post-route timing"),
])
def test_bad_logs_fail(tmp_path, case, message):
    result = run(tmp_path, [(1, case, None), (2, "meets.log", None)])
    assert result.returncode == 1
    assert message in result.stdout


def test_no_report_is_not_a_zero(tmp_path):
    result = run(tmp_path, [(1, "meets.log", None), (2, "routing.log", None)])
    line = next(line for line in result.stdout.splitlines() if line.startswith("hold violations "))
    assert line.split()[-1] == "analysed"


# ROUTER CONVERGENCE
def watch(path):
    return subprocess.run([sys.executable, str(SCRIPT), "--watch", str(path)], capture_output=True, text=True)


def test_router_not_converging_fails(tmp_path):
    result = run(tmp_path, [(1, "router_no_convergence.log", "start 0\n"), (2, "meets.log", None),
                            (3, "meets.log", None)])
    assert result.returncode == 1
    assert ("seed 1: failed in routing after " in result.stdout
            and ": router did not converge (50 iterations past zero overuse at iteration 8, "
                "17 arcs failing timing)" in result.stdout)
    assert "committed seed 1: FAILS" in result.stdout


def test_router_stop_reason_from_flow(tmp_path):
    times = ("start 0\nstopped after 1290 s: router did not converge (50 iterations past zero overuse at "
             "iteration 8, 17 arcs failing timing)\nend 1300 143\n")
    result = run(tmp_path, [(1, "meets.log", None), (2, "router_ripping_up.log", times)])
    assert result.returncode == 1
    assert "seed 2: failed in routing after 1300 s: router did not converge (50 iterations" in result.stdout
    assert "seeds meeting every clock and hold: 1 of 2" in result.stdout


def test_router_converged_passes(tmp_path):
    result = run(tmp_path, [(1, "router_converged.log", "start 0\nend 900 0\n"), (2, "meets.log", None)],
                 options=("--meeting", "2"))
    assert result.returncode == 0, result.stdout
    assert not [line for line in result.stdout.splitlines() if line.startswith("seed ")]


def test_router_unparsed_line_fails(tmp_path):
    result = run(tmp_path, [(1, "router_unparsed.log", None), (2, "meets.log", None)])
    assert result.returncode == 1
    assert "seed 1: unparsed line: Info:     iter=3" in result.stdout


@pytest.mark.parametrize("case, code, message", [
    ("router_no_convergence.log", 1, "router did not converge (50 iterations past zero overuse at iteration 8, "
                                     "17 arcs failing timing)"),
    ("router_unparsed.log", 1, "router check failed (unparsed line: Info:     iter=3"),
    ("router_diverging.log", 1, "router overuse rising (least 257 at iteration 53, at least 678 in the 10 "
                                "iterations to 77, 204 arcs failing timing)"),
    ("router_stalled.log", 1, "router overuse stalled (least 1 at iteration 252, none lower in the 108 "
                              "iterations to 360, 54 arcs failing timing)"),
    ("router_ripping_up.log", 0, ""),
    ("router_converged.log", 0, ""),
    ("meets.log", 0, ""),
])
def test_watch(case, code, message):
    result = watch(CASES / case)
    assert result.returncode == code
    assert result.stdout.startswith(message)


def test_watch_keeps_a_router_before_the_rise_is_sustained(tmp_path):
    lines = (CASES / "router_diverging.log").read_text().splitlines()
    log = tmp_path / "nextpnr.log"
    # the case holds nine stage lines and then iterations 1 to 77
    log.write_text("\n".join(lines[:9 + 74]) + "\n")
    assert watch(log).returncode == 0
    log.write_text("\n".join(lines[:9 + 75]) + "\n")
    assert watch(log).returncode == 1


def test_watch_stops_a_stalled_router_after_100_iterations(tmp_path):
    lines = (CASES / "router_stalled.log").read_text().splitlines()
    log = tmp_path / "nextpnr.log"
    # the case holds nine stage lines, iterations 1 to 3 and then 240 to 360
    log.write_text("\n".join(lines[:12 + 112]) + "\n")
    assert lines[12 + 111].startswith("Info:     iter=351 ")
    result = watch(log)
    assert result.returncode == 0, result.stdout
    assert result.stdout == ""
    log.write_text("\n".join(lines[:12 + 113]) + "\n")
    result = watch(log)
    assert result.returncode == 1
    assert result.stdout == ("router overuse stalled (least 1 at iteration 252, none lower in the 100 "
                             "iterations to 352, 47 arcs failing timing)\n")


def failing(iteration):
    return 40 + iteration % 9


def router_log(path, overuse, last):
    """overuse: function of the iteration; writes router iterations 1 to last"""
    lines = ["Info: Running router2...", "Info: Setting up routing resources...",
             "Info: Running main router loop..."]
    for iteration in range(1, last + 1):
        lines.append(f"Info:     iter={iteration} wires=863220 overused={overuse(iteration)} "
                     f"overuse={overuse(iteration)} tmgfail={failing(iteration)} archfail=NA")
    path.write_text("\n".join(lines) + "\n")


def test_watch_restarts_the_stall_on_a_lower_overuse(tmp_path):
    # least 3 from iteration 10, then 2 from iteration 90
    def overuse(iteration):
        if iteration < 10:
            return 40
        if iteration < 90:
            return 3 + iteration % 2
        return 2 + iteration % 2

    log = tmp_path / "nextpnr.log"
    for last in (109, 110, 150, 189):
        router_log(log, overuse, last)
        assert watch(log).returncode == 0, last
    router_log(log, overuse, 190)
    result = watch(log)
    assert result.returncode == 1
    assert result.stdout == ("router overuse stalled (least 2 at iteration 90, none lower in the 100 "
                             f"iterations to 190, {failing(190)} arcs failing timing)\n")


def test_watch_keeps_counting_through_an_equal_overuse(tmp_path):
    # least 3 at iteration 10, and 3 again at every even iteration after it
    def overuse(iteration):
        return 40 if iteration < 10 else 3 + iteration % 2

    log = tmp_path / "nextpnr.log"
    router_log(log, overuse, 109)
    assert watch(log).returncode == 0
    router_log(log, overuse, 110)
    result = watch(log)
    assert result.returncode == 1
    assert result.stdout == ("router overuse stalled (least 3 at iteration 10, none lower in the 100 "
                             f"iterations to 110, {failing(110)} arcs failing timing)\n")


def test_watch_judges_a_router_past_zero_by_convergence(tmp_path):
    # least 1 from iteration 10, zero at iteration 106 only, then 1 and 2 again
    def overuse(iteration):
        if iteration < 10:
            return 40
        return 0 if iteration == 106 else 1 + iteration % 2

    log = tmp_path / "nextpnr.log"
    for last in (109, 110, 155):
        router_log(log, overuse, last)
        result = watch(log)
        assert result.returncode == 0, (last, result.stdout)
    router_log(log, overuse, 156)
    result = watch(log)
    assert result.returncode == 1
    assert result.stdout == ("router did not converge (50 iterations past zero overuse at iteration 106, "
                             f"{failing(156)} arcs failing timing)\n")


def test_rerouted_seed_is_reported(tmp_path):
    times = ("start 0\nrerouted after 2400 s: router overuse rising (least 257 at iteration 53)\nend 4000 0\n")
    result = run(tmp_path, [(1, "meets.log", None), (2, "meets.log", times), (3, "meets.log", None)])
    assert result.returncode == 0, result.stdout
    assert ("seed 2: routed again without the timing-driven rip-up after router overuse rising (least 257"
            in result.stdout)


def test_watch_missing_log_fails(tmp_path):
    result = watch(tmp_path / "nextpnr.log")
    assert result.returncode == 1
    assert result.stdout.startswith("router check failed")


def test_watch_ignores_a_line_being_written(tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text((CASES / "router_ripping_up.log").read_text() + "Info:     iter=28 wires=8167")
    assert watch(log).returncode == 0


# THE FLOW'S STOP
FAKE_NEXTPNR = """#!/bin/sh
ripup=no
while [ $# -gt 0 ]; do
    case $1 in
    --log) log=$2; shift ;;
    --textcfg) config=$2; shift ;;
    --tmg-ripup) ripup=yes ;;
    esac
    shift
done
echo "$ripup" >> "$(dirname "$log")/ripup-calls"
if [ $ripup = yes ]; then cp "$CASE" "$log"; else cp "$CASE_PLAIN" "$log"; fi
[ $ripup = yes ] && [ "$RUN_FOR" = forever ] && exec sleep 600
sleep "$RUN_FOR"
echo config > "$config"
"""

FAKE_ECPPACK = """#!/bin/sh
echo bitstream > "$3"
"""


def run_flow(tmp_path, case, run_for, plain_case="router_converged.log"):
    tools = tmp_path / "tools"
    tools.mkdir()
    for name, text in (("nextpnr-ecp5", FAKE_NEXTPNR), ("ecppack", FAKE_ECPPACK)):
        (tools / name).write_text(text)
        (tools / name).chmod(0o755)
    for folder in ("flow", "scripts"):
        (tmp_path / folder).symlink_to(ROOT / folder)
    python = Path(sys.executable).parent
    environment = {"PATH": f"{tools}:{python}:/usr/bin:/bin", "HOME": str(tmp_path), "PNR_POLL": "1",
                   "CASE": str(CASES / case), "CASE_PLAIN": str(CASES / plain_case), "RUN_FOR": run_for}
    # the flow and the fake router run in a session of their own, so that a
    # flow that never stops the router leaves nothing behind
    flow = subprocess.Popen(["sh", "flow/pnr.sh", "3"], cwd=tmp_path, env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.PIPE, text=True, start_new_session=True)
    try:
        _, errors = flow.communicate(timeout=60)
    except subprocess.TimeoutExpired:
        os.killpg(flow.pid, signal.SIGKILL)
        flow.communicate()
        raise
    times = (tmp_path / "build" / "pnr" / "seed3" / "times.txt").read_text()
    return flow.returncode, errors, times


def calls(tmp_path):
    return (tmp_path / "build" / "pnr" / "seed3" / "ripup-calls").read_text().split()


@pytest.mark.parametrize("case, reason", [
    ("router_no_convergence.log", "router did not converge (50 iterations"),
    ("router_diverging.log", "router overuse rising (least 257 at iteration 53"),
    ("router_stalled.log", "router overuse stalled (least 1 at iteration 252"),
])
def test_flow_reroutes_a_router_that_it_stops(tmp_path, case, reason):
    code, errors, times = run_flow(tmp_path, case, "forever")
    assert code == 0, errors
    assert "rerouted after " in times and ": " + reason in times
    assert "stopped" not in times
    assert f"seed 3 rerouted without the timing-driven rip-up: {reason}" in errors
    assert calls(tmp_path) == ["yes", "no"]
    seed = tmp_path / "build" / "pnr" / "seed3"
    assert (seed / "burnisher_duc.bit").exists()
    assert (seed / "nextpnr-ripup.log").read_text() == (CASES / case).read_text()
    assert (seed / "nextpnr.log").read_text() == (CASES / "router_converged.log").read_text()


def test_flow_reports_a_reroute_that_did_not_finish(tmp_path):
    # the reroute is not watched for convergence; its log here ends before the routed result
    code, errors, times = run_flow(tmp_path, "router_no_convergence.log", "forever", "routing.log")
    assert calls(tmp_path) == ["yes", "no"]
    summary = subprocess.run([sys.executable, str(SCRIPT), "--build", str(tmp_path / "build"), "3", "1"],
                             capture_output=True, text=True)
    assert summary.returncode == 1
    assert "seed 3: stopped in routing" in summary.stdout
    assert "routed again without the timing-driven rip-up after router did not converge" in summary.stdout


def test_flow_keeps_a_router_that_is_still_ripping_up(tmp_path):
    # the router runs through four polls of the flow before it ends
    code, errors, times = run_flow(tmp_path, "router_ripping_up.log", "4")
    assert code == 0, errors
    assert "stopped" not in times
    assert times.splitlines()[-1].endswith(" 0")
    assert (tmp_path / "build" / "pnr" / "seed3" / "burnisher_duc.bit").exists()


def test_flow_passes_a_converged_router(tmp_path):
    code, errors, times = run_flow(tmp_path, "router_converged.log", "2")
    assert code == 0, errors
    assert "stopped" not in times
