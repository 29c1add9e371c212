#!/usr/bin/env python3
"""usage: lost_reset.py RTL_DIR OUT_DIR"""

import os
import shutil
import sys

source, target = sys.argv[1:]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

# the skid buffer's count keeps its power-up value through reset
path = os.path.join(target, "ct_input_skid.v")
text = open(path).read()
line = "      skid_count <= 2'd0;\n"
if line not in text:
    sys.exit(f"{path} has no reset of skid_count")
open(path, "w").write(text.replace(line, "", 1))
