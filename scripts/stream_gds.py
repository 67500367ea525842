# ------------------------------------------------------------------------------
# stream_gds.py        Final DEF merged with the cell and SRAM GDS
# ------------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ------------------------------------------------------------------------------
# DEF with its LEF
# ------------------------------------------------------------------------------

# The platform's .lyt gives the layer map, but its LEF list is relative to the DEF's folder, where
# KLayout would find no LEF and drop the vias with a warning only. The LEF list is given in full here,
# as absolute paths, since KLayout reads every LEF path from the DEF's folder: a relative path to the
# SRAM views gave dummy macros with an empty outline, and the mirrored north row then lay one macro
# height too low in the GDS (run 017, found by sign-off's lvs check).
# Placement blockages and regions have no layer of the kit, so they are left out.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
lef_paths = [os.path.abspath(path) for path in args.lef]
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# A master that no LEF gives becomes a dummy without an outline, and its mirrored instances are
# misplaced, with a warning only.
lef_macros = set()
for path in lef_paths:
    with open(path) as lef:
        lef_macros.update(line.split()[1] for line in lef if line.strip().startswith("MACRO "))
dummies = sorted({instance.cell.name for instance in top.each_inst()
                  if not instance.cell.name.startswith("VIA_") and instance.cell.name not in lef_macros})
if dummies:
    sys.exit(f"stream_gds: no LEF abstract for {', '.join(dummies)}")

# Vias stay as the DEF gave them, every other cell is an abstract to be filled from its GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ------------------------------------------------------------------------------
# Cell and macro GDS
# ------------------------------------------------------------------------------

# The two SRAMs share their bit cells and sense amplifiers. A later file overwrites a cell of the same
# name rather than adding a second copy of its shapes, so a shared cell must be the same in both.
def layer_counts(cell):
    owner = cell.layout()
    return sorted((owner.get_info(index).layer, owner.get_info(index).datatype, cell.shapes(index).size())
                  for index in owner.layer_indexes() if cell.shapes(index).size())

for path in args.gds:
    source = db.Layout()
    source.read(path)
    for cell in source.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.is_empty():
            continue
        if target.bbox() != cell.bbox() or layer_counts(target) != layer_counts(cell):
            sys.exit(f"stream_gds: {path}: cell {cell.name} differs from the one already read")
    reader = db.LoadLayoutOptions()
    reader.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(path, reader)
    print(f"stream_gds: read {path}")

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(args.top)
output_top.copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        print(f"stream_gds: ERROR cell {cell.name} has no GDS")
        errors += 1
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1

vias = sum(1 for instance in output_top.each_inst() if instance.cell.name.startswith("VIA_"))
instances = output_top.child_instances()
print(f"stream_gds: {instances} instances in {args.top}, {vias} of them vias")
if vias == 0:
    print("stream_gds: ERROR no via in the top cell")
    errors += 1

if errors:
    sys.exit(f"stream_gds: {errors} errors, no GDS written")
output.write(args.out)
print(f"stream_gds: wrote {args.out}")
