#!/usr/bin/env python3
# ============================================================================
# route_layers.py   Layers of signal and supply wires in a routed DEF
# ============================================================================
import argparse
import re
import sys
from collections import Counter

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
STRIPE_LAYERS = {"Metal5", "TopMetal1"}
RAIL_LAYERS = {"Metal1"}


def via_layers(lef_files, def_file):
    """Metal layers of every via that LEF or DEF defines."""
    layers = {}
    for path in lef_files + [def_file]:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0].upper() == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif len(words) >= 2 and words[0] == "-" and path == def_file and "+ LAYERS" in line:
                    match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
                    layers[words[1]] = {match.group(1), match.group(2)}
                elif name and len(words) >= 2 and words[0].upper() == "LAYER":
                    layers[name].add(words[1])
                elif name and len(words) >= 2 and words[0].upper() == "END" and words[1] == name:
                    name = None
                elif line.startswith("END VIAS"):
                    break
    return {via: {layer for layer in found if "Metal" in layer} for via, found in layers.items()}


def sections(def_file, title):
    """Statements of one DEF section, one string each."""
    text = []
    with open(def_file) as file:
        inside = False
        for line in file:
            if line.startswith(title + " "):
                inside = True
                continue
            if inside and line.startswith("END " + title):
                break
            if inside:
                text.append(line)
    return " ".join(text).split(" ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("def_file")
    options = parser.parse_args()
    vias = via_layers(options.lef, options.def_file)
    misses = 0

    signal_use = Counter()
    routed = 0
    for statement in sections(options.def_file, "NETS"):
        if "ROUTED" not in statement:
            continue
        routed += 1
        name = statement.split()[1]
        for segment in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", statement)[1:]:
            words = segment.split(" + ")[0].split()
            used = {words[0]}
            for word in words[1:]:
                if word in vias:
                    used |= vias[word]
                elif re.match(r"^[A-Za-z_]", word) and word not in ("RECT", "MASK", "VIRTUAL", "TAPER", "STYLE"):
                    sys.exit(f"{name}: word not understood: {word}")
            signal_use[words[0]] += 1
            for layer in sorted(used - SIGNAL_LAYERS):
                misses += 1
                if misses <= 10:
                    print(f"MISS  signal net {name} uses {layer}")

    if not routed:
        print("MISS  no routed signal net: the layout is not routed")
        sys.exit(1)

    supply_use = Counter()
    for statement in sections(options.def_file, "SPECIALNETS"):
        if "ROUTED" not in statement:
            continue
        name = statement.split()[1]
        for segment in re.split(r"\s(?:\+ ROUTED|NEW)\s", statement)[1:]:
            words = segment.split()
            layer = words[0]
            shape = re.search(r"\+ SHAPE (\w+)", segment)
            shape = shape.group(1) if shape else "NONE"
            via = next((word for word in words if word in vias), None)
            if via:
                used = vias[via]
                if "TopMetal2" in used:
                    misses += 1
                    print(f"MISS  supply net {name} has a via to TopMetal2")
                continue
            supply_use[f"{layer} {shape}"] += 1
            allowed = RAIL_LAYERS if shape == "FOLLOWPIN" else STRIPE_LAYERS
            if layer not in allowed:
                misses += 1
                if misses <= 10:
                    print(f"MISS  supply net {name} has a {shape} wire on {layer}")

    print(f"signal wires on {', '.join(f'{layer} {count}' for layer, count in sorted(signal_use.items()))} "
          f"in {routed} routed nets")
    print(f"supply wires on {', '.join(f'{key} {count}' for key, count in sorted(supply_use.items()))}")
    if misses:
        print(f"MISS  {misses} wires on layers outside the targets")
        sys.exit(1)


if __name__ == "__main__":
    main()
