#!/usr/bin/env python3
"""Coefficient table check of rpr_coef against the model's tables."""

import argparse
import pathlib
import subprocess
import sys

import tables

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH = """\
module check_coef_tb;
  import rpr_pkg::*;

  logic [3:0]      tsel;
  logic [4:0]      phase;
  logic [7:0][7:0] coef;

  rpr_coef dut (
    .tsel (tsel),
    .phase(phase),
    .coef (coef)
  );

  initial begin
    for (int t = 0; t < 16; t++) begin
      for (int p = 0; p < 32; p++) begin
        tsel = 4'(t);
        phase = 5'(p);
        #1;
        $display("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", t, p,
                 $signed(coef[0]), $signed(coef[1]), $signed(coef[2]), $signed(coef[3]),
                 $signed(coef[4]), $signed(coef[5]), $signed(coef[6]), $signed(coef[7]));
      end
    end
    $finish;
  end
endmodule
"""


def simulate(source, package, work):
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "check_coef_tb.sv"
    bench.write_text(BENCH)
    binary = work / "check_coef.vvp"

    # compile and run under Icarus
    print(f"check_coef: compiling {source}")
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "check_coef_tb",
                    str(package), str(source), str(bench)], check=True)
    print(f"check_coef: simulating {tables.TSEL_CODES} table codes x 32 phases")
    result = subprocess.run(["vvp", "-n", str(binary)], check=True, capture_output=True, text=True)

    rows = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) != 10:
            continue
        values = [int(v) for v in fields]
        rows[(values[0], values[1])] = values[2:]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=str(ROOT / "rtl" / "rpr_coef.sv"),
                        help="rpr_coef source to check")
    parser.add_argument("--package", default=str(ROOT / "rtl" / "rpr_pkg.sv"),
                        help="rpr_pkg source to compile with it")
    parser.add_argument("--work", default=str(ROOT / "build" / "model" / "check_coef"),
                        help="scratch folder")
    args = parser.parse_args()

    rows = simulate(pathlib.Path(args.source), pathlib.Path(args.package), pathlib.Path(args.work))

    # compare every input
    errors = 0
    for tsel in range(tables.TSEL_CODES):
        for phase in range(32):
            expected = tables.coefficients(tsel, phase)
            seen = rows.get((tsel, phase))
            if seen != expected:
                errors += 1
                if errors <= 10:
                    name = tables.TSEL_NAMES.get(tsel, f"code {tsel}")
                    print(f"check_coef: {name} phase {phase}: "
                          f"rpr_coef {seen}, model {expected}")

    inputs = tables.TSEL_CODES * 32
    print(f"check_coef: {inputs - errors} of {inputs} inputs match")
    print("PASS" if errors == 0 else "FAIL")
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
