"""Draw a small picture of a placed or routed DEF: macros, cells by unit, and pins."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [
    ("u_lane_array", 0x3b8ee8),
    ("u_ofdm", 0xe8913b),
    ("u_gfsk", 0x5fc45f),
    ("u_slot_buffer", 0xb07fe0),
    ("u_bcast", 0xe05d5d),
    ("u_seq", 0xe0d85d),
    ("u_peak", 0xe0d85d),
    ("", 0x9a9a9a),
]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=300)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hwange_txa")
layers = {colour: layout.layer(index, 0) for index, (_, colour) in enumerate(UNIT_COLOURS)}
macro_layer = layout.layer(20, 0)
outline_layer = layout.layer(21, 0)

# COMPONENTS FROM THE DEF
sizes = {}
units = 1000
section = None
pending = ""
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(outline_layer).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section == "components":
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            record, pending = pending, ""
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", record, re.S)
            if not match or "PLACED" not in record and "FIXED" not in record:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            if master.startswith("sky130_sram"):
                width, height = (683100, 416540) if "32x512" in master else (479780, 397500)
                orient = match.group(5)
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                top.shapes(macro_layer).insert(db.Box(x, y, x + width, y + height))
                continue
            if any(word in master.lower() for word in ("fill", "tap", "decap")):
                continue
            colour = next(colour for prefix, colour in UNIT_COLOURS if name.startswith(prefix))
            top.shapes(layers[colour]).insert(db.Box(x, y, x + 2760, y + 2720))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout_in_view = None
index = view.show_layout(layout, False)
view.max_hier()
for colour, layer in list(layers.items()) + [(0x404040, macro_layer), (0x000000, outline_layer)]:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % layout.get_info(layer).layer
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if layer != outline_layer else 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
box = top.bbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
