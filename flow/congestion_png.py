#!/usr/bin/env python3
"""Draw router2's congestion map of one iteration as a grey PNG.

usage: congestion_png.py HEAT_BY_COORDINATE_CSV OUT_PNG [NET_CSV]

The CSV comes from nextpnr's --router2-heatmap (one row per tile column, one
value per tile row). Darker tiles had more overused wires. With the per-net
CSV, the nets are summed by their first two hierarchy levels and the largest
sums are printed.
"""
import collections
import csv
import re
import struct
import sys
import zlib


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    columns = []
    for row in csv.reader(open(sys.argv[1])):
        values = [int(v) for v in row if v != ""]
        if values:
            columns.append(values)
    if not columns:
        sys.exit("congestion_png: no data in %s" % sys.argv[1])
    width, height = len(columns), max(len(c) for c in columns)
    peak = max(max(c) for c in columns) or 1
    scale = 6
    lines = []
    for y in range(height * scale):
        line = bytearray([0])
        for x in range(width * scale):
            column = columns[x // scale]
            value = column[y // scale] if y // scale < len(column) else 0
            line.append(int(250 - 230 * min(1.0, (value / peak) ** 0.5)))
        lines.append(bytes(line))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 0, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(b"".join(lines), 9)) + chunk(b"IEND", b"")
    with open(sys.argv[2], "wb") as out:
        out.write(png)
    total = sum(sum(c) for c in columns)
    print("congestion_png: %d overused wire-tiles in all, peak %d, %dx%d tiles" % (total, peak, width, height))

    if len(sys.argv) == 4:
        groups = collections.Counter()
        for row in csv.reader(open(sys.argv[3])):
            if len(row) < 2:
                continue
            match = re.match(r"([^.]+\.[a-z_]+(?:\[\d+\])?(?:\.[a-z_]+)?)", row[0])
            groups[match.group(1) if match else row[0]] += int(row[1])
        for name, value in groups.most_common(12):
            print("%6d %s" % (value, name))


if __name__ == "__main__":
    main()
