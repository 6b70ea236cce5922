Snapshots across a tx reset
===========================

A tx reset that asserts in the cycle or two after a power snapshot's request
let cfg load that snapshot while tx was held. cfg's request synchronizer had
already seen the request, so the load followed the reset by two to four cfg
cycles, and by then the reset had cleared part of the word:

- the power snapshot sends its words straight from tx registers (``HOLD``
  0), and the tx reset cleared the sequence and take numbers while the
  readings kept their values, so cfg took POWER_SEQUENCE 0 and POWER_TAKEN
  0x00000000 beside the means and peaks of the window that ended;
- the CFR count snapshot holds its word in the handshake (``HOLD`` 1), and
  the tx reset cleared that held word, so cfg took every count and
  CFR_SEQUENCE as zero.

The specification (Meter) has such a snapshot dropped or delivered whole.
The rule we applied is that a word which the destination may still load does
not change until the load. In ``cdc_handshake`` the held word has no reset
and changes only when the next request rises, and in ``tx_power`` the
snapshot's sequence and take numbers load at a window end and keep their
values through a tx reset, as the readings do. The first window end after a
tx reset comes at least 2^8 tx cycles after its release, far beyond the four
cfg cycles in which cfg can still load.

Every ``cdc_handshake`` whose source domain is reset alone was looked at. The
two tx snapshots are the ones mended. ``applied_handshake`` in cfg_arming
(tx to cfg) carries a constant word, and a pulse delivered after a tx reset
marks an apply that happened before it. The handshakes sourced in cfg are
reset only with the board reset, which also resets their destinations.

A simulation check in ``cdc_handshake`` now stops a run in which the word
changes from the first destination edge that finds the request high until
its loads are done. A destination reset ends the watch, because it drops the
loads. The first form of the check captured the word at the source edge after
the request rose, which a faster destination can pass before its load, and
it stopped ``eng_transfer`` in cfr_reset_access at 1.8 us. The second form
did not yet end the watch at a destination reset, and stopped the settings
transfers of the meter and of playback at a board reset in
power_reset_access and trip_record_resets. The third form is the one in the
RTL.

Cases
-----

``snapshot_tx_reset`` (CI set) brings the link up with four slots at
FRAME_LENGTH 256, k = 12 and q = 8, CFR off and no trip. The testbench
predicts the window ends from tx's last report and releases a held
SOFT_RESET = 4 write one ns after the cfg edge that places the tx reset
inside an arc of tx cycles from the last tap sample ``t`` of a window. Eight
arcs lie within ``t + 20.4`` to ``t + 22.6`` and one each in ``t + 15`` to
``20``, ``22.6`` to ``30`` and ``30`` to ``45``. 0.6 us after each reset it
reads CFR_SEQUENCE, then POWER_SEQUENCE to POWER_TAKEN in one burst, and the
checker holds them to the snapshot of window ``n - 1`` or ``n`` whole.
Every CFR count snapshot that reaches cfg must also carry the number of a
window reported before it, which no check held before.

.. list-table:: ``python3 tests/top/run_top.py --only snapshot_tx_reset``, about 240 s each
   :header-rows: 1

   * - RTL
     - Window 250 (CI)
     - Default window
   * - 821419c
     - FAIL
     - FAIL
   * - 6bc4a3d
     - pass
     - pass

The resets land at ``t + 17.21``, 20.46, 20.71, 20.96, 20.96, 21.71, 21.79,
22.29, 22.46, 25.12 and 30.21 in every run, seven of them in the first or
second cycle after the request. On 821419c the power snapshot tore at
``t + 21.71`` to ``30.21`` and CFR_SEQUENCE read 0 at ``t + 22.29`` to
``30.21``::

   tx reset 6 at t + 22.46 after window 10: torn snapshot, POWER_SEQUENCE 0 with nonzero readings 0x9e1e8c, ...

At 6bc4a3d every read is whole. At ``t + 21.71`` and ``21.79`` the CFR
snapshot was dropped while the power snapshot arrived (POWER_SEQUENCE ``n``,
CFR_SEQUENCE ``n - 1``), which the specification allows.

``cfr_reset_access`` (``make top-frame``), listed as a miss for this defect,
passes at 6bc4a3d (206 s) and left the list. The new simulation check was
seen to stop it on two faulty copies (``--override``): the ``tx_power.v`` of
821419c stops in ``power_meter.snapshot_transfer``, and a held word with its
reset put back stops in ``cfr_counts_snapshot.snapshot_transfer``.

Release run
-----------

``make release`` in a clean clone of 22f718b with ``HOME`` unset, the RTL of
6bc4a3d with the fanout keep row below. A first start at 6bc4a3d was stopped
after its fanout step failed: the mended netlist renamed the slot store's two
cfg read selects (117 and 112 loads) after unrelated flops, driver and net
alike. At 22f718b a keep row takes such a net by its loads.

The run took 209 minutes, and 14 of its 16 steps passed; pnr-seeds and
ooc-cfg failed.

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Result
   * - fanout
     - passed in 423 s
   * - pnr-seeds
     - FAILED in 4,582 s (release 1.3 rule not met, below)
   * - crossings
     - passed in 76 s, 2,895 endpoints, 98 dual-clock RAMs, 0 unclassified,
       0 faults, least margin 0.922 ns (tx edge-clock stop)
   * - ooc-link, ooc-engine
     - passed in 62 and 422 s, rx 204.79 and eng 197.67, eng 177.40 and
       178.76 MHz, as at 4a0c19a
   * - ooc-tx
     - passed in 1,318 s, tx 172.06 and cfg 112.08 MHz
   * - ooc-cfg
     - FAILED in 487 s, tx 150.92 MHz against 164.02
   * - unit-cfr-development
     - passed in 261 s
   * - measure-filters, measure-evm, measure-cfr
     - passed in 21, 2,025 and 321 s, EVM 0.0715 to 0.1700%, CFR as at
       4a0c19a (PAPR 7.77 dB on, EVM 3.650%, -85.39 dBc, drops 0.506%)
   * - top-four-state
     - passed in 1,147 s
   * - top-frame
     - passed in 3,640 s, cfr_reset_access passing and cfr_resets a listed
       miss
   * - top-netlist
     - passed in 3,883 s: netlist_cfr, netlist_ramp, netlist_smoke and
       netlist_trip, LATENCY 476
   * - top-coverage
     - passed in 4,764 s, 97.5% of 3,260 RTL lines (cdc_handshake.v 61 of
       61, tx_power.v 195 of 199, tx_cfr_counts.v 22 of 22)
   * - top-sweep
     - passed in 4,136 s: training_sweep (3,086 s), training_eye_choice
       (3,258 s), training_reset_dwell, training_stuck_lanes and
       training_wrap

``scripts/pnr_summary.py 1 1 2 3 4`` (MHz, routed over constraint)::

   $glbnet$eng_clk        107.58/92.17    128.35/92.17    111.89/92.17         113.35/92.17
   $glbnet$rx_clk         169.72/122.94   141.76/122.94   148.17/122.94        164.72/122.94
   $glbnet$tx_clk         127.86/122.94   124.75/122.94    98.87/122.94 FAIL   128.29/122.94
   $glbnet$cfg_clk         49.00/25.00     57.72/25.00     62.87/25.00          53.93/25.00
   hold violations             0               0               0                    0
   run time (s)             2031            2088            4579                 1996
   seed 3: routed again without the timing-driven rip-up after router overuse stalled
     (least 9 at iteration 104, none lower in the 104 iterations to 208, 0 arcs failing timing)
   committed seed 1: meets every clock and hold; seeds meeting every clock and hold: 1, 2, 4 of 4
   committed seed 1 short of the 5% margin: $glbnet$tx_clk 127.86 MHz below 129.09
   release rule: NOT met

The requirements' own rule holds with seeds 1, 2 and 4. The release 1.3
rule does not: seed 3 needed the reroute and then missed tx, limited by the
trip record's window mean select of antenna A (8.82 ns of routing), and
seed 1's tx has 4.0% where 5% is asked. ecppack packed seeds 1, 2 and 4
(1,577,375 bytes for seed 1), and ``runs/pnr/placement.png`` pictures
seed 1 of this run (receiver orange, group 0 dark blue, group 1 light blue,
output path green, control pink). ``git diff 5d4585f 22f718b -- constraints/
rtl/clock_generator.v doc/pinout.rst`` is empty.

.. list-table:: Against the release 1.4 run at 4a0c19a (MHz)
   :header-rows: 1

   * - Figure
     - 4a0c19a
     - 22f718b
   * - seed 1 eng, rx, tx, cfg
     - 122.96, 149.16, 127.24, 54.95
     - 107.58, 169.72, 127.86, 49.00
   * - seed 2 eng, rx, tx, cfg
     - 128.98, 163.93, 88.79 (reroute), 51.03
     - 128.35, 141.76, 124.75, 57.72
   * - seed 3 eng, rx, tx, cfg
     - 122.06, 155.81, 128.44, 53.02
     - 111.89, 148.17, 98.87 (reroute), 62.87
   * - seed 4 eng, rx, tx, cfg
     - 122.23, 154.08, 123.62, 44.15
     - 113.35, 164.72, 128.29, 53.93
   * - output path out of context, tx and cfg
     - 146.16, 138.12
     - 172.06, 112.08
   * - control unit out of context, cfg, rx, eng, tx
     - 52.61, 182.62, 177.02, 172.44
     - 53.08, 194.21, 165.78, 150.92

Seed 1's tx is 127.86 MHz, 4.0% above its derived constraint, and is limited
by the playback address of antenna A into its sample RAM (7.25 ns of routing
over 20 columns). Its eng (107.58 MHz, limited by the scheduler's task
pointer with 7.39 ns of routing) and cfg (49.00 MHz, the slot store read
into the gain sum) are lower than at 4a0c19a and still 17% and 96% above
their constraints.

The control unit's tx out of context fails its target at 150.92 MHz. The
limit is a load strobe copy of the tx slot-set transfer into the held word's
flops across the unit (6.23 ns of routing from (35,14) to (75,6)). Out of
context those flops drive the unit's ports, which nextpnr places with no
floorplan, and the held words of the handshakes lost their reset, which
changes the packing of the unit; no change was made for it.

Synthesis gives 22,926 LUT4, 288 PFUMX, 11,907 CCU2C, 49,951 flip-flops,
156 DP16KD and 136 MULT18X18D, and nextpnr packs 53,613 logic cells (64%).

A trial with a CFR anchor decision of its own for each CFR unit (copies of
``marker_rose`` and ``tripped`` beside each unit, 22f718b plus that change,
not committed) routed seed 1 at tx 124.67 MHz and the output path out of
context at 167.08 MHz. It did not raise seed 1's tx, and it was left out.

CI and the new checks on the other sets
---------------------------------------

``bash .ci/run`` in a clean clone of ddb809d (the scenario and its checks)
with no ``HOME`` set passed 9 of 9 targets in 3,412 s beside the release
run: make tb 2,680 s (54 passed, cfr_link_loss and cfr_trip_anchor listed
misses, snapshot_tx_reset in 190 s), make mutants 3,409 s (43 caught, 18
equivalent), make unit 2,031 s. With the testbench and checkers of ddb809d,
cfr_reset_access passes and cfr_resets stays a listed miss on its count
lines alone in the full set, and ``make top-four-state`` passes in Icarus
(four_state, 246 s).

Not run or not checked
----------------------

- The release ran the testbench of 22f718b, so its top-frame, top-netlist,
  top-coverage and four-state steps did not carry snapshot_tx_reset or the
  CFR snapshot check. The netlist runs have no power probes, so neither
  check runs there.
- Only cfg edges can place the tx reset, so every run of the scenario hits
  the same eleven offsets; the offsets from ``t + 20.2`` to ``21.2`` are
  reached in the first window after a reset and the later ones take 7 to 10
  windows more.
- ``make -C tests/top negative`` caught the eleven new corruptions. Its
  training corruptions read the sweep logs of an earlier run that had not
  ended, and six of them failed there besides the three known stale ones;
  they were not run on a finished sweep.
- The anchor trial routed seed 1 and the output path out of context only.
- The figures that fell against 4a0c19a and the control unit's failed step
  got no timing change.
