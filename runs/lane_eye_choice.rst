Frame lane eye choice in the lane training sweep
================================================

When the frame lane has two eyes of nearly equal width in the DELAYF range,
pass 1 of the sweep takes the wider one by a tap, and every data lane's slip
follows that choice, because at the other eye every data lane is taken one bit
earlier or later against the frame lane. Within the static skew limit of the
I/O timing note every choice leaves every data lane inside the -4 to +3 slip
range. A lane beyond the limit can be one bit outside the range at one eye and
inside it at the other, and the procedure of f84ceca then reports it failed.

Case
----

``tests/cases/top/training_eye_choice.json`` is a whole sweep (taps 0 to 127,
2.00 us dwell, jitter 617 ps, so an open eye of 32 taps). The frame lane's
board delay is 9.817 ns, which puts its eye centres at taps 14.12 and 95.48.
Tap 0 cuts the lower run to 31 taps (0 to 30) and the upper run is 32 taps
(80 to 111), so pass 1 takes tap 95. Lane 3 arrives 9.045 ns early against
the frame lane, beyond the 5.982 ns of the limit, and has one full eye, at tap
50.48. It is 5 bits early against the frame lane at tap 95 and 4 bits early at
tap 15. Every other lane is inside the limit.

Fix
---

The host runs pass 2 again with the frame lane at the centre of its second
run when a data lane finds no slip, if that run is at most 2 taps shorter than
the one taken, and keeps the pass in which fewer data lanes fail (interface
specification, Lane training sweep). The data lanes keep their taps. The
repeat adds 6.01 ms to the sweep at a dwell of 2^16 words, 109.95 ms at most.

Results
-------

The old procedure ran in a scratch copy of f84ceca (its testbench and
checker) with the case file added, ``python3 tests/top/run_top.py --set sweep
--only training_eye_choice --jobs 1 --timeout 7200``. It was not committed.
The new procedure ran in ``make top-sweep`` at 6f912cf.

::

   f84ceca:  FAIL training_eye_choice (1867 s, latencies [])
                 the model found no acquisition in the sent words
                 sweep 0: lanes [3] failed, [] expected to
   6f912cf:  PASS training_eye_choice (1898 s, 33059 us simulated, latencies [319])
                 sweep 0: pass 2 again with the frame lane at tap 15: 0 data lanes failed, 1 at tap 95

.. list-table::
   :header-rows: 1

   * - Item
     - Procedure of f84ceca
     - Procedure of 6f912cf
   * - Frame lane's runs
     - 0 to 30 and 80 to 111
     - 0 to 30 and 80 to 111
   * - Frame lane's tap
     - 95
     - 95, then 15 (0.88 taps above its eye centre)
   * - Slips of lanes 0 to 7
     - 1, 0, -1, failed, -1, 0, -3, -3
     - 2, 1, 0, -4, 0, 1, -2, -2
   * - Link after the sweep
     - no acquisition
     - latency 319, 17,582 samples bit-exact on both antennas
   * - Sweep, simulated
     - 30.476 ms
     - 32.161 ms

The data lanes' taps were the same in both runs, each within 0.48 taps of its
eye centre.

Other runs at the new procedure:

- ``make top-sweep`` at 6f912cf, two scenarios at a time: 6 of 6 passed
  (five scenarios and the LATENCY check) in 2,387 s. training_sweep is
  unchanged: its frame lane took tap 104 with runs of 31 and 32 taps, no lane
  lacked a slip, pass 2 did not run again, and every lane ended within 0.36
  taps of its eye centre (1,822 s). training_reset_dwell, training_stuck_lanes
  and training_wrap passed.
- ``make tb`` at f858f82: 29 of 29 passed in 13 min 24 s, training_sweep_reduced
  among them (404 s, frame lane with one run, no second pass 2).
- ``make -C tests/top negative`` at f858f82 over the runs above: all 56
  corrupted logs caught, five of them new: a moved second tap, a wrong
  LANE_DELAY8 for pass 2 again, a tie between the passes that keeps the first,
  a split frame-lane run that is too short to count, and a lane without a slip
  in training_sweep, where the scenario expects no second pass.
- ``make model-test`` at 6f912cf: 925 passed in 120 s, with the nine pytest
  cases of the choice rules (``tests/top/test_sweep_choice.py``).

Not checked
-----------

- The testbench's host has not run a case in which pass 2 again leaves as
  many lanes failed as the first. The rule is checked by pytest and by the
  corrupted log of training_eye_choice only.
- The case's lane 3 lies beyond the static skew limit by design, since no
  lane inside the limit can need the repeat.
- The data lanes' own second runs are not tried, so a lane beyond the limit
  still fails when the frame lane has one eye in the range.
