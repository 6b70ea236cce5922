Release 1.3 (5d4585f)
=====================

Release 1.3 is the image of 5d4585f, whose RTL is that of 14d522a: release
1.2 with the power meter and the over-power protection at the DAC end of
each antenna, and the RTL changes of the open checks of release 1.2 (the
anchor's offer decision, the board-reset synchronizers' configuration
value), on the same pins, clocks and PLL settings. ``make release`` ran in a
clean clone of 5d4585f with an empty ``build/`` and an empty ``HOME``, five
chains side by side and a CI run beside them, in 86 minutes, and every step
passed, the release 1.2 rule of the place-and-route summary with it. The
top-level steps wait for each other's simulator runs, so their times include
the wait:

::

   measure-filters passed in 4 s
   ooc-link passed in 37 s
   fanout passed in 206 s
   ooc-engine passed in 260 s
   ooc-tx passed in 292 s
   ooc-cfg passed in 266 s
   top-frame passed in 857 s
   measure-evm passed in 1013 s
   top-four-state passed in 1253 s
   pnr-seeds passed in 1119 s
   crossings passed in 51 s
   top-coverage passed in 1855 s
   top-netlist passed in 1802 s
   top-sweep passed in 2464 s

Two earlier runs with the same RTL did not pass: at d7ff959 the crossing
check failed on a name, and at 14d522a the control unit's route out of
context had not ended after 1,462 s and was stopped. They are described
after the figures, which come from the run at 5d4585f unless another run is
named.

Changes from 820125f
--------------------

- Power meter and over-power protection (``doc/specification.rst``, Power
  meter and over-power protection; ``doc/interface.rst``, Power and
  protection registers): ``rtl/tx_power.v`` squares each antenna's tap in
  two MULT18X18D, sums windows of 2^k samples for the mean and the peak and
  windows of 2^q samples against OVERPOWER_LEVEL, counts successive over
  windows, and closes both antennas' gates in the select ahead of the
  formatter register; the trip mutes the link path in ``rtl/tx_control.v``
  until the opening, which requests a resync. cfg holds the settings, the
  trip flop, STATUS bits 10 and 11, EVENTS bits 9 and 10 with the cause,
  OVERPOWER_CLEAR and the readings 0x098 to 0x09D of one held snapshot
  (``rtl/register_file.v``, ``rtl/cfg_top.v``). Settings and clears are
  taken at window starts and reported with the window's sequence number.
- Floorplan: each antenna's final half-band and power multipliers share a
  part of the DSP row R58 (``flow/floorplan.py``).
- tx slot configuration: the anchor's offer decision reads the valid flag of
  the anchor's own cycle (``runs/tx_anchor_word.rst``).
- Resets: the board-reset synchronizers start set, their value after
  configuration (``runs/four_state.rst``).
- Flow: ``flow/fanout_keep.tsv`` keeps the tx board-reset copy under its new
  name and the cfg reset copy of the output path's host side.
  ``make ooc-cfg`` routes with router2 under a one-hour limit
  (``runs/ooc_cfg.rst``, Router of release 1.3).
- Tests: the tx unit cases of the anchor word and of the power meter and
  protection, the control unit cases of the power registers, the power
  model, thirteen top-level power scenarios in CI and power_meter_k20 in
  ``make top-frame``, training_eye_choice in ``make top-sweep``,
  four_state_link in ``make top-four-state``, and the planted faults M45 to
  M55.
- No latency moved: L0 is 319 and every acquisition measured 319 or 320.

Pins, clocks and PLL
--------------------

``git diff 820125f 5d4585f -- constraints/ rtl/clock_generator.v
doc/pinout.rst`` is empty, and the Clocks section of the specification is the
same at both commits. ``rtl/clock_generator.v`` is unchanged; the reset
synchronizer that it instantiates has gained a generate branch for the
board-reset chains, and its other branch, the one that the clock generator
takes, is the chain of release 1.2.

Place and route
---------------

.. list-table:: Routed Fmax (MHz), 5d4585f
   :header-rows: 1

   * - Clock (5% limit)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - eng (96.78)
     - 133.40
     - 118.74
     - 125.25
     - 116.09
   * - rx (129.09)
     - 143.10
     - 144.95
     - 145.50
     - 128.34
   * - tx (129.09)
     - 134.55
     - 141.62
     - 147.73
     - 129.37
   * - cfg (26.25)
     - 48.49
     - 59.84
     - 55.66
     - 50.67
   * - tx_edge_free, link edge (258.05)
     - 1282.05, 563.70
     - 1282.05, 473.93
     - 1282.05, 1412.43
     - 1282.05, 1406.47
   * - hold violations
     - 0
     - 0
     - 0
     - 0
   * - flow time, router2 iterations and time
     - 966 s, 95, 208 s
     - 1,117 s, 135, 284 s
     - 997 s, 90, 219 s
     - 1,087 s, 126, 243 s

The 5% limits are taken from the constraints that nextpnr derives (92.17 and
122.94 MHz), as in release 1.2. The summary's verdict:

::

   committed seed 1: meets every clock and hold, with 5% to spare; seeds meeting every clock and hold: 1, 2, 3, 4 of 4
   release rule: met

Every seed routed to a legal route and a timing report without a stop or a
reroute, and all four meet every clock with no hold violation. The
committed seed's least margin is tx at 134.55 MHz, 9.4% above the derived
122.94 MHz constraint. Seeds 1 to 3 have 5% on every clock; seed 4's rx has
4.4% and its tx 5.2%.

.. list-table:: Before and after, every seed (eng / rx / tx / cfg MHz)
   :header-rows: 1

   * - Seed
     - Release 1.2, 820125f
     - Release 1.3, 5d4585f
   * - 1
     - 123.78 / 140.92 / 147.56 / 51.65
     - 133.40 / 143.10 / 134.55 / 48.49
   * - 2
     - 124.44 / 136.02 / 164.50 / 55.65
     - 118.74 / 144.95 / 141.62 / 59.84
   * - 3
     - 128.60 / 149.75 / 129.89 / 54.90
     - 125.25 / 145.50 / 147.73 / 55.66
   * - 4
     - 127.80 / 144.13 / 127.58 / 50.81
     - 116.09 / 128.34 / 129.37 / 50.67

The runs at d7ff959 and 14d522a placed and routed the same netlist and gave
the same figures on every seed (Earlier runs).

The limiting paths of 5d4585f, from each seed's critical path report (logic
steps counted as cells on the path, carry cells included):

::

   seed 1 tx   power meter antenna 0: power -> peak compare (borrow chain) -> peak CE   13 steps, 1.54 ns logic, 5.89 ns routing
   seed 2 tx   playback read address -> playing flag                                     10 steps, 1.43 ns logic, 5.64 ns routing
   seed 3 tx   tx transfer load copy 6 -> destination word CE                            0 LUT levels, 6.37 ns routing
   seed 4 tx   ramp line_up -> slot[6] accumulator CE                                    2 steps, 0.76 ns logic, 6.97 ns routing
   seed 1 rx   slot[5] full flag comparison -> full flag                                 9 steps, 2.02 ns logic, 4.97 ns routing
   seed 2 rx   slot[5] full flag comparison -> full flag                                 9 steps, 2.02 ns logic, 4.88 ns routing
   seed 3 rx   slot[5] full flag comparison -> full flag                                 8 steps, 1.84 ns logic, 5.04 ns routing
   seed 4 rx   rx board-reset copy -> deframer unarmed counter LSR                       0.68 ns logic, 7.11 ns routing
   seed 1 eng  group 1 scheduler read reset -> slot[6] FIFO next entry CE                6 steps, 1.48 ns logic, 6.02 ns routing
   seed 2 eng  group 0 scheduler front class -> slot[0] FIFO next entry CE               6 steps, 1.48 ns logic, 6.95 ns routing
   seed 3 eng  group 1 scheduler read reset -> slot[5] FIFO next entry CE                6 steps, 1.48 ns logic, 6.51 ns routing
   seed 4 eng  group 0 channel-filter sum -> result data                                 18 steps, 2.10 ns logic, 6.51 ns routing

The committed seed's tx limit is the meter's peak compare of antenna 0:
one bit of the 32-bit power word reaches the compare's borrow chain over
3.42 ns of routing, and the chain ends in the peak register's CE. The tx load copies and the
ramp line that limited release 1.2's seeds 3 and 4 limit seeds 3 and 4
again. The rx limit of seeds 1 to 3 is the slot FIFO full flag's own
comparison, as in release 1.2; seed 4's rx limit is the rx board-reset copy
to the deframer's counters, which limited seeds 2 and 3 of the first release
1.2 run and no seed of 820125f.

Seed 1's placement was pictured in ``runs/pnr/placement.png``, which now holds the release 1.4 attempt (``runs/release_1_4.rst``).

Out of context
--------------

.. list-table:: Units out of context before and after (MHz; logic cells, flip-flops, DP16KD, MULT18X18D)
   :header-rows: 1

   * - Unit and clock (a third above)
     - 820125f
     - 5d4585f
   * - Output path, tx (164.02)
     - 199.92
     - 181.29
   * - Output path, cfg (33.30)
     - 120.38
     - 115.59
   * - Output path, resources
     - 12,885, 14,666, 66, 30
     - 14,147, 15,951, 66, 34
   * - Control unit, cfg (34.00)
     - 69.46
     - 59.13
   * - Control unit, rx, eng, tx (164.02, 123.00, 164.02)
     - 283.93, 243.01, 288.93
     - 191.28, 196.19, 168.58
   * - Control unit, resources
     - 4,968, 11,236, 0, 0
     - 5,214, 11,472, 0, 0
   * - Control unit, router, route time
     - router1
     - router2, 42.57 s

The output path's tx limit at 5d4585f is combiner A's adder tree (level 3
to the sum, a carry chain, 2.00 ns logic and 3.52 ns routing), not the
meter. The link receiver (rx 194.63, eng 190.80 MHz) and the engine group
(eng 177.40 and 178.76 MHz on seeds 1 and 2) have the RTL of 820125f and
gave the figures of release 1.2.

Earlier runs
~~~~~~~~~~~~

``make release`` at d7ff959 passed measure-filters, ooc-link, fanout,
ooc-engine, ooc-tx, top-frame, measure-evm, top-four-state and pnr-seeds
(the rule met, with the figures above and flow times of 1,206, 1,266, 1,205
and 1,266 s, its steps running beside a CI run), and failed ``make
crossings``: the over-power cause's two sinks in the register file were
unclassified, because synthesis names the EVENTS flops after merged LUTs,
where the check's row looked for the cause's own name. 14d522a classifies
the cause as a held word at any sink of the register file's register block;
on that run's seed 1 the check then passed with 2,481 endpoints and a least
margin of 0.922 ns, and ``tests/scripts/test_check_crossings.py`` passed 12
of 12. The run was stopped with ooc-cfg, top-coverage, top-netlist and
top-sweep unfinished.

``make release`` at 14d522a, in a clean clone with an empty ``HOME``,
passed measure-filters, ooc-link, fanout, ooc-engine, top-four-state,
ooc-tx, measure-evm, top-frame, pnr-seeds (the same figures on every seed,
flow times of 846, 966, 845 and 966 s), crossings and top-netlist. ooc-cfg
was still in router1 after 1,462 s with 22,198 of 41,172 arcs unrouted,
about 250 fewer per 1,000 iterations, and the run was stopped, with
top-coverage at plan_mixed and top-sweep not started. 5d4585f routes the
unit with router2 under a one-hour limit (``runs/ooc_cfg.rst``, Router of
release 1.3); no RTL changed.

Other steps
-----------

- Crossings on seed 1: 2,481 endpoints, 88 dual-clock RAMs and 2 same-clock
  endpoints within bound, 0 unclassified, least margin 0.922 ns on the tx
  stop net, as in release 1.2. The meter's settings and snapshot
  handshakes, the trip request and the cause are among them.
- Synthesis: 19,777 LUT4, 288 PFUMX, 9,529 CCU2C, 39,997 flip-flops, 144
  DP16KD and 102 MULT18X18D, the 98 of release 1.2 and four for the meter.
  Packed on seed 1: 44,852 logic cells (53%) and 39,997 flip-flops (47%),
  102 MULT18X18D (65%).
- ``make fanout``: 33 nets above 100 loads, each kept by
  ``flow/fanout_keep.tsv``.
- Filters: images 60.01 dB, ripple 0.0293 dB. EVM 0.0715 to 0.1700% over
  23 carriers in six plans, as in release 1.2.
- Full frame bit-exact at latency 319 (122 s); power_meter_k20 bit-exact on
  every window of 2^20 samples at latency 319 (8,956 us simulated in 514 s);
  playback and capture read-back bit-exact; netlist_smoke at 320 and
  netlist_ramp at 319; four_state and four_state_link passed, the latter
  acquiring at 319.
- Coverage: 97.7% of 2,842 RTL lines over the 42 CI scenarios (97.4% of 2,584
  at 820125f); ``rtl/tx_power.v`` 178 of 178 lines, ``rtl/register_file.v``
  208 of 215.
- Lane sweep (``make top-sweep``): training_sweep ran the whole host
  procedure over SPI, taps 0 to 127 at a dwell of 2.00 us, in 30.476 ms
  simulated (1,567 s), every lane within 0.36 taps of its eye centre with
  the right slip, then acquisition at latency 319 and bit-exact traffic.
  training_eye_choice ran pass 2 again with the frame lane at tap 15, no
  data lane failing, in 32.161 ms (1,658 s), every lane within 0.88 taps of
  its eye centre. training_reset_dwell, training_stuck_lanes and
  training_wrap passed. The figures are those of 6f912cf.
- ``bash .ci/run`` in a clean clone of 5d4585f with no ``HOME`` set (the
  script makes an empty one), beside the release run: 9 of 9 targets passed
  in 21 min 9 s; 42 top-level scenarios bit-exact and the LATENCY check in
  ``make tb`` (1,259 s), 33 planted faults caught with 18 listed as
  equivalent (``make mutants``, 1,269 s). At 14d522a, in a clean clone with
  an empty ``HOME``, it had passed 9 of 9 in 18 min 49 s.
- ecppack packed all four seeds (1,378,243 bytes for seed 1).

Not checked
-----------

- No seed needed a stop or the reroute, so the release run exercised
  neither.
- The worst paths above were read from each seed's critical path report,
  one path per clock.
- The netlist runs carry no tap probe, so the meter, the gate and the
  protection are not checked on the netlist.
- ``make ooc-growth`` is not a release step; it ran at 14d522a, whose RTL
  is that of 5d4585f, outside the release (scheduler 104.10% and 103.03%,
  combiner unit 109.01% and 108.79%, within the limit of a tenth).
