Link stops against the CI monitor window
========================================

The model takes every stop of the link clock in a scenario as an rx reset, so
every stop in CI must be long enough for the link-clock monitor to see it at
any alignment of its window, or the scenario must read what the monitor saw.
We listed each stop of the CI scenarios with its window. The bound is the
specification's ``2 * (40 ns * (W + 1) - (M - 1) * T_e)`` with the
testbench's periods (cfg 40.002 ns, ``T_e`` 130.176 ns) and twice its 2 ns of
wander peak to peak, which gives 1.600 us at 250 cfg cycles and 2.856 us at
500 (``doc/specification.rst``, Resets).

.. list-table::
   :header-rows: 1

   * - Scenario
     - Window
     - Stops
     - Bound met
     - Check of what the monitor saw
   * - clock_monitors
     - 250
     - one of 50 us
     - yes
     - STATUS and EVENTS read during the stop
   * - link_faults
     - 250
     - one of 2.5 us
     - yes
     - LINK_CLOCK_LOST read after the stop
   * - phase_sweep
     - 250
     - twelve of 2.5 us
     - yes
     - LINK_CLOCK_LOST read after each
   * - ramp_arm, trim, trim_link_faults
     - 250
     - one of 2 us each
     - yes, by 0.40 us
     - none
   * - ramp_restart
     - 500
     - two of 2 us
     - no, 0.86 us short
     - none
   * - reset_access
     - 250
     - 29 of 22.0 us
     - yes
     - the testbench waits for the monitor to hold rx
   * - trim_playback_committed
     - 250
     - one of 220 us
     - yes
     - STATUS read during the stop
   * - link_stop_unseen (negative)
     - 250
     - one of 0.5 us
     - must not be seen, and is seen at no alignment
     - LINK_CLOCK_LOST read, which must fail

Cause and fix
-------------

ramp_restart runs its monitor at 500 cycles, because it takes SOFT_RESET.RX,
whose 16-cycle stop of the rx edge clock a window of 250 cycles may count as a
loss. Its 2 us stops were below that window's bound, so the monitor saw them
only at some alignments of the window. Both stops now last 3.5 us, 0.64 us
above the bound, and each is followed, after its recovery, by a read of
EVENTS.LINK_CLOCK_LOST, which must be set, cleared before the stop. The
scenario still restarts with ramps after each stop, commits an armed set
across the SOFT_RESET.RX between them and counts commits, framing losses and
mutes exactly.

The other stops meet their bound. The specification now lists them all with
their margins.

Commands and results
--------------------

``make -C tests/top ci TOP_ONLY=ramp_restart`` and ``make -C tests/top
link-stop-negative`` at 33bba7c, and ``make tb`` for the whole CI set.

::

   PASS ramp_restart (40 s, 861 us simulated, latencies [319])
   LINKSTOP 436696501 9362 ... LINKSTART 440198803 9362          3.502 us
   00000026 link_clock_lost_1
   LINKSTOP 739294111 46124 ... LINKSTART 742797784 46124        3.504 us
   00000026 link_clock_lost_2
   FAIL link_stop_unseen (12 s, latencies [319])
       read link_clock_lost_1: 0x00000006, expected 0x00000020

.. list-table:: ramp_restart before and after, on the RTL of 33bba7c
   :header-rows: 1

   * - Scenario of
     - Stops
     - Run
     - Counters
   * - f84ceca
     - 2.005 and 2.007 us, not read
     - passes in 37 s, 793 us simulated, latencies 319 and 320
     - commits 2, framing losses 0, mutes 3
   * - 33bba7c
     - 3.502 and 3.504 us, both read set
     - passes in 40 s, 861 us simulated, latency 319
     - commits 2, framing losses 0, mutes 3

A trial copy with stops of 1 us at 500 cycles, which no alignment can see,
fails both reads (0x00000006 where 0x00000020 is expected), two acquisitions
against the model and the mute count (2 where the model counts 3), so the
reads and the comparison both catch an unseen stop. A copy with the reads and
the old 2 us stops saw both stops at the alignments of this seed.

``make tb`` at the RTL of 3250bba with this scenario passed 28 of 28
scenarios in 8 min 41 s at four jobs.

Not covered
-----------

- ramp_arm, trim and trim_link_faults do not read what the monitor saw, and
  rest on the bound alone, 0.40 us above it.
- Each read shows the monitor at one alignment, not the worst one, and the
  bound assumes a synchronizer that takes an edge on one of two cfg edges.
- The sets outside CI were not gone through, and none of their scenarios
  stops the link clock.
