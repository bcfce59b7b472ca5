#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def colour(capacity, usage, blocked):
    # The router counts obstructed tracks as used, so a gcell that is exactly
    # full in both directions lies under a partition: grey. Others run from
    # dark blue (empty) through green and yellow to red (full), and
    # overflowing gcells are white.
    if blocked:
        return (96, 96, 96)
    if capacity <= 0:
        return (255, 255, 255) if usage > 0 else (96, 96, 96)
    share = usage / capacity
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 20, 80)), (0.5, (20, 160, 60)), (0.8, (230, 210, 30)), (1.0, (220, 30, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Congestion picture from a global route's gcell map")
    parser.add_argument("gcells", help="5_1_gcells.csv written after global route")
    parser.add_argument("png", help="picture to write: horizontal layers left, vertical right")
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    args = parser.parse_args()

    with open(args.gcells, newline="") as source:
        cells = [{key: float(value) for key, value in row.items()} for row in csv.DictReader(source)]
    if not cells:
        sys.exit(f"{args.gcells}: no gcells")

    die_x = max(cell["x1_um"] for cell in cells)
    die_y = max(cell["y1_um"] for cell in cells)
    panel = int(die_x * args.scale) + 1
    gap = 8
    width = 2 * panel + gap
    height = int(die_y * args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))
    overflow = {"horizontal": 0.0, "vertical": 0.0}
    for cell in cells:
        for offset, direction in ((0, "horizontal"), (panel + gap, "vertical")):
            capacity = cell[f"{direction}_capacity"]
            usage = cell[f"{direction}_usage"]
            overflow[direction] += max(0.0, usage - capacity)
            blocked = all(cell[f"{side}_usage"] == cell[f"{side}_capacity"] > 0
                          for side in ("horizontal", "vertical"))
            rgb = colour(capacity, usage, blocked)
            x0 = offset + int(cell["x0_um"] * args.scale)
            x1 = offset + max(int(cell["x1_um"] * args.scale), int(cell["x0_um"] * args.scale) + 1)
            y0 = height - max(int(cell["y1_um"] * args.scale), int(cell["y0_um"] * args.scale) + 1)
            y1 = height - int(cell["y0_um"] * args.scale)
            for y in range(max(0, y0), min(height, y1)):
                for x in range(x0, min(x1, width)):
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {len(cells)} gcells, overflow horizontal {overflow['horizontal']:.0f}, "
          f"vertical {overflow['vertical']:.0f} tracks")


if __name__ == "__main__":
    main()
