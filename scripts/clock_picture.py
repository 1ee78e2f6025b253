#!/usr/bin/env python3
"""Draw the routed clk_core tree of a DEF over the die, its nets coloured by level."""
import argparse
import re
import struct
import sys
import zlib
from collections import deque

import klayout.db as db
import klayout.lay as lay

PASSING = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|mux2i?|s?dlclkp)_")
SKIPPED = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
DELAY = re.compile(r"_delay\d+$")
REPEATER = re.compile(r"_tap\d+_repeater$")
TRUNK = re.compile(r"(clock_mux\.u_cell|_root_inverter|_(north|south)_line\d+|_lane_driver|_tap\d+_(driver|repeater))$")
COMPONENT = re.compile(
    r"^- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?"
    r"(?: \+ SOURCE \S+)? ;$"
)
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
                "SHIELDNET", "FIXEDBUMP", "FREQUENCY", "XTALK"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Drawn bottom up, each as (fill, frame)
STYLES = {
    "sram": (0xe4e4e4, 0x9a9a9a),
    "die": (0xffffff, 0x000000),
    "leaf": (0xa8bdd6, 0xa8bdd6),
    "level3": (0x1f78b4, 0x1f78b4),
    "level2": (0x7b3fa8, 0x7b3fa8),
    "level1": (0x18a058, 0x18a058),
    "head": (0xf08c00, 0xf08c00),
    "trunk": (0xd7191c, 0xd7191c),
    "pin": (0x000000, 0x000000),
}

# Wires and cells are drawn this many pixels wide, far wider than they are, so that they can be seen.
WIRE_PIXELS = {"trunk": 3.0, "head": 2.0, "level1": 1.5, "level2": 1.5, "level3": 1.5, "leaf": 1.0}
CELL_PIXELS = {"trunk": 8.0, "head": 5.0, "level1": 3.0, "level2": 3.0, "level3": 3.0, "delay": 3.0}


def fail(message):
    sys.exit(f"clock_picture: {message}")


def open_input(path, mode="r"):
    try:
        return open(path, mode)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LEF
def read_lefs(paths):
    lef = {"sizes": {}, "outputs": {}, "clock_pins": {}, "blocks": set(), "vias": set(), "layers": set()}
    for path in paths:
        macro = pin = layer = None
        with open_input(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    lef["outputs"][macro] = set()
                    lef["clock_pins"][macro] = set()
                elif macro is None and words[0] == "VIA" and len(words) >= 2:
                    lef["vias"].add(words[1])
                elif macro is None and words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    lef["layers"].add(layer)
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    lef["blocks"].add(macro)
                elif macro and words[0] == "SIZE":
                    lef["sizes"][macro] = (float(words[1]), float(words[3]))
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    lef["outputs"][macro].add(pin)
                elif macro and pin and words[:2] == ["USE", "CLOCK"]:
                    lef["clock_pins"][macro].add(pin)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == layer:
                        layer = None
    if not lef["layers"]:
        fail("the LEFs hold no routing layer, so the technology LEF is missing")
    return lef


# DEF
# One statement at a time, with its byte offset, so that a net can be read again later.
def statements(handle, offset=0):
    lines = []
    start = offset
    for line in handle:
        if not lines:
            start = offset
        offset += len(line)
        stripped = line.strip()
        if not stripped:
            continue
        lines.append(stripped)
        if stripped.endswith(b";") or (len(lines) == 1 and stripped.startswith(b"END ")):
            yield start, b" ".join(lines).decode()
            lines = []
    if lines:
        yield start, b" ".join(lines).decode()


# The first pass keeps the components, the pins, and the connections and offset of every net.
def read_def(path):
    design = {"units": None, "die": None, "masters": {}, "places": {}, "pins": {}, "nets": {}, "vias": set()}
    section = None
    declared = {}
    counted = {}
    with open_input(path, "rb") as handle:
        for start, text in statements(handle):
            words = text.split()
            if words[:2] == ["END", section]:
                section = None
            elif section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "VIAS"):
                    section = words[0]
                    declared[section] = int(words[1])
                    counted[section] = 0
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(value) for value in re.findall(r"-?\d+", text)[:4])
            elif words[0] != "-":
                fail(f"unparsed {section} statement at byte {start}: {text[:80]}")
            elif section == "VIAS":
                design["vias"].add(words[1])
            elif section == "COMPONENTS":
                counted[section] += 1
                match = COMPONENT.match(text)
                if not match:
                    fail(f"unparsed component at byte {start}: {text[:120]}")
                name, master, x, y, orientation = match.groups()
                if not SKIPPED.search(master):
                    design["masters"][name] = master
                    if x is not None:
                        design["places"][name] = (int(x), int(y), orientation)
            elif section == "PINS":
                counted[section] += 1
                match = PLACEMENT.search(text)
                if match:
                    design["pins"][words[1]] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                counted[section] += 1
                head = text.split(" + ", 1)[0].rstrip(" ;")
                if CONNECTION.sub(" ", head).split() != ["-", words[1]]:
                    fail(f"unparsed connections of net {words[1]}: {head[:120]}")
                design["nets"][words[1]] = (start, CONNECTION.findall(head))
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA statement")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            fail(f"{path} has no {section} section")
        if declared[section] != counted[section]:
            fail(f"{path} declares {declared[section]} {section.lower()} and holds {counted[section]}")
    return design


# TREE
# The walk starts at the clock pin and passes through the root mux, buffers, delay cells and clock
# gates. The clock pin of a register, latch or macro ends a branch, and so does a diode or a dummy
# load that drives nothing.
def walk_tree(pin_name, design, lef):
    masters = design["masters"]
    nets = design["nets"]
    driven = {}
    root = []
    for net, (_, connections) in nets.items():
        for instance, pin in connections:
            if instance == "PIN" and pin == pin_name:
                root.append(net)
            elif pin in lef["outputs"].get(masters.get(instance), ()):
                driven[instance] = net
    if len(root) != 1:
        fail(f"{len(root)} nets reach the pin {pin_name}")

    tree = {"nets": {root[0]: None}, "cells": {}, "sinks": 0, "dummies": 0}
    queue = deque(root)
    while queue:
        net = queue.popleft()
        for instance, pin in nets[net][1]:
            master = masters.get(instance)
            if instance == "PIN" or pin in lef["outputs"].get(master, ()):
                continue
            if master is None:
                fail(f"net {net} reaches {instance}, which is not a component")
            gate = "dlclkp" in master
            passing = PASSING.search(master) and (gate or pin not in lef["clock_pins"].get(master, ()))
            if master in lef["blocks"] or not passing:
                tree["sinks"] += 1
            elif instance not in driven:
                tree["dummies"] += 1
            elif instance not in tree["cells"]:
                tree["cells"][instance] = net
                tree["nets"][driven[instance]] = instance
                queue.append(driven[instance])
    return tree


# LEVELS
# The trunk (the root mux, its inverter, the lines, the lane driver and the tap drivers) is stage 2,
# the heads below it stage 3, and each level below a head one more, delay cells left out. A leaf
# drives sinks alone.
def stages(tree):
    stage = {}
    for cell in tree["cells"]:
        chain = []
        while cell is not None and cell not in stage:
            chain.append(cell)
            cell = tree["nets"][tree["cells"][cell]]
        count = stage.get(cell, 2)
        for link in reversed(chain):
            if TRUNK.search(link):
                count = 2
            elif not DELAY.search(link):
                count += 1
            stage[link] = count
    return stage


def level_style(stage):
    if stage <= 2:
        return "trunk"
    if stage == 3:
        return "head"
    return f"level{min(stage - 3, 3)}"


# ROUTES
# The wires of one net as (x0, y0, x1, y1), read again from its offset. Vias and patches are
# checked and left out. None means the net has no wiring at all.
def read_routes(handle, offset, name, vias, layers):
    handle.seek(offset)
    _, text = next(statements(handle, offset))
    words = text.split()
    if words[:2] != ["-", name]:
        fail(f"net {name} is not at byte {offset}")
    segments = []
    wired = False
    position = words.index("+") if "+" in words else len(words) - 1
    while words[position] != ";":
        if words[position] != "+":
            fail(f"net {name}: unparsed word {words[position]}")
        keyword = words[position + 1]
        position += 2
        if keyword in WIRING:
            wired = True
            position = read_wiring(words, position, name, vias, layers, segments)
        elif keyword in NET_KEYWORDS:
            while words[position] not in ("+", ";"):
                position += 1
        else:
            fail(f"net {name}: unknown keyword {keyword}")
    return segments if wired else None


def coordinate(word, previous, name):
    if word == "*" and previous is not None:
        return previous
    try:
        return int(word)
    except ValueError:
        fail(f"net {name}: {word} is not a coordinate here")


def read_wiring(words, position, name, vias, layers, segments):
    while True:
        if words[position] not in layers:
            fail(f"net {name}: {words[position]} is not a routing layer")
        position += 1
        point = None
        virtual = False
        while True:
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                if end - position not in (3, 4):
                    fail(f"net {name}: unparsed point {' '.join(words[position:end + 1])}")
                x = coordinate(words[position + 1], point and point[0], name)
                y = coordinate(words[position + 2], point and point[1], name)
                if point and not virtual and (x, y) != point:
                    segments.append((point[0], point[1], x, y))
                point = (x, y)
                virtual = False
                position = end + 1
            elif word == "VIRTUAL":
                virtual = True
                position += 1
            elif word == "TAPER":
                position += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif word == "RECT":
                if words[position + 1] != "(" or words[position + 6] != ")":
                    fail(f"net {name}: unparsed RECT")
                position += 7
            elif word in vias:
                position += 2 if words[position + 1] in ORIENTATIONS else 1
            elif word == "NEW":
                position += 1
                break
            elif word in ("+", ";"):
                return position
            else:
                fail(f"net {name}: unparsed word {word} in the wiring")


# DRAWING
def square(x, y, size):
    return (round(x - size / 2), round(y - size / 2), round(x + size / 2), round(y + size / 2))


def draw(path, width, design, shapes):
    units = design["units"]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("clock_tree")
    for number, style in enumerate(STYLES):
        index = layout.layer(number, 0)
        for box in shapes.get(style, ()):
            top.shapes(index).insert(db.Box(*box))

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for number, (style, (fill, frame)) in enumerate(STYLES.items()):
        properties = lay.LayerProperties()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if style == "die" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    box = db.DBox(*(value / units for value in design["die"]))
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
    return height


# A text chunk after the header names the script and its input.
def add_comment(path, source):
    with open(path, "rb") as handle:
        picture = handle.read()
    text = f"Comment\0Generated by scripts/clock_picture.py from {source}".encode()
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text) & 0xFFFFFFFF)
    header_end = 8 + 8 + struct.unpack(">I", picture[8:12])[0] + 4
    with open(path, "wb") as handle:
        handle.write(picture[:header_end] + chunk + picture[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--pin", default="clk_core", help="clock pin at the root of the tree")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lefs(args.lef)
    design = read_def(args.def_path)
    units = design["units"]
    if args.pin not in design["pins"]:
        fail(f"{args.def_path} has no placed pin {args.pin}")
    tree = walk_tree(args.pin, design, lef)
    stage = stages(tree)
    cells = tree["cells"]
    taps = [cell for cell in cells if re.fullmatch(rf"{args.pin}_tap\d+_driver", cell)]
    heads = [cell for cell in cells if stage[cell] == 3 and not DELAY.search(cell)]
    if not taps:
        fail(f"{args.def_path} has no {args.pin} trunk: no tap driver below the root mux")
    if not heads:
        fail(f"{args.def_path} has no heads on the {args.pin} taps")
    leaves = {driver for net, driver in tree["nets"].items()
              if driver and not any(instance in cells for instance, _ in design["nets"][net][1] if instance != driver)}
    pixel = (design["die"][2] - design["die"][0]) / args.width
    shapes = {"die": [design["die"]]}

    # SRAMS
    for name, master in design["masters"].items():
        if master in lef["blocks"]:
            x, y, orientation = design["places"][name]
            width, height = lef["sizes"][master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            shapes.setdefault("sram", []).append((x, y, x + round(width * units), y + round(height * units)))

    # NETS
    vias = lef["vias"] | design["vias"]
    wires = 0
    with open_input(args.def_path, "rb") as handle:
        for net, driver in tree["nets"].items():
            style = "leaf" if driver in leaves else level_style(stage[driver] if driver else 0)
            half = WIRE_PIXELS[style] * pixel / 2
            segments = read_routes(handle, design["nets"][net][0], net, vias, lef["layers"])
            if segments is None:
                fail(f"net {net} has no wiring, so {args.def_path} is not routed")
            for x0, y0, x1, y1 in segments:
                shapes.setdefault(style, []).append((round(min(x0, x1) - half), round(min(y0, y1) - half),
                                                     round(max(x0, x1) + half), round(max(y0, y1) + half)))
            wires += len(segments)

    # CELLS
    for cell in cells:
        style = level_style(stage[cell])
        size = CELL_PIXELS["delay" if DELAY.search(cell) else style] * pixel
        x, y, _ = design["places"][cell]
        width, height = lef["sizes"][design["masters"][cell]]
        shapes.setdefault(style, []).append(square(x + width * units / 2, y + height * units / 2, size))
    shapes["pin"] = [square(*design["pins"][args.pin], CELL_PIXELS["trunk"] * pixel)]

    height = draw(args.out, args.width, design, shapes)
    add_comment(args.out, args.def_path)
    print(f"{args.out}: {args.width} x {height} pixels, {len(tree['nets'])} nets routed with {wires} wires, "
          f"{len(cells)} tree cells ({len(taps)} tap drivers, {len(heads)} heads), {tree['sinks']} sinks, "
          f"{tree['dummies']} dummy loads")


if __name__ == "__main__":
    main()
