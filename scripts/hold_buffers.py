#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py   Area of hold buffers against standard-cell area
# ============================================================================
import argparse
import re
import sys

LIMIT_PERCENT = 10.0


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
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def components(def_file):
    declared = None
    found = []
    with open(def_file) as file:
        inside = False
        for line in file:
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s+- (\S+) (\S+)", line)
            if match:
                found.append((match.group(1), match.group(2)))
            elif not re.match(r"\s+\+", line):
                sys.exit(f"{def_file}: line not understood: {line.rstrip()}")
    if declared is None or declared != len(found):
        sys.exit(f"{def_file}: {len(found)} components read of {declared} declared")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", default="hold", help="name prefix of inserted hold buffers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("def_file")
    options = parser.parse_args()

    sizes = master_sizes(options.lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    pattern = re.compile(rf"{re.escape(options.prefix)}\d+$")
    for name, master in components(options.def_file):
        if master not in sizes:
            sys.exit(f"{name}: no LEF size for {master}")
        # Fill and decap cells hold no logic and are left out.
        if master.startswith("RM_IHPSG13") or re.match(r"sg13g2_(fill|decap)", master):
            continue
        cell_area += sizes[master]
        if pattern.match(name):
            hold_area += sizes[master]
            hold_count += 1
    if not cell_area:
        sys.exit("no standard cells")

    share = 100.0 * hold_area / cell_area
    print(f"hold buffers: {hold_count} cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 "
          f"standard-cell area, {share:.2f}% (limit {LIMIT_PERCENT:.0f}%)")
    if share >= LIMIT_PERCENT:
        print("MISS  hold buffers over the limit")
        sys.exit(1)


if __name__ == "__main__":
    main()
