#!/usr/bin/env python3
"""usage: scan_chains.py CHAIN_REPORT SIMULATION_LOG

Compares the length and inversion of each chain, as the shift simulation
measured them, with the layout's scan report."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report_path, log_path = sys.argv[1:]

    listed = {}
    for line in open(report_path).read().splitlines()[1:]:
        words = line.split()
        if words:
            listed[int(words[0])] = (int(words[2]), words[3])

    measured = {}
    for match in re.finditer(r"^chain (\d+) length (\S+) inverts (\S+) mismatches (\d+)", open(log_path).read(), re.M):
        measured[int(match[1])] = (match[2], match[3], int(match[4]))

    failed = 0
    for chain in sorted(set(listed) | set(measured)):
        length, inverts = listed.get(chain, ("none", "none"))
        found_length, found_inverts, mismatches = measured.get(chain, ("none", "none", 0))
        passed = str(length) == found_length and inverts == found_inverts and mismatches == 0
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} chain {chain:<3} shifts through {found_length} flops, "
              f"inverts {found_inverts}, {mismatches} bits wrong (report: {length} flops, inverts {inverts})")
    if not listed or not measured:
        print(f"FAIL chains    {len(listed)} in the report, {len(measured)} in the simulation")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
