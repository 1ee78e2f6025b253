"""List the clocks, port budgets and output load of the sign-off configuration, budgets in the order in which they bind."""
import argparse
import pathlib
import sys
import tomllib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("config", help="sign-off configuration, which may include a limits file")
parser.add_argument("--modes", nargs="+", required=True, help="modes that the hand-off views cover")
args = parser.parse_args()


def entries(path, kind, seen):
    """Timing entries of one kind in a configuration and in the files that it includes, includes first."""
    path = pathlib.Path(path)
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = []
    include = config.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        found += entries(name, kind, seen)
    return found + [dict(entry, source=path.name) for entry in config.get("timing", {}).get(kind, [])]


rows = []
for entry in entries(args.config, "clock", set()):
    hold, setup = entry["uncertainty_ns"]
    for mode in entry.get("modes", args.modes):
        if mode in args.modes and entry["name"] != "*":
            rows.append(("clock", mode, entry["name"], entry["period_ns"], hold, setup))
loads = {}
for entry in entries(args.config, "port", set()):
    if "load_ff" in entry and entry["name"] == "*":
        for mode in entry.get("modes", args.modes):
            loads.setdefault(mode, entry["load_ff"])
    for key, direction in (("input_ns", "in"), ("output_ns", "out")):
        if key not in entry:
            continue
        least, most = entry[key]
        for mode in entry.get("modes", args.modes):
            if mode in args.modes:
                rows.append(("port", mode, direction, entry["name"], least, most, entry.get("against", "mean"), entry["source"]))

for mode in args.modes:
    if mode in loads:
        rows.append(("load", mode, loads[mode]))

for kind in ("clock", "port", "load"):
    for mode in args.modes:
        if not any(row[0] == kind and row[1] == mode for row in rows):
            sys.exit(f"{args.config}: no {kind} entry for {mode}")
print("# clock\tmode\tname\tperiod_ns\thold_uncertainty_ns\tsetup_uncertainty_ns")
print("# port\tmode\tdirection\tports\tmin_ns\tmax_ns\tagainst\tsource")
print("# load\tmode\tload_ff")
for row in rows:
    print("\t".join(str(field) for field in row))
