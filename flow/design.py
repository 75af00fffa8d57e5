#!/usr/bin/env python3
"""Prints the RTL files, include folders or top of a design description: design.py files|inc|top DESIGN_JSON."""
import json
import sys

what, path = sys.argv[1], sys.argv[2]
try:
    with open(path) as handle:
        design = json.load(handle)
except OSError as error:
    sys.exit(f"design.py: {path}: {error.strerror}")
if what == "files":
    print(" ".join(design["files"]))
elif what == "inc":
    print(" ".join(design.get("inc") or []))
elif what == "top":
    print(design["top"])
else:
    sys.exit(f"design.py: unknown item {what}")
