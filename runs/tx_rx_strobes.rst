tx strobes and the rx full flag
===============================

The release 1.2 run at 7b281d5 met every clock on all four seeds, but the
committed seed's tx was 0.5% above its clock where the rule asks 5%. We ran
three trials of ``make pnr-seeds`` in a worktree before the release run at
820125f. Each trial synthesized its own netlist and placed and routed seeds
1 to 4 side by side.

Cause
-----

The tx limits of 7b281d5 were single flops whose loads are spread along the
output path's multiplier row, and one mux in front of the pending set. We
listed every tx endpoint with an arrival above 6.9 ns from the routed
designs' detailed net timings:

::

   seed 1  7.80 ns  ramp_clear -> 8 accumulators' LSR (177 loads)
   seed 1  7.79 ns  transfer copy -> committed/armed mux -> pending_antenna
   seed 1  7.61 ns  tx transfer load copy -> destination word CE (up to 101 loads)
   seed 2  7.89 ns  mux -> enables -> pending_enable
   seed 2  7.30 ns  slot_load[3].load -> pending_phase CE (97 loads)
   seed 4  7.55 ns  slot_load[5].load -> pending_frequency CE
   seed 4  7.43 ns  tag check -> switch_next -> slot_load[0].switch

The pending fields of a slot sit beside two consumers, the NCO (frequency,
phase) and the ramp accumulator (ramp steps), and one load strobe and one
committed/armed select reached both. The word from the cfg transfer went
through the mux into the pending set in one cycle, so the transfer's copy
was pulled towards the slots and its load copies spread with it.

Fix
---

- The ramp clear has a copy for each slot's accumulator and one for the ramp
  control.
- Each slot has a load copy for its NCO-side fields and one for its
  ramp-side fields.
- The slot configuration takes the transfer word through an input stage. For
  each slot the stage already makes the committed/armed choice, with the
  slot's NCO anchor copy for its configuration fields and its ramp-clear copy
  for its ramp fields. A load in cycle t takes the committed set exactly when
  the anchor was high in cycle t-1, so no select from the centre remains.
  The whole word, with its valid flag, trims and ramp lengths, reaches the
  slot configuration one tx cycle later, as if the transfer had taken one
  cycle more.
- The tx transfer loads from 32 copies of the strobe, which take it from four
  root copies, so the word lands two cycles after the acknowledge. The word
  is held for at least 80 ns after that (``doc/crossings.rst``, Configuration
  copies), and it reaches the input stage 26.0 ns after the acknowledge at
  the lowest accepted clock, before cfg can see the acknowledge
  (``doc/interface.rst``, Time to ARM_READY).
- The count of cycles since a switch restarts from ``switch_now`` at 1. It
  differs from the old count only in the cycle of ``switch_now``, in which
  ``switch_next`` is low whatever the count.

The first trial (c9a46b9, without the anchor-copy select, the roots and the
count change) raised seed 1's tx to 137.70 MHz, but seed 1's rx fell to
128.97 MHz on the slot FIFO overflow flag: seven LUT levels from a write
pointer through the full comparison, the write enable and the OR of eight
slots, with one 2.76 ns hop between adjacent tiles. The full flag became a
register computed a cycle ahead from the values both pointers take at the
edge, with ``full_if_kept`` and ``full_if_stepped`` chosen by ``accept``. A
simulation assertion compares the flag with the pointers whenever the write
side is open, and the link mutant ``full_flag_kept`` (the flag never steps)
fails the overflow case on that assertion.

Synthesis first folded the wire ``write_pointer + 1`` and the accept choice
into an add of ``accept`` (12 levels, rx 121.17 MHz on seed 2 of the second
trial), and then, with ``write_next`` a register, pushed ``accept`` into a
chain of seven LUTs (rx 125.90 MHz on seed 1 of the third trial). The two
comparisons are now kept nets. A ``write_next`` register with a reset of 1
was also wrong after a start whose rx board reset saw no rx clock edge, and
the top-level testbench failed 24 scenarios at abc59d8. ``write_next`` is now
loaded in every cycle from the pointer's next value and has no reset.

Trials
------

.. list-table:: Routed Fmax (MHz), eng / rx / tx, seeds 1 to 4
   :header-rows: 1

   * - Seed
     - 7b281d5 (release run)
     - c9a46b9
     - c702fc1
     - abc59d8
   * - 1
     - 131.93 / 141.80 / 123.59
     - 125.88 / 128.97 / 137.70
     - stopped (see below)
     - 126.87 / 125.90 / 145.92
   * - 2
     - 119.05 / 144.51 / 126.81
     - 126.89 / 149.90 / 130.02
     - 118.23 / 121.17 / 145.39
     - 115.11 / 122.97 / 140.57
   * - 3
     - 126.57 / 135.54 / 142.23
     - 127.60 / 156.05 / 126.98
     - stopped (see below)
     - 125.79 / 128.65 / 156.91
   * - 4
     - 120.53 / 140.35 / 132.47
     - 121.67 / 143.08 / 124.78
     - stopped (see below)
     - 110.74 / 115.49 / 120.41, rerouted

Every routed seed had zero hold violations. At c702fc1 the full-flag path
could not meet rx, and the router held seeds 3 and 4 at an overuse of 1 from
iterations 555 and 252 with 47 to 92 arcs failing timing. Neither router
stop ended them, and we stopped the trial at iterations 876 and 947. Seed 1
was rerouted after 69 iterations past zero overuse. The flow now also stops
a router whose overuse has not fallen below its least for 100 iterations
before reaching zero. In the 20 logs of the release 1.2 run and its trials
that reached zero overuse with the rip-up, the longest run without a new
least was 37 iterations. ``tests/cases/pnr/router_stalled.log`` holds the
stage lines and iterations 1 to 3 and 240 to 360 of seed 4's log.

At abc59d8 the tx limits were no longer the strobes of the slot
configuration:

::

   seed 1 tx  anchor_next -> ramp_clear_copy[6]                1 LUT, 6.28 ns routing
   seed 2 tx  tx transfer load copy 21 -> destination word CE   6.72 ns routing
   seed 3 tx  switch_anchor -> slot_load[4].switch             5 LUTs, 5.08 ns routing
   seed 4 tx  tx transfer load copy 2 -> destination word CE    7.91 ns routing (rerouted)

Tests
-----

At 820125f ``make unit-link`` and ``make unit-engine`` passed, the link cases
with the assertion, and ``python3 tests/unit/link/link_mutants.py`` caught
all 17 link mutants. The top-level testbench (``make tb``, 28 scenarios and
the LATENCY check) passed at 820125f's RTL without the keep attributes, which
change no function. ``make unit-tx``, ``unit-tx-cells`` and ``unit-cfg``
passed at c702fc1, and the tx and cfg RTL did not change after it.

Not checked
-----------

- The input stage's one-cycle shift is argued from the transfer's timing and
  run by the existing tx, control and top-level tests. No test aims a
  transfer at the cycle after an anchor. Later cases do
  (``runs/tx_anchor_word.rst``).
- The worst paths were read from each seed's critical path report and the
  detailed net timings of the routed designs. The trials at c702fc1 and
  abc59d8 ran on RTL that was changed again before the release run.
