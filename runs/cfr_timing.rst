Timing closure with CFR
=======================

The image of 9a09d7b adds one CFR unit per antenna to the output path. These
runs measured it against the plan, closed the control unit's tx side out of
context, redid the floorplan by row capacity for the new multipliers and
block RAMs, and placed and routed the image twice. The release 1.3 rule is
not met. In the second run seeds 1 and 4 meet every clock with no hold
violation, but tx has about 1.5% above its derived constraint where the rule
asks for 5%, and seeds 2 and 3 did not route: their overuse rose with the
timing-driven rip-up and again without it.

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

Not run or not checked
----------------------

- The release 1.3 rule is not met: tx lacks the 5% on both routed seeds,
  rx on seed 1, and seeds 2 and 3 do not route.
- Only one path per clock was read from each seed's report, and the router's
  congestion was not located: nextpnr's log gives the overuse per iteration
  but not where it is.
- The CFR set change of 80bffcc is checked by reasoning only (the copy
  takes ``switch_next`` as ``switch_now`` does). The tx unit cases drive
  the CFR sets at zero, and at 9a09d7b they already differ from the model
  (basic: 1,559 of 1,736 samples), so ``make unit-tx`` could not check it;
  basic, changes, anchor_commit_at and trim gave the same cycle logs at
  80bffcc and 9a09d7b. No top-level scenario was run.
- ``make fanout`` at 80bffcc still fails on two cfg nets of the slot
  store's read address (117 and 120 loads), whose names synthesis makes
  from merged LUTs and changes between runs, so no keep entry can name
  them. They were above the limit at 9a09d7b too.
- ``make top-four-state`` and ``make crossings`` were not run with the word
  without reset.
