#!/usr/bin/env python3
"""usage: wide_outline.py GOOD_DEF BAD_DEF"""

import os
import re
import sys

good, bad = sys.argv[1:]
text = open(good).read()

# two more rows of height and the same width: 4:1 is missed by about 2 um
pattern = re.compile(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
x0, y0, x1, y1 = (int(value) for value in pattern.search(text).groups())
text, count = pattern.subn(f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 + 540} )", text, count=1)
if count != 1:
    sys.exit(f"no DIEAREA in {good}")

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
open(bad, "w").write(text)
