#!/usr/bin/env python3
"""Print the RTL source list: design.json's files when it exists, else rtl/*.sv with the packages first."""
import argparse
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--glob", action="store_true", help="list rtl/*.sv even where design.json exists")
args = parser.parse_args()

design = root / "design.json"
if design.exists() and not args.glob:
    files = json.loads(design.read_text())["files"]
else:
    sources = sorted(p.relative_to(root).as_posix() for p in (root / "rtl").glob("*.sv"))
    packages = sorted((f for f in sources if f.endswith("_pkg.sv")), key=lambda f: not f.endswith("/txa_pkg.sv"))
    files = packages + [f for f in sources if f not in packages]
missing = [f for f in files if not (root / f).exists()]
if missing:
    sys.exit("rtl_files: missing " + " ".join(missing))
if not files:
    sys.exit("rtl_files: no RTL sources")
print(" ".join(files))
