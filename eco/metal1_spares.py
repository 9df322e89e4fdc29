#!/usr/bin/env python3
# ============================================================================
# metal1_spares.py   Spares under a metal-only change's Metal1 differences
# ============================================================================
"""Compares Metal1 of the base GDS and the metal-only GDS, and names the
spare cells that the differences touch, so that the change can pass them
over. A via that the router lands on a spare pin which the base left open
can reach beyond the cell's own Metal1.

    metal1_spares.py BASE.gds REVISED.gds REVISED.def --lef LEF ... --out SHUT.txt

Exit code 0: SHUT.txt names the spares, none when Metal1 is the base's.
1: a difference touches no spare. 2: the comparison could not be made.
"""

import argparse
import re
import sys

import klayout.db as db

from gds_layers import CannotCompare, read_gds, xor_region

METAL1 = (8, 0)
REACH  = 0.2


def master_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CannotCompare("no cell sizes in the LEF files")
    return sizes


def spare_outlines(path, sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        raise CannotCompare(f"{path}: no units or components")
    scale = float(units.group(1))
    outlines = {}
    for match in re.finditer(r"- (spare_\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:end]):
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines[name] = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    if not outlines:
        raise CannotCompare(f"{path}: no spare cells")
    return outlines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("revised_def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        base = read_gds(arguments.base)
        revised = read_gds(arguments.revised)
        outlines = spare_outlines(arguments.revised_def, master_sizes(arguments.lef))
        difference = xor_region(base, revised, METAL1, 100.0, arguments.threads)
    except (CannotCompare, OSError, KeyError) as error:
        print(f"ERROR {error}")
        return 2

    shut = set()
    lost = 0
    for polygon in difference.merged().each():
        box = polygon.bbox().to_dtype(base.dbu)
        near = [name for name, outline in outlines.items() if outline.enlarged(REACH, REACH).overlaps(box)]
        print(f"Metal1 differs at {box}: {' '.join(near) if near else 'no spare'}")
        shut.update(near)
        lost += not near
    with open(arguments.out, "w") as out:
        out.writelines(f"{name}\n" for name in sorted(shut))
    if lost:
        print(f"{lost} differences of Metal1 touch no spare")
        return 1
    print(f"Metal1: {len(shut)} spares to pass over")
    return 0


if __name__ == "__main__":
    sys.exit(main())
