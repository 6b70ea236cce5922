Set-transfer strobe copies and the meter's q per antenna
========================================================

``make release`` at 22f718b (``runs/snapshot_tx_reset.rst``) left the
control unit below its tx target out of context and several release 1.4
figures of 4a0c19a lower. This record holds the cause of the control unit's
miss, the two changes of d1d6c71 and the release run of that commit.

Cause
-----

The control unit out of context (``make ooc-cfg``) reached tx 150.92 MHz
against 164.02, on a load strobe copy of the tx slot-set transfer into the
destination word: 51 flops per copy, spread over the unit by their source
bits, with 6.23 ns of routing from (35,14) to (75,6). Its eng fell from
177.02 to 165.78 MHz on the same kind of path, a copy of the eng transfer's
strobe into 69 flops of the eng word (5.64 ns of routing). The snapshot mend
changed none of these lines. It removed the reset of two held words of the
unit, and the unit was placed anew.

Over the eight seeds of the runs at 4a0c19a and 22f718b, tx was limited
three times by the power meter's q (``window_shift``), one register whose
four bits select the trip mean of both antennas, 64 bits, with up to 4.35 ns
of routing.

Changes (d1d6c71)
-----------------

- ``cfg_arming``: the tx word (2,435 bits) loads from 106 strobe copies of
  23 bits, six to a slot, fed from twelve roots (48 copies of 51 bits from
  six roots before), and the eng word (1,089 bits) from 32 copies of 35 bits
  (16 of 69). The load cycles are those of before: tx two cycles after the
  acknowledge, eng one.
- ``tx_power``: each antenna loads a kept copy of q at the same window start
  as before, and its mean select reads that copy.
- ``make release`` runs top-frame, top-coverage and top-sweep in chains of
  their own; in one chain they took 209 minutes at 22f718b. At d1d6c71 they
  still waited for each other, because every top-level run locks
  ``build/top``; c458c9f gives each its own build folder.

A yosys run (``equiv_make`` of the old and new ``tx_power``, ``equiv_add``
of the old q against each antenna's copy, ``equiv_simple -seq 3``,
``equiv_induct -seq 3``, ``equiv_status -assert``, the MULT18X18D replaced
by the same behavioural product on both sides) proved all 1,860 compared
signals equal. With the copies loaded at ``protection_start_delay[13]`` in
place of ``[14]`` the same run found 8 unproven. The script is not in the
tree. The strobe copies were not compared formally; the tests below run
them.

``make ooc-cfg`` (MHz):

.. list-table::
   :header-rows: 1

   * - Commit
     - cfg
     - rx
     - eng
     - tx
   * - 4a0c19a
     - 52.61
     - 182.62
     - 177.02
     - 172.44
   * - 22f718b
     - 53.08
     - 194.21
     - 165.78
     - 150.92 (FAIL)
   * - d1d6c71
     - 57.57
     - 188.43
     - 194.44
     - 210.57

At d1d6c71 the unit's tx limit is a root of the tx strobe into its copies
(4.35 ns of routing), and its eng and rx limits are board reset copies into
the eng and rx words (4.46 and 4.62 ns).

Release run at d1d6c71
----------------------

``make release`` in a clean clone of d1d6c71 with ``HOME`` unset, beside
``bash .ci/run`` in another clean clone of d1d6c71. ``make synth`` gives
22,902 LUT4, 288 PFUMX, 11,904 CCU2C, 50,035 flip-flops, 156 DP16KD and 136
MULT18X18D, and nextpnr packs 53,577 logic cells (64%).

``scripts/pnr_summary.py 1 1 2 3 4`` (MHz, routed over constraint)::

   $glbnet$cfg_clk         54.63/25.00     57.01/25.00     53.75/25.00     50.70/25.00
   $glbnet$eng_clk        114.89/92.17    125.74/92.17    112.91/92.17    119.70/92.17
   $glbnet$rx_clk         157.16/122.94   158.10/122.94   142.29/122.94   135.32/122.94
   $glbnet$tx_clk         127.06/122.94   142.55/122.94   126.95/122.94   133.16/122.94
   hold violations             0               0               0               0
   run time (s)             1941            2146            2058            2120
   committed seed 1: meets every clock and hold; seeds meeting every clock and hold: 1, 2, 3, 4 of 4
   committed seed 1 short of the 5% margin: $glbnet$tx_clk 127.06 MHz below 129.09

Every seed routed with no stop or reroute and met every clock with no hold
violation, but seed 1's tx is 127.06 MHz, below 127.24 at 4a0c19a, and
pnr-seeds failed on the release 1.3 rule. Its limit is the CFR anchor
decision again: ``anchor_next`` of tx_control, one LUT behind three flops,
reaches CFR unit 0 and two more LUTs there before the output ``y_i``
(2.05 and 3.50 ns of routing). The same decision limits seed 4 (5.42 ns of
routing to a slot configuration copy). Seed 3's tx limit is the CFR CORDIC's
error into a generator (4.33 ns), seed 2's an alignment-buffer read into the
output path's entries. The eng limits are the engines' rounding of seed 1,
the scheduler's front class into a slot FIFO on seeds 2 and 4 and the task
pointer into the delay-line write addresses on seed 3.

The other steps of the run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - fanout
     - passed in 429 s
   * - crossings
     - passed in 74 s: 2,895 endpoints, 98 dual-clock RAMs, 0 unclassified,
       0 faults, least margin 0.922 ns (tx edge-clock stop)
   * - ooc-link, ooc-engine
     - passed in 63 and 454 s, with the figures of 4a0c19a (the units'
       netlists did not change)
   * - ooc-tx
     - passed in 790 s: tx 168.49 MHz (a protection window end into the
       meter's window end, 4.64 ns of routing), cfg 114.03 MHz (a playback
       block RAM's host read into the RAM read word)
   * - ooc-cfg
     - passed in 469 s, the figures above
   * - unit-cfr-development
     - passed in 381 s
   * - measure-filters, measure-evm, measure-cfr
     - passed in 21, 2,012 and 351 s
   * - top-sweep
     - passed in 4,177 s
   * - top-four-state
     - passed in 5,106 s, most of it waiting for the lock of ``build/top``
   * - top-frame, top-coverage, top-netlist
     - stopped unfinished after 2 hours 7 minutes, once the seeds had
       shown the miss and the next change (``runs/cfr_anchor_copies.rst``)
       had replaced the RTL; no figure is taken from them

``bash .ci/run`` in the clean clone of d1d6c71 passed 9 of 9 targets in
4,618 s beside the release: make tb 2,962 s, make unit 2,482 s, make mutants
4,305 s.

Not run or not checked
----------------------

- The output path's cfg out of context is 114.03 MHz, below 138.12 at
  4a0c19a; no change was made for it. Its limit is the host read of the
  sample RAMs, a cfg path with a target of 34 MHz.
- Seed 1's eng (114.89 MHz) is below 122.96 at 4a0c19a; no change was made
  for it.
