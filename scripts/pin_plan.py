#!/usr/bin/env python3
"""Writes a pin table from a pin plan, for the ports of the committed landscape table."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import read_settings  # noqa: E402
from pin_table import COLUMNS, PinError, read_table  # noqa: E402

EDGES = ("north", "west", "east", "south")
ANCHORS = ("start", "centre", "end")
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}


class PlanError(Exception):
    pass


def expand(word):
    match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_plan(path):
    """Groups of the plan in their order, each a dict with its line, edge, anchor, position, pitch and pins."""
    groups = []
    pitch = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "pitch":
            if len(words) != 2:
                raise PlanError(f"{path}:{number}: pitch takes one value in um")
            pitch = float(words[1])
            continue
        if len(words) < 4 or words[0] not in EDGES or words[1] not in ANCHORS:
            raise PlanError(f"{path}:{number}: not 'EDGE start|centre|end POSITION NAMES'")
        if pitch is None:
            raise PlanError(f"{path}:{number}: no pitch line before the first group")
        match = re.fullmatch(r"(?:([A-Za-z_][\w\[\]]*?)(?=[+-]|$))?([+-]?\d+(?:\.\d+)?)?", words[2])
        if not match or not (match.group(1) or match.group(2)):
            raise PlanError(f"{path}:{number}: position '{words[2]}' is neither um nor a pin with an offset in um")
        pins = []
        direction = None
        for word in words[3:]:
            if word in DIRECTIONS:
                direction = DIRECTIONS[word]
                continue
            if direction is None:
                raise PlanError(f"{path}:{number}: {word} has no 'in' or 'out' before it")
            pins.extend((name, direction) for name in expand(word))
        if not pins:
            raise PlanError(f"{path}:{number}: a group without pins")
        groups.append({"line": number, "edge": words[0], "anchor": words[1], "reference": match.group(1),
                       "offset": float(match.group(2) or 0), "pitch": pitch, "pins": pins})
    return groups


def read_tracks(path, layer, axis):
    """Offset and pitch, in um, of the layer's tracks along x or y, from the platform's make_tracks calls."""
    found = []
    for line in open(path):
        words = line.split()
        if len(words) > 2 and words[0] == "make_tracks" and words[1] == layer:
            options = dict(zip(words[2::2], words[3::2]))
            found.append((float(options[f"-{axis}_offset"]), float(options[f"-{axis}_pitch"])))
    if len(set(found)) != 1:
        raise PlanError(f"{path}: {len(set(found))} track grids for {layer} along {axis}, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings, later files overriding earlier ones as make includes them")
    parser.add_argument("--ports", required=True, help="the landscape's pin table, for the port names and directions")
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks script")
    parser.add_argument("plan")
    parser.add_argument("table")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        for key in ("CORE_WIDTH", "CORE_HEIGHT", "CORE_MARGIN", "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"):
            if key not in settings:
                raise PlanError(f"{' and '.join(arguments.config)} set no {key}")
        ports, units = read_table(arguments.ports)
        groups = read_plan(arguments.plan)
        vertical = settings["PIN_LAYER_VERTICAL"]
        horizontal = settings["PIN_LAYER_HORIZONTAL"]
        grids = {vertical: read_tracks(arguments.tracks, vertical, "x"),
                 horizontal: read_tracks(arguments.tracks, horizontal, "y")}
    except (OSError, ValueError, PlanError, PinError) as error:
        print(f"pin plan: {error}", file=sys.stderr)
        return 1

    # one shape for each pin layer, as the landscape table has it
    shapes = {}
    for row in ports.values():
        shapes.setdefault(row["layer"], set()).add((row["x0"], row["y0"], row["x1"], row["y1"]))
    for layer in (vertical, horizontal):
        if len(shapes.get(layer, ())) != 1:
            print(f"pin plan: {arguments.ports} has {len(shapes.get(layer, ()))} pin shapes on {layer}, not one",
                  file=sys.stderr)
            return 1
    shapes = {layer: shapes[layer].pop() for layer in (vertical, horizontal)}

    margin = float(settings["CORE_MARGIN"])
    die_width = round((float(settings["CORE_WIDTH"]) + 2 * margin) * units)
    die_height = round((float(settings["CORE_HEIGHT"]) + 2 * margin) * units)
    core_margin = round(margin * units)
    problems = []

    # the plan against the netlist's ports
    listed = {}
    for group in groups:
        for name, direction in group["pins"]:
            if name in listed:
                problems.append(f"{name} is listed twice, on lines {listed[name]} and {group['line']}")
                continue
            listed[name] = group["line"]
            if name not in ports:
                problems.append(f"{name} on line {group['line']} is no port of the netlist")
            elif ports[name]["direction"] != direction:
                problems.append(f"{name} on line {group['line']} is planned as {direction}, "
                                f"the netlist has {ports[name]['direction']}")
    for name in sorted(set(ports) - set(listed)):
        problems.append(f"port {name} has no place in the plan")

    # pins along each edge: west to east on north and south, south to north on west and east
    rows = {}
    along = {}
    for group in groups:
        edge = group["edge"]
        layer = vertical if edge in ("north", "south") else horizontal
        x0, y0, x1, y1 = shapes[layer]
        offset, track = (round(value * units) for value in grids[layer])
        pitch = round(group["pitch"] * units)
        if pitch % track:
            problems.append(f"line {group['line']}: pitch {group['pitch']} um is not a whole number of {layer} tracks")
            continue
        if group["reference"]:
            reference = group["reference"]
            if reference not in along or along[reference][0] != edge:
                problems.append(f"line {group['line']}: {reference} is not placed on the {edge} edge by an earlier line")
                continue
            target = along[reference][1] + group["offset"] * units
        else:
            target = group["offset"] * units
        length = (len(group["pins"]) - 1) * pitch
        first = {"start": target, "centre": target - length / 2, "end": target - length}[group["anchor"]]
        first = offset + math.floor((first - offset) / track + 0.5) * track
        for index, (name, direction) in enumerate(group["pins"]):
            position = first + index * pitch
            point = {"north": (position, die_height - y1), "south": (position, -y0),
                     "west": (-x0, position), "east": (die_width - x1, position)}[edge]
            along.setdefault(name, (edge, position))
            rows.setdefault(name, [name, direction, layer, x0, y0, x1, y1, point[0], point[1], "N"])

    # each pin opposite the core, and clear of its neighbours
    for edge in EDGES:
        if edge in ("north", "south"):
            low, _, high, _ = shapes[vertical]
            span = die_width
        else:
            _, low, _, high = shapes[horizontal]
            span = die_height
        placed = sorted((position, name) for name, (side, position) in along.items() if side == edge)
        outside = [(position, name) for position, name in placed
                   if position + low < core_margin or position + high > span - core_margin]
        if outside:
            problems.append(f"{len(outside)} pins lie outside the {edge} edge's span of {core_margin / units:.3f} to "
                            f"{(span - core_margin) / units:.3f} um, such as {outside[0][1]} at {outside[0][0] / units:.3f} um")
        overlaps = [(before, first_name, after, second_name)
                    for (before, first_name), (after, second_name) in zip(placed, placed[1:])
                    if after + low <= before + high]
        if overlaps:
            before, first_name, after, second_name = overlaps[0]
            problems.append(f"{len(overlaps)} pins overlap a neighbour on the {edge} edge, such as {second_name} at "
                            f"{after / units:.3f} um over {first_name} at {before / units:.3f} um")

    if problems:
        for problem in problems:
            print(f"pin plan: {problem}", file=sys.stderr)
        print(f"pin plan: {len(problems)} problem{'s' if len(problems) > 1 else ''} in {arguments.plan}, {arguments.table} not written", file=sys.stderr)
        return 1

    counts = {edge: sum(1 for side, _ in along.values() if side == edge) for edge in EDGES}
    with open(arguments.table, "w") as table:
        table.write(f"# Generated by scripts/pin_plan.py from {arguments.plan}, do not edit by hand: the pins of the portrait layout\n")
        table.write(f"# on a die of {die_width / units:g} x {die_height / units:g} um, from CORE_WIDTH, CORE_HEIGHT and CORE_MARGIN "
                    f"of {' then '.join(arguments.config)}.\n")
        table.write(f"# units: {units} per micron; shape x0 y0 x1 y1 is relative to the placement point x y, turned by the orientation.\n")
        table.write(f"# {len(rows)} signal pins, {', '.join(f'{counts[edge]} {edge}' for edge in EDGES)}; "
                    "the supply pins are left out, the power grid (flow/pdn.tcl) draws them.\n")
        table.write("\t".join(COLUMNS) + "\n")
        for name in sorted(rows):
            table.write("\t".join(str(field) for field in rows[name]) + "\n")
    print(f"pin plan: {len(rows)} pins written to {arguments.table}, "
          + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
