#!/usr/bin/env python3
# ============================================================================
# def_splice.py   Routed nets of one DEF into another
# ============================================================================
"""Replaces the NETS entries of the listed nets in a DEF with those of a
second DEF, where the router gave them their wires. Every other line stays
as it is.

    def_splice.py PATCHED.def ROUTED.def NETS.txt OUT.def
"""

import sys


def net_entries(lines):
    """Start and end line of the NETS section, and each entry's lines."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith("NETS "):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit("no NETS section")
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("- "):
            if current is not None:
                sys.exit("entry %s has no closing ';'" % current)
            current = stripped.split()[1]
            if current in entries:
                sys.exit("net %s is listed twice" % current)
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit("line %d not understood: %s" % (index + 1, stripped))
        entries[current].append(line)
        if stripped.endswith(";"):
            current = None
    if current is not None:
        sys.exit("entry %s has no closing ';'" % current)
    return start, end, entries, order


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched_path, routed_path, nets_path, out_path = sys.argv[1:]
    patched = open(patched_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    names = [line.strip() for line in open(nets_path) if line.strip()]
    if not names:
        sys.exit("no nets listed in %s" % nets_path)

    start, end, entries, order = net_entries(patched)
    _, _, routed_entries, _ = net_entries(routed)
    for name in names:
        if name not in entries:
            sys.exit("net %s is not in %s" % (name, patched_path))
        if name not in routed_entries:
            sys.exit("net %s was not routed in %s" % (name, routed_path))
        entries[name] = routed_entries[name]

    count = len(order)
    with open(out_path, "w") as out:
        out.writelines(patched[:start])
        out.write("NETS %d ;\n" % count)
        for name in order:
            out.writelines(entries[name])
        out.writelines(patched[end:])
    print("spliced %d routed nets into %d nets" % (len(names), count))


if __name__ == "__main__":
    main()
