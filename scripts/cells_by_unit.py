#!/usr/bin/env python3
"""Count the cells and area of each unit in a flat netlist whose instance names keep the unit path."""
import argparse
import collections
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--depth", type=int, default=1, help="path levels that name a unit; lanes always get their own")
args = parser.parse_args()

sizes = {}
for path in args.lef:
    for macro in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M):
        sizes[macro.group(1)] = float(macro.group(2)) * float(macro.group(3))

cells = collections.Counter()
area = collections.Counter()
flops = collections.Counter()
for match in re.finditer(r"^\s+(sky130_\w+)\s+\\?(\S+)\s+\(", open(args.netlist).read(), re.M):
    master, name = match.groups()
    parts = name.split(".")
    unit = ".".join(parts[:args.depth]) if len(parts) > args.depth else "(top)"
    lane = re.match(r"(u_lane_array\.g_lane\[\d+\])\.", name)
    if lane:
        unit = lane.group(1)
    cells[unit] += 1
    area[unit] += sizes.get(master, 0.0)
    if re.search(r"__s?e?df", master):
        flops[unit] += 1

print(f"{'unit':34s} {'cells':>8s} {'flops':>7s} {'area um2':>11s}")
for unit in sorted(cells, key=lambda u: (not u.startswith("u_lane_array.g_lane"), u)):
    print(f"{unit:34s} {cells[unit]:8d} {flops[unit]:7d} {area[unit]:11.0f}")
print(f"{'total':34s} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):11.0f}")
