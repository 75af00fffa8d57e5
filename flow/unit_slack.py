#!/usr/bin/env python3
"""Worst and total negative setup slack by unit from an endpoint report: unit_slack.py ENDPOINTS.txt"""
import collections
import re
import sys

worst = {}
failing = collections.Counter()
total = collections.Counter()
count = collections.Counter()
for line in open(sys.argv[1]):
    match = re.match(r"^(\S+)\s+\(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", line) or \
        re.match(r"^(\S+)\s+\((?:input|output)\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", line)
    if not match:
        continue
    endpoint, slack = match.group(1), float(match.group(2))
    unit = endpoint.split(".")[0] if endpoint.startswith("u_") else "ports" if "/" not in endpoint else "top"
    count[unit] += 1
    failing[unit] += slack < 0
    total[unit] += min(slack, 0.0)
    if unit not in worst or slack < worst[unit][0]:
        worst[unit] = (slack, endpoint)
if not worst:
    sys.exit("unit_slack: no endpoint in the report")
print(f"{'unit':16} {'endpoints':>9} {'failing':>7} {'worst ps':>9} {'total ps':>9}  worst endpoint")
for unit, (slack, endpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
    print(f"{unit:16} {count[unit]:9} {failing[unit]:7} {slack:9.1f} {total[unit]:9.1f}  {endpoint}")
