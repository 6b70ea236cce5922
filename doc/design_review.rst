Design review
=============

The plan was reviewed before design work by working concrete cases through it:
rates, buffer depths, clock crossings, resources and pins. Each row below is a
fault that a case showed, the fix now in the specification, and the test or
run that covers it. A second set of cases (C1 to C6) was worked through the plan
later, and each is entered the same way. The power ramp and delay trim of the
next image were reviewed the same way before their design (R11 to R13).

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
