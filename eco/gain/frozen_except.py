#!/usr/bin/env python3
"""Write the cells that the gain ECO removed as the partition configuration's [frozen] except list."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="gain_eco_cells.txt of the ECO run")
parser.add_argument("output", help="TOML file to write")
args = parser.parse_args()

removed = []
with open(args.cells) as report:
    for line in report:
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("removed", "added"):
            sys.exit(f"unreadable line in {args.cells}: {line.rstrip()}")
        if fields[0] == "removed":
            removed.append(fields[2])
if not removed:
    sys.exit(f"{args.cells} lists no removed cell")

with open(args.output, "w") as toml:
    toml.write("# Written by eco/gain/frozen_except.py from the gain ECO's cell report\n")
    toml.write("# (build/ssc_part/reports/ihp-sg13g2/ssc_part/gain/gain_eco_cells.txt).\n")
    toml.write("[frozen]\nexcept = [\n")
    for name in sorted(removed):
        toml.write(f'  "{name}",\n')
    toml.write("]\n")
print(f"{len(removed)} removed cells written to {args.output}")
