#!/usr/bin/env python3
"""Compare the GFSK line traces and bench results of two RTL copies, test by test."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--original", required=True, help="folder of the original copy's traces and logs")
parser.add_argument("--mutant", required=True, help="folder of the mutant copy's traces and logs")
parser.add_argument("--label", default="mutant", help="name of the second copy in the report")
parser.add_argument("tests", nargs="+")
args = parser.parse_args()

SUMMARY = re.compile(r"end cycles (\d+) path_clock (\d+) line_clock (\d+) asleep_line_clock (\d+) asleep_shift (\d+)")
RESULT = re.compile(r"^errors (\d+), records checked (\d+)$")


def read_trace(path):
    changes = {"lines": [], "outputs": []}
    summary = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] in changes:
            changes[words[0]].append((int(words[1]), words[2]))
        elif words[0] == "end":
            found = SUMMARY.fullmatch(line)
            if found:
                summary = [int(value) for value in found.groups()]
    return changes, summary


def read_log(path):
    result = None
    verdict = None
    for line in path.read_text().splitlines():
        if RESULT.match(line):
            result = line
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
    return result, verdict


def differing_cycles(first, second, end):
    """Cycles up to end in which two step functions, given by their change points, disagree."""
    points = sorted({cycle for cycle, _ in first} | {cycle for cycle, _ in second} | {end})
    value_first = dict(first)
    value_second = dict(second)
    now_first = now_second = None
    total = 0
    for here, after in zip(points, points[1:]):
        now_first = value_first.get(here, now_first)
        now_second = value_second.get(here, now_second)
        if now_first != now_second:
            total += after - here
    return total


failures = []
copies = {"original": pathlib.Path(args.original), args.label: pathlib.Path(args.mutant)}

for test in args.tests:
    traces = {}
    for name, folder in copies.items():
        trace = folder / f"{test}.trace"
        log = folder / f"{test}.log"
        if not trace.exists() or not log.exists():
            failures.append(f"{test}: {name} run left no trace or log")
            continue
        changes, summary = read_trace(trace)
        result, verdict = read_log(log)
        if summary is None:
            failures.append(f"{test}: {name} trace has no summary, the run did not finish")
            continue
        if verdict is None:
            failures.append(f"{test}: {name} log has no bench verdict")
            verdict = "no verdict"
        elif verdict != "BENCH PASS":
            failures.append(f"{test}: {name} bench failed")
        traces[name] = (changes, summary)
        print(f"{test}: {name} {result or 'no result line'}, {verdict}")
    if len(traces) != 2:
        continue

    (original, original_summary), (mutant, mutant_summary) = traces.values()
    print(f"{test}: path clock {original_summary[1]} cycles original, {mutant_summary[1]} {args.label}")
    print(f"{test}: line clock {original_summary[2]} cycles original, {mutant_summary[2]} {args.label}")
    print(f"{test}: line clock with the path asleep {original_summary[3]} cycles original, "
          f"{mutant_summary[3]} {args.label}")
    print(f"{test}: shift with the path asleep {original_summary[4]} cycles original, {mutant_summary[4]} {args.label}")

    if original_summary[0] != mutant_summary[0]:
        failures.append(f"{test}: {original_summary[0]} clk_core cycles original, {mutant_summary[0]} {args.label}")
    end = max(original_summary[0], mutant_summary[0]) + 1
    line_cycles = differing_cycles(original["lines"], mutant["lines"], end)
    output_cycles = differing_cycles(original["outputs"], mutant["outputs"], end)
    print(f"{test}: lines differ in {line_cycles} of {end} cycles")
    print(f"{test}: outputs differ in {output_cycles} of {end} cycles")
    if line_cycles:
        failures.append(f"{test}: lines differ")
    if output_cycles:
        failures.append(f"{test}: outputs differ")

for failure in failures:
    print(f"FAIL {failure}")
print(f"line gate {args.label}: {'FAIL' if failures else 'PASS'} over {len(args.tests)} tests")
sys.exit(1 if failures else 0)
