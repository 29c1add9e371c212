#!/usr/bin/env python3
"""Largest change of each kind of timing arc between two timing models.

usage: model_changes.py OLD.lib NEW.lib

Prints, for each kind of arc (clock to output, setup, hold, clock tree and
the scan ports apart), the count of arcs and the largest change of any value
of their tables, in the library's time unit, with the arc that has it.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
import liberty  # noqa: E402


def arcs(path):
    tables = {}
    for here, group in liberty.parse(open(path).read()).walk():
        if group.kind != "timing":
            continue
        pins = [args for kind, args in here if kind == "pin"]
        pin = pins[-1][0] if pins else "?"
        related = (group.value("related_pin") or "").strip('"')
        timing_type = group.value("timing_type") or "combinational"
        for table in group.groups:
            values = table.value("values")
            if values:
                numbers = [float(word) for word in values.replace('"', "").replace("\\", "").replace(",", " ").split()]
                tables[(pin, related, timing_type, table.kind)] = max(numbers)
    return tables


old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
if set(old) != set(new):
    print(f"arcs only in the old model: {len(set(old) - set(new))}, only in the new: {len(set(new) - set(old))}")
kinds = {}
for key in sorted(set(old) & set(new)):
    pin, related, timing_type, _ = key
    if pin.startswith("scan_") or related.startswith("scan_"):
        kind = "scan ports"
    elif timing_type == "rising_edge":
        kind = "clock to output"
    else:
        kind = timing_type
    change = new[key] - old[key]
    count, largest, where = kinds.get(kind, (0, 0.0, None))
    if abs(change) >= abs(largest):
        largest, where = change, key
    kinds[kind] = (count + 1, largest, where)
for kind, (count, largest, where) in sorted(kinds.items()):
    print(f"{kind:20s} {count:5d} arcs, largest change {largest:+8.1f} at {where[0]} from {where[1] or 'its clock'} ({where[3]})")
