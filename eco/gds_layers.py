#!/usr/bin/env python3
# ============================================================================
# gds_layers.py   Layer-by-layer XOR of two GDS files
# ============================================================================
"""Compares the flattened top cells of two GDS files layer by layer, and the
placements and cell definitions under them. Exit code 0 means that only
the allowed layers differ, 1 that something else differs, and 2 that the
comparison could not be made."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
GDS_HEADER  = b"\x00\x06\x00\x02"
EXAMPLES    = 5


class CannotCompare(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def kit_layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_TABLE)
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotCompare(f"layer table {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names[int(source[1]), int(source[2])] = entry.findtext("name").removesuffix(".drawing")
    if not names:
        raise CannotCompare(f"layer table {path}: no layers")
    return names


def allowed_layers(items, names):
    """A kit name allows every datatype of its layer (Metal1), a name with
    its purpose only that datatype (Metal1.pin), and so does a number pair."""
    allowed = set()
    for item in filter(None, ",".join(items).replace(" ", "").split(",")):
        pair = re.fullmatch(r"(\d+)/(\d+)", item)
        if pair:
            allowed.add((int(pair[1]), int(pair[2])))
            continue
        found = {key for key, name in names.items() if item in (name, name.split(".")[0])}
        if not found:
            raise CannotCompare(f"--allow {item}: no such layer in the kit's layer table")
        allowed |= found
    return allowed


def read_gds(path):
    try:
        with open(path, "rb") as file:
            header = file.read(4)
    except OSError as error:
        raise CannotCompare(f"{path}: {error}")
    if header != GDS_HEADER:
        raise CannotCompare(f"{path}: not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotCompare(f"{path}: {error}")

    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotCompare(f"{path}: {len(tops)} top cells")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        raise CannotCompare(f"{path}: cells placed but not defined: {' '.join(ghosts[:EXAMPLES])}")
    if all(tops[0].bbox(index).empty() for index in layout.layer_indexes()):
        raise CannotCompare(f"{path}: no shapes under the top cell {tops[0].name}")
    return layout


def layer_index(layout, key):
    """Index of a layer, made empty where the file has none."""
    return layout.layer(db.LayerInfo(*key))


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def occurrences(layout):
    """Number of flat placements of every cell under the top cell."""
    count = Counter({layout.top_cell().cell_index(): 1})
    for parent in layout.each_cell_top_down():
        for instance in layout.cell(parent).each_inst():
            count[instance.cell_index] += count[parent] * instance.size()
    return count


def flat_shapes(layout, index, count):
    return sum(number * layout.cell(cell).shapes(index).size() for cell, number in count.items())


# The XOR runs flat in tiles. Deep mode took up to two minutes a layer on the
# routed block, whose top cell holds some 700,000 placements of vias and cells.
def xor_region(base, revised, key, tile_um, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(tile_um, tile_um)
    # A frame is given because a layer of texts alone has no area to tile,
    # and its tiles would then come without the _tile region.
    processor.frame = base.top_cell().dbbox() + revised.top_cell().dbbox()
    processor.input("a", base.top_cell().begin_shapes_rec(layer_index(base, key)))
    processor.input("b", revised.top_cell().begin_shapes_rec(layer_index(revised, key)))
    difference = db.Region()
    processor.output("x", difference)
    processor.queue("_output(x, _tile & (a ^ b))")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference


# Texts carry no area. Those of the top cell are compared one by one, and
# those of the placed cells by their number, because the placements and
# definitions of the cells are compared on their own.
def texts(layout, key, count):
    top = layout.top_cell()
    index = layer_index(layout, key)
    own = Counter(str(shape.text) for shape in top.shapes(index).each(db.Shapes.STexts))
    placed = sum(number * sum(1 for _ in layout.cell(cell).shapes(index).each(db.Shapes.STexts))
                 for cell, number in count.items() if cell != top.cell_index())
    return own, placed


# ----------------------------------------------------------------------------
# Placements and cell definitions
# ----------------------------------------------------------------------------
def base_layer_cells(layout, allowed):
    """Names of the cells that hold shapes on a layer outside the allowed ones."""
    fixed = [index for key, index in layer_keys(layout).items() if key not in allowed]
    return {cell.name for cell in layout.each_cell()
            if any(not cell.bbox(index).empty() for index in fixed)}


def placement(instance):
    return (f"{instance.cell.name} {instance.dcplx_trans}"
            + (f" array {instance.na}x{instance.nb} {instance.da} {instance.db}" if instance.is_regular_array() else ""))


def top_placements(layout):
    return Counter(placement(instance) for instance in layout.top_cell().each_inst())


def definition(cell):
    layout = cell.layout()
    shapes = sorted(f"{layout.get_info(index)} {shape}"
                    for index in layout.layer_indexes() for shape in cell.shapes(index).each())
    return shapes, sorted(placement(instance) for instance in cell.each_inst())


def differing_definitions(base, revised):
    top = base.top_cell().name
    names = {cell.name for cell in base.each_cell()} | {cell.name for cell in revised.each_cell()}
    differing = []
    for name in sorted(names - {top, revised.top_cell().name}):
        if not base.has_cell(name) or not revised.has_cell(name):
            differing.append((name, "defined in one file only"))
        elif definition(base.cell(name)) != definition(revised.cell(name)):
            differing.append((name, "defined differently"))
    return differing


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(arguments, report):
    names   = kit_layer_names()
    allowed = allowed_layers(arguments.allow, names)
    base    = read_gds(arguments.base)
    revised = read_gds(arguments.revised)
    if abs(base.dbu - revised.dbu) > 1e-12:
        raise CannotCompare(f"database units differ: {base.dbu} and {revised.dbu} um")

    keys    = sorted(set(layer_keys(base)) | set(layer_keys(revised)))
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    counts  = occurrences(base), occurrences(revised)

    # Layers
    report(f"base     {arguments.base}  top cell {base.top_cell().name}")
    report(f"revised  {arguments.revised}  top cell {revised.top_cell().name}")
    report("")
    report(f"{'layer':<20} {'gds':>7} {'shapes base':>13} {'shapes revised':>15} {'xor um2':>14} {'texts':>6}  differs")
    failures = []
    for key in keys:
        name = names.get(key, "?")
        difference = xor_region(base, revised, key, arguments.tile, arguments.threads)
        xor_um2 = difference.area() * base.dbu ** 2
        (own_base, placed_base), (own_revised, placed_revised) = texts(base, key, counts[0]), texts(revised, key, counts[1])
        text_changes = sum(((own_base - own_revised) + (own_revised - own_base)).values()) + abs(placed_base - placed_revised)
        differs = "no"
        if not difference.is_empty() or text_changes:
            differs = "yes, allowed" if key in allowed else "yes"
            if key not in allowed:
                failures.append(name)
        report(f"{name:<20} {f'{key[0]}/{key[1]}':>7} {flat_shapes(base, layer_index(base, key), counts[0]):>13} "
               f"{flat_shapes(revised, layer_index(revised, key), counts[1]):>15} {xor_um2:>14.3f} {text_changes:>6}  {differs}")
        if not difference.is_empty():
            box = difference.bbox().to_dtype(base.dbu)
            report(f"{'':<20} {'':>7} differences within ({box.left:.2f}, {box.bottom:.2f}) to "
                   f"({box.right:.2f}, {box.top:.2f}) um")

    # Placements in the top cell
    fixed = base_layer_cells(base, allowed) | base_layer_cells(revised, allowed)
    placements = top_placements(base), top_placements(revised)
    only_base, only_revised = placements[0] - placements[1], placements[1] - placements[0]
    report("")
    for title, cells in (("cells on other layers", True), ("cells on allowed layers only", False)):
        removed = [entry for entry in only_base.elements() if (entry.split()[0] in fixed) == cells]
        added = [entry for entry in only_revised.elements() if (entry.split()[0] in fixed) == cells]
        verdict = "identical" if not removed and not added else f"{len(removed)} only in base, {len(added)} only in revised"
        report(f"top placements of {title}: {verdict}")
        for entry in removed[:EXAMPLES]:
            report(f"  base only     {entry}")
        for entry in added[:EXAMPLES]:
            report(f"  revised only  {entry}")
        if cells and (removed or added):
            failures.append("placements")

    # Cell definitions
    differing = differing_definitions(base, revised)
    report(f"cell definitions: {'identical' if not differing else f'{len(differing)} differ'}")
    for name, how in differing:
        report(f"  {name:<40} {how}{'' if name in fixed else ', allowed layers only'}")
        if name in fixed and how == "defined differently":
            failures.append(f"cell {name}")

    report("")
    if unknown:
        raise CannotCompare(f"layers not in the kit's layer table: {' '.join(unknown)}")
    if failures:
        report(f"FAIL: outside the allowed layers, these differ: {' '.join(failures)}")
        return 1
    report("PASS: nothing outside the allowed layers differs")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base revision")
    parser.add_argument("revised", help="GDS of the revision")
    parser.add_argument("--allow", action="append", default=[],
                        help="layers that may differ, comma-separated kit names (Metal1, Metal1.pin) or pairs (8/0)")
    parser.add_argument("--out", help="report file, also printed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    arguments = parser.parse_args()

    lines = []

    def report(line):
        print(line, flush=True)
        lines.append(line)

    start = time.time()
    try:
        status = compare(arguments, report)
    except CannotCompare as error:
        report(f"ERROR: {error}")
        status = 2
    except Exception as error:
        report(f"ERROR: comparison stopped: {type(error).__name__}: {error}")
        status = 2
    report(f"runtime {time.time() - start:.0f} s on {arguments.threads} threads")
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
