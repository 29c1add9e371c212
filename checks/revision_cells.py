#!/usr/bin/env python3
"""usage: revision_cells.py NETLIST REGISTERS_RTL

Each REVISION bit of ID must be one tie cell of the bit's value under
u_ring.u_registers.g_revision[N].u_revision, whose output net has exactly one
load, a gate whose logic leads to bit N of the ring node's read word."""

import re
import sys

PREFIX = "u_ring.u_registers.g_revision["
READ_WORD = "u_ring.u_node.data_shift["
TIES = {"TIEHIx1_ASAP7_75t_R": ("H", 1), "TIELOx1_ASAP7_75t_R": ("L", 0)}
GATE_OUTPUTS = ("Y", "CON", "SN")
DEPTH = 12

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, registers = sys.argv[1:]

    found = re.findall(r"localparam \[7:0\]\s+REVISION = 8'h([0-9A-Fa-f]{2});", open(registers).read())
    if len(found) != 1:
        sys.exit(f"{registers}: no single REVISION localparam")
    revision = int(found[0], 16)

    text = open(netlist).read()
    ports = set(re.findall(r"[\w$]+", text[:text.find(");")]))
    cells = {}
    drivers = {}
    loads = {}
    for master, instance, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instance = plain(instance)
        pins = [(pin, plain(net)) for pin, net in PIN.findall(body)]
        cells[instance] = (master, pins)
        for pin, net in pins:
            if (master in TIES and pin == TIES[master][0]) or (not is_flop(master) and pin in GATE_OUTPUTS):
                drivers.setdefault(net, []).append(instance)
            else:
                loads.setdefault(net, []).append((instance, pin))

    # flops whose D pin the net reaches through gates
    def reached(net):
        flops = set()
        seen = set()
        front = [net]
        for _ in range(DEPTH):
            following = []
            for each in front:
                for instance, pin in loads.get(each, []):
                    master, pins = cells[instance]
                    if is_flop(master):
                        if pin == "D":
                            flops.add(instance)
                    elif instance not in seen:
                        seen.add(instance)
                        following += [out for name, out in pins if name in GATE_OUTPUTS]
            front = following
        return flops

    failed = 0

    def item(verdict, name, detail):
        nonlocal failed
        print(f"{verdict} {name:<6} {detail}")
        if verdict != "PASS":
            failed = 1

    ties = {}
    for instance, (master, pins) in cells.items():
        if instance.startswith(PREFIX):
            position = int(instance[len(PREFIX):instance.index("]")])
            ties.setdefault(position, []).append((master, instance, pins))
    item("PASS" if sorted(ties) == list(range(8)) else "FAIL", "bits",
         f"REVISION 0x{revision:02X}, cells under {PREFIX}*] for bits {sorted(ties)}")

    for position in range(8):
        name = f"bit {position}"
        value = (revision >> position) & 1
        held = ties.get(position, [])
        if len(held) != 1:
            item("FAIL", name, f"{len(held)} cells under {PREFIX}{position}], expected one tie cell")
            continue
        master, instance, pins = held[0]
        if master not in TIES or TIES[master][1] != value:
            item("FAIL", name, f"{instance} is {master}, expected the tie cell of {value}")
            continue
        nets = [net for pin, net in pins if pin == TIES[master][0]]
        if len(nets) != 1 or not nets[0]:
            item("FAIL", name, f"{master} {instance} has no output net")
            continue
        net = nets[0]
        readers = loads.get(net, [])
        target = f"{READ_WORD}{position}]"
        if net in ports or len(drivers.get(net, [])) != 1:
            item("FAIL", name, f"{instance} drives {net}, which is a port or has another driver")
        elif len({reader for reader, pin in readers}) != 1:
            item("FAIL", name, f"{instance} drives {net} with {len(readers)} loads on "
                               f"{len({reader for reader, pin in readers})} cells, expected one gate")
        elif not any(flop.startswith(target) for flop in reached(net)):
            item("FAIL", name, f"{instance} drives {net}, whose load does not lead to {target}")
        else:
            reader = readers[0][0]
            pins = ", ".join(pin for each, pin in readers)
            item("PASS", name, f"{master} {instance} drives {net}, one gate: {cells[reader][0]} {reader} "
                               f"pin {pins}, on to {target}")

    return failed


if __name__ == "__main__":
    sys.exit(main())
