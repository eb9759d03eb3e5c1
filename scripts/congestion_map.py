"""Summarises a global-route congestion report: overflowing gcells by layer and
by 20 um tile, and an optional PNG heat map (pure Python, no imaging package).

  python3 scripts/congestion_map.py REPORT [--die W H] [--png OUT.png]

The report is the one that OpenROAD's global_route -congestion_report_file
writes. A line it cannot read stops the script with an error.
"""
import argparse
import collections
import re
import struct
import sys
import zlib

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read(path):
    boxes = []
    with open(path) as report:
        for line in report:
            if "bbox" not in line:
                continue
            match = BOX.search(line)
            if not match:
                sys.exit(f"unread line in {path}: {line.strip()}")
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            boxes.append((x0, y0, x1, y1, match.group(5)))
    return boxes


def png(path, grid, width, height):
    peak = max(max(row) for row in grid) or 1
    raw = b""
    for row in reversed(grid):
        raw += b"\x00"
        for count in row:
            level = int(255 * count / peak)
            raw += bytes((level, 0, 255 - level) if count else (255, 255, 255))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--die", nargs=2, type=float)
    parser.add_argument("--png")
    parser.add_argument("--tile", type=float, default=20.0)
    args = parser.parse_args()
    boxes = read(args.report)
    print(f"{len(boxes)} congested gcells")
    by_layer = collections.Counter(box[4] for box in boxes)
    for layer, count in sorted(by_layer.items()):
        print(f"  {layer}: {count}")
    tiles = collections.Counter()
    for x0, y0, x1, y1, _ in boxes:
        tiles[(int((x0 + x1) / 2 // args.tile), int((y0 + y1) / 2 // args.tile))] += 1
    print(f"busiest {args.tile:g} um tiles (x, y of the lower left corner, um):")
    for (tx, ty), count in tiles.most_common(15):
        print(f"  ({tx * args.tile:6.0f}, {ty * args.tile:6.0f}): {count}")
    if args.png:
        if not args.die:
            sys.exit("--png needs --die")
        scale = 2.0
        width, height = int(args.die[0] * scale) + 1, int(args.die[1] * scale) + 1
        grid = [[0] * width for _ in range(height)]
        for x0, y0, x1, y1, _ in boxes:
            for gy in range(int(y0 * scale), min(height, int(y1 * scale) + 1)):
                for gx in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
                    grid[gy][gx] += 1
        png(args.png, grid, width, height)


if __name__ == "__main__":
    main()
