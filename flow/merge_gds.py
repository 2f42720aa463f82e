# ==============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# ==============================================================================

import sys

import pya

# The kit has no layout of the SRAMs, so their cells stay empty.
ABSTRACT_PREFIX = "fakeram"

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, because the technology file counts its own
# from the DEF's folder and would drop the vias of a DEF read from elsewhere.
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.macro_resolution_mode = 0
config.macro_layout_files = cells.split()
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cells without layout
# ------------------------------------------------------------------------------
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith(ABSTRACT_PREFIX):
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    sys.exit(1)

layout.write(output)
print(f"merge_gds: {top.name} with {layout.cells()} cells written to {output}")
