#!/usr/bin/env python3
"""Picture of a level's global-route overflow over its macros and cell density.

    congestion_map.py LEVEL.def CONGESTION.rpt OUT.png --lef LEF... [--scale UM_PER_PIXEL] [--window X0 Y0 X1 Y1]
                      [--log GRT.log --route first|final]

The router writes a congestion report only for a route with overflow, and a later route without
any writes the earlier route's markers into its own report. With --log, the route's congestion
table in that log (the first or the last) decides: at a total of zero the map has no marks,
whatever the report holds; otherwise the report must exist and give the marks.
"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import read_sizes  # noqa: E402
from check_route import route_totals  # noqa: E402


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))
    return die, components


def read_overflow(path):
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = "
                         r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    return [(kind, int(amount), *map(float, box)) for kind, amount, *box in pattern.findall(Path(path).read_text())]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\0" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=2.0)
    parser.add_argument("--window", type=float, nargs=4)
    parser.add_argument("--log", type=Path)
    parser.add_argument("--route", choices=["first", "final"], default="final")
    args = parser.parse_args()

    sizes, _ = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    total = None
    if args.log:
        totals = route_totals(args.log)
        if not totals:
            sys.exit(f"{args.log}: no congestion table")
        total = totals[0 if args.route == "first" else -1]
    if total == 0:
        overflow = []
    elif Path(args.report).is_file():
        overflow = read_overflow(args.report)
    else:
        sys.exit(f"{args.report}: no such report")
    scale = args.scale
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1

    def box(x0, y0, x1, y1):
        return (slice(max(0, int((die[3] - y1) / scale)), int((die[3] - y0) / scale) + 1),
                slice(max(0, int((x0 - die[0]) / scale)), int((x1 - die[0]) / scale) + 1))

    # cell area per pixel
    density = numpy.zeros((height, width))
    macros = []
    for name, master, x, y, orient in components:
        size = sizes.get(master)
        if size is None:
            continue
        w, h = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        if w * h > 400.0:
            macros.append((x, y, x + w, y + h))
        elif not master.startswith("sg13g2_fill"):
            rows, cols = box(x, y, x + w, y + h)
            density[rows, cols] += 1.0
    density = numpy.clip(density / max(density.max(), 1.0), 0.0, 1.0)

    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    shade = (255 - 90 * density).astype(numpy.uint8)
    for channel in range(3):
        image[:, :, channel] = shade
    for x0, y0, x1, y1 in macros:
        rows, cols = box(x0, y0, x1, y1)
        image[rows, cols] = (150, 170, 200)

    # overflow: orange for one or two tracks, red above
    for kind, amount, x0, y0, x1, y1 in overflow:
        rows, cols = box(x0, y0, x1, y1)
        image[rows, cols] = (255, 150, 0) if amount <= 2 else (210, 0, 0)

    if args.window:
        rows, cols = box(*args.window)
        image = numpy.ascontiguousarray(image[rows, cols])
    write_png(args.png, image)
    total = sum(item[1] for item in overflow)
    print(f"{args.png}: {len(overflow)} gcells over capacity, {total} tracks")


if __name__ == "__main__":
    main()
