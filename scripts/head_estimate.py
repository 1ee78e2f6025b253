"""Head arrivals at ss of the clock tree stage's estimate against the routed and extracted layout."""
import argparse
import sys


def read(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"head estimate: unparsed line in {path}: {line.rstrip()}")
            arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        sys.exit(f"head estimate: {path} holds no heads")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("routed")
    parser.add_argument("--limit", type=float, default=0.1)
    args = parser.parse_args()
    estimate = read(args.estimate)
    routed = read(args.routed)
    missing = sorted(set(estimate) ^ set(routed))
    if missing:
        sys.exit(f"head estimate: {len(missing)} heads in one stage only, such as {missing[0]}")

    rows = sorted(((routed[name] - estimate[name], name) for name in estimate), reverse=True)
    print(f"{'head':64s} {'estimate':>9s} {'routed':>9s} {'routed - estimate':>18s}")
    for difference, name in rows:
        print(f"{name:64s} {estimate[name]:9.3f} {routed[name]:9.3f} {difference:18.3f}")
    differences = [difference for difference, _ in rows]
    over = [difference for difference in differences if abs(difference) > args.limit]
    print(f"heads {len(rows)}, routed - estimate from {min(differences):.3f} to {max(differences):.3f} ns, "
          f"mean {sum(differences) / len(differences):.3f} ns, {len(over)} beyond {args.limit} ns")


if __name__ == "__main__":
    main()
