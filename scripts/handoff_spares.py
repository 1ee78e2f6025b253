"""List every spare cell of a placed DEF and its group's tie nets, and hold each group to the planned mix."""
import argparse
import collections
import os
import re
import sys

from check_floorplan import read_settings, words

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", required=True, help="the flow's settings, which give the mix and the units")
parser.add_argument("--out", required=True, help="TSV written only when every group passes")
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_spares: {message}")


settings = read_settings(args.settings)
cells = words(settings["spare_group_cells"])
mix = {cells[i]: int(cells[i + 1]) for i in range(0, len(cells), 2)}
tie_master = settings["spare_tie_cell"]
mix[tie_master] = 1
units = set(words(settings["spare_units"])[0::2]) | {"top"}


def short(master):
    return master.split("__", 1)[-1]


# COMPONENTS AND TIE NETS
COMPONENT = re.compile(r"- (spare_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
TIE_NET = re.compile(r"- spare_(\d+)_(low|high)\b")

dbu = None
section = None
spares = []
nets = {}
pending = None
with open(args.def_file) as handle:
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if pending:
            pending[1].append(text)
            if "+" in text or ";" in text:
                nets[pending[0]] = " ".join(pending[1])
                pending = None
            continue
        if text.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(text.split()[3])
        elif re.match(r"(COMPONENTS|NETS) \d+ ;", text):
            section = text.split()[0]
        elif text.startswith("END "):
            section = None
        elif section == "COMPONENTS" and text.startswith("- spare_"):
            match = COMPONENT.fullmatch(text)
            if not match:
                fail(f"{args.def_file}:{number}: cannot read '{text}'")
            spares.append((number, *match.groups()))
        elif section == "NETS" and TIE_NET.match(text):
            key = TIE_NET.match(text).groups()
            if "+" in text or ";" in text:
                nets[key] = text
            else:
                pending = (key, [text])
if pending:
    fail(f"{args.def_file}: the tie net spare_{pending[0][0]}_{pending[0][1]} has no end")
if dbu is None:
    fail(f"{args.def_file} has no UNITS DISTANCE MICRONS line")
if not spares:
    fail(f"{args.def_file} holds no spare cell")

# NAMES
groups = collections.defaultdict(list)
for number, name, master, x, y, orientation in spares:
    if master not in mix:
        fail(f"{args.def_file}:{number}: {name} is a {master}, which the mix does not hold")
    kind = "tie" if master == tie_master else rf"{re.escape(short(master))}_(\d+)"
    match = re.fullmatch(rf"spare_(\d+)_(\w+?)_{kind}", name)
    if not match or match.group(2) not in units:
        fail(f"{args.def_file}:{number}: cannot read the group and unit of {name}")
    group, unit = int(match.group(1)), match.group(2)
    groups[group].append((name, unit, master, int(x) / dbu, int(y) / dbu, orientation))

# GROUPS
numbers = range(max(set(groups) | {int(group) for group, _ in nets}) + 1)
faults = []
tie_rows = []
for group in numbers:
    members = groups.get(group, [])
    found = collections.Counter(master for _, _, master, *_ in members)
    group_units = sorted({unit for _, unit, *_ in members})
    label = f"group {group}" + (f" ({', '.join(group_units)})" if group_units else "")
    if found != collections.Counter(mix):
        lacking = ", ".join(f"{count} {short(master)}" for master, count in (collections.Counter(mix) - found).items())
        extra = ", ".join(f"{count} {short(master)}" for master, count in (found - collections.Counter(mix)).items())
        faults.append(f"{label} holds {len(members)} of the {sum(mix.values())} cells of the mix"
                      + (f", lacking {lacking}" if lacking else "") + (f", with {extra} more" if extra else ""))
        continue
    if len(group_units) != 1:
        faults.append(f"{label} mixes the cells of several units")
        continue

    # tie nets
    tie = next(name for name, _, master, *_ in members if master == tie_master)
    names = {name for name, *_ in members}
    for level, pin in (("low", "LO"), ("high", "HI")):
        text = nets.get((str(group), level))
        if text is None:
            faults.append(f"{label} has no tie net spare_{group}_{level}")
            continue
        listed = text.split(" + ")[0].split(";")[0]
        pins = CONNECTION.findall(listed)
        if re.sub(CONNECTION, "", listed).split() != ["-", f"spare_{group}_{level}"]:
            fail(f"{args.def_file}: cannot read the pins of spare_{group}_{level}")
        strangers = sorted({instance for instance, _ in pins} - names)
        if (tie, pin) not in pins:
            faults.append(f"spare_{group}_{level} is not driven by {tie} {pin}")
        elif strangers:
            faults.append(f"spare_{group}_{level} also reaches {', '.join(strangers[:3])}")
        tie_rows.append(["net", f"spare_{group}_{level}", str(group), group_units[0], f"{tie}/{pin}", str(len(pins) - 1)])

if faults:
    for fault in faults:
        print(f"handoff_spares: FAIL {fault}", file=sys.stderr)
    fail(f"{len(faults)} fault{'s' if len(faults) > 1 else ''} in the {len(numbers)} spare groups of {args.def_file}")

# TABLE
rows = []
for group, members in sorted(groups.items()):
    for name, unit, master, x, y, orientation in sorted(members):
        rows.append(["cell", name, str(group), unit, master, f"{x:.3f}", f"{y:.3f}", orientation])
    rows += [row for row in tie_rows if row[2] == str(group)]
header = ["# cell\tinstance\tgroup\tunit\tmaster\tx (um)\ty (um)\torientation",
          "# net\ttie net\tgroup\tunit\tdriver\tloads"]
temporary = f"{args.out}.new"
with open(temporary, "w") as handle:
    handle.write("\n".join(header + ["\t".join(row) for row in rows]) + "\n")
os.replace(temporary, args.out)
unit_count = len({row[3] for row in rows})
print(f"handoff_spares: {len(groups)} groups, {len(spares):,} cells in {unit_count} units, written to {args.out}")
