Routing of release 1.1's seeds 2 and 3, and the side-by-side floorplan
======================================================================

Release 1.1 routed two seeds of four. We ran seeds 2 and 3 of afe3998 (the
release 1.1 image) again with router2's congestion heatmaps
(``--router2-heatmap``, one set per iteration), placed seed 2 alone and
routed that placement again with and without the timing-driven rip-up, and
then placed and routed all four seeds with the engine groups side by side.
The runs were made outside the flow's make targets, from the synthesized
netlist of afe3998, and their logs are not kept.

Seed 2: congestion from the placement
-------------------------------------

Seed 2 reached its least overuse at iteration 53 and then rose, as in the
release run. The timing-driven rip-up grew with it:

::

   iter=35  overuse=288   tmgfail=0
   iter=53  overuse=257   tmgfail=9
   iter=64  overuse=448   tmgfail=140
   iter=73  overuse=1071  tmgfail=249
   iter=82  overuse=2452  tmgfail=774

The overused wires sat in one block of the die, X 48 to 64 and Y 16 to 48
(the 8 by 8 tile bins with the most overuse at iterations 35, 50 and 65 were
all inside it). By net, group 1's channel filter carried 45% of the overuse
(252 of 576 at iteration 35, 462 of 1,026 at iteration 65), then group 0's
alignment buffer and half-band engine, group 1's scheduler and half-band
engine, and the output path's reads of the buffers. No reset net carried
more than one overused wire. The placement put group 1's channel-filter
logic in X 24 to 56 of rows 32 to 47, under group 0's alignment buffer and
half-band engine in rows 24 to 31, and the output path's per-slot logic
(output_path.slot[0] to [3]) in the same bins, because each group had a band
across the die and group 0's read-out to the output path in the lower half
crossed group 1's band in the middle columns.

The same placement routed again without the rip-up also rose (least 156 at
iteration 61, 2,436 at iteration 108), and with the rip-up, routed again from
the saved placement, it stood at 712 at iteration 67 with no arc failing.
So the rip-up sped up the divergence, but the placement caused it.

Seed 3: 19 arcs that no route fixes
-----------------------------------

Seed 3 reached zero overuse at iteration 102 and then rerouted the same 19
arcs failing timing until router2's limit of 1,500 iterations (2,042 s of
router2), which gave a legal route: eng 127.65, rx 110.57 (FAIL), tx 137.06,
cfg 53.20 MHz. The rx path starts at the deframer's input flop beside the
link pins and runs through nine LUT levels of framing logic placed 35 columns
away:

::

   routing  2.45  Net ... (8,57) -> (46,65)   deframer input flop to the loss logic
   ...      9 LUT levels to receiver.deframer.framed, 2.02 ns logic, 7.03 ns routing

Those arcs fail on logic depth and distance together, so the rip-up could not
fix them. The deframer now registers its frame-start, position and word-error
checks a word early, and framed has four LUT levels.

Groups side by side
-------------------

Each engine group now takes one half of the rows it shares with the other:
group 0 the left halves (X 1 to 62) of DSP rows R10 and R34 and EBR row R22
and X 31 to 62 of R46, group 1 the right halves (X 63 to 125) of R10, R34,
R22 and R46 (``flow/floorplan.py``, ``doc/floorplan.rst``). With the RTL of
afe3998, the flow of this change and the new floorplan:

.. list-table:: afe3998 RTL, seeds 1 to 4 (MHz)
   :header-rows: 1

   * - Seed
     - eng
     - rx
     - tx
     - cfg
     - Flow time
     - Router
   * - 1
     - 117.34
     - 138.93
     - 127.32
     - 45.71
     - 697 s
     - zero overuse at iteration 112
   * - 2
     - 121.85
     - 124.24
     - 139.84
     - 48.77
     - 667 s
     - zero overuse at iteration 90
   * - 3
     - 125.25
     - 124.33
     - 126.25
     - 52.78
     - 727 s
     - zero overuse at iteration 43
   * - 4
     - 120.98
     - 120.70 FAIL
     - 104.31 FAIL
     - 50.52
     - 1,267 s
     - stopped 70 iterations past zero overuse with 14 arcs failing, routed
       again without the rip-up

Every seed routed to a legal route and a timing report, three met every
clock, and none had a hold violation. Against the bands, seeds 2 and 3 went
from no route in 100 minutes and 2,042 s of router2 to 667 and 727 s for the
whole flow. The worst paths left were the deframer's framing logic (rx,
eight and nine LUT levels), the scheduler's want mask to the half-band field
mask (eng, nine levels), the slot configuration's load strobes in tx (6.0 to
8.5 ns of routing) and the scheduler's reads of the slot FIFOs (eng). The
logic changes of release 1.2 register each of these.

The flow's stop
---------------

The router watch (``scripts/pnr_summary.py --watch``) now stops a seed whose
overuse rises: when the least overuse of the last 10 iterations is above
twice the least of the run and above 100 wires, before the overuse has
reached zero. On seed 2's log it fires at iteration 75 (least 257 at 53,
at least 584 in iterations 66 to 75). On seed 3 it never fires, although
that seed went 32 iterations without a new least at an overuse of 1 to 8
before reaching zero. The case ``tests/cases/pnr/router_diverging.log`` is
seed 2's log to iteration 77.

A stopped seed is placed and routed again without the timing-driven rip-up.
Routing a saved placement with ``--no-pack --no-place`` was tried first and
dropped: the placed design keeps the router settings of its placement run,
and it loses the internal clock constraints that nextpnr derives while
packing, so every clock but the three input ports was timed at the default
12 MHz.

Not checked
-----------

- The heatmaps were read for seed 2 only, at iterations 35, 50, 60 and 65.
- The side-by-side run used the RTL of afe3998, not the release 1.2 RTL;
  the release 1.2 seeds are in ``runs/release_1_2.rst``.
- The static placer is deterministic for a seed here (the placement of seed
  2 repeated its timing cost of 2,225 at iteration 15), which the reroute
  relies on; this was seen on one seed.
