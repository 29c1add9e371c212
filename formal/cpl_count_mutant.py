#!/usr/bin/env python3
"""usage: cpl_count_mutant.py SOURCE WIRE BIT VALUE OUTPUT

Copies the completion unit with a check beside the named wire of the queue
block: the wire is computed again with bit BIT of count stuck at VALUE in its
'count != 6'd0', and both values must be equal for walker 0 from the first
clock edge on."""

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, wire, bit, value, output = sys.argv[1:]
    bit = int(bit)
    if not 0 <= bit < 6 or value not in ("0", "1"):
        sys.exit(f"no bit {bit} stuck at {value} in a 6-bit count")
    text = open(source).read()

    found = re.findall(rf"^( *)wire {wire} = (.*);\n", text, re.M)
    if len(found) != 1:
        sys.exit(f"{source}: {len(found)} assignments of wire {wire}, expected one")
    if found[0][1].count("count != 6'd0") != 1:
        sys.exit(f"{source}: wire {wire} does not test count != 6'd0 exactly once")
    indent, expression = found[0]

    parts = [f"count[5:{bit + 1}]" if bit < 4 else "count[5]" if bit == 4 else "",
             f"1'b{value}",
             f"count[{bit - 1}:0]" if bit > 1 else "count[0]" if bit == 1 else ""]
    stuck = "{" + ", ".join(part for part in parts if part) + "}"
    mutant = expression.replace("count != 6'd0", f"{stuck} != 6'd0")

    # $initstate skips the start state, which is free until the first edge
    check = (f"{indent}wire {wire}_mutant = {mutant};\n"
             f"{indent}always @* if (walker == 0 && !$initstate) assert ({wire}_mutant == {wire});\n")
    line = f"{indent}wire {wire} = {expression};\n"
    with open(output, "w") as stream:
        stream.write(text.replace(line, line + check))
    print(f"{wire}_mutant = {mutant}")


if __name__ == "__main__":
    main()
