# Placement regions for nextpnr (--pre-place)

# Each interface unit is kept beside its bank and PLL, and the block takes the
# columns left of the control strip and of the SDRAM and USB strip. A cell is
# held in the first region whose prefix matches its name. The derivation of each rectangle is in the floorplan
# document. Coordinates are nextpnr tiles (X 0 to 126, Y 0 to 95).
REGIONS = [
    ("capture_left", (1, 66, 12, 93), (
        "u_fpga.u_capture.",
        "u_fpga.u_capture_stage_near.",
        "u_fpga.u_video_bundle.",
        "u_fpga.u_video_snapshot.",
        "u_fpga.abort_seen",
        "u_fpga.video_aborts",
        "u_fpga.frames_captured",
        "u_fpga.frame_open",
        "u_fpga.idle_cycles",
        "u_fpga.video_event_toggle",
    )),
    ("capture_mid", (56, 70, 64, 93), (
        "u_fpga.u_capture_stage_mid.",
        # These two flops drive both edges of the die, so they sit halfway
        "u_fpga.rst_video_TRELLIS_FF_Q",
        "u_fpga.capture_flush_TRELLIS_FF_Q",
    )),
    ("sdram_right", (106, 47, 124, 93), (
        "u_fpga.u_capture_stage_far.",
        "u_fpga.u_capture_fifo.",
        "u_fpga.u_speed_bridge.",
        "u_fpga.u_pixel_fifo.wr_",
        "u_fpga.u_pixel_fifo.mem",
        "u_fpga.u_readback_fifo.wr_",
        "u_fpga.u_readback_request.dst_",
        "u_fpga.u_readback_request.toggle_sync",
        "u_fpga.u_readback_request.toggle_seen",
        "u_fpga.u_readback_request.toggle_delay",
        "u_fpga.u_readback_request.toggle_late",
        "u_fpga.u_readback_request.mirror",
        "u_fpga.u_readback_request.take",
        "u_fpga.u_sdram_bundle.",
        "u_fpga.u_sdram_snapshot.",
        "u_fpga.flush_capture_read",
        "u_fpga.flush_pixel_write",
    )),
    # The result FIFO's 16 RAMs need more than the 14 RAM sites of the USB
    # strip, so they may also take the five RAM columns of the control strip
    # in the same two rows
    ("usb_ram", (96, 2, 124, 46), (
        "u_fpga.u_result_fifo.bank",
    )),
    ("usb_right", (106, 2, 124, 46), (
        "u_fpga.u_usb_bridge.",
        "u_fpga.u_result_fifo.",
        "u_fpga.u_readback_fifo.",
        "u_fpga.u_readback_request.",
    )),
    ("control", (96, 2, 105, 93), (
        "u_fpga.u_apb_master.",
        "u_fpga.u_apb_decoder.",
        "u_fpga.u_fpga_regs.",
        "u_fpga.u_trace.",
        "u_fpga.u_unpacker.",
        "u_fpga.u_pixel_fifo.",
    )),
    ("block_middle", (2, 2, 95, 93), (
        "u_fpga.u_block.",
    )),
]

# Only logic and hard blocks are held. I/O cells, PLLs and clock buffers keep
# the sites that the constraints file and the packer gave them.
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
CAPACITY_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")

# Count the sites of each region
capacity = {name: dict.fromkeys(CAPACITY_TYPES, 0) for name, _, _ in REGIONS}
for bel in ctx.getBels():
    bel_type = str(ctx.getBelType(bel))
    if bel_type not in CAPACITY_TYPES:
        continue
    location = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1), _ in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            capacity[name][bel_type] += 1

# Create the regions
for name, (x0, y0, x1, y1), _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# Synthesis names a flop, LUT or multiplier after the net it drives. Where
# that net had no name of its own, the cell's name is pieced together from a
# chain of other cells and may start with another unit's prefix, so such cells
# are left to the placer. Block RAMs keep their instance names.
MARKERS = ("_LUT4_", "_CCU2C_", "_TRELLIS_FF_", "_TRELLIS_DPR16X4_", "_DP16KD_", "_MULT18X18D_")


def named_by_its_own_net(cell_name):
    last = cell_name.split(".")[-1] + "_"
    return sum(last.count(marker) for marker in MARKERS) <= 1


# Hold every cell of the read-back FIFO, because its sides lie in two regions
# and a level LUT left to the placer drifts toward the other side. A pieced name
# starting with a side's prefix belongs to that side's clock.
WHOLE_UNITS = ("u_fpga.u_readback_fifo.",)


# Choose each cell's region by its name
chosen = {}
for cell_name, cell in ctx.cells:
    if str(cell.type) not in PLACED_TYPES:
        continue
    if (str(cell.type) in ("TRELLIS_COMB", "TRELLIS_FF", "MULT18X18D") and not named_by_its_own_net(cell_name)
            and not cell_name.startswith(WHOLE_UNITS)):
        continue
    for name, _, prefixes in REGIONS:
        if cell_name.startswith(prefixes):
            chosen[cell_name] = name
            break

# Give every cell of a carry chain one region, because the placer moves a
# chain whole. The packer's feed-in cells carry no unit name. The region of
# most held cells wins, and a chain with no held cell takes the region that
# most of its cell names match.
chain_next = {}
for cell_name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_COMB" or "FCO" not in cell.ports or cell.ports["FCO"].net is None:
        continue
    for user in cell.ports["FCO"].net.users:
        if str(user.port) == "FCI" and str(user.cell.type) == "TRELLIS_COMB":
            chain_next[cell_name] = str(user.cell.name)
chain_head = set(chain_next) - set(chain_next.values())

NEIGHBOUR_FANOUT = 32

chained = 0
split_chains = 0
for head in chain_head:
    members = [head]
    while members[-1] in chain_next:
        members.append(chain_next[members[-1]])
    votes = {}
    for member in members:
        if member in chosen:
            votes[chosen[member]] = votes.get(chosen[member], 0) + 1
    # A chain with no held cell goes where the held cells that drive it or
    # take its outputs are. Its cells' names are pieced together from other
    # nets and can name a unit at the far edge of the die, so they vote only
    # when no neighbour is held.
    if not votes:
        for member in members:
            for _, port in ctx.cells[member].ports:
                net = port.net
                if net is None or len(net.users) > NEIGHBOUR_FANOUT:
                    continue
                neighbours = []
                for user in net.users:
                    neighbours.append(user.cell)
                if net.driver.cell is not None:
                    neighbours.append(net.driver.cell)
                for neighbour in neighbours:
                    region = chosen.get(str(neighbour.name))
                    if region is not None and str(neighbour.name) not in members:
                        votes[region] = votes.get(region, 0) + 1
    if not votes:
        for member in members:
            for name, _, prefixes in REGIONS:
                if member.startswith(prefixes):
                    votes[name] = votes.get(name, 0) + 1
                    break
    if not votes:
        continue
    if len(votes) > 1:
        split_chains += 1
    winner = max(votes, key=votes.get)
    for member in members:
        if chosen.get(member) != winner:
            chosen[member] = winner
            chained += 1
print(f"place_regions: {chained} carry cells given the region of their chain, {split_chains} chains held in two regions")

# A flop and the LUT on its data input share a slice, and the placer cannot
# legalise the pair if they are held in two regions. A flop is named after its
# register, but synthesis often names the LUT after a net of another unit, so
# the LUT takes the flop's region. Carry and RAM LUTs keep theirs, because their
# chain or RAM must stay whole, and the flop follows them instead.
moved = 0
for cell_name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or "DI" not in cell.ports:
        continue
    net = cell.ports["DI"].net
    if net is None or net.driver.cell is None or str(net.driver.cell.type) != "TRELLIS_COMB":
        continue
    lut = net.driver.cell
    lut_name = str(lut.name)
    if chosen.get(cell_name) == chosen.get(lut_name):
        continue
    mode = str(lut.params["MODE"]) if "MODE" in lut.params else "LOGIC"
    if mode == "LOGIC" and cell_name in chosen:
        chosen[lut_name] = chosen[cell_name]
    elif mode != "LOGIC" and lut_name in chosen:
        chosen[cell_name] = chosen[lut_name]
    else:
        continue
    moved += 1

# Stop here rather than leave the legaliser searching for ever
for cell_name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or "DI" not in cell.ports or cell_name not in chosen:
        continue
    net = cell.ports["DI"].net
    if net is None or net.driver.cell is None or str(net.driver.cell.name) not in chosen:
        continue
    if chosen[str(net.driver.cell.name)] != chosen[cell_name] and len(net.users) == 1:
        raise RuntimeError(f"place_regions: {cell_name} and the LUT that drives it are held in two regions")

placed = {name: dict.fromkeys(CAPACITY_TYPES + ("TRELLIS_RAMW", "ALU54B"), 0) for name, _, _ in REGIONS}
for cell_name, name in chosen.items():
    ctx.constrainCellToRegion(cell_name, name)
    placed[name][str(ctx.cells[cell_name].type)] += 1
print(f"place_regions: {moved} flop and LUT pairs brought into one region")
free = 0
for cell_name, cell in ctx.cells:
    if str(cell.type) in PLACED_TYPES and cell_name not in chosen:
        free += 1
print(f"place_regions: {len(chosen)} cells held, {free} left to the placer")

# Report each region's fill, and stop on an empty or overfull one
print(f"place_regions: {'region':<13} {'X':>7} {'Y':>7} {'LUT4':>13} {'FF':>13} {'EBR':>7} {'MULT':>7}")
for name, (x0, y0, x1, y1), _ in REGIONS:
    fills = []
    for cell_type in CAPACITY_TYPES:
        used, sites = placed[name][cell_type], capacity[name][cell_type]
        if used > sites:
            raise RuntimeError(f"place_regions: {name} holds {used} {cell_type} cells but only {sites} sites")
        fills.append(f"{used}/{sites}")
    print(f"place_regions: {name:<13} {x0:>3}-{x1:<3} {y0:>3}-{y1:<3} {fills[0]:>13} {fills[1]:>13} "
          f"{fills[2]:>7} {fills[3]:>7}")
    if sum(placed[name].values()) == 0:
        raise RuntimeError(f"place_regions: no cells found for {name}")
