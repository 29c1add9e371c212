#!/usr/bin/env python3
"""usage: moved_pin.py GOOD_VIEWS_DIR BAD_VIEWS_DIR"""

import os
import re
import shutil
import sys

good, bad = sys.argv[1:]
design = "frondelite_ct"
shutil.rmtree(bad, ignore_errors=True)
os.makedirs(bad)
for name in os.listdir(good):
    if name.endswith((".lef", ".lib", ".sdc")):
        shutil.copy(os.path.join(good, name), bad)
os.symlink(os.path.abspath(os.path.join(good, f"{design}.gds")), os.path.join(bad, f"{design}.gds"))

# the abstract's desc_valid pin moves up by one pin pitch of M4
path = os.path.join(bad, f"{design}.lef")
text = open(path).read()
match = re.search(r"PIN desc_valid\n.*?RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.S)
if not match:
    sys.exit(f"{path} has no shape for desc_valid")
x0, y0, x1, y1 = (float(value) for value in match.groups())
moved = f"{x0:g} {y0 + 0.288:g} {x1:g} {y1 + 0.288:g}"
text = text[:match.start(1)] + moved + text[match.end(4):]
open(path, "w").write(text)

# the slow model's setup of issue_valid grows by 10 ps at every entry
path = os.path.join(bad, f"{design}_ss.lib")
text = open(path).read()
pin = text.index('pin("issue_valid")')
setup = text.index("timing_type : setup_rising;", pin)
end = text.index("timing()", setup) if "timing()" in text[setup:text.index("pin(", setup)] else text.index("pin(", setup)
block = re.sub(r"-?\d+\.?\d*(?=[,\"])", lambda number: f"{float(number[0]) + 10:g}", text[setup:end])
open(path, "w").write(text[:setup] + block + text[end:])
