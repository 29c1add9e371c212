#!/usr/bin/env python3
"""Horizontal routing demand of a global route, set against track capacity.

usage: demand_account.py GUIDE DEF TECH_LEF [MACRO_LEF ...] [--cuts X,X,...]
           [--band YLO,YHI] [--span XLO,XHI] [--report CONGESTION_RPT]
           [--hot XLO,XHI,...] [--check] [--picture PNG] [--run NAME]

The guides are read once, as a stream. Every guide box on a horizontal layer
(M2, M4, M6) adds one unit of demand to every gcell edge strictly inside it,
in every gcell row it covers, so the one-gcell boxes that the router writes
at each pin add nothing. A cut line is moved to the nearest gcell boundary,
and its demand is the sum over the gcell rows whose centres lie in the band.

Capacity is counted from the DEF's horizontal tracks (the TRACKS Y lines, or
the LEF pitch and offset where the DEF has none). A track is blocked at the
cut when a wire of the layer's width on it would overlap a special-net wire
of that layer (rails, straps and fill), or when it runs through a macro whose
LEF obstructs the layer. Vias of the special nets are left out. The free
tracks are then derated by the router's layer adjustment (0.25), so the
capacity is (tracks - blocked) * 0.75.

Every net is given the unit of its driver, except that clock nets (DEF USE
CLOCK, a clknet_* name, or driven by a clkbuf_*, clkload* or macro_clock*
buffer) are "clock" and nets with a pin on a fakeregfile_128x64 macro (head
and tail tables) are "table pins". A net driven only by a port is "ports".
Driver pins are the LEF output pins of the macros and, for the standard cells,
the ASAP7 output names (Y, Q, QN, CON, SN, GCLK, H, L).

Synthesis flattened the logic, so most combinational cells and every repair
buffer carry a generated name. These cells take the unit of the nearest named
cell in the netlist. The cell graph joins every pair of cells on a common net,
leaving out clock nets, supply nets and nets of more than 32 pins, because a
wide net would put everything at distance one. The seeds are the cells with a
hierarchical name and the ports:

  unit               seed cells
  walker k order     u_walk.g_walker[k].u_walker.u_order*
  walker k other     the rest of u_walk.g_walker[k].*
  report slots       u_walk.u_report.*
  walk shared        the rest of u_walk.*
  credit             *station*credit*, u_credit.*
  stations           u_station_*, g_cpl_station* (credit excepted)
  banks 0-3, 4-7     g_bank[N].*
  issue, cpl, ack    u_issue.*, u_cpl.*, u_ack.*
  desc, ring         u_desc_port.*, u_ring.*
  ports              the top-level pins

A breadth-first search runs from all seeds at once. A cell reached at the same
distance from several units takes the unit with the most labelled neighbours
at that distance, and an even count goes to the unit listed first above. The
cut-line and row-band tables merge the units into categories (order is both
walkers' order and the report slots, walk is the other walk cells, bank is all
eight banks). The hot-column table keeps the units apart and gives the mean
length of the guide segments that cross the span's gcell edges in the band's
rows, which tells a local net from a through net.

With --report, the router's congestion report is binned into a 10 um map, and
--check compares its usage with the guide demand on the same gcell edges. The
check fails (exit status 1) when fewer than 90 % of the entries are within one
track of the guides, or when the mean difference exceeds one track.
"""

import argparse
import collections
import itertools
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
ADJUSTMENT = 0.25
CLOCK_BUFFERS = ("clkbuf_", "clkload", "macro_clock")
TABLE_MACRO = "fakeregfile_128x64"
MAX_PINS = 32

# ASAP7 output pin names, for cells whose LEF is not given
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

UNIT_PREFIXES = (("u_issue.", "issue"), ("u_cpl.", "cpl"), ("u_ack.", "ack"),
                 ("u_desc_port.", "desc"), ("u_ring.", "ring"))
UNITS = ("clock", "table pins", "walker 0 order", "walker 0 other", "walker 1 order", "walker 1 other",
         "report slots", "walk shared", "stations", "credit", "banks 0-3", "banks 4-7",
         "issue", "cpl", "ack", "desc", "ring", "ports", "other")
GROUPS = {"clock": ("clock",), "table": ("table pins",),
          "order": ("walker 0 order", "walker 1 order", "report slots"),
          "walk": ("walker 0 other", "walker 1 other", "walk shared"),
          "station": ("stations",), "credit": ("credit",), "bank": ("banks 0-3", "banks 4-7"),
          "issue": ("issue",), "cpl": ("cpl",), "ack": ("ack",), "desc": ("desc",), "ring": ("ring",),
          "ports": ("ports",), "other": ("other",)}
CATEGORIES = tuple(GROUPS)


def unescape(name):
    return name.replace("\\", "")


def numbers(text):
    return [float(value) for value in text.split(",")]


# technology and macro LEFs

def read_lefs(paths):
    layers = {}
    macros = {}
    for path in paths:
        layer = macro = None
        in_obs = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and macro is None and len(words) == 2:
                layer = layers.setdefault(words[1], {})
            elif key == "END" and layer is not None and len(words) == 2 and macro is None:
                layer = None
            elif layer is not None and key in ("DIRECTION", "PITCH", "OFFSET") and len(words) >= 3:
                layer.setdefault(key.lower(), words[1] if key == "DIRECTION" else float(words[1]))
            elif layer is not None and key == "WIDTH" and len(words) >= 3 and words[2] == ";":
                layer.setdefault("width", float(words[1]))
            elif key == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "obstructs": set(), "outputs": set()})
                pin = None
            elif macro is not None and key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and key == "PIN" and len(words) >= 2:
                pin = words[1]
            elif macro is not None and pin and key == "DIRECTION" and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif macro is not None and key == "OBS":
                in_obs = True
            elif macro is not None and in_obs and key == "LAYER":
                macro["obstructs"].add(words[1])
            elif macro is not None and key == "END":
                if in_obs and len(words) == 1:
                    in_obs = False
                elif len(words) == 2 and words[1] == pin:
                    pin = None
                elif len(words) == 2 and words[1] in macros:
                    macro = None
    return layers, macros


# placed DEF

def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"tracks": collections.defaultdict(list), "rows": [], "components": {},
              "nets": {}, "clock": set(), "supply": set(), "wires": collections.defaultdict(list)}
    section = None
    section_lines = []
    points = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if section is None:
            if key == "UNITS":
                design["dbu"] = int(words[3])
            elif key == "DIEAREA":
                coordinates = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(coordinates[:4])
            elif key == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif key == "TRACKS" and words[1] == "Y":
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                design["tracks"][words[8]].extend(start + index * step for index in range(count))
            elif key in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = key
                section_lines = []
            continue
        if key == "END" and len(words) == 2 and words[1] == section:
            if section == "COMPONENTS":
                for text in statements(section_lines):
                    fields = text.split()
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                    design["components"][unescape(fields[1])] = (fields[2], location)
            elif section == "NETS":
                for text in statements(section_lines):
                    name = unescape(text.split()[1])
                    design["nets"][name] = [(unescape(instance), pin)
                                            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
                    if "+ USE CLOCK" in text:
                        design["clock"].add(name)
                    if re.search(r"\+ USE (POWER|GROUND)", text) or name in ("VDD", "VSS"):
                        design["supply"].add(name)
            section = None
            continue
        if section == "SPECIALNETS":
            match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(.*)", line)
            if not match:
                continue
            layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
            found = points.findall(rest)
            if len(found) != 2 or re.search(r"\)\s*\w+\s*;?\s*$", rest):
                continue
            (x1, y1), (x2, y2) = found
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            half = width / 2
            design["wires"][layer].append((min(x1, x2) - half, min(y1, y2) - half,
                                           max(x1, x2) + half, max(y1, y2) + half))
        else:
            section_lines.append(line)
    return design


# units of the cells

def seed_unit(name):
    walker = re.match(r"u_walk\.g_walker\[(\d+)\]\.u_walker\.(u_order)?", name)
    if walker:
        unit = f"walker {walker.group(1)} {'order' if walker.group(2) else 'other'}"
        if unit not in UNITS:
            sys.exit(f"error: no unit for {name}")
        return unit
    if name.startswith("u_walk.u_report."):
        return "report slots"
    if name.startswith("u_walk."):
        return "walk shared"
    if re.search(r"station.*credit", name) or name.startswith("u_credit."):
        return "credit"
    if name.startswith(("u_station_", "g_cpl_station")):
        return "stations"
    bank = re.match(r"g_bank\[(\d+)\]\.", name)
    if bank:
        return "banks 0-3" if int(bank.group(1)) < 4 else "banks 4-7"
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def is_clock(design, name, pins):
    return (name in design["clock"] or name.startswith("clknet_")
            or any(instance.startswith(CLOCK_BUFFERS) and pin == "Y" for instance, pin in pins))


def label_cells(design):
    nets = design["nets"]
    neighbours = collections.defaultdict(list)
    for name, pins in nets.items():
        if len(pins) > MAX_PINS or name in design["supply"] or is_clock(design, name, pins):
            continue
        members = {("PIN", pin) if instance == "PIN" else instance for instance, pin in pins}
        for member in members:
            neighbours[member].append(members)

    label = {}
    for member in neighbours:
        if isinstance(member, tuple):
            label[member] = "ports"
        elif "." in member:
            found = seed_unit(member)
            if found:
                label[member] = found

    # breadth-first from every seed at once
    rank = {unit: index for index, unit in enumerate(UNITS)}
    frontier = list(label)
    distance = collections.Counter()
    depth = 0
    while frontier:
        depth += 1
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            reached = set()
            for members in neighbours[cell]:
                reached.update(member for member in members if member not in label)
            for member in reached:
                votes[member][label[cell]] += 1
        for member, counts in votes.items():
            label[member] = min(counts, key=lambda unit: (-counts[unit], rank[unit]))
        distance[depth] = len(votes)
        frontier = list(votes)

    unnamed = [member for member in neighbours if not isinstance(member, tuple) and seed_unit(member) is None]
    left = sum(1 for member in unnamed if member not in label)
    return label, {"unnamed": len(unnamed), "left": left, "distance": distance}


# net categories

def classify(design, macros):
    components = design["components"]
    label, summary = label_cells(design)

    def drives(instance, pin):
        master = components.get(instance, ("", None))[0]
        if master in macros:
            return pin in macros[master]["outputs"]
        return pin in OUTPUT_PINS

    unit = {}
    for name, pins in design["nets"].items():
        if is_clock(design, name, pins):
            unit[name] = "clock"
            continue
        if any(components.get(instance, ("", None))[0] == TABLE_MACRO for instance, _ in pins):
            unit[name] = "table pins"
            continue
        drivers = [instance for instance, pin in pins if instance != "PIN" and drives(instance, pin)]
        if drivers:
            unit[name] = label.get(drivers[0], "other")
        elif any(instance == "PIN" for instance, _ in pins):
            unit[name] = "ports"
        else:
            unit[name] = "other"
    return unit, summary

# guide demand per gcell edge

class Grid:
    def __init__(self, die, gcell):
        self.x0, self.y0, self.x1, self.y1 = die
        self.gcell = gcell
        self.columns = (self.x1 - self.x0) // gcell
        self.rows = (self.y1 - self.y0) // gcell
        self.width = self.columns + 1

    def row_span(self, row):
        top = self.y1 if row == self.rows - 1 else self.y0 + (row + 1) * self.gcell
        return self.y0 + row * self.gcell, top

    def rows_in(self, low, high):
        return [row for row in range(self.rows) if low <= sum(self.row_span(row)) / 2 < high]

    def boundary(self, x):
        return min(max(round((x - self.x0) / self.gcell), 1), self.columns - 1)


def guide_gcell(path):
    widths = collections.Counter()
    with open(path) as guide:
        for line in itertools.islice(guide, 200000):
            words = line.split()
            if len(words) == 5:
                widths[int(words[2]) - int(words[0])] += 1
    return min(width for width, _ in widths.most_common(3))


def read_guides(path, grid, unit, spans=(), band_rows=()):
    size = grid.rows * grid.width
    diff = {(layer, name): [0] * size for layer in HORIZONTAL for name in UNITS}
    lengths = collections.defaultdict(lambda: [0, 0])
    band = (min(band_rows), max(band_rows) + 1) if band_rows else (0, 0)
    gcell, x0, y0 = grid.gcell, grid.x0, grid.y0
    net = None
    current = None
    misaligned = 0
    with open(path) as guide:
        for line in guide:
            words = line.split()
            if len(words) == 5:
                if words[4] not in HORIZONTAL:
                    continue
                xlo, ylo, xhi, yhi = (int(value) for value in words[:4])
                first, last = (xlo - x0) // gcell, min((xhi - x0) // gcell, grid.columns)
                if (xlo - x0) % gcell or (ylo - y0) % gcell:
                    misaligned += 1
                if last - first < 2:
                    continue
                bottom, top = (ylo - y0) // gcell, min((yhi - y0) // gcell, grid.rows)
                array = current[words[4]]
                for row in range(bottom, top):
                    array[row * grid.width + first + 1] += 1
                    array[row * grid.width + last] -= 1

                # crossings of the hot spans, one segment per row
                covered = min(top, band[1]) - max(bottom, band[0])
                if covered > 0:
                    for index, (low, high) in enumerate(spans):
                        if first + 1 <= high and last - 1 >= low:
                            total = lengths[index, name]
                            total[0] += (xhi - xlo) * covered
                            total[1] += covered
            elif len(words) == 1 and words[0] not in "()":
                net = unescape(words[0])
                name = unit.get(net, "other")
                current = {layer: diff[layer, name] for layer in HORIZONTAL}
    if misaligned:
        print(f"warning: {misaligned} guide boxes off the {gcell} dbu gcell grid", file=sys.stderr)
    demand = {}
    for key, array in diff.items():
        demand[key] = list(itertools.chain.from_iterable(
            itertools.accumulate(array[row * grid.width:(row + 1) * grid.width]) for row in range(grid.rows)))
    return demand, lengths


# track capacity

def capacity(design, layers, macros, grid, layer, boundary, rows):
    x = grid.x0 + boundary * grid.gcell
    low, high = grid.row_span(rows[0])[0], grid.row_span(rows[-1])[1]
    tracks = design["tracks"].get(layer)
    if not tracks:
        pitch = round(layers[layer]["pitch"] * design["dbu"])
        offset = round(layers[layer].get("offset", 0) * design["dbu"])
        tracks = range(grid.y0 + offset, grid.y1, pitch)
    tracks = [y for y in tracks if low <= y < high]
    half = layers[layer].get("width", 0) * design["dbu"] / 2
    blocks = [(ylo, yhi) for xlo, ylo, xhi, yhi in design["wires"].get(layer, ()) if xlo <= x <= xhi and yhi > low and ylo < high]
    for instance, (master, location) in design["components"].items():
        if master in macros and location and layer in macros[master]["obstructs"] and macros[master]["size"]:
            width, height = (value * design["dbu"] for value in macros[master]["size"])
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            if location[0] <= x <= location[0] + width:
                blocks.append((location[1], location[1] + height))
    blocked = sum(1 for y in tracks if any(ylo < y + half and y - half < yhi for ylo, yhi in blocks))
    return len(tracks), blocked, (len(tracks) - blocked) * (1 - ADJUSTMENT)


def unit_demand(demand, grid, layer, unit, boundary, rows):
    array = demand[layer, unit]
    return sum(array[row * grid.width + boundary] for row in rows)


def edge_demand(demand, grid, layer, name, boundary, rows):
    return sum(unit_demand(demand, grid, layer, unit, boundary, rows) for unit in GROUPS[name])


# router's congestion report

def read_report(path):
    entries = []
    pattern = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(-?\d+)"
                         r".*?bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\s*\)", re.S)
    for match in pattern.finditer(open(path).read()):
        direction = match.group(1).lower()
        entries.append({"direction": direction, "capacity": int(match.group(2)), "usage": int(match.group(3)),
                        "overflow": int(match.group(4)), "box": tuple(float(value) for value in match.group(5, 6, 7, 8))})
    return entries


def entry_edge(entry, grid, dbu):
    # The report's box is the gcell to the left of the edge, so the edge is
    # its right side.
    xlo, ylo, xhi, yhi = (value * dbu for value in entry["box"])
    return grid.boundary(xhi), int((ylo + yhi) / 2 - grid.y0) // grid.gcell


def check(entries, demand, grid, design, layers, macros):
    horizontal = [entry for entry in entries if entry["direction"] == "horizontal"]
    rows = []
    for entry in horizontal:
        boundary, row = entry_edge(entry, grid, design["dbu"])
        guides = sum(edge_demand(demand, grid, layer, name, boundary, [row]) for layer in HORIZONTAL for name in CATEGORIES)
        tracks = sum(capacity(design, layers, macros, grid, layer, boundary, [row])[2] for layer in HORIZONTAL)
        rows.append((entry, guides, tracks))
    differences = [guides - entry["usage"] for entry, guides, _ in rows]
    close = sum(1 for value in differences if abs(value) <= 1)
    exact = differences.count(0)
    mean = sum(abs(value) for value in differences) / max(len(differences), 1)
    bias = sum(differences) / max(len(differences), 1)
    print(f"check: {len(rows)} horizontal entries, guide demand equal to the report's usage on {exact}, "
          f"within one track on {close}, mean |difference| {mean:.2f}, mean difference {bias:+.2f}")
    print("  x um    y um   usage guides capacity(report) capacity(tracks)")
    for entry, guides, tracks in rows[:: max(len(rows) // 8, 1)]:
        print(f"  {entry['box'][2]:7.2f} {entry['box'][1]:6.2f} {entry['usage']:6d} {guides:6d} "
              f"{entry['capacity']:9d} {tracks:16.1f}")
    passed = rows and close >= 0.9 * len(rows) and mean <= 1.0
    print(f"check {'PASS' if passed else 'FAIL'}")
    return passed


def congestion_map(entries, bin_size=10.0):
    count = collections.Counter()
    for entry in entries:
        xlo, ylo, xhi, yhi = entry["box"]
        count[int((xlo + xhi) / 2 // bin_size), int((ylo + yhi) / 2 // bin_size)] += 1
    if not count:
        print("no entries in the congestion report")
        return
    columns = range(min(column for column, _ in count), max(column for column, _ in count) + 1)
    print(f"congestion report: {len(entries)} entries, per {bin_size:g} um bin (x across, y down from the top)")
    print("y \\ x " + "".join(f"{int(column * bin_size):>4}" for column in columns))
    for row in range(max(row for _, row in count), -1, -1):
        print(f"{int(row * bin_size):>5} " + "".join(f"{count.get((column, row), 0) or '.':>4}" for column in columns))


# picture

def macro_label(instance, master):
    patterns = ((r"g_bank\[(\d+)\]\.u_bank\.u_(record|link)_port", "bank {0} {1}"),
                (r"g_walker\[(\d+)\]\.u_walker\.u_head_table", "head table {0}"),
                (r"u_tail_table_(\d+)", "tail table {0}"),
                (r"u_cpl\.g_queue\[(\d+)\]", "completion FIFO {0}"))
    for pattern, text in patterns:
        match = re.search(pattern, instance)
        if match:
            return text.format(*match.groups())
    return master


def picture(path, run, entries, design, macros):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    figure, axes = plt.subplots(figsize=(16, 5.6), dpi=100)
    core = (min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[2] for row in design["rows"]) / dbu, (max(row[1] for row in design["rows"]) + 270) / dbu)
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="0.6", linewidth=0.8))
    axes.add_patch(Rectangle(core[:2], core[2] - core[0], core[3] - core[1], fill=False, edgecolor="black", linewidth=1.0))

    for instance, (master, location) in sorted(design["components"].items()):
        if master not in macros or not location or not macros[master]["size"]:
            continue
        width, height = macros[master]["size"]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = location[0] / dbu, location[1] / dbu
        axes.add_patch(Rectangle((left, bottom), width, height, facecolor="#d9e4f0", edgecolor="#35506b", linewidth=0.8))
        axes.text(left + width / 2, bottom + height / 2, macro_label(instance, master), rotation=90,
                  ha="center", va="center", fontsize=7 if height > 20 else 5, color="#1f3347")

    xs = [(entry["box"][0] + entry["box"][2]) / 2 for entry in entries]
    ys = [(entry["box"][1] + entry["box"][3]) / 2 for entry in entries]
    overflow = [entry["overflow"] for entry in entries]
    dots = axes.scatter(xs, ys, c=overflow, cmap="autumn_r", vmin=0, vmax=max(overflow + [3]), s=10,
                        edgecolors="black", linewidths=0.2, zorder=3)
    figure.colorbar(dots, ax=axes, pad=0.01, fraction=0.02, label="overflow (tracks)")
    directions = collections.Counter(entry["direction"] for entry in entries)
    axes.set_title(f"{run}: first global route, {len(entries)} gcell edges over adjusted capacity ("
                   + ", ".join(f"{count} {name}" for name, count in sorted(directions.items())) + ")")
    axes.set_xlim(x0 - 2, x1 + 2)
    axes.set_ylim(y0 - 2, y1 + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    figure.tight_layout()
    figure.savefig(path, dpi=100)


# tables

def share_columns(values):
    return "".join(f"{values[name]:>8.1f}" for name in CATEGORIES)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1])
    parser.add_argument("guide")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--cuts", type=numbers, default=[float(x) for x in range(160, 301, 10)])
    parser.add_argument("--band", type=numbers, default=[20.0, 70.0])
    parser.add_argument("--span", type=numbers, default=[180.0, 290.0])
    parser.add_argument("--bands", type=numbers, default=[0.0, 70.0, 10.0], help="YLO,YHI,HEIGHT of the row bands")
    parser.add_argument("--hot", default="200,220,260,280", help="hot columns as XLO,XHI pairs")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--picture")
    parser.add_argument("--run", default="")
    options = parser.parse_args()

    layers, macros = read_lefs(options.lefs)
    design = read_def(options.def_file)
    dbu = design["dbu"]
    unit, summary = classify(design, macros)
    grid = Grid(design["die"], guide_gcell(options.guide))
    band_rows = grid.rows_in(options.band[0] * dbu + grid.y0, options.band[1] * dbu + grid.y0)
    hot = numbers(options.hot)
    spans = []
    for left, right in zip(hot[::2], hot[1::2]):
        inside = [boundary for boundary in range(1, grid.columns)
                  if left * dbu <= grid.x0 + boundary * grid.gcell <= right * dbu]
        spans.append((inside[0], inside[-1]))
    demand, lengths = read_guides(options.guide, grid, unit, spans, band_rows)

    counts = collections.Counter(unit.values())
    print(f"gcell {grid.gcell / dbu:g} um ({grid.columns} x {grid.rows}), nets per unit: "
          + ", ".join(f"{name} {counts[name]}" for name in UNITS))
    reached = ", ".join(f"{depth}: {count}" for depth, count in sorted(summary["distance"].items()))
    print(f"unnamed cells on signal nets {summary['unnamed']}, labelled by distance to the nearest seed ({reached}), "
          f"left unlabelled {summary['left']} ({100 * summary['left'] / max(summary['unnamed'], 1):.2f} %)")

    # cut lines
    print(f"\ncut lines, rows y {grid.row_span(band_rows[0])[0] / dbu:.2f} to {grid.row_span(band_rows[-1])[1] / dbu:.2f} um "
          f"(demand/capacity, capacity = free tracks * {1 - ADJUSTMENT:g})")
    print(f"{'x um':>7} {'M2':>11} {'M4':>11} {'M6':>11} {'total':>13}" + "".join(f"{name:>8}" for name in CATEGORIES))
    for x in options.cuts:
        boundary = grid.boundary(x * dbu)
        cells = []
        total_demand = total_capacity = 0
        for layer in HORIZONTAL:
            used = sum(edge_demand(demand, grid, layer, name, boundary, band_rows) for name in CATEGORIES)
            free = capacity(design, layers, macros, grid, layer, boundary, band_rows)[2]
            total_demand += used
            total_capacity += free
            cells.append(f"{used:>5d}/{free:<5.0f}")
        split = {name: sum(edge_demand(demand, grid, layer, name, boundary, band_rows) for layer in HORIZONTAL)
                 for name in CATEGORIES}
        print(f"{(grid.x0 + boundary * grid.gcell) / dbu:7.2f} " + " ".join(cells)
              + f" {total_demand:>6d}/{total_capacity:<6.0f}" + share_columns(split))

    # row bands over the hub
    span = [boundary for boundary in range(1, grid.columns)
            if options.span[0] * dbu <= grid.x0 + boundary * grid.gcell <= options.span[1] * dbu]
    low, high, height = options.bands
    print(f"\nrow bands, mean over {len(span)} gcell edges from x {options.span[0]:g} to {options.span[1]:g} um")
    print(f"{'y um':>9} {'M2':>11} {'M4':>11} {'M6':>11} {'total':>13}" + "".join(f"{name:>8}" for name in CATEGORIES))
    bottom = low
    while bottom < high:
        rows = grid.rows_in(bottom * dbu + grid.y0, (bottom + height) * dbu + grid.y0)
        cells = []
        total_demand = total_capacity = 0
        for layer in HORIZONTAL:
            used = sum(edge_demand(demand, grid, layer, name, boundary, rows) for name in CATEGORIES for boundary in span) / len(span)
            free = sum(capacity(design, layers, macros, grid, layer, boundary, rows)[2] for boundary in span[::10]) / len(span[::10])
            total_demand += used
            total_capacity += free
            cells.append(f"{used:>5.1f}/{free:<5.1f}")
        split = {name: sum(edge_demand(demand, grid, layer, name, boundary, rows) for layer in HORIZONTAL for boundary in span) / len(span)
                 for name in CATEGORIES}
        print(f"{bottom:>4g}-{bottom + height:<4g} " + " ".join(cells)
              + f" {total_demand:>6.1f}/{total_capacity:<6.1f}" + share_columns(split))
        bottom += height

    # hot columns by unit
    print(f"\nhot columns, rows of the cut-line band, share of the summed edge demand and mean length "
          f"of the guide segments that cross them")
    print(f"{'unit':<16}" + "".join(f"{f'x {left:g} to {right:g} um':>22}" for left, right in zip(hot[::2], hot[1::2])))
    print(f"{'':<16}" + f"{'share %':>10}{'length um':>12}" * len(spans))
    shares = []
    for low, high in spans:
        split = collections.Counter({name: sum(unit_demand(demand, grid, layer, name, boundary, band_rows)
                                               for layer in HORIZONTAL for boundary in range(low, high + 1))
                                     for name in UNITS})
        shares.append((split, sum(split.values()), high - low + 1))
    for name in UNITS:
        cells = []
        for index, (split, total, _) in enumerate(shares):
            length, segments = lengths[index, name]
            mean = f"{length / segments / dbu:.1f}" if segments else "-"
            cells.append(f"{100 * split[name] / total:>10.1f}{mean:>12}")
        print(f"{name:<16}" + "".join(cells))
    print(f"{'mean per edge':<16}" + "".join(f"{total / edges:>10.0f}{'':>12}" for _, total, edges in shares))

    if not options.report:
        return 0
    entries = read_report(options.report)
    print()
    congestion_map(entries)

    # cut lines that carry report entries
    cut_boundaries = {grid.boundary(x * dbu) for x in options.cuts}
    for entry in entries:
        if entry["direction"] != "horizontal":
            continue
        boundary, row = entry_edge(entry, grid, dbu)
        if boundary in cut_boundaries:
            used = sum(edge_demand(demand, grid, layer, name, boundary, [row]) for layer in HORIZONTAL for name in CATEGORIES)
            print(f"  entry on cut x {(grid.x0 + boundary * grid.gcell) / dbu:.2f} um, y {entry['box'][1]:.2f} um: "
                  f"usage {entry['usage']}, guides {used}")

    status = 0
    if options.check:
        print()
        status = 0 if check(entries, demand, grid, design, layers, macros) else 1
    if options.picture:
        picture(options.picture, options.run, entries, design, macros)
        print(f"\nwrote {options.picture}")
    return status


if __name__ == "__main__":
    sys.exit(main())
