# Placement and net endpoints, written by nextpnr before routing

# PLACEMENT DUMP
# A seed that the router watch stops leaves no placed design, so the cell
# locations and every net's end points are written here for
# scripts/congestion.py, which reads them with the router's heatmaps.
import os

out = os.environ.get("PNR_OUT")
if not out:
    raise RuntimeError("PNR_OUT not set")

with open(os.path.join(out, "placement.txt"), "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        handle.write(f"C {loc.x} {loc.y} {name}\n")
    for name, net in ctx.nets:
        if net.driver.cell is None or net.driver.cell.bel is None:
            continue
        ends = []
        cells = [net.driver.cell]
        for user in net.users:
            cells.append(user.cell)
        for cell in cells:
            if cell is not None and cell.bel is not None:
                loc = ctx.getBelLocation(cell.bel)
                ends.append(f"{loc.x},{loc.y}")
        if len(ends) > 1:
            handle.write(f"N {name} {' '.join(ends)}\n")
print("PLACEMENT written")
