#!/usr/bin/env python3
# Scan shift simulation

import argparse
import pathlib
import random
import re
import subprocess
import sys

CHAINS = 16
PCLK_CHAIN = 15
MIN_COMPARED = 64


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_listing(path):
    lengths = [0] * CHAINS
    if not path.is_file():
        fail(f"the flow's chain listing {path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\d+) (\S+)", line.strip())
        if not match or int(match.group(1)) >= CHAINS:
            fail(f"{path}:{number} is not 'CHAIN INSTANCE': {line!r}")
        lengths[int(match.group(1))] += 1
    return lengths


def chain_pattern(chain, cycles):
    # Walk a one through zeros and a zero through ones, then random bits.
    walk = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0] + [1] * 8
    generator = random.Random(1000 + chain)
    bits = walk + [generator.getrandbits(1) for _ in range(cycles - len(walk))]
    return bits[:cycles]


def compare(sent, seen, length, inversion):
    # Return the mismatches and unknowns of scan_out against scan_in delayed
    # by the chain length.
    mismatches = 0
    unknowns = 0
    first = None
    for cycle in range(length, len(seen)):
        value = seen[cycle]
        if value not in "01":
            unknowns += 1
        elif int(value) != sent[cycle - length] ^ inversion:
            mismatches += 1
        else:
            continue
        if first is None:
            first = cycle
    return mismatches, unknowns, first


def measure(sent, seen):
    for length in range(1, len(seen) - MIN_COMPARED + 1):
        for inversion in (0, 1):
            if compare(sent, seen, length, inversion)[:2] == (0, 0):
                return length, inversion
    return None, None


def run(command, log, timeout):
    print("scan: " + " ".join(str(part) for part in command))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} returned {result.returncode}, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain listing")
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = pathlib.Path(__file__).with_name("scan_tb.sv")

    # read the flow's chains
    expected = read_listing(pathlib.Path(args.chains))
    print("scan: flow lists " + " ".join(f"{chain}:{length}" for chain, length in enumerate(expected)))
    # Count in pclk cycles. A clk cycle takes two, and clk chain bit j is
    # driven in pclk cycles 2j and 2j + 1 and shifted after the second.
    clk_cycles = max(expected[:PCLK_CHAIN]) + args.margin + MIN_COMPARED
    cycles = max(2 * clk_cycles, expected[PCLK_CHAIN] + args.margin + MIN_COMPARED)
    clk_cycles = cycles // 2

    # write the pattern, chain 15 leftmost
    sent = [chain_pattern(chain, cycles if chain == PCLK_CHAIN else clk_cycles) for chain in range(CHAINS)]
    driven = [sent[chain] if chain == PCLK_CHAIN else [sent[chain][cycle // 2] for cycle in range(cycles)]
              for chain in range(CHAINS)]
    pattern = out / "pattern.txt"
    pattern.write_text("".join(
        "".join(str(driven[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n"
        for cycle in range(cycles)))

    # build and run
    for path in [args.netlist, *args.models, bench]:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    image = out / "scan_tb.vvp"
    run(["iverilog", "-g2012", "-s", "scan_tb", "-o", image, bench, args.netlist, *args.models],
        out / "build.log", args.timeout)
    trace = out / "trace.txt"
    trace.unlink(missing_ok=True)
    output = run(["vvp", "-n", image, f"+pattern={pattern}", f"+trace={trace}", f"+cycles={cycles}"],
                 out / "run.log", args.timeout)
    if "SCAN FAIL" in output or not trace.is_file():
        print(output[-3000:])
        fail("the testbench stopped before writing its trace")

    # read the trace, chain 15 leftmost
    lines = trace.read_text().split()
    if len(lines) != cycles or any(not re.fullmatch(r"[01xXzZ]{16}", line) for line in lines):
        fail(f"{trace} holds {len(lines)} lines, not {cycles} of 16 bits")
    seen = [[line[CHAINS - 1 - chain].lower() for line in lines] for chain in range(CHAINS)]
    for chain in range(PCLK_CHAIN):
        seen[chain] = seen[chain][1::2][:clk_cycles]

    # judge each chain
    failures = 0
    print(f"{'chain':>5} {'clock':>5} {'flow':>6} {'measured':>9} {'inverts':>8}  result")
    for chain in range(CHAINS):
        clock = "pclk" if chain == PCLK_CHAIN else "clk"
        length = expected[chain]
        parity = length % 2
        if length:
            mismatches, unknowns, first = compare(sent[chain], seen[chain], length, parity)
        else:
            mismatches, unknowns, first = 0, 0, None
        if length and mismatches == 0 and unknowns == 0:
            measured, inversion, verdict = length, parity, "PASS"
        else:
            measured, inversion = measure(sent[chain], seen[chain])
            if measured is None:
                verdict = "FAIL, no chain found"
                if length:
                    verdict += f" ({unknowns} unknown and {mismatches} wrong bits from cycle {first})"
            elif measured != length:
                verdict = f"FAIL, {measured} flops where the flow lists {length}"
            else:
                verdict = "FAIL, inversion parity differs from the flop count"
        if verdict != "PASS":
            failures += 1
        measured_text = "-" if measured is None else str(measured)
        inversion_text = "-" if inversion is None else ("yes" if inversion else "no")
        print(f"{chain:>5} {clock:>5} {length:>6} {measured_text:>9} {inversion_text:>8}  {verdict}")

    if failures:
        fail(f"{failures} of {CHAINS} chains")
    print(f"SCAN PASS: {CHAINS} chains, {sum(expected)} flops, {clk_cycles} clk and {cycles} pclk shift cycles")


if __name__ == "__main__":
    main()
