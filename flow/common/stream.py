"""Streams a routed DEF to GDS with the cells' own layouts."""
# Run as: klayout -zz -r flow/common/stream.py -rd def=D -rd out=G -rd lyt=T -rd lefs="A B" -rd gds="C D"
#   [-rd allow_empty="REGEX"]
import re
import sys

import pya

design_def = globals()["def"]
lef_files = lefs.split()
gds_files = gds.split()
empty_pattern = globals().get("allow_empty", "")

# LAYER MAP
# The technology file's LEF/DEF options carry the layer map; its LEF paths count from the
# platform folder, so the absolute paths replace them.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2

# ROUTED DEF
# Every cell comes in as an empty ghost cell and takes its layout from the GDS files below.
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
print(f"stream: {top.name}, {layout.cells()} cells from {design_def}")

# CELL LAYOUTS
# A hardened block's GDS holds the standard cells again: the first layout read of a cell stays.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, cell_options)

# Cells with no layout fail the stream, except those with no GDS by design.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if empty_pattern and re.fullmatch(empty_pattern, cell.name):
            continue
        missing.append(cell.name)
if missing:
    print(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Only the design and the cells under it are written.
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())
layout.write(out)
print(f"stream: wrote {out}")
