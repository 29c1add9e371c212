#!/usr/bin/env python3
"""usage: latency.py SIMULATION_LOG

Reads the figures of the testbench's ring run on the netlist and holds them to
the bounds of the interface."""

import re
import sys

BOUNDS = [
    ("issue_latency_cycles", 6, "issue to descriptor"),
    ("ack_latency_low_bank_cycles", 9, "acknowledgment to completion, lowest bank"),
    ("ack_latency_high_bank_cycles", 9, "acknowledgment to completion, highest bank"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    figures = {match[1]: int(match[2]) for match in re.finditer(r"^FIGURE (\S+) (-?\d+)", text, re.M)}
    passed_run = re.search(r"^BENCH PASS$", text, re.M) is not None and "BENCH FAIL" not in text
    failed = 0

    for name, bound, meaning in BOUNDS:
        value = figures.get(name)
        passed = value is not None and value <= bound
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name:<30} {value if value is not None else 'missing'} cycles, "
              f"{meaning} (bound {bound})")

    # the testbench compares credit_out with credit_in of three edges earlier at every edge
    credit_misses = len(re.findall(r"BENCH FAIL.*credit_out", text))
    cycles = figures.get("cycles", 0)
    passed = passed_run and credit_misses == 0 and cycles > 0
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} {'credit feedthrough':<30} credit_out equal to credit_in of exactly "
          f"three edges earlier, {credit_misses} misses in {cycles} cycles")

    passed = passed_run
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} {'ring run':<30} " + ("BENCH PASS" if passed else "the testbench failed"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
