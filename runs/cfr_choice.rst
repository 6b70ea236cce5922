Choice of the CFR parameters
============================

We chose the generator count, the pulse length, the peak window, the pulse
design and the threshold rule of crest factor reduction on the bit-exact model
(``model/cfr.py`` and ``model/cfr_pulse.py``), with ``make measure-cfr``
(``scripts/measure_cfr.py``). The choice is ``N = 5`` with three multipliers
per complex product, ``L = 256``, ``W = 3``, components in a 50 dB Kaiser
window with the 5 MHz edges pulled in beside an empty channel, and
``T = rms * 10^(7.7 / 20)``. It meets every target on every plan, and the
sparse 5 MHz plan sets the EVM.

Measurement
-----------

Each case runs the DAC stream of ``evm.transmit`` (the model of release 1.3,
whose FHB output is the CFR input with the trim at zero) through CFR on each
antenna, with one take at sample 0 that enables CFR on page 0 and an anchor at
sample 0. The pulse is the host's design from the antenna's plan, each
carrier's power taken from its slot gain squared. ``T`` comes from the rms
magnitude of the CFR-off stream over the symbols.

- PAPR: ``|y|^2`` at the quantile ``1 - 10^-4`` over its mean, from the first
  symbol to the end of the last (6,144,000 samples per antenna, so about 614
  samples lie above the quantile), off and on.
- EVM: the demodulator of ``model/evm.py`` on ``y``, one complex gain per
  record, and on ``x`` for the CFR-off check (below 1%).
- Out of band: the power of ``y - x`` in the first adjacent channel on each
  side that no carrier of the antenna overlaps, over the carrier's occupied
  width (4.5, 9 or 18 MHz) at its channel spacing, against the carrier's own
  power in its occupied band, from one Hann-windowed FFT of the record. The
  worse side counts.
- Drop rate: dropped peaks over allocated plus dropped, per antenna.

The plans are the six of ``make measure-evm`` and a sparse plan of eight 5 MHz
carriers, four per antenna at a 10 MHz pitch (A at -20, -10, 0 and +10 MHz,
B at -15, -5, +5 and +15 MHz), so every carrier has empty channels on both
sides. Each runs at 13 and 12.6 dB below full scale with seeds 1 and 2, 50
subframes each. A case that cannot be measured, a carrier with no empty
adjacent channel and an antenna with no peak above ``T`` count as failures.

Result
------

``make measure-cfr`` at 3ef2e87 returned 0 ("every CFR target met") after
2 min 35 s on five cores, with a peak resident size of 1.7 GB::

   worst of N 5, L 256, W 3, X 7.7 dB, window 50 dB, margin 0.5: PAPR off 9.75 dB,
   on 7.77 dB, EVM 3.650%, out of band -85.39 dBc, drops 0.506%

.. list-table:: Worst figures per plan over both antennas and seeds, 13 dB (12.6 dB where different)
   :header-rows: 1

   * - Plan
     - PAPR off (dB)
     - PAPR on (dB)
     - EVM on (%)
     - EVM off, worst (%)
     - Out of band (dBc)
     - Drops (%)
   * - 5 MHz alone
     - 9.75
     - 7.73
     - 2.25 to 2.48
     - 0.1670
     - -89.80
     - 0
   * - 10 MHz alone
     - 9.72
     - 7.73
     - 2.25 to 2.34
     - 0.0715
     - -95.14
     - 0
   * - 20 MHz alone
     - 9.64
     - 7.73
     - 2.27 to 2.28
     - 0.0797
     - -98.25
     - 0
   * - Mixed plan
     - 9.67
     - 7.77
     - 2.48 to 2.73
     - 0.1708
     - -88.32
     - 0.087
   * - Channel-spaced plan
     - 9.70
     - 7.76
     - 2.22 to 2.29
     - 0.1664
     - -89.15
     - 0
   * - Contiguous plan
     - 9.66
     - 7.76
     - 2.15 to 2.20
     - 0.0824
     - -92.88
     - 0.026
   * - Sparse 5 MHz plan
     - 9.69
     - 7.76
     - 3.52 to 3.65 (3.53 to 3.65)
     - 0.1667
     - -85.39 (-85.41)
     - 0.506

The 12.6 dB runs give the same PAPR and EVM to the digits shown, because the
threshold follows the rms and nothing saturates. CFR-off EVM is that of the
EVM record on 50 subframes.

Threshold
---------

The threshold sets PAPR against EVM. From the run at eb78a4a (``--threshold-db
7.5`` to ``7.9``, otherwise the chosen set, returned 1 on the 7.5 dB EVM):

.. list-table:: Worst over every plan, backoff and seed
   :header-rows: 1

   * - X (dB)
     - PAPR on (dB)
     - EVM on (%)
     - Out of band (dBc)
     - Drops (%)
   * - 7.5
     - 7.63
     - 4.226 (fails)
     - -84.26
     - 0.746
   * - 7.6
     - 7.70
     - 3.934
     - -84.83
     - 0.591
   * - 7.7
     - 7.77
     - 3.650
     - -85.39
     - 0.506
   * - 7.8
     - 7.85
     - 3.385
     - -85.97
     - 0.412
   * - 7.9
     - 7.95
     - 3.131
     - -86.56
     - 0.263

PAPR after CFR stays 0.05 to 0.13 dB above ``X``. We took 7.7 dB, which leaves
0.23 dB on PAPR and 0.35% on EVM. Every plan except the sparse one stays below
2.8% at 7.7 dB.

The sparse plan costs about 1% more EVM than the others at the same PAPR. Its
envelope beats at the 10 MHz pitch, so a large peak comes with neighbouring
lobes about 12 samples away, each above ``T`` and each a peak of its own at
``W = 3``. The pulse has the same beat, so the pulse of the main peak already
lowers those lobes, and their own pulses, formed from the uncancelled ``x``,
then remove too much. A wider window takes only the main lobe, but it also
misses separate peaks of wide plans (below). The error is formed from ``x`` by
design, and a second pass over the output is not in the architecture.

Generators and window
---------------------

From the run at dbed878 (``--generators 4 --generators 5 --window 2 --window 3
--window 4 --window 8``, returned 0). Four generators use four multipliers per
product and ``EF = 1``, five use three and ``EF = 0``.

.. list-table:: Worst over every plan, backoff and seed, X = 7.7 dB
   :header-rows: 1

   * - N
     - W
     - PAPR on (dB)
     - EVM on (%)
     - Drops (%)
   * - 4
     - 2
     - 7.78
     - 3.619
     - 1.560
   * - 4
     - 3
     - 7.78
     - 3.619
     - 1.552
   * - 4
     - 4
     - 7.81
     - 3.617
     - 1.286
   * - 4
     - 8
     - 7.87
     - 3.620
     - 1.047
   * - 5
     - 2
     - 7.77
     - 3.652
     - 0.514
   * - 5
     - 3
     - 7.77
     - 3.650
     - 0.506
   * - 5
     - 4
     - 7.80
     - 3.639
     - 0.332
   * - 5
     - 8
     - 7.87
     - 3.636
     - 0.260

Five generators drop a third as many peaks as four for the same PAPR, in 17
multipliers per antenna against 18. The slightly lower EVM of four generators
is the noise of the peaks they drop. PAPR rises with ``W`` on the mixed plan
(7.77, 7.80 and 7.87 dB at 3, 4 and 8), where separate peaks lie within a few
samples. ``W = 2`` and 3 are equal, and 3 bounds the peak rate to one every
four samples.

Pulse length
------------

From the run at dbed878 (``--length 128 --length 192``, returned 1 on the
128-tap EVM) beside the chosen 256:

.. list-table:: Worst over every plan, backoff and seed, N = 5, W = 3, X = 7.7 dB
   :header-rows: 1

   * - L
     - PAPR on (dB)
     - EVM on (%)
     - Out of band (dBc)
     - Drops (%)
   * - 128
     - 7.78
     - 4.140 (fails)
     - -82.24
     - 0.068
   * - 192
     - 7.77
     - 3.826
     - -86.67
     - 0.236
   * - 256
     - 7.77
     - 3.650
     - -85.39
     - 0.506

A longer pulse has a narrower transition, so the 5 MHz components are pulled
in less (to 1.34, 1.81 and 2.05 MHz at 128, 192 and 256 taps) and the sparse
plan's EVM falls. Two pages of 256 words fill one DP16KD.

Pulse window and edges
----------------------

The margin is the number of transition widths between a pulled-in edge and
the adjacent channel's occupied edge (0.5 puts the end of the transition
there, 0 keeps the occupied edge, so no component is narrowed). From the runs
at dbed878 (``--attenuation 40 --attenuation 60 --margin 0 --margin 0.5
--margin 1``, returned 1, and ``--margin 0``, returned 0):

.. list-table:: Worst over every plan, backoff and seed, N = 5, L = 256, W = 3, X = 7.7 dB
   :header-rows: 1

   * - Window (dB)
     - Margin
     - 5 MHz edge (MHz)
     - EVM on (%)
     - Out of band (dBc)
   * - 40
     - 0
     - 2.25
     - 3.476
     - -79.09
   * - 40
     - 0.5
     - 2.21
     - 3.512
     - -79.09
   * - 40
     - 1
     - 1.68
     - 4.084 (fails)
     - -76.17
   * - 50
     - 0
     - 2.25
     - 3.452
     - -71.91
   * - 50
     - 0.5
     - 2.05
     - 3.650
     - -85.39
   * - 60
     - 0
     - 2.25
     - 3.431
     - -67.15
   * - 60
     - 0.5
     - 1.88
     - 3.795
     - -93.43
   * - 60
     - 1
     - 1.01
     - 5.028 (fails)
     - -93.20

PAPR was 7.77 or 7.78 dB in every row but the last (7.86 dB). At 256 taps the
components may stay as wide as the occupied band and still pass, but with
only 2.2 dB to spare with the 60 dB window and 6.9 dB with 50 dB. With 0.5 the 50 dB window keeps 20 dB from the limit for
0.2% of EVM. The 40 dB window would give 0.14% less EVM with 14 dB to spare.
We kept 50 dB because a weak carrier beside an empty channel sees the far
sidelobes of the strong carriers' components, which the measured plans (equal
power spectral density) do not show.

Bad inputs
----------

Both runs were made at 3ef2e87 on the whole measurement.

- A threshold too high, ``--threshold-db 9``, returned 1 with 44 failures, every
  antenna above 8.0 dB (up to 9.01 dB). EVM was 1.18% at most.
- Components as wide as the occupied band at 128 taps with a 60 dB window
  (``--no-narrowing --length 128 --attenuation 60``), the case of R25 of the
  design review,
  returned 1 with 56 failures, every one out of band and every one on a 5 MHz
  carrier: -57.15 dBc for the 5 MHz carrier alone, -56.52 on the mixed plan,
  -57.39 on the channel-spaced plan and -52.46 on the sparse plan, against the
  limit of -65 dBc. The 10 and 20 MHz carriers passed (-72.60 dBc at worst),
  and so did PAPR (7.76 dB) and EVM (3.24%).
- The 7.5 dB threshold and the 128-tap pulse above fail the EVM limit.

Model tests
-----------

``tests/model/test_cfr.py`` (22 tests, 1.1 s, in ``make model-test``) checks the
model against ``tests/model/cfr_reference.py``, a loop over samples with
Python integers written from the specification, and against closed forms. On a
copy of ``model/`` we planted one fault at a time in ``model/cfr.py`` and ran
the tests. These faults are not rows of ``tests/mutants/table.tsv``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Tests failing
   * - free when ``n0 - n1 > L``
     - 1 of 18
   * - candidate at ``p >= T^2``
     - 0 of 18, then 4 of 22 after the threshold-limit test was added
   * - highest free generator first
     - 6 of 18
   * - no saturation of ``y``
     - 1 of 18
   * - ``>=`` against the earlier samples of the window
     - 2 of 18
   * - no TAIL after an anchor
     - 2 of 18
   * - a page load taken 300 samples late
     - 1 of 18

Not run or not checked
----------------------

- The measurement takes one take and one anchor at sample 0. Takes, page
  changes and anchors in traffic are checked only by the model tests.
- ``lambda`` and ``D_cfr`` are the model's placeholders (24 and 160). They do
  not change any figure above, and they decide only which peaks near an anchor
  are allocated.
- Plans with unequal carrier powers, other carrier pitches and other seeds
  were not run.
- A case that cannot be measured fails by the code path, but we did not
  provoke one.
