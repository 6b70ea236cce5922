Release 1.2 (7b281d5)
=====================

Release 1.2 is the image of 7b281d5: release 1.1 with the link lane
training, the engine groups side by side, the framing, scheduler and anchor
paths registered a stage earlier, and the flow's stop for a rising overuse,
on the same pins, clocks and PLL settings. ``make release`` ran in a clean
checkout with an empty ``build/`` and an empty ``HOME``, five chains side by
side, in 72 minutes. Every step passed except ``pnr-seeds``, whose summary applies the
release 1.2 rule and failed it on the committed seed's tx margin:

::

   measure-filters passed in 4 s
   ooc-link passed in 42 s
   top-four-state passed in 151 s
   fanout passed in 224 s
   ooc-engine passed in 278 s
   top-frame passed in 489 s
   ooc-tx passed in 267 s
   ooc-cfg passed in 309 s
   top-netlist passed in 846 s
   measure-evm passed in 1072 s
   pnr-seeds FAILED in 1118 s
   crossings passed in 42 s
   top-coverage passed in 1952 s
   top-sweep passed in 1939 s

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
  last switch (``runs/ramp_trim_checks.rst``).
- Flow: ``make fanout`` runs in ``make ci`` and ahead of the seeds, the router
  watch stops a rising overuse, and a stopped seed is placed and routed again
  without the timing-driven rip-up; the summary applies the release 1.2 rule.
- No latency moved: L0 is 319 and every acquisition measured 319 or 320.

Pins, clocks and PLL
--------------------

``git diff 5e43e52 7b281d5 -- constraints/ rtl/clock_generator.v
doc/pinout.rst`` is empty, and the Clocks section of the specification is the
same at both commits.

Place and route
---------------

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

The 5% limits are taken from the constraints that nextpnr derives (92.17 and
122.94 MHz), which are 0.05% tighter than nominal, so they are slightly
above the 96.77 and 129.02 MHz of the rule.

.. list-table:: Before and after, every seed (eng / rx / tx MHz)
   :header-rows: 1

   * - Seed
     - Release 1.1, 5e43e52
     - Release 1.2, 7b281d5
   * - 1
     - 121.20 / 123.41 / 132.47
     - 131.93 / 141.80 / 123.59
   * - 2
     - no route in 100 minutes (overuse rising to 7,632)
     - 119.05 / 144.51 / 126.81
   * - 3
     - stopped 73 iterations past zero overuse, 19 arcs failing
     - 126.57 / 135.54 / 142.23
   * - 4
     - 123.79 / 128.62 / 130.80
     - 120.53 / 140.35 / 132.47

Every seed routed to a legal route and a timing report without a reroute,
all four meet every clock with no hold violation, and seeds 3 and 4 have 5%
on every clock. The committed seed does not: tx is 0.5% above its clock.

::

   seed 1 tx   output_path.control.ramp_clear -> slot[3] accumulator LSR           0.68 ns logic, 7.41 ns routing
   seed 2 tx   slot_config.slot_load[2].from_committed -> pending_enable            4 LUT levels, 6.77 ns routing
   seed 3 tx   slot_config.slot_load[6].load -> pending_frequency CE               0 LUT levels, 6.64 ns routing
   seed 4 tx   slot_config.slot_load[5].load -> pending_frequency CE               0 LUT levels, 7.15 ns routing
   seed 1 rx   slot FIFO write pointer -> deframer position check                  7 LUT levels, 5.40 ns routing
   seed 2 rx   rx board-reset copy -> deframer counter LSR                         6.24 ns routing
   seed 3 rx   rx board-reset copy -> lane count LSR                               6.70 ns routing
   seed 1 eng  group 1 channel-filter sum -> result rounding                       22 levels on carry chains

The tx limits are one-flop strobes that reach every slot along the DSP row:
the ramp clear, which the output path's tx control drives into the LSR of
the eight accumulators, and each slot's load and switch strobes into its
pending fields, which are split between the NCO side and the gain side.
Copies per part, as the anchor now has, are the next change. The rx reset
copy that feeds the lane counts and the deframer counters is on the rx limit
of seeds 2 and 3, and a reset port per part there is the next rx change.

The deframer's acquisition strobe (147 loads, kept in ``flow/fanout_keep.tsv``)
has a worst routed delay of 1.86, 2.77, 2.06 and 2.11 ns on seeds 1 to 4.

Other steps
-----------

- Crossings on seed 1: 2,250 endpoints and 88 dual-clock RAMs within bound,
  least margin 0.922 ns on the tx stop net. The lane counts and CHECKING are
  among them.
- Out of context: link rx 190.55 and eng 188.18 MHz, 2,852 logic cells and
  2,583 flip-flops (release 1.1 2,195 and 2,159 without the bit alignment);
  engine group eng 177.40 and 178.76 MHz on seeds 1 and 2, 11,094 logic cells
  and 7,793 flip-flops; output path tx 184.60 and cfg 129.77 MHz, 12,924 and
  13,848; control cfg 67.37 MHz, 4,969 and 11,216 (release 1.1 3,756 and
  10,600).
- Filters: images 60.01 dB, ripple 0.0293 dB. EVM 0.0715 to 0.1700%.
- Full frame bit-exact at latency 319; netlist_smoke at 320 and netlist_ramp
  at 319; four-state run passed; coverage 97.4% of 2,555 lines.
- Lane sweep (``make top-sweep``): training_sweep ran the whole host
  procedure over SPI, taps 0 to 127 at a dwell of 2.00 us, in 30.476 ms
  simulated (1,608 s). Every lane ended within 0.36 taps of its eye centre
  with the right slip, and the link then acquired at latency 319 and ran
  bit-exact. training_reset_dwell passed with its 24 us dwell.
- ``bash .ci/run`` in a clean clone of c7f6d07 with an empty ``HOME``: 9 of
  9 targets passed in 17 min 34 s, 30 top-level scenarios bit-exact and the
  LATENCY check, 29 planted faults caught with 11 listed as equivalent.
- Growth (``make ooc-growth`` at 7b281d5, outside the release): scheduler
  104.06% of release 1.0's logic cells and 103.03% of its flip-flops,
  combiner unit 109.01% and 108.79%.
- ecppack packed all four seeds.

Not checked
-----------

- The ramp clear and slot-load copies were not made, so the rule stays
  missed on the committed seed.
- No seed needed the reroute, so the release run did not exercise it; the
  floorplan trial did, on seed 4 (``runs/closure_1_2.rst``).
- The worst paths above were read from each seed's critical path report,
  one path per clock.
