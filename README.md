# burnisher-duc

burnisher-duc is the digital front end of a small-cell radio: a two-antenna,
eight-carrier LTE transmit up-converter for an LFE5U-85F-8 in CABGA554, with its
filter engines at 92.16 MHz. It takes up to eight carrier slots over a
source-synchronous LVDS link, filters each to 61.44 Msps in time-shared
engines, rotates each carrier to its place in the band, sums per antenna,
interpolates to 122.88 Msps and drives two dual DACs over LVDS. Slots are added,
retuned and removed live, and the latency from the link frame marker to the DAC
is fixed after every reset, loss and change.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | rate ladder, filters, bit-exact arithmetic, link format, engines, alignment buffer, commits, output path, latency, mute, clocks, resets, budget, model |
| doc/interface.rst | ports, SPI protocol, register map, outcomes of requests that meet |
| doc/pinout.rst | pin and bank plan |
| doc/floorplan.rst | DSP and EBR rows, placement constraints, globals, measured fill |
| doc/crossings.rst | every clock crossing, its synchronizer and its bound |
| doc/io_timing.rst | timing budgets of the link, the DACs and the SPI bus |
| doc/design_review.rst | review findings with their fixes and tests |
| runs/ | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | Verilog of the image, `rtl/generated/` written by `model/coefficients.py` |
| sim/ | behavioural models of the ECP5 I/O, clock, MULT18X18D and DP16KD cells, for simulation only |
| constraints/ | LPF files: pins and clocks |
| flow/ | synthesis and place-and-route scripts |
| model/ | bit-exact Python model, coefficient generator, EVM measurement, CFR and its pulse design |
| scripts/ | checks, measurements and run tools |
| tests/ | model tests, unit testbenches, the top-level testbench, planted faults, test cases |

## Build and test

The tools are Yosys with `synth_ecp5`, nextpnr-ecp5 and ecppack, Verilator,
Icarus Verilog, and Python 3.11 with NumPy and pytest.

The test command is `bash .ci/run`, which installs what is missing and runs
the targets of `make ci` in four lanes side by side, each into its own log
under `build/ci/`. `make ci` runs the same targets one after another:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make model-test` | generated coefficients current, pytest of the model, EVM on short records, pin check |
| `make pins` | the LPF against the pin plan and the Trellis database, the clock constraints and PLL settings against the specification's clock table |
| `make unit` | unit testbenches of the link, engine, output and control units, and the CFR unit's cases from the specification |
| `make tb` | the top-level testbench, short frames, against the model |
| `make synth` | synthesis of the whole design |
| `make fanout` | every non-clock net above 100 loads kept with a reason |
| `make pack` | nextpnr-ecp5 pack step for the device |
| `make mutants` | the planted faults of `tests/mutants/table.tsv`, each of which must be caught |

The output path's power meter and over-power protection cases of `make unit-tx`
(`power_*` in `tests/unit/tx/power_cases.py`) run tx_path in Verilator from
`tests/unit/tx/power_tb.v`, because one window at k = 20 is 2^20 tx cycles,
and the other cases run in Icarus Verilog. The testbench plays cfg's part on
tx_path's cfg ports, and the expected readings, trips and gate come from a
reference of the specification in the test script, which places every
settings take and opening after a clear at one of the window starts that the
specification's bounds allow and checks that the snapshots and tx's probes
name that one.

The top-level testbench logs each antenna's tap, the stream ahead of the
output gate, in every tx cycle, with probes of the power unit (takes with
their settings, window ends with their words, trip decisions, the gate) and
the snapshots as they reach cfg. The tap is compared with the model as the DAC
stream was before release 1.3, the DAC pins with the tap three cycles earlier
after the gate, and every meter window, trip and gate cycle with
`model/power.py` run on the tap with the takes that tx reports. SPI reads of
the power registers are held to the snapshot that cfg held, and every settings
write and clear to the specification's bounds (Determinism). Every read of
the trip record (TRIP_MEAN_A and B) is held to each antenna's mean over the
tripping protection window, summed from the tap, of the last trip that cfg
took before the read, or to zero before the first. The power scenarios of
the CI set are `power_*`, `overpower_*` and `trip_record_*`, tens to hundreds
of microseconds each. `power_meter_k20`, whose window of 2^20 samples takes
8.6 ms of simulated time, runs in `make top-frame` beside the full-length
frame.

Full-size runs are outside CI. `make release` runs them all from committed
files, in five chains side by side, and fails if any step fails: synthesis
and place and route on seeds 1 to 4 with the summary of every seed
(`scripts/pnr_summary.py`), the crossing check on seed 1, each unit out of
context, the CFR unit's development cases at three parameter sets (`make
unit-cfr-development`, about 2.5 minutes), the filter, EVM and CFR measurements,
the full-length frame and the meter
at k = 20 in Verilator, coverage, the whole lane-training sweeps (`make
top-sweep`), the four-state run and the netlist smoke test, with `make
fanout` ahead of the seeds. A seed whose router the flow stops (no
convergence 50 iterations past zero overuse, an overuse that keeps rising,
or one that has not fallen for 100 iterations before reaching zero) is
placed and routed again without the timing-driven rip-up. The control
unit's route out of context runs under a limit of one hour. The release
took 32 minutes for release 1.0, 104 for release 1.1, 72 for both runs of
release 1.2 and 86 for release 1.3, and writes `build/release/steps.txt`.
`make fanout` lists every non-clock net of the synthesized netlist above 100
loads, by clock domain, in `build/synth/fanout.txt`, and fails on any such net
that `flow/fanout_keep.tsv` does not keep with a reason.

## Status

Release 1.3 is 5d4585f, whose RTL is that of 14d522a: release 1.2 with the
power meter and the over-power protection at the DAC end of each antenna
(POWER_WINDOW, OVERPOWER_WINDOW, OVERPOWER_LEVEL, OVERPOWER_COUNT,
OVERPOWER_CLEAR, the readings 0x098 to 0x09D, STATUS bits 10 and 11, EVENTS
bits 9 and 10), the anchor's offer decision on the valid flag of the
anchor's own cycle, the board-reset synchronizers set at configuration, and
the lane sweep's pass 2 repeated at the frame lane's second run, on the same
pins, clocks and PLL settings as release 1.2. `make release` ran in a clean
clone of 5d4585f with an empty `HOME` in 86 minutes, and every step
passed, the release 1.2 rule with it: all four seeds routed and met every
clock with no hold violation, and the committed seed has 5% on every clock
(`runs/release_1_3.rst`). Figures below come from that run unless another
run is named. Two earlier release runs with the same RTL did not pass: at
d7ff959 the crossing check failed on a name, and at 14d522a the control
unit's route out of context had not ended after 1,462 s with router1
(`runs/release_1_3.rst`, Earlier runs; `runs/ooc_cfg.rst`). `bash .ci/run`
in a clean clone of 5d4585f with no `HOME` set passed 9 of 9 targets in
21 min 9 s beside the release run, in a clean clone of 5a60fa0, which adds
only these records, in 16 min 54 s, and in a clean clone of 14d522a with an
empty `HOME` in 18 min 49 s. Release 1.2 is 820125f, release 1.1 is 5e43e52
and release 1.0 is 72c1b19.

| Target | Figure | Run | State |
|---|---|---|---|
| Filter stopband 60 dB, ripple 0.05 dB, whole cascade after rounding | images 60.01 dB at the tuning limits, ripple 0.0293 dB at most | `make measure-filters` at 5d4585f | met |
| EVM below 1% per carrier, 64-QAM OFDM, 1,400 symbols per carrier | 0.0715 to 0.1700% over 23 carriers in six plans, seeds 1 and 2, at 13 dB and at 12.6 dB below full scale; measured without a ramp or a trim | `make measure-evm` at 5d4585f, `runs/evm.rst` | met |
| RTL bit-exact to the model through slot changes | 42 of 42 CI scenarios bit for bit on both antennas: add, remove, retune, bandwidth changes, link faults, resets of every domain and of the board, reference loss, playback and capture, saturation, ramps, trims, lane training, a restart with an ARM's word in the anchor's cycle, and the power scenarios below; five training scenarios in `make top-sweep` | `make tb` in `bash .ci/run` at 5d4585f, `make top-sweep` at 5d4585f | met |
| Transmit power meter per antenna | every window's mean and peak of both antennas bit-exact against the model in every CI scenario, 156 to 440 windows at k = 8 in each power scenario; one carrier per antenna within the closed form for its gain, the antennas at gains 0x6000 and 0x3000 and trims 5 and 17 reading differently, playback on antenna B measured; k = 20 in power_meter_k20; burst reads of the six words during window ends at k = 8 each from one window, the sequence number read across more than 256 windows; the tx unit cases of the meter against a reference written from the specification | `make tb` in `bash .ci/run` at 5d4585f (power_meter, power_burst_read), `make top-frame` at 5d4585f, `make unit-tx` in `bash .ci/run` at 5d4585f | met |
| Over-power trip from the last sample of the tripping window to the first zero at the DAC pins, 16 tx cycles | 23 trips in 10 CI scenarios (a gain commit, a full-scale playback with the link path muted, a clear while still over at q = 4 and OVERPOWER_COUNT 1, resets of each domain and the board, reference and link loss during a trip, several cfg phases): decision at t + 9 and the first gated tap sample at t + 10 in every trip, the pins equal to the gated tap 3 cycles later and both DACs zero from t + 16 until the opening; both txenable pins low, STATUS, EVENTS, the cause and irq_n as specified; capture shows the zeros; with OVERPOWER_LEVEL at its reset value a full-scale playback does not trip | `make tb` in `bash .ci/run` at 5d4585f | met for the cases run |
| Clear after a trip and determinism of settings and clears | gates open at one window start; after the offending slot is removed with its ramp, the link path restarts at the next anchor with ramps from index 83, latency 319 and 320, both antennas bit-exact; every settings write and clear taken at the window that tx reports and within the specification's bound (Determinism), at several phases of cfg_clk against tx | `make tb` in `bash .ci/run` at 5d4585f (overpower_clear_restart, overpower_phases) | met for the cases run |
| Power registers in the first cfg cycle after each reset | each new register read and written in the first cfg cycle after rx, eng and tx resets by SOFT_RESET and after the board reset; no port takes a transfer while the logic behind it is in reset | `make tb` in `bash .ci/run` at 5d4585f (power_reset_access), `make unit-cfg` (tb_cfg_power) | met for the cases run |
| The tx set word at an anchor | the tx unit cases load an ARM's word and a commit's word in the cycle before the anchor, in its cycle and in the cycle after it, each against the choice of the specification (Link loss and epochs); restart_arm lands an ARM's word in the anchor's cycle of a restart; anchor_commit_at failed at 9fbb30a and passes since eb962c0 (`runs/tx_anchor_word.rst`) | `make unit-tx unit-tx-cells tb` in `bash .ci/run` at 5d4585f | met |
| Power ramp on every slot enable and disable | R of 8, 16, 32 and 64 indices on add, remove and bandwidth change at each bandwidth, and the other ramp cases of release 1.1; the ramp cases also run on the synthesis branch with the CCU2C cell models (`make unit-tx-cells`) and on the netlist (netlist_ramp) | `make unit-tx unit-tx-cells` in `bash .ci/run` at 5d4585f, `make top-netlist` at 5d4585f, `runs/ramp_trim_checks.rst` | met for the cases run |
| Delay trim per antenna, 0 to 31 output samples | each limit on each antenna, a trim change, a mute with TRIM 31, playback with TRIM 31, an empty set after a stop (trim_empty_after_stop), and trims of 5 and 11 on the netlist | `make tb unit-tx` in `bash .ci/run` at 5d4585f, `make top-netlist` at 5d4585f | met |
| Link lane training | the whole sweep over SPI (taps 0 to 127, slips -4 to +3) with one lane 1.0 ns late, one 1.0 ns early, one a bit off and the frame lane's eyes at taps 23 and 104, every lane within 2 taps of its eye centre with the right slip, then acquisition and bit-exact traffic; a second whole sweep (training_eye_choice) whose frame lane has runs of 31 and 32 taps and takes tap 95, where a lane 9.045 ns early, beyond the static skew limit, finds no slip, so pass 2 runs again with the frame lane at tap 15 and every lane passes and acquires bit-exact, where the procedure of f84ceca failed the lane (`runs/lane_eye_choice.rst`); training in traffic and with a commit outstanding, counts past the rx wrap and to saturation, an rx reset in a dwell, stuck and out-of-range lanes reported failed | `make top-sweep` at 5d4585f, `make tb unit-link unit-cfg` in `bash .ci/run` at 5d4585f | met; every lane within 0.36 taps of its eye centre in the whole sweep, within 0.88 in training_eye_choice (the frame lane, whose run tap 0 cuts) |
| Lane sweep time | 103.94 ms at a dwell of 2^16 words from the SPI transfers at 3 MHz, at most 109.95 ms when pass 2 runs again; the simulated whole sweep took 30.476 ms at a dwell of 2.00 us (1,567 s in Verilator at 5d4585f), and 32.161 ms with pass 2 run again (training_eye_choice, 1,658 s) | `doc/interface.rst`, Lane training sweep; `make top-sweep` at 5d4585f | derived |
| Scheduler and combiner unit grow by no more than a tenth | scheduler 2,541 logic cells (104.10%) and 1,496 flip-flops (103.03%); combiner unit 2,675 (109.01%) and 4,334 (108.79%) | `make ooc-growth` at 14d522a, whose RTL is that of 5d4585f | met |
| Full-length 122,880-word frame at full load in Verilator | bit-exact at latency 319, 2,169 us simulated in 122 s; power_meter_k20 bit-exact on every window of 2^20 samples, 8,956 us simulated in 514 s; full playback and capture read-back bit-exact | `make top-frame` at 5d4585f | met |
| Latency fixed to one output sample | 319 or 320 tx cycles at every acquisition (L0 319), training exits, trips and clears included; LATENCY reads 319 | `make tb` in `bash .ci/run` at 5d4585f | met |
| eng_clk 92.16 MHz, rx_clk and tx_clk 122.88 MHz, full device | seed 1: eng 133.40, rx 143.10, tx 134.55, cfg 48.49 MHz | `make release` at 5d4585f | met |
| Release rule of the requirements: committed seed and one of three others meet every clock, hold too | all four seeds meet every clock with no hold violation | `make release` at 5d4585f | met |
| Release 1.2 rule: every seed routed, three of four meeting, 5% on the committed seed | every seed routed in 966 to 1,117 s with no stop or reroute, all four meet; the committed seed's least margin is tx at 134.55 MHz against 129.09 (5% above the derived 122.94 MHz constraint). Seeds 1 to 3 have 5% on every clock, seed 4's rx 4.4% | `make release` at 5d4585f | met |
| Units out of context a third above their clocks | link rx 194.63 and eng 190.80 (targets 164, 123); engine group eng 177.40 and 178.76, tx read port 265.60 and 285.23 on seeds 1 and 2; output path tx 181.29 (199.92 at 820125f), cfg 115.59 (120.38); control cfg 59.13 (target 34), rx 191.28, eng 196.19, tx 168.58 MHz, routed with router2 (release 1.2 with router1: 69.46, 283.93, 243.01, 288.93; `runs/ooc_cfg.rst`) | `make ooc-link ooc-engine ooc-tx ooc-cfg` at 5d4585f | met; the control unit's tx 2.8% above its target |
| Every port has its ball and I/O standard, clocks as the specification gives them | pins, clock constraints and PLL unchanged from release 1.2 (no diff in `constraints/`, the clock generator or `doc/pinout.rst` against 820125f, the Clocks section identical) | `make pins` at 5d4585f, `runs/release_1_3.rst` | met |
| Mute within 64 output samples | budget of 30 tx cycles, link_faults, ref_loss, resets and training entry within the model's window | `doc/specification.rst`, `make tb` at 5d4585f | met for the cases run |
| Bitstream packs | ecppack packs all four seeds (1,378,243 bytes for seed 1) | `make release` at 5d4585f | met |
| Testbench line coverage of the RTL, 90% | 97.7% of 2,842 lines (97.4% of 2,584 at 820125f); tx_power.v 178 of 178, register_file.v 208 of 215 | `make top-coverage` at 5d4585f | met |
| Smoke test on the synthesized netlist | netlist_smoke bit-exact at latency 320 and netlist_ramp at 319, LATENCY 319; netlist_trip trips twice on a full-scale playback, the first zero at the pins 10 tx cycles after the last full-scale sample of the tripping window (bound 16), both DACs at one sample, both txenable pins low through each trip; the meter is not checked there | `make top-netlist` at fe7c6c0 (608 s), `runs/netlist_trip.rst` | met |
| Four-state run shows no unknown control output after reset | no unknown control output, DAC pin or register bit read, with no link clock, and with the link through acquisition, a commit of two slots and about 180 us of traffic, bit-exact to the model at latency 319 | `make top-four-state` at 5d4585f, `runs/four_state.rst` | met |
| Every clock crossing listed, synchronized and bounded in the routed delays | 2,481 crossing endpoints, 88 dual-clock RAMs and 2 same-clock endpoints, all within bound, none unclassified, least margin 0.922 ns on the tx stop net; the meter's settings and snapshot handshakes, the trip request and the cause among them | `make crossings` on seed 1 at 5d4585f, `doc/crossings.rst` | met |
| Planted faults caught, one in constraints or flow settings at the least | 39 of 39 rows caught, 18 listed as equivalent, rows in the scheduler, engines, alignment buffer, deframer, arming, NCO, delay trim line, ramp control, lane checkers, bit alignment, power meter, power registers, trip hold, trip decision, pin and clock constraints; 33 of 33 before M56 to M61 | `make mutants` at 1723d6e (23 min 37 s), `bash .ci/run` at 5d4585f, `runs/mutants.rst`, `runs/eng_timing.rst` | met |
| Non-clock nets above 100 loads split or kept with a reason | 33 nets, each with its reason in `flow/fanout_keep.tsv`; in `make ci` and the release | `make fanout` at 5d4585f | met |

Resources, measured against the requirements' estimates. The estimates are not
targets, so the design was neither padded nor cut to meet them.

| Unit | Requirements' estimate (LUTs, RAMs, multipliers) | Measured out of context: packed logic cells, flip-flops, DP16KD, MULT18X18D | Run |
|---|---|---|---|
| Link receiver, deframer, slot FIFOs, with the bit alignment, slips and lane checkers | 3,000, 10, 0 | 3,105, 2,591, 8, 0 (release 1.1 without the bit alignment: 2,195, 2,159) | `make ooc-link` at 5d4585f |
| Scheduler and two engines, per group (two groups) | 13,000, 16, 36 | 11,094, 7,793, 35, 34 | `make ooc-engine` at 5d4585f |
| Output path: gains and ramps, NCOs, CORDICs, combiners, final half-bands, trim lines, playback, capture, power meter and gate | 17,800, 68, 32 | 14,147, 15,951, 66, 34 (release 1.2 without the meter: 12,885, 14,666, 66, 30) | `make ooc-tx` at 5d4585f |
| Power meter and over-power protection, within the output path | none; the specification's budget: about 1,000 LUTs, 1,500 flip-flops, 4 multipliers | 4 MULT18X18D within the output path's figures; tx_power synthesized alone: 549 LUT4, 231 CCU2C, 1,281 flip-flops, 4 MULT18X18D, not packed | `make ooc-tx` at 5d4585f; `synth_ecp5 -nowidelut -top tx_power` at 14d522a |
| Register bus, clock monitors, resets, lane counts, power registers and trip state | 2,500, 0, 0 | 5,214, 11,472, 0, 0, with 74 LUT RAM cells (release 1.2: 4,968, 11,236) | `make ooc-cfg` at 5d4585f |
| Whole image after synthesis | 49,300, 110, 104 | 19,777 LUT4, 288 PFUMX and 9,529 CCU2C, 39,997, 144, 102 | `make release` at 5d4585f |
| Whole image after packing | | 44,852 logic cells (53%), 39,997 flip-flops (47%), 144 DP16KD (69%), 102 MULT18X18D (65%) | `make release` at 5d4585f |

The EBR count is 144 against the specification's budget of 138, because each
alignment-buffer bank needs two DP16KD for its second write port, and the
trim takes one per antenna. The multiplier count is 102, the 98 of release
1.2 and two per antenna for the meter, as the specification's budget gives.

### Crest factor reduction in the image

Release 1.4 is in progress. The image carries one CFR unit per antenna
between the final half-band and the trim line, with `D_cfr = 157`, so
LATENCY reads `L0 = 476`. The model applies `model/cfr.py` to each
antenna's FHB outputs per acquisition, with the restart's set from output 0
and each commit's from FHB output 2Sw, and the pulse pages as written over
SPI. These runs decided it:

- `bash .ci/run` at 001e2f1 took 21 min 31 s: `make tb` 1,278 s (43 of 43,
  every earlier CI scenario with CFR off at latency 476 or 477 and LATENCY
  476, and cfr_steady), `make mutants` 1,289 s (39 caught, 18 equivalent),
  `make synth` 195 s, `make model-test` 128 s, `make lint` 11 s, `make pack`
  9 s and `make pins` 0 s passed. `make unit` failed in 357 s on a check of
  the CFR take that asked every ramp case for a take told from its
  neighbours (fixed in 7287cb9), and `make fanout` failed (Known issues).
  After it, at 7287cb9, `make unit-tx` (6 min 22 s), `make unit-tx-cells`
  (3 min 38 s) and `make unit-cfr` (28 s, reset_access a listed miss)
  passed, and `make unit-cfg` failed on tb_cfg_cfr, whose burst read ran
  into the SPI burst that stayed on CFR_PULSE_DATA since d49ea37. At cafbb49,
  where only a write burst stays there, `make unit-cfg` passed in 3 min 58 s,
  and cfr_steady, link_faults, overpower_clear_restart and ramp_restart
  passed again. `bash .ci/run` has not been run again since 001e2f1.
- cfr_steady: six carriers of 64-QAM OFDM on two antennas, each antenna's
  pulse from `model/cfr_pulse.py` burst-written over SPI, thresholds by the
  host rule, CFR enabled by a commit, bit-exact on both antennas, 64 peaks
  read back as the model counts them. It takes about 290 s of the CI's
  `make tb`, most of it the 512 pulse words at the SPI clock's limit.
- Synthesis at 7287cb9 (`make synth` and the pack step): 22,878 LUT4, 288
  PFUMX, 11,908 CCU2C, 356 TRELLIS_DPR16X4, 49,756 flip-flops, 136
  MULT18X18D and 156 DP16KD; packed, 53,561 logic cells (64%) and 49,756
  flip-flops (59%). The plan expected about 50,000 logic cells, at most 138
  multipliers and about 156 DP16KD.

## Known issues

- **Fanout with CFR in use.** Once tx_path uses the CFR sets, yosys keeps
  the control unit's CFR fields, and `make fanout` at 7287cb9 finds six nets
  above 100 loads that `flow/fanout_keep.tsv` does not keep: the tx
  transfer's send (228 loads), commit_takes (164), walk_start (154), two
  decodes of the register file (111 and 117, names that yosys makes) in cfg,
  and the load of the CFR count snapshot's 144-bit hold register in
  `cdc_handshake` (145, tx). At 38e2214, where the CFR ports were unused,
  none was above 100. They are to be split or kept with a measured reason.
- **CFR page level after a tx reset.** The unit restarts its page pipeline
  on page 0, and tx takes the committed CFR set only at the restart's
  anchor, because the tx set word is reset with tx. Page 0's level is
  therefore set from the release until 42 cycles after the anchor, whatever
  the committed page, where the specification has tx take the committed set
  at the release. Writes into page 0 are refused for that time, which is
  safe but stricter. The unit case reset_access is a listed miss for it.
- **CFR counts around an anchor.** Old FHB content can reach CFR up to about
  95 cycles after a mute, past `a + TAIL`, and a peak there takes a
  generator and is counted. Its pulse ends before FHB output 0, so the
  output does not change, but the model starts each acquisition from zero
  and does not count it. A scenario that reads the counts across a mute with
  CFR on must allow for it.
- **CFR anchor net.** CFR takes the anchor a cycle ahead of the anchor's
  copies, so both units get `anchor_next` of tx_control, one LUT behind
  three flops, and it crosses the output path. Its timing has not been run.
- **CFR checks not yet written.** No planted fault sits in the CFR lines, the
  tx unit cases drive no CFR set, so the anchor's load of the committed CFR
  set of its own cycle has no check with CFR enabled, and the
  CFR scenarios of the review other than cfr_steady are still to come.


- **Settings writes around a tx reset.** A tx reset holds the settings
  transfer in flight, so a set whose register changes before tx leaves reset,
  or just after, waits for one more transfer. power_reset_access showed it at
  first: writes in the first cfg cycle after a SOFT_RESET.TX were taken
  0.930 us after the edge at q = 5, beyond the first bound of 0.57 us plus
  one window. The specification now derives the case (Determinism: 0.89 us
  plus one window from the later of the edge and the release), and the check
  follows it. A write whose bound a tx reset interrupts after the register
  changes is not held to a bound.
- **Tap to pins.** The specification's model takes a tap sample to the DAC
  pins 6 tx cycles later, the budget of the trip bound's last step. The
  formatter register and the ODDRX2F model take 3, so the testbench holds
  the pins to the gated tap 3 cycles earlier and checks the trip bound of 16
  cycles at the pins.
- **Readings after a trip on carriers.** The trip mutes the link path ahead
  of the tap, so the meter reads zero from the mute on. Only the window that
  ends with the trip shows the power that tripped, and at k = 8 the next
  window replaces it 2.08 us later, before a host read can start. A playback
  that trips is still measured behind the gate.
- **Trip record scenarios fail.** `trip_record_carriers` (a trip by a gain
  commit, a clear and a trip by playback that replaces the record, a tx reset
  during that trip) and `trip_record_resets` (the record in the first cfg
  cycle after rx, eng and tx resets and after the board reset, which returns
  it to zero) read TRIP_MEAN_A and B at 0x095 and 0x096, which the RTL of
  this commit does not map. Both fail on every record read, and `make tb`
  fails with them. The rest of each scenario passes (`run_top.py --only
  trip_record_carriers trip_record_resets` at 532228c, 958 and 673 us
  simulated in 45 and 30 s). The expected record is summed
  from the tap over the tripping window that the model places; where the
  model's trips carry a `record` of their own, the two must agree.
- **Power checks left out.** The netlist runs have no tap probe, so there
  the DAC stream is compared with the model directly and the meter is not
  checked. netlist_trip checks a playback trip from the pins alone, which
  holds the trip bound from the pin cycle of the tripping window's last
  sample rather than from its tap cycle, and the first trip only to
  OVERPOWER_COUNT + 1 windows, because the pins do not show the window grid;
  no trip on carriers runs on the netlist (`runs/netlist_trip.rst`). A settings write or a clear whose bound
  contains a tx reset after its register changes is not held to the bound.
  The playback check takes a tx reset to restart the loop from word 0, which
  the RTL does and the specification does not state. A scenario with a board
  reset in traffic checks playback only after the reset, so
  overpower_board_reset trips on a carrier, and the reference loss during a
  trip has a scenario of its own. The first accesses after rx, eng and tx
  resets force the register file's SOFT_RESET pulse while the access is
  held, because a host cannot place a transaction in the first cycle after
  an 8-cycle pulse, and run without carriers because the model is not told
  of those resets. EVENTS.MUTED is not compared with the model.

- **Margins of the release 1.3 image.** The committed seed has 5% on every
  clock, its least margin being tx at 134.55 MHz (9.4% above the derived
  constraint), on the power meter's peak compare of antenna 0: the 32-bit
  power word reaches the compare's borrow chain over 3.42 ns of routing.
  Seed 4's rx has 4.4%, on the rx board-reset copy to the deframer's unarmed
  count (7.11 ns of routing to its LSR), and seed 4's tx 5.2%, on the ramp
  line to a slot accumulator. A copy of the tx transfer's load strobe limits
  seed 3's tx (147.73 MHz), and the rx limit of seeds 1 to 3 is the slot FIFO
  full flag's own comparison, 8 or 9 logic steps inside one slot
  (`runs/release_1_3.rst`).
- **The anchor's trim load.** At an anchor the slot configuration loads the
  trims of the word of the cycle before, where the slots take the word of
  the anchor's own cycle. The DAC cannot show it, because the FHB output is
  zero until the restart switch loads the trim again at index 83, and no
  case checks it (`runs/tx_anchor_word.rst`).
- **Slot FIFO full flag.** The flag has no reset and relies on the flush
  request keeping the write side closed for many rx cycles after any reset.
  A simulation assertion compares it with the pointers whenever the write
  side is open, in every testbench that holds the FIFOs as RTL, the
  four-state run in Icarus among them; the netlist runs do not carry it.
- **Router stall threshold.** The stop after 100 iterations without a lower
  overuse is set from 20 logs that reached zero with the rip-up (longest
  plateau 37); no figure was taken for reroutes without the rip-up, and a
  router whose overuse falls a little every 99 iterations is ended only by
  the 100-minute limit.
- **Repeated copy flops.** The kept copy flops of the anchor, the ramp clear,
  the slot loads and the transfer's load strobes repeat the same few lines in
  three files. They were left as they are, because the fanout keep list and
  the run records name the nets by their generate blocks.
- **I/O timing is not analysed by a tool.** `doc/io_timing.rst` gives budgets
  with the assumed figures marked.
- **A bit slip of one data lane has no detection bound in operation.** Lane
  training removes static skew and bit offsets at bring-up, but the link
  carries no per-lane redundancy in operation, so such a slip is found only
  through parity, with probability about one half per word on random
  payload, and never on a lane whose payload keeps its parity when shifted
  (`doc/specification.rst`, Word alignment and framing).
- **Lane training limits.** A link clock stop inside a dwell is flagged VOID
  only when the clock monitor holds rx in reset, up to 2 ms later, so the
  host procedure reads EVENTS.LINK_CLOCK_LOST after each pass. The testbench
  eye is made by transition jitter of 800 ps (32 taps), not by a model of the
  IDDRX2F setup and hold. The CI set runs the sweep over taps 19 to 41 with
  16-tap eyes, and the whole sweep, the whole sweep that runs pass 2 again
  (training_eye_choice, about 32 minutes, too long for the CI lane), the
  counts past their wrap and to saturation (training_wrap), the stuck lanes
  and the 24 us reset dwell run only in `make top-sweep`, which runs two
  scenarios at a time. After
  training, a link that sends idle words can pass parity at a wrong bit
  offset (the existing first-frame rule then slips), so the bring-up
  scenarios send random idle words. The checker RTL was compared with the
  specification's reference by the link unit cases; the cfg VOID and clear
  rules by the control unit testbench. With the frame lane's eyes at taps 23
  and 104, its choice between them rests on one tap of measured run width
  (runs of 31 and 32 taps in training_sweep, which took 104), and every data
  lane's slip moves by one bit with it. Within the static skew limit of the
  I/O timing note every data lane stays in the slip range either way. A lane
  beyond the limit that finds no slip gets pass 2 again with the frame lane
  at its second run, and passes there in training_eye_choice (`make
  top-sweep` at 6f912cf), but it still fails when the frame lane has one eye
  in the range or when the other eye puts as many lanes out of range, since
  the data lanes' own second runs are not tried. The pass kept on a tie is
  checked by pytest and on a corrupted log, and no scenario runs it. The
  testbench's host runs pass 2 even when the frame lane fails, where the
  procedure does not, and no scenario has a failed frame lane.
- **Model scope.** Playback start and stop and capture start are taken from
  the testbench, because the specification bounds their delay but does not fix
  it. A reference loss is modelled as an rx reset with a clock stop, so the
  model counts no framing loss and one mute where the RTL counts a loss and no
  mute; ref_loss does not compare counters. A clock stop of 10 to 19 cycles
  counts no mute in the model.
- **ARM_READY can stay clear.** In host-timed mode, a frame start in the few
  cycles before cfg sees the rx handshake end commits the set, and ARM_READY
  never rises for it; EVENTS.COMMITTED shows the commit. The bound of 1.48 us
  for ARM_READY is derived and checked in the control testbench, with a
  margin of 15 ns to the slowest planted fault.
- **First access after a reset.** The unit testbenches drive a transfer in
  the first cycle after each reset at the unit's ports: a word after an rx
  reset, the slot FIFO read and the alignment-buffer read after eng and tx
  resets, the configuration handoff from cfg to eng and tx, and SOFT_RESET.ENG
  and TX from SPI. The slot FIFO's own read port is checked only through the
  engine, because its hold masks the first cycle, and the tx unit's ports
  after a tx reset only through the marker case.
- **An eng reset always costs a framing loss and a restart**, even with no
  slot on, and the checker places it 80 words after the write, inside a
  measured window of 70 to 130 words.
- **Four-state run scope.** The run with the link has one link phase and no
  link fault, stop, reset or later slot change. Until the link clock first
  runs, the flops behind the rx board reset are unknown in simulation, and in
  the run without a link they stay so, reaching no pin or register. The
  playback and capture RAMs read unknown in simulation until written, and the
  25,000-cycle monitor window was not run in Icarus. The link run takes 4.5 to
  5.5 minutes in Icarus, so both runs stay in the release set
  (`runs/four_state.rst`).
- **DSP and block RAM cells.** The instantiated MULT18X18D and DP16KD are
  checked only against the project's own models (`sim/mult18x18d.v`,
  `sim/dp16kd.v`) and the cells' declarations, and nextpnr does not time the
  multiply between the MULT18X18D input and output registers; its database
  gives 3.07 ns against the 10.85 ns eng cycle.
- **Netlist smoke test** runs three short scenarios (netlist_smoke,
  netlist_ramp, netlist_trip) and logs no monitor window.
- **rx counters** are reset by the board reset only; the host copies freeze
  across an rx reset, so the host sees the counts the interface gives.
- **Flip-flops left.** The final half-band's register delay line, 32-bit Gray
  counts where 6 bits would do, and the double registers between the slot
  FIFOs and the scheduler were not removed (`runs/flip_flops.rst`).
- **The floorplan has no planted fault**, because no CI check places the
  design.
- **Reset copies above 100 loads remain** where a unit takes one reset port
  for all its flops: the slot FIFO read side, the deframer, the slot FIFO
  write side and the link input, and the cfg units, each kept with its
  reason in `flow/fanout_keep.tsv`. No reset net carried overuse in the
  congestion of release 1.1's seed 2 (`runs/closure_1_2.rst`), so no reset
  port per part was added. At 7b281d5 the rx board-reset copy to the lane
  counts' and the deframer counters' LSR was the rx limit of seeds 2 and 3
  (6.24 and 6.70 ns of routing); at 820125f it limited no seed, and at
  5d4585f it limits seed 4's rx (128.34 MHz, 4.4% above the derived
  constraint, 7.11 ns of routing to the deframer's unarmed count).
- **Scheduler equivalence.** The restructured scheduler was compared port by
  port, cycle by cycle, with the scheduler of 1975e86 on every engine
  scenario by a harness that is not kept in the repository, because it needs
  a copy of the old RTL. The engine unit tests and every top-level scenario
  check it against the model.
- **Planted faults in the power lines.** Of M45 to M55, drawn in the power
  meter, the power registers and the trip hold, four are caught (M47, M51,
  M53, M55) and seven are listed as equivalent, because constant-plus-one on
  a width or part-select there widens a vector whose new bit is dropped or
  never read. The reasons come from the Verilog width rules and the unit
  runs; no miter was run (`runs/mutants.rst`). M56 to M61 sit in the lines
  that decide a trip (the window over the level, the count against
  OVERPOWER_COUNT, the gate's next value, the take at a window start, the
  request's cause and the trip flop in cfg) and are all caught, by the
  `power_trip` unit case and by `tb_cfg_power`. M61 changes every trip, not
  only a request that meets a clear, because no operator of the list changes
  that outcome alone. The six rows add about 2.5 minutes to `make mutants`,
  which took 17 min 19 s at 72fc8e0 and 23 min 37 s at 1723d6e under a
  heavier load of other work.
- **Two planted faults are caught only through unknown values.** M06 and M24
  are caught because the four-state simulator reads an unknown bit; in a
  two-state simulation or on the netlist they would probably change nothing.
- **Link-clock monitor window in CI.** CI shortens the monitor window to 250
  cfg cycles, and to 500 in ramp_restart, which takes SOFT_RESET.RX. With
  the testbench's clock periods and wander, a stop must then last 1.600 us
  or 2.856 us to be seen at every window alignment (`doc/specification.rst`,
  Resets). Every link stop of a CI scenario lasts at least its bound
  (ramp_restart's last 3.5 us). The least margin is 0.40 us, on the 2 us
  stops of ramp_arm, trim and trim_link_faults, which do not read what the
  monitor saw; the other scenarios check it during or after each stop. The
  bound assumes a synchronizer that takes an edge on one of two cfg edges,
  and each read shows one alignment, not the worst (`runs/link_stops.rst`).
- **Growth room left.** The combiner unit is at 109.01% of its release 1.0
  logic cells and 108.79% of its flip-flops, 24 cells and 48 flip-flops
  below the limit of a tenth, and the scheduler at 104.10% and 103.03%
  (`make ooc-growth` at 14d522a). The split of the
  growth between the accumulators, the ramp control and the trim lines is
  counted from the RTL, not read from the netlist.
- **Ramp and trim checks left.** The mute bound with TRIM at 31 is checked
  against the model's mute window only. The filter and EVM measurements run
  with RAMP off and both trims at zero. The netlist runs ramps at lengths 6
  and 4 only, with no bandwidth change, restart or mute. The model does not
  model the withdrawal of
  rx's armed copy while an eng or tx reset is held, which the control
  testbench checks alone. Bit 0 of the notice turn is always 0 at the top
  level, because the link's frame lengths give even commit turns only.
- **Router stop and reroute.** router2 is stopped 50 iterations past zero
  overuse, when its overuse rises (the least of the last 10 iterations
  above twice the run's least and above 100), or when no lower overuse has
  come for 100 iterations before zero, and the seed is placed and
  routed again without the timing-driven rip-up, which relies on the static
  placer giving the same placement for a seed (seen on one seed). The reroute
  was exercised on seed 4 of the floorplan trial and on seeds of the later
  trials, not in the release run, where no seed needed a stop. The stall
  stop has run only on its test cases, made from a stalled trial seed.
- **Fanout keep list by name.** `flow/fanout_keep.tsv` matches nets by the
  names that yosys gives them, and yosys renamed the half-band engine's
  write-data selects between two netlists, so a kept net can come back as
  unkept under a new name. The row for the ARM walk is kept under both of the
  names seen so far.
- **Notice margin.** The specification derives 120 tx cycles (60 indices)
  from the arrival of the commit notice at tx to the read of the first
  ramp-down index at R = 64 and P = 128, against the 64 indices (128 tx
  cycles) from rx's commit to that read. A notice later than its bound is not
  specified and not run; the ramp_notice scenario delays it by 120 rx cycles.
- **Alignment-buffer slot order.** The PFUMX form of the slot-order
  multiplexer is exercised in the netlist smoke test and the full-device
  runs only, and no planted fault sits in it.
- **Playback spans** are left out of the model comparison, with an allowance
  of 1 us at the playback end, because the specification bounds only the
  playback start.
- **Repeated code.** The control unit's training and power testbenches
  (`tb_cfg_training.v`, `tb_cfg_power.v`) repeat the SPI tasks and the
  unit's wiring of `tb_cfg_top.v`, the tx power testbenches
  (`power_tb.v`, `power_smoke_tb.v`) repeat parts of `tx_path_tb.v` and
  `playback_tb.v` and the top level's port list, the top-level testbench's
  sweep tasks repeat each other in places, and `rtl/cfg_lane_counter.v`
  repeats `rtl/cfg_counter.v` at other widths.
