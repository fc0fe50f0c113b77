# GDS of one level: its DEF streamed with KLayout, with the layouts of the cells, RAMs and partitions
#
#   klayout -b -r flow/gds.py -rd def_file=DEF -rd out=GDS -rd lyt=LYT -rd lefs="A.lef .." -rd gds="A.gds .."

import os
import sys

import pya

def_file = os.path.abspath(def_file)
level = os.path.basename(os.path.dirname(def_file))

# reader settings
# The map file and the LEF files are given with full paths, because a relative path in the .lyt
# counts from the DEF's folder and a miss there only warns, leaving the GDS without vias.
technology = pya.Technology()
technology.load(os.path.abspath(lyt))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), os.path.basename(config.map_file))
config.read_lef_with_def = False

# Every cell, RAM and partition is an empty placeholder here, filled from its own GDS below.
config.macro_resolution_mode = 2

# Each level's vias get cell names of their own, so a partition's never merge with the top's.
config.via_cellname_prefix = f"VIA_{level}_"
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {top.name} from {def_file}")

# cell layouts
# A cell that an earlier file gave is kept, so a partition's own copy of the kit's cells adds
# nothing twice.
for path in gds.split():
    cell_options = pya.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(os.path.abspath(path), cell_options)
    print(f"gds: read {path}")

# Library cells that the design does not use come in as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell that the DEF places must have a layout.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} placed cells have no layout, such as {', '.join(sorted(empty)[:5])}")

layout.write(os.path.abspath(out))
print(f"gds: wrote {out}")
