#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_32x46.lef", "fakeram7_256x256.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]

# STYLE
# Layer, fill colour, frame colour, dither pattern (0 solid, 1 hollow, others stipples). Standard
# cells are pale and pre-placed ones orange, SRAMs dark and hardened tiles teal through their
# obstructions, keep-outs hatched and the pins red. The reader puts the die
# area and the cells' outlines on one layer, so the die is moved to a layer of its own.
STYLE = [
    ("OUTLINE", 0x9db4cc, 0x9db4cc, 0),
    ("M4.OBS", 0x4a5a6b, 0x4a5a6b, 0),
    ("M6.OBS", 0x2f6f73, 0x2f6f73, 0),
    ("M1.BLK", 0xc03030, 0xc03030, 9),
    ("FIXED", 0xd07a20, 0xd07a20, 0),
    ("DIE", 0xffffff, 0x203040, 1),
    ("M4.PIN", 0xd02020, 0xd02020, 0),
    ("M5.PIN", 0xd02020, 0xd02020, 0),
    ("MARK", 0xe000c0, 0xe000c0, 0),
]

# Marked cells (an ECO's) are drawn at least this wide in um, so that single cells show.
MARK_SIZE = 2.0

# The DEF doesn't tell a fixed cell from a placed one, so the boxes of the pre-placed standard cells
# other than taps (the tile's slice registers) are listed beside it.
DEF_TCL = """
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $::env(PICTURE_FIXED) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set box [$inst getBBox]
    puts $channel [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
  }
}
close $channel
set channel [open $::env(PICTURE_MARKED) w]
if {$::env(PICTURE_MARK) ne ""} {
  set names [open $::env(PICTURE_MARK)]
  while {[gets $names name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "layout picture: $name is not in the database"
    }
    set box [$inst getBBox]
    puts $channel [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
  }
  close $names
}
close $channel
"""


def write_def(odb, folder, mark):
    script = os.path.join(folder, "def.tcl")
    def_file = os.path.join(folder, "layout.def")
    fixed_file = os.path.join(folder, "fixed.txt")
    marked_file = os.path.join(folder, "marked.txt")
    with open(script, "w") as handle:
        handle.write(DEF_TCL)
    env = dict(os.environ, PICTURE_ODB=odb, PICTURE_DEF=def_file, PICTURE_FIXED=fixed_file,
               PICTURE_MARK=mark or "", PICTURE_MARKED=marked_file)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(def_file) or not os.path.exists(fixed_file):
        sys.exit("openroad could not write a DEF of %s:\n%s" % (odb, result.stdout[-2000:] + result.stderr[-2000:]))
    with open(fixed_file) as handle:
        fixed = [[float(value) for value in line.split()] for line in handle if line.strip()]
    with open(marked_file) as handle:
        marked = [[float(value) for value in line.split()] for line in handle if line.strip()]
    return def_file, fixed, marked


def render(def_file, fixed, marked, lefs, png, size):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.obstructions_suffix = ".OBS"
    config.blockages_suffix = ".BLK"
    config.special_routing_suffix = ".GRID"
    config.pins_suffix = ".PIN"
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_lef_pins = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_file, options, False)
    view.max_hier()
    view.clear_layers()
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # A layer is found by its name and its numbers together, as the reader numbered it.
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    sources = {}
    for name, index in layers.items():
        info = layout.get_info(index)
        sources[name] = "%s %d/%d" % (name, info.layer, info.datatype) if info.layer >= 0 else name
    if "OUTLINE" in layers:
        die = layout.layer(db.LayerInfo(1000, 0, "DIE"))
        top.shapes(die).insert(top.shapes(layers["OUTLINE"]))
        top.shapes(layers["OUTLINE"]).clear()
        sources["DIE"] = "DIE 1000/0"
    if fixed:
        layer = layout.layer(db.LayerInfo(1001, 0, "FIXED"))
        for box in fixed:
            top.shapes(layer).insert(db.DBox(*box))
        sources["FIXED"] = "FIXED 1001/0"
    if marked:
        layer = layout.layer(db.LayerInfo(1002, 0, "MARK"))
        for x0, y0, x1, y1 in marked:
            grow_x = max(0.0, MARK_SIZE - (x1 - x0)) / 2
            grow_y = max(0.0, MARK_SIZE - (y1 - y0)) / 2
            top.shapes(layer).insert(db.DBox(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y))
        sources["MARK"] = "MARK 1002/0"

    for name, fill, frame, pattern in STYLE:
        if name not in sources:
            continue
        properties = lay.LayerProperties()
        properties.source = sources[name]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.transparent = pattern > 1
        view.insert_layer(view.end_layers(), properties)

    box = layout.top_cell().dbbox()
    scale = size / max(box.width(), box.height())
    width = max(1, round(box.width() * scale))
    height = max(1, round(box.height() * scale))
    view.save_image_with_options(png, width, height, 1, 2, 0, box, False)
    print("%s: %d x %d px, %.1f x %.1f um" % (png, width, height, box.width(), box.height()))


def main():
    parser = argparse.ArgumentParser(description="Draws a placed database as a small PNG.")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block in the design")
    parser.add_argument("--size", type=int, default=800, help="longer side in pixels")
    parser.add_argument("--mark", help="file of instance names to mark, one a line")
    args = parser.parse_args()
    lefs = [os.path.join(PLATFORM_LEF, name) for name in KIT_LEFS] + [os.path.abspath(path) for path in args.lef]
    for path in [args.odb] + lefs + ([args.mark] if args.mark else []):
        if not os.path.exists(path):
            sys.exit("layout picture: %s does not exist" % path)
    with tempfile.TemporaryDirectory() as folder:
        def_file, fixed, marked = write_def(os.path.abspath(args.odb), folder, args.mark and os.path.abspath(args.mark))
        if args.mark and not marked:
            sys.exit("layout picture: %s marks no cell" % args.mark)
        render(def_file, fixed, marked, lefs, args.png, args.size)


if __name__ == "__main__":
    main()
