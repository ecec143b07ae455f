import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' own layouts into GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--platform", required=True, help="the platform folder, whose KLayout/asap7.lyt gives the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF files")
parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS files")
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

# The cells come from their GDS through the LEF's FOREIGN names, so that
# every placed cell is the library's own layout.
libraries = []
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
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
missing = [name for name in missing if not name.startswith("VIA_")]
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# PINS
# The block's pins are read onto the pin datatype alone. A copy on the
# drawn metal, by the platform's layer map, lets the top's wires and the
# decks see the metal up to the die's edge.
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
print(f"gds_merge: {arguments.out}, {len(list(top.each_child_cell()))} cells, {copied} pin shapes copied to drawn metal")
