Engine timing: half-band ready logic and other eng paths
========================================================

The eng limit of release 1.1 on seed 1 (121.20 MHz against 92.16 MHz) was a
half-band task field of the scheduler. We reran the release's seed 1 from the
tree of afe3998, whose RTL is that of 5e43e52, with ``make synth`` and
``sh flow/pnr.sh 1``, and got the same routed design:

::

   Info: Max frequency for clock '$glbnet$eng_clk': 121.20 MHz (PASS at 92.17 MHz)
   Info:   clk-to-q  0.40  0.40 Source group1.scheduler.want_mask[2]_LUT4_Z_B_CCU2C_COUT_A1_TRELLIS_FF_Q_1.Q
   ...       nine LUT4 of 0.18 ns
   Info:      setup  0.00  8.25 Source group1.scheduler.hb_field_mask[2]_TRELLIS_FF_Q_2.DI
   Info: 2.02 ns logic, 6.24 ns routing

Cause
-----

``hb_field_mask`` takes ``want_mask``, which tested ``fill_left`` (7 bits,
against 0 and 4), ``queue_count`` (against 0 and 2) and the marker bit of the
head result, an 8:1 select of ``queue_marker`` by ``queue_head``. The
comparisons and ``(1 << fill_left[1:0]) - 1`` became carry chains, and abc9,
which may deepen any cone up to the deepest path of the image (the cfg ARM
walk, 28 LUT levels), chained the four mask bits and the ready bits into one
string of LUTs. The image netlist had 9 LUT levels to the field mask in
group 0 and 10 in group 1, and the same logic fed the half-band ready bits.

The detailed net timing of that routed design (``report.json``, the latest
arrival at every endpoint) gave these other eng endpoints above 7 ns:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Arrival (ns)
     - Cause
     - Change
   * - Result queue LUT RAM write address and enables
     - 8.05
     - ``queue_tail[cf_result_column]``, 3 and 4 LUT levels to the LUT RAM
     - place registered a cycle early
   * - CF engine ``result_data``
     - 7.89
     - rounding carry chain and six LUT levels of saturation
     - none, a stage would move the CF latency
   * - Scheduler ``hb_task_data0`` and ``hb_task_data1``
     - 7.89
     - queue LUT RAM read and a 2:1 select, two levels, mostly routing
     - none, the read is already from flops
   * - ``fill_left`` and other half-band context flops
     - 7.84
     - the ``fill_left > 4`` and ``- 4`` chains
     - none, the new flags take their values from its bits
   * - ``effect_chain_distance``
     - 7.60
     - 12-bit subtraction, clamp and role select
     - none, a stage would delay the commit effect
   * - Slot FIFO ``next_entry`` enables from ``fifo_read``
     - 7.41
     - routing from the scheduler to the receiver's FIFOs
     - none, the FIFO is outside the engine
   * - Half-band ``buffer_write_data``
     - 7.36
     - index add and distance compare at stage 18, a carry chain and five LUT
       levels
     - formed at stage 17
   * - Scheduler ``chain_index`` enables
     - 7.16
     - the commit effect's column decoded with its valid bit
     - valid bit one-hot per column

``make ooc-engine`` at afe3998 showed no eng path above 7 ns. Its limit was a
CF engine sum into ``result_data`` (6.33 and 5.94 ns on seeds 1 and 2).

Fix
---

No port of the engine group moves by a cycle, so no latency and no schedule
moves. The engine unit scenarios log every buffer write with its eng cycle and
every read, and after each commit below the six logs were byte for byte those
of afe3998 (``cmp`` of ``build/engine/unit/*.log``).

- Scheduler (f0db37b). What the half-band ready bits test is registered with
  the counts it describes: ``fill_any`` and ``fill_mask`` (the mask of the
  next fill task) beside ``fill_left``, taken from its bits with no
  subtraction, and an occupancy thermometer ``queue_filled`` in place of
  ``queue_count``, shifted down by a pop and up by a push. The head's marker
  bit is bit 0 of ``marker_line``, the marker bits of the queued results from
  the head on, shifted with the pops. ``want_fill``, ``want_marker``,
  ``want_chain``, the per-column push, the freed places and the marker write
  place are kept, and the commit effect's valid bit is one-hot per column.
- Result queue (9ba38b9, 4c5b968). The CF engine gives the column of its next
  result from its stage 9 flops (``next_column``), and the scheduler
  registers that column's ``queue_tail`` as the write place. The tail cannot
  move in between: a slot is never granted in two successive cycles (its
  candidate bit is masked after a grant), so no column gets results in two
  successive cycles, and the cycle after a restart pushes nothing.
- CF engine (2ea1c9b). Each delay-line bank keeps its own write address.
  Synthesis had merged the equal bits of the 17 addresses into flops with up
  to 17 loads along the EBR row, and one of them limited a trial run (below).
- Half-band engine (9af3630, 2e3df93). The index, tag and epoch of the four
  samples are formed at stage 17 and registered, so stage 18 only selects
  among flops. Each bank then takes two kept copies of its sample select,
  because one copy reached 131 loads and ``make fanout`` failed on it.

LUT levels from flops in the image netlist of ``make synth``, counted on the
yosys JSON with a carry chain as one level:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - afe3998
     - 2e3df93
   * - ``hb_field_mask``, groups 0 and 1
     - 9, 10
     - 4, 3
   * - Result queue LUT RAM write address, enable
     - 3, 4
     - 0, 1
   * - Half-band ``buffer_write_data``
     - carry chain and 5
     - 3
   * - Loads of one CF write address flop
     - up to 17
     - 1

Testbench assertions
--------------------

The engine testbench keeps its own count and marker queue for each column
from the pushes and pops. Every cycle it asserts ``fill_any`` and
``fill_mask`` against ``fill_left``, the thermometer against the count and
the marker line against the queue, and at every push the place against the
tail. Planted faults M42 to M44 were drawn by ``scripts/mutants.py draw
--seed 1`` from the new lines and committed in 35c77b8 before they ran, under
the names M31 to M33, which the lane-training draws took at the same time;
they were renamed when the two tables were joined. ``scripts/mutants.py run
--only`` at 2e3df93 caught all three with ``make unit-engine``, M43 through
``ready_flag_stale`` and M42 and M44 through the model comparison.

Probes that were not kept, each on a copy of the RTL with the mixed
scenario: ``queue_filled_stale`` fired on a thermometer that a push did not
shift, ``marker_line_stale`` on a marker line that the pops did not shift,
and ``push_place_stale`` (20 times) on a place one off. Up to 9af3630 the
place also added the cycle's push and cleared on a restart. Removing the push
term changed none of the six scenarios and removing the restart term did not
change the restarts scenario, as the argument above says, so both went in
4c5b968.

Results
-------

Out of context, one engine group (``make ooc-engine``, static placer):

.. list-table::
   :header-rows: 1

   * - Figure
     - afe3998 (RTL of 5e43e52)
     - 2e3df93
   * - eng, seeds 1 and 2 (MHz, target 123)
     - 158.08, 168.29
     - 177.40, 178.76
   * - tx read port, seeds 1 and 2 (MHz, target 164)
     - 277.16, 256.48
     - 265.60, 285.23
   * - Limiting eng path, seeds 1 and 2
     - CF sum to ``result_data``, 6.33 and 5.94 ns
     - CF sum to ``result_data``, 5.64 and 5.59 ns
   * - Logic cells, flip-flops
     - 10,978, 7,666
     - 11,094, 7,793

::

   afe3998 seed 1: Info: 2.32 ns logic, 4.00 ns routing
   2e3df93 seed 1: Info: 2.13 ns logic, 3.50 ns routing
   2e3df93 seed 2: Info: 2.25 ns logic, 3.35 ns routing

The out-of-context limit is the CF rounding before and after, which was not
changed, so these eng figures move with its placement. At 4c5b968 seed 2 gave
159.64 MHz on the same path.

Full device (``make synth`` and ``sh flow/pnr.sh SEED``, one seed at a time;
the release 1.1 column is ``runs/release_1_1.rst``):

.. list-table:: Routed Fmax (MHz): eng, rx, tx
   :header-rows: 1

   * - Seed
     - release 1.1 (5e43e52)
     - 2e3df93
   * - 1 (committed)
     - 121.20, 123.41, 132.47
     - 124.97, 126.98, 140.79
   * - 2
     - not routed (time limit)
     - 121.70, 147.10, 133.12
   * - 3
     - not routed (router stop)
     - 126.58, 135.24, 136.95
   * - 4
     - 123.79, 128.62, 130.80
     - 127.47, 131.75, 138.54

``python3 scripts/pnr_summary.py 1 1 2 3 4`` on these runs:

::

   hold violations                                            0                   0                   0                   0
   run time (s)                                             788                1001                 787                 667
   committed seed 1: meets every clock and hold; other seeds meeting every clock and hold: 2, 3, 4

Every seed routed and met every clock with hold clean, cfg at 48.95 to 58.08
MHz. The eng limits no longer include a scheduler path:

::

   seed 1 eng  eng reset copy -> slot FIFO pointer synchronizer LSR        8.00 ns, no LUT, 7.32 routing
   seed 2 eng  half-band sample select -> buffer_write_data                8.22 ns, 3 LUT levels, 7.28 routing
   seed 3 eng  CF centre-pair LUT RAM read pointer -> held word           7.90 ns, 1 LUT level, 7.33 routing
   seed 4 eng  slot FIFO pointer synchronizer -> read pointer enable       7.84 ns, 6 LUT levels, 6.37 routing

On seed 1 the field mask arrives at 4.80 ns (8.25 before), the queue LUT RAM
write port at 7.11 ns (8.05), ``buffer_write_data`` at 6.97 ns (7.36), the CF
write address at the block RAMs at 3.25 ns, ``result_data`` at 7.65 ns (7.89),
``hb_task_data`` at 6.49 ns (7.89), ``effect_chain_distance`` at 7.31 ns
(7.60) and the ``chain_index`` enables at 5.42 ns (7.16), all read from
``report.json``. The seed 2 limit is the write-data select that was the eng
limit of release 1.0 on seeds 2 and 3, now with 7.28 ns of routing through
three LUT levels. The committed seed has 35.6% of margin on eng, 14.5% on tx
and 3.3% on rx; the rx limit is the deframer's framing logic, as at release
1.1.

Trial runs on seed 1 of trees that were not committed as run: a tree with the
first form of the flags, the early write place and the stage 17 fields gave
eng 116.14 MHz, limited by a merged CF write address flop into a block RAM
(8.61 ns, 8.01 ns of routing, no LUT), which 2ea1c9b fixes. The tree of
9af3630 (comments aside) was stopped by the router stop, 68 iterations past
zero overuse with 55 arcs failing timing; after placement nextpnr estimated
rx 84.45 and tx 100.19 MHz and eng 126.82 MHz.

Other runs at 2e3df93: ``make lint`` passed, ``make unit-engine`` passed all
six scenarios, and ``make tb`` (``JOBS=2 BUILD_JOBS=2``) passed the 25 CI
scenarios bit-exact at latency 319 or 320 with LATENCY reading 319. Synthesis
of the image gives 17,804 LUT4, 8,959 CCU2C and 36,625 flip-flops against
17,549, 8,955 and 36,371, and ``scripts/fanout.py`` on that netlist with
``flow/fanout_keep.tsv`` finds 39 nets above 100 loads, all kept.

Not checked
-----------

- ``make ooc-growth`` was not run. Its yosys and nextpnr commands, run by
  hand for the scheduler alone and counted by ``scripts/growth.py table``,
  give 2,552 logic cells and 1,496 flip-flops at 4c5b968 (the scheduler is
  the same at 2e3df93) against 2,441 and 1,452 at afe3998, 104.5% and 103.0%
  of release 1.0 (limits 2,685.1 and 1,597.2).
- The CF rounding, the queue LUT RAM read into ``hb_task_data``, the commit
  effect's distance and the FIFO read into the receiver keep their paths.
- The scheduler's CF pick loop and the half-band arbiter still reach six LUT
  levels in the image netlist, as before. They were not among the eng
  endpoints above 7 ns that we listed for seed 1 before and after and for
  seed 4 after; the endpoints of seeds 2 and 3 were not listed.
- LUT levels and endpoint arrivals were read from the netlists and from
  nextpnr's ``report.json`` by scripts that are not kept in the repository.
- The rows M42 to M44 are recorded here, not in ``runs/mutants.rst``.
- The seed 2 write-data select was not split further. A copy of the select
  for each half of the sample bits is the next step for that path.
- The release 1.2 rule asks 5% of margin on every clock of the committed
  seed; rx has 3.3% there, on logic outside the engine.
- ``make crossings`` was not run on the new routed designs, and no other
  make release step was run (coverage, netlist smoke test, four-state run,
  full frame, filter and EVM measurements). ecppack packed all four seeds, as
  ``flow/pnr.sh`` does for a seed that passes.
