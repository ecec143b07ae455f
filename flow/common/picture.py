import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed level's partitions, memories and cell rows from its DEF.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the masters' sizes")
parser.add_argument("--partition", required=True, help="master of the hardened partitions")
parser.add_argument("--memory", required=True, help="master of the register files")
parser.add_argument("--width", type=int, default=960, help="picture width in pixels")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# MASTER SIZES
sizes = {}
for path in arguments.lef:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# PLACED CELLS
# Fill, decap and tap cells fill every row after placement, so together
# they draw the rows. Any other cell in a row is logic, with buffers apart
# because most of the top's cells are buffers.
with open(arguments.def_file) as def_file:
    content = def_file.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", content, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", content, re.M).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S).group(1)
placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
physical = re.compile(r"(FILLER|DECAP|TAPCELL)")

groups = {name: db.Region() for name in ("rows", "logic", "buffers", "memories", "partitions")}
labels = []
unplaced = 0
for statement in components.split(";"):
    if not statement.strip():
        continue
    found = placement.search(statement)
    if found is None:
        unplaced += 1
        continue
    name, master, x, y, orientation = found.groups()
    if master not in sizes:
        sys.exit(f"picture: no LEF size for {master}")
    width, height = (round(size * units) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master == arguments.partition:
        groups["partitions"].insert(box)
        labels.append((name, box))
    elif master == arguments.memory:
        groups["memories"].insert(box)
    elif physical.match(master):
        groups["rows"].insert(box)
    elif master.startswith("BUF"):
        groups["buffers"].insert(box)
    else:
        groups["logic"].insert(box)

counts = {name: region.count() for name, region in groups.items()}
if unplaced:
    sys.exit(f"picture: {unplaced} components of {arguments.def_file} are not placed")
if min(counts.values()) == 0:
    sys.exit(f"picture: a class of cells is missing from {arguments.def_file}: {counts}")
print("picture: " + ", ".join(f"{count} {name}" for name, count in counts.items()))

# DRAWING
layout = db.Layout()
layout.dbu = 1 / units
cell = layout.create_cell("picture")
die_box = db.Box(*die)
styles = {
    "rows": ("cell rows", 0xd4d4d4, None),
    "logic": ("logic cells", 0x3a3a3a, None),
    "buffers": ("buffers", 0xc8302c, None),
    "memories": ("register files", 0xf0a030, None),
    "partitions": ("lane partitions", 0x9cc3e6, 0x1f3f66),
}
layers = {}
for number, name in enumerate(styles, start=1):
    layers[name] = layout.layer(number, 0)
    cell.shapes(layers[name]).insert(groups[name].merged())
frame = layout.layer(20, 0)


def label(string, x, y, halign):
    text = db.Text(string, db.Trans(db.Vector(x, y)))
    text.halign = halign
    text.valign = db.Text.VAlignCenter
    cell.shapes(frame).insert(text)


cell.shapes(frame).insert(die_box)
for name, box in labels:
    label(name, box.center().x, box.center().y, db.Text.HAlignCenter)

# LEGEND
swatch = die_box.height() // 14
spacing = die_box.width() // len(styles)
legend_y = die_box.bottom - swatch
for index, (name, (title, fill, edge)) in enumerate(styles.items()):
    left = die_box.left + index * spacing
    cell.shapes(layers[name]).insert(db.Box(left, legend_y - swatch, left + swatch, legend_y))
    label(title, left + swatch * 3 // 2, legend_y - swatch // 2, db.Text.HAlignLeft)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()


# Each layer in the list is drawn over those before it.
def add_layer(source, fill, edge):
    properties = lay.LayerProperties()
    properties.source = source
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    properties.frame_color = fill if edge is None else edge
    properties.width = 0 if edge is None else 1
    view.insert_layer(view.end_layers(), properties)


for number, (title, fill, edge) in enumerate(styles.values(), start=1):
    add_layer(f"{number}/0", fill, edge)
add_layer("20/0", None, 0x000000)

view.max_hier()
view.update_content()
shown = die_box.enlarged(swatch, swatch)
shown = shown + db.Box(shown.left, legend_y - swatch * 3 // 2, shown.right, shown.top)
height = round(arguments.width * shown.height() / shown.width())
view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0, shown.to_dtype(layout.dbu), False)
print(f"picture: {arguments.out}, {arguments.width} x {height} px")
