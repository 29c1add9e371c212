#!/usr/bin/env python3
"""usage: pin_table.py ABSTRACT_LEF STRAPS_REPORT OUTPUT_RST

Writes the pin and strap tables of the integration guide from the block's
abstract and the strap report of the views."""

import os
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M)
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", match[2])
        direction = re.search(r"DIRECTION (\w+)", match[2])
        layer = None
        for line in match[2].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = tuple(float(word) for word in words[1:5])
                pins.append({"name": match[1], "layer": layer, "box": box,
                             "use": use[1] if use else "SIGNAL",
                             "direction": direction[1].lower() if direction else ""})
    return float(size[1]), float(size[2]), pins


def edge_of(box, width, height):
    distances = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
    return min(distances, key=distances.get)


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef_path, straps_path, output = sys.argv[1:]
    width, height, pins = read_lef(lef_path)
    straps = [line.split() for line in open(straps_path) if line.strip()]

    lines = [f".. Written by flow/pin_table.py from {os.path.basename(lef_path)} and "
             f"{os.path.basename(straps_path)} (make pin-table); do not edit.", ""]
    lines += [f"The tables below are taken from an abstract of {width:g} x {height:g} um. Positions are "
              "the centre of each pin shape along its edge, in um from the south-west corner of the block, "
              "and a shape's size is given across and into the edge.", ""]

    signals = [pin for pin in pins if pin["use"] == "SIGNAL"]
    by_edge = {}
    for pin in signals:
        by_edge.setdefault(edge_of(pin["box"], width, height), []).append(pin)

    lines += ["Summary", "~~~~~~~", ""]
    rows = []
    for edge in ("west", "east", "south", "north"):
        found = by_edge.get(edge, [])
        axis = 0 if edge in ("south", "north") else 1
        centres = sorted((pin["box"][axis] + pin["box"][axis + 2]) / 2 for pin in found)
        layers = ", ".join(f"{layer} ({sum(1 for pin in found if pin['layer'] == layer)})"
                           for layer in sorted({pin["layer"] for pin in found}))
        span = f"{centres[0]:.3f} to {centres[-1]:.3f}" if centres else "none"
        rows.append((edge, len(found), layers or "none", span))
    lines += simple_table(("edge", "pins", "layers (pins)", "span (um)"), rows)

    for edge in ("west", "east", "south"):
        found = by_edge.get(edge, [])
        if not found:
            continue
        axis = 0 if edge == "south" else 1
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        rows = []
        for pin in sorted(found, key=lambda pin: (pin["box"][axis] + pin["box"][axis + 2]) / 2):
            box = pin["box"]
            across = box[2] - box[0] if axis == 0 else box[3] - box[1]
            into = box[3] - box[1] if axis == 0 else box[2] - box[0]
            rows.append((f"``{pin['name']}``", pin["direction"], pin["layer"],
                         f"{(box[axis] + box[axis + 2]) / 2:.3f}", f"{across:.3f} x {into:.3f}"))
        lines += simple_table(("pin", "dir", "layer", "position", "size"), rows)

    lines += ["Supply straps", "~~~~~~~~~~~~~", ""]
    lines += ["Pins are the supply straps on the top layer; the layer below is an obstruction of the "
              "abstract. Each row is one strap, with its extent in um.", ""]
    rows = []
    power_layers = {pin["layer"] for pin in pins if pin["use"] in ("POWER", "GROUND")}
    for net, layer, x0, y0, x1, y1 in straps:
        x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
        upright = x1 - x0 < y1 - y0
        centre = (x0 + x1) / 2 if upright else (y0 + y1) / 2
        extent = f"y {y0:.3f} to {y1:.3f}" if upright else f"x {x0:.3f} to {x1:.3f}"
        rows.append((layer, centre, net, "pin" if layer in power_layers else "obstruction",
                     f"{'x' if upright else 'y'} {centre:.3f}", f"{x1 - x0 if upright else y1 - y0:.3f}", extent))
    rows = [row[:1] + row[2:] for row in sorted(rows)]
    lines += simple_table(("layer", "net", "in the abstract", "centre", "width", "extent"), rows)

    open(output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
