# Placement constraints, run by nextpnr before placement

# TX STOP RETIMING
# The retiming flops are bound to one slice beside the tx ECLKSYNCB cells at
# the boundary of banks 2 and 3, so the stop release reaches every tx
# edge-clock gate within half an edge cycle. They are bound rather than held
# in a region, because the static placer's strict legalisation searches only
# around a cell's global position and never finished with them in a small
# region.
stop_cells = []
for name, cell in ctx.cells:
    if name.startswith("clocks.tx_stop_retime") or name.startswith("clocks.tx_stop_TRELLIS_FF"):
        stop_cells.append(cell)
if not stop_cells:
    raise RuntimeError("no tx stop retiming flop found")

stop_bels = []
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if ctx.getBelType(bel) == "TRELLIS_FF" and 121 <= loc.x <= 125 and 44 <= loc.y <= 49:
        stop_bels.append((abs(loc.y - 46.5) - loc.x, loc.z, bel))
stop_bels = [bel for _, _, bel in sorted(stop_bels)]

for cell in stop_cells:
    for bel in stop_bels:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
        if ctx.isBelLocationValid(bel, False):
            break
        ctx.unbindBel(bel)
    else:
        raise RuntimeError(f"no slice for {cell.name}")
report = ["tx_stop_retime " + " ".join(f"{cell.name}@{cell.bel}" for cell in stop_cells)]

# DSP AND EBR ROWS
# Each unit's multipliers and block RAMs are held in the rows the
# architecture plans, and its logic follows them in global placement. Each
# engine group keeps R10 and a part of R34 as its square.
def sites(kind, x0, y0, x1, y1):
    count = 0
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        if ctx.getBelType(bel) == kind and x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            count += 1
    return count

def hold_row(region, prefix, kind, x0, y0, x1, y1, extra=None, exclude=()):
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    if extra:
        for bel in ctx.getBels():
            loc = ctx.getBelLocation(bel)
            if ctx.getBelType(bel) == kind and extra[0] <= loc.x <= extra[2] and extra[1] <= loc.y <= extra[3]:
                ctx.addBelToRegion(region, bel)
    cells = 0
    for name, cell in ctx.cells:
        if cell.type == kind and name.startswith(prefix) and not (exclude and name.startswith(exclude)):
            ctx.constrainCellToRegion(name, region)
            cells += 1
    capacity = sites(kind, x0, y0, x1, y1) + (sites(kind, *extra) if extra else 0)
    if cells == 0 or cells > capacity:
        raise RuntimeError(f"region {region}: {cells} cells on {capacity} sites")
    report.append(f"{region} {cells}/{capacity}")
    return cells

hold_row("group0_dsp", "group0.", "MULT18X18D", 1, 10, 62, 10, extra=(1, 34, 36, 34))
hold_row("group0_ebr", "group0.", "DP16KD", 1, 22, 62, 22, extra=(44, 46, 62, 46))
hold_row("group1_dsp", "group1.", "MULT18X18D", 63, 10, 125, 10, extra=(58, 34, 83, 34))
hold_row("group1_ebr", "group1.", "DP16KD", 63, 22, 125, 22, extra=(63, 46, 89, 46))
hold_row("receiver_ebr", "receiver.", "DP16KD", 1, 46, 28, 46)

# OUTPUT PATH
# Each antenna's final half-band, power multipliers and CFR detector share a
# part of R58, so that the half-band output reaches both squarers in one
# short hop. Antenna A's CFR generators take R58 left of column 40 above
# their pulse RAMs in R70, and antenna B's the right end of R34 above theirs
# in R46 and its detector in R58. Group 0 keeps R34 up to column 36 and
# group 1 its columns 58 to 83, so neither square holds generators. The slot
# gains sit together in R34 above both groups' alignment buffers, so that
# the combiners' adder trees stay in one place. The delay lines stay with
# the trim lines and the sample RAMs.
generators = ("output_path.cfr[0].unit.generator[", "output_path.cfr[1].unit.generator[")
output_dsp = 0
output_dsp += hold_row("slot_gain_dsp", "output_path.slot[", "MULT18X18D", 37, 34, 54, 34)
output_dsp += hold_row("antenna_a_dsp", ("output_path.halfband_a.", "output_path.power_meter.antenna[0].",
                                         "output_path.cfr[0].unit.detector."),
                       "MULT18X18D", 49, 58, 83, 58)
output_dsp += hold_row("antenna_b_dsp", ("output_path.halfband_b.", "output_path.power_meter.antenna[1].",
                                         "output_path.cfr[1].unit.detector."),
                       "MULT18X18D", 87, 58, 125, 58)
output_dsp += hold_row("cfr_a_dsp", generators[0], "MULT18X18D", 1, 58, 39, 58)
output_dsp += hold_row("cfr_b_dsp", generators[1], "MULT18X18D", 87, 34, 125, 34)
hold_row("cfr_a_ebr", generators[0], "DP16KD", 1, 70, 39, 70)
hold_row("cfr_b_ebr", generators[1], "DP16KD", 91, 46, 125, 46)
hold_row("output_ebr", "output_path.", "DP16KD", 40, 70, 125, 82, exclude=generators)

# Every multiplier of the output path must be in one of its parts
multipliers = 0
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D" and name.startswith("output_path."):
        multipliers += 1
if multipliers != output_dsp:
    raise RuntimeError(f"output path: {multipliers} multipliers, {output_dsp} held")

print("FLOORPLAN " + ", ".join(report))
