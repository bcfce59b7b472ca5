import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import swb_model as model  # noqa: E402


def pack(row, height, xlb, xrb, xlt, xrt, pol=0, clamp=0):
    word = row | height << 7
    for lsb, x in ((14, xlb), (26, xrb), (38, xlt), (50, xrt)):
        word |= (x & 0xFFF) << lsb
    return word | pol << 62 | clamp << 63


def figure(y0, y1, xl, xr, sl=0, sr=0, pol=0, ident=0):
    return model.encode_figure(model.Figure(y0, y1, xl, xr, sl, sr, pol, ident))


def run(width, halo, beats, rebalance=0):
    config = {"width": width, "halo": halo, "rebalance": rebalance}
    return model.bin_swaths(config, beats)


def nonempty(swath):
    return {tile: records for tile, records in swath.tiles.items() if records}


def check_formats():
    word = figure(-16, 528, -131072, 131071, -2048, 2047, 1, 0xDEADBEEF)
    assert word == (0x7F0 | 0x210 << 11 | 0x20000 << 22 | 0x1FFFF << 40
                    | 0x800 << 58 | 0x7FF << 70 | 1 << 82 | 0xDEADBEEF << 96)
    assert model.decode_figure(word) == model.Figure(-16, 528, -131072, 131071,
                                                     -2048, 2047, 1, 0xDEADBEEF)
    record = model.Record(22, 30, 48, 288, 48, 288, 1, 0)
    assert model.encode_record(record) == 0x44800C04800C0F16
    assert model.decode_record(0x9FFDF417C15400A6) == model.Record(
        38, 1, 1360, 1520, 2000, 2047, 0, 1)


def check_rectangle():
    # 70 to 100 px in x and y, tile (1, 1)
    fig = figure(70, 100, 560, 800, pol=1)
    assert model.tile_range(model.decode_figure(fig), 16, 0) == (1, 1, 1, 1)
    swath, = run(16, 0, [(1, fig)])
    assert nonempty(swath) == {(1, 1): [0x44800C04800C0F16]}
    assert len(swath.tiles) == 128
    assert swath.rejected == 0 and swath.row_splits == 0

    # right edge and top exactly on the tile edges
    swath, = run(16, 0, [(1, figure(70, 128, 560, 1024))])
    assert nonempty(swath) == {(1, 1): [pack(22, 58, 48, 512, 48, 512)]}


def check_tile_edges():
    # crosses x = 128 px and y = 448, top at the y limit, H = 15
    fig = figure(440, 528, 960, 1120, sl=0, sr=2)
    assert model.tile_range(model.decode_figure(fig), 16, 15) == (6, 7, 1, 2)
    swath, = run(16, 15, [(1, fig)])
    assert nonempty(swath) == {
        (6, 1): [pack(72, 23, 448, 608, 448, 654)],
        (6, 2): [pack(72, 23, -64, 96, -64, 142)],
        (7, 1): [pack(8, 87, 448, 608, 448, 782)],
        (7, 2): [pack(8, 87, -64, 96, -64, 270)],
    }


def check_long_diagonal():
    # 45 degrees, 212 rows (300 px along the edge), 20 px wide
    fig = figure(100, 312, 512, 672, sl=8, sr=8)
    swath, = run(16, 0, [(1, fig)])
    tiles = nonempty(swath)
    assert sorted(tiles) == [(r, c) for r in range(1, 5) for c in range(1, 5)]
    assert all(len(records) == 1 for records in tiles.values())
    assert all(records[0] >> 63 == 0 for records in tiles.values())
    assert tiles[(1, 1)] == [pack(52, 28, 0, 160, 224, 384)]
    assert tiles[(1, 4)] == [pack(52, 28, -1536, -1376, -1312, -1152)]
    assert tiles[(2, 3)] == [pack(16, 64, -800, -640, -288, -128)]
    assert tiles[(4, 1)] == [pack(16, 56, 1248, 1408, 1696, 1856)]
    assert tiles[(4, 4)] == [pack(16, 56, -288, -128, 160, 320)]
    assert swath.row_splits == 0


def check_row_by_row():
    # 80 px per row over rows 20 to 24; top of the edges clamps in columns 0
    # and 1, bottom of the left edge in column 5
    fig = figure(20, 24, 80, 240, sl=640, sr=640)
    swath, = run(8, 0, [(1, fig)])
    tiles = nonempty(swath)
    assert sorted(tiles) == [(0, c) for c in range(6)]
    assert tiles[(0, 0)] == [
        pack(36, 1, 80, 240, 720, 880),
        pack(37, 1, 720, 880, 1360, 1520),
        pack(38, 1, 1360, 1520, 2000, 2047, clamp=1),
        pack(39, 1, 2000, 2047, 2047, 2047, clamp=1),
    ]
    assert tiles[(0, 1)] == [
        pack(36, 1, -432, -272, 208, 368),
        pack(37, 1, 208, 368, 848, 1008),
        pack(38, 1, 848, 1008, 1488, 1648),
        pack(39, 1, 1488, 1648, 2047, 2047, clamp=1),
    ]
    assert tiles[(0, 2)] == [pack(36, 4, -944, -784, 1616, 1776)]
    assert tiles[(0, 4)] == [pack(36, 4, -1968, -1808, 592, 752)]
    assert tiles[(0, 5)] == [
        pack(36, 1, -2048, -2048, -1840, -1680, clamp=1),
        pack(37, 1, -1840, -1680, -1200, -1040),
        pack(38, 1, -1200, -1040, -560, -400),
        pack(39, 1, -560, -400, 80, 240),
    ]
    assert swath.row_splits == 3


def check_rejected_last():
    good = figure(10, 20, 80, 160)
    rejects = [
        figure(20, 10, 80, 160),            # y1 < y0
        figure(10, 20, 160, 80),            # xl > xr
        figure(10, 20, 80, 160, 16, -16),   # xl1 > xr1
        figure(-17, 20, 80, 160),           # y0 below the range
        figure(10, 529, 80, 160),           # y1 above the range
    ]
    beats = [(0, good)] + [(0, word) for word in rejects[:-1]] + [(1, rejects[-1])]
    beats += [(1, good)]
    first, second = run(8, 0, beats)
    assert first.rejected == 5 and second.rejected == 0
    assert nonempty(first) == {(0, 0): [pack(26, 10, 80, 160, 80, 160)]}
    assert nonempty(second) == nonempty(first)
    assert model.tile_range(model.decode_figure(figure(-16, 528, 80, 160)), 8, 0) \
        == (0, 7, 0, 0)


def check_null():
    null = figure(100, 100, 80, 160)
    assert model.tile_range(model.decode_figure(null), 8, 15) is None
    swaths = run(8, 15, [(0, figure(10, 20, 80, 160)), (1, null), (1, null)])
    assert len(swaths) == 2
    assert swaths[0].rejected == 0 and len(nonempty(swaths[0])) == 1
    assert nonempty(swaths[1]) == {} and len(swaths[1].tiles) == 64


def check_drops():
    # one column per partition; 89 strips of 8 records fill 88 pages in
    # partition 0, so the last strip is dropped in every row
    strip = figure(0, 512, 8, 16)
    swath, = run(8, 0, [(0, strip)] * 88 + [(1, strip)])
    assert swath.dropped == [8, 0, 0, 0, 0, 0, 0, 0]
    assert all(len(swath.tiles[(r, 0)]) == 88 for r in range(8))
    assert swath.stored[0] == 704


def check_rebalance():
    assert model.even_widths(13) == [2, 2, 2, 2, 2, 1, 1, 1]
    assert model.next_widths([3] * 8, [10, 5, 5, 5, 5, 5, 5, 5]) == [3] * 8
    assert model.next_widths([3] * 8, [11, 5, 5, 5, 5, 5, 5, 5]) == \
        [2, 4, 3, 3, 3, 3, 3, 3]
    assert model.next_widths([3] * 8, [6, 9, 4, 20, 4, 20, 7, 7]) == \
        [3, 3, 4, 2, 3, 3, 3, 3]
    assert model.next_widths([1] * 8, [50, 0, 0, 0, 0, 0, 0, 0]) == [1] * 8


CHECKS = [
    check_formats,
    check_rectangle,
    check_tile_edges,
    check_long_diagonal,
    check_row_by_row,
    check_rejected_last,
    check_null,
    check_drops,
    check_rebalance,
]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__} {error}")
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
