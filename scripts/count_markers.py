#!/usr/bin/env python3
"""Markers of a KLayout report database, by rule."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: {args.report} cannot be read: {error}")
        return 1
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        print(f"FAIL: {args.report} is not a finished report database")
        return 1

    rules = [category.findtext("name") for category in root.find("categories").iter("category")]
    counts = collections.Counter()
    for item in root.find("items").findall("item"):
        counts[item.findtext("category", "").strip("'")] += 1

    print(f"{len(rules)} rules in {args.report}")
    for rule, count in sorted(counts.items()):
        print(f"FAIL: {count} markers of rule {rule}")
    if counts:
        return 1
    print("PASS: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
