#!/usr/bin/env python3
"""Copy the bump feed points that the pdn stage wrote into the [power] table of a sign-off configuration."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("points", help="bumps.toml of the pdn stage")
parser.add_argument("config", help="sign-off configuration to update in place")
args = parser.parse_args()

entries = {}
with open(args.points) as file:
    for line in file:
        match = re.fullmatch(r"sources\.(\w+) = \[(.*)\]\s*", line)
        if not match:
            sys.exit(f"{args.points}: unreadable line: {line.strip()[:60]}")
        points = re.findall(r'\["(\w+)", ([0-9.]+), ([0-9.]+)\]', match.group(2))
        if not points:
            sys.exit(f"{args.points}: no points for {match.group(1)}")
        entries[match.group(1)] = points
if sorted(entries) != ["VDD", "VSS"]:
    sys.exit(f"{args.points}: nets {sorted(entries)}, expected VDD and VSS")

with open(args.config) as file:
    text = file.read()

for net, points in entries.items():
    rows = []
    for start in range(0, len(points), 5):
        rows.append("  " + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[start:start + 5]))
    block = f"sources.{net} = [\n" + ",\n".join(rows) + "\n]"
    text, count = re.subn(rf"^sources\.{net} = \[\n.*?\n\]$", lambda _: block, text, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"{args.config}: {count} sources.{net} tables, expected one")
    print(f"{net}: {len(points)} feed points")

with open(args.config, "w") as file:
    file.write(text)
