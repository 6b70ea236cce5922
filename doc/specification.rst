Transmit up-converter specification
===================================

The image takes up to eight carrier slots from the baseband link, filters each
slot up to 61.44 Msps in two time-shared engine groups, rotates each carrier to
its place in the band, sums the carriers per antenna and drives two dual DACs at
122.88 Msps. Group 0 serves slots 0 to 3 and group 1 serves slots 4 to 7. Any
slot can be sent to either antenna. The device is an LFE5U-85F-8 in CABGA554.

This document is the reference for the bit-exact model (``model/``) and for the
RTL. Ports and registers are in the interface specification, and balls and banks
in the pin and bank plan.

Rate ladder
-----------

Every rate comes from the 122.88 MHz reference. LTE keeps the occupied band at
the same fraction of the sample rate for all three bandwidths, so one set of
coefficients serves every carrier.

.. list-table::
   :header-rows: 1

   * - Carrier
     - Link rate
     - Channel filter (CF)
     - HB1
     - HB2
     - To NCO
     - Occupied edge
   * - 5 MHz, one slot
     - 7.68 Msps
     - x2 to 15.36
     - x2 to 30.72
     - x2 to 61.44
     - 61.44 Msps
     - 2.25 MHz
   * - 10 MHz, one slot
     - 15.36 Msps
     - x2 to 30.72
     - none
     - x2 to 61.44
     - 61.44 Msps
     - 4.5 MHz
   * - 20 MHz, slots 2j and 2j+1
     - 30.72 Msps
     - x2 to 61.44
     - none
     - none
     - 61.44 Msps
     - 9 MHz

After the NCO the carriers of one antenna are summed and the final half-band
(FHB) interpolates to 122.88 Msps.

Filters
-------

Targets
~~~~~~~

The requirements ask for at least 60 dB stopband and at most 0.05 dB passband
ripple. We hold the whole chain to both after coefficient rounding:

- Ripple adds in dB through the cascade, so the CF, the half-bands and the FHB
  together must stay within 0.05 dB peak to peak over the occupied band of
  each bandwidth.
- Every image that the cascade makes of content anywhere in the input Nyquist
  band, at 61.44 Msps and at 122.88 Msps, must be at least 60 dB below the
  passband gain, for every bandwidth and with the NCO anywhere inside its
  tuning limit.

The measured figures and the command that made them are in the filter
response run record (``runs/filter_response.rst``).

Channel filter
~~~~~~~~~~~~~~

The CF is a 2-phase polyphase interpolator with a symmetric 35-tap prototype
``h[0..34]`` and an interpolation gain of 2. For input ``x`` at the slot rate:

- ``y[2n]   = sum(h[2i]   * x[n-i], i = 0..17)``
- ``y[2n+1] = sum(h[2i+1] * x[n-i], i = 0..16)``

Both phases fold on the symmetry, so one input sample costs 9 + 9 = 18 real
multiplies per rail. The group delay is 17 output samples. The passband edge is
the occupied edge, 0.1465 of the CF output rate, and the stopband starts at half
the input rate, 0.25 of the output rate.

The stopband edge departs from the LTE up-converter of the reference thesis
(Dynamic Reconfiguration Methods in FPGA-based Software Defined Radio System for
Wireless Mobile Standards, Section 4.6), which places it at 5 MHz for a 10 MHz
carrier and needs 91 taps at 15.36 Msps. The multiplier arithmetic rules it out:

- A folded 91-tap interpolator needs 46 real multiplies per input sample and rail,
  so 92 per complex sample.
- Eight 10 MHz slots give 8 x 15.36 = 122.88 M complex samples per second, or
  122.88 x 92 = 11,305 M multiplies per second.
- At 92.16 MHz that is 11,305 / 92.16 = 123 multipliers with every engine
  cycle used, and 184 at the two-thirds load that the engines need to absorb
  slot changes and delay-line hazards.
- With the 32 multipliers of the slot gains and the FHBs, the total is 155 at
  full load and 216 at two-thirds, against 156 on the die. Full load leaves no
  cycle for a single bubble, so the 5 MHz edge cannot be built.

We therefore reject images and everything above the input Nyquist band, and the
baseband shapes its own spectrum inside that band.

Half-bands
~~~~~~~~~~

HB1 and HB2 are the same 11-tap half-band, designed with its passband to 0.1 and
its stopband from 0.4 of its output rate. A half-band designed only for the
occupied edge would image the CF transition band back at 56.6 dB. For input
``x`` at the low rate:

- ``y[2n]   = d0*(x[n] + x[n-5]) + d1*(x[n-1] + x[n-4]) + d2*(x[n-2] + x[n-3])``
- ``y[2n+1] = x[n-2]``

``d0``, ``d1`` and ``d2`` have a scale of 2^16 and sum to exactly 32768. They are
built as constant shift-and-add, so the half-bands use no multipliers. The group
delay is 5 output samples.

Final half-band
~~~~~~~~~~~~~~~

The FHB has 47 taps with a centre tap of one half and twelve distinct
coefficients ``e[0..11]`` of scale 2^17 that sum to exactly 65536. One output
phase is the folded sum of the twelve pairs and the other a pure delay of the
input. The exact phase and indexing are those of the coefficient generator
(``model/coefficients.py``). The passband reaches 25.6 MHz (0.2083 of
122.88 Msps) and the stopband starts at 35.84 MHz. The group delay is 23 output
samples.

NCO tuning limit
~~~~~~~~~~~~~~~~

A carrier's content is only 60 dB down at half its input rate from its centre,
so the FHB must reject everything from ``|f_c| + f_in/2`` outward. The plan's
rule ``|f_c| + f_in/2 <= 25.6 MHz`` is conservative for the rounded FHB. The
limits below are the largest shifts at which the whole rounded cascade still
keeps every image 60 dB down and the ripple within 0.05 dB, taken from the
filter response run record on a 1 kHz grid.

.. list-table::
   :header-rows: 1

   * - Carrier
     - Limit
     - Largest ``|FREQUENCY|``
   * - 5 MHz
     - 22.897 MHz
     - 1600616311
   * - 10 MHz
     - 19.662 MHz
     - 1374473421
   * - 20 MHz
     - 12.824 MHz
     - 896462575

Both cover the planned placements of four contiguous 10 MHz carriers (15 MHz)
and two contiguous 20 MHz carriers (10 MHz). An ARM whose enabled slot's
frequency is beyond the limit of its bandwidth is refused.

Sample formats and arithmetic
-----------------------------

All samples are complex, with the same arithmetic on the I and Q rails. Every
rounding adds half an LSB and shifts right arithmetically (round half up).
``sat_n`` clips to the n-bit signed range.

.. list-table::
   :header-rows: 1

   * - Point
     - Width
     - LSB (DAC full scale = 1)
     - Rule
   * - Link sample
     - 16
     - 2^-15
     - two's complement, I in word bits 31:16, Q in 15:0
   * - CF output
     - 18
     - 2^-17
     - ``sat18((acc + 2^13) >> 14)``, ``acc`` the exact sum of 18-bit
       coefficients (scale 2^16) times 16-bit samples
   * - HB1 output
     - 18
     - 2^-17
     - summing phase ``sat18((acc + 2^15) >> 16)``, delay phase exact
   * - HB2 output, alignment buffer
     - 16
     - 2^-15
     - summing phase ``sat16((acc + 2^17) >> 18)``, delay phase
       ``sat16((x + 2) >> 2)``
   * - 20 MHz CF output to the buffer
     - 16
     - 2^-15
     - ``sat16((y18 + 2) >> 2)``
   * - After slot gain
     - 18
     - 2^-15
     - ``(x * g_eff + 2^14) >> 15``
   * - After rotation
     - 18
     - 2^-15
     - CORDIC below, includes the CORDIC gain 1.64676
   * - Antenna sum
     - 17
     - 2^-15
     - ``sat17`` of the exact sum over the antenna's slots
   * - FHB output, DAC word
     - 16
     - 2^-15
     - summing phase ``sat16((acc + 2^16) >> 17)``, delay phase ``sat16(x)``

For a 10 MHz carrier the CF output enters HB2 directly and for a 5 MHz carrier
HB1's output enters HB2. For a 20 MHz carrier the CF output is rounded to 16
bits and written to the buffer.

Slot gain
~~~~~~~~~

The GAIN register holds a 16-bit unsigned gain ``G`` with unity at 0x8000. The
CORDIC gain is folded in when the configuration is armed, so the host sees a
linear gain:

``g_eff = (G * 39797 + 2^15) >> 16``

where 39797 = round(2^16 / 1.6467602578654548), the gain of 16 CORDIC stages.

The slot gain has no saturation, because its largest product fits the 18-bit
format. With G = 0xFFFF (``g_eff`` = 39796) a full-scale sample gives 39795 to
-39796, and after the rotation a slot stays below 2^17 in magnitude. The
antenna sum and the FHB are where the output path saturates. Both are compared
with the model at their limits by the tx unit case ``saturation`` and the
top-level scenario ``saturation``, which drive the slots at or near their
largest gain with full-scale input.

NCO and rotator
~~~~~~~~~~~~~~~

Each slot has a 32-bit phase accumulator at 61.44 Msps. At buffer index ``b``
the rotation angle is ``theta[b] = acc[b] + (PHASE << 16)`` modulo 2^32, where
``acc[b] = acc[b-1] + FREQUENCY(b)`` modulo 2^32 and ``FREQUENCY(b)`` is the
word in effect at ``b``. ``acc`` is zero at the anchor and is set to zero at the
index where a slot is switched on. A bandwidth change does not switch the slot
on, so ``acc`` runs on through it. A retune changes only the increment and keeps
the phase continuous.

The rotator multiplies by ``exp(j*2*pi*theta/2^32)`` with a quadrant step and 16
CORDIC stages:

1. ``q = ((theta + 2^29) >> 30) & 3`` and ``z = theta - q*2^30`` as a signed
   32-bit value, which lies in ``[-2^29, 2^29)``.
2. Rotate by ``q`` quarter turns exactly: q = 0 gives ``(I, Q)``, 1 gives
   ``(-Q, I)``, 2 gives ``(-I, -Q)`` and 3 gives ``(Q, -I)``. Then shift left by 2
   guard bits.
3. For ``i = 0..15``: if ``z >= 0`` then ``x, y, z = x - (y >> i), y + (x >> i),
   z - A[i]``, else ``x, y, z = x + (y >> i), y - (x >> i), z + A[i]``, where
   ``A[i] = round(atan(2^-i) * 2^32 / (2*pi))``.
4. Output ``(x + 2) >> 2`` and ``(y + 2) >> 2``.

``A = 536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838,
5340245, 2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861``.
Internal ``x`` and ``y`` fit 21 signed bits.

Link
----

Lanes and word
~~~~~~~~~~~~~~

The link has eight data lanes and a frame lane at 491.52 Mb/s, with a forwarded
245.76 MHz DDR clock. Each lane is deserialized 1:4, so every rx cycle
(122.88 MHz) carries one 32-bit word and four frame bits. Lane ``L`` carries
word bits ``4L+3`` down to ``4L``, most significant bit first in time. Lanes 0
to 3 carry Q and lanes 4 to 7 carry I.

.. list-table:: Frame lane, in time order
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - S
     - frame start, set on word 0 of every link frame only
   * - 1
     - C
     - on the frame start word the commit flag, on every other word the
       position sequence bit
   * - 2
     - V
     - word valid. A word with V clear carries a zero sample.
   * - 3
     - P
     - even parity: the XOR of the 32 data bits and S, C, V, P is zero

The position sequence is PRBS7 with ``b[k] = b[k-6] XOR b[k-7]`` and
``b[0..6] = 1``. Word ``w`` of a frame (``w >= 1``) carries ``C = b[(w-1) mod
127]``. It lets the receiver see whole words lost or gained, which parity cannot.

The link frame length is the FRAME_LENGTH register, 122,880 words (one LTE
subframe) by default. It must be a multiple of 16 and at least 256, and it is
taken at each acquisition.

Word alignment and framing
~~~~~~~~~~~~~~~~~~~~~~~~~~

After an rx reset the receiver aligns the word boundary with the ALIGNWD inputs
of the IDDRX2F cells and the rx CLKDIVF. It slips one bit at a time until 64
consecutive words pass parity, then hunts for a frame start. The first word with
S set and good parity is acquired as the anchor, word 0. The anchor is the
qualified frame marker that the tx side anchors on. An rx reset at any word
before the anchor starts the count of good words again from its release. This
holds for a reset on the first word of the hunt and on the word after a
framing loss as well.

The one-bit steps alternate between two mechanisms. An odd step is taken in
the fabric by reading the word one bit later from the IDDRX2F outputs of two
successive rx cycles. An even step pulses ALIGNWD of the rx CLKDIVF, which
slips the rx clock by one edge-clock cycle (two bits) and undoes the fabric
step. Four steps visit every bit offset, and the rx clock edge stays within one
bit (2.03 ns) of the link word boundary. That residual is part of the marker
timing below. The IDDRX2F ALIGNWD inputs are not used. After a step the
aligner ignores 8 words before it counts again, and a framing loss by word
errors in the first frame after an acquisition also steps by one bit, because
a wrong offset can pass parity on idle words.

While framing is acquired, a word is in error when its parity fails or, on
words other than a frame start, when C differs from the position sequence. A
frame start at another position has its C compared with the position sequence
like any other word. Framing is lost at once on a frame start at any other
position than a multiple of FRAME_LENGTH from the anchor, or on a missing frame
start. It is also lost when 3 of the last 16 words were in error. Lost framing
mutes both antennas and returns the receiver to word alignment.

A slip of ``k`` whole words (``k`` not a multiple of 127) makes the received C
differ from the expected one in a shifted copy of the sequence. The worst case
over every ``k`` and starting position needs 14 words to collect 3 errors in 16,
so such a slip is detected within 14 words. A slip of a multiple of 127 words is
seen at the next frame start, or by the link-alive heartbeat when the clock
stops for that long.

A bit slip has no such bound, because the link carries no per-lane
redundancy. When the forwarded clock slips by one edge-clock cycle (two bits)
while the link carries valid words, the V bit of the previous word lands in
the S position, so every word after the slip either fails parity or shows a
misplaced frame start, and framing is lost within 3 words. Other slips are
found through parity and the position bits, which with random payload fail on
about half of the words. The model measures this for one-lane slips (at most
18 words in 3,000 random trials, 0.4 to 0.7% of them beyond 14). A slip of one
data lane whose payload keeps its parity when shifted (a lane of zeros, for
example) is never detected. This is listed as a known weakness. The baseband
sends scrambled payload in operation. Lane training removes static skew and
whole-bit offsets at bring-up, but it runs only while the link carries the
training pattern, so it does not detect a one-lane slip in operation.

Lane training
~~~~~~~~~~~~~

At bring-up the host sets LINK_CONTROL.TRAINING, has the baseband send the
training pattern on every lane, and sweeps the DELAYF taps and the lane slips
while it reads an error count of each lane. The procedure and its time are in
the interface specification (Lane training sweep). Pins, clocks, the link word
format in operation and the tx side do not change.

Every lane carries the same PRBS-15 sequence as its own serial bit stream at
491.52 Mb/s. The sequence has the polynomial x^15 + x^14 + 1 in Fibonacci form,
``s[n] = s[n-14] XOR s[n-15]`` with the seed ``s[0..14] = 1``, and a period of
32767 bits. Bit ``n`` of a lane is its ``n``-th bit in time, so in a word the
first bit in time is word bit ``4L+3``, as in operation.

- The frame lane (lane 8) sends ``s[n]``.
- Data lane ``L`` sends ``s[n - d_L]``, indices taken modulo 32767, with the
  fixed delay ``d_L = L + 1`` bits (1 bit on lane 0 up to 8 bits on lane 7).
  Neighbouring lanes therefore never switch alike.

The baseband must send exactly these delays, because the cross-check below
compares each data lane with the frame lane ``d_L`` bits earlier. It starts the
pattern with ``s[0]`` on the frame lane as the first bit in time of a link
word, but the receiver depends neither on this nor on when the pattern starts.
The baseband sends the pattern only while its own host tells it to, and it must
be sending it before the first dwell of a sweep. The receiver learns of
training only through LINK_CONTROL.TRAINING.

Bit window and lane slip
^^^^^^^^^^^^^^^^^^^^^^^^

The link input (``link_io``) keeps the DELAYF and IDDRX2F cells and the tap
stepping, and hands the receiver the raw IDDRX2F bits of every rx cycle, lane
``L`` in bits ``4L+3`` to ``4L`` with bit ``4L+3`` first in time. The bit
alignment, the slips, the checkers, the deframer and the slot FIFOs are in the
link receiver (``link_receiver``).

Each lane has a 12-bit window ``W[11:0]``, the bits of the current rx cycle in
``W[3:0]`` and those of the two cycles before in ``W[7:4]`` and ``W[11:8]``,
so ``W[11]`` is the oldest bit. With ``f = 4 - late``, where ``late`` is the
flag of the odd alignment step, the lanes form their word bits as follows.

.. list-table::
   :header-rows: 1

   * - Lane
     - Word bits
   * - Frame lane
     - ``W[f+3:f]``, as in release 1.1
   * - Data lane ``L`` with slip ``k``
     - ``W[f+3-k:f-k]``

The slip ``k`` of a data lane is its LANE_SLIP register (LANE_SLIP0 to 7), a
3-bit two's complement value from -4 to +3 bits. A positive ``k`` takes the lane's bits ``k`` bits
later in time, which corrects a lane that arrives ``k`` bits late against the
frame lane. ``k = 0`` forms the word exactly as release 1.1 does. The selection
adds no pipeline stage, so ``D`` stays 63, ``L0`` stays 319 and LATENCY reads
319.

The slips travel to rx with the lane delays in one transfer of 87 bits
(``{lane_slip[23:0], lane_delay[62:0]}``, the slip of lane ``L`` in
``lane_slip[3L+2:3L]``), and rx uses the transfer's destination register
directly. cfg sends the transfer again after every LANE_DELAY or LANE_SLIP
write and while rx is held in reset, so rx keeps both across rx resets.

Checkers
^^^^^^^^

Every lane has a self-check and every data lane a cross-check. Both take the
raw IDDRX2F bits, which form a continuous stream on each lane whatever the word
alignment. The aligner takes no step in training, so the stream has no gap
while the checkers count.

- Self-check, nine lanes. A word is in error when any of its four bits
  ``b[n]`` differs from ``b[n-14] XOR b[n-15]`` of the same lane, or when the
  lane's last 15 bits, ending with the newest bit of the word, are all zero.
  The check needs no seed. An all-zero stream satisfies the recurrence, and
  PRBS-15 never sends 15 zeros, so the second rule fails a lane held low. A
  lane held high fails the recurrence.
- Cross-check, eight data lanes. The lane's four bits after its slip, taken at
  the fixed base 4 whatever ``late`` is (``W_L[7-k:4-k]``), are compared with
  the frame lane's raw bits ``d_L`` bits older (``W_F[7+d_L:4+d_L]``), which
  the checker keeps in a longer history of its own. A word is in error when
  any bit differs. A lane one bit off fails, because a shifted PRBS
  differs from itself on half its bits.

A checker counts a word in error only while rx sees TRAINING, rx is out of
reset, and the last DELAYF walk ended (``delay_busy`` low) at least 4 rx cycles
before. CHECKING is this condition, registered. The error flags may be
registered in one or two stages, with the condition aligned to them. Payload
breaks the recurrence in most words, so nothing is counted outside training.

Each count is 5 bits in rx, steps at most once per rx cycle and wraps modulo
32. The rx counts are reset by the rx board reset only, so an rx reset neither
clears them nor moves their Gray copies. Each count crosses to cfg as a 5-bit
Gray code through two cfg flops, and cfg adds the difference of successive
samples modulo 32 to a 16-bit copy, as it does for the other rx counts. At most
five rx cycles fall in one cfg cycle, so the difference is never ambiguous.
The copies, the clear and TRAINING_STATUS.VOID, which marks a dwell cut by an
rx reset or a tap walk, are specified in the interface specification (Lane
training registers).

Training mode
^^^^^^^^^^^^^

LINK_CONTROL.TRAINING is a cfg register outside the armed set. It reaches rx
through the rx control transfer, whose destination is reset by the rx board
reset only, so rx stays in training through an rx reset.

- Entering training while framed is a framing loss. Framing drops, the slot
  FIFOs are flushed, FRAMING_LOSSES steps once and EVENTS.FRAMING_LOST is set,
  and tx mutes both antennas (a playing antenna excepted) with MUTES stepping
  once. Entering training while not framed counts nothing.
- While TRAINING is set, WORD_ALIGNED and FRAMING stay 0, the aligner takes no
  step and counts no good words, and the deframer does not hunt. No frame
  start is acquired, so nothing commits and COMMIT_UNARMED does not count.
  PARITY_ERRORS and POSITION_ERRORS count only while framed, so they do not
  count in training.
- When TRAINING clears, word alignment starts as after a framing loss, with the
  count of 64 good words from zero, and the hunt follows. rx anchors at the
  next good frame start and the restart follows as after any mute, with a
  latency of ``L0`` or ``L0 + 1`` (319 or 320).

Resets and faults in training follow the rules that hold outside it, and
training adds none:

- An rx reset (SOFT_RESET.RX or a link clock loss) keeps TRAINING in rx. The
  taps walk from 0 to their LANE_DELAY values, the checkers count nothing until
  4 rx cycles after the walk ends, and VOID is set.
- An eng or tx reset requests a resync from rx, which finds framing already
  dropped, so nothing more is counted. The restart comes after training ends.
- A commit request that is outstanding when training starts reaches cfg as
  after any framing loss, and rx does not hunt after training until cfg has
  acknowledged it and handed the committed set out. A commit notice in flight
  is taken by tx as before.

Slots and sample indices
------------------------

Counting from the anchor, word ``w`` belongs to slot ``w mod 8`` and to turn
``T = w div 8``. The turn count never restarts at a frame start, so indices run
on without a wrap for as long as framing stays acquired.

.. list-table::
   :header-rows: 1

   * - Slot bandwidth
     - Words taken
     - Input sample in turn T
   * - 10 MHz
     - every turn
     - sample T of the slot
   * - 5 MHz
     - even turns. Words of odd turns are dropped, and one with V set counts as
       a rate error.
     - sample T/2 of the slot
   * - 20 MHz on slot 2j
     - every turn of slots 2j and 2j+1
     - samples 2T (slot 2j) and 2T+1 (slot 2j+1) of the carrier

A 20 MHz carrier is configured on its even slot, and slot 2j+1 is then taken as
switched off whatever its own registers hold. Both samples of a turn go into
the FIFO of slot 2j in stream order, and the FIFO of slot 2j+1 gets only the
control entries. A 20 MHz setting on an odd slot
or the reserved bandwidth code refuses the ARM.

Time at 61.44 Msps is counted in buffer indices ``b`` from the anchor. An input
sample that arrives in turn T enters the chain at index 4T. The chain outputs
that follow from it are ``j = 4T..4T+7`` (5 MHz, from even turns), ``4T..4T+3``
(10 MHz) and ``4T..4T+3`` (20 MHz, two CF outputs from each of the two samples).

Engines and scheduler
---------------------

Each group has one CF engine and one half-band engine, and each accepts at most
one task per eng cycle (92.16 MHz).

.. list-table::
   :header-rows: 1

   * - Engine
     - Task
     - Complex MACs
     - Worst-case rate per group
     - Load
   * - CF
     - one input sample to two outputs
     - 18
     - 61.44 M/s (four 10 MHz slots, or two 20 MHz carriers)
     - 2/3
   * - Half-band
     - four 61.44 Msps samples of one carrier into the buffer
     - 9 (5 MHz), 6 (10 MHz), 0 (20 MHz)
     - 61.44 M/s
     - 2/3

The engines are sized for two-thirds load so that a bubble from a slot change
or a delay-line hazard is absorbed. A CF task reads the 17 past input samples of
its slot from 17 EBR banks addressed modulo 17 and writes one. The half-band
delay lines (five past samples for each of HB1 and HB2) are in 10 banks. The
scheduler picks the next ready task for each engine by round robin over the
slots whose input is present and whose output has room. The ready state of
every slot is registered a cycle ahead with the last grant masked, so the
loop from one pick to the next closes in three to four LUT levels. A grant
selects the slot's next context, which was formed from its own registers
ahead of the grant, and the slot's input places move one edge later through a
registered flag. On the half-band side, what a column's ready bits test
(zeros still to fill, results queued and whether the head result is a commit
marker) is held in flags that are registered with the counts they describe,
so each ready bit is one or two LUT levels from flops and each task field one
or two more. The flags change no task and no cycle of the schedule. Address
arithmetic is pipelined after the pick. A slot that starts uses its fill
count to treat delay-line entries older than its first sample as zero, so no
cycles are spent clearing RAM.

A slot's tasks are served in the order of its samples, so the writes of one
slot into the alignment buffer are in index order. Slots are interleaved in any
order, and that order never reaches the output.

Alignment buffer
----------------

Each group has an alignment buffer of 4 banks holding 512 indices for each of
its 4 slots. The tx side writes every entry back after reading it, so a bank
needs a write port on each side. DP16KD offers 512 x 36 only as a pseudo
dual-port RAM with one write port, so each bank is two DP16KD in 1024 x 18,
and a group's buffer takes 8 blocks instead of the plan's 4. The entry of slot ``s`` at index ``b`` is in bank ``(b + s) mod 4``
at address ``{s, b[8:2]}``, so the four samples of one task and the four slots
of one read index each fall in four different banks. An entry holds I and Q of
16 bits and a 4-bit tag: the epoch bit and ``b[11:9]``.

Group delay offsets
~~~~~~~~~~~~~~~~~~~

The chains delay 83 (5 MHz), 39 (10 MHz) and 17 (20 MHz) samples at 61.44 Msps.
Chain output ``j`` is written at index ``b = j + offset`` with offsets 0, 44 and
66, so every carrier has the 5 MHz latency and index ``b`` reflects input time
``b - 83`` for all three. A bandwidth change does not move a carrier.

Reads and freshness
~~~~~~~~~~~~~~~~~~~

The tx side reads every slot of both groups at every index. It reads index
``b`` in one tx cycle and writes the entry back in the next with its index bits
inverted in the top bit (``b[11:9] XOR 4``), so an entry is fresh at most once.
The write-back clears the sample and the epoch and keeps only the inverted tag,
because a block RAM output could not feed its own write port at 164 MHz. An
entry is valid for index ``b`` when its tag holds ``b[11:9]``. A write that
arrives after its read therefore fails the next read of that address, and no
stale entry can alias for a slot that was off for a long time.

Configuration, arming and commit
--------------------------------

Each slot has an enable, a bandwidth, an antenna, a frequency, a phase and a
gain. The host writes them into shadow registers, which have no effect until
they are armed and committed. Writing ARM copies every slot's shadow registers
into the armed set, checks it, and hands it to the rx, eng and tx domains as
their next configuration. STATUS shows the armed set pending and then ready once
all three domains hold it.

- In the link-timed mode (default), rx commits the armed set at the first
  acquired frame start whose C flag is set after the set reached rx.
- In the host-timed mode (CONTROL.HOST_TIMED), rx commits it at the next
  acquired frame start after it reached rx.
- The anchor never commits, because the output path cannot tell a commit at
  turn 0 from the restart. A set that is armed when framing is acquired
  commits at a later flagged frame start, or at the next frame start after
  the anchor in the host-timed mode. The C flag of the anchor is then ignored.
- A frame start with C set and nothing armed commits nothing and is counted.
- An ARM while a set is still pending is refused and flagged. Shadow writes are
  always accepted and never change the pending set.

A commit toggles the epoch bit. The commit turn ``Tc`` is the turn of the frame
start, and the switch index is ``Sw = 4*Tc + 83``. The change travels with the
samples: rx writes a control entry carrying ``Tc`` and the new epoch into the
FIFO of every slot before any sample of turn ``Tc``, and the engine tags every
buffer entry with the new epoch when ``b >= Sw`` and with the old one below. The
tx side switches a slot's output configuration (enable, antenna, frequency,
phase, gain) at the first entry that carries the new epoch, which is exactly
``Sw``. No domain relies on a frame count kept in another.

Changes at the buffer
~~~~~~~~~~~~~~~~~~~~~

Let ``o_old`` and ``o_new`` be the offsets of the old and new bandwidths. For
each slot the commit gives one of these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Chain
     - Buffer entries around ``Tc``
   * - Unchanged, retune, gain, phase or antenna change
     - runs on with its state
     - written by the chain throughout
   * - Added
     - starts from zero state at turn ``Tc``
     - new chain from ``4Tc + o_new``. The slot is off in tx below ``Sw``.
   * - Removed
     - stops after turn ``Tc - 1``
     - old chain below ``4Tc + o_old``, zeros from there up to and
       including ``Sw``, which carries the new epoch
   * - Bandwidth changed
     - old chain stops, new chain starts from zero state
     - old chain below ``min(4Tc + o_old, 4Tc + o_new)``, zeros in
       ``[4Tc + o_old, 4Tc + o_new)`` when ``o_new > o_old``, new chain from
       ``4Tc + o_new``

When ``o_new < o_old`` the new chain overwrites the last ``o_old - o_new`` entries
of the old one. The writes are in order, so the result is fixed. The zeros are
written by the engine as fill tasks with valid tags, so the tx side never finds
a missing sample at a change. A 20 MHz change on slot 2j removes or adds slot
2j+1 in the same commit.

Output path
-----------

The tx domain keeps the frame time, the index of the output sample pair being
read. The anchor sets it, and the alignment buffer is read at ``frame time - P``
with the playout delay ``P = 128`` indices (2.08 us), the same for every slot and
both antennas. ``P`` covers the worst case from a link word at the pins to its
last buffer write, and ``P + 66 + 4`` stays inside the 512 indices of the buffer.

At each index every enabled slot is read, scaled by ``g_eff``, rotated by its
NCO and added into the sum of its antenna. Each antenna sum passes the FHB to
122.88 Msps, the antenna's crest factor reduction (CFR) and its delay trim, and
goes to the DAC formatter. Playback can replace the link path of an antenna, and
capture records what goes to the DAC.

Each DAC takes I[15:8], I[7:0], Q[15:8] and Q[7:0] of one sample on four
successive edges of its 245.76 MHz DDR clock, with the frame pair set during the
I[15:8] transfer. The clock pair is driven by the 90 degree edge clock, so its
edges are centred on the data.

Latency
-------

DAC sample ``m`` (FHB output ``m``, made from buffer index ``m div 2``) leaves the
pins in tx cycle ``c0 + m``. The latency ``L`` is the number of tx cycles from the
first rising tx edge after the anchor word's frame start bit reaches the link
pins to cycle ``c0``.

The marker enters tx through a four-phase synchronizer whose first flop is
clocked on the falling tx edge. The anchor decision therefore sits midway
between output samples, and the latency, counted from the first rising tx edge
after the marker, takes exactly one of two adjacent values ``L0`` and ``L0 + 1``.
The tx clock is locked to the reference, so after anchoring the output stays
on the reference grid and link wander passes through. We assume a wander of the
link clock against tx of less than half a tx cycle (4.07 ns) peak to peak
between acquisitions. The latency is then within half an output sample of its
nominal value, and both antennas are read with the same frame time, so they
leave sample-aligned.

The count is taken once per acquisition. It takes two values only while the
delay from the link pins to the falling-edge flop is the same at every
acquisition. The alignment residual of one bit is fixed by the edge on which
the baseband starts its words, so it belongs to that delay and does not widen
the spread. Wander during an acquisition moves the marker's phase against the
output but not the count.

``L0 = 2P + D`` where ``D`` is the fixed pipeline depth of the link input, the
synchronizer and the tx output path. Release 1.0's RTL gives ``D = 60``,
measured as the interface specification records. The delay trim adds 3 tx
cycles (Delay trim), so the image with the trim has ``D = 63`` and
``L0 = 319``. CFR adds its fixed delay ``D_cfr = 157`` (Crest factor
reduction), so release 1.4 has ``D = 220`` and ``L0 = 476``.

``D`` and ``L0``, the mute bound and the trip bound are counted at the pins
through the project's simulation models of IDDRX2F and ODDRX2F
(``sim/ecp5_models.v``). They are behavioural models of the project's own, and
their latency is not taken from a document of the cells, so the device can take
a different number of cycles in each. On the model, the word that the ODDRX2F
system-clock register takes at the end of a cycle starts at the pins half a tx
cycle later when the serializer reset is released with the edge clock stopped,
as the image's reset sequence releases it, and a whole tx cycle later when it
is released with the clock running, as the tx unit testbench of ``dac_io``
releases it. The tx unit power cases count the pins from that testbench and
read 14 cycles for the trip bound, where the top-level testbench reads 13.

A difference between the models and the cells is a fixed offset of the
absolute ``L0`` at the device's pins. The nine link lanes pass alike through
IDDRX2F cells on one edge clock, the two DACs through ODDRX2F cells on edge
clocks of one phase, and every reset releases them by the same sequence, so
the offset is the same on both antennas and after every reset. It leaves the
alignment of the antennas and the constant latency after every reset as they
are, but LATENCY does not show it, and the timing advance of the baseband
must take the absolute latency from a bring-up measurement from a link frame
marker to the DAC output. The trip bound and the mute bound keep 3 and 2 tx
cycles of their budgets for the ODDRX2F (Protection, Mute bound).

Mute and recovery
-----------------

The tx side mutes both antennas at the same output sample on any of:

- the link-alive heartbeat stops (rx toggles it every 4 rx cycles, tx declares
  it stopped after 16 tx cycles without a toggle),
- framing is lost,
- an enabled slot's entry fails its tag (a missing sample).

A muted DAC output is zero. Mute holds until the next anchor, and every mute
cause also requests a resync from rx, which drops framing as soon as its clock
runs. Every mute therefore ends the same way: rx realigns and reacquires, rx
writes a restart entry into every slot FIFO, the engine starts every enabled
slot from zero state, the tx frame time is anchored on the new marker, NCO
accumulators and FHB state restart from zero, and both antennas resume aligned
with the configuration last committed. No host action is needed.

A restart acts like a commit at turn 0 from every slot off, so every enabled
slot switches on at index 83 and every chain starts from zero state. The epoch
stays 0 through it: the tx side switches on at index 83 by counting from the
anchor, and the first real commit after the restart carries epoch 1.

Mute bound
~~~~~~~~~~

The bound is counted from the first bad word at the link pins to the first zero
output at the DAC pins. It must be no more than 64 output samples.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (tx cycles)
   * - Link input pipeline to the deframer (IDDRX2F, registers)
     - 4
   * - Detection, worst case (14 words for a word slip)
     - 14
   * - rx flag to tx, synchronizer with the falling-edge first flop
     - 3
   * - Heartbeat timeout instead of the two lines above
     - 20
   * - tx mute register to DAC pins (open register, select and formatter
       register, output register and ODDRX2F), 4 in the RTL
     - 6
   * - Total, worst case
     - 30

Samples that entered before detection reach the DAC ``L0`` cycles after their
arrival, which is far beyond the bound, so a damaged sample is never
transmitted. The tx pipeline depth above is a budget that the RTL must meet.
The mute register is ``running`` of the tx control. When it is low from
cycle ``m``, the open register zeroes the link path's tap sample of ``m + 1``,
the formatter, output and ODDRX2F system-clock registers follow, and the zero
word starts at the pins in cycle ``m + 4``, so the RTL takes 4 of the 6
cycles budgeted. With the heartbeat path the RTL's worst case is ``4 + 20 + 4
= 28`` tx cycles against the budget's 30, and the 2 cycles left are kept for
the I/O cells (Latency). The total stays a budget, because the link input
and the detection rows are figures of the budget, not counts of the RTL.

Link loss and epochs
~~~~~~~~~~~~~~~~~~~~

The committed configuration lives in the cfg domain and is outside the rx, eng
and tx resets. A commit that rx accepts is reported to cfg by a four-phase
request that an rx reset does not clear. rx does not hunt for a frame start
while that request is outstanding or while cfg is still handing the committed
set to the eng and tx domains, so a commit followed at once by a clock loss is
part of the configuration that the next acquisition restarts with. At every
restart all three domains reload the committed configuration and the epoch
restarts at zero in all of them, so a reset of one domain can neither apply an
armed set nor bring back an older one. An armed set that was not committed
stays armed and may commit at a frame start after the next anchor, but never
at the anchor itself.

tx holds both sets and the armed set's valid flag in the word of its set
transfer (clock crossings document, Configuration copies). At an anchor, tx
restarts on the committed set of the word that it holds in the anchor's
cycle, the tx cycle after which the frame time starts from zero. The slots,
the trims and the ramp length all come from that word. A word
loaded in a later cycle takes no part in that restart. When the valid flag
of the word held in the anchor's cycle is set, its armed set is offered again
after the restart switch and switches at the Sw of its commit. When the flag
is clear, tx does not wait for that set.

After the board reset the word changes only at an ARM and at a commit, and
every other send repeats it. The two come near an anchor as follows:

- The host writes ARM without regard to the link, so an ARM's word can reach
  tx in any tx cycle, the anchor's own included. It changes the armed set
  and sets the flag.
- A commit's word lands at least five tx cycles before the anchor's cycle.
  rx hunts for the anchor only once cfg counts the committed set as held by
  tx, and cfg sees tx's acknowledge at least 40 ns after it rises (interface
  specification, Time to ARM_READY). rx sees the end of the handover at
  least one rx cycle after that, and the anchor follows rx's frame start by
  at least one tx cycle, while tx loads the word two tx cycles after its
  acknowledge. The word therefore leads the anchor by at least 40 ns, more
  than 4.9 tx cycles at 122.88 MHz and 4.6 at the lowest accepted clock, so
  by five whole cycles.
- The first commit after an anchor comes at a frame start at least 256 words
  (2.08 us) after it, and its word follows that frame start.

The tx unit cases ``anchor_offer_*`` and ``anchor_commit_*`` load the word
in the cycle before the anchor, in its cycle and in the cycle after it, and
the top-level scenario restart_arm lands an ARM's word in the anchor's cycle
of a restart, with the set committed at the next frame start in the
host-timed mode. The tx unit case ``anchor_trim_at`` loads a word in the
anchor's cycle that changes only the trims, and reads both loads of the trim
register, at the anchor and at the restart switch. The DAC cannot show the
anchor's load, because the final half-band output is zero until index 83.

Power ramp and delay trim
-------------------------

The ramp and the trim are added in release 1.1. Release 1.0 contains neither
of them. LATENCY reads 319 with the trim's delay line in the path. With RAMP
at zero and both trims at zero the output is that of release 1.0, three tx
cycles later, and the model gives the same. Pins, clocks, the link format, the playout delay
``P`` and the engines do not change. Both additions are in the tx domain,
apart from the commit notice that rx sends to tx and the two ARM checks.

Ramp
~~~~

A carrier can ramp its amplitude up linearly when it starts and down when it
stops, through its own slot gain multiplier. RAMP.LENGTH in the armed set
selects the ramp length ``R = 2^k`` buffer indices at 61.44 Msps.

.. list-table::
   :header-rows: 1

   * - RAMP.LENGTH
     - ``R`` (indices)
     - ``k``
     - Duration
   * - 0 (reset)
     - no ramp
     -
     -
   * - 3
     - 8
     - 3
     - 0.13 us
   * - 4
     - 16
     - 4
     - 0.26 us
   * - 5
     - 32
     - 5
     - 0.52 us
   * - 6
     - 64
     - 6
     - 1.04 us

The R of the set being committed governs every start and stop of that commit,
and at a restart the R of the committed set governs. A commit or a restart
without a ramp starts and stops its carriers at once, exactly as release 1.0
does.

Starts and stops are judged on the slots in use, so slot 2j+1 counts as off
while slot 2j carries a 20 MHz carrier:

- A carrier starts when a commit switches its slot on or changes its
  bandwidth, and at every restart for every slot that is on.
- A carrier stops when a commit switches its slot off or changes its
  bandwidth. A 20 MHz carrier that a commit puts on slot 2j stops the carrier
  of slot 2j+1, and one that leaves slot 2j starts slot 2j+1 if it is on.
- A retune, a gain, phase or antenna change, and a slot that a commit leaves
  as it was, neither start nor stop a carrier. A mute stays immediate and has
  no ramp.

For each slot the tx side keeps an on index ``B_on`` and an off index
``B_off``. ``B_off`` is one past the last entry of the old chain left in the
buffer, by the table of changes at the buffer. A change to a smaller offset
overwrites the old chain's last entries, so a change from 20 to 5 MHz has
``B_off = 4Tc`` although the old chain writes up to ``4Tc + 65``.

.. list-table::
   :header-rows: 1

   * - Case at a commit with a ramp
     - ``B_on``
     - ``B_off``
   * - Unchanged, retune, gain, phase or antenna change
     - kept
     - none
   * - Added
     - ``Sw``
     - none
   * - Removed, or slot 2j+1 taken by a 20 MHz carrier
     - kept
     - ``4Tc + o_old``
   * - Bandwidth changed
     - ``Sw``
     - ``4Tc + min(o_old, o_new)``, none again from ``Sw``
   * - Restart with a ramp, every slot on
     - 83
     - none

A commit without a ramp sets no ``B_off``, and the carriers that it starts
have no ``B_on``. The same holds for a restart without a ramp.

A new ``B_on`` takes effect at ``Sw``, the index at which a bandwidth change
also drops its ``B_off``. Below ``Sw`` the old carrier's ``B_on`` stays in
effect, so a bandwidth change ramps the old carrier down as a removal would.

At buffer index ``b`` the ramp factor is

``f = max(0, min(R, b - B_on, B_off - b))``

where a bound that is none drops out of the minimum, and the slot plays with
``g_ramp = (g_eff * f) >> k`` in place of ``g_eff`` in the gain rule
``(x * g + 2^14) >> 15``. ``g_eff`` is the gain in effect at ``b``, so a
ramp-down plays the gain of the old set. A ramp-down below ``Sw`` takes the
``R`` and ``k`` of the commit that set ``B_off``, and every other index the
``R`` and ``k`` of the set in effect. Where ``f = R``, ``g_ramp`` equals
``g_eff`` exactly, so a slot outside its ramps plays as in release 1.0.

When the set in effect has no ramp but an earlier commit or restart with a
ramp set the slot's ``B_on``, that commit or restart supplies ``R`` and ``k``.
No output depends on this choice. The set without a ramp takes effect at its
own ``Sw``, at least one frame (FRAME_LENGTH / 2 indices) after that ``B_on``,
which is 512 indices or more under the 1,024-word rule below and never fewer
than 128, twice the longest ramp. Every index of that set therefore has
``b - B_on > R``, and outside a ramp-down of the next commit ``f = R`` and the
slot plays ``g_eff``.

- A started carrier plays zero at ``B_on`` and its full gain from
  ``B_on + R``.
- A stopped carrier plays its full gain at ``B_off - R``, steps down to
  ``f = 1`` at ``B_off - 1`` and plays zero from ``B_off`` up to ``Sw``.
- After a bandwidth change with a ramp the slot is silent from ``B_off`` to
  ``Sw``. Release 1.0 plays the first entries of the new chain there with the
  old frequency, phase and gain, and the ramp hides them.
- A 5 MHz carrier stopped at turn ``Tc`` ramps down from index ``4Tc - R``,
  which lies before the first entry that carries the new epoch. The tx side
  therefore learns of the commit from the notice below and not from the
  buffer.

Ramp spacing
~~~~~~~~~~~~

The ramps of one commit lie between index ``4Tc - 64`` (a 5 MHz stop with
``R = 64``) and ``4Tc + 83 + 64 = 4Tc + 147``, where the last ramp-up reaches
its full gain. Commits come at frame starts, so two commits are at least one
frame apart, which is FRAME_LENGTH / 2 indices. We do not count on the time
that ARM_PENDING takes to clear.

- With frames of 1,024 words two commits are at least 512 indices apart, and
  the earliest ramp-down of the next commit, at ``4Tc + 448``, comes 301
  indices after the last ramp index of this one.
- A restart ramps up over indices 83 to 147, and the first commit after an
  anchor is at least one frame later, so its ramp-down starts at index 448 or
  later.
- With frames of 256 words two commits could be 128 indices apart, and the
  second ramp-down would begin at ``4Tc + 64``, inside the ramps of the first.

An ARM whose RAMP.LENGTH is not zero is therefore refused while FRAME_LENGTH
is below 1,024. Within one acquisition ``g_eff`` and ``k`` then never change
during a ramp, and no commit falls inside another commit's ramps.

Ramp accumulator
~~~~~~~~~~~~~~~~

The formula for ``f`` is normative. The RTL forms ``g_ramp`` without a
multiplier or a shifter. Each slot has a 22-bit accumulator ``A`` whose bits
21:6 go to the slot's gain multiplier in place of ``g_eff``. Outside its ramps
``A`` holds ``g_eff << 6`` of the set in effect, or zero for a slot that is
off, and during a ramp it holds ``(g_eff * f) << (6 - k)``, so its bits 21:6
are ``g_ramp`` exactly. ``g_eff`` is at most 39,796 (GAIN 0xFFFF), so
``g_eff << 6`` fits 22 bits.

The anchor clears ``A``, and otherwise ``A`` only adds an operand, modulo
``2^22``. At ARM, cfg forms three operands for every slot from the armed slot,
the committed slot of the same index and the armed ``k``, and they travel to tx
with the armed set. Here ``g_new`` and ``g_old`` are the armed and committed
``g_eff``, and a slot starts or stops by the rules above.

.. list-table::
   :header-rows: 1

   * - Operand
     - Value
   * - Up
     - ``g_new << (6 - k)`` for a slot that a commit with a ramp starts,
       otherwise ``G_new - G_old``. ``G_new`` is ``g_new << 6`` for a slot
       that is on in the armed set and zero otherwise. ``G_old`` is
       ``g_old << 6`` for a slot that is on in the committed set and that the
       commit does not ramp down, and zero otherwise.
   * - Down
     - ``-(g_old << (6 - k))`` for a slot that a commit with a ramp stops
   * - Restart
     - ``g_new << (6 - k)`` with a ramp and ``g_new << 6`` without, for a slot
       that is on, and zero for a slot that is off

The restart operand stays with the set once it is committed and serves every
restart on it. The tx side adds as follows.

.. list-table::
   :header-rows: 1

   * - Index
     - ``A`` adds
   * - ``Sw`` of a commit, for every slot that it does not start with a ramp,
       and 83 at a restart without a ramp
     - the up operand, or the restart operand at a restart
   * - ``B_on + 1`` to ``B_on + R``, for a slot started with a ramp
     - the up operand, or the restart operand at a restart
   * - ``B_off - R + 1`` to ``B_off``
     - the down operand
   * - any other index
     - nothing

The up operand is a difference because ``A`` already holds ``g_eff << 6`` of
the old set at ``Sw``. Adding ``G_new - G_old`` leaves ``g_eff << 6`` of the
new set exactly, whatever gain changes and ramps came before, and a slot that
the commit ramps down reaches zero at ``B_off``, which ``G_old`` then takes
into account. A ramp-down therefore starts from the gain in effect without a
load. With GAIN 0x8000 (``g_eff`` 19,899) ramped up at ``R = 64``, then
halved without a ramp (``g_eff`` 9,949, up operand ``(9,949 - 19,899) << 6``),
``A`` holds ``9,949 << 6``, and 64 down steps of 9,949 reach exactly zero at
``B_off``. Stepping from the old value without the difference would leave a
gain of 9,950 there, where the formula gives zero.

Commit notice
~~~~~~~~~~~~~

When rx commits a set, it sends tx a notice through a four-phase handshake in
the rx cycle after it takes the frame start. The notice carries ``Tc[5:0]``,
the low six bits of the commit turn. tx takes as ``Tc`` the turn with those
bits among the 64 turns from the turn of the index that it reads when the
notice arrives, and sets ``B_off`` of every slot that the commit stops from
``Tc`` and the slot's down class, which it already holds. cfg forms the class
at ARM with the operands: none, or ``B_off - 4Tc`` of 0, 44 or 66 by the table
above. rx sends
the notice at every commit, and tx uses it only when the set has a ramp. The
notice schedules the ramp-down only. The configuration still switches at the
first entry that carries the new epoch, and ``B_on`` is set there.

The margin from the arrival of the notice to the read of the first ramp-down
index follows from the definitions of the frame time and the read index. Let
rx take the commit's frame start in cycle ``t_c``, ``8Tc`` cycles after the
anchor. The tx frame time starts at least one tx cycle after rx takes the
anchor, and index ``b`` is read ``2(b + P)`` tx cycles after that. The
earliest ramp-down index is ``4Tc - R``.

.. list-table::
   :header-rows: 1

   * - Step
     - tx cycles
   * - ``t_c`` to the read of index ``4Tc - R``, at least ``2(P - R) + 1``
     - 129
   * - rx registers the notice request
     - -1
   * - two-flop synchronizer and the flop that acts on it
     - -4
   * - phase of rx against tx, and wander
     - -2
   * - tx forms ``B_off``
     - -2
   * - Margin at ``R = 64``, ``P = 128``
     - 120 (60 indices)

A shorter ramp adds two tx cycles of margin per index. A stop of the link
clock that does not mute the output delays the notice cycle for cycle, as it
delays the samples against ``P``. Stops of 20 cycles or more mute for certain,
so a single stop that does not mute leaves at least 101 tx cycles. When the
notice arrives, tx reads an index from ``4Tc - 129`` to ``4Tc - 115``, so six
bits of ``Tc`` fix it.

The handshake has the properties of every other crossing:

- Both ends reset to the idle state (request and acknowledge low), and the
  request is ignored while rx is in reset. A handshake takes four crossings
  of at most four receiving edges each, about 20 tx cycles, far less than a
  frame, so a notice never waits for the previous one.
- An rx reset between the notice and ``Sw`` loses framing and mutes both
  antennas, so a ramp-down that was scheduled or lost no longer reaches the
  DACs.
- After a tx reset, tx acknowledges a notice request that is already high
  without taking it, as it does for a marker request. Its output is zero, and
  the restart follows.

rx commits only a set that all three domains hold, so tx holds the down class
and operands of every slot when the notice arrives. cfg already hands the armed
set to rx only once eng and tx hold it. cfg also withdraws rx's copy, and
clears ARM_READY, while a reset of eng or tx is held, until the set has
reached that domain again. rx loses its copy about 108 ns after the reset
asserts, and a commit in that gap is followed by the reset's mute and the
restart. A frame start with the commit flag during the withdrawal commits
nothing. This does not change the host-timed case in which
ARM_READY can stay clear. A frame start after rx holds the set but before cfg
has seen the rx handshake end still commits the set, with ARM_READY left clear
and EVENTS.COMMITTED set. tx holds the set in that case, so the notice and the
ramps are exact.

Delay trim
~~~~~~~~~~

TRIM sets a delay of 0 to 31 output samples (122.88 Msps, up to 252 ns) for
each antenna, for the skew of the board's two transmit paths. The FHB output of
each antenna passes a delay line in one DP16KD (512 x 36) before the mute
register. The playback selection follows the mute register as in release 1.0,
so only the link path is trimmed:

- The mute acts after the trim, so the mute bound stays at 30 tx cycles.
- A playback replaces the muted and trimmed stream, so a playing antenna is
  still never muted, an anchor cuts nothing out of a playback, and the
  playback start bound of 24 tx cycles does not move.
- Capture records what goes to the DAC.

Port A writes the FHB output at address ``n`` in every tx cycle, ``n`` being a
6-bit count. Port B reads address ``n - 1 - TRIM`` with its output register
on, which keeps the block's access time out of the tx paths. The read address
is never the one being written, which a 5-bit count would give at TRIM 31. The
delay line uses 64 of the 512 words, and the two lines take the image from 142
to 144 of the 208 DP16KD. Beside the sample, each word holds a live bit, and
the mute register passes zero for a word whose live bit is clear. This costs
one gate for the whole word in place of 32 per antenna, so the line reads as
zero wherever tx writes its live bit clear.

.. list-table::
   :header-rows: 1

   * - FHB output register to the mute register, TRIM 0
     - tx cycles
   * - Release 1.0, direct
     - 1
   * - Write on port A
     - 1
   * - Read address registered by port B, one edge after the write
     - 1
   * - Port B output register
     - 1
   * - Output register to the mute register
     - 1
   * - Next image, total
     - 4

The delay line therefore adds 3 tx cycles to ``D``, and the image with the
trim has ``D = 63`` and ``L0 = 2P + D = 319``, which LATENCY reads. The figure
builds on release 1.0's measured ``D = 60``. ``make tb`` at 080d145 measured
319 or 320 at every acquisition of the 16 CI scenarios. An antenna's latency is ``L0 + TRIM`` or one
more, from 319 to 351 tx cycles, and with both trims equal the antennas leave
sample-aligned as before.

DAC sample ``m`` of an acquisition still leaves in tx cycle ``c0 + m``. On an
antenna with trim ``t`` it carries FHB output ``m - t``:

- FHB outputs before output 0 of the acquisition count as zero. tx writes
  them into the line with the live bit clear, from the anchor until output 0,
  which is more than 64 cycles. After every anchor an antenna therefore sends
  zeros for its first ``t`` samples, and nothing from before a mute leaves the
  line.
- TRIM travels in the armed set and takes effect at DAC sample ``2Sw``. The
  trim is the old one for ``m < 2Sw`` and the new one from ``m = 2Sw``, so a
  change of ``d`` samples repeats or skips ``d`` FHB outputs of that antenna
  once. At a restart the committed TRIM applies from sample 0. tx loads it
  at the anchor from the word that it holds in the anchor's cycle, the word
  on which the slots restart (Link loss and epochs). A set with no slot on
  before or after it is taken by tx when it arrives, as in release 1.0, and
  its trim then applies from that point. tx takes such a set no earlier than
  256 cycles after the last switch, so its trim moves only zeros (below).

tx loads the trim at the anchor and at every switch. The trim line passes
each load through a wait line of ``41 + D_cfr`` cycles (198) and then takes the
trim as it is at that moment, so of two loads closer than that the second
applies from the sample of the first. We went through every path that loads it:

- An anchor comes only after a mute or a tx reset, and the mute holds until
  the anchor. A switch shortly before an anchor therefore changes only muted
  samples, and after the anchor the line holds words with the live bit clear
  for more than 64 cycles. The restart switch at index 83 is read 423 tx
  cycles after the anchor.
- A tx reset clears the wait line and the trim.
- Switches at the Sw of two commits are at least one frame apart, which is
  128 indices or 256 tx cycles.
- A set with no slot on before or after is taken once tx holds no pending
  set and 256 cycles have passed since the last switch, more than the wait
  line. After a commit that
  turns the last slot off, an empty set can already wait at that commit's
  Sw, because the host may arm it within about 2 us of the commit (the ARM is
  refused until cfg has seen the commit, tx holds the set within the 1.48 us
  bound of ARM_READY, and tx reads Sw 3.4 us after the commit). The removed
  carriers' last buffer entry is at ``4Tc + 65``, which reaches FHB outputs up
  to ``2Sw + 10``, and a trim of up to 31 carries them to DAC sample
  ``2Sw + 41``. Taken 256 cycles after the switch, after the stop's own
  load has left the wait line, the empty set's trim therefore moves only
  zeros, as the model assumes. The tx unit case
  ``trim_empty_after_stop`` runs it with trims of 20 and 27 at the stop and
  11 and 2 in the empty set.

Model of the ramp and trim
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model computes ``f`` by the formula above, not by the accumulator, and
applies the trim per antenna to the DAC samples of each acquisition. The state
of a sample (LIVE, MUTED, EITHER) is the same on both antennas, because the
mute acts after the trim. ``Upconverter.write`` takes RAMP and TRIM, and ARM
copies them into the armed set. ``Commit.output`` and
``Acquisition.restart_output`` hold them as an ``Output`` with ``ramp`` (the
RAMP.LENGTH code) and ``trim`` (antenna A, antenna B). The model raises
ValueError when a ramp-down of a slot would begin before its ramp-up ends, or a
ramp-up would run past the next switch index, which the ARM check rules out
unless FRAME_LENGTH is lowered after the ARM. The model's default ``L0`` is
476, the figure of the image with the trim and CFR. The model tests of the ramp and
the trim are ``tests/model/test_ramp.py`` and ``tests/model/test_trim.py``.

Power meter and over-power protection
-------------------------------------

Release 1.3 adds a power meter and an over-power protection at the DAC end of
each antenna. Pins, clocks, PLL settings, the link format, the engines, the
playout delay ``P``, ``D = 63`` and ``L0 = 319`` do not change. The meter and the
protection are in the tx domain, and the trip state, the settings and the host
copies of the readings are in cfg. The registers are in the interface
specification (Power and protection registers).

Tap and power
~~~~~~~~~~~~~

The tap is each antenna's DAC-bound sample ahead of the gate: the select of
playback, trimmed link sample and zero that fed the formatter in release 1.2.
While the gate is closed the tap still carries what would be sent, so the host
can read the cause of a trip before it clears it. The trip also mutes the link
path ahead of the tap (Trip state), so after a trip on carriers only the window
that tripped shows their power, and a playback is measured behind the gate. The tap sample of tx cycle
``t`` is the value that the gate passes to the formatter register at the end of
``t``.

Each tap sample gives

``p = I^2 + Q^2``

as a 32-bit unsigned number. Its largest value is ``2^31``, at ``I = Q = -32768``.
Each antenna forms ``p`` in two MULT18X18D, one for ``I^2`` and one for ``Q^2``,
so the image takes four more than release 1.2. Full scale in every figure is
the power of a full-scale complex tone, ``32767^2`` (0x3FFF0001), and a power in
dBFS is ``10 log10(p / 32767^2)``.

Windows and takes
~~~~~~~~~~~~~~~~~

One 20-bit sample count ``C`` serves both antennas, the meter and the
protection, so every reading covers the same output samples on both antennas.
``C`` is 0 in the first tx cycle after a tx reset and steps by one in every tx
cycle. A meter window is ``2^k`` samples, from a sample with ``C mod 2^k = 0``,
and a protection window is ``2^q`` samples, from a sample with
``C mod 2^q = 0``.

tx changes its settings and opens its gate only at a window start, the first
sample of a protection window, and such a change is called a take. A take
starts ``C`` again from 0 at its own sample, so a meter window and a protection
window both start there. The meter window and the protection window that a
take cuts short are dropped: no reading is reported for them, and they count
neither as over nor as under. Two kinds of take exist:

- a settings take, when the set that tx last received from cfg differs from
  the set in force,
- an opening, when the gate is closed and tx sees no trip (Trip state).

When both fall on one window start, they are one take.

Meter
~~~~~

POWER_WINDOW sets ``k``, from 8 to 20 (2.08 us to 8.53 ms). Each antenna sums
``p`` over the meter window in 52 bits, which hold ``2^20`` samples of
``2^31``, and keeps the window's largest ``p``. At the end of each window tx
registers, per antenna:

- the mean, the window's sum shifted right by ``k`` and truncated to 32 bits,
- the peak, the largest ``p`` of the window,

with the window's 16-bit sequence number. Windows are numbered from 1 after a
tx reset, and the number steps at every reported window, so a dropped window
passes its number to the window that the take starts. At ``k = 8`` the number
wraps after 136 ms, and a host that polls more often than that can tell how
many windows have ended between two reads.

The five words and the two take numbers (Determinism) cross to cfg as one
snapshot at every window end. cfg copies a snapshot into the power registers
only while spi_cs_n is high, so every word that one SPI transaction reads
comes from the same window. The crossing takes at most 0.5 us (Clock
crossings), well inside the shortest window of 2.08 us, so no window end finds
it busy. The RTL asserts this in simulation.

tx raises the snapshot's request in cycle ``t + 20`` of a window whose last
tap sample is in cycle ``t``, once the mean is formed. A tx reset held from
that cycle or earlier drops the snapshot, and one held within the next 0.16 us
may drop it, because cfg loads the words 2 to 4 cfg cycles after the request
rises.

Protection
~~~~~~~~~~

Each antenna also sums ``p`` over the protection window of ``2^q`` samples in
44 bits, with ``q`` from 4 to 12 (OVERPOWER_WINDOW, 130 ns to 33.3 us). A
window is over when its mean, the sum shifted right by ``q`` and truncated, is
at or above OVERPOWER_LEVEL, that is when the sum is at least ``OVERPOWER_LEVEL
* 2^q``. The mean is at most ``2^31``, so a level above 0x80000000 never trips,
and the reset value 0xFFFFFFFF leaves the protection disabled.

Each antenna counts successive over windows. An under window returns its count
to zero, and the count stops at 15. Every take returns both counts to zero.
The protection trips at the end of a window in which either count reaches
OVERPOWER_COUNT (1 to 15) while the gate is open. The cause is each antenna
whose count reached it in that window, so both can be named.

A trip closes the gate of both antennas at the same output sample, playback
included, and mutes the link path. A closed gate gives zero samples to the
formatter and to capture, so capture records what goes to the DAC. The gate
acts in the select ahead of the formatter register and adds no cycle.

The trip bound is counted from the tx cycle of the last tap sample of the
tripping window to the first zero at the DAC pins. It must be no more than 16
tx cycles (130 ns). The table gives the RTL's pipeline, with the last tap
sample of the window in cycle ``t`` and each register loaded at the end of
its cycle. The first tap sample that the gate holds at zero is that of cycle
``t + 10``, and its word starts at the DAC pins in cycle ``t + 13``, so the
RTL takes 13 of the 16 cycles. The other 3 are kept for the I/O cells, whose
latency is that of the simulation models (Latency).

.. list-table::
   :header-rows: 1

   * - Step
     - tx cycle
     - RTL (tx cycles)
   * - Tap register
     - ``t``
     - 1
   * - MULT18X18D input, pipeline and output registers
     - ``t + 1`` to ``t + 3``
     - 3
   * - Sum of ``I^2`` and ``Q^2``
     - ``t + 4``
     - 1
   * - Low halves of the window sums, with a registered carry
     - ``t + 5``
     - 1
   * - High halves, and the low half of the protection sum against the
       level
     - ``t + 6``
     - 1
   * - High half against the level, window over, and the window's mean
       for the trip record
     - ``t + 7``
     - 1
   * - Over counts and trip decision
     - ``t + 8``
     - 1
   * - Gate register, with its copies in each antenna's select
     - ``t + 9``
     - 1
   * - Select and formatter register
     - ``t + 10``
     - 1
   * - Output register beside the I/O cells
     - ``t + 11``
     - 1
   * - ODDRX2F system-clock register. The model starts the word at the pins
       half a tx cycle later, on the edge-clock edge in the middle of
       ``t + 13``
     - ``t + 12``
     - 1
   * - Total, to the first zero at the pins in ``t + 13``
     -
     - 13
   * - Bound
     -
     - 16

The response to a step in power is counted from the first sample of the step at
the tap. A step that starts just after a window start may leave that window
under, so the first zero reaches the pins between ``n * 2^q`` and ``(n + 1) *
2^q`` samples plus at most 16 tx cycles (13 in the RTL) after the step, ``n``
being OVERPOWER_COUNT, for a step that makes every later window over.

.. list-table:: Response at OVERPOWER_COUNT 1
   :header-rows: 1

   * - ``q``
     - Window
     - Response
   * - 4
     - 16 samples, 130 ns
     - 0.26 to 0.39 us
   * - 8
     - 256 samples, 2.08 us
     - 2.21 to 4.30 us
   * - 12
     - 4,096 samples, 33.3 us
     - 33.5 to 66.8 us

Trip state
~~~~~~~~~~

A trip is decided in tx, which closes its gate in the next cycle and raises a
trip request to cfg with the cause. The request is a four-phase handshake whose
tx flops are reset by the board reset only, so a tx reset neither clears nor
repeats it. cfg takes the request, sets its trip flop and latches the cause in
EVENTS.OVERPOWER_A and OVERPOWER_B, and raises its acknowledge one cfg cycle
after the trip flop. tx lowers the request when it sees the acknowledge, and
cfg lowers the acknowledge when it sees the request low.

The request also carries the trip record, which tells the host what power
tripped. After a trip on carriers the link path is muted ahead of the tap, so
only the tripping window shows their power, and at ``k = 8`` the next meter
window replaces it 2.08 us later, before a host read can start. With the
cause, tx therefore holds each antenna's mean over the protection window that
tripped: the window's sum shifted right by ``q`` and truncated to 32 bits,
the value that the over compare of that window tested. Both antennas are
recorded whatever the cause. The record loads with the request, holds while
the request is high and, like the request, is reset by the board reset only.
cfg loads the two means into TRIP_MEAN_A and TRIP_MEAN_B in the cycle that
sets its trip flop and the EVENTS bits, and holds them until the next trip
replaces them. The clear and the rx, eng and tx resets leave the record as it
is, and the board reset returns it to zero.

The trip flop is outside the rx, eng and tx resets. While it is set:

- STATUS.OVERPOWER reads 1,
- both txenable pins are low whatever CONTROL says.

irq_n follows the two EVENTS bits through IRQ_MASK as it follows every event,
so it rises again when the host clears them, whether or not the trip is still
set.

The trip flop crosses to tx on a two-flop synchronizer whose flops the tx reset
sets, so tx sees a trip until it has seen cfg's flop clear. tx keeps its gate
closed while the synchronized flop is set, while its request is high or while
the synchronized acknowledge is high, and opens it at the first window start
after all three are low. A tx reset closes the gate, so a power-up or a tx
reset opens the gate at the first window start after tx has seen cfg's trip
flop clear, and a tx reset during a trip keeps it closed. STATUS.GATE_CLOSED
shows tx's gate through two cfg flops.

The trip also mutes the link path. From cycle ``t + 10``, while tx sees a
trip and until the opening that ends it, the mute holds and an anchor is not
taken: a marker request is acknowledged without anchoring. The link path's
samples are zero at the tap from cycle ``t + 12``. The mute steps MUTES and
sets EVENTS.MUTED if the link path was running. At the opening that ends a
trip, tx requests a resync, so the link path returns as after every mute,
through a restart at the next anchor with every enabled slot switched on at
index 83 with its ramp, both antennas aligned at ``L0``. After a tx reset the
synchronizer of cfg's trip flop holds its reset value for two cycles, so the
link path reads it only from the third. An opening after a tx reset or a
power-up with no trip therefore requests no resync of its own. Playback
resumes at the opening.

Clear
~~~~~

A write of 1 to OVERPOWER_CLEAR clears cfg's trip flop, unless cfg sees a trip
request in the same cycle, in which case the request wins and the trip stays.
The opening follows at the first window start after tx has seen the flop
clear. A clear while the power is still above the level opens the gate, and
the protection trips again at the end of the OVERPOWER_COUNT-th window after
the opening, because the opening returns the counts to zero. The host must
read EVENTS and the trip record, remove or lower the offending slots and wait
for their ramps to end before it clears (interface specification, Power and
protection registers). The clear leaves the record as it is.

Determinism
~~~~~~~~~~~

The settings and the clear come from the free-running cfg clock, so the window
in which tx takes them depends on the phase of the crossings. tx therefore
reports, in POWER_TAKEN and in every snapshot, the sequence number of the
window that the last settings take started and of the window that the last
opening started, and the model takes the windows that tx reports as inputs,
as it takes the acquisitions.

The bounds are counted from the rising spi_sclk edge of the 32nd bit of the
write to the start of the tx cycle of the take's tap sample:

- a settings write is taken at a window start between 0.19 us and 0.57 us
  plus one protection window of the settings in force after the edge,
- a clear is taken at a window start between 0.14 us and 0.24 us plus one
  protection window after the edge, if no trip request is pending.

cfg sends the set of four settings to tx again and again over one handshake,
whose word is loaded at each request. The requests are 6 cfg cycles apart,
and 8 with every crossing delay at the limit of its method (Clock crossings),
so a new value is loaded at the first request at least one cfg cycle after
its register changes. The set in force is compared with the set received in
a register, and the take falls at the first window start two tx cycles or
more after the set lands. The trip flop passes two tx flops, and the opening
is decided in a register a cycle later.

.. list-table::
   :header-rows: 1

   * - Step
     - Settings (ns)
     - Clear (ns)
   * - Register write, 3 to 5 cfg cycles after the edge (interface
       specification, SPI protocol)
     - 120 to 200
     - 120 to 200
   * - Wait for the request that loads the new value
     - 40 to 320
     -
   * - Request to the set in tx, 2 to 4 tx cycles
     - 16.3 to 32.6
     -
   * - Trip flop to the first synchronizer stage, up to 2 tx cycles
     -
     - 0 to 16.3
   * - To the take: 2 to ``1 + 2^q`` tx cycles after the set lands, 3 to ``2 +
       2^q`` after the first synchronizer stage
     - 16.3 to 8.1 plus one window
     - 24.4 to 16.3 plus one window
   * - Total
     - 192.6 to 560.7 plus one window
     - 144.4 to 232.6 plus one window

With the routed crossing delays of a few nanoseconds the requests are 6 cfg
cycles apart and a settings take comes at most 0.48 us plus one window after
the edge.

A tx reset holds the settings transfer in flight, and when tx leaves reset
that transfer still carries the set that it loaded before. A set whose
register changes before the release, or less than one request period at the
limit (8 cfg cycles, 0.32 us) after it, therefore waits for one request more.
Its bound counts from the later of the edge and the release and grows by
0.32 us, to 0.89 us plus one window. A tx reset that asserts inside a bound
suspends it, and the bound then counts from the release in the same way. The
top-level testbench checks both bounds at every write that no tx reset
suspends (power_reset_access writes in the first cfg cycle after a tx
reset).

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Meter and protection
   * - rx alone
     - Meter and protection run on. A trip and its record are kept, and a
       marker after the rx restart is acknowledged without anchoring while
       the trip holds.
   * - eng alone
     - as rx alone
   * - tx alone
     - ``C``, the sums, counts, peaks and the sequence number restart, and the
       gate closes. The settings in force are kept. The trip request with
       its cause and record, and cfg's trip flop and record registers are
       kept, so a trip outlives the reset and the gate opens only after a
       clear. Without a trip the gate opens at the first window start
       after tx sees cfg's flop clear, 2^q samples after the reset.
   * - board
     - Every register returns to its reset value, cfg's trip flop clears and
       the trip record reads zero. The gate opens as after a tx reset.
   * - reference loss, PLL unlock
     - tx is held in reset. A trip is kept in cfg and in the request.

A mute from a link loss during a trip keeps the gate closed and the trip set.
Neither the snapshot port of cfg nor the settings port of tx takes a transfer
while its own side is in reset: the snapshot source is reset with tx, and the
settings destination with tx.

Model of the meter and the protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples in an EITHER state make a reading depend on the RTL's choice, so the
model computes the readings from the tap stream that the testbench records,
after the tap stream has been compared sample by sample with the model. From
that stream, the reported takes and their settings it computes every window's
mean, peak and sequence number, every over count, the tx cycle of each trip
with its cause and its record, and the gate's zero samples from each trip to
the next opening. A trip ends the acquisition in which it falls with a mute,
and the acquisition that follows the opening is the restart. The testbench
compares the readings at every window end from a tx probe and at some windows
from SPI reads, and the trip record from SPI reads after a trip.

Crest factor reduction
----------------------

Release 1.4 adds peak-cancellation crest factor reduction (CFR) to the link
path of each antenna, so that the power amplifier can run with less backoff.
Each antenna's sum of OFDM carriers reaches a peak-to-average power ratio of
about 10 dB at a probability of 10^-4 without it. Pins, clocks, PLL settings,
the link format, the engines and the playout delay ``P`` do not change, and
with CFR disabled on both antennas every other rule of this specification
holds as before. The unit's arithmetic is given in Arithmetic (Detection,
Error, Generators and pulse, Sum and saturation), its parameters (``N``,
``L``, ``W``, ``TAIL``, the widths, ``lambda`` and ``D_cfr``) in Parameters,
and the host's pulse in Pulse design. The registers and the host
procedures are in the interface specification (Crest factor reduction
registers).

The unit of each antenna takes one complex sample ``x[n]`` (16-bit I and Q) in every tx cycle and gives
``y[n]`` a fixed ``D_cfr`` cycles later. A sample whose magnitude exceeds the
antenna's threshold ``T`` and is the largest within ``W`` samples either side
is a peak. Its excess ``e = x (1 - T / |x|)`` is removed by subtracting ``e``
times a band-limited pulse ``c`` centred on the peak, so the peak falls to
``T`` and the correction stays inside the carriers' bands. Each antenna has
``N`` pulse generators, and a peak that finds none free is dropped.

Position and delay
~~~~~~~~~~~~~~~~~~

Each antenna has its own CFR unit in tx, between the FHB and the delay trim
line. It takes one complex sample of 16-bit I and Q per tx cycle. The trim,
the mute register, the playback selection, the meter tap, the gate and capture
follow it unchanged:

- the meter and the protection measure what CFR leaves,
- the mute and a trip act on CFR's output, so the mute bound (30 tx cycles),
  the trip bound (16 tx cycles) and the playback start bound do not change,
- playback never passes through CFR.

CFR's output sample ``n`` leaves exactly ``D_cfr`` tx cycles after its input
sample ``n`` entered, with CFR enabled or disabled and whatever it cancels.
``D_cfr`` is the unit's pipeline depth as the RTL gives it (Parameters). The
latency is therefore the same through every enable, threshold, page and plan
change:

``D = 63 + D_cfr = 220`` and ``L0 = 2P + D = 319 + D_cfr = 476``

LATENCY reads this ``L0``, and the baseband's timing advance takes it. An
antenna's latency is ``L0 + TRIM`` or one more. Every rule that is stated in
FHB output or DAC sample numbers still holds with the same numbers: DAC sample
``m`` leaves in cycle ``c0 + m`` and carries FHB output ``m - TRIM``, FHB
outputs before output 0 of an acquisition count as zero, and TRIM changes at
DAC sample ``2Sw``. The controls of the trim line (its live bits and its trim
loads) move ``D_cfr`` cycles later with the samples.

The mute keeps its tx timing while the link content moves ``D_cfr`` cycles
later, so at a link loss release 1.4 mutes other content samples than release
1.3 would with a delay of ``D_cfr``, and the meter windows cover shifted
content. With CFR off the output is bit-exact to the release 1.4 model with
CFR off, which is the reference for every earlier scenario.

Settings and takes
~~~~~~~~~~~~~~~~~~

Each antenna has a CFR set of three fields. They travel in the armed set with
the slots, RAMP and TRIM, an ARM copies them, and a commit makes them the
committed set.

.. list-table::
   :header-rows: 1

   * - Field
     - Register
     - Reset
     - In tx
   * - enable
     - CFR_ENABLE, a bit per antenna
     - 0, off
     - 1 bit
   * - threshold ``T``, a magnitude in output LSBs, 1 to 32767
     - CFR_THRESHOLD_A, CFR_THRESHOLD_B
     - 32767
     - ``T^2`` (30 bits) and the rotation start ``A`` (Error),
       both formed in cfg
   * - pulse page
     - CFR_PAGE, a bit per antenna
     - 0
     - 1 bit

tx takes a committed CFR set at the switch index ``Sw`` of its commit, with
the rest of the commit. CFR judges its input samples from FHB output ``2Sw``
onwards with the new set and those before it with the old one. A peak is
judged with the enable and the threshold of its own sample, and a generator
plays the page of the set in force at its peak until its pulse ends, so a
pulse in flight at a take ends as it started. A take that clears the enable
stops new peaks only.

- At a restart the committed CFR set applies to every sample of the
  acquisition.
- A set with no slot on before or after it is taken by tx when it arrives
  (interface specification, Arming and commit), no earlier than 256 tx
  cycles after the last switch. CFR takes it at FHB output ``2Sw + 256`` of
  that switch or later, or at any sample when no slot has been on since the
  anchor. The last buffer entry of a removed carrier (``4Tc + 65``) reaches
  FHB outputs up to ``2Sw + 10``, so no sample at or after such a take can be
  a peak, and the output does not depend on the sample at which it falls.

Apart from that case, whose sample changes no output, the model knows the
exact sample of every take from ``Sw``, as it does for TRIM.

Pages
~~~~~

Each generator has its own DP16KD that holds two pages of the antenna's pulse
(address ``{page, k}``), read in tx and written from cfg through the host port
of the interface specification. One host write goes to the same word of every
generator of its antenna. tx keeps, per antenna and page, a level that is set
in every cycle in which the page is the page of the set in force in tx or a
generator of that antenna plays a pulse that started on it. The four levels
reach cfg through two-flop synchronizers.

cfg refuses a pulse write, and sets EVENTS.PULSE_REFUSED, while any of the
holds below names the page of the write.

.. list-table::
   :header-rows: 1

   * - Hold
     - Set
     - Cleared
   * - tx's level, through its synchronizer
     - when the page is in force in tx or a generator plays it
     - when neither holds, at most ``L`` samples after the take that leaves
       the page, counted at allocation (Generators and pulse), and 2 or 3
       cfg cycles later in cfg
   * - committed set
     - at the commit that names the page
     - at the commit that leaves it
   * - armed set
     - at the ARM that names the page
     - at the commit of that set
   * - switch hold of cfg
     - at the commit that leaves the page
     - when tx acknowledges the switch to the set of that commit, or when a
       restart stands for the switch (interface specification, Arming and
       commit)

tx reaches ``Sw`` at least ``P`` indices (2.08 us) after rx accepts the
commit, and the old page's pulses play on for up to ``L`` samples after it.
cfg's own hold keeps the old page from the commit until tx has acknowledged
the switch, and tx's level, seen on its synchronizer before the acknowledge
arrives, covers the page from its take until the last pulse on it ends. The
two holds therefore overlap, and no write can land in a page that a generator
may read.

A page becomes readable in tx only through a set that names it, and every
write is refused from the ARM of that set until the page's last pulse ends.
The words that tx reads from a page are therefore those that stood at the ARM
that named it, and the model takes each page's pulse at that ARM. The model
refuses a write while its committed or armed set names the page, and for 480
received words after the commit that leaves it. From 480 to 820 words after
that commit cfg's decision depends on the pulses in flight and the crossing,
so the model stops with an error on a write there, and from 820 words on it
takes the write.

Plan changes
~~~~~~~~~~~~

A carrier that stops fades from index ``4Tc - R`` and plays at zero gain from
``B_off``, both ahead of ``Sw``. A page change in its own commit would leave
its component in the page in force until ``Sw`` and in flight for ``L``
samples after it, so cancellation noise would go into a band that is already
empty. We therefore change pages only in commits that change no slot:

- Before a stop, a page-only commit drops the carrier's component while the
  carrier still runs at full power.
- After a start, a retune or an antenna move, a page-only commit adds the
  component once the carrier runs at its new place. A retune, an antenna
  move and a bandwidth change stop the carrier at its old place too, so its
  component is dropped before them as before a stop.

Every carrier named in either page then runs while pulses of that page are in
flight. The margins below hold for any host timing, because the second commit
of each pair can only be armed once ARM_PENDING of the first has cleared, which
needs tx's switch. Samples are numbered as FHB outputs of the acquisition, so a
commit at turn ``Tc`` takes effect at FHB output ``2Sw = 8Tc + 166``, and the
frame start of turn ``T`` comes ``8T`` rx cycles after that of the anchor. The
figures take ``L = 256`` and ``R = 64``, the largest values.

.. list-table::
   :header-rows: 1

   * - Step
     - FHB output
   * - Page-only commit at turn ``Tc1``, its take at ``2Sw1``
     - ``8Tc1 + 166``
   * - Last sample of an old-page pulse, from a peak one sample before the
       take, ``L/2 - 1`` after the peak
     - ``8Tc1 + 292``
   * - Frame start of the next commit, turn ``Tc2``. tx reads ``Sw1`` 423
       cycles after the frame start of ``Tc1``, cfg sees the switch at
       least one cfg cycle later, and the ARM walk takes 10 cfg cycles
       more, 477 tx cycles in all
     - ``8Tc2`` at least ``8Tc1 + 477``
   * - Stop at ``Tc2``, first faded output ``2(4Tc2 - R + 1)``
     - at least ``8Tc1 + 351``, 59 after the last old-page pulse sample
   * - Start at ``Tc2``, first output made only of full-gain indices,
       ``2(Sw2 + R + 23)`` through the 47-tap FHB
     - ``8Tc2 + 340``
   * - Page-only commit at ``Tc3``, first sample of a new-page pulse,
       ``L/2`` ahead of the take at ``2Sw3``
     - ``8Tc3 + 38``, at least ``8Tc2 + 515``, 175 after full gain

A retune or an antenna move has no ramp, and the carrier runs at its new
place from FHB output ``2Sw2``, which leaves the page-only commit after it a
larger margin still. The interface specification gives the host sequence and
its time (Crest factor reduction registers, Plan changes with CFR).

Anchor and restart
~~~~~~~~~~~~~~~~~~

The mute acts after CFR. A trip also mutes after CFR, so CFR's input can carry
live content right up to an anchor, and the FHB, which has no clear, carries
content read before the mute for a while after it. At an anchor, numbered as
the CFR input sample ``a`` that enters in the anchor's tx cycle (the cycle
after which the frame time starts from zero):

- every generator is freed, and the rest of its pulse is not played,
- from the anchor's cycle on, no peak at a sample below ``a + TAIL`` takes a
  generator, and such a peak is counted neither as cancelled nor as dropped.
  A peak offered to the generators before the anchor's cycle has already
  taken a generator or been dropped, and is counted so,
- the output that leaves in the ``D_cfr + TAIL`` tx cycles from the anchor's
  cycle is zero, which covers input samples ``a - D_cfr`` to ``a + TAIL - 1``,
- samples before ``a`` count as ``p = 0`` in the window of a later sample.

No link sample is lost, because the link path is zero for about
``2(P + 83)`` tx cycles after an anchor. Reads stop at the mute, and after
the anchor the buffer is read from index 0, ``2P`` cycles later, with every
slot off until the restart switches it on at index 83 (Mute and recovery).
FHB output ``m`` of the acquisition enters CFR at least ``2P + m`` cycles
after the anchor, so:

.. list-table::
   :header-rows: 1

   * - CFR input sample
     - Content
   * - below ``a + TAIL``
     - the old stream and the FHB's old content. No peak is allocated from
       the anchor on, and the output is held at zero.
   * - ``a + TAIL`` to FHB output 165
     - the rest of the FHB's old content, then zero. FHB output 0 enters at
       ``a + 256`` or later, and a restarted slot reaches the FHB output
       first at output 166, at ``a + 422`` or later.
   * - from FHB output 166
     - the restarted slots, ramped up from index 83. The earliest pulse
       sample of a peak here lies ``L/2`` before it, at ``a + 294`` or later
       for ``L = 256``.

The FHB has no clear. Index ``b`` enters CFR as FHB outputs ``2b`` and
``2b + 1`` about 49 cycles after its read in the RTL's read pipeline, and the
47-tap FHB keeps it until output ``2b + 46``, so content read in the last
cycle before a mute reaches CFR's input up to about 95 cycles after the mute.
An anchor follows the mute by the rx side's realignment, at least 64 good
words before the hunt, which this specification does not bound further, so
the old content can reach ``a + 31`` and lie beyond ``a + TAIL``. Nothing
from before a mute or a trip reaches the DAC all the same:

- samples that left CFR before the anchor were muted,
- no pulse outlives the anchor,
- a peak in old content after ``a + TAIL`` lies at ``a + 95`` at the latest,
  so its pulse ends by ``a + 95 + L/2 - 1``, ``a + 222`` at ``L = 256``,
  before FHB output 0 at ``a + 256``,
- the trim line takes nothing before FHB output 0 as live, its live bits
  moving ``D_cfr`` later with the samples (Position and delay).

``TAIL`` is therefore bounded as follows:

- at least ``W``, so that the window of the first peak allowed lies after
  ``a``,
- at most ``2(P + 83) - L/2``, 294 at ``L = 256``, so that no pulse of a
  restarted peak reaches a held sample,
- 96 or more keeps CFR's own output free of old content whatever the time
  from the mute to the anchor. A smaller value (Parameters) leaves old
  content to the trim line's live bits.

A tx reset acts on CFR as an anchor at its release. The real anchor of the
restart comes later and applies the rule again.

Counts
~~~~~~

Per antenna tx counts the peaks that take a generator (CFR_PEAKS) and the
peaks that find none free and are dropped (CFR_DROPS), in 32 bits that wrap.
A peak is counted in the cycle after its offer (Generators and pulse). The
counts restart from zero at a tx reset and are not otherwise cleared, so the
host works with differences.

A count can step every ``W + 1`` tx cycles, faster than the 40 ns cfg period
when ``W`` is 3 or less, so a Gray code could change twice between two cfg
samples. The counts therefore cross by snapshot. In the tx cycle in which tx
raises the power meter's snapshot request (``t + 20`` for a window whose last
tap sample is in cycle ``t``), it also loads both antennas' counts and the
window's sequence number into the CFR count snapshot, which crosses to cfg
over a four-phase handshake of its own. The snapshot holds every peak
counted up to cycle ``t + 19``, so offered up to cycle ``t + 18``. A window that a take cuts short
has no snapshot, as it has no reading. cfg copies the latest snapshot into
CFR_SEQUENCE and the four counts under the spi_cs_n rule of the power
readings, so a burst read from CFR_SEQUENCE returns five words of one
snapshot. The handshake is built as the power snapshot's and must end, as
that one does, within 0.5 us, well inside the shortest window of 2.08 us. The model gives the counts at every window end from the
allocation cycles, and the testbench compares the snapshot at every window
end from a tx probe and at some windows from SPI reads.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - CFR
   * - rx alone, eng alone
     - CFR runs on. The link path mutes after it, and the restart's anchor
       applies the anchor rule. Settings, pages, counts and the pulse RAMs are
       kept, and the page levels follow the generators.
   * - tx alone, PLL unlock, reference loss
     - Every generator is freed, the delay line and the output are zero, the
       counts and the snapshot restart, and the page levels are low while the
       reset is held. On release tx loads the committed CFR set with the rest
       of the committed configuration, its page's level rises, and the release
       acts as an anchor. An armed set is offered again and is taken at the
       ``Sw`` of its commit. cfg's committed, armed and switch holds are
       kept, so a write to the page in force stays refused through the reset.
       The pulse RAMs keep their contents. A tx reset within 0.16 us of a
       window's snapshot requests drops the power snapshot and the CFR
       snapshot or lets each arrive whole, each on its own, so CFR_SEQUENCE
       can then name the window before the one that POWER_SEQUENCE names.
   * - board
     - Every CFR register returns to its reset value (CFR disabled, page 0
       committed, thresholds 32767, counts and snapshot zero), cfg's holds
       clear, and tx is reset as above. The pulse RAMs keep their contents,
       which are undefined at power-up, so the host writes a page before a
       set with CFR enabled names it.
   * - cfg alone
     - cannot occur, as for every unit

No port takes a transfer while the logic behind it is in reset. The pulse
write port is a cfg port, so it takes writes while tx is held in reset, and
the holds decide them as at any time. The count snapshot's source is reset
with tx, and its destination with cfg.

Arithmetic
~~~~~~~~~~

Every value below is an exact integer. Right shifts are arithmetic (floor),
and a rounding adds half an LSB before the shift. The settings ``enable``,
``T``, ``T^2``, ``A`` and the page are those of the set in force at the sample
named.

Detection
^^^^^^^^^

``p[n] = i^2 + q^2`` is 32 bits unsigned, exact, from two MULT18X18D per
antenna. Its largest value is ``2^31`` at ``i = q = -32768``.

``x[n]`` is a peak when all of these hold:

- ``enable`` is set and ``p[n] > T^2`` (so ``|x| = T`` is not a peak),
- ``p[n] > p[m]`` for every ``m`` from ``n - W`` to ``n - 1``,
- ``p[n] >= p[m]`` for every ``m`` from ``n + 1`` to ``n + W``.

Of two equal maxima within ``W`` samples the earlier is the peak. A sample that
entered before the latest anchor counts as ``p = 0`` in the comparison. A peak
can occur at most every ``W + 1`` samples.

Error
^^^^^

The error is formed without a multiplier, by a vectoring CORDIC on ``x`` and a
rotation of the constant ``A`` back by the same steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
   * - Fold
     - ``f = (i < 0)``. If ``f``, ``(i', q') = (-i, -q)``, else ``(i, q)``
   * - Start
     - ``X0 = i' << G``, ``Y0 = q' << G``, ``U0 = A``, ``V0 = 0``
   * - Stage k, 0 to NC - 1
     - ``d = +1`` if ``Yk >= 0``, else ``-1``.
       ``X(k+1) = Xk + d (Yk >> k)``, ``Y(k+1) = Yk - d (Xk >> k)``,
       ``U(k+1) = Uk - d (Vk >> k)``, ``V(k+1) = Vk + d (Uk >> k)``
   * - Unfold
     - if ``f``, ``(U, V) = (-U_NC, -V_NC)``, else ``(U_NC, V_NC)``
   * - Error
     - ``e_i = ((i << G) - U + 2^(G-EF-1)) >> (G - EF)``,
       ``e_q = ((q << G) - V + 2^(G-EF-1)) >> (G - EF)``

cfg forms the two threshold words from ``T`` when the set is armed:

.. list-table::
   :header-rows: 1

   * - Word
     - Width
     - Rule
   * - ``T``
     - 15
     - 1 to 32767, a magnitude in output LSBs
   * - ``T^2``
     - 30
     - ``T * T``
   * - ``A``
     - 18 unsigned
     - ``(T * KINV + 2^(15-G)) >> (16 - G)`` with ``KINV = round(2^16 / K) = 39797``
       and ``K = prod(sqrt(1 + 2^-2k))`` over the NC stages

``(U, V)`` is then ``T e^(j angle(x)) 2^G`` to within the CORDIC's residual
angle, and ``e`` points along ``x`` with magnitude ``|x| - T``. Against the
exact ``x (1 - T / |x|)`` the error of ``e`` is at most ``T 2^(1-NC) + 2`` LSB
(``tests/model/test_cfr.py``, over corner and random inputs at ``T`` = 1, 17768
and 32767). ``X``, ``Y``, ``U``, ``V`` and ``e`` before the rounding
fit ``WC = 18 + G`` bits, and ``e_i`` and ``e_q`` fit ``EW = 17 + EF`` bits.

Generators and pulse
^^^^^^^^^^^^^^^^^^^^

Each antenna has ``N`` generators numbered from 0. A peak at ``n0`` is offered
``lambda`` cycles after ``x[n0]`` entered and takes the lowest-numbered free
generator. A generator whose last peak was ``n1`` is free for ``n0`` when
``n0 - n1 >= L``, because it plays exactly ``L`` samples. A peak that finds no
generator free is dropped. Both outcomes are counted per antenna (peaks
cancelled and peaks dropped). The anchor's effect on allocation is given with
the anchor rule.

An allocated generator latches ``(e_i, e_q)`` and the page in force at ``n0``,
and for ``k = n - n0 + L/2`` from 0 to ``L - 1`` gives

``prod[n] = e * c[k]``, that is ``(e_i c_i - e_q c_q, e_i c_q + e_q c_i)``,

exactly. ``c[k]`` is word ``k`` of the page in its own DP16KD. The three
products of the form used,

``k1 = c_i (e_i + e_q)``, ``k2 = e_i (c_q - c_i)``, ``k3 = e_q (c_i + c_q)``,
real part ``k1 - k3``, imaginary part ``k1 + k2``,

give the same integers as four. ``e_i + e_q`` has 18 bits and the two sums of
the pulse 17 bits, so each product takes one MULT18X18D.

.. list-table:: Pulse word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:16
     - ``c_i[k]``
     - two's complement, 14 fraction bits (1.0 is 16384)
   * - 15:0
     - ``c_q[k]``
     - two's complement, 14 fraction bits

A page holds ``L`` words at ``k = 0`` to ``L - 1``. The host's pulse has
``c[L/2] = (16384, 0)``, so a lone peak is cut to ``T`` exactly up to the error
of ``e``. The model does not require it.

Sum and saturation
^^^^^^^^^^^^^^^^^^

The products of every playing generator are added exactly and rounded once:

``s[n] = (sum of prod[n] + 2^(13+EF)) >> (14 + EF)`` per part,

``y[n] = sat16(x[n] - s[n])`` per part.

With no generator playing ``s[n] = 0`` and ``y[n] = x[n]``. Each part of a
product is below ``2^32`` in magnitude, so the sum of five fits 36 bits. ``y[n]`` is
formed the same way with CFR enabled or not, so ``D_cfr`` does not change. A
set that clears ``enable`` stops new peaks only, and pulses in flight finish
on their own page.

Parameters
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Derivation
   * - ``N``, generators
     - 5
     - Three multipliers per product, so ``5 * 3 + 2 = 17`` MULT18X18D per
       antenna within 18. Four generators with four multipliers dropped up to
       three times as many peaks (``runs/cfr_choice.rst``).
   * - ``L``, pulse length
     - 256
     - Two pages of 256 words in one DP16KD (512 x 36). The longest pulse gave
       the lowest EVM at the same PAPR.
   * - ``W``, peak window
     - 3
     - ``W`` from 2 to 4 gave the same PAPR within 0.05 dB. A wider window
       misses separate peaks of wide plans.
   * - ``NC``, CORDIC stages
     - 12
     - Error of ``e`` at most ``T 2^-11 + 2`` LSB.
   * - ``G``, guard bits
     - 3
     - ``WC = 21``
   * - ``EF``, error fraction bits
     - 0
     - ``EW = 17``, so ``e_i + e_q`` fits one 18-bit operand
   * - ``TAIL``
     - 24
     - the FHB's tail (anchor rule)
   * - ``lambda``, ``D_cfr``
     - 16, 157
     - the RTL's pipeline (``rtl/tx_cfr_timing.vh``): the CORDIC's ``NC + 4``
       for ``lambda``, then ``L/2``, 10 cycles of pulse read and product and 3
       levels of the generator sum, so ``D_cfr >= lambda + L/2`` and
       ``lambda > W``

The figures behind each value are those of ``runs/cfr_choice.rst``, from
``make measure-cfr`` and its variants at 3ef2e87 and dbed878.

The model (``model/cfr.py``) takes the peak offer latency ``lambda`` and
``D_cfr`` as parameters, because they decide which peaks near an anchor are
allocated and where the anchor's hold lies. Its output is indexed like its
input.

Pulse design
~~~~~~~~~~~~

The host computes each antenna's pulse from that antenna's carrier plan
(centre frequency, bandwidth and power of each carrier) and writes it to a
page that no generator plays. ``model/cfr_pulse.py`` holds the procedure. It
uses IEEE double precision and no random numbers, so a plan always gives the
same words.

For each carrier ``j`` we form a complex band-pass component of ``L`` taps
centred on the carrier, with ``m = k - L/2``:

``h_j[k] = w[k] e^(j 2 pi f_j m / Fs) * integral from -b_low to b_high of e^(j 2 pi f m / Fs) df / Fs``

where ``Fs = 122.88 MHz``, ``f_j`` is the carrier's NCO frequency and ``w`` is
a Kaiser window of ``L + 1`` points (the first ``L`` used) for the attenuation
below. Each edge ``b`` starts at the carrier's occupied edge. On a side whose
adjacent channel at channel spacing holds no carrier of the antenna, the edge
is pulled in so that the window's transition ends where that channel's
occupied band starts:

``b = min(occupied edge, channel spacing - occupied edge - dF / 2)``

with ``dF = (A - 7.95) / 14.36 * Fs / L``, Kaiser's estimate of the transition
width. A side next to another carrier keeps the occupied edge, because that
carrier's own component covers the region.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Window
     - Kaiser, ``A = 50`` dB, ``beta = 4.53``, ``dF = 1.406`` MHz at ``L = 256``
   * - 5 MHz carrier
     - occupied edge 2.25 MHz, pulled in to 2.047 MHz beside an empty channel
   * - 10 MHz carrier
     - occupied edge 4.5 MHz, not pulled in (5.5 - 0.703 MHz is beyond it)
   * - 20 MHz carrier
     - occupied edge 9 MHz, not pulled in
   * - Weight
     - ``sqrt(P_j / E_j)``, with ``P_j`` the carrier's power and
       ``E_j = sum |h_j[k]|^2``
   * - Scaling
     - the weighted sum divided by its (real) value at ``k = L/2``
   * - Words
     - each part rounded to 14 fraction bits, ``c[L/2]`` set to (16384, 0)

The noise that a generator adds to carrier ``j`` is ``|e|^2`` times the
energy of component ``j`` in that band, so the weights give every carrier the
same share of cancellation noise per unit of its power, and hence the same
EVM. Where the plan uses ``share_gains`` (equal power spectral density) every
weight is equal.

The host sets ``T`` from the antenna's rms magnitude at the CFR input, in
output LSBs (the plan's level, or the square root of the meter's mean with CFR
off):

``T = round(rms * 10^(7.7 / 20))``, limited to 1 to 32767.

At 13 dB below full scale (rms 7,336) this gives ``T = 17,801``. With this
rule and the pulse above, ``make measure-cfr`` at 3ef2e87 measured a PAPR at
``10^-4`` of at most 7.77 dB (9.75 dB with CFR off), an EVM of at most 3.65%,
CFR's contribution in the first empty adjacent channel at most -85.39 dBc and
at most 0.51% of peaks dropped, over every plan of the measurement.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
     - Drives
   * - tx edge
     - 245.76 MHz, 0 and 90 degrees
     - PLL CLKOP and CLKOS, ECLKSYNCB in banks 2 and 3
     - ODDRX2F of DAC data (0) and DAC clock (90)
   * - tx
     - 122.88 MHz
     - CLKDIVF /2 of the 0 degree tx edge clock
     - output path, ODDRX2F SCLK, alignment buffer read
   * - eng
     - 92.16 MHz
     - PLL CLKOS2
     - scheduler and both engine groups
   * - rx edge
     - 245.76 MHz
     - link clock on a PCLK pair of bank 6, ECLKSYNCB
     - IDDRX2F of the link
   * - rx
     - 122.88 MHz
     - CLKDIVF /2 of the rx edge clock
     - deframer, slot FIFO writes
   * - cfg
     - 25 MHz
     - local oscillator
     - SPI, registers, clock monitors, reset sequencer, RAM host ports

The PLL runs its VCO at 737.28 MHz from the 122.88 MHz reference: CLKI_DIV 1,
feedback on CLKOP with CLKFB_DIV 2, CLKOP_DIV 3, CLKOS_DIV 3 with 90 degrees,
CLKOS2_DIV 8. rx and tx are locked in frequency but their phase is unknown and
wanders, and eng is locked to tx. Every crossing is treated as asynchronous.

``scripts/check_clocks.py``, run by ``make pins``, derives every clock from the
FREQUENCY lines of the LPF and the PLL and CLKDIVF settings of the clock
generator, as nextpnr-ecp5 does, and holds each to the frequency and phase of
this table and the VCO to the figure above.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - Method
   * - rx to eng, slot samples
     - dual-clock FIFO per slot, Gray-coded pointers
   * - eng to tx, filtered samples
     - alignment buffer, dual-clock EBR addressed by index, with tags
   * - rx to tx, marker
     - four-phase handshake, first tx flop on the falling edge
   * - rx to tx, link alive
     - toggle heartbeat, two-flop synchronizer
   * - rx to tx, framing state
     - level, two-flop synchronizer
   * - tx to rx, resync request
     - four-phase handshake
   * - cfg to rx, eng, tx, armed set
     - registers held stable under a four-phase handshake
   * - rx to cfg, commit accepted
     - four-phase handshake, not cleared by the rx reset
   * - cfg to rx, committed set being handed out
     - level, two-flop synchronizer, not cleared by the rx reset
   * - cfg to rx, eng left reset
     - toggle held in the rx copy of the armed set, not cleared by the rx
       reset
   * - tx to cfg, output switched to the armed set
     - four-phase handshake
   * - rx, eng, tx to cfg, status and counters
     - snapshot under a four-phase handshake, levels through two flops
   * - cfg and tx, playback and capture RAM
     - dual-clock EBR, host port on cfg
   * - cfg to tx, CFR pulse RAMs
     - dual-clock EBR, host write port on cfg, writes refused in pages that
       tx may read (Crest factor reduction, Pages)
   * - tx to cfg, CFR page levels
     - level, two-flop synchronizer
   * - every clock to cfg
     - divided toggle into the frequency monitors

Every four-phase handshake resets to the same idle state at both ends, and a
request is ignored while the sender is in reset.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously. No port accepts a transfer while the logic behind it is in
reset.

A reset passes a synchronizer and then a copy flop for each unit, so every
unit of a domain leaves reset on the same edge. cfg leaves reset on the third
cfg edge after board_reset_n rises. rx, eng and tx, and the board reset in
each of them, leave reset on the fourth edge of their clock after the request
ends, one edge later than the three-flop synchronizer alone. Three copies
reach their flops on global networks through DCCA cells, because each drives
more than a thousand flops through one reset port: the eng copy of both engine
groups, the tx copy of the output path and the tx board-reset copy of the tx
slot-set transfer. Every other copy is a fabric net. ``doc/crossings.rst``
(Reset distribution) lists the copies and their loads.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Cause
     - Effect
   * - cfg
     - board_reset_n
     - cannot occur alone. board_reset_n resets every domain, and all
       registers return to their defaults with every slot off.
   * - rx
     - link clock lost, SOFT_RESET.RX
     - framing lost, so both antennas mute. Each slot FIFO is flushed as a
       unit by a synchronized flush on the eng side, which discards up to the
       restart entry. The write side accepts nothing until the flush is done.
       On release rx realigns, reacquires and restarts every domain.
   * - eng
     - PLL unlock, SOFT_RESET.ENG
     - slot contexts cleared and FIFOs flushed. eng drops every FIFO entry
       until a restart entry. When eng leaves reset, cfg toggles a bit that
       it sends to rx with the armed set, and rx takes the change as a resync
       request. Framing is lost, both antennas mute and the restart follows,
       whether or not a slot is on.
   * - tx
     - PLL unlock, SOFT_RESET.TX
     - outputs zero while its clocks run. A PLL unlock stops the edge
       clocks, so the DAC pins are undefined until the tx sequence starts
       them again (interface specification, Resets and start-up). On
       release tx loads the committed configuration,
       acknowledges any marker request that is already high without anchoring,
       and requests a resync. It anchors only on a later rising request.

The rx sequence stops the rx edge clock for 16 cfg cycles, so the link-clock
monitor misses at most six edges of the divided rx clock in the window where
the stop falls. The monitor accepts 480 fewer than the nominal 7680
(interface specification, Clock monitors), so a SOFT_RESET.RX never clears
LINK_CLOCK and is followed by exactly one restart.

A longer stop of the link clock clears LINK_CLOCK only if it takes enough
edges out of one window. The divider counts rx cycles, so a stop of length
``S`` delays every later edge of the divided clock (period ``T_e = 16 / 122.88
MHz = 130.21 ns``) by ``S``. The edges that one window of ``W`` cfg cycles
counts lie in an interval of ``W + 1`` cfg cycles, because the synchronizer
can take an edge on either of two cfg edges. With a part ``S_i`` of the stop in
that interval, the window counts at most ``ceil((40 ns * (W + 1) - S_i) /
T_e)`` edges, which is below the minimum ``M`` (15/16 of nominal) when ``S_i
>= 40 ns * (W + 1) - (M - 1) * T_e``. A stop shorter than a window falls into
at most two windows and leaves at least half of itself in one of them, so it
clears LINK_CLOCK at every alignment when

``S >= 2 * (40 ns * (W + 1) - (M - 1) * T_e)``

.. list-table::
   :header-rows: 1

   * - Window ``W`` (cfg cycles)
     - ``M``
     - Shortest stop seen at every alignment
   * - 25,000 (1 ms)
     - 7,200
     - 125.3 us
   * - 500
     - 144
     - 2.84 us
   * - 250
     - 72
     - 1.59 us

Link wander adds at most twice its peak-to-peak value to the bound. The
testbench runs cfg at 40.002 ns and the link at 8.136 ns a word (``T_e`` of
130.176 ns) with 2 ns of wander peak to peak, which gives a bound of 1.600 us
at 250 cfg cycles and 2.856 us at 500. The testbench gives the model each
stop of the link clock and the word at which the monitor holds rx in reset, if
it does. Every stop of the scenarios below lasts at least the bound of its
scenario's window:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Window
     - Stops
     - Margin
     - What the monitor saw is read from
   * - clock_monitors
     - 250
     - one of 50 us
     - 48.40 us
     - STATUS.LINK_CLOCK and EVENTS.LINK_CLOCK_LOST during the stop
   * - link_faults
     - 250
     - one of 2.5 us
     - 0.90 us
     - EVENTS.LINK_CLOCK_LOST after the stop
   * - phase_sweep
     - 250
     - twelve of 2.5 us
     - 0.90 us
     - EVENTS.LINK_CLOCK_LOST after each stop
   * - ramp_arm, trim, trim_link_faults
     - 250
     - one of 2 us each
     - 0.40 us
     - not read
   * - ramp_restart
     - 500
     - two of 3.5 us
     - 0.64 us
     - EVENTS.LINK_CLOCK_LOST after each stop
   * - reset_access
     - 250
     - 29 of 22.0 us
     - 20.40 us
     - the testbench waits for the monitor to hold rx
   * - trim_playback_committed
     - 250
     - one of 220 us
     - 218.40 us
     - STATUS.LINK_CLOCK during the stop

ramp_restart runs at 500 cycles because it takes SOFT_RESET.RX, whose
16-cycle stop of the rx edge clock a window of 250 cycles may count as a loss.
A stop of 0.5 us is seen at no alignment of a window of 250 cycles, because
every window then still counts at least ``floor((40 ns * (W - 1) - S) / T_e)``
= 72 edges, which is ``M``. The same holds for every stop up to
``40 ns * (W - 1) - M * T_e`` = 0.585 us, or 0.584 us with the testbench's
periods and wander. link_short_stops runs stops of 12 to 64 cycles (0.10 to
0.52 us), which no window of 250 cycles sees, and reads LINK_CLOCK_LOST clear
after each.
``tests/cases/top/negative/link_stop_unseen`` reads LINK_CLOCK_LOST clear
after such a stop, and ``make -C tests/top link-stop-negative`` requires that
read to fail.

Loss of the reference is seen by the cfg clock monitors. They raise ref_alarm
and STATUS.REF_ALARM, hold eng and tx in reset until the PLL relocks, and the
restart follows as above.

Before a clock has run
~~~~~~~~~~~~~~~~~~~~~~

Configuration loads every flop with its set or reset value (REGSET of its
TRELLIS_FF): the value that its reset gives it, or for a flop without a reset
0, and 1 only where it is declared with an initial value of 1. cfg therefore
reads defined values from a domain whose clock has never run. Such a domain
stays in reset, and the host sees its reset state:

- LINK_CLOCK reads 1 until the first monitor window after the board reset
  ends. With no link clock it then reads 0, LINK_CLOCK_LOST is set and rx is
  held in reset.
- WORD_ALIGNED and FRAMING read 0, and so do PARITY_ERRORS, POSITION_ERRORS,
  FRAMING_LOSSES, COMMITS and RATE_ERRORS.
- CLOCK_RX, CLOCK_TX, CLOCK_ENG and CLOCK_REF read 0 until the first window
  ends, and from then on the last count, which is 0 for a clock that has not
  run.
- PLL_LOCK reads 0 and REF_ALARM 1 until the PLL locks with the reference
  present. MUTE reads 1 until tx anchors on a marker.
- ARM_PENDING, ARM_READY, CAPTURE_A_BUSY and CAPTURE_B_BUSY read 0.
- OVERPOWER reads 0, and GATE_CLOSED reads 1 until tx opens its gate.

In simulation a flop takes that value only from an edge of its reset or at
an edge of its clock while its reset is held. The flops below would stay
unknown in a four-state simulation, so each carries its configuration value
as a declaration initial value:

- the five synchronizers of board_reset_n (cfg, rx, eng, tx and reference),
  whose input has no edge at time zero and whose clock may first run long
  after the pin is released. Each starts set, and every flop behind it is
  reset at the first edges of its clock,
- the four monitor dividers, the rx event counters, the rx commit request and
  the receiving-end acknowledge of the word handshakes between cfg and the
  other domains, which cfg reads or waits on before their clock has run,
- the over-power request and its cause, and tx's gate copies, which start
  closed.

yosys maps a flop that has a reset as it stands only where its initial value
equals the reset value (yosys command reference, synth_lattice, map_ffs), and
drops the value once the flop is mapped, so these initial values change no
flop's configuration value.
The synchronizers of the rx, eng and tx domain resets have none, because the
first request from the sequencer reaches every flop of their domain as an
edge, which an initial value would remove.

Resource budget
---------------

The unit figures of the requirements are estimates, so the design is neither
padded nor cut to match them. The measured figures stand beside them in the
README.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs
     - EBR
     - Multipliers
   * - Link receiver, deframer, slot FIFOs
     - 1
     - 3,000
     - 8
     - 0
   * - Scheduler and context manager
     - 1
     - 4,000
     - 4
     - 0
   * - Channel-filter engine
     - 2
     - 16,000
     - 34
     - 72
   * - Half-band engine and alignment buffer
     - 2
     - 10,000
     - 28
     - 0
   * - NCO and CORDIC rotator
     - 8
     - 8,800
     - 0
     - 0
   * - Combiner, final half-band, gain
     - 2
     - 5,000
     - 0
     - 32
   * - DAC output, playback and capture
     - 2
     - 4,000
     - 64
     - 0
   * - Register bus, clock monitors, resets
     - 1
     - 2,500
     - 0
     - 0
   * - Power meter and over-power protection
     - 2
     - 500
     - 0
     - 2
   * - Crest factor reduction
     - 2
     - 2,500
     - ``N + 1``
     - up to 18
   * - Total
     -
     - 59,300 (71%)
     - ``140 + 2N``
     - 144 (92%)

The requirements' table gives 49,300 LUTs, 110 RAMs and 104 multipliers. The CF
multipliers grow from 48 to 72 because 24 per group would need every engine
cycle at eight 10 MHz slots.

The power meter and protection take two MULT18X18D per antenna. The
budget's multiplier total is a plan, and the image measures fewer: release 1.2
has 98 MULT18X18D after synthesis (``make release`` at 820125f), so release 1.3 must
have 102 of the 156 in the device. The estimate of about 1,000 LUTs and 1,500
flip-flops in tx is for the two 52-bit meter sums, the two 44-bit protection
sums, the peaks, the compares and the snapshot, and about 200 flip-flops in
cfg for the settings, the readings and the trip. The output path and the
control unit are measured out of context before and after.

The trip record adds 64 flip-flops in cfg and, in tx, the held low halves of
the protection sums, the two window means and the record. ``synth_ecp5
-nowidelut -top tx_power`` on the unit alone gives 943 LUT4, 231 CCU2C, 1,449
flip-flops and 4 MULT18X18D at bf844e7, against 549 LUT4, 231 CCU2C and 1,281
flip-flops at 533469a. Most of the 394 LUT4 select 32 of the sum's 40 bits by
``q`` for each antenna. The unit then exceeds the estimate of about 1,000 LUTs
(1,405 LUT4 with two per CCU2C).

CFR takes, per antenna, ``N`` DP16KD for the generators' pulse pages and one
for its delay line, two MULT18X18D for ``|x|^2`` and the generators'
multipliers: ``N = 4`` with four per complex product or ``N = 5`` with three,
16 or 15, so at most 18 per antenna. The logic is about 2,500 LUTs per
antenna (the compare, the window, the error's CORDIC, the allocation, the
sum and the saturating subtraction). The budget's totals are plan figures
and overstate the image, as they did for the meter. From the measured image
of release 1.3 (44,852 logic cells, 102 MULT18X18D and 144 DP16KD, ``make
release`` at 5d4585f) release 1.4 must have:

.. list-table::
   :header-rows: 1

   * - Resource
     - Release 1.3, measured
     - CFR, both antennas
     - Release 1.4, of the device
   * - Logic cells
     - 44,852
     - about 5,000
     - about 50,000 of 83,640 (60%)
   * - MULT18X18D
     - 102
     - at most 36
     - at most 138 of 156 (88%)
   * - DP16KD
     - 144
     - ``2(N + 1)``, 12 at ``N = 5``
     - about 156 of 208 (75%)

The free multiplier sites are 18 in each half of R10 and R34 beside the
engine groups, 16 in R58 left of column 40 and 2 at its right, so CFR's
generators are placed by row capacity (floorplan). The output path and the
control unit are measured out of context before and after.

Lane training adds to the link receiver and the register bus. These figures
are estimates, and the measured ones, out of context before and after, go in
the README beside the others.

- Link receiver: about 60 LUTs and 60 flip-flops per lane for the window, the
  checker history, the error flags and the 5-bit counts with their Gray
  copies, about 540 of each for the nine lanes. The room below the unit's
  estimate is 805 LUTs (2,195 logic cells measured by ``make ooc-link`` at
  5e43e52).
- Register bus: about 300 flip-flops of registers (seventeen 16-bit copies,
  the 24 slip bits, TRAINING and VOID), and 15 more per count for its
  two-flop Gray synchronizer and its previous sample, about 550 flip-flops in
  all.

Model
-----

The bit-exact model is the Python package ``model/`` (NumPy integer arithmetic).
It takes the link words as the receiver gets them and the host's register
writes, and gives the DAC samples of both antennas for every framing
acquisition. The top-level testbench drives the same words and writes and
compares every DAC sample with it.

.. code-block:: python

   from model import duc, link

   stream = link.encode(i, q, valid, frame_length=256, commits=[1, 8])
   up = duc.Upconverter(latency=l0)           # coefficients from model/coefficients.json
   up.write(0, duc.FRAME_LENGTH, 256)
   up.set_slot(0, slot=2, bandwidth=10, antenna=1, frequency=word)
   up.arm(1)
   run = up.run(stream)
   for acquisition in run.acquisitions:
       acquisition.dac_i, acquisition.dac_q, acquisition.state

.. list-table:: Calls
   :header-rows: 1

   * - Call
     - Use
   * - ``link.place_carriers(turns, carriers)``
     - per-turn slot samples and V flags from carrier sample arrays (5 MHz on
       even turns, 20 MHz on slots 2j and 2j+1)
   * - ``link.encode(i, q, valid, frame_length, commits, lead)``
     - a ``LinkStream`` of 36-bit words with S, C, V and P, frame ``k`` at word
       ``lead + k * frame_length``, C set on the frames listed in ``commits``
   * - ``link.drop_words``, ``slip_bit``, ``flip_bits``, ``stop_clock``
     - impairments on a stream: whole words lost, a one-bit slip of one lane or
       of the forwarded clock (every lane), bit errors, a clock stop with or
       without an rx reset, and for a stop of 10 to 19 cycles whether it
       times out the heartbeat (``heartbeat``)
   * - ``link.deframe(stream, frame_length)``
     - one ``Framing`` per acquisition: anchor word, bit offset, the word at
       which framing is lost and why, acquired frame starts and their C flags
   * - ``Upconverter.write(word, address, value)``
     - a register write in effect from received word ``word``. CONTROL, ARM,
       FRAME_LENGTH and the slot shadow registers are modelled.
   * - ``Upconverter.arm(word, ready)``
     - ARM at ``word``, held by rx from word ``ready`` (default ``word``)
   * - ``Upconverter.run(stream, framings=None)``
     - a ``Run`` with ``acquisitions``, ``events`` (armed, refused, commits) and
       ``counters``. ``framings``, found on the same stream, replace those of
       ``link.deframe``, as when the testbench anchors later than the model.
   * - ``scripts/model_run.py CASE --out DIR``
     - runs a case of ``tests/cases/model/`` and writes words, writes and
       expected samples (npz, hex) and a JSON summary

Word numbers count the received words, so a dropped word or a clock stop moves
every later word down. ``stream.time(word)`` gives the arrival in rx cycles
with the clock stops counted.

.. list-table:: Acquisition
   :header-rows: 1

   * - Field
     - Contents
   * - ``anchor``, ``anchor_time``
     - received word of the anchor and its arrival in rx cycles
   * - ``end``, ``cause``
     - word at which framing is lost (None at the end of the stream) and the rule
   * - ``restart_config``, ``commits``
     - the committed configuration loaded at the anchor, and each commit with
       its word, ``Tc`` and ``Sw``
   * - ``dac_i``, ``dac_q``
     - int16, shape (2, M), antenna A then B, DAC sample ``m`` from the anchor
   * - ``state``
     - per sample: LIVE (the RTL must give this value), MUTED (must be zero) or
       EITHER (zero or this value)
   * - ``mute_window``
     - first EITHER and first MUTED sample

The samples run to the mute, or to the last turn of the stream, and the
muted tail reaches the next anchor.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A reset of one domain is modelled by its outcome. The acquisition that runs
when the reset asserts ends with a mute window, and the next acquisition is the
restart with the committed configuration, epoch 0 and every enabled slot
switched on at index 83. The word at which the reset reaches its domain depends
on the phase of cfg_clk against rx_clk, so the caller gives a range of words,
and it may give the measured anchor of the restart.

.. code-block:: python

   up.reset("tx", word, latest=word + 20, anchor=measured)

.. list-table:: ``Upconverter.reset(domain, word, latest=None, release=None, anchor=None)``
   :header-rows: 1

   * - Argument
     - Meaning
   * - ``domain``
     - ``"rx"``, ``"eng"``, ``"tx"`` (SOFT_RESET bits 0 to 2) or ``"board"``
       (board_reset_n)
   * - ``word``, ``latest``
     - first and last received word in whose rx cycle the reset can assert
       (``latest`` defaults to ``word``)
   * - ``release``
     - received word from which rx aligns again. rx and board: the end of the
       rx reset. eng and tx: the word at which rx drops framing for the
       resync. Required for the board reset, defaults below otherwise.
   * - ``anchor``
     - received word of the restart's frame start, as measured. The model then
       aligns from 64 words before it, so those words must pass parity and the
       word must be a frame start. Without it the model anchors on the first
       frame start that it acquires from ``release``.

The acquisition that ends has ``cause`` set to ``"soft reset rx"``, ``"soft
reset eng"``, ``"soft reset tx"`` or ``"board reset"``. Its ``end`` is the word
at which rx stops tracking: ``word`` for rx and the board reset, ``release``
for eng and tx. Its ``mute_window`` follows these rules, in received words
``w`` from ``word`` to ``latest``:

.. list-table::
   :header-rows: 1

   * - Domain
     - First zero sample
     - Restart
   * - rx
     - as a framing loss at word ``w``
     - ``release`` defaults to ``latest + 160`` (the rx sequence, about
       1.3 us)
   * - eng
     - as a framing loss at word ``w``
     - ``release`` defaults to ``latest + 64`` (9 cfg cycles of reset and the
       release toggle to rx)
   * - tx
     - as a framing loss at word ``w``
     - ``release`` defaults to ``latest + 48`` (9 cfg cycles of reset and the
       resync crossing)
   * - board
     - as a framing loss at word ``w``
     - every register returns to its default. Writes and ARMs from ``word``
       to ``release`` are dropped, the committed set is every slot off, and
       ``Run.counters`` count from the release.

eng drops every entry from its reset to the restart, so a commit whose frame
start comes in that interval is not served in the acquisition that ends. It is
part of the committed set that the restart loads.

Playback and capture
~~~~~~~~~~~~~~~~~~~~

Playback and capture are in ``model/playback.py``. They work on the DAC
samples per tx cycle at the pins rather than per acquisition, because a
playback runs whether or not the link is anchored. Cycle ``c`` carries one DAC
sample of each antenna, and an acquisition's sample ``m`` is at cycle
``c0 + m``, with ``c0`` measured by the caller (the anchor's first tx edge
plus the latency).

The model plays RAM word ``n mod PLAYBACK_LENGTH`` of an antenna in the
``n``-th cycle from the playback's first cycle, one word per DAC sample, from
address 0. The first and last cycle depend on the cfg to tx crossing and are
passed in by the caller. A playback replaces its antenna's output whatever the
link, the anchor and the mute do, and the other antenna carries its own
output. A capture records the antenna's DAC samples of 8192 consecutive
cycles from the cycle that the caller gives, word ``k`` at address ``k``.

.. code-block:: python

   from model import playback

   host = playback.HostPort()
   host.write(playback.RAM_SELECT, playback.PLAYBACK_A)
   host.write(playback.RAM_ADDRESS, 0)
   for word in pattern:
       host.write(playback.RAM_DATA, word)
   host.write(playback.PLAYBACK_LENGTH_A, len(pattern))
   played = host.playback(0, start=measured_start, stop=measured_stop)
   timeline = playback.dac_timeline(run, c0, first, count, [played])
   host.store_capture(1, playback.capture(timeline, 1, start=measured_capture))
   value, state, other = host.read(playback.RAM_DATA)

.. list-table:: Calls
   :header-rows: 1

   * - Call
     - Use
   * - ``HostPort()``
     - the host side of the four RAMs and of PLAYBACK_LENGTH_A and B,
       CAPTURE, RAM_SELECT, RAM_ADDRESS, RAM_DATA and the playback bits of
       CONTROL, at their reset values. RAM words never written are
       UNWRITTEN.
   * - ``HostPort.write(address, value)``
     - a register write. RAM_DATA writes the word at RAM_ADDRESS of the
       selected playback RAM and steps RAM_ADDRESS. With a capture RAM
       selected it only steps RAM_ADDRESS. CAPTURE writes are listed in
       ``captures`` and the CONTROL playback bits show in ``playing``. Other
       registers raise ValueError.
   * - ``HostPort.read(address, complete=True)``
     - ``(value, state, other)`` of a register read. RAM_DATA gives the
       expected word and steps RAM_ADDRESS unless ``complete`` is false (a
       read cut short).
   * - ``HostPort.playback(antenna, start, stop=None, writes=())``
     - a ``Playback`` of the antenna's RAM and length as they are now, word 0
       at the pins in cycle ``start``, up to cycle ``stop``. ``writes`` are
       ``(cycle, address, value)`` host writes to that RAM while it plays,
       ``cycle`` being the pin cycle at which the write takes effect.
   * - ``HostPort.store_capture(antenna, expected, first=0, count=8192, pending=False)``
     - puts words ``first`` to ``first + count - 1`` of a capture into the
       capture RAM. ``pending`` marks words that the capture may not yet
       have written when the host reads them, which then read as the old or
       the new word.
   * - ``HostPort.board_reset()``
     - registers to their defaults. The RAM contents are kept.
   * - ``playback_samples(playback, first, count)``
     - ``Expected`` words of the playback for cycles ``first`` onward,
       UNWRITTEN outside the playback
   * - ``dac_timeline(run, c0, first, count, playbacks=())``
     - a ``Timeline`` of both antennas for cycles ``first`` to
       ``first + count - 1``: acquisition ``k`` of ``run`` from cycle
       ``c0[k]`` (None leaves it out) until the next one takes over, zero
       outside them, and each playback in place of its antenna's output
   * - ``capture(timeline, antenna, start, count=8192)``
     - ``Expected`` words that a capture starting at pin cycle ``start``
       records, word ``k`` being the antenna's sample of cycle ``start + k``

``Expected`` holds ``value``, ``state`` and ``other`` per 32-bit word (I in bits
31:16, Q in 15:0). A word in state LIVE must equal ``value``, MUTED must be
zero, EITHER may be ``value`` or ``other`` and UNWRITTEN may be anything.
``Expected.matches(words)`` gives the verdict per word. ``Timeline`` holds
``i``, ``q``, ``state``, ``other_i`` and ``other_q`` of shape (2, n) with the
same meaning, ``Timeline.matches(i, q)`` compares pin samples and
``Timeline.words(antenna, first, count)`` gives them as ``Expected`` words.

A host write during playback is played from the next pass of its address. A
pass of that address within 32 cycles of the write's cycle may play the old or
the new word (EITHER), to cover the crossing and the read pipeline.

Power meter and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~

The meter and the protection are in ``model/power.py``. They work on the tap
samples of both antennas per tx cycle, as the testbench records them, with
the takes, the tx releases and the clears as inputs. Times are tx cycles at
the tap. A tap sample reaches the DAC pins ``TAP_TO_PINS = 3`` cycles later,
and the first gated sample after a trip is ``GATE_DELAY = 10`` cycles after
the last sample of the tripping window, both from the RTL column of the trip
bound table (Protection). ``TRIP_BOUND = 16`` is the bound.

.. code-block:: python

   from model import power

   fast = power.Settings(k=8, q=4, level=0x10000000, count=2)
   takes = [power.Take(cycle, settings=fast), power.Take(opened, opening=True)]
   meter = power.run(first, tap_i, tap_q, [power.Reset(release, start=held)], takes, clears)
   meter.windows.mean[antenna], meter.trips, meter.gate, meter.errors
   power.mute_acquisition(acquisition, c0_tap, meter.trips[0])

.. list-table:: Calls
   :header-rows: 1

   * - Call
     - Use
   * - ``Settings(k, q, level, count)``, ``Settings.from_registers(...)``
     - a set of POWER_WINDOW, OVERPOWER_WINDOW, OVERPOWER_LEVEL and
       OVERPOWER_COUNT, the second applying the register limits.
       ``RESET_SETTINGS`` holds the reset values.
   * - ``Reset(release, start=None, board=False)``
     - a tx release, ``C = 0`` at ``release``, held in reset from ``start``.
       A board reset also returns the settings to their reset values and
       clears the trip.
   * - ``Take(cycle, settings=None, opening=False)``
     - a take that tx reports, at the first sample of the window it starts
   * - ``run(first, tap_i, tap_q, resets, takes=(), clears=(), settings)``
     - a ``PowerRun`` from the int16 tap samples of shape (2, n) from cycle
       ``first``, which must hold a release. ``clears`` are the cycles at
       which OVERPOWER_CLEAR writes take effect in cfg, and ``settings`` are
       in force at the first release.
   * - ``link_mute(trip)``
     - ``(first, stop)``: the link path's tap samples may be zero from
       ``first`` and are zero from ``stop`` until the restart
   * - ``mute_acquisition(acquisition, c0, trip)``
     - ends an acquisition of ``Upconverter.run`` with the trip's mute as
       EITHER and MUTED samples, ``c0`` being the tap cycle of its sample 0
   * - ``PowerRun.gated(i, q)``, ``PowerRun.closed_spans()``
     - the tap samples after the gate, and the cycles of every closed span
   * - ``tone_power(amplitude)``
     - a ``Figure`` of the mean of a complex tone rounded to the tap, as a
       playback holds it: ``value = A^2``, with ``low`` and ``high`` from the
       rounding of each rail and of the mean
   * - ``slot_tone_power(sample, gain, frequency)``
     - a ``Figure`` of the mean of one slot fed a constant link sample, in
       steady state after its ramp: ``M^2 (1 + a^2) / 2`` with ``M`` the gained
       sample times the CORDIC gain and ``a`` the FHB summing phase's gain at
       the NCO frequency, bounded by every rounding after the slot gain

.. list-table:: ``PowerRun``
   :header-rows: 1

   * - Field
     - Contents
   * - ``windows``
     - every reported meter window: ``end`` (cycle of its last sample),
       ``sequence``, ``k``, ``mean`` and ``peak`` (2, n), the two POWER_TAKEN
       fields of its snapshot, and ``certain``, false for a window that ends
       less than 9 cycles before a tx reset and may be lost with it
   * - ``protection``
     - every whole protection window: ``end``, ``q``, ``mean``, ``over`` and
       the over ``count`` of each antenna after it
   * - ``dropped``
     - the windows that a take or a reset cut short, with the sequence
       number that a meter window passes on
   * - ``takes``
     - each take with the settings then in force and the sequence number of
       the window that it starts
   * - ``trips``
     - the last tap sample of each tripping window (``cycle``), the
       ``cause`` (bit 0 A, bit 1 B), the trip record ``mean`` (each antenna's
       window sum shifted right by ``q``), and ``decision``, ``gated`` and
       ``pins`` 9, 10 and 13 cycles later
   * - ``record(cycle)``
     - TRIP_MEAN_A and TRIP_MEAN_B as a read in tx cycle ``cycle`` finds
       them, or None within 16 cycles after a trip decision, where cfg may
       not yet have taken the request
   * - ``gate``, ``sample_count``
     - per cycle, the gate (true where it passes the sample) and ``C``
       (-1 where tx is held in reset)
   * - ``errors``
     - every rule that the reported takes break: a take off the window grid
       or in reset, a settings take of the set already in force, an opening while the gate is open or while a trip is
       held with no clear after its decision, an opening at a release, and
       a release with no trip held that is not followed by an opening at
       its first window start after ``C = 0``

Where the rules above leave a choice, the model takes these:

- A trip mutes the link path at the tap from 9 to 12 cycles after the last
  sample of the tripping window, so the link samples of those three cycles
  may be either value.
- A clear releases a trip if it takes effect after the trip's decision. A
  clear within 16 cycles of the decision may meet the request in cfg, so
  the release that follows is not held to its first window start.
- A tx release within 64 cycles of a decision, with the handshake still in
  flight, is not held to its first window start either.
- A take at the window start that follows a whole window keeps that
  window's over result and its trip, and returns the counts to zero after
  it, although the window's sum is still in the pipeline at the take.
- A tx reset that asserts by the decision cycle of a tripping window clears
  the pipeline, and no trip is made.
- Both POWER_TAKEN fields of tx are zero after a tx release.

What the model abstracts
~~~~~~~~~~~~~~~~~~~~~~~~

- Word alignment takes no time. After framing is lost the receiver counts
  good-parity words from the next word, moves its bit offset by one after each
  bad word, and hunts from the 64th good word on. An RTL that aligns more slowly
  can miss a frame start that the model acquires. The testbench then sees a
  later anchor.
- The arm-to-ready delay is the caller's ``ready`` word.
- The model takes CONTROL.HOST_TIMED at ARM with the armed set, while rx takes
  it as it is written. Both give the same commits, because the host changes it
  only while ARM_PENDING is clear (interface specification, Register map).
- The mute cycle is a window. The first zero leaves between 1 and 14 tx cycles
  (4 + 1 + 3 + 6 of the mute budget) after the arrival of the word that loses
  framing. After a clock stop of at least 10 cycles it may leave from 13 cycles
  after the stop (the last toggle up to 4 cycles before it, then 16 cycles of
  timeout). After a stop of at least 20 cycles, or a shorter one that times
  out the heartbeat, it leaves within the budget's 30. With latency ``L0`` or
  ``L0 + 1``, any anchor phase and half a cycle of wander, the first zero is
  DAC sample ``t - L0 - 3`` to ``t' - L0 + 1`` for the earliest ``t`` and
  latest ``t'`` bound, so a framing loss gives 17 EITHER samples.
- ``L0`` is a parameter. Its default is the RTL's ``2P + 63 = 319`` of the
  interface specification, and the testbench passes the value read from
  LATENCY.
- A missing sample (a write later than its read) is not modelled. Samples
  after a clock stop that does not time out the heartbeat are taken to arrive
  within the playout delay. A stop during which the link-clock monitor holds
  rx in reset is modelled with ``rx_reset`` set, and a hold that the monitor
  decides after the stop has ended as an rx reset of its own at the words
  that the caller gives.
- After a stop that times out the heartbeat without an rx reset, rx drops
  framing for the resync at the first word after the stop, which in the RTL
  comes up to a few words later. rx then aligns again from the next word.
- Counters other than those in ``Run.counters``, STATUS and EVENTS are not
  modelled. CAPTURE_A_BUSY, CAPTURE_B_BUSY and CAPTURE_DONE follow from the
  capture's cycles but are not given by the model.
- The cycles at which a playback starts and stops and a capture starts are the
  caller's, because the interface specification bounds them but does not fix
  them. A register write takes effect 3 to 5 cfg cycles after its 32nd bit,
  and the first played or captured sample follows within the bound of 13 cfg
  cycles and 12 tx cycles.

Where the rules above leave a choice, the model takes these:

- S counts only on a word with good parity. A bad-parity word is one error,
  whatever its S, and a bad-parity word at a frame start is neither a missing
  frame start nor a commit.
- The 3-in-16 count starts at the anchor, and a bad word during the hunt is
  ignored.
- An armed set ready at rx stays ready across a framing loss, and the C flag
  of the next anchor neither commits it nor counts as COMMIT_UNARMED.
- The ARM checks apply to enabled slots only, and slot 2j+1 is not checked
  while slot 2j carries a 20 MHz carrier.
- A playback is not muted, as the interface specification states for a mute
  that meets a playback.
- A playback starts from address 0, takes PLAYBACK_LENGTH at its start, and
  stops in the cycle the caller gives, within a pass. A change of
  PLAYBACK_LENGTH while it plays is not modelled, so the caller splits the
  playback there.
- A tx reset or a board reset ends a playback and a capture. A playback
  after the tx release is a new one from address 0, and a capture cut short
  is stored with the words it wrote (``count``).
- A CAPTURE write while a capture runs starts it again from address 0, and
  both captures of one CAPTURE write are taken to start in the same cycle.
- RAM contents are kept through every reset, and a word never written has no
  expected value.
- ``Run.counters`` follow the counter rule of the interface specification.
  An acquisition that ends counts as a framing loss unless an rx reset, a
  link clock stop with an rx reset or the board reset ends it, and as a mute
  unless a tx reset or the board reset ends it. A clock stop of at least 20
  cycles that falls in an acquisition without an rx reset ends it through the
  heartbeat's resync, so it counts once in MUTES and once in FRAMING_LOSSES.
  If the monitor holds rx in reset before the resync, the stop counts the
  mute alone. A later hold that ends the restart's acquisition counts one more
  mute and no loss. A stop of 10 to 19 cycles counts as one of 20 when the
  caller says that it times out the heartbeat and counts nothing otherwise,
  and a stop below 10 cycles counts nothing.
- The FHB summing phase is the even output: ``y[2n] = sum(e[k] * (x[n-k] +
  x[n-23+k]))`` and ``y[2n+1] = x[n-11]``, with ``e[0]`` outermost as in the
  coefficient generator.
