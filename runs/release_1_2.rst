Release 1.2 (820125f)
=====================

Release 1.2 is the image of 820125f: release 1.1 with the link lane
training, the engine groups side by side, the framing, scheduler and anchor
paths registered a stage earlier, the tx strobes split per part and the slot
FIFO full flag registered, and the flow's stops for a rising or stalled
overuse, on the same pins, clocks and PLL settings. ``make release`` ran in a
clean clone with an empty ``build/`` and an empty ``HOME``, five chains side
by side, in 72 minutes, and every step passed, the release 1.2 rule
of the place-and-route summary with it:

::

   measure-filters passed in 4 s
   ooc-link passed in 32 s
   fanout passed in 146 s
   ooc-engine passed in 173 s
   top-frame passed in 258 s
   top-four-state passed in 344 s
   ooc-tx passed in 203 s
   ooc-cfg passed in 200 s
   measure-evm passed in 895 s
   pnr-seeds passed in 937 s
   crossings passed in 48 s
   top-coverage passed in 1235 s
   top-netlist passed in 1513 s
   top-sweep passed in 2825 s

The first release run, at 7b281d5, missed the rule on the committed seed's
tx margin. Its figures follow the new ones below, and the changes between
the two runs are in ``runs/tx_rx_strobes.rst``.

Changes from 5e43e52
--------------------

- Lane training (``doc/specification.rst``, Lane training;
  ``doc/interface.rst``, Lane training registers and Lane training sweep):
  the raw IDDRX2F bits go to the link receiver, which holds the bit
  alignment with a slip of -4 to +3 bits per data lane, nine PRBS-15
  self-checks and eight cross-checks with 5-bit wrapping Gray counts
  (``rtl/link_lane_check.v``), and the deframer's training mode. cfg holds
  LINK_CONTROL, TRAINING_CLEAR, LANE_SLIP0 to 7, TRAINING_STATUS and the 17
  saturating 16-bit copies (``rtl/cfg_training.v``, ``rtl/cfg_lane_counter.v``).
- Floorplan: the engine groups side by side (``doc/floorplan.rst``,
  ``runs/closure_1_2.rst``).
- rx: the deframer registers its frame-start, position and word-error checks
  a word early, so framed has four LUT levels where release 1.1 had nine.
- eng: the scheduler's half-band ready bits test registered flags and an
  occupancy thermometer, the result-queue place is registered a cycle early,
  each delay-line bank keeps its write address, and the half-band engine forms
  its sample fields at stage 17 (``runs/eng_timing.rst``).
- tx: each part of the output path takes its own anchor flop, the counters
  step from registered events, the buffer reads take a copy of the schedule
  (``runs/tx_timing.rst``), and an empty slot set waits 64 cycles after the
  last switch (``runs/ramp_trim_checks.rst``). Each slot's accumulator takes
  its own ramp clear, each slot loads its NCO-side and ramp-side fields from
  copies of its own, the set word passes an input stage that makes each
  slot's committed/armed choice with the slot's anchor copies, and the tx
  transfer loads from 32 copies fed by four roots (``runs/tx_rx_strobes.rst``).
- rx: the slot FIFO full flag is a register computed a cycle ahead, with a
  simulation assertion against the pointers (``runs/tx_rx_strobes.rst``).
- Flow: ``make fanout`` runs in ``make ci`` and ahead of the seeds, the router
  watch stops a rising or a stalled overuse, and a stopped seed is placed and
  routed again without the timing-driven rip-up; the summary applies the
  release 1.2 rule.
- Tests: training_wrap and training_stuck_lanes run in ``make top-sweep`` of
  the release rather than in ``make tb``.
- No latency moved: L0 is 319 and every acquisition measured 319 or 320.

Pins, clocks and PLL
--------------------

``git diff 5e43e52 820125f -- constraints/ rtl/clock_generator.v
doc/pinout.rst`` is empty, and the Clocks section of the specification is the
same at both commits.

Place and route
---------------

.. list-table:: Routed Fmax (MHz), 820125f
   :header-rows: 1

   * - Clock (5% limit)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - eng (96.78)
     - 123.78
     - 124.44
     - 128.60
     - 127.80
   * - rx (129.09)
     - 140.92
     - 136.02
     - 149.75
     - 144.13
   * - tx (129.09)
     - 147.56
     - 164.50
     - 129.89
     - 127.58
   * - cfg (26.25)
     - 51.65
     - 55.65
     - 54.90
     - 50.81
   * - tx_edge_free, link edge (258.05)
     - 1041.67, 1041.67
     - 1041.67, 1230.01
     - 1041.67, 1282.05
     - 1406.47, 1406.47
   * - hold violations
     - 0
     - 0
     - 0
     - 0
   * - flow time, router2 iterations and time
     - 817 s, 67, 248 s
     - 816 s, 68, 223 s
     - 936 s, 132, 294 s
     - 876 s, 97, 264 s

The 5% limits are taken from the constraints that nextpnr derives (92.17 and
122.94 MHz), which are 0.05% tighter than nominal, so they are slightly
above the 96.77 and 129.02 MHz of the rule. The summary's verdict:

::

   committed seed 1: meets every clock and hold, with 5% to spare; seeds meeting every clock and hold: 1, 2, 3, 4 of 4
   release rule: met

Every seed routed to a legal route and a timing report without a stop or a
reroute, and all four meet every clock with no hold violation. Seeds 1 to 3
have 5% on every clock, and seed 4's tx has 3.8%.

.. list-table:: Before and after, every seed (eng / rx / tx MHz)
   :header-rows: 1

   * - Seed
     - Release 1.1, 5e43e52
     - First run, 7b281d5
     - Release 1.2, 820125f
   * - 1
     - 121.20 / 123.41 / 132.47
     - 131.93 / 141.80 / 123.59
     - 123.78 / 140.92 / 147.56
   * - 2
     - no route in 100 minutes (overuse rising to 7,632)
     - 119.05 / 144.51 / 126.81
     - 124.44 / 136.02 / 164.50
   * - 3
     - stopped 73 iterations past zero overuse, 19 arcs failing
     - 126.57 / 135.54 / 142.23
     - 128.60 / 149.75 / 129.89
   * - 4
     - 123.79 / 128.62 / 130.80
     - 120.53 / 140.35 / 132.47
     - 127.80 / 144.13 / 127.58

The limiting paths of 820125f, from each seed's critical path report:

::

   seed 1 tx   ramp line_up -> slot[5] accumulator (carry chain)                22 levels on carry chains, 5.17 ns routing
   seed 2 tx   tx transfer load copy 17 -> destination word CE                  0 LUT levels, 5.68 ns routing
   seed 3 tx   tx transfer load copy 1 -> destination word CE                   0 LUT levels, 7.30 ns routing
   seed 4 tx   tx transfer load copy 18 -> destination word CE                  0 LUT levels, 7.44 ns routing
   seed 1 rx   slot FIFO read pointer conversion -> full flag                   8 LUT levels, 5.26 ns routing
   seed 2 rx   slot FIFO read pointer conversion -> full flag                   10 LUT levels, 5.16 ns routing
   seed 1 eng  group 0 channel-filter sum -> result rounding                    20 levels on carry chains
   seed 4 eng  group 1 scheduler read reset -> slot FIFO next entry CE           6 LUT levels, 6.35 ns routing

The tx limits of seeds 3 and 4 are the copies of the tx transfer's load,
each of about 70 destination flops, which still spread along the output
path. The rx limit on every seed is now the full flag's own comparison: the
Gray-to-binary conversion of the synchronized read pointer and the
comparison with the write pointer, inside one slot.

Seed 1's placement was pictured in ``runs/pnr/placement.png``, which now holds
release 1.3's.

First run at 7b281d5
~~~~~~~~~~~~~~~~~~~~

``make release`` at 7b281d5 also ran in a clean checkout in 72 minutes, and
every step passed except ``pnr-seeds``.

.. list-table:: Routed Fmax (MHz), 7b281d5
   :header-rows: 1

   * - Clock (5% limit)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - eng (96.78)
     - 131.93
     - 119.05
     - 126.57
     - 120.53
   * - rx (129.09)
     - 141.80
     - 144.51
     - 135.54
     - 140.35
   * - tx (129.09)
     - 123.59
     - 126.81
     - 142.23
     - 132.47
   * - cfg (26.25)
     - 52.76
     - 55.12
     - 53.04
     - 55.05
   * - tx_edge_free, link edge (258.05)
     - 1041.67, 556.79
     - 1041.67, 1406.47
     - 1041.67, 1412.43
     - 1041.67, 1282.05
   * - hold violations
     - 0
     - 0
     - 0
     - 0
   * - flow time, router2 iterations and time
     - 1,117 s, 119, 280 s
     - 1,057 s, 88, 218 s
     - 1,086 s, 105, 233 s
     - 1,086 s, 113, 258 s

Every seed routed without a reroute and all four met every clock with no
hold violation, and seeds 3 and 4 had 5% on every clock, but the committed
seed's tx was 0.5% above its clock, so the rule was missed:

::

   seed 1 tx   output_path.control.ramp_clear -> slot[3] accumulator LSR           0.68 ns logic, 7.41 ns routing
   seed 2 tx   slot_config.slot_load[2].from_committed -> pending_enable            4 LUT levels, 6.77 ns routing
   seed 3 tx   slot_config.slot_load[6].load -> pending_frequency CE               0 LUT levels, 6.64 ns routing
   seed 4 tx   slot_config.slot_load[5].load -> pending_frequency CE               0 LUT levels, 7.15 ns routing
   seed 1 rx   slot FIFO write pointer -> overflow flag                            7 LUT levels, 5.40 ns routing
   seed 2 rx   rx board-reset copy -> deframer counter LSR                         6.24 ns routing
   seed 3 rx   rx board-reset copy -> lane count LSR                               6.70 ns routing

The deframer's acquisition strobe (147 loads, kept in ``flow/fanout_keep.tsv``)
had a worst routed delay of 1.86, 2.77, 2.06 and 2.11 ns on seeds 1 to 4.

Other steps
-----------

- Crossings on seed 1: 2,250 endpoints and 88 dual-clock RAMs within bound,
  least margin 0.922 ns on the tx stop net. The lane counts and CHECKING are
  among them.
- Out of context: link rx 194.63 and eng 190.80 MHz, 3,105 logic cells and
  2,591 flip-flops (first run 2,852 and 2,583; release 1.1 2,195 and 2,159
  without the bit alignment); engine group eng 177.40 and 178.76 MHz on
  seeds 1 and 2, 11,094 logic cells and 7,793 flip-flops; output path tx
  199.92 and cfg 120.38 MHz, 12,885 and 14,666 (first run 12,924 and 13,848);
  control cfg 69.46 MHz, 4,968 and 11,236 (release 1.1 3,756 and 10,600).
- Synthesis: 18,982 LUT4, 288 PFUMX, 9,293 CCU2C, 38,477 flip-flops, 144
  DP16KD and 98 MULT18X18D. Packed on seed 1: 43,513 logic cells (52%) and
  38,477 flip-flops (46%).
- Filters: images 60.01 dB, ripple 0.0293 dB. EVM 0.0715 to 0.1700%.
- Full frame bit-exact at latency 319; netlist_smoke at 320 and netlist_ramp
  at 319; four-state run passed; coverage 97.4% of 2,584 lines.
- Lane sweep (``make top-sweep``): training_sweep ran the whole host
  procedure over SPI, taps 0 to 127 at a dwell of 2.00 us, in 30.476 ms
  simulated (1,642 s for the scenario). Every lane ended within 0.36 taps of
  its eye centre with the right slip, and the link then acquired at latency
  319 and ran bit-exact. training_reset_dwell passed with its 24 us dwell,
  and training_stuck_lanes and training_wrap passed.
- ``bash .ci/run`` in a clean clone of 70825f9, whose RTL is that of
  820125f, with an empty ``HOME``: 9 of 9 targets passed in 15 min 1 s, 28
  top-level scenarios bit-exact and the LATENCY check, 29 planted faults
  caught with 11 listed as equivalent.
- Growth (``make ooc-growth`` at 70825f9, whose RTL is that of 820125f,
  outside the release): scheduler 104.06% of release 1.0's logic cells and
  103.03% of its flip-flops, combiner unit 109.01% and 108.79%, as in the
  first run.
- ecppack packed all four seeds (1,360,157 bytes for seed 1).

Not checked
-----------

- No seed needed a stop or the reroute, so the release run exercised
  neither. The floorplan trial exercised the reroute on seed 4
  (``runs/closure_1_2.rst``), and the trials of ``runs/tx_rx_strobes.rst``
  exercised the stops.
- The worst paths above were read from each seed's critical path report,
  one path per clock.
