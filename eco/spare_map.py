#!/usr/bin/env python3
"""Maps a patch's cone onto the spare cells of a routed layout, for a change in metal alone.

    spare_map.py cone PLAN BASE LIBERTY... --out CONE_V --ports PORTS
    spare_map.py table PLAN PORTS MAPPED_V DEF --kinds KINDS --table TABLE --reach UM
    spare_map.py rewire PLAN PORTS MAPPED_V TABLE --out REWIRE_TCL

cone writes the cone cells of the plan as one module of plain logic, for synthesis onto the spare kinds alone.
A buffer that drives an output port of the plan is left out, since the layout's own port buffer takes its place, and
the cone reads through the release's inverters and buffers to the nets behind them (BASE is the release's cell list),
so that synthesis sees a signal and its complement as one.
table gives each register of the plan a spare scan flop and each gate of the mapped cone a free spare of its cell,
in the cluster nearest the pins that they join, and names the register of the same clock beside which each new
register is clocked and scanned. The first cluster is the one nearest the registers' neighbours, and a spare is in
reach when its cluster's centre lies within UM of that cluster's centre; the step fails with the item's name when
no free spare of its cell is in reach. rewire writes the edits of the layout from the plan, the mapped cone and the table.
"""
import gzip
import json
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from metal_route import split_nets  # noqa: E402

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
FLOP_CELL = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit(f"spare_map: {message}")


def plain(name):
    return name.replace("\\", "")


# cell functions from Liberty
def liberty_functions(paths, wanted):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell, pin = None, None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    missing = sorted(set(wanted) - set(functions))
    if missing:
        fail(f"no function in the libraries for {', '.join(missing)}")
    return functions


def verilog_expression(function, pins):
    def pin_name(match):
        name = match.group(0)
        if name not in pins:
            fail(f"function {function!r} names pin {name}, which the cell instance lacks")
        return pins[name]
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", pin_name, function)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def read_base_drivers(path):
    drivers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "cell":
                continue
            pins = [field.split("|", 2) for field in fields[3:]]
            inputs = [net for pin, direction, net in pins if direction == "in"]
            for pin, direction, net in pins:
                if direction == "out" and net:
                    drivers[net] = (fields[2], inputs)
    return drivers


def source_of(net, drivers):
    """The net behind a chain of inverters and buffers, and whether the chain inverts."""
    inverted = False
    for _ in range(16):
        master, inputs = drivers.get(net, ("", []))
        if not re.match(r"^(INV|BUF)x", master) or len(inputs) != 1 or not inputs[0]:
            break
        inverted ^= master.startswith("INV")
        net = inputs[0]
    return net, inverted


def command_cone(plan_path, base_path, liberty_paths, out_path, ports_path):
    plan = json.load(open(plan_path))
    base_drivers = read_base_drivers(base_path)
    cells = {cell["name"]: cell for cell in plan["cells"]}
    drivers = {}
    for cell in plan["cells"]:
        for pin, direction, kind, net in cell["connections"]:
            if direction == "out" and kind == "new":
                drivers[net] = cell["name"]

    # the port's own buffer stands for a buffer of the cone in front of it
    endpoints = []
    for kind, name, pin, ref_kind, ref_value in plan["endpoints"]:
        while kind == "port" and ref_kind == "new" and ref_value in drivers:
            cell = cells[drivers[ref_value]]
            if not re.match(r"^BUFx", cell["master"]):
                break
            (source,) = [c for c in cell["connections"] if c[1] == "in"]
            loads = [c for c in plan["cells"] for pin2, direction, kind2, net in c["connections"]
                     if direction == "in" and kind2 == "new" and net == ref_value]
            if loads or any(e[4] == ref_value and e is not None for e in plan["endpoints"] if e[1] != name):
                break
            del cells[cell["name"]]
            ref_kind, ref_value = source[2], source[3]
        endpoints.append([kind, name, pin, ref_kind, ref_value])

    wanted = sorted({cell["master"] for cell in cells.values()})
    functions = liberty_functions(liberty_paths, wanted)

    # ports of the cone: old nets and register outputs in, register inputs and endpoints out
    inputs, outputs, through = {}, {}, {}
    for cell in cells.values():
        for pin, direction, kind, net in cell["connections"]:
            if direction == "in" and (kind == "old" or net not in drivers or drivers[net] not in cells):
                if kind == "old":
                    source, inverted = source_of(net, base_drivers)
                    through[(kind, net)] = (("old", source), inverted)
                    inputs[("old", source)] = None
                else:
                    inputs[(kind, net)] = None
    for register in plan["registers"]:
        for pin, direction, kind, net in register["connections"]:
            if direction == "in" and pin != "CLK":
                if kind == "new" and net in drivers and drivers[net] in cells:
                    outputs[(kind, net)] = None
                elif kind != "clock":
                    fail(f"register {register['name']} pin {pin} is not driven by the cone")
    for kind, name, pin, ref_kind, ref_value in endpoints:
        if ref_kind == "new" and ref_value in drivers and drivers[ref_value] in cells:
            outputs[(ref_kind, ref_value)] = None
        else:
            inputs[(ref_kind, ref_value)] = None
            outputs[("through", ref_value)] = None
    names = {}
    for index, key in enumerate(list(inputs) + list(outputs)):
        names[key] = f"{'in' if key in inputs else 'out'}_{index}"

    wires = {}
    lines = []
    for cell in cells.values():
        pins = {}
        for pin, direction, kind, net in cell["connections"]:
            key = (kind, net)
            if key in through:
                source, inverted = through[key]
                pins[pin] = ("~" if inverted else "") + names[source]
            elif key in names and (direction == "out") == (key in outputs):
                pins[pin] = names[key]
            else:
                pins[pin] = wires.setdefault(net, f"wire_{len(wires)}")
        for pin, function in functions[cell["master"]].items():
            lines.append(f"    assign {pins[pin]} = {verilog_expression(function, pins)};")
    for key in outputs:
        if key[0] == "through":
            lines.append(f"    assign {names[key]} = {names[('new' if ('new', key[1]) in inputs else 'old', key[1])]};")

    with open(out_path, "w") as out:
        out.write("// cone of the patch for synthesis onto the spare kinds, written by eco/spare_map.py\n")
        out.write("module eco_cone (\n")
        out.write(",\n".join([f"    input  logic {names[key]}" for key in inputs] +
                             [f"    output logic {names[key]}" for key in outputs]) + "\n);\n")
        for wire in wires.values():
            out.write(f"    logic {wire};\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    # nets of the release that already carry an input of the cone or its complement
    complements = {}
    for (kind, net), (source, inverted) in through.items():
        if net != source[1]:
            complements.setdefault(names[source], {})["inverted" if inverted else "same"] = net
    json.dump({"ports": {name: list(key) for key, name in names.items()}, "endpoints": endpoints,
               "complements": complements},
              open(ports_path, "w"), indent=1)
    print(f"spare_map: cone of {len(cells)} cells, {len(inputs)} inputs, {len(outputs)} outputs")


def read_mapped(path, ports):
    """Gates of the mapped cone; an inverter or buffer of an input whose result the release already has is left out."""
    gates, assigns = read_netlist(path)
    renamed = {}
    kept = []
    for gate in gates:
        source = gate["pins"].get("A")
        choice = {"INVx1_ASAP7_75t_R": "inverted", "BUFx2_ASAP7_75t_R": "same"}.get(gate["master"])
        if choice and len(gate["pins"]) == 2 and source in ports["complements"] and choice in ports["complements"][source]:
            renamed[gate["pins"]["Y"]] = "old:" + ports["complements"][source][choice]
            continue
        kept.append(gate)
    for gate in kept:
        gate["pins"] = {pin: renamed.get(net, net) for pin, net in gate["pins"].items()}
    assigns = {name: renamed.get(value, value) for name, value in assigns.items()}
    for name in renamed:
        if name.startswith("out_"):
            assigns[name] = renamed[name]
    return kept, assigns


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    gates = []
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "logic"):
            continue
        pins = dict(re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)", body))
        gates.append({"name": name.strip(), "master": master, "pins": pins})
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    return gates, dict(assigns)


# layout data from the DEF
def read_layout(def_path):
    with open(def_path) as handle:
        lines = handle.readlines()
    components, pins = {}, {}
    section = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("PINS "):
            section = "pins"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif section == "pins":
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                current = match.group(1)
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pins[current] = (int(match.group(1)), int(match.group(2)))
    _, entries, _ = split_nets(lines)
    nets, pins_of = {}, {}
    for name, entry in entries:
        header = " ".join(line.strip() for line in entry if not line.strip().startswith(("+ ROUTED", "NEW")))
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split(" + ")[0])
        nets[name] = connections
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = name
    return components, pins, nets, pins_of


def command_table(plan_path, ports_path, mapped_path, def_path, kinds, table_path, reach):
    plan = json.load(open(plan_path))
    ports = json.load(open(ports_path))
    gates, _ = read_mapped(mapped_path, ports)
    components, pins, nets, pins_of = read_layout(def_path)
    dbu = 1000.0

    spares = {}
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if match and match.group(2) != "tie":
            spares[name] = (match.group(1), master, x, y)
    clusters = {}
    for name, (cluster, master, x, y) in spares.items():
        clusters.setdefault(cluster, []).append((x, y))
    centres = {cluster: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for cluster, points in clusters.items()}
    for gate in gates:
        if gate["master"] not in kinds:
            fail(f"mapped gate {gate['name']} is a {gate['master']}, which is no spare kind")

    def unused(name):
        return all(re.match(r"^spare_c\d+_low$", net) and pin not in OUTPUT_PINS for pin, net in pins_of.get(name, {}).items())

    def driver_place(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                return pins[pin]
            if pin in OUTPUT_PINS:
                return components[instance][1:3]
        fail(f"net {net} has no driver in the layout")

    def resolve_old(net):
        if net not in nets:
            fail(f"net {net} of the release's synthesis is not in the layout")
        return net

    # new registers beside a register of the same clock: the nearest of their own siblings
    def siblings(name):
        stem = plain(name)
        match = re.match(r"^(.*)\[(\d+)\](\$.*)?$", stem)
        if not match:
            fail(f"register {name} has no index, so it has no siblings")
        prefix = re.escape(match.group(1)) + r"\\?\[\d+\\?\]"
        return [other for other in components if re.match("^" + prefix, other) and plain(other) != stem]

    # anchors: the fixed places that the cone joins
    anchors = []
    for key, (kind, net) in ports["ports"].items():
        if kind == "old":
            anchors.append(driver_place(resolve_old(net)))
    for choices in ports["complements"].values():
        for net in choices.values():
            anchors.append(driver_place(resolve_old(net)))
    for kind, name, pin, ref_kind, ref_value in ports["endpoints"]:
        if kind == "port":
            buffer = [instance for instance, pin2 in nets[name] if instance != "PIN"]
            if len(buffer) != 1:
                fail(f"port {name} has {len(buffer)} cells on its net, not one port buffer")
            anchors.append(components[buffer[0]][1:3])
    sibling_groups = {register["name"]: siblings(register["name"]) for register in plan["registers"]}
    for register, group in sibling_groups.items():
        if not group:
            fail(f"register {register} has no sibling in the layout")
        xs = [components[name][1] for name in group]
        ys = [components[name][2] for name in group]
        anchors.append((sum(xs) / len(xs), sum(ys) / len(ys)))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    order = sorted(centres, key=lambda cluster: (sum(distance(centres[cluster], anchor) for anchor in anchors), cluster))
    taken = set()

    # A spare is in reach when its cluster's centre lies within reach um (Manhattan) of the cone's first cluster.
    def take(master, near, item):
        for cluster in sorted(order, key=lambda cluster: (distance(centres[cluster], near) + (0 if cluster == order[0] else 1e9), cluster)):
            if distance(centres[cluster], near) > reach * dbu:
                continue
            for name in sorted(spares):
                if spares[name][0] == cluster and spares[name][1] == master and name not in taken and unused(name):
                    taken.add(name)
                    return name
        fail(f"no free spare {master} within {reach:g} um of cluster {order[0]} for {item}")

    rows = []
    centre = centres[order[0]]
    for register in plan["registers"]:
        match = FLOP_CELL.match(register["master"])
        if not match:
            fail(f"register {register['name']} is a {register['master']}, which has no scan twin among the spares")
        master = f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
        spare = take(master, centre, plain(register["name"]))
        place = spares[spare][2:4]
        beside = min(sibling_groups[register["name"]], key=lambda other: (distance(components[other][1:3], place), other))
        rows.append((plain(register["name"]), master, spare, spares[spare][0], distance(place, components[beside][1:3]) / dbu, plain(beside)))
    for gate in gates:
        spare = take(gate["master"], centre, gate["name"])
        place = spares[spare][2:4]
        joined = [driver_place(net[4:]) if net.startswith("old:") else driver_place(ports["ports"][net][1])
                  for port, net in gate["pins"].items()
                  if net.startswith("old:") or (net in ports["ports"] and ports["ports"][net][0] == "old")]
        near = distance(place, (sum(p[0] for p in joined) / len(joined), sum(p[1] for p in joined) / len(joined))) / dbu if joined else 0.0
        rows.append((gate["name"], gate["master"], spare, spares[spare][0], near if joined else None, ""))

    with open(table_path, "w") as out:
        out.write("# mapping of the patch onto the spare cells, written by eco/spare_map.py table from the routed release\n")
        out.write("# distance: um from the spare to the register beside it, or to the mean of the release's drivers that the gate reads\n")
        out.write("item\tcell\tspare\tcluster\tdistance\tbeside\n")
        for row in rows:
            out.write("\t".join([row[0], row[1], row[2], row[3], "-" if row[4] is None else f"{row[4]:.1f}", row[5] or "-"]) + "\n")
    print(f"spare_map: {len(rows)} items on spares, cluster {order[0]} first")


def read_table(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("item\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: cannot read {line!r}")
            rows[fields[0]] = fields
    return rows


def tcl(word):
    if re.search(r"[{}]", word) or word.endswith("\\"):
        fail(f"name {word!r} cannot be quoted")
    return "{" + word + "}"


def command_rewire(plan_path, ports_path, mapped_path, table_path, out_path):
    plan = json.load(open(plan_path))
    ports = json.load(open(ports_path))
    gates, assigns = read_mapped(mapped_path, ports)
    table = read_table(table_path)
    items = [plain(register["name"]) for register in plan["registers"]] + [gate["name"] for gate in gates]
    if sorted(items) != sorted(table):
        fail(f"the table holds {sorted(table)}, the patch {sorted(items)}")

    def reference(net):
        if net.startswith("old:"):
            return f"old {tcl(net[4:])}"
        if net in ports["ports"]:
            kind, value = ports["ports"][net]
            if kind in ("old", "new"):
                return f"{kind} {tcl(value)}"
        return f"new {tcl('eco_n_' + net)}"

    lines = ["# edits of the metal-only change, written by eco/spare_map.py rewire"]
    for register in plan["registers"]:
        row = table[plain(register["name"])]
        connections = []
        for pin, direction, kind, net in register["connections"]:
            if pin == "CLK":
                continue
            connections.append(f"{{{pin} {kind} {tcl(net)}}}")
        lines.append(f"metal_register {tcl(row[2])} {tcl(row[5])} {{{' '.join(connections)}}} {tcl(register['name'])}")
    for gate in gates:
        row = table[gate["name"]]
        if row[1] != gate["master"]:
            fail(f"gate {gate['name']} is a {gate['master']} in the mapped cone, a {row[1]} in the table")
        connections = [f"{{{pin} {reference(net)}}}" for pin, net in sorted(gate["pins"].items())]
        lines.append(f"metal_gate {tcl(row[2])} {{{' '.join(connections)}}}")
    for kind, name, pin, ref_kind, ref_value in ports["endpoints"]:
        port = [port for port, key in ports["ports"].items() if port.startswith("out_")
                and key in ([ref_kind, ref_value], ["through", ref_value])]
        if len(port) != 1:
            fail(f"endpoint {name} has no output of the cone")
        port = port[0]
        if any(port in gate["pins"].values() for gate in gates):
            lines.append(f"metal_endpoint {kind} {tcl(name)} {tcl(pin)} {reference(port)}")
        elif port in assigns:
            lines.append(f"metal_endpoint {kind} {tcl(name)} {tcl(pin)} {reference(assigns[port])}")
        else:
            fail(f"output {port} of the mapped cone is driven by nothing")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare_map: {len(lines) - 1} edits")


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    command, rest = argv[1], argv[2:]
    options = {}
    positional = []
    index = 0
    while index < len(rest):
        if rest[index].startswith("--"):
            options[rest[index][2:]] = rest[index + 1]
            index += 2
        else:
            positional.append(rest[index])
            index += 1
    if command == "cone" and len(positional) >= 3:
        command_cone(positional[0], positional[1], positional[2:], options["out"], options["ports"])
    elif command == "table" and len(positional) == 4:
        command_table(*positional, options["kinds"].split(), options["table"], float(options["reach"]))
    elif command == "rewire" and len(positional) == 4:
        command_rewire(*positional, options["out"])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
