"""Prove that in shift mode no scan flop of a placed design takes its D or DE input.

Two parts: every scan flop cell's next-state function, read from Liberty, is independent of D and
DE when SCE is 1 (checked over every input value), and every scan flop's SCE pin is driven from the
scan_en port through buffers alone (traced in the DEF). Shift mode holds scan_en at 1.
"""
import argparse
import itertools
import re
import sys


def liberty_next_states(path):
    """Map each cell name to the next_state of its ff group, with the cell's input pin names."""
    cells = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                continue
            # A scan cell's test_cell group repeats the flop without the mux; the first next_state is the cell's.
            match = re.search(r'next_state\s*:\s*"([^"]+)"', line)
            if match and name and name not in cells:
                cells[name] = match.group(1)
    return cells


def evaluate(expression, values):
    text = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return eval(text, {"__builtins__": {}}, values)


def prove_cell(name, expression):
    variables = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if "SCE" not in variables:
        return f"{name}: next state {expression!r} has no SCE"
    for values in itertools.product((False, True), repeat=len(variables)):
        assignment = dict(zip(variables, values))
        if not assignment["SCE"]:
            continue
        for pin in ("D", "DE"):
            if pin in assignment:
                flipped = dict(assignment, **{pin: not assignment[pin]})
                if evaluate(expression, assignment) != evaluate(expression, flipped):
                    return f"{name}: with SCE = 1 the next state still depends on {pin}"
    return None


def read_def(path):
    """Components (name to master) and, for each net, its pins and ports."""
    masters, nets = {}, {}
    section, record = None, ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            record += line
            if not line.rstrip().endswith(";"):
                continue
            text, record = record, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if match:
                    masters[match.group(1)] = match.group(2)
            else:
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
    return masters, nets


def trace_scan_enable(masters, nets, cell_pattern):
    """Every scan flop's SCE must reach the scan_en port through buffers alone, except a spare
    flip-flop's, which its group's tie holds low."""
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN" or pin in ("X", "Y", "Q", "LO", "HI"):
                driver[net] = (instance, pin)
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    failures, flops, spares = [], 0, 0
    for instance, master in masters.items():
        if not re.match(cell_pattern, master):
            continue
        flops += 1
        net = net_of.get((instance, "SCE"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                failures.append(f"{instance}: SCE net {net} has no driver")
                break
            if source[1] == "LO" and instance.startswith("spare_"):
                spares += 1
                break
            if source[0] == "PIN":
                if source[1] != "scan_en":
                    failures.append(f"{instance}: SCE comes from port {source[1]}")
                break
            if not re.search(r"__(buf|clkbuf)_\d+$", masters.get(source[0], "")):
                failures.append(f"{instance}: SCE passes {source[0]} ({masters.get(source[0])})")
                break
            net = net_of.get((source[0], "A"))
        else:
            failures.append(f"{instance}: SCE trace does not end")
    print(f"scan_mux_proof: {spares} spare flip-flops with SCE on their tie's low output")
    return flops - spares, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--cells", default=r"sky130_fd_sc_hd__(sdf|sedf)\w+", help="scan flop masters")
    args = parser.parse_args()

    failures = []
    states = liberty_next_states(args.liberty)
    scan_cells = [name for name in states if re.match(args.cells, name)]
    if not scan_cells:
        failures.append(f"no cell of {args.liberty} matches {args.cells}")
    for name in scan_cells:
        failure = prove_cell(name, states[name])
        if failure:
            failures.append(failure)
    print(f"scan_mux_proof: {len(scan_cells)} scan flop cells read")

    if args.def_file:
        masters, nets = read_def(args.def_file)
        flops, trace_failures = trace_scan_enable(masters, nets, args.cells)
        if flops == 0:
            trace_failures.append(f"no scan flop in {args.def_file}")
        failures += trace_failures[:20]
        print(f"scan_mux_proof: {flops} scan flops traced to scan_en")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan_mux_proof: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
