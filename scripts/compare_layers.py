#!/usr/bin/env python3
"""Masks of two GDS files of one top cell, compared layer by layer after flattening."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"ERROR: {error}")
    sys.exit(2)

NUMBER = re.compile(r"(\d+)/(\d+)")
TEXT_KEY = "string"


class CompareError(Exception):
    pass


def kit_names(path):
    """Name of every layer/datatype in the PDK's layer properties, such as Activ.drawing."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = NUMBER.search(entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def kit_back_end(path):
    """Metal1 and every via and metal that the technology's connectivity stacks above it."""
    connections = [[name.strip() for name in (entry.text or "").split(",")]
                   for entry in ElementTree.parse(path).getroot().iter("connection")]
    stack = {"Metal1"}
    grown = True
    while grown:
        grown = False
        for names in connections:
            if names[0] in stack and not set(names[1:]) <= stack:
                stack.update(names[1:])
                grown = True
    if len(stack) < 3:
        raise CompareError(f"{path} stacks no via and metal on Metal1")
    return stack


def mask(name):
    return name.split(".")[0]


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} cannot be read: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells, so --top must name one")
        top = tops[0]
    return layout, top


def occurrences(layout, top):
    """How often each cell is placed in the flattened top cell."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + counts[index] * instance.size()
    return counts


def device_cells(layout, top, base_indexes):
    """Cells below the top that hold shapes of a base layer, and every cell they place."""
    holds = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in base_indexes) or \
                any(child in holds for child in cell.each_child_cell()):
            holds.add(index)
    holds.discard(top.cell_index())
    chosen = set(holds)
    for index in holds:
        chosen.update(layout.cell(index).called_cells())
    return chosen


def shape_counts(layout, placed, layer, cells=None):
    """Polygons and texts of one layer in the flattened top cell, or in the given cells only."""
    polygons = texts = 0
    for index, count in placed.items():
        if cells is not None and index not in cells:
            continue
        shapes = layout.cell(index).shapes(layer)
        if shapes.is_empty():
            continue
        labels = db.Texts(shapes).count()
        texts += count * labels
        polygons += count * (shapes.size() - labels)
    return polygons, texts


def iterator(layout, top, layer, cells=None):
    shapes = layout.begin_shapes(top, layer)
    if cells is not None:
        shapes.unselect_all_cells()
        shapes.select_cells(list(cells))
    return shapes


def label(row):
    layer, datatype = row["number"]
    return f"{row['name']} {layer}/{datatype}" + (" in cells" if row["scope"] == "cells" else "")


def keep_set(entries, names, base_numbers):
    keep = set()
    for entry in entries:
        match = NUMBER.fullmatch(entry)
        if entry == "base":
            chosen = {(number, "cells") for number in names} | {(number, "all") for number in base_numbers}
        elif match:
            number = (int(match.group(1)), int(match.group(2)))
            chosen = {(number, "all")} if number in names else set()
        else:
            chosen = {(number, "all") for number, name in names.items() if entry in (name, mask(name))}
        if not chosen:
            raise CompareError(f"the PDK names no layer {entry}")
        keep |= chosen
    if not keep:
        raise CompareError("--keep names no layer")
    return keep


def compare(args):
    start = time.time()

    # layer names and stack of the kit
    if not os.environ.get("PDK_ROOT"):
        raise CompareError("PDK_ROOT is not set")
    tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
    try:
        names = kit_names(os.path.join(tech, "sg13g2.lyp"))
        back_end = kit_back_end(os.path.join(tech, "sg13g2.lyt"))
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"the PDK's layer files in {tech} cannot be read: {error}")
    if not names:
        raise CompareError(f"{tech}/sg13g2.lyp names no layer")
    base_numbers = {number for number, name in names.items() if mask(name) not in back_end}
    keep = keep_set([entry for entry in re.split(r"[\s,]+", args.keep) if entry], names, base_numbers)

    # both layouts
    sides = {}
    for side, path in (("before", args.before), ("after", args.after)):
        layout, top = read_layout(path, args.top)
        sides[side] = {"layout": layout, "top": top}
    if sides["before"]["top"].name != sides["after"]["top"].name:
        raise CompareError(f"the top cells differ ({sides['before']['top'].name} and {sides['after']['top'].name})")
    dbu = sides["before"]["layout"].dbu
    if abs(sides["after"]["layout"].dbu - dbu) > 1e-12:
        raise CompareError(f"the database units differ ({dbu} and {sides['after']['layout'].dbu} um)")

    numbers = set()
    for side in sides.values():
        layout = side["layout"]
        side["layers"] = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            side["layers"][(info.layer, info.datatype)] = index
        numbers |= set(side["layers"])
        side["placed"] = occurrences(layout, side["top"])
        side["cells"] = device_cells(layout, side["top"],
                                     [index for number, index in side["layers"].items() if number in base_numbers])
    unknown = sorted(number for number in numbers if number not in names)
    if unknown:
        raise CompareError("the PDK names no layer " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

    # rows: every layer of the flattened top cell, and each back-end layer again inside the cells that hold
    # devices, which leaves out the top cell's routing and its via cells
    rows = []
    for number in sorted(numbers):
        for scope in ("all", "cells"):
            if scope == "cells" and number in base_numbers:
                continue
            row = {"number": number, "scope": scope, "name": names[number], "kept": (number, scope) in keep}
            for side_name, side in sides.items():
                index = side["layers"].get(number)
                cells = side["cells"] if scope == "cells" else None
                row[side_name] = (0, 0) if index is None else shape_counts(side["layout"], side["placed"], index, cells)
            if any(row["before"]) or any(row["after"]):
                rows.append(row)

    # XOR of every row and texts without a match, in tiles
    # Each text becomes a box of 2 dbu that carries its string, so the boolean with the same-properties
    # constraint keeps a text whose string changed at the same place.
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    # The processor holds no reference to its inputs, so they are kept here until it has run.
    inputs = []
    for position, row in enumerate(rows):
        for side_name, side in sides.items():
            index = side["layers"].get(row["number"])
            cells = side["cells"] if row["scope"] == "cells" else None
            polygons = db.Region() if index is None else iterator(side["layout"], side["top"], index, cells)
            inputs.append(polygons)
            processor.input(f"{side_name}{position}", polygons)
            if row["before"][1] or row["after"][1]:
                texts = db.Texts() if index is None else db.Texts(iterator(side["layout"], side["top"], index, cells))
                inputs.append(texts)
                processor.input(f"{side_name}_texts{position}", texts)
        row["xor"], row["unmatched"] = db.Region(), (db.Region(), db.Region())
        processor.output(f"xor{position}", row["xor"])
        processor.queue(f"_output(xor{position}, before{position} ^ after{position}, true)")
        if row["before"][1] or row["after"][1]:
            processor.output(f"old_only{position}", row["unmatched"][0])
            processor.output(f"new_only{position}", row["unmatched"][1])
            processor.queue(
                f"var old = before_texts{position}.polygons(1, '{TEXT_KEY}'); "
                f"var new = after_texts{position}.polygons(1, '{TEXT_KEY}'); "
                f"_output(old_only{position}, old.not(new, Region.SamePropertiesConstraint), true); "
                f"_output(new_only{position}, new.not(old, Region.SamePropertiesConstraint), true)")
    processor.execute("layer comparison")

    for row in rows:
        row["area"] = row["xor"].area() * dbu * dbu
        row["texts"] = sum(unmatched.merged().count() for unmatched in row["unmatched"])
        row["changed"] = not row["xor"].is_empty() or row["texts"] > 0

    # table
    table = [f"{'layer':<20} {'gds':>7} {'scope':<5} {'keep':<4} {'before':>9} {'after':>9} "
             f"{'xor_um2':>12} {'texts':>6}  verdict"]
    for row in rows:
        verdict = "same"
        if row["changed"]:
            verdict = "FAIL" if row["kept"] else "changed"
        layer, datatype = row["number"]
        table.append(f"{row['name']:<20} {layer:>3}/{datatype:<3} {row['scope']:<5} {'yes' if row['kept'] else '-':<4} "
                     f"{sum(row['before']):>9} {sum(row['after']):>9} {row['area']:>12.4f} {row['texts']:>6}  {verdict}")
    masks = []
    for row in rows:
        if row["scope"] == "all" and row["area"] > 0 and mask(row["name"]) not in masks:
            masks.append(mask(row["name"]))
    changed = [label(row) for row in rows if row["changed"]]
    failed = [row for row in rows if row["changed"] and row["kept"]]
    table.append(f"changed masks: {', '.join(masks) if masks else 'none'}")
    table.append(f"changed layers: {', '.join(changed) if changed else 'none'}")
    print("\n".join(table))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(table) + "\n")

    print(f"{len(rows)} layers of {sides['before']['top'].name} compared in {time.time() - start:.0f} s "
          f"with {args.threads} threads")
    if failed:
        print("FAIL: kept layers changed: " + ", ".join(label(row) for row in failed))
        return 1
    print(f"PASS: every kept layer is the same, {len(changed)} of {len(rows)} layers changed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", help="top cell, by default the one top cell of each file")
    parser.add_argument("--keep", default="base",
                        help="layers that must stay the same: names (Metal4, Activ.drawing), numbers (50/0) "
                             "or base, which stands for every layer below Metal1 and the cells' own shapes")
    parser.add_argument("--out", help="write the table here as well")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    args = parser.parse_args()
    try:
        return compare(args)
    except CompareError as error:
        print(f"ERROR: {error}")
        return 2
    except Exception as error:
        print(f"ERROR: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
