import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the top's routed DEF with the cells' and the blocks' layouts into GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--platform", required=True, help="the platform folder, whose KLayout/asap7.lyt gives the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEF files")
parser.add_argument("--gds", nargs="+", required=True, help="the cells' and the hardened blocks' GDS files")
parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout, kept as empty cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# READER
# The platform's technology file gives the layer map. Its LEF files are
# named relative to the DEF's folder, so they are replaced by full paths;
# a DEF read without them loses its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(arguments.platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False

# Every placed cell and block comes from its GDS through the LEF's names.
# The register file has no layout: it stays an empty cell, so that its
# LEF obstructions never turn into metal.
libraries = []
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
if arguments.empty:
    empty = db.Layout()
    empty.dbu = libraries[0].dbu
    for name in arguments.empty:
        empty.create_cell(name)
    libraries.append(empty)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds_merge: {arguments.def_file} has no cell {arguments.top}")

# CELLS
# Apart from the DEF's own vias, every cell must come from a GDS file: one
# that none holds would stand as its LEF outline alone.
known = {cell.name for library in libraries for cell in library.each_cell()}
missing = sorted({layout.cell(index).name for index in top.called_cells()} - known)
missing = [name for name in missing if not name.startswith("VIA_") and "$" not in name]
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# A block's layout brings its own copies of the library cells and of the
# vias that its DEF named like ours, which the reader renames with a
# suffix. Their instances go back to the first cell of the name, so that the
# block stays drawn as in its own GDS. A via of the same name but another
# shape keeps its suffix.
def same_shapes(first, second):
    return all((db.Region(first.begin_shapes_rec(index)) ^ db.Region(second.begin_shapes_rec(index))).is_empty()
               for index in layout.layer_indexes())

merged = 0
for cell in list(layout.each_cell()):
    found = re.fullmatch(r"(.+)\$\d+", cell.name)
    original = layout.cell(found.group(1)) if found else None
    if original is None or (original.name.startswith("VIA_") and not same_shapes(cell, original)):
        continue
    for parent_index in list(cell.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in [instance for instance in parent.each_inst() if instance.cell_index == cell.cell_index()]:
            instance.cell_index = original.cell_index()
    if not cell.is_top():
        sys.exit(f"gds_merge: {cell.name} is still placed after its instances moved to {original.name}")
    layout.delete_cell(cell.cell_index())
    merged += 1

# PINS
# The top's pins are read onto the pin datatype alone. A copy on the drawn
# metal, by the platform's layer map, lets the decks see the metal up to
# the die's edge.
drawn = {}
pins = {}
for line in lefdef.layer_map.to_string().splitlines():
    if found := re.fullmatch(r"(\w+)(\.PIN)? : (\d+)/(\d+)", line.strip()):
        name, pin, number, datatype = found.groups()
        (pins if pin else drawn)[name] = (int(number), int(datatype))
copied = 0
for name, (number, datatype) in pins.items():
    shapes = db.Region(top.shapes(layout.layer(number, datatype)))
    if name in drawn and not shapes.is_empty():
        top.shapes(layout.layer(*drawn[name])).insert(shapes)
        copied += shapes.count()

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(arguments.out, save)
print(f"gds_merge: {arguments.out}, {len(list(top.each_child_cell()))} cells, {merged} block copies of library cells and vias"
      f" merged, {copied} pin shapes copied to drawn metal")
