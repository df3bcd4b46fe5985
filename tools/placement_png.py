#!/usr/bin/env python3
"""Placement picture from a nextpnr placed SVG."""

import argparse
import ast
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


# 5 x 7 glyphs, one string of five bits per row
GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "_": "00000 00000 00000 00000 00000 00000 11111", ".": "00000 00000 00000 00000 00000 01100 01100",
    "-": "00000 00000 00000 11111 00000 00000 00000", ",": "00000 00000 00000 00000 01100 00100 01000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00000 00001 00010 00100 01000 10000 00000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "%": "11000 11001 00010 00100 01000 10011 00011", " ": "00000 00000 00000 00000 00000 00000 00000",
}
TEXT = (0, 0, 0)
REGION_LINE = (60, 60, 60)
LEGEND_WIDTH = 110


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def plot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[(y * self.width + x) * 3:(y * self.width + x) * 3 + 3] = bytes(colour)

    def box(self, x, y, w, h, colour):
        for dx in range(w):
            for dy in range(h):
                self.plot(x + dx, y + dy, colour)

    def frame(self, x0, y0, x1, y1, colour):
        for x in range(x0, x1 + 1):
            self.plot(x, y0, colour)
            self.plot(x, y1, colour)
        for y in range(y0, y1 + 1):
            self.plot(x0, y, colour)
            self.plot(x1, y, colour)

    def text(self, x, y, string, colour=TEXT, size=2):
        for index, char in enumerate(string.upper()):
            rows = GLYPHS.get(char, GLYPHS[" "]).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + (index * 6 + column) * size, y + row * size, size, size, colour)


def read_regions(path):
    """REGIONS list of a place_regions.py script, read without running it."""
    tree = ast.parse(path.read_text())
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", "") == "REGIONS" for t in node.targets):
            return [(name, box) for name, box, _ in ast.literal_eval(node.value)]
    raise ValueError(f"no REGIONS list in {path}")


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
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PREFIX[,PREFIX]",
                        help="colour the cells under these prefixes as one unit named LABEL (repeatable)")
    parser.add_argument("--regions", type=Path, help="place_regions.py script whose rectangles are outlined")
    args = parser.parse_args()

    groups = []
    for entry in args.group:
        label, _, prefixes = entry.partition("=")
        if not label or not prefixes:
            print(f"placement_png: FAILED, --group {entry} is not LABEL=PREFIX[,PREFIX]")
            return 1
        groups.append((label, tuple(prefixes.split(","))))
    regions = []
    if args.regions:
        try:
            regions = read_regions(args.regions)
        except (OSError, ValueError, SyntaxError) as error:
            print(f"placement_png: FAILED, {error}")
            return 1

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
    legend = LEGEND_WIDTH + 12 * max([len(label) for label, _ in groups] + [24]) if args.netlist else 0
    canvas = Canvas(width + legend, max(height, 200))
    plot = canvas.plot

    def tile_pixel(tile_x, tile_y):
        return (int((TILE_OFFSET + TILE_PITCH * tile_x + TILE_PITCH / 2) * scale),
                int((TILE_OFFSET + TILE_PITCH * tile_y + TILE_PITCH / 2) * scale))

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
            if not match:
                continue
            if groups:
                unit = next((label for label, prefixes in groups if name.startswith(prefixes)), None)
                if unit is None:
                    continue
            else:
                unit = unit_of(name, args.depth)
            units.setdefault(unit, []).append((int(match.group(1)), int(match.group(2))))
        if groups:
            ranked = [(label, units[label]) for label, _ in groups if label in units]
            missing = [label for label, _ in groups if label not in units]
            if missing:
                print(f"placement_png: FAILED, no placed cells for {', '.join(missing)}")
                return 1
        else:
            ranked = sorted(units.items(), key=lambda item: -len(item[1]))
        print(f"{'unit':<40} {'cells':>7} {'centre':>10} {'x range':>10} {'y range':>10}  colour")
        shown = ranked[:len(UNIT_COLOURS)]
        for index, (unit, places) in enumerate(shown):
            colour = UNIT_COLOURS[index % len(UNIT_COLOURS)]
            xs = [p[0] for p in places]
            ys = [p[1] for p in places]
            centre = f"{sum(xs) // len(xs)},{sum(ys) // len(ys)}"
            print(f"{unit:<40} {len(places):>7} {centre:>10} {min(xs):>4}-{max(xs):<5} {min(ys):>4}-{max(ys):<5} "
                  f" #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}")

            # Name the unit in the legend
            row = 12 + index * 22
            canvas.box(width + 12, row, 14, 14, colour)
            canvas.text(width + 34, row, f"{unit} {len(places)}")

        # Paint the largest unit first, so the small ones stay visible on top
        for index, (unit, places) in sorted(enumerate(shown), key=lambda item: -len(item[1][1])):
            for tile_x, tile_y in places:
                centre_x, centre_y = tile_pixel(tile_x, tile_y)
                canvas.box(centre_x, centre_y, 3, 3, UNIT_COLOURS[index % len(UNIT_COLOURS)])

    # Outline the placement regions
    for name, (x0, y0, x1, y1) in regions:
        left, top = tile_pixel(x0, y0)
        right, bottom = tile_pixel(x1, y1)
        half = int(TILE_PITCH * scale / 2) + 1
        canvas.frame(left - half, top - half, right + half, bottom + half, REGION_LINE)
        canvas.text(left - half + 3, top - half + 3, name, REGION_LINE, size=1)

    write_png(args.png, canvas.width, canvas.height, canvas.pixels)
    print(f"placement_png: wrote {args.png} ({canvas.width} x {canvas.height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
