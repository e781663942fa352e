"""Placement picture coloured by unit, from a database that keeps the synthesis hierarchy.

The odb module exists only inside OpenROAD and klayout only in the EDA Python, so the database is read in one
run and drawn in another:
    openroad -python -exit scripts/unit_image.py --odb 6_final.odb --json units.json
    $PYTHON_EXE scripts/unit_image.py --json units.json --image units.png
"""

import argparse
import json
import re

UNITS = {
    "u_nco_source": "#4e79a7",
    "u_deviation": "#f28e2b",
    "u_crossover": "#e15759",
    "u_delay_line": "#76b7b2",
    "u_equalizer": "#59a14f",
    "u_lms_update": "#edc948",
    "u_capture": "#b07aa1",
    "u_output_stage": "#ff9da7",
    "u_ahb_bridge": "#9c755f",
    "u_register_file": "#2f4b7c",
    "u_sequencer": "#a2a83a",
}
TOP_COLOR = "#bdbdbd"
CLOCK_COLOR = "#d62728"
SPARE_GROUP = re.compile(r"spare_x\d+y\d+")

INTERFACES = {"dds_": "DDS", "sdm_": "sigma-delta", "cal_": "calibration", "ahb_": "AHB"}
TEST_PORTS = ("scan_", "test_mode")
TEST_COLOR = "#8c8c8c"
CLOCK_PORT = "core_clk"

# bins are two rows high and as wide, starting on the core origin
BIN_ROWS = 2

SIDE_MARGIN = 170
TOP_MARGIN = 70


def collect(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    top = block.getTopModule()

    def box(rect):
        return [rect.xMin() / micron, rect.yMin() / micron, rect.xMax() / micron, rect.yMax() / micron]

    children = {child.getName() for child in top.getChildren()}
    missing = [name for name in UNITS if name not in children]
    if missing:
        raise SystemExit(f"FAIL: no hierarchy instance {', '.join(missing)} in {odb_path}")

    def unit_of(module):
        while module is not None and module.getModInst() is not None:
            parent = module.getModInst().getParent()
            if parent.getId() == top.getId():
                return module.getModInst().getName()
            module = parent
        return None

    # cells and macros
    cells = {}
    macros = []
    spares = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        group = SPARE_GROUP.match(inst.getName())
        if group:
            x0, y0, x1, y1 = box(inst.getBBox())
            extent = spares.setdefault(group.group(0), [x0, y0, x1, y1])
            spares[group.group(0)] = [min(extent[0], x0), min(extent[1], y0), max(extent[2], x1), max(extent[3], y1)]
            continue
        unit = unit_of(inst.getModule())
        if master.isBlock():
            macros.append({"name": inst.getName(), "unit": unit, "box": box(inst.getBBox())})
        elif master.getType() == "CORE":
            cells.setdefault(unit if unit in UNITS else "", []).append(box(inst.getBBox()))

    if not macros:
        raise SystemExit(f"FAIL: no SRAM in {odb_path}")

    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            ports.append({"name": bterm.getName(), "box": box(bpin.getBBox())})

    row_height = block.getRows()[0].getSite().getHeight() / micron
    with open(json_path, "w") as out:
        source = "/".join(odb_path.split("/")[-2:])
        json.dump({"design": block.getName(), "source": source, "die": box(block.getDieArea()),
                   "core": box(block.getCoreArea()), "row_height": row_height, "cells": cells, "macros": macros,
                   "ports": ports, "spares": spares}, out)
    print(f"{sum(len(boxes) for boxes in cells.values())} cells, {len(macros)} macros, {len(spares)} spare groups, "
          f"{len(ports)} pins written to {json_path}")


def render(json_path, image_path, width):
    import numpy
    import klayout.db as kdb
    import klayout.lay as lay

    with open(json_path) as source:
        data = json.load(source)
    die = data["die"]
    core = data["core"]

    # sizes are counted in pixels of the finished picture, in which the klayout font is about 7 by 12
    px = (die[2] - die[0]) / (width - 2 * SIDE_MARGIN)
    char = 7.5 * px
    line = 18 * px

    layout = kdb.Layout()
    layout.dbu = 0.01
    picture = layout.create_cell("picture")
    layers = {}

    def layer(name, fill, frame=None):
        if name not in layers:
            layers[name] = (layout.layer(len(layers) + 1, 0), fill, frame or fill)
        return picture.shapes(layers[name][0])

    # klayout marks each text origin with a dot in the layer's frame colour, which is therefore set to the
    # colour behind the text, and the text colour itself is set for the whole view
    def text(string, x, y, anchor="left", background="#ffffff"):
        label = kdb.DText(string, x, y)
        label.halign = {"left": kdb.DText.HAlignLeft, "center": kdb.DText.HAlignCenter,
                        "right": kdb.DText.HAlignRight}[anchor]
        label.valign = kdb.DText.VAlignCenter
        layer("text " + background, background).insert(label)

    def pale(color):
        return "#" + "".join(f"{value + (255 - value) * 3 // 4:02x}"
                             for value in bytes.fromhex(color[1:]))

    # units
    # Each bin takes the unit with the most cell area in it and its eight neighbours, and stays white where
    # cells cover less than a fifth of that neighbourhood, so sparse corners read as empty.
    pitch = BIN_ROWS * data["row_height"]
    columns = int((core[2] - core[0]) / pitch) + 1
    rows = int((core[3] - core[1]) / pitch) + 1
    names = [""] + list(UNITS)
    area = numpy.zeros((len(names), rows + 2, columns + 2))
    for number, name in enumerate(names):
        boxes = numpy.array(data["cells"].get(name, []), dtype=float).reshape(-1, 4)
        column = (((boxes[:, 0] + boxes[:, 2]) / 2 - core[0]) // pitch).astype(int).clip(0, columns - 1)
        row = (((boxes[:, 1] + boxes[:, 3]) / 2 - core[1]) // pitch).astype(int).clip(0, rows - 1)
        cell_area = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
        numpy.add.at(area[number], (row + 1, column + 1), cell_area)
    smooth = sum(area[:, 1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    owner = smooth.argmax(axis=0)
    owner[smooth.sum(axis=0) < 0.2 * 9 * pitch * pitch] = -1
    for number, name in enumerate(names):
        region = kdb.Region()
        for row, column in zip(*numpy.nonzero(owner == number)):
            x = core[0] + column * pitch
            y = core[1] + row * pitch
            region.insert(kdb.DBox(x, y, x + pitch, y + pitch).to_itype(layout.dbu))
        layer("unit " + name, UNITS.get(name, TOP_COLOR)).insert(region.merged())

    # macros
    for macro in data["macros"]:
        color = pale(UNITS.get(macro["unit"], TOP_COLOR))
        layer("macro " + color, color, "#000000").insert(kdb.DBox(*macro["box"]))
        x0, y0, x1, y1 = macro["box"]
        text(macro["name"].replace("/", "/\n"), (x0 + x1) / 2, (y0 + y1) / 2, "center", color)

    # spare groups, drawn at least 4 px high so that each one shows
    for x0, y0, x1, y1 in data.get("spares", {}).values():
        grow = max(0.0, (4 * px - (y1 - y0)) / 2)
        layer("spare", "#000000").insert(kdb.DBox(x0, y0 - grow, x1, y1 + grow))

    outline = kdb.Region(kdb.DBox(*die).to_itype(layout.dbu))
    layer("die", "#000000").insert(outline - outline.sized(-int(px / layout.dbu)))

    # pins, with each interface marked on the die side its pins sit on
    tick = 6 * px
    spans = {}
    clock = None
    for port in data["ports"]:
        x0, y0, x1, y1 = port["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(distance, key=distance.get)
        along = y if side in ("left", "right") else x
        if side == "left":
            layer("pin", "#000000").insert(kdb.DBox(die[0] - tick, y - px, die[0], y + px))
        elif side == "right":
            layer("pin", "#000000").insert(kdb.DBox(die[2], y - px, die[2] + tick, y + px))
        elif side == "bottom":
            layer("pin", "#000000").insert(kdb.DBox(x - px, die[1] - tick, x + px, die[1]))
        else:
            layer("pin", "#000000").insert(kdb.DBox(x - px, die[3], x + px, die[3] + tick))
        for prefix, label in INTERFACES.items():
            if port["name"].startswith(prefix):
                spans.setdefault((label, side), []).append(along)
        if port["name"].startswith(TEST_PORTS):
            spans.setdefault(("scan", side), []).append(along)
        if port["name"] == CLOCK_PORT:
            clock = (side, x, y)
    found = {label for label, side in spans}
    missing = [label for label in INTERFACES.values() if label not in found] + ([] if clock else [CLOCK_PORT])
    if missing:
        raise SystemExit(f"FAIL: no pins for {', '.join(missing)} in {json_path}")

    near, far = 9 * px, 13 * px
    for (label, side), positions in spans.items():
        low, high = min(positions) - 2 * px, max(positions) + 2 * px
        middle = (low + high) / 2
        count = f"{label} ({len(positions)})"
        bar = layer("interface " + label, TEST_COLOR if label == "scan" else "#000000")
        if side == "left":
            bar.insert(kdb.DBox(die[0] - far, low, die[0] - near, high))
            text(count, die[0] - far - char, middle, anchor="right")
        elif side == "right":
            bar.insert(kdb.DBox(die[2] + near, low, die[2] + far, high))
            text(count, die[2] + far + char, middle)
        elif side == "bottom":
            bar.insert(kdb.DBox(low, die[1] - far, high, die[1] - near))
            text(count, middle, die[1] - far - line / 2, anchor="center")
        else:
            bar.insert(kdb.DBox(low, die[3] + near, high, die[3] + far))
            text(count, middle, die[3] + far + line / 2, anchor="center")

    # clock entry
    side, x, y = clock
    arrow = kdb.DPolygon([kdb.DPoint(0, 0), kdb.DPoint(-24 * px, 8 * px), kdb.DPoint(-24 * px, -8 * px)])
    turn = {"left": 0, "bottom": 90, "right": 180, "top": 270}[side]
    layer("clock", CLOCK_COLOR).insert(arrow.transformed(kdb.DCplxTrans(1, turn, False, x, y)))
    tail = kdb.DCplxTrans(1, turn, False, x, y) * kdb.DPoint(-24 * px - char, 0)
    text(CLOCK_PORT, tail.x, tail.y, {"left": "right", "right": "left"}.get(side, "center"))

    # title
    left = die[0] - SIDE_MARGIN * px + 2 * char
    right = die[2] + SIDE_MARGIN * px
    text(f"{data['design']}  {data['source']}  standard cells by unit, spare groups in black  (make picture-units)", left - char,
         die[3] + TOP_MARGIN * px - line)

    # legend, three columns under the die
    entries = [(name, UNITS[name], area[names.index(name)].sum()) for name in UNITS]
    entries.append(("top level, reset synchronizers", TOP_COLOR, area[0].sum()))
    column_width = (right - left) / 3
    top = die[1] - 3.5 * line
    text("standard cell area in um2 by unit", left + 3 * char, top)
    for index, (name, color, unit_area) in enumerate(entries):
        x = left + (index // 4) * column_width
        y = top - (index % 4 + 1) * line
        swatch = kdb.DBox(x, y - 5 * px, x + 2 * char, y + 5 * px)
        layer("unit " + (name if name in UNITS else ""), color).insert(swatch)
        text(f"{unit_area:>7,.0f}  {name}", x + 3 * char, y)
    y = top - 5 * line
    layer("macro #ffffff", "#ffffff", "#000000").insert(kdb.DBox(left, y - 5 * px, left + 2 * char, y + 5 * px))
    text("SRAM, filled in a pale tone of its unit", left + 3 * char, y)
    x = left + column_width
    layer("scale", "#000000").insert(kdb.DBox(x, y - px, x + 200, y + px))
    text("200 um", x + 200 + char, y)
    x = left + 2 * column_width
    text(f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um", x, y)
    if data.get("spares"):
        y -= line
        layer("spare", "#000000").insert(kdb.DBox(left, y - 3 * px, left + 2 * char, y + 3 * px))
        text(f"spare group ({len(data['spares'])}), not counted in its unit", left + 3 * char, y)

    # drawing order, last on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    order = ("unit", "macro", "spare", "die", "scale", "interface", "pin", "clock", "text")
    for name in sorted(layers, key=lambda name: order.index(name.split()[0])):
        index, fill, frame = layers[name]
        node = lay.LayerPropertiesNode()
        node.source_layer_index = index
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0
        node.name = name
        view.insert_layer(view.end_layers(), node)

    frame = kdb.DBox(left - 2 * char, top - 7 * line, right, die[3] + TOP_MARGIN * px)
    height = round(frame.height() / px)
    view.save_image_with_options(image_path, width, height, 0, 1, 1, frame, False)
    print(f"{image_path}: {width} x {height} px")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--json", required=True)
    parser.add_argument("--image")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    if args.odb:
        collect(args.odb, args.json)
    else:
        render(args.json, args.image, args.width)


if __name__ == "__main__":
    main()
