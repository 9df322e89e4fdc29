#!/usr/bin/env python3
# ============================================================================
# copies.py   Three copies of every protected bit, counted and spaced
# ============================================================================
"""count: every bit of every listed register has exactly one flop named
copy_a, copy_b and copy_c, each with a Q net of its own that feeds more
than scan data pins, and no other flop carries a copy name.

spacing: the outlines of the three copies of each bit, from the DEF
placement and the LEF sizes, lie at least the limit apart.
"""

import argparse
import math
import os
import re
import sys

COPIES = ("a", "b", "c")
FLOP = re.compile(r"sg13g2_s?df")
COPY_NAME = re.compile(r"^(?P<register>.+)\.copy_(?P<copy>[abc])(?:\[(?P<bit>\d+)\])?$")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# An input that cannot be read ends the run with exit code 2, and misses
# with 1.
def stop(message):
    print(f"copies: {message}", file=sys.stderr)
    sys.exit(2)


def read_list(path, patched):
    registers = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) not in (2, 3) or not words[1].isdigit() or words[2:] not in ([], ["patched"]):
                stop(f"{path}:{number}: line not understood: {line.rstrip()}")
            if words[0] in registers:
                stop(f"{path}:{number}: {words[0]} is listed twice")
            if words[2:] == ["patched"] and not patched:
                continue
            registers[words[0]] = int(words[1])
    if not registers:
        stop(f"{path}: no register listed")
    return registers


def read_renamed(path):
    if not path:
        return {}
    renamed = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                stop(f"{path}: line not understood: {line.rstrip()}")
            renamed[words[0]] = words[1]
    if not renamed:
        stop(f"{path}: no renamed flop")
    return renamed


def register_name(instance):
    """RTL name of a flop instance: no escape, no synthesis suffix."""
    name = instance.lstrip("\\").replace("\\[", "[").replace("\\]", "]")
    return name.split("$")[0]


def copy_of(name):
    """(register, bit, copy) of a copy's flop, or None."""
    match = COPY_NAME.match(name)
    if not match:
        return None
    bit = match.group("bit")
    return match.group("register"), int(bit) if bit is not None else None, match.group("copy")


# ----------------------------------------------------------------------------
# Count in a netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def netlist_flops(path, renamed):
    """Flops by RTL name with their Q net, and the load pins of every net."""
    with open(path) as file:
        text = file.read()
    if not re.search(r"^\s*module\s", text, re.M):
        stop(f"{path}: no module")
    flops = {}
    loads = {}
    for cell, instance, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if net and pin not in ("Q", "Q_N", "X", "Y"):
                loads.setdefault(net, []).append(pin)
        if FLOP.match(cell):
            name = renamed.get(instance.lstrip("\\"), register_name(instance))
            flops.setdefault(name, []).append((instance, pins.get("Q", "")))
    for net in re.findall(r"^\s*assign\s+\S+\s*=\s*(\\\S+\s|[^;\s]+)", text, re.M):
        loads.setdefault(net.strip(), []).append("assign")
    for port in re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\S+)\s*;", text, re.M):
        loads.setdefault(port, []).append("port")
    if not flops:
        stop(f"{path}: no flop found")
    return flops, loads


def count(options):
    registers = read_list(options.list, options.patched)
    renamed = read_renamed(options.renamed)
    flops, loads = netlist_flops(options.netlist, renamed)
    misses = []

    found = {}
    for name, instances in flops.items():
        parts = copy_of(name)
        if parts is None:
            continue
        register, bit, copy = parts
        if register not in registers:
            misses.append(f"{name}: copy of a register that is not in the list")
            continue
        if bit is None and registers[register] == 1:
            bit = 0
        if bit is None or bit >= registers[register]:
            misses.append(f"{name}: no such bit of {register} (width {registers[register]})")
            continue
        found.setdefault((register, bit), {}).setdefault(copy, []).extend(instances)

    bits = 0
    for register, width in registers.items():
        for bit in range(width):
            bits += 1
            label = f"{register}[{bit}]"
            copies = found.get((register, bit), {})
            nets = {}
            for copy in COPIES:
                instances = copies.get(copy, [])
                if len(instances) != 1:
                    misses.append(f"{label}: {len(instances)} flops for copy_{copy}")
                    continue
                instance, net = instances[0]
                if not net:
                    misses.append(f"{label}: copy_{copy} ({instance}) has no Q net")
                    continue
                if not [pin for pin in loads.get(net, []) if pin != "SCD"]:
                    misses.append(f"{label}: copy_{copy} drives no pin but scan data")
                nets.setdefault(net, []).append(copy)
            for net, shared in nets.items():
                if len(shared) > 1:
                    misses.append(f"{label}: copies {', '.join(shared)} share the Q net {net}")

    flop_count = sum(len(copies.get(copy, [])) for copies in found.values() for copy in COPIES)
    for miss in misses[:40]:
        print(f"MISS  {miss}")
    if len(misses) > 40:
        print(f"MISS  ... {len(misses) - 40} more")
    summary = (f"{len(registers)} registers, {bits} bits, {flop_count} copy flops of {3 * bits} "
               f"in {options.netlist}")
    if misses:
        print(f"copies: {len(misses)} misses, {summary}")
        return 1
    print(f"ok    copies: {summary}")
    return 0


# ----------------------------------------------------------------------------
# Spacing in a DEF
# ----------------------------------------------------------------------------
def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        stop("no cell sizes in the LEF files")
    return sizes


PLACED = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)


def def_components(path):
    units = None
    declared = None
    statements = []
    with open(path) as file:
        inside = False
        pending = ""
        for line in file:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if pending.rstrip().endswith(";"):
                statements.append(pending.strip())
                pending = ""
    if units is None or declared is None or declared != len(statements):
        stop(f"{path}: {len(statements)} components read of {declared} declared")
    components = {}
    for statement in statements:
        match = PLACED.match(statement)
        words = statement.split()
        if match:
            _, master, x, y, orient = match.groups()
            components[words[1]] = (master, int(x) / units, int(y) / units, orient)
        else:
            components[words[1]] = (words[2], None, None, None)
    return components


def outline(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def spacing(options):
    registers = read_list(options.list, options.patched)
    renamed = read_renamed(options.renamed)
    sizes = master_sizes(options.lef)
    components = def_components(options.def_file)

    placed = {}
    for instance, component in components.items():
        name = renamed.get(instance, register_name(instance))
        parts = copy_of(name)
        if parts is None or not FLOP.match(component[0]):
            continue
        register, bit, copy = parts
        if bit is None and registers.get(register) == 1:
            bit = 0
        placed.setdefault((register, bit, copy), []).append((instance, component))

    misses = []
    smallest = None
    by_register = []
    for register, width in registers.items():
        register_smallest = None
        for bit in range(width):
            label = f"{register}[{bit}]"
            boxes = {}
            for copy in COPIES:
                entries = placed.get((register, bit, copy), [])
                if len(entries) != 1:
                    misses.append(f"{label}: {len(entries)} placed flops for copy_{copy}")
                    continue
                instance, component = entries[0]
                if component[1] is None:
                    misses.append(f"{label}: copy_{copy} ({instance}) is not placed")
                    continue
                if component[0] not in sizes:
                    misses.append(f"{label}: no LEF size for {component[0]}")
                    continue
                boxes[copy] = outline(component, sizes)
            if len(boxes) < 3:
                continue
            for first, second in (("a", "b"), ("a", "c"), ("b", "c")):
                distance = gap(boxes[first], boxes[second])
                entry = (distance, label, first, second)
                if distance < options.limit:
                    misses.append(f"{label}: copies {first} and {second} {distance:.2f} um apart")
                if smallest is None or distance < smallest[0]:
                    smallest = entry
                if register_smallest is None or distance < register_smallest[0]:
                    register_smallest = entry
        if register_smallest:
            by_register.append(register_smallest)

    for distance, label, first, second in by_register:
        print(f"  {label:48s} copies {first} and {second}  {distance:8.2f} um")
    for miss in misses[:40]:
        print(f"MISS  {miss}")
    if len(misses) > 40:
        print(f"MISS  ... {len(misses) - 40} more")
    if smallest is None:
        print(f"copy spacing: no bit measured in {options.def_file}")
        return 1
    distance, label, first, second = smallest
    summary = (f"smallest gap {distance:.2f} um, {label} copies {first} and {second} "
               f"(limit {options.limit:g} um) in {options.def_file}")
    if misses:
        print(f"copy spacing: {len(misses)} misses, {summary}")
        return 1
    print(f"ok    copy spacing: {summary}")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("count", "spacing"):
        command = commands.add_parser(name)
        command.add_argument("--list", required=True)
        command.add_argument("--patched", action="store_true", help="take in the registers of the late change")
        command.add_argument("--renamed", default="", help="spare flops and the registers that they stand for")
    commands.choices["count"].add_argument("netlist")
    commands.choices["spacing"].add_argument("--lef", action="append", required=True)
    commands.choices["spacing"].add_argument("--limit", type=float, default=20.0, help="least gap in um")
    commands.choices["spacing"].add_argument("def_file")
    options = parser.parse_args()
    inputs = [options.list, options.renamed] + (options.lef if options.command == "spacing" else [])
    inputs.append(options.netlist if options.command == "count" else options.def_file)
    for path in inputs:
        if path and not os.path.isfile(path):
            stop(f"no file {path}")
    sys.exit(count(options) if options.command == "count" else spacing(options))


if __name__ == "__main__":
    main()
