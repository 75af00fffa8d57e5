#!/usr/bin/env python3
"""Points a patched copy's design description at its own sources: relocate.py DESIGN_JSON FOLDER.

The RTL and bench files are taken from FOLDER, while the bench's data stays where the project keeps it.
"""
import json
import pathlib
import sys

path, folder = sys.argv[1], sys.argv[2]
design = json.loads(pathlib.Path(path).read_text())
for entry in (design, design["bench"]):
    relocated = []
    for name in entry["files"]:
        copy = pathlib.Path(folder) / name
        if not copy.is_file():
            sys.exit(f"relocate: {copy} is missing")
        relocated.append(str(copy))
    entry["files"] = relocated
pathlib.Path(path).write_text(json.dumps(design, indent=2) + "\n")
