"""Plant known bugs in copies of the control RTL and require tb_cfg_top to catch each.

Exits with 1 when a mutant passes the testbench, or when a mutation no longer
applies to the RTL.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

SOURCES = ["cfg_top.v", "spi_slave.v", "register_file.v", "cfg_arming.v", "cfg_set_transfer.v",
           "cfg_transfer.v", "cfg_counter.v", "cfg_lane_counter.v", "cfg_training.v", "clock_monitor.v",
           "reset_sequencer.v", "cfg_slot_store.v", "cdc_sync.v", "cdc_handshake.v", "reset_sync.v",
           "reset_tree.v", "cfg_cfr_threshold.v"]

# name, file, text, replacement
MUTANTS = [
    ("acknowledge_before_retire", "cfg_arming.v",
     "if (commit_busy && rx_delivered && eng_delivered && tx_delivered) begin",
     "if (commit_busy) begin"),
    ("limit_inclusive", "cfg_arming.v",
     "frequency_magnitude > tuning_limit);",
     "frequency_magnitude >= tuning_limit);"),
    ("partner_checked", "cfg_arming.v",
     "wire partner_off      = walk_slot[0] && partner_is_20mhz;",
     "wire partner_off      = 1'b0;"),
    ("rx_before_eng_and_tx", "cfg_arming.v",
     "eng_valid && tx_valid && eng_delivered && tx_delivered;",
     "eng_valid && tx_valid;"),
    ("early_switch_report_lost", "cfg_arming.v",
     "if (arm_pending && tx_applied_synced)",
     "if (arm_pending && tx_applied_synced && committed_flag)"),
    ("tx_set_kept_at_commit", "cfg_arming.v",
     "                tx_valid         <= 1'b0;\n                committed_event  <= 1'b1;",
     "                committed_event  <= 1'b1;"),
    ("no_commit_settle", "cfg_arming.v",
     "wire pending_done = arm_pending && committed_flag && commit_age == COMMIT_SETTLE &&",
     "wire pending_done = arm_pending && committed_flag &&"),
    ("eng_restart_at_assertion", "cfg_arming.v",
     "wire eng_released = eng_held_last && !eng_held;",
     "wire eng_released = !eng_held_last && eng_held;"),
    ("eng_released_with_tx", "reset_sequencer.v",
     "eng_reset_request <= !pll_stable || eng_timer != 5'd0 || soft_reset[1];",
     "eng_reset_request <= tx_state != STATE_RUN || eng_timer != 5'd0 || soft_reset[1];"),
    ("reload_from_committed_bank", "cfg_arming.v",
     "wire       reload_bank = (|(reload_owner & reload_committed)) ? committed_bank : armed_bank;",
     "wire       reload_bank = committed_bank;"),
    ("gain_truncated", "cfg_arming.v",
     "wire [33:0] gain_rounded = gain_product + 34'd32768;",
     "wire [33:0] gain_rounded = gain_product;"),
    ("ram_data_increments", "spi_slave.v",
     "wire [14:0] next_address = (bus_address == RAM_DATA_ADDRESS) ? bus_address\n"
     "                                                                 : bus_address + 15'd1;",
     "wire [14:0] next_address = bus_address + 15'd1;"),
    ("freeze_undelayed", "reset_sequencer.v",
     "assign rx_freeze = rx_freeze_delay[1];",
     "assign rx_freeze = rx_held;"),
    ("link_never_lost", "clock_monitor.v",
     "link_good <= running[0] >= RX_MINIMUM;",
     "link_good <= 1'b1;"),
    ("walk_not_followed", "cfg_set_transfer.v",
     "following     <= idle;",
     "following     <= 1'b0;"),
    ("txenable_late", "register_file.v",
     "txenable <= overpower_trip_next ? 2'b00 : tx_enable_next;",
     "txenable <= overpower_trip ? 2'b00 : tx_enable;"),
    ("switch_report_in_reset", "cfg_arming.v",
     ".source_reset      (tx_reset),", ".source_reset      (tx_board_reset),"),
    ("switch_report_late_release", "cfg_arming.v",
     "    cdc_handshake #(\n        .WIDTH (1)\n    ) applied_handshake (\n"
     "        .source_clk        (tx_clk),\n        .source_reset      (tx_reset),",
     "    reg tx_reset_copy;\n"
     "    always @(posedge tx_clk or posedge tx_reset)\n"
     "        if (tx_reset) tx_reset_copy <= 1'b1; else tx_reset_copy <= 1'b0;\n\n"
     "    cdc_handshake #(\n        .WIDTH (1)\n    ) applied_handshake (\n"
     "        .source_clk        (tx_clk),\n        .source_reset      (tx_reset_copy),"),
    ("tx_copies_in_reset", "cfg_arming.v",
     ".destination_reset (tx_board_reset),", ".destination_reset (tx_reset),"),
    ("eng_copies_in_reset", "cfg_top.v",
     ".eng_board_reset       (eng_board_reset),", ".eng_board_reset       (eng_reset),"),
    ("ramp_down_at_larger_offset", "cfg_arming.v",
     "wire [1:0]  off_bandwidth = new_on && slot_bandwidth < old_bandwidth ? slot_bandwidth",
     "wire [1:0]  off_bandwidth = new_on && slot_bandwidth > old_bandwidth ? slot_bandwidth"),
    ("ramp_level_without_stop", "cfg_arming.v",
     "wire [15:0] level_old  = old_on && !ramp_stop ? old_gain : 16'd0;",
     "wire [15:0] level_old  = old_on ? old_gain : 16'd0;"),
    ("ramp_frame_check_low", "cfg_arming.v",
     "(ramp_shadow != 3'd0 && frame_length < 21'd1024);",
     "(ramp_shadow != 3'd0 && frame_length < 21'd1008);"),
    ("rx_never_withdrawn", "cfg_arming.v",
     "wire rx_withdraw  = rx_valid && (eng_held || tx_held);",
     "wire rx_withdraw  = 1'b0;"),
    ("lookahead_kept", "register_file.v",
     "if (!bus_selected)\n                ram_lookahead <= 1'b0;",
     "if (1'b0)\n                ram_lookahead <= 1'b0;"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    missed = []
    for name, file, text, replacement in MUTANTS:
        if arguments.names and name not in arguments.names:
            continue
        folder = (arguments.folder / name).resolve()
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)
        for source in SOURCES + ["duc_defs.vh"]:
            shutil.copy(ROOT / "rtl" / source, folder / "rtl" / source)
        path = folder / "rtl" / file
        original = path.read_text()
        if original.count(text) != 1:
            print(f"ERROR {name}: the text to replace is not found once in {file}")
            missed.append(name)
            continue
        path.write_text(original.replace(text, replacement))

        binary = folder / "tb_cfg_top.vvp"
        built = subprocess.run(["iverilog", "-g2012", "-Wno-timescale", "-I", str(folder / "rtl"),
                                "-s", "tb_cfg_top", "-o", str(binary), str(HERE / "tb_cfg_top.v")]
                               + [str(folder / "rtl" / source) for source in SOURCES],
                               capture_output=True, text=True)
        if built.returncode != 0:
            print(f"ERROR {name}: the mutant does not build: {built.stderr.strip()[:300]}")
            missed.append(name)
            continue
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=1800)
        (folder / "vvp.log").write_text(run.stdout + run.stderr)
        failures = [line for line in run.stdout.splitlines() if "FAIL" in line]
        if run.returncode != 0 and failures:
            print(f"CAUGHT {name}: {failures[0][:150]}")
        else:
            print(f"MISSED {name}: tb_cfg_top passed with the bug")
            missed.append(name)

    if missed:
        print(f"{len(missed)} mutants not caught: {' '.join(missed)}")
        return 1
    print("every mutant caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
