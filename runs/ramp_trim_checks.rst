Ramp and trim checks closed after release 1.1 (fca8995)
=======================================================

Release 1.1 left three checks of the ramp and the trim open. We closed two of
them and turned the third into a failing unit case. The RTL is that of release
1.1. Only tests, scenarios and the specification changed. Every run below was
made at fca8995 with Verilator builds at two jobs (``BUILD_JOBS=2``). The
baseline runs were made at afe3998, the release 1.1 tree.

Accumulator chains with a ramp
------------------------------

Simulation of the RTL replaces each slot's CCU2C chain by an add, and the
netlist smoke test ran without a ramp. The chains had therefore been proven
equal to the add (``scripts/check_ramp_accumulator.py``) but had never
carried a ramp in simulation.

- ``make unit-tx-cells`` (called by ``make unit``) builds the tx unit
  testbench with ``SYNTHESIS`` defined, reads the CCU2C and LUT4 models from
  ``yosys-config --datdir``/ecp5 in place and the project's MULT18X18D model
  for the slot gains, and runs the ten ramp cases. It also builds the copy
  of the accumulator with a wrong INIT1 (``tests/cases/ramp_accumulator_wrong_init``)
  and requires ramp_6 to differ from the model on it.
- ``netlist_ramp`` joins the netlist set. It adds slots of 10, 20 and 5 MHz
  at RAMP.LENGTH 6 with TRIM_A 5 and TRIM_B 11, then removes all three at
  RAMP.LENGTH 4, so the synthesized chains carry ramp-ups and all three
  ramp-down classes (offsets 0, 44 and 66).

::

   wrong INIT1 refused: acquisition: sample 166 A (-11, -4) B (1, 5), model A (-12, -4) B (4, 6), framed True
   11 of 11 cases passed
   PASS netlist_ramp (55 s, 482 us simulated, latencies [319])

With the model told to leave RAMP out (``run_top.py --set netlist --dut
netlist --only netlist_ramp --model-without-ramp``), netlist_ramp fails with
444 samples different, so the comparison sees the ramps.

Link stops against the CI monitor window
----------------------------------------

The specification (Resets) now derives the shortest stop that clears
LINK_CLOCK at every window alignment, ``2 * (40 ns * (W + 1) - (M - 1) *
T_e)``: 1.59 us at the CI window of 250 cfg cycles, 2.84 us at 500 and 125.3
us at 1 ms. The stops of phase_sweep (1.5 us) and link_faults (2 us) were
below the bound or 0.41 us above it. Both now stop for 2.5 us, and each stop
is followed by a read of EVENTS.LINK_CLOCK_LOST, which must be set, and its
clear. Every one of the 13 reads returned the bit set. A 0.5 us stop leaves
it clear, which ``make -C tests/top link-stop-negative`` requires.

::

   00000026 link_clock_lost_1 ... 00000026 link_clock_lost_12   (phase_sweep)
   00000027 link_clock_lost                                     (link_faults)
   FAIL link_stop_unseen (13 s, latencies [319])
       read link_clock_lost_1: 0x00000006, expected 0x00000020

The reads overlap the recovery after each stop, so the stimulus grew little.

.. list-table::
   :header-rows: 1

   * - ``make tb``
     - afe3998
     - fca8995
   * - phase_sweep, simulated and wall time
     - 727 us, 31 s
     - 804 us, 33 s
   * - link_faults
     - 721 us, 32 s
     - 722 us, 32 s
   * - all 25 scenarios, simulated and summed wall time
     - 21,345 us, 957 s
     - 21,423 us, 921 s
   * - wall time of the target
     - 10 min 33 s, of which 129 s built the two Verilator models
     - 8 min 3 s, models already built

The 78 us of added stimulus cost about 3.4 s of simulation, 1.7 s of wall
time at two jobs. The summed times differ by more than that because the
machine was shared.

Trim loads less than 41 cycles apart
------------------------------------

We went through every path that loads the trim (tx_slot_config loads it at
the anchor and at every switch). Anchors, restart switches, commit switches
and tx resets never give two loads less than 41 cycles apart on live
samples, as the specification's Delay trim section now shows. An empty set
does. When it is already waiting at the switch of a commit that turns the
last slot off, tx takes it four cycles later. The trim line's wait line then
applies the empty set's trim from ``2Sw`` of the stop, while the removed
carriers' tail still leaves the FHB. The model keeps the stop's trim until
``2Sw`` of the empty set's own commit. The new tx unit case
``trim_empty_after_stop`` fails:

::

   trims loaded 4 cycles apart, the first at DAC sample 934
   27 samples differ from the model, DAC samples 934 to 964; the output equals the empty set's trim applied from DAC sample 934
   FAIL trim_empty_after_stop
   29 of 30 cases passed

The specification's earlier claim that such a set only moves zeros holds
only when tx takes it 42 cycles or more after that switch. The fix holds an
empty set in tx_slot_config until 64 cycles after the last switch, and the
specification's Delay trim section now gives that rule. With it ``make
unit-tx`` passes 30 of 30 cases and the case reports the loads 66 cycles
apart:

::

   trims loaded 66 cycles apart, the first at DAC sample 934
   PASS trim_empty_after_stop
   30 of 30 cases passed

The top-level and netlist runs of the fix are those of the release 1.2 run
(``runs/release_1_2.rst``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Command at fca8995
     - Result
     - Time
   * - ``make lint``
     - passed, no warning
     - 6 s
   * - ``make unit-tx``
     - FAILED, 29 of 30 cases, trim_empty_after_stop fails
     - 2 min 12 s (2 min 16 s for 29 of 29 at afe3998)
   * - ``make unit-tx-cells``
     - passed, 11 of 11 cases
     - 56 s
   * - ``make tb``
     - passed, 25 scenarios and the latency check, latency 319 or 320
     - 8 min 3 s
   * - ``make top-netlist``
     - passed, netlist_ramp and netlist_smoke bit-exact, LATENCY 319
     - 1 min 40 s with the netlist built (7 min 8 s at afe3998 with
       synthesis and a 267 s Verilator build)
   * - ``make -C tests/top link-stop-negative``
     - passed, the short stop fails its read
     - 13 s

Not checked
-----------

- The 2 us stops of ramp_restart run at a window of 500 cfg cycles, below
  that window's bound of 2.84 us, so whether the monitor sees them depends
  on their alignment. The scenario was left as it is. A stop of 3.5 us would
  clear the bound. The 2 us stops of trim, trim_link_faults and ramp_arm run
  at 250 cycles and are 0.41 us above its bound.
- The bound assumes the nominal link frequency and a synchronizer that takes
  an edge on one of two cfg edges. The LINK_CLOCK_LOST reads show single
  alignments, not the worst one.
- The cell-model runs use the yosys models for CCU2C and LUT4 and the
  project's own models for MULT18X18D and DP16KD. On the netlist, ramps run
  at RAMP.LENGTH 6 and 4 only, without a bandwidth change, a restart or a
  mute.
- trim_empty_after_stop is a miss. The empty-set case has no top-level
  scenario, because arming within 2 us of a commit over SPI was not
  scripted.
- ``make unit-link``, ``unit-engine``, ``unit-cfg``, ``model-test``,
  ``pack``, ``mutants`` and ``bash .ci/run`` were not run. ``make unit``
  fails on the miss above.
