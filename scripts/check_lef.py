#!/usr/bin/env python3
"""Pin sides, supply layers and obstructions of the macro's abstract LEF."""

import argparse
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# the same sides as the floorplan check applies to the placed database
PIN_RULES = [
    (r"^(core_clk|core_rst_n)$", lambda edge, along, x, y: edge in ("left", "bottom") and x < 60 and y < 60,
     "in the lower-left corner"),
    (r"^cal_", lambda edge, along, x, y: edge == "left" and y >= 45 and along < 0.5,
     "on the left edge above the clock"),
    (r"^(test_mode|scan_enable|scan_in|scan_out)", lambda edge, along, x, y: edge == "left", "on the left edge"),
    (r"^dds_", lambda edge, along, x, y: edge == "bottom" and along <= 0.5, "on the left half of the bottom edge"),
    (r"^sdm_", lambda edge, along, x, y: edge == "right" and 1 / 3 <= along <= 2 / 3,
     "in the middle of the right edge"),
    (r"^(ahb_|fabric_)", lambda edge, along, x, y: edge == "top" and 1 / 4 <= along <= 3 / 4,
     "at the centre of the top edge"),
]
TOLERANCE = 0.001


class Unparsed(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def statements(path):
    """Statements of the file as (line, words), a block's opening or closing line counting as one."""
    found, words, start = [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in line.split():
                if start is None:
                    start = number
                if word == ";":
                    found.append((start, words))
                    words, start = [], None
                    continue
                closed = word.endswith(";")
                words.append(word.rstrip(";"))
                if closed:
                    found.append((start, words))
                    words, start = [], None
            # openers and END lines carry no semicolon
            if words and (words[0] in ("MACRO", "PIN", "PORT", "OBS", "UNITS", "END")):
                found.append((start, words))
                words, start = [], None
    if words:
        found.append((start, words))
    return found


def numbers(words, count, line):
    try:
        values = [float(word) for word in words]
    except ValueError:
        values = []
    if len(values) != count:
        raise Unparsed(f"line {line}: {' '.join(words)}")
    return values


def parse(path, failures):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    stack = ["LIBRARY"]
    pin, layer = None, None
    for line, words in statements(path):
        keyword, context = words[0], stack[-1]
        text = " ".join(words)
        try:
            if keyword == "END":
                if len(stack) == 1:
                    if words[1:] != ["LIBRARY"]:
                        raise Unparsed(f"line {line}: {text}")
                    stack.append("DONE")
                    continue
                expected = {"UNITS": ["UNITS"], "MACRO": [macro.get("name")], "PIN": [pin and pin["name"]],
                            "PORT": [], "OBS": []}.get(context)
                if expected is None or words[1:] != expected:
                    raise Unparsed(f"line {line}: {text} closes {context}")
                stack.pop()
                layer = None
            elif context == "LIBRARY":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and len(words) == 2:
                    pass
                elif keyword == "UNITS" and len(words) == 1:
                    stack.append("UNITS")
                elif keyword == "MACRO" and len(words) == 2 and "name" not in macro:
                    macro["name"] = words[1]
                    stack.append("MACRO")
                else:
                    raise Unparsed(f"line {line}: {text}")
            elif context == "UNITS":
                if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                    raise Unparsed(f"line {line}: {text}")
            elif context == "MACRO":
                if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                    pass
                elif keyword == "ORIGIN":
                    macro["origin"] = tuple(numbers(words[1:], 2, line))
                elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = tuple(numbers([words[1], words[3]], 2, line))
                elif keyword == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                    if pin["name"] in macro["pins"]:
                        raise Unparsed(f"line {line}: a second PIN {pin['name']}")
                    macro["pins"][pin["name"]] = pin
                    stack.append("PIN")
                elif keyword == "OBS" and len(words) == 1:
                    stack.append("OBS")
                else:
                    raise Unparsed(f"line {line}: {text}")
            elif context == "PIN":
                if keyword in ("DIRECTION", "SHAPE") and len(words) == 2:
                    pass
                elif keyword == "USE" and len(words) == 2:
                    pin["use"] = words[1]
                elif keyword == "PORT" and len(words) == 1:
                    stack.append("PORT")
                else:
                    raise Unparsed(f"line {line} in PIN {pin['name']}: {text}")
            elif context in ("PORT", "OBS"):
                owner = f"PIN {pin['name']}" if context == "PORT" else "OBS"
                if keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif keyword == "RECT" and layer is not None:
                    x0, y0, x1, y1 = numbers(words[1:], 4, line)
                    shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    (pin["shapes"] if context == "PORT" else macro["obstructions"]).append(shape)
                else:
                    raise Unparsed(f"line {line} in {owner}: {text}")
            else:
                raise Unparsed(f"line {line} after END LIBRARY: {text}")
        except (Unparsed, IndexError) as error:
            message = str(error) if isinstance(error, Unparsed) else f"line {line}: {text}"
            failures.append(f"unparsed statement at {message}")
    if stack[-1] != "DONE":
        failures.append(f"{path} ends inside {stack[-1]}" if len(stack) > 1 else f"{path} has no END LIBRARY")
    return macro


def covered(rectangles, area):
    """Whether the union of rectangles covers the area, slab by slab across x."""
    x0, y0, x1, y1 = area
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in rectangles]
    clipped = [r for r in clipped if r[2] > r[0] and r[3] > r[1]]
    edges = sorted({x0, x1} | {r[0] for r in clipped} | {r[2] for r in clipped})
    for left, right in zip(edges, edges[1:]):
        if right - left <= TOLERANCE:
            continue
        middle = (left + right) / 2
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= middle <= r[2])
        reach = y0
        for bottom, top in spans:
            if bottom > reach + TOLERANCE:
                break
            reach = max(reach, top)
        if reach < y1 - TOLERANCE:
            return False
    return True


def pin_place(shape, width, height):
    _, x0, y0, x1, y1 = shape
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    edges = {"left": x, "right": width - x, "bottom": y, "top": height - y}
    edge = min(edges, key=edges.get)
    reaches = {"left": x0 <= TOLERANCE, "right": x1 >= width - TOLERANCE,
               "bottom": y0 <= TOLERANCE, "top": y1 >= height - TOLERANCE}[edge]
    along = y / height if edge in ("left", "right") else x / width
    return edge, along, x, y, reaches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract LEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk, for the die and core areas")
    args = parser.parse_args()

    settings = read_config(args.config)
    try:
        die = [float(value) for value in settings["DIE_AREA"].split()]
        core = [float(value) for value in settings["CORE_AREA"].split()]
        if len(die) != 4 or len(core) != 4:
            raise ValueError("four numbers expected")
    except (KeyError, ValueError) as error:
        raise SystemExit(f"FAIL: DIE_AREA and CORE_AREA cannot be read from {args.config} ({error})")
    try:
        failures = []
        macro = parse(args.lef, failures)
    except OSError as error:
        raise SystemExit(f"FAIL: {args.lef} cannot be read ({error})")
    passed = []
    if not failures:
        passed.append(f"{len(macro['pins'])} pins and {len(macro['obstructions'])} obstruction shapes read, "
                      f"every statement understood")

    # outline
    if macro.get("name") is None or macro["size"] is None:
        failures.append(f"{args.lef} has no MACRO with a SIZE")
        width, height = die[2] - die[0], die[3] - die[1]
    else:
        width, height = macro["size"]
        if abs(width - (die[2] - die[0])) > TOLERANCE or abs(height - (die[3] - die[1])) > TOLERANCE:
            failures.append(f"SIZE {width} BY {height} differs from the die area {' '.join(settings['DIE_AREA'].split())}")
        if macro["origin"] != (0.0, 0.0):
            failures.append(f"ORIGIN is {macro['origin']}, not 0 0")
    core = [core[0] - die[0], core[1] - die[1], core[2] - die[0], core[3] - die[1]]

    # signal pins
    start = len(failures)
    matched = {pattern: 0 for pattern, *_ in PIN_RULES}
    signals = [pin for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    for pin in signals:
        name = pin["name"]
        if not pin["shapes"]:
            failures.append(f"{name} has no shape")
            continue
        rule = next((rule for rule in PIN_RULES if re.match(rule[0], name)), None)
        if rule is None:
            failures.append(f"{name} has no side in the plan")
            continue
        matched[rule[0]] += 1
        for shape in pin["shapes"]:
            if shape[0] not in SIGNAL_LAYERS:
                failures.append(f"{name} has a shape on {shape[0]}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
            edge, along, x, y, reaches = pin_place(shape, width, height)
            if not reaches:
                failures.append(f"{name} at ({x:.2f}, {y:.2f}) does not reach the {edge} edge")
            elif not rule[1](edge, along, x, y):
                failures.append(f"{name} is on the {edge} edge at ({x:.2f}, {y:.2f}), not {rule[2]}")
    for pattern, count in matched.items():
        if count == 0:
            failures.append(f"no pin matches {pattern}")
    if len(failures) == start:
        passed.append(f"{len(signals)} signal pins on their sides, on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    # supplies
    start = len(failures)
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"supply pin {name} is missing")
        elif pin["use"] != use:
            failures.append(f"{name} has USE {pin['use']}, not {use}")
        elif not pin["shapes"]:
            failures.append(f"{name} has no shape")
    supplies = [pin for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    for pin in supplies:
        if pin["name"] not in SUPPLIES:
            failures.append(f"{pin['name']} is a supply pin besides {' and '.join(SUPPLIES)}")
        for layer in sorted({shape[0] for shape in pin["shapes"]} - {SUPPLY_LAYER}):
            count = sum(1 for shape in pin["shapes"] if shape[0] == layer)
            shapes = "shape" if count == 1 else "shapes"
            failures.append(f"{pin['name']} has {count} {shapes} on {layer}, supply pins belong on {SUPPLY_LAYER} only")
    stripes = sum(len(pin["shapes"]) for pin in supplies)
    if len(failures) == start:
        passed.append(f"{stripes} supply shapes of {', '.join(sorted(pin['name'] for pin in supplies))} on {SUPPLY_LAYER}")

    # obstructions
    start = len(failures)
    for layer in SIGNAL_LAYERS:
        shapes = [shape[1:] for shape in macro["obstructions"] if shape[0] == layer]
        if not covered(shapes, core):
            failures.append(f"the obstructions on {layer} leave part of the core ({' '.join(map(str, core))}) open")
    if len(failures) == start:
        passed.append(f"obstructions cover the core on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    start = len(failures)
    free = [("OBS", shape) for shape in macro["obstructions"] if shape[0] == FREE_LAYER]
    free += [(f"PIN {pin['name']}", shape) for pin in macro["pins"].values() for shape in pin["shapes"]
             if shape[0] == FREE_LAYER]
    for owner, (_, x0, y0, x1, y1) in free:
        failures.append(f"{owner} has a {FREE_LAYER} shape at ({x0}, {y0}) to ({x1}, {y1})")
    if len(failures) == start:
        passed.append(f"nothing on {FREE_LAYER}")

    for line in passed:
        print(f"PASS: {line}")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
