# ============================================================================
# eco_image.py   Picture of the cells that the late change adds
# ============================================================================
"""Usage: eco_image.py BASE_DEF ECO_DEF IMAGE. Draws the placed cells of the
area of the change from the ECO DEF, with the cells that the base DEF does
not have filled in red."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

base_def, eco_def, image = sys.argv[1:4]

# Cell sizes from the kit's LEF views
sizes = {}
lef = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
for path in (lef, sram + "RM_IHPSG13_1P_256x48_c2_bm_bist.lef", sram + "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"):
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    found = {}
    inside = False
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = PLACED.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x) / units, int(y) / units, orient)
    return found


base = components(base_def)
change = components(eco_def)
if not base or not change:
    sys.exit("eco_image: a DEF holds no placed component")

# Outlines of every cell, and of the added ones on a layer of their own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xpic")
cells = layout.layer(1, 0)
added = layout.layer(2, 0)
area = db.DBox()
count = 0
for name, (master, x, y, orient) in change.items():
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    top.shapes(cells).insert(box)
    if name not in base:
        top.shapes(added).insert(box)
        area = area + box
        count += 1
if count == 0:
    sys.exit("eco_image: no added cell found")
print("eco_image: %d added cells in %s um" % (count, area))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for source, colour, pattern in (("1/0", 0x707070, 1), ("2/0", 0xff2020, 0)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_box(area.enlarged(40, 40))
view.save_image(image, 1000, 700)
