#!/usr/bin/env python3
"""unread_inputs.py CONFIG: the inputs that the sign-off configuration allows unread, on one line"""
import sys
import tomllib

config = tomllib.load(open(sys.argv[1], "rb"))
print(" ".join(name for entry in config.get("allow", []) if entry.get("what") == "unread_input" for name in entry.get("names", [])))
