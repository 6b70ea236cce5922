Timing closure with CFR
=======================

The image of 9a09d7b adds one CFR unit per antenna to the output path. These
runs measured it against the plan, closed the control unit's tx side out of
context, redid the floorplan by row capacity for the new multipliers and
block RAMs, placed and routed the image, located the router's congestion,
and moved the CFR generators out of the engine groups' squares. The release
1.3 rule is not met yet (Final run).

Resources
---------

``make synth`` and ``make pack`` at 9a09d7b. The RTL changes below move no
cell count beyond a few flip-flops.

.. list-table:: Synthesis and packing, whole image
   :header-rows: 1

   * - Figure
     - Release 1.3, 5d4585f
     - 9a09d7b
     - Plan
   * - LUT4, PFUMX, CCU2C
     - 19,777, 288, 9,529
     - 22,895, 288, 11,904
     -
   * - Flip-flops
     - 39,997
     - 49,747 (59%)
     -
   * - DP16KD
     - 144
     - 156 (75%)
     - about 156
   * - MULT18X18D
     - 102
     - 136 (87%)
     - at most 138
   * - Packed logic cells
     - 44,852 (53%)
     - 53,562 (64%)
     - about 50,000

The block RAMs and multipliers are those of the plan: 5 pulse RAMs and a
delay line, 2 squarers and 15 generator multipliers per antenna. The logic
is about 3,700 cells above the plan's figure. Out of context the output path
grows from 14,147 to 22,372 logic cells and from 15,951 to 24,596
flip-flops, where the plan allowed about 2,500 LUTs per antenna.

Control unit out of context
---------------------------

``make ooc-cfg`` at 9a09d7b gave cfg 53.57 MHz and tx 153.82 MHz, below the
164.02 MHz target::

   clk-to-q  0.40  0.40 Source tx_board_tree.leaf[0].copy_TRELLIS_FF_Q.Q
   routing  5.82  6.21 Net tx_board_reset (43,11) -> (76,8)
   setup  0.29  6.50 Source tx_next_ramp_TRELLIS_FF_Q_526.LSR

The tx copy of the slot-set word now has 2,435 flip-flops, 200 of them for
the CFR sets, and the tx board-reset copy reaches each through its LSR. In
the image this copy runs on a global network, but out of context it is a
fabric net. The word's reset is not needed: every reader is in tx, and the
reset sequencer holds tx in its own reset for LOCK_SETTLE and three start-up
steps after the PLL is seen locked, while the first send after a board reset
loads the word a few cfg cycles after cfg's reset ends. At 01471de the word
loads with no reset (``DATA_RESET`` of ``cdc_handshake``, kept at 1 for every
other transfer), and ``cfg_arming`` stops the simulation at any tx release
before the first load that follows a board reset.

The next run (01471de) gave tx 146.24 MHz on a load strobe copy::

   clk-to-q  0.40  0.40 Source arming.tx_transfer.handshake.copied_load.load_copy[16].strobe_TRELLIS_FF_Q.Q
   routing  6.44  6.84 Net arming.tx_transfer.handshake.copied_load.load[16] (25,18) -> (80,8)

Each of the 32 copies drove 77 clock enables, which the placer spread over
55 columns. At 0c35b1b the word loads from 48 copies of 51 bits under six
roots, still two cycles after the acknowledge, and the unit reaches tx
184.81 MHz. Its limit is again a strobe copy (5.02 ns of routing).

.. list-table:: Control unit out of context, seed 1 (MHz)
   :header-rows: 1

   * - Commit
     - cfg (34.00)
     - rx (164.02)
     - eng (123.00)
     - tx (164.02)
   * - 5d4585f, release 1.3
     - 59.13
     - 191.28
     - 196.19
     - 168.58
   * - 9a09d7b
     - 53.57
     - 228.68
     - 147.06
     - 153.82
   * - 01471de, word without reset
     - 57.52
     - 178.57
     - 127.28
     - 146.24
   * - 0c35b1b, 48 strobe copies
     - 57.50
     - 217.96
     - 156.81
     - 184.81

The rx and eng figures move by up to 20% between these runs, whose rx and
eng logic did not change, so they show the spread of one seed's placement
rather than an effect of the changes. The control unit has 5,694 logic cells and
12,594 flip-flops at 0c35b1b (5,681 and 12,576 at 9a09d7b).

``make unit-cfg`` passed every testbench at 01471de and again at 2ff9683, with
``tb_cfg_word_negative`` added at 7661e61: the tx transfer's send is held
off from the start, and the release check stops the run at 83.9 us, as it
must. The first form of the check fired in the testbench's first tx cycles,
before any reset had reached tx, so the check now acts only at the release
of a tx reset that it saw asserted.

Output path out of context
--------------------------

``make ooc-tx`` at 9a09d7b: cfg 127.83 MHz, tx 128.52 MHz on seed 1 and
cfg 135.03 MHz, tx 147.89 MHz on seed 2, against 164.02 MHz (181.29 MHz at
release 1.3). Both limits are long nets between cells that the placer
spread with no floorplan:

::

   seed 1  power meter protection end -> gate -> take -> meter end   4 LUTs, 1.12 ns logic, 6.67 ns routing
   seed 2  generator 1 playing -> allocation -> grant[3] -> generator 3 error CE   4 LUTs, 1.12 ns logic, 5.65 ns routing

A run of seed 1 with the image's output-path regions before placement did
not finish global placement: its multiplier and block-RAM overlap stayed at
20.6% and 9.0% for over 3,000 iterations, and it was stopped. The output
path does not yet meet its target out of context.

At 80bffcc (the CFR set enables of the second run) seed 1 gave cfg 126.94
MHz and tx 146.13 MHz, limited inside the CFR unit of antenna B, whose
squarer output reaches the threshold compare over the die::

   clk-to-q  0.40  0.40 Source cfr[1].unit.detector.power_TRELLIS_FF_Q_3.Q
   routing  3.22  3.62 Net cfr[1].unit.detector.power[2] (46,41) -> (102,39)
   ... compare carry chain, candidate
   2.22 ns logic, 4.62 ns routing

Floorplan
---------

``flow/floorplan.py`` at fa6d6cd holds each antenna's CFR generators in the
inner sites of R34 above their pulse RAMs in R46, each antenna's detector in
its part of R58 with its half-band and power multipliers, the slot gains
left of antenna A, and the engine groups in R10 with the outer ends of R34
(``doc/floorplan.rst``). Before placement it reported::

   group0_dsp 34/35, group0_ebr 35/36, group1_dsp 34/35, group1_ebr 35/36, receiver_ebr 8/12,
   slot_gain_dsp 8/12, antenna_a_dsp 15/16, antenna_b_dsp 15/16, cfr_a_dsp 15/18, cfr_b_dsp 15/16,
   cfr_a_ebr 5/6, cfr_b_ebr 5/14, output_ebr 68/72

Place and route
---------------

``make pnr-seeds`` ran twice. The first run used the netlist of 01471de (the
floorplan of fa6d6cd), the second the netlist of 80bffcc.

In the first run seed 1 routed and met every clock by a small margin. Its tx
limit was the CFR sets' load enable::

   clk-to-q  0.40  0.40 Source output_path.cfr[0].unit.anchor_TRELLIS_FF_DI.Q
   routing  2.75  3.14 Net output_path.cfr[0].unit.anchor_TRELLIS_FF_DI_Q[0] (93,73) -> (77,39)
   logic  0.18  3.32 ... slot_config ... LUT4_Z.F
   routing  4.80  8.12 Net ... slot_config ... Q[1] (77,39) -> (103,77)
   setup  0.00  8.12 Source output_path.slot_config.cfr_TRELLIS_FF_Q_56.CE

The output configuration's anchor copy and ``switch_now`` formed one enable
for the 100 bits of both antennas' CFR sets and the trims, 120 loads. At
80bffcc each antenna's half loads from its own kept copy of ``switch_now``,
in the same cycle, so the set reaches the units exactly as before. Seeds 2,
3 and 4 of that run were stopped by the router watch for rising overuse
(least 38, 235 and 25, with 211, 523 and 250 arcs failing timing) and were
being placed again for the reroute when we stopped the run to start the
second.

The second run's summary (``scripts/pnr_summary.py 1 1 2 3 4``)::

   seed 2: failed in routing after 2104 s: router overuse rising (least 155 at iteration 48, at least 327 in the 10 iterations to 74, 0 arcs failing timing)
   seed 2: routed again without the timing-driven rip-up after router overuse rising (least 55 at iteration 72, at least 131 in the 10 iterations to 108, 96 arcs failing timing)
   seed 3: failed in routing after 2345 s: router overuse rising (least 324 at iteration 32, at least 683 in the 10 iterations to 64, 0 arcs failing timing)
   seed 3: routed again without the timing-driven rip-up after router overuse rising (least 399 at iteration 36, at least 867 in the 10 iterations to 68, 305 arcs failing timing)
   committed seed 1: meets every clock and hold; seeds meeting every clock and hold: 1, 4 of 4
   committed seed 1 short of the 5% margin: $glbnet$rx_clk 125.61 MHz below 129.09; $glbnet$tx_clk 124.97 MHz below 129.09
   not routed to a timing report: seed 2, 3
   release rule: NOT met

Seeds 2 and 3 fail on congestion, not only on timing: without the rip-up
their overuse rose again with no arc failing timing.

.. list-table:: Routed Fmax (MHz)
   :header-rows: 1

   * - Clock (5% limit)
     - 5d4585f seed 1
     - 01471de seed 1
     - 80bffcc seed 1
     - 80bffcc seed 4
   * - eng (96.78)
     - 133.40
     - 110.72
     - 115.89
     - 121.54
   * - rx (129.09)
     - 143.10
     - 124.49
     - 125.61
     - 137.29
   * - tx (129.09)
     - 134.55
     - 123.12
     - 124.97
     - 124.27
   * - cfg (26.25)
     - 48.49
     - 55.73
     - 55.60
     - 45.80
   * - hold violations
     - 0
     - 0
     - 0
     - 0
   * - flow time, router2 iterations
     - 966 s, 95
     - 1,148 s, 58
     - 906 s, 85
     - 1,089 s, 120

The limiting paths of 80bffcc:

::

   seed 1 tx   power meter antenna 1: power -> peak compare (carry chain) -> peak CE   1.59 ns logic, 6.41 ns routing, (86,62) -> (50,75)
   seed 4 tx   slot 2 anchor copy -> slot configuration input stage   0.57 ns logic, 7.47 ns routing, (43,43) -> (101,37)
   seed 1 rx   slot[0] full flag comparison -> full flag   1.48 ns logic, 6.49 ns routing
   seed 4 rx   slot[2] full flag comparison -> full flag   1.65 ns logic, 5.63 ns routing
   seed 1 eng  group 1 scheduler read reset -> slot[4] FIFO next entry CE   1.48 ns logic, 7.15 ns routing
   seed 4 eng  group 1 scheduler read reset -> slot[5] FIFO next entry CE   1.48 ns logic, 6.75 ns routing

Each limit is one of release 1.3's paths, now with longer routing. The
first run's seed 1 rx limit was the rx board-reset copy of the deframer to
the unarmed-commit counter at (121,11), beside cfg's counter, 7.35 ns of
routing, which release 1.3 met on seed 4. The placement picture of seed 1
shows group 0 reaching down to row 70 at the left, the receiver pressed
into the left edge, and output-path cells in the top right corner above
group 1: the CFR generators in R34 take the middle of the groups' squares,
and the groups spread around them.

We then placed and routed seed 1 once more by hand, with the nextpnr
command of ``flow/pnr.sh`` and a trial floorplan that keeps group 0's square
whole (R10 and R34 up to column 36): antenna A's generators in R58 left of
column 40 over its pulse RAMs in R70, slot gains 0 to 3 in R34 beside group
0's alignment buffer and 4 to 7 in R58 at columns 40 to 45. It routed in 113
iterations with eng 114.88, rx 140.11, tx 122.07 and cfg 51.96 MHz and no
hold violation, so tx missed its constraint by 0.7%. The rx limit moved off
the slot FIFOs, and the tx limit became combiner A's adder tree, whose sum
reached its register over 29 columns (1.94 ns logic, 6.25 ns routing). The
trial is not committed, and one seed does not show whether it routes more
seeds.

Where the router congests
-------------------------

``flow/pnr.sh`` now writes router2's heatmaps at every iteration (the net
bindings on overused wires by tile and by net) and, from
``flow/pre_route.py``, every cell's location and every net's end points
before routing, and ``scripts/congestion.py`` sums them over blocks of 8 by
8 tiles. A wire shared by two nets counts twice in these sums and once in the
log's overuse.

We placed and routed seeds 2 and 3 on the netlist of ff8d358 (``make
synth``) with the floorplan of 80bffcc and this flow. Seed 2 did not
converge: its overuse was 149 at iteration 30, least 66 at iteration 91 and
135 at iteration 122, when we stopped it. Seed 3 routed in 140 iterations
(1,547 s) with eng 108.52, rx 124.83, tx 126.69 and cfg 51.10 MHz and no
hold violation. ``scripts/congestion.py build/trial/base/seed2``::

   iteration 122: 270 net bindings on overused wires, in 99 tiles
     X 48-55, Y 72-79: 80 (30%); control 353, output_path.sample_rams 142, output_path.power_meter 89, output_path.slot_config 40
     X 48-55, Y 80-87: 70 (26%); output_path.power_meter 351, control 294, output_path.sample_rams 12
     X 48-55, Y 64-71: 40 (15%); control 485, output_path.slot_config 109, output_path.cfr[0] 53, output_path.power_meter 23
   overused wires by the unit of the net: control 144, output_path.power_meter 44, output_path.sample_rams 14, ...

Of the 270 bindings, 260 lie in X 40-63, Y 64-87, where the control unit
meets the power meters, the sample RAMs and the slot configuration, and 144
belong to control-unit nets. Seed 3 at iteration 30 (332 bindings) had the
same spot (X 40-55, Y 72-79, 74) and a second one where antenna B's
generators sit among group 1 in R34 (X 80-95, Y 32-39, 80).

Group 0's square whole
----------------------

Two floorplans on the same netlist keep group 0's square whole (R10 and R34
up to column 36) and move antenna A's generators to R58 left of column 40,
above their pulse RAMs in R70:

- A, the hand trial of seed 1 above: slot gains 0 to 3 in R34 at columns
  37 to 45 and 4 to 7 in R58 at columns 40 to 45.
- B: the eight slot gains together in R34 at columns 40 to 54, so that each
  combiner's adder tree takes its slots from one place.

.. list-table:: Seeds 2 and 3 on the netlist of ff8d358 (build/trial, ``flow/pnr.sh`` with each floorplan)
   :header-rows: 1

   * - Floorplan
     - Seed 2
     - Seed 3
   * - 80bffcc
     - overuse 149 at iteration 30, 135 at 122, stopped
     - overuse 166 at iteration 30, routed in 140 iterations
   * - A
     - overuse 274 at iteration 30, 150 at 84, stopped
     - stopped in placement to free a core
   * - B
     - overuse 78 at iteration 30, routed in 94 iterations (1,517 s)
     - overuse 89 at iteration 30, routed in 72 iterations (1,488 s)

With B both seeds met every clock with no hold violation: eng 118.84 and
119.96, rx 130.31 and 123.49, tx 123.72 and 124.60, cfg 54.00 and 53.59 MHz.
Floorplan B is committed at e844efe. Its limits were CFR B's allocation on
seed 2 (the offered peak through the grant to generator 3's ``playing``
enable, 1.12 ns logic and 6.97 ns routing), the power meter's peak compare
on seed 3 (6.04 ns routing) and, for rx, the 10-LUT full flag of slot FIFO 7
on seed 2 (2.02 ns logic, 5.66 ns routing) and the rx board-reset copy of the
deframer to the unarmed-commit counter on seed 3 (7.42 ns routing from
(9,57) to (68,92)).

Third run
---------

At 94af6b1 the power meter compares a copy of ``p`` for its peak, the slot
configuration's input stage takes 16 anchor copies of its own, and the CFR
detector's threshold compare takes ``p`` from a copy a stage later with a
candidate chain a stage shorter. No port latency moves: the peak reaches
the snapshot one cycle later, long before it leaves in t + 20, and the peak
flag leaves the detector in its own cycle. ``make pnr-seeds`` with floorplan
B: seeds 1 to 3 routed with no stop and met every clock with no hold
violation. Seed 4's router was stopped for rising overuse (least 169 at
iteration 37, at least 375 in the 10 iterations to 68, 268 arcs failing
timing), and we stopped its reroute. Its congestion (482 bindings at
iteration 30) lay where antenna B's generators sit among group 1::

   iteration 68: 2106 net bindings on overused wires, in 577 tiles
     X 80-87, Y 32-39: 266 (13%); output_path.cfr[1] 412, group1 191, output_path 39
     X 80-87, Y 24-31: 244 (12%); group1 502, output_path.cfr[1] 8
     X 88-95, Y 32-39: 226 (11%); output_path.cfr[1] 642, group1 20
     X 88-95, Y 24-31: 223 (11%); group1 472, output_path.cfr[1] 208

The limiting paths:

::

   seed 1 tx   CFR A detector: threshold copy of p -> threshold compare (carry chain) -> candidate   1.65 ns logic, 6.14 ns routing
   seed 2 tx   cfr_anchor (tx control) -> CFR B output y_i   0.94 ns logic, 6.95 ns routing, (36,62) -> (98,67)
   seed 3 tx   slot 3 sample valid -> switch_next -> cfr_load[0].switch   1.29 ns logic, 6.73 ns routing
   seed 2 rx   rx board-reset copy of the deframer -> unarmed-commit counter   6.88 ns routing, (12,57) -> (84,90)
   seed 2 eng  eng reset copy of the slot FIFOs -> write pointer synchronizer   8.01 ns routing, (69,57) -> (11,44)
   seed 3 eng  group 1 half-band buffer write data   0.94 ns logic, 8.76 ns routing
   cfg         arming walk -> slot store read -> gain sum -> ramp RAM write data, 14 to 16 ns routing

Antenna B's generators at the right end of R34
----------------------------------------------

f737b0a moves antenna B's generators to the right end of R34 (columns 87
to 125), above their pulse RAMs in R46 and the antenna's detector in R58,
and gives group 1 R34 at columns 58 to 83, so that no generator sits inside
a group's square. Its RTL compares the slot FIFO pointers in Gray code (the
full flag's ten-LUT chain), gives each CFR grant a copy of the offer's peak
stage, and gives the deframer's six event counters, which cfg reads, a copy
of the rx board-reset tree of their own. We placed and routed all four
seeds with it (build/trial, ``flow/pnr.sh`` on the netlist of ``make synth``
at f737b0a)::

   seed 1: flow returned 1 after 1421 s
   committed seed 1: FAILS; seeds meeting every clock and hold: 2, 3, 4 of 4
   committed seed 1 short of the 5% margin: $glbnet$tx_clk 122.37 MHz below 129.09

Every seed routed with no stop, in 99 to 162 router iterations, the first
time that all four seeds of the CFR image route. Seed 1 misses tx by 0.5%:

::

   seed 1 tx   CFR B generator 3 playing -> allocation -> peak_cancelled at (40,72), beside the CFR counts   1.29 ns logic, 6.88 ns routing
   seed 2 tx   CFR B generator 1 playing -> allocation -> the same event flop at (35,69)   1.12 ns logic, 6.80 ns routing
   seed 3 tx   CFR B detector: threshold copy of p -> threshold compare -> candidate   1.48 ns logic, 6.47 ns routing
   seed 4 tx   tx control marker acknowledge -> cfr_anchor (anchor_next) -> anchor copy 3 at (104,77)   0.57 ns logic, 7.49 ns routing
   seed 3 eng  group 1 scheduler chain distance   0.94 ns logic, 7.14 ns routing
   seed 4 rx   slot FIFO 0 write step -> write_next_gray   1.96 ns logic, 3.99 ns routing

The event flops of the allocation feed only the CFR counts, which sit with
the power meter at the bottom of the die, and the placer put them there.

Final run
---------

At bf72bc5 the CFR counts take both units' event pulses and the meter's
report through one register each, so every snapshot holds the same events
and the allocation's event flops can stay beside the generators. ``make
pnr-seeds`` at bf72bc5, then ``scripts/pnr_summary.py 1 1 2 3 4``::

   hold violations                        0                   0                   0                   0
   run time (s)                        1575                1696                1515                1634
   committed seed 1: meets every clock and hold; seeds meeting every clock and hold: 1, 2, 3, 4 of 4
   committed seed 1 short of the 5% margin: $glbnet$tx_clk 127.68 MHz below 129.09
   release rule: NOT met

Every seed routed with no stop, in 91 to 122 router iterations, and met
every clock with no hold violation. The committed seed lacks the 5% only on
tx, by 1.1%. Three of the four tx limits are ``anchor_next`` (the net
``cfr_anchor``), which crosses the die from the tx control to the anchor
copies and both CFR units:

::

   seed 1 tx   tx control -> cfr_anchor -> slot 2 input-stage anchor copy at (74,38)   0.57 ns logic, 7.26 ns routing
   seed 2 tx   tx control -> cfr_anchor -> slot 5 anchor copy at (83,85)   0.57 ns logic, 7.32 ns routing
   seed 3 tx   tx control -> cfr_anchor -> CFR B generator 0 step   0.75 ns logic, 7.36 ns routing
   seed 4 tx   ramp control notice acknowledge -> match -> slot 7 ramp enable   0.57 ns logic, 7.50 ns routing
   seed 1 eng  group 1 result column -> marker write -> scheduler marker line   1.29 ns logic, 7.06 ns routing
   seed 2 eng  group 1 channel filter sum -> result data   2.57 ns logic, 5.99 ns routing

.. list-table:: Routed Fmax (MHz), each seed meeting every clock with no hold violation unless marked
   :header-rows: 1

   * - Clock (5% limit)
     - 80bffcc seed 1, 4
     - 94af6b1 seed 1, 2, 3 (4 not routed)
     - f737b0a seed 1, 2, 3, 4 (build/trial)
     - bf72bc5 seed 1, 2, 3, 4
   * - eng (96.78)
     - 115.89, 121.54
     - 116.16, 115.06, 103.16
     - 124.35, 119.10, 123.87, 124.66
     - 119.73, 116.88, 126.52, 116.12
   * - rx (129.09)
     - 125.61, 137.29
     - 145.58, 132.28, 138.14
     - 149.93, 146.52, 150.04, 168.04
     - 146.65, 145.43, 146.11, 150.69
   * - tx (129.09)
     - 124.97, 124.27
     - 128.24, 126.89, 124.61
     - 122.37 (fails), 126.36, 125.83, 123.99
     - 127.68, 126.71, 123.29, 123.90
   * - cfg (26.25)
     - 55.60, 45.80
     - 51.39, 52.33, 56.09
     - 52.30, 54.24, 55.06, 50.58
     - 55.58, 39.98, 57.64, 56.90
   * - seeds routed with no stop
     - 2 of 4
     - 3 of 4
     - 4 of 4
     - 4 of 4

Against 80bffcc seed 1, tx gains 2.71 MHz and rx 21.04, eng gains 3.84, and
cfg is 0.02 MHz lower (55.58 against 55.60). Seed 2's cfg fell to 39.98 MHz
on the same arming path through the slot store, still 52% above its
constraint. The next tx step is a registered ``anchor_next``: the copies
already take it a cycle ahead of the anchor, so the decision must move a
cycle earlier, which touches the tx control's anchor logic and was not
tried.

Not run or not checked
----------------------

- The release 1.3 rule is not met at the last commit (Final run above).
- The tx unit case heartbeat fails at ff8d358 and at every commit of these
  runs with the same anchors ([146, 1654, 1791, 1806, 3707] where three are
  expected), and the top-level scenario cfr_steady fails at ff8d358, 94af6b1
  and the last commit with the same failures and notes (output zero from
  sample 72,356 of its acquisition, CFR peak counts below the model's). So
  these two could not check the RTL changes beyond showing no difference
  from ff8d358. power_meter passed at every commit where it was run.
- Of the top-level scenarios only cfr_steady and power_meter were run, and
  ``make unit-cfg`` only at f737b0a. ``make unit-engine``,
  ``make unit-tx-cells``, ``make tb``, ``make mutants``, ``make
  top-four-state`` and ``make crossings`` were not run.
- ``make fanout`` fails as at 80bffcc. On the last netlist three cfg nets
  (116, 116 and 112 loads) and the tx load enable of the CFR count snapshot
  (145 loads) are above the limit under names that synthesis takes from
  merged LUTs, so no keep entry names them, and two keep entries match no
  net. On the netlist of f737b0a the two cfg nets above the limit drove the
  slot store's LUT RAMs (65 to 69 loads each); the third cfg net of the last
  netlist was not traced.
- ``make ooc-tx`` at f737b0a: tx 158.98 MHz and cfg 123.47 MHz on seed 1,
  against 164.02 for tx, limited by combiner B's saturation (2.00 ns logic,
  4.29 ns routing) with no floorplan. ``make ooc-cfg`` was not run.
- eng and cfg are below the best figures of 80bffcc on some seeds (cfg
  55.60 MHz on seed 1 there), though far above their constraints. The cfg
  limit is the arming walk through the slot store and the gain sum into the
  ramp RAMs, 14 to 16 ns of routing at 25 MHz.
