#!/usr/bin/env python3
"""usage: short_chain.py GOOD_REPORT BAD_REPORT"""

import os
import sys

good, bad = sys.argv[1:]
lines = open(good).read().splitlines()

# chain 3 is listed one flop short, which flips its inversion too
words = lines[4].split(None, 4)
if words[0] != "3":
    sys.exit(f"chain 3 is not on the fifth line of {good}")
length = int(words[2]) - 1
lines[4] = f"{words[0]:<6} {words[1]:<9} {length:6d} {'yes' if length % 2 else 'no':<8} {words[4]}"

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
open(bad, "w").write("\n".join(lines) + "\n")
