#!/usr/bin/env python3
"""Write a netlist copy in which one chain is cut: the flop in its middle takes SCD from its own Q."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="stitched Verilog netlist")
parser.add_argument("--chains", required=True, help="scan_chains.tsv of the scan stage")
parser.add_argument("--chain", type=int, required=True, help="chain to cut")
args = parser.parse_args()

with open(args.chains) as table:
    flops = [row["instance"] for row in csv.DictReader(table, delimiter="\t")
             if int(row["chain"]) == args.chain and row["kind"] == "flop"]
if not flops:
    sys.exit(f"break_scan_link: chain {args.chain} is not in {args.chains}")
victim = flops[len(flops) // 2]

text = open(args.netlist).read()
escaped = "\\" + victim + " "
start = text.find(escaped)
if start < 0:
    start = text.find(" " + victim + " ")
if start < 0:
    sys.exit(f"break_scan_link: {victim} is not in {args.netlist}")
end = text.index(";", start)
instance = text[start:end]

output = re.search(r"\.Q\((.*?)\)\s*[,)]", instance, re.S)
scan_data = re.search(r"\.SCD\((.*?)\)", instance, re.S)
if not output or not scan_data:
    sys.exit(f"break_scan_link: {victim} has no Q or SCD connection")
cut = instance[:scan_data.start(1)] + output.group(1) + instance[scan_data.end(1):]
sys.stdout.write(text[:start] + cut + text[end:])
print(f"break_scan_link: {victim} now takes SCD from {output.group(1).strip()}", file=sys.stderr)
