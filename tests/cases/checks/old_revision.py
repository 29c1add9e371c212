#!/usr/bin/env python3
"""usage: old_revision.py RTL_DIR OUT_DIR"""

import os
import shutil
import sys

source, target = sys.argv[1:]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

# REVISION one release back
path = os.path.join(target, "ct_ring_registers.v")
text = open(path).read()
line = "  localparam [7:0]  REVISION = 8'h14;\n"
if line not in text:
    sys.exit(f"{path} has no REVISION of 0x14")
open(path, "w").write(text.replace(line, "  localparam [7:0]  REVISION = 8'h13;\n", 1))
