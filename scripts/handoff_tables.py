"""Rewrite the generated tables of the integration notes from the hand-off build."""
import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--doc", required=True, help="document whose marked blocks are rewritten")
parser.add_argument("--handoff", required=True, help="hand-off folder")
parser.add_argument("--work", required=True, help="hand-off work folder with the figures of each session")
parser.add_argument("--signoff", required=True, help="sign-off run folder of the same layout")
parser.add_argument("--chains", required=True, help="scan stage's chain report")
parser.add_argument("--chain-cells", required=True, help="scan stage's list of chain elements")
parser.add_argument("--run", required=True, help="run name that every figure cites")
parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
args = parser.parse_args()

work = pathlib.Path(args.work)
handoff = pathlib.Path(args.handoff)
TREES = {"core": "clk_core", "smp": "clk_smp", "apb": "pclk"}


def fail(message):
    sys.exit(f"handoff_tables: {message}")


def lines_of(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return [line.rstrip("\n") for line in path.open() if line.strip() and not line.startswith("#")]


def number(text, digits=3):
    return "none" if text == "-" else f"{float(text):,.{digits}f}"


def table(header, rows):
    """A simple reStructuredText table; the last column may hold spaces."""
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


# FIGURES OF THE TIMING SESSIONS
FIELDS = {"worst": 3, "clock": 6, "reference": 5, "port": 10, "macro_paths": 2, "power": 6, "annotated": 3}


def figures(path):
    found = collections.defaultdict(list)
    for line in lines_of(path):
        fields = line.split("\t")
        if FIELDS.get(fields[0]) != len(fields):
            fail(f"{path}: cannot read '{line}'")
        found[fields[0]].append(fields[1:])
    for kind in ("worst", "clock", "port", "macro_paths"):
        if kind not in found:
            fail(f"{path} has no {kind} line")
    return found


session = {(mode, corner): figures(work / f"figures_{mode}_{corner}.tsv") for mode in args.modes for corner in args.corners}
model = {(mode, corner): figures(work / f"model_{mode}_{corner}.tsv") for mode in args.modes for corner in args.corners}
power = {corner: figures(work / f"power_{corner}.tsv") for corner in args.corners}
for corner, found in power.items():
    if "power" not in found:
        fail(f"power_{corner}.tsv has no power line")


def source(text):
    return f"From run {args.run}{text}."


# PINS
def interface(name):
    if name.startswith("apb_") or name in ("pclk", "presetn"):
        return "APB"
    if name.startswith("smp_") or name == "clk_smp":
        return "sample port"
    if name.startswith("res_"):
        return "result port"
    if name.startswith("scan_") or name == "test_mode":
        return "scan"
    if name in ("clk_core", "rst_n"):
        return "core clock, reset"
    fail(f"pin {name} belongs to no interface")


pins = collections.OrderedDict()
supply = collections.defaultdict(list)
straps = collections.defaultdict(list)
for line in lines_of(work / "pins.tsv"):
    fields = line.split("\t")
    if len(fields) != 9:
        fail(f"pins.tsv: cannot read '{line}'")
    name, kind, direction, edge, layer = fields[:5]
    x0, y0, x1, y1 = (float(value) for value in fields[5:])
    if kind == "SIGNAL":
        pins[name] = (direction, edge, layer, x0, y0, x1, y1)
    elif kind in ("POWER", "GROUND"):
        supply[(name, edge)].append((x0, y0, x1, y1, layer))
    elif kind == "STRAP":
        straps[name].append((x0, y0, x1, y1))
    else:
        fail(f"pins.tsv: unknown kind in '{line}'")
if not pins or not supply:
    fail("pins.tsv has no signal or no supply pin")

EDGES = ["west", "north", "east", "south"]
buses = collections.OrderedDict()
for name, (direction, edge, layer, x0, y0, x1, y1) in pins.items():
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    buses.setdefault((base, edge, layer, direction), []).append((bit, along, x1 - x0, y1 - y0))

rows = []
for (base, edge, layer, direction), bits in sorted(buses.items(), key=lambda item: (EDGES.index(item[0][1]), min(b[1] for b in item[1]))):
    numbers = [bit for bit, *_ in bits if bit is not None]
    label = f"{base}[{max(numbers)}:{min(numbers)}]" if numbers else base
    low, high = min(b[1] for b in bits), max(b[1] for b in bits)
    sizes = {(round(b[2], 3), round(b[3], 3)) for b in bits}
    size = " ".join(f"{w:g} x {h:g}" for w, h in sorted(sizes))
    axis = "y" if edge in ("west", "east") else "x"
    where = f"{axis} {low:,.2f}" if low == high else f"{axis} {low:,.2f} to {high:,.2f}"
    rows.append([edge, interface(base), f"``{label}``", {"INPUT": "in", "OUTPUT": "out"}.get(direction, direction.lower()),
                 layer, where, size])
pin_table = table(["edge", "interface", "port", "dir", "layer", "centre (um)", "shape (um)"], rows)

rows = []
for (name, edge), boxes in sorted(supply.items(), key=lambda item: (item[0][0], EDGES.index(item[0][1]))):
    heights = sorted({round(box[1], 3) for box in boxes})
    longest = max(box[2] - box[0] for box in boxes)
    pitch = sorted({round(b - a, 3) for a, b in zip(heights, heights[1:])})
    layers = sorted({box[4] for box in boxes})
    rows.append([name, edge, ", ".join(layers), f"{len(heights)}", f"{heights[0]:,.2f} to {heights[-1]:,.2f}",
                 "/".join(f"{value:g}" for value in pitch), f"{longest:g} x {boxes[0][3] - boxes[0][1]:g}"])
supply_table = table(["net", "edge", "layer", "pins", "lower edge y (um)", "pitch (um)", "shape (um)"], rows)
strap_text = ", ".join(f"{len(boxes)} for {net}" for net, boxes in sorted(straps.items()))

# OBSTRUCTIONS
lef_path = handoff / "hwange_txa.lef"
if not lef_path.is_file():
    fail(f"{lef_path} is missing")
lef_text = lef_path.read_text()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.MULTILINE)
obs = re.search(r"^  OBS\n(.*?)^  END\n", lef_text, re.MULTILINE | re.DOTALL)
if not size or not obs:
    fail("the LEF abstract has no SIZE or no OBS")
width, height = float(size.group(1)), float(size.group(2))
rows = []
for layer, body in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", obs.group(1)):
    rects = [tuple(float(value) for value in rect.split()) for rect in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", body)]
    if len(rects) == 1 and rects[0] == (0, 0, width, height):
        rows.append([layer, "the whole block"])
    else:
        spans = {(rect[0], rect[2]) for rect in rects}
        widths = {round(rect[3] - rect[1], 3) for rect in rects}
        rows.append([layer, f"{len(rects)} straps, {'/'.join(f'{w:g}' for w in sorted(widths))} um wide, x "
                     + "; ".join(f"{a:,.1f} to {b:,.1f}" for a, b in sorted(spans))])
obstruction_table = table(["layer", "obstruction"], rows)

# CLOCKS
rows = []
for clock_mode in args.modes:
    for corner in args.corners:
        found = model[(clock_mode, corner)]
        references = {fields[0]: fields for fields in found["reference"]}
        for name, sinks, earliest, mean, latest in found["clock"]:
            if sinks == "0":
                continue
            reference = references.get(name)
            rows.append([f"``{name}``", corner, f"{int(sinks):,}", number(earliest), number(mean), number(latest),
                         f"{number(reference[2])} / {number(reference[3])}" if reference else "none"])
rows.sort(key=lambda row: (row[0], args.corners.index(row[1])))
clock_table = table(["clock", "corner", "sinks", "earliest", "mean", "latest", "reference early / late"], rows)

# BUDGETS
budget_rows = []
clock_rows = []
for line in lines_of(work / "budgets.tsv"):
    fields = line.split("\t")
    if fields[0] == "clock" and len(fields) == 6:
        clock_rows.append([f"``{fields[2]}``", fields[1], number(fields[3]), f"{number(fields[5], 2)} / {number(fields[4], 2)}"])
    elif fields[0] == "port" and len(fields) == 8:
        budget_rows.append(fields[1:])
    elif fields[0] == "load" and len(fields) == 3:
        continue
    else:
        fail(f"budgets.tsv: cannot read '{line}'")
rows = [[mode, f"``{ports}``", "input" if direction == "in" else "output", number(least, 1), number(most, 1),
         "the clock pin" if against == "pin" else "the reference register", f"``{origin}``"]
        for mode, direction, ports, least, most, against, origin in budget_rows]
budget_table = table(["mode", "ports", "direction", "min (ns)", "max (ns)", "counted from", "given in"], rows)
period_table = table(["clock", "mode", "period (ns)", "uncertainty setup / hold (ns)"], clock_rows)

# SLACK AT THE PORTS
rows = []
for mode, direction, ports, *_ in budget_rows:
    slacks = {}
    for corner in args.corners:
        for fields in session[(mode, corner)]["port"]:
            if fields[0] == direction and fields[1] == ports:
                slacks[corner] = fields
    if len(slacks) != len(args.corners):
        fail(f"the figures of {mode} have no group {direction} {ports} at every corner")
    cells = [mode, f"``{ports}``", direction]
    for column in (5, 8):
        cells += [number(slacks[corner][column]) if slacks[corner][column] != "-" else "false" for corner in args.corners]
    rows.append(cells)
slack_table = table(["mode", "ports", "dir"] + [f"setup {c}" for c in args.corners] + [f"hold {c}" for c in args.corners], rows)

# LOADING CHECK
def verdict_of(path):
    report = lines_of(path)
    verdict = re.fullmatch(r"handoff-check: (\S+) (PASS|FAIL)", report[-1])
    if not verdict:
        fail(f"{path} has no verdict")
    return report, verdict.group(1), verdict.group(2)


faults = []
rows = []
for mode in args.modes:
    for corner in args.corners:
        path = work / f"check_{mode}_{corner}.rpt"
        report, name, result = verdict_of(path)
        differences = []
        false_slacks = []
        for line in report:
            if line.startswith("FAIL "):
                faults.append((name, line[5:]))
            match = re.fullmatch(r"(in|out)\s+(\S+)\s+(\S+)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if not match or match.group(3) == "clock":
                continue
            if match.group(7) == "false":
                if match.group(6) != "-":
                    false_slacks.append(float(match.group(6)))
            else:
                differences.append(float(match.group(6)) - float(match.group(7)))
        if not differences:
            fail(f"{path} times no port group")
        rows.append([f"``{name}``", result, str(len(differences)),
                     " to ".join(f"{value:+.3f}" if abs(value) >= 0.0005 else "0.000" for value in (min(differences), max(differences))),
                     f"{min(false_slacks):+.3f}" if false_slacks else "none"])
check_table = table(["model", "result", "checks", "model minus block (ns)", "worst slack of false groups (ns)"], rows)

rows = []
for mode in args.modes:
    path = work / f"check_sdc_{mode}.rpt"
    report, name, result = verdict_of(path)
    counts = re.match(r"(\d+) commands as read from \S+, (\d+) from (\S+)", report[0])
    if not counts:
        fail(f"{path}: cannot read '{report[0]}'")
    faults += [(name, line[5:]) for line in report if line.startswith("FAIL ")]
    rows.append([f"``{name}``", result, f"{int(counts.group(1)):,}", f"{int(counts.group(2)):,}"])
sdc_table = table(["hand-off SDC", "result", "commands as read", "from the project's file"], rows)

if faults:
    fault_text = "The check found these faults:\n\n" + "\n".join(f"* ``{name}``: {message}" for name, message in faults)
else:
    fault_text = "The check found no fault."

# SCAN CHAINS
chain_rows = lines_of(args.chains)
if not chain_rows[0].startswith("chain"):
    fail(f"{args.chains} has no header")
elements = collections.defaultdict(list)
for line in lines_of(args.chain_cells)[1:]:
    fields = line.split("\t")
    if len(fields) != 5:
        fail(f"{args.chain_cells}: cannot read '{line}'")
    elements[int(fields[0])].append((int(fields[1]), fields[2], fields[3]))
rows = []
for line in chain_rows[1:]:
    fields = line.split()
    if len(fields) != 5:
        fail(f"{args.chains}: cannot read '{line}'")
    chain, length, lockups = int(fields[0]), int(fields[1]), int(fields[2])
    flops = sorted(element for element in elements[chain] if element[2] == "flop")
    if len(flops) != length:
        fail(f"chain {chain} has {len(flops)} flops in {args.chain_cells} and {length} in {args.chains}")
    trees = []
    for _, domain, _ in flops:
        if not trees or trees[-1] != domain:
            trees.append(domain)
    rows.append([str(chain), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"{length:,}", str(lockups),
                 " > ".join(f"``{TREES[tree]}``" for tree in trees)])
chain_table = table(["chain", "in", "out", "flops", "lockups", "trees from head to tail"], rows)

# SPARE CELLS
spare_path = handoff / "spares.tsv"
spare_units = collections.defaultdict(lambda: {"groups": set(), "cells": 0, "x": [], "y": []})
for line in lines_of(spare_path):
    fields = line.split("\t")
    if fields[0] == "cell" and len(fields) == 8:
        found = spare_units[fields[3]]
        found["groups"].add(fields[2])
        found["cells"] += 1
        found["x"].append(float(fields[5]))
        found["y"].append(float(fields[6]))
    elif fields[0] == "net" and len(fields) == 6:
        continue
    else:
        fail(f"spares.tsv: cannot read '{line}'")
if not spare_units:
    fail(f"{spare_path} lists no spare cell")


def spare_row(name, found):
    return [name, str(len(found["groups"])), f"{found['cells']:,}", f"{min(found['x']):,.2f} to {max(found['x']):,.2f}",
            f"{min(found['y']):,.2f} to {max(found['y']):,.2f}"]


rows = [spare_row(f"``{unit}``", found) for unit, found in
        sorted(spare_units.items(), key=lambda item: (-len(item[1]["groups"]), item[0]))]
every = {"groups": set(), "cells": 0, "x": [], "y": []}
for found in spare_units.values():
    every["groups"] |= found["groups"]
    every["cells"] += found["cells"]
    every["x"] += found["x"]
    every["y"] += found["y"]
rows.append(spare_row("all", every))
spare_table = table(["unit", "groups", "cells", "x of the origins (um)", "y of the origins (um)"], rows)

# POWER AND DROP
report_path = pathlib.Path(args.signoff) / "report.json"
if not report_path.is_file():
    fail(f"{report_path} is missing")
report = json.loads(report_path.read_text())
signoff_figures = report.get("figures", {})
for key in ("power_mw", "macro_power_mw", "ir_drop_mv", "ir_drop_pct"):
    if key not in signoff_figures:
        fail(f"{report_path} has no figure {key}")

# The sign-off run must have read the DEF that the views come from.
layout_hashes = {line.split()[0] for line in lines_of(work / "inputs.sum") if line.split()[1].endswith(".def")}
if not layout_hashes or not layout_hashes & set(report.get("inputs", {}).values()):
    fail(f"{report_path} judged another layout than {work / 'inputs.sum'} names")

rows = []
view_macro_mw = {}
for corner in args.corners:
    groups = {fields[0]: [float(value) * 1e3 for value in fields[1:]] for fields in power[corner]["power"]}
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Total"}:
        fail(f"power_{corner}.tsv lacks a group")
    cells = [sum(groups[group][index] for group in ("Sequential", "Combinational", "Clock")) for index in range(4)]
    annotated, activities = (int(value) for value in power[corner]["annotated"][0])
    view_macro_mw[corner] = groups["Macro"][3]
    rows.append([corner, f"{cells[0]:.1f}", f"{cells[1]:.1f}", f"{cells[2]:.3f}", f"{cells[3]:.1f}",
                 f"{groups['Macro'][3]:.1f}", f"{groups['Total'][3]:.1f}", f"{annotated:,} of {activities:,}"])
power_table = table(["corner", "internal", "switching", "leakage", "cells", "SRAM views", "total", "pins annotated"], rows)

# One drop item a supply net, as the ir check words it.
drops = []
for item in report.get("checks", {}).get("ir", {}).get("items", []):
    if not item["name"].startswith("drop/"):
        continue
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"])
    if not match:
        fail(f"{report_path}: cannot read the drop item '{item['text']}'")
    drops.append((item["name"][5:], *(float(match.group(index)) for index in (1, 2, 3)), match.group(4)))
if not drops:
    fail(f"{report_path} has no drop item")
rows = [[f"``{net}``", f"{mv:.2f}", f"{pct:.3f}%", f"{limit:g}%", f"{100 * pct / limit:.1f}%", f"``{where}``"]
        for net, pct, limit, mv, where in drops]
ir_table = table(["rail", "static drop (mV)", "of the supply", "chip budget", "share of the budget", "worst at"], rows)

signoff_mw = float(signoff_figures["power_mw"])
signoff_macro_mw = float(signoff_figures["macro_power_mw"])
if "tt" not in view_macro_mw:
    fail("the power figures have no tt corner, at which sign-off computes")
drop_text = (f"Sign-off computed {signoff_mw:.1f} mW at tt, of which {signoff_macro_mw:.1f} mW are the SRAMs: "
             f"{view_macro_mw['tt']:.1f} mW from their views and {signoff_macro_mw - view_macro_mw['tt']:.1f} mW of "
             "full-access power from its configuration.")

# VIEWS
def spef_digest(path):
    """Digest of a SPEF file without its date line."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


# Sign-off extracts the corners that its checks need, named by the kit's corner.
compared = []
for corner in args.corners:
    for signoff_spef in sorted((pathlib.Path(args.signoff) / "parasitics").glob(f"{corner}_*.spef")):
        handoff_spef = handoff / "spef" / f"hwange_txa_{corner}.spef"
        if not handoff_spef.is_file():
            fail(f"{handoff_spef} is missing")
        if spef_digest(handoff_spef) != spef_digest(signoff_spef):
            fail(f"{handoff_spef} differs from sign-off's extraction {signoff_spef}")
        compared.append(corner)
if not compared:
    fail(f"{args.signoff} holds no extraction to compare the parasitics with")

macro_paths = {name: int(found["macro_paths"][0][0]) for name, found in
               ((f"{mode}_{corner}", model[(mode, corner)]) for mode in args.modes for corner in args.corners)}
if any(macro_paths.values()):
    macro_text = "Port paths that pass through an SRAM: " + ", ".join(
        f"{count} in ``hwange_txa_{name}``" for name, count in macro_paths.items() if count) + "."
else:
    macro_text = "No port path of any model passes through an SRAM."
views_text = (f"The parasitics at {' and '.join(compared)} are the same as those of sign-off's extraction in "
              f"``{args.signoff}``, except for the date line. {macro_text}")

# DOCUMENT
lef_name = f"``{lef_path}``"
blocks = {
    "views": source("") + " " + views_text,
    "pins": source(f", {lef_name}") + "\n\n" + pin_table,
    "supply": source(f", {lef_name}") + f" The met5 straps number {strap_text}.\n\n" + supply_table,
    "obstructions": source(f", {lef_name}") + "\n\n" + obstruction_table,
    "clocks": source(", rising arrivals in ns at the register and SRAM clock pins, from a sharp edge at the clock pin") + "\n\n" + clock_table,
    "periods": period_table,
    "budgets": budget_table,
    "slack": source(", routed timing with the sign-off extraction, worst slack in ns") + "\n\n" + slack_table,
    "check": source(", ``make handoff-check``") + "\n\n" + check_table + "\n\n" + sdc_table + "\n\n" + fault_text,
    "chains": source(f", ``{args.chains}``") + "\n\n" + chain_table,
    "spares": source(f", ``{spare_path}``") + "\n\n" + spare_table,
    "power": source(", mW on the workload at each corner") + "\n\n" + power_table,
    "drop": source(f" and its sign-off run ``{args.signoff}``") + " " + drop_text + "\n\n" + ir_table,
}

text = pathlib.Path(args.doc).read_text()
seen = set()


def rewrite(match):
    name = match.group(1)
    if name not in blocks:
        fail(f"{args.doc}: unknown table {name}")
    seen.add(name)
    return f".. handoff-doc: {name}\n\n{blocks[name]}\n\n.. handoff-doc: end\n"


text = re.sub(r"^\.\. handoff-doc: (\S+)\n.*?^\.\. handoff-doc: end\n", rewrite, text, flags=re.MULTILINE | re.DOTALL)
missing = set(blocks) - seen
if missing:
    fail(f"{args.doc} has no place for {', '.join(sorted(missing))}")
pathlib.Path(args.doc).write_text(text)
print(f"handoff_tables: {len(seen)} tables rewritten in {args.doc}")
