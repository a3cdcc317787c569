# SRAM read and write transport stages and ECC, held on the right of the die
#
# nextpnr pre-place script. The near transport stages stay free, so the
# placer keeps them by their pins. The far stages and the ECC go into one
# region beside the right-edge data pins, because on seed 3 of 89b73dd the
# placer put a far read stage by its bottom-edge pin, 4.8 ns of route from the
# syndrome logic.

ctx.createRectangularRegion("sram_ecc", 88, 36, 124, 92)

held = ("rings.transport_read_far", "rings.transport_dq_far", "rings.ecc.")
count = 0
for name, cell in ctx.cells:
    if name.startswith(held):
        ctx.constrainCellToRegion(name, "sram_ecc")
        count += 1
print("sram_floorplan: %d cells held in sram_ecc" % count)
if count == 0:
    raise RuntimeError("sram_floorplan: no cell matched")
