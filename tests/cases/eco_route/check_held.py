#!/usr/bin/env python3
"""Held wiring of a rerouting step: between the DEF before and after, a net whose connections stayed
must keep its wiring, and a net that was rerouted may use only the listed layers."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from compare_wiring import read_nets  # noqa: E402

KEYWORDS = {"+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "VIRTUAL", "TAPER", "TAPERRULE",
            "STYLE", "MASK", "SHAPE", "USE", "WEIGHT", "SOURCE", "PROPERTY", "NONDEFAULTRULE", ";"}


def lef_vias(path):
    """Layers of every fixed via of a LEF file."""
    vias, name = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "VIA" and len(words) >= 2 and name is None:
                name = words[1]
                vias[name] = set()
            elif name is not None and keyword == "LAYER":
                vias[name].add(words[1])
            elif name is not None and keyword == "END" and words[1:2] == [name]:
                name = None
    return vias


def def_vias(path):
    """Layers of every via in a DEF file's VIAS section."""
    vias, inside, current = {}, False, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == "VIAS"
                continue
            if words[:2] == ["END", "VIAS"]:
                break
            if words[:1] == ["-"]:
                current = words[1]
                vias[current] = set()
            if current is None:
                continue
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON") and index + 1 < len(words):
                    vias[current].add(words[index + 1])
                if word == "LAYERS":
                    vias[current].update(words[index + 1:index + 4])
    return vias


def wiring_layers(wiring, vias):
    """Layers that one net's routing statement uses, and any via name it gives that is unknown."""
    layers, unknown = set(), set()
    depth, last = 0, None
    for word in re.findall(r"\(|\)|[^\s()]+", wiring):
        if word == "(":
            depth += 1
            continue
        if word == ")":
            depth -= 1
            last = ")" if depth == 0 else last
            continue
        if depth:
            continue
        if last in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layers.add(word)
        elif last == "MASK":
            word = ")"
        elif last == ")" and word not in KEYWORDS:
            if word in vias:
                layers |= vias[word]
            else:
                unknown.add(word)
        last = word
    return layers, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="layers a rerouted net may use, comma separated")
    args = parser.parse_args()
    allowed = set(args.layers.split(","))
    failures = []

    vias = lef_vias(args.tech_lef)
    vias.update(def_vias(args.after))
    if not vias:
        print(f"FAIL: no via found in {args.tech_lef} or {args.after}")
        return 1

    for section in ("NETS", "SPECIALNETS"):
        before = read_nets(args.before, section)
        after = read_nets(args.after, section)
        if not before:
            failures.append(f"{args.before} has no net in {section}")
        common = set(before) & set(after)
        held = sorted(name for name in common if before[name][0] == after[name][0])
        moved = sorted(name for name in held if before[name][1] != after[name][1])
        rewired = sorted(name for name in common if before[name][0] != after[name][0])
        added = sorted(set(after) - set(before))
        print(f"{section}: {len(before)} before, {len(after)} after, {len(held)} with the same connections, "
              f"{len(moved)} of them with other wiring, {len(rewired)} rewired, {len(added)} added")
        for name in moved:
            failures.append(f"{section} {name} kept its connections and changed its wiring")
        if section == "SPECIALNETS":
            failures += [f"SPECIALNETS {name} changed its connections" for name in rewired + added]
            continue
        for name in rewired + added:
            layers, unknown = wiring_layers(after[name][1], vias)
            if unknown:
                failures.append(f"{name} uses vias that neither file defines: {' '.join(sorted(unknown))}")
            if layers - allowed:
                failures.append(f"{name} is routed on {' '.join(sorted(layers - allowed))}")
            print(f"rerouted {name}: {' '.join(sorted(layers)) or 'no wiring'}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: every net that kept its connections kept its wiring, and rerouted nets stay on the listed layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
