import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_crossings.py"
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "crossings" / "small"

BAD_CASES = [
    ("crossings_unclassified.json", "crossings_unclassified.delays.json",
     "unclassified crossing: unit.setting (cfg) -> unit.copy_TRELLIS_FF_Q.M (tx)"),
    ("crossings_marker_late.json", "crossings_marker_late.delays.json",
     "bound missed: unit.marker_request (rx) -> unit.marker_captured_TRELLIS_FF_Q.M (tx)"),
    ("crossings_logic_before_sync.json", "crossings_logic_before_sync.delays.json",
     "logic with more than one input before the first stage: unit.running (tx)"),
    ("crossings_marker_late.json", "crossings_delays_missing.delays.json",
     "no routed delay for unit.marker_captured_TRELLIS_FF_Q.M"),
    ("crossings_marker_late.json", "crossings_delays_incomplete.delays.json",
     "delay record incomplete"),
    ("crossings_unknown_cell.json", "crossings_delays_missing.delays.json",
     "cell unit.serializer: type OSERX4 not understood"),
]

# Two domains joined by the project's own synchronizers, and the power meter
# with stand-ins for cfg's side of its trip. BAD adds a tx flop that reads a
# cfg register and a handshake request with no synchronizer, cfg flops that
# read the trip cause and the trip record outside the register block, and a
# trip synchronizer behind a two-input gate.
PROBE = """
module crossings_unit #(parameter BAD = 0) (
    input  wire cfg_clk,
    input  wire tx_clk,
    input  wire board_reset_n,
    input  wire data_in,
    output wire [3:0] word_out,
    output wire level_out,
    output wire [31:0] count_out,
    output wire copy_out,
    output wire power_out
);
    wire cfg_reset, tx_reset, data_synced;
    reset_sync cfg_reset_sync (.clk(cfg_clk), .reset_in(!board_reset_n), .reset_out(cfg_reset));
    wire tx_reset_local;
    reset_sync tx_reset_sync (.clk(tx_clk), .reset_in(!board_reset_n), .reset_out(tx_reset_local));
    DCCA tx_reset_buffer (.CLKI(tx_reset_local), .CE(1'b1), .CLKO(tx_reset));
    cdc_sync pin_sync (.clk(cfg_clk), .reset(cfg_reset), .d(data_in), .q(data_synced));

    reg [3:0] word;
    reg       send;
    always @(posedge cfg_clk or posedge cfg_reset)
        if (cfg_reset) begin
            word <= 4'd0;
            send <= 1'b0;
        end else begin
            word <= {word[2:0], data_synced};
            send <= data_synced;
        end

    wire ready, arrived;
    cdc_handshake #(.WIDTH(4)) transfer (
        .source_clk(cfg_clk), .source_reset(cfg_reset), .source_valid(send),
        .source_ready(ready), .source_data(word), .destination_clk(tx_clk),
        .destination_reset(tx_reset), .destination_valid(arrived), .destination_data(word_out));

    reg tx_level;
    wire gate_closed, gate_synced;
    always @(posedge tx_clk) tx_level <= arrived ^ tx_level;
    cdc_sync #(.WIDTH(2)) tx_level_sync (.clk(cfg_clk), .reset(cfg_reset), .d({gate_closed, tx_level}),
        .q({gate_synced, level_out}));

    wire [31:0] gray;
    wire        unused_increment;
    link_gray_counter event_count (.clk(tx_clk), .reset(tx_reset), .count(arrived), .gray(gray));
    cfg_counter mute_counter (.clk(cfg_clk), .reset(cfg_reset), .count_gray(gray), .freeze(1'b0),
        .clear(data_synced), .count(count_out), .increment(unused_increment));

    // Power meter on a noise tap. cfg holds the settings, the trip flop,
    // the acknowledge and the event bits as the control unit does.
    reg  [31:0] noise;
    reg  [3:0]  overpower_count;
    reg         overpower_trip, overpower_acknowledge, request_seen;
    wire [1:0]  events;
    wire        overpower_request, request_synced, snapshot_valid;
    wire [1:0]  overpower_cause;
    wire [63:0] overpower_record;
    wire        record_bits;
    wire        gate_a_closed, gate_b_closed, trip_synced, trip_held, opening;
    wire [175:0] snapshot;

    always @(posedge tx_clk or posedge tx_reset)
        if (tx_reset)
            noise <= 32'h1;
        else
            noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};

    cdc_sync overpower_request_sync (.clk(cfg_clk), .reset(cfg_reset), .d(overpower_request),
        .q(request_synced));

    always @(posedge cfg_clk or posedge cfg_reset)
        if (cfg_reset) begin
            overpower_count <= 4'd1;
            overpower_trip <= 1'b0;
            overpower_acknowledge <= 1'b0;
            request_seen <= 1'b0;
        end else begin
            overpower_count <= overpower_count + {3'd0, data_synced};
            overpower_trip <= request_synced || (overpower_trip && !data_synced);
            request_seen <= request_synced;
            overpower_acknowledge <= request_seen && request_synced;
        end

    crossings_control control (.cfg_clk(cfg_clk), .cfg_reset(cfg_reset),
        .take(request_synced && !request_seen), .cause(overpower_cause), .record(overpower_record),
        .events_out(events), .record_out(record_bits));

    tx_power power_meter (
        .tx_clk(tx_clk), .tx_reset(tx_reset), .tx_board_reset(tx_reset), .tap_a(noise),
        .tap_b({noise[15:0], noise[31:16]}), .gate_a_closed(gate_a_closed), .gate_b_closed(gate_b_closed),
        .gate_closed(gate_closed), .trip_synced(trip_synced), .trip_held(trip_held), .opening(opening),
        .cfg_clk(cfg_clk), .cfg_reset(cfg_reset), .power_window(5'd8), .overpower_window(4'd4),
        .overpower_level({overpower_count, 24'd0}), .overpower_count(overpower_count), .overpower_trip(overpower_trip),
        .overpower_acknowledge(overpower_acknowledge), .overpower_request(overpower_request),
        .overpower_cause(overpower_cause), .overpower_record(overpower_record),
        .power_snapshot_valid(snapshot_valid), .power_snapshot(snapshot));

    wire power_bits = ^{events, record_bits, gate_synced, snapshot, snapshot_valid};
    reg  tx_power_bits;
    always @(posedge tx_clk) tx_power_bits <= ^{gate_a_closed, gate_b_closed, trip_synced, trip_held, opening};

    generate
        if (BAD) begin : unsynchronized
            reg copy, copy_cause, copy_record;
            wire gated_trip;
            always @(posedge tx_clk) copy <= word[3] ^ ready;
            always @(posedge cfg_clk) copy_cause <= overpower_cause[0];
            always @(posedge cfg_clk) copy_record <= overpower_record[37];
            cdc_sync trip_sync (.clk(tx_clk), .reset(tx_reset), .d(overpower_trip && data_synced), .q(gated_trip));
            assign copy_out = copy ^ gated_trip;
            assign power_out = power_bits ^ tx_power_bits ^ copy_cause ^ copy_record;
        end else begin : synchronized
            assign copy_out = ready;
            assign power_out = power_bits ^ tx_power_bits;
        end
    endgenerate
endmodule

// The event bits and the trip record sit where the control unit's register
// file keeps them
module crossings_control (
    input  wire        cfg_clk,
    input  wire        cfg_reset,
    input  wire        take,
    input  wire [1:0]  cause,
    input  wire [63:0] record,
    output wire [1:0]  events_out,
    output wire        record_out
);
    generate
        if (1) begin : registers
            (* keep *) reg [1:0] events;
            (* keep *) reg [63:0] trip_record;
            always @(posedge cfg_clk or posedge cfg_reset)
                if (cfg_reset) begin
                    events <= 2'b00;
                    trip_record <= 64'd0;
                end else begin
                    events <= events | (take ? cause : 2'b00);
                    if (take)
                        trip_record <= record;
                end
            assign events_out = events;
            assign record_out = ^trip_record;
        end
    endgenerate
endmodule

module crossings_probe #(parameter BAD = 0) (
    input  wire cfg_clk,
    input  wire tx_clk,
    input  wire board_reset_n,
    input  wire data_in,
    output wire [3:0] word_out,
    output wire level_out,
    output wire count_out,
    output wire copy_out,
    output wire power_out
);
    wire [31:0] count;
    crossings_unit #(.BAD(BAD)) unit (
        .cfg_clk(cfg_clk), .tx_clk(tx_clk), .board_reset_n(board_reset_n), .data_in(data_in),
        .word_out(word_out), .level_out(level_out), .count_out(count), .copy_out(copy_out),
        .power_out(power_out));
    assign count_out = ^count;
endmodule
"""

PROBE_LPF = """
LOCATE COMP "cfg_clk" SITE "A12";
LOCATE COMP "tx_clk" SITE "C10";
LOCATE COMP "board_reset_n" SITE "A10";
LOCATE COMP "data_in" SITE "E10";
LOCATE COMP "word_out[0]" SITE "D10";
LOCATE COMP "word_out[1]" SITE "A11";
LOCATE COMP "word_out[2]" SITE "B10";
LOCATE COMP "word_out[3]" SITE "A21";
LOCATE COMP "level_out" SITE "B21";
LOCATE COMP "count_out" SITE "C21";
LOCATE COMP "copy_out" SITE "A13";
LOCATE COMP "power_out" SITE "B13";
FREQUENCY PORT "cfg_clk" 25 MHz;
FREQUENCY PORT "tx_clk" 122.88 MHz;
"""


def run_check(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT, timeout=600)


def summary_line(result):
    lines = [line for line in result.stdout.splitlines() if line.startswith("check_crossings: ")]
    assert lines, result.stdout + result.stderr
    return lines[-1]


@pytest.mark.parametrize("netlist, delays, message", BAD_CASES)
def test_bad_input_fails(netlist, delays, message, tmp_path):
    result = run_check(CASES / netlist, "--delays", CASES / delays, "--report", tmp_path / "report.txt")
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_marker_within_bound_passes(tmp_path):
    result = run_check(CASES / "crossings_marker_late.json", "--delays", CASES / "crossings_marker_ok.delays.json",
                       "--report", tmp_path / "report.txt")
    assert result.returncode == 0, result.stdout
    assert "1 crossing endpoints" in summary_line(result)
    assert "least margin 2.474 ns (falling-edge marker, unit.marker_captured)" in summary_line(result)


def test_missing_input_fails(tmp_path):
    result = run_check(tmp_path / "absent.json", "--report", tmp_path / "report.txt")
    assert result.returncode == 1
    assert "cannot read" in result.stdout
    assert "0 crossings checked, 1 fault" in summary_line(result)


def route_probe(bad):
    BUILD.mkdir(parents=True, exist_ok=True)
    name = "bad" if bad else "good"
    (BUILD / "crossings_probe.v").write_text(PROBE)
    (BUILD / "crossings_probe.lpf").write_text(PROBE_LPF)
    netlist = BUILD / f"{name}.json"
    routed = BUILD / f"{name}_routed.json"
    sources = ["rtl/cdc_sync.v", "rtl/cdc_handshake.v", "rtl/reset_sync.v", "rtl/link_gray_counter.v",
               "rtl/cfg_counter.v", "rtl/tx_power.v", "rtl/dsp_multiplier.v"]
    script = (f"read_verilog -DSYNTHESIS {BUILD / 'crossings_probe.v'} {' '.join(sources)}; "
              f"chparam -set BAD {int(bad)} crossings_probe; "
              f"synth_ecp5 -top crossings_probe -json {netlist}")
    environment = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, check=True, env=environment, timeout=600)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                    "--json", str(netlist), "--lpf", str(BUILD / "crossings_probe.lpf"),
                    "--write", str(routed), "--log", str(BUILD / f"{name}_nextpnr.log")],
                   cwd=ROOT, check=True, capture_output=True, timeout=600)
    return routed


def test_routed_probe_passes():
    routed = route_probe(bad=False)
    result = run_check(routed, "--report", BUILD / "good.txt")
    assert result.returncode == 0, result.stdout
    line = summary_line(result)
    assert "0 unclassified, 0 over bound, 0 faults" in line
    report = (BUILD / "good.txt").read_text()
    for method in ("held word", "four-phase handshake", "Gray counter", "reset synchronizer",
                   "two-flop level", "asynchronous input"):
        assert f"\n{method} " in report, method

    # The crossings of the power meter, each by its method and source
    endpoints = [line.strip() for line in report.splitlines() if line.startswith("  ") and " | " in line]
    for method, domains, source in (
            ("two-flop level", "cfg -> tx", "unit.overpower_trip ->"),
            ("four-phase handshake", "cfg -> tx", "unit.overpower_acknowledge ->"),
            ("four-phase handshake", "tx -> cfg", "unit.overpower_request ->"),
            ("two-flop level", "tx -> cfg", "unit.gate_closed ->"),
            ("held word", "tx -> cfg", "unit.overpower_cause[1] ->"),
            ("held word", "tx -> cfg", "unit.overpower_record[0] ->"),
            ("held word", "tx -> cfg", "unit.overpower_record[63] ->")):
        rows = [line for line in endpoints if line.startswith(f"{method} | {domains} | {source}")]
        assert rows and all(line.endswith("| ok") for line in rows), (method, source)
    snapshot = [line for line in endpoints if line.startswith("held word | tx -> cfg | unit.power_meter.")]
    settings = [line for line in endpoints if line.startswith("held word | cfg -> tx")
                and "(unit.power_meter.settings_transfer." in line]
    assert len(snapshot) >= 100 and settings, (len(snapshot), len(settings))


def test_routed_probe_with_unsynchronized_flop_fails():
    routed = route_probe(bad=True)
    result = run_check(routed, "--report", BUILD / "bad.txt")
    assert result.returncode == 1
    assert "unclassified crossing: unit.word[3] (cfg) -> unit.unsynchronized.copy" in result.stdout
    assert "unclassified crossing: unit.transfer.request (cfg) -> unit.unsynchronized.copy" in result.stdout
    assert "-> unit.unsynchronized.copy_cause" in result.stdout
    assert "unit.overpower_record[37] (tx) -> unit.unsynchronized.copy_record" in result.stdout
    assert ("logic with more than one input before the first stage: unit.overpower_trip (cfg) -> "
            "unit.unsynchronized.trip_sync.meta") in result.stdout


def test_netlist_without_device_settings_fails(tmp_path):
    result = run_check(CASES / "crossings_marker_late.json", "--report", tmp_path / "report.txt")
    assert result.returncode == 1
    assert "device settings missing" in result.stdout


def test_missing_nextpnr_fails(tmp_path):
    routed = route_probe(bad=False)
    result = run_check(routed, "--nextpnr", tmp_path / "no-nextpnr", "--report", tmp_path / "report.txt")
    assert result.returncode == 1
    assert "not found" in result.stdout
