# SRAM transport stages and ECC held on the right of the die, and the SPI MISO
# register by its pad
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

# SPI MISO register, held by its pad in the top-left corner. On seeds 2 and 3
# of 71b67af the placer put it beside the SPI slave in the middle of the die,
# 7.28 and 7.84 ns from the pad against the 7 ns of the SPI budget (crossing
# row C28). The register's own input takes the long route instead, inside
# one core_clk period.
ctx.createRectangularRegion("spi_miso", 4, 1, 22, 12)

count = 0
for name, cell in ctx.cells:
    if name.startswith("spi.spi_miso_TRELLIS_FF_Q"):
        ctx.constrainCellToRegion(name, "spi_miso")
        count += 1
print("sram_floorplan: %d cells held in spi_miso" % count)
if count == 0:
    raise RuntimeError("sram_floorplan: no MISO register matched")
