# ============================================================================
# stream_gds.py : final DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--black-box", action="append", default=[], help="masters allowed without a layout")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The reader takes LEF paths from the DEF's folder, so every LEF is given
# here by its full path. A LEF that is not found costs the vias, or leaves a
# block as an empty cell that mirrored rows then place a block's height off,
# with warnings only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False

# Keep-outs and regions are placement aids, and no GDS layer holds them.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# A master that the LEFs lack comes in as an empty stand-in.
macros = set()
for path in args.lef:
    with open(path) as handle:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
unread = sorted({layout.cell(index).name for index in top.called_cells()} - macros)
unread = [name for name in unread if not name.startswith("VIA_")]
if unread:
    sys.exit(f"stream_gds: no LEF macro for {', '.join(unread[:8])}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# A cell from a GDS replaces the empty cell that the DEF reader made for its
# master. Cells of the files that the design does not use are dropped, and a
# master that stays empty had no layout. Vias come in as cells of their own,
# named VIA_*, and need none.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

used = [layout.cell(index) for index in top.called_cells()]
used = [cell for cell in used if not cell.name.startswith("VIA_")]
missing = sorted(cell.name for cell in used if cell.is_empty())
unexpected = [name for name in missing if not any(fnmatch.fnmatch(name, box) for box in args.black_box)]
if unexpected:
    sys.exit(f"stream_gds: no layout for {', '.join(unexpected)}")
for name in missing:
    print(f"stream_gds: {name} has no layout and stays an empty cell, a black box for the decks")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The DEF's pins come in on the pin datatype alone. They are copied onto the
# drawn metal, so that a parent's wire that ends on them meets real metal.
pin_datatype, drawn_datatype = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    target = layout.layer(info.layer, drawn_datatype)
    top.shapes(target).insert(top.shapes(index))

layout.write(args.out)
print(f"stream_gds: {args.out} with top cell {top.name}, {len(used)} masters, {len(missing)} black boxes")
