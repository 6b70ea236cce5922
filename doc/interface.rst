Interface specification
=======================

The image has three interfaces: the baseband link on the left edge, the two
DACs on the right edge and the host's SPI register bus on the top edge. Balls,
banks and I/O standards are in the pin and bank plan. Sample formats, the link
frame bits and all timing rules of the datapath are in the transmit
up-converter specification.

Top-level ports
---------------

Each LVDS pair is one port named after its true pin (``_p``). The complement ball
is implied by the pair.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Clock
     - Function
   * - ref_clk_p
     - in
     - 1
     - LVDS
     - itself
     - 122.88 MHz reference to the PLL
   * - link_clk_p
     - in
     - 1
     - LVDS
     - itself
     - forwarded 245.76 MHz link clock
   * - link_data_p
     - in
     - 8
     - LVDS
     - link_clk_p, DDR
     - link data lanes
   * - link_frame_p
     - in
     - 1
     - LVDS
     - link_clk_p, DDR
     - frame lane (S, C, V, P)
   * - dac_a_data_p, dac_b_data_p
     - out
     - 8 each
     - LVDS
     - tx edge, DDR
     - DAC data
   * - dac_a_frame_p, dac_b_frame_p
     - out
     - 1 each
     - LVDS
     - tx edge, DDR
     - set during the I[15:8] transfer
   * - dac_a_clk_p, dac_b_clk_p
     - out
     - 1 each
     - LVDS
     - tx edge, 90 degrees
     - 245.76 MHz DDR data clock
   * - cfg_clk
     - in
     - 1
     - LVCMOS33
     - itself
     - 25 MHz oscillator
   * - board_reset_n
     - in
     - 1
     - LVCMOS33
     - async
     - resets every domain
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - 1 each
     - LVCMOS33
     - sampled on cfg_clk
     - register bus
   * - spi_miso
     - out
     - 1
     - LVCMOS33
     - cfg_clk
     - register bus read data
   * - irq_n
     - out
     - 1
     - LVCMOS33
     - cfg_clk
     - low while ``EVENTS & IRQ_MASK`` is not zero
   * - ref_alarm
     - out
     - 1
     - LVCMOS33
     - cfg_clk
     - high while the reference or the PLL lock is lost
   * - dac_a_txenable, dac_b_txenable
     - out
     - 1 each
     - LVCMOS33
     - cfg_clk
     - CONTROL.TXENABLE_A and TXENABLE_B, low while STATUS.OVERPOWER is set

SPI protocol
------------

The bus is SPI mode 0 (clock idle low, data sampled on the rising edge), most
significant bit first. spi_sclk, spi_cs_n and spi_mosi are sampled by cfg_clk
through two flops, so spi_sclk must be no faster than 25 MHz / 8 = 3.125 MHz
with high and low times of at least 3 cfg cycles. A transaction is framed by
spi_cs_n low and starts with a 16-bit command: bit 15 set for a read, bits 14:0
the word address. Data words of 32 bits follow. In a burst the address
increments after each word, except at RAM_DATA, which steps the RAM pointer
instead. spi_miso is driven only while spi_cs_n is low. For a read, the register
is sampled after the last command bit and shifted out with the timing below. A
transaction cut short before the 32nd bit of a word writes nothing for that
word.

The output enable of spi_miso follows spi_cs_n through the pad alone, so the
pin is released as soon as spi_cs_n rises. The data behind it comes from
cfg_clk flops. Each bit after the first of a word changes 2 to 4 cfg cycles
after the rising edge that sampled the previous bit, so it is stable around the
next rising edge. The first bit of each word is set at most 6 cfg cycles after
the rising edge of the last command bit or of the last bit of the previous
word, which is what limits the clock to a period of 8 cfg cycles.

.. list-table:: SPI timing, in cfg cycles of 40 ns
   :header-rows: 1

   * - Parameter
     - Min
     - Max
   * - spi_sclk period
     - 8
     -
   * - spi_sclk high, spi_sclk low
     - 3
     -
   * - spi_cs_n low to the first rising spi_sclk
     - 3
     -
   * - last falling spi_sclk to spi_cs_n high
     - 1
     -
   * - spi_cs_n high between transactions
     - 3
     -
   * - rising spi_sclk to spi_miso change, within a word
     - 2
     - 4
   * - rising spi_sclk to the first spi_miso bit of a word
     -
     - 6

A transaction may start in the first cfg cycle after the board reset ends. A
write takes effect 3 to 5 cfg cycles after the rising edge of the 32nd bit of
its word. The edge reaches the first synchronizer flop on the next cfg edge,
or on the one after when it comes too close to it. The second flop, the bus
strobe and the register then take one more edge each. A RAM_DATA write loads
the RAM one cfg cycle later, 4 to 6 cfg cycles after the edge. The testbench of the control
unit runs every register class at 160 ns high and low times and at 120 ns high
or low time with 12 phases against cfg_clk (``make -C tests/unit/cfg
tb_cfg_top``). It times every CONTROL and CAPTURE write to its change at the
ports of the unit and holds it to 3 to 4 cfg cycles, because a simulated
synchronizer always takes two edges. At 900ecda 31 writes took 120 to 158 ns.

Register map
------------

Word addresses. RW registers reset to the value given, RO registers show live
state, W1C bits are sticky and cleared by writing 1.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0xB0DC0001
     - image identifier
   * - 0x001
     - CONTROL
     - RW
     - 0
     - bit 0 HOST_TIMED, bit 1 PLAYBACK_A, bit 2 PLAYBACK_B, bit 8 TXENABLE_A,
       bit 9 TXENABLE_B. Change HOST_TIMED only while STATUS.ARM_PENDING is
       clear.
   * - 0x002
     - ARM
     - W
     -
     - writing 1 to bit 0 arms the shadow slot registers
   * - 0x003
     - STATUS
     - RO
     - 0x892
     - bit 0 PLL_LOCK, 1 LINK_CLOCK, 2 WORD_ALIGNED, 3 FRAMING, 4 MUTE,
       5 ARM_PENDING, 6 ARM_READY, 7 REF_ALARM, 8 CAPTURE_A_BUSY,
       9 CAPTURE_B_BUSY, 10 OVERPOWER, 11 GATE_CLOSED. With no link clock
       it reads 0x011 once the PLL is locked, the first monitor window has
       ended and tx has opened its gate.
   * - 0x004
     - EVENTS
     - W1C
     - 0
     - bit 0 FRAMING_LOST, 1 MUTED, 2 COMMITTED, 3 ARM_REFUSED, 4 REF_LOST,
       5 LINK_CLOCK_LOST, 6 MISSING_SAMPLE, 7 CAPTURE_DONE, 8 COMMIT_UNARMED,
       9 OVERPOWER_A, 10 OVERPOWER_B, 11 PULSE_REFUSED
   * - 0x005
     - IRQ_MASK
     - RW
     - 0
     - one bit per EVENTS bit
   * - 0x006
     - FRAME_LENGTH
     - RW
     - 122880
     - link frame length in words, a multiple of 16 and at least 256, taken at
       each acquisition
   * - 0x007
     - SOFT_RESET
     - W
     -
     - bit 0 rx, bit 1 eng, bit 2 tx, each a reset pulse of that domain alone
   * - 0x008
     - PARITY_ERRORS
     - RO
     - 0
     - words with bad parity while framed
   * - 0x009
     - POSITION_ERRORS
     - RO
     - 0
     - words whose C differs from the position sequence
   * - 0x00A
     - FRAMING_LOSSES
     - RO
     - 0
     - framing losses
   * - 0x00B
     - MUTES
     - RO
     - 0
     - mute events
   * - 0x00C
     - COMMITS
     - RO
     - 0
     - commits applied
   * - 0x00D
     - RATE_ERRORS
     - RO
     - 0
     - valid words on odd turns of 5 MHz slots
   * - 0x00E
     - LATENCY
     - RO
     -
     - the nominal latency ``L0`` in tx cycles
   * - 0x010 to 0x018
     - LANE_DELAY0 to 8
     - RW
     - 0
     - DELAYF tap count (0 to 127) of data lanes 0 to 7 and the frame lane (8)
   * - 0x020
     - CLOCK_RX
     - RO
     - 0
     - rx clock cycles divided by 16 in the last 1 ms of cfg time
   * - 0x021
     - CLOCK_TX
     - RO
     - 0
     - the same for tx
   * - 0x022
     - CLOCK_ENG
     - RO
     - 0
     - the same for eng
   * - 0x023
     - CLOCK_REF
     - RO
     - 0
     - the same for the reference
   * - 0x030
     - PLAYBACK_LENGTH_A
     - RW
     - 8192
     - samples played in a loop, 1 to 8192
   * - 0x031
     - PLAYBACK_LENGTH_B
     - RW
     - 8192
     -
   * - 0x032
     - CAPTURE
     - W
     -
     - bit 0 starts capture A, bit 1 capture B, 8192 samples each
   * - 0x040
     - RAM_SELECT
     - RW
     - 0
     - 0 playback A, 1 playback B, 2 capture A, 3 capture B
   * - 0x041
     - RAM_ADDRESS
     - RW
     - 0
     - sample address, 0 to 8191
   * - 0x042
     - RAM_DATA
     - RW
     -
     - I in bits 31:16 and Q in 15:0 at RAM_ADDRESS, which then increments

Counters are 32 bits, saturate, and are cleared by writing any value. A read
returns one consistent snapshot of the counter. The lane training counts are
16 bits and have a clear of their own (Lane training registers).

Register behaviour
------------------

- Unmapped addresses and unused bits read zero, and writes to them are ignored.
  Writes to RO registers and to the committed slot registers are ignored.
- FRAME_LENGTH keeps bits 20:4 of a write and clears bits 3:0, and a result
  below 256 is taken as 256. FRAME_LENGTH reads the value held, and each
  acquisition and the ramp's ARM check take that value.
  PLAYBACK_LENGTH takes 1 for 0 and 8192 for anything larger.
- A write of RAM_DATA writes the sample at RAM_ADDRESS when its 32nd bit
  arrives and then steps RAM_ADDRESS. A read of RAM_DATA returns the sample at
  RAM_ADDRESS and steps RAM_ADDRESS once its 32nd bit has been shifted out, so
  a read cut short leaves RAM_ADDRESS where it was. RAM_ADDRESS wraps from 8191
  to 0. The RAM host port of the output path returns data two cfg cycles after
  the address, and during a RAM_DATA read burst the port is addressed one
  sample ahead of RAM_ADDRESS so that each word is ready when it is loaded.
- The counters are kept in cfg. Each domain counts in its own clock and hands
  the count over Gray-coded through two flops, and cfg adds the steps to its
  own copy. A reset of rx or tx alone returns that domain's counts to zero but
  not the registers. A count that reaches 2^32 - 1 stays there until cleared.
- An EVENTS bit is set by its event and cleared by writing 1. irq_n is a cfg_clk
  flop, low one cycle after a bit of ``EVENTS & IRQ_MASK`` is set.

.. list-table:: Event sources
   :header-rows: 1

   * - EVENTS bit
     - Set when
   * - FRAMING_LOST
     - the FRAMING_LOSSES count steps
   * - MUTED
     - the MUTES count steps
   * - COMMITTED
     - cfg accepts a commit from rx and copies the armed set to the committed set
   * - ARM_REFUSED
     - an ARM is refused
   * - REF_LOST
     - ref_alarm rises
   * - LINK_CLOCK_LOST
     - STATUS.LINK_CLOCK falls
   * - MISSING_SAMPLE
     - the output path counts a missing sample
   * - CAPTURE_DONE
     - CAPTURE_A_BUSY or CAPTURE_B_BUSY falls
   * - COMMIT_UNARMED
     - rx counts a frame start with C set and nothing armed
   * - OVERPOWER_A, OVERPOWER_B
     - cfg takes a trip request whose cause names the antenna
   * - PULSE_REFUSED
     - cfg refuses a CFR_PULSE_DATA write into a page that a hold names

STATUS bits 2, 3, 4, 8, 9 and 11 are levels of the rx and tx domains through two
cfg flops. PLL_LOCK is the PLL lock through two flops.

Latency
~~~~~~~

LATENCY reads ``L0 = 476`` tx cycles: the playout delay of 2P = 256 cycles,
63 cycles of link input, marker synchronizer and tx output pipeline, and CFR's
fixed delay ``D_cfr = 157`` (transmit up-converter specification, Crest factor
reduction), so ``D = 220``. The figure holds with CFR enabled or disabled.

Releases 1.1 to 1.3 read 319, with ``D = 63``. Release 1.0 had ``D = 60``, measured on the RTL by the top-level testbench,
not derived. In its CI scenarios at f083ad4 (``python3 tests/top/run_top.py
--set ci``) every acquisition measured 316 or 317, and phase_sweep, with 13 rx
resets at random link phases and 2 ns of wander, gave 316 twelve times and 317
once. The delay trim adds 3 cycles to the output path, which then contributes
315 cycles from the first rising tx edge after the falling-edge marker flop
samples the request, and ``make tb`` at 080d145 measured 319 or 320 at every
acquisition. An antenna's latency is ``L0 + TRIM`` or one more.

Release 1.4 adds CFR's fixed delay, so LATENCY reads ``L0 = 319 + D_cfr``,
476 with ``D_cfr = 157``.

Clock monitors
~~~~~~~~~~~~~~

Each of rx_clk, tx_clk, eng_clk and the reference is divided by 16 in its own
domain. cfg counts the rising edges of each divided clock over windows of
25,000 cfg cycles (1 ms) and shows the last count in CLOCK_RX, CLOCK_TX,
CLOCK_ENG and CLOCK_REF. The nominal counts are 7680 for the 122.88 MHz clocks
and 5760 for eng_clk.

- STATUS.LINK_CLOCK is set while the last CLOCK_RX count is at least 7200,
  15/16 of nominal. It reads 1 until the first window after the board reset has
  ended. When it clears, rx is held in reset and LINK_CLOCK_LOST is set. A link
  clock loss is therefore seen within 2 ms, and the mute comes first, through the
  link-alive heartbeat. A link clock that has never run gives a CLOCK_RX count
  of 0, so LINK_CLOCK clears at the end of the first window.
- ref_alarm and STATUS.REF_ALARM are set while the PLL is unlocked or the last
  CLOCK_REF count is below 7200. Either holds eng and tx in reset, and both are
  released 256 cfg cycles after the PLL locks again with the reference present.

Resets and start-up
~~~~~~~~~~~~~~~~~~~

board_reset_n resets every domain. The cfg registers leave reset 3 cfg cycles
after it rises. Each of rx, eng and tx then has its own reset, asserted at once
and released through three flops of its own clock and a copy flop for each
unit, on the fourth edge of that clock after the sequencer releases it.

- tx starts when the PLL has been locked for 256 cfg cycles. The tx edge clocks
  are stopped, the tx CLKDIVF and every ODDRX2F leave reset, the edge clocks
  start together, and 8 cfg cycles later the tx domain leaves reset. eng leaves
  reset when the PLL has been locked for 256 cfg cycles, 24 cfg cycles before
  tx, so that the resync which tx requests on its release finds eng running.
- rx goes through the same steps with the rx edge clock. It leaves reset 8 cfg
  cycles after its edge clock has started, once STATUS.LINK_CLOCK is set.
- SOFT_RESET.RX runs the rx sequence again, about 1.3 us. SOFT_RESET.ENG and
  SOFT_RESET.TX hold their domain in reset for 9 cfg cycles. The tx edge
  clocks, the tx CLKDIVF and the serializers keep running through
  SOFT_RESET.TX, so the DACs receive zero samples with an unbroken frame
  pattern. A PLL unlock or a reference loss runs the tx sequence again. From
  the unlock or the loss until the sequence starts the edge clocks again, the
  DAC pins are undefined.
- Every release of eng makes rx drop framing, so an eng reset always ends in a
  mute and a restart, with or without a slot on. Until the resync's framing
  loss, 70 to 130 link words after the SOFT_RESET.ENG write, the output
  carries the samples that eng wrote before the reset. In the resets scenario
  the two SOFT_RESET.ENG writes made with carriers on were followed by 86 and
  87 tx cycles of samples that matched the model before the first zero at the
  pins (``python3 tests/top/run_top.py --set ci --only resets
  --monitor-window 250`` at 25b847f).

The stop of the tx edge clocks is released by a flop on the free-running PLL
output, so the ECLKSYNCB of bank 2 (DAC B data) and those of bank 3 (DAC A, the
frame and clock pairs of DAC B) see it on the same edge-clock cycle, and the
ODDRX2F cells of both banks load their words together. The routed delay from
that flop to every tx ECLKSYNCB must stay below half an edge-clock period
(2.03 ns), and nextpnr does not time this path.

Arming and commit
-----------------

The three domains hold their own copies of the armed set and of the committed
set. cfg writes each copy through a four-phase handshake, and a copy is changed
only in the destination cycle that completes a transfer. The copies are cleared
by the board reset alone, and cfg sends them again after every reset of their
domain.

1. Writing 1 to ARM bit 0 starts a walk over the shadow slots, one per cfg
   cycle. The outcome shows in STATUS and EVENTS within 16 cfg cycles of the
   rising edge of the ARM word's 32nd bit.
2. The ARM is refused, with EVENTS.ARM_REFUSED, when a set is pending
   (STATUS.ARM_PENDING), or when an enabled slot has the reserved bandwidth,
   a 20 MHz bandwidth on an odd slot, or ``|FREQUENCY|`` above the tuning limit
   of its bandwidth in the specification. Slot 2j+1 is not checked when slot 2j
   is an enabled 20 MHz carrier, and it is armed with ENABLE clear. Its
   committed registers then read ENABLE clear and every other field as
   written. A refused ARM changes neither the pending set nor any domain's
   copy.
3. An accepted ARM sets ARM_PENDING and computes ``g_eff`` for every slot. eng
   and tx receive the set first, and rx receives it once both hold it. Then
   ARM_READY is set, at most 37 cfg cycles (1.48 us) after the rising edge of
   the ARM word's 32nd bit while the clocks run and no domain is held in
   reset. rx may commit the set as soon as it holds it. A commit that comes
   before cfg has seen the end of the rx handshake leaves ARM_READY clear, and
   EVENTS.COMMITTED shows it. While an eng or tx reset is held, cfg withdraws
   the set from rx and clears ARM_READY, and sends the set to rx again, with
   ARM_READY, once the reset domain holds it again.
4. When rx commits, its four-phase request reaches cfg, which copies the armed
   set to the committed set (the committed registers and every domain's
   committed copy), sets EVENTS.COMMITTED and withdraws the set from rx and
   tx. It acknowledges only when rx, eng and tx all hold the new committed set
   and neither rx nor tx holds it as armed. rx therefore never sees the
   acknowledge while its copy of the set is still valid, so it cannot commit
   the same set twice. rx does not hunt for a frame start while its request is
   outstanding or while cfg hands the committed set out, so the next
   acquisition restarts every domain on the same committed set.
5. tx took the set when it was offered and switches its output at Sw, even
   when the set was withdrawn at the commit first. A set with no slot on
   before or after is switched as soon as tx holds it. tx reports the switch
   over a four-phase handshake. ARM_PENDING and ARM_READY clear once cfg has
   seen both the commit and the switch, in either order, and 64 cfg cycles
   have passed since the commit, and the next ARM is then accepted. eng keeps
   the set until then, because it serves its commit entries only while it
   holds a next set. If a restart intervenes, tx starts on the committed set
   and does not wait for the withdrawn set, and the tx mute ending after the
   committed set has reached tx stands for the switch.

The request of rx is not cleared by an rx reset. A commit followed by an rx
reset or a link clock loss still reaches cfg, and the acknowledge waits until
rx has its clock again.

Time to ARM_READY
~~~~~~~~~~~~~~~~~

The bound of item 3 is the sum of the steps below at their worst. We take cfg
at 25 MHz and the link clock and the reference at the lowest frequency that the
clock monitors accept, 15/16 of nominal. rx and tx then run at 115.2 MHz and
eng at 86.4 MHz.
A level that crosses a two-flop synchronizer reaches its output on the second
or third receiving edge, because the clock crossings document keeps each
crossing path below one receiving period. The flop that acts on it changes on
the next edge, so each crossing takes at most four receiving edges.

.. list-table::
   :header-rows: 1

   * - Step
     - cfg cycles
   * - spi_sclk synchronizer (up to three edges), edge detection and
       register write, to the ARM request
     - 5
   * - walk of the eight slots and the decision, to ARM_PENDING
     - 10
   * - eng and tx transfers start
     - 1
   * - eng four-phase handshake
     - 10
   * - rx valid flag set and the rx transfer started
     - 2
   * - rx four-phase handshake
     - 8
   * - ARM_READY set
     - 1
   * - Total
     - 37

eng acts on a request within four eng cycles (46.3 ns), which ends in the
second cfg cycle after the request edge. cfg acts on the fourth edge after
that, so each phase takes 5 cfg cycles and the handshake 10. rx and tx act
within four cycles (34.7 ns), inside the first cfg cycle, so their phases take
4 cfg cycles and their handshakes 8. The tx handshake runs beside that of eng
and ends first. rx received the set with its valid flag clear in the same
cycle as eng and tx, and that transfer has ended before the flag is sent.
The tx acknowledge rises on the same edge as the root copies of the load
strobe, and the word reaches the slot configuration's input stage three tx
cycles later (the load copies, the destination register and the input
stage), 26.0 ns at 115.2 MHz. cfg sees the acknowledge only after its two flops, at least one
cfg cycle (40 ns) later, so tx holds the set whenever cfg counts it as held.

The bound holds when the transfers are idle at the ARM. An ARM request in the
first 10 cfg cycles after ARM_PENDING clears, which only a host that has not
read the clear can write, finds them still sending the cleared flags. They then
miss the walk and reload the armed half from the set RAM, 8 cycles each, one
after the other when their handshakes end apart. This adds up to 17 cfg cycles,
a figure that is derived and not run by a test.

The control unit testbench (``make -C tests/unit/cfg tb_cfg_top``) times every
accepted ARM against the bound. At 71b31a5 seven ARMs took 1,175 ns at most,
with nominal clocks and every synchronizer taking two edges.

Time to the first played or captured sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound for a CONTROL.PLAYBACK or CAPTURE write is the sum of the steps
below at their worst, with the clocks and the crossing rule of the ARM_READY
bound. The playback settings are sent to tx again and again, so a transfer
can load the old settings on the very edge at which the register changes. The
new settings then wait for that transfer to end, which takes the 8 cfg cycles
of a tx handshake, and reach tx in the first phase of the next one. The
capture start has a transfer of its own, which is idle when CAPTURE is
written, because two writes are at least 256 cfg cycles apart.

.. list-table::
   :header-rows: 1

   * - Step
     - Playback
     - Capture
   * - write, from the rising spi_sclk edge to the register or the start pulse
     - 5 cfg
     - 5 cfg
   * - to the load of the transfer that carries the change
     - 8 cfg
     - 2 cfg
   * - request to tx, synchronizer and load
     - 4 tx
     - 4 tx
   * - tx pipeline: playback flags and RAM read, or capture flag, then the
       formatter register
     - 5 tx
     - 1 tx
   * - formatter register to the first transfer at the pins
     - 3 tx
     - 3 tx
   * - Total
     - 13 cfg and 12 tx
     - 7 cfg and 8 tx

At 25 MHz cfg and 115.2 MHz tx the playback bound is 624 ns. It replaces
0.84 us, which took the write as 4 cfg cycles and counted two whole round
trips of the settings transfer and 24 tx cycles of pipeline. The tx unit's playback
testbench (``make unit-tx TX_CASES=playback``) times two playback starts from
the cfg edge that changes the settings to the pins and holds them to the 8 cfg
cycles and 12 tx cycles of the bound that follow the write. At c35b5a2 they
took 328 and 128 ns against 416 ns.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host write to a shadow register during a commit
     - Accepted. It changes the shadow set only, and the commit copies the set
       that was armed.
   * - Host write during the ARM walk
     - Cannot occur. The walk ends within 16 cfg cycles of the ARM word, and the
       next word needs at least 256.
   * - ARM and a frame start with C set in the same frame
     - The flag commits the set only if rx held it before that frame start.
       Otherwise it counts as COMMIT_UNARMED and the set waits for the next
       flag, or the next frame start in the host-timed mode.
   * - Armed set and the anchor's frame start, C set or not
     - No commit, and nothing counted. The anchor never commits, so the set
       waits for the next flag, or the next frame start in the host-timed mode.
   * - Two commits in one frame
     - Cannot occur, as a frame has one frame start. In consecutive frames the
       second flag counts as COMMIT_UNARMED, because rx takes no commit while
       its request is outstanding and its set is withdrawn before the
       acknowledge.
   * - ARM while a set is pending
     - Refused, and the pending set is kept.
   * - Counter read while it counts
     - The value of one cfg cycle, between the counts at the start and the end
       of the read.
   * - Counter clear in the cycle of an event
     - The count restarts with the events of that cycle.
   * - EVENTS clear in the cycle of the same event
     - The bit stays set.
   * - Host access to a playback or capture RAM while it runs
     - Both ports of the EBR work at once. A host write during playback is
       played from the next pass of that address. A host read during capture
       returns the old or the new sample of that address, never a mix of the two.
   * - RAM_SELECT or RAM_ADDRESS written ahead of RAM_DATA in one burst
     - The RAM_DATA words of that burst use the new select and address.
   * - Mute while an antenna plays back
     - The playback goes on. The mute zeroes the FHB output, which the
       playback replaces, so a playing antenna is not muted. STATUS.MUTE and
       the MUTES count follow the link as without playback.
   * - PLAYBACK_LENGTH written while its antenna plays
     - The new length takes effect when the playback settings next reach tx.
       A pass that is already beyond the new length plays at most two more
       words and then restarts from address 0. A pass below it runs on to the
       new length.
   * - CAPTURE written while a capture of that antenna runs
     - The capture starts again from address 0 and records 8192 samples from
       there. The first capture does not end, so CAPTURE_DONE is not set for
       it.
   * - SOFT_RESET.TX, a PLL unlock or a board reset during a capture
     - The capture stops and its BUSY bit falls, so CAPTURE_DONE is set. The
       words written before the reset stay in the RAM, and the rest keep
       their old contents. A playback also stops, and after the tx release it
       starts again from address 0 if its CONTROL bit is still set.
   * - RAM_DATA written with a capture RAM selected
     - The capture RAMs have no host write port, so nothing is written.
       RAM_ADDRESS steps as for any RAM_DATA write.
   * - RAM contents at power-up and across resets
     - The RAMs have no reset. Their contents are undefined until written,
       and are kept through every reset, the board reset included.
   * - Reset of one domain and the counters
     - An eng or tx reset makes rx drop framing, which counts in
       FRAMING_LOSSES. An rx reset is not counted there, because the cfg copy
       of the rx counts is frozen while rx is held in reset. A reset counts in
       MUTES when it ends a running output through the mute (rx and eng), and
       not when the tx reset itself zeroes the output (tx). In the resets
       scenario two rx, three eng and two tx resets give 5 FRAMING_LOSSES
       and 5 MUTES, and the scenario compares both counts exactly with the
       model's (``make tb`` at 86d869d).
   * - Link clock stop and the counters
     - A stop of at least 20 cycles that the link-clock monitor does not see
       while it lasts times out the heartbeat, and the mute counts once in
       MUTES. The resync that the mute requests makes rx drop framing, which
       counts once in FRAMING_LOSSES, unless the monitor then holds rx in
       reset before rx takes it. A hold after the restart's anchor ends that
       output too and counts one more mute, but no loss. A stop of 10 to 19
       cycles may time out the heartbeat. When it does, it counts as a stop of
       20 cycles, and when it does not, the output runs on and nothing is
       counted. In link_short_stops stops of 20, 17, 40 and 64 cycles each
       count one mute and one loss, and a stop of 12 cycles counts neither
       (``make -C tests/top ci`` at 20c0805).
   * - CONTROL.PLAYBACK or CAPTURE write and the first sample
     - The first played word reaches the pins, and the first captured sample
       is the DAC sample of a tx cycle, within 13 cfg cycles and 12 tx cycles
       (0.63 us) of the rising spi_sclk edge of the 32nd bit, as derived below.

.. list-table:: Slot registers, slot ``s`` at 0x100 + 0x10*s
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0
     - SLOT_CONTROL
     - RW shadow
     - 0
     - bit 0 ENABLE, bits 2:1 BANDWIDTH (0 5 MHz, 1 10 MHz, 2 20 MHz, 3
       reserved), bit 3 ANTENNA (0 A, 1 B)
   * - 0x1
     - FREQUENCY
     - RW shadow
     - 0
     - signed NCO word, ``round(f_c / 61.44 MHz * 2^32)``
   * - 0x2
     - PHASE
     - RW shadow
     - 0
     - phase offset in bits 15:0, units of 2^-16 turn
   * - 0x3
     - GAIN
     - RW shadow
     - 0x8000
     - unsigned linear gain in bits 15:0, unity at 0x8000
   * - 0x8 to 0xB
     - the same four
     - RO
     -
     - the committed values

Ramp and trim registers
-----------------------

Release 1.0 leaves these addresses unmapped. Release 1.1 maps RAMP and TRIM
as below. The transmit up-converter specification gives the ramp, the trim and
their timing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x050
     - RAMP
     - RW shadow
     - 0
     - bits 2:0 LENGTH. 0 no ramp, 3 to 6 a ramp of ``2^LENGTH`` indices
       (8 to 64), 1, 2 and 7 reserved
   * - 0x051
     - TRIM
     - RW shadow
     - 0
     - bits 4:0 TRIM_A and bits 12:8 TRIM_B, the delay of each antenna in
       output samples (0 to 31)
   * - 0x058
     - RAMP
     - RO
     - 0
     - the committed value
   * - 0x059
     - TRIM
     - RO
     - 0
     - the committed value

RAMP and TRIM are part of the armed set like the slot registers. ARM copies
them with the slots, and a commit makes them the committed values. The board
reset returns the shadow and the committed values to zero.

An ARM is also refused, with EVENTS.ARM_REFUSED, when RAMP.LENGTH is 1, 2 or
7, or when RAMP.LENGTH is not zero and FRAME_LENGTH is below 1,024. The check
reads FRAME_LENGTH as it is at the ARM. The delay line added three cycles to
LATENCY (Latency).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - FRAME_LENGTH written below 1,024 while the armed or committed set has
       a ramp
     - Accepted, and taken at the next acquisition. A set with a ramp that
       is already armed can then commit inside the ramps of the restart or
       of the previous commit, and the output of that commit is not
       specified. The host must not do this.
   * - TRIM changed by a commit
     - The antenna repeats or skips as many samples as the trim changed, once,
       at DAC sample ``2Sw``.
   * - Mute while a trim is set
     - The mute zeroes the trimmed stream at the same sample as without a
       trim.
   * - Playback with a trim set
     - The playback is neither trimmed nor muted, as in release 1.0.

Power and protection registers
------------------------------

Release 1.2 leaves 0x090 to 0x09F unmapped. Release 1.3 maps the power meter
and over-power protection registers below, and release 1.4 adds the trip
record at 0x095 and 0x096. The transmit up-converter specification gives the
tap, the windows, the takes, the trip, its record and the clear (Power meter
and over-power protection).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x090
     - POWER_WINDOW
     - RW
     - 16
     - bits 4:0 ``k``, a meter window of ``2^k`` samples. A value below 8 is
       taken as 8 and one above 20 as 20
   * - 0x091
     - OVERPOWER_WINDOW
     - RW
     - 8
     - bits 3:0 ``q``, a protection window of ``2^q`` samples. A value below 4
       is taken as 4 and one above 12 as 12
   * - 0x092
     - OVERPOWER_LEVEL
     - RW
     - 0xFFFFFFFF
     - the mean ``p`` at or above which a protection window is over. Above
       0x80000000 the protection never trips
   * - 0x093
     - OVERPOWER_COUNT
     - RW
     - 4
     - bits 3:0, the successive over windows that trip, 0 taken as 1
   * - 0x094
     - OVERPOWER_CLEAR
     - W
     -
     - writing 1 to bit 0 clears the trip
   * - 0x095
     - TRIP_MEAN_A
     - RO
     - 0
     - bits 31:0, mean ``p`` of antenna A over the protection window of the
       last trip, the window's sum shifted right by ``q``
   * - 0x096
     - TRIP_MEAN_B
     - RO
     - 0
     - the same for antenna B
   * - 0x098
     - POWER_SEQUENCE
     - RO
     - 0
     - bits 15:0, the sequence number of the window whose readings 0x099 to
       0x09C hold
   * - 0x099
     - POWER_MEAN_A
     - RO
     - 0
     - mean ``p`` of antenna A over the window
   * - 0x09A
     - POWER_PEAK_A
     - RO
     - 0
     - largest ``p`` of antenna A in the window
   * - 0x09B
     - POWER_MEAN_B
     - RO
     - 0
     -
   * - 0x09C
     - POWER_PEAK_B
     - RO
     - 0
     -
   * - 0x09D
     - POWER_TAKEN
     - RO
     - 0
     - bits 15:0 the sequence number of the window that the last settings take
       started, bits 31:16 that of the window that the last opening started

POWER_WINDOW, OVERPOWER_WINDOW, OVERPOWER_LEVEL and OVERPOWER_COUNT read the
value written after the limits above, are outside the armed set and act on
their own, at a window start (transmit up-converter specification,
Determinism). The limits apply to the bits named, and the other bits of a
write are ignored, so a write of 0x25 to POWER_WINDOW gives 8. The board reset
returns them to their reset values.

The readings 0x098 to 0x09D are one snapshot, replaced at each window end only
while spi_cs_n is high, so a burst read from 0x098 returns the words of one
window. At the cycle level, cfg copies the latest snapshot into them in every
cfg cycle in which spi_cs_n, through the two flops of the SPI pin synchronizer
and one flop more, reads high:

- the readings can change up to the third cfg edge after spi_cs_n falls, or
  the fourth when the fall comes too close to an edge, and not after it,
- the first word of a read is sampled after the last command bit, at least
  123 cfg cycles after spi_cs_n falls (SPI protocol), so every word of one
  transaction comes from one snapshot,
- a window that ends while spi_cs_n is low is copied at the fourth or fifth
  cfg edge after spi_cs_n rises, so the readings hold the latest window once
  a transaction has ended. A host that keeps spi_cs_n low sees no new window.

The readings keep their values through rx, eng and tx resets, and the board
reset returns them to zero.

TRIP_MEAN_A and TRIP_MEAN_B hold the trip record. Both load in the cfg cycle
that takes a trip request, the cycle that sets STATUS.OVERPOWER and EVENTS bits
9 and 10, so a read that follows a read of STATUS.OVERPOWER set returns the
record of that trip or of a later one. They name both antennas whatever the
cause, keep their values through the clear and through rx, eng and tx resets,
and change only at the next trip. The board reset returns them to zero, and
they read zero until the first trip. A read in the first cfg cycle after a
reset ends returns the record as the reset left it. A mean is at most ``2^31``
(0x80000000), and a trip at OVERPOWER_LEVEL ``L`` leaves at least ``L`` in the
record of each antenna that the cause names.

The trip also shows in the global registers:

- STATUS bit 10 OVERPOWER, cfg's trip flop, and bit 11 GATE_CLOSED, tx's gate
  through two cfg flops,
- EVENTS bit 9 OVERPOWER_A and bit 10 OVERPOWER_B, set when cfg takes a trip
  request whose cause names that antenna,
- dac_a_txenable and dac_b_txenable low while STATUS.OVERPOWER is set, whatever
  CONTROL says.

After a trip the host:

1. reads EVENTS to find the antenna, and TRIP_MEAN_A and TRIP_MEAN_B for
   the power of the protection window that tripped. The meter readings 0x098
   to 0x09C show later windows. A playback is still measured behind the gate,
   but the trip mutes the link path ahead of the tap, so after a trip on
   carriers they read zero,
2. removes or lowers the offending slots with an ARM and waits for the commit
   and its ramps, or stops the playback,
3. checks from the readings of a later window that the power is below the
   level,
4. writes OVERPOWER_CLEAR, then writes 1 to EVENTS bits 9 and 10.

The gate opens at a window start 0.14 us to 0.24 us plus one protection
window after the clear, and the link path returns through a restart at the
next anchor with its ramps. POWER_TAKEN bits 31:16 then name the window that
the opening started.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - OVERPOWER_CLEAR while cfg sees a trip request
     - The request wins, and the trip stays set.
   * - OVERPOWER_CLEAR while the power is still over the level
     - The gate opens at a window start, and the protection trips again at the
       end of the OVERPOWER_COUNT-th window after the opening.
   * - OVERPOWER_CLEAR with no trip set
     - No effect.
   * - A setting written while tripped
     - Taken at a window start as at any time. The gate stays closed.
   * - Two settings written in a row
     - Each may be taken at its own window start, or both at one, and
       POWER_TAKEN names the last.
   * - A tx reset during a trip
     - The gate stays closed and the trip stays set until a clear.
       TRIP_MEAN_A and TRIP_MEAN_B keep the record, also when the reset meets
       the request in flight.
   * - The board reset during a trip
     - The trip clears, TRIP_MEAN_A and TRIP_MEAN_B read zero, and the gate
       opens at the first window start after tx sees the trip clear.
   * - A trip after a clear
     - TRIP_MEAN_A and TRIP_MEAN_B take the record of the new trip in the
       cycle that sets EVENTS, whether or not the host has read the record
       before.
   * - A commit or a mute while tripped
     - The commit is applied to the link path behind the closed gate. The
       mute changes nothing at the pins.

Crest factor reduction registers
--------------------------------

Release 1.3 leaves 0x0A0 to 0x0BF unmapped. Release 1.4 maps the crest factor
reduction (CFR) registers below. The transmit up-converter specification gives
the unit, its settings and takes, the pages, the anchor rule and the counts
(Crest factor reduction).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0A0
     - CFR_ENABLE
     - RW shadow
     - 0
     - bit 0 antenna A, bit 1 antenna B, CFR on
   * - 0x0A1
     - CFR_THRESHOLD_A
     - RW shadow
     - 32767
     - bits 14:0 the threshold ``T`` of antenna A, a magnitude in output LSBs,
       1 to 32767. A value of 0 is taken as 1
   * - 0x0A2
     - CFR_THRESHOLD_B
     - RW shadow
     - 32767
     - the same for antenna B
   * - 0x0A3
     - CFR_PAGE
     - RW shadow
     - 0
     - bit 0 the pulse page of antenna A, bit 1 that of antenna B
   * - 0x0A4
     - CFR_PULSE_ADDRESS
     - RW
     - 0
     - bits 7:0 the word ``k``, bit 8 PAGE, bit 12 ANTENNA (0 A, 1 B)
   * - 0x0A5
     - CFR_PULSE_DATA
     - W
     -
     - ``c_i`` in bits 31:16 and ``c_q`` in 15:0, written to word ``k`` of
       the page of every generator of the antenna, after which ``k`` steps.
       Refused while a hold names the page
   * - 0x0A6
     - CFR_PAGE_BUSY
     - RO
     - 0x5
     - bits 3:0 the pages that cfg refuses, bits 7:4 tx's page levels alone,
       each as bit 0 A page 0, 1 A page 1, 2 B page 0, 3 B page 1
   * - 0x0A7
     - CFR_SEQUENCE
     - RO
     - 0
     - bits 15:0, the sequence number of the meter window at whose end the
       counts 0x0A8 to 0x0AB were taken
   * - 0x0A8
     - CFR_PEAKS_A
     - RO
     - 0
     - peaks of antenna A that took a generator
   * - 0x0A9
     - CFR_DROPS_A
     - RO
     - 0
     - peaks of antenna A dropped with no generator free
   * - 0x0AA
     - CFR_PEAKS_B
     - RO
     - 0
     -
   * - 0x0AB
     - CFR_DROPS_B
     - RO
     - 0
     -
   * - 0x0B0 to 0x0B3
     - CFR_ENABLE, CFR_THRESHOLD_A, CFR_THRESHOLD_B, CFR_PAGE
     - RO
     - as above
     - the committed values

CFR_ENABLE, CFR_THRESHOLD_A, CFR_THRESHOLD_B and CFR_PAGE are part of the
armed set like the slot registers, RAMP and TRIM. ARM copies them, a commit
makes them the committed values, and tx takes them at ``Sw``. The board reset
returns the shadow and the committed values to their reset values.

- CFR_THRESHOLD keeps bits 14:0 of a write, takes 0 as 1 and reads the value
  held. cfg forms ``T^2`` and the rotation start ``A`` of each antenna from
  the threshold by the integer rules of the specification (Crest factor
  reduction, Error), and both travel in the armed set in place of ``T``. Forming them
  must not lengthen the ARM bounds (Arming and commit), so cfg forms them
  after the threshold's write, which the next SPI word follows by at least
  256 cfg cycles.
- CFR_PULSE_DATA behaves as RAM_DATA in a write burst: the burst stays on it and
  ``k`` steps after each word, wrapping from 255 to 0 with PAGE and ANTENNA
  unchanged. A write loads the RAMs 4 to 6 cfg cycles after the rising
  spi_sclk edge of its 32nd bit, and the holds are judged in that cfg cycle.
  Words from ``k = L`` up are written and never read. The pulse RAMs have no
  host read port, and CFR_PULSE_DATA reads zero. A read burst steps past it
  to the next address.
- A refused write writes nothing, sets EVENTS.PULSE_REFUSED and still steps
  ``k``, so the rest of a burst lands at its own addresses and is refused
  too.
- The counts wrap at 2^32 and restart from zero at a tx reset. Writes to them
  are ignored, and they have no clear.
- The readings 0x0A7 to 0x0AB are one snapshot, replaced at each meter window
  end only while spi_cs_n is high, by the rule and the cycles of the power
  readings (Power and protection registers). A burst read from 0x0A7 returns
  five words of one snapshot, and CFR_SEQUENCE matches POWER_SEQUENCE of the
  same window, except after a tx reset that dropped one of the two snapshots
  of a window (specification, Crest factor reduction, Resets). They keep their values through rx, eng and tx resets until the
  next snapshot, and the board reset returns them to zero.
- The pulse RAMs have no reset. Their contents are undefined until written
  and are kept through every reset, the board reset included.

Page holds
~~~~~~~~~~

A write is refused while any of four holds names its page: tx's level for the
page through its synchronizer, the committed set, the pending armed set, and
cfg's own hold on a page that a commit left until tx acknowledges the switch.
The specification (Crest factor reduction, Pages) gives when each is set and
cleared. CFR_PAGE_BUSY bits 3:0 show their union, the pages that a write would
find refused, and bits 7:4 tx's levels alone, the page in force and the pages
that generators still play.

After the board reset the committed page of both antennas is page 0, so
CFR_PAGE_BUSY reads 0x5 until tx runs and then 0x55. A first pulse therefore
goes into page 1. After a page-only commit the old page is busy until its last
pulse has ended, at most ``L`` samples (2.08 us at ``L = 256``) after the take
and 2 or 3 cfg cycles more. A host that writes the next pulse only after it
has seen ARM_PENDING clear and the old page's bit of CFR_PAGE_BUSY clear is
never refused.

Enabling CFR
~~~~~~~~~~~~

With carriers running on an antenna:

1. write CFR_PULSE_ADDRESS with ANTENNA, PAGE 1 (the page not in force) and
   ``k = 0``, and burst-write the ``L`` words of the pulse to
   CFR_PULSE_DATA, for each antenna,
2. read EVENTS and check that PULSE_REFUSED is clear,
3. write CFR_THRESHOLD_A and B, CFR_PAGE with the written pages and
   CFR_ENABLE, in a set that changes no slot, and write ARM.

The pulse is the host's design from the antenna's carrier plan
(specification, Pulse design), as ``L`` complex words of 16 bits with 14
fraction bits, the centre word ``L/2`` at 1.0 (0x4000 in ``c_i``). A set that
enables CFR with a page that has never been written sends undefined words to
the generators, and the model has no expected output for it. The host must not
do this.

Plan changes with CFR
~~~~~~~~~~~~~~~~~~~~~

With CFR enabled on an antenna, the host changes that antenna's page only in
commits that change no slot, called page-only commits below, and a commit that
changes a slot keeps the pages (specification, Plan changes). Each carrier's
component is in the pulse only while the carrier runs on the antenna at that
frequency.

.. list-table::
   :header-rows: 1

   * - Change
     - Sequence
   * - Stop a carrier
     - a page-only commit with a pulse without its component, then the stop
   * - Start a carrier
     - the start, then a page-only commit with a pulse that adds its
       component
   * - Retune, or change a carrier's bandwidth
     - a page-only commit without its component, the change, then a
       page-only commit with the component at its new frequency and width
   * - Move a carrier from antenna X to antenna Y
     - a page-only commit without its component on X, the move, then a
       page-only commit that adds it on Y
   * - Change gains only
     - one commit. A page-only commit after it may re-weight the pulse.
   * - Change thresholds or disable CFR
     - one commit, which may also change slots

A change of several carriers takes one page-only commit before it for every
component that it drops, and one after it for every component that it adds,
with each antenna's pulse written once. Each page-only commit runs:

1. wait until CFR_PAGE_BUSY shows the page not in force free (bits 3:0),
2. write CFR_PULSE_ADDRESS and burst-write the pulse into that page, for each
   antenna whose pulse changes, and read EVENTS to check PULSE_REFUSED,
3. write CFR_PAGE with the new pages and write ARM,
4. wait for the commit, and for ARM_PENDING to clear, before the next ARM.

The second pulse of a retune or a move goes into the page that the first
page-only commit left, once its bit clears, which can be before the change
commits. The time follows from the SPI transfers at 3 MHz (one bit 0.333 us,
a single write or read 16 us) and the frame, ``F = FRAME_LENGTH / 122.88
MHz``, 1 ms at the default, if the baseband commits at the first frame start
after ARM_READY.

.. list-table:: One page-only commit
   :header-rows: 1

   * - Step
     - Bits
     - Time
   * - CFR_PULSE_ADDRESS write and a pulse burst of ``L = 256`` words, per
       antenna (``64 + 32L`` bits)
     - 8,256
     - 2.752 ms
   * - EVENTS read, CFR_PAGE and ARM writes, STATUS read for ARM_READY
       (within 1.48 us of the ARM)
     - 192
     - 64 us
   * - wait for the frame start with the commit flag
     -
     - up to ``F``
   * - switch 3.44 us after the commit's frame start, ARM_PENDING clear 64
       cfg cycles after the commit, STATUS read
     - 48
     - 20 us
   * - Total, one antenna's pulse
     - 8,496
     - 2.836 ms plus up to ``F``, 3.84 ms at the default

The old page is free within about 2.5 us of the switch (the take follows the
switch through the read pipeline, and the last old pulse ends ``L`` samples
later), long before the next pulse can be written, so step 1 adds no wait to a later commit. The chip-select times of
the SPI timing table add 280 ns per transaction.

.. list-table:: Time added by CFR to a plan change, one antenna's pulse per page-only commit
   :header-rows: 1

   * - Change
     - Page-only commits
     - Added time
   * - Stop, start
     - 1
     - 2.836 ms plus up to ``F``, 3.84 ms at the default
   * - Retune, bandwidth change, antenna move
     - 2
     - 5.672 ms plus up to ``2F``, 7.67 ms at the default

For a start the pulse can be written before the start is armed, which leaves
84 us plus up to ``F`` after the start's commit. Each further antenna whose
pulse a page-only commit changes adds 2.752 ms.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CFR_PULSE_DATA write into a page that a hold names
     - Refused. Nothing is written, EVENTS.PULSE_REFUSED is set and ``k``
       steps.
   * - CFR_PULSE_DATA write into the page not in force while the page in
       force plays
     - Accepted. The generators read only pages that a hold names.
   * - CFR_PULSE_DATA write in the cfg cycle in which the last hold of its
       page clears
     - Decided by the holds of that cycle, so it may be refused. A write in a
       later cycle is accepted, and no generator reads the page.
   * - CFR_PULSE_DATA write while tx is held in reset
     - Decided by the holds as at any time. The committed page stays refused,
       and the other page is written.
   * - CFR_PULSE_DATA write followed by an ARM that names the page
     - The write loads the RAMs 4 to 6 cfg cycles after its edge and the ARM
       walk starts after the ARM word, at least 256 cfg cycles later, so the
       set carries the written words.
   * - ARM that names a page which is still busy (the page that the last
       commit left, while pulses on it end)
     - Accepted. Every write since that page was last named was refused, so
       it holds the words that it had then.
   * - ARM that changes both a page and a slot
     - Accepted, and applied as specified. A stopped or moved carrier's band
       can then receive cancellation noise for up to ``L`` samples, so the
       host must not do this.
   * - Commit that clears CFR_ENABLE
     - New peaks stop at FHB output ``2Sw``, and pulses in flight end on their
       own page.
   * - Threshold or enable change in a commit that changes slots
     - Applied at ``Sw`` with the slots.
   * - CFR_THRESHOLD or CFR_PAGE written while a set is pending
     - Changes the shadow value only, as for every shadow register.
   * - tx reset between a commit and its switch
     - tx restarts on the committed set, and the restart stands for the
       switch, which ends cfg's switch hold.
   * - Count read while CFR counts
     - The values of the last snapshot, all from one meter window end.

Lane training registers
-----------------------

Release 1.1 leaves 0x060 to 0x081 unmapped. Release 1.2 maps the lane training
registers below. The transmit up-converter specification gives the training
pattern, the slip, the checkers and the training mode (Link, Lane training).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x060
     - LINK_CONTROL
     - RW
     - 0
     - bit 0 TRAINING
   * - 0x061
     - TRAINING_CLEAR
     - W
     -
     - any write clears every training count and VOID
   * - 0x062 to 0x069
     - LANE_SLIP0 to 7
     - RW
     - 0
     - bits 2:0, slip of data lane 0 to 7 in bits, two's complement, -4 to +3
   * - 0x070
     - TRAINING_STATUS
     - RO
     - 0x1
     - bit 0 VOID, bit 1 CHECKING
   * - 0x071 to 0x079
     - SELF_ERRORS0 to 8
     - RO
     - 0
     - words in error on the self-check of data lanes 0 to 7 and the frame
       lane (8)
   * - 0x07A to 0x081
     - CROSS_ERRORS0 to 7
     - RO
     - 0
     - words in error on the cross-check of data lanes 0 to 7

- The training registers are outside the armed set and take effect when
  written. Apart from TRAINING_STATUS, they keep their values through rx, eng
  and tx resets, and the board reset returns them to zero. TRAINING_CLEAR
  reads zero.
- LANE_SLIP and LANE_DELAY are written in training only. A write outside
  training takes effect and may lose framing.
- Each count is a 16-bit copy in cfg of a 5-bit wrapping count in rx. It adds
  the words in error that reach cfg, saturates at 65535 and never wraps. Writes
  to a count are ignored, and only TRAINING_CLEAR clears it. Any write of
  TRAINING_CLEAR clears all 17 counts and VOID in the same cfg cycle.
- CHECKING is the rx level under which the checkers count, through two cfg
  flops.
- VOID is set, from the cfg cycle after a clear, in every cfg cycle in which
  an rx reset of any cause is held, or in which TRAINING is set and CHECKING
  reads 0. Only TRAINING_CLEAR clears it. The board reset holds rx in reset,
  so VOID reads 1 after it. A dwell that ends with VOID set was cut by an rx
  reset or a tap walk, and its counts are not used.
- A burst read from 0x070 returns TRAINING_STATUS and the 17 counts in
  address order, 18 words. Each word is sampled after the last bit of the
  word before it, so TRAINING_STATUS is sampled before the counts.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - TRAINING_CLEAR in the cfg cycle of a count step
     - The count restarts with the steps that reach cfg in that cycle, as for
       the other counters. A step reaches cfg up to 3 cfg cycles after rx
       counts it, so a dwell's counts may include words from just before the
       clear.
   * - TRAINING_CLEAR in a cfg cycle in which VOID's condition holds
     - VOID is cleared, and set again from the next cfg cycle in which the
       condition holds.
   * - TRAINING set
     - VOID is set until CHECKING reaches cfg, so a dwell must start with a
       TRAINING_CLEAR after that. The first clear of a sweep comes a
       LANE_DELAY burst later.
   * - LANE_DELAY or LANE_SLIP write in a dwell
     - The transfer reloads and the lanes walk to their taps. The checkers
       count nothing from the load until 4 rx cycles after the walk ends, and
       the counts keep what they held. CHECKING falls while TRAINING is set,
       so VOID is set.
   * - rx reset in a dwell (SOFT_RESET.RX or a link clock loss)
     - rx stays in training and the taps walk from 0 back to LANE_DELAY. The
       checkers count nothing from the reset until 4 rx cycles after the walk
       ends, the counts keep what they held, and VOID is set.
   * - TRAINING cleared during a dwell
     - The checkers stop counting once rx sees TRAINING clear, and the counts
       keep what they held. VOID is not set, because TRAINING reads 0, so the
       cut dwell is not flagged. The host must not clear TRAINING before the
       last read of a dwell.
   * - Count read while it counts
     - The value of one cfg cycle, between the counts at the start and the
       end of the read.

Lane training sweep
-------------------

The host finds every lane's tap and every data lane's slip at bring-up with
the baseband sending the training pattern. A dwell is 2^16 words (533.33 us at
122.88 MHz), from the end of the TRAINING_CLEAR transaction to the start of
the read that follows. Tests may use a shorter dwell, which the scenario
states.

1. Write LINK_CONTROL with TRAINING set.
2. Pass 1, for every tap ``t`` from 0 to 127: burst-write LANE_DELAY0 to 8
   (0x010 to 0x018) with ``t``, write TRAINING_CLEAR, wait one dwell, and
   burst-read 0x070 to 0x079 (TRAINING_STATUS and SELF_ERRORS0 to 8).
3. Choose each lane's tap as below, and burst-write LANE_DELAY0 to 8 with the
   chosen taps.
4. Pass 2, for every slip ``k`` from -4 to +3: burst-write LANE_SLIP0 to 7
   (0x062 to 0x069) with ``k``, write TRAINING_CLEAR, wait one dwell, read
   TRAINING_STATUS, and burst-read CROSS_ERRORS0 to 7 (0x07A to 0x081).
5. Choose each data lane's slip as below. When a data lane that passed pass 1
   has no slip that reads 0 and the frame lane has a second run, write
   LANE_DELAY8 (0x018) with the centre of that run and run pass 2 again as in
   step 4. Keep the pass in which fewer data lanes fail, the first one when
   both have as many, and if the first is kept, write LANE_DELAY8 back to the
   tap of step 3.
6. Burst-write LANE_SLIP0 to 7 with the slips of the pass kept, and write
   LINK_CONTROL with TRAINING clear. The link then acquires as after a
   framing loss.

A dwell that ends with VOID set is repeated at the same tap or slip, from its
TRAINING_CLEAR write. Every dwell is void while the link clock is lost
(STATUS.LINK_CLOCK clear), so the host then stops the sweep and reports the
loss. A link clock stop inside a dwell halts the counts at once, but VOID is
set only when the clock monitor holds rx in reset, up to 2 ms later, so a
dwell of 2^16 words can end with too few errors and VOID clear. The host
therefore reads EVENTS after each pass and repeats the pass when
LINK_CLOCK_LOST is set.

The taps and slips are chosen by these rules:

- A lane's error-free taps are those at which its SELF_ERRORS read 0 in a dwell
  that was not void. The lane takes the centre of its widest run of
  consecutive error-free taps. A run that reaches tap 0 or tap 127 counts with
  the length that it has inside the range. Of two runs of equal length the
  lower one is taken. The centre of the run from tap ``a`` to tap ``b`` is
  ``(a + b) div 2``, so the lower middle tap of a run of even length.
- A data lane keeps the one slip at which its CROSS_ERRORS read 0.
- A lane with no error-free tap fails, and so does a data lane with no slip or
  more than one slip that reads 0 in the pass kept. A failed lane takes tap 0
  in step 3 and slip 0 in step 6, and the pass 2 counts of a lane that failed
  pass 1 are not used.
- The frame lane's second run is its widest run of error-free taps apart from
  the one that it took in step 3, with the same rules for ties and centres.
  It counts only if it is at most 2 taps shorter than the run taken. The runs
  of two eyes of the same width can differ by a tap at each edge, because an
  edge falls between taps and moves with the jitter seen in a dwell, and a
  run that tap 0 or tap 127 cuts by up to 2 taps has its centre within a tap
  of the eye centre.
- In pass 2 again only LANE_DELAY8 moves. The data lanes keep the taps of
  step 3, which each chose on its own self-check.
- If the frame lane fails, pass 2 is not run, because every cross-check
  compares with it, and every data lane takes slip 0.
- When any lane fails, the host reports every failed lane and leaves TRAINING
  set in step 6, so the link stays in training.

The frame lane has one eye or two in the 128 taps, their centres one unit
interval (81 taps) apart. At its other eye every data lane is taken one bit
earlier or later against it, so every data lane's slip moves by one. A data
lane just outside the slip range with the frame lane at one eye can therefore
pass with it at the other, while a lane at the other end of the range can
fail there, which is why the pass with fewer failures is kept. Within the
static skew limit of the I/O timing note every choice of runs leaves every
data lane inside the slip range, so a lane within the limit never needs pass
2 again. It lets a lane beyond the limit pass only when the frame lane has two
eyes of nearly equal width in the range. The data lanes' own second runs are
not tried. A data lane that fails for another reason, such as a wrong pattern
delay, costs one more pass 2 and fails in both.

The sweep's time follows from the SPI transfers, each a 16-bit command and 32
bits per word, at 3 MHz, the clock that the I/O timing note takes for the bus
(25 MHz oscillator). One bit takes 0.333 us, so a single write or read takes
16 us, a LANE_DELAY burst 101.33 us and a LANE_SLIP or CROSS_ERRORS burst
90.67 us.

.. list-table:: Sweep with no void dwell
   :header-rows: 1

   * - Step
     - Transactions
     - Bits
     - Time
   * - Set TRAINING
     - 1
     - 48
     - 16.00 us
   * - Pass 1, one tap: LANE_DELAY burst (304), clear (48), status and self
       counts (336), and the dwell
     - 3
     - 688
     - 229.33 us, with the dwell 762.67 us
   * - Pass 1, 128 taps
     - 384
     - 88,064
     - 97.62 ms
   * - Chosen taps
     - 1
     - 304
     - 101.33 us
   * - Pass 2, one slip: LANE_SLIP burst (272), clear (48), status (48),
       cross counts (272), and the dwell
     - 4
     - 640
     - 213.33 us, with the dwell 746.67 us
   * - Pass 2, 8 slips
     - 32
     - 5,120
     - 5.97 ms
   * - Chosen slips and TRAINING cleared
     - 2
     - 320
     - 106.67 us
   * - Total, 136 dwells
     - 420
     - 93,856
     - 31.29 ms of transfers and 72.53 ms of dwells, 103.82 ms
   * - Pass 2 again, when it runs: LANE_DELAY8 (48), 8 slips, LANE_DELAY8
       back (48)
     - 34
     - 5,216
     - 1.74 ms of transfers and 4.27 ms of dwells, 6.01 ms

The chip-select times of the SPI timing table add 7 cfg cycles (280 ns) to
every transaction at their minimum, 0.12 ms over the 420, so the sweep takes
103.94 ms, about a tenth of a second. With pass 2 run again it takes 454
transactions and 144 dwells, at most 109.95 ms. The host's own time between
transactions comes on top. A void dwell repeated in pass 1 adds 661.33 us
(clear, dwell and read), and one in pass 2 adds 656.00 us.
