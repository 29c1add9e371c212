#!/usr/bin/env python3
"""usage: slow_completion.py GOOD_LOG BAD_LOG"""

import os
import re
import sys

good, bad = sys.argv[1:]
text = open(good).read()

# the highest bank's completion is reported one cycle past its bound of 9
text, count = re.subn(r"^FIGURE ack_latency_high_bank_cycles \d+$", "FIGURE ack_latency_high_bank_cycles 10", text,
                      count=1, flags=re.M)
if count != 1:
    sys.exit(f"{good} has no ack_latency_high_bank_cycles figure")

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
open(bad, "w").write(text)
