#!/usr/bin/env python3
"""Hold a floorplanned or placed DEF and the flow's settings to the floorplan targets."""
import argparse
import fnmatch
import os
import re
import subprocess
import sys

CHECKS = ("utilization", "area", "strips", "keepouts", "channels", "orientation", "pins", "layers", "spares")


def read_settings(path):
    """Source the Tcl settings and return every variable as a string or a list of words."""
    script = (
        "source [lindex $argv 0]\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive "
        "tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform auto_path errorInfo "
        "errorCode tcl_rcFileName}} continue\n"
        "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("PDK_ROOT", "/opt/pdk")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, capture_output=True,
                            text=True, env=env, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def words(value):
    return value.replace("{", " ").replace("}", " ").split()


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s", body, re.S | re.M):
                rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2))
                if rect:
                    pins[(name, pin.group(1))] = tuple(float(v) for v in rect.groups())
    return sizes, pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count) * float(step) / units))
    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for comp in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
            name, master, rest = comp.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                components.append((name, master, float(place.group(2)) / units,
                                   float(place.group(3)) / units, place.group(4)))
            else:
                components.append((name, master, None, None, None))
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for pin in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            name, rest = pin.groups()
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            for port in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                    r"(?:.*?)\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                    rest, re.S):
                layer = port.group(1)
                x, y = float(port.group(6)) / units, float(port.group(7)) / units
                pins.append((name, layer, x, y, use.group(1) if use else "SIGNAL"))
    return {"die": die, "rows": rows, "components": components, "pins": pins}


def orient_box(x, y, width, height, orient):
    """Placed outline of a component; R90-type turns swap its sides."""
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + width, y + height)
    return (x, y, x + height, y + width)


def pin_point(lef_rect, width, height, orient):
    """Centre of a pin in the component's placed frame, for the upright orientations."""
    cx = (lef_rect[0] + lef_rect[2]) / 2
    cy = (lef_rect[1] + lef_rect[3]) / 2
    if orient == "N":
        return cx, cy
    if orient == "FN":
        return width - cx, cy
    if orient == "FS":
        return cx, height - cy
    if orient == "S":
        return width - cx, height - cy
    raise ValueError(f"orientation {orient} is not upright")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, design, settings, sizes, lef_pins, tolerance):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.lef_pins = lef_pins
        self.tolerance = tolerance
        self.failures = []
        self.core = self.core_box()
        self.srams = [c for c in design["components"] if c[1] == settings["sram_512_master"]]

    def fail(self, check, text):
        self.failures.append(f"{check}: {text}")

    def core_box(self):
        """The core is the hull of the rows, which start and end on its edges outside the SRAM zone."""
        rows = self.design["rows"]
        if not rows:
            margin = float(self.settings["core_margin"])
            die = self.design["die"]
            return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
        return (min(r[1] for r in rows), min(r[2] for r in rows),
                max(r[1] + r[3] for r in rows), max(r[2] for r in rows) + 2.72)

    def box_of(self, component):
        name, master, x, y, orient = component
        width, height = self.sizes[master]
        return orient_box(x, y, width, height, orient)

    def columns(self):
        west, east = [], []
        for comp in self.srams:
            match = re.search(r"u_sram_([ab])([0-5])\b", comp[0].replace("\\", ""))
            if not match:
                self.fail("strips", f"{comp[0]} is no slot buffer SRAM")
                continue
            (west if match.group(1) == "a" else east).append((int(match.group(2)), comp))
        return sorted(west), sorted(east)

    def check_utilization(self):
        halo = float(self.settings["macro_halo"])
        cells = macros = 0.0
        for comp in self.design["components"]:
            master = comp[1]
            if master not in self.sizes:
                self.fail("utilization", f"no LEF size for {master}")
                continue
            width, height = self.sizes[master]
            if master.startswith("sky130_sram"):
                macros += (width + 2 * halo) * (height + 2 * halo)
            elif "__fill" not in master and "__decap" not in master:
                cells += width * height
        core = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        utilization = (cells + macros) / core
        target = float(self.settings["target_utilization"])
        print(f"utilization: {utilization:.3f} (cells and taps {cells:.0f} um2, macros with halos "
              f"{macros:.0f} um2, core {core:.0f} um2, target {target})")
        if abs(utilization - target) > self.tolerance:
            self.fail("utilization", f"{utilization:.3f} is not within {self.tolerance} of {target}")

    def check_area(self):
        # Standard cells, taps and macros with their halos, against the specification's 7 mm2
        halo = float(self.settings["macro_halo"])
        area = 0.0
        for comp in self.design["components"]:
            master = comp[1]
            if master not in self.sizes:
                self.fail("area", f"no LEF size for {master}")
                continue
            width, height = self.sizes[master]
            if master.startswith("sky130_sram"):
                area += (width + 2 * halo) * (height + 2 * halo)
            elif "__fill" not in master and "__decap" not in master:
                area += width * height
        limit = float(self.settings["max_placed_area_mm2"])
        print(f"area: {area / 1e6:.3f} mm2 of cells, taps and macros with halos (at most {limit} mm2)")
        if area / 1e6 > limit:
            self.fail("area", f"{area / 1e6:.3f} mm2 is over {limit} mm2")

    def check_strips(self):
        strip = float(self.settings["sram_strip"])
        if strip < 25.0:
            self.fail("strips", f"sram_strip {strip} um is under 25 um")
        west, east = self.columns()
        if len(west) != 6 or len(east) != 6:
            self.fail("strips", f"columns hold {len(west)} and {len(east)} SRAMs, not 6 and 6")
        strips = []
        for side, column in (("west", west), ("east", east)):
            for row, comp in column:
                box = self.box_of(comp)
                gap = box[0] - self.core[0] if side == "west" else self.core[2] - box[2]
                if gap < 25.0 - 1e-6:
                    self.fail("strips", f"{comp[0]} lies {gap:.2f} um from the {side} core edge")
                if side == "west":
                    strips.append((self.core[0], box[1], box[0], box[3]))
                else:
                    strips.append((box[2], box[1], self.core[2], box[3]))
        for site, x, y, length in self.design["rows"]:
            row = (x, y, x + length, y + 2.72)
            for strip_box in strips:
                if overlaps(row, strip_box):
                    self.fail("strips", f"a row at ({x:.2f}, {y:.2f}) enters a routing strip")
                    break
        for comp in self.design["components"]:
            if comp[2] is None or comp[1].startswith("sky130_sram"):
                continue
            box = self.box_of(comp)
            for strip_box in strips:
                if overlaps(box, strip_box):
                    self.fail("strips", f"{comp[0]} lies in a routing strip")
                    break

    def check_keepouts(self):
        halo = float(self.settings["macro_halo"])
        macros = [self.box_of(c) for c in self.design["components"]
                  if c[1].startswith("sky130_sram") and c[2] is not None]
        keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macros]
        count = 0
        for comp in self.design["components"]:
            if comp[2] is None or comp[1].startswith("sky130_sram"):
                continue
            box = self.box_of(comp)
            if any(overlaps(box, k) for k in keepouts):
                count += 1
                if count <= 5:
                    self.fail("keepouts", f"{comp[0]} lies within {halo} um of a macro")
        if count > 5:
            self.fail("keepouts", f"{count - 5} more cells lie within {halo} um of a macro")

    def check_channels(self):
        channel = float(self.settings["sram_channel"])
        for column in self.columns():
            boxes = [self.box_of(comp) for _, comp in column]
            for lower, upper in zip(boxes, boxes[1:]):
                gap = upper[1] - lower[3]
                if gap < channel - 1e-6:
                    self.fail("channels", f"channel of {gap:.2f} um between rows at {lower[3]:.2f} um")

    def check_orientation(self):
        master = self.settings["sram_512_master"]
        width, height = self.sizes[master]
        spine = (self.core[0] + self.core[2]) / 2
        for column in self.columns():
            faces = []
            for row, comp in column:
                name, _, x, y, orient = comp
                if orient not in ("N", "S", "FN", "FS"):
                    self.fail("orientation", f"{name} is turned {orient}, not upright")
                    continue
                clock_x, _ = pin_point(self.lef_pins[(master, "clk0")], width, height, orient)
                centre = width / 2
                if abs(x + clock_x - spine) >= abs(x + centre - spine):
                    self.fail("orientation", f"{name} ({orient}) has clk0 toward the core edge")
                _, write_y = pin_point(self.lef_pins[(master, "din0[0]")], width, height, orient)
                faces.append((row, name, "south" if write_y < height / 2 else "north"))
            for (row, name, face), (_, upper, upper_face) in zip(faces, faces[1:]):
                if face == upper_face:
                    self.fail("orientation", f"{name} and {upper} are not mirrored about their channel")
            if faces and faces[0][2] != "south":
                self.fail("orientation", f"{faces[0][1]} has its write port away from the south region")

    def check_pins(self):
        die = self.design["die"]
        sides = {}
        for name, layer, x, y, use in self.design["pins"]:
            if use in ("POWER", "GROUND"):
                continue
            side = min((("west", abs(x - die[0])), ("east", abs(die[2] - x)),
                        ("south", abs(y - die[1])), ("north", abs(die[3] - y))), key=lambda s: s[1])[0]
            sides[name.replace("\\", "")] = (side, y)
        wanted = {}
        for side in ("south", "north", "west", "east"):
            for pattern in words(self.settings[f"{side}_pins"]):
                wanted[pattern] = side
        wanted[self.settings["core_clock_pin"]] = "west"
        for name, (side, y) in sorted(sides.items()):
            expected = [s for p, s in wanted.items() if fnmatch.fnmatchcase(name, p)]
            if not expected:
                self.fail("pins", f"{name} matches no edge prefix")
            elif side != expected[0]:
                self.fail("pins", f"{name} is on the {side} edge, not the {expected[0]}")
        counts = {s: sum(1 for v in sides.values() if v[0] == s) for s in ("south", "north", "west", "east")}
        print("pins: " + ", ".join(f"{s} {n}" for s, n in counts.items()))
        clock = self.settings["core_clock_pin"]
        if clock in sides:
            wanted_y = float(self.settings["core_clock_pin_y"])
            if abs(sides[clock][1] - wanted_y) > 0.01 * (die[3] - die[1]):
                self.fail("pins", f"{clock} is {sides[clock][1] - wanted_y:.1f} um from its planned height "
                          f"{wanted_y:.1f} um on the west edge")

    def check_layers(self):
        if self.settings["min_routing_layer"] != "met1" or self.settings["max_routing_layer"] != "met4":
            self.fail("layers", "signals must route on met1 to met4, the settings give "
                      f"{self.settings['min_routing_layer']} to {self.settings['max_routing_layer']}")
        allowed = {"met1", "met2", "met3", "met4"}
        for name, layer, x, y, use in self.design["pins"]:
            if use in ("POWER", "GROUND"):
                if layer != "met5":
                    self.fail("layers", f"supply pin {name} is on {layer}, not met5")
            elif layer not in allowed:
                self.fail("layers", f"signal pin {name} is on {layer}")

    def check_spares(self):
        flop = re.compile(self.settings["spare_flop_masters"])
        cells = words(self.settings["spare_group_cells"])
        mix = {cells[i]: int(cells[i + 1]) for i in range(0, len(cells), 2)}
        mix[self.settings["spare_tie_cell"]] = 1
        groups, registers, gates = {}, [], []
        for name, master, x, y, orient in self.design["components"]:
            if x is None:
                continue
            width, height = self.sizes[master]
            centre = (x + width / 2, y + height / 2)
            match = re.match(r"spare_(\d+)_", name)
            if match:
                groups.setdefault(int(match.group(1)), []).append((master, centre))
            elif flop.search(master):
                registers.append((name, centre))
            elif not master.startswith("sky130_sram") and not re.search(r"__(fill|decap|tap|diode)", master):
                gates.append((name, centre))
        if not groups:
            self.fail("spares", "the layout holds no spare group")
            return
        spare_flops, group_centres, wrong = [], [], 0
        for group, members in sorted(groups.items()):
            counts = {}
            for master, _ in members:
                counts[master] = counts.get(master, 0) + 1
            if counts != mix:
                wrong += 1
                if wrong <= 3:
                    self.fail("spares", f"group {group} holds {len(members)} cells, not the planned mix "
                              f"of {sum(mix.values())}")
            spare_flops += [centre for master, centre in members if flop.search(master)]
            group_centres.append((sum(c[0] for _, c in members) / len(members),
                                  sum(c[1] for _, c in members) / len(members)))
        for kind, cells_, targets, limit in (
                ("flip-flop", registers, spare_flops, float(self.settings["spare_flop_reach"])),
                ("gate", gates, group_centres, float(self.settings["spare_gate_reach"]))):
            worst, beyond = ("", 0.0), 0
            for name, (x, y) in cells_:
                distance = min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
                if distance > worst[1]:
                    worst = (name, distance)
                if distance > limit:
                    beyond += 1
            target = "spare flip-flop" if kind == "flip-flop" else "spare group"
            print(f"spares: every {kind} of {len(cells_)} within {worst[1]:.0f} um of a {target} "
                  f"({worst[0]}), limit {limit:.0f} um")
            if beyond:
                self.fail("spares", f"{beyond} {kind}s lie over {limit:.0f} um from a {target}, "
                          f"{worst[0]} at {worst[1]:.0f} um")
        area = sum(self.sizes[m][0] * self.sizes[m][1] for members in groups.values() for m, _ in members)
        print(f"spares: {len(groups)} groups, {sum(len(m) for m in groups.values())} cells, {area:.0f} um2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--checks", default=",".join(CHECKS))
    parser.add_argument("--tolerance", type=float, default=0.03, help="utilization band around the target")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, lef_pins = read_lef_sizes(args.lef)
    checker = Checker(read_def(args.def_file), settings, sizes, lef_pins, args.tolerance)
    for check in args.checks.split(","):
        if check not in CHECKS:
            sys.exit(f"unknown check {check}")
        getattr(checker, f"check_{check}")()
    for failure in checker.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if checker.failures else 'PASS'} ({args.checks})")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
