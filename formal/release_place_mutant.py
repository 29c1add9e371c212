#!/usr/bin/env python3
"""usage: release_place_mutant.py SOURCE PLACE OUTPUT

Writes two copies of the fence release line: ct_walk_release_true as it is,
and ct_walk_release_mutant with bit 5 of walker 0's park release stuck at 0
where it is written to place PLACE (1 to 5) of the line. Both show their
held tags and count as extra outputs."""

import sys

STATEMENT = "            line[slot*12 +: 12] = push_tag[source*12 +: 12];\n"
PORTS = "  output reg [11:0] release_tag\n);\n"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, place, output = sys.argv[1:]
    place = int(place)
    if not 1 <= place <= 5:
        sys.exit(f"no place {place} in a line of five")
    text = open(source).read()
    if text.count(STATEMENT) != 1 or text.count(PORTS) != 1:
        sys.exit(f"{source}: the line's write or the port list is not found once")
    shown = ("  output reg [11:0] release_tag,\n  output     [47:0] held_tags,\n  output     [2:0]  held_count\n);\n"
             "\n  assign held_tags = held;\n  assign held_count = count;\n")
    text = text.replace(PORTS, shown)

    # walker 0's park release is source 1 of the line
    stuck = STATEMENT.replace(
        ";\n", f" & ~{{6'd0, source == 1 && slot == {place - 1}, 5'd0}};\n")
    with open(output, "w") as stream:
        stream.write(text.replace("module ct_walk_release", "module ct_walk_release_true"))
        stream.write("\n")
        stream.write(text.replace("module ct_walk_release", "module ct_walk_release_mutant").replace(STATEMENT, stuck))


if __name__ == "__main__":
    main()
