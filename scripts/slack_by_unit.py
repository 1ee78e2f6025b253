#!/usr/bin/env python3
"""Summarize a worst-path list (slack, start, end per line) by the unit of each end point."""
import argparse
import collections
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("paths", help="a worst-path list of the layout flow")
args = parser.parse_args()

worst = {}
failing = collections.Counter()
for line in open(args.paths):
    match = re.match(r"\s*(-?[\d.]+)\s+(\S+)\s+->\s+(\S+)", line)
    if not match:
        continue
    slack, start, end = float(match.group(1)), match.group(2), match.group(3)
    lane = re.match(r"(u_lane_array\.g_lane\[\d+\])", end)
    unit = lane.group(1) if lane else end.split(".")[0] if "." in end else "(port) " + end
    if slack < 0:
        failing[unit] += 1
    if unit not in worst or slack < worst[unit][0]:
        worst[unit] = (slack, start, end)
print(f"{'unit':28s} {'failing':>7s} {'worst':>8s}  start -> end")
for unit, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
    if slack < 0:
        print(f"{unit:28s} {failing[unit]:7d} {slack:8.3f}  {start} -> {end}")
