#!/usr/bin/env python3
"""Block abstract for the chip, from the router's abstract: obstructions on the given layers go.

    handoff_lef.py IN.lef OUT.lef LAYER..

The router's abstract blocks every layer that the block uses over the whole outline. On a layer that
carries nothing but the block's supply straps, which the abstract gives as the supply pins, that
obstruction would cover the pins themselves, so it is left out. Every other line is kept as written.
"""

import re
import sys
from pathlib import Path


def main(source, target, layers):
    lines = Path(source).read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        sys.exit(f"handoff_lef: {source} has {len(starts)} OBS sections, expected one")
    start = starts[0]
    end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        sys.exit(f"handoff_lef: the OBS section of {source} has no END")

    # Each layer statement owns the shapes that follow it.
    kept, dropped, current = [], set(), None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            current = match.group(1)
        if current in layers:
            dropped.add(current)
        else:
            kept.append(line)
    missing = set(layers) - dropped
    if missing:
        sys.exit(f"handoff_lef: {source} has no obstruction on {' '.join(sorted(missing))}")

    pin_layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(lines[:start]), re.M))
    for layer in layers:
        if layer not in pin_layers:
            sys.exit(f"handoff_lef: no pin of {source} lies on {layer}")

    Path(target).write_text("".join(lines[:start + 1] + kept + lines[end:]))
    print(f"handoff_lef: {target}: obstructions on {' '.join(sorted(dropped))} left out")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
