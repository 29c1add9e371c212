#!/usr/bin/env python3
"""usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF"""

import collections
import fnmatch
import os
import re
import subprocess
import sys

SETTINGS = [
    "target_utilization", "aspect_ratio", "macro_halo", "bank_channel", "table_channel", "fifo_gap",
    "west_pins", "east_pins", "south_pins", "clock_pins", "side_pin_layers", "south_pin_layers", "south_pin_span",
    "signal_layers", "top_routing_layer", "cell_lefs", "macro_lefs", "scan_cell",
    "synchronizer_flops", "core_chains", "ring_chain", "spare_pattern",
]

# DEF orientations whose pin edge, on the west in N, faces east or west
FACING_EAST = {"FN", "S"}
FACING_WEST = {"N", "FS"}

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


def read_settings():
    script = "source flow/settings.tcl\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    return settings


def read_lefs(paths):
    """Size and output pins of each cell."""
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, outputs


def sections(path):
    """The statements of each DEF section, and the header lines."""
    text = open(path).read()
    found = {"header": text[:text.find("\nCOMPONENTS")]}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        body = match[1] if match else ""
        found[name] = [statement.split() for statement in body.split(";") if statement.strip()]
    return found


class Design:
    def __init__(self, path, sizes):
        parts = sections(path)
        header = parts["header"]
        self.micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header)[1])
        self.die = [float(value) / self.micron for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()]
        rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+)", header, re.M):
            x, y, count, step = (float(value) for value in match.groups())
            rows.append((x / self.micron, y / self.micron, (x + count * step) / self.micron))
        self.core = (min(row[0] for row in rows), min(row[1] for row in rows),
                     max(row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)

        self.cells = {}
        for words in parts["COMPONENTS"]:
            name, master = words[1], words[2]
            cell = {"master": master, "halo": None, "place": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    cell["place"] = (float(words[index + 2]) / self.micron, float(words[index + 3]) / self.micron)
                    cell["orient"] = words[index + 5]
                if word == "HALO":
                    cell["halo"] = [float(value) / self.micron for value in words[index + 1:index + 5]]
            width, height = sizes.get(master, (0.0, 0.0))
            if cell["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            if cell["place"]:
                x, y = cell["place"]
                cell["box"] = (x, y, x + width, y + height)
            self.cells[name] = cell

        self.tracks = {}
        for match in re.finditer(r"^TRACKS X (\d+) DO \d+ STEP (\d+) LAYER (\S+)", header, re.M):
            self.tracks[match[3]] = (int(match[1]), int(match[2]))

        self.pins = {}
        for words in parts["PINS"]:
            if "SPECIAL" in words:
                continue
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for status in ("PLACED", "FIXED"):
                if status in words:
                    index = words.index(status)
                    place = (float(words[index + 2]) / self.micron, float(words[index + 3]) / self.micron)
            self.pins[name] = {"layer": layer, "place": place}

        self.nets = {}
        self.net_of = {}
        self.routed_layers = set()
        for words in parts["NETS"]:
            head = words[:words.index("+")] if "+" in words else words
            members = [(head[index + 1], head[index + 2]) for index, word in enumerate(head)
                       if word == "(" and index + 3 < len(head) and head[index + 3] == ")"]
            self.routed_layers |= {words[index + 1] for index, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW")}
            self.nets[words[1]] = members
            for member in members:
                self.net_of[member] = words[1]


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name:<16} {detail}")
        self.failed += not passed


def layer_number(name):
    return int(name.lstrip("M"))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_floorplan(design, settings, sizes, report):
    x0, y0, x1, y1 = design.core
    width, height = x1 - x0, y1 - y0
    aspect = float(settings["aspect_ratio"][0])
    die_width, die_height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    # one row of height and one site of width
    tolerance = aspect * ROW_HEIGHT + SITE_WIDTH
    report.item("outline", abs(die_width - aspect * die_height) <= tolerance,
                f"die {die_width:.2f} x {die_height:.2f} um, {die_width / die_height:.3f}:1 east-west "
                f"(target {aspect:g}:1 within {tolerance:.3f} um of width), core {width:.2f} x {height:.2f} um")

    cell_area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in design.cells.values()
                    if not cell["master"].startswith("TAPCELL") and cell["master"] in sizes)
    utilization = cell_area / (width * height)
    target = float(settings["target_utilization"][0])
    report.item("utilization", abs(utilization - target) <= 0.02,
                f"{100 * utilization:.1f}% of the core at the floorplan (target {100 * target:.0f}%, within 2 points)")


def bank_of(name):
    match = re.search(r"bank\\?\[(\d+)", name)
    return int(match[1]) if match else None


def check_macros(design, settings, report):
    x0, y0, x1, y1 = design.core
    macros = {name: cell for name, cell in design.cells.items() if cell["master"].startswith("fake")}
    kinds = collections.Counter(cell["master"] for cell in macros.values())
    report.item("macros", len(macros) == 22 and kinds["fakeram_256x64"] == 8 and kinds["fakeram7_256x32"] == 8,
                ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))

    fifo = sorted((cell for cell in macros.values() if cell["master"] == "fakeregfile_32x46"), key=lambda cell: -cell["box"][3])
    misses = [name for name, cell in macros.items() if cell["box"][3] > y1 + 1e-3 or cell["box"][0] < x0 or cell["box"][2] > x1]
    flush = [name for name, cell in macros.items() if cell is not fifo[-1] and y1 - cell["box"][3] > 0.1]
    gap = fifo[0]["box"][1] - fifo[-1]["box"][3]
    stacked = abs(gap - float(settings["fifo_gap"][0])) < 0.1 and abs(fifo[-1]["box"][0] - fifo[0]["box"][0]) < 0.1
    report.item("north row", not misses and not flush and stacked,
                f"{len(macros)} macros inside the core and flush with its north edge, FIFO pair stacked {gap:.2f} um apart"
                + (f"; outside: {misses[:3]}" if misses else "") + (f"; not flush: {flush[:3]}" if flush else ""))

    def group(name):
        master = macros[name]["master"]
        if master == "fakeregfile_32x46":
            return "fifo"
        if master == "fakeregfile_128x64":
            return "tables"
        return f"bank {bank_of(name)}"

    order = []
    for name in sorted(macros, key=lambda name: macros[name]["box"][0]):
        if not order or order[-1] != group(name):
            order.append(group(name))
    wanted = ["fifo"] + [f"bank {bank}" for bank in range(4)] + ["tables"] + [f"bank {bank}" for bank in range(4, 8)]
    report.item("row order", order == wanted, "west to east: " + ", ".join(order))

    # record macros face east and link macros west into their bank's own
    # channel; the western two queue tables face west and the eastern two east
    wrong = []
    tables = sorted((cell for cell in macros.values() if cell["master"] == "fakeregfile_128x64"), key=lambda cell: cell["box"][0])
    for name, cell in macros.items():
        if cell["master"] == "fakeram_256x64" or (cell in tables and tables.index(cell) >= len(tables) // 2):
            allowed = FACING_EAST
        else:
            allowed = FACING_WEST
        if cell["orient"] not in allowed:
            wrong.append(f"{name} {cell['orient']}")
    report.item("orientation", not wrong, "pin edges vertical and facing their channels" + (f"; wrong: {wrong[:3]}" if wrong else ""))

    # two pin edges face each other only across a bank's own channel
    row = sorted((item for item in macros.items() if item[1]["master"] != "fakeregfile_32x46"),
                 key=lambda item: item[1]["box"][0])
    shared = []
    for (west_name, west), (east_name, east) in zip(row, row[1:]):
        if west["orient"] in FACING_EAST and east["orient"] in FACING_WEST:
            if not (west["master"] == "fakeram_256x64" and east["master"] == "fakeram7_256x32"):
                shared.append(f"{west_name} and {east_name}")
    report.item("channels", not shared, "every queue table's pins face a channel of their own"
                + (f"; shared: {shared[:2]}" if shared else ""))

    gaps = []
    channel = float(settings["bank_channel"][0])
    for bank in range(8):
        record = [cell for name, cell in macros.items() if bank_of(name) == bank and cell["master"] == "fakeram_256x64"]
        link = [cell for name, cell in macros.items() if bank_of(name) == bank and cell["master"] == "fakeram7_256x32"]
        if record and link:
            gaps.append(link[0]["box"][0] - record[0]["box"][2])
    report.item("bank channels", len(gaps) == 8 and all(abs(gap - channel) < 0.5 for gap in gaps),
                f"record to link macro {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um (target {channel:g})")

    halo = float(settings["macro_halo"][0])
    thin = [name for name, cell in macros.items() if not cell["halo"] or min(cell["halo"]) < halo - 1e-3]
    keepouts = [(left - halo, bottom - halo, right + halo, top + halo)
                for left, bottom, right, top in (cell["box"] for cell in macros.values())]
    # end caps close the rows at the halo's edge and may reach into it
    inside = [name for name, cell in design.cells.items()
              if cell.get("box") and not cell["master"].startswith(("fake", "TAPCELL"))
              and any(overlaps(cell["box"], box) for box in keepouts)]
    report.item("halos", not thin and not inside,
                f"{halo:g} um around every macro, {len(inside)} cells inside"
                + (f"; missing on {thin[:3]}" if thin else "") + (f"; e.g. {inside[:3]}" if inside else ""))


def check_pins(design, settings, report):
    die_x0, die_y0, die_x1, die_y1 = design.die
    middle, half_height = (die_x0 + die_x1) / 2, (die_y0 + die_y1) / 2
    span = float(settings["south_pin_span"][0])
    side_layers, south_layers = set(settings["side_pin_layers"]), set(settings["south_pin_layers"])
    groups = {"west": settings["west_pins"], "east": settings["east_pins"], "south": settings["south_pins"] + settings["clock_pins"]}

    def edge(place):
        x, y = place
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        return min(distances, key=distances.get)

    misses = []
    for name, pin in design.pins.items():
        if not pin["place"]:
            misses.append(f"{name} unplaced")
            continue
        side = next((side for side, patterns in groups.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        found = edge(pin["place"])
        x, y = pin["place"]
        if side is None:
            misses.append(f"{name} in no group")
        elif found != side:
            misses.append(f"{name} on the {found} edge")
        elif side in ("west", "east") and (y > half_height or pin["layer"] not in side_layers):
            misses.append(f"{name} at y {y:.1f} on {pin['layer']}")
        elif side == "south" and (abs(x - middle) > span / 2 or pin["layer"] not in south_layers):
            misses.append(f"{name} at x {x:.1f} on {pin['layer']}")
    clock = design.pins.get("clk", {}).get("place")
    if not clock or abs(clock[0] - middle) > 1.0:
        misses.append("clk off the middle of the south edge")
    for name in settings["clock_pins"]:
        pin = design.pins.get(name, {})
        origin, step = design.tracks.get(pin.get("layer"), (0, 0))
        if not pin.get("place") or not step or (round(pin["place"][0] * design.micron) - origin) % step:
            misses.append(f"{name} off the {pin.get('layer')} tracks")
    north = sum(1 for pin in design.pins.values() if pin["place"] and edge(pin["place"]) == "north")
    report.item("pins", not misses,
                f"{len(design.pins)} signal pins, {north} on the north edge" + (f"; {len(misses)} misplaced, e.g. {misses[:3]}" if misses else ""))

    low, high = (layer_number(layer) for layer in settings["signal_layers"][0].split("-"))
    top = layer_number(settings["top_routing_layer"][0])
    used = {pin["layer"] for pin in design.pins.values() if pin["layer"]} | design.routed_layers
    beyond = sorted(layer for layer in used if not low <= layer_number(layer) <= top)
    report.item("routing layers", high == top == 7 and not beyond,
                f"signal layers {settings['signal_layers'][0]}, pins and wires on {', '.join(sorted(used))}")


def check_scan(design, settings, outputs, report, chain_report):
    scan_cell = settings["scan_cell"][0]
    spares = settings["spare_pattern"][0]
    flops = {name for name, cell in design.cells.items()
             if cell["master"] == scan_cell and not fnmatch.fnmatchcase(name, spares)}
    plain = {name for name, cell in design.cells.items() if cell["master"].startswith("DFF")}
    synchronizers = {name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["synchronizer_flops"])}
    report.item("scan cells", plain == synchronizers and flops,
                f"{len(flops)} {scan_cell}, {len(synchronizers)} synchronizer flops left plain"
                + (f"; plain flops off the chains: {sorted(plain - synchronizers)[:3]}" if plain != synchronizers else ""))

    def driver(net):
        for cell, pin in design.nets.get(net, []):
            if cell == "PIN":
                return ("PIN", pin)
            if cell != "PIN" and pin in outputs.get(design.cells[cell]["master"], ()):
                return (cell, pin)
        return None

    clock_of = {}

    def clock_port(net):
        start = net
        if start not in clock_of:
            clock_of[start] = None
            for _ in range(16):
                found = driver(net)
                if found is None:
                    break
                if found[0] == "PIN":
                    clock_of[start] = found[1]
                    break
                source = "CLK" if design.cells[found[0]]["master"].startswith("ICG") else "A"
                net = design.net_of.get((found[0], source))
        return clock_of[start]

    def next_stage(net, depth=0):
        """Scan inputs and ports behind a net, through buffers and inverters, with their inversions."""
        found = []
        for cell, pin in design.nets.get(net, []):
            if cell == "PIN":
                if pin.startswith("scan_out"):
                    found.append((cell, pin, 0))
            elif pin == "SI":
                found.append((cell, pin, 0))
            elif pin == "A" and depth < 8 and re.match(r"(BUF|INV|HB)", design.cells[cell]["master"]):
                inverting = design.cells[cell]["master"].startswith("INV")
                later = design.net_of.get((cell, "Y"))
                found += [(c, p, inversions + inverting) for c, p, inversions in next_stage(later, depth + 1)]
        return found

    chains, problems, seen = {}, [], set()
    for chain in range(int(settings["core_chains"][0]) + 1):
        port = f"scan_in[{chain}]"
        net, members, inversions = design.net_of.get(("PIN", port)), [], 0
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} flops")
                break
            cell, pin, inverted = stages[0]
            inversions += inverted
            if cell == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if cell in seen or cell not in flops:
                problems.append(f"chain {chain} meets {cell} twice or off the scan cells")
                break
            seen.add(cell)
            members.append(cell)
            inversions += 1
            net = design.net_of.get((cell, "QN"))
        chains[chain] = (members, inversions)
    report.item("scan chains", not problems and seen == flops,
                f"{len(chains)} chains from scan_in to scan_out holding {len(seen)} of {len(flops)} scan flops"
                + (f"; {problems[:3]}" if problems else ""))

    ring_chain = int(settings["ring_chain"][0])
    crossing = []
    for chain, (members, _) in chains.items():
        wanted = "ring_clk" if chain == ring_chain else "clk"
        clocks = collections.Counter(clock_port(design.net_of.get((cell, "CLK"))) for cell in members)
        if set(clocks) - {wanted}:
            crossing.append(f"chain {chain}: {dict(clocks)}")
    report.item("scan clocks", not crossing,
                f"chains 0 to {ring_chain - 1} on clk, chain {ring_chain} on ring_clk" + (f"; {crossing[:3]}" if crossing else ""))

    lengths = [len(chains[chain][0]) for chain in chains if chain != ring_chain]
    report.item("scan balance", max(lengths) - min(lengths) <= 1,
                f"clk chains of {min(lengths)} to {max(lengths)} flops, ring chain of {len(chains[ring_chain][0])}")

    listed = {}
    if os.path.exists(chain_report):
        for line in open(chain_report).read().splitlines()[1:]:
            words = line.split()
            listed[int(words[0])] = (int(words[2]), words[3] == "yes")
    traced = {chain: (len(members), inversions % 2 == 1) for chain, (members, inversions) in chains.items()}
    report.item("scan report", listed == traced,
                f"{os.path.basename(chain_report)} agrees on every chain's length and inversion"
                if listed == traced else f"{os.path.basename(chain_report)} differs from the traced chains")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    floorplan_def, placed_def = sys.argv[1:]
    settings = read_settings()
    sizes, outputs = read_lefs(settings["cell_lefs"] + settings["macro_lefs"])
    report = Report()

    floorplan = Design(floorplan_def, sizes)
    check_floorplan(floorplan, settings, sizes, report)
    placed = Design(placed_def, sizes)
    check_macros(placed, settings, report)
    check_pins(placed, settings, report)
    check_scan(placed, settings, outputs, report, os.path.join(os.path.dirname(floorplan_def), "scan_chains.rpt"))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
