#!/usr/bin/env python3
"""Copy of the kit's extraction rules with every capacitance scaled, for the slow and fast corners.

    scale_rules.py RULES FACTOR OUT

The kit's rules are nominal only, and sign-off takes the slow corner's capacitance as 1.12 times
theirs and the fast corner's as 0.88 times. Resistance stays as it is.
"""

import re
import sys

HEADER = re.compile(r"^Metal \d+ (\w+)")
ROW = re.compile(r"^([-+.\deE]+) ([-+.\deE]+) ([-+.\deE]+) ([-+.\deE]+)\s*$")


def main(source, factor, target):
    factor = float(factor)
    table = ""
    lines = []
    for line in open(source):
        header = HEADER.match(line)
        if header:
            table = header.group(1)
        row = ROW.match(line)
        if row and table != "RESOVER":
            distance, coupling, fringe, resistance = row.groups()
            line = f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}\n"
        lines.append(line)
    open(target, "w").writelines(lines)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
