#!/usr/bin/env python3
"""usage: latency.py RING_LOG FENCES_LOG

Reads the figures of the testbench's ring and fences runs on the netlist and
holds them to the bounds of the interface."""

import re
import sys

BOUNDS = [
    ("ring", "issue_latency_cycles", 6, "issue to descriptor"),
    ("fences", "fence_empty_latency_cycles", 6, "issue to descriptor, fenced operation to an empty queue"),
    ("ring", "ack_latency_low_bank_cycles", 9, "acknowledgment to completion, lowest bank"),
    ("ring", "ack_latency_high_bank_cycles", 9, "acknowledgment to completion, highest bank"),
]


def read_run(path):
    try:
        text = open(path).read()
    except OSError:
        text = ""
    figures = {match[1]: int(match[2]) for match in re.finditer(r"^FIGURE (\S+) (-?\d+)", text, re.M)}
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None and "BENCH FAIL" not in text
    return text, figures, passed


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    runs = {"ring": read_run(sys.argv[1]), "fences": read_run(sys.argv[2])}
    failed = 0

    for run, name, bound, meaning in BOUNDS:
        value = runs[run][1].get(name)
        passed = value is not None and value <= bound
        failed += not passed
        figure = f"{value} cycles" if value is not None else "figure missing"
        print(f"{'PASS' if passed else 'FAIL'} {name:<30} {figure}, {meaning} (bound {bound}, {run} run)")

    # the testbench compares credit_out with credit_in of three edges earlier at every edge
    text, figures, passed_run = runs["ring"]
    credit_misses = len(re.findall(r"BENCH FAIL.*credit_out", text))
    cycles = figures.get("cycles", 0)
    passed = passed_run and credit_misses == 0 and cycles > 0
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} {'credit feedthrough':<30} credit_out equal to credit_in of exactly "
          f"three edges earlier, {credit_misses} misses in {cycles} cycles")

    for run, path in (("ring", sys.argv[1]), ("fences", sys.argv[2])):
        passed = runs[run][2]
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {run + ' run':<30} "
              + ("BENCH PASS" if passed else f"the testbench failed or did not finish ({path})"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
