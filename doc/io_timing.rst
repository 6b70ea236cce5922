I/O timing
==========

The link and the DACs move data at 491.52 Mb/s through the DDR cells of the left
and right banks, with a forwarded clock on each side, so their budgets are a
fraction of a nanosecond. The SPI bus, the 122.88 MHz reference and the 25 MHz
oscillator are slow by comparison. Device figures are cited by document and
section. Every figure that no document gave us is marked *assumed* and must be
confirmed against the board, the baseband transmitter and the DAC before
release.

nextpnr cannot check any of these budgets. nextpnr-ecp5 times fabric paths to
and from the I/O cells but has no input or output delay of its own and does
not model the capture of the IDDRX2F or the launch of the ODDRX2F against the
pins. On a small design it accepted ``INPUT_SETUP`` and ``CLOCK_TO_OUT`` lines in
the LPF without a message, and its timing report was the same with and without
them. The edge-clock routes it reports are fixed figures (0.250 ns from the PLL
to each of the three tx ECLKSYNCB, bank 2 and bank 3 alike, in the design
routed at 3c29c95, seed 1, as listed by ``python3 scripts/check_crossings.py``
under its I/O clock routes), so they say nothing about the skew between banks
either. Everything below is arithmetic on cited and assumed figures.

The device figures come from two documents:

- ECP5 and ECP5-5G High-Speed I/O Interface (technical note), sections
  Receive Centered Interface, Receive Aligned Interface and Transmit Aligned
  Interfaces, which quote the external switching characteristics of the family
  data sheet at the 400 MHz maximum of the generic DDRX2 interfaces.
- ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing.

Where a figure appears only in the Trellis timing database for speed grade 8
(the timing data that nextpnr uses), it is named as such.

Link input
----------

Eight data lanes and the frame lane arrive at 491.52 Mb/s (unit interval UI =
2.035 ns) with a 245.76 MHz forwarded clock on the PCLKT6_0 pair. The clock
goes through ECLKSYNCB to the ECLK of every IDDRX2F in bank 6. Each lane passes
its own DELAYF, whose tap count comes from the LANE_DELAY registers. The
bring-up sweep (interface specification, Lane training sweep) sets each lane's
delay to the centre of its eye, so the static offset between the clock
insertion delay and each lane is calibrated out. What is left to budget is
everything that moves the eye after the sweep.

The edge clock runs at 245.76 MHz, below the 400 MHz at which the note quotes
the generic DDRX2 receive figures, so those figures apply with 154 MHz to spare.

.. list-table:: Data eye at the IDDRX2F, per lane
   :header-rows: 1
   :widths: 52 12 36

   * - Item
     - ns
     - Source
   * - Unit interval at 491.52 Mb/s
     - 2.035
     -
   * - Baseband transmitter, data to forwarded clock at its pins, ±0.20
     - −0.400
     - assumed
   * - Board, lane to clock drift after the sweep (temperature, voltage), ±0.05
     - −0.100
     - assumed
   * - ISI and crosstalk on the board
     - −0.100
     - assumed
   * - Forwarded clock duty-cycle distortion and jitter not shared with the
       data
     - −0.100
     - assumed
   * - DELAYF drift after the sweep
     - −0.100
     - assumed, not found in the documents
   * - DELAYF step, one tap of 25 ps
     - −0.025
     - assumed, the step was not found in the documents
   * - IDDRX2F setup 0.320 and hold 0.320 (centred capture)
     - −0.640
     - High-Speed I/O Interface, Receive Centered Interface
   * - Margin, split evenly either side of the sample point
     - 0.570
     - ±0.285

We use the centred figures because the sweep centres the sample point in each
eye. The aligned figures of the same note (data valid from −0.344 ns to
+0.344 ns about the clock edge, Receive Aligned Interface) would take 0.688 ns
instead of 0.640 ns and leave 0.522 ns. The Trellis timing database gives the
IDDRX2F cell alone 0.284 ns setup and 0.098 ns hold against ECLK, less than
the note's figures, which cover the whole input path.

Lane-to-lane skew
~~~~~~~~~~~~~~~~~

The link has no return channel, and in operation word alignment is kept from
the frame lane alone, so after the sweep every data lane's word must carry the
bits of the frame lane's word. The bring-up sweep is the procedure of the
interface specification (Lane training sweep). It places every lane, the frame
lane included, at the centre of its own widest error-free run of taps on the
training pattern, and then gives each data lane the whole-bit slip
(LANE_SLIP, −4 to +3 bits) that puts its bits back in the frame lane's word.

Every lane finds a run inside the DELAYF range. The 128 taps (0 to 127) span
127 × 25 ps = 3.175 ns at the assumed step, more than one UI (2.035 ns, 81
taps) and an open eye of about 0.8 ns (32 taps, the unit interval less the
transmitter, ISI, clock and IDDRX2F terms of the table above).

A data lane that arrives ``s`` later than the frame lane and sits
``t_L − t_F`` taps from it is taken ``k = (s + (t_L − t_F) × 25 ps) / UI``
bits late, which is a whole number at the centres of both eyes. Each lane takes
its own widest run, so ``t_L − t_F`` can be anything from −127 to +127 taps
(±3.175 ns). The slip covers ``k`` from −4 to +3, and with the sample points
within half a UI of the eye centres every choice of runs is covered when

- ``s + 3.175 < 3.5 UI = 7.122 ns``, so ``s < 3.947 ns`` (late), and
- ``s − 3.175 > −4.5 UI = −9.157 ns``, so ``s > −5.982 ns`` (early).

The static skew of any data lane against the frame lane, transmitter and board
together, must therefore lie between 5.982 ns early and 3.947 ns late. The late
side is the tighter one. When a data lane finds no slip, the sweep runs its
second pass again with the frame lane at its other eye, which can bring a lane
beyond these limits into the slip range. It does not widen them, because a
frame lane with one eye in the DELAYF range leaves no such choice.

.. list-table:: Static lane skew
   :header-rows: 1
   :widths: 52 12 36

   * - Item
     - ns
     - Source
   * - Limit, late side, 3.5 UI less the DELAYF range
     - 3.947
     - 25 ps step assumed
   * - Transmitter lane-to-lane skew, peak to peak
     - −0.400
     - assumed
   * - Board length matching of the nine pairs, ±0.10
     - −0.200
     - assumed
   * - Margin
     - 3.347
     -

The rx clock edge sits within one bit (2.035 ns) of the link word boundary after
alignment. The specification counts that residual in the marker timing.

DAC outputs
-----------

Each DAC gets eight data pairs and a frame pair from ODDRX2F at 491.52 Mb/s and
a 245.76 MHz DDR clock pair from an ODDRX2F on the 90 degree edge clock (PLL
CLKOS). The clock edges therefore sit a quarter of an edge-clock period, UI / 2 =
1.017 ns, after each data transition at the FPGA, which is the setup and the
hold that the DAC sees before any skew. The table budgets one side, and the
other side is the same.

.. list-table:: Setup or hold at the DAC, per side
   :header-rows: 1
   :widths: 52 12 36

   * - Item
     - ns
     - Source
   * - Half a UI, data transition to clock edge
     - 1.017
     -
   * - ODDRX2F data to clock skew at the pins, one bank, 0.16
     - −0.160
     - High-Speed I/O Interface, Transmit Aligned Interfaces (tDIA, tDIB)
   * - Phase error of CLKOS (90 degrees) against CLKOP, and their two
       ECLKSYNCB
     - −0.100
     - assumed, not found in the documents
   * - PLL output jitter not shared between CLKOP and CLKOS
     - −0.050
     - assumed
   * - Board, clock pair to data pair, per DAC
     - −0.050
     - assumed
   * - DAC setup or hold time
     - −0.250
     - assumed, the DAC part is not fixed
   * - Margin, DAC A
     - 0.407
     -
   * - Skew between the bank 2 and bank 3 edge clocks, DAC B only
     - −0.200
     - assumed, not found in the documents
   * - Margin, DAC B
     - 0.207
     -

DAC B carries its data in bank 2 and its frame and clock in bank 3, so the
difference between the two banks' edge-clock trees moves its data against its
clock. Both ECLKSYNCB take the same PLL output, and nextpnr reports the same
fixed route to each, so the ±0.20 ns is an allowance that must be confirmed on
silicon or from the vendor's figures. With it, DAC B keeps half the margin of DAC
A.

The same skew enters inside the bank 2 ODDRX2F, which load their words on
``tx_clk`` from the bank 3 divider but shift them out on the bank 2 edge clock.
The documents we found give no window for that transfer. We assume it is at
least a quarter of an edge-clock period (1.017 ns), which the ±0.20 ns leaves
with 0.817 ns. The edge-clock stop reaches the ECLKSYNCB of both banks in the
same cycle, which ``scripts/check_crossings.py`` checks (clock crossings note), so
the two banks start on the same word.

SPI bus
-------

spi_sclk, spi_cs_n and spi_mosi are sampled by two cfg_clk flops each
(``control.spi.pin_sync``), and the slave acts on the synchronized edges. The
interface specification limits spi_sclk to a period of 8 cfg cycles (320 ns)
with high and low times of at least 3 cycles (120 ns). A rising spi_sclk is
seen at the first cfg edge after it reaches the flop, or one edge later when
that flop resolves late, so up to 80 ns after the pin. spi_mosi is sampled on
the same cfg edge. The host changes spi_mosi on the falling edge (mode 0), so
the sample must fall inside the high time.

.. list-table:: spi_mosi and spi_cs_n at the cfg sample
   :header-rows: 1
   :widths: 52 12 36

   * - Item
     - ns
     - Source
   * - spi_sclk high time, minimum
     - 120
     - interface specification
   * - Detection of the rising edge, up to two cfg cycles
     - −80
     -
   * - Host and board skew of spi_mosi or spi_cs_n against spi_sclk
     - −10
     - assumed
   * - Routing difference from the pins to the first flops
     - −3
     - allowance, 0.25 ns (1.803 to 2.050 ns) in the run at 1a0fc53, seed 1,
       from the asynchronous input rows of the crossing check
   * - Margin after the edge (hold side)
     - 27
     -
   * - Before the edge (setup side), low time less the host's output delay of
       20 ns (assumed)
     - 100
     -

spi_miso is driven from cfg flops. Within a word it changes 2 to 4 cfg cycles
after the rising spi_sclk that sampled the previous bit, and the first bit of a
word at most 6 cycles after it (interface specification). The host samples it
on the next rising edge, at least 320 ns later.

.. list-table:: spi_miso at the host
   :header-rows: 1
   :widths: 52 12 36

   * - Item
     - ns
     - Source
   * - spi_sclk period, minimum
     - 320
     - interface specification
   * - Latest change, first bit of a word (6 cycles)
     - −240
     - interface specification
   * - cfg clock to output, routing and LVCMOS33 output buffer (2.193 ns slow
       corner)
     - −10
     - buffer from the Trellis timing database, the rest assumed
   * - Board and host setup
     - −15
     - assumed
   * - Setup margin, first bit
     - 55
     -
   * - Setup margin, later bits (4 cycles, 160 ns)
     - 135
     -
   * - Hold margin, earliest change 2 cycles (80 ns) less a host hold of 5 ns
     - 75
     - host hold assumed

The output enable of spi_miso follows spi_cs_n through the pads and one fabric
route (about 1 ns in, 2.542 ns out for LVCMOS33 in the Trellis timing database),
so the pin is released within about 10 ns of spi_cs_n rising.

122.88 MHz reference
--------------------

The reference enters the dedicated input of the lower-right PLL (LRC_GPLL0, W25
and W24, LVDS with on-chip termination). The PLL multiplies it to a VCO of
737.28 MHz and divides it to 245.76 MHz (CLKOP, CLKOS) and 92.16 MHz (CLKOS2).

.. list-table:: PLL limits
   :header-rows: 1
   :widths: 34 18 18 30

   * - Quantity
     - Used
     - Limit
     - Margin
   * - Input frequency
     - 122.88 MHz
     - 8 to 400 MHz
     - inside the range
   * - VCO frequency
     - 737.28 MHz
     - 400 to 800 MHz
     - 62.72 MHz (7.8%) below the top
   * - Output frequency
     - 245.76 and 92.16 MHz
     - 3.125 to 400 MHz
     - 154 MHz below the top

The limits are those of the family data sheet, section sysCLOCK PLL Timing.
The input jitter that the PLL tolerates, its output jitter and its lock time
were not found in what we could read. We assume the board's clock cleaner
delivers well under the tolerance, and the DAC budget above carries an assumed
0.05 ns of output jitter. The reset sequencer waits 256 cfg cycles (10.24 us)
of steady lock before eng and tx start, which assumes the PLL settles in that
time.

The clock monitor counts the reference divided by 16 over 1 ms of cfg time. The
nominal count is 7680, and ref_alarm rises below 7200 (115.2 MHz). A correct
reference reads 7680 ± 1 even with the cfg oscillator 50 ppm off (assumed
tolerance, 0.4 counts), so the alarm has 479 counts (6.2%) of margin against a
good reference.

25 MHz oscillator
-----------------

The oscillator drives cfg_clk on PCLKT0_0 (A12, LVCMOS33) and a global buffer.
nextpnr constrains it at 25 MHz and times every cfg path against it. What is
left for this note is the oscillator's own tolerance.

- Frequency. We assume ±50 ppm over temperature and ageing. The SPI limit is
  stated in cfg cycles, so a host that runs spi_sclk at exactly 3.125 MHz is 50
  ppm too fast against a slow oscillator. The host must stay below
  3.1248 MHz, or better at 3 MHz.
- Duty cycle. We assume 40 to 60%, so the shortest phase is 16 ns against the
  1.134 ns minimum clock pulse of a slice flop in the Trellis timing database.
- The clock monitors measure every other clock against cfg over 25,000 cycles,
  so the 50 ppm error moves each count by under 0.4. The link clock threshold
  (7200 of 7680) and the reference threshold are far from it.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Budget
     - Margin
     - Largest assumed term
   * - Link data eye
     - 0.570 ns (±0.285)
     - transmitter skew, 0.40 ns
   * - Link static lane skew
     - 3.347 ns
     - transmitter skew, 0.40 ns
   * - DAC A setup or hold
     - 0.407 ns
     - DAC setup or hold, 0.25 ns
   * - DAC B setup or hold
     - 0.207 ns
     - DAC setup or hold 0.25 ns, bank skew 0.20 ns
   * - Bank 2 ODDRX2F word transfer
     - 0.817 ns
     - the transfer window itself
   * - SPI inputs, hold side
     - 27 ns
     - host skew, 10 ns
   * - SPI spi_miso, first bit
     - 55 ns
     - board and host setup, 15 ns
   * - PLL VCO
     - 62.72 MHz
     - none
   * - Reference alarm threshold
     - 479 counts
     - oscillator tolerance
