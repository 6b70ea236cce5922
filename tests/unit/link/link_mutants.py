"""Plant known bugs in copies of the link RTL and require the testbench to catch each.

Exits with 1 when a mutant passes its case, or when a mutation no longer
applies to the RTL.
"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# name, file, text, replacement, case that must fail
MUTANTS = [
    ("error_limit", "link_deframer.v",
     "wire too_many       = window[1] && word_error;",
     "wire too_many       = window[1] && word_error && history[0];", "parity"),
    ("first_word_lost", "link_deframer.v",
     "localparam RESET_SETTLE  = 4'd3;", "localparam RESET_SETTLE  = 4'd4;", "r3"),
    ("commit_order", "link_deframer.v",
     "write_control <= 8'h3F;", "write_control <= 8'hFF;", "basic"),
    ("anchor_commit", "link_deframer.v",
     "wire commit_now     = framed_start && armed", "wire commit_now     = frame_start && armed",
     "anchor_flag"),
    ("hunt_without_handover", "link_deframer.v",
     "!commit_accepted && !commit_handover_synced;", "!commit_accepted;", "handover_level"),
    ("hunt_without_request", "link_deframer.v",
     "!commit_accepted && !commit_handover_synced;", "!commit_handover_synced;", "handover_request"),
    ("pair_routing", "link_deframer.v",
     "assign take[s]     = route && (pair_words || (enabled && !(five && route_odd)));",
     "assign take[s]     = route && enabled && !(five && route_odd);", "basic"),
    ("position_sequence", "link_deframer.v",
     "{position_sequence[1] ^ position_sequence[0],",
     "{position_sequence[2] ^ position_sequence[0],", "dropped"),
    ("no_discard", "slot_fifo.v",
     "wire shown       = !hold && !discard && count != 2'd0;",
     "wire shown       = !hold && count != 2'd0;", "eng_reset"),
    ("write_pointer_reset", "slot_fifo.v",
     "always @(posedge rx_clk or posedge rx_board_reset)\n"
     "                if (rx_board_reset) begin\n"
     "                    write_pointer <= {POINTER_BITS{1'b0}};",
     "always @(posedge rx_clk or posedge rx_reset)\n"
     "                if (rx_reset) begin\n"
     "                    write_pointer <= {POINTER_BITS{1'b0}};", "r3"),
    ("count_in_reset", "link_deframer.v",
     ".count (framed && !good),", ".count (!good),", "rx_held"),
    ("eng_restart_ignored", "link_deframer.v",
     "(resync_request_synced && !resync_acknowledge) || restart_event;",
     "(resync_request_synced && !resync_acknowledge);", "eng_reset"),
    ("notice_kept_in_reset", "link_deframer.v",
     "always @(posedge rx_clk or posedge rx_reset)\n        if (rx_reset)\n"
     "            notice_request <= 1'b0;",
     "always @(posedge rx_clk or posedge rx_board_reset)\n        if (rx_board_reset)\n"
     "            notice_request <= 1'b0;", "notice_reset"),
    ("notice_turn_bits", "link_deframer.v",
     "notice_turn <= turn[5:0];", "notice_turn <= turn[6:1];", "notice_reset"),
    ("notice_every_frame_start", "link_deframer.v",
     "wire notice_start = commit_now &&", "wire notice_start = framed_start &&", "basic"),
    ("full_flag_kept", "slot_fifo.v",
     "full <= accept ? full_if_stepped : full_if_kept;",
     "full <= full_if_kept;", "overflow"),
    ("read_in_hold", "slot_fifo.v",
     "wire pop_engine  = fifo_read[s] && shown;",
     "wire pop_engine  = fifo_read[s] && count != 2'd0;", "eng_reset"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    missed = []
    for name, file, text, replacement, case in MUTANTS:
        if arguments.names and name not in arguments.names:
            continue
        folder = (arguments.folder / name).resolve()
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", folder / "rtl")
        source = folder / "rtl" / file
        original = source.read_text()
        if original.count(text) != 1:
            print(f"MISSED {name}: the mutation does not apply to {file}")
            missed.append(name)
            continue
        source.write_text(original.replace(text, replacement))
        result = subprocess.run(
            ["make", "-s", "-C", str(HERE), f"RTL_DIR={folder / 'rtl'}",
             f"VVP={folder / 'tb_link.vvp'}", case],
            capture_output=True, text=True)
        (folder / "make.log").write_text(result.stdout + result.stderr)
        if result.returncode == 0:
            print(f"MISSED {name}: case {case} passes")
            missed.append(name)
        else:
            reasons = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            print(f"caught {name} in {case}: {reasons[0] if reasons else 'run failed'}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
