#!/usr/bin/env python3
"""usage: changed_arc.py GOOD_VIEW_DIR BAD_VIEW_DIR"""

import os
import re
import shutil
import sys

good, bad = sys.argv[1:]
shutil.rmtree(bad, ignore_errors=True)
shutil.copytree(good, bad)

# the first delay table of the record macro reads 1 ps slower in its first entry
path = os.path.join(bad, "fakeram_256x64.lib")
text = open(path).read()
match = re.search(r"cell_rise\([^)]*\)\s*\{.*?values\s*\(\s*\\?\s*\"([0-9.]+)", text, re.S)
if not match:
    sys.exit(f"{path} has no cell_rise table")
value = f"{float(match[1]) + 0.001:.3f}"
open(path, "w").write(text[:match.start(1)] + value + text[match.end(1):])
