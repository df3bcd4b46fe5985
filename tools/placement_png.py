#!/usr/bin/env python3
"""Placement picture from a nextpnr placed SVG."""

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

RECT = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="([0-9.]+)" height="([0-9.]+)" '
                  r'stroke="([^"]+)" fill="([^"]+)"/>')
VIEWBOX = re.compile(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"')
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# nextpnr draws one ECP5 tile every 50 SVG units, starting at 10
TILE_PITCH = 50.0
TILE_OFFSET = 10.0

BACKGROUND = (255, 255, 255)
EMPTY_BEL = (228, 228, 228)
USED_BEL = (200, 40, 40)
UNIT_COLOURS = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def unit_of(cell, depth):
    parts = [re.sub(r"\[\d+\]", "", part) for part in cell.split(".")[:-1]]
    if not parts:
        return "top"
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("svg", type=Path, help="nextpnr --placed-svg output")
    parser.add_argument("png", type=Path, help="picture to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--netlist", type=Path, help="placed JSON (nextpnr --write) to colour cells by unit")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    print(f"placement_png: reading {args.svg}")
    try:
        text = args.svg.read_text()
    except OSError as error:
        print(f"placement_png: FAILED, {error}")
        return 1
    box = VIEWBOX.search(text)
    rects = RECT.findall(text)
    if not box or not rects:
        print("placement_png: FAILED, no viewBox or no bel rectangles in the SVG")
        return 1
    scale = args.width / float(box.group(1))
    width, height = args.width, max(1, int(float(box.group(2)) * scale))
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def plot(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    # Draw every bel, used ones on top
    used = 0
    for pass_used in (False, True):
        for x, y, w, h, _stroke, fill in rects:
            is_used = fill != "none"
            if is_used != pass_used or fill == "#fff":
                continue
            used += is_used
            colour = USED_BEL if is_used else EMPTY_BEL
            centre_x = int((float(x) + float(w) / 2) * scale)
            centre_y = int((float(y) + float(h) / 2) * scale)
            size = 2 if is_used else 1
            for dx in range(size):
                for dy in range(size):
                    plot(centre_x + dx, centre_y + dy, colour)
    print(f"placement_png: {len(rects)} bels, {used} used")

    # Colour cells by unit from the placed netlist
    if args.netlist:
        print(f"placement_png: reading {args.netlist}")
        design = json.loads(args.netlist.read_text())
        module = next(iter(design["modules"].values()))
        units = {}
        for name, cell in module["cells"].items():
            match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if match:
                units.setdefault(unit_of(name, args.depth), []).append((int(match.group(1)), int(match.group(2))))
        ranked = sorted(units.items(), key=lambda item: -len(item[1]))
        print(f"{'unit':<40} {'cells':>7} {'centre':>10} {'x range':>10} {'y range':>10}  colour")
        for index, (unit, places) in enumerate(ranked[:len(UNIT_COLOURS)]):
            colour = UNIT_COLOURS[index % len(UNIT_COLOURS)]
            xs = [p[0] for p in places]
            ys = [p[1] for p in places]
            centre = f"{sum(xs) // len(xs)},{sum(ys) // len(ys)}"
            print(f"{unit:<40} {len(places):>7} {centre:>10} {min(xs):>4}-{max(xs):<5} {min(ys):>4}-{max(ys):<5} "
                  f" #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}")
            for tile_x, tile_y in places:
                centre_x = int((TILE_OFFSET + TILE_PITCH * tile_x + TILE_PITCH / 2) * scale)
                centre_y = int((TILE_OFFSET + TILE_PITCH * tile_y + TILE_PITCH / 2) * scale)
                for dx in range(3):
                    for dy in range(3):
                        plot(centre_x + dx, centre_y + dy, colour)

    write_png(args.png, width, height, pixels)
    print(f"placement_png: wrote {args.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
