tx timing: anchor copies and the read port
==========================================

Release 1.2 needs tx at 129.02 MHz (7.75 ns, 5% above 122.88 MHz) on the
committed seed of the full device. At release 1.1 the tx limit on seed 1 was
the anchor: one flop drove the read-delay clear, the read-phase copies and the
slot configuration, so its net spread over the die, and its far loads had
logic behind them. The read registers sit by the alignment buffers in the
upper half, and the slot configuration, the output gate and the NCOs sit in
the lower half.

Cause
-----

Release 1.1 already gave each NCO clear and the ramp clear a copy of the
anchor, but the anchor itself (merged by yosys with copy 7) still drove 115
loads: the 48 read-delay flops, the six read-phase copies, the switch
decision and loads of the slot configuration, and the output gate. Wherever
the placer put it, one side was far. On seed 1 of afe3998, whose RTL is that
of release 1.1, the placer put it at (35,64) and the switch decision next to the
tags at (63,49), with the switch copies back at Y 74:

::

   clk-to-q  0.40  0.40 Source output_path.control.anchor_copy[7].copy_TRELLIS_FF_Q.Q
   routing   2.62  3.02 Net output_path.anchor (35,64) -> (63,49)
   logic     0.18  3.20 ... three more LUTs of switch_next ...
   routing   2.57  7.55 Net output_path.slot_config.switch_next (59,51) -> (54,74)
   1.12 ns logic, 6.43 ns routing

The same run has the read-delay clear at 7.44 ns and the MISSING_SAMPLES and
MUTES enables at 7.21 and 6.60 ns. The enables are the missing flag of the
slot configuration, gated with the saturation of the count, on 64 counter
flops in the control.

Fix
---

- Every part takes a copy of the anchor of its own: the read registers
  (``read_anchor``), the switch decision of the slot configuration
  (``switch_anchor``), its output fields, enables and trim
  (``field_anchor``), and the output gate (``output_anchor``). Each copy is
  loaded from ``anchor_next``, the AND of ``marker_rose`` and
  ``framing_synced`` that also loads the anchor, so every copy is asserted in
  the same cycle as the anchor. The net that crosses the die is now
  ``anchor_next`` itself, one LUT after its two flops, with 15 flop inputs
  and no logic behind them.
  The copies carry ``keep``, because yosys merges equal flops (a two-bit
  copy was merged into one bit in a first synthesis).
- The read-phase copies toggle on their own (``copy <= !read_anchor &&
  !copy``) in place of taking the next phase from the schedule. They are now
  nine, one per slot pair of each stage and one for the index and valid bits,
  so that no copy reaches the entries of both groups.
- The read delay keeps its clear only on its first three stages, which the
  read registers and the tag check use. The 44 later stages have no clear,
  and the output gate ignores their output for the 44 cycles after each
  anchor (``anchor_age``, ``anchor_quiet``).
- MUTES and MISSING_SAMPLES step from registered events, one tx cycle later.
  The count reaches cfg through a Gray code and two cfg flops, so a host
  read cannot tell one tx cycle apart, and no specification figure gives
  it.
- The alignment buffers of both groups take the read strobe and index from a
  copy of the read schedule with its own anchor and phase (``port_read``,
  ``port_index``), because after the changes above the schedule moved between
  the two groups and the read address became the tx limit (below).

No stage was added or removed, so L0 stays 319 and the mute budget stays 30
tx cycles. No path inside tx is treated as multicycle.

Why the changes are exact
-------------------------

- A copy loaded from ``anchor_next`` with the same reset equals the anchor in
  every cycle.
- The phase obeys ``phase' = !anchor && !phase`` from reset 0. A copy that
  obeys ``copy' = !read_anchor && !copy`` from reset 0 follows the same
  recurrence with an equal input, so it equals the phase in every cycle.
- With a clear on every stage, the flag at stage 47 in cycle t is
  ``buffer_read(t-47)`` with no anchor in cycles t-47 to t-1. Stage 3 gives
  ``buffer_read(t-47)`` with no anchor in t-47 to t-45 when delayed by 44
  cycles without a clear, and ``anchor_quiet`` is 1 exactly when there was
  no anchor in t-44 to t-1 (``anchor_age`` loads 44 on an anchor and counts
  down to zero). The AND is the flag of the cleared delay. Both start from
  zero at a tx reset.
- The port copy of the schedule has the recurrences of ``phase``,
  ``buffer_index`` and ``buffer_read``, with its own anchor copy, the shared
  ``running`` and ``reading``, and the same reset, so it equals them in every
  cycle.

The new ``tx_control`` was checked against that of afe3998 by yosys
(``equiv_make``, ``equiv_simple -seq 4``, ``equiv_induct -seq 4``,
``equiv_status -assert``) in a wrapper that compares every output, with each
anchor copy against the old anchor, ``port_read`` and ``port_index`` against
the old ``buffer_read`` and ``buffer_index``, and the Gray counts against the
old ones a cycle later. All 190 ``$equiv`` cells were proven, the outputs
among them. The internal counts
were left out of the name matching because they lag by design. The check
failed, as it should, on a copy whose port index steps by two and on one
whose switch copy takes ``marker_rose`` alone. The wrapper and the script are
not kept in the repository. ``equiv_induct`` proves the induction step, and
the base case rests on the equal reset values of the two. The ``tx_path`` changes (the read delay, the read
copies) were not checked formally; they rest on the argument above and on the
unit and top-level runs below.

Runs
----

Every place and route ran ``make pnr SEED=1`` (``flow/pnr.sh`` as committed,
two threads) on the synthesized netlist of the tree named. The run of
afe3998 was made in an export of that commit (``git archive``) with its own
``build/``.

.. list-table:: Seed 1 of the full device, MHz
   :header-rows: 1

   * - Tree
     - eng (92.16)
     - rx (122.88)
     - tx (122.88)
     - cfg (25)
     - tx limit
   * - afe3998
     - 121.20
     - 123.41
     - 132.47
     - 51.46
     - anchor copy -> switch copies, 7.55 ns, 6.43 ns routing
   * - 5ff39ac
     - 94.69
     - 135.04
     - 129.72
     - 54.42
     - buffer_index -> group 1 read address, 7.71 ns, 6.96 ns routing
   * - bfc9a0f
     - 128.39
     - 134.12
     - 142.65
     - 44.18
     - playback RAM B address, flop to DP16KD, 7.01 ns, 6.44 ns routing

afe3998 reproduced the seed 1 figures of release 1.1 exactly. Neither run
reported a hold violation, nor did the run of bfc9a0f.

At 5ff39ac the anchor left the tx list: the switch copies fell from 7.55 to
6.90 ns, and the read-delay flops and the counter enables went below 6.5 ns. The
schedule was then placed at (46,30), between the two groups, and the read
address of group 1 became the limit:

::

   clk-to-q  0.40  0.40 Source output_path.control.buffer_index_TRELLIS_FF_Q_8.Q
   routing   1.83  2.22 Net buffer_index[8] (46,30) -> (49,45)
   logic     0.18  2.40 Source group1.align_buffer.port_index_LUT4_Z_6.F
   routing   5.13  7.53 Net group1.align_buffer.port_index[8] (49,45) -> (87,46)
   setup     0.17  7.71 Source group1.align_buffer.bank[3].part[0].ram.ram.ADB10

The same run moved eng from 121.20 to 94.69 MHz, on the half-band engine's
write data in group 1's band (8.73 ns of routing from
``group1.hb_engine.write_bank[2].sample_of_bank`` to
``buffer_write_data``), which no change here touches. The move comes from
the placement of the whole die, and one seed cannot tell more.

With the read port copied (bfc9a0f), the read address fell to 5.80 ns and
the entry enables below 4 ns. tx on seed 1 is 142.65 MHz, 10.6% above the
release 1.2 target, and eng came back to 128.39 MHz. The tx limit is now the
read address of playback RAM B, a flop driving sixteen DP16KD that lie along
row 70 from X 42 to X 118, with no logic on the path:

::

   clk-to-q  0.40  0.40 Source output_path.sample_rams.play_address_b_TRELLIS_FF_Q_7.Q
   routing   6.44  6.84 Net output_path.sample_rams.play_address_b[7] (118,69) -> (42,70)
   setup     0.17  7.01 Source output_path.sample_rams.playback_ram_b.bits[6].ram.ram.ADB8

That address belongs to ``playback_capture``, which was not changed here. A
copy of the address per half of the row would take the next step if tx
margin is needed.

tx endpoints at 6.5 ns or more on seed 1, grouped by sink (from
``detailed_net_timings`` of the report):

.. list-table::
   :header-rows: 1

   * - Sinks
     - afe3998
     - 5ff39ac
     - bfc9a0f
   * - slot configuration switch copies
     - 7.55 (7)
     - 6.90 (1)
     - none (5.71)
   * - read-delay flops (anchor clear)
     - 7.44 (14)
     - none
     - none (5.64)
   * - set-transfer destination enables, from the copied load strobes
     - 7.38 (19)
     - none
     - none (6.01)
   * - MISSING_SAMPLES and MUTES enables
     - 7.21 (32), 6.60 (23)
     - none
     - none (6.41)
   * - pending fields from the load multiplexer
     - 7.14 (13)
     - none
     - none (6.09)
   * - CORDIC carry chains
     - 6.95 (17)
     - 6.54 (1)
     - none (5.99)
   * - alignment-buffer read address, group 1
     - none (6.46)
     - 7.53 (12)
     - none (5.80)
   * - entry registers, enable from the read-phase copies
     - none
     - 7.12 (4)
     - none (below 4)
   * - entry registers, from group 1's slot-order select
     - none
     - 6.95 (4)
     - none (below 4)
   * - capture RAM address
     - none
     - 6.66 (1)
     - none (6.35)
   * - playback RAM read address
     - none (5.57)
     - none (5.59)
     - 6.84 (5)

The set-transfer enables and the load multiplexer belong to the slot-set
transfer of the control unit and were not changed; they fell below 6.5 ns at
5ff39ac through placement alone.

Output path out of context (``make ooc-tx``, seed 1, targets tx 164 and cfg
33.3 MHz):

.. list-table::
   :header-rows: 1

   * - Tree
     - tx
     - cfg
     - Logic cells
     - Flip-flops
     - Worst tx path
   * - afe3998
     - 199.76
     - 117.45
     - 12,845
     - 13,809
     - slot 7 missing flag -> MUTES enable, 5.01 ns
   * - 5ff39ac
     - 201.09
     - 116.06
     - 12,830
     - 13,823
     - CORDIC residual chain of rotator 3, 4.97 ns
   * - bfc9a0f
     - 198.81
     - 119.92
     - 12,869
     - 13,841
     - slot 2 valid bit -> switch copy of slot 0, four LUTs, 5.03 ns

No tx path of the out-of-context run reaches 6.5 ns before or after, so none
was changed on its account. The unit alone is compact and does not show the
cross-die routes of the full device. The copies cost 24 logic cells and 32
flip-flops out of context.

Checks
------

.. list-table::
   :header-rows: 1

   * - Command
     - Tree
     - Result
   * - ``make lint``
     - bfc9a0f
     - no warning
   * - ``make unit-tx``
     - 5ff39ac and bfc9a0f
     - 29 of 29 cases passed each time
   * - ``make tb JOBS=1 BUILD_JOBS=1``
     - 5ff39ac
     - 25 scenarios bit-exact, latencies 319 or 320, LATENCY 319, 19 min
   * - ``make tb JOBS=1 BUILD_JOBS=1``
     - bfc9a0f
     - 25 scenarios bit-exact, latencies 319 or 320, LATENCY 319
   * - ``make fanout``
     - bfc9a0f
     - 36 nets above 100 loads, 36 kept

``make fanout`` on the final netlist had one net above 100 loads that the keep
list did not hold: ``dac_b_txenable_LUT4_B_C_LUT4_Z_C[0]``, 195 loads, which
is ``control.walking`` (driver ``control.arming.walking``) under a name that
yosys gave it in this netlist. It was kept with the reason of
``control.walking``. The rows for ``output_path.anchor`` and
``output_path.read_phase[*]`` were removed, because those nets are now below
100 loads.

Not checked
-----------

- Seeds 2 to 4 of the full device, and the release rule, were not run. The
  figures above are one seed each, and the eng fall at 5ff39ac shows how far
  one seed can move.
- ``make mutants``, the netlist smoke test, coverage and the four-state run
  were not run. The port copy and the read-phase copies have no planted
  fault.
- The ``tx_path`` changes were not checked formally.
- The crossing check was not run on the new routed design. No crossing was
  changed.
- The keep row of the renamed ``control.walking`` holds only while yosys
  keeps that name, as the known issue on the keep list by name says.
