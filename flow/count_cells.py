#!/usr/bin/env python3
"""Cell counts of a gate netlist: all cells, logic cells without buffers and ties, flops and macros."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)


def main(path):
    text = open(path).read()
    masters = collections.Counter(master for master, _ in INSTANCE.findall(text) if master != "module")
    cells = {name: count for name, count in masters.items() if name.startswith("sg13g2_")}
    macros = {name: count for name, count in masters.items() if not name.startswith("sg13g2_")}
    buffers = sum(count for name, count in cells.items() if re.match(r"sg13g2_(buf|tie)", name))
    flops = sum(count for name, count in cells.items() if re.match(r"sg13g2_s?df", name))
    gates = sum(count for name, count in cells.items() if re.match(r"sg13g2_s?lgcp", name))
    total = sum(cells.values())
    print(f"cells {total}")
    print(f"logic_cells {total - buffers}")
    print(f"buffers_and_ties {buffers}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    for name, count in sorted(macros.items()):
        print(f"macro {name} {count}")


if __name__ == "__main__":
    main(sys.argv[1])
