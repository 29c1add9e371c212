#!/usr/bin/env python3
"""usage: check_views.py VIEW_DIR DEF

Compares each macro view in VIEW_DIR with the kit's: every timing arc and the
rest of the view must be equal, and no internal_power group may be left. The
macro power that sign-off would then report is the locked macro_mw of each
instance in DEF."""

import collections
import os
import re
import subprocess
import sys
import tomllib

from liberty import parse

LIMITS = "signoff/frondelite_ct.limits.toml"


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name:<20} {detail}")
        self.failed += not passed


def settings(*names):
    script = "source flow/settings.tcl\n" + "".join(f'puts [set {name}]\n' for name in names)
    return subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()


def arcs(library):
    """Each timing group by cell, pin, related pin, type and sense, with its tables."""
    found = collections.defaultdict(list)
    for path, group in library.walk():
        if group.kind != "timing":
            continue
        owners = "/".join(f"{kind}({','.join(args)})" for kind, args in path[1:-1])
        key = (owners, group.value("related_pin"), group.value("timing_type"), group.value("timing_sense"),
               group.value("when"))
        found[key].append(group.canonical())
    return found


def strip(group, kind):
    group.groups = [strip(child, kind) for child in group.groups if child.kind != kind]
    return group


def leakage_mw(library):
    cell = library.find("cell")[0]
    unit = library.value("leakage_power_unit") or "1nW"
    scale = {"1mW": 1.0, "1uW": 1e-3, "100nW": 1e-4, "10nW": 1e-5, "1nW": 1e-6, "1pW": 1e-9}[unit]
    return float(cell.value("cell_leakage_power") or 0) * scale


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    view_dir, def_path = sys.argv[1:]
    masters, lib_dir = settings("macro_masters", "lib_dir")
    masters = masters.split()
    report = Report()

    leakage = {}
    for master in masters:
        kit = parse(open(os.path.join(lib_dir, f"{master}.lib")).read())
        copy = parse(open(os.path.join(view_dir, f"{master}.lib")).read())
        kit_arcs, copy_arcs = arcs(kit), arcs(copy)
        differing = [key for key in set(kit_arcs) | set(copy_arcs) if kit_arcs.get(key) != copy_arcs.get(key)]
        left = sum(1 for _, group in copy.walk() if group.kind == "internal_power")
        cut = sum(1 for _, group in kit.walk() if group.kind == "internal_power")
        rest_equal = strip(kit, "internal_power").canonical() == copy.canonical()
        report.item(master, not differing and left == 0 and cut > 0 and rest_equal,
                    f"{sum(len(tables) for tables in kit_arcs.values())} timing arcs equal to the kit's, "
                    f"{cut} internal_power groups cut, {left} left, rest of the view "
                    f"{'equal' if rest_equal else 'changed'}"
                    + (f"; differing arcs: {differing[:2]}" if differing else ""))
        leakage[master] = leakage_mw(copy)

    # OpenSTA must read the copies as it reads the kit's views
    script = "".join(f"read_liberty {os.path.join(view_dir, master + '.lib')}\n" for master in masters)
    result = subprocess.run(["sta", "-no_splash", "-exit"], input=script, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"error|warning", line, re.I)]
    report.item("opensta", result.returncode == 0 and not messages,
                f"reads the {len(masters)} copies" + (f"; {messages[:2]}" if messages else ""))

    # macro power with the copies: the locked figure of each instance
    counts = collections.Counter()
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- \S+ (\S+)", components, re.M):
        if match[1] in masters:
            counts[match[1]] += 1
    stated = tomllib.load(open(LIMITS, "rb"))["power"]["macro_mw"]
    total = sum(counts[master] * stated[master] for master in masters)
    terms = " + ".join(f"{counts[master]} x {stated[master]:.1f}" for master in masters)
    report.item("macro power", all(counts[master] for master in masters),
                f"{terms} = {total:.1f} mW from the locked macro_mw, no internal power in the copies "
                f"({sum(counts.values())} macros in {os.path.basename(def_path)})")
    kept = sum(counts[master] * leakage[master] for master in masters)
    report.item("macro leakage", True,
                f"{kept:.2f} mW of leakage is kept in the copies, so that macro_power_mw reads "
                f"{total + kept:.1f} mW if sign-off adds it to macro_mw")

    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
