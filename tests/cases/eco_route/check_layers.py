#!/usr/bin/env python3
"""Shapes and texts of the named layers, every purpose, must be the same in two GDS files of one top cell."""

import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SOURCE = re.compile(r"^\s*(\d+)/(\d+)")


def layer_numbers(path, names):
    """GDS layer/datatype of every purpose of each named layer in the PDK's layer properties."""
    found = collections.defaultdict(set)
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = SOURCE.match(entry.findtext("source") or "")
        if match and name.split(".")[0] in names:
            found[name.split(".")[0]].add((int(match.group(1)), int(match.group(2))))
    return found


def texts(layout, cell, index):
    found = collections.Counter()
    shapes = layout.begin_shapes(cell, index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="layer names, comma separated")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = [name.strip() for name in args.layers.split(",") if name.strip()]
    properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                              "sg13g2.lyp")
    try:
        numbers = layer_numbers(properties, names)
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: {properties} cannot be read: {error}")
        return 1
    missing = [name for name in names if name not in numbers]
    if missing:
        print(f"FAIL: the PDK's layer properties name no layer {', '.join(missing)}")
        return 1

    layouts = {}
    for side, path in (("before", args.before), ("after", args.after)):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL: {path} cannot be read: {error}")
            return 1
        if not layout.has_cell(args.top):
            print(f"FAIL: {path} has no cell {args.top}")
            return 1
        layouts[side] = layout
    if layouts["before"].dbu != layouts["after"].dbu:
        print("FAIL: the database units differ")
        return 1

    store = db.DeepShapeStore()
    store.threads = args.threads
    failures = []
    print(f"{'layer':<12} {'gds':>7} {'before':>10} {'after':>10} {'xor':>8} {'texts':>6}")
    for name in names:
        for number in sorted(numbers[name]):
            regions, labels = {}, {}
            for side, layout in layouts.items():
                index = layout.find_layer(*number)
                top = layout.cell(args.top)
                if index is None:
                    regions[side], labels[side] = db.Region(), collections.Counter()
                else:
                    regions[side] = db.Region(layout.begin_shapes(top, index), store)
                    labels[side] = texts(layout, top, index)
            if regions["before"].is_empty() and regions["after"].is_empty() and not labels["before"] \
                    and not labels["after"]:
                continue
            polygons = (regions["before"] ^ regions["after"]).count()
            moved = sum(((labels["before"] - labels["after"]) + (labels["after"] - labels["before"])).values())
            print(f"{name:<12} {number[0]:>3}/{number[1]:<3} {regions['before'].count():>10} "
                  f"{regions['after'].count():>10} {polygons:>8} {moved:>6}")
            if polygons or moved:
                failures.append(f"{name} {number[0]}/{number[1]}")
    if failures:
        print(f"FAIL: layers changed: {', '.join(failures)}")
        return 1
    print(f"PASS: {', '.join(names)} are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
