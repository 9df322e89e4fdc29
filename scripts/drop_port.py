#!/usr/bin/env python3
# ============================================================================
# drop_port.py   Output port of a flat netlist turned into a wire
# ============================================================================
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py PORT IN.v OUT.v")
    port, source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()

    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if names.count(port) != 1:
        sys.exit(f"{source}: port {port} is not in the module header exactly once")
    names.remove(port)
    ports = ",\n    ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text)
    if count != 1:
        sys.exit(f"{source}: {count} output declarations of {port}")

    with open(target, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
