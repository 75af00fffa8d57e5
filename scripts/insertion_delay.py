#!/usr/bin/env python3
"""Holds the insertion delay of clk_core to the cap of the specification, from the sink tables of the latency passes.

Each pass times the layout with one extraction, or with the placement estimate during the flow, and lists every
sink's latency. Where several extractions are given, each sink takes the latest of its figures, because sign-off's
extraction gives the long wide-rule clock nets about three times the flow's resistance and so puts the SRAM clock pins
later.
"""
import argparse
import sys

LIMIT = 350.0
KINDS = ("register", "clock gate", "SRAM")


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read the sink table {path}: {error.strerror}")

    parasitics = None
    failures = []
    sinks = {}
    unreached = {}
    count = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        record = fields[0]
        if count is not None:
            raise TableError(f"{path} line {number}: text after the end line")
        if record == "parasitics" and len(fields) == 2 and parasitics is None:
            parasitics = fields[1]
        elif record == "fail" and len(fields) == 2:
            failures.append(fields[1])
        elif record == "sink" and len(fields) == 4 and fields[2] in KINDS:
            try:
                latency = float(fields[1])
            except ValueError:
                raise TableError(f"{path} line {number}: latency {fields[1]!r} is no number")
            if fields[3] in sinks or fields[3] in unreached:
                raise TableError(f"{path} line {number}: {fields[3]} listed twice")
            sinks[fields[3]] = (latency, fields[2])
        elif record == "unreached" and len(fields) == 3 and fields[1] in KINDS:
            if fields[2] in sinks or fields[2] in unreached:
                raise TableError(f"{path} line {number}: {fields[2]} listed twice")
            unreached[fields[2]] = fields[1]
        elif record == "end" and len(fields) == 2 and fields[1].isdigit():
            count = int(fields[1])
        else:
            raise TableError(f"{path} line {number}: cannot parse {line[:80]!r}")

    if parasitics is None:
        raise TableError(f"{path}: no parasitics line")
    if count is None:
        raise TableError(f"{path}: no end line, so the table is cut short")
    if count != len(sinks) + len(unreached):
        raise TableError(f"{path}: end line counts {count} sinks, the table has {len(sinks) + len(unreached)}")
    return parasitics, failures, sinks, unreached


def check(paths):
    tables = [read_table(path) for path in paths]
    several = len(tables) > 1

    # every pass must find the same sinks, of the same kinds
    kinds = {name: kind for name, (_, kind) in tables[0][2].items()}
    kinds.update(tables[0][3])
    for path, (_, _, sinks, unreached) in zip(paths[1:], tables[1:]):
        other = {name: kind for name, (_, kind) in sinks.items()}
        other.update(unreached)
        if other != kinds:
            differ = sorted(set(other.items()) ^ set(kinds.items()))
            raise TableError(f"{path} and {paths[0]} differ in {len(differ)} sinks, such as {differ[0][0]}")

    failures = []
    for _, own, _, _ in tables:
        failures += [failure for failure in own if failure not in failures]
    for name in sorted(set().union(*(unreached for _, _, _, unreached in tables))):
        failures.append(f"no clk_core arrival at {name}")

    # the latest figure at each sink and the extraction that gave it
    figures = {}
    for name in kinds:
        if any(name in unreached for _, _, _, unreached in tables):
            continue
        figures[name] = [sinks[name][0] for _, _, sinks, _ in tables]
    latest = {name: max(values) for name, values in figures.items()}
    source = {name: values.index(latest[name]) for name, values in figures.items()}

    if several:
        print(f"insertion delay of clk_core at the slow corner, parasitics from {len(tables)} extractions,"
              " the latest at each sink")
        for index, (parasitics, _, _, _) in enumerate(tables, 1):
            print(f"  extraction {index}: {parasitics.removeprefix('from ')}")
    else:
        print(f"insertion delay of clk_core at the slow corner, parasitics {tables[0][0]}")
    counts = {kind: sum(1 for value in kinds.values() if value == kind) for kind in KINDS}
    print(f"sinks: {counts['register']} registers, {counts['clock gate']} clock gates,"
          f" {counts['SRAM']} SRAM clock pins")

    if not latest:
        failures.append("no sinks found")
    else:
        ranked = sorted(latest, key=lambda name: (-latest[name], name))
        values = [latest[name] for name in ranked]
        mean = sum(values) / len(values)
        print(f"latency: max {values[0]:.1f} ps, min {values[-1]:.1f} ps, mean {mean:.1f} ps, limit {LIMIT:.0f} ps")
        if several:
            worst = ranked[0]
            by_each = ", ".join(f"{value:.1f} ps by extraction {index}"
                                for index, value in enumerate(figures[worst], 1))
            print(f"worst sink {worst}, latest by extraction {source[worst] + 1}: {by_each}")
            shares = ", ".join(f"{sum(1 for value in source.values() if value == index)} by extraction {index + 1}"
                               for index in range(len(tables)))
            print(f"sinks latest by each extraction: {shares}")
        print("latest sinks:")
        for name in ranked[:5]:
            print(f"  {latest[name]:7.1f}  {name} ({kinds[name]})")
        for kind in KINDS:
            own = [latest[name] for name in ranked if kinds[name] == kind]
            if own:
                print(f"  {kind}: max {own[0]:.1f} ps, min {own[-1]:.1f} ps")
        if several:
            print("SRAM clock pins, the latest and by each extraction:")
        else:
            print("SRAM clock pins:")
        for name in sorted(latest):
            if kinds[name] == "SRAM":
                columns = "".join(f"  {value:7.1f}" for value in figures[name]) if several else ""
                print(f"  {latest[name]:7.1f}{columns}  {name}")
        over = sum(1 for value in values if value > LIMIT)
        if over:
            failures.append(f"{over} of {len(values)} sinks over {LIMIT:.0f} ps")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="sink tables of the latency passes, one for each extraction")
    arguments = parser.parse_args()
    try:
        failures = check(arguments.tables)
    except TableError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("insertion delay: FAIL")
        return 1
    print("insertion delay: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
