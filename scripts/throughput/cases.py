#!/usr/bin/env python3
"""Throughput case files."""

import argparse
import importlib
import inspect
import pathlib
import sys

# window geometry of the window manager
WINDOW_ROWS = 128
WINDOW_SLOTS = 4

# Measurements. An alone case sends each block once to fill the window and
# then times copies of it one at a time from idle. A stream case sends its
# blocks once, then sends them again in passes, back to back.
MEASUREMENTS = [
    {"case": "block16", "mode": "alone", "copies": 3,
     "title": "16 x 16 luma block at ratio 1"},
    {"case": "strips", "mode": "alone", "copies": 1,
     "title": "32 x 32 luma blocks at vertical ratios 1, 1/2 and 1/8"},
    {"case": "luma4", "mode": "stream", "passes": 8,
     "title": "64 4 x 4 luma blocks at ratio 1 over a 32 x 32 area"},
    {"case": "luma8", "mode": "stream", "passes": 4,
     "title": "64 8 x 8 luma blocks at ratio 1 over a 64 x 64 area"},
    {"case": "luma16_v2", "mode": "stream", "passes": 4,
     "title": "12 16 x 16 luma blocks at vertical ratio 2 (ratio_y 32768)"},
    {"case": "luma32", "mode": "stream", "passes": 4,
     "title": "4 32 x 32 luma blocks at ratio 1 over a 64 x 64 area"},
]


def grid(model, log2_size, columns, rows, x0, y0, ratio_y=16384, row_pitch=None):
    size = 1 << log2_size
    row_pitch = row_pitch or size
    return [model.Command(pos_x=x0 + size * i, pos_y=y0 + row_pitch * j, log2_w=log2_size, log2_h=log2_size,
                          mv_x=21, mv_y=-13, ratio_y=ratio_y)
            for j in range(rows) for i in range(columns)]


def commands(model, gen_cases, case):
    """(tag, command) of every block of a case."""
    if case == "block16":
        return [("block16", model.Command(pos_x=80, pos_y=50, log2_w=4, log2_h=4, mv_x=21, mv_y=-13))]
    if case == "strips":
        return [(tag, model.Command(pos_x=60, pos_y=gen_cases.place(40, 9, ratio, False), log2_w=5, log2_h=5,
                                    mv_x=9, mv_y=9, ratio_y=ratio))
                for tag, ratio in (("vscale_1", 16384), ("vscale_1_2", 8192), ("vscale_1_8", 2048))]
    if case == "luma4":
        return [(case, cmd) for cmd in grid(model, 2, 8, 8, 28, 8)]
    if case == "luma8":
        return [(case, cmd) for cmd in grid(model, 3, 8, 8, 28, 8)]
    if case == "luma16_v2":
        return [(case, cmd) for cmd in grid(model, 4, 4, 3, 28, 4, ratio_y=32768)]
    if case == "luma32":
        return [(case, cmd) for cmd in grid(model, 5, 2, 2, 28, 8)]
    raise ValueError(f"unknown case {case}")


def check_window(model, case, blocks, cfg):
    """Fail unless the footprints of a stream case fit in the window together.

    Every row must fit in the four slots of one tag, and no two rows may share
    a window row, or a later block would move or replace a row that an earlier
    one needs.
    """
    beats = {}
    for _, cmd in blocks:
        for footprint in model.footprints(cmd, cfg):
            for row in range(footprint.row0, footprint.row0 + footprint.nrows):
                key = (footprint.ref_id, footprint.comp, row)
                first, last = beats.get(key, (footprint.beat0, footprint.beat0))
                beats[key] = (min(first, footprint.beat0), max(last, footprint.beat0 + footprint.nbeats - 1))
    window_rows = {}
    for (ref_id, comp, row), (first, last) in beats.items():
        if last - first >= WINDOW_SLOTS:
            sys.exit(f"cases: {case}: row {row} needs beats {first} to {last}, more than {WINDOW_SLOTS}")
        window_row = (row + 32 * ((comp + 2 * (ref_id & 1)) % 4)) % WINDOW_ROWS
        if window_row in window_rows:
            sys.exit(f"cases: {case}: rows {window_rows[window_row]} and {row} share window row {window_row}")
        window_rows[window_row] = row
    return len(beats), sum(last - first + 1 for first, last in beats.values())


def write_cases(copy, out, lanes, lanes_record):
    """Write every case, ordered for lanes, with the model of the copy."""
    sys.path.insert(0, str(pathlib.Path(copy) / "model"))
    model = importlib.import_module("rpr_model")
    gen_cases = importlib.import_module("gen_cases")
    pictures = pathlib.Path(copy) / "tests" / "cases" / "pictures"
    with open(pictures / "pic0.hex") as hex_file:
        picture = model.Picture.from_hex(hex_file)

    # A model from before release 1.3 orders strips by its LANES constant.
    if "lanes" in inspect.signature(model.pack_beats).parameters:
        def pack(samples, cmd):
            return model.pack_beats(samples, cmd.width, cmd.height, lanes)
    else:
        model.LANES = lanes

        def pack(samples, cmd):
            return model.pack_beats(samples, cmd.width, cmd.height)

    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    cfg = model.Config()
    for measurement in MEASUREMENTS:
        case = measurement["case"]
        blocks = commands(model, gen_cases, case)
        lines = [f"# {measurement['title']}, ordered for {lanes} lanes"]
        if lanes_record:
            lines.append(f"lanes {lanes}")
        lines += ["reg 000 00000001", "pic 0 0"]
        tag = None
        beats = 0
        for block_tag, cmd in blocks:
            if block_tag != tag:
                tag = block_tag
                lines.append(f"tag {tag}")
            samples = model.port_samples(model.predict(cmd, cfg, picture))
            block_beats = pack(samples, cmd)
            lines.append(f"cmd {cmd.pack():032x}")
            lines += [f"exp {beat:016x}" for beat in block_beats]
            beats += len(block_beats)
        note = ""
        if measurement["mode"] == "stream":
            rows, slots = check_window(model, case, blocks, cfg)
            note = f", {rows} window rows and {slots} beats together"
        (out / f"{case}.case").write_text("\n".join(lines) + "\n")
        print(f"cases: {case}.case: {len(blocks)} commands, {beats} beats{note}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="patched copy whose model and pictures are used")
    parser.add_argument("--out", required=True, help="folder for the case files")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--lanes-record", action="store_true", help="write the lanes record of the 1.3 format")
    args = parser.parse_args()
    write_cases(args.copy, args.out, args.lanes, args.lanes_record)


if __name__ == "__main__":
    main()
