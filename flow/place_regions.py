# Placement regions for nextpnr (--pre-place)

# Keep the clk_ref flops in one corner next to the oscillator pin. clk_ref runs
# on general routing, so a spread-out clk_ref domain gets clock skew large
# enough to break hold.
REF_PIN = "osc_clk25"
REF_REGION = ("clk_ref_corner", 100, 86, 125, 93)

name, x0, y0, x1, y1 = REF_REGION
ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Find the net driven by the oscillator pin buffer
ref_nets = []
for net_name, net in ctx.nets:
    driver = net.driver.cell
    if driver is not None and driver.type == "TRELLIS_IO" and net_name.startswith(REF_PIN):
        ref_nets.append(net_name)
if len(ref_nets) != 1:
    raise RuntimeError(f"place_regions: expected one {REF_PIN} net, found {ref_nets}")

# Constrain every flop clocked by it
placed = 0
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "CLK" not in cell.ports:
        continue
    clock = cell.ports["CLK"].net
    if clock is not None and clock.name == ref_nets[0]:
        ctx.constrainCellToRegion(cell_name, name)
        placed += 1
print(f"place_regions: {placed} flops on {ref_nets[0]} kept in {name} (X {x0}-{x1}, Y {y0}-{y1})")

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
