#!/usr/bin/env python3
"""Routes the changed nets of a metal-only change around the wires of every other net.

    metal_route.py hold DEF CHANGED SCRATCH_DEF
    metal_route.py splice DEF ROUTED_DEF CHANGED OUT_DEF

hold writes a scratch copy of DEF in which every net not named in CHANGED is a special net with its wires as fixed
shapes, so that the router sees them as obstacles and can neither move nor reroute them. splice takes the wires
of the changed nets from the routed scratch copy into DEF and leaves every other line of DEF as it is.
"""
import re
import sys

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW)\s+(\S+)(\s+TAPER)?\s+" + POINT + r"\s*(.*?)\s*(;)?\s*$")


def read_default_widths(def_text_head, lef_paths):
    widths = {}
    for path in lef_paths:
        layer, routing = None, False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2:
                    layer, routing = words[1], False
                elif words[0] == "TYPE" and layer:
                    routing = words[1].rstrip(";") == "ROUTING"
                elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                    widths[layer] = round(float(words[1]) * 1000)
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
    return widths


def read_rules(lines):
    rules, name = {}, None
    inside = False
    for line in lines:
        words = line.split()
        if line.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        if not inside or not words:
            continue
        if words[0] == "-":
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and name:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def split_nets(lines):
    """Lines before NETS, the entries of NETS as (name, lines), and the lines from END NETS on."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries, current = [], None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if stripped.startswith("- "):
            if current is not None:
                sys.exit(f"metal_route: net {current[0]} does not end before the next")
            current = (stripped.split()[1], [line])
        elif current is not None:
            current[1].append(line)
        else:
            sys.exit(f"metal_route: line outside a net: {line!r}")
        if current is not None and stripped.endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        sys.exit(f"metal_route: net {current[0]} does not end")
    return lines[:start], entries, lines[end:]


def read_changed(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def header_and_routing(entry_lines):
    header, routing = [], []
    for line in entry_lines:
        stripped = line.strip()
        if routing or stripped.startswith("+ ROUTED"):
            routing.append(stripped)
        else:
            header.append(stripped)
    return " ".join(header), routing


def special_entry(name, entry_lines, widths, rules):
    header, routing = header_and_routing(entry_lines)
    header = header.rstrip(";").strip()
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    layer_widths = dict(widths)
    if rule:
        layer_widths.update(rules[rule.group(1)])
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
    shapes, rects = [], []
    for line in routing:
        match = SEGMENT.match(line)
        if not match:
            sys.exit(f"metal_route: net {name}: cannot read {line!r}")
        layer, taper, x, y, rest, _ = match.groups()
        x, y = int(x), int(y)
        width = widths[layer] if taper else layer_widths[layer]
        half = width // 2
        if re.fullmatch(r"[A-Za-z]\w*", rest):
            shapes.append(f"{layer} 0 ( {x} {y} ) {rest}")
            continue
        rect = re.fullmatch(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if rect:
            x0, y0, x1, y1 = (int(value) for value in rect.groups())
            rects.append(f"+ RECT {layer} ( {x + x0} {y + y0} ) ( {x + x1} {y + y1} )")
            continue
        else:
            end = re.fullmatch(POINT, rest)
            if not end:
                sys.exit(f"metal_route: net {name}: cannot read {line!r}")
            x2 = x if end.group(1) == "*" else int(end.group(1))
            y2 = y if end.group(2) == "*" else int(end.group(2))
            if x2 != x and y2 != y:
                sys.exit(f"metal_route: net {name}: diagonal wire {line!r}")
            # a regular wire runs half its width past each end point
            box = (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
        shapes.append(box_path(layer, box))
    text = f"    - {header[2:].strip()}"
    if shapes:
        text += "\n      + ROUTED " + "\n      NEW ".join(shapes)
    for rect in rects:
        text += "\n      " + rect
    return text + " ;\n"


def box_path(layer, box):
    """A special wire along the longer side of a box, whose ends are flush with the box."""
    x0, y0, x1, y1 = box
    if x1 - x0 >= y1 - y0:
        width = y1 - y0
        middle = y0 + width // 2
        if width % 2:
            sys.exit(f"metal_route: odd width {width} on {layer}")
        return f"{layer} {width} ( {x0} {middle} ) ( {x1} {middle} )"
    width = x1 - x0
    if width % 2:
        sys.exit(f"metal_route: odd width {width} on {layer}")
    middle = x0 + width // 2
    return f"{layer} {width} ( {middle} {y0} ) ( {middle} {y1} )"


def hold(def_path, changed_path, scratch_path, lef_paths):
    with open(def_path) as handle:
        lines = handle.readlines()
    widths = read_default_widths(None, lef_paths)
    rules = read_rules(lines)
    head, entries, tail = split_nets(lines)
    changed = read_changed(changed_path)
    names = {name for name, _ in entries}
    missing = sorted(changed - names)
    if missing:
        sys.exit(f"metal_route: {len(missing)} changed nets are not in {def_path}, first {missing[0]}")

    held = [special_entry(name, entry, widths, rules) for name, entry in entries if name not in changed]
    routed = [entry for name, entry in entries if name in changed]
    special_start = next(index for index, line in enumerate(head) if line.startswith("SPECIALNETS "))
    special_end = next(index for index, line in enumerate(head) if line.startswith("END SPECIALNETS"))
    count = int(head[special_start].split()[1])
    with open(scratch_path, "w") as out:
        out.writelines(head[:special_start])
        out.write(f"SPECIALNETS {count + len(held)} ;\n")
        out.writelines(head[special_start + 1:special_end])
        out.writelines(held)
        out.writelines(head[special_end:])
        out.write(f"NETS {len(routed)} ;\n")
        for entry in routed:
            out.writelines(entry)
        out.writelines(tail)
    print(f"metal_route: {len(held)} nets held as fixed shapes, {len(routed)} left to route")


def splice(def_path, routed_path, changed_path, out_path):
    with open(def_path) as handle:
        lines = handle.readlines()
    with open(routed_path) as handle:
        routed_lines = handle.readlines()
    changed = read_changed(changed_path)
    head, entries, tail = split_nets(lines)
    _, routed_entries, _ = split_nets(routed_lines)
    routed = {name: entry for name, entry in routed_entries}
    missing = sorted(changed - set(routed))
    if missing:
        sys.exit(f"metal_route: {len(missing)} changed nets are not in {routed_path}, first {missing[0]}")
    unrouted = [name for name in sorted(changed) if not any("+ ROUTED" in line for line in routed[name])
                and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header_and_routing(routed[name])[0])) > 1]
    if unrouted:
        sys.exit(f"metal_route: {len(unrouted)} changed nets have no wires after routing, first {unrouted[0]}")
    replaced = 0
    with open(out_path, "w") as out:
        out.writelines(head)
        out.write(f"NETS {len(entries)} ;\n")
        for name, entry in entries:
            if name in changed:
                out.writelines(routed[name])
                replaced += 1
            else:
                out.writelines(entry)
        out.writelines(tail)
    print(f"metal_route: wires of {replaced} changed nets taken from {routed_path}")


if __name__ == "__main__":
    if len(sys.argv) >= 5 and sys.argv[1] == "hold":
        hold(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)
