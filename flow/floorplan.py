# Floorplan of the image, run by nextpnr before placement (--pre-place).
#
# Only the two receivers are held in rectangles of PLC sites, next to their LVDS
# pins on the left edge (link B pins in rows 11 to 20, link A in rows 35 to 41,
# both forwarded clocks in row 44). Without them the placer drew the receivers'
# sclk logic to the middle of the die, 50 to 60 columns from their I/O registers.
# Rectangles for the decoders, compressors and the replay engine made the static
# placer's legalisation stall, so everything else is placed freely.
REGIONS = {
    # unit: (x0, y0, x1, y1)
    "link_b": (2, 2, 30, 45),
    "link_a": (2, 20, 30, 62),
}

for unit, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(unit, x0, y0, x1, y1)

# I/O logic and clock cells keep the sites of their pins
fabric = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
count = {}
for cell_name, cell in ctx.cells:
    unit = cell_name.split(".")[0]
    if "." in cell_name and unit in REGIONS and str(cell.type) in fabric:
        ctx.constrainCellToRegion(cell_name, unit)
        count[unit] = count.get(unit, 0) + 1

missing = [unit for unit in REGIONS if unit not in count]
if missing:
    raise RuntimeError("floorplan: no cells found for " + ", ".join(missing))
print("floorplan: " + ", ".join("%s %d cells" % item for item in sorted(count.items())))
