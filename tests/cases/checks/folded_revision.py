#!/usr/bin/env python3
"""usage: folded_revision.py NETLIST OUT"""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()


def tie_cell(position):
    pattern = (r"^\s*(TIE(?:HI|LO)x1_ASAP7_75t_R)\s+(\\u_ring\.u_registers\.g_revision\[" + str(position)
               + r"\]\.u_revision\.\S*)\s*\(\s*\.(H|L)\(\s*(\S+?)\s*\)\s*\);\n")
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        sys.exit(f"{source}: {len(found)} tie cells of REVISION bit {position}")
    return found[0]


# bit 2 folded into its load, as synthesis gives it without the kept wrapper
cell = tie_cell(2)
net = cell.group(4)
text = text[:cell.start()] + text[cell.end():]
escaped = re.escape(net) + (r"\s" if net.startswith("\\") else r"\b")
text, count = re.subn(r"(\.\w+\(\s*)" + escaped + r"(\s*\))", r"\g<1>1'b1\2", text)
if count < 1:
    sys.exit(f"{source}: the net {net} of bit 2 has no load")

# bit 5 on a tie cell of the other value
cell = tie_cell(5)
swapped = "TIEHIx1_ASAP7_75t_R" if cell.group(1) == "TIELOx1_ASAP7_75t_R" else "TIELOx1_ASAP7_75t_R"
pin = "H" if cell.group(3) == "L" else "L"
replacement = cell.group(0).replace(cell.group(1), swapped, 1).replace(f".{cell.group(3)}(", f".{pin}(", 1)
text = text[:cell.start()] + replacement + text[cell.end():]
# bit 0 read by a second gate, an inverter elsewhere in the netlist
net = tie_cell(0).group(4)
inverter = None
for found in re.finditer(r"^\s*INVx1_ASAP7_75t_R\s+\S+\s*\(\s*\.Y\(\S+\),\s*\.A\((\S+?)\)", text, re.M):
    if found.group(1) != net:
        inverter = found
        break
if not inverter:
    sys.exit(f"{source}: no inverter to read bit 0 a second time")
text = text[:inverter.start(1)] + net + text[inverter.end(1):]

open(target, "w").write(text)
