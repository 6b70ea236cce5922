Floorplan
=========

Data flows from the left edge to the right edge of the LFE5U-85F. The link
enters in bank 6 on the left, the receiver and its slot FIFOs sit beside it,
the two engine groups stand side by side in the upper part of the die, group 0
on the left and group 1 on the right, and the output path takes the lower part
on its way to the DAC banks 2 and 3 on the right. The die has three DSP rows
of 52 multipliers (R10, R34, R58) and four EBR rows of 52 blocks (R22, R46,
R70, R82), and the floorplan is planned by those rows.

Rows
----

Each unit's multipliers and block RAMs are held in its rows by placement
regions (``flow/floorplan.py``). The regions hold only DSP and EBR cells, and
each unit's logic follows its hard blocks in global placement. The columns
are given as nextpnr locations (X). A DSP row has 52 multiplier sites in
pairs (X 4 and 5, 8 and 9, up to 118 and 119), and an EBR row has 52 blocks
(X 4 to 120).

.. list-table::
   :header-rows: 1

   * - Row
     - Contents
     - Columns
     - Used of the sites held
   * - DSP R10
     - group 0 channel filter at the left, group 1 at the right
     - 1 to 62 and 63 to 125
     - 27 and 25 sites, with their parts of R34 below
   * - DSP R34
     - group 0, slot gains, group 1, antenna B's CFR generators
     - 1 to 36, 37 to 54, 58 to 83, 87 to 125
     - group 0 34 of 43 and group 1 34 of 37 with R10; slot gains 8 of 8;
       generators 15 of 16
   * - EBR R22
     - group 0 delay lines and alignment buffer at the left, group 1 at the
       right
     - 1 to 62 and 63 to 125
     - 35 of 36 for each group with R46
   * - EBR R46
     - slot FIFOs, group 0, group 1, antenna B's pulse RAMs
     - 1 to 28, 44 to 62, 63 to 89, 91 to 125
     - 8 of 12, 5 of 14
   * - DSP R58
     - antenna A's CFR generators, then antenna A's final half-band, power
       and CFR detector multipliers, then antenna B's
     - 1 to 39, 49 to 83, 87 to 125
     - 15 of 16, 15 of 16, 15 of 16
   * - EBR R70 and R82
     - antenna A's pulse RAMs (R70), then playback and capture, trim lines,
       CFR delay lines
     - 1 to 39, 40 to 125
     - 5 of 16, 68 of 72

The counts are those that ``flow/floorplan.py`` printed before placement in
the final run of ``runs/cfr_timing.rst``.

Each group uses 34 multipliers and 35 block RAMs. Its two products by
h[7] = -512, a power of two, stay in logic. The output path uses 68
multipliers and 78 block RAMs, 34 and 12 of them for CFR.

CFR adds 17 multipliers and 6 block RAMs per antenna: 2 multipliers for
``|x|^2``, and 5 generators of 3 multipliers and one pulse RAM each, beside
the delay line. Release 1.3 left 54 multiplier sites free: 16 in R58 left
of column 40, 2 in R58 at its right, and 20 and 16 in the squares of groups
0 and 1 (R10 and R34), which kept 14 and 16 of their multipliers in R10 and
20 and 18 in R34 on seed 1. No single free area holds an antenna's 17, so
we placed CFR by its data flow.

- The detector squares each sample of the final half-band's output at
  122.88 Msps, so its two multipliers join that antenna's part of R58 with
  the half-band and the power meter. The parts grow from 14 to 16 sites.
- The generators play a pulse for L = 256 cycles from one error, so their
  inputs are the pulse RAM's words and an error held for the whole pulse,
  and their products reach the generator sum through one register each.
  Antenna A's 15 multipliers take R58 left of column 40 above its pulse RAMs
  at the left of R70, and antenna B's the right end of R34 above its pulse
  RAMs at the right of R46 and its detector in R58. Group 0 keeps R10 and
  R34 up to column 36 as its square, and group 1 R10 and R34 at columns 58
  to 83, so that no generator sits inside a group's square.
- The slot gains sit together in R34 at columns 40 to 54, above both
  groups' alignment buffers in R46, so that each combiner's adder tree takes
  its eight slots from one place.
- The delay lines stay in the output path's EBR region with the trim lines,
  which their outputs feed after the subtraction.

R46 holds both groups' alignment buffers in its middle (columns 44 to 89 on
seed 1 of the release 1.3 run), so antenna B's pulse RAMs take the free
right end of the row.

Until release 1.3, R58 held the slot gains at columns 40 to 54 and each
antenna's half-band and power multipliers in 14 sites (58 to 88 and 91 to
125), and the groups took R10 and R34 as their squares. At release 1.1 each
group had a band across the die (group 0 in R10 and R22, group 1 in R34 and
R46), so group 0's read-out to the output path and group 1's channel
filter met in the middle columns. At afe3998 that crossing held the
router's overuse on seed 2 (runs/release_1_2.rst), and the groups have
stood side by side since, each in a square of its own.

Other placement constraints
---------------------------

- The three tx stop retiming flops are bound to one slice at X124/Y47, beside
  the tx ECLKSYNCB cells at the boundary of banks 2 and 3, so that the stop
  release reaches every tx edge-clock gate within half an edge cycle. The
  routed stop net is checked after every place and route
  (``flow/post_route.py``).
- The eng reset copy of both engine groups, the tx reset copy of the output
  path and the tx board-reset copy of the tx slot-set transfer reach their
  flops on global networks 5 to 7 through DCCA cells, because each drives more
  than a thousand flops through one reset port. Globals 0 to 4 carry the ref,
  rx, cfg, tx and eng clocks. These are all eight globals that can drive
  fabric inputs. Every other reset copy is a fabric net, which the placer puts
  among the flops that it drives (``doc/crossings.rst``, Reset distribution).
- There is no region for logic. A region for the receiver and one for the
  output path made the static placer's global placement stall on one seed and
  gave no better timing on the other (``runs/pnr_rows.rst``), and a small
  region for the stop flops was the cause of the strict legalisation stalls.

Measured fill
-------------

``scripts/floorplan_fill.py`` gives the area that holds 90% of each unit's
logic cells and the fill of that area, counted in slices (four per PLC tile)
and flip-flops (eight per tile). The figures are from the release 1.0 run,
seed 1 (``runs/release_1_0.rst``), with the groups in bands, and were not
measured again for the side-by-side groups.

.. list-table::
   :header-rows: 1

   * - Unit
     - Area (X, Y)
     - Slices of the unit in its area
     - Slices of every unit in its area
     - Flip-flops of the unit in its area
   * - receiver
     - 2 to 59, 35 to 90
     - 1,387 of 12,064 (11%)
     - 8,350 (69%)
     - 1,858 of 24,128 (8%)
   * - group 0
     - 9 to 106, 6 to 35
     - 5,080 of 10,584 (48%)
     - 7,588 (72%)
     - 6,301 of 21,168 (30%)
   * - group 1
     - 21 to 112, 27 to 55
     - 5,072 of 9,936 (51%)
     - 7,599 (76%)
     - 6,151 of 19,872 (31%)
   * - output path
     - 16 to 119, 36 to 87
     - 8,160 of 19,968 (41%)
     - 15,461 (77%)
     - 11,599 of 39,936 (29%)
   * - control
     - 18 to 72, 53 to 90
     - 2,620 of 7,700 (34%)
     - 5,815 (76%)
     - 2,608 of 15,400 (17%)

The bands between the rows hold, in slices and flip-flops of every unit:

.. list-table::
   :header-rows: 1

   * - Band
     - Slices
     - Flip-flops
   * - group 0, rows 1 to 28
     - 6,737 of 12,300 (55%)
     - 7,922 of 24,600 (32%)
   * - group 1, rows 29 to 52
     - 8,095 of 10,824 (75%)
     - 10,286 of 21,648 (48%)
   * - output path, rows 53 to 94
     - 12,305 of 18,696 (66%)
     - 16,749 of 37,392 (45%)

Group 1's band is still the fullest, because it also holds part of the
receiver (983 slices) and the top of the output path (1,250 slices), but the
gap to group 0's band fell from 80% against 55% in the release run of c664bf9
to 75% against 55%, as the output path's logic moved down into its own band.
We kept the bands as they are, because all four seeds of the release 1.0 run
meet every clock with them. The worst eng paths of seeds 2 and 3 lie in
group 1's band (the half-band engine's buffer write data), so a rebalance is
the first floorplan change to try if eng margin is needed.

The placement picture of the committed seed of release 1.2 (seed 1 at
820125f) is ``runs/pnr/placement.png``: group 0 dark blue, group 1 light
blue, output path green, receiver orange, control pink, other cells grey.

Arrangements tried
------------------

- Each group on the left or right half of the rows R10 to R46, as above: the
  release 1.2 arrangement. At 983fd0e (two seeds, ``runs/pnr_closure.rst``) it
  gave no better timing than the bands, and at afe3998 it routed every seed
  that the bands did not (``runs/release_1_2.rst``).
- Bands by rows, one group per band: releases 1.0 and 1.1.
- Logic regions for the receiver and the output path (``runs/pnr_regions.rst``
  and ``runs/pnr_rows.rst``): one seed closed with router1 at 7da3d8a, the
  other seeds stalled in placement.
- Both antennas' CFR generators in the inner part of R34 above their pulse
  RAMs in R46, with the groups in R10 and the outer ends of R34 and the
  slot gains in R58 at columns 22 to 45 (``runs/cfr_timing.rst``): two
  seeds of four did not route, and the groups spread around the generators
  in the middle of their squares.
- Group 0's square whole and the slot gains together in R34, with antenna
  B's generators in R34 at columns 62 to 97 and group 1 at its right end:
  seeds 1 to 3 routed, and on seed 4 the overuse rose where the generators
  sit among group 1 (``runs/cfr_timing.rst``, Third run).
- Group 0's square whole with slot gains 0 to 3 in R34 and 4 to 7 in R58 at
  columns 40 to 45: seed 1 routed, but combiner A's adder tree then spanned
  both rows, and seed 2 still had an overuse of 150 at router iteration 84
  (``runs/cfr_timing.rst``).
