Control unit out of context
===========================

The control unit (``cfg_top`` with the SPI slave, the register file, the slot
store, arming, counters, clock monitors and the reset sequencer) was
synthesized and placed and routed alone, with cfg_clk at 34 MHz, a third above
25 MHz. The destination halves of its crossings run on the domain clocks, so
rx_clk and tx_clk were set to 164 MHz, eng_clk to 123 MHz and the reference
divider to 164 MHz. Out-of-context mode places no I/O, so the SPI pins and the
ports of the other units are free.

Run
---

The runs used commit 692bd78. Synthesis and each seed ran as::

   make -C tests/unit/cfg ooc SEED=1

which runs ``yosys -p "read_verilog ...; synth_ecp5 -nowidelut -top cfg_top -json
...; stat"`` and then ``nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --json ... --freq 34 --pre-pack ooc_clocks.py --seed 1``. Seeds
2 and 3 ran the same commands with ``SEED=2`` and ``SEED=3``. Results are in
``build/cfg/ooc``.

.. list-table:: Routed Fmax (MHz)
   :header-rows: 1

   * - Seed
     - cfg_clk (target 34)
     - rx_clk (164)
     - tx_clk (164)
     - eng_clk (123)
     - reference (164)
   * - 1
     - 86.45
     - 232.45
     - 191.42
     - 247.34
     - 756.43
   * - 2
     - 87.26
     - 232.02
     - 239.81
     - 231.70
     - 729.93
   * - 3
     - 88.67
     - 229.25
     - 247.89
     - 221.04
     - 741.84

.. list-table:: Resources
   :header-rows: 1

   * - Item
     - Count
   * - LUT4 after synthesis (and CCU2C)
     - 1,903 (298)
   * - TRELLIS_DPR16X4 (slot store)
     - 34
   * - Logic cells after packing (TRELLIS_COMB)
     - 2,853
   * - Flip-flops
     - 9,231
   * - DP16KD, MULT18X18D
     - 0, 0

Most flip-flops are the two copies of each domain's configuration word in the
handshakes, 2 x 1,089 per domain. In the full design the bits that a domain
does not use have no load and are removed. Here every bit is a port.

The worst paths:

- cfg_clk (11.3 to 11.6 ns against 29.4 ns): the ARM walk, from the walk state
  through the read address of the slot store and its LUT RAM into the
  canonical-signed-digit adders of ``g_eff`` and the armed register, 2.8 ns of
  logic and 8.4 to 8.8 ns of routing.
- rx_clk, tx_clk and eng_clk (4.0 to 5.2 ns): the destination side of the
  configuration handshakes, from the request synchronizer to the enables of the
  1,089 capture flops.
- Between the domains nextpnr reports the held words into their destination
  flops and the requests and acknowledges into their synchronizers, 0.9 to
  1.4 ns routed. These paths are not constrained. A held word is stable for two
  destination cycles before its request is seen, so its bits need a skew below
  one destination cycle (8.1 ns), which the routed delays keep.

First run and its fix
---------------------

The first seed-1 run used the working tree of commit b241583 with the playback
and capture crossings already moved out to the output path. It met timing, but
the unit was far above its 2,500-LUT estimate, and synthesis had put two
multipliers in it. Every variable part-select over the 68-bit slot records
(``bus[68*slot +: 68]``) became a multiplier and a barrel shifter. The slot
registers moved into a LUT RAM with the shadow set and two banks that take
turns as the armed and committed sets, and every other selection became a case
over its index.

.. list-table:: Seed 1, before and after
   :header-rows: 1

   * - Item
     - b241583 tree
     - 692bd78
   * - LUT4 (CCU2C)
     - 8,374 (327)
     - 1,903 (298)
   * - MULT18X18D
     - 2
     - 0
   * - Flip-flops
     - 10,024
     - 9,231
   * - cfg_clk Fmax (MHz)
     - 64.37
     - 86.45

Stop retiming on the pins
-------------------------

The stop release of the tx edge clocks must reach the ECLKSYNCB of bank 2 and
the two of bank 3 in the same edge-clock cycle. A harness placed the clock
generator alone on the pin plan, with one DDR cell on each edge clock::

   make -C tests/unit/cfg edge-probe

It used commit ff61447. The pre-place script keeps the retiming flops in a
region next to the ECLKSYNCB cells at the boundary of banks 2 and 3, and the
post-route script fails unless the routed delay to each ECLKSYNCB is below half
an edge-clock period less the flop's clock-to-output (2.034 - 0.40 = 1.634 ns).

.. list-table:: Routed delay of the stop net
   :header-rows: 1

   * - ECLKSYNCB
     - Delay (ns)
   * - bank 2, 0 degrees (DAC B data)
     - 0.943
   * - bank 3, 0 degrees (DAC A, DAC B frame)
     - 0.836
   * - bank 3, 90 degrees (DAC clocks)
     - 0.955

Without the region, nextpnr placed the flops mid-die and the check failed at
3.986 ns to bank 2. The same run showed that nextpnr derives every internal
clock from the three input clocks through EHXPLLL, ECLKSYNCB and CLKDIVF, and
that a single ECLKSYNCB cannot reach both banks by dedicated routing.

Run at 004f256
--------------

The same commands ran again at 004f256 for the flip-flop accounting, seeds 1
and 2. The unit had grown since 692bd78 to 1,928 LUT4 (305 CCU2C) and 9,246
flip-flops. Every clock met: cfg_clk 82.03 and 82.71 MHz, rx_clk 249.25 and
222.02, tx_clk 228.99 and 230.84, eng_clk 259.27 and 228.15, and the reference
738.01 and 754.15 MHz.

Sets in LUT RAM
---------------

At 98f9dfc the armed and committed sets moved from 1,088 flip-flops into a LUT
RAM, and each transfer keeps its own held word by following the ARM walk and
reloading a half from the RAM, as recorded in the flip-flop accounting. The
unit has 2,144 LUT4 (305 CCU2C), 8,186 flip-flops and 51 DPR16X4. Seed 1 met
every clock: cfg_clk 81.53 MHz, rx_clk 234.69, tx_clk 270.78, eng_clk 259.47
and the reference 711.24 MHz. Seed 2 met them at 76.47, 222.62, 220.99, 202.68
and 741.84 MHz. The cfg_clk worst path is still the ARM walk, now into the
write of the set RAM.

A first version at a1772c2 loaded each held word from the RAM in 16 cycles
after every change (2,021 LUT4, 8,178 flip-flops). It met every clock on seeds
1 and 2 (cfg_clk 72.14 and 82.45 MHz) but doubled the time from an ARM to
ARM_READY, and it was reverted.

Router of release 1.3
---------------------

Cause. In the release run at 14d522a, ``make ooc-cfg`` placed the unit (5,214
logic cells, 11,472 flip-flops, 74 LUT RAM cells) and then spent 1,462 s in
router1, the default router of nextpnr-ecp5, with 22,198 of 41,172 arcs still
to route and about 250 fewer per 1,000 iterations; the step was stopped there.
The first release run at d7ff959 was stopped in the same route. At 820125f the
whole step took 200 s.

Fix. The unit is routed with router2, the router of the full-device flow, and
a route that runs past an hour fails the step (``timeout``, exit status 124).
The same placement of 14d522a, taken from that run's netlist, then routed in
24 s:

::

   nextpnr-ecp5 ... --freq 34 --pre-pack ooc_clocks.py --seed 1 --router router2
   Info: Router2 time 23.90s
   Info: Max frequency for clock 'ref_clock': 711.24 MHz (PASS at 164.02 MHz)
   Info: Max frequency for clock    'rx_clk': 191.28 MHz (PASS at 164.02 MHz)
   Info: Max frequency for clock   'eng_clk': 196.19 MHz (PASS at 123.00 MHz)
   Info: Max frequency for clock    'tx_clk': 168.58 MHz (PASS at 164.02 MHz)
   Info: Max frequency for clock   'cfg_clk': 59.13 MHz (PASS at 34.00 MHz)

With the static placer as well, every clock also met (cfg_clk 51.27, rx_clk
170.04, eng_clk 150.58, tx_clk 198.14 MHz); the default placer was kept, so
that only the router changed. With ``OOC_LIMIT=10`` the step failed on the
timeout, as a route past the limit must.

.. list-table:: Before and after (MHz)
   :header-rows: 1

   * - Run
     - cfg_clk (34)
     - rx_clk (164)
     - eng_clk (123)
     - tx_clk (164)
   * - 820125f, router1
     - 69.46
     - 283.93
     - 243.01
     - 288.93
   * - 14d522a, router1
     - not routed in 1,462 s
     -
     -
     -
   * - 14d522a, router2
     - 59.13
     - 191.28
     - 196.19
     - 168.58

The tx_clk figure is 2.8% above its target of a third over 122.88 MHz; its
path is a copy of the tx transfer's load strobe to the CE of a flop of the
committed set, 0.40 ns of logic and 5.54 ns of routing.

Not checked
-----------

- This record first said that nextpnr reported no hold analysis. nextpnr prints hold (min-delay) violations after routing only when there are any. The routed out-of-context logs kept on this machine, 28 of them, have none.
- The half-period budget assumes that ECLKSYNCB takes STOP on the falling edge
  of its input, as the simulation model does. The ECLKSYNCB clock inputs of the
  two banks may also differ in insertion delay, which the check leaves out.
- The region and the delay check are not yet part of the full-design flow.
