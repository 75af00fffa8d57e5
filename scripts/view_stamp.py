#!/usr/bin/env python3
"""view_stamp.py header --commit C --run R --format F SOURCE TARGET
view_stamp.py manifest --commit C --run R --out MANIFEST VIEW...
"""
import argparse
import datetime
import hashlib
import pathlib
import sys

COMMENTS = {
    "lef": ("# ", ""),
    "sdc": ("# ", ""),
    "liberty": ("/* ", " */"),
    "verilog": ("// ", ""),
    "spef": ("// ", ""),
}


def provenance(commit, run):
    if not commit or commit.startswith("-"):
        sys.exit("view_stamp: no commit given, so the views cannot say what built them")
    if not run:
        sys.exit("view_stamp: no run given")
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    return [f"shiojiri_me hand-off view, commit {commit}, run {run}, written {written}"]


def header(arguments):
    opening, closing = COMMENTS[arguments.format]
    lines = provenance(arguments.commit, arguments.run)
    source = pathlib.Path(arguments.source)
    if not source.is_file():
        sys.exit(f"view_stamp: {source} is missing")
    text = source.read_text()

    # The SPEF standard wants its *SPEF line first, so the comment goes right below it.
    stamp = "".join(f"{opening}{line}{closing}\n" for line in lines)
    if arguments.format == "spef":
        first, newline, rest = text.partition("\n")
        if not first.startswith("*SPEF"):
            sys.exit(f"view_stamp: {source} does not open with *SPEF")
        text = first + newline + stamp + rest
    else:
        text = stamp + text
    pathlib.Path(arguments.target).write_text(text)


def manifest(arguments):
    lines = provenance(arguments.commit, arguments.run)
    lines.append("")
    lines.append("GDS has no comment, so this list is its record of provenance.")
    lines.append("")
    for name in arguments.views:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"view_stamp: {name} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.stat().st_size:>11}  {path.name}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("header")
    one.add_argument("--commit", required=True)
    one.add_argument("--run", required=True)
    one.add_argument("--format", required=True, choices=sorted(COMMENTS))
    one.add_argument("source")
    one.add_argument("target")
    every = commands.add_parser("manifest")
    every.add_argument("--commit", required=True)
    every.add_argument("--run", required=True)
    every.add_argument("--out", required=True)
    every.add_argument("views", nargs="+")
    arguments = parser.parse_args()
    {"header": header, "manifest": manifest}[arguments.command](arguments)


if __name__ == "__main__":
    main()
