import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "fanout.py"
CASES = ROOT / "tests" / "cases"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


def table(stdout):
    """{net: (domain, loads, driver type)} from the printed table."""
    rows, domain = {}, None
    for line in stdout.splitlines():
        if line and not line.startswith(" ") and ": " in line and " net" in line:
            domain = line.split(": ")[0]
        fields = line.split()
        if line.startswith("  ") and fields and fields[0].isdigit():
            rows[fields[-1]] = (domain, int(fields[0]), fields[1])
    return rows


def test_nets_listed_by_domain():
    result = run(CASES / "fanout_small.json", "--above", 3)
    assert result.returncode == 0, result.stderr
    assert table(result.stdout) == {
        "reset_a": ("clk_a", 5, "TRELLIS_FF"),
        "reset_b": ("clk_b", 4, "DCCA"),
        "bus[1]": ("clk_b", 4, "TRELLIS_FF"),
        "enable": ("mixed (clk_a, clk_b)", 4, "TRELLIS_FF"),
        "data_in": ("mixed (clk_a, clk_b)", 15, "port"),
    }


def test_clock_nets_and_small_nets_left_out():
    result = run(CASES / "fanout_small.json", "--above", 4)
    assert result.returncode == 0, result.stderr
    assert set(table(result.stdout)) == {"reset_a", "data_in"}


def test_sorted_by_load_within_a_domain():
    result = run(CASES / "fanout_small.json", "--above", 3)
    lines = [line.split() for line in result.stdout.splitlines() if line.startswith("  ")]
    loads = [int(fields[0]) for fields in lines if fields[0].isdigit()]
    assert loads == [5, 4, 4, 15, 4]


def test_nets_of_chosen_drivers_at_any_load():
    result = run(CASES / "fanout_small.json", "--above", 0, "--driver", "reset_*")
    assert result.returncode == 0, result.stderr
    assert table(result.stdout) == {
        "reset_a": ("clk_a", 5, "TRELLIS_FF"),
        "reset_b": ("clk_b", 4, "DCCA"),
        "reset_b_local": ("clk_b", 1, "TRELLIS_FF"),
    }


def test_table_written_to_file(tmp_path):
    out = tmp_path / "fanout.txt"
    result = run(CASES / "fanout_small.json", "--above", 3, "--out", out)
    assert result.returncode == 0, result.stderr
    assert out.read_text() == result.stdout


def test_limit_passes_with_every_net_kept():
    result = run(CASES / "fanout_small.json", "--limit", 4, "--fail",
                 "--keep", CASES / "fanout_keep.tsv")
    assert result.returncode == 0, result.stderr
    assert "2 nets above it, 2 kept" in result.stdout
    assert "keep entry matches no net above the limit: bus[1]" in result.stdout


def test_net_above_limit_fails():
    result = run(CASES / "fanout_small.json", "--limit", 3, "--fail",
                 "--keep", CASES / "fanout_keep.tsv")
    assert result.returncode == 1
    assert "not kept: reset_b (4 loads, clk_b)" in result.stdout
    assert "not kept: bus" not in result.stdout
    assert "2 nets above 3 loads are not in" in result.stderr


def test_net_above_limit_reported_without_fail():
    result = run(CASES / "fanout_small.json", "--limit", 3,
                 "--keep", CASES / "fanout_keep.tsv")
    assert result.returncode == 0
    assert "not kept: enable (4 loads, mixed (clk_a, clk_b))" in result.stdout


def test_fail_needs_limit():
    result = run(CASES / "fanout_small.json", "--fail")
    assert result.returncode == 2
    assert "--fail needs --limit" in result.stderr


@pytest.mark.parametrize("netlist, keep, message", [
    ("fanout_missing.json", "fanout_keep.tsv", "cannot read"),
    ("fanout_truncated.json", "fanout_keep.tsv", "cannot read"),
    ("fanout_unknown_cell.json", "fanout_keep.tsv", "has type FD1S3AX, which the script does not know"),
    ("fanout_small.json", "fanout_keep_missing.tsv", "cannot read"),
    ("fanout_small.json", "fanout_keep_no_reason.tsv", "line 2: not a net and a reason"),
])
def test_bad_input_fails(netlist, keep, message):
    result = run(CASES / netlist, "--limit", 3, "--fail", "--keep", CASES / keep)
    assert result.returncode == 1
    assert message in result.stderr
    assert result.stdout == ""


def test_project_keep_list_reads():
    result = run(CASES / "fanout_small.json", "--limit", 100, "--keep", ROOT / "flow" / "fanout_keep.tsv")
    assert result.returncode == 0, result.stderr
    assert "0 nets above it" in result.stdout


def test_loads_row_keeps_a_net_mostly_inside_a_unit():
    result = run(CASES / "fanout_small.json", "--limit", 3, "--fail",
                 "--keep", CASES / "fanout_keep_loads.tsv")
    assert result.returncode == 1
    assert "not kept: reset_a" not in result.stdout
    assert "not kept: reset_b" not in result.stdout
    assert "not kept: bus[1]" not in result.stdout
    # half of enable's loads and 7 of data_in's 15 are in unit_a
    assert "not kept: enable (4 loads, mixed (clk_a, clk_b))" in result.stdout
    assert "not kept: data_in (15 loads, mixed (clk_a, clk_b))" in result.stdout
    assert "2 nets above 3 loads are not in" in result.stderr
