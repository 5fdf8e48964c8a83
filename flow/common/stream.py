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

# HARDENED BLOCKS
# The DEF gives a placed macro's lower-left corner, whatever its orientation. Streamed as above, a
# hardened block placed FS (mirrored in x) had its reference at that corner with no shift, so its
# layout lay a block's height below its place (the top's south row, sign-off run 3, lvs
# gds/cells). Each block's reference is moved so that its bounding box starts at its DEF corner,
# and the stream fails unless every placed block then matches one.
def lef_blocks(paths):
    blocks, name, block_class = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, block_class = words[1], None
            elif words[0] == "CLASS" and name:
                block_class = words[1]
            elif words[0] == "SIZE" and name and block_class == "BLOCK":
                blocks[name] = (float(words[1]), float(words[3]))
    return blocks


def def_corners(path, masters):
    corners, units, in_components = {}, 1000.0, False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match and match.group(2) in masters:
                corner = (round(int(match.group(3)) / units, 4), round(int(match.group(4)) / units, 4))
                corners.setdefault(match.group(2), []).append(corner)
    return corners


blocks = lef_blocks(lef_files)
corners = def_corners(design_def, set(blocks))
for master, places in corners.items():
    cell = layout.cell(master)
    # SRAMs without layout stay ghost cells, with nothing to place.
    if cell is None or cell.is_empty() or cell.is_ghost_cell():
        continue
    wanted = sorted(places)
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    found = []
    for instance in instances:
        box = instance.dbbox()
        corner = (round(box.left, 4), round(box.bottom, 4))
        if corner not in wanted:
            origin = instance.dcplx_trans.disp
            matching = [place for place in wanted if abs(place[0] - origin.x) < 1e-4 and abs(place[1] - origin.y) < 1e-4]
            if len(matching) != 1:
                print(f"stream: a {master} at {corner} matches no DEF place")
                sys.exit(1)
            x, y = matching[0]
            instance.transform(pya.DTrans(x - corner[0], y - corner[1]))
            box = instance.dbbox()
            corner = (round(box.left, 4), round(box.bottom, 4))
            print(f"stream: {master} moved to its DEF corner {corner}")
        found.append(corner)
    if sorted(found) != wanted:
        print(f"stream: {master} placed at {sorted(found)}, the DEF gives {wanted}")
        sys.exit(1)

# Only the design and the cells under it are written.
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())
# The GDS carries no date of writing, so that two builds of the same layout give the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"stream: wrote {out}")
