"""Write a spoiled copy of a hand-off view: a LEF pin moved to another edge, a Liberty arc deleted or a pin load changed."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
views = parser.add_subparsers(dest="view", required=True)
lef = views.add_parser("lef", help="move every shape of one pin to the middle of another edge")
lef.add_argument("--pin", required=True)
lef.add_argument("--edge", required=True, choices=["north", "south", "east", "west"])
lef.add_argument("file")
liberty = views.add_parser("lib", help="delete the timing groups of one type from one pin")
liberty.add_argument("--pin", required=True)
liberty.add_argument("--timing-type", required=True)
liberty.add_argument("file")
load = views.add_parser("load", help="give one Liberty pin another capacitance, in the library's unit")
load.add_argument("--pin", required=True)
load.add_argument("--capacitance", required=True, type=float)
load.add_argument("file")
args = parser.parse_args()

with open(args.file) as handle:
    text = handle.read()


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"{args.file}: unbalanced braces")


if args.view == "lef":
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    block = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.MULTILINE | re.DOTALL)
    if not size or not block:
        sys.exit(f"{args.file}: no SIZE or no pin {args.pin}")
    width, height = float(size.group(1)), float(size.group(2))

    def moved(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        across, along = (x1 - x0, y1 - y0) if args.edge in ("east", "west") else (y1 - y0, x1 - x0)
        if args.edge == "west":
            box = (0, height / 2, across, height / 2 + along)
        elif args.edge == "east":
            box = (width - across, height / 2, width, height / 2 + along)
        elif args.edge == "south":
            box = (width / 2, 0, width / 2 + along, across)
        else:
            box = (width / 2, height - across, width / 2 + along, height)
        return match.group(1) + " ".join(f"{value:.3f}" for value in box) + " ;"

    spoiled, count = re.subn(r"(RECT\s+)([-\d.\s]+?)\s*;", moved, block.group(0))
    if not count:
        sys.exit(f"{args.file}: pin {args.pin} has no RECT")
    text = text[:block.start()] + spoiled + text[block.end():]
elif args.view == "load":
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*{{', text)
    if not pin:
        sys.exit(f"{args.file}: no pin {args.pin}")
    pin_end = group_end(text, pin.start())
    value = f"{args.capacitance:g}"
    body, count = re.subn(r"^(\s*(?:rise_|fall_)?capacitance\s*:\s*)[-\d.eE+]+(\s*;)", rf"\g<1>{value}\g<2>",
                          text[pin.start():pin_end], flags=re.MULTILINE)
    body = re.sub(r"^(\s*(?:rise|fall)_capacitance_range\s*\()[^)]*(\))", rf"\g<1>{value}, {value}\g<2>",
                  body, flags=re.MULTILINE)
    if not count:
        sys.exit(f"{args.file}: pin {args.pin} has no capacitance")
    text = text[:pin.start()] + body + text[pin_end:]
else:
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*{{', text)
    if not pin:
        sys.exit(f"{args.file}: no pin {args.pin}")
    pin_end = group_end(text, pin.start())
    body = text[pin.start():pin_end]
    kept = []
    position = 0
    deleted = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*{", body):
        if timing.start() < position:
            continue
        end = group_end(body, timing.start())
        if re.search(rf"timing_type\s*:\s*{re.escape(args.timing_type)}\s*;", body[timing.start():end]):
            kept.append(body[position:timing.start()])
            position = end
            deleted += 1
    if not deleted:
        sys.exit(f"{args.file}: pin {args.pin} has no {args.timing_type} arc")
    kept.append(body[position:])
    text = text[:pin.start()] + "".join(kept) + text[pin_end:]

sys.stdout.write(text)
