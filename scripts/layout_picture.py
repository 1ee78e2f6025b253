#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG, with cells coloured by unit and crowded gcells in red."""
import argparse
import re
import struct
import zlib

import numpy as np

UNIT_COLOURS = [
    ("u_lane_array.u_stage", (255, 255, 0)),
    ("u_lane_array.g_stage", (255, 255, 0)),
    ("u_lane_array", (70, 130, 255)),
    ("u_slot_buffer", (0, 230, 230)),
    ("u_bcast", (255, 0, 255)),
    ("u_capture", (255, 160, 0)),
    ("u_smp_if", (255, 160, 0)),
    ("u_ofdm", (60, 200, 60)),
    ("u_gfsk", (160, 255, 120)),
    ("u_peak", (200, 120, 60)),
    ("u_seq", (200, 120, 60)),
    ("u_regs", (180, 180, 255)),
    ("u_res_port", (180, 180, 255)),
    ("clkbuf", (255, 255, 255)),
    ("clkgate", (255, 80, 80)),
]
OTHER = (140, 140, 140)
MACRO = (90, 90, 90)

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def colour_of(name, master):
    if "clkbuf" in master or "clkinv" in master:
        return UNIT_COLOURS[-2][1]
    if "dlclkp" in master:
        return UNIT_COLOURS[-1][1]
    for prefix, colour in UNIT_COLOURS[:-2]:
        if name.startswith(prefix):
            return colour
    return OTHER


def read_def(path):
    units = 1000
    die = None
    cells = []
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += line.rstrip("\n") + " "
                if not line.rstrip().endswith(";"):
                    continue
                match = COMPONENT.match(pending)
                pending = ""
                if match:
                    name, master, x, y, _ = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x), int(y)))
    return units, die, cells


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_congestion(path):
    boxes = []
    if not path:
        return boxes
    pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            overflow = int(match.group(3))
            boxes.append((overflow, *map(float, match.groups()[3:])))
    return boxes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the SRAM outlines")
    parser.add_argument("--congestion", help="global route congestion report")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, cells = read_def(args.def_path)
    sizes = read_macro_sizes(args.lef)
    x0, y0, x1, y1 = args.area if args.area else [value / units for value in die]
    width = int((x1 - x0) / args.scale) + 1
    height = int((y1 - y0) / args.scale) + 1
    colour_sum = np.zeros((height, width, 3))
    count = np.zeros((height, width))
    image = np.zeros((height, width, 3), dtype=np.uint8)

    def pixel(x, y):
        return int((x - x0) / args.scale), int((y - y0) / args.scale)

    # MACROS
    for name, master, x, y in cells:
        if master in sizes:
            macro_width, macro_height = sizes[master]
            left, bottom = pixel(x / units, y / units)
            right, top = pixel(x / units + macro_width, y / units + macro_height)
            image[max(bottom, 0):max(top, 0), max(left, 0):max(right, 0)] = MACRO

    # CELLS
    for name, master, x, y in cells:
        if master in sizes or "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
            continue
        column, row = pixel(x / units, y / units)
        if 0 <= column < width and 0 <= row < height:
            colour_sum[row, column] += colour_of(name, master)
            count[row, column] += 1
    filled = count > 0
    image[filled] = (colour_sum[filled] / count[filled][:, None]).astype(np.uint8)

    # CONGESTION
    for overflow, left, bottom, right, top in read_congestion(args.congestion):
        column0, row0 = pixel(left, bottom)
        column1, row1 = pixel(right, top)
        shade = min(255, 120 + 15 * overflow)
        image[max(row0, 0):max(row1 + 1, 0), max(column0, 0):max(column1 + 1, 0)] = (shade, 0, 0)

    write_png(args.out, image)
    print(f"{args.out}: {width} x {height} pixels, {len(cells)} components")


if __name__ == "__main__":
    main()
