#!/usr/bin/env python3
"""usage: inverted_output.py GOOD_NETLIST BAD_NETLIST"""

import os
import re
import sys

good, bad = sys.argv[1:]
text = open(good).read()

# the buffer that drives desc_data[5] becomes an inverter of the same size
pattern = re.compile(r"\bBUF(x\w+_ASAP7_75t_\w+)(\s+\S+\s+\(\.A\([^)]*\),\s*\.Y\(desc_data\[5\]\)\);)")
text, count = pattern.subn(r"INV\1\2", text, count=1)
if count != 1:
    sys.exit(f"no buffer drives desc_data[5] in {good}")

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
open(bad, "w").write(text)
