#!/usr/bin/env python3
"""Lists the cells that the change adds, from the patched design's synthesis.

Usage: cones.py SYNTH_NETLIST BASE_NETLIST OUT_TCL

Every register of the patched netlist that the base netlist lacks is new. Each
new register and the gates of its fan-in cone are copied; a cone ends at a
register, a clock gate, a macro or a port. The output is a Tcl file that the
ECO script sources: one entry a cell, with each pin's net given as a net of
the copy, as a pin of a cell that the database already holds, or as a port.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def read_netlist(path):
    cells = {}
    drivers = {}
    with open(path) as netlist:
        current = None
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and not match.group(1) in ("module", "input", "output", "wire"):
                    name = match.group(2)
                    if name.startswith("\\"):
                        name = name[1:]
                    current = {"name": name, "master": match.group(1), "pins": {}}
                continue
            match = PIN.match(line)
            if match:
                net = match.group(2).strip()
                if net.startswith("\\"):
                    net = net[1:].strip()
                current["pins"][match.group(1)] = net
                continue
            if line.strip() == ");":
                cells[current["name"]] = current
                for pin, net in current["pins"].items():
                    if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                        drivers[net] = (current["name"], pin)
                current = None
    return cells, drivers


def is_register(cell):
    return "CLK" in cell["pins"] and not cell["master"].startswith("ICG")


def is_leaf(cell):
    master = cell["master"]
    return is_register(cell) or master.startswith("ICG") or master.startswith("fake")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def label(register):
    base = register.split("$")[0].split(".")[-1]
    return re.sub(r"\W+", "_", base).strip("_")


def main():
    synth_path, base_path, out_path = sys.argv[1:4]
    cells, drivers = read_netlist(synth_path)
    base_cells, _ = read_netlist(base_path)
    base_registers = {name for name, cell in base_cells.items() if is_register(cell)}
    new_registers = sorted(name for name, cell in cells.items()
                           if is_register(cell) and name not in base_registers)
    if not new_registers:
        sys.exit("no new register in " + synth_path)

    copied = {}
    order = []
    net_names = {}

    def through_buffers(net):
        # synthesis buffers the reset as one tree for the whole design: the
        # copy takes the net ahead of buffers and inverter pairs, and the
        # layout's repairs size what the few new loads need
        while net in drivers:
            name, pin = drivers[net]
            cell = cells[name]
            if cell["master"].startswith("BUF"):
                net = cell["pins"]["A"]
                continue
            if cell["master"].startswith("INV") and cell["pins"]["A"] in drivers:
                inner, _ = drivers[cell["pins"]["A"]]
                if cells[inner]["master"].startswith("INV"):
                    net = cells[inner]["pins"]["A"]
                    continue
            break
        return net

    def reference(net):
        net = through_buffers(net)
        if net in ("1'b0", "1'b1"):
            sys.exit("constant %s in a cone: tie cells are not handled" % net)
        if net not in drivers:
            return ["port", net]
        name, pin = drivers[net]
        cell = cells[name]
        if is_leaf(cell) and name not in new_registers:
            return ["pin", "{%s}" % database_name(name), pin]
        if name not in copied:
            raise LookupError(net)
        return ["net", net_names[net]]

    def copy_cone(register):
        tag = label(register)
        stack = [cells[register]["pins"]["D"]]
        while stack:
            net = through_buffers(stack.pop())
            if net not in drivers:
                continue
            name, pin = drivers[net]
            cell = cells[name]
            if name in copied or (is_leaf(cell) and name != register):
                continue
            if name == register:
                continue
            count = sum(1 for value in copied.values() if value.startswith("eco_" + tag + "_g"))
            copied[name] = "eco_%s_g%d" % (tag, count + 1)
            order.append(name)
            for output, value in cell["pins"].items():
                if output in OUTPUT_PINS:
                    net_names[value] = copied[name] + "_" + output.lower()
            for input_pin, value in cell["pins"].items():
                if input_pin not in OUTPUT_PINS:
                    stack.append(value)

    for register in new_registers:
        copied[register] = database_name(register)
        net_names[cells[register]["pins"]["QN"]] = "eco_" + label(register) + "_qn"
    for register in new_registers:
        copy_cone(register)

    with open(out_path, "w") as out:
        out.write("# generated by eco/ack_drop_sources/cones.py from %s\n" % synth_path)
        out.write("set eco_registers {\n")
        for register in new_registers:
            cell = cells[register]
            clock = reference(cell["pins"]["CLK"])
            out.write("  {{%s} %s {%s} {%s} %s}\n" % (
                database_name(register), cell["master"], " ".join(clock),
                " ".join(reference(cell["pins"]["D"])), net_names[cell["pins"]["QN"]]))
        out.write("}\nset eco_gates {\n")
        for name in order:
            cell = cells[name]
            pins = []
            for pin, net in sorted(cell["pins"].items()):
                if pin in OUTPUT_PINS:
                    pins.append("{%s {net %s}}" % (pin, net_names[net]))
                else:
                    pins.append("{%s {%s}}" % (pin, " ".join(reference(net))))
            out.write("  {%s %s {%s}}\n" % (copied[name], cell["master"], " ".join(pins)))
        out.write("}\n")
    print("cones: %d new registers, %d gates copied" % (len(new_registers), len(order)))


if __name__ == "__main__":
    main()
