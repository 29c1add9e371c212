import re
import sys
from collections import Counter, defaultdict

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.lines import Line2D
from matplotlib.patches import FancyArrowPatch, Patch, Rectangle

dump_path, picture_path = sys.argv[1:3]

# units, by the first level of an instance name
UNIT_NAMES = [
    (r"u_issue$", "issue"),
    (r"u_desc_port$", "descriptor port"),
    (r"u_ack$", "ack"),
    (r"g_bank\[(\d+)\]$", "bank {0}"),
    (r"u_walk$", "walk"),
    (r"u_cpl$", "cpl"),
    (r"u_ring(_reset_sync)?$", "ring"),
    (r"u_credit$", "credit"),
    (r"(u_station_\w+|g_cpl_station\[\d+\])$", "stations"),
]

UNIT_COLOURS = {
    "issue": "#4e79a7",
    "descriptor port": "#9c755f",
    "ack": "#e15759",
    "walk": "#59a14f",
    "cpl": "#b07aa1",
    "ring": "#edc948",
    "credit": "#f28e2b",
    "stations": "#17becf",
}
BANK_COLOURS = ["#bab0ac", "#8c8c8c"]
OTHER_COLOUR = "#d0d0d0"
SPARE_COLOUR = "#c51b7d"

BUS_COLOURS = {
    "issue": "#08306b",
    "ack": "#a50f15",
    "completion": "#54278f",
    "credit": "#d94801",
    "chase": "#00441b",
}

# macro roles, by instance name and master
MACRO_ROLES = [
    (r"g_bank\[(\d+)\]\..*record.*", "fakeram_256x64", "bank {0} record"),
    (r"g_bank\[(\d+)\]\..*link.*", "fakeram7_256x32", "bank {0} link"),
    (r".*u_tail_table_0\b.*", "fakeregfile_128x64", "tail table even"),
    (r".*u_tail_table_1\b.*", "fakeregfile_128x64", "tail table odd"),
    (r".*g_walker\[(\d+)\]\..*u_head_table.*", "fakeregfile_128x64", "head table {0}"),
    (r"u_cpl\.g_queue\[(\d+)\]\..*", "fakeregfile_32x46", "cpl FIFO {0}"),
]


def unit_of(top):
    for pattern, label in UNIT_NAMES:
        match = re.match(pattern, top)
        if match:
            return label.format(*match.groups())
    return None


def role_of(name, master):
    for pattern, role_master, label in MACRO_ROLES:
        match = re.match(pattern, name)
        if match and master == role_master:
            return label.format(*match.groups())
    return master


def drawn_colour(colour):
    return 0.6 * np.array(matplotlib.colors.to_rgb(colour)) + 0.4


def unit_colour(unit):
    if unit is None:
        return OTHER_COLOUR
    if unit.startswith("bank "):
        return BANK_COLOURS[int(unit.split()[1]) % 2]
    return UNIT_COLOURS[unit]


# dump
die = core = None
macros = []
cells = []
units = []
links = []
marks = []
spares = defaultdict(list)
buses = defaultdict(list)
with open(dump_path) as dump:
    for line in dump:
        words = line.split()
        kind = words[0]
        if kind == "cell":
            cells.append([float(value) for value in words[2:6]])
            units.append(None if words[1] in ("-", "clock") else unit_of(words[1]))
        elif kind == "mark":
            marks.append([float(value) for value in words[1:5]])
        elif kind == "spare":
            spares[words[1]].append([float(value) for value in words[2:6]])
        elif kind == "link":
            links.append([int(value) for value in words[1:]])
        elif kind == "arc":
            buses[words[1]].append((words[2], float(words[3]), float(words[4]),
                                    words[5], float(words[6]), float(words[7])))
        elif kind == "macro":
            macros.append((words[1], words[2], [float(value) for value in words[3:7]]))
        elif kind == "die":
            die = [float(value) for value in words[1:5]]
        elif kind == "core":
            core = [float(value) for value in words[1:5]]

# flat-named logic takes the unit that most of its neighbours have
named = [unit is not None for unit in units]
for _ in range(12):
    votes = defaultdict(Counter)
    for members in links:
        known = [units[index] for index in members if units[index] is not None]
        if not known:
            continue
        for index in members:
            if units[index] is None:
                votes[index].update(known)
    if not votes:
        break
    for index, counter in votes.items():
        units[index] = counter.most_common(1)[0][0]

# cells as a raster, finer than the picture
scale = 8
width = int(np.ceil((die[2] - die[0]) * scale))
height = int(np.ceil((die[3] - die[1]) * scale))
raster = np.ones((height, width, 3))
raster[:] = matplotlib.colors.to_rgb("#ffffff")
x0, y0, x1, y1 = core
raster[int(y0 * scale):int(y1 * scale), int(x0 * scale):int(x1 * scale)] = matplotlib.colors.to_rgb("#f4f4f4")
colour_cache = {}
for box, unit in zip(cells, units):
    if unit not in colour_cache:
        colour_cache[unit] = drawn_colour(unit_colour(unit))
    left, bottom, right, top = (int(round(value * scale)) for value in box)
    raster[bottom:max(top, bottom + 1), left:max(right, left + 1)] = colour_cache[unit]

# figure: layout on top, key below
figure_width = 16.0
layout_height = figure_width * 0.985 * (die[3] - die[1]) / (die[2] - die[0])
key_height = 0.75
figure = plt.figure(figsize=(figure_width, layout_height + key_height), dpi=100)
total_height = layout_height + key_height
layout = figure.add_axes([0.0075, key_height / total_height, 0.985, layout_height / total_height])
layout.imshow(raster, origin="lower", extent=(die[0], die[2], die[1], die[3]),
              interpolation="antialiased", zorder=0)
layout.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1],
                           fill=False, edgecolor="#404040", linewidth=1.0, zorder=1))

# buses, as arrows between the centres of their driver and load groups
def group_of(ref):
    if ref[0] == "c":
        return units[int(ref[1:])]
    if ref[0] == "m":
        return ref[1:]
    if ref[0] == "p":
        return "port " + re.sub(r"\[\d+\]$", "", ref[1:])
    return "station " + ref[1:]


# arrows bow by about the same distance whatever their length, so that the
# two directions of a bus stay apart
bow = 6.0
station_places = {}
for bus, colour in BUS_COLOURS.items():
    arcs = defaultdict(lambda: np.zeros(5))
    for source, sx, sy, target, tx, ty in buses.get(bus, []):
        ends = (group_of(source), group_of(target))
        if None in ends or ends[0] == ends[1]:
            continue
        arcs[ends] += (1, sx, sy, tx, ty)
    if not arcs:
        continue
    busiest = max(total[0] for total in arcs.values())
    for (source, target), (count, sx, sy, tx, ty) in arcs.items():
        if count < max(2, 0.02 * busiest):
            continue
        start = (sx / count, sy / count)
        end = (tx / count, ty / count)
        length = np.hypot(end[0] - start[0], end[1] - start[1])
        for group, place in ((source, start), (target, end)):
            if group.startswith("station "):
                station_places[group] = (place, colour)
        layout.add_patch(FancyArrowPatch(start, end, arrowstyle="-|>", mutation_scale=9,
                                         linewidth=0.8 + 2.2 * np.sqrt(count / busiest),
                                         color=colour, alpha=0.85, shrinkA=2, shrinkB=2,
                                         connectionstyle=f"arc3,rad={bow / max(length, bow):.3f}",
                                         zorder=5))
for (x, y), colour in station_places.values():
    layout.plot(x, y, marker="o", markersize=5, markerfacecolor="white",
                markeredgecolor=colour, markeredgewidth=1.5, zorder=7)

# macros with their roles
labels = []
for name, master, (left, bottom, right, top) in macros:
    layout.add_patch(Rectangle((left, bottom), right - left, top - bottom, facecolor="#fdf6e3",
                               edgecolor="#404040", linewidth=0.8, zorder=6))
    role = role_of(name, master)
    if top - bottom < 25 and left - die[0] > right - left:
        # too small for its name: two lines on its west side
        layout.text(left - 0.8, (bottom + top) / 2, role.replace(" ", "\n", 1), ha="right", va="center",
                    fontsize=9, linespacing=1.0, color="#202020", zorder=8)
        continue
    tall = (top - bottom) > 1.5 * (right - left)
    label = layout.text((left + right) / 2, (bottom + top) / 2, role, rotation=90 if tall else 0,
                        ha="center", va="center", fontsize=10, color="#202020", zorder=8)
    labels.append((label, 0.9 * max(top - bottom, right - left)))

layout.set_xlim(die[0], die[2])
layout.set_ylim(die[1], die[3])
layout.set_aspect("equal")
layout.axis("off")

# bank logic, named where most of its registers are
bank_labels = []
for bank in sorted({unit for unit in units if unit and unit.startswith("bank ")}):
    places = np.array([box for box, unit, plain in zip(cells, units, named) if plain and unit == bank])
    x = np.median((places[:, 0] + places[:, 2]) / 2)
    y = np.median((places[:, 1] + places[:, 3]) / 2)
    bank_labels.append(layout.text(x, y, bank, ha="center", va="center", fontsize=9, color="#202020",
                                   zorder=9, bbox=dict(boxstyle="round,pad=0.15", facecolor="white",
                                                       edgecolor="none", alpha=0.75)))

# marked cells, drawn over everything else
if marks:
    centres = np.array([((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in marks])
    layout.plot(centres[:, 0], centres[:, 1], linestyle="none", marker="s", markersize=3,
                markerfacecolor="#111111", markeredgecolor="#111111", zorder=10)

# spare groups, one ring round each group's cells
if spares:
    centres = np.array([np.mean([((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in boxes], axis=0)
                        for boxes in spares.values()])
    layout.plot(centres[:, 0], centres[:, 1], linestyle="none", marker="o", markersize=9,
                markerfacecolor="none", markeredgecolor=SPARE_COLOUR, markeredgewidth=1.8, zorder=11)

# bank names that meet move apart, south first
renderer = figure.canvas.get_renderer()
placed = []
for label in bank_labels:
    x, y = label.get_position()
    for step in (0, -1, 1, -2, 2, -3, 3):
        label.set_position((x, y + 3.2 * step))
        extent = label.get_window_extent(renderer).expanded(1.05, 1.1)
        if not any(extent.overlaps(other) for other in placed):
            break
    placed.append(label.get_window_extent(renderer))

# long names shrink to fit their macro
points_per_um = layout.transData.transform((1, 0))[0] - layout.transData.transform((0, 0))[0]
for label, room in labels:
    while label.get_fontsize() > 7:
        extent = label.get_window_extent(renderer)
        if max(extent.width, extent.height) <= room * points_per_um:
            break
        label.set_fontsize(label.get_fontsize() - 0.5)

# key
present = sorted({unit for unit in units if unit is not None}, key=lambda unit: (unit.startswith("bank"), unit))
unit_keys = [Patch(facecolor=drawn_colour(UNIT_COLOURS[unit]), label=unit) for unit in present if not unit.startswith("bank")]
unit_keys.append(Patch(facecolor=drawn_colour(BANK_COLOURS[1]), label="banks (alternate shades)"))
unit_keys.append(Patch(facecolor=drawn_colour(OTHER_COLOUR), label="clock tree, other"))
unit_keys.append(Line2D([0], [0], marker="o", linestyle="none", markersize=6, markerfacecolor="white",
                        markeredgecolor="#404040", markeredgewidth=1.5, label="station registers"))
if marks:
    unit_keys.append(Line2D([0], [0], marker="s", linestyle="none", markersize=5, markerfacecolor="#111111",
                            markeredgecolor="#111111", label=f"ECO cells ({len(marks)})"))
if spares:
    unit_keys.append(Line2D([0], [0], marker="o", linestyle="none", markersize=8, markerfacecolor="none",
                            markeredgecolor=SPARE_COLOUR, markeredgewidth=1.8,
                            label=f"spare groups ({len(spares)})"))
bus_keys = [Line2D([0], [0], color=colour, linewidth=2.5, label=f"{bus} bus")
            for bus, colour in BUS_COLOURS.items() if bus in buses]
key = figure.add_axes([0.0, 0.0, 1.0, key_height / total_height])
key.axis("off")
key.legend(handles=unit_keys + bus_keys, loc="center", ncol=9, fontsize=10, frameon=False,
           handlelength=1.6, columnspacing=1.4)
figure.text(0.995, 0.01, f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(cells)} cells",
            ha="right", va="bottom", fontsize=9, color="#404040")

figure.savefig(picture_path, dpi=100)
print(f"readme picture: {picture_path}, {sum(named)} cells named, {len(cells)} drawn")
