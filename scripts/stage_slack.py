#!/usr/bin/env python3
"""Worst setup and hold slack after each stage of the flow, and at sign-off for every mode and corner."""

import argparse
import glob
import json
import math
import os
import sys

# The detailed router runs no timing analysis, so its row shows the routing errors it leaves instead.
# The clock tree's metrics are taken before the post-tree repair, which the flow runs in a hook.
STAGES = [
    ("floorplan", "2_1_floorplan", "floorplan__", "2_floorplan_final"),
    ("placement", "3_5_place_dp", "detailedplace__", "3_detailed_place"),
    ("clock tree", "4_1_cts", "cts__", "4_cts_final"),
    ("global route", "5_1_grt", "globalroute__", "5_global_route"),
    ("detailed route", "5_2_route", "detailedroute__", None),
    ("final", "6_report", "finish__", "6_finish"),
]
FIGURES = ["timing__setup__ws", "timing__setup__tns", "timing__hold__ws"]


def number(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or math.isnan(value):
        raise ValueError(value)
    return float(value)


def path_corner(path, delay):
    """Corner of the first path in the report's 'report_checks -path_delay min|max' section."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.endswith(f"report_checks -path_delay {delay}"):
            for following in lines[index + 2:]:
                if following.startswith("====="):
                    break
                if following.startswith("Corner: "):
                    return following.split()[1]
            raise ValueError(f"no path under '{line}'")
    raise ValueError(f"no report_checks -path_delay {delay} section")


def stage_row(logs, reports, label, log, prefix, report, failures):
    path = os.path.join(logs, f"{log}.json")
    try:
        with open(path) as handle:
            metrics = json.load(handle)
    except (OSError, ValueError) as error:
        failures.append(f"{label}: {path} cannot be read ({error})")
        return [label, "?", "?", "?", "", ""]
    if report is None:
        key = f"{prefix}route__drc_errors"
        try:
            return [label, "-", "-", "-", "", f"{int(number(metrics[key]))} routing errors"]
        except (KeyError, ValueError):
            failures.append(f"{label}: {path} has no number under {key}")
            return [label, "-", "-", "-", "", "?"]

    cells = [label]
    for figure in FIGURES:
        key = prefix + figure
        try:
            cells.append(f"{number(metrics[key]):.3f}")
        except KeyError:
            failures.append(f"{label}: {path} has no {key}")
            cells.append("?")
        except ValueError:
            failures.append(f"{label}: {key} in {path} is {metrics[key]!r}, not a number")
            cells.append("?")
    report_path = os.path.join(reports, f"{report}.rpt")
    try:
        corners = f"setup {path_corner(report_path, 'max')}, hold {path_corner(report_path, 'min')}"
    except (OSError, ValueError) as error:
        failures.append(f"{label}: the worst paths' corners are not in {report_path} ({error})")
        corners = "?"
    return cells + [corners, ""]


def signoff_row(folder, failures):
    mode, corner = folder.split(os.sep)[-2:]
    path = os.path.join(folder, "sta.tsv")
    worst, endpoints = {}, {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "worst" and len(fields) == 3:
                    worst[fields[1]] = float(fields[2])
                elif fields[0] == "slack" and fields[1] == "max":
                    if len(fields) != 7:
                        raise ValueError(f"unparsed slack line: {line.strip()}")
                    slack = float(fields[4])
                    endpoints[fields[5]] = min(slack, endpoints.get(fields[5], slack))
    except (OSError, ValueError) as error:
        failures.append(f"sign-off {mode} {corner}: {path} cannot be read ({error})")
        return [f"{mode} {corner}", "?", "?", "?", "", ""], None
    if "max" not in worst or "min" not in worst:
        failures.append(f"sign-off {mode} {corner}: {path} has no worst max and min slack")
        return [f"{mode} {corner}", "?", "?", "?", "", ""], None
    # Total negative slack counts each endpoint once, at its worst.
    total = sum(min(slack, 0) for slack in endpoints.values())
    cells = [f"{mode} {corner}", f"{worst['max']:.3f}", f"{total:.3f}", f"{worst['min']:.3f}", "", ""]
    return cells, (worst["max"], worst["min"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="the flow's log folder with the stages' metrics")
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--eco-logs", help="log folder of the ECO variant")
    parser.add_argument("--eco-reports", help="report folder of the ECO variant")
    parser.add_argument("--signoff", help="output folder of the sign-off run")
    parser.add_argument("--out", help="a file to hold a copy of the table and verdict")
    args = parser.parse_args()
    if bool(args.eco_logs) != bool(args.eco_reports):
        parser.error("--eco-logs and --eco-reports go together")
    for folder in filter(None, [args.logs, args.reports, args.eco_logs, args.eco_reports, args.signoff]):
        if not os.path.isdir(folder):
            raise SystemExit(f"FAIL: {folder} does not exist")

    failures = []
    rows = [stage_row(args.logs, args.reports, *stage, failures) for stage in STAGES]
    if args.eco_logs:
        rows.append(stage_row(args.eco_logs, args.eco_reports, "after the ECO", *STAGES[-1][1:], failures))
    final = rows[-1]
    checked = []
    if args.signoff:
        folders = sorted(glob.glob(os.path.join(args.signoff, "timing", "*", "*")))
        if not folders:
            failures.append(f"{args.signoff} holds no timing/MODE/CORNER results")
        for folder in folders:
            cells, slack = signoff_row(folder, failures)
            rows.append(cells)
            if slack:
                checked.append((cells[0], *slack))
    elif "?" not in final[1:4]:
        checked.append(("final stage", float(final[1]), float(final[3])))

    header = ["stage", "setup WNS", "setup TNS", "hold WNS", "worst paths at", "note"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["slack in ns, the flow's stages first, then the sign-off modes and corners"]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    for name, setup, hold in checked:
        if setup < 0:
            failures.append(f"{name}: setup slack {setup:.3f} ns")
        if hold < 0:
            failures.append(f"{name}: hold slack {hold:.3f} ns")
    lines += [f"FAIL: {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS: every stage reported its slack, and none is negative at "
                     f"{', '.join(name for name, *_ in checked)}")
    print("\n".join(lines))
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(["written by make stage-slack"] + lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
