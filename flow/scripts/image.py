# -----------------------------------------------------------------------------
# image.py : placement picture of a block database
# -----------------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit flow/scripts/image.py
#           DATABASE PICTURE KLAYOUT_SITE_PACKAGES
# OpenROAD's own save_image fails offscreen on a block of this size, so the
# picture is drawn with KLayout from the database's outlines.
import sys

import odb

sys.path.append(sys.argv[3])
import klayout.db as kdb
import klayout.lay as lay

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell("placement")

# Layers, with their drawing style
styles = {
    "core":      (0x606060, 0x606060, 1),
    "cells":     (0x2a6fb0, 0x2a6fb0, 0),
    "flops":     (0x3cb371, 0x3cb371, 0),
    "macros":    (0xc0504d, 0xff8080, 0),
    "blockages": (0xe0c040, 0xe0c040, 5),
    "pins":      (0xffffff, 0xffffff, 0),
}
layers = {name: layout.layer(index, 0) for index, name in enumerate(styles, 1)}


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


top.shapes(layers["core"]).insert(box(block.getCoreArea()))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.isEndCap():
        continue
    if master.isBlock():
        layer = "macros"
    elif master.isSequential():
        layer = "flops"
    else:
        layer = "cells"
    top.shapes(layers[layer]).insert(box(inst.getBBox()))
for blockage in block.getBlockages():
    top.shapes(layers["blockages"]).insert(box(blockage.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            top.shapes(layers["pins"]).insert(box(shape).enlarged(400, 400))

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
view.save_image(sys.argv[2], 1600, 1040)
print(f"picture: {sys.argv[2]}")
