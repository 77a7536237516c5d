#!/usr/bin/env python3
"""Throughput measurement of a patched copy."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

import cases

HERE = pathlib.Path(__file__).resolve().parent
SEQUENCER = HERE / "rpr_throughput_sequencer.sv"

# figures that the interface specification promises (Throughput)
BLOCK16_CYCLES_LIMIT = 240
BLOCK16_LANES = (2, 4)
RUN_SECONDS = 900


def fail(message):
    print(f"throughput: {message}")
    print("THROUGHPUT FAIL")
    sys.exit(1)


def harness_top(top, out):
    """Copy the bench's top with a LANES parameter and this folder's sequencer."""
    text = top.read_text()
    edits = [("module rpr_tb;\n", "module rpr_tb #(parameter int LANES = 2);\n"),
             ("  rpr dut (\n", "  rpr #(.LANES(LANES)) dut (\n"),
             ("  rpr_tb_sequencer sequencer ();\n", "  rpr_throughput_sequencer sequencer ();\n")]
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"the top of {top} no longer has the line {old.strip()!r}")
        text = text.replace(old, new)
    out.write_text(text)


def build(copy, design, lanes, folder, jobs, lanes_record):
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = [copy / "tb" / "sim" / "fakeram_256x64.sv", kit / "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              kit / "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
    for path in models:
        if not path.exists():
            fail(f"{path} is missing (FLOW_HOME must name the flow's folder)")
    bench = [pathlib.Path(name) for name in design["bench"]["files"]]
    top = [path for path in bench if path.name == "rpr_tb.sv"]
    if len(top) != 1:
        fail("the copy's bench has no single rpr_tb.sv")
    harness_top(top[0], folder / "rpr_tb.sv")
    bench = [path for path in bench if path.name not in ("rpr_tb.sv", "rpr_tb_sequencer.sv")]

    # Compile without optimization, as the bench's own runs at other lane
    # counts do: the build is several times faster and a run is still short.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(jobs),
               "--top-module", "rpr_tb", f"-GLANES={lanes}", "--output-groups", str(jobs),
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(folder / "obj"), "-o", "rpr_tb"]
    if lanes_record:
        command.append("+define+CASE_LANES_RECORD")
    command += design["files"] + [str(path) for path in models + bench]
    command += [str(SEQUENCER), str(folder / "rpr_tb.sv")]
    log = folder / "build.log"
    print(f"throughput: build the harness at LANES={lanes} in {folder / 'obj'}", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        fail(f"the build at LANES={lanes} failed ({log})")


def run(folder, measurement):
    """One measurement; returns its log text and whether it passed."""
    args = [str(folder / "obj" / "rpr_tb"), f"+measure={measurement['mode']}", f"+case={measurement['case']}",
            f"+passes={measurement.get('passes', 1)}", f"+copies={measurement.get('copies', 1)}",
            "+period_ns=1.0"]
    log = folder / f"{measurement['case']}.log"
    try:
        result = subprocess.run(args, cwd=folder, capture_output=True, text=True, timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = f"timed out after {RUN_SECONDS} s\n"
    log.write_text(text)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    passed = verdicts == ["PASS"] and "%Error" not in text
    return " ".join(args[1:]), text, passed


def figures(text, kind):
    return [line.split()[2:] for line in text.splitlines() if line.startswith(f"FIGURE {kind} ")]


def judge(lanes, texts, rows, failed):
    """Add the table rows of one lane count; note every promised figure that is missed or missing."""
    alone = figures(texts["block16"], "alone")
    if not alone:
        failed.append((lanes, "block16 figure"))
    else:
        cycles = max(int(fields[3]) for fields in alone)
        first = max(int(fields[2]) for fields in alone)
        value = f"{cycles} (first beat {first}, {len(alone)} copies)"
        if lanes not in BLOCK16_LANES:
            rows.append((lanes, "block16 alone, cycles to last beat", value, "none", "listed"))
        else:
            verdict = "pass" if cycles <= BLOCK16_CYCLES_LIMIT else "FAIL"
            if verdict != "pass":
                failed.append((lanes, "block16"))
            rows.append((lanes, "block16 alone, cycles to last beat", value, f"at most {BLOCK16_CYCLES_LIMIT}",
                         verdict))

    # Every ratio of the strips case is 1 or below, so each must reach LANES.
    strips = figures(texts["strips"], "alone")
    if len(strips) != 3:
        failed.append((lanes, "strip figures"))
    for tag, _, _, _, samples, cycles in strips:
        rate = int(samples) / int(cycles) if int(cycles) else 0.0
        verdict = "pass" if rate >= lanes else "FAIL"
        if verdict != "pass":
            failed.append((lanes, tag))
        rows.append((lanes, f"strip rate, {tag}", f"{rate:.3f} ({samples} samples in {cycles} cycles)",
                     f"at least {lanes}", verdict))

    for measurement in cases.MEASUREMENTS:
        if measurement["mode"] != "stream":
            continue
        stream = figures(texts[measurement["case"]], "stream")
        if len(stream) != 1:
            failed.append((lanes, f"{measurement['case']} figure"))
            continue
        tag, commands, samples, span, steady_samples, steady_cycles = stream[0]
        rate = int(steady_samples) / int(steady_cycles)
        overall = int(samples) / int(span)
        value = f"{rate:.3f} ({steady_samples} in {steady_cycles} cycles, {overall:.3f} from acceptance)"
        rows.append((lanes, f"back to back, {tag} ({commands} commands)", value, "none", "listed"))

    for measurement in cases.MEASUREMENTS:
        counts = figures(texts[measurement["case"]], "counters")
        conflicts = sorted({fields[1] for fields in counts})
        fill_waits = sorted({fields[2] for fields in counts})
        rows.append((lanes, f"counters while timed, {measurement['case']}",
                     f"CNT_CONFLICT {'/'.join(conflicts)}, CNT_FILL_WAIT {'/'.join(fill_waits)}", "none", "listed"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="patched copy made by scripts/eco_copy.py")
    parser.add_argument("--out", default="build/throughput", help="folder for builds, cases and logs")
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 4])
    parser.add_argument("--jobs", type=int, default=3, help="build jobs and parallel runs")
    args = parser.parse_args()

    # check the copy and the tools
    copy = pathlib.Path(args.copy).resolve()
    if not (copy / "design.json").exists():
        fail(f"{copy} has no design.json")
    design = json.load(open(copy / "design.json"))
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    out = pathlib.Path(args.out).resolve()

    # The 1.3 case format names the lane count, and its driver rejects a case
    # ordered for another. Earlier drivers know neither.
    driver = [name for name in design["bench"]["files"] if name.endswith("rpr_tb_driver.sv")]
    lanes_record = bool(driver) and 'kind == "lanes"' in pathlib.Path(driver[0]).read_text()
    print(f"throughput: copy {copy}, lanes records {'read' if lanes_record else 'not read'} by its driver")

    # write the cases and build the harness at each lane count
    for lanes in args.lanes:
        folder = out / f"lanes{lanes}"
        case_folder = folder / "tests" / "cases"
        if folder.exists():
            shutil.rmtree(folder)
        case_folder.mkdir(parents=True)
        (case_folder / "pictures").symlink_to(copy / "tests" / "cases" / "pictures")
        command = [sys.executable, str(HERE / "cases.py"), "--copy", str(copy), "--out", str(case_folder),
                   "--lanes", str(lanes)]
        if lanes_record:
            command.append("--lanes-record")
        if subprocess.run(command).returncode != 0:
            fail(f"the cases for LANES={lanes} were not written")
        build(copy, design, lanes, folder, args.jobs, lanes_record)

    # run every measurement at every lane count
    jobs = [(lanes, measurement) for lanes in args.lanes for measurement in cases.MEASUREMENTS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run, out / f"lanes{lanes}", measurement): (lanes, measurement["case"])
                   for lanes, measurement in jobs}
        for future in concurrent.futures.as_completed(futures):
            lanes, case = futures[future]
            line, text, passed = future.result()
            results[(lanes, case)] = (text, passed)
            print(f"throughput: LANES={lanes} {line}: {'BENCH PASS' if passed else 'BENCH FAIL'}", flush=True)
            if not passed:
                for message in re.findall(r"^.*(?:ERROR|%Error|timed out).*$", text, re.M)[:10]:
                    print(f"  {message}")

    # judge the promised figures and list the rest
    failed = [key for key, (_, passed) in results.items() if not passed]
    rows = []
    for lanes in args.lanes:
        judge(lanes, {case: text for (run_lanes, case), (text, _) in results.items() if run_lanes == lanes},
              rows, failed)

    # print and keep the table
    lines = [f"copy {copy}", f"{'LANES':5}  {'figure':40}  {'measured':58}  {'promised':12}  verdict"]
    lines += [f"{lanes:5}  {name:40}  {value:58}  {limit:12}  {verdict}"
              for lanes, name, value, limit, verdict in rows]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"throughput: table in {out / 'summary.txt'}, logs in {out}/lanesN/")
    if failed:
        print(f"throughput: failed {', '.join(f'{name} at LANES={lanes}' for lanes, name in failed)}")
        print("THROUGHPUT FAIL")
        sys.exit(1)
    print("THROUGHPUT PASS")


if __name__ == "__main__":
    main()
