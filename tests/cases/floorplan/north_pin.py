#!/usr/bin/env python3
"""usage: north_pin.py GOOD_DEF BAD_DEF"""

import os
import re
import sys

good, bad = sys.argv[1:]
text = open(good).read()

# ack_ready goes to the middle of the north edge, which must stay free of pins
width, height = re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) (\S+) \)", text).groups()
pin = re.compile(r"(^    - ack_ready .*?\+ PLACED \( )\S+ \S+ \) \S+ ;", re.S | re.M)
text, count = pin.subn(lambda match: f"{match[1]}{int(width) // 2} {height} ) S ;", text, count=1)
if count != 1:
    sys.exit(f"ack_ready has no placed pin in {good}")

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
open(bad, "w").write(text)
