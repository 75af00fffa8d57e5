#!/usr/bin/env python3
"""Plans the patch's cones: cone.py BASE PATCHED POINTS PLAN SUMMARY.

BASE and PATCHED are cell lists of the release's synthesized netlist before and after it took on the patched
synthesis. POINTS names the ports and registers whose function the patch changes, one a line. PLAN is written as
calls for the apply script, SUMMARY as a short text.
"""
import json
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)|^fake")


def read_cells(path):
    cells, ports = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "cell":
                pins = [tuple(field.split("|", 2)) for field in fields[3:]]
                cells[fields[1]] = (fields[2], pins)
            else:
                sys.exit(f"cone: {path}: unreadable line {line!r}")
    return cells, ports


def drivers_of(cells, ports):
    drivers = {}
    for name, (direction, net) in ports.items():
        if direction == "INPUT" and net:
            drivers[net] = ("port", name)
    for name, (master, pins) in cells.items():
        for pin, direction, net in pins:
            if direction == "out" and net:
                drivers[net] = (name, pin)
    return drivers


def inputs_of(pins):
    return sorted((pin, net) for pin, direction, net in pins if direction == "in")


# new cells and nets get names of their own kinds, since a netlist cannot give a cell and a wire one name
def new_name(net):
    return "eco_n_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")


def new_cell_name(cell):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", cell).strip("_")


def main(base_path, patched_path, points_path, plan_path, summary_path):
    base, base_ports = read_cells(base_path)
    patched, patched_ports = read_cells(patched_path)
    base_drivers = drivers_of(base, base_ports)
    patched_drivers = drivers_of(patched, patched_ports)
    with open(points_path) as handle:
        points = [line.strip() for line in handle if line.strip()]

    # a net is unchanged where it has the same driver, with the same inputs, all unchanged
    memo = {}

    def unchanged(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        driver = patched_drivers.get(net)
        if driver is None or base_drivers.get(net) != driver:
            return False
        if driver[0] == "port":
            memo[net] = True
            return True
        name = driver[0]
        master, pins = patched[name]
        if name not in base or base[name][0] != master:
            return False
        if REGISTER.match(master):
            memo[net] = True
            return True
        if inputs_of(pins) != inputs_of(base[name][1]):
            return False
        memo[net] = all(unchanged(input_net) for _, input_net in inputs_of(pins))
        return memo[net]

    dropped = [name for name, (master, _) in base.items() if REGISTER.match(master) and name not in patched]
    if dropped:
        sys.exit(f"cone: the patch drops {len(dropped)} registers of the release, first {dropped[0]}")
    new_registers = [name for name, (master, _) in patched.items() if name not in base and REGISTER.match(master)]
    copies = {}
    order = []

    def reference(net):
        if net == "":
            sys.exit("cone: a pin of the cone is unconnected")
        if unchanged(net):
            return ("old", net)
        driver = patched_drivers.get(net)
        if driver is None:
            sys.exit(f"cone: net {net} has no driver in the patched netlist")
        name, pin = driver
        if name == "port":
            sys.exit(f"cone: port {pin} is new, which the patch does not provide for")
        master, pins = patched[name]

        # a cell of the release with its inputs unchanged, whose output the patch only renamed
        if name in base and base[name][0] == master and inputs_of(pins) == inputs_of(base[name][1]):
            if all(unchanged(input_net) for _, input_net in inputs_of(pins)):
                for base_pin, direction, base_net in base[name][1]:
                    if base_pin == pin and direction == "out" and base_net:
                        return ("old", base_net)
        if REGISTER.match(master):
            if name not in new_registers:
                sys.exit(f"cone: register {name} of the release changed its output")
            return ("new", new_name(net))
        if name not in copies:
            copies[name] = None
            connections = []
            for cell_pin, direction, cell_net in pins:
                if direction == "out":
                    connections.append((cell_pin, "out", "new", new_name(cell_net)) if cell_net else (cell_pin, "out", "none", ""))
                else:
                    connections.append((cell_pin, "in") + reference(cell_net))
            copies[name] = (master, connections)
            order.append(name)
        return ("new", new_name(net))

    registers = []
    for name in new_registers:
        master, pins = patched[name]
        connections = []
        for pin, direction, net in pins:
            if direction == "out":
                connections.append((pin, "out", "new", new_name(net)))
            elif pin == "CLK":
                if not unchanged(net):
                    sys.exit(f"cone: the clock of {name} is no clock of the release")
                connections.append((pin, "in", "clock", net))
            else:
                connections.append((pin, "in") + reference(net))
        registers.append((name, master, connections))

    # the equivalence checker names registers without the netlist's escapes
    plain_names = {name.replace("\\", ""): name for name in patched}
    endpoints = []
    for point in points:
        if point not in patched_ports:
            point = plain_names.get(point, point)
        if point in patched_ports:
            direction, net = patched_ports[point]
            if direction != "OUTPUT":
                sys.exit(f"cone: changed point {point} is an input")
            if unchanged(net):
                sys.exit(f"cone: port {point} is said to change, but its cone is the release's")
            endpoints.append(("port", point, "D") + reference(net))
        elif point in patched:
            if point in new_registers:
                continue
            master, pins = patched[point]
            for pin, direction, net in pins:
                if direction == "in" and pin != "CLK" and not unchanged(net):
                    endpoints.append(("register", point, pin) + reference(net))
        else:
            sys.exit(f"cone: changed point {point} is neither a port nor a register")

    def tcl(word):
        if re.search(r"[{}]", word) or word.endswith("\\"):
            sys.exit(f"cone: name {word!r} cannot be quoted")
        return "{" + word + "}"

    with open(plan_path, "w") as plan:
        plan.write("# written by eco/cone.py from the netlists' cell lists\n")
        for name, master, connections in registers:
            plan.write(f"eco_register {tcl(name)} {tcl(master)} {{{' '.join('{' + ' '.join(tcl(part) for part in connection) + '}' for connection in connections)}}}\n")
        for name in order:
            master, connections = copies[name]
            plan.write(f"eco_cell {tcl(new_cell_name(name))} {tcl(master)} {{{' '.join('{' + ' '.join(tcl(part) for part in connection) + '}' for connection in connections)}}}\n")
        for endpoint in endpoints:
            plan.write("eco_endpoint " + " ".join(tcl(part) for part in endpoint) + "\n")

    # the same plan for the metal-only mode, which maps the cone cells onto spares
    with open(re.sub(r"\.tcl$", "", plan_path) + ".json", "w") as handle:
        json.dump({"registers": [{"name": name, "master": master, "connections": connections}
                                 for name, master, connections in registers],
                   "cells": [{"name": new_cell_name(name), "master": copies[name][0], "connections": copies[name][1]}
                             for name in order],
                   "endpoints": endpoints}, handle, indent=1)

    with open(summary_path, "w") as summary:
        summary.write(f"changed points {len(points)}: {' '.join(points)}\n")
        summary.write(f"new registers {len(registers)}: {' '.join(name for name, _, _ in registers)}\n")
        summary.write(f"cone cells {len(order)}\n")
        summary.write(f"endpoints rewired {len(endpoints)}\n")
    print(open(summary_path).read(), end="")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    main(*sys.argv[1:])
