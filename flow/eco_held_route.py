"""Held-wire route of changed nets"""

import os
import shutil
import subprocess
import sys
import time

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)
REQUIRED = ("ECO_ROUTE_IN", "ECO_ROUTE_NETS", "ECO_ROUTE_CELLS", "ECO_ROUTE_WORK",
            "ECO_ROUTE_OUT", "NUM_CORES")
RETRY_STATUS = 3


def fail(message):
    print(f"held_route: {message}", flush=True)
    sys.exit(1)


missing = [name for name in REQUIRED if not os.environ.get(name)]
if missing:
    fail(f"set {', '.join(missing)}")
for name in ("ECO_ROUTE_IN", "ECO_ROUTE_NETS", "ECO_ROUTE_CELLS"):
    if not os.path.isfile(os.environ[name]):
        fail(f"{name} names no file: {os.environ[name]}")
threads = min(int(os.environ["NUM_CORES"]), 8)
work = os.path.abspath(os.environ["ECO_ROUTE_WORK"])
rounds = int(os.environ.get("ECO_ROUTE_ROUNDS", "3"))
env = dict(os.environ, NUM_CORES=str(threads), ECO_ROUTE_WORK=work,
           ECO_ROUTE_SPLICED=f"{work}/spliced.odb")
for name in ("ECO_ROUTE_IN", "ECO_ROUTE_NETS", "ECO_ROUTE_CELLS", "ECO_ROUTE_OUT"):
    env[name] = os.path.abspath(os.environ[name])

# Start from a clean scratch folder, because a freed list left by an earlier
# run would free those nets again.
os.makedirs(work, exist_ok=True)
for name in os.listdir(work):
    path = os.path.join(work, name)
    if os.path.isfile(path):
        os.remove(path)

steps = []


def run(name, command, log, extra_env=None):
    """Run a tool, keep its whole output in its log, print the stage's own
    lines, and return its exit status."""
    print(f"held_route: {name} ...", flush=True)
    timing = f"{work}/{log}.time"
    start = time.time()
    with open(f"{work}/{log}.log", "w") as log_file:
        process = subprocess.Popen(
            ["/usr/bin/time", "-f", "%e %M", "-o", timing] + command, cwd=ROOT,
            env=dict(env, **(extra_env or {})), stdout=subprocess.PIPE,
            stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log_file.write(line)
            if line.startswith("held_") or "ERROR" in line or line.startswith("Error"):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    seconds, peak = time.time() - start, 0.0
    if os.path.exists(timing):
        words = open(timing).read().split()
        if len(words) >= 2 and words[-1].isdigit():
            peak = int(words[-1]) / 1048576
    steps.append((name, seconds, peak, status))
    print(f"held_route: {name} took {seconds:.1f} s, peak {peak:.2f} GB, status {status}", flush=True)
    return status


def report_steps():
    print(f"held_route: {'step':30s} {'time (s)':>9s} {'peak (GB)':>10s}", flush=True)
    for name, seconds, peak, status in steps:
        print(f"held_route: {name:30s} {seconds:9.1f} {peak:10.2f}", flush=True)
    print(f"held_route: {'total':30s} {sum(step[1] for step in steps):9.1f}", flush=True)


openroad = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads)]

# Route in rounds. A round that ends with markers on held nets frees those
# nets and asks for the next round with status 3.
for number in range(1, rounds + 1):
    status = run(f"route, round {number}", openroad + [f"{FLOW}/eco_held_round.tcl"], f"round_{number}")
    if status == 0:
        break
    if status != RETRY_STATUS or number == rounds:
        report_steps()
        fail(f"round {number} failed with status {status}; see {work}/round_{number}.log")

if run("splice", ["openroad", "-python", "-exit", f"{FLOW}/eco_held_splice.py"], "splice"):
    report_steps()
    fail(f"the splice failed; see {work}/splice.log")

if run("rule check", openroad + [f"{FLOW}/eco_held_check.tcl"], "check"):
    report_steps()
    fail(f"the rule check failed; see {work}/check.log and {work}/check_drc.rpt")

shutil.move(f"{work}/spliced.odb", env["ECO_ROUTE_OUT"])
print(f"held_route: wrote {env['ECO_ROUTE_OUT']}", flush=True)
with open(f"{work}/freed.txt") as listing:
    freed = [line for line in listing if line.strip()]
with open(f"{work}/changed.txt") as listing:
    changed = [line for line in listing if line.strip()]
print(f"held_route: {len(changed)} nets rerouted, {len(freed)} of them freed;"
      f" lists in {work}/changed.txt and {work}/freed.txt", flush=True)
report_steps()
