Four-state runs
===============

Without a link clock
--------------------

The four-state run simulates the whole image in Icarus, which keeps the
unknown values that Verilator resolves to 0 or 1. The board reset is low from time zero
for 1 us and the link clock never runs. From 2 us after the reset ends, the
testbench checks irq_n, ref_alarm, both TXENABLE pins and every DAC pin at each
cfg_clk edge, and spi_miso at every sampling edge while selected. After the
first monitor window it reads STATUS to RATE_ERRORS (0x003 to 0x00D) and
CLOCK_RX to CLOCK_REF in two bursts. The scenario is
``tests/cases/top/four_state.json``, and the monitor window is shortened to
250 cfg cycles, as in CI.

Cause
~~~~~

STATUS.LINK_CLOCK read as unknown. The rx divider of the clock monitor is reset
by the rx board-reset synchronizer, which is clocked by rx_clk. With no rx
clock and no edge of the board reset at time zero, that synchronizer, and so
the divider, stayed unknown. The count of the first window took the unknown
divider output and LINK_CLOCK followed it.

Reading the rest of the registers found the same fault in other flops reset
through a board-reset synchronizer whose clock had not run:

- the tx divider, because tx_clk starts only after the board reset has ended,
  so CLOCK_TX was unknown,
- the six rx Gray counters, so PARITY_ERRORS, POSITION_ERRORS, FRAMING_LOSSES,
  COMMITS and RATE_ERRORS and the FRAMING_LOST and COMMIT_UNARMED events were
  unknown,
- the acknowledge at the tx end of the cfg to tx handshake. Its unknown value
  held the first transfer of the slot sets for good, so tx never received them.

Fix
~~~

The device loads every flop with its reset value at configuration, so these
flops carry that value as a declaration initial value: the four monitor
dividers, the rx Gray counters, the rx commit request and the receiving-end
acknowledge of ``cdc_handshake``. Verilator's PROCASSINIT warning is waived at
each of them. Synthesis gives the same flip-flop count as before.

Commands
~~~~~~~~

``make -C tests/top four-state``, which runs ``python3 tests/top/run_top.py
--set four_state --simulator icarus --jobs 1 --timeout 7200 --monitor-window
250``, with Icarus Verilog 13.0. ``make synth`` for the cell counts.

Results
~~~~~~~

The run at f11bf94 passes in 2,656 s for 202 us of simulated time. No control output or DAC pin was unknown
at any checked edge, and no bit of any word read was unknown.

.. list-table:: Registers read with no link clock
   :header-rows: 1

   * - Register
     - Read
   * - STATUS
     - 0x011, PLL_LOCK and MUTE
   * - EVENTS
     - 0x020, LINK_CLOCK_LOST
   * - IRQ_MASK, SOFT_RESET
     - 0, 0
   * - FRAME_LENGTH
     - 122,880
   * - PARITY_ERRORS to RATE_ERRORS
     - 0 each
   * - CLOCK_RX, CLOCK_TX, CLOCK_ENG, CLOCK_REF
     - 0, 77, 57, 76 (nominal 76.8, 76.8, 57.6 and 76.8 in a window of 250
       cfg cycles)

.. list-table:: Before and after
   :header-rows: 1

   * - RTL
     - Checks
     - Outcome
   * - 004f256
     - before 48dead0 (STATUS read only)
     - fails in 800 s. STATUS bits 31 to 0 read
       ``000000000000000000000000000100x1``
   * - 004f256
     - 48dead0, its testbench, scenario builder and scenario copied onto 004f256
     - fails in 2,729 s. Nine of the sixteen words have unknown bits: STATUS
       bit 1, EVENTS bits 0 and 8, the five rx counters in full, and bit 0
       of CLOCK_RX and CLOCK_TX
   * - f11bf94
     - 48dead0
     - passes

``make synth`` gives 16,576 LUT4, 9,309 CCU2C and 53,543 TRELLIS_FF at 004f256
and 16,564 LUT4, 9,309 CCU2C and 53,543 TRELLIS_FF at f11bf94, so the initial
values add no flip-flop.

Not covered
~~~~~~~~~~~

- The link never runs in this run. The rx and tx board-reset synchronizers
  have no initial value, so in simulation each stays unknown until its clock
  runs and then releases without an edge. The tx one does so in this run, and
  the flops behind it now start known or are loaded by the first transfer.
  Flops reset only by the rx one and left without an initial value (the rx ends of the cfg transfers, the framing-loss and rate-error
  staging of the deframer, the write pointers of the slot FIFOs) would
  therefore not be reset in a four-state run that starts the link after the
  board reset. This was found by reading the RTL and from a dump of every net
  at 40 us under the same stimulus, and was not run. In this run the eng side
  already sees unknown FIFO write pointers, which reach no pin and no register.
  The synchronizers keep no initial value because the rx, eng and tx domain
  resets take their simulated reset edge from the cfg request, which an
  asserted initial value would remove.
  The run with the link below met this fault, and its fix gives the
  board-reset synchronizers an initial value.
- The playback and capture RAMs hold unknown words in simulation until they
  are written, while the device loads them with zero. RAM_DATA was not read.
- The production monitor window of 25,000 cfg cycles was not run in Icarus.

With the link
-------------

``tests/cases/top/four_state_link.json`` starts the link clock after the board
reset, at a random phase with 2 ns of wander, with frames of 256 words. rx
leaves reset after the first monitor window that sees the link clock, aligns
and acquires. The host commits slot 0 (10 MHz on antenna A at 3 MHz) and slot
5 (5 MHz on antenna B at -4 MHz) at a frame start, the link runs eight frames
on, and the host then reads STATUS to RATE_ERRORS and CLOCK_RX to CLOCK_REF in
two bursts while the traffic goes on. The checks of the run without a link
apply from 2 us after the reset ends, and every DAC sample from the anchor on
is compared with the model, as in the CI scenarios.

Cause
~~~~~

With the RTL of f84ceca the run fails. STATUS.FRAMING reads unknown in every
read after the link starts, the commit is never applied and both DACs stay at
zero where the model has the carriers::

   read arm_ready: spi_miso unknown, bits 31 to 0 read 0000000000000000000000000110x111
   read registers_9: 0x00000000, expected 0x00000001
   acquisition 0 (anchor word 200, end of stream): no latency from L0 - 64 to
   L0 + 64 matches the model; 44120 samples differ at the nearest, 319

The rx board-reset synchronizer had no initial value, and its input no edge at
time zero. When rx_clk started after the board reset, the chain shifted zeros
in behind its unknown bits, so the rx board reset was never asserted, and
every flop reset by it alone stayed unknown. By the RTL these are the rx ends
of the cfg transfers, the framing-loss and rate-error staging of the deframer
and the slot FIFO write pointers.

Fix
~~~

The five synchronizers of board_reset_n (cfg, rx, eng, tx and reference) start
set, their value after configuration, through the START_SET parameter of
``reset_sync`` with the PROCASSINIT waiver. Every flop behind them is then
reset at the first edges of its clock. The rx, eng and tx domain synchronizers
keep no initial value, so the sequencer's first request still reaches every
flop of their domain as an edge. No other flop needed an initial value for
this run.

Synthesis
~~~~~~~~~

``make synth`` at f84ceca and at 3250bba gives 38,477 TRELLIS_FF in both, 367
with REGSET SET and 38,110 with RESET, and no init attribute is left in either
netlist. The 14 flops of the five chains are REGSET SET, SRMODE ASYNC and GSR
DISABLED in both, because yosys maps an asynchronously set flop whose initial
value is 1 exactly as one without an initial value. The LUT mapping elsewhere
moved, from 18,982 to 18,958 LUT4 and from 9,293 to 9,286 CCU2C. A trial with
the generate block of 3250bba and no initial value gave the counts of f84ceca,
and one with an initial value on every chain and no generate block gave 18,987
and 9,294, so the move comes from the init attributes during optimization. The
other flops cannot be matched by name across the two netlists, because the
moved logic renames them, so they are compared by count only.

Commands
~~~~~~~~

``make top-four-state``, which runs both scenarios of the four_state set in
Icarus Verilog 13.0 with a monitor window of 250 cfg cycles, and checks
LATENCY against the specification. ``make synth`` for the cell counts.

Results
~~~~~~~

``make top-four-state`` at 8096fb3 passes 3 of 3 in 7 min 43 s, with a load
average of 13 on the 15 cores. four_state_link is bit-exact at latency 319
over 28,125 tx cycles from the anchor (22,375 with a nonzero sample), which
cover about 180 us of traffic, the register bursts included. No control output
or DAC pin was unknown at any checked edge, and no bit of any word read was
unknown.

.. list-table:: Registers read with the link in traffic
   :header-rows: 1

   * - Register
     - Read
   * - STATUS
     - 0x00F, PLL_LOCK, LINK_CLOCK, WORD_ALIGNED and FRAMING
   * - EVENTS
     - 0x024, COMMITTED and LINK_CLOCK_LOST (from the window before the link
       started)
   * - IRQ_MASK, SOFT_RESET
     - 0, 0
   * - FRAME_LENGTH
     - 256
   * - PARITY_ERRORS to MUTES
     - 0 each
   * - COMMITS, RATE_ERRORS
     - 1, 0
   * - CLOCK_RX, CLOCK_TX, CLOCK_ENG, CLOCK_REF
     - 77, 77, 58, 77

.. list-table:: Before and after
   :header-rows: 1

   * - RTL
     - Scenario
     - Outcome
   * - f84ceca
     - four_state_link of 8096fb3
     - fails in 227 s, as above
   * - f84ceca
     - four_state
     - passes in 73 s for 202 us
   * - 8096fb3
     - four_state_link
     - passes in 321 s for 440 us (272 s in a lighter-loaded run of the
       same RTL)
   * - 8096fb3
     - four_state
     - passes in 142 s

The link run takes four and a half to five and a half minutes in Icarus, and
both runs with their build nearly eight, against a CI that already takes 15 of
its 20 minutes, so both stay in the release set.

With the chains set at time zero, Verilator also asserts the rx and tx board
resets at the first edges of their clocks, where it never did before, because
it starts every flop at zero. ``make tb`` passes 28 of 28 scenarios on the RTL
of 3250bba.

Not covered
~~~~~~~~~~~

- Until the link clock first runs, the rx board-reset copies and every flop
  behind them are unknown in simulation. In the run without a link this is
  so for the whole run, and the eng side sees unknown FIFO write pointers,
  which reach no pin and no register.
- Flops with neither a reset nor an initial value start at 0 on the device
  and unknown in simulation. None reached a pin or a register read in these
  runs, which shows nothing for other stimulus.
- The link run has one phase, one seed, no link fault, stop or reset, and no
  slot change after the first commit. RAM_DATA was not read, and the
  production monitor window was not run in Icarus.
