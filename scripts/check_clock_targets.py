"""Hold the clock figures of every corner to the specification's insertion and skew targets."""
import argparse
import sys

# clock: (insertion at most, skew at most) in ns; None where the specification sets no bound
TARGETS = {"clk_core": (4.0, 0.6), "clk_smp": (3.5, None)}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("reports", nargs="+", help="corner figure reports, one a corner")
args = parser.parse_args()

failures = []
seen = set()
for path in args.reports:
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 8 or fields[1] not in TARGETS:
                continue
            corner, clock = fields[0], fields[1]
            late, skew = float(fields[5]), float(fields[6])
            seen.add((corner, clock))
            insertion_limit, skew_limit = TARGETS[clock]
            print(f"{corner:8s} {clock:9s} insertion {late:6.3f} ns (at most {insertion_limit}), skew {skew:6.3f} ns"
                  + (f" (at most {skew_limit})" if skew_limit is not None else ""))
            if late > insertion_limit:
                failures.append(f"{clock} at {corner}: insertion {late:.3f} ns over {insertion_limit} ns")
            if skew_limit is not None and skew > skew_limit:
                failures.append(f"{clock} at {corner}: skew {skew:.3f} ns over {skew_limit} ns")
for clock in TARGETS:
    if not any(seen_clock == clock for _, seen_clock in seen):
        failures.append(f"no figures for {clock}")
for failure in failures:
    print(f"FAIL {failure}")
print(f"check_clock_targets: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
