#!/usr/bin/env python3
# ============================================================================
# spare_use.py   Spare cells used and left by type
# ============================================================================
import collections
import re
import sys

PLACED = re.compile(r"^\s*- (spare_\S+) (\S+) .*?\+ (?:PLACED|FIXED)")

if len(sys.argv) != 3:
    sys.exit("usage: spare_use.py BASE_DEF SPARES_USED")
base_def, used_file = sys.argv[1:]

kit = collections.Counter()
with open(base_def) as handle:
    for line in handle:
        match = PLACED.match(line)
        if match and not match.group(1).endswith(("tie_high", "tie_low")):
            kit[match.group(2)] += 1

used = collections.Counter()
with open(used_file) as handle:
    for line in handle.readlines()[1:]:
        if line.strip():
            used[line.split()[1]] += 1
if not kit or not used or set(used) - set(kit):
    sys.exit(f"spare_use: kit of {sum(kit.values())} cells, {sum(used.values())} used, types outside the kit: "
             f"{sorted(set(used) - set(kit))}")

print(f"{'cell':24s} {'kit':>5s} {'used':>5s} {'left':>5s}")
for master in sorted(kit, key=lambda name: (-kit[name], name)):
    print(f"{master:24s} {kit[master]:5d} {used[master]:5d} {kit[master] - used[master]:5d}")
print(f"{'total':24s} {sum(kit.values()):5d} {sum(used.values()):5d} {sum(kit.values()) - sum(used.values()):5d}")
