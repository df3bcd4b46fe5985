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
