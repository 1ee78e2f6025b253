"""Write a flat netlist with the top's output ports of a prefix turned into wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--prefix", required=True)
parser.add_argument("netlist")
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"module\s+hwange_txa\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("drop_ports: no module hwange_txa")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if not port.startswith(args.prefix)]
if len(kept) == len(ports):
    sys.exit(f"drop_ports: no port starts with {args.prefix}")
text = text[:header.start()] + "module hwange_txa (" + ", ".join(kept) + ");" + text[header.end():]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+(" + re.escape(args.prefix) + r"\w*)\s*;", r"wire\1 \2;", text)
if count == 0:
    sys.exit(f"drop_ports: no output declaration of {args.prefix}")
sys.stdout.write(text)
