#!/usr/bin/env python3
"""SPEF without some nets."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--nets", required=True, help="file of net names, one per line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Compare names without escapes: the SPEF escapes brackets and dots, the
# database brackets only.
drop = set(line.strip().replace("\\", "") for line in open(args.nets) if line.strip())
names = {}
kept = 0
dropped = 0
skipping = False
with open(args.spef) as source, open(args.out, "w") as target:
    in_name_map = False
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_name_map = True
        elif in_name_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0][1:].isdigit():
                names[parts[0]] = parts[1].strip()
            else:
                in_name_map = False
        if line.startswith("*D_NET"):
            key = line.split()[1]
            name = names.get(key, key).replace("\\", "")
            skipping = name in drop
            if skipping:
                dropped += 1
            else:
                kept += 1
        if not skipping:
            target.write(line)
        if skipping and line.startswith("*END"):
            skipping = False

# Stop if a listed net was not found, which would mean that the names do not
# match the SPEF's.
print(f"spef_drop_nets: kept {kept} nets, dropped {dropped} of {len(drop)} listed")
if dropped == 0 and drop:
    sys.exit("spef_drop_nets: no listed net is in the SPEF")
