# -----------------------------------------------------------------------------
# congestion.py : picture of global-route overflow over the floorplan
# -----------------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit flow/scripts/congestion.py
#           DATABASE CONGESTION_REPORT PICTURE KLAYOUT_SITE_PACKAGES
import re
import sys

import odb

sys.path.append(sys.argv[4])
import klayout.db as kdb
import klayout.lay as lay

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("congestion")

styles = {
    "core":       (0x606060, 0x606060, 1),
    "macros":     (0xc0504d, 0xff8080, 0),
    "horizontal": (0xffd040, 0xffd040, 0),
    "vertical":   (0x40c0ff, 0x40c0ff, 0),
}
layers = {name: layout.layer(index, 0) for index, name in enumerate(styles, 1)}


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


top.shapes(layers["core"]).insert(box(block.getCoreArea()))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        top.shapes(layers["macros"]).insert(box(inst.getBBox()))

# Each overflowing tile is one marker of the report.
markers = 0
kind = "horizontal"
number = r"(-?[\d.]+)"
with open(sys.argv[2]) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = "vertical" if "Vertical" in line else "horizontal"
        match = re.search(rf"bbox = \( {number}, {number} \) - \( {number}, {number} \)", line)
        if match:
            x1, y1, x2, y2 = (round(float(value) * scale) for value in match.groups())
            top.shapes(layers[kind]).insert(kdb.Box(x1, y1, x2, y2))
            markers += 1
if not markers:
    sys.exit(f"congestion.py: no markers in {sys.argv[2]}")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
for name, (frame, fill, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(name) + 1}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(sys.argv[3], 1600, 1040)
print(f"congestion.py: {markers} overflowing tiles drawn in {sys.argv[3]}")
