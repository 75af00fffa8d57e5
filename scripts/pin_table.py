#!/usr/bin/env python3
"""Writes the committed pin table from the PINS section of a DEF.

pin_table.py --layout TEXT DEF TABLE

For every signal pin the table holds its name, direction, layer, shape (a rectangle relative to the placement
point), placement point and orientation, in the DEF's database units, as the DEF has them. The supply pins
(+ SPECIAL, VDD and VSS) are left out: the power grid script draws them. TEXT names the layout in the table's
header, in the project's terms. A PIN entry that this script cannot read in full stops it with exit 1.

The parser, read_pins, is also the floorplan check's (scripts/floorplan_check.py).
"""
import argparse
import hashlib
import re
import sys

COLUMNS = ["name", "direction", "layer", "x0", "y0", "x1", "y1", "x", "y", "orientation"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}


class PinError(Exception):
    pass


def _tokens(statement):
    return re.findall(r"\(|\)|[^\s()]+", statement)


def _point(tokens, at, what):
    try:
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise IndexError
        return (int(tokens[at + 1]), int(tokens[at + 2])), at + 4
    except (IndexError, ValueError):
        raise PinError(f"{what}: no point ( x y ) at '{' '.join(tokens[at:at + 4])}'")


def parse_pin(statement):
    """One PIN statement, from its '-' to before its ';', as a dict; PinError on anything it cannot read."""
    tokens = _tokens(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise PinError(f"no '- name' at the start of '{statement[:60]}'")
    name = tokens[1].replace("\\", "")
    pin = {"name": name, "net": None, "special": False, "direction": None, "use": None, "ports": 0,
           "shapes": [], "status": None, "point": None, "orientation": None}
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise PinError(f"pin {name}: unexpected '{tokens[at]}'")
        if at + 1 >= len(tokens):
            raise PinError(f"pin {name}: '+' without a keyword")
        keyword = tokens[at + 1]
        at += 2
        if keyword == "NET":
            pin["net"] = tokens[at]
            at += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[at]
            at += 1
        elif keyword == "USE":
            pin["use"] = tokens[at]
            at += 1
        elif keyword == "PORT":
            pin["ports"] += 1
        elif keyword == "LAYER":
            if at >= len(tokens) or tokens[at] in ("(", "+"):
                raise PinError(f"pin {name}: LAYER without a layer name")
            layer = tokens[at]
            at += 1
            if at < len(tokens) and tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                raise PinError(f"pin {name}: LAYER {layer} {tokens[at]} is not read by this script")
            low, at = _point(tokens, at, f"pin {name} LAYER {layer}")
            high, at = _point(tokens, at, f"pin {name} LAYER {layer}")
            pin["shapes"].append((layer, low[0], low[1], high[0], high[1]))
        elif keyword in STATUSES:
            if pin["point"] is not None:
                raise PinError(f"pin {name}: more than one placement")
            pin["status"] = keyword
            pin["point"], at = _point(tokens, at, f"pin {name} {keyword}")
            if at >= len(tokens) or tokens[at] not in ORIENTATIONS:
                raise PinError(f"pin {name}: {keyword} without an orientation")
            pin["orientation"] = tokens[at]
            at += 1
        else:
            raise PinError(f"pin {name}: '+ {keyword}' is not read by this script")
    if pin["direction"] is None:
        raise PinError(f"pin {name}: no DIRECTION")
    if not pin["shapes"]:
        raise PinError(f"pin {name}: no LAYER shape")
    if pin["point"] is None:
        raise PinError(f"pin {name}: not placed")
    if not pin["special"] and (len(pin["shapes"]) != 1 or pin["ports"] > 1):
        raise PinError(f"pin {name}: {len(pin['shapes'])} shapes in {pin['ports']} ports, the table takes one")
    return pin


def read_pins(path):
    """Pins of the DEF's PINS section, in their order, and the DEF's database units per micron."""
    units = None
    body = []
    inside = False
    count = None
    with open(path) as source:
        for line in source:
            if not inside:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*PINS\s+(\d+)\s*;", line)
                if match:
                    inside = True
                    count = int(match.group(1))
                continue
            if re.match(r"\s*END\s+PINS\b", line):
                break
            body.append(line)
        else:
            if inside:
                raise PinError(f"{path}: PINS has no END PINS")
    if not inside:
        raise PinError(f"{path}: no PINS section")
    if units is None:
        raise PinError(f"{path}: no UNITS DISTANCE MICRONS")
    text = "".join(body)
    statements = [statement.strip() for statement in text.split(";")]
    if statements and statements[-1]:
        raise PinError(f"{path}: the last PIN entry has no ';': '{statements[-1][:60]}'")
    pins = [parse_pin(statement) for statement in statements if statement]
    if len(pins) != count:
        raise PinError(f"{path}: PINS {count} announces {count} pins, the section holds {len(pins)}")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        raise PinError(f"{path}: a pin name repeats")
    return pins, units


def table_rows(pins):
    rows = []
    for pin in pins:
        if pin["special"]:
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        rows.append([pin["name"], pin["direction"], layer, x0, y0, x1, y1, *pin["point"], pin["orientation"]])
    return rows


def read_table(path):
    """Rows of a pin table as dicts, and its units per micron; PinError on a row it cannot read."""
    rows = {}
    units = None
    header = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = re.match(r"#\s*units:\s*(\d+) per micron", line)
        if match:
            units = int(match.group(1))
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise PinError(f"{path}:{number}: the column line is not {' '.join(COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise PinError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("x0", "y0", "x1", "y1", "x", "y"):
                row[key] = int(row[key])
        except ValueError:
            raise PinError(f"{path}:{number}: a coordinate is no whole number")
        if row["orientation"] not in ORIENTATIONS:
            raise PinError(f"{path}:{number}: orientation {row['orientation']}")
        if row["name"] in rows:
            raise PinError(f"{path}:{number}: {row['name']} has a row already")
        rows[row["name"]] = row
    if header is None or units is None:
        raise PinError(f"{path}: no column line or no '# units: N per micron' line")
    return rows, units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="the layout in the project's terms, for the header")
    parser.add_argument("def_file")
    parser.add_argument("table")
    arguments = parser.parse_args()
    try:
        pins, units = read_pins(arguments.def_file)
    except (OSError, PinError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    rows = table_rows(pins)
    digest = hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()
    left_out = [pin["name"] for pin in pins if pin["special"]]
    with open(arguments.table, "w") as table:
        table.write("# Generated by scripts/pin_table.py, do not edit by hand: the pins of release 1.1 as its layout has them,\n")
        table.write(f"# from the PINS section of {arguments.layout}\n")
        table.write(f"# (sha256 of that DEF {digest}).\n")
        table.write(f"# units: {units} per micron; shape x0 y0 x1 y1 is relative to the placement point x y, turned by the orientation.\n")
        table.write(f"# {len(rows)} signal pins; the supply pins {' '.join(left_out)} are left out, the power grid (flow/pdn.tcl) draws them.\n")
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    print(f"pin table: {len(rows)} pins written to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
