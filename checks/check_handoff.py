#!/usr/bin/env python3
"""usage: check_handoff.py VIEWS_DIR FLAT_DIR LAYER_MAP [CORNER ...]

Holds the hand-off views of the block together: the abstract's pins against
the GDS pin shapes and labels, its outline against the GDS and the database,
and the Liberty model of each corner against the flat timing of the routed
block (FLAT_DIR/flat.CORNER.txt, written by handoff_flat.tcl)."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

DESIGN = "frondelite_ct"

# Figures are printed to 0.01 ps in the model and to 0.001 ps by the timer,
# and a flat figure sums four printed times.
PRINT_PS = 0.005 + 4 * 0.0005
# The model's delay tables are nominal and the top derates each arc as one
# cell, where flat timing derates every stage, so a share of each figure is
# allowed for the difference.
SHARE = 0.0025

failed = 0


def item(passed, name, detail, misses=()):
    global failed
    print(f"{'PASS' if passed else 'FAIL'} {name:<28} {detail}")
    for line in list(misses)[:10]:
        print(f"  {line}")
    if len(misses) > 10:
        print(f"  and {len(misses) - 10} more")
    failed += not passed


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[0-9.]+)\s+(-?[0-9.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in match[2].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(word), 4) for word in words[1:5])))
        use = re.search(r"USE (\w+)", match[2])
        pins[match[1]] = {"shapes": shapes, "use": use[1] if use else "SIGNAL"}
    obstructions = {}
    block = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block[1].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    width, height = (float(size[1]), float(size[2])) if size else (None, None)
    x, y = (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0)
    return {"outline": (0.0 - x, 0.0 - y, width - x, height - y) if size else None, "pins": pins,
            "obstructions": obstructions}


def read_layer_map(path):
    """{name: (layer, datatype)} from the layer map of a KLayout technology file."""
    text = open(path).read()
    found = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    return found


def read_gds(path, layer_map):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"{path} has no cell {DESIGN}")
    micron = 1 / layout.dbu

    def index(name):
        layer, datatype = layer_map[name]
        return layout.find_layer(layer, datatype)

    def rounded(box):
        return tuple(round(value / micron, 4) for value in (box.left, box.bottom, box.right, box.top))

    pins = {}
    labels = {}
    for name in layer_map:
        if not name.endswith(".PIN"):
            continue
        metal = name[:-4]
        layer = index(name)
        if layer is not None:
            for shape in top.shapes(layer).each():
                if shape.is_box() or shape.is_polygon():
                    pins.setdefault(metal, []).append(rounded(shape.bbox()))
        layer = index(metal + ".LABEL") if metal + ".LABEL" in layer_map else None
        if layer is not None:
            for shape in top.shapes(layer).each():
                if shape.is_text():
                    point = shape.text.trans.disp
                    labels.setdefault(shape.text.string, []).append((metal, point.x / micron, point.y / micron))
    outline = None
    layer = index("DIEAREA") if "DIEAREA" in layer_map else None
    if layer is not None and not top.shapes(layer).is_empty():
        outline = rounded(top.bbox_per_layer(layer))
    return {"pins": pins, "labels": labels, "outline": outline}


def inside(point, box, slack=1e-4):
    _, x, y = point
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def check_layout(lef, gds, die):
    # outline
    outlines = {"abstract": lef["outline"], "GDS": gds["outline"], "database": die}
    known = [box for box in outlines.values() if box is not None]
    passed = len(known) == 3 and all(max(abs(a - b) for a, b in zip(box, known[0])) < 1e-3 for box in known)
    item(passed, "outline", ", ".join(f"{name} {box}" for name, box in outlines.items()))

    # pin shapes and labels
    misses = []
    shapes = 0
    gds_shapes = {metal: list(boxes) for metal, boxes in gds["pins"].items()}
    for name, pin in sorted(lef["pins"].items()):
        if not pin["shapes"]:
            misses.append(f"{name}: no shape in the abstract")
        for layer, box in pin["shapes"]:
            shapes += 1
            if box in gds_shapes.get(layer, []):
                gds_shapes[layer].remove(box)
            else:
                misses.append(f"{name}: {layer} {box} has no pin shape in the GDS")
        if not any(inside(label, box) and label[0] == layer
                   for label in gds["labels"].get(name, []) for layer, box in pin["shapes"]):
            misses.append(f"{name}: no label on its shapes in the GDS")
    for layer, boxes in sorted(gds_shapes.items()):
        for box in boxes:
            misses.append(f"GDS pin shape {layer} {box} is in no pin of the abstract")
    unknown = sorted(set(gds["labels"]) - set(lef["pins"]))
    misses += [f"GDS label {name} names no pin of the abstract" for name in unknown]
    item(not misses, "pin shapes", f"{len(lef['pins'])} pins, {shapes} shapes in the abstract against the GDS "
         "pin and label layers", misses)

    # pins inside the outline, none on the north edge
    outline = lef["outline"]
    outside = [f"{name}: {layer} {box}" for name, pin in sorted(lef["pins"].items()) for layer, box in pin["shapes"]
               if outline is None or box[0] < outline[0] - 1e-4 or box[1] < outline[1] - 1e-4
               or box[2] > outline[2] + 1e-4 or box[3] > outline[3] + 1e-4]
    item(not outside, "pins inside", "every pin shape inside the outline" if not outside
         else f"{len(outside)} shapes reach past the outline", outside)
    top = lef["outline"][3] if lef["outline"] else None
    north = [name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"
             for layer, box in pin["shapes"] if top is not None and abs(box[3] - top) < 1e-3]
    item(top is not None and not north, "north edge", "no signal pin on the north edge" if not north
         else f"{len(north)} pins on it", north)
    covered = [layer for layer, boxes in lef["obstructions"].items()
               if lef["outline"] and any(all(abs(a - b) < 1e-3 for a, b in zip(box, lef["outline"])) for box in boxes)]
    wanted = [f"M{number}" for number in range(1, 8)]
    missing = [layer for layer in wanted if layer not in covered]
    item(not missing, "obstructions", f"whole outline blocked on {', '.join(sorted(covered)) or 'no layer'}",
         [f"{layer} not blocked over the outline" for layer in missing])


def table_value(group, load):
    """The table at zero slew and the given load, interpolated linearly along
    the load, with a bound on the interpolation error taken from the
    curvature of the neighbouring entries."""
    values = [float(word) for name, words in group.attributes if name == "values"
              for chunk in words for word in chunk.strip('"').split(",") if word.strip()]
    template = TEMPLATES.get(group.args[0] if group.args else "scalar", {})
    axes = [(template.get(f"variable_{number}"), template.get(f"index_{number}")) for number in (1, 2)]
    axes = [(variable, index) for variable, index in axes if variable]
    if not axes:
        return values[0], 0.0
    stride = len(axes[1][1]) if len(axes) == 2 else 1
    offset = 0
    line = None
    for number, (variable, index) in enumerate(axes):
        if "capacitance" in variable:
            line = (index, number)
        elif index[0] != 0:
            sys.exit(f"table {group.args[0]} starts its {variable} at {index[0]}, not at zero slew")
    if line is None:
        return values[0], 0.0
    index, number = line
    step = stride if number == 0 else 1
    points = [values[offset + position * step] for position in range(len(index))]
    at = 0
    while at < len(index) - 2 and load > index[at + 1]:
        at += 1
    x0, x1 = index[at], index[at + 1]
    estimate = points[at] + (points[at + 1] - points[at]) * (load - x0) / (x1 - x0)
    curvature = 0.0
    for start in (at - 1, at):
        if start >= 0 and start + 2 < len(index):
            a, b, c = index[start:start + 3]
            first = (points[start + 1] - points[start]) / (b - a)
            second = (points[start + 2] - points[start + 1]) / (c - b)
            curvature = max(curvature, abs(second - first) / (c - a))
    return estimate, curvature * abs((load - x0) * (x1 - load))


TEMPLATES = {}


def read_model(path):
    top = liberty.parse(open(path).read())
    TEMPLATES.clear()
    for group in top.find("lu_table_template"):
        TEMPLATES[group.args[0]] = {
            name: ([float(word) for word in "".join(words).split(",")] if name.startswith("index")
                   else " ".join(words))
            for name, words in ((attribute, [word.strip('"') for word in words])
                                for attribute, words in group.attributes)}
    cell = next(group for group in top.find("cell") if group.args[0] == DESIGN)
    pins = {}
    for group in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        pins[group.args[0]] = group
    return pins


def model_figures(pin, load):
    """{kind: (clock, value, bound)} at zero clock and data slew and the SDC's load."""
    found = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold"}
    for timing in pin.find("timing"):
        kind = timing.value("timing_type")
        clock = timing.value("related_pin")
        if kind in kinds:
            tables = [table_value(group, load) for group in timing.groups
                      if group.kind in ("rise_constraint", "fall_constraint")]
            name = kinds[kind]
        elif kind == "rising_edge":
            tables = [table_value(group, load) for group in timing.groups
                      if group.kind in ("cell_rise", "cell_fall")]
            # the early figures stand in the group with an sdf_cond
            name = "early" if timing.value("sdf_cond") else "late"
        else:
            continue
        if name == "early":
            value, bound = min(tables)
        else:
            value, bound = max(tables)
        found[name] = (clock, value, bound)
    return found


def read_flat(path):
    die = None
    figures = {}
    for line in open(path):
        words = line.split()
        if words[0] == "die":
            die = tuple(round(float(word), 4) for word in words[1:5])
        elif words[2] == "none" and len(words) == 3:
            figures.setdefault(words[0], {})
        else:
            figures.setdefault(words[0], {})[words[1]] = (words[2], float(words[3]))
    return die, figures


def sdc_figures(sdc):
    """The output load and the cell derates that apply to every cell."""
    text = open(sdc).read()
    loads = re.findall(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$", text, re.M)
    if len(loads) != 1:
        sys.exit(f"{sdc} has no single set_load on all outputs")
    derates = {side: float(value) for side, value in
               re.findall(r"^set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s*$", text, re.M)}
    if set(derates) != {"early", "late"}:
        sys.exit(f"{sdc} lacks an early or a late cell derate for every cell")
    return float(loads[0]), derates


def check_timing(corner, model_path, flat, load, derates, lef_pins):
    if not os.path.exists(model_path):
        item(False, f"model {corner}", f"{model_path} is missing")
        return
    pins = read_model(model_path)

    # pins and their loads
    signals = sorted(name for name, pin in lef_pins.items() if pin["use"] == "SIGNAL")
    misses = [f"{name}: not in the model" for name in signals if name not in pins]
    misses += [f"{name}: not in the abstract" for name in pins if name not in signals]
    misses += [f"{name}: no capacitance" for name, pin in pins.items()
               if pin.value("direction") == "input" and not float(pin.value("capacitance") or 0) > 0]
    item(not misses, f"model pins {corner}", f"{len(pins)} pins, the abstract's signal pins, inputs with "
         "their capacitance", misses)

    # arcs against flat timing
    compared = {}
    misses = {}
    extra = []
    worst = {}
    asynchronous = []
    for name, pin in sorted(pins.items()):
        # an output's table counts the load beyond the net of its own pin
        own = float(pin.value("capacitance") or 0) if pin.value("direction") == "output" else 0.0
        model = model_figures(pin, load + own)
        timed = flat.get(name, {})
        for kind in ("setup", "hold", "late", "early"):
            if kind in timed and timed[kind][0] == "delay":
                value = f"{model[kind][1]:.2f} ps against {model[kind][0]}" if kind in model else "no arc"
                asynchronous.append(f"{name} {kind}: {timed[kind][1]:.2f} ps before the set_max_delay bound "
                                    f"flat; model {value}")
            elif kind in model and kind not in timed:
                extra.append(f"{name} {kind}: in the model, not timed flat")
            elif kind in timed and kind not in model:
                misses.setdefault(kind, []).append(f"{name}: timed flat ({timed[kind][1]:.2f} ps), no arc")
            elif kind in model:
                clock, value, bound = model[kind]
                if kind in derates:
                    value *= derates[kind]
                    bound *= derates[kind]
                flat_clock, figure = timed[kind]
                tolerance = PRINT_PS + bound + SHARE * abs(figure)
                difference = value - figure
                compared[kind] = compared.get(kind, 0) + 1
                if flat_clock not in (clock, "none"):
                    misses.setdefault(kind, []).append(f"{name}: model against {clock}, flat against {flat_clock}")
                elif abs(difference) > tolerance:
                    misses.setdefault(kind, []).append(
                        f"{name}: model {value:.2f}, flat {figure:.2f} ps (tolerance {tolerance:.2f})")
                share = abs(difference) / tolerance
                if share >= worst.get(kind, (0, "", 0, 0))[0]:
                    worst[kind] = (share, name, difference, tolerance)
    names = {"setup": "setup", "hold": "hold", "late": "clock to output late", "early": "clock to output early"}
    for kind, label in names.items():
        count = compared.get(kind, 0)
        share, name, difference, tolerance = worst.get(kind, (0, "-", 0.0, 0.0))
        item(count > 0 and not misses.get(kind), f"{label} {corner}",
             f"{count} ports, nearest its tolerance {difference:+.3f} ps at {name} (of {tolerance:.3f})",
             misses.get(kind, []))
    item(not extra, f"arcs {corner}", "every arc of the model timed flat", extra)

    # asynchronous inputs and ports without arcs on both sides
    for line in asynchronous:
        print(f"N/A  {'asynchronous ' + corner:<28} {line}")
    silent = sorted(name for name in pins if not model_figures(pins[name], load) and not flat.get(name))
    print(f"N/A  {'no arcs ' + corner:<28} {len(silent)} ports, untimed in func mode on both sides: "
          f"{compress(silent)}")


def compress(names):
    groups = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        key, bit = (match[1], int(match[2])) if match else (name, None)
        groups.setdefault(key, []).append(bit)
    words = []
    for key, bits in groups.items():
        bits = [bit for bit in bits if bit is not None]
        words.append(f"{key}[{min(bits)}:{max(bits)}]" if bits else key)
    return " ".join(words) if words else "none"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    views, flat_dir, layer_map = sys.argv[1:4]
    corners = sys.argv[4:] or ["ss", "tt", "ff"]

    lef_path = os.path.join(views, f"{DESIGN}.lef")
    gds_path = os.path.join(views, f"{DESIGN}.gds")
    sdc_path = os.path.join(views, f"{DESIGN}.model.sdc")
    for path in (lef_path, gds_path, sdc_path, layer_map):
        if not os.path.exists(path):
            item(False, "views", f"{path} is missing")
            sys.exit(1)

    lef = read_lef(lef_path)
    gds = read_gds(gds_path, read_layer_map(layer_map))
    dies = set()
    flats = {}
    for corner in corners:
        path = os.path.join(flat_dir, f"flat.{corner}.txt")
        if not os.path.exists(path):
            item(False, f"flat timing {corner}", f"{path} is missing")
            continue
        die, flats[corner] = read_flat(path)
        dies.add(die)
    check_layout(lef, gds, dies.pop() if len(dies) == 1 else None)

    load, derates = sdc_figures(sdc_path)
    for corner, flat in flats.items():
        check_timing(corner, os.path.join(views, f"{DESIGN}_{corner}.lib"), flat, load, derates, lef["pins"])
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
