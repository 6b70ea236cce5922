CFR anchor decision into flops of its own
=========================================

``make release`` at d1d6c71 (``runs/transfer_copies.rst``) routed every
seed with every clock met, but seed 1's tx fell to 127.06 MHz, below 127.24
at 4a0c19a, on the CFR anchor decision.

Cause
-----

tx_control decides the anchor in ``anchor_next``, one LUT behind three
flops (``marker_rose``, ``framing_synced``, ``tripped``), and hands CFR that
decision, a cycle ahead of the anchor copies, because CFR numbers the anchor
by the sample that enters in the anchor's cycle. Every other reader takes a
flop loaded from the decision. In each CFR unit the decision went into the
age, allow and hold registers, every generator's play flag and the output
registers' clear, so the path crossed the output path and then passed up to
two more LUTs. On seed 1 of d1d6c71::

   clk-to-q  0.395  output_path.control.marker_acknowledge_..._TRELLIS_FF_Q_1
   routing   1.265  to output_path.cfr[0].unit.anchor_LUT4_Z (the decision)
   logic     0.180
   routing   2.051  output_path.cfr_anchor
   logic     0.180
   routing   3.501  to the clear of 32 output bits
   logic     0.180
   routing   0.118  output_path.cfr[0].unit.y_i_TRELLIS_FF_Q_5     total 7.87 ns

The same decision had limited seed 1 at 4a0c19a (6.02 ns of routing to both
CFR units) and limited seed 4 at d1d6c71 (5.42 ns to a slot configuration
copy).

Change (b3ab678)
----------------

- ``tx_cfr``: the decision loads two kept flops, ``anchored`` and
  ``output_anchored``, high in the cycle after it like the anchor copies.
  ``age`` and ``hold`` are the old registers' values formed behind
  ``anchored`` (``anchored ? 1 : age_count``, ``anchored || hold_age``), and
  the output is the output register cleared by ``hold`` and passed through
  ``output_anchored ? 0 : ...``. ``allow`` stays a register loaded from the
  decision (below).
- ``tx_cfr_generator``: the clear loads a kept flop ``cleared`` per
  generator, and ``playing`` is ``play && !cleared``. ``free`` is a register
  loaded with the next cycle's ``!play || last``, and it leaves the clear
  out, because ``allow`` is low in the cycle after an anchor, so no grant,
  offer or drop reads ``free`` then.

Each formed value equals the register of before in every cycle, by the
register equations: for example ``age`` after an anchor decision in cycle
t is 1 in t + 1 either way, and otherwise both step from the same value.
No formal comparison was run on the CFR unit, whose block RAMs and
multipliers have no SAT model in yosys; the cases below run it.

Trials
------

The change took three trials, each routed as in the release (``make
ooc-tx``, ``make pnr-seeds``):

.. list-table:: MHz
   :header-rows: 1

   * - Trial
     - Output path out of context, tx and cfg
     - Seed 1 eng, rx, tx, cfg
     - Other seeds
   * - ``allow`` formed as ``!anchored && allow_age``
     - 153.3 (FAIL), 120.9
     - not routed
     - not routed
   * - ``allow`` a register loaded from the decision
     - 162.39 (FAIL), 130.38
     - 122.44, 160.90, 138.14, 56.12
     - seed 2 tx 122.65 (FAIL), seed 4 tx 123.30, seed 3 stalled in the
       router and was stopped in its reroute
   * - and ``free`` a register (b3ab678)
     - 168.95, 117.54
     - 119.76, 150.81, 128.90, 55.59
     - below

In the first trial ``anchored`` reached every grant through ``allow``
(5.59 ns of routing into a generator's pending error). In the second the
tx limit out of context was the grant chain from the generators' free
flags, five LUTs from ``last`` to a generator's step (4.86 ns of routing),
and seed 4's tx limit the same chain.

``make pnr-seeds`` at b3ab678 (MHz, routed over constraint)::

   $glbnet$cfg_clk         55.59/25.00     51.50/25.00     51.12/25.00     56.71/25.00
   $glbnet$eng_clk        119.76/92.17    114.86/92.17    121.09/92.17    117.83/92.17
   $glbnet$rx_clk         150.81/122.94   176.62/122.94   159.29/122.94   143.86/122.94
   $glbnet$tx_clk         128.90/122.94   122.53/122.94 FAIL  128.42/122.94   131.08/122.94
   hold violations             0               0               0               0
   run time (s)             1396            1511            1667            1577
   committed seed 1: meets every clock and hold; seeds meeting every clock and hold: 1, 3, 4 of 4
   committed seed 1 short of the 5% margin: $glbnet$tx_clk 128.90 MHz below 129.09

Every seed routed with no stop or reroute. Seed 1's tx limit is now the
power meter's trip mean select of antenna 0 (``window_shift`` copy to
``window_mean``, 3.13 ns of routing), and seed 2 misses tx on the same
select of antenna 1 (3.30 ns). The CFR anchor decision still limits seeds 3
and 4, into anchor copies of tx_control (6.07 and 6.09 ns of routing, with
no logic after the decision but its LUT). Seed 1's eng limit is the
scheduler's read reset into a slot FIFO's head (2.74 ns on one net).

Cases: ``make unit-cfr`` 9 of 9 and ``make unit-cfr-development`` 9 of 9 at
the three parameter sets passed at each of the three trials, and ``make
tb`` 54 passed with the two listed misses at the first trial and at
b3ab678.

Release run at c458c9f
----------------------

``make release`` in a clean clone of c458c9f (b3ab678 with the top-level
runs in build folders of their own) with ``HOME`` unset, beside ``bash
.ci/run`` in a clean clone. The seeds and the units out of context gave the
figures of the trials above, to the last digit. ``make synth`` gives 23,027
LUT4, 288 PFUMX, 11,898 CCU2C, 50,059 flip-flops, 156 DP16KD and 136
MULT18X18D, and nextpnr packs 53,686 logic cells (64%).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fanout
     - FAILED in 577 s: the slot store's two cfg read selects (118 and 111
       loads) came out of synthesis under names that no row kept, their
       loads too; 1ee047a keeps them by those names, and
       ``scripts/fanout.py`` with its list on this netlist keeps all 39
       nets above 100 loads
   * - pnr-seeds
     - FAILED in 2,756 s (release 1.3 rule, above); ecppack packed seeds 1,
       3 and 4 (1,578,671 bytes for seed 1)
   * - crossings
     - passed in 93 s: 2,895 endpoints, 98 dual-clock RAMs, 0 unclassified,
       0 faults, least margin 0.922 ns (tx edge-clock stop)
   * - ooc-link, ooc-engine, ooc-cfg, ooc-tx
     - passed in 119, 576, 431 and 2,615 s: link rx 204.79 and eng 197.67,
       engine group eng 177.40 and 178.76, control unit cfg 57.57, rx
       188.43, eng 194.44 and tx 210.57, output path tx 168.95 and cfg
       117.54 MHz
   * - unit-cfr-development
     - passed in 361 s, 9 of 9
   * - measure-filters, measure-evm, measure-cfr
     - passed in 27, 2,540 and 488 s, with the figures of 22f718b (EVM at
       most 0.1700%; CFR PAPR 7.77 dB on, EVM 3.650%, -85.39 dBc, drops
       0.506%)
   * - top-frame
     - passed in 3,398 s: full_frame, full_frame_cfr (latency 477),
       power_meter_k20, playback_capture_full and cfr_reset_access, with
       cfr_resets a listed miss
   * - top-four-state
     - passed in 1,561 s
   * - top-netlist
     - FAILED in 94 s: Verilator did not build the netlist testbench, whose
       command reader used the snapshot arcs that only the RTL build
       declared (since ddb809d, whose testbench no release had run). At
       d376c57 ``make top-netlist`` in a clean clone with ``HOME`` unset
       passed in 1,786 s: netlist_cfr, netlist_ramp, netlist_smoke and
       netlist_trip, LATENCY 476
   * - top-coverage
     - passed in 4,950 s: 97.6% of 3,276 RTL lines (tx_cfr.v 95 of 95,
       tx_cfr_generator.v 47 of 47, tx_power.v 197 of 201, cdc_handshake.v 61
       of 61), the CI set 55 passed with the two listed misses
   * - top-sweep
     - passed in 5,258 s: training_sweep (3,929 s), training_eye_choice
       (4,099 s), training_reset_dwell, training_stuck_lanes and
       training_wrap

The run took 88 minutes, against 209 at 22f718b, and 13 of its 16 steps
passed. The release 1.3 rule is the one miss of the image itself; the
fanout and netlist steps failed on the keep list and the testbench and pass
at 1ee047a and d376c57, which change neither the RTL nor the constraints.

``git diff 5d4585f d376c57 -- constraints/ rtl/clock_generator.v
doc/pinout.rst`` is empty. ``runs/pnr/placement.png`` pictures seed 1 of
this run.

``bash .ci/run`` in the clean clone of c458c9f failed ``make fanout`` on
the same two nets; make unit passed there in 3,379 s, and the run was
stopped once 1ee047a and d376c57 had changed the keep list and the
testbench. In a clean clone of d376c57, ``bash .ci/run`` with no ``HOME``
set passed 9 of 9 targets in 4,625 s: make tb 2,919 s (54 passed, 2 listed
misses), make unit 2,292 s, make mutants 4,622 s (43 caught, 18
equivalent).

Not run or not checked
----------------------

- Seed 1's eng (119.76 MHz) is below 122.96 at 4a0c19a, and the output
  path's cfg out of context (117.54 MHz, the host read of a capture RAM into
  the RAM read word) below 138.12; no change was made for either.
- The per-antenna copy of q did not keep the trip mean select off the tx
  limit of seeds 1 and 2; within one antenna the copy still drives 32 mean
  bits through a nine-way select.
- The release was not run again at 1ee047a or d376c57. Those commits change
  only ``flow/fanout_keep.tsv`` and the testbench, so the seeds, units and
  measurements above stand for them; ``make fanout`` was seen to pass there
  in ``bash .ci/run``, and ``make top-netlist`` in a clean clone of
  d376c57.
- The second trial's seed 3 was stopped during its reroute, once the third
  trial had replaced it.
