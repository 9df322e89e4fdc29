#!/usr/bin/env python3
# ============================================================================
# spread.py   Distance of the ECO's added cells from the changed registers
# ============================================================================
import argparse
import re
import statistics
import sys

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_cells(path):
    cells = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = PLACED.match(line)
            if match:
                name, master, x, y = match.groups()
                cells[name] = (master, int(x), int(y))
    if units is None or not cells:
        sys.exit(f"spread: no units or no placed cells in {path}")
    return cells, units


parser = argparse.ArgumentParser()
parser.add_argument("base_def")
parser.add_argument("eco_def")
parser.add_argument("--changed", required=True, help="regular expression of the changed registers")
args = parser.parse_args()

base, units = read_cells(args.base_def)
eco, _ = read_cells(args.eco_def)
changed = re.compile(args.changed)

registers = [place for name, place in eco.items() if changed.search(name.replace("\\", ""))]
FILL = ("sg13g2_fill", "sg13g2_decap")
added = [(name, place) for name, place in eco.items() if name not in base]
logic = [(name, place) for name, place in added if not place[0].startswith(FILL)]
removed = [name for name, place in base.items()
           if name not in eco and not place[0].startswith(("sg13g2_fill", "sg13g2_decap"))]
moved = [name for name, place in base.items() if name in eco and eco[name][1:] != place[1:]]
if not registers or not logic:
    sys.exit(f"spread: {len(registers)} changed registers and {len(logic)} added logic cells found")

distances = []
for name, (master, x, y) in logic:
    nearest = min(abs(x - rx) + abs(y - ry) for _, rx, ry in registers)
    distances.append(nearest / units)
distances.sort()

print(f"changed registers {len(registers)}, cells added {len(added)} ({len(logic)} of them logic), "
      f"removed {len(removed)}, moved {len(moved)}")
print(f"logic cells' distance from the nearest changed register: median {statistics.median(distances):.1f} um, "
      f"90% within {distances[int(0.9 * (len(distances) - 1))]:.1f} um, farthest {distances[-1]:.1f} um")
for bound in (25, 50, 100, 150):
    print(f"  within {bound:3d} um: {sum(d <= bound for d in distances)} of {len(distances)}")
