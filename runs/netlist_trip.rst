Over-power trip on the synthesized netlist
==========================================

Until fe7c6c0 the netlist runs of ``make top-netlist`` (netlist_smoke and
netlist_ramp) compared the DAC stream with the model and read LATENCY, but no
scenario tripped the protection, and the tap probes that the RTL runs use to
check the gate do not exist in the netlist. The trip decision, the gate and
the trip state in cfg were therefore never run on the synthesized design.

netlist_trip plays a full-scale loop on DAC A (0x7FFF7FFF, 0x80018001) and a
quiet nonzero loop on DAC B at q = 4, OVERPOWER_COUNT 2 and OVERPOWER_LEVEL
0x40000000, with no link. It clears once while the playback is still on, so
the protection trips again, then stops the playback and clears. The check
(``check_power.check_pin_trips``) uses only the DAC pins, the txenable pins and
the SPI reads and writes of the testbench:

- The first trip follows a step that can fall anywhere in a protection
  window, so its first zero at the pins must come within OVERPOWER_COUNT + 1
  windows plus the trip bound of 16 tx cycles of the first full-scale sample
  at the pins.
- A clear opens the gate at a window start (specification, Clear), so the
  first sample after the clear starts a window. The second trip must then
  zero both DACs 1 to 16 cycles after the pins show the last sample of the
  OVERPOWER_COUNT-th window, and every sample up to that one must be at or
  above the level.
- Both DACs zero at the same sample, and stay zero until the clear.
- Both txenable pins fall once per trip, are low from 6 cfg cycles after each
  first zero until the clear and are high 6 cfg cycles after it. STATUS and
  EVENTS are read with the trip set, set again after the first clear, and
  clear at the end.

Results
-------

``make top-netlist BUILD_JOBS=3`` at fe7c6c0 passed in 608 s, synthesis and
the 282 s build of the netlist model included::

    PASS netlist_ramp (60 s, 482 us simulated, latencies [319])
    PASS netlist_smoke (40 s, 316 us simulated, latencies [320])
    PASS netlist_trip (57 s, 480 us simulated, latencies [])
    PASS latency_specification: LATENCY 319
    4 passed, 0 failed

From the notes of netlist_trip::

    pin trips: first zero 49 cycles after the first full-scale sample at the pins (tx cycle 35364), within 64
    pin trips: after the opening at tx cycle 43132 the first zero is 10 cycles after the last full-scale sample of the tripping window, bound 16
    pin trips: both txenable pins low through each of 2 trips and high after each clear

The same scenario on the RTL (``run_top.py --only netlist_trip``), where the
probes are logged, gives the same pin cycles, and the probe checks put the
tripping windows at tx cycles 35400 and 43160 of the tap, decisions 9 cycles
later and the first gated tap samples 10 cycles later, which the pins show 3
cycles after the tap.

.. list-table::
   :header-rows: 1

   * - Figure at the pins
     - RTL
     - Netlist
     - Limit
   * - first zero after the first full-scale sample
     - 49
     - 49
     - 64
   * - first zero after the last sample of the tripping window
     - 10
     - 10
     - 16

Bad inputs
----------

The check was seen to fail on three bad inputs:

- ``make -C tests/top negative`` (``negative_checks.py --only pin_trip_bound
  pin_trip_txenable``) on the netlist run of fe7c6c0. With the bound set to
  2 cycles in the plan::

      PASS pin_trip_bound: pin trips: after the opening at tx cycle 43132 the first zero is at 43173, 10 cycles after the last full-scale sample of the tripping window (2 windows of 16), bound 2

  and with DAC B's txenable left high at the first trip::

      PASS pin_trip_txenable: pin trips: dac_b_txenable is not low from 300474684 ps to 362761050 ps

- ``make -C tests/top pin-trip-negative`` runs the same playback on the RTL
  at q = 12 and OVERPOWER_COUNT 15, which cannot trip before the playback
  stops, and requires ``pin trips: no trip at the pins``. Its first run took
  the zeros after the playback stop for a trip and failed on the opening
  instead, so zeros from the stop on no longer count as a trip.

Not checked
-----------

- Both ends of each figure are taken at the pins, so the tap's own delay to
  the pins (3 tx cycles in the RTL, within the specification's budget of 6)
  cancels, and the check holds the trip bound from the pin cycle of the
  window's last sample, not from its tap cycle. With that delay the netlist's
  first zero is 13 cycles after the tap sample, which the pins alone cannot
  show.
- The first trip's figure depends on where the playback start falls in the
  window grid, which the pins do not show, so it is held only to the loose
  limit of OVERPOWER_COUNT + 1 windows.
- The scenario trips by playback only. A trip on carriers needs the model's
  mute of the link path at the trip, which the netlist runs cannot place
  without the tap, and it was not run on the netlist.
- The meter readings are not compared on the netlist.
