#!/usr/bin/env python3
"""usage: lost_fence_figure.py GOOD_LOG BAD_LOG"""

import os
import re
import sys

good, bad = sys.argv[1:]
text = open(good).read()

# the fences run ends as before, without the figure of the fence to an empty queue
text, count = re.subn(r"^FIGURE fence_empty_latency_cycles \d+\n", "", text, flags=re.M)
if count != 1:
    sys.exit(f"{good} has no fence_empty_latency_cycles figure")

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
open(bad, "w").write(text)
