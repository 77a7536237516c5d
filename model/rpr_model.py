"""Bit-exact reference model of Flutemouth-RPR.

The model computes what the block shows at its ports for one command: the
prediction beats in port order and the footprint of each sub-block. Sample
positions, filter selection, reference clamping and the two filter passes follow
ITU-T H.266 (Versatile Video Coding), clause 8.5.6.3.1 (general fractional
sample interpolation with scaled references), clause 8.5.6.3.2 (luma) and
clause 8.5.6.3.3 (chroma), for 10-bit 4:2:0 video.
"""

from dataclasses import dataclass, field

import numpy as np

import tables

LANES = 2
SUBBLOCK = 32
BEAT_SAMPLES = 4
FILL_BEAT_SAMPLES = 24
OUTPUT_OFFSET = 8192
SHIFT1 = 2
SHIFT2 = 6

LUMA_WIDTH = 200
LUMA_HEIGHT = 120
CHROMA_WIDTH = 100
CHROMA_HEIGHT = 60

RATIO_ONE = 16384
RATIO_15 = 20480
RATIO_20 = 28672

COMP_LUMA = 0
COMP_CB = 1
COMP_CR = 2

# register addresses
REG_CTRL = 0x000
REG_STATUS = 0x004
REG_CHROMA = 0x008
REG_CUR_WIN = 0x00C
REG_REF_WIN = 0x040


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


@dataclass
class Command:
    pos_x: int = 0
    pos_y: int = 0
    log2_w: int = 3
    log2_h: int = 3
    mv_x: int = 0
    mv_y: int = 0
    ratio_x: int = RATIO_ONE
    ratio_y: int = RATIO_ONE
    comp: int = COMP_LUMA
    ref_id: int = 0
    flush: int = 0
    affine4x4: int = 0
    hpel_if: int = 0

    # bit position and width of every field
    FIELDS = (
        ("pos_x", 0, 13),
        ("pos_y", 13, 13),
        ("log2_w", 26, 3),
        ("log2_h", 29, 3),
        ("mv_x", 32, 18),
        ("mv_y", 50, 18),
        ("ratio_x", 68, 16),
        ("ratio_y", 84, 16),
        ("comp", 100, 2),
        ("ref_id", 102, 4),
        ("flush", 106, 1),
        ("affine4x4", 107, 1),
        ("hpel_if", 108, 1),
    )
    SIGNED = ("mv_x", "mv_y")

    @property
    def width(self):
        return 1 << self.log2_w

    @property
    def height(self):
        return 1 << self.log2_h

    @property
    def chroma(self):
        return self.comp != COMP_LUMA

    def check(self):
        low = 1 if self.chroma else 2
        assert self.comp in (COMP_LUMA, COMP_CB, COMP_CR), "comp 3 is reserved"
        assert low <= self.log2_w <= low + 5 and low <= self.log2_h <= low + 5, "block size"
        assert 2048 <= self.ratio_x <= 32768 and 2048 <= self.ratio_y <= 32768, "ratio"
        assert 0 <= self.pos_x < 1 << 13 and 0 <= self.pos_y < 1 << 13, "position"
        assert -(1 << 17) <= self.mv_x < 1 << 17 and -(1 << 17) <= self.mv_y < 1 << 17, "mv"
        assert 0 <= self.ref_id < 16, "ref_id"

    def pack(self):
        self.check()
        value = 0
        for name, low, bits in self.FIELDS:
            value |= (getattr(self, name) & ((1 << bits) - 1)) << low
        return value

    @classmethod
    def unpack(cls, value):
        fields = {}
        for name, low, bits in cls.FIELDS:
            raw = (value >> low) & ((1 << bits) - 1)
            fields[name] = to_signed(raw, bits) if name in cls.SIGNED else raw
        return cls(**fields)


@dataclass
class Config:
    """The configuration registers that change predictions."""

    collocated_x: int = 1
    collocated_y: int = 1
    cur_left: int = 0
    cur_top: int = 0
    ref_left: list = field(default_factory=lambda: [0] * 16)
    ref_top: list = field(default_factory=lambda: [0] * 16)

    def write(self, address, data):
        if address == REG_CHROMA:
            self.collocated_x = data & 1
            self.collocated_y = (data >> 1) & 1
        elif address == REG_CUR_WIN:
            self.cur_left = to_signed(data, 16)
            self.cur_top = to_signed(data >> 16, 16)
        elif REG_REF_WIN <= address < REG_REF_WIN + 64:
            index = (address - REG_REF_WIN) // 4
            self.ref_left[index] = to_signed(data, 16)
            self.ref_top[index] = to_signed(data >> 16, 16)

    def copy(self):
        return Config(self.collocated_x, self.collocated_y, self.cur_left, self.cur_top,
                      list(self.ref_left), list(self.ref_top))


class Picture:
    """One reference picture: a luma plane and two chroma planes of 10-bit samples."""

    def __init__(self, luma, cb, cr):
        self.planes = [np.asarray(plane, dtype=np.int64) for plane in (luma, cb, cr)]
        assert self.planes[0].shape == (LUMA_HEIGHT, LUMA_WIDTH)
        assert self.planes[1].shape == (CHROMA_HEIGHT, CHROMA_WIDTH)
        assert self.planes[2].shape == (CHROMA_HEIGHT, CHROMA_WIDTH)
        for plane in self.planes:
            assert plane.min() >= 0 and plane.max() <= 1023

    def hex_lines(self):
        return [f"{int(v):03x}" for plane in self.planes for v in plane.flat]

    @classmethod
    def from_hex(cls, lines):
        values = np.array([int(line, 16) for line in lines if line.strip()], dtype=np.int64)
        luma_size = LUMA_WIDTH * LUMA_HEIGHT
        chroma_size = CHROMA_WIDTH * CHROMA_HEIGHT
        assert values.size == luma_size + 2 * chroma_size
        luma = values[:luma_size].reshape(LUMA_HEIGHT, LUMA_WIDTH)
        cb = values[luma_size:luma_size + chroma_size].reshape(CHROMA_HEIGHT, CHROMA_WIDTH)
        cr = values[luma_size + chroma_size:].reshape(CHROMA_HEIGHT, CHROMA_WIDTH)
        return cls(luma, cb, cr)


def block_base(pos, mv, ratio, cur_offset, chroma, collocated):
    """Rounded reference position of the block's first sample, before the window offset."""
    if chroma:
        add = 0 if collocated else 8 * (ratio - RATIO_ONE)
        product = (((pos - cur_offset) << 5) + mv) * ratio + add
        return sign(product) * ((abs(product) + 256) >> 9)
    product = (((pos - 2 * cur_offset) << 4) + mv) * ratio
    return sign(product) * ((abs(product) + 128) >> 8)


def axis_positions(pos, mv, ratio, cur_offset, ref_offset, size, chroma, collocated):
    """Positions P(i) in 1/1024 samples for the block's columns or rows."""
    base = block_base(pos, mv, ratio, cur_offset, chroma, collocated)
    step = (ratio + 8) >> 4
    if chroma:
        offset = (ref_offset << 10) + 16
    else:
        offset = ((2 * ref_offset) << 10) + 32
    return [base + i * step + offset for i in range(size)]


def split_position(position, chroma):
    """Integer sample and phase of a position."""
    if chroma:
        return position >> 10, (position >> 5) & 31
    return position >> 10, (position >> 6) & 15


def block_positions(cmd, cfg):
    """Column and row positions of a command, for the whole block at once."""
    columns = axis_positions(cmd.pos_x, cmd.mv_x, cmd.ratio_x, cfg.cur_left,
                             cfg.ref_left[cmd.ref_id], cmd.width, cmd.chroma, cfg.collocated_x)
    rows = axis_positions(cmd.pos_y, cmd.mv_y, cmd.ratio_y, cfg.cur_top,
                          cfg.ref_top[cmd.ref_id], cmd.height, cmd.chroma, cfg.collocated_y)
    return columns, rows


def recomputed_positions(cmd, cfg, column_offset):
    """Column positions of a sub-block derived again from its own origin.

    The block must never do this. Tests use it to show that a case catches the
    fault.
    """
    sub_pos = cmd.pos_x + column_offset
    size = min(SUBBLOCK, cmd.width - column_offset)
    return axis_positions(sub_pos, cmd.mv_x, cmd.ratio_x, cfg.cur_left,
                          cfg.ref_left[cmd.ref_id], size, cmd.chroma, cfg.collocated_x)


def select_table(cmd, ratio):
    """Table of one direction, in the order of the interface specification."""
    if cmd.chroma:
        if ratio > RATIO_20:
            return tables.TSEL_CHROMA_R20
        if ratio > RATIO_15:
            return tables.TSEL_CHROMA_R15
        return tables.TSEL_CHROMA

    affine = cmd.affine4x4 and cmd.log2_w == 2 and cmd.log2_h == 2
    if ratio > RATIO_20:
        return tables.TSEL_LUMA_AFF_R20 if affine else tables.TSEL_LUMA_R20
    if ratio > RATIO_15:
        return tables.TSEL_LUMA_AFF_R15 if affine else tables.TSEL_LUMA_R15
    if affine:
        return tables.TSEL_LUMA_AFF

    # the alternative half-sample filter is for unscaled directions only
    if cmd.hpel_if and ratio == RATIO_ONE:
        return tables.TSEL_LUMA_HPEL
    return tables.TSEL_LUMA


def filter_taps(chroma):
    """Number of taps and position of tap 0 relative to the integer sample."""
    return (4, -1) if chroma else (8, -3)


def predict(cmd, cfg, picture):
    """Intermediate prediction samples (14-bit, before the offset), rows by columns."""
    cmd.check()
    plane = picture.planes[cmd.comp]
    height, width = plane.shape
    taps, first = filter_taps(cmd.chroma)
    columns, rows = block_positions(cmd, cfg)

    # split positions
    column_int = []
    column_coef = []
    table_x = select_table(cmd, cmd.ratio_x)
    for position in columns:
        integer, phase = split_position(position, cmd.chroma)
        column_int.append(integer)
        column_coef.append(tables.coefficients(table_x, phase)[:taps])
    row_int = []
    row_coef = []
    table_y = select_table(cmd, cmd.ratio_y)
    for position in rows:
        integer, phase = split_position(position, cmd.chroma)
        row_int.append(integer)
        row_coef.append(tables.coefficients(table_y, phase)[:taps])

    # horizontal pass over every reference row that a vertical tap reads
    top = row_int[0] + first
    bottom = row_int[-1] + first + taps - 1
    horizontal = {}
    for y in range(top, bottom + 1):
        line = plane[min(max(y, 0), height - 1)]
        values = []
        for x0, coef in zip(column_int, column_coef):
            total = 0
            for t in range(taps):
                x = min(max(x0 + first + t, 0), width - 1)
                total += coef[t] * int(line[x])
            values.append(total >> SHIFT1)
        horizontal[y] = values

    # vertical pass
    out = np.zeros((cmd.height, cmd.width), dtype=np.int64)
    for j, (y0, coef) in enumerate(zip(row_int, row_coef)):
        for i in range(cmd.width):
            total = 0
            for t in range(taps):
                total += coef[t] * horizontal[y0 + first + t][i]
            out[j, i] = total >> SHIFT2
    return out


def port_samples(intermediate):
    """Samples as pred_data carries them: minus 8192, 16-bit two's complement."""
    return (np.asarray(intermediate) - OUTPUT_OFFSET) & 0xFFFF


def subblocks(width, height):
    """Sub-blocks (column, row, width, height) in raster order."""
    result = []
    for row in range(0, height, SUBBLOCK):
        for column in range(0, width, SUBBLOCK):
            result.append((column, row, min(SUBBLOCK, width - column),
                           min(SUBBLOCK, height - row)))
    return result


def sample_order(width, height):
    """(row, column) of every output sample in port order."""
    order = []
    for column0, row0, sub_width, sub_height in subblocks(width, height):
        for strip in range(column0, column0 + sub_width, LANES):
            for row in range(row0, row0 + sub_height):
                for column in range(strip, min(strip + LANES, column0 + sub_width)):
                    order.append((row, column))
    return order


def pack_beats(samples, width, height):
    """64-bit prediction beats, sample k of a beat in bits 16k+15:16k."""
    order = sample_order(width, height)
    assert len(order) % BEAT_SAMPLES == 0
    beats = []
    for start in range(0, len(order), BEAT_SAMPLES):
        beat = 0
        for k, (row, column) in enumerate(order[start:start + BEAT_SAMPLES]):
            beat |= int(samples[row, column]) << (16 * k)
        beats.append(beat)
    return beats


def run_command(cmd, cfg, picture):
    """Prediction beats of one command."""
    samples = port_samples(predict(cmd, cfg, picture))
    return pack_beats(samples, cmd.width, cmd.height)


@dataclass
class Footprint:
    comp: int
    ref_id: int
    flush: int
    row0: int
    nrows: int
    beat0: int
    nbeats: int


def footprints(cmd, cfg):
    """Reference rows and fill beats that each sub-block reads, in sub-block order."""
    taps, first = filter_taps(cmd.chroma)
    columns, rows = block_positions(cmd, cfg)
    result = []
    for index, (column0, row0, sub_width, sub_height) in enumerate(subblocks(cmd.width, cmd.height)):
        x_first = split_position(columns[column0], cmd.chroma)[0] + first
        x_last = split_position(columns[column0 + sub_width - 1], cmd.chroma)[0] + first + taps - 1
        y_first = split_position(rows[row0], cmd.chroma)[0] + first
        y_last = split_position(rows[row0 + sub_height - 1], cmd.chroma)[0] + first + taps - 1
        beat0 = x_first // FILL_BEAT_SAMPLES
        beat_last = x_last // FILL_BEAT_SAMPLES
        result.append(Footprint(cmd.comp, cmd.ref_id, cmd.flush if index == 0 else 0,
                                y_first, y_last - y_first + 1, beat0, beat_last - beat0 + 1))
    return result


def read_case(path, pictures_folder):
    """Replay a case file through the model.

    Returns a list of (tag, command, configuration, expected beats from the file,
    model beats).
    """
    cfg = Config()
    references = {}
    loaded = {}
    tag = ""
    result = []
    current = None
    with open(path) as case:
        for line in case:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "reg":
                cfg.write(int(fields[1], 16), int(fields[2], 16))
            elif kind == "pic":
                number = int(fields[2])
                if number not in loaded:
                    with open(f"{pictures_folder}/pic{number}.hex") as hex_file:
                        loaded[number] = Picture.from_hex(hex_file)
                references[int(fields[1])] = loaded[number]
            elif kind == "tag":
                tag = fields[1]
            elif kind == "cmd":
                cmd = Command.unpack(int(fields[1], 16))
                current = (tag, cmd, cfg.copy(), [], run_command(cmd, cfg, references[cmd.ref_id]))
                result.append(current)
            elif kind == "exp":
                current[3].append(int(fields[1], 16))
            else:
                raise ValueError(f"{path}: unknown record {kind}")
    return result
