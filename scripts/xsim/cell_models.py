#!/usr/bin/env python3
# ASAP7 cell models for simulation

import argparse
import os
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL", "SRAM"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--clock-to-q", default="0.02",
                        help="flop and latch output delay in ns")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)

    # Copy each RVT file once for every flavour. The UDPs are guarded by
    # ifdef in the kit, so repeated copies define them only once.
    parts = []
    modules = 0
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            sys.exit(f"cell models: {path} is missing")
        text = path.read_text()

        # Delay the flop and latch outputs, because with zero-delay cells a
        # flop behind a deeper clock branch would sample its neighbour's new
        # value in the same time step.
        text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                                rf"buf #({args.clock_to_q}) (\1, \2);", text)
        if name.startswith("asap7sc7p5t_SEQ") and delayed == 0:
            sys.exit(f"cell models: no flop output found in {name}")

        for flavour in FLAVOURS:
            renamed = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            modules += len(re.findall(r"^module\s", renamed, re.M))
            parts.append(f"// {name}, {flavour} names\n{renamed}\n")
        print(f"cell models: {name} for {', '.join(FLAVOURS)}")

    output.write_text("".join(parts))
    print(f"cell models: {modules} modules in {output}")


if __name__ == "__main__":
    main()
