#!/usr/bin/env python3
"""usage: congestion_map.py CONGESTION_REPORT [BIN_X_UM BIN_Y_UM] [--after ROUTE]"""

import collections
import re
import sys

route = "the first global route"
if "--after" in sys.argv:
    at = sys.argv.index("--after")
    route = sys.argv[at + 1]
    del sys.argv[at:at + 2]
if len(sys.argv) not in (2, 4):
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
bin_x, bin_y = (float(value) for value in sys.argv[2:4]) if len(sys.argv) == 4 else (20.0, 10.0)

# one entry for each gcell edge over its adjusted capacity
entries = re.findall(r"violation type: (\w+) congestion.*?bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\)", text, re.S)
if "violation type:" in text and not entries:
    sys.exit("no entry of the report could be read")
count = collections.Counter()
for direction, x, y in entries:
    count[int(float(x) // bin_x), int(float(y) // bin_y)] += 1
directions = collections.Counter(direction.lower() for direction, _, _ in entries)

split = ", ".join(f"{number} {direction}" for direction, number in sorted(directions.items()))
print(f"{'FAIL' if entries else 'PASS'} overflow {len(entries)} gcell edges over adjusted capacity at {route}"
      + (f" ({split})" if split else ""))
if not entries:
    sys.exit(0)
columns = range(0, max(column for column, _ in count) + 1)
print("y \\ x " + "".join(f"{int(column * bin_x):>5}" for column in columns))
for row in range(max(row for _, row in count), -1, -1):
    print(f"{int(row * bin_y):>5} " + "".join(f"{count.get((column, row), 0) or '.':>5}" for column in columns))
sys.exit(1)
