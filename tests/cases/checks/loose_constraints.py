#!/usr/bin/env python3
"""usage: loose_constraints.py GOOD_SDC BAD_SDC"""

import os
import sys

good, bad = sys.argv[1:]
lines = open(good).read().splitlines()

# issue_ready loses its output delays, and a false path names a port that does not exist
kept = [line for line in lines if not (line.startswith("set_output_delay") and "issue_ready" in line)]
if len(kept) != len(lines) - 2:
    sys.exit(f"{good} has no two output delays on issue_ready")
kept.append("set_false_path -to [get_ports issue_ready_late]")

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
open(bad, "w").write("\n".join(kept) + "\n")
