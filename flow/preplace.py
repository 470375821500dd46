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

# Keep the crossing clock divider in one tile beside the timing pair (X0/Y92). Its clock is the
# raw pin on fabric routing, so the placer's split of the counter over two tiles on seed 4 of
# release 1.1 gave 0.72 ns of clock skew inside it and left 0.006 ns of hold. The flip-flops and
# the LUTs that feed their DI share each slice, so each pair is pinned together.
pairs = []
for item in ctx.cells:
    if item.second.type == "TRELLIS_FF" and item.first.startswith("clocks.timing_divider_TRELLIS_FF_Q"):
        lut = None
        for port in item.second.ports:
            if port.first == "DI" and port.second.net is not None:
                lut = port.second.net.driver.cell.name
        pairs.append((item.first, lut))
pairs.sort()
if len(pairs) != 4 or None in [lut for flop, lut in pairs]:
    raise RuntimeError("preplace: the crossing clock divider is not four flip-flops fed by their own LUTs: %s" % pairs)
ctx.createRectangularRegion("timing_divider", 2, 93, 2, 93)
for bit, (flop, lut) in enumerate(pairs):
    slice_name = "X2/Y93/SLICE%s" % "AB"[bit // 2]
    for cell, site in ((flop, "%s.FF%d" % (slice_name, bit % 2)), (lut, "%s.K%d" % (slice_name, bit % 2))):
        ctx.constrainCellToRegion(cell, "timing_divider")
        for item in ctx.cells:
            if item.first == cell:
                item.second.setAttr("BEL", site)
print("preplace: crossing clock divider pinned to X2/Y93, slices A and B")

