#!/usr/bin/env python3
"""Reference model checks."""

import pathlib
import sys

import numpy as np

import gen_cases
import rpr_model as model
import tables
from rpr_model import Command, Config, Picture

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def flat_picture(luma_value=0, chroma_value=0):
    return Picture(np.full((model.LUMA_HEIGHT, model.LUMA_WIDTH), luma_value),
                   np.full((model.CHROMA_HEIGHT, model.CHROMA_WIDTH), chroma_value),
                   np.full((model.CHROMA_HEIGHT, model.CHROMA_WIDTH), chroma_value))


def signed16(values):
    values = np.asarray(values, dtype=np.int64)
    return np.where(values >= 32768, values - 65536, values)


def test_table_sums():
    for name in ("LUMA", "LUMA_AFFINE", "LUMA_RATIO_15", "LUMA_RATIO_20", "LUMA_AFFINE_RATIO_15",
                 "LUMA_AFFINE_RATIO_20", "CHROMA", "CHROMA_RATIO_15", "CHROMA_RATIO_20"):
        table = getattr(tables, name)
        assert len(table) == (32 if name.startswith("CHROMA") else 16), name
        for phase, row in enumerate(table):
            assert sum(row) == 64, (name, phase, row)
    assert sum(tables.LUMA_HALF_ALT) == 64


def test_phase_zero_identity():
    assert tables.LUMA[0] == [0, 0, 0, 64, 0, 0, 0, 0]
    assert tables.LUMA_AFFINE[0] == [0, 0, 0, 64, 0, 0, 0, 0]
    assert tables.CHROMA[0] == [0, 64, 0, 0]


def test_affine_outer_taps_zero():
    for table in (tables.LUMA_AFFINE, tables.LUMA_AFFINE_RATIO_15, tables.LUMA_AFFINE_RATIO_20):
        for row in table:
            assert row[0] == 0 and row[7] == 0


def test_half_sample_override():
    for tsel in range(tables.TSEL_CODES):
        for phase in range(32):
            taps = tables.coefficients(tsel, phase)
            if tsel == tables.TSEL_LUMA_HPEL and phase % 16 == 8:
                assert taps == tables.LUMA_HALF_ALT
            elif tsel == tables.TSEL_LUMA_HPEL:
                assert taps == tables.coefficients(tables.TSEL_LUMA, phase)
            if tables.is_chroma_table(tsel):
                assert taps[4:] == [0, 0, 0, 0]


def test_command_fields():
    cmd = Command(pos_x=8191, pos_y=5, log2_w=6, log2_h=5, mv_x=-1, mv_y=-(1 << 17),
                  ratio_x=32768, ratio_y=2048, comp=2, ref_id=15, flush=1, affine4x4=0,
                  hpel_if=1)
    value = cmd.pack()
    assert value & 0x1FFF == 8191
    assert (value >> 13) & 0x1FFF == 5
    assert (value >> 26) & 7 == 6 and (value >> 29) & 7 == 5
    assert (value >> 32) & 0x3FFFF == 0x3FFFF
    assert (value >> 50) & 0x3FFFF == 0x20000
    assert (value >> 68) & 0xFFFF == 32768 and (value >> 84) & 0xFFFF == 2048
    assert (value >> 100) & 3 == 2 and (value >> 102) & 15 == 15
    assert (value >> 106) & 7 == 0b101
    assert value >> 109 == 0
    assert Command.unpack(value) == cmd


def test_full_sample_block():
    rng = np.random.RandomState(5)
    picture = gen_cases.noise_picture(5)
    for _ in range(20):
        x = int(rng.randint(0, 160))
        y = int(rng.randint(0, 90))
        mv_x = int(rng.randint(-20, 20)) * 16
        mv_y = int(rng.randint(-20, 20)) * 16
        cmd = Command(pos_x=x, pos_y=y, log2_w=3, log2_h=4, mv_x=mv_x, mv_y=mv_y)
        out = model.port_samples(model.predict(cmd, Config(), picture))
        rows = np.clip(np.arange(16) + y + mv_y // 16, 0, model.LUMA_HEIGHT - 1)
        columns = np.clip(np.arange(8) + x + mv_x // 16, 0, model.LUMA_WIDTH - 1)
        reference = picture.planes[0][np.ix_(rows, columns)]
        assert (signed16(out) == reference * 16 - 8192).all()


def test_chroma_full_sample_block():
    picture = gen_cases.noise_picture(6)
    cmd = Command(pos_x=20, pos_y=10, log2_w=2, log2_h=3, mv_x=64, mv_y=-32, comp=2)
    out = model.predict(cmd, Config(), picture)
    assert (out == picture.planes[2][9:17, 22:26] * 16).all()


def test_overshoot_extremes():
    picture = gen_cases.overshoot_picture()
    cmd = Command(pos_x=3, pos_y=3, log2_w=3, log2_h=3, mv_x=8, mv_y=8)
    out = model.predict(cmd, Config(), picture)
    assert out.max() == 33247 and out.min() == -16880
    samples = signed16(model.port_samples(out))
    assert samples.max() == 25055 and samples.min() == -25072


def test_overshoot_bound_over_all_tables():
    lowest, highest = 0, 0
    for tsel_h in range(tables.TSEL_CODES):
        for tsel_v in range(tables.TSEL_CODES):
            if tables.is_chroma_table(tsel_h) != tables.is_chroma_table(tsel_v):
                continue
            for phase_h in range(32):
                taps = tables.coefficients(tsel_h, phase_h)
                h_max = sum(c for c in taps if c > 0) * 1023 >> 2
                h_min = sum(c for c in taps if c < 0) * 1023 >> 2
                for phase_v in range(32):
                    taps = tables.coefficients(tsel_v, phase_v)
                    high = sum(c * (h_max if c > 0 else h_min) for c in taps) >> 6
                    low = sum(c * (h_min if c > 0 else h_max) for c in taps) >> 6
                    lowest, highest = min(lowest, low), max(highest, high)
    assert (lowest, highest) == (-16880, 33247)


def test_subblock_rounding():
    cfg = Config()
    cmd = Command(pos_x=0, pos_y=0, log2_w=6, log2_h=3, ratio_x=21845, ratio_y=21845)
    columns, _ = model.block_positions(cmd, cfg)
    recomputed = model.recomputed_positions(cmd, cfg, 32)
    assert model.split_position(columns[35], False) == (46, 10)
    assert model.split_position(recomputed[3], False) == (46, 11)

    # a multiple of 16 rounds the same either way
    cmd.ratio_x = 24576
    columns, _ = model.block_positions(cmd, cfg)
    recomputed = model.recomputed_positions(cmd, cfg, 32)
    assert columns[32:] == recomputed


def test_clamping_matches_padded_picture():
    rng = np.random.RandomState(7)
    picture = gen_cases.noise_picture(7)
    pad = 200
    for _ in range(40):
        comp = int(rng.randint(3))
        chroma = comp != 0
        ratio_x = int(rng.choice(gen_cases.RATIOS))
        ratio_y = int(rng.choice(gen_cases.RATIOS))
        cmd = gen_cases.random_block(rng, comp, int(rng.randint(1 if chroma else 2, 5)),
                                     int(rng.randint(1 if chroma else 2, 5)), ratio_x, ratio_y,
                                     margin=30, mv_range=8)
        out = model.predict(cmd, Config(), picture)

        # filter the edge-padded plane without any clamping
        plane = np.pad(picture.planes[comp], pad, mode="edge")
        taps, first = model.filter_taps(chroma)
        columns, rows = model.block_positions(cmd, Config())
        table_x = model.select_table(cmd, ratio_x)
        table_y = model.select_table(cmd, ratio_y)
        for j, row_position in enumerate(rows):
            y0, phase_y = model.split_position(row_position, chroma)
            coef_y = tables.coefficients(table_y, phase_y)[:taps]
            for i, column_position in enumerate(columns):
                x0, phase_x = model.split_position(column_position, chroma)
                coef_x = np.array(tables.coefficients(table_x, phase_x)[:taps])
                window = plane[pad + y0 + first:pad + y0 + first + taps,
                               pad + x0 + first:pad + x0 + first + taps]
                horizontal = (window * coef_x).sum(axis=1) >> 2
                assert (int((horizontal * np.array(coef_y)).sum()) >> 6) == out[j, i]


def test_beat_order_4x8():
    luma = (np.arange(model.LUMA_HEIGHT)[:, None] * 16 + np.arange(model.LUMA_WIDTH)) % 1024
    picture = Picture(luma, np.zeros((60, 100)), np.zeros((60, 100)))
    cmd = Command(pos_x=0, pos_y=0, log2_w=2, log2_h=3)
    beats = model.run_command(cmd, Config(), picture)
    assert len(beats) == 8
    order = []
    for beat in beats:
        for k in range(4):
            value = model.to_signed(beat >> (16 * k), 16) + 8192
            order.append(((value // 16) // 16, (value // 16) % 16))
    expected = [(row, column) for strip in (0, 2) for row in range(8)
                for column in (strip, strip + 1)]
    assert order == expected


def test_sample_order_subblocks():
    order = model.sample_order(64, 64)
    assert len(order) == 4096 and len(set(order)) == 4096
    assert order[:4] == [(0, 0), (0, 1), (1, 0), (1, 1)]
    assert order[64] == (0, 2)
    assert order[1024] == (0, 32)
    assert order[2048] == (32, 0)


def test_hand_computed_samples():
    luma = np.zeros((model.LUMA_HEIGHT, model.LUMA_WIDTH))
    luma[50, 100] = 1023
    picture = Picture(luma, np.zeros((60, 100)), np.zeros((60, 100)))

    # phase 8 across, phase 0 down: 40 * 1023 >> 2 = 10230
    cmd = Command(pos_x=100, pos_y=50, log2_w=2, log2_h=2, mv_x=8, mv_y=0)
    assert model.predict(cmd, Config(), picture)[0, 0] == 10230
    assert model.run_command(cmd, Config(), picture)[0] & 0xFFFF == 0x07F6

    # phase 5 across, phase 8 down: 40 * (52 * 1023 >> 2) >> 6 = 8311
    # next column sees tap -11: 40 * (-11253 >> 2) >> 6 = -1759
    cmd = Command(pos_x=100, pos_y=50, log2_w=2, log2_h=2, mv_x=5, mv_y=8)
    out = model.predict(cmd, Config(), picture)
    assert out[0, 0] == 8311 and out[0, 1] == -1759
    assert model.port_samples(out)[0, 1] == (-1759 - 8192) & 0xFFFF


def test_position_formula():
    cfg = Config(collocated_x=0, cur_left=3, ref_left=[5] + [0] * 15)
    cmd = Command(pos_x=40, mv_x=-37, ratio_x=21845, comp=1)
    product = ((40 - 3) * 32 - 37) * 21845 + 8 * (21845 - 16384)
    base = (product + 256) >> 9
    expected = base + 7 * ((21845 + 8) >> 4) + (5 << 10) + 16
    assert model.block_positions(cmd, cfg)[0][7] == expected

    # negative products round away from zero
    cmd = Command(pos_x=0, mv_x=-37, ratio_x=21845)
    product = -37 * 21845
    assert model.block_base(0, -37, 21845, 0, False, 1) == -((-product + 128) >> 8)


def test_table_selection():
    cmd = Command(log2_w=2, log2_h=2, affine4x4=1, hpel_if=1)
    assert model.select_table(cmd, 16384) == tables.TSEL_LUMA_AFF
    assert model.select_table(cmd, 20480) == tables.TSEL_LUMA_AFF
    assert model.select_table(cmd, 20481) == tables.TSEL_LUMA_AFF_R15
    assert model.select_table(cmd, 28672) == tables.TSEL_LUMA_AFF_R15
    assert model.select_table(cmd, 28673) == tables.TSEL_LUMA_AFF_R20

    # affine forms only for a 4 x 4 block
    cmd.log2_w = 3
    assert model.select_table(cmd, 20481) == tables.TSEL_LUMA_R15
    assert model.select_table(cmd, 28673) == tables.TSEL_LUMA_R20
    assert model.select_table(cmd, 16384) == tables.TSEL_LUMA_HPEL
    assert model.select_table(cmd, 16383) == tables.TSEL_LUMA
    assert model.select_table(cmd, 16385) == tables.TSEL_LUMA
    cmd.hpel_if = 0
    assert model.select_table(cmd, 16384) == tables.TSEL_LUMA
    assert model.select_table(cmd, 2048) == tables.TSEL_LUMA

    # chroma ignores both flags
    cmd = Command(log2_w=2, log2_h=2, affine4x4=1, hpel_if=1, comp=1)
    assert model.select_table(cmd, 16384) == tables.TSEL_CHROMA
    assert model.select_table(cmd, 24576) == tables.TSEL_CHROMA_R15
    assert model.select_table(cmd, 32768) == tables.TSEL_CHROMA_R20


def separable_filter(picture, cmd, table_x, table_y):
    """Filter a luma block with the given 16-phase tables on the edge-padded plane."""
    pad = 64
    plane = np.pad(picture.planes[0], pad, mode="edge")
    columns, rows = model.block_positions(cmd, Config())
    out = np.zeros((cmd.height, cmd.width), dtype=np.int64)
    for j, row_position in enumerate(rows):
        y0, phase_y = model.split_position(row_position, False)
        for i, column_position in enumerate(columns):
            x0, phase_x = model.split_position(column_position, False)
            window = plane[pad + y0 - 3:pad + y0 + 5, pad + x0 - 3:pad + x0 + 5]
            horizontal = (window * np.array(table_x[phase_x])).sum(axis=1) >> 2
            out[j, i] = int((horizontal * np.array(table_y[phase_y])).sum()) >> 6
    return out


def test_affine_scaled_tables():
    picture = gen_cases.noise_picture(8)
    cmd = Command(pos_x=30, pos_y=20, log2_w=2, log2_h=2, mv_x=37, mv_y=-21, ratio_x=24576,
                  ratio_y=32768, affine4x4=1)
    assert model.select_table(cmd, cmd.ratio_x) == tables.TSEL_LUMA_AFF_R15
    assert model.select_table(cmd, cmd.ratio_y) == tables.TSEL_LUMA_AFF_R20
    out = model.predict(cmd, Config(), picture)
    assert (out == separable_filter(picture, cmd, tables.LUMA_AFFINE_RATIO_15,
                                    tables.LUMA_AFFINE_RATIO_20)).all()

    # the 8-tap tables give other samples
    assert (out != separable_filter(picture, cmd, tables.LUMA_RATIO_15,
                                    tables.LUMA_RATIO_20)).any()
    cmd.affine4x4 = 0
    plain = model.predict(cmd, Config(), picture)
    assert (plain == separable_filter(picture, cmd, tables.LUMA_RATIO_15,
                                      tables.LUMA_RATIO_20)).all()


def test_half_sample_ratio_one_only():
    luma = np.zeros((model.LUMA_HEIGHT, model.LUMA_WIDTH))
    luma[4, 4] = 1023
    picture = Picture(luma, np.zeros((60, 100)), np.zeros((60, 100)))

    # phase 8 in both directions, impulse under tap 3
    cmd = Command(pos_x=4, pos_y=4, log2_w=3, log2_h=3, mv_x=8, mv_y=8, hpel_if=1)
    for ratio_x in (16384, 16385):
        cmd.ratio_x = ratio_x
        columns, rows = model.block_positions(cmd, Config())
        assert model.split_position(columns[0], False) == (4, 8)
        assert model.split_position(rows[0], False) == (4, 8)

    # alternative filter both ways: 20 * (20 * 1023 >> 2) >> 6
    cmd.ratio_x = 16384
    assert model.predict(cmd, Config(), picture)[0, 0] == 1598

    # regular across at 16385, alternative down: 20 * (40 * 1023 >> 2) >> 6
    cmd.ratio_x = 16385
    assert model.predict(cmd, Config(), picture)[0, 0] == 3196

    # regular both ways without the flag: 40 * (40 * 1023 >> 2) >> 6
    cmd.hpel_if = 0
    assert model.predict(cmd, Config(), picture)[0, 0] == 6393


def test_footprint():
    cmd = Command(pos_x=100, pos_y=10, log2_w=6, log2_h=6, ratio_x=32768, ratio_y=32768)
    prints = model.footprints(cmd, Config())
    assert len(prints) == 4
    assert (prints[0].row0, prints[0].nrows) == (17, 70)
    assert (prints[0].beat0, prints[0].nbeats) == (8, 4)
    assert (prints[1].beat0, prints[2].row0) == (10, 81)


def test_case_files():
    paths = sorted(CASES.glob("*.case"))
    assert paths, "no case files; run make cases"
    for path in paths:
        for tag, cmd, cfg, expected, computed in model.read_case(path, CASES / "pictures"):
            assert expected == computed, (path.name, tag)
            assert len(expected) == cmd.width * cmd.height // 4
            for fp in model.footprints(cmd, cfg):
                assert fp.nrows <= 70 and fp.nbeats <= 4, (path.name, tag, fp)
                assert -(1 << 15) <= fp.row0 and fp.row0 + fp.nrows <= 1 << 15
                assert -(1 << 11) <= fp.beat0 and fp.beat0 + fp.nbeats <= 1 << 11


def test_case_table_coverage():
    for name in ("luma", "workload"):
        seen = set()
        for tag, cmd, cfg, expected, computed in model.read_case(CASES / f"{name}.case",
                                                                 CASES / "pictures"):
            axes = zip((cmd.ratio_x, cmd.ratio_y), model.block_positions(cmd, cfg))
            for ratio, positions in axes:
                seen.add(model.select_table(cmd, ratio))

                # count half-sample phases of hpel_if blocks, scaled or not
                phases = {model.split_position(p, cmd.chroma)[1] for p in positions}
                if cmd.hpel_if and not cmd.chroma and 8 in phases:
                    seen.add("hpel_one" if ratio == model.RATIO_ONE else "hpel_other")
        for wanted in (tables.TSEL_LUMA_AFF_R15, tables.TSEL_LUMA_AFF_R20, tables.TSEL_LUMA_AFF,
                       tables.TSEL_LUMA_HPEL, "hpel_one", "hpel_other"):
            assert wanted in seen, (name, wanted)


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"test_model: {name}: PASS")
        except AssertionError as error:
            failed += 1
            print(f"test_model: {name}: FAIL {error}")
    print(f"test_model: {len(tests) - failed} of {len(tests)} passed")
    print("PASS" if failed == 0 else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
