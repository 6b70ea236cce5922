tx set word at an anchor (9fbb30a)
==================================

The slot configuration takes the tx set word through an input stage, one tx
cycle after the transfer loads it, and picks each slot's committed or armed
half with the slot's own anchor copies (``runs/tx_rx_strobes.rst``). No test
had put a word in the cycles around an anchor. The specification (Link loss
and epochs) now states the rule: tx restarts on the committed set of the word
that it holds in the anchor's cycle, and offers that word's armed set again
after the restart switch only while its valid flag is set. It also shows that
an ARM's word can land in any cycle near an anchor, and a commit's word no
later than five tx cycles before it. We added tx unit cases and a top-level
scenario from that rule. The RTL is that of 820125f.

Unit cases
----------

Each case runs a start-up acquisition on set 0, drops framing and anchors
again. The word is aimed at the restart's anchor, and the testbench logs the
cycle in which the word at the ports changes, so every case checks that the
word landed at its offset and at no other cycle within four of the anchor.
The restart is compared bit for bit with the model of its expected timeline,
and tx's switch report must come at the Sw of turn 160 (DAC sample 1446).
Set 1 differs from set 0 in every slot, and neither has a 20 MHz carrier.

.. list-table::
   :header-rows: 1

   * - Case
     - Word
     - Restart on
     - At Sw
     - Result
   * - ``anchor_offer_before``, ``_at``, ``_after``
     - an ARM's: armed set 1, flag set, committed set 0
     - set 0
     - set 1
     - pass
   * - ``anchor_commit_before``, ``_at``
     - a commit's: committed set 1, flag clear, after tx took set 1
     - set 1
     - set 2
     - before passes, at fails
   * - ``anchor_commit_after``
     - the same, a cycle after the anchor
     - set 0
     - set 1, still armed at the anchor
     - pass

anchor_commit_at restarts on set 1 and switches again at Sw, to set 1, and
the slots that set 2 removes then read missing entries:

::

   two markers and anchors expected, got [142, 1203, 3050] and [146, 1207, 3054]
   restart: sample 1405 A (0, 0) B (0, 0), model A (-2173, -1728) B (-8084, 4445), framed True
   restart: 129 of 1534 samples differ
   muted from cycle 2919, DAC sample 1403

By reading of the RTL, the load after the anchor takes the input stage,
which sampled the word in the anchor's cycle, while the anchor's own offer
decision reads ``next_valid_q``, the flag of the cycle before. With set 1
taken and pending from the start-up acquisition, the set is offered again,
taken after the restart switch and switched in at the next epoch change. The
case stays in as a listed miss. The RTL was not changed.

With ``tx_control.v``, ``tx_path.v`` and ``tx_slot_config.v`` of 44db980,
before the input stage, placed by ``--override`` (not committed), the six
cases gave 5 of 6: anchor_commit_at passed and anchor_commit_after failed,
because that RTL restarts on the word of the cycle after the anchor (muted
from DAC sample 121, no switch report). The cases therefore see the shift of
one cycle.

Checks seen to fail
-------------------

Scratch copies of ``tx_slot_config.v`` in ``/tmp`` were run with
``run_tx_tests.py --override`` on the six cases:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cases passed
   * - input stage slot choice from an anchor copy one cycle late, every slot
     - 1 of 6 (commit_before, where both halves are set 1)
   * - ramp field choice from a ramp-clear copy one cycle late
     - 0 of 6
   * - slot choice one cycle late for slot 5 alone
     - 2 of 6 (offer_after, where the word of the anchor's cycle holds zeros, and commit_before)
   * - the anchor's offer decision ignores a rise of the flag in its own cycle
     - 4 of 6 (offer_before and commit_at fail)

A scratch copy of ``run_tx_tests.py`` that expects the restart on the armed
set, and the opposite choice for the commit's word, passed 0 of 6. One that
aims the ARM's word a cycle later than it checks failed anchor_offer_at with
``the word must land at anchor +0 alone ... [1]``. restart_arm on the first
of the faults above failed with no latency matching the model (27,956 samples
differ), COMMITS 1 and FRAMING_LOSSES 13 against 1. ``negative_checks.py
--only anchor_arm_landing anchor_arm_no_anchor`` caught both corrupted logs
of restart_arm.

Top-level scenario
------------------

restart_arm runs in the host-timed mode with frames of 512 words. A stray
frame start 160 words before a frame start mutes the output, and rx anchors
again on that frame start. The host writes ARM so that its 32nd bit rises
590 ns before the frame start is sent, and the set commits at the
next frame start, the earliest after a restart, so its Sw is index 339. The
testbench logs tx's anchor and the valid flag of tx's word, and the check
holds the word within one cycle of the anchor. The word follows the first
cfg edge after the ARM's bit, so it moves in steps of 4.9 tx cycles:

.. list-table::
   :header-rows: 1

   * - Scenario lead (words)
     - ARM bit before the frame start (ns)
     - Word against the tx anchor (tx cycles)
   * - 400
     - 530
     - +9
   * - 400
     - 550, 560, 570
     - +4
   * - 400
     - 580, 590, 598, 603
     - -1
   * - 399
     - 590
     - 0

::

   acquisition 1 (anchor word 48015, end of stream): latency 319, 14155 samples compared, 14295 nonzero
   stray_start at word 47855: first zero sample 11 output samples after the fault
   counter commits 2
   counter framing_losses 1
   ARM's set word at tx anchor +0 (frame start 48015)

Runs
----

At 9fbb30a, with the three commands side by side:

.. list-table::
   :header-rows: 1

   * - Command
     - f84ceca
     - 9fbb30a
   * - ``make unit-tx``
     - 30 of 30, 2 min 37 s alone
     - 35 of 36 (anchor_commit_at), 4 min 29 s
   * - ``make unit-tx-cells``
     - not run
     - 16 of 17 (anchor_commit_at), 2 min 51 s
   * - ``run_top.py --set ci --jobs 2 --monitor-window 250 --only restart_arm host_timed anchor_flag``
     - anchor_flag 22 s, host_timed 26 s
     - all pass and LATENCY 319, anchor_flag 34 s, host_timed 43 s, restart_arm 37 s

Alone, the six cases took 32 s with the testbench build, and restart_arm 26
to 32 s. CI gains them in ``make unit-tx`` and ``make unit-tx-cells`` and
the scenario in ``make tb``.

Fix
---

The anchor's offer decision now reads ``next_valid``, the flag of the
anchor's own cycle, in place of ``next_valid_q``, so the flag and the
committed half come from the same word. At 7c5b1d2 the six cases pass
(32 s), ``make unit-tx`` passes 36 of 36 and ``make unit-tx-cells`` 17 of 17.
anchor_commit_after still restarts on the old set and switches to the
withdrawn one, which is the outcome the rule gives for a word after the
anchor.

Not run
-------

- ``make tb``, ``make ci``, ``bash .ci/run``, ``make mutants``, the coverage,
  netlist and four-state runs. Icarus only compiled the top-level testbench
  with the new probe.
- The anchor's TRIM load takes the word of the cycle before the anchor. No
  case can show it at the DAC, because the FHB output is zero until the
  restart switch loads the trim again at index 83.
- The aim of restart_arm rests on the cfg phase of this scenario. A change of
  the cfg timing can move the word out of its window, and the check then
  fails.
