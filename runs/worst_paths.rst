Worst paths of release 1.0 and the router that did not end
==========================================================

Release 1.0 left two paths close to their clocks: the half-band engine's
write-data selects (eng, seeds 2 and 3) and the alignment buffer's slot-order
select after the block RAM output register (tx, seed 1). The trim run added a
third problem, seed 3 routing without end. This record covers the three
changes. No full-device place and route was run for it, so the effect on the
four seeds is not known yet.

Router that does not converge
-----------------------------

With ``--tmg-ripup``, router2 rips up every arc that fails timing on each
iteration and only leaves its loop when no wire is overused and no arc fails.
Seed 3 of the trim run reached zero overuse at iteration 94 and then rerouted
12 to 24 failing arcs for 369 more iterations. nextpnr-ecp5 0.11.1 has no
option to bound this. Its ``--help`` lists no iteration limit for router2 or
for the rip-up, and among the setting names in the binary the only iteration
limit of the main loop is ``router1/maxIterCnt``, which router2 does not read.
The upstream router2 source stops the timing rip-up after iteration 1,500, a
constant. We did not check that the installed binary has the same constant.

``flow/pnr.sh`` therefore watches the log. Every 30 s, once router2 runs,
``scripts/pnr_summary.py --watch`` reads its iteration lines, and a router
that has run 50 iterations past its first iteration of zero overuse is
stopped. ``times.txt`` gets ``stopped after N s: router did not converge (...)``
and the summary prints the seed as failed in routing with that reason, so it
never counts towards the release rule. A router iteration line that the check
cannot read stops the seed as well, with the line in the reason.

The limit of 50 was set from the stored logs of 18 seeds routed with the
rip-up, among them the four of release 1.0 and the four of the trim run. In
every seed that finished, the first iteration of zero overuse was also the
last one, with no arc failing. Replayed on those logs, the check stops only
seed 3 of the trim run, at iteration 144, and the summaries of the other runs
do not change.

``tests/scripts/test_pnr_summary.py`` runs the check on written excerpts in
``tests/cases/pnr/``: a router 50 iterations past zero overuse fails, one 19
past it does not, an unreadable iteration line fails, and a converged log
passes. It also runs ``flow/pnr.sh`` itself with a stand-in nextpnr that
writes an excerpt and never ends: the flow stops it, writes the reason and
returns non-zero. The same tests on the previous script and flow fail (11 of
22), the flow test by its 60 s time-out.

Half-band engine write select
-----------------------------

Each alignment-buffer bank takes sample ``(bank - index - column) mod 4`` of
the engine's four outputs. The select was decoded from the stage 18 index and
column by one LUT and drove the write data, address and enable of all four
banks, 172 loads a bit. On seed 3 of release 1.0:

::

   clk-to-q  0.40  0.40 Source group1.hb_engine.column_18_TRELLIS_FF_Q_1.Q
   routing   2.53  2.93 Net group1.hb_engine.column_18[1] (55,45) -> (73,45)
   logic     0.18  3.11 ... (the decode)
   routing   4.38  7.49 Net ..._CCU2C_S0_CIN_CCU2C_COUT_S1[2] (73,45) -> (52,47)
   ...       three LUT levels
   setup     0.00  9.45 Source group1.hb_engine.buffer_write_data_TRELLIS_FF_Q_57.DI

Each bank now registers its own kept copy of the select at stage 17, from the
fields that ``index_18`` and ``column_18`` register. A copy equals the old
decode from the first clock edge after configuration on, so no port of the
engine changes in any cycle after that edge. In that first cycle the write
address and data can differ while the write enable is low.

.. list-table::
   :header-rows: 1

   * - Measure
     - 687883f
     - e1a5b5c
   * - Write-select loads (``scripts/fanout.py``, engine group)
     - 172, behind a decode LUT
     - 89, from flops
   * - LUT levels to the 128 sample bits of the write data (engine group netlist)
     - 4
     - 3
   * - ``make ooc-engine`` eng, seeds 1 and 2 (MHz)
     - 138.22, 158.30
     - 172.15, 171.09
   * - ``make ooc-engine`` tx read port, seeds 1 and 2 (MHz)
     - 282.97, 292.06
     - 229.41, 268.82
   * - Engine group cells (``ooc-synth``)
     - 4,513 LUT4, 2,393 CCU2C, 7,650 flip-flops
     - 4,530, 2,395, 7,658

The tx read port is not changed by this commit; its figures move with the
placement. The worst eng path of the engine group is a CF engine sum at
687883f and on seed 1 at e1a5b5c, and the half-band engine's write data on
seed 2 at e1a5b5c (5.84 ns against 8.13 ns).

Alignment buffer slot order
---------------------------

Output slot m of the read takes bank ``(m + shift) mod 4``. abc9 mapped the
multiplexer of slots 0 and 2 as a chain of three LUTs, each reading both shift
bits (108 loads a bit), and the tx entry register in ``tx_path`` follows it.
On seed 1 of release 1.0:

::

   clk-to-q  0.40  0.40 Source group0.align_buffer.slot_order[0].slot_shift_TRELLIS_FF_Q.Q
   routing   5.69  6.08 Net output_path.group0_entries_LUT4_Z_103_D[1] (105,24) -> (114,30)
   logic     0.18  6.26 ...
   routing   0.32  6.58 ...
   logic     0.18  6.76 ...
   routing   0.90  7.66 ...
   logic     0.18  7.84 Source output_path.group0_entries_LUT4_Z_3.F
   routing   0.12  7.96 Net group0_entries[33] (109,30) -> (109,30)

A register after the multiplexer would move L0, so we kept the cycle and
shortened the logic. Every 18 bits of a slot now have their own kept copy of
the shift. Bit 0 picks within each pair of banks in one LUT, and bit 1 picks
between the pairs in the slice's PFUMX, instantiated when ``SYNTHESIS`` is
defined. Simulation of the RTL uses the equivalent multiplexer. The entry
register now sits one LUT and one PFUMX after the block RAM output register.

.. list-table::
   :header-rows: 1

   * - Measure
     - e1a5b5c
     - 92a1cea
   * - LUT levels from the block RAM output to the tx entries (``make synth`` netlist)
     - 3 for 144 bits, 2 for 144
     - 1 and a PFUMX for all 288
   * - Shift loads a bit
     - 108 (slots 0 and 2), 72 (slots 1 and 3)
     - 36 (bit 0), 18 (bit 1)
   * - Whole image after ``make synth``
     - 17,442 LUT4, 8,843 CCU2C, 35,108 flip-flops
     - 17,167 LUT4, 288 PFUMX, 8,845 CCU2C, 35,124 flip-flops
   * - ``make ooc-engine`` eng, seeds 1 and 2 (MHz)
     - 172.15, 171.09
     - 158.08, 168.29
   * - ``make ooc-engine`` tx read port, seeds 1 and 2 (MHz)
     - 229.41, 268.82
     - 277.16, 256.48

The eng figures of ``make ooc-engine`` at 92a1cea move with the placement
alone: the worst eng path on both seeds is a CF engine sum, as at 687883f,
and the tx read port is limited by the read index into the block RAM address
on both seeds.

``make ooc-engine`` stops at the engine group's ports, so it does not time the
path into the tx entry register. We placed the buffer with a copy of that
register out of context as well (the harness below, ``synth_ecp5 -nowidelut``,
``nextpnr-ecp5 --out-of-context --freq 164`` with the engine unit's clock
script, static placer). Alone, abc9 maps the old multiplexer in two levels,
not the chain of three it gives in the whole image, so the harness shows no
gain: tx 319.80 and 291.21 MHz on seeds 1 and 2 before, 310.95 and 315.36
after, 452 LUT4 before and 303 LUT4 with 144 PFUMX after.

::

   module align_read (
       input  wire eng_clk, input wire [3:0] write_enable, input wire [35:0] write_address,
       input  wire [143:0] write_data, input wire tx_clk, input wire tx_reset,
       input  wire buffer_read, input wire [11:0] buffer_index, input wire phase,
       output reg  [143:0] entries);
       wire [143:0] buffer_entries;
       align_buffer align_buffer (.eng_clk(eng_clk), .write_enable(write_enable),
           .write_address(write_address), .write_data(write_data), .tx_clk(tx_clk),
           .tx_reset(tx_reset), .buffer_read(buffer_read), .buffer_index(buffer_index),
           .buffer_entries(buffer_entries));
       (* keep *) reg [1:0] read_phase;
       always @(posedge tx_clk) read_phase <= {2{phase}};
       integer e;
       always @(posedge tx_clk)
           for (e = 0; e < 4; e = e + 1)
               if (!read_phase[e / 3]) entries[36*e +: 36] <= buffer_entries[36*e +: 36];
   endmodule

Checks
------

.. list-table::
   :header-rows: 1

   * - Run
     - 687883f
     - e1a5b5c
     - 92a1cea
   * - ``make unit-engine``
     - 6 of 6 scenarios
     - 6 of 6, same output
     - 6 of 6, same output
   * - ``make tb``
     - 17 of 17
     - 17 of 17, same latencies
     - 17 of 17, same latencies
   * - ``make fanout``
     - not run
     - passes, 40 nets above 100 loads
     - passes, 32 nets
   * - ``make lint``
     - not run
     - passes
     - passes
   * - ``make top-netlist``
     - not run
     - not run
     - smoke test bit-exact at latency 320, LATENCY reads 319, 288 PFUMX in the netlist
   * - ``make pack``
     - not run
     - not run
     - 40,390 logic cells (48%), against 40,660 in the trim run (run with the
       hb_engine comment of the next commit, the same logic)

Each changed unit was also compared with its previous RTL in Icarus, both
copies side by side on the same random inputs, with the outputs compared in
every cycle. The half-band engine gave no difference in 199,959 eng cycles
(87,983 with a write, eng resets and kills included), the alignment buffer
none in 299,995 tx cycles (tx resets included). The harnesses are not kept,
because they need a copy of the old RTL.

Not run
-------

- Place and route of the whole device, so the routed delay of both paths
  and whether the router stop fires on any seed of this image are not known.
- Coverage, the full frame, the four-state run and the growth measurement,
  whose two units this record does not change.
- The crossing check, which reads the routed design.
