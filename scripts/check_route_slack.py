"""Hold the routed design's worst setup and hold of each mode and corner to zero, unless pending lists them."""
import argparse
import sys

KINDS = ("setup", "hold")


def read_reports(paths):
    figures = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6 or fields[2] not in KINDS:
                    sys.exit(f"check_route_slack: unparsed line {number} of {path}: {line.rstrip()}")
                mode, corner, kind, slack, start, end = fields
                try:
                    value = float(slack)
                except ValueError:
                    sys.exit(f"check_route_slack: slack '{slack}' on line {number} of {path} is not a number")
                if (mode, corner, kind) in figures:
                    sys.exit(f"check_route_slack: {mode} {corner} {kind} twice, again on line {number} of {path}")
                figures[(mode, corner, kind)] = (value, start, end)
    return figures


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="slack reports of the route slack sessions")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--mode", action="append", required=True, dest="modes")
    parser.add_argument("--corner", action="append", required=True, dest="corners")
    args = parser.parse_args()
    figures = read_reports(args.reports)
    pending = read_pending(args.pending)

    failures = []
    notes = []
    print(f"{'mode':6s} {'corner':8s} {'setup_ns':>9s} {'hold_ns':>9s}")
    for mode in args.modes:
        for corner in args.corners:
            columns = []
            for kind in KINDS:
                figure = figures.get((mode, corner, kind))
                if figure is None:
                    failures.append(f"{mode} {corner} {kind}: no figure")
                    columns.append(f"{'-':>9s}")
                    continue
                slack, start, end = figure
                columns.append(f"{slack:9.3f}")
                key = f"route-slack-{mode}-{corner}-{kind}"
                if slack < 0 and key in pending:
                    notes.append(f"pending {key}: {slack:.3f} ns, {start} to {end}")
                elif slack < 0:
                    failures.append(f"{mode} {corner} {kind}: {slack:.3f} ns, {start} to {end}")
                elif key in pending:
                    notes.append(f"pending {key} lists a figure that now meets zero ({slack:.3f} ns)")
            print(f"{mode:6s} {corner:8s} {' '.join(columns)}")
    judged = {(mode, corner, kind) for mode in args.modes for corner in args.corners for kind in KINDS}
    for mode, corner, kind in sorted(set(figures) - judged):
        notes.append(f"{mode} {corner} {kind} is reported but not judged")

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_route_slack: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
