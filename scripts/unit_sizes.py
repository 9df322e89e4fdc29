#!/usr/bin/env python3
# ============================================================================
# unit_sizes.py   Standard cells by unit from a synthesis report
# ============================================================================
"""Reads the cell report by module of a synthesis that keeps the module
borders (units.rpt) and prints the cells, registers and area of each unit
below the top, with their submodules included, as a reStructuredText table.
Any line that it cannot place ends the run with exit code 1."""

import re
import sys
from collections import OrderedDict

MACRO = re.compile(r"^RM_IHPSG13_")
REGISTER = re.compile(r"^sg13g2_s?df")

HEADER = re.compile(r"^=== (\S+) ===$")
PORTS = re.compile(r"^\s+\d+\s+- port(s| bits)$")
TOTAL = re.compile(r"^\s+(\d+)\s+([\d.]+) cells$")
CELL = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULES = re.compile(r"^\s+(\d+)\s+- submodules$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
AREA = re.compile(r"^\s+Chip area for (top )?module '\\(\S+)': [\d.]+$")
SEQUENTIAL = re.compile(r"^\s+of which used for sequential elements: ")


def fail(text):
    print("unit sizes: " + text, file=sys.stderr)
    sys.exit(1)


def parse(path):
    modules = OrderedDict()
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line == "=== design hierarchy ===":
                break
            match = HEADER.match(line)
            if match:
                name = match.group(1)
                current = name
                modules[current] = {"cells": 0, "area": 0.0, "macros": 0, "macro_area": 0.0,
                                    "registers": 0, "children": []}
                continue
            if current is None or not line.strip() or PORTS.match(line) or SEQUENTIAL.match(line):
                continue
            module = modules[current]
            match = TOTAL.match(line)
            if match:
                module["cells"] = int(match.group(1))
                module["area"] = float(match.group(2))
                continue
            if SUBMODULES.match(line) or AREA.match(line):
                continue
            match = CELL.match(line)
            if match:
                count, area, master = int(match.group(1)), float(match.group(2)), match.group(3)
                if MACRO.match(master):
                    module["macros"] += count
                    module["macro_area"] += area
                elif REGISTER.match(master):
                    module["registers"] += count
                continue
            match = SUBMODULE.match(line)
            if match:
                module["children"].append((match.group(2), int(match.group(1))))
                continue
            fail("line %d not understood: %s" % (number, line))
    if not modules:
        fail("no module in " + path)
    return modules


def totals(modules, name):
    module = modules.get(name)
    if module is None:
        fail("submodule %s has no section" % name)
    sums = {key: module[key] for key in ("cells", "area", "macros", "macro_area", "registers")}
    for child, count in module["children"]:
        below = totals(modules, child)
        for key in sums:
            sums[key] += count * below[key]
    return sums


def unit_name(module):
    return re.sub(r"(__[0-9a-f]+|\$\d+)$", "", module)


def main():
    if len(sys.argv) != 3:
        fail("usage: unit_sizes.py UNITS_RPT TOP")
    modules = parse(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        fail("top %s has no section" % top)

    units = OrderedDict()
    for child, count in modules[top]["children"]:
        sums = totals(modules, child)
        unit = units.setdefault(unit_name(child), {"instances": 0, "cells": 0, "registers": 0, "area": 0.0})
        unit["instances"] += count
        unit["cells"] += sums["cells"] - sums["macros"]
        unit["registers"] += sums["registers"]
        unit["area"] += sums["area"] - sums["macro_area"]
    own = modules[top]
    units["top-level logic"] = {"instances": 1, "cells": own["cells"] - own["macros"],
                                "registers": own["registers"], "area": own["area"] - own["macro_area"]}

    whole = totals(modules, top)
    cells = whole["cells"] - whole["macros"]
    rows = sorted(units.items(), key=lambda item: -item[1]["cells"])
    print("=========================  =========  ========  =========  ============  ======")
    print("Unit                       Instances     Cells  Registers  Area (um2)    Share")
    print("=========================  =========  ========  =========  ============  ======")
    for name, unit in rows:
        print("%-25s  %9d  %8s  %9s  %12s  %5.1f%%" % (
            name, unit["instances"], format(unit["cells"], ","), format(unit["registers"], ","),
            format(round(unit["area"]), ","), 100.0 * unit["cells"] / cells))
    print("%-25s  %9s  %8s  %9s  %12s  %5.1f%%" % (
        "Total", "", format(cells, ","), format(whole["registers"], ","),
        format(round(whole["area"] - whole["macro_area"]), ","), 100.0))
    print("=========================  =========  ========  =========  ============  ======")
    if sum(unit["cells"] for unit in units.values()) != cells:
        fail("the units add up to %d cells, the design holds %d" % (
            sum(unit["cells"] for unit in units.values()), cells))


if __name__ == "__main__":
    main()
