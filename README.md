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
took before the read, or to zero before the first. Every CFR count snapshot
that reaches cfg must carry the number of a window that tx reported before
it. The power scenarios of the CI set are `power_*`, `overpower_*`,
`trip_record_*` and `snapshot_tx_reset`, tens of microseconds to 2.6 ms
each. `power_meter_k20`, whose window of 2^20 samples takes
8.6 ms of simulated time, runs in `make top-frame` beside the full-length
frame.

Full-size runs are outside CI. `make release` runs them all from committed
files, in seven chains side by side (about fifteen cores), and fails if any
step fails: synthesis
and place and route on seeds 1 to 4 with the summary of every seed
(`scripts/pnr_summary.py`), the crossing check on seed 1, each unit out of
context, the CFR unit's development cases at three parameter sets (`make
unit-cfr-development`, about 2.5 minutes), the filter, EVM and CFR measurements,
the full-length frame and the meter
at k = 20 in Verilator, coverage, the whole lane-training sweeps (`make
top-sweep`), the four-state run and the netlist smoke test, with `make
fanout` ahead of the seeds. The full-size top-level runs each build and run
in a folder of their own, `build/top-full`, `build/top-coverage`,
`build/top-sweep`, `build/top-netlist` and `build/top-four-state`, because a
top-level run locks its build folder. A seed whose router the flow stops (no
convergence 50 iterations past zero overuse, an overuse that keeps rising,
or one that has not fallen for 100 iterations before reaching zero) is
placed and routed again without the timing-driven rip-up. The control
unit's route out of context runs under a limit of one hour. The release
took 32 minutes for release 1.0, 104 for release 1.1, 72 for both runs of
release 1.2, 86 for release 1.3, 209 for the release 1.4 run at 22f718b and
88 at c458c9f, the first with the top-level runs side by side,
and writes `build/release/steps.txt`.
`make fanout` lists every non-clock net of the synthesized netlist above 100
loads, by clock domain, in `build/synth/fanout.txt`, and fails on any such net
that `flow/fanout_keep.tsv` does not keep with a reason.

## Status

main carries release 1.3 with the changes below, on the same pins, clocks
and PLL settings; release 1.4 is not closed yet. `make release` ran in a
clean clone of c458c9f with `HOME` unset (`runs/cfr_anchor_copies.rst`):
the requirements' release rule is met with seeds 1, 3 and 4, the release
1.3 rule is missed on seed 1's tx margin (128.90 MHz, 4.85% above the
derived constraint where 5% is asked) and on seed 2, which misses tx, and
every unit out of context meets its target. Against that run at 4a0c19a,
seed 1's eng and the output path's cfg out of context are lower (Known
issues). Two steps failed on faults outside the image: `make fanout` on two
renamed nets, kept by rows of 1ee047a, and `make top-netlist`, whose
testbench did not build without the RTL hierarchy, mended at d376c57, where
`make top-netlist` passed in a clean clone. The runs at d1d6c71, 22f718b
and 4a0c19a are in `runs/transfer_copies.rst`, `runs/snapshot_tx_reset.rst`
and `runs/release_1_4.rst`.
`bash .ci/run` with no `HOME` set passed 9 of 9 targets in a clean clone of
d1d6c71 in 4,618 s beside a release run (make tb 2,962 s, make unit 2,482 s,
make mutants 4,305 s); in a clean clone of c458c9f it failed make fanout on
the two renamed nets; in a clean clone of d376c57 it passed 9 of 9 in
4,625 s, beside the end of the release run: make tb 2,919 s (54 passed, 2
listed misses), make unit 2,292 s, make mutants 4,622 s (43 caught, 18
equivalent).
No ECO, patch or metal-change script exists in the tree: every layout is
placed and routed anew from the synthesized netlist.

- Crest factor reduction: one CFR unit per antenna between the final
  half-band and the trim line, `D_cfr = 157`, so LATENCY reads `L0 = 476`;
  the registers 0x0A0 to 0x0B3 and EVENTS bit 11 (PULSE_REFUSED); the model
  (`model/cfr.py`, the host's pulse design in `model/cfr_pulse.py`) and
  `make measure-cfr` in the release set. The figures are in "Release 1.4 in
  progress" below, and the image does not yet meet the release 1.3 rule
  (`runs/cfr_timing.rst`).
- The trip record: TRIP_MEAN_A and TRIP_MEAN_B (0x095, 0x096) hold each
  antenna's mean over the protection window that tripped, from the trip
  through the clear and the rx, eng and tx resets until the next trip or the
  board reset.
- The anchor loads the trims of the word of its own cycle, as the slots do
  (tx unit case anchor_trim_at, which failed on the RTL of 72fc8e0).
- The trip bound table in the RTL's cycles: the first zero reaches the pins
  13 tx cycles after the last sample of the tripping window, against the
  bound of 16, and the top-level check holds every trip to that cycle.
- Planted faults M56 to M61 in the lines that decide a trip, M62 to M65 in
  the CFR unit, and the netlist scenario netlist_trip.
- A heartbeat loss asks rx for a resync like every other mute cause, so a
  link clock stop that the link-clock monitor does not see ends in a restart
  with no host access, where both antennas stayed muted until a
  SOFT_RESET.RX. The model takes such a stop as a stop and no longer as an rx
  reset. Cases: link_short_stops (stops of 12 to 64 tx cycles) and the tx
  unit case heartbeat, both failing on the RTL of 25b847f.
- A settings write of the power unit is taken at the first window start after
  it lands, also when cfg's repeat of the set lands in the deciding cycle,
  where the take had waited a whole protection window. Cases: the tx unit case
  power_take_repeat, failing on the RTL of 25b847f, and cfr_power, no longer a
  listed miss.
- tx holds the committed CFR set from the release of a tx reset, so
  CFR_PAGE_BUSY names the committed pages through the reset and a write into
  a page that no set names is taken. Cases: cfr_tx_release_pages and the CFR
  unit case reset_access, both failing on the RTL of 25b847f. The other
  fields of the tx set word (slots, trims, ramp length) are taken at the
  restart's anchor, and until it the output is muted and no register shows
  them.
- A listed miss of the top-level testbench waives only the failure lines that
  contain its text.
- A tx reset in the cycles after a meter snapshot's request no longer lets
  cfg load a torn snapshot. The power snapshot's sequence and take numbers
  and the held word of every `cdc_handshake` keep their values through a
  source reset, so a snapshot that cfg still loads is whole, and a
  simulation check stops a run in which a word changes while its
  destination may load it. Cases: snapshot_tx_reset (CI set, eleven tx
  resets placed from t + 17 to t + 30 after a window's last tap sample),
  which fails on the RTL of 821419c, and cfr_reset_access, no longer a
  listed miss (`runs/snapshot_tx_reset.rst`).
- Timing work on the CFR image (`runs/cfr_timing.rst`): floorplan with engine
  group 0's square whole and the CFR generators moved out of the groups'
  squares, the power meter's peak compare on a copy of p, the slot
  configuration's input stage on anchor copies of its own, the CFR threshold
  compare a stage later, the slot FIFO full flag compared in Gray code, and
  the CFR count events registered before the counts. Since then
  (`runs/transfer_copies.rst`, `runs/cfr_anchor_copies.rst`): the tx and eng
  slot-set words load from 106 and 32 strobe copies, each antenna's trip
  mean selects on its own copy of q, each CFR unit takes the anchor
  decision into flops of its own, and each CFR generator's free flag is a
  register.

The table below gives the figures of release 1.3 unless another run is
named; with CFR in the path, LATENCY reads 476 and every earlier CI scenario
runs at latency 476 or 477 with CFR off.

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
| Planted faults caught, one in constraints or flow settings at the least | 43 of 43 rows caught, 18 listed as equivalent, rows in the scheduler, engines, alignment buffer, deframer, arming, NCO, delay trim line, ramp control, lane checkers, bit alignment, power meter, power registers, trip hold, trip decision, CFR unit, pin and clock constraints; 33 of 33 at 5d4585f, before M56 to M65 | `make mutants` in `bash .ci/run` at 3ea1487 (1,614 s), `bash .ci/run` at 5d4585f, `runs/mutants.rst`, `runs/eng_timing.rst` | met |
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

### Release 1.4 in progress

| Target | Figure | Run | State |
|---|---|---|---|
| PAPR at 10^-4 at most 8.0 dB per antenna with CFR on | 7.73 to 7.77 dB on every plan of the EVM measurement and a sparse plan of 5 MHz carriers, at 13 and 12.6 dB, seeds 1 and 2, 6,144,000 samples per antenna; 9.64 to 9.75 dB with CFR off | `make measure-cfr` at 3ef2e87 (2 min 35 s), `runs/cfr_choice.rst` | met on the model |
| EVM at most 4% per carrier with CFR on | 2.15 to 3.65% (the sparse 5 MHz plan is the worst); with CFR off below 0.171% | `make measure-cfr` at 3ef2e87 | met on the model |
| CFR's contribution out of band at most -65 dBc | -85.39 dBc at worst, in each carrier's first empty adjacent channel | `make measure-cfr` at 3ef2e87 | met on the model |
| Peaks dropped | 0.51% at worst (sparse plan), N = 5 | `make measure-cfr` at 3ef2e87 | measured |
| CFR unit bit-exact to the model | 9 of 9 cases written from the specification; the development cases 9 of 9 at three parameter sets and the peaky and anchor cases on the unit's synthesized netlist | `make unit-cfr` at b3ab678, `make unit-cfr-development` in `make release` at c458c9f, `make -C tests/unit/cfr netlist` at a46627e | met for the cases run |
| RTL with CFR bit-exact to the model | cfr_steady (six carriers, pulses written over SPI, CFR enabled by a commit), cfr_page_refusal, cfr_threshold_low, cfr_board_reset_access, cfr_power, cfr_tx_release_pages and cfr_plan_changes (stop, start, retune and bandwidth change with their page-only commits and ramps) in CI; cfr_link_loss and cfr_trip_anchor listed misses on counts with the output bit-exact; full_frame_cfr (bit-exact with whole pulses, latency 477), power_meter_k20 and cfr_reset_access in `make top-frame`, with cfr_resets a listed miss; netlist_cfr and netlist_trip on the netlist | `make tb` at b3ab678 (54 passed, 2 listed misses), `make top-frame` in `make release` at c458c9f, `make top-netlist` at d376c57 | met for the cases run |
| Latency fixed with CFR, 319 + D_cfr | 476 or 477 at every acquisition of every CI scenario, the short link stops included, LATENCY 476 | `make tb` at 934543a | met |
| Resources against the plan (at most 138 MULT18X18D, about 156 DP16KD, about 50,000 logic cells) | 136 MULT18X18D, 156 DP16KD, 53,686 packed logic cells (64%), 23,027 LUT4, 11,898 CCU2C, 50,059 flip-flops | `make release` at c458c9f | multipliers and block RAMs met, logic about 3,700 cells over |
| Units out of context a third above their clocks | link rx 204.79, eng 197.67; engine group eng 177.40 and 178.76; control unit cfg 57.57, rx 188.43, eng 194.44, tx 210.57 (52.61, 182.62, 177.02 and 172.44 at 4a0c19a); output path tx 168.95 (146.16 at 4a0c19a) and cfg 117.54 MHz (138.12), against 164.02 for tx | `make release` at c458c9f, `runs/transfer_copies.rst`, `runs/cfr_anchor_copies.rst` | met |
| Release rule of the requirements with CFR | seeds 1, 3 and 4 meet every clock with no hold violation, seed 2 misses tx (122.53 MHz); seed 1 eng 119.76, rx 150.81, tx 128.90, cfg 55.59 MHz (122.96, 149.16, 127.24 and 54.95 at 4a0c19a) | `make release` at c458c9f, `runs/cfr_anchor_copies.rst` | met |
| Release 1.3 rule with CFR | every seed routed with no stop or reroute, but seed 2 misses tx and seed 1's tx has 4.85% (128.90 MHz against 129.09 for 5%); at d1d6c71 every seed met with seed 1's tx at 3.35%, at 22f718b seed 3 needed the reroute and seed 1's tx had 4.0%, at 4a0c19a seed 2 needed the reroute and seed 1's tx had 3.5% | `make release` at c458c9f, d1d6c71, 22f718b and 4a0c19a | not met |
| Pins, clocks and PLL | unchanged from release 1.3 (`git diff 5d4585f d376c57` of `constraints/`, the clock generator and `doc/pinout.rst` is empty) | `runs/cfr_anchor_copies.rst` | met |
| Every clock crossing bounded in the routed delays | 2,895 endpoints, 98 dual-clock RAMs, 0 unclassified, 0 faults, least margin 0.922 ns on the tx edge-clock stop | `make crossings` on seed 1 in `make release` at c458c9f | met |
| Netlist, four-state run, bitstream | netlist_cfr, netlist_ramp, netlist_smoke and netlist_trip pass (the release's netlist step failed to build its testbench at c458c9f and passed at d376c57); the four-state runs pass; ecppack packs seeds 1, 3 and 4 (1,578,671 bytes for seed 1) | `make release` at c458c9f, `make top-netlist` at d376c57 | met |
| Testbench line coverage of the RTL with CFR, 90% | 97.6% of 3,276 lines; cdc_handshake.v 61 of 61, tx_power.v 197 of 201, tx_cfr.v 95 of 95, tx_cfr_generator.v 47 of 47 | `make top-coverage` in `make release` at c458c9f (4,950 s) | met |
| A snapshot that cfg loads across a tx reset is whole | snapshot_tx_reset: eleven tx resets from t + 17.21 to t + 30.21 after a meter window's last tap sample, seven in the two cycles after the request, each followed by reads of CFR_SEQUENCE and of POWER_SEQUENCE to POWER_TAKEN, every read the snapshot of window n - 1 or n whole; fails on the RTL of 821419c (POWER_SEQUENCE 0 with the readings of the window, CFR_SEQUENCE 0); cfr_reset_access passes | `python3 tests/top/run_top.py --only snapshot_tx_reset` at 6bc4a3d and 821419c, window 250 and the default, `make top-frame` in `make release` at 22f718b | met for the cases run |
| Short link clock stops | stops of 12 to 64 tx cycles in traffic, each that mutes restarting at L0 or L0 + 1 bit-exact with one mute and one framing loss, LINK_CLOCK_LOST clear | `make tb` at 934543a (link_short_stops), `runs/heartbeat_stops.rst` | met for the cases run |
| Trip record | a trip by a gain commit and a trip by playback, each record read after the trip equal to the tapped window's mean and to the model; kept through the clear and a tx reset, replaced by the next trip, zero after the board reset; read in the first cfg cycle after each reset | `make tb` in `bash .ci/run` at 3ea1487 (trip_record_carriers, trip_record_resets), `make unit-cfg` (tb_cfg_power) | met for the cases run |

The listed misses of `make tb` and `make top-frame` are scenarios whose file
names the miss with its reason and a failure text. A listed miss waives only
the failure lines that contain its text, and a listed scenario that passes,
whose failures no longer contain the text, or that has any other failure line
fails the run. This was seen to fail once on each bad input (a wrong failure
text and a passing scenario listed) at 3ea1487, and on an extra failure line
(`listed_miss_extra_failure` of `make -C tests/top negative`) at a574fc1.

## Known issues

- **Release 1.4 timing not closed.** The image with CFR misses the release
  1.3 rule. In `make release` at c458c9f seed 1's tx has 4.85% (128.90 MHz
  against 129.09), limited by antenna 0's trip mean select (its copy of q
  into the 32 mean bits, 3.13 ns of routing), and seed 2 misses tx
  (122.53 MHz) on the same select of antenna 1; the CFR anchor decision's
  net into tx_control's anchor copies limits seeds 3 and 4. Against the
  release 1.4 run at 4a0c19a, seed 1's tx (127.24), rx (149.16) and cfg
  (54.95 MHz), the output path's tx out of context (146.16, below its target
  then) and every figure of the control unit out of context are higher,
  and two are lower, each far above its target and with no change made for
  it: seed 1's eng, 119.76 MHz against 122.96 (30% above its constraint,
  limited by the scheduler's read reset into a slot FIFO's head), and the
  output path's cfg out of context, 117.54 MHz against 138.12 (target 34,
  the host read of a capture RAM). The packed image has 22 logic cells more
  (53,686). The per-antenna copy of q did not keep the mean select off the
  limit (`runs/cfr_anchor_copies.rst`, `runs/transfer_copies.rst`).
  The run took 88 minutes and 13 of its 16 steps passed; top-coverage
  measured 97.6% of 3,276 RTL lines and top-sweep passed its five
  scenarios.
- **CFR logic above the plan.** Each unit takes about 3,300 logic cells
  against about 2,500 (the CORDIC about 530 CCU2C, the generator adders 255,
  the sum tree 185), and the image 53,561 packed cells against about
  50,000. An error formed only for peaks in a CORDIC shared over W + 1
  cycles would save about 350 CCU2C per antenna; it is not built.
- **CFR scenarios listed as misses.** cfr_link_loss and cfr_resets: the
  model's CFR stops at the mute plus about 134 samples, where the RTL counts
  peaks and drops in the final half-band's old content up to the anchor, so
  the counts differ by 2 to 19 while the output is bit-exact. cfr_trip_anchor:
  the model's CFR runs through a trip up to the anchor, where the RTL's
  input stops with the link reads at the trip's mute (PEAKS_A 103 against
  228). After a tx reset the RTL, whose release loads the committed CFR set
  and acts as an anchor, counts peaks in the final half-band's old content
  that enters after the release plus TAIL, which the model's CFR input lacks
  (cfr_resets in `make top-frame` at 4a0c19a: CFR_PEAKS_A 14 against 9). This
  cause is found by reasoning and not confirmed by a probe. The text of these
  misses ("CFR count read") would also waive a count read that did not
  happen or a sequence number that the model lacks.
- **A peak just before an anchor at top level.** A trip's mute stops the
  link reads, so CFR's input is zero for about 7,500 cycles before the
  restart's anchor, and no top-level scenario places a peak in the last
  cycles before an anchor; cfr_link_loss has generators allocated 216 and 239
  cycles before the anchor still playing when it comes, with the output
  bit-exact. The unit case anchor_peaks is the only test of that edge.
- **CFR anchor net.** CFR takes the anchor a cycle ahead of the anchor's
  copies, so both units get `anchor_next` of tx_control, one LUT behind
  three flops, and it crosses the output path. Each unit loads it into
  flops of its own and forms age, hold, its output and the generators' play
  flags behind them; `allow` is still loaded through one LUT from the
  decision itself. The equality of the formed values with the registers of
  before rests on their equations and on the unit and top-level cases; no
  formal comparison was run. On seeds 3 and 4 of b3ab678 the decision's net
  into tx_control's anchor copies still limits tx, with 6.07 and 6.09 ns of
  routing (`runs/cfr_anchor_copies.rst`).
- **CFR cases not run in full.** The CI scenarios write only 4 to 32 words
  of each pulse, because a whole pulse takes 2.7 ms over SPI, and rely on
  the simulated block RAM and the model's pages starting at zero;
  full_frame_cfr writes whole pulses. The tx unit cases drive no CFR set, so
  the anchor's load of the committed CFR set of its own cycle is checked only
  at top level. The measurement has one take and one anchor and plans of
  equal power density per carrier; takes, page changes and anchors in
  traffic are checked by the model tests and the scenarios. A pulse write
  between 480 and 820 words after a commit is one that the model cannot
  place, so it stops there, and no scenario writes in that range.
- **CI time.** `make tb` and `make mutants` are each more than 25 minutes in
  their lanes, so `bash .ci/run` takes more than the twenty minutes it aims
  at (9 of 9 targets passed in about 30 minutes at 3ea1487, in 3,412 s at
  ddb809d, in 4,618 s at d1d6c71 and in 4,625 s at d376c57, each beside a
  release run, the longest lane make mutants with 3,409, 4,305 and 4,622 s); cfr_resets and cfr_reset_access run in `make top-frame` for that reason. cfr_plan_changes fails there (`make top-frame` at 46f6430: its polls of the page levels find no match and its pulse writes are refused), because the full set runs the link-clock monitor at its own window, which moves the restarts that its SPI schedule assumes; it passes in CI, where it runs.
- **I/O cell latency.** L0 = 476, the mute bound and the trip bound at the
  DAC pins are counted through the project's own IDDRX2F and ODDRX2F
  simulation models (`sim/ecp5_models.v`), whose latency is not taken from a
  document of the cells. Any difference on the device is a fixed offset of
  the absolute L0 at the pins, the same on both antennas and after every
  reset, which the baseband's timing advance must take from a bring-up
  measurement (specification, Latency).
- **Settings writes around a tx reset.** A tx reset holds the settings
  transfer in flight, so a set whose register changes before tx leaves reset,
  or just after, waits for one more transfer. power_reset_access showed it at
  first: writes in the first cfg cycle after a SOFT_RESET.TX were taken
  0.930 us after the edge at q = 5, beyond the first bound of 0.57 us plus
  one window. The specification now derives the case (Determinism: 0.89 us
  plus one window from the later of the edge and the release), and the check
  follows it. A write whose bound a tx reset interrupts after the register
  changes is not held to a bound.
- **Readings after a trip on carriers.** The trip mutes the link path ahead
  of the tap, so the meter reads zero from the mute on, and at k = 8 the next
  window replaces the tripping one 2.08 us later. The trip record (TRIP_MEAN_A
  and B) keeps each antenna's mean over the protection window that tripped
  for the host. A playback that trips is still measured behind the gate.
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
  mute; ref_loss does not compare counters. A clock stop of 10 to 19 cycles may or may not time out the heartbeat, so
  the model takes the outcome from its caller, which the top-level checker
  reads from tx's mute in the RTL. A stop that times out counts one mute and
  one framing loss, like a longer one. The model drops framing for the resync
  at the first word after the stop, where the RTL does so 2 to 5 words later,
  so a frame start 64 to about 70 words after a stop could be anchored
  differently. The checker allows a later RTL anchor, and link_short_stops
  keeps its stops 156 words before a frame start.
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
  measured window of 70 to 130 words. The checker allows zeros from the
  write on, so it does not hold the output to the live samples that the
  interface gives up to the framing loss.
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
  (ramp_restart's last 3.5 us), except those of link_short_stops. Its stops
  of 12 to 64 tx cycles (at most 0.52 us) stay below the 0.584 us that no
  alignment of the window sees, and LINK_CLOCK_LOST reads clear after each.
  No scenario runs a stop between the two figures, which only some
  alignments see (`runs/heartbeat_stops.rst`). The least margin is 0.40 us, on the 2 us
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
  names seen so far. The slot store's two read selects are kept by a row
  that takes a net by its loads, which matched at 22f718b and d1d6c71, and
  by two rows under the names of c458c9f's netlist, where synthesis named
  the nets and their loads after unrelated cells; `make fanout` failed on
  them in the release run and in `bash .ci/run` at c458c9f.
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
- **Stale negative corruptions.** Three corruptions of `make -C tests/top
  negative` (training_crossing_late, power_trip_pins_late and
  power_trip_pins_early) find no line to corrupt in the logs of the present
  testbench, so those checks are not shown to fail. `make -C tests/top
  negative` on the logs of `bash .ci/run` at d376c57, with the finished
  sweep of the release at c458c9f and the netlist runs at d376c57, caught
  87 of the 91 corruptions, every one but those three and
  training_output_unexpected: its zero written
  as (5, 5) in training_stuck_lanes fails the run on the DAC pins against
  the gated tap, not on the line it names ("DAC output not zero"), so the
  check that a run with no acquisition keeps the DACs at zero is not shown
  to fail on it. The cause was not looked into.
- **Repeated code.** The control unit's training and power testbenches
  (`tb_cfg_training.v`, `tb_cfg_power.v`) repeat the SPI tasks and the
  unit's wiring of `tb_cfg_top.v`, the tx power testbenches
  (`power_tb.v`, `power_smoke_tb.v`) repeat parts of `tx_path_tb.v` and
  `playback_tb.v` and the top level's port list, the top-level testbench's
  sweep tasks repeat each other in places, and `rtl/cfg_lane_counter.v`
  repeats `rtl/cfg_counter.v` at other widths.
