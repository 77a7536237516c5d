#!/usr/bin/env python3
"""Frozen-check exceptions of an ECO's swept cells."""

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--swept", required=True, help="swept cells, one 'name master' per line")
parser.add_argument("--out", required=True, help="TOML file for the configuration to include")
parser.add_argument("--name", required=True, help="the ECO's name")
args = parser.parse_args()

# Name each cell as the frozen check prints it: hierarchy by dots, brackets
# without the database's escapes.
names = []
for line in open(args.swept):
    if line.strip():
        name = line.split()[0].replace("\\", "").replace("/", ".")
        names.append(name)
names.sort()

with open(args.out, "w") as out:
    out.write(f"# Cells that the {args.name} ECO swept, written by flow/eco_frozen_except.py\n")
    out.write(f"# from the ECO stage's list of swept cells; regenerate it, do not edit it.\n\n")
    out.write("[frozen]\n")
    out.write("except = [\n")
    for name in names:
        out.write(f'  "{name}",\n')
    out.write("]\n")
print(f"eco_frozen_except: {len(names)} swept cells written to {args.out}")
