Planted faults in the scheduler, engines, buffer, deframer, arming and clocks
=============================================================================

CI plants the faults of ``tests/mutants/table.tsv`` in copies of the tree and
fails unless the check named by each row fails. The first six rows sat in the
CORDIC, the NCO, the final half-band, one slot FIFO and the pin constraints. We
drew sixteen more with ``scripts/mutants.py draw`` from the units where a bug
would cost most and two more in the NCO, committed the table before running
them, and listed as equivalent every row that changes no behaviour, with a
further row drawn in its place.

Each run copies the tracked tree to ``build/mutants/<id>/``, plants the fault,
elaborates the whole RTL in Verilator with warnings allowed (for rows in
``rtl/``) and then runs the row's make target. A row that no longer elaborates
is reported as not building, never as caught.

Draws
-----

Every draw used seed 1 unless given, one draw per file and check:

- ``--count 2 --check unit-engine rtl/scheduler.v`` (M07, M08)
- ``--count 1 --check unit-engine`` on ``rtl/cf_engine.v`` (M09),
  ``rtl/hb_engine.v`` (M10) and ``rtl/align_buffer.v`` (M11, then M18 with
  seed 2 and M21 with seed 3)
- ``--count 2 --check unit-link rtl/link_deframer.v`` (M12, M13, then M19
  and M20 with seed 2 and M22 with seed 3)
- ``--count 2 --check unit-cfg rtl/cfg_arming.v`` (M14, M15)
- ``--count 1 --check pins --match FREQUENCY constraints/pins.lpf
  constraints/clocks.lpf`` (M16)
- ``--count 1 --check pins --match '_DIV|PHASE|DIV ' rtl/clock_generator.v``
  (M17)
- ``--count 1 --check unit-tx rtl/nco.v`` with seed 4 (M23), then seed 5
  (M24), by the script of ca9dd9a

M18 to M22 were drawn by the script of 4a76574 on the tree of 4589b97. We
replayed those four commands on that tree and got the same five rows. M23 was
committed at 6b5c8ad and M24 at 0107c67, each before its first run.

``constraints/clocks.lpf`` holds only comments and ``flow/synth.ys`` has no
line that an operator applies to, so the clock constraints were drawn from the
FREQUENCY lines and from the PLL and divider settings, which nextpnr-ecp5 uses
to derive every internal clock constraint.

Equivalent rows and their replacements
--------------------------------------

Every row shown equivalent has a further row drawn in the same file.

.. list-table::
   :header-rows: 1

   * - Equivalent row
     - Drawn in its place
   * - M02, NCO accumulator widened
     - M23 in ``rtl/nco.v``, itself equivalent, then M24
   * - M11, buffer read port widened
     - M18 in ``rtl/align_buffer.v``, itself equivalent, then M21
   * - M12, deframer slot enables widened
     - M19 in ``rtl/link_deframer.v``, itself equivalent, then M22
   * - M13, deframer start flag reset to 1
     - M20 in ``rtl/link_deframer.v``

M06 was once drawn for M02, but in ``rtl/final_halfband.v``, which belongs to
the combiner and not to the NCO, so M23 was drawn in the NCO itself.

M23 widens the NCO phase input to 17 bits. The output path still connects 16
bits, so the port is padded with a zero bit 16 (Icarus warns of it for each
of the eight NCOs). The sum ``accumulator[31:16] + phase`` becomes 17 bits
wide, and the angle keeps its low 16 bits, which bit 16 of an operand cannot
reach. The unit-tx run at 6b5c8ad passed all 16 cases. We also proved the
NCO unchanged at its ports with Yosys. ``gold.v`` holds the NCO renamed
``nco_gold``, ``gate_inner.v`` the mutated NCO renamed ``nco_gate_inner``,
and ``gate.v`` a wrapper ``nco_gate`` with the NCO's ports, which connects
16 bits of phase as the output path does::

    read_verilog gold.v gate.v gate_inner.v; proc; flatten; opt_clean
    cd nco_gate; rename inner.angle angle; rename inner.angle_held angle_held
    rename inner.accumulator accumulator; cd ..
    async2sync; equiv_make nco_gold nco_gate equiv; hierarchy -top equiv
    equiv_simple -seq 5; equiv_induct; equiv_status -assert

The same commands fail with 16 unproven cells when the gate adds one to the
phase sum. The claims of M02, M11, M12, M13 and M18 were read again against
the RTL of d9e27f7 and still hold. Every read of ``start`` in the deframer is
still ANDed with ``good``, although ``data`` has lost its reset.

Anchors
-------

At d9e27f7 the anchor of each of the 24 rows matches exactly one line of its
file. We compared each anchored line and its neighbours with the tree of
45e56df, the last record of a full run. The RTL around M07 (the scheduler's
input registers), M10 (the HB control pipeline), M03 and M06 (the final
half-band products) and M13 and M20 (the deframer input registers) was
rewritten, but each anchored line is the same statement in the same place, so
no anchor had to follow a rewritten line and none was changed.

Comments
--------

``scripts/mutants.py`` blanks every comment before it matches an operator,
reading each file type as its tool does, so that a fault goes into code only.

.. list-table::
   :header-rows: 1

   * - Files
     - Blanked
   * - ``.v``, ``.vh``, ``.sv``
     - ``//`` comments, ``/* */`` comments on one or several lines (the
       ``verilator lint_off`` and ``lint_on`` comments among them) and
       ``(* *)`` attributes on one or several lines; ``@(*)`` stays code
   * - ``.lpf``
     - from the first ``#`` and from the first ``//``, inside quotes too,
       as nextpnr-ecp5 cuts an LPF line
   * - ``.py``
     - ``#`` comments and docstrings (a string that is a statement of its
       own), found by Python's tokenizer
   * - ``.sh``, ``.ys``
     - a word that starts with ``#`` outside quotes, to the end of the line
   * - ``.tcl``
     - a ``#`` where a command starts (line start, after ``;`` or ``{``)
       outside double quotes

Any other file type is refused with an error, rather than drawn from as if
it had no comments. ``flow/fanout_keep.tsv`` is such a file.

Strings stay code, because the tools read them as port, site and cell names
or as mode values, but a comment marker inside a string starts no comment.
Attributes are blanked. Every simulation ignores them, so a fault in one
could only change a synthesis directive (``keep``, ``async_reg``,
``ram_style``), which no CI check looks at, and each such row would end as
equivalent.

The case files ``tests/cases/mutants_comments.*`` hold lines whose only
constant or operator sits in a comment, an attribute or a docstring, beside
lines of code with constants. ``tests/scripts/test_mutants.py`` checks the
exact set of lines that can be drawn from each, and their operators. Run
against the script of e62e95c, which only cut a trailing ``//`` or ``#``, 10
of the new tests fail. That script drew 11 lines of the case files for a
constant or operator in a comment alone, for example::

    v '/* Two words of 16 bits' ['constant-plus-one']
    v '(* keep = 1 *) reg flag;' ['constant-plus-one']
    v "flag  <= held;     /* 1'b0 when idle */" ['zero-to-one']
    lpf 'IOBUF PORT "clk" IO_TYPE=LVCMOS33; // 2 of 3 clocks' ['constant-plus-one']
    py '"""Return value * 2' ['constant-plus-one']

On the RTL, constraints and flow files of d9e27f7 both scripts find the same
2,654 lines with the same operators, and every row of the table plants the
same fault as before.

Rows
----

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Check
     - Result
   * - M07
     - scheduler input registers generated for g up to 4
     - ``unit-engine``, mixed
     - caught, no restart seen
   * - M08
     - HB granted marker reset to 1
     - ``unit-engine``, restarts
     - caught, wrong write after the eng reset
   * - M09
     - CF coefficient 8 moved to case 9, tap 8 takes coefficient 17
     - ``unit-engine``, mixed
     - caught, writes differ from the reference
   * - M10
     - HB valid pipeline loses stage 1
     - ``unit-engine``, mixed
     - caught, no writes
   * - M11, M18
     - buffer read and write ports widened by one bit
     - 
     - equivalent
   * - M21
     - write-back stale tag with the epoch bit set
     - ``unit-engine``, mixed
     - caught, read entries differ from the buffer model
   * - M12
     - deframer slot enables widened by one bit
     - 
     - equivalent
   * - M13
     - deframer start flag reset to 1
     - 
     - equivalent
   * - M19
     - number in a trailing comment
     - 
     - equivalent
   * - M20
     - word parity inverted
     - ``unit-link``
     - caught, no acquisition
   * - M22
     - word alignment never declared
     - ``unit-link``
     - caught, no acquisition
   * - M14
     - slot frequency widened, so every negative frequency is refused
     - ``unit-cfg``
     - caught, "ARM of a valid set accepted" fails
   * - M15
     - eng next set never marked valid
     - ``unit-cfg``
     - caught, testbench time-out
   * - M16
     - reference FREQUENCY halved to 61.44 MHz
     - ``pins``
     - caught, LPF against the pin plan's clock table
   * - M17
     - PLL CLKOP FPHASE 1, the DAC clock 75 degrees after the data
     - ``pins``
     - missed, then caught by the clock check
   * - M23
     - NCO phase input widened by one bit
     - ``unit-tx``
     - equivalent, all 16 cases passed at 6b5c8ad
   * - M24
     - NCO angle takes ``accumulator[32:16]``, one bit past the register
     - ``unit-tx``, basic
     - caught at 0107c67, unknown bits in the output of nine cases

Survivors and fixes
-------------------

M17 survived ``make pins`` at 8d8ad18. The pin check compared the three
FREQUENCY PORT lines with the pin plan and nothing looked at the PLL or the
divided clocks. We added ``scripts/check_clocks.py`` to ``make pins``. It
derives every clock from the LPF and the EHXPLLL, ECLKSYNCB and CLKDIVF
settings of the clock generator and holds it to the specification's clock
table. It reports M17 as::

    error: tx edge: tx_edge_clk90 at 75 degrees, 90 expected

M16 was caught at 8d8ad18, but only because the operator writes the unit as
``MHZ`` and the pin check took that for an unparsed line. nextpnr-ecp5 reads
``61.44 MHZ`` as 61.44 MHz, which we confirmed on a one-flop design packed
with such an LPF. The pin check now reads the unit in any case and catches M16
by its value.

M19 showed that an operator could land in a trailing comment. Operators now
apply only to the code before a line's comment, and every earlier row plants
the same fault as before.

Four of the five equivalent rows come from constant-plus-one on a declared
width, which widens a bus by a bit that nothing drives or reads.

Full run
--------

``make mutants`` at 0b4a773 caught every row that it runs. Line numbers are
those of d9e27f7, whose RTL is the same.

.. list-table::
   :header-rows: 1

   * - Row
     - Line
     - Operator
     - Check
     - Result
   * - M01
     - ``rtl/cordic.v:65``
     - constant-plus-one
     - ``unit-tx``, cordic
     - caught in 17 s, 2573 results differ from the specification's algorithm
   * - M02
     - ``rtl/nco.v:14``
     - constant-plus-one
     - 
     - equivalent, not run
   * - M03
     - ``rtl/final_halfband.v:114``
     - plus-to-minus
     - ``unit-tx``, basic
     - caught in 19 s, DAC samples differ from the model
   * - M04
     - ``rtl/slot_fifo.v:57``
     - zero-to-one
     - ``unit-link``
     - caught in 14 s, no acquisition
   * - M05
     - ``constraints/pins.lpf:61``
     - constant-plus-one
     - ``pins``
     - caught in 0 s, ``dac_b_data_p[3] has no LOCATE``
   * - M06
     - ``rtl/final_halfband.v:115``
     - constant-plus-one
     - ``unit-tx``, basic
     - caught in 18 s, unknown bits in the output
   * - M07
     - ``rtl/scheduler.v:279``
     - less-to-less-equal
     - ``unit-engine``, mixed
     - caught in 78 s, no restart seen
   * - M08
     - ``rtl/scheduler.v:914``
     - zero-to-one
     - ``unit-engine``, restarts
     - caught in 77 s, wrong write after the restart
   * - M09
     - ``rtl/cf_engine.v:38``
     - constant-plus-one
     - ``unit-engine``, mixed
     - caught in 73 s, writes differ from the reference
   * - M10
     - ``rtl/hb_engine.v:88``
     - constant-plus-one
     - ``unit-engine``, mixed
     - caught in 80 s, no writes
   * - M11
     - ``rtl/align_buffer.v:14``
     - constant-plus-one
     - 
     - equivalent, not run
   * - M12
     - ``rtl/link_deframer.v:154``
     - constant-plus-one
     - 
     - equivalent, not run
   * - M13
     - ``rtl/link_deframer.v:74``
     - zero-to-one
     - 
     - equivalent, not run
   * - M14
     - ``rtl/cfg_arming.v:85``
     - constant-plus-one
     - ``unit-cfg``
     - caught in 198 s, "ARM of a valid set accepted" fails
   * - M15
     - ``rtl/cfg_arming.v:224``
     - one-to-zero
     - ``unit-cfg``
     - caught in 193 s, the ARM_READY bound fails, then the time-out
   * - M16
     - ``constraints/pins.lpf:106``
     - frequency-halved
     - ``pins``
     - caught in 0 s, ``LPF 61.44 MHz, document 122.88 MHz``
   * - M17
     - ``rtl/clock_generator.v:46``
     - constant-plus-one
     - ``pins``
     - caught in 9 s, ``tx_edge_clk90 at 75 degrees, 90 expected``
   * - M18
     - ``rtl/align_buffer.v:6``
     - constant-plus-one
     - 
     - equivalent, not run
   * - M19
     - ``rtl/link_deframer.v:56``
     - constant-plus-one
     - 
     - equivalent, not run
   * - M20
     - ``rtl/link_deframer.v:82``
     - drop-invert
     - ``unit-link``
     - caught in 11 s, no acquisition
   * - M21
     - ``rtl/align_buffer.v:44``
     - zero-to-one
     - ``unit-engine``, mixed
     - caught in 60 s, read entries differ from the buffer model
   * - M22
     - ``rtl/link_deframer.v:226``
     - one-to-zero
     - ``unit-link``
     - caught in 12 s, no acquisition
   * - M23
     - ``rtl/nco.v:9``
     - constant-plus-one
     - 
     - equivalent, not run
   * - M24
     - ``rtl/nco.v:29``
     - constant-plus-one
     - ``unit-tx``, basic
     - caught in 12 s, unknown bits in the output

::

    mutants: 17 caught, 0 not caught, 7 listed as equivalent

With the delay trim in the image, M25 was drawn in the trim line's read
address (``python3 scripts/mutants.py draw --seed 1 --count 1 --check
'unit-tx TX_CASES=trim' --match 'read_address_[ab] <=' rtl/tx_trim_line.v``)
and committed before it ran. The CI run of 2141f2e caught it:

::

    M25: rtl/tx_trim_line.v:52 constant-plus-one by make unit-tx TX_CASES=trim: caught in 18 s
    mutants: 18 caught, 0 not caught, 7 listed as equivalent

With the power ramp in the image, M26 to M30 sit in the new logic. They were
placed at chosen lines, not drawn by ``scripts/mutants.py draw``: each stands
for one way in which the ramp can go wrong, and each names the unit case that
exercises that line. They were first written against the ramp design of
ae45d22 with top-level scenarios as checks, and moved to the unit cases of
the accumulator design in 474bc7f, before the CI run below.

.. list-table::
   :header-rows: 1

   * - Row
     - Line
     - What the fault does
   * - M26
     - ``rtl/tx_ramp_control.v``, the tap of the down window for class 44
     - the ramp-down window of the 44-index class opens one index late, so
       the off index of such a slot moves
   * - M27
     - ``rtl/tx_ramp_control.v``, the term that selects the up operand
     - the choice of the slots that add their up operand is inverted in one
       of the two up windows, so accumulator adds go to the wrong slots
   * - M28
     - ``rtl/tx_ramp_control.v``, the match of the notice turn's high bits
     - the commit notice is placed 32 turns away
   * - M29
     - ``rtl/cfg_arming.v``, the ARM check of FRAME_LENGTH against 1,024
     - a ramp with a frame of exactly 1,024 words is refused
   * - M30
     - ``rtl/tx_ramp_control.v``, the flag that the notice's turn was seen
     - tx never sees the notice request low after its reset, so it takes no
       notice and schedules no ramp-down

The CI run of 5e43e52 in a clean clone caught every one:

::

    M25: rtl/tx_trim_line.v:47 constant-plus-one by make unit-tx TX_CASES=trim: caught in 16 s
    M26: rtl/tx_ramp_control.v:92 constant-plus-one by make unit-tx TX_CASES=ramp_6: caught in 19 s
    M27: rtl/tx_ramp_control.v:191 drop-invert by make unit-tx TX_CASES=ramp_gain_change: caught in 21 s
    M28: rtl/tx_ramp_control.v:72 minus-to-plus by make unit-tx TX_CASES=ramp_notice_latest: caught in 18 s
    M29: rtl/cfg_arming.v:121 less-to-less-equal by make unit-cfg: caught in 258 s
    M30: rtl/tx_ramp_control.v:53 one-to-zero by make unit-tx TX_CASES=ramp_3: caught in 14 s
    mutants: 23 caught, 0 not caught, 7 listed as equivalent

Because M26 to M30 were chosen rather than drawn, they show that the named
cases catch these faults, not how often a random fault in the ramp logic is
caught.


CI time
-------

The run of the eleven new rows at 8d8ad18, two at a time with every scenario
and case of each unit test, took 10 min 49 s. Rows now run two side by side,
the engine testbench is compiled with two jobs, and each engine and tx row
runs only the scenario or case that covers its unit (``ENGINE_SCENARIOS``,
``TX_CASES``). The engine scenarios were picked from the full run at 09cb22c,
in which M08 failed the restarts scenario alone and the other engine rows
failed every scenario.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Caught, missed, equivalent
     - Wall time
   * - ``mutants.py run --jobs 2 --only M07 ... M17``
     - 8d8ad18
     - 7, 4, 0
     - 10 min 49 s
   * - ``make mutants``
     - 1f7f314
     - 16, 0, 6
     - 6 min 32 s
   * - ``make mutants``
     - 09cb22c
     - 16, 0, 6
     - 6 min 57 s
   * - ``make mutants``
     - 6de48e1
     - 16, 0, 6
     - 6 min 12 s
   * - ``make mutants``
     - 43012a6
     - 16, 0, 6
     - 6 min 24 s
   * - ``mutants.py run --only M23``
     - 6b5c8ad
     - 0, 1, 0
     - 2 min 52 s
   * - ``mutants.py run --only M24``
     - 0107c67
     - 1, 0, 0
     - 2 min 42 s
   * - ``make mutants``
     - 0b4a773
     - 17, 0, 7
     - 7 min 33 s

The runs up to 43012a6 were made on the shared 15-core machine with a load
average of 20 to 28 from other work, and the run at 0b4a773 with a load
average of 8 to 10. The two unit-cfg rows took 2 min 18 s each in the run at
43012a6 and 3 min 18 s at 0b4a773, and set the length of the run. After its
full unit-tx run at 0107c67, M24 runs only the basic case, one of the nine
that caught it.

Not checked
-----------

- ``flow/floorplan.py`` runs only in place and route, so no CI check would see
  a fault in it. No row was drawn there.
- M21 is caught by the engine testbench's exact model of the write-back. At
  the DAC the epoch of an entry whose tag has failed may have no effect, which
  the top-level set was not run to show.
- M15 was caught by the testbench's time-out at 8d8ad18. At 0b4a773 it fails
  the ARM_READY bound first, and then the time-out.
- M06 and M24 are caught because the tx case reads unknown bits in the
  output and fails on them. M24 selects a bit past the accumulator, which
  Icarus reads as unknown and which makes the whole phase sum unknown. A
  two-state simulation or the synthesized netlist would likely read it as
  zero, and the fault would then change no output. That was not run.
- The proof of M23 was run by hand with the commands above. No make target
  runs it, and the other equivalent rows rest on reading the RTL.
- No row is drawn in an attribute. A wrong ``keep`` or ``async_reg`` would be
  seen only in the netlist or the routed timing, and no CI check reads them
  for that.
- Python string statements other than docstrings are blanked with the
  docstrings. The flow scripts have none.

Lane training rows
------------------

With lane training in the link receiver, M31 to M41 were drawn by
``scripts/mutants.py draw`` from the checkers (``rtl/link_lane_check.v``) and
from the word alignment with its slip (``rtl/link_bit_align.v``). Each draw was
committed before its rows first ran. The checks run single lane training cases
of the link unit (``unit-link CASES= SERIAL_CASES= TRAINING_CASES=<case>``),
because ``train_enable`` and ``train_mode`` fail on the RTL of 094bb2f, and a
row whose whole target already fails would be caught whatever its fault. ``train_bad_logs`` runs with every case, so
``train_faults`` runs beside the chosen case. No row was drawn in the cfg copies:
``tb_cfg_training`` fails on that RTL too, and ``tb_cfg_top`` ties the counts
off.

The draws, all with ``--check 'unit-link CASES= SERIAL_CASES=
TRAINING_CASES=train_checker'`` unless given:

- ``--seed 1 --count 2 rtl/link_lane_check.v`` (M31, M32)
- ``--seed 1 --count 1 rtl/link_bit_align.v`` with ``TRAINING_CASES=train_slip_a``
  (M33)
- ``--seed 2 --count 2 rtl/link_lane_check.v`` (M34, M35)
- ``--seed 3 --count 2 --match '<=|assign' rtl/link_lane_check.v`` (M36, M37),
  then seeds 4 to 7 with ``--count 1`` (M38 to M41)

M32 makes a generate loop count down, which Verilator refuses to unroll
(``Unrolling generate loop took too long``), so it does not build and left the
table. Every other row drawn in its place and in the place of an equivalent
row is in the same file. From seed 3 on the draws take only lines with an
assignment, because three of the five rows drawn from every line widened a
declaration or a constant to no effect.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Result
   * - M31
     - ``history1`` widened to 45 bits
     - equivalent
   * - M32
     - cross-check generate loop counts down
     - does not build, left the table
   * - M33
     - ``DATA_LANES`` of the word alignment is 10, so the frame lane's word
       bits fall outside the register
     - caught by ``train_slip_a``, the undelayed formed word is neither
       ``W[7:4]`` nor ``W[6:3]``
   * - M34
     - ``cross_errors`` port widened by a bit
     - equivalent
   * - M35
     - ``DATA_LANES`` of the checkers is 9
     - equivalent
   * - M36, M38
     - the sequence and zero-run flags reset to 1
     - equivalent
   * - M37
     - the Gray copies taken at ``gray[6*count +: 5]``
     - caught by ``train_checker`` and ``train_faults``
   * - M39
     - the zero run taken over 16 bits
     - equivalent
   * - M40
     - ``history3`` reset to 45 zero bits
     - equivalent
   * - M41
     - the count enables reset to 1 in the board reset
     - missed, then caught once the check covers the words of the board reset

Every equivalent row was proved with Yosys on the checker alone, the original
renamed ``lane_check_gold`` and the row's copy ``lane_check_gate``. M31, M35
and M40 keep the same flops, so ``equiv_make``, ``equiv_simple -seq 5``,
``equiv_induct`` and ``equiv_status -assert`` prove them. M34 is compared with
a gold whose ``cross_errors`` has the same 41 bits and a zero bit 40. M36, M38
and M39 change the value of a flag flop, so they are proved on the outputs::

    read_verilog gold.v gate.v; proc; flatten; opt_clean; async2sync; dffunmap
    miter -equiv -flatten -make_assert lane_check_gold lane_check_gate miter
    hierarchy -top miter
    sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 12

The same miter fails on M37 and on a checker whose recurrence taps bits 13
and 15. M39 holds because a 15-bit zero run that follows a 1 breaks the
recurrence on its newest bit, so such a word is in error under either rule.
These proofs were run by hand, and no make target runs them.

M41 survived its first run at 509ab41. Its count enables start at 1 when the
board reset ends, so every count steps once in the first cycle after it. The
check compared only the words taken after the board reset, and a step that
early belongs to a word taken inside it. From 4d8bdf5 the check compares the
words of the board reset too, and ``train_checker`` fails with::

    FAIL train_checker: SELF_ERRORS word of cycle 2 (training 1, delay_busy 1,
    rx reset 1) on lanes 0,1,2,3,4,5,6,7,8: expected step 0, got 1

``make mutants`` at 4d8bdf5 took 10 min 0 s:

::

    M33: rtl/link_bit_align.v:15 minus-to-plus by make unit-link CASES= SERIAL_CASES= TRAINING_CASES=train_slip_a: caught in 15 s
    M37: rtl/link_lane_check.v:132 constant-plus-one by make unit-link CASES= SERIAL_CASES= TRAINING_CASES=train_checker: caught in 15 s
    M41: rtl/link_lane_check.v:125 zero-to-one by make unit-link CASES= SERIAL_CASES= TRAINING_CASES=train_checker: caught in 13 s
    mutants: 26 caught, 0 not caught, 14 listed as equivalent

At 4d8bdf5 ``make unit-link`` and ``make unit-cfg`` fail without any fault,
so the verdict of the older rows that run them (M04, M20 and M22, M14, M15 and
M29) says nothing alone. We read their logs. M04 and M22 fail
``serial1`` to ``serial3`` and M20 ``anchor_flag`` with no acquisition, and
M14, M15 and M29 fail ``tb_cfg_top`` as recorded above, so each is still
caught by its own check. Until the failing cases pass, a survivor among those
rows would not be seen.

The merge of 968ce3a took the resets off the checkers' flags and older raw
groups, which deletes the anchored lines of M36, M38 and M40, so those three
rows left the table. At 968ce3a the anchors of the other rows each match one
line, and the proofs of M31, M34, M35 and M39 were run again on its checker
with the same result.

``make mutants`` at 95694a0, with the merged RTL, took 10 min 20 s::

    M33: rtl/link_bit_align.v:15 minus-to-plus by make unit-link CASES= SERIAL_CASES= TRAINING_CASES=train_slip_a: caught in 13 s
    M37: rtl/link_lane_check.v:128 constant-plus-one by make unit-link CASES= SERIAL_CASES= TRAINING_CASES=train_checker: caught in 20 s
    M41: rtl/link_lane_check.v:121 zero-to-one by make unit-link CASES= SERIAL_CASES= TRAINING_CASES=train_checker: caught in 18 s
    mutants: 26 caught, 0 not caught, 11 listed as equivalent

The logs show each of M04, M20, M22, M14, M15 and M29 failing a check of its
own beside the training cases (``serial2``, ``host`` and ``anchor_flag``
without an acquisition, and ``ARM of a valid set accepted``, the ARM_READY
bound and ``ARM of a ramp case accepted`` in ``tb_cfg_top``).

Not checked:

- No row sits in the training mode of the deframer or in the cfg copies, for
  the reasons above. Faults planted there by hand, outside the table (no
  flush or no framing loss on entry, good words counted in training, the
  copies without saturation, VOID without the rx reset), were caught by
  ``train_mode`` and ``tb_cfg_training``, but only with the RTL's own
  failures beside them.
- The rows run one training case and ``train_faults``. The other cases were
  not run on M37 and M41.

Power meter and over-power protection
-------------------------------------

With the power meter in the output path and its registers in the control
unit, M45 to M55 were drawn in the new lines, each row committed before its
first run:

- ``--seed 45 --count 1 --check unit-tx rtl/tx_power.v`` (M45), then
  ``--match "<="`` with seeds 48, 50 and 53 (M48, M50 and M51, M53)
- ``--seed 46 --count 1 --check unit-cfg --match "overpower|power_|trip"
  rtl/register_file.v`` (M46), then the same file with a match on assignments
  of those names and seeds 49 and 54 (M49, M54), and ``--match
  "overpower_trip|overpower_acknowledge|trip_"`` with seed 55 (M55)
- ``--seed 47 --count 1 --check unit-tx --match trip rtl/tx_control.v``
  (M47)

Most lines of the new RTL admit only constant-plus-one, and on a width or a
part-select it widens a vector whose new bit is dropped or never read, so
seven of the eleven rows are equivalent. Each reason is in the table. M45
widens a flag delay line, M46 the OVERPOWER_LEVEL register, M48 and M50 the
source of a shift into a narrower register, M49 and M54 the halves of the
readings' copy, and M52 a read-back slice. The reasons were derived from
the Verilog width rules, and the unit runs agree (``make unit-tx`` and
``make unit-cfg`` pass on each). No miter was run.

``python3 scripts/mutants.py run --only ...``, M47 at d611332, M51, M53 and
M54 at b774f52 and M55 at 0a075f9::

    M47: rtl/tx_control.v:141 and-to-or by make unit-tx: caught in 197 s
    M51: rtl/tx_power.v:441 constant-plus-one by make unit-tx: caught in 202 s
    M53: rtl/tx_power.v:367 constant-plus-one by make unit-tx: caught in 208 s
    M54: rtl/register_file.v:370 constant-plus-one by make unit-cfg: MISSED in 200 s
    M55: rtl/register_file.v:313 and-to-or by make unit-cfg: caught in 104 s

M45 and M46 (at d611332) and M54 survived and are listed as equivalent, as
above. M48, M49, M50 and M52 were found equivalent from their lines and not
run.

M47 lets a marker rise during a trip, M51 shifts the mean two bits per cycle,
M53 reads the second meter flag past the end of its delay line, and M55 holds
the trip flop set until a clear.

Trip decisions
--------------

Seven of M45 to M55 are equivalent, so few rows sat in the lines that decide
a trip. M56 to M61 were added in those lines and committed at 8571a85 before
their first run. M56 to M60 were drawn by ``scripts/mutants.py draw`` with
``--count 1``, one draw per decision, each with a ``--match`` that names the
deciding lines:

.. list-table::
   :header-rows: 1

   * - Decision
     - Draw
     - Row
   * - window over the level
     - ``--seed 56 --match 'low_reached +<=|window_over +<=|protection_high == window_level'``
     - M56
   * - over count against OVERPOWER_COUNT
     - ``--seed 57 --match 'reach_[ab] =|window_limit +<='``
     - M57
   * - next value of the gate
     - ``--seed 58 --match 'gate_next ='``
     - M58
   * - take at a window start
     - ``--seed 59 --match 'take_next +='``
     - M59
   * - request and clear in cfg
     - ``--seed 60 --match 'overpower_trip_next =|overpower_clear =|overpower_acknowledge +<= overpower|overpower_take ='``
     - M60

The first four are in ``rtl/tx_power.v`` with the check ``unit-tx
TX_CASES=power_trip``, the fifth in ``rtl/register_file.v`` and
``rtl/cfg_top.v`` with ``unit-cfg CFG_TESTS=tb_cfg_power``. ``make unit-cfg``
takes ``CFG_TESTS`` from 6b7edd6 on, so a row can run one control testbench.
Both checks pass without a fault (17 s and 108 s at 8571a85).

The draw leaves out a line that already holds a row, and the trip flop's
next value in ``rtl/register_file.v``, where a request meets a clear, holds
M55. M60 therefore landed in the take of the request's cause in
``rtl/cfg_top.v``. M61 was placed by hand on the trip flop's line with
or-to-and, because it is the one operator of the list that lets a clear
beat a request in the same cycle (drop-invert leaves that outcome as it is,
and and-to-or is M55).

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Result
   * - M56
     - ``protection_high != window_level[43:22] && low_reached``, so a window
       whose high half is below the level's counts as over when its low half
       reaches the level's
     - caught by ``power_trip``, trips where the reference has none
   * - M57
     - the count limit is OVERPOWER_COUNT + 1
     - caught by ``power_trip``, no first zero where the reference trips
   * - M58
     - ``gate_status || !(take_next && may_open)``, so a closed gate never
       opens
     - caught by ``power_trip``, no playback reaches the DAC
   * - M59
     - ``protection_end || (...)``, so a take no longer waits for a window
       start
     - caught by ``power_trip``, no opening that the DAC shows
   * - M60
     - the cause is taken from the second cycle of the synchronized request
       on, not in its first
     - caught by ``tb_cfg_power``, irq_n falls a cfg cycle after the
       acknowledge instead of with it
   * - M61
     - ``overpower_request && (overpower_trip && !overpower_clear)``, so the
       trip flop is never set
     - caught by ``tb_cfg_power``, at first only by its 40 ms time-out

M60 changes no decision of the trip itself, only when EVENTS and irq_n
follow the request, and tb_cfg_power catches it on the timing of irq_n.
M61 was caught at 8571a85 after 252 s, by the time-out, because every later
step of tb_cfg_power waits for a trip. From 1723d6e a fresh trip waits at most
16 cfg cycles for the flop, and M61 fails there with::

    FAIL tb_cfg_power: trip with cause A: the trip flop is not set 16 cfg cycles after the request

That wait moved the order in which Icarus wakes two processes on the trip
flop's edge, the calibration of the clear sweep and the monitor that stores
the edge's time, and the calibration read a stale time (``trip flop changes
on a cfg edge`` failed without a fault). It now takes the time from
``$time``, and the log of the unplanted testbench is unchanged but for a line
number.

``python3 scripts/mutants.py run --only M56 M57 M58 M59 M60 M61 --jobs 2`` at
8571a85 took 5 min 19 s, and ``--only M60 M61`` at 1723d6e 1 min 58 s::

    M56: rtl/tx_power.v:411 equal-to-unequal by make unit-tx TX_CASES=power_trip: caught in 33 s
    M57: rtl/tx_power.v:302 minus-to-plus by make unit-tx TX_CASES=power_trip: caught in 31 s
    M58: rtl/tx_power.v:209 and-to-or by make unit-tx TX_CASES=power_trip: caught in 32 s
    M59: rtl/tx_power.v:104 and-to-or by make unit-tx TX_CASES=power_trip: caught in 33 s
    M60: rtl/cfg_top.v:477 drop-invert by make unit-cfg CFG_TESTS=tb_cfg_power: caught in 117 s
    M61: rtl/register_file.v:313 or-to-and by make unit-cfg CFG_TESTS=tb_cfg_power: caught in 94 s

``make mutants`` ran at 72fc8e0 before the new rows and at 1723d6e after
them, on the shared machine:

.. list-table::
   :header-rows: 1

   * - Commit
     - Caught, missed, equivalent
     - Wall time
     - Load average during the run
   * - 72fc8e0
     - 33, 0, 18
     - 17 min 19 s
     - about 3 to 5
   * - 1723d6e
     - 39, 0, 18
     - 23 min 37 s
     - up to 9.5

The six new rows took 307 s of row time at 1723d6e, about 2 min 35 s of wall
time at two rows side by side. The rest of the difference is the load of
other work: the same older rows ran 20 to 40% longer in the second run (M47
174 and 221 s, M51 181 and 254 s, M55 112 and 134 s).

Not checked:

- M56 to M59 are caught by one unit case each. ``power_trip`` places every
  trip at the cycle that its reference gives, so a fault that moves a trip by
  a window is seen there, but no top-level scenario was run on these rows.
- M61 changes every trip, not only a request that meets a clear. No operator
  of the list changes the meeting alone on that line.
- The rows sit in lines of ``rtl/tx_power.v``, ``rtl/register_file.v`` and
  ``rtl/cfg_top.v`` as they are at 72fc8e0. A later rewrite of such a line
  carries its fault with it.
