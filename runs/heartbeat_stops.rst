Link stops that the monitor does not see
========================================

A stop of the link clock shorter than the link-clock monitor can see times out
tx's heartbeat after 16 tx cycles without a toggle and mutes both antennas. In
the RTL of 25b847f that mute asked rx for no resync, and rx keeps framing
through such a stop and raises its marker request only at an acquisition, so
tx never anchored again. STATUS stayed 0x01F, FRAMING_LOSSES did not step and
both DACs stayed zero until the host reset rx. The specification (Mute and
recovery) has every mute cause request a resync. ff8d358 adds the heartbeat
loss to the causes in tx_control.

The model took every stop as an rx reset, and the testbench gave it every stop
so, which is why no CI scenario showed the fault: each stop was long enough for
the monitor, whose hold of rx brings the restart. The model now takes a stop
without an rx reset as the heartbeat's mute, a resync at the first word after
the stop, realignment and the restart, counting one mute and one framing loss
(specification, What the model abstracts). The testbench logs the monitor's
decision (LINKLOST), tx's mute (TXMUTE) and rx's framing drop (RXLOST). A stop
during which the monitor holds rx stays an rx reset at the stop, and a hold
decided after the stop is an rx reset of its own from the LINKLOST line to the
rx release.

That second case appeared with the mend itself. The 2.5 us stops of
link_faults and phase_sweep are mostly seen by the monitor only at the end of
its window, up to 10 us after the stop. With ff8d358 rx first drops framing
for the resync 2 words after the clock runs again, realigns and anchors, so
the output restarts and then mutes again at the hold. With the checker of ff8d358,
which took those stops as rx resets, both scenarios failed on ff8d358's own RTL
and passed on that of 25b847f.

The new scenario link_short_stops (CI set, window 250) commits slots 1 (10
MHz, antenna A) and 4 (20 MHz, antenna B) at FRAME_LENGTH 256 and then stops
the link clock and every lane for 20, 17, 12, 40 and 64 tx cycles, each at
frame position 100 and followed by 1,200 good words. After each stop it reads
EVENTS.LINK_CLOCK_LOST, which must be clear, and MUTES and FRAMING_LOSSES,
each of which must step by one for a stop that mutes and by zero for one that
does not. Every acquisition is compared with the model bit for bit with
latency L0 or L0 + 1, and the final counts equal the model's. All stops are
below 0.584 us, the longest that no alignment of a 250-cycle window sees with
the testbench's periods (specification, Resets). The 17- and 12-cycle stops
are marked ``"mute": "heartbeat"``: tx's mute during the stop or within 32
words after it decides whether the heartbeat timed out, and either outcome is
then compared in full.

Commands and results
--------------------

``python3 tests/top/run_top.py --set ci --monitor-window 250 --only
link_short_stops`` on the RTL of 25b847f (``--override`` with that commit's
rtl/ exported to a scratch folder) and of ff8d358, with the tests of 20c0805::

   25b847f  FAIL link_short_stops (46 s, latencies [476])
       acquisition 1 (anchor word 13000, resync): no latency from L0 - 64 to L0 + 64
         matches the model; 41468 samples differ at the nearest, 476
       acquisition 2 (anchor word 34504, resync): ... 12738 samples differ
       acquisition 3 (anchor word 41672, end of stream): ... 25624 samples differ
       counter mutes reads 1, the model counts 3
       counter framing_losses reads 0, the model counts 3
       stop counts 1: FRAMING_LOSSES stepped by 0 over the stops at words 12844, of which 1 muted
       stop counts 4: MUTES stepped by 0 over the stops at words 34348, of which 1 muted
       stop counts 4: FRAMING_LOSSES stepped by 0 over the stops at words 34348, of which 1 muted
       stop counts 5: MUTES stepped by 0 over the stops at words 41516, of which 1 muted
       stop counts 5: FRAMING_LOSSES stepped by 0 over the stops at words 41516, of which 1 muted
   ff8d358  PASS link_short_stops (43 s, 655 us simulated, latencies [476])
       link stop at word 20012, 17 cycles: the heartbeat timed out
       link stop at word 27180, 12 cycles: the heartbeat did not time out
       stop counts 5: MUTES 4, stepped by 1 over the stops at words 41516
       counter mutes 4, counter framing_losses 4, counter commits 1

On 25b847f the first stop mutes for good, so the later stops find tx muted
and the 17- and 12-cycle stops count nothing.

.. list-table:: Link-stop scenarios, window 250 (ramp_restart 500)
   :header-rows: 1

   * - Scenario
     - RTL 25b847f, checker of ff8d358
     - RTL ff8d358, checker of ff8d358
     - RTL ff8d358, checker of 20c0805
   * - link_faults
     - passes
     - fails after the stop (32,224 samples differ)
     - passes
   * - phase_sweep
     - passes
     - fails at its last two acquisitions
     - passes
   * - trim_link_faults
     - not run
     - passes
     - passes
   * - link_short_stops
     - fails (above)
     - not written
     - passes in 43 s, 655 us simulated
   * - ramp_restart
     - not run
     - not run
     - passes, framing losses 1 and mutes 3, equal to the model

``make -C tests/top ci JOBS=3 BUILD_JOBS=3`` at 20c0805 on the RTL of
ff8d358 took 32 min 10 s: 50 scenarios and the latency check passed, 2 listed
misses (cfr_link_loss, cfr_trip_anchor), and cfr_power failed as a listed miss
that passes. Its miss is the settings take that ff8d358 also mends in
tx_power, so its listing is out of date and not a fault of the link stops.
Every scenario with a link stop, a link fault or a reset passed.

``tests/top/negative_checks.py`` over that run: the three new corruptions
(a loss not counted, the TXMUTE line of the 17-cycle stop removed, the
monitor's hold in link_faults removed) are caught. Of the others, the sweep
and netlist runs were not there, and training_crossing_late,
power_trip_pins_late and power_trip_pins_early found no line to corrupt,
also in a run with the tests of ff8d358 itself. ``make -C tests/top
link-stop-negative`` still fails its read (0x00000007 where 0x00000020 is
expected), now with the 0.5 us stop compared bit for bit. ``make
model-test`` at 20c0805: 997 passed. pytest of
``tests/model/test_restart.py``: 31 passed, and 14 of them fail on the model
of ff8d358.

Not covered
-----------

- The model drops framing for the resync at the first word after the stop.
  The RTL dropped it 2 words after the restart at the pins for every stop of
  20 cycles or more, and 5 words after it for the 14-cycle stop of a trial
  copy. A frame start 64 to about 70 words after the stop could be acquired by
  the model and missed by the RTL, which the checker then finds as a later
  anchor. link_short_stops keeps its stops 156 words before a frame start.
- A stop between 0.584 and 1.600 us is seen at some alignments of the CI
  window only, and no scenario runs one. Holds during a stop (ramp_restart's
  second, clock_monitors), during the realignment after the resync
  (ramp_restart's first) and after the restart's anchor (link_faults,
  phase_sweep) are run. A hold that reaches rx in the two words between the
  restart and the resync is modelled as one after the resync and is not run.
- The outcome of a 10- to 19-cycle stop is taken from the RTL. Trial copies
  of link_short_stops at ff8d358 timed out the heartbeat at 13, 14 and 17
  cycles and not at 11 and 12. In the runs above tx muted 127 to 157 ns
  (15.6 to 19.2 tx cycles) after a stop began, depending on where the last
  toggle fell.
- The production window of 1 ms, under which stops up to about 125 us can go
  unseen, is not run with a short stop.
