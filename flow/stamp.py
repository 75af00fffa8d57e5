#!/usr/bin/env python3
"""stamp.py STAMP FILE... [-- NAME=VALUE...]"""
import hashlib
import pathlib
import sys


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    stamp = pathlib.Path(arguments[0])
    rest = arguments[1:]
    files, settings = (rest[: rest.index("--")], rest[rest.index("--") + 1 :]) if "--" in rest else (rest, [])

    lines = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"setting {setting}" for setting in settings]
    text = "\n".join(lines) + "\n"

    # an unchanged stamp keeps its time, so make reruns a stage only when the content of its inputs changes
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv[1:])
