#!/usr/bin/env python3
"""Patched copy of the design for an engineering change."""

import argparse
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the copy, under build/")
parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in order")
args = parser.parse_args()

# copy the frozen sources
if os.path.exists(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)
for folder in ["rtl", "tb", "tests", "model"]:
    shutil.copytree(folder, os.path.join(args.out, folder))
shutil.copy("design.json", args.out)
print(f"eco_copy: copied rtl, tb, tests, model and design.json to {args.out}")

# apply the patches
for patch in args.patches:
    print(f"eco_copy: applying {patch}")
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-d", args.out,
                             "-i", os.path.abspath(patch)], capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco_copy: {patch} does not apply")

# Point the copy's design.json at the copy, because the sign-off command
# reads its paths from the project's root.
path = os.path.join(args.out, "design.json")
design = json.load(open(path))
prefix = os.path.normpath(args.out)


def moved(name):
    return os.path.join(prefix, name)


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
for name in design["files"] + design["bench"]["files"]:
    if not os.path.exists(name):
        sys.exit(f"eco_copy: {name} is missing from the copy")
json.dump(design, open(path, "w"), indent=2)
print(f"eco_copy: wrote {path}")
