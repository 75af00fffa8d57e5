#!/usr/bin/env python3
"""Counts the standard cells of a DEF by threshold flavor and holds them to the Vt mix of the specification.

Every standard cell instance in COMPONENTS is counted, tie cells, clock tree buffers and spare cells included. Taps,
fillers and decaps are left out because they are physical-only and hold no logic. Macros are left out too. The mix is
also given without the unused spare cells, which hold no logic until a fix uses them, but only the mix of all cells is
judged. A spare (named spare_) is unused while each of its pins is open, on a tie net or alone on its net, so a spare
that a fix has wired in counts as logic, as it does in the flow's and floorplan's checks.
"""
import re
import sys

SLVT_MAX = 25.0
RVT_MIN = 35.0

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")


class InputError(Exception):
    pass


def read_masters(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError("no COMPONENTS section")
    declared = int(match.group(1))

    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"cannot read the component statement '{' '.join(words[:6])}'")
        masters.append((words[1], words[2]))
    if len(masters) != declared:
        raise InputError(f"COMPONENTS declares {declared} components but holds {len(masters)}")

    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not nets:
        raise InputError("no NETS section")
    connections = []
    for statement in nets.group(2).split(";"):
        if statement.strip():
            connections.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]))
    if len(connections) != int(nets.group(1)):
        raise InputError(f"NETS declares {nets.group(1)} nets but holds {len(connections)}")
    return masters, connections


def used_spares(masters, connections):
    kind = dict(masters)
    used = set()
    for pins in connections:
        tied = any(kind.get(name, "").startswith(("TIELO", "TIEHI")) for name, _ in pins)
        if tied or len(pins) < 2:
            continue
        used.update(name for name, _ in pins if name.startswith("spare_"))
    return used


def main():
    if len(sys.argv) != 2:
        print("usage: vt_mix.py DEF")
        return 2
    path = sys.argv[1]
    try:
        masters, connections = read_masters(path)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"vt mix: cannot read {path}: {error}")
        return 2

    used = used_spares(masters, connections)

    # sort by master name
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    spares = {flavor: 0 for flavor in FLAVORS.values()}
    physical = 0
    macros = {}
    for name, master in masters:
        match = STANDARD_CELL.match(master)
        if not match:
            macros[master] = macros.get(master, 0) + 1
            continue
        if match.group(1).startswith(PHYSICAL_ONLY):
            physical += 1
            continue
        if match.group(2) not in FLAVORS:
            print(f"vt mix: cannot read {path}: {master} has no known threshold flavor")
            return 2
        counts[FLAVORS[match.group(2)]] += 1
        if name.startswith("spare_") and name not in used:
            spares[FLAVORS[match.group(2)]] += 1

    total = sum(counts.values())
    spare_total = sum(spares.values())
    if total == spare_total:
        print(f"vt mix: no standard cells in {path} but spares")
        return 2

    # report
    listed = ", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "none"
    print(f"vt mix of {path}")
    print(f"{total} standard cells counted, {spare_total} of them unused spares and {len(used)} used spares; left out: "
          f"{physical} taps, fillers and decaps, macros {listed}")
    shares = {flavor: 100.0 * count / total for flavor, count in counts.items()}
    print(f"  {'':5} {'all cells':>15}  {'without unused spares':>22}")
    for flavor, count in counts.items():
        logic = count - spares[flavor]
        print(f"  {flavor:5} {count:7d}  {shares[flavor]:5.1f}%  {logic:7d}  {100.0 * logic / (total - spare_total):5.1f}%")

    failures = []
    if shares["SLVT"] > SLVT_MAX:
        failures.append(f"SLVT is {shares['SLVT']:.1f}% of the cells, above {SLVT_MAX:.0f}%")
    if shares["RVT"] < RVT_MIN:
        failures.append(f"RVT is {shares['RVT']:.1f}% of the cells, below {RVT_MIN:.0f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"vt mix: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
