Release 1.1 (5e43e52)
=====================

Release 1.1 is the image of 5e43e52: release 1.0 with the per-carrier power
ramp and the per-antenna delay trim, on the same pins, clocks and PLL
settings. ``make release`` ran in a clean checkout with an empty ``build/``,
five chains side by side, and every step passed in 6,250 s, of which seed 2
took 6,010 s (see Place and route).

::

   measure-filters passed in 6 s
   ooc-link passed in 25 s
   ooc-engine passed in 235 s
   top-frame passed in 371 s
   top-four-state passed in 515 s
   ooc-tx passed in 288 s
   ooc-cfg passed in 308 s
   measure-evm passed in 954 s
   top-coverage passed in 1000 s
   top-netlist passed in 1155 s
   pnr-seeds passed in 6213 s
   crossings passed in 37 s

``bash .ci/run`` in a clean clone of 5e43e52 with an empty ``HOME``, beside
the release run, gave 8 of 8 targets passed in 13 min 11 s: 25 top-level
scenarios bit-exact against the model at latency 319 or 320 and LATENCY
reading 319, and 23 planted faults caught with 7 listed as equivalent.

Changes from 72c1b19
--------------------

- Delay trim (``runs/trim.rst``): one DP16KD line per antenna between the
  final half-band and the mute register, ahead of the playback selection, and
  TRIM armed and committed with the slots. L0 moves from 316 to 319.
- Power ramp. Each slot's gain multiplier takes bits 21:6 of a 22-bit
  accumulator (``rtl/tx_ramp_accumulator.v``) in place of the gain register.
  The accumulator adds, on one CCU2C chain whose LUT4 also selects the step,
  the up or down operand that cfg forms for the slot in the ARM walk, in the
  index windows that ``rtl/tx_ramp_control.v`` opens from the switch and from
  the commit notice (``doc/specification.rst``, Ramp accumulator and Commit
  notice). ``scripts/check_ramp_accumulator.py`` checks the CCU2C's INIT
  against the add that it stands for, and fails on the case
  ``tests/cases/ramp_accumulator_wrong_init``. No multiplier was added.
- RAMP at 0x050 with its committed read-back at 0x058, the ARM refusals for
  a ramp with FRAME_LENGTH below 1,024 and for the reserved lengths, and the
  withdrawal of rx's armed copy while an eng or tx reset is held.
- The commit notice from rx to tx, a four-phase handshake carrying
  ``Tc[5:0]``, listed in ``doc/crossings.rst``.
- Timing: router2 is stopped by the flow after 50 iterations past zero
  overuse (``flow/pnr.sh``, ``scripts/pnr_summary.py --watch``); each
  alignment-buffer bank registers its own write-data select in the half-band
  engine; the alignment buffer's slot-order multiplexer uses the slice's
  PFUMX (``runs/worst_paths.rst``).

Pins, clocks and PLL
--------------------

::

   $ git diff --stat 72c1b19 5e43e52 -- constraints/ rtl/clock_generator.v
   $ for c in 72c1b19 5e43e52; do git show $c:doc/specification.rst |
       awk '/^Clocks$/{f=1} f&&/^Resets$/{f=0} f' | md5sum; done
   3d595cbf7aef6c439e3a8923bdf56f59  -
   3d595cbf7aef6c439e3a8923bdf56f59  -

The first command prints nothing: ``constraints/pins.lpf``,
``constraints/clocks.lpf`` and the PLL instance in
``rtl/clock_generator.v`` are those of release 1.0. The specification's
section Clocks, which holds the clock table, is the same text at both
commits. ``make pins`` passed in the CI run of 5e43e52.

Growth
------

``make ooc-growth`` synthesizes the scheduler and the combiner unit (slot
gains with the ramp accumulators, combiner trees, final half-bands, ramp
control and trim lines, ``tests/unit/growth/combiner_unit.v``) alone and
places them out of context with the same flow. Logic cells are LUT4, two per
CCU2C and the LUT RAM cells. The baseline is ``runs/growth/baseline.tsv``,
made by ``make ooc-growth GROWTH_COMMIT=72c1b19``.

::

   scheduler      logic cells     2441, limit 2441 x 1.1 = 2685.1, 100.00% of baseline: within
   scheduler      flip-flops      1452, limit 1452 x 1.1 = 1597.2, 100.00% of baseline: within
   scheduler      DP16KD 0 (baseline 0), MULT18X18D 0 (baseline 0)
   combiner_unit  logic cells     2675, limit 2454 x 1.1 = 2699.4, 109.01% of baseline: within
   combiner_unit  flip-flops      4334, limit 3984 x 1.1 = 4382.4, 108.79% of baseline: within
   combiner_unit  DP16KD 2 (baseline 0), MULT18X18D 30 (baseline 30)

The combiner unit's logic cells are 697 LUT4 and 989 CCU2C
(697 + 2 x 989 = 2,675) against 670 and 892 at release 1.0
(670 + 2 x 892 = 2,454): +27 LUT4 and +97 CCU2C, that is +221 cells, of
which the eight accumulators take 8 x 11 = 88 CCU2C (176 cells). The trim
lines took 46 cells at the trim run (``runs/trim.rst``), the ramp control
adds about 34 LUT4, the operand-zero inverters that the gain register needed
are gone (8), and the trim line now waits on a shift line (27 fewer):
176 + 46 + 34 - 8 - 27 = 221. The flip-flops grew by 350: 176 accumulator
bits, 232 for the ramp operands and classes held per slot, 25 in the ramp
control and 45 in the trim lines, less the 128 gain-register bits that the
accumulators replace (176 + 232 + 25 + 45 - 128 = 350). The split of the
LUT4 and flip-flops between the ramp control and the other parts is counted
from the RTL, not from the netlist. The scheduler is unchanged. The combiner unit has 24
logic cells and 48 flip-flops left below its limit. The run was ``make
ooc-growth`` in the tree of 5e43e52.

Place and route
---------------

Synthesis gave 17,549 LUT4, 288 PFUMX, 8,955 CCU2C, 356 TRELLIS_DPR16X4,
36,371 flip-flops, 144 DP16KD, 98 MULT18X18D and 3 DCCA. nextpnr packed
41,148 logic cells (49% of 83,640), 36,371 flip-flops (43%), 144 DP16KD
(69%), 98 MULT18X18D (62%), 8 DCCA and one EHXPLLL. Each seed ran
``flow/pnr.sh`` as committed, four side by side.

::

   clock                                                 seed 1              seed 2              seed 3              seed 4
   $glbnet$cfg_clk$TRELLIS_IO_IN                    51.46/25.00                   -                   -         45.61/25.00
   $glbnet$eng_clk                                 121.20/92.17                   -                   -        123.79/92.17
   $glbnet$ref_clk_p$TRELLIS_IO_IN                707.21/122.88                   -                   -       593.12/122.88
   $glbnet$rx_clk                                 123.41/122.94                   -                   -       128.62/122.94
   $glbnet$tx_clk                                 132.47/122.94                   -                   -       130.80/122.94
   clocks.tx_edge_free                           1041.67/245.76                   -                   -      1041.67/245.76
   link_clk_p$TRELLIS_IO_IN                      1412.43/245.76                   -                   -       331.90/245.76
   hold violations                                            0        not analysed        not analysed                   0
   run time (s)                                             936                6010                1082                 906
   seed 2: stopped by the flow's time limit in routing after 6010 s
   seed 3: failed in routing after 1082 s: router did not converge (73 iterations past zero overuse at iteration 102, 19 arcs failing timing)
   committed seed 1: meets every clock and hold; other seeds meeting every clock and hold: 4

The release rule is met by seeds 1 and 4. ``ecppack`` packed both into
bitstreams of 1,326,390 and 1,325,373 bytes.

Two seeds did not finish. Seed 3 reached zero overuse and then ripped up and
rerouted 19 failing arcs for 73 iterations, and the router stop ended it
after 18 minutes, where the trim run's seed 3 had gone on for 350
iterations. Seed 2 never reached zero overuse: its overuse fell to 257 at
iteration 53 and then grew again, to 7,632 at iteration 96, and only the
flow's 100-minute limit ended it. The router stop watches only the
iterations after zero overuse, so it did not act, and that seed alone made
the release take 104 minutes; the longest other chain, the four-state run and
the netlist smoke test, took 28.

Before and after, MHz on each seed (eng, rx, tx):

.. list-table::
   :header-rows: 1

   * - Seed
     - 72c1b19
     - 5e43e52
   * - 1
     - 119.75, 141.64, 125.68
     - 121.20, 123.41, 132.47
   * - 2
     - 120.95, 123.81, 128.83
     - not routed (time limit)
   * - 3
     - 105.79, 129.72, 134.79
     - not routed (router stop)
   * - 4
     - 119.10, 141.38, 141.50
     - 123.79, 128.62, 130.80

Limiting paths (``Critical path report`` of nextpnr):

::

   seed 1 eng  scheduler want mask -> half-band field mask         8.26 ns, 9 LUT levels, 6.24 routing
   seed 1 rx   deframer parity counter -> framed                   8.10 ns, 9 LUT levels, 6.09 routing
   seed 1 tx   anchor copy -> slot configuration switch            7.55 ns, 4 LUT levels, 6.43 routing
   seed 1 cfg  ARM walk -> ramp word LUT RAM                      19.43 ns, 28 LUT levels
   seed 4 rx   slot FIFO flush -> slot FIFO RAM clock enable       7.77 ns, 3 LUT levels, 6.68 routing
   seed 4 tx   anchor copy -> read delay                           7.64 ns, 1 LUT level, 7.07 routing

The alignment buffer's slot-order select, the tx limit of release 1.0 on
seed 1, is no longer among the limiting paths; tx on seed 1 rose from 125.68
to 132.47 MHz. rx on seed 1 fell from 141.64 to 123.41 MHz, 0.4% above its
target, on the deframer's framing logic, nine LUT levels and 6.09 ns of
routing. Release 1.0 had the deframer's framing logic as its seed 1 rx limit
too, at 7.06 ns. The deframer now also raises the commit notice; whether that
lengthened this path was not examined. The cfg clock fell from 75.15 to
51.46 MHz on the ARM walk that now forms the ramp words, against a target of
25 MHz.

Fanout
------

``make fanout`` is not a release step. Run on the synthesized netlist of
this release, it failed:

::

   Limit 100 loads: 39 nets above it, 32 kept by flow/fanout_keep.tsv, 7 not kept
     not kept: output_path.ramp_strobe (201 loads, tx_clk)
     not kept: output_path.ramp_select_up (184 loads, tx_clk)
     not kept: output_path.ramp_clear (177 loads, tx_clk)
     not kept: output_path.slot_config.load_pending (116 loads, tx_clk)
     not kept: control.arming.tx_transfer.handshake.copied_load.load[3] (101 loads, tx_clk)

with copies 5 and 7 of the load as copy 3. The three ramp nets drive the
eight accumulators, the pending load is merged by yosys with slot 7's load
copy, which equals it, and the load copies grew past 100 with the ramp
words. Their worst routed delays, read from the routed designs of seeds 1
and 4 through nextpnr's Python interface, are 2.62 to 6.99 ns against
8.14 ns, so they were kept with those figures in ``flow/fanout_keep.tsv``.
The same netlist then gives 39 nets above 100 loads, 39 kept.

Crossings (seed 1)
------------------

::

   check_crossings: 2139 crossing endpoints, 88 dual-clock RAMs, 2 same-clock endpoints
   checked, 0 unclassified, 0 over bound, 0 faults, least margin 0.922 ns
   (edge-clock stop, clocks.tx_bank3_sync)

The endpoints were 1,803 at release 1.0 and 1,823 with the trim alone. The
set transfer to tx now carries the ramp words, and the commit notice and its
acknowledge cross between rx and tx; the new endpoints were not counted by
kind.

Floorplan (seed 1)
------------------

``scripts/floorplan_fill.py`` on the routed design. The picture is
``runs/pnr/placement.png``, drawn by ``scripts/placement_picture.py`` for
seed 1 of this run: group 0 dark blue, group 1 light blue, output path green,
receiver orange, control pink, other cells grey.

::

   DP16KD R22: 35/52 (group0 35)
   DP16KD R46: 43/52 (group1 35, receiver 8)
   DP16KD R70: 36/52 (output_path 36)
   DP16KD R82: 30/52 (output_path 30)
   MULT18X18D R10: 34/52 (group0 34)
   MULT18X18D R34: 34/52 (group1 34)
   MULT18X18D R58: 30/52 (output_path 30)
   group 0 band: slices 6604/12300 (54%), flip-flops 7963/24600 (32%)
   group 1 band: slices 8000/10824 (74%), flip-flops 10353/21648 (48%)
   output path band: slices 12923/18696 (69%), flip-flops 18055/37392 (48%)

The two new DP16KD are the trim lines in row 82.

Other steps
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - 72c1b19
     - 5e43e52
   * - ``make ooc-link``
     - rx 184.57, eng 193.65 MHz
     - rx 184.67, eng 188.22 MHz (targets 164, 123)
   * - ``make ooc-engine``
     - eng 138.22 and 158.30, tx read port 282.97 and 292.06 MHz
     - eng 158.08 and 168.29, tx read port 277.16 and 256.48 MHz (targets
       123, 164), seeds 1 and 2
   * - ``make ooc-tx``
     - tx 193.76, cfg 107.62 MHz
     - tx 199.76, cfg 117.45 MHz (target 164 for tx)
   * - ``make ooc-cfg``
     - cfg 78.56, rx 288.35, eng 270.86, tx 312.11 MHz
     - cfg 64.38, rx 265.96, eng 273.07, tx 272.33 MHz (target 34 for cfg)
   * - ``make measure-filters``
     - images 60.01 dB, ripple 0.0293 dB at most
     - the same: images 60.01 dB at the tuning limits, ripple 0.0293 dB at
       most
   * - ``make measure-evm``
     - 0.0715 to 0.1700%
     - 0.0715 to 0.1700% over 23 carriers in six plans, seeds 1 and 2, at 13
       and 12.6 dB below full scale, 92 of 92 carrier measurements below 1%
   * - ``make top-frame``
     - bit-exact at latency 316
     - full 122,880-word frame bit-exact at latency 319, full playback and
       capture, LATENCY 319
   * - ``make top-coverage``
     - 96.6% of 2,161 lines
     - 97.0% of 2,357 RTL lines, 25 scenarios bit-exact
   * - ``make top-four-state``
     - no unknown control output after reset
     - no unknown control output after reset
   * - ``make top-netlist``
     - bit-exact at latency 317
     - bit-exact at latency 320, LATENCY 319

The filter and EVM figures are those of release 1.0, as they should be: with
RAMP off and both trims at zero the path is bit-exact to release 1.0 but for
the three cycles of L0, and the measurements run with the ramp off.

Not checked
-----------

- The EVM and filter measurements run without a ramp and without a trim; a
  ramp changes only the gain during its indices, which the ramp scenarios
  check bit-exactly against the model.
- The ramp scenarios, the commit notice and the trim are checked in
  simulation against the model and in the netlist smoke test only as far as
  its one short scenario reaches, which runs without a ramp.
- I/O timing is not analysed by a tool (``doc/io_timing.rst``).
- nextpnr does not time the multiply inside MULT18X18D.
- The bitstream has not been loaded into a device.
