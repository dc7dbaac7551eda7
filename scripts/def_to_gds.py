# ----------------------------------------------------------------------------
# def_to_gds.py  Routed DEF merged with the cells' GDS
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/def_to_gds.py -rd tech=LYT -rd design=DEF -rd lefs="..."
#         -rd gds="..." -rd out=GDS

import os
import sys

import pya

# ============================================================================
# Routed design
# ============================================================================

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# The reader finds relative LEF paths from the DEF's folder, so a block's
# abstract given from the project's root would be missed, and its flipped
# copies placed as if it had no size.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
# Cells are read as empty placeholders and take their layout from the GDS.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# ============================================================================
# Cell layouts
# ============================================================================

used = {layout.cell(index).name for index in top.called_cells()}
for path in gds.split():
    layout.read(path)

# Cells of the libraries that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(name for name in used if layout.cell(name) is None or layout.cell(name).is_empty())
if empty:
    print(f"def_to_gds: {len(empty)} cells have no layout, such as {empty[0]}")
    sys.exit(1)

layout.write(out)
print(f"def_to_gds: {top.name} with {len(used)} cells written to {out}")
