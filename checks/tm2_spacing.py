#!/usr/bin/env python3
"""Spacing of wide TopMetal2 lines on the top's GDS or DEF, straps and rings included.

Where a TopMetal2 line is wider than 5 um and runs beside another TopMetal2 shape for over 50 um,
the two must be at least 5 um apart (the kit's rule TM2.bR).
"""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import CannotRun, level_lefs, main_guard, need, table, verdict

WIDE = 5.0
SPACE = 5.0
RUN = 50.0
NEAR = 30.0
GDS_LAYER = (134, 0)


def topmetal2(path, lefs, cell):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    if path.suffix == ".def":
        options.lefdef_config.lef_files = [str(lef.resolve()) for lef in lefs]
        options.lefdef_config.read_lef_with_def = False
    try:
        layout.read(str(path), options)
    except RuntimeError as problem:
        raise CannotRun(f"cannot read {path}: {problem}")
    if len(layout.top_cells()) != 1:
        raise CannotRun(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    if top.name != cell:
        raise CannotRun(f"the top cell of {path} is {top.name}, not {cell}")
    metal = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if path.suffix == ".def":
            # Routing, special routing and pins are drawn metal, labels and blockages are not.
            take = info.name in ("TopMetal2", "TopMetal2.PIN")
        else:
            take = (info.layer, info.datatype) == GDS_LAYER
        if take:
            metal.insert(kdb.Region(top.begin_shapes_rec(index)))
    return metal.merged(), layout.dbu


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path)
    parser.add_argument("--partition-lef", type=Path)
    parser.add_argument("--top", default="mwanza_iqc", help="top cell")
    args = parser.parse_args()

    path = need(args.layout, "top layout")
    if path.suffix not in (".gds", ".def"):
        raise CannotRun(f"{path} is neither GDS nor DEF")
    metal, dbu = topmetal2(path, level_lefs(args.partition_lef, args.top), args.top)
    if metal.is_empty():
        raise CannotRun(f"no TopMetal2 in {path}, so the grid is missing or the layers did not map")

    # An opening by half the width keeps exactly the parts of lines wider than 5 um.
    half = round(WIDE / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    projection = kdb.Region.Projection
    longer = round(RUN / dbu) + 1
    # A wide part lies on its own line, which must not shield the line beside it.
    close = metal.separation_check(wide, round(SPACE / dbu), metrics=projection, min_projection=longer, shielded=False)
    near = metal.space_check(round(NEAR / dbu), metrics=projection, min_projection=longer)
    closest = min((pair.distance() * dbu for pair in near.each()), default=None)

    # Each pair is found from both lines, so it is counted once by its box.
    pairs = {}
    for pair in close.each():
        box = pair.bbox()
        pairs[(box.left, box.bottom, box.right, box.top)] = pair
    faults = []
    for pair in list(pairs.values())[:10]:
        box = pair.bbox()
        faults.append(f"wide TopMetal2 lines {pair.distance() * dbu:.2f} um apart over "
                      f"{max(box.width(), box.height()) * dbu:.1f} um near ({box.center().x * dbu:.1f}, {box.center().y * dbu:.1f})")
    if len(pairs) > 10:
        faults.append(f"and {len(pairs) - 10} more")
    table(["layout", "TopMetal2 shapes", "wide parts", "wide runs within 5 um", "closest run over 50 um (um)", "result"],
          [[path.name, metal.count(), wide.count(), len(pairs),
            "none within 30" if closest is None else f"{closest:.2f}", "FAIL" if pairs else "pass"]])
    return verdict("TopMetal2 spacing", faults)


if __name__ == "__main__":
    main_guard("TopMetal2 spacing", body)
