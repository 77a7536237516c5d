#!/usr/bin/env python3
# Hand-off view manifest

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--database", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

# Collect the runs that made each file, and refuse a file that two run
# records claim, such as a constraint file that an older corner session
# also listed.
runs = {}
claimed = {}
for record in sorted((args.views / "logs").glob("*.made")):
    for line in record.read_text().splitlines():
        name, run = line.split("\t", 1)
        runs[name] = run
        claimed.setdefault(name, []).append(record.name)
print(f"manifest: {len(runs)} files named by {args.views / 'logs'}")
twice = {name: records for name, records in claimed.items() if len(records) > 1}
if twice:
    sys.exit(f"manifest: FAIL, more than one run record names {twice}")

# Refuse a file of unknown origin and a run record without its file.
present = sorted(path.name for path in args.views.iterdir() if path.is_file() and path.name != args.out.name)
unknown = [name for name in present if name not in runs]
missing = [name for name in runs if name not in present]
if unknown or missing:
    sys.exit(f"manifest: FAIL, no run made {unknown}, and {missing} are missing")

# commit and input database
commit = git("rev-parse", "HEAD")
if git("status", "--porcelain", "--untracked-files=no"):
    commit += " with local changes"
print(f"manifest: hashing {args.database}")
lines = [
    "# rpr hand-off views",
    f"# commit\t{commit}",
    f"# database\t{args.database}\t{args.database.stat().st_size}\t{sha256(args.database)}",
    "file\tbytes\tsha256\trun",
]

# hash every view
for name in present:
    path = args.views / name
    print(f"manifest: hashing {name}")
    lines.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{runs[name]}")
args.out.write_text("\n".join(lines) + "\n")
print(f"manifest: wrote {args.out}, {len(present)} files")
