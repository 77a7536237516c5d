#!/usr/bin/env python3
"""Command unit test: footprints and strips against the position formulas."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

TSEL_LUMA, TSEL_LUMA_HPEL, TSEL_LUMA_AFF, TSEL_LUMA_R15, TSEL_LUMA_R20 = 0, 1, 2, 3, 4
TSEL_CHROMA, TSEL_CHROMA_R15, TSEL_CHROMA_R20 = 5, 6, 7
TSEL_LUMA_AFF_R15, TSEL_LUMA_AFF_R20 = 8, 9

FOOTPRINT = [("flush", 1), ("refid", 4), ("comp", 2), ("row0", 16), ("nrows", 7),
             ("beat0", 12), ("nbeats_m1", 2)]
HSTRIP = [("last", 1), ("refid", 4), ("comp", 2), ("row0", 16), ("nrows", 7), ("wcol", 4)]
HLANE = [("tsel", 4), ("phase", 5), ("offset", 5)]
VSTRIP = [("tsel", 4), ("chroma", 1), ("frac0", 10), ("step", 12), ("nout_m1", 5)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(value, fields):
    result = {}
    for name, bits in reversed(fields):
        result[name] = value & ((1 << bits) - 1)
        value >>= bits
    return result


def sign(value):
    return (value > 0) - (value < 0)


# reference positions, written from the sample position table
class Direction:
    def __init__(self, pos, mv, ratio, chroma, collocated, cur_off, ref_off):
        if chroma:
            add = 0 if collocated else 8 * (ratio - 16384)
            s = (((pos - cur_off) << 5) + mv) * ratio + add
            self.base = sign(s) * ((abs(s) + 256) >> 9)
            self.offset = (ref_off << 10) + 16
        else:
            s = (((pos - 2 * cur_off) << 4) + mv) * ratio
            self.base = sign(s) * ((abs(s) + 128) >> 8)
            self.offset = ((2 * ref_off) << 10) + 32
        self.step = (ratio + 8) >> 4
        self.chroma = chroma

    def p(self, i):
        return self.base + i * self.step + self.offset

    def integer(self, i):
        return self.p(i) >> 10

    def phase(self, i):
        if self.chroma:
            return (self.p(i) >> 5) & 31
        return (self.p(i) >> 6) & 15


def table(ratio, chroma, affine_block, hpel):
    if chroma:
        if ratio > 28672:
            return TSEL_CHROMA_R20
        if ratio > 20480:
            return TSEL_CHROMA_R15
        return TSEL_CHROMA
    if ratio > 28672:
        return TSEL_LUMA_AFF_R20 if affine_block else TSEL_LUMA_R20
    if ratio > 20480:
        return TSEL_LUMA_AFF_R15 if affine_block else TSEL_LUMA_R15
    if affine_block:
        return TSEL_LUMA_AFF
    if hpel and ratio == 16384:
        return TSEL_LUMA_HPEL
    return TSEL_LUMA


def fields(command):
    return {
        "pos_x": command & 0x1FFF,
        "pos_y": (command >> 13) & 0x1FFF,
        "log2_w": (command >> 26) & 7,
        "log2_h": (command >> 29) & 7,
        "mv_x": signed(command >> 32, 18),
        "mv_y": signed(command >> 50, 18),
        "ratio_x": (command >> 68) & 0xFFFF,
        "ratio_y": (command >> 84) & 0xFFFF,
        "comp": (command >> 100) & 3,
        "ref_id": (command >> 102) & 15,
        "flush": (command >> 106) & 1,
        "affine": (command >> 107) & 1,
        "hpel": (command >> 108) & 1,
    }


def expect(command, config, lanes):
    """Return the footprints and the strips of one command."""
    f = fields(command)
    collocated, cur_win, ref_win = config
    chroma = f["comp"] != 0
    ref = (ref_win >> (32 * f["ref_id"])) & 0xFFFFFFFF
    x = Direction(f["pos_x"], f["mv_x"], f["ratio_x"], chroma, collocated & 1,
                  signed(cur_win, 16), signed(ref, 16))
    y = Direction(f["pos_y"], f["mv_y"], f["ratio_y"], chroma, (collocated >> 1) & 1,
                  signed(cur_win >> 16, 16), signed(ref >> 16, 16))
    width = 1 << f["log2_w"]
    height = 1 << f["log2_h"]
    affine_block = f["affine"] and width == 4 and height == 4
    tsel_x = table(f["ratio_x"], chroma, affine_block, f["hpel"])
    tsel_y = table(f["ratio_y"], chroma, affine_block, f["hpel"])
    taps = 4 if chroma else 8
    lead = taps // 2 - 1
    sub_w = min(width, 32)
    sub_h = min(height, 32)
    footprints = []
    strips = []
    for oy in range(0, height, sub_h):
        for ox in range(0, width, sub_w):
            row0 = y.integer(oy) - lead
            nrows = y.integer(oy + sub_h - 1) + taps // 2 - row0 + 1
            first = x.integer(ox) - lead
            last = x.integer(ox + sub_w - 1) + taps // 2
            footprints.append({
                "flush": f["flush"] if not footprints else 0,
                "refid": f["ref_id"],
                "comp": f["comp"],
                "row0": row0 & 0xFFFF,
                "nrows": nrows,
                "beat0": (first // 24) & 0xFFF,
                "nbeats_m1": last // 24 - first // 24,
            })
            count = max(1, sub_w // lanes)
            for s in range(count):
                column = ox + s * lanes
                lane0 = x.integer(column) - lead
                hstrip = {
                    "last": int(s == count - 1),
                    "refid": f["ref_id"],
                    "comp": f["comp"],
                    "row0": row0 & 0xFFFF,
                    "nrows": nrows,
                    "wcol": (lane0 // 6) % 16,
                }
                lane_list = []
                for lane in range(lanes):
                    lane_list.append({
                        "tsel": tsel_x,
                        "phase": x.phase(column + lane),
                        "offset": x.integer(column + lane) - lead - 6 * (lane0 // 6),
                    })
                vstrip = {
                    "tsel": tsel_y,
                    "chroma": int(chroma),
                    "frac0": y.p(oy) % 1024,
                    "step": y.step,
                    "nout_m1": sub_h - 1,
                }
                strips.append((hstrip, lane_list, vstrip))
    return footprints, strips


# stimulus
RATIOS = [2048, 4096, 8192, 12288, 16384, 16385, 20000, 20480, 20481, 21845, 24576,
          28672, 28673, 30000, 32767, 32768]


def random_ratio(rng):
    if rng.random() < 0.4:
        return rng.choice(RATIOS)
    return rng.randint(2048, 32768)


def random_offset(rng, wide):
    if wide:
        return rng.randint(-32768, 32767) & 0xFFFF
    return rng.randint(-64, 64) & 0xFFFF


def random_command(rng):
    comp = rng.choice([0, 0, 1, 2])
    low, high = (1, 6) if comp else (2, 7)
    log2_w = rng.randint(low, high)
    log2_h = rng.randint(low, high)
    if rng.random() < 0.2:
        log2_w = log2_h = low
    if rng.random() < 0.7:
        mv_range = 2048
    else:
        mv_range = 131072
    command = rng.randint(0, 8191)
    command |= rng.randint(0, 8191) << 13
    command |= log2_w << 26
    command |= log2_h << 29
    command |= (rng.randint(-mv_range, mv_range - 1) & 0x3FFFF) << 32
    command |= (rng.randint(-mv_range, mv_range - 1) & 0x3FFFF) << 50
    command |= random_ratio(rng) << 68
    command |= random_ratio(rng) << 84
    command |= comp << 100
    command |= rng.randint(0, 15) << 102
    command |= int(rng.random() < 0.1) << 106
    command |= int(rng.random() < 0.3) << 107
    command |= int(rng.random() < 0.3) << 108
    return command


def directed_commands():
    """Small and large blocks near the origin with negative motion vectors."""
    result = []
    for comp, sizes in ((0, (2, 3, 4, 5, 6, 7)), (1, (1, 2, 3, 4, 5, 6)), (2, (1, 6))):
        for log2 in sizes:
            for ratio in (2048, 16384, 20481, 32768):
                command = 3 | (5 << 13) | (log2 << 26) | (log2 << 29)
                command |= (-77 & 0x3FFFF) << 32
                command |= (-300 & 0x3FFFF) << 50
                command |= ratio << 68
                command |= ratio << 84
                command |= comp << 100
                command |= int(log2 == 2) << 107
                result.append(command)
    return result


def random_config(rng):
    wide = rng.random() < 0.3
    collocated = rng.randint(0, 3)
    cur_win = random_offset(rng, wide) | (random_offset(rng, wide) << 16)
    ref_win = 0
    for i in range(16):
        ref_win |= (random_offset(rng, wide) | (random_offset(rng, wide) << 16)) << (32 * i)
    return collocated, cur_win, ref_win


def write_stimulus(path, rng, count):
    sequence = []
    config = (3, 0, 0)
    sequence.append(("cfg", config))
    for command in directed_commands():
        sequence.append(("cmd", command))
    for collocated in range(4):
        sequence.append(("cfg", (collocated, 0x0003FFFE, 0x0010FFF0 * 0x10000000100000001)))
        for command in directed_commands()[::5]:
            sequence.append(("cmd", command))
    for i in range(count):
        if i % 40 == 0:
            sequence.append(("cfg", random_config(rng)))
        sequence.append(("cmd", random_command(rng)))
    with open(path, "w") as handle:
        for kind, item in sequence:
            if kind == "cfg":
                handle.write("cfg %x %08x %0128x\n" % item)
            else:
                handle.write("cmd %032x\n" % item)
    return sequence


# simulation
def build(rtl, out, lanes):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    obj = os.path.join(out, "obj_lanes%d" % lanes)
    sources = [
        os.path.join(kit, "asap7sc7p5t_SEQ_RVT_TT_220101.v"),
        os.path.join(kit, "asap7sc7p5t_INVBUF_RVT_TT_201020.v"),
        os.path.join(ROOT, "rtl", "rpr_pkg.sv"),
        os.path.join(ROOT, "rtl", "rpr_clock_gate.sv"),
        os.path.join(rtl, "rpr_cmd_position.sv"),
        os.path.join(rtl, "rpr_cmd.sv"),
        os.path.join(ROOT, "tb", "unit", "cmd", "rpr_cmd_tb.sv"),
    ]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "rpr_cmd_tb", "-GLANES=%d" % lanes, "-Mdir", obj] + sources
    with open(os.path.join(out, "build_lanes%d.log" % lanes), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(obj, "Vrpr_cmd_tb")


def compare(sequence, log_path, lanes):
    footprints = []
    strips = []
    config = None
    accepted = []
    sub_block_end = []
    for kind, item in sequence:
        if kind == "cfg":
            config = item
        else:
            fp_list, strip_list = expect(item, config, lanes)
            footprints.extend(fp_list)
            strips.extend(strip_list)
            accepted.append((item, len(footprints) - len(fp_list), len(strips) - len(strip_list)))
            for offset, (hstrip, _, _) in enumerate(strip_list):
                if hstrip["last"]:
                    sub_block_end.append(len(strips) - len(strip_list) + offset)
    got_fp = []
    got_st = []
    got_vs = []
    got_accept = []
    with open(log_path) as handle:
        for line in handle:
            parts = line.split()
            cycle = int(parts[1])
            if parts[0] == "A":
                got_accept.append((cycle, int(parts[2], 16)))
            elif parts[0] == "F":
                got_fp.append((cycle, unpack(int(parts[2], 16), FOOTPRINT)))
            elif parts[0] == "S":
                lane_bits = int(parts[3], 16)
                lane_width = sum(bits for _, bits in HLANE)
                lane_list = [unpack(lane_bits >> (lane_width * lane), HLANE)
                             for lane in range(lanes)]
                got_st.append((cycle, unpack(int(parts[2], 16), HSTRIP), lane_list))
            elif parts[0] == "V":
                got_vs.append((cycle, unpack(int(parts[2], 16), VSTRIP)))

    errors = []
    if [c for _, c in got_accept] != [c for c, _, _ in accepted]:
        errors.append("accepted commands differ from the stimulus")
    if len(got_fp) != len(footprints):
        errors.append("footprints: %d seen, %d expected" % (len(got_fp), len(footprints)))
    if len(got_st) != len(strips) or len(got_vs) != len(strips):
        errors.append("strips: %d horizontal and %d vertical seen, %d expected"
                      % (len(got_st), len(got_vs), len(strips)))
    for index, (want, (_, have)) in enumerate(zip(footprints, got_fp)):
        if want != have:
            errors.append("footprint %d: expected %s, seen %s" % (index, want, have))
    for index, (want, seen_h, seen_v) in enumerate(zip(strips, got_st, got_vs)):
        if want[0] != seen_h[1] or want[1] != seen_h[2]:
            errors.append("horizontal strip %d: expected %s %s, seen %s %s"
                          % (index, want[0], want[1], seen_h[1], seen_h[2]))
        if want[2] != seen_v[1]:
            errors.append("vertical strip %d: expected %s, seen %s" % (index, want[2], seen_v[1]))

    # latency of commands that found the unit idle
    first_fp = []
    first_st = []
    if not errors:
        for (cycle, _), (_, fp_index, st_index) in zip(got_accept, accepted):
            previous = max(got_st[st_index - 1][0], got_vs[st_index - 1][0]) if st_index else -1
            if cycle > previous + 1:
                first_fp.append(got_fp[fp_index][0] - cycle)
                first_st.append(got_st[st_index][0] - cycle)
    # footprints offered while the sub-block before is still in strips
    if not errors:
        ahead = 0
        for index in range(1, len(got_fp)):
            if got_fp[index][0] <= got_st[sub_block_end[index - 1]][0]:
                ahead += 1
        print("lanes %d: %d of %d footprints accepted before the last strip of the sub-block"
              " before them" % (lanes, ahead, len(got_fp)))
    return errors, len(footprints), len(strips), first_fp, first_st


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="folder that holds rpr_cmd.sv and rpr_cmd_position.sv")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "cmd"))
    parser.add_argument("--lanes", default="2,1,4")
    parser.add_argument("--count", type=int, default=1500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stall", type=int, default=30, help="percent of cycles with ready low")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failed = False
    for lanes in [int(item) for item in args.lanes.split(",")]:
        rng = random.Random(args.seed * 10 + lanes)
        stim = os.path.join(args.out, "stim_lanes%d.txt" % lanes)
        log = os.path.join(args.out, "transfers_lanes%d.txt" % lanes)
        sequence = write_stimulus(stim, rng, args.count)
        print("lanes %d: building" % lanes, flush=True)
        binary = build(args.rtl, args.out, lanes)
        for stall, gap in ((0, 0), (args.stall, 30)):
            print("lanes %d: running with %d%% ready stalls" % (lanes, stall), flush=True)
            subprocess.run([binary, "+stim=" + stim, "+out=" + log, "+stall=%d" % stall,
                            "+gap=%d" % gap, "+verilator+seed+%d" % (args.seed + stall)],
                           check=True)
            errors, fp_count, strip_count, first_fp, first_st = compare(sequence, log, lanes)
            if first_fp:
                print("lanes %d: %d footprints, %d strips compared; latency to first footprint"
                      " %d to %d cycles, to first strip %d to %d"
                      % (lanes, fp_count, strip_count, min(first_fp), max(first_fp),
                         min(first_st), max(first_st)))
            for error in errors[:10]:
                print("  " + error)
            if errors:
                print("lanes %d: FAIL, %d mismatches" % (lanes, len(errors)))
                failed = True
            else:
                print("lanes %d: PASS" % lanes)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
