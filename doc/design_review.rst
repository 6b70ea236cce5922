Design review
=============

The plan was reviewed before design work by working concrete cases through it:
rates, buffer depths, clock crossings, resources and pins. Each row below is a
fault that a case showed, the fix now in the specification, and the test or
run that covers it. A second set of cases (C1 to C6) was worked through the plan
later, and each is entered the same way. The power ramp and delay trim of the
next image were reviewed the same way before their design (R11 to R13), and so
was the link lane training of release 1.2 (R14 to R19), the power meter
and over-power protection of release 1.3 (R20 to R24), and the crest factor
reduction of release 1.4 (R25 to R31). Tap figures in R14 to
R19 take the 25 ps DELAYF step that the I/O timing note assumes, so one bit is
81 taps and an open eye about 32. The review found that entering or leaving
training with a commit outstanding, a ramp notice in flight or an eng or tx
reset follows the existing framing-loss rules. The top-level scenarios
``training_mid_traffic`` and ``training_commit`` run those cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The chains delay 83 (5 MHz), 39 (10 MHz) and 17 (20 MHz) samples at
       61.44 Msps. Read at one index, a 10 to 5 MHz change moves the carrier
       by 88 DAC samples and a retune lands on the tail of the old frame.
     - serious
     - Buffer write offsets of 0, 44 and 66, so every carrier has the 5 MHz
       latency, and output changes applied at the switch index ``4Tc + 83``.
     - ``tests/model/test_latency.py``, engine unit scenario mixed, top-level slot_changes
   * - R2
     - Frame counts are local. After a link outage rx restarts its count while
       eng and tx keep theirs, so one commit is applied at different frames.
     - serious
     - Commit flag C on the frame start word, the change carried with the
       samples as an epoch bit, and no domain using another's frame count.
     - ``tests/model/test_commit.py`` and ``test_restart.py``, link unit cases basic, host and rx_soft, top-level host_timed and resets
   * - R3
     - With both FIFO pointers at 300 when the link clock stops, an rx reset
       alone sets the write pointer to 0 while eng keeps 300, sees 724 entries
       and replays stale RAM without a mute.
     - serious
     - Each FIFO resets as a unit: a synchronized flush empties it on the eng
       side and discards up to a restart entry, and the write side waits.
     - link unit case r3 (clock stopped at W = R = 300), top-level resets
   * - R4
     - After an odd number of commits a toggle crossing rests at 1, and a reset
       of one side alone looks like a commit of default registers, or like a
       marker to tx.
     - serious
     - Four-phase handshakes that reset to the same idle state at both ends,
       requests ignored while the sender is in reset, and anchoring only on a
       marker qualified by framing.
     - control unit testbench tb_cfg_top (commit handshake with an rx reset in it), top-level resets and reset_access
   * - R5
     - A slip of one edge-clock cycle keeps the heartbeat and tags valid, and
       the only fixed pattern comes once per 122,880 words, so garbage reaches
       every carrier for a whole frame.
     - serious
     - Framing lost on a misplaced frame start or on 3 parity or position
       errors in 16 words. The mute bound is derived in the specification.
     - ``tests/model/test_link.py`` (every whole-word slip, two-bit clock slip), link unit cases misplaced, parity and dropped, top-level link_faults with the mute count
   * - R6
     - A half-band sized for the occupied edge images the CF transition band
       at 56.6 dB, and a 20 MHz carrier could reach the FHB transition band.
     - serious
     - HB1 and HB2 with passband 0.1 and stopband 0.4, a 47-tap FHB to
       25.6 MHz, and a tuning limit per bandwidth from the rounded cascade.
     - filter response run record (``scripts/measure_filters.py``), ``tests/model/test_coefficients.py``
   * - R7
     - A plain marker synchronizer uses the whole one-sample tolerance, so
       wander after anchoring gives three latency values.
     - serious
     - First marker flop on the falling tx edge, so the latency takes at most
       two adjacent values for wander under half a sample.
     - top-level phase_sweep (13 acquisitions at random link phases with wander)
   * - R8
     - A DSP row holds 52 multipliers and a group needed 54, and the
       lower-right quadrant lacked multipliers and EBR.
     - serious
     - Half-bands as shift-and-add, each CF alone in its DSP row, gains and
       FHBs in the third, playback and capture spread along two EBR rows.
     - rows of every full place-and-route record in ``runs/`` (``scripts/placement_picture.py``)
   * - R9
     - With drifting phases the RTL output is one sample later after some
       acquisitions, so a fixed-latency comparison fails a correct design.
     - minor
     - The testbench finds the latency per acquisition, checks it is one of
       the two allowed values, then compares bit for bit.
     - the latency search of ``tests/top/check_top.py`` in every top-level scenario
   * - R10
     - The LUT total of the plan is above the 49,300 of the requirements.
     - not a fault
     - The requirements' figures are estimates. The README reports the
       measured figures beside them.
     - resource table of the README
   * - C1
     - The reference fails while the link runs, so tx is held in reset while
       a marker request waits. tx leaves reset later and takes the old request
       as a marker arriving now, 123 samples late.
     - serious
     - After a tx reset, tx acknowledges a request that is already high
       without anchoring, asks for a resync and anchors only on a later
       rising request.
     - output unit case reset_marker
   * - C2
     - A reset of rx alone puts its epoch back to 0 while eng and tx hold 1,
       so they apply an armed set that was never committed.
     - serious
     - The committed set lives in cfg outside the domain resets. Every restart
       reloads it in all three domains with the epoch restarting at 0.
     - ``tests/model/test_restart.py``, link unit case rx_soft, top-level resets
   * - C3
     - The forwarded clock misses four cycles, two whole words. Parity and the
       heartbeat stay good and every carrier moves two slots until the next
       frame start.
     - serious
     - A PRBS7 position sequence in the C bit of every word but the frame
       start, counted with parity in the 3-in-16 rule.
     - ``tests/model/test_link.py`` (two words lost at all 127 phases), link unit case dropped, top-level link_faults
   * - C4
     - A removed slot has no samples after the commit, so no entry carries the
       new epoch, tx reads stale tags and mutes both antennas.
     - serious
     - A commit entry in every slot FIFO at each commit, and fill entries of
       zeros up to and including the switch index, which carries the new
       epoch.
     - ``tests/model/test_commit.py`` (removal per bandwidth), engine unit scenario mixed, top-level slot_changes
   * - C5
     - A change to a larger offset (5 to 10 MHz) leaves 44 buffer entries that
       neither chain writes, and tx mutes both antennas.
     - serious
     - The engine writes zero fill entries with valid tags over the gap.
     - ``tests/model/test_commit.py`` (5 to 10 MHz), engine unit scenario mixed, top-level slot_changes
   * - C6
     - The two bank edge clocks of DAC B can start one cycle apart, so I and Q
       are mispaired on some power-ups.
     - serious
     - The stop release is retimed on the ungated 245.76 MHz clock with bounded
       delay to every tx ECLKSYNCB, and the CLKDIVF and ODDRX2F resets are
       released while the edge clocks are stopped.
     - control unit testbench tb_edge_start (42 release phases), stop-net check of ``flow/post_route.py`` in every full place and route
   * - R11
     - The trim's delay line placed between the playback selection and the
       mute register silences an antenna that plays back with no link,
       because STATUS.MUTE is 1 until tx anchors. Every framing loss then
       zeroes the playback, every anchor cuts up to 31 samples out of it, and
       the playback start bound grows from 24 to 55 tx cycles.
     - serious
     - The delay line sits between the FHB and the mute register, ahead of
       the playback selection, so only the link path is trimmed and the mute
       still acts after the trim (bound unchanged at 30 tx cycles).
     - ``tests/model/test_trim.py`` (playback with TRIM 31 and no link, a mute
       with a trim set); top-level scenarios ``trim`` (trim limits, a trim
       change and a mute with TRIM 31 against the model's mute window) and
       ``trim_playback`` (TRIM 31 armed, playback bit-exact and never cut
       while STATUS.MUTE is set); tx unit case ``trim_mute``;
       ``trim_playback_committed`` (TRIM 31 committed, then the link stopped,
       playback bit-exact and never muted) and ``trim_link_faults`` (the mute
       bound scenario with both trims at 31)
   * - R12
     - Measured against the gain stage alone, a tenth is tens of cells. The
       ramp needs about 66 LUT4 and 40 flip-flops per slot (22-bit
       accumulator, factor state, ramp-down trigger and a 4:1 shifter for
       ``k`` = 3 to 6), about 530 LUT4 and 320 flip-flops for eight slots, and
       a 32-deep LUT-RAM trim adds about 260 LUTs.
     - serious
     - The growth limit is measured on the combiner unit (slot gains,
       combiner trees, FHBs and the new logic) out of context, in logic cells
       and flip-flops, against release 1.0. cfg forms the pre-shifted ramp
       steps at ARM, which removes the shifter, and each trim is one DP16KD.
     - ``make ooc-growth``, out-of-context size of the scheduler and the
       combiner unit against the release 1.0 baseline
       (``runs/growth_baseline.rst``). With the ramp and the trim built the
       combiner unit is 2,675 logic cells and 4,334 flip-flops against limits
       of 2,699 and 4,382 (``make ooc-growth`` at 474bc7f,
       ``runs/release_1_1.rst``)
   * - R13
     - Commit 1 adds slot 0 with a ramp and GAIN 0x8000 (``g_eff`` 19,899),
       commit 2 halves the gain without a ramp, and commit 3 removes the slot
       with ``R = 64``. 64 steps of 9,949 from the stale accumulator leave a
       gain of 9,950 at ``B_off``, where the formula gives zero. A carrier
       started without a ramp fails the same way.
     - minor
     - The formula for ``f`` is normative. The accumulator holds
       ``g_eff << 6`` of the set in effect outside the ramps. At every ``Sw``
       it adds the difference between the new and the old full value, which
       cfg forms at ARM from both sets, and a restart clears it and adds the
       full value of the committed set. A ramp-down then starts from the gain
       in effect without a load.
     - ``tests/model/test_ramp.py`` (a gain change between a ramped start and
       a ramped stop, a start without a ramp followed by a ramped stop, the
       accumulator rule against the formula, and the stale accumulator shown
       to miss). Top-level scenario ``ramp_stale`` and tx unit cases
       ``ramp_gain_change`` and ``ramp_unramped_start``
   * - R14
     - The frame lane's eyes are centred at taps 32 and 113, with runs of 33
       and 31 taps, and a sweep that takes the widest run puts it at tap 32.
       Data lane 5 arrives 1.0 ns (40 taps) later, inside the skew limit of
       1.140 ns then stated, so its eye for the frame lane's bit is centred
       at tap -8. Only taps 0 to 8 are open, and the lane sits at tap 4,
       0.30 ns off centre against a margin of 0.285 ns. Keeping every
       frame-lane eye does not help. With the frame lane's eyes at taps 23
       and 104 and data lanes 0.6 ns either side, neither eye leaves both
       data lanes a full eye.
     - serious
     - A whole-bit slip per data lane (LANE_SLIP, -4 to +3 bits) taken from
       a 12-bit window ahead of the word, with no added stage. The sweep
       centres every lane on its own widest error-free run of the
       self-check, then keeps the one slip with no cross-check error. The
       static skew limit follows from the slip range (I/O timing note).
     - top-level ``training_sweep`` (one data lane 1.0 ns late and one
       1.0 ns early, the frame lane's eyes at taps 23 and 104, one lane a
       whole bit off, every lane centred and the link acquired bit-exact
       afterwards, ``make top-sweep``); ``training_eye_choice`` (the frame
       lane's runs 31 and 32 taps wide, a data lane beyond the skew limit
       with no slip at the frame lane's first tap, pass 2 run again at its
       second run and every lane passing, ``make top-sweep``);
       ``training_sweep_reduced`` in CI over taps 19 to 41; link unit cases
       train_slip_a, train_slip_b, train_slip_framed_1 and
       train_slip_framed_2
   * - R15
     - Payload breaks the PRBS-15 recurrence in 15 of 16 words, so counts
       that run in operation saturate a 32-bit rx counter after about 37 s.
       The clear resets only the cfg copy, so every later sweep reads zero
       at all 128 taps on all 17 counts, and every lane is placed at tap 63
       with none reported failed.
     - serious
     - The checkers count only while rx sees TRAINING. The rx counts are
       5 bits and wrap, cross as Gray codes, and only the 16-bit cfg copies
       saturate.
     - top-level ``training_wrap`` (a sweep after traffic past the wrap of
       the rx counts, and a copy driven to 65535 and cleared) and
       ``training_mid_traffic`` (training entered in mid-traffic, with
       FRAMING_LOSSES and MUTES stepping once and no training count
       outside it); link unit cases train_checker and train_enable (the rx
       counts' wrap); control unit testbench tb_cfg_training (saturation and
       the one clear)
   * - R16
     - Nine lanes at 100 LUTs exceed the 805 LUTs of room below the link
       receiver's estimate. Seventeen counts crossed the way the 32-bit
       counters cross take 66 rx and about 94 cfg flip-flops each, over
       1,100 in rx and 1,500 in cfg, where the plan had 540 in all.
     - serious
     - 5-bit wrapping rx counts crossed as Gray codes and 16-bit cfg copies,
       with the estimate in the specification's resource budget. The link
       receiver and control units are measured out of context before and
       after.
     - ``make ooc-link`` and ``make ooc-cfg``: at 5e43e52 the link receiver
       has 2,195 logic cells and 2,159 flip-flops and the control unit 3,756
       and 10,600; at 7b281d5, with training, the link receiver has 2,852
       and 2,583 (rx 190.55 MHz against 164) and the control unit 4,969 and
       11,216 (cfg 67.37 MHz against 34). The link receiver run then also
       holds the bit alignment, which release 1.1 keeps in the link input.
   * - R17
     - SOFT_RESET.RX or a link clock loss returns every DELAYF to tap 0, and
       the lanes walk back one tap per 4 rx cycles. A lane dwelling at tap 60
       with an open run from 44 to 76 spends 176 words at closed taps and
       reads 176 errors at tap 60. Its run splits, which moves the chosen tap
       8.5 taps (0.21 ns) off centre.
     - minor
     - The checkers count nothing in an rx reset or until 4 rx cycles after a
       walk ends, and VOID marks the dwell for the host to repeat.
     - top-level ``training_reset_dwell`` (an rx reset inside a dwell, VOID
       read and the dwell repeated, the same taps chosen as without the
       reset, ``make top-sweep``), an rx reset inside the dwell at tap 30 of
       ``training_sweep_reduced`` in CI, link unit case train_enable (no
       count in the 4 cycles after a walk), control unit testbench
       tb_cfg_training (VOID rules), and ``training_sweep`` (no count from
       the walks between taps, no void dwell)
   * - R18
     - An all-zero stream satisfies the PRBS-15 recurrence, so a frame lane
       held low reads no errors at any tap and takes tap 63, and every good
       data lane is then reported failed.
     - minor
     - A word is also in error while the lane's last 15 bits are all zero,
       which PRBS-15 never sends. A failed frame lane ends the sweep after
       pass 1.
     - top-level ``training_stuck_lanes`` (one lane stuck low, one stuck high
       and one skewed beyond the slip range, each reported failed and given
       neither a tap nor a slip); link unit cases of the checker (all-zero and
       all-one streams, train_faults); ``training_sweep`` (no error from the
       rule on a good lane)
   * - R19
     - The sweep's time was not derived. Counted from the transfers at the
       3 MHz SPI clock, a first pass and a second pass over all 128 taps take
       201 ms, 232 ms with a separate clear per count, and more with a second
       pass per frame-lane eye.
     - minor
     - One write clears every count, and the second pass dwells once per slip
       at the chosen taps. The interface specification counts the transfers:
       103.94 ms with a dwell of 2^16 words, and at most 109.95 ms when the
       second pass runs again with the frame lane at its second run.
     - the transfer count of the interface specification (Lane training
       sweep), derived and not timed by a test
   * - R20
     - The clear crosses to tx only as an event. At power-up, after a tx
       reset or a reference relock, tx waits for a clear that never comes,
       and both antennas send zeros with STATUS showing no trip. With q = 4
       and OVERPOWER_COUNT 1 and the power still high, a repeated clear pulse
       still in flight reopens the gate on a trip that cfg has not yet
       registered.
     - serious
     - cfg's trip flop crosses as a level on a synchronizer whose tx flops the
       tx reset sets. tx holds its trip request through a tx reset until cfg
       acknowledges it, keeps the gate closed while either is set, and a
       request wins over a clear that meets it.
     - top-level ``overpower_clear_still_over``, ``overpower_resets`` (tx
       resets with and without a trip), ``overpower_domain_resets`` (rx and
       eng resets and a framing loss, before and during a trip),
       ``overpower_ref_loss``, ``overpower_board_reset`` and
       ``power_reset_access``; tx unit cases of the trip and clear; control
       unit cases of the trip, the clear and the request that meets it
   * - R21
     - cfg runs from the free oscillator, so a clear or a set of settings
       reaches tx on one of two adjacent tx cycles and, at q = 4, in one of
       two windows. Every later reading and trip sample then moves, and a
       sample-by-sample comparison fails in some runs.
     - serious
     - Settings and clears are taken only at a window start, tx reports the
       sequence number of the window that took each, the specification bounds
       the delay from the SPI write once, and the model takes the reported
       windows as inputs.
     - top-level ``overpower_phases`` (settings and clears at several phases
       of cfg_clk, each within the bound and bit-exact), the bound checked at
       every write in every scenario
   * - R22
     - A clear steps every remaining carrier from zero to its full gain
       mid-symbol on both antennas, where every other start is ramped.
     - minor
     - The trip holds the link path's mute, and the opening requests a
       resync, so the link path returns through a restart with every enabled
       slot ramped from index 83 at ``L0``.
     - top-level ``overpower_clear_restart`` (ramps set, the restart
       bit-exact at latency 319 or 320)
   * - R23
     - The plan's budget gives 104 multipliers, so four more make 108, not the
       102 that the plan states.
     - minor
     - The specification takes the measured base of 98 MULT18X18D and gains a
       resource row for the meter.
     - synthesis of the whole image: 102 MULT18X18D in ``make release`` at
       14d522a (``runs/release_1_3.rst``)
   * - R24
     - An 8-bit window sequence number wraps every 533 us at k = 8, so a host
       polling every 1 ms cannot tell how many windows ended.
     - minor
     - A 16-bit sequence number, wrapping after 136 ms at k = 8.
     - top-level ``power_burst_read`` (the number read across more than 256
       windows); control unit case of the sequence number
   * - R25
     - A 5 MHz carrier's occupied edge is 0.5 MHz from its adjacent channel,
       and a 128-tap window at 122.88 Msps needs about 3.5 MHz of transition
       for 60 dB. With pulse components as wide as the carrier, one 5 MHz
       carrier gave -61 to -54 dBc of CFR noise in the adjacent channel, and
       eight contiguous 5 MHz carriers -59 to -55 dBc, against -65 dBc.
     - serious
     - Components may be narrower than the occupied band, ``L`` may reach
       256 (two pages still fit one DP16KD), and a sparse plan of 5 MHz
       carriers with empty channels beside each is among the plans on which
       ``N``, ``L``, ``W`` and the widths are chosen.
     - ``make measure-cfr`` on every plan of ``make measure-evm`` at both
       backoffs and the sparse 5 MHz plan: PAPR, EVM, CFR's contribution in
       each first empty adjacent channel and the drop rate
   * - R26
     - A generator is allocated ``W`` samples and the error's latency after
       its peak. A peak 20 samples before an anchor, left in CFR's input
       because a trip mutes after CFR, takes a generator after the anchor and
       plays past the plan's mask, and the FHB carries old content past the
       anchor too.
     - serious
     - At an anchor every generator is freed, no peak below ``a + TAIL``
       takes one, and the output of the ``D_cfr + TAIL`` cycles from the
       anchor is zero. The specification derives ``TAIL`` against the link
       path's zero stretch of about ``2(P + 83)`` cycles, so no link sample is
       lost.
     - tests/unit/cfr case ``anchor_peaks``, top-level ``cfr_trip_anchor``
       (a trip cleared with peaks in the cycles before the anchor) and
       ``cfr_link_loss`` (a link loss with peaks in flight), both bit-exact
       after the restart. Both are listed misses on their count reads, and
       ``cfr_trip_anchor`` cannot place a peak in the last cycles before the
       anchor, because the trip's mute stops the link reads about 7,500
       cycles before it (README, Known issues)
   * - R27
     - A stopped carrier fades from ``4Tc - R`` and plays at zero gain from
       ``B_off``, both ahead of ``Sw``, while a page change in the same commit
       leaves its component in flight until ``Sw + L``. At RAMP 6 and a CFR
       EVM of 3% the empty band holds noise about -30 dBc against its
       neighbour for at least 128 samples.
     - serious
     - Pages change only in commits that change no slot. A page-only commit
       drops a component before a stop and adds one after a start, retune or
       antenna move, and the specification derives the margins for any host
       timing. The interface specification gives the sequence and its time.
     - ``make measure-cfr`` across a stop and a start with their page-only
       commits (CFR's out-of-band contribution; not built, the measurement
       has one take), top-level
       ``cfr_plan_changes`` (add, remove, retune and bandwidth change with
       ramps and the page-only commits, CFR enabled and disabled by a commit,
       bit-exact)
   * - R28
     - S0 runs on page 0, the host writes page 1, arms S1 and the baseband
       commits it. tx reaches ``Sw`` at least 2.08 us later and old pulses
       read page 0 for ``L`` samples more, so a write to page 0 allowed at the
       commit lands under running generators at a time the model cannot
       place.
     - serious
     - tx returns a level per page, set while the page is in force or a
       generator plays it. cfg refuses a write, and flags it, while that
       level, the committed set or the armed set names the page, and holds
       the old page itself until tx acknowledges the switch.
     - tests/unit/cfr case ``page_take``, top-level ``cfr_page_refusal`` (a
       write into the old page after a commit and before its level falls,
       refused and flagged, the output bit-exact), ``cfr_tx_release_pages``
       (the committed pages' levels through a tx reset and a write into a
       page that no set names taken), control unit cases of the holds
   * - R29
     - The EBR estimate implied ``N = 6``, whose 20 multipliers per antenna
       break the cap of 18, and the logic figure did not follow from the
       plan's own table.
     - minor
     - ``N = 4`` with four multipliers per product or ``N = 5`` with three,
       at most 138 MULT18X18D and about 156 DP16KD, and about 50,000 logic
       cells from the 44,852 measured at release 1.3.
     - synthesis of the image against these figures (specification,
       Resource budget): 136 MULT18X18D, 156 DP16KD and 53,561 logic cells
       at 7287cb9 (``runs/cfr_timing.rst``), the logic above the plan
   * - R30
     - The mute keeps its tx timing while the link content moves ``D_cfr``
       later, so at a link loss release 1.4 mutes other content than release
       1.3 delayed, and the meter windows cover shifted content.
     - minor
     - With CFR off the reference is the release 1.4 model with CFR off, and
       every target of the requirements holds.
     - every CI top-level scenario against the release 1.4 model with CFR off,
       with the latency ``319 + D_cfr`` or one more at every acquisition and
       LATENCY read
   * - R31
     - A peak count can step every ``W + 1`` tx cycles, faster than the 40 ns
       cfg period when ``W`` is 3 or less, so a Gray count can change twice
       between cfg samples and read wrong, and a low threshold makes every
       local maximum a peak.
     - minor
     - The counts cross by a snapshot taken at each meter window end, with the
       window's sequence number.
     - tests/unit/cfr case ``threshold_limits`` (thresholds 1 and 32767),
       top-level ``cfr_threshold_low`` (threshold 1, the counts read back
       against the model)
