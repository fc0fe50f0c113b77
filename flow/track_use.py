#!/usr/bin/env python3
"""Share of each layer's tracks that detailed routing filled, gcell by gcell, in a routed DEF.

    track_use.py ROUTED.def [--window X0 Y0 X1 Y1] [--gcell UM]

Prints, for each routing layer, the mean, 90th and 99th percentile and largest use over the gcells
of the window. The global router's layer adjustments are set from these figures.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy

PITCHES = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42, "TopMetal1": 2.28}
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+) (?:\S+ )?\( (-?\d+) (-?\d+)(?: \S+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: \S+)? \)")


def add_run(use, start, end, fixed, gcell, horizontal):
    low, high = sorted((start, end))
    for index in range(int(low / gcell), int(high / gcell) + 1):
        share = (min(high, (index + 1) * gcell) - max(low, index * gcell)) / gcell
        if share <= 0:
            continue
        row, column = (int(fixed / gcell), index) if horizontal else (index, int(fixed / gcell))
        if row < use.shape[0] and column < use.shape[1]:
            use[row, column] += share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--window", type=float, nargs=4)
    parser.add_argument("--gcell", type=float, default=7.2)
    args = parser.parse_args()

    text = args.def_file.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and nets):
        sys.exit(f"track_use: {args.def_file} has no units, die area or nets")
    scale = float(units.group(1))
    width, height = float(die.group(3)) / scale, float(die.group(4)) / scale
    shape = (int(height / args.gcell) + 1, int(width / args.gcell) + 1)
    use = {layer: numpy.zeros(shape) for layer in PITCHES}

    for layer, x0, y0, x1, y1 in SEGMENT.findall(nets.group(1)):
        if layer not in use:
            continue
        x0, y0 = float(x0) / scale, float(y0) / scale
        x1 = x0 if x1 == "*" else float(x1) / scale
        y1 = y0 if y1 == "*" else float(y1) / scale
        if y0 == y1 and x0 != x1:
            add_run(use[layer], x0, x1, y0, args.gcell, True)
        elif x0 == x1 and y0 != y1:
            add_run(use[layer], y0, y1, x0, args.gcell, False)

    x0, y0, x1, y1 = args.window or (0.0, 0.0, width, height)
    rows = slice(int(y0 / args.gcell), int(y1 / args.gcell))
    columns = slice(int(x0 / args.gcell), int(x1 / args.gcell))
    print(f"{args.def_file}: window {x0:.0f} {y0:.0f} {x1:.0f} {y1:.0f} um, gcell {args.gcell} um")
    print(f"{'layer':10s} {'tracks':>7s} {'mean':>6s} {'p90':>6s} {'p99':>6s} {'max':>6s}")
    for layer, pitch in PITCHES.items():
        tracks = args.gcell / pitch
        window = use[layer][rows, columns] / tracks * 100
        if not window.size or not window.any():
            print(f"{layer:10s} {tracks:7.1f}   no wires")
            continue
        print(f"{layer:10s} {tracks:7.1f} {window.mean():5.1f}% {numpy.percentile(window, 90):5.1f}% "
              f"{numpy.percentile(window, 99):5.1f}% {window.max():5.1f}%")


if __name__ == "__main__":
    main()
