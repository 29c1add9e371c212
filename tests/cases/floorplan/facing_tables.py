#!/usr/bin/env python3
"""usage: facing_tables.py GOOD_DEF BAD_DEF"""

import os
import re
import sys

good, bad = sys.argv[1:]
text = open(good).read()

# head table 0 turned to face east, into tail table 0's channel, as the
# tables stood in the r09 floorplan
table = re.compile(r"(^    - u_walk\.g_walker\\\[0\\\]\.u_walker\.u_head_table\.u_macro fakeregfile_128x64 \+ \w+ \( \S+ \S+ \) )N ", re.M)
text, count = table.subn(r"\1FN ", text, count=1)
if count != 1:
    sys.exit(f"head table 0 is not placed facing west in {good}")

os.makedirs(os.path.dirname(bad) or ".", exist_ok=True)
open(bad, "w").write(text)
