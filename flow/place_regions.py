# Placement regions for nextpnr (--pre-place)

# Keep the capture unit and its first pipeline stage beside the video pins on
# the left edge. The second stage and the capture FIFO are left to the placer,
# so the path across the die runs from flop to flop.
CAPTURE_PREFIXES = ("u_fpga.u_capture.", "u_fpga.u_capture_stage_near.")
CAPTURE_REGION = ("capture_left", 1, 66, 24, 93)

name, x0, y0, x1, y1 = CAPTURE_REGION
ctx.createRectangularRegion(name, x0, y0, x1, y1)
placed = 0
for cell_name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_FF", "TRELLIS_COMB") or not cell_name.startswith(CAPTURE_PREFIXES):
        continue
    ctx.constrainCellToRegion(cell_name, name)
    placed += 1
if placed == 0:
    raise RuntimeError("place_regions: no capture cells found")
print(f"place_regions: {placed} capture cells kept in {name} (X {x0}-{x1}, Y {y0}-{y1})")
