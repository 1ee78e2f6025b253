#!/usr/bin/env python3
"""Fit the flow's wire model for each corner to sign-off's parasitics of that corner, and compare the flow's own
parasitics against them."""
import argparse
import os
import random
import re
import sys
import textwrap
from collections import defaultdict

import numpy as np

WIRE_LAYERS = ["met1", "met2", "met3", "met4"]
CUT_LAYERS = ["mcon", "via", "via2", "via3", "via4"]
CLASSES = ["signal", "clock"]
CORNERS = ["slow", "typical", "fast"]
ESTIMATE_CORNER = "slow"                  # the corner of a session without repair corners
LENGTH_BINS = [0.0, 20.0, 100.0, 500.0]   # um, for the ratio tables
MIN_FIT_NETS = 50


class Net:
    __slots__ = ("name", "kind", "pins", "lengths", "cuts")

    def __init__(self, name):
        self.name = name
        self.kind = "signal"
        self.pins = []
        self.lengths = defaultdict(float)
        self.cuts = defaultdict(float)

    def length(self):
        return sum(self.lengths.values())

    def main_layer(self):
        return max(self.lengths, key=self.lengths.get)


def fail(message):
    sys.exit(f"rc_correlation: {message}")


def unescape(name):
    return name.replace("\\", "")


# LEF AND DEF

def read_lef(paths):
    """Cut layer and cut count of every via, and the names of the block masters."""
    vias = {}
    blocks = set()
    for path in paths:
        name = None
        layer = None
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = [None, 0]
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif name and words[0] == "LAYER":
                    layer = words[1]
                elif name and words[0] == "RECT" and layer in CUT_LAYERS:
                    vias[name][0] = layer
                    vias[name][1] += 1
    if not vias:
        fail(f"no via with a cut in {', '.join(paths)}")
    return {name: (cut, count) for name, (cut, count) in vias.items() if cut}, blocks


def read_def(path, lef_vias):
    vias = dict(lef_vias)
    nets = {}
    places = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                for line in handle:
                    if line.startswith("END VIAS"):
                        break
                    match = re.match(r"\s*-\s+(\S+).*\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", line)
                    if match:
                        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", line)
                        count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                        vias[match.group(1)] = (match.group(2), count)
            elif line.startswith("COMPONENTS "):
                pattern = re.compile(r"\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
                for line in handle:
                    if line.startswith("END COMPONENTS"):
                        break
                    match = pattern.match(line)
                    if match:
                        places[unescape(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                                            match.group(2))
            elif line.startswith("NETS "):
                if units is None:
                    fail(f"{path} has no distance units before its nets")
                read_def_nets(handle, nets, vias, units)
    if not nets:
        fail(f"no NETS section in {path}")
    return nets, places


def read_def_nets(handle, nets, vias, units):
    statement = []
    for line in handle:
        if line.startswith("END NETS"):
            break
        statement.append(line)
        if line.rstrip().endswith(";"):
            net = parse_def_net(" ".join(statement), vias, units)
            nets[net.name] = net
            statement = []
    else:
        fail("the DEF ends inside its NETS section")
    if statement:
        fail("the NETS section ends inside a net")


def parse_def_net(text, vias, units):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-":
        fail(f"unparsed DEF net: {text[:120]}")
    net = Net(unescape(words[1]))
    position = 2
    while position < len(words) and words[position] == "(":
        net.pins.append((unescape(words[position + 1]), words[position + 2]))
        position += 4
    layer = None
    point = None
    while position < len(words):
        word = words[position]
        if word == "+":
            keyword = words[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = words[position + 2]
                point = None
            elif keyword == "USE":
                if words[position + 2] == "CLOCK":
                    net.kind = "clock"
            elif keyword not in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET"):
                fail(f"unknown keyword {keyword} in DEF net {net.name}")
            position += 3
        elif word == "NEW":
            layer = words[position + 1]
            point = None
            position += 2
        elif word == "(":
            x, y = words[position + 1], words[position + 2]
            if point is None:
                point = (float(x), float(y))
            else:
                new = (point[0] if x == "*" else float(x), point[1] if y == "*" else float(y))
                net.lengths[layer] += (abs(new[0] - point[0]) + abs(new[1] - point[1])) / units
                point = new
            position = words.index(")", position) + 1
        elif word == "RECT":
            position = words.index(")", position) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif word in ("TAPER", ";"):
            position += 1
        elif word == "VIRTUAL":
            point = None
            position += 1
        elif word in vias:
            cut, count = vias[word]
            net.cuts[cut] += 1.0 / count
            position += 1
        else:
            fail(f"unknown word {word!r} in DEF net {net.name}")
    return net


# SPEF AND REPORTS

def read_spef(path):
    """Total capacitance in pF and the sum of the resistors in ohms, by net name."""
    names = {}
    nets = {}
    cap_unit = None
    res_unit = None
    section = None
    current = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if not line.strip() or line.startswith("//"):
                continue
            if line[0] == "*":
                keyword = line.split(None, 1)[0]
                if section == "map" and keyword[1:].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = unescape(value.strip())
                    continue
                section = None if section == "map" else section
                if keyword == "*NAME_MAP":
                    section = "map"
                elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif keyword == "*C_UNIT":
                    value, unit = line.split()[1:3]
                    cap_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                elif keyword == "*R_UNIT":
                    value, unit = line.split()[1:3]
                    res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                elif keyword == "*D_NET":
                    if cap_unit is None or res_unit is None:
                        fail(f"{path} gives no units before its nets")
                    _, key, total = line.split()[:3]
                    current = [float(total) * cap_unit, 0.0]
                    nets[names.get(key, unescape(key))] = current
                    section = "net"
                elif keyword == "*RES":
                    section = "res"
                elif keyword == "*END":
                    section = None
                    current = None
                elif keyword in ("*CONN", "*CAP"):
                    section = "net"
                continue
            if section == "res":
                words = line.split()
                if len(words) != 4:
                    fail(f"unparsed resistor at {path}:{number}: {line.strip()}")
                current[1] += float(words[3]) * res_unit
            elif section is None:
                fail(f"unparsed line at {path}:{number}: {line.strip()}")
    if not nets:
        fail(f"no nets in {path}")
    if current is not None:
        fail(f"{path} ends inside a net")
    return nets


def read_slew_violators(path):
    pattern = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)")
    pins = {}
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match:
                pins[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not pins:
        fail(f"no slew violator in {path}")
    return pins


def read_slews(path):
    """Pin, limit, sign-off slew, flow slew as constrained, flow slew without case analysis."""
    slews = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["pin", "limit", "signoff", "flow", "flow_free"]:
            fail(f"{path} is not a slew table of flow/rc_correlation.tcl")
        for line in table:
            words = line.split()
            if len(words) != 5:
                fail(f"unparsed line in {path}: {line.strip()}")
            slews[words[0]] = [float(word) for word in words[1:]]
    if not slews:
        fail(f"no pins in {path}")
    return slews


def read_model(path):
    """set_layer_rc and set_wire_rc values of a wire model script for each corner, in ohm and fF per um.
    A command inside a corner's arm of the generated script counts for that corner, and one outside
    every arm (as in a platform's script) for all of them."""
    commands = {None: []}
    pattern = re.compile(r"^\s*(set_layer_rc|set_wire_rc)\s+(.*)$")
    arm = None
    arm_indent = None
    with open(path) as script:
        for line in script:
            indent = len(line) - len(line.lstrip())
            opening = re.match(r"^\s*(\w+)\s+\{\s*$", line)
            if opening and arm is None and opening.group(1) in CORNERS:
                arm, arm_indent = opening.group(1), indent
                commands.setdefault(arm, [])
                continue
            if arm is not None and line.strip() == "}" and indent == arm_indent:
                arm = None
                continue
            match = pattern.match(line)
            if match:
                commands.setdefault(arm, []).append(match)

    model = {}
    for corner in CORNERS:
        values = {}
        for match in commands[None] + commands.get(corner, []):
            words = [word for word in match.group(2).split("#")[0].split() if word != "{*}$args"]
            options = {}
            while words:
                word = words.pop(0)
                options[word] = None if word in ("-signal", "-clock", "-data", "-fitted") else words.pop(0)
            if match.group(1) == "set_layer_rc":
                key = options.get("-layer") or options.get("-via")
                keys = [key] if key else []
            else:
                keys = [kind for kind in CLASSES if f"-{kind}" in options] or CLASSES
            for key in keys:
                if "-layer" in options and match.group(1) == "set_wire_rc":
                    values[key] = values.get(options["-layer"])
                else:
                    values[key] = (float(options.get("-resistance") or 0) * 1e3,
                                   float(options.get("-capacitance") or 0) * 1e3)
        missing = [key for key in WIRE_LAYERS + CUT_LAYERS + CLASSES if values.get(key) is None]
        if missing:
            fail(f"{path} has no values for {corner} on {', '.join(missing)}")
        model[corner] = values
    return model


def read_cut_ohms(path):
    with open(path) as script:
        match = re.search(r"^set cut_resistance \{([^}]*)\}", script.read(), re.MULTILINE)
    if not match:
        fail(f"no cut_resistance in {path}")
    words = match.group(1).split()
    cut_ohms = {cut: float(value) for cut, value in zip(words[::2], words[1::2])}
    if sorted(cut_ohms) != sorted(CUT_LAYERS):
        fail(f"cut_resistance of {path} must give {', '.join(CUT_LAYERS)}")
    return cut_ohms


def labelled(values, what):
    pairs = []
    for value in values:
        label, separator, path = value.partition("=")
        if not separator or not label or not path:
            fail(f"{what} wants LABEL=PATH, not {value}")
        pairs.append((label, path))
    return pairs


# FIT

def nnls(matrix, target):
    """Least squares with every coefficient 0 or more (Lawson and Hanson)."""
    columns = matrix.shape[1]
    free = np.zeros(columns, bool)
    solution = np.zeros(columns)
    for _ in range(10 * columns):
        gradient = matrix.T @ (target - matrix @ solution)
        candidates = np.where(~free & (gradient > 1e-12 * np.abs(gradient).max()))[0]
        if not len(candidates):
            return solution
        free[candidates[np.argmax(gradient[candidates])]] = True
        while True:
            trial = np.zeros(columns)
            trial[free] = np.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
            if (trial[free] > 0).all():
                solution = trial
                break
            shrinking = free & (trial <= 0)
            step = np.min(solution[shrinking] / (solution[shrinking] - trial[shrinking]))
            solution = solution + step * (trial - solution)
            free &= solution > 1e-15
    fail("the least-squares fit did not settle")


def sample_nets(nets, signoff, kind, per_group, min_length, seed):
    """Up to per_group nets of each main layer, so that the upper layers weigh as much as met1."""
    groups = defaultdict(list)
    for net in nets.values():
        if net.kind == kind and net.name in signoff and net.length() >= min_length:
            groups[net.main_layer()].append(net)
    chosen = []
    generator = random.Random(seed)
    for layer in sorted(groups):
        members = sorted(groups[layer], key=lambda net: net.name)
        chosen += generator.sample(members, min(per_group, len(members)))
    return chosen, {layer: len(groups[layer]) for layer in groups}


def fit_class(sample, signoff, cut_ohms):
    """Per-layer ohm/um and fF/um, with the kit's cut resistance and a fitted capacitance for each cut."""
    lengths = np.array([[net.lengths.get(layer, 0.0) for layer in WIRE_LAYERS] for net in sample])
    cuts = np.array([[net.cuts.get(cut, 0.0) for cut in CUT_LAYERS] for net in sample])
    caps = np.array([signoff[net.name][0] * 1e3 for net in sample])
    resistances = np.array([signoff[net.name][1] for net in sample])
    cap_fit = nnls(np.hstack([lengths, cuts.sum(1, keepdims=True)]), caps)
    res_fit = nnls(lengths, resistances - cuts @ np.array([cut_ohms[cut] for cut in CUT_LAYERS]))
    free_cuts = nnls(np.hstack([lengths, cuts]), resistances)[len(WIRE_LAYERS):]
    return {
        "capacitance": dict(zip(WIRE_LAYERS, cap_fit)),
        "cut_capacitance": cap_fit[-1],
        "resistance": dict(zip(WIRE_LAYERS, res_fit)),
        "free_cuts": dict(zip(CUT_LAYERS, free_cuts)),
        "used": dict(zip(WIRE_LAYERS, lengths.sum(0) > 0)),
    }


def predict(net, fit, cut_ohms):
    capacitance = resistance = 0.0
    for layer, length in net.lengths.items():
        if layer not in WIRE_LAYERS:
            fail(f"net {net.name} has wire on {layer}, which the fit leaves out")
        capacitance += fit["capacitance"][layer] * length
        resistance += fit["resistance"][layer] * length
    capacitance += fit["cut_capacitance"] * sum(net.cuts.values())
    resistance += sum(cut_ohms[cut] * count for cut, count in net.cuts.items())
    return capacitance * 1e-3, resistance


def class_mix(nets, signoff, kind, fit, cut_ohms, min_length):
    """The fitted model per um of routed wire, cuts included, over the nets of a class that reach
    min_length. Short nets are left out, because their wire resistance is small beside their driver's."""
    length = capacitance = resistance = 0.0
    for net in nets.values():
        if net.kind != kind or net.name not in signoff or net.length() < min_length:
            continue
        net_capacitance, net_resistance = predict(net, fit, cut_ohms)
        length += net.length()
        capacitance += net_capacitance * 1e3
        resistance += net_resistance
    if length == 0:
        fail(f"no routed {kind} net of {min_length:g} um or more")
    return resistance / length, capacitance / length


def steiner_mix(nets, signoff, names, estimate, model_cap):
    """Sign-off's figures per um of the placement estimate's own wire. That estimate is the model's
    capacitance times the tree length, so the tree length of each net follows from it."""
    tree = sum(estimate[name][0] * 1e3 / model_cap for name in names)
    if tree <= 0:
        fail("the placement estimate has no wire on the unchanged nets")
    capacitance = sum(signoff[name][0] * 1e3 for name in names)
    resistance = sum(signoff[name][1] for name in names)
    routed = sum(nets[name].length() for name in names)
    return resistance / tree, capacitance / tree, routed / tree


# COMPARISON

def ratios(nets, names, flow, signoff):
    length = np.array([nets[name].length() for name in names])
    cap = np.array([flow[name][0] / signoff[name][0] if signoff[name][0] > 0 else np.nan for name in names])
    res = np.array([flow[name][1] / signoff[name][1] if signoff[name][1] > 0 else np.nan for name in names])
    return length, cap, res


def ratio_rows(label, length, cap, res):
    rows = []
    for low in LENGTH_BINS:
        chosen = length >= low
        if not chosen.any():
            continue
        rows.append([label, f">= {low:.0f}", f"{chosen.sum():,}", spread(cap[chosen]), spread(res[chosen])])
    return rows


def spread(values):
    values = values[np.isfinite(values)]
    if not len(values):
        return "-"
    low, middle, high = np.percentile(values, [5, 50, 95])
    return f"{middle:.3f} ({low:.3f} to {high:.3f})"


def long_net_medians(length, cap, res, low):
    chosen = length >= low
    return np.nanmedian(cap[chosen]), np.nanmedian(res[chosen])


def unchanged_nets(nets, places, stage_nets, stage_places, signoff, move_limit):
    """Signal nets with the same pins in both layouts, none of whose cells moved more than move_limit um."""
    names = []
    for name, early in stage_nets.items():
        late = nets.get(name)
        if late is None or name not in signoff or late.kind != "signal" or early.kind != "signal":
            continue
        if sorted(early.pins) != sorted(late.pins):
            continue
        moved = 0.0
        for instance, _ in late.pins:
            if instance == "PIN":
                continue
            if instance not in places or instance not in stage_places:
                moved = float("inf")
                break
            before, after = stage_places[instance], places[instance]
            moved = max(moved, abs(before[0] - after[0]) + abs(before[1] - after[1]))
        if moved <= move_limit:
            names.append(name)
    return names


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)


# WIRE MODEL

def write_model(path, target, source, fits, mixes, cut_ohms):
    heading = f"Generated by scripts/rc_correlation.py (make {target}) from {source}; do not edit."
    lines = ["# " + line for line in textwrap.wrap(heading, 98, break_on_hyphens=False)] + [""]
    lines += [
        "# Routing layers and placement estimates in kohm and pF per um, cuts in kohm. A session with repair",
        "# corners sets each of them its own values, and a session with one corner those of wire_corner.",
        "proc set_corner_wire_rc {corner args} {",
        "    switch $corner {",
    ]
    for corner in CORNERS:
        signal = fits[corner]["signal"]
        lines.append(f"        {corner} {{")
        for layer in WIRE_LAYERS:
            if not signal["used"][layer]:
                fail(f"no signal wire on {layer} to fit at {corner}")
            lines.append(f"            set_layer_rc {{*}}$args -layer {layer} "
                         f"-resistance {signal['resistance'][layer] / 1e3:.4e} "
                         f"-capacitance {signal['capacitance'][layer] / 1e3:.4e}")
        for cut in CUT_LAYERS:
            lines.append(f"            set_layer_rc {{*}}$args -via {cut} -resistance {cut_ohms[cut] / 1e3:.4e}")
        for kind in CLASSES:
            resistance, capacitance = mixes[corner].get(f"{kind}, per tree um", mixes[corner][kind])
            lines.append(f"            set_wire_rc {{*}}$args -{kind} -resistance {resistance / 1e3:.4e} "
                         f"-capacitance {capacitance / 1e3:.4e}")
        lines.append("        }")
    lines += [
        "        default {",
        "            error \"wire_rc.tcl has no wire values for corner $corner\"",
        "        }",
        "    }",
        "}",
        "",
        "if {[info exists ::use_repair_corners]} {",
        "    foreach repair_corner $::repair_corners {",
        "        set_corner_wire_rc $repair_corner -corner $repair_corner",
        "    }",
        "} else {",
        "    set_corner_wire_rc $::wire_corner",
        "}",
    ]
    with open(path, "w") as script:
        script.write("\n".join(lines) + "\n")


# MAIN

def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF with via definitions or block masters")
    parser.add_argument("--signoff", action="append", required=True, metavar="CORNER=SPEF",
                        help=f"sign-off's SPEF of the layout at a corner ({', '.join(CORNERS)})")
    parser.add_argument("--compare", action="append", default=[], metavar="LABEL=CORNER:SPEF",
                        help="the flow's parasitics of the same layout at a corner of --signoff")
    parser.add_argument("--estimate", action="append", default=[], metavar="LABEL=DEF:SPEF",
                        help="an estimate of an earlier stage, held against sign-off on its unchanged nets")
    parser.add_argument("--steiner", metavar="DEF:SPEF:TCL",
                        help="a placement estimate and the wire model it was made with, to fit set_wire_rc -signal "
                             "per um of the estimate's tree rather than of routed wire")
    parser.add_argument("--model", action="append", default=[], metavar="LABEL=TCL",
                        help="a wire model script whose values go into the layer table")
    parser.add_argument("--slew-report", help="sign-off's max slew report, for its worst nets")
    parser.add_argument("--slews", action="append", default=[], metavar="LABEL=TSV",
                        help="slew table of flow/rc_correlation.tcl")
    parser.add_argument("--extract-tcl", default="flow/extract.tcl",
                        help="the flow's extraction script, whose cut_resistance gives ohms a cut")
    parser.add_argument("--per-group", type=int, default=1000, help="nets fitted for each class and main layer")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest fitted net, um")
    parser.add_argument("--mix-length", type=float, default=100.0, help="shortest net in the placement mix, um")
    parser.add_argument("--move-limit", type=float, default=1.0, help="um a cell of an unchanged net may move")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--require", action="append", default=[], metavar="LABEL",
                        help="fail unless the median ratios of this comparison on long nets lie within the tolerance")
    parser.add_argument("--tolerance", type=float, default=0.05, help="share for --require")
    parser.add_argument("--require-length", type=float, default=500.0, help="shortest net for --require, um")
    parser.add_argument("--write-tcl", help="wire model script to write, which needs every corner")
    parser.add_argument("--build", help="the build folder, from which the script's first line gives its inputs")
    parser.add_argument("--target", default="rc-correlation", help="make target named in the script's first line")
    return parser.parse_args()


def corner_spefs(values):
    spefs = {}
    for corner, path in labelled(values, "--signoff"):
        if corner not in CORNERS:
            fail(f"--signoff names corner {corner}, not one of {', '.join(CORNERS)}")
        if corner in spefs:
            fail(f"--signoff gives {corner} twice")
        spefs[corner] = path
    if ESTIMATE_CORNER not in spefs:
        fail(f"--signoff gives no SPEF at {ESTIMATE_CORNER}")
    return spefs


def source_phrase(def_file, spefs, build):
    def shown(path):
        if build:
            relative = os.path.relpath(path, build)
            if not relative.startswith(".."):
                return relative
        return path

    listed = [f"{shown(spefs[corner])} at {corner}" for corner in CORNERS]
    phrase = f"{shown(def_file)} and sign-off's parasitics of it, {', '.join(listed[:-1])} and {listed[-1]}"
    return phrase + (" (paths in the build folder)" if build else "")


def main():
    args = parse_arguments()
    cut_ohms = read_cut_ohms(args.extract_tcl)
    spefs = corner_spefs(args.signoff)
    missing = [corner for corner in CORNERS if corner not in spefs]
    if args.write_tcl and missing:
        fail(f"the wire model needs sign-off's parasitics at {' and '.join(missing)} too")
    compares = []
    for label, value in labelled(args.compare, "--compare"):
        corner, separator, path = value.partition(":")
        if not separator or corner not in spefs:
            fail(f"--compare {label} wants CORNER:SPEF with a corner of --signoff, not {value}")
        compares.append((label, corner, path))
    unknown = set(args.require) - {label for label, _, _ in compares}
    if unknown:
        fail(f"--require names no comparison: {', '.join(sorted(unknown))}")
    models = [(label, read_model(path)) for label, path in labelled(args.model, "--model")]

    lef_vias, blocks = read_lef(args.lef)
    nets, places = read_def(args.def_file, lef_vias)
    signoff = {corner: read_spef(path) for corner, path in spefs.items()}
    wired = sum(1 for net in nets.values() if net.lengths)
    for corner, parasitics in signoff.items():
        covered = sum(1 for name, net in nets.items() if net.lengths and name in parasitics)
        print(f"{args.def_file}: {len(nets):,} nets, {wired:,} with wires, {covered:,} of them in {spefs[corner]}")
        if covered < 0.99 * wired:
            fail(f"{spefs[corner]} lacks {wired - covered:,} of the {wired:,} nets with wires")
    reference = signoff[ESTIMATE_CORNER]
    routed = [name for name, net in nets.items()
              if net.lengths and all(name in parasitics for parasitics in signoff.values())]

    # Fit
    fits = {corner: {} for corner in spefs}
    mixes = {corner: {} for corner in spefs}
    rows = []
    for corner, parasitics in signoff.items():
        for kind in CLASSES:
            sample, available = sample_nets(nets, parasitics, kind, args.per_group, args.min_length, args.seed)
            if len(sample) < MIN_FIT_NETS:
                fail(f"only {len(sample)} {kind} nets of {args.min_length:g} um or more to fit at {corner}")
            fit = fit_class(sample, parasitics, cut_ohms)
            fits[corner][kind] = fit
            mixes[corner][kind] = class_mix(nets, parasitics, kind, fit, cut_ohms, args.mix_length)
            counts = ", ".join(f"{layer} {min(count, args.per_group)} of {count:,}"
                               for layer, count in sorted(available.items()))
            print(f"{corner}, {kind}: fitted on {len(sample):,} nets by main layer ({counts})")
            print(f"{corner}, {kind}: cut resistance fitted freely, ohms: "
                  + ", ".join(f"{cut} {value:.2f}" for cut, value in fit["free_cuts"].items()))
            names = [name for name in routed if nets[name].kind == kind]
            predicted = {name: predict(nets[name], fit, cut_ohms) for name in names}
            rows += ratio_rows(f"fit, {kind}, {corner}", *ratios(nets, names, predicted, parasitics))

    # The placement session ran at one corner, so its estimate gives each net's tree length, and
    # every corner's sign-off figures are taken over that length.
    if args.steiner:
        parts = args.steiner.split(":")
        if len(parts) != 3:
            fail(f"--steiner wants DEF:SPEF:TCL, not {args.steiner}")
        stage_nets, stage_places = read_def(parts[0], lef_vias)
        estimate = read_spef(parts[1])
        model_cap = read_model(parts[2])[ESTIMATE_CORNER]["signal"][1]
        if model_cap <= 0:
            fail(f"{parts[2]} sets no signal wire capacitance at {ESTIMATE_CORNER}")
        names = [name for name in unchanged_nets(nets, places, stage_nets, stage_places, reference, args.move_limit)
                 if name in estimate and nets[name].length() >= args.mix_length
                 and all(name in parasitics for parasitics in signoff.values())]
        if len(names) < MIN_FIT_NETS:
            fail(f"only {len(names)} unchanged signal nets of {args.mix_length:g} um or more in {parts[0]}")
        for corner, parasitics in signoff.items():
            resistance, capacitance, detour = steiner_mix(nets, parasitics, names, estimate, model_cap)
            mixes[corner]["signal, per tree um"] = (resistance, capacitance)
        print(f"signal: {len(names):,} unchanged nets of {args.mix_length:g} um or more route "
              f"{detour:.3f} um for each um of the placement estimate's tree")

    for corner in spefs:
        header = ["layer"]
        for kind in CLASSES:
            header += [f"{kind} ohm/um", f"{kind} fF/um"]
        header += [f"{label} ohm/um, fF/um" for label, _ in models]
        table = []
        for layer in WIRE_LAYERS:
            row = [layer]
            for kind in CLASSES:
                fit = fits[corner][kind]
                if fit["used"][layer]:
                    row += [f"{fit['resistance'][layer]:.4f}", f"{fit['capacitance'][layer]:.4f}"]
                else:
                    row += ["-", "-"]
            row += [f"{model[corner][layer][0]:.4f}, {model[corner][layer][1]:.4f}" for _, model in models]
            table.append(row)
        row = [f"mix >= {args.mix_length:g} um"]
        for kind in CLASSES:
            row += [f"{mixes[corner][kind][0]:.4f}", f"{mixes[corner][kind][1]:.4f}"]
        row += [f"{model[corner]['signal'][0]:.4f}, {model[corner]['signal'][1]:.4f}" for _, model in models]
        table.append(row)
        if "signal, per tree um" in mixes[corner]:
            row = ["per tree um", *[f"{value:.4f}" for value in mixes[corner]["signal, per tree um"]], "-", "-"]
            table.append(row + ["" for _ in models])
        print_table(f"Per-layer fit to sign-off at {corner}, and the mix for placement estimates "
                    "(models: signal wires)", header, table)

    # Flow's parasitics of the same layout
    failures = []
    flows = {}
    for label, corner, path in compares:
        flow = read_spef(path)
        flows[label] = flow
        against = signoff[corner]
        names = [name for name in routed if name in flow]
        if len(names) < 0.99 * len(routed):
            failures.append(f"{label}: only {len(names):,} of {len(routed):,} routed nets in {path}")
        length, cap, res = ratios(nets, names, flow, against)
        rows += ratio_rows(label, length, cap, res)
        if label in args.require:
            medians = long_net_medians(length, cap, res, args.require_length)
            for what, median in zip(("capacitance", "resistance"), medians):
                if not abs(median - 1) <= args.tolerance:
                    failures.append(f"{label}: median {what} ratio {median:.3f} on nets of "
                                    f"{args.require_length:g} um or more, outside 1 +- {args.tolerance:g}")
        for kind in CLASSES:
            sample, _ = sample_nets(nets, flow, kind, args.per_group, args.min_length, args.seed)
            fit = fit_class(sample, flow, cut_ohms)
            print(f"{label}, {kind}, fitted like sign-off: "
                  + ", ".join(f"{layer} {fit['resistance'][layer]:.4f} ohm/um {fit['capacitance'][layer]:.4f} fF/um"
                              for layer in WIRE_LAYERS if fit["used"][layer]))
    print_table("Against sign-off, same nets: median ratio (5% to 95%)",
                ["parasitics", "net length, um", "nets", "capacitance", "resistance"], rows)

    # Estimates of earlier stages, against sign-off at the estimate's corner
    rows = []
    for label, pair in labelled(args.estimate, "--estimate"):
        def_path, separator, spef_path = pair.partition(":")
        if not separator:
            fail(f"--estimate wants LABEL=DEF:SPEF, not {pair}")
        stage_nets, stage_places = read_def(def_path, lef_vias)
        estimate = read_spef(spef_path)
        names = [name for name in unchanged_nets(nets, places, stage_nets, stage_places, reference, args.move_limit)
                 if name in estimate and nets[name].lengths]
        if len(names) < MIN_FIT_NETS:
            fail(f"{label}: only {len(names)} unchanged nets")
        rows += ratio_rows(label, *ratios(nets, names, estimate, reference))
    if rows:
        print_table(f"Estimates against sign-off at {ESTIMATE_CORNER}, unchanged signal nets: "
                    "median ratio (5% to 95%)",
                    ["parasitics", "net length, um", "nets", "capacitance", "resistance"], rows)

    # Worst nets
    if args.slew_report:
        pin_nets = {}
        for net in nets.values():
            for instance, pin in net.pins:
                pin_nets[f"{instance}/{pin}"] = net.name
        worst = {}
        for pin, (limit, slew) in read_slew_violators(args.slew_report).items():
            instance = pin.rsplit("/", 1)[0]
            if instance in places and places[instance][2] in blocks:
                continue
            if pin not in pin_nets:
                fail(f"{pin} of {args.slew_report} is on no net of {args.def_file}")
            name = pin_nets[pin]
            if name not in worst or slew > worst[name][1]:
                worst[name] = (pin, slew)
        if not worst:
            fail(f"no cell pin in {args.slew_report}")
        header = ["net", "worst pin", "slew, ns", "length, um", "sign-off fF, ohm"]
        header += [f"{label} fF, ohm" for label in flows]
        rows = []
        for name, (pin, slew) in sorted(worst.items(), key=lambda item: -item[1][1]):
            if name not in reference:
                fail(f"net {name} of {pin} is not in {spefs[ESTIMATE_CORNER]}")
            row = [name, pin, f"{slew:.3f}", f"{nets[name].length():.0f}",
                   f"{reference[name][0] * 1e3:.1f}, {reference[name][1]:.0f}"]
            row += [f"{flow[name][0] * 1e3:.1f}, {flow[name][1]:.0f}" if name in flow else "-"
                    for flow in flows.values()]
            rows.append(row)
        print_table(f"Nets of sign-off's slew violators at {ESTIMATE_CORNER}, macro pins aside", header, rows)

    for label, path in labelled(args.slews, "--slews"):
        slews = read_slews(path)
        rows = []
        for pin, (limit, signoff_slew, flow_slew, free_slew) in sorted(slews.items(), key=lambda item: -item[1][1]):
            rows.append([pin, f"{limit:.3f}", f"{signoff_slew:.3f}", f"{flow_slew:.3f}", f"{free_slew:.3f}"])
        seen = sum(1 for limit, _, flow_slew, _ in slews.values() if flow_slew > limit)
        seen_free = sum(1 for limit, _, _, free_slew in slews.values() if free_slew > limit)
        print_table(f"Slew of sign-off's violators in the flow's timer, {label}: {seen} of {len(slews)} over "
                    f"as constrained, {seen_free} without case analysis",
                    ["pin", "limit", "sign-off", "flow", "flow, no case analysis"], rows)

    for failure in failures:
        print(f"rc_correlation: {failure}", file=sys.stderr)
    if failures:
        sys.exit(1)
    if args.write_tcl:
        write_model(args.write_tcl, args.target, source_phrase(args.def_file, spefs, args.build), fits, mixes,
                    cut_ohms)
        read_model(args.write_tcl)
        print(f"\nwrote {args.write_tcl}")


if __name__ == "__main__":
    main()
