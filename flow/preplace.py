# Placement constraints ahead of the placer

# Keep the crossing phase sample within ten tiles of the left PLL (X2/Y94), so that its
# route from CLKOS stays short on every seed. nextpnr only warns about a region on a
# missing cell, so the name is checked first. HeAP could not legalise a region of two by three
# tiles on two seeds of four, because the lane receivers fill the tiles beside the PLL.
sample = "clocks.phase_sample_TRELLIS_FF_Q"
found = False
for item in ctx.cells:
    if item.first == sample:
        found = True
if not found:
    raise RuntimeError("preplace: no cell " + sample)
ctx.createRectangularRegion("phase_sample", 2, 84, 12, 93)
ctx.constrainCellToRegion(sample, "phase_sample")

# Pin the sample to one site of the region as well. The annealer checks the region only for the
# cell that it moves, so a cell swapped into the sample's site pushed it one column out on seed 4
# of the release run, and a site bound by the user is never swapped.
site = "X12/Y92/SLICEA.FF0"
for item in ctx.cells:
    if item.first == sample:
        item.second.setAttr("BEL", site)
print("preplace: %s kept in x 2..12, y 84..93 beside the left PLL, at %s" % (sample, site))
