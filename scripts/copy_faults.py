#!/usr/bin/env python3
# ============================================================================
# copy_faults.py   Faulty netlist and DEF for the copy checks
# ============================================================================
"""Writes two faulty inputs from good ones, for bit 0 of the first listed
register:

    copy_faults.py LIST NETLIST DEF OUT_DIR

OUT_DIR/merged.v   the netlist with copy_b deleted and its loads moved to
                   copy_a, as synthesis leaves two merged registers
OUT_DIR/close.def  the DEF with copy_b moved into copy_a's row, 20 um from
                   it centre to centre
"""

import os
import re
import sys


def first_register(path):
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if words:
                return words[0]
    sys.exit(f"{path}: no register listed")


def copy_pattern(register, copy):
    """An instance name of bit 0 of a copy, escaped as in Verilog or DEF."""
    name = re.escape(register) + r"\.copy_" + copy
    return name + r"(?:\\?\[0\\?\])?(?:\$\S*)?"


def merge(netlist, register, out):
    with open(netlist) as file:
        text = file.read()
    nets = {}
    spans = {}
    for copy in ("a", "b"):
        pattern = re.compile(r"^\s*\w+\s+\\" + copy_pattern(register, copy) + r"\s+\((.*?)\);\n", re.M | re.S)
        found = list(pattern.finditer(text))
        if len(found) != 1:
            sys.exit(f"{netlist}: {len(found)} flops for {register}.copy_{copy}[0]")
        match = re.search(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)", found[0].group(1))
        if not match:
            sys.exit(f"{netlist}: no Q net on {register}.copy_{copy}[0]")
        nets[copy] = match.group(1)
        spans[copy] = found[0].span()
    start, end = spans["b"]
    text = text[:start] + text[end:]
    loads = re.compile(r"\(\s*" + re.escape(nets["b"].strip()) + r"\s*\)")
    text, moved = loads.subn(lambda match: "(" + nets["a"] + ")", text)
    with open(out, "w") as file:
        file.write(text)
    print(f"merged: {register}.copy_b[0] deleted, {moved} of its loads moved to {nets['a'].strip()}")


def move_close(def_file, register, out):
    with open(def_file) as file:
        lines = file.readlines()
    units = next((float(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        sys.exit(f"{def_file}: no units")
    found = {}
    for copy in ("a", "b"):
        pattern = re.compile(r"^\s*- " + copy_pattern(register, copy) + r" \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")
        found[copy] = [(index, pattern.match(line)) for index, line in enumerate(lines) if pattern.match(line)]
        if len(found[copy]) != 1:
            sys.exit(f"{def_file}: {len(found[copy])} placed components for {register}.copy_{copy}[0]")
    _, first = found["a"][0]
    index, second = found["b"][0]
    x = int(first.group(1)) + round(20 * units)
    y = int(first.group(2))
    line = lines[index]
    lines[index] = line[:second.start(1)] + f"{x} {y} ) {first.group(3)}" + line[second.end(3):]
    with open(out, "w") as file:
        file.writelines(lines)
    print(f"close: {register}.copy_b[0] moved to ( {x} {y} ) {first.group(3)}, "
          f"20 um from copy_a centre to centre")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    listing, netlist, def_file, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    register = first_register(listing)
    merge(netlist, register, os.path.join(folder, "merged.v"))
    move_close(def_file, register, os.path.join(folder, "close.def"))


if __name__ == "__main__":
    main()
