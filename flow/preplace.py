# Placement constraints ahead of the placer

# Keep the crossing phase sample within two tiles of the left PLL (X2/Y94), so that its
# route from CLKOS stays short on every seed. nextpnr only warns about a region on a
# missing cell, so the name is checked first.
sample = "clocks.phase_sample_TRELLIS_FF_Q"
found = False
for item in ctx.cells:
    if item.first == sample:
        found = True
if not found:
    raise RuntimeError("preplace: no cell " + sample)
ctx.createRectangularRegion("phase_sample", 3, 92, 4, 94)
ctx.constrainCellToRegion(sample, "phase_sample")
print("preplace: %s kept in x 3..4, y 92..94 beside the left PLL" % sample)
