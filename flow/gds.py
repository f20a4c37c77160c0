# GDS stream-out of a routed level
# Run by KLayout: klayout -zz -rd DEF_FILE=... -rd LEF_FILES=... -rd GDS_FILES=... -rd BLOCK_GDS_FILES=...
#   -rd EMPTY_CELLS=... -rd TECH_FILE=... -rd GDS_FILE=... -r flow/gds.py
import re
import sys

import pya

lef_files = LEF_FILES.split()
cell_gds_files = GDS_FILES.split()
block_gds_files = BLOCK_GDS_FILES.split()
empty_cells = re.compile(EMPTY_CELLS) if EMPTY_CELLS else None

# Read the routed DEF with the kit's layer map
# LEF paths are given whole, because KLayout reads relative ones from the DEF's folder and
# otherwise drops the signal vias with only a warning.
technology = pya.Technology()
technology.load(TECH_FILE)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {DEF_FILE}")
layout.read(DEF_FILE, options)
top = layout.top_cell()
design = top.name

# Empty the cells that the DEF reader drew from LEF, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Give vias and other cells of this level its own prefix, so that they stay apart from a
# hardened block's cells of the same name when this GDS is merged one level up
library_cells = set()
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name not in library_cells and not cell.is_empty():
        cell.name = f"{design}_{cell.name}"

# Merge the standard cells' layout
for path in cell_gds_files:
    print(f"gds: merging {path}")
    layout.read(path)

# Merge hardened blocks; their copies of standard cells replace the kit's, which are the same
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_gds_files:
    print(f"gds: merging {path}")
    layout.read(path, block_options)

# Keep the design's own tree only
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(layout.cell(design))

# Check that every cell has a layout, but those that are known to have none
errors = 0
for cell in output.each_cell():
    if not cell.is_empty():
        continue
    if empty_cells and empty_cells.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout and stays empty")
    else:
        print(f"gds: error: {cell.name} has no layout")
        errors += 1

# Count the vias of the wiring, V2 (GDS 25/0) and up, which standard cells do not use
vias = 0
for index in output.layer_indexes():
    info = output.get_info(index)
    if info.datatype == 0 and info.layer in (25, 35, 45, 55, 65, 75, 85, 95):
        shapes = output.top_cell().begin_shapes_rec(index)
        while not shapes.at_end():
            vias += 1
            shapes.next()
print(f"gds: {vias} vias from V2 up")
if not vias:
    print("gds: error: the layout has no vias")
    errors += 1

# KLayout returns 0 for sys.exit with a message, so print it and exit with a code
if errors:
    print(f"gds: {errors} errors, {GDS_FILE} not written")
    sys.exit(1)
output.write(GDS_FILE)
print(f"gds: wrote {GDS_FILE}, {sum(1 for _ in output.each_cell())} cells")
