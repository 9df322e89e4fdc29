# ============================================================================
# meco_image.py   Picture of the spares and wires of the metal-only change
# ============================================================================
"""Usage: meco_image.py MECO_DEF SPARES_USED TOUCHED_NETS IMAGE. Draws the
placed cells around the change in grey, the spare cells in blue, the spares
that the change uses in red and the routed wires of the nets that it
touched in yellow."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

meco_def, spares_path, nets_path, image = sys.argv[1:5]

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

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")

used = set()
for line in open(spares_path):
    words = line.split()
    if words and words[0].startswith("spare_"):
        used.add(words[0])
touched = set(line.strip() for line in open(nets_path) if line.strip())
if not used or not touched:
    sys.exit("meco_image: no used spare or no touched net listed")

# Components and the wires of the touched nets
components = {}
wires = []
section = None
units = 1000.0
current = None
for line in open(meco_def):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("NETS"):
        section = "nets"
    elif line.startswith("END "):
        section = None
    elif section == "components":
        match = PLACED.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
    elif section == "nets":
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
        if current in touched and ("ROUTED" in stripped or stripped.startswith("NEW")):
            last = None
            points = []
            for x, y in POINT.findall(stripped):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                points.append((x, y))
                last = (x, y)
            if len(points) > 1:
                wires.append(points)
        if stripped.endswith(";"):
            current = None
if not components or not wires:
    sys.exit("meco_image: no placed component or no routed wire of a touched net")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xpic")
cells = layout.layer(1, 0)
spares = layout.layer(2, 0)
taken = layout.layer(3, 0)
routes = layout.layer(4, 0)
area = db.DBox()
for name, (master, x, y, orient) in components.items():
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    top.shapes(cells).insert(box)
    if name.startswith("spare_"):
        top.shapes(spares).insert(box.enlarged(2, 2))
    if name in used:
        top.shapes(taken).insert(box.enlarged(3, 3))
        area = area + box
for points in wires:
    path = db.DPath([db.DPoint(x, y) for x, y in points], 2.0)
    top.shapes(routes).insert(path)
    area = area + path.bbox()
print("meco_image: %d used spares and %d wire segments in %s um" % (len(used), len(wires), area))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for source, colour, pattern in (("1/0", 0x505050, 1), ("4/0", 0xffd020, 0),
                                ("2/0", 0x3070ff, 0), ("3/0", 0xff2020, 0)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_box(area.enlarged(20, 20))
view.save_image(image, 1600, 500)
