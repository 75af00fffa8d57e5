#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import PinError, read_pins, read_table  # noqa: E402

PIN_SIDES = [
    ("ref_*", "north"),
    ("col_*", "north"),
    ("cur_*", "west"),
    ("ahb_*", "west"),
    ("clk_fabric", "west"),
    ("res_*", "east"),
    ("clk_core", "south"),
    ("rst_core_n", "south"),
    ("scan_*", "south"),
]

# DEF orientation names: N is R0, FN is MY
ORIENTATIONS = {
    "fakeram7_256x256": {"N", "FN"},
    "fakeram_256x64": {"N"},
    "fakeregfile_64x64": {"FN"},
}
# the portrait's: west banks FN and east banks N, S and FS for a mirrored upper pair, current-block RAMs facing
# east and vector RAMs facing west
PORTRAIT_ORIENTATIONS = {
    "fakeram7_256x256": {"N", "FN", "S", "FS"},
    "fakeram_256x64": {"N", "FS"},
    "fakeregfile_64x64": {"FN", "S"},
}
MACRO_COUNTS = {"fakeram7_256x256": 4, "fakeram_256x64": 2, "fakeregfile_64x64": 4}
# the two stages of u_reset_sync and of u_north_reset, whose asynchronous clear has no scan twin in the kit
SYNCHRONIZER_FLOPS = 4
UTILIZATION_TOLERANCE = 4.0
ASPECT_TOLERANCE = 0.1
PLACE_TOLERANCE = 0.5


class InputError(Exception):
    pass


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_power_layers(path):
    return set(re.findall(r"add_pdn_stripe\b.*-layer\s+(\S+)", open(path).read()))


def read_cells(paths):
    sizes = {}
    directions = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            match = re.match(r"^\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
                directions[name] = {}
            match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
            match = re.match(r"^\s*PIN\s+(\S+)", line)
            if match and name:
                pin = match.group(1)
            match = re.match(r"^\s*DIRECTION\s+(INPUT|OUTPUT)\b", line)
            if match and name and pin:
                directions[name][pin] = match.group(1)
            if re.match(r"^\s*USE\s+(POWER|GROUND)\b", line) and name and pin:
                directions[name].pop(pin, None)
            if re.match(rf"^\s*END\s+{re.escape(pin or '')}\s*$", line):
                pin = None
    return sizes, directions


def read_site(paths, name):
    for path in paths:
        text = open(path).read()
        match = re.search(rf"^\s*SITE\s+{re.escape(name)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise InputError(f"no LEF defines the site {name}")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise InputError(f"the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError("the DEF has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": [], "pins": {}, "rows": [], "nets": {}}

    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            design["components"].append((name, master, int(x) / scale, int(y) / scale, orientation))
        elif re.match(r"-\s+\S+\s+\S+", statement):
            design["components"].append((statement.split()[1], statement.split()[2], None, None, None))

    for statement in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        if name:
            design["pins"][name.group(1).replace("\\", "")] = {
                "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
                "layer": layer.group(1) if layer else None,
                "supply": special,
            }

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale))

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+\d+", special.group(1))) if special else set()

    for statement in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if match:
            design["nets"][match.group(1).replace("\\", "")] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return design


def check_pin_table(def_path, table, table_path, record):
    """Every signal pin of the DEF as the pin table has it: layer, shape, point, orientation and FIXED; a pin that
    differs, is missing or has no row fails by name."""
    rows, table_units = table
    try:
        pins, units = read_pins(def_path)
    except (OSError, PinError) as error:
        record("pin table", False, f"the DEF's pins cannot be read: {error}")
        return
    if units != table_units:
        record("pin table", False, f"the DEF has {units} units per micron, {table_path} {table_units}")
        return
    failed = 0
    found = set()
    for pin in pins:
        if pin["special"]:
            continue
        name = pin["name"]
        found.add(name)
        row = rows.get(name)
        if row is None:
            record(f"pin {name}", False, f"has no row in {table_path}")
            failed += 1
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        differences = []
        if pin["direction"] != row["direction"]:
            differences.append(f"direction {pin['direction']} where the table has {row['direction']}")
        if layer != row["layer"]:
            differences.append(f"layer {layer} where the table has {row['layer']}")
        if pin["point"] != (row["x"], row["y"]):
            differences.append(f"point ( {pin['point'][0]} {pin['point'][1]} ) where the table has ( {row['x']} {row['y']} )")
        if (x0, y0, x1, y1) != (row["x0"], row["y0"], row["x1"], row["y1"]):
            differences.append(f"shape ( {x0} {y0} ) ( {x1} {y1} ) where the table has "
                               f"( {row['x0']} {row['y0']} ) ( {row['x1']} {row['y1']} )")
        if pin["orientation"] != row["orientation"]:
            differences.append(f"orientation {pin['orientation']} where the table has {row['orientation']}")
        if pin["status"] != "FIXED":
            differences.append(f"{pin['status']}, not FIXED")
        if differences:
            record(f"pin {name}", False, "; ".join(differences))
            failed += 1
    missing = [name for name in rows if name not in found]
    if missing:
        record("pin table", False, f"{len(missing)} pins of {table_path} are not in the DEF, such as {', '.join(missing[:8])}")
    elif not failed:
        record("pin table", True, f"{len(rows)} pins as {table_path}: layer, shape, point, orientation, FIXED")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise InputError(f"{name} is no metal layer")
    return int(match.group(1))


def side_of(point, die, margin=0.5):
    x, y = point
    left, bottom, right, top = die
    if abs(y - top) <= margin:
        return "north"
    if abs(y - bottom) <= margin:
        return "south"
    if abs(x - left) <= margin:
        return "west"
    if abs(x - right) <= margin:
        return "east"
    return "inside"


def check_portrait_macros(settings, macros, box_of, core, record):
    """Window banks in facing pairs at the core edges or on the centre line, r0 under the north strip and r1 below,
    current-block RAMs in two columns and vector RAMs at the east core edge."""
    left, bottom, right, top = core
    stacked = settings["BANK_ARRANGEMENT"] == "stacked"
    mirrored = settings.get("UPPER_BANKS_MIRRORED", "0") == "1"
    channel = float(settings["BANK_CHANNEL"])
    bank_rows = {}
    unnamed = []
    for bank in (component for component in macros if component[1] == "fakeram7_256x256"):
        match = re.search(r"_r(\d+)_q\d+\b", bank[0])
        if match:
            bank_rows.setdefault(int(match.group(1)), []).append(bank)
        else:
            unnamed.append(bank[0])

    # pairs: the west bank's pins on its east side, the east bank's on its west side
    faults = [f"{name} has no row in its name" for name in unnamed]
    sides = {}
    for row in (0, 1):
        pair = sorted(bank_rows.get(row, []), key=lambda bank: box_of(bank)[0])
        if len(pair) != 2:
            faults.append(f"{len(pair)} r{row} banks, not 2")
            continue
        west, east = pair
        sides[row] = pair
        expected = ("S", "FS") if row == 0 and mirrored else ("FN", "N")
        for bank, side, orientation in ((west, "west", expected[0]), (east, "east", expected[1])):
            if bank[4] != orientation:
                faults.append(f"{bank[0]} is {bank[4]} as the {side} bank of r{row}, {orientation} faces the channel")
        west_box, east_box = box_of(west), box_of(east)
        if stacked:
            gap = east_box[0] - west_box[2]
            middle = (east_box[0] + west_box[2]) / 2
            if abs(gap - channel) > PLACE_TOLERANCE or abs(middle - (left + right) / 2) > PLACE_TOLERANCE:
                faults.append(f"r{row} channel {gap:.2f} um wide around x = {middle:.2f} um, "
                              f"not {channel} um around the centre line at {(left + right) / 2:.2f}")
        else:
            if abs(west_box[0] - left) > PLACE_TOLERANCE:
                faults.append(f"{west[0]} {west_box[0] - left:.2f} um off the west core edge")
            if abs(east_box[2] - right) > PLACE_TOLERANCE:
                faults.append(f"{east[0]} {right - east_box[2]:.2f} um off the east core edge")
    where = "on the centre line" if stacked else "at the west and east core edges"
    upper = "S and FS" if mirrored else "FN and N"
    record("window bank pairs", not faults, "; ".join(faults) if faults else
           f"r0 and r1 pairs {where}, r0 {upper}, r1 FN and N, pins facing the channel")

    # bank rows: r0 tops under the north strip, each r1 bank the row gap below the r0 bank on its side
    strip = float(settings["NORTH_STRIP"])
    upper_tops = [box_of(bank)[3] for bank in bank_rows.get(0, [])]
    under_strip = bool(upper_tops) and all(abs(top - strip - value) < PLACE_TOLERANCE for value in upper_tops)
    record("north strip", under_strip, f"r0 bank tops {sorted(set(round(value, 2) for value in upper_tops))} um, "
           f"core top less {strip} um is {top - strip:.2f}")
    gap = float(settings["BANK_ROW_GAP"])
    if 0 in sides and 1 in sides:
        spaces = [box_of(upper)[1] - box_of(lower)[3] for upper, lower in zip(sides[0], sides[1])]
        record("lower banks", all(abs(space - gap) < PLACE_TOLERANCE for space in spaces),
               f"r1 banks {[round(space, 2) for space in spaces]} um below the r0 banks west and east, row gap {gap} um")
    else:
        record("lower banks", False, "no pair of r0 or of r1 banks")

    # current-block RAMs: two columns side by side
    current = [box_of(ram) for ram in macros if ram[1] == "fakeregfile_64x64"]
    columns = []
    for box in sorted(current):
        if columns and abs(box[0] - columns[-1][0][0]) <= PLACE_TOLERANCE:
            columns[-1].append(box)
        else:
            columns.append([box])
    apart = len(columns) == 2 and columns[1][0][0] >= columns[0][0][2]
    even = len(columns) == 2 and len(columns[0]) == len(columns[1])
    record("current-block columns", apart and even,
           f"{[len(column) for column in columns]} RAMs in columns at x {[round(column[0][0], 2) for column in columns]} um"
           + ("" if apart or len(columns) != 2 else ", overlapping"))

    # vector RAMs on the east core edge
    vectors = [ram for ram in macros if ram[1] == "fakeram_256x64"]
    off = [f"{ram[0]} {right - box_of(ram)[2]:.2f} um" for ram in vectors if abs(box_of(ram)[2] - right) > PLACE_TOLERANCE]
    record("vector RAMs", bool(vectors) and not off, f"{len(vectors) - len(off)} of {len(vectors)} at the east core edge"
           + (f", off it {', '.join(off)}" if off else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings; later files override earlier ones, in make's include order")
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pins", required=True, help="the committed pin table (PIN_TABLE)")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        power_layers = read_power_layers(arguments.pdn)
        sizes, directions = read_cells(arguments.lef)
        design = read_def(arguments.def_file)
        pin_rows = read_table(arguments.pins)
        configs = " and ".join(arguments.config) + (" set" if len(arguments.config) > 1 else " sets")
        for key in ("CORE_UTILIZATION", "CORE_ASPECT", "CORE_MARGIN", "MACRO_HALO", "SIGNAL_LAYERS", "NORTH_STRIP", "SCAN_CHAINS"):
            if key not in settings:
                raise InputError(f"{configs} no {key}")
        portrait = float(settings["CORE_ASPECT"]) < 1
        if portrait:
            for key in ("PLACE_SITE", "BANK_ARRANGEMENT", "BANK_ROW_GAP", "BANK_CHANNEL"):
                if key not in settings:
                    raise InputError(f"{configs} no {key}")
            if settings["BANK_ARRANGEMENT"] not in ("edges", "stacked"):
                raise InputError(f"BANK_ARRANGEMENT is {settings['BANK_ARRANGEMENT']}, neither edges nor stacked")
            site_width, row_pitch = read_site(arguments.lef, settings["PLACE_SITE"])
    except (OSError, InputError, PinError) as error:
        print(f"floorplan check: cannot read the inputs: {error}")
        return 2

    results = []

    def record(item, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {item}: {detail}")

    left, bottom, right, top = design["die"]
    margin = float(settings["CORE_MARGIN"])
    core = (left + margin, bottom + margin, right - margin, top - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    def box_of(component):
        name, master, x, y, orientation = component
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    unknown = sorted({master for _, master, *_ in design["components"] if master not in sizes})
    if unknown:
        print(f"floorplan check: cannot read the inputs: no LEF size for {', '.join(unknown[:5])}")
        return 2
    unplaced = [name for name, _, x, *_ in design["components"] if x is None]
    record("placement", not unplaced, f"{len(unplaced)} components unplaced" if unplaced else "every component placed")

    # utilization and outline
    macros = [component for component in design["components"] if component[1] in ORIENTATIONS]
    cells = [component for component in design["components"] if component[1] not in ORIENTATIONS and not component[1].startswith(("TAPCELL", "FILLER", "DECAP"))]
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in macros)
    cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in cells)
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["CORE_UTILIZATION"])
    record("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the {core_width:.1f} x {core_height:.1f} um core, target {target:.0f}%")
    if portrait:
        ratio = core_height / core_width
        record("outline", abs(ratio - 1 / float(settings["CORE_ASPECT"])) <= ASPECT_TOLERANCE and core_height > core_width,
               f"height over width {ratio:.2f}, short side north")
        if "CORE_WIDTH" in settings and "CORE_HEIGHT" in settings:
            width, height = float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"])
            record("core size", abs(core_width - width) <= site_width + 1e-6 and abs(core_height - height) <= row_pitch + 1e-6,
                   f"{core_width:.2f} x {core_height:.2f} um against CORE_WIDTH x CORE_HEIGHT {width:.2f} x {height:.2f} um, "
                   f"held within a site ({site_width} um) and a row ({row_pitch} um)")
    else:
        aspect = core_width / core_height
        record("outline", abs(aspect - float(settings["CORE_ASPECT"])) <= ASPECT_TOLERANCE and core_width > core_height,
               f"width over height {aspect:.2f}, wide side north")

    # macros: counts, orientations, facing pairs under the north strip
    allowed = PORTRAIT_ORIENTATIONS if portrait else ORIENTATIONS
    for master, count in MACRO_COUNTS.items():
        found = [component for component in macros if component[1] == master]
        record(f"macros {master}", len(found) == count, f"{len(found)} of {count}")
        wrong = [f"{name} {orientation}" for name, _, _, _, orientation in found if orientation not in allowed[master]]
        record(f"orientation {master}", not wrong, ", ".join(wrong) if wrong else f"all in {sorted(allowed[master])}")
    if portrait:
        check_portrait_macros(settings, macros, box_of, core, record)
    else:
        banks = sorted((component for component in macros if component[1] == "fakeram7_256x256"), key=lambda component: component[2])
        pairs_face = len(banks) == 4 and [bank[4] for bank in banks] == ["FN", "N", "FN", "N"]
        record("window bank pairs", pairs_face, "mirrored bank west of its partner in each pair, pins facing the channel"
               if pairs_face else f"orientations west to east {[bank[4] for bank in banks]}")
        strip = float(settings["NORTH_STRIP"])
        tops = [box_of(bank)[3] for bank in banks]
        under_strip = bool(tops) and all(abs(core[3] - strip - value) < 0.5 for value in tops)
        record("north strip", under_strip, f"bank tops {sorted(set(round(value, 2) for value in tops))} um, core top less {strip} um is {core[3] - strip:.2f}")

    # keep-outs: no row within the halo of a macro
    halo = float(settings["MACRO_HALO"])
    row_height = 0.27
    intruders = 0
    for component in macros:
        x0, y0, x1, y1 = box_of(component)
        for row_x0, row_y, row_x1 in design["rows"]:
            if row_y < y1 + halo - 1e-3 and row_y + row_height > y0 - halo + 1e-3 and row_x0 < x1 + halo - 1e-3 and row_x1 > x0 - halo + 1e-3:
                intruders += 1
    record("halos", intruders == 0 and design["rows"], f"{intruders} row pieces within {halo} um of a macro" if design["rows"] else "no rows in the DEF")

    # pins on the sides that face their neighbours
    for pattern, side in PIN_SIDES:
        regex = re.compile(pattern.replace("*", ".*") + "$")
        names = [name for name, pin in design["pins"].items() if regex.match(name) and not pin["supply"]]
        misplaced = [name for name in names if design["pins"][name]["place"] is None or side_of(design["pins"][name]["place"], design["die"]) != side]
        record(f"pins {pattern}", names and not misplaced, f"{len(names)} on the {side} side" if not misplaced else f"{len(misplaced)} of {len(names)} off the {side} side, such as {misplaced[0]}")
    check_pin_table(arguments.def_file, pin_rows, arguments.pins, record)
    middle = (left + right) / 2
    clock = design["pins"].get("clk_core", {}).get("place")
    record("clock entry", clock is not None and abs(clock[0] - middle) <= 0.05 * (right - left),
           f"clk_core at x = {clock[0]:.1f} um, middle {middle:.1f}" if clock else "clk_core is not placed")

    # layers: signals on M1 to M7, supplies up to M9
    low, high = (layer_number(name) for name in settings["SIGNAL_LAYERS"].split("-"))
    signal_pins_high = [name for name, pin in design["pins"].items() if not pin["supply"] and pin["layer"] and layer_number(pin["layer"]) > 7]
    record("routing layers", low >= 1 and high == 7 and not signal_pins_high, f"signals on M{low} to M{high}")
    needed = {"M8", "M9"}
    record("power layers", needed <= power_layers and needed <= design["supply_layers"],
           f"grid script straps {sorted(power_layers)}, supply wires on {sorted(design['supply_layers'])}")

    # scan flops and chains
    # A spare flop is unused while every input sits on a tie net and its output drives nothing. A used one is a
    # register like any other, so it counts with the scan flops and must be clocked and on a chain.
    masters = {name: master for name, master, *_ in design["components"]}
    net_of = {}
    ties = set()
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
            if re.match(r"TIE(LO|HI)", masters.get(connection[0], "")) and connection[1] in ("L", "H"):
                ties.add(net)

    def is_used(name, master):
        for pin, direction in directions.get(master, {}).items():
            net = net_of.get((name, pin))
            if direction == "INPUT" and net not in ties:
                return True
            if direction == "OUTPUT" and net is not None and len(design["nets"][net]) > 1:
                return True
        return False

    flops = [component for component in design["components"] if re.match(r"(DFF|SDF)", component[1])]
    spares = [component for component in flops if component[0].startswith("spare_")]
    used = [component for component in spares if is_used(component[0], component[1])]
    unused = [component for component in spares if component not in used]
    flops = [component for component in flops if component not in unused]
    plain = [component for component in flops if not component[1].startswith("SDF")]
    record("scan flops", len(plain) <= SYNCHRONIZER_FLOPS,
           f"{len(flops) - len(plain)} scan flops, {len(plain)} plain (reset synchronizers), {len(used)} used spare flops "
           f"counted in, {len(unused)} unused spare flops apart")
    unclocked = [name for name, *_ in used if net_of.get((name, "CLK")) in ties | {None}]
    record("spare flop clocks", not unclocked, f"{len(used) - len(unclocked)} of {len(used)} used spare flops clocked"
           + (f", {len(unclocked)} with the clock tied or open such as {unclocked[0]}" if unclocked else ""))
    chains = [name for name, pin in design["pins"].items() if name.startswith("scan_in")]
    stitched = [name for name in chains if any(len(connections) > 1 for net, connections in design["nets"].items()
                                               if ("PIN", name) in connections)]
    if settings.get("SCAN_STITCH"):
        record("scan chains", len(stitched) == int(settings["SCAN_CHAINS"]), f"{len(stitched)} of {settings['SCAN_CHAINS']} stitched")

        # A flop is on a chain when its scan input comes neither from its own output, as the swap left it, nor from a tie.
        def on_chain(name):
            scan_input = net_of.get((name, "SI"))
            return scan_input is not None and scan_input not in ties and scan_input != net_of.get((name, "QN"))

        off = [name for name, master, *_ in flops if master.startswith("SDF") and not on_chain(name)]
        used_on = [name for name, *_ in used if on_chain(name)]
        record("flops on chains", not off,
               f"{len(flops) - len(plain) - len(off)} scan flops on the chains, {len(off)} off them"
               + (f" such as {off[0]}" if off else "") + f", {len(used_on)} of {len(used)} used spare flops on them")
    else:
        print(f"NOTE  scan chains: not stitched in this flow yet, {len(chains)} scan inputs wait")

    # exit 1 on a failed item, 2 on inputs that cannot be read
    failed = results.count(False)
    print(f"floorplan check: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
