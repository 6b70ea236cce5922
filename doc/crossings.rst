Clock crossings
===============

The image has six clock domains (cfg, ref, rx, eng, tx and the edge clocks of
the link and the DACs), and we treat every pair as asynchronous. rx and tx
are locked in frequency but not in phase, eng is locked to tx, and cfg runs from
its own oscillator. Each crossing uses one of the methods below, and each
method holds only while the routed delay of the crossing meets a bound.

We do not rely on nextpnr to time any crossing. nextpnr-ecp5 lists the worst
path of each pair of clocks as a cross-domain path in its log and holds none of
them to a limit, and we give it no exception for them.
``scripts/check_crossings.py`` finds every crossing in the routed design, names
its method and checks its bound.

Domains
-------

A sink belongs to the domain of the net on its clock pin, traced back through
the global (DCCA) and edge-clock buffers to its root. The periods are the
nominal ones of the specification.

.. list-table::
   :header-rows: 1

   * - Domain in the check
     - Root net
     - Period (ns)
   * - cfg
     - ``cfg_clk`` pin
     - 40.000
   * - ref
     - ``ref_clk_p`` pin (frequency monitor only)
     - 8.138
   * - link clock
     - ``link_clk_p`` pin, ahead of its ECLKSYNCB
     - 4.069
   * - rx edge, rx
     - ECLKSYNCB and CLKDIVF of the link clock
     - 4.069, 8.138
   * - eng
     - PLL CLKOS2
     - 10.851
   * - tx edge, tx edge 90
     - PLL CLKOP and CLKOS, ahead of the ECLKSYNCB
     - 4.069
   * - tx edge bank 2, tx edge bank 3, tx edge 90 bank 3
     - the three tx ECLKSYNCB
     - 4.069
   * - tx
     - CLKDIVF of the bank 3 tx edge clock
     - 8.138

Pins (``spi_*``, ``board_reset_n``) and the PLL lock output have no clock and
count as asynchronous sources.

Methods and bounds
------------------

The delay of a crossing path is the clock-to-output of its source flop
(0.395 ns), the routed delay of each net on the path, and 0.500 ns for each
logic cell on it. Both cell figures are the slow corner of speed grade 8 in the
Trellis timing database that nextpnr uses (flip-flop CLK to Q, and the slowest
slice path, CCU2 A0 to F1). In the bounds, ``Td`` is the destination period and
``Ts`` the source period.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Method
     - Bound
     - Logic allowed before the first stage
     - Reason for the bound
   * - two-flop level
     - delay below ``Td``
     - one-input cell (buffer, inverter)
     - Keeps the synchronizer latency at the two or three destination cycles
       that the mute budget and the status timing count on. A one-input cell
       cannot glitch, anything wider can.
   * - toggle heartbeat, divided toggle
     - delay below ``Td``
     - none
     - As above. The heartbeat timeout counts 16 tx cycles from the last seen
       toggle.
   * - four-phase handshake (request or acknowledge)
     - delay below ``Td``
     - none
     - As above. Each level is held until the other side answers, so only the
       latency depends on the delay.
   * - held word
     - delay below ``2 Td``
     - any
     - The word is loaded in the third destination edge after the request
       reaches the first synchronizer stage, and the request leaves on the same
       source edge as the word. The bound ignores the request's own delay, so
       it is conservative. A source reset ends the request and leaves the
       word, which the destination may still load, and a simulation assertion
       stops a run in which the word changes from the first destination edge
       that sees the request until its load.
   * - Gray pointer, Gray counter
     - delay of every bit below ``min(Ts, Td)``
     - none
     - A pointer or counter steps once per source cycle at most. With every bit
       settled within a source period, a sample mixes at most two adjacent
       codes, which differ in one bit. ``Td`` keeps the FIFO full and empty
       latency within the depth margin.
   * - falling-edge marker
     - delay below ``Td / 2``
     - none
     - The marker decision sits on the falling tx edge, half a cycle from the
       rising edges that start output samples. A path longer than half a cycle
       would move the two latency values to ``L0 + 1`` and ``L0 + 2``.
   * - reset synchronizer
     - spread of the release over the stages of one chain below ``Td``
     - one-input cell
     - Assertion is asynchronous and any delay only adds to it. On release only
       the first stage may go metastable, as long as every later stage leaves
       reset before the first stage's 0 reaches it, one destination cycle later.
   * - stopped-clock release
     - delay below 320 ns
     - one-input cell
     - ``rx_io_reset`` and ``tx_io_reset`` are released while the edge clocks are
       stopped, and the clocks start 8 cfg cycles later (``STEP_CYCLES`` of the
       reset sequencer).
   * - divider alignment
     - delay below ``Td`` (4.069 ns)
     - none
     - ``divider_align`` leaves an rx flop and must reach ALIGNWD of the rx
       CLKDIVF within the edge-clock cycle after it, so that the slip lands on
       the cycle the bit aligner counts on.
   * - edge-clock stop
     - delay below ``Td / 2`` (2.034 ns)
     - none
     - The interface specification requires every tx ECLKSYNCB to see the stop
       release on the same edge-clock cycle. This is checked on all three tx
       ECLKSYNCB, including the two on the same clock as the retiming flop.
   * - dual-clock RAM
     - none routed
     - none
     - Each port is driven and read in its own clock, so no routed net crosses.
       The protocol around the RAM (below) makes the crossing safe.

Every first stage of a synchronizer must also drive nothing but the data pin of
the second stage, in its own domain.

Crossings as built
------------------

The table lists the crossings of the RTL, grouped by the pair of domains. The
endpoints are the sink pins that the check finds in the routed design (see the
runs below). A held word keeps only the bits that the destination reads, so
its width is what synthesis left, not the width of the transfer.

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 16 8

   * - From, to
     - Signal
     - First stage or sink
     - Method
     - Endpoints
   * - rx, eng
     - slot FIFO write pointers, 10 bits for each of 8 slots
     - ``receiver.fifos.slot[s].write_pointer_sync``
     - Gray pointer
     - 80
   * - eng, rx
     - slot FIFO read pointers
     - ``receiver.fifos.slot[s].read_pointer_sync``
     - Gray pointer
     - 80
   * - rx, eng
     - FIFO flush request (rx reset or framing loss), and its acknowledge back
     - ``receiver.fifos.flush_request_sync``, ``flush_acknowledge_sync``
     - four-phase handshake
     - 2
   * - rx, eng
     - slot FIFO entries
     - 8 DP16KD, written on rx, read on eng
     - dual-clock RAM
     - 8
   * - eng, tx
     - alignment buffer entries and the tx write-back of tags
     - 16 DP16KD (4 banks of two in each group)
     - dual-clock RAM
     - 16
   * - rx, tx
     - qualified frame marker ``marker_request``
     - ``output_path.control.marker_captured`` (falling tx edge)
     - falling-edge marker
     - 1
   * - rx, tx
     - ``framing``, ``heartbeat``, ``resync_acknowledge``
     - ``output_path.control.level_sync``
     - two-flop level, toggle heartbeat, four-phase handshake
     - 3
   * - tx, rx
     - ``marker_acknowledge``, ``resync_request``
     - ``receiver.deframer.marker_sync``, ``resync_sync``
     - four-phase handshake
     - 2
   * - rx, tx
     - ``notice_request`` of the commit notice
     - ``output_path.ramp_control.request_sync`` (reset by the tx reset)
     - four-phase handshake
     - 1
   * - rx, tx
     - ``notice_turn`` (``Tc[5:0]``), taken when the synchronized request
       rises
     - ``output_path.ramp_control.turn``
     - held word
     - 6
   * - tx, rx
     - ``notice_acknowledge`` of the commit notice
     - ``receiver.deframer.notice_acknowledge_sync`` (reset by the rx reset)
     - four-phase handshake
     - 1
   * - cfg, rx / eng / tx
     - armed and committed slot sets (``control.arming.rx_transfer``,
       ``eng_transfer``, ``tx_transfer``), ``training``, ``host_timed`` and
       ``frame_length`` (``control.rx_control_transfer``, 23 bits), lane slips
       and lane delays (``control.lane_delay_transfer``, 87 bits), playback
       settings and capture start
       (``output_path.sample_rams.settings_transfer``, ``start_transfer``)
     - ``*.destination_data`` of each ``cdc_handshake``
     - held word
     - 1284 (tx 1105, rx 130, eng 49)
   * - both ways
     - request and acknowledge of the seven ``cdc_handshake`` instances above
       and of ``control.arming.applied_handshake`` (tx to cfg)
     - ``*.request_sync``, ``*.acknowledge_sync``
     - four-phase handshake
     - 16
   * - cfg, rx
     - ``rx_commit_acknowledge``
     - ``receiver.deframer.commit_sync`` (reset by the board reset only)
     - four-phase handshake
     - 1
   * - rx, cfg
     - ``rx_commit_request``
     - ``control.arming.commit_request_sync``
     - four-phase handshake
     - 1
   * - rx, cfg
     - six 32-bit event counters (parity, position, framing losses, commits,
       rate errors, unarmed commits)
     - ``control.*_counter.count_sync``
     - Gray counter
     - 192
   * - rx, cfg
     - 17 lane error counts of the training, 5 bits each (nine self-checks,
       eight cross-checks)
     - ``control.training_counters.lane_count[*].counter.count_sync``
     - Gray counter
     - 85
   * - rx, cfg
     - ``checking`` of the lane checkers
     - ``control.training_counters.checking_sync``
     - two-flop level
     - 1
   * - tx, cfg
     - two 32-bit counters (mutes, missing samples)
     - ``control.mute_counter.count_sync``, ``missing_sample_counter``
     - Gray counter
     - 64
   * - rx, cfg
     - ``word_aligned``, ``framing``
     - ``control.rx_level_sync``
     - two-flop level
     - 2
   * - cfg, rx
     - ``commit_handover``, the committed set on its way to eng and tx (added
       at 94c6aef, after the routed run above)
     - ``receiver.deframer.handover_sync``
     - two-flop level
     - 1
   * - tx, cfg
     - ``tx_mute`` (an inverter after ``running``), ``capture_busy``, and
       ``gate_closed`` of the power meter (added with the meter, after the
       routed runs below)
     - ``control.tx_level_sync``
     - two-flop level
     - 4
   * - cfg, tx
     - power meter settings ``k``, ``q``, OVERPOWER_LEVEL and
       OVERPOWER_COUNT, sent over and over
       (``output_path.power_meter.settings_transfer``)
     - ``*.destination_data``
     - held word
     - 45
   * - tx, cfg
     - power meter snapshot: sequence number, means, peaks and take numbers
       (``output_path.power_meter.snapshot_transfer``), loaded from tx
       registers
     - ``*.destination_data``
     - held word
     - 176
   * - both ways
     - request and acknowledge of the two power meter handshakes
     - ``*.request_sync``, ``*.acknowledge_sync``
     - four-phase handshake
     - 4
   * - tx, cfg
     - ``overpower_request``, the trip request (reset by the tx board reset
       only)
     - ``control.overpower_request_sync``
     - four-phase handshake
     - 1
   * - cfg, tx
     - ``overpower_acknowledge``
     - ``output_path.power_meter.acknowledge_sync`` (reset by the tx board
       reset only)
     - four-phase handshake
     - 1
   * - tx, cfg
     - ``overpower_cause``, held while the request is high
     - ``control.registers.events`` bits 9 and 10
     - held word
     - 2
   * - tx, cfg
     - ``overpower_record``, the trip record (each antenna's mean over the
       tripping protection window), held while the request is high
     - ``control.registers.trip_record``
     - held word
     - 64
   * - cfg, tx
     - ``overpower_trip``, cfg's trip flop
     - ``output_path.power_meter.trip_sync`` (both flops set by the tx
       reset)
     - two-flop level
     - 1
   * - cfg, tx
     - CFR pulse RAMs, host write port on cfg, read by the generators in tx
     - ``2N`` DP16KD (``N`` per antenna)
     - dual-clock RAM
     - ``2N``
   * - tx, cfg
     - CFR page levels, one per antenna and page
     - ``control.tx_level_sync``, with the gate, mute and capture levels
     - two-flop level
     - 4
   * - tx, cfg
     - CFR count snapshot: the window's sequence number and four 32-bit
       counts, loaded in the cycle of the power snapshot's request
       (``tx_cfr_counts.snapshot_transfer``)
     - ``*.destination_data`` of its own handshake
     - held word
     - 144
   * - both ways
     - request and acknowledge of the CFR count snapshot's handshake
     - ``*.request_sync``, ``*.acknowledge_sync``
     - four-phase handshake
     - 2
   * - cfg, tx
     - CFR fields of the armed and committed sets: per antenna the enable,
       ``T^2`` (30 bits), ``A`` (18 bits) and the page, in the tx slot-set
       transfer
     - ``*.destination_data`` of ``control.arming.tx_transfer``
     - held word
     - 200
   * - rx, tx, eng, ref to cfg
     - clocks divided by 16 for the frequency monitors
     - ``control.monitor.toggle_sync``
     - divided toggle
     - 4
   * - pins, cfg
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, and ``pll_lock``
     - ``control.spi.pin_sync``, ``control.sequencer.lock_sync``
     - asynchronous input
     - 4
   * - cfg, tx
     - playback and capture RAMs, host port on cfg
     - 64 DP16KD
     - dual-clock RAM
     - 64
   * - rx, rx edge
     - ``divider_align``
     - ALIGNWD of ``clocks.rx_divider``
     - divider alignment
     - 1
   * - tx edge, tx edge 90
     - ``clocks.tx_stop``
     - STOP of ``clocks.tx_bank3_90_sync`` (and, same clock, of
       ``tx_bank2_sync`` and ``tx_bank3_sync``)
     - edge-clock stop
     - 1 (+2)

The lane error counts of the training cross like the event counters, only
narrower. Each rx count is 5 bits wide, wraps, and leaves a flop that only
``rx_board_reset`` clears, so an rx reset never moves its Gray code. A count
steps at most once per rx cycle, five times per cfg cycle at most, so the
5-bit difference of two cfg samples never wraps, and cfg adds it to a 16-bit
copy that saturates. The endpoint figures of the two training rows are the
bits of the RTL. The training also adds 25 held-word bits in rx (TRAINING
and the 24 slip bits) that the figure of 1284 from the routed run does not
include. No routed design with the training has been checked yet.

The rx side of the commit notice sends two things to tx. ``notice_request``
is an rx flop that the rx reset clears, raised in the cycle after a commit and
dropped once the synchronized acknowledge is high. ``notice_turn`` (six rx
flops, ``Tc[5:0]``) loads only in the cycle that raises the request and is
reset by ``rx_board_reset`` alone, so an rx reset drops the request without
moving the turn, and the turn is stable whenever tx can sample it. Commits
are at least a frame apart and a handshake takes about 20 tx cycles, so a
commit never finds the previous notice unfinished.

The power meter's rows count the bits of the RTL, not a routed design. The
over-power trip crosses both ways. tx raises ``overpower_request`` with
``overpower_cause`` in the cycle after its trip decision, from flops that only
the tx board-reset copy clears, and drops the request once cfg's acknowledge
has passed ``acknowledge_sync``, whose flops take the same reset. A tx reset
therefore neither drops a request in flight nor raises a second one, and the
handshake ends as it would have without the reset. The cause loads with the
request and holds until the request has fallen, so cfg takes it into EVENTS
without a synchronizer in the cycle in which its synchronized request rises,
two or three cfg cycles after the cause settled. The trip record
(``overpower_record``, 64 bits) loads in the same cycle as the cause from flops
with the same reset, holds as long, and cfg loads it into ``trip_record`` in
the cycle in which it takes the cause. cfg's trip flop, which is outside the
rx, eng and tx resets, comes back as a level on ``trip_sync``. The tx reset
sets both of its flops, so after a reset tx sees a trip until cfg's flop has
been seen clear through both, and the gate cannot open on the reset value of
the synchronizer.

The snapshot handshake takes its word straight from tx registers (``HOLD``
0), as the slot-set transfers do. The readings and numbers load at a window
end and hold until the next, at least 256 tx cycles (2.08 us) later, and a
handshake ends within 0.4 us with every delay at its bound, so the word is
stable from the request until the acknowledge has returned. A tx reset ends
the request but leaves the word, because cfg may have seen the request and
loads the word up to four cfg cycles later, and the first window end after
the reset is 256 tx cycles after its release. cfg loads it one
cycle after the acknowledge rises from two copies of the load strobe. The
settings transfer runs all the time, as the playback settings do, and its
destination is reset with tx. tx compares the set received with the set in
force only once a set has landed after the reset.

CFR adds the five rows above them, which count the bits of the RTL. The
first stages of the pulse RAMs and of the count snapshot follow the
integration of the CFR units. No routed design with CFR has been checked.

- The page levels are tx flops, set while a page is in force in tx or a
  generator plays it. They join the levels of ``control.tx_level_sync``,
  reset to 0 with the cfg sequencer, so the check classifies them by that
  row. They are levels and not events, and cfg only refuses writes on them,
  so a level seen a cfg cycle late delays a write and changes no outcome
  that the holds of the specification allow. cfg's own switch hold ends on
  the existing switch handshake (``applied_handshake``) or on the mute's end
  at a restart, which add no crossing.
- The count snapshot is built as the power meter's. ``tx_cfr_counts`` copies
  the counts and the sequence number into the handshake's ``held_word`` in
  the cycle of the power snapshot's request, and the copy holds until the
  next window end, at least 256 tx cycles later. The handshake ends within
  0.5 us, so the word is stable from the request until the acknowledge has
  returned, and a simulation assertion stops a run in which a window end
  finds it busy. cfg loads the word from two strobe copies of 72 bits. Its
  source is reset with tx and its destination with cfg. The held word has
  no reset, so a request that a tx reset ends is loaded whole or not at
  all.
- The CFR fields widen the tx slot-set word and follow its rules. They
  travel in the flag bits beside the trims, so the flag grows from 27 to 227
  bits and the word from 2,235 to 2,435, about 77 bits for each of the 32
  load copies. cfg changes them only at the start of an ARM walk and at a
  commit, which hold the send off, so the word changes only while the
  handshake is idle, and tx loads it two cycles after the acknowledge rises.

The configuration copies in cfg are quasi-static: the source holds the word in
``held`` from the request until the acknowledge returns, and the destination
loads it in one cycle. None of them is read by another domain outside the
handshake. The three slot-set transfers (``cfg_set_transfer``) change their
``held`` only while their handshake is idle: they shift in the ARM walk, or
reload a half from the LUT RAM of the sets, and a send never starts in a cycle
in which the sets or the valid flag change. The rx and eng destinations load
the word one cycle after the acknowledge rises, rx from sixteen copies of the
load strobe and eng from 32. The tx destination, twice as wide, loads it two
cycles after the acknowledge rises, from 106 copies of 23 bits that take the
strobe from twelve root copies.
The source changes the word only after the acknowledge has passed its
two-flop synchronizer, at least two cfg cycles (80 ns) later, so the word is
still held at the load. The tx copy has no reset. tx leaves its own reset
only after the first load that follows a board reset, because the sequencer
holds it for LOCK_SETTLE and three start-up steps after the PLL is seen
locked, and a simulation check in ``cfg_arming`` stops the run at any tx
release before that load.

Resets that cross domains
~~~~~~~~~~~~~~~~~~~~~~~~~

Every domain reset is asserted asynchronously and released through its own
``reset_sync`` chain, of two flops for cfg and three for every other clock, and
then through a copy flop for each unit (Reset distribution, below).

.. list-table::
   :header-rows: 1
   :widths: 24 40 20 16

   * - Source
     - Chains or sinks
     - Method
     - Endpoints
   * - ``board_reset_n`` pin (through an inverter)
     - ``control.cfg_reset_sync``, ``rx_board_reset_sync``,
       ``eng_board_reset_sync``, ``tx_board_reset_sync``, ``ref_board_reset_sync``
     - reset synchronizer
     - 14
   * - ``rx_held``, ``eng_held``, ``tx_held`` (cfg sequencer)
     - ``control.rx_reset_sync``, ``eng_reset_sync``, ``tx_reset_sync``
     - reset synchronizer
     - 9
   * - ``tx_stop_request``, ``rx_stop_request`` (cfg sequencer)
     - ``clocks.tx_stop_retime`` on the PLL CLKOP, ``clocks.rx_stop_retime`` on
       the link clock pin
     - reset synchronizer
     - 6
   * - ``tx_io_reset``, ``rx_io_reset`` (cfg sequencer)
     - LSR of the 20 ODDRX2F and 9 IDDRX2F, RST of both CLKDIVF
     - stopped-clock release
     - 31

Each side of a handshake is reset by its own domain, and both sides reset to
the idle state, so a reset on one side never reads as a request on the other.
The commit handshake on the rx side and the slot FIFO write pointers are reset
by ``rx_board_reset`` alone, which is the board reset synchronized to rx.

Resets inside a domain
~~~~~~~~~~~~~~~~~~~~~~

The rx, eng and tx resets reach almost every flop of their domain only at its
asynchronous reset. Two units also used a domain reset in logic, where the
route from the synchronizer at the control unit added to a LUT and an enable.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Unit
     - Use of the reset
     - As built
   * - ``align_buffer`` (tx, one per group)
     - ``tx_reset`` in the read accept, which enables ``read_index``
     - removed. A read during the reset loads only ``read_index``, and every
       later read loads it again before the write-back or the slot order takes
       it.
   * - ``scheduler`` (eng, one per group)
     - ``eng_reset`` in ``fifo_read``, which also enables the input registers
     - ``read_reset``, a local copy set with ``eng_reset`` and released one eng
       cycle after it

The copy holds off no read, because every slot FIFO shows empty for the five
eng cycles of its hold after an eng reset. The top-level testbench checks this
in every cycle in which a copy is still set after the release, and a run that
checked no such cycle fails. rx has no reset in logic. The copy is driven and
clocked in eng, so it adds no crossing and the check's table is unchanged.

Reset distribution
~~~~~~~~~~~~~~~~~~

Every domain reset leaves its synchronizer through a ``reset_tree`` in the
control unit. Each copy of the tree is a flop of the domain, set
asynchronously by the last stage of the synchronizer and cleared on the next
edge of the domain clock. Every copy of a domain is one flop deep, so every
unit of the domain leaves reset on the same edge. A copy is driven and clocked
in its own domain, so the trees add no crossing. A ``keep`` on the always
block of each copy stops yosys from merging the copies of a tree back into one
flop.

The cfg chain has two flops, so that cfg leaves reset on the third cfg edge
after ``board_reset_n`` rises, as the interface specification states. Every
other chain has three flops, so its domain leaves reset on the fourth edge of
its clock after the request ends.

The loads below are the cell inputs that each copy drives in the netlist of
``make synth`` at cacf12c, listed with

.. code-block:: sh

   python3 scripts/fanout.py build/synth/burnisher_duc.json --above 0 \
       --driver 'control.*_tree.leaf[*].copy_TRELLIS_FF_Q' --driver 'control.*_reset_buffer'

``make fanout`` lists the same copies above 100 loads, with every other net
above that limit, and fails on a net that ``flow/fanout_keep.tsv`` does not
give a reason for. The copies on a global network and the cfg copies are kept
there. The rx and eng fabric copies above 100 loads are not.

.. list-table::
   :header-rows: 1
   :widths: 14 52 14 20

   * - Reset
     - Copy for
     - Loads
     - Network
   * - cfg
     - arming and the three slot-set transfers
     - 1,265
     - fabric
   * - cfg
     - register file
     - 226
     - fabric
   * - cfg
     - clock monitors
     - 158
     - fabric
   * - cfg
     - SPI slave
     - 128
     - fabric
   * - cfg
     - rx control and lane delay transfers
     - 109
     - fabric
   * - cfg
     - each of the eight event counters
     - 70 to 102
     - fabric
   * - cfg
     - lane error counts of the training, three lanes to a copy, with
       CHECKING and VOID on the sixth copy (``make synth`` at 2fcb895)
     - 93 each, 65 on the sixth
     - fabric
   * - cfg
     - playback and capture, host side, and the power meter's settings
       source and snapshot destination (304 in the netlist of ``make synth``
       with the meter)
     - 74
     - fabric
   * - cfg
     - reset sequencer, level synchronizers and event flops
     - 62
     - fabric
   * - cfg
     - slot store
     - 6
     - fabric
   * - rx
     - link input
     - 233
     - fabric
   * - rx
     - deframer
     - 313
     - fabric
   * - rx
     - slot FIFOs, write side
     - 244
     - fabric
   * - rx board
     - deframer (commit handshake)
     - 215
     - fabric
   * - rx board
     - deframer event counters, which cfg reads and which are placed near
       it (``make synth`` with the copy)
     - 396
     - fabric
   * - rx board
     - slot FIFOs, write pointers
     - 152
     - fabric
   * - rx board
     - control unit (rx slot set, rx control, clock monitor)
     - 79
     - fabric
   * - rx board
     - lane delays
     - 67
     - fabric
   * - eng
     - both engine groups
     - 2,379
     - global (DCCA)
   * - eng
     - slot FIFOs, read side
     - 990
     - fabric
   * - eng board
     - eng slot set, clock monitor
     - 57
     - fabric
   * - tx
     - output path
     - 1,790
     - global (DCCA)
   * - tx
     - DAC serializers
     - 64
     - fabric
   * - tx
     - control unit, group 0 and group 1 alignment buffers (a copy each)
     - 3 each
     - fabric
   * - tx board
     - tx slot set, clock monitor, and the power meter's request side,
       settings in force and shifted level (128 flops in the netlist of
       ``make synth`` with the meter)
     - 1,081
     - global (DCCA)

The training changed three of the figures above. In the netlist of ``make
synth`` at 2fcb895, with the training wired to the link receiver, the register
file copy drives 268 loads, the rx control and lane delay transfer copy 135,
and the rx board-reset copy of the lane delays 91. The clear of the lane
counts leaves the register file in three kept copies of 96, 96 and 81 loads,
so no new cfg net reaches 100 loads.

Three copies go onto global networks through DCCA cells, because each reaches
more than a thousand flops through a single reset port: the schedulers of both
engine groups, the tx slot configuration of the output path and the 1,088-bit
word of the tx slot-set transfer. These take globals 5 to 7, the three that
the five clocks leave for fabric loads, so no other reset can have one. The
crossing check passes a reset through its global buffer.

Every other copy is a fabric net, which the placer puts among the flops that
it drives. Several of them still drive more than 100 loads, because the unit
behind them takes one reset port for all its flops: the read side of the slot
FIFOs, the deframer, the link input and the control unit's parts. A smaller
copy there needs a reset port for each part of the unit.

Dual-clock RAMs
~~~~~~~~~~~~~~~

- Slot FIFOs. An entry is written on the rx edge that also launches the new
  write pointer, and eng reads it only after the pointer has passed two eng
  flops and a register, so at least two eng periods after the write.
- Alignment buffers. Entries are addressed by sample index and tagged, so a
  write that arrives after its read fails the tag check and mutes. The playout
  delay keeps writes ahead of reads in normal operation.
- Playback and capture. The host and the tx side each use their own port. What
  a host access sees while the tx side runs is stated in the interface
  specification and is not checked here.
- CFR pulse pages. cfg writes a page only while no hold names it, and tx
  reads only the page in force and the pages that its generators play,
  which tx's level and cfg's holds cover without a gap (transmit
  up-converter specification, Crest factor reduction, Pages). A page becomes
  readable again only through an ARM that names it, after the last accepted
  write, so the two ports never use one page at once. The overlap needs tx
  to raise ``tx_applied`` no earlier than the cycle in which its levels show
  the switch, and to end the mute of a restart no earlier than the cycle in
  which they show the committed set. cfg then takes either report through a
  synchronizer that samples after that cycle, so when its switch hold ends,
  the level synchronizer already carries a value from after the switch.

Inside the I/O cells
~~~~~~~~~~~~~~~~~~~~

The IDDRX2F and ODDRX2F move words between their edge clock and ``rx_clk`` or
``tx_clk`` inside the cell. These transfers have no fabric net, so the check
does not see them. They rely on the divider and the serializers leaving reset
together with the edge clock stopped (the stopped-clock release above) and on
the edge-clock stop reaching every tx ECLKSYNCB in the same cycle. The DAC B
data serializers in bank 2 take ``tx_clk`` from the bank 3 divider, so the
skew between the bank edge clocks enters this transfer too. The I/O timing
note carries it.

The check
---------

``python3 scripts/check_crossings.py ROUTED_JSON`` reads the routed nextpnr JSON
(``--write`` of nextpnr-ecp5). It finds each sink pin whose clock differs from
that of any flop, RAM port or pin reaching it through logic, names the method
from the table in the script (by the sink's and the source's register names and
the RTL source line that yosys records), and checks the bound.

The JSON names the wires and pips of each route (``ROUTING``) but carries no
delays, which exist only in nextpnr's chip database. The script therefore runs
itself inside nextpnr-ecp5 (``--run``) on the same routed JSON, which restores
placement and routing without re-running either, and reads
``ctx.getNetinfoRouteDelay`` for every arc of every crossing path. On a small
design these delays agreed exactly with those printed by a ``--post-route``
script in the run that wrote the JSON. We chose this over a post-route hook in
the flow so that the check runs on any routed design already on disk, in a
process of its own.

The check fails (exit status 1) on an unclassified crossing, a missed bound,
logic before a first stage beyond what the method allows, a first stage that
drives anything but its second stage, a missing or unreadable input, a cell type
or port it does not know, a clock it has no period for, or an arc without a
routed delay. It writes every endpoint to a report (``--report``, by default
under ``build/crossings/``) and prints one summary line.

The power meter added four rows to the script's table. The trip synchronizer is
recognised by its name (``trip_sync``) and its source ``overpower_trip``, the
cause by its source ``overpower_cause`` and its sink in
``control.registers.events`` or, in the image, in the register block of
``rtl/register_file.v``, because synthesis names the event flops there after
the LUTs merged into them, and the snapshot, whose source holds its own word,
by a handshake destination whose source is a register of ``rtl/tx_power.v``.
The cause and the request keep their names through synthesis with a ``keep``
attribute. The trip record adds two rows of the same form, by its source
``overpower_record`` (kept by name as the cause is) and its sink
``control.registers.trip_record`` or the register block. The request and the
acknowledge fit the four-phase rows as they stood, and ``gate_closed`` the row
of ``control.tx_level_sync``.

``pytest tests/scripts/test_check_crossings.py`` runs it on the hand-made
netlists ``tests/cases/crossings_*.json`` (an unclassified crossing, a marker
path over its bound, a two-input LUT ahead of a synchronizer, an unknown cell,
missing and incomplete delay files), each of which must fail with its own
message, and on a small design of the project's synchronizers that it places
and routes under ``build/crossings/small``. The small design holds
``tx_power`` with stand-ins for cfg's settings, trip flop, acknowledge and
event bits. It passes with each of the power meter's crossings under its
method. A variant with a tx flop reading a cfg register directly fails as
unclassified, and the same variant fails on cfg flops that read the cause
outside the event bits and the trip record outside its register (both
unclassified) and on a trip synchronizer behind a two-input gate. The small
design's cfg side holds a stand-in of the record register, and the good
variant classifies the record's bits as held words.

Runs
----

We ran the check on the routed designs of the full place and route
(``flow/pnr.sh SEED`` on the synthesized image) at three commits. The check was
at e78a132 for 7da3d8a and at 430f48e for the others, with the same table and
bounds:

.. code-block:: sh

   python3 scripts/check_crossings.py build/pnr/seed1/routed.json

Each run took about 70 s, most of it nextpnr loading the 190 MB design.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 46

   * - Design
     - Crossing endpoints
     - Dual-clock RAMs
     - Least margin (ns)
     - Faults
   * - 7da3d8a, seed 1
     - 1802
     - 88
     - 0.248 (edge-clock stop, ``tx_bank3_90_sync``)
     - none
   * - 3c29c95, seed 1
     - 1802
     - 88
     - 2.371 (falling-edge marker)
     - ``clocks.tx_stop`` to the STOP of ``tx_bank2_sync`` 2.269 ns,
       ``tx_bank3_sync`` 2.286 ns and ``tx_bank3_90_sync`` 2.202 ns, bound
       2.034 ns
   * - 3c29c95, seed 2
     - 1802
     - 88
     - 1.489 (falling-edge marker)
     - the same three, 2.552, 2.345 and 2.564 ns
   * - 1a0fc53, seed 1
     - 1802
     - 88
     - 2.202 (divider alignment)
     - ``clocks.tx_stop`` to ``tx_bank3_sync`` 2.692 ns and
       ``tx_bank3_90_sync`` 2.813 ns
   * - 1a0fc53, seed 2
     - 1802
     - 88
     - 2.393 (falling-edge marker)
     - the same two, 2.717 and 2.906 ns
   * - cacf12c, seed 1
     - 1803
     - 88
     - 0.922 (edge-clock stop, ``tx_bank3_sync``)
     - none

The least margin is over the endpoints without a fault. The newest design,
7da3d8a seed 1, passes with every endpoint classified and within its bound.
Its tightest paths are the stop net (1.631 to 1.787 ns against 2.034 ns, the
routed part equal to the 1.236 to 1.392 ns that ``flow/post_route.py`` printed in
the same run) and the marker (2.028 ns against 4.069 ns).

The two older commits miss the stop bound by up to 0.87 ns on every seed. They
predate the post-route check of the flow, which since f9e610b fails place and
route on the same net and bound, so neither would pass the flow today. Every
other endpoint of theirs was classified and within its bound.

The pairs of domains found by the check agree with the 24 cross-domain paths in
nextpnr's log of 3c29c95, seed 1. The paths into ALIGNWD, RST and STOP of the
clock cells appear there only as paths to ``<async>``, because nextpnr has no
timing arc into those pins.

The design of cacf12c, with the reset trees, was routed on seed 1 alone
(``make pnr SEED=1``, then ``make crossings``, both at cacf12c). It passes
with every endpoint classified. Its 1803 endpoints are the 1804 of the release
run less the third flop of the cfg chain, and the reset copies add none,
because each is driven and clocked in its own domain.

Not run: the check on seeds 2 and 3 of 7da3d8a, whose placement had not
finished, and on seeds 2 to 4 of cacf12c.
