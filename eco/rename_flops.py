#!/usr/bin/env python3
# ============================================================================
# rename_flops.py   Spare flops under their registers' names
# ============================================================================
"""Gives the spare flops that the metal-only change took the instance names
that the same registers have in a reference netlist, for the equivalence
proof of the metal-only layout. The spare flops left unused hold a tied
data pin and feed only scan data pins, which the proof holds in functional
mode, so in the copy their outputs are tied low in their place.

    rename_flops.py NETLIST RENAMED.txt REFERENCE.v OUT.v

RENAMED.txt may be "-" where no spare flop was taken, as in the all-layer
revision, whose layout holds the base's spares too.
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, renamed_path, reference_path, out_path = sys.argv[1:]
    text = open(netlist).read()
    reference = open(reference_path).read()
    pairs = []
    if renamed_path != "-":
        pairs = [line.split() for line in open(renamed_path) if line.strip()]
        if not pairs:
            sys.exit("no renamed flops in %s" % renamed_path)
    for pair in pairs:
        if len(pair) != 2:
            sys.exit("line not understood in %s: %s" % (renamed_path, " ".join(pair)))
        spare, register = pair
        names = re.findall(r"^\s*\w+ (\\%s\$\S+) " % re.escape(register), reference, re.M)
        if len(names) != 1:
            sys.exit("%s: %d instances in %s" % (register, len(names), reference_path))
        pattern = re.compile(r"^(\s*sg13g2_sdfrbpq_\d )%s( \()" % re.escape(spare), re.M)
        text, count = pattern.subn(lambda match: match.group(1) + names[0] + match.group(2), text)
        if count != 1:
            sys.exit("%s: %d instances in %s" % (spare, count, netlist))
    unused = re.compile(r"^\s*sg13g2_sdfrbpq_\d (spare_\w+) \(\.Q\((\w+)\),.*?\);\n", re.M | re.S)
    removed = len(unused.findall(text))
    text = unused.sub(lambda match: "  assign %s = 1'b0;\n" % match.group(2), text)
    open(out_path, "w").write(text)
    print("renamed %d spare flops and tied the outputs of %d unused ones" % (len(pairs), removed))


if __name__ == "__main__":
    main()
