# ============================================================================
# copies_image.py   Picture of the copy fences and their cells
# ============================================================================
"""Usage: copies_image.py DEF IMAGE. Draws the placed cells around the copy
fences of a DEF in grey, the cells of each fence in the colour of its copy
(A red, B green, C blue) and the fence outlines over them."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image = sys.argv[1:3]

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

# Components, fences and group members of the DEF
PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
REGION = re.compile(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
units = 1000.0
components = {}
regions = {}
groups = {}
section = None
statement = ""
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif re.match(r"(COMPONENTS|REGIONS|GROUPS) \d+ ;", line):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS":
        match = PLACED.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
    elif section == "REGIONS":
        match = REGION.match(line)
        if match:
            regions[match.group(1)] = db.DBox(*(int(value) / units for value in match.groups()[1:]))
    elif section == "GROUPS":
        statement += line
        if statement.rstrip().endswith(";"):
            words = statement.replace(";", " ").split()
            if "+" in words:
                words = words[:words.index("+")]
            groups[words[1]] = words[2:]
            statement = ""

fences = {name: box for name, box in regions.items() if re.search(r"_copy_[abc]$", name)}
if not components or not fences:
    sys.exit("copies_image: no placed component or no copy fence in " + def_file)

# Cells on layers 1 (all), 2 to 4 (copies A to C) and 5 (SRAMs),
# fences on layer 6
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xpic")
layers = {key: layout.layer(number, 0) for number, key in enumerate(("cells", "a", "b", "c", "sram", "fence"), 1)}
member_copy = {}
for name, members in groups.items():
    match = re.search(r"_copy_([abc])$", name)
    if match:
        for member in members:
            member_copy[member] = match.group(1)

area = db.DBox()
for box in fences.values():
    area = area + box
    top.shapes(layers["fence"]).insert(box)
view_area = area.enlarged(60, 60)
counts = {"a": 0, "b": 0, "c": 0}
for name, (master, x, y, orient) in components.items():
    if master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if not box.overlaps(view_area):
        continue
    if master.startswith("RM_IHPSG13"):
        top.shapes(layers["sram"]).insert(box)
    elif name in member_copy:
        top.shapes(layers[member_copy[name]]).insert(box)
        counts[member_copy[name]] += 1
    else:
        top.shapes(layers["cells"]).insert(box)
print("copies_image: %d fences, cells of copies A %d, B %d, C %d, view %s um"
      % (len(fences), counts["a"], counts["b"], counts["c"], view_area))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for source, colour, pattern in (("1/0", 0x505050, 1), ("5/0", 0x8080a0, 1), ("2/0", 0xff3030, 0),
                                ("3/0", 0x30d030, 0), ("4/0", 0x4080ff, 0), ("6/0", 0xffffff, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 2 if source == "6/0" else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(view_area)
view.save_image(image, 1400, int(1400 * view_area.height() / view_area.width()) + 1)
