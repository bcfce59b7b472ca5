from dataclasses import dataclass, field
from typing import NamedTuple

# FORMATS
Y_MIN = -16
Y_MAX = 528
ROWS = 8
PARTS = 8
TILE_UNITS = 512                 # 64 pixels in 1/8 pixel
REC_X_MIN = -2048
REC_X_MAX = 2047
ROW_OFFSET = 16
XP_BITS = 23

# STORAGE
PAGE_RECORDS = 8
BANK_PAGES = 24
POOL_PAGES = 64
MAX_BAND = 8


class Figure(NamedTuple):
    y0: int
    y1: int
    xl: int
    xr: int
    sl: int
    sr: int
    pol: int = 0
    id: int = 0


class Record(NamedTuple):
    row: int
    height: int
    xlb: int
    xrb: int
    xlt: int
    xrt: int
    pol: int = 0
    clamp: int = 0


@dataclass
class Swath:
    tiles: dict                  # (row, column) -> [record ints] in append order
    rejected: int = 0
    row_splits: int = 0
    dropped: list = field(default_factory=lambda: [0] * PARTS)
    stored: list = field(default_factory=lambda: [0] * PARTS)
    starts: list = field(default_factory=list)


# BIT FIELDS
def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _field(value, bits, signed):
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


FIGURE_FIELDS = (
    ("y0", 0, 11, True),
    ("y1", 11, 11, True),
    ("xl", 22, 18, True),
    ("xr", 40, 18, True),
    ("sl", 58, 12, True),
    ("sr", 70, 12, True),
    ("pol", 82, 1, False),
    ("id", 96, 32, False),
)

RECORD_FIELDS = (
    ("row", 0, 7, False),
    ("height", 7, 7, False),
    ("xlb", 14, 12, True),
    ("xrb", 26, 12, True),
    ("xlt", 38, 12, True),
    ("xrt", 50, 12, True),
    ("pol", 62, 1, False),
    ("clamp", 63, 1, False),
)


def _pack(values, fields):
    word = 0
    for name, lsb, bits, signed in fields:
        word |= _field(getattr(values, name), bits, signed) << lsb
    return word


def _unpack(word, fields):
    values = {}
    for name, lsb, bits, signed in fields:
        raw = (word >> lsb) & ((1 << bits) - 1)
        values[name] = _signed(raw, bits) if signed else raw
    return values


def encode_figure(figure):
    return _pack(figure, FIGURE_FIELDS)


def decode_figure(word):
    return Figure(**_unpack(word, FIGURE_FIELDS))


def encode_record(record):
    return _pack(record, RECORD_FIELDS)


def decode_record(word):
    return Record(**_unpack(word, RECORD_FIELDS))


# FIGURE ARITHMETIC
def x_at(x0, slope, y0, y):
    value = x0 + slope * (y - y0)
    assert -(1 << (XP_BITS - 1)) <= value < (1 << (XP_BITS - 1))
    return value


def top_x(figure):
    height = figure.y1 - figure.y0
    return figure.xl + figure.sl * height, figure.xr + figure.sr * height


def is_rejected(figure):
    if not (Y_MIN <= figure.y0 <= Y_MAX and Y_MIN <= figure.y1 <= Y_MAX):
        return True
    if figure.y1 < figure.y0:
        return True
    xl1, xr1 = top_x(figure)
    return figure.xl > figure.xr or xl1 > xr1


def tile_range(figure, width, halo):
    """Clipped (r0, r1, c0, c1), or None when the figure has no tiles."""
    if is_rejected(figure) or figure.y1 == figure.y0:
        return None
    xl1, xr1 = top_x(figure)
    xmin = min(figure.xl, xl1)
    xmax = max(figure.xr, xr1)
    c0 = max((xmin - 8 * halo) >> 9, 0)
    c1 = min((xmax + 8 * halo - 1) >> 9, width - 1)
    r0 = max((figure.y0 - halo) >> 6, 0)
    r1 = min((figure.y1 + halo - 1) >> 6, ROWS - 1)
    if c0 > c1 or r0 > r1:
        return None
    return r0, r1, c0, c1


def piece(figure, row, halo):
    yb = max(figure.y0, 64 * row - halo)
    yt = min(figure.y1, 64 * row + 64 + halo)
    assert yb < yt
    return yb, yt


def _bound(value):
    if value < REC_X_MIN:
        return -1
    if value > REC_X_MAX:
        return 1
    return 0


def _clamp(value):
    return min(max(value, REC_X_MIN), REC_X_MAX)


def _record(figure, row, column, bottom, top):
    offset = TILE_UNITS * column
    corners = (
        x_at(figure.xl, figure.sl, figure.y0, bottom) - offset,
        x_at(figure.xr, figure.sr, figure.y0, bottom) - offset,
        x_at(figure.xl, figure.sl, figure.y0, top) - offset,
        x_at(figure.xr, figure.sr, figure.y0, top) - offset,
    )
    clamped = any(_bound(x) for x in corners)
    return Record(bottom - 64 * row + ROW_OFFSET, top - bottom,
                  *(_clamp(x) for x in corners),
                  pol=figure.pol, clamp=int(clamped))


def needs_row_split(figure, column, yb, yt):
    # An edge whose two ends clamp differently would change shape inside the
    # window. Ends clamped to opposite bounds are treated the same way.
    offset = TILE_UNITS * column
    for x0, slope in ((figure.xl, figure.sl), (figure.xr, figure.sr)):
        bottom = _bound(x_at(x0, slope, figure.y0, yb) - offset)
        top = _bound(x_at(x0, slope, figure.y0, yt) - offset)
        if bottom != top:
            return True
    return False


def column_records(figure, row, column, halo):
    """Records of one piece in one tile, and whether it went row by row."""
    yb, yt = piece(figure, row, halo)
    if not needs_row_split(figure, column, yb, yt):
        return [encode_record(_record(figure, row, column, yb, yt))], False
    records = [encode_record(_record(figure, row, column, k, k + 1))
               for k in range(yb, yt)]
    return records, True


def figure_records(figure, width, halo):
    """(row, column, records, row_split) per piece, in lane order."""
    tiles = tile_range(figure, width, halo)
    if tiles is None:
        return []
    r0, r1, c0, c1 = tiles
    result = []
    for row in range(r0, r1 + 1):
        for column in range(c0, c1 + 1):
            records, split = column_records(figure, row, column, halo)
            result.append((row, column, records, split))
    return result


# BAND MAP
def even_widths(width):
    return [width // PARTS + (1 if p < width % PARTS else 0) for p in range(PARTS)]


def band_starts(widths):
    starts = [0]
    for band in widths:
        starts.append(starts[-1] + band)
    return starts


def next_widths(widths, occupancy):
    most = occupancy.index(max(occupancy))
    least = occupancy.index(min(occupancy))
    if occupancy[most] <= 2 * occupancy[least]:
        return list(widths)
    if widths[most] <= 1 or widths[least] >= MAX_BAND:
        return list(widths)
    moved = list(widths)
    moved[most] -= 1
    moved[least] += 1
    return moved


def owner(starts, column):
    for p in range(PARTS):
        if starts[p] <= column < starts[p + 1]:
            return p
    raise ValueError(f"column {column} outside the map")


# BINNING
class _Partition:
    def __init__(self):
        self.bank_pages = 0
        self.pool_pages = 0
        self.counts = {}

    def append(self, tile):
        count = self.counts.get(tile, 0)
        if count % PAGE_RECORDS == 0:
            if self.bank_pages < BANK_PAGES:
                self.bank_pages += 1
            elif self.pool_pages < POOL_PAGES:
                self.pool_pages += 1
            else:
                return False
        self.counts[tile] = count + 1
        return True


def bin_swaths(config, beats, occupancy_lag=1):
    """Bin (tlast, fig_tdata) beats of one segment.

    config holds width, halo and rebalance. With rebalance set, the map of
    swath s is taken from the occupancy of swath s - occupancy_lag. The
    hardware takes the last swath that all partitions have loaded, which
    depends on timing, so drops are exact only with rebalance off.
    """
    width = config["width"]
    halo = config["halo"]
    if not 8 <= width <= 64 or not 0 <= halo <= 15:
        raise ValueError("configuration out of range")
    if beats and not beats[-1][0]:
        raise ValueError("last beat has no tlast")

    swaths = []
    widths = even_widths(width)
    current = None
    for tlast, word in beats:
        if current is None:
            if config["rebalance"] and len(swaths) >= occupancy_lag:
                widths = next_widths(widths, swaths[-occupancy_lag].stored)
            tiles = {(r, c): [] for r in range(ROWS) for c in range(width)}
            current = Swath(tiles=tiles, starts=band_starts(widths))
            partitions = [_Partition() for _ in range(PARTS)]

        figure = decode_figure(word)
        if is_rejected(figure):
            current.rejected += 1
        for row, column, records, split in figure_records(figure, width, halo):
            part = owner(current.starts, column)
            current.row_splits += int(split)
            for record in records:
                if partitions[part].append((row, column)):
                    current.tiles[(row, column)].append(record)
                    current.stored[part] += 1
                else:
                    current.dropped[part] += 1

        if tlast:
            swaths.append(current)
            current = None
    return swaths
