import argparse
import re
import sys
from collections import Counter

import pya

ORIENTATIONS = {name: trans.rot for name, trans in (
    ("N", pya.Trans.R0), ("S", pya.Trans.R180), ("W", pya.Trans.R90), ("E", pya.Trans.R270),
    ("FN", pya.Trans.M90), ("FS", pya.Trans.M0), ("FW", pya.Trans.M45), ("FE", pya.Trans.M135))}
ORIENTATION_NAMES = {code: name for name, code in ORIENTATIONS.items()}
INSTANCE_NAME = 1  # property key of the instance names the DEF reader writes


def cannot_run(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        cannot_run(f"DEF {path}: {error.strerror}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for section, match in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("COMPONENTS", body)):
        if not match:
            cannot_run(f"DEF {path}: no {section} section")

    scale = 1.0 / int(units.group(1))
    points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = pya.DBox(min(p[0] for p in points), min(p[1] for p in points),
                       max(p[0] for p in points), max(p[1] for p in points))

    components = []
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in body.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        found = placement.search(statement)
        location = (int(found.group(1)) * scale, int(found.group(2)) * scale, found.group(3)) if found else None
        components.append((tokens[1], tokens[2], location))
    return design.group(1), die_box, components


def read_gds(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"GDS {path}: {error}")
    return layout


def layer_counts(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] += size
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True, help="assembled layout of the top")
    parser.add_argument("--blocks", nargs="+", required=True, help="layouts of the partitions")
    parser.add_argument("--allow-empty", default="fake.*", help="cells that may stay empty")
    args = parser.parse_args()

    design, die_box, components = read_def(args.def_file)
    layout = read_gds(args.gds)
    top = layout.cell(design)
    if top is None:
        cannot_run(f"GDS {args.gds}: no cell {design}")
    blocks = {}
    for path in args.blocks:
        block_layout = read_gds(path)
        if len(block_layout.top_cells()) != 1:
            cannot_run(f"GDS {path}: expected one top cell, found {len(block_layout.top_cells())}")
        blocks[block_layout.top_cell().name] = block_layout
    results = []

    # DIE AREA
    box = top.dbbox()
    results.append((box == die_box, f"die area: {design} box {box} against DIEAREA {die_box}"))

    # PARTITIONS
    partitions = {name: (master, location) for name, master, location in components if master in blocks}
    if not partitions:
        cannot_run(f"DEF {args.def_file}: no instance of {' '.join(blocks)}")
    placed = {}
    for instance in top.each_inst():
        if instance.has_prop_id() and instance.property(INSTANCE_NAME) in partitions:
            placed[instance.property(INSTANCE_NAME)] = instance
    for name, (master, location) in sorted(partitions.items()):
        instance = placed.get(name)
        if instance is None:
            results.append((False, f"{name}: no instance of that name in {design}"))
            continue
        cell = instance.cell.name
        if location is None or location[2] not in ORIENTATIONS:
            results.append((False, f"{name}: no placement in the DEF"))
            continue
        if instance.cell.bbox().empty():
            results.append((False, f"{name}: {cell} is an empty cell"))
            continue
        corner = instance.dbbox().p1
        where = f"({corner.x:g}, {corner.y:g}) {ORIENTATION_NAMES[instance.trans.rot]}"
        expected = f"({location[0]:g}, {location[1]:g}) {location[2]}"
        matches = (cell == master and not instance.is_complex()
                   and instance.trans.rot == ORIENTATIONS[location[2]]
                   and abs(corner.x - location[0]) < layout.dbu / 2 and abs(corner.y - location[1]) < layout.dbu / 2)
        results.append((matches, f"{name}: {cell} at {where} in GDS, {master} at {expected} in DEF"))

    # PARTITION LAYOUT
    # Only the partition's own shapes and instances are compared. Its standard cells are merged with the kit's
    # copies of the same name when the top is assembled, so their shape counts are not those of the block GDS.
    for master, block_layout in sorted(blocks.items()):
        reference = block_layout.top_cell()
        cell = layout.cell(master)
        if cell is None:
            results.append((False, f"{master} layout: no such cell in {args.gds}"))
            continue
        counts, expected = layer_counts(layout, cell), layer_counts(block_layout, reference)
        differing = sum(1 for key in set(counts) | set(expected) if counts[key] != expected[key])
        matches = (cell.dbbox() == reference.dbbox() and differing == 0
                   and cell.child_instances() == reference.child_instances())
        results.append((matches, f"{master} layout: box {cell.dbbox()}, {sum(counts.values())} shapes, "
                                 f"{cell.child_instances()} instances, against box {reference.dbbox()}, "
                                 f"{sum(expected.values())} shapes, {reference.child_instances()} instances "
                                 f"({differing} layers differ)"))

    # MASTERS
    allowed = re.compile(args.allow_empty)
    masters = Counter(master for _, master, _ in components if master not in blocks)
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            results.append((False, f"master {master}: {count} instances, no such cell in the GDS"))
        elif cell.bbox().empty():
            results.append((bool(allowed.fullmatch(master)), f"master {master}: {count} instances, empty cell"))
        else:
            results.append((True, f"master {master}: {count} instances, box {cell.dbbox()}"))

    # OTHER EMPTY CELLS
    for cell in layout.each_cell():
        if cell.name not in masters and cell.bbox().empty():
            if allowed.fullmatch(cell.name):
                results.append((True, f"cell {cell.name}: empty, allowed as a kit model without layout"))
            else:
                results.append((False, f"cell {cell.name}: empty"))

    failed = 0
    for passed, message in results:
        print(f"{'PASS' if passed else 'FAIL'} {message}")
        failed += not passed
    print(f"check_assembly {design}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
