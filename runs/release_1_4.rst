Release 1.4 attempt with CFR
============================

We ran ``make release`` in a clean clone of 4a0c19a with ``HOME`` unset. The
RTL carries crest factor reduction, the heartbeat resync, the settings take
at a window start, the committed CFR set from a tx release and the timing
work of ``runs/cfr_timing.rst`` (floorplan with group 0's square whole and
the CFR generators out of the groups' squares, the meter's peak compare on a
copy of p, anchor copies for the slot configuration's input stage, the CFR
threshold compare a stage later, the Gray full flag of the slot FIFOs). The
release is not closed: the release 1.3 rule is missed on tx's margin and on
seed 2, which the router did not converge, and the output path misses its
out-of-context target.

Steps
-----

``build/release/steps.txt`` of the run, with the two steps that had not
ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fanout
     - passed in 362 s
   * - pnr-seeds
     - FAILED in 3,921 s (rule not met, below)
   * - crossings
     - FAILED in 99 s, five crossings unclassified by name (below)
   * - ooc-link, ooc-engine, ooc-cfg
     - passed in 54, 385 and 548 s
   * - ooc-tx
     - FAILED in 825 s, tx 146.16 MHz against 164.02
   * - unit-cfr-development
     - passed in 332 s, 9 of 9 cases
   * - measure-filters, measure-evm, measure-cfr
     - passed in 19, 2,119 and 316 s
   * - top-frame
     - passed in 3,639 s: full_frame, full_frame_cfr (latency 477),
       power_meter_k20 and playback_capture_full, with cfr_reset_access and
       cfr_resets as listed misses
   * - top-four-state
     - passed in 1,217 s
   * - top-netlist
     - passed in 3,735 s: netlist_cfr, netlist_ramp, netlist_smoke and
       netlist_trip, LATENCY 476
   * - top-coverage
     - FAILED in 4,536 s: line coverage 97.5% of 3,253 RTL lines, but
       cfr_link_loss, link_faults, phase_sweep and ramp_restart failed
       against the model, which at 4a0c19a still took every link stop as an
       rx reset (no latency matches the model after the stop, an extra
       framing loss counted); the model and checker of 934543a take each
       stop as a stop, and all four pass in ``make tb`` there
   * - top-sweep
     - still running when this record was written; no figure is taken from
       it

Place and route
---------------

``scripts/pnr_summary.py 1 1 2 3 4`` (MHz, routed over constraint)::

   clock                     seed 1          seed 2              seed 3          seed 4
   $glbnet$cfg_clk           54.95/25.00     51.03/25.00         53.02/25.00     44.15/25.00
   $glbnet$eng_clk          122.96/92.17    128.98/92.17        122.06/92.17    122.23/92.17
   $glbnet$rx_clk           149.16/122.94   163.93/122.94       155.81/122.94   154.08/122.94
   $glbnet$tx_clk           127.24/122.94    88.79/122.94 FAIL  128.44/122.94   123.62/122.94
   hold violations               0               0                   0               0
   run time (s)               2268            3918                2032            2329
   seed 2: routed again without the timing-driven rip-up after router did not converge
     (51 iterations past zero overuse at iteration 104, 39 arcs failing timing)
   committed seed 1: meets every clock and hold; seeds meeting every clock and hold: 1, 3, 4 of 4
   committed seed 1 short of the 5% margin: $glbnet$tx_clk 127.24 MHz below 129.09
   release rule: NOT met

The requirements' own rule (the committed seed and one of three others meet
every clock, hold too, all four reported) holds with seeds 1, 3 and 4. The
release 1.3 rule does not: seed 2 needed the reroute, and seed 1's tx has
3.5% above its derived constraint where the rule asks for 5%. The tx limit of
seed 1 is the CFR anchor decision, which leaves tx_control as one LUT behind
three flops and reaches both CFR units::

   clk-to-q  0.40  0.40 Source output_path.control.marker_acknowledge_..._TRELLIS_FF_Q_1.Q
   routing  1.76  2.15 Net ... (50,79) -> (33,68)
   logic    0.18  2.33 Source output_path.cfr[0].unit.anchor_LUT4_Z.F
   routing  5.05  7.39 Net output_path.cfr_anchor (33,68) -> (97,47)
   0.68 ns logic, 6.02 ns routing

Against the best figures of the CFR image before this run (seed 1 of 80bffcc,
``runs/cfr_timing.rst``):

.. list-table:: Seed 1 (MHz)
   :header-rows: 1

   * - Clock (5% limit)
     - 80bffcc
     - bf72bc5 (timing trial)
     - 4a0c19a (this run)
   * - eng (96.78)
     - 115.89
     - 119.73
     - 122.96
   * - rx (129.09)
     - 125.61
     - 146.65
     - 149.16
   * - tx (129.09)
     - 124.97
     - 127.68
     - 127.24
   * - cfg (26.25)
     - 55.60
     - 55.58
     - 54.95
   * - seeds routed without a stop
     - 2 of 4
     - 4 of 4
     - 3 of 4

cfg is 0.65 MHz slower than at 80bffcc, still more than twice its 25 MHz
constraint; every other clock of seed 1 is faster. The netlists of bf72bc5
and 4a0c19a differ by the CFR page levels' restart select and the merges of
the other tx mends, and seed 2 of bf72bc5 routed while seed 2 of 4a0c19a did
not, so one seed's routability is not settled by either run.

ecppack packed seeds 1, 3 and 4 (1,576,276 bytes for seed 1). The
placement picture of this run was replaced by that of the run at 22f718b
(``runs/snapshot_tx_reset.rst``).

Synthesis
---------

22,961 LUT4, 288 PFUMX, 11,910 CCU2C, 49,951 flip-flops, 156 DP16KD and
136 MULT18X18D; nextpnr packs 53,664 logic cells (64%) and 356 LUT RAM write
cells (seed 1 log).

Crossings
---------

``make crossings`` on seed 1 found 2,895 endpoints and five unclassified
crossings, each from a slot FIFO's write pointer into its synchronizer. The
Gray full flag keeps one flop for the pointer's top bit and the Gray code's
top bit, and in the routed netlist its net carries a name made from the full
flag's LUTs, which the classification row (``*write_gray*``) does not match.
At bdd6493 a row takes the write pointer's flops as the Gray pointer, and
``scripts/check_crossings.py`` on the same routed netlist gives 2,895
endpoints, 98 dual-clock RAMs, 0 unclassified, 0 over bound and a least
margin of 0.922 ns (edge-clock stop). The release step itself was not run
again.

Out of context
--------------

.. list-table:: Routed seed 1 unless named (MHz)
   :header-rows: 1

   * - Unit
     - Figures
     - Target
   * - link receiver
     - rx 204.79, eng 197.67
     - 164, 123
   * - engine group, seeds 1 and 2
     - eng 177.40 and 178.76, tx read port 265.60 and 285.23
     - 123, 164
   * - output path
     - tx 146.16, cfg 138.12
     - 164.02
   * - control unit
     - cfg 52.61, rx 182.62, eng 177.02, tx 172.44
     - 34, 164, 123, 164

Measurements and pins
---------------------

``make measure-evm``: EVM at most 0.1700% over every carrier. ``make
measure-cfr``: at worst PAPR 7.77 dB with CFR on (9.75 off), EVM 3.650%, out
of band -85.39 dBc, drops 0.506%, as at 3ef2e87. ``git diff 5d4585f 4a0c19a
-- constraints/ rtl/clock_generator.v doc/pinout.rst`` is empty, so the
pins, clocks and PLL settings are those of release 1.3.

Not run or not checked
----------------------

- top-sweep had not ended when the results were taken, and top-coverage
  was not run again with the model of 934543a.
- The crossing step was not run again after the checker change, and the
  new row matches every write pointer flop, so a binary pointer bit wired
  into the synchronizer would pass by name.
- The tx margin on seed 1 and seed 2's convergence are the third place and
  route of the CFR image that misses the release 1.3 rule (after 01471de and
  80bffcc). A registered CFR anchor, taken a cycle earlier in tx_control, is
  the next step for the tx limit and was not built.
