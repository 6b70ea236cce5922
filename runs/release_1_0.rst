Release 1.0 (72c1b19)
=====================

Release 1.0 is the image of 72c1b19. ``make release`` ran in a clean
checkout with an empty ``build/`` and an empty ``HOME``, five chains side by
side, and every step passed in 1,934 s.

::

   measure-filters passed in 26 s
   ooc-link passed in 67 s
   top-four-state passed in 229 s
   ooc-engine passed in 399 s
   top-frame passed in 732 s
   ooc-tx passed in 338 s
   top-netlist passed in 1013 s
   ooc-cfg passed in 562 s
   pnr-seeds passed in 1716 s
   crossings passed in 70 s
   top-coverage passed in 1202 s
   measure-evm passed in 1908 s

The first image to meet the release rule was 13f4b92, the RTL of 1975e86
placed and routed with router2's timing-driven rip-up
(``runs/pnr_ripup_release.rst``). Its margins were thin (tx and rx 2% above
their target on seed 1, seed 3 missing rx), and its limiting nets were each
of the kind that the closure runs before it had found one at a time. Release
1.0 removes those kinds across the whole design in one pass, with the same
flow, pins, clocks and floorplan.

Changes from 13f4b92
--------------------

- Block RAM output registers. Every block RAM read that fed a flop now comes
  out of the DP16KD output register (REGMODE OUTREG, 0.74 ns from clock to
  data against 4.10 ns without): the alignment buffers' tx read, the CF and
  half-band delay lines and the slot FIFOs, and the playback read. The flop
  after the RAM moved into the register, so no unit's latency at its ports
  moved and D and L0 are unchanged. The capture RAMs keep no output register,
  because their host read runs at 25 MHz. The cells are instantiated through
  ``rtl/block_ram_wide.v`` and ``rtl/block_ram_dual.v`` and simulated with
  ``sim/dp16kd.v``, which ``scripts/check_dp16kd.py`` checks against the
  cell's declaration and the settings of the netlist. The delay lines zero
  their taps before a slot's fill count in logic now, which costs about 1,460
  LUT4.
- Resets. Every domain reset leaves its synchronizer through a tree of kept
  copy flops, one per unit and all one flop deep, so every unit of a domain
  still leaves reset on the same edge, now the fourth. The eng copy of both
  engine groups, the tx copy of the output path and the tx board-reset copy
  of the slot-set transfer keep a global network, because each drives more
  than a thousand flops through one reset port (``doc/crossings.rst``, Reset
  distribution). Registers qualified by a valid bit, a tag or an epoch lost
  their reset: the output path's entry register (whose 288-bit clear through
  LSR is gone), the deframer's words, the slot FIFO heads, the scheduler's
  held entries and task fields, and the pending fields of the tx slot
  configuration.
- Enables and strobes. The set-transfer load strobe (one flop of 1,073 loads
  after yosys merged its kept vector) became 16 separate flops, and the tx
  slot configuration, the output path's phase and anchor, the engines'
  fixed-delay pointers and output selects and the slot FIFO hold each take
  registered copies of at most about 100 loads.
- The scheduler's pick loop closes in three to four LUT levels, down from six
  or seven: ready candidates registered with the last grant masked, a round
  robin written per request, contexts formed ahead of the grant, queue read
  addresses registered, and input places moved a cycle after the grant
  through a registered flag. Every engine scenario showed the old and new
  scheduler cycle-equivalent at their ports.

Place and route
---------------

Synthesis gave 17,373 LUT4, 8,832 CCU2C, 337 TRELLIS_DPR16X4, 34,957
flip-flops, 142 DP16KD, 98 MULT18X18D and 3 DCCA. nextpnr packed 40,552
logic cells (48% of 83,640), 34,957 flip-flops (41%), 142 DP16KD (68%), 98
MULT18X18D (62%), 8 DCCA and one EHXPLLL. Each seed ran ``flow/pnr.sh``
(static placer, router2 with timing-driven rip-up on two threads, the
floorplan by rows, no timing allow-fail option), four side by side.
``scripts/pnr_summary.py`` gives every clock's routed Max frequency against
its target:

::

   clock                                                 seed 1              seed 2              seed 3              seed 4
   $glbnet$cfg_clk$TRELLIS_IO_IN                    75.15/25.00         75.23/25.00         67.31/25.00         64.96/25.00
   $glbnet$eng_clk                                 119.75/92.17        120.95/92.17        105.79/92.17        119.10/92.17
   $glbnet$ref_clk_p$TRELLIS_IO_IN                707.21/122.88       615.38/122.88       686.81/122.88       598.80/122.88
   $glbnet$rx_clk                                 141.64/122.94       123.81/122.94       129.72/122.94       141.38/122.94
   $glbnet$tx_clk                                 125.68/122.94       128.83/122.94       134.79/122.94       141.50/122.94
   clocks.tx_edge_free                           1041.67/245.76      1041.67/245.76      1041.67/245.76      1041.67/245.76
   link_clk_p$TRELLIS_IO_IN                      1416.43/245.76      1406.47/245.76      1282.05/245.76      1041.67/245.76
   hold violations                                            0                   0                   0                   0
   run time (s)                                            1181                1091                1241                1448
   committed seed 1: meets every clock and hold; other seeds meeting every clock and hold: 2, 3, 4

The release rule is met: all four seeds meet every clock with no hold
violation. The link input clock and the tx edge clock meet at 1,416 and
1,042 MHz on seed 1, and the reference clock at 707 MHz. ``ecppack`` packed
the four seeds into bitstreams of 1,299,431, 1,295,127, 1,305,203 and
1,308,783 bytes. The stop net gave 0.701, 0.649 and 0.718 ns to the three tx
ECLKSYNCB cells against its bound of 1.634 ns. Each seed routed in 15 to 24
minutes, against 30 to 37 at 13f4b92.

Before and after, MHz on each seed (eng, rx, tx):

.. list-table::
   :header-rows: 1

   * - Seed
     - 13f4b92
     - 72c1b19
   * - 1
     - 103.66, 125.49, 125.49
     - 119.75, 141.64, 125.68
   * - 2
     - 95.68, 146.22, 123.73
     - 120.95, 123.81, 128.83
   * - 3
     - 97.12, 122.58 FAIL, 123.43
     - 105.79, 129.72, 134.79
   * - 4
     - 94.52, 124.13, 128.44
     - 119.10, 141.38, 141.50

Limiting paths of release 1.0:

::

   seed 1 eng  scheduler marker effect -> half-band task mask   8.35 ns, 10 LUT levels
   seed 1 rx   deframer framed -> alignment word logic          7.06 ns, 8 LUT levels
   seed 1 tx   alignment buffer slot order -> output entries    7.96 ns, 7.02 routing
   seed 2 eng  half-band engine index -> buffer write data      8.27 ns, 7.15 routing
   seed 3 eng  half-band engine column -> buffer write data     9.45 ns, 8.34 routing
   seed 3 tx   set-transfer load copy -> slot configuration CE  7.42 ns, 7.02 routing

The tx margin of seed 1 sits on the alignment buffer's slot-order select
after the output register. The plan was to register the read data again
beside the output path if a run showed it, and this run shows it on one seed,
so that register is the first change for the next image, with the half-band
engine's write-data select on the eng side.

Fanout
------

``scripts/fanout.py`` lists every non-clock net above 100 loads of the
synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Domain
     - 13f4b92: nets, largest
     - 72c1b19: nets, largest
   * - cfg
     - 5, cfg_reset 2,776
     - 15, arming reset copy 1,265
   * - eng
     - 18, eng_reset on a global 3,369, restart_fire 668 and 634, slot FIFO hold 245
     - 10, engine groups' reset copy on a global 903, slot FIFO read reset copy 446, write-data selects 172
   * - rx
     - 2, rx reset copy 790, rx board reset on a global 715
     - 5, rx board reset copy 417, rx reset copies 244 and less
   * - tx
     - 30, tx reset on a global 1,863, tx board reset in fabric 1,081, set-transfer load 1,073, phase 584, slot configuration loads 533, 532 and 528
     - 18, output path reset copy on a global 1,296, tx board reset copy on a global 1,096, anchor 115, every other 112 or less

Every net above 100 loads at 13f4b92 (``scripts/fanout.py`` on its
synthesized netlist), with its loads:

::

   cfg_clk:
      2776  cfg_reset
       544  control.arming.tx_transfer.armed_shift
       544  control.arming.tx_transfer.committed_shift
       161  control.walking
       140  control.monitor.window_end
   eng_clk:
      3369  eng_reset
       668  group0.scheduler.restart_fire
       634  group1.scheduler.restart_fire
       245  receiver.fifos.hold
       173  group0.hb_engine.buffer_write_address_TRELLIS_FF_Q_DI_LUT4_Z_D[0]
       172  group0.hb_engine.buffer_write_address_TRELLIS_FF_Q_DI_LUT4_Z_2_B[1]
       172  group0.hb_engine.buffer_write_address_TRELLIS_FF_Q_DI_LUT4_Z_2_B[3]
       172  group0.hb_engine.buffer_write_enable_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z[3]
       172  group1.hb_engine.buffer_write_enable_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_D_1_Z[1]
       172  group1.hb_engine.buffer_write_enable_TRELLIS_FF_Q_DI_LUT4_Z_1_D_LUT4_D_Z[3]
       172  group1.hb_engine.epochs_18_LUT4_C_Z[0]
       172  group1.hb_engine.epochs_18_LUT4_C_Z[2]
       142  group0.scheduler.select_place_LUT4_Z_D_LUT4_D_Z[0]
       142  group1.scheduler.select_place_LUT4_Z_1_D_LUT4_D_Z[0]
       128  group0.hb_engine.kind_17[0]
       128  group0.hb_engine.kind_17[1]
       128  group1.hb_engine.kind_17[0]
       128  group1.hb_engine.kind_17[1]
   rx_clk:
       790  rx_reset
       715  rx_board_reset
   tx_clk:
      1863  tx_reset
      1081  control.tx_board_reset
      1073  control.arming.tx_transfer.handshake.copied_load.load[0]
       584  output_path.phase
       533  output_path.slot_config.load_pending
       532  output_path.slot_config.switch_now
       528  output_path.slot_config.load_source_LUT4_Z_C[2]
       496  output_path.phase_rotated
       432  output_path.group0_entries_LUT4_Z_D[0]
       432  output_path.group0_entries_LUT4_Z_D[1]
       432  output_path.group1_entries_LUT4_Z_D[0]
       432  output_path.group1_entries_LUT4_Z_D[1]
       370  output_path.phase_late
       345  output_path.anchor
       288  group1.align_buffer.read_accept_LUT4_Z_C_LUT4_C_Z_LUT4_Z_28_D_LUT4_D_Z
       124  output_path.rotator[2].rotator_phase
       124  output_path.rotator[3].rotator_phase
       123  output_path.rotator[0].rotator_phase
       123  output_path.rotator[1].rotator_phase
       113  output_path.slot[1].slot_phase
       113  output_path.slot[2].slot_phase
       113  output_path.slot[3].slot_phase
       113  output_path.slot[4].slot_phase
       113  output_path.slot[5].slot_phase
       113  output_path.slot[6].slot_phase
       113  output_path.slot[7].slot_phase
       108  output_path.rotator[0].rotator_phase_rotated
       108  output_path.rotator[1].rotator_phase_rotated
       108  output_path.rotator[2].rotator_phase_rotated
       108  output_path.rotator[3].rotator_phase_rotated

And at 72c1b19. The 172-load nets of the eng domain are the half-band
engines' write-data selects of 13f4b92 under the names of the block RAM
inputs that they now feed:

::

   cfg_clk:
      1265  control.arming_reset
       544  control.arming.tx_transfer.armed_shift
       544  control.arming.tx_transfer.committed_shift
       226  control.cfg_copies[1]
       161  control.walking
       158  control.cfg_copies[2]
       140  control.monitor.window_end
       128  control.spi_reset
       109  control.cfg_copies[14]
       102  control.cfg_copies[8]
       102  control.cfg_copies[9]
       101  control.cfg_copies[10]
       101  control.cfg_copies[11]
       101  control.cfg_copies[6]
       101  control.cfg_copies[7]
   eng_clk:
       903  eng_reset[0]
       446  eng_reset[2]
       172  group0.align_buffer.bank[2].part[0].ram.enable_a_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z[2]
       172  group0.align_buffer.bank[2].part[0].ram.enable_a_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z[3]
       172  group0.align_buffer.bank[2].part[0].ram.enable_a_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_CCU2C
       172  group0.align_buffer.bank[2].part[0].ram.enable_a_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_D_Z_CCU2C
       172  group1.align_buffer.bank[0].part[0].ram.enable_a_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_D_Z[1]
       172  group1.align_buffer.bank[0].part[0].ram.enable_a_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_D_Z_CCU
       172  group1.align_buffer.bank[0].part[0].ram.enable_a_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_D_Z_CCU
       172  group1.align_buffer.bank[0].part[0].ram.enable_a_TRELLIS_FF_Q_DI_LUT4_Z_2_D_LUT4_D_Z_CCU
   rx_clk:
       417  rx_board_reset[0]
       244  rx_reset[2]
       233  rx_reset[0]
       158  rx_reset[1]
       152  rx_board_reset[1]
   tx_clk:
      1296  tx_reset[0]
      1096  control.tx_board_reset
       115  output_path.anchor
       112  output_path.antenna_rail
       108  output_path.group0_entries_LUT4_Z_2_D[0]
       108  output_path.group0_entries_LUT4_Z_2_D[1]
       108  output_path.group0_entries_LUT4_Z_7_D[0]
       108  output_path.group0_entries_LUT4_Z_7_D[1]
       108  output_path.group1_entries_LUT4_Z_1_D[0]
       108  output_path.group1_entries_LUT4_Z_1_D[1]
       108  output_path.group1_entries_LUT4_Z_D[0]
       108  output_path.group1_entries_LUT4_Z_D[1]
       108  output_path.read_phase[0]
       108  output_path.read_phase[1]
       108  output_path.rotator[0].rotator_phase_rotated
       108  output_path.rotator[1].rotator_phase_rotated
       108  output_path.rotator[2].rotator_phase_rotated
       108  output_path.rotator[3].rotator_phase_rotated

At 13f4b92 four of the 55 nets had a written reason. At 72c1b19 every one of
the 48 has its reason in ``flow/fanout_keep.tsv``, with the routed delay of
this run for the ones left in fabric, and ``make fanout`` passes.

Scheduler
---------

Logic levels counted on ``synth_ecp5 -nowidelut`` of the scheduler alone,
LUT4, CCU2C and LUT RAM one level each:

.. list-table::
   :header-rows: 1

   * - Path
     - 13f4b92
     - 72c1b19
   * - CF ready flops to grant register
     - 6
     - 3
   * - CF ready flops to context and held-register enables
     - 7
     - 3 to 5
   * - Half-band ready flops to grant register
     - 7
     - 3
   * - Held-register enables
     - 7, through the arbiter
     - 1, from flops
   * - Deepest path (marker effect)
     - 9
     - 8

The engine group out of context (``make ooc-engine``, seeds 1 and 2) gave eng
140.41 and 140.04 MHz at 13f4b92 and 138.22 and 158.30 MHz at 72c1b19, against 123
MHz.

Router
------

``--tmg-ripup`` was compared once on the netlist of 1975e86 and the same
seeds (``runs/pnr_ripup.rst``): with it three of four seeds met every clock,
without it none did, at no cost in run time. The flow keeps it.

Crossings (seed 1)
------------------

::

   check_crossings: 1803 crossing endpoints, 88 dual-clock RAMs, 2 same-clock endpoints
   checked, 0 unclassified, 0 over bound, 0 faults, least margin 0.922 ns
   (edge-clock stop, clocks.tx_bank3_sync)

Floorplan (seed 1)
------------------

``scripts/floorplan_fill.py`` on the routed design. Every unit's multipliers
and block RAMs sit in their planned rows. The picture of this run is
``runs/pnr/placement.png`` at 72c1b19 (the file now holds release 1.1's):
group 0 dark blue, group 1 light blue, output
path green, receiver orange, control pink, other cells grey.

::

   DP16KD R22: 35/52 (group0 35)
   DP16KD R46: 43/52 (group1 35, receiver 8)
   DP16KD R70: 36/52 (output_path 36)
   DP16KD R82: 28/52 (output_path 28)
   MULT18X18D R10: 34/52 (group0 34)
   MULT18X18D R34: 34/52 (group1 34)
   MULT18X18D R58: 30/52 (output_path 30)
   group 0 band: slices 6737/12300 (55%), flip-flops 7922/24600 (32%)
   group 1 band: slices 8095/10824 (75%), flip-flops 10286/21648 (48%)
   output path band: slices 12305/18696 (66%), flip-flops 16749/37392 (45%)

Group 1's band fell from 83% of its slices at 13f4b92 to 75%, against 55% for
group 0's band, as the output path's logic moved down into its own band. We
kept the bands (``doc/floorplan.rst``, Measured fill).

Other steps
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make ooc-link``
     - rx 184.57 MHz (target 164), eng 193.65 MHz (target 123)
   * - ``make ooc-engine``
     - eng 138.22 and 158.30 MHz (target 123), tx read port 282.97 and 292.06 MHz (target 164), seeds 1 and 2
   * - ``make ooc-tx``
     - tx 193.76 MHz (target 164), cfg 107.62 MHz
   * - ``make ooc-cfg``
     - cfg 78.56 MHz (target 34), rx 288.35, eng 270.86, tx 312.11 MHz
   * - ``make measure-filters``
     - images 60.01 dB at the tuning limits, ripple 0.0293 dB at most
   * - ``make measure-evm``
     - 0.0715 to 0.1700% over 23 carriers in six plans, seeds 1 and 2, every carrier below 1%
   * - ``make top-frame``
     - full 122,880-word frame bit-exact at latency 316, full playback and capture
   * - ``make top-coverage``
     - 96.6% of 2,161 RTL lines, 14 CI scenarios bit-exact
   * - ``make top-four-state``
     - no unknown control output after reset
   * - ``make top-netlist``
     - smoke test on the synthesized netlist bit-exact at latency 317

Not checked
-----------

- I/O timing is not analysed by a tool. ``doc/io_timing.rst`` gives budgets
  with the assumed figures marked.
- nextpnr does not time the multiply inside MULT18X18D.
- The DP16KD model is checked against the cell's declaration and the
  netlist's settings, not against the silicon.
- The bitstream has not been loaded into a device.
