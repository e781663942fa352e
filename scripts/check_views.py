#!/usr/bin/env python3
"""Compare the hand-off Liberty of each corner with timing of the signed database at that corner."""
import argparse
import bisect
import filecmp
import os
import re
import subprocess
import sys

# interface, port glob, clock
INTERFACES = [
    ("dds", "dds_*", "core_clk"),
    ("sdm", "sdm_*", "core_clk"),
    ("cal", "cal_*", "core_clk"),
    ("ahb", "ahb_*", "fabric_clk"),
]

# The model's figures come from timing at the load points of its tables, and the check times the
# outputs at the constraints' own load, so what remains is the linear interpolation between two load
# points, under 2 ps on this block. write_timing_model's own figures, without derates and with each
# output's wire counted into the driver's load twice, were off by 29 ps to 650 ps at the slow corner.
TOLERANCE_NS = 0.005

UNCONSTRAINED = 1e20


def fail(message):
    print(f"FAIL: {message}")


def read_liberty(path):
    """{pin: {(related pin, timing type): {table name: (index, values)}}}"""
    pins = {}
    pin = timing = table = None
    related = kind = None
    index = None
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            text = line.strip()
            match = re.match(r'pin\("(.+)"\)\s*\{', text)
            if match:
                pin = pins.setdefault(match.group(1), {})
                continue
            if text.startswith("timing()"):
                timing = {}
                related = kind = None
                continue
            match = re.match(r'related_pin\s*:\s*"(.+)"', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", text)
            if match:
                table = match.group(1)
                index = None
                continue
            match = re.match(r'index_1\("(.+)"\)', text)
            if match and table:
                index = [float(word) for word in match.group(1).split(",")]
                continue
            match = re.match(r'values\("(.+)"\)', text)
            if match and table:
                values = [float(word) for word in match.group(1).split(",")]
                if index is None and len(values) != 1 or index is not None and len(index) != len(values):
                    raise ValueError(f"{path}:{number}: table {table} has {len(values)} values for its index")
                if pin is None or timing is None or kind is None:
                    raise ValueError(f"{path}:{number}: table {table} outside a pin's timing group")
                timing[table] = (index, values)
                pin[(related, kind)] = timing
                table = None
    return pins


def lookup(table, load):
    index, values = table
    if index is None:
        return values[0]
    if not index[0] <= load <= index[-1]:
        raise ValueError(f"load {load} pF is outside the table's index {index[0]} to {index[-1]}")
    upper = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


def read_figures(path, early):
    """{port: (direction, clock, {(check, edge): ns})} and the output load in pF"""
    ports = {}
    load = None
    with open(path) as figures:
        for number, line in enumerate(figures, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "load" and len(words) == 2:
                load = float(words[1])
                continue
            if words[0] != "port" or len(words) != 9:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            name, direction, clock = words[1:4]
            period = float(words[4])
            setup_rise, setup_fall, hold_rise, hold_fall = (float(word) for word in words[5:9])
            if direction == "output" and early:
                figures_by_edge = {("clock-to-output", "rise"): hold_rise,
                                   ("clock-to-output", "fall"): hold_fall}
            elif direction == "output":
                figures_by_edge = {("clock-to-output", "rise"): period - setup_rise,
                                   ("clock-to-output", "fall"): period - setup_fall}
            else:
                figures_by_edge = {("setup", "rise"): period - setup_rise, ("setup", "fall"): period - setup_fall,
                                   ("hold", "rise"): -hold_rise, ("hold", "fall"): -hold_fall}
            unconstrained = {key: abs(slack) >= UNCONSTRAINED
                             for key, slack in zip([("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")],
                                                   (setup_rise, setup_fall, hold_rise, hold_fall))}
            for (check, edge) in list(figures_by_edge):
                side = "hold" if check == "hold" or (check == "clock-to-output" and early) else "setup"
                if unconstrained[(side, edge)]:
                    figures_by_edge[(check, edge)] = None
            ports[name] = (direction, clock, figures_by_edge)
    if load is None:
        raise ValueError(f"{path}: no load line")
    return ports, load


def model_figure(pins, port, clock, check, edge, load):
    """the Liberty's figure in ns, or None where the model has no arc"""
    arcs = pins.get(port, {})
    if check == "clock-to-output":
        timing = arcs.get((clock, "rising_edge"))
        table = f"cell_{edge}"
    else:
        timing = arcs.get((clock, f"{check}_rising"))
        table = f"{edge}_constraint"
    if timing is None or table not in timing:
        return None
    return lookup(timing[table], load)


def output_load(sdc):
    with open(sdc) as constraints:
        for line in constraints:
            match = re.match(r"set_load\s+([0-9.eE+-]+)\s+\[all_outputs\]", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{sdc}: no set_load on all outputs")


def port_timing(args, corner, work):
    spef = os.path.join(args.parasitics, f"{corner}.spef")
    sdc = os.path.join(args.views, "modulation_engine_func.sdc")
    for path in (args.odb, spef, sdc, *args.liberty[corner]):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{path} is missing")
    environment = dict(os.environ, VIEW_ODB=args.odb, VIEW_SPEF=spef, VIEW_SDC=sdc,
                       VIEW_LIBERTY=" ".join(args.liberty[corner]),
                       VIEW_PORTS=" ".join(f"{{{pattern}}} {clock}" for _, pattern, clock in INTERFACES))
    log = os.path.join(work, f"{corner}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_port_timing.tcl")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-threads", "4", "-no_splash", "-exit", script],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise RuntimeError(f"openroad ended with {result.returncode} at {corner}, see {log}")
    figures = os.path.join(work, f"{corner}.tsv")
    with open(log) as lines, open(figures, "w") as out:
        out.write(f"load {output_load(sdc)}\n")
        for line in lines:
            if line.startswith("port "):
                out.write(line)
    return figures


def check_corner(corner, liberty_path, figures_path, early):
    pins = read_liberty(liberty_path)
    ports, load = read_figures(figures_path, early)
    misses = 0
    for interface, pattern, clock in INTERFACES:
        prefix = pattern.rstrip("*")
        names = sorted(name for name in ports if name.startswith(prefix))
        if not names:
            fail(f"{corner} {interface}: timing has no {pattern} port")
            misses += 1
            continue
        compared = 0
        worst = (0.0, "")
        for name in names:
            direction, port_clock, figures = ports[name]
            if port_clock != clock:
                fail(f"{corner} {interface}: {name} is timed against {port_clock}, not {clock}")
                misses += 1
                continue
            for (check, edge), timing in figures.items():
                model = model_figure(pins, name, clock, check, edge, load)
                if timing is None and model is None:
                    continue
                if timing is None or model is None:
                    have, lack = ("the Liberty", "timing") if timing is None else ("timing", "the Liberty")
                    fail(f"{corner} {name} {check} {edge} against {clock}: {have} has a figure, {lack} has none")
                    misses += 1
                    continue
                compared += 1
                difference = model - timing
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{name} {check} {edge}")
                if abs(difference) > TOLERANCE_NS:
                    fail(f"{corner} {name} {check} {edge} against {clock}: Liberty {model:.4f} ns, "
                         f"timing {timing:.4f} ns, off by {difference * 1000:+.1f} ps")
                    misses += 1
        print(f"{corner} {interface}: {len(names)} ports, {compared} arcs against {clock}, "
              f"largest difference {worst[0] * 1000:+.1f} ps{' at ' + worst[1] if worst[1] else ''}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with modulation_engine_CORNER.lib and the func SDC")
    parser.add_argument("--corners", default="slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C")
    parser.add_argument("--odb", help="signed database")
    parser.add_argument("--parasitics", help="folder of the sign-off extraction, CORNER.spef")
    parser.add_argument("--cell-liberty", action="append", default=[], metavar="CORNER=FILE[,FILE]",
                        help="cell and macro Liberty of a corner")
    parser.add_argument("--figures", help="folder of CORNER.tsv from an earlier run, instead of timing afresh")
    parser.add_argument("--work", help="folder for the timing logs (default VIEWS/check)")
    parser.add_argument("--early-corners", default="fast_1p32V_m40C",
                        help="corners whose clock-to-output is the early arrival, as the model writer gives it")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    corners = args.corners.split(",")
    early_corners = args.early_corners.split(",")
    args.liberty = {}
    for entry in args.cell_liberty:
        corner, _, files = entry.partition("=")
        args.liberty[corner] = files.split(",")
    if not args.figures:
        missing = [corner for corner in corners if corner not in args.liberty]
        if not args.odb or not args.parasitics or missing:
            print("FAIL: timing afresh needs --odb, --parasitics and --cell-liberty for every corner")
            return 1
    work = args.work or os.path.join(args.views, "check")
    os.makedirs(work, exist_ok=True)

    misses = 0
    for corner in corners:
        if args.parasitics:
            copy = os.path.join(args.views, f"modulation_engine_{corner}.spef")
            if not os.path.isfile(copy) or not filecmp.cmp(copy, os.path.join(args.parasitics, f"{corner}.spef"), shallow=False):
                fail(f"{corner}: {copy} is not the sign-off extraction of {args.parasitics}")
                misses += 1
        try:
            figures = os.path.join(args.figures, f"{corner}.tsv") if args.figures else port_timing(args, corner, work)
            misses += check_corner(corner, os.path.join(args.views, f"modulation_engine_{corner}.lib"), figures,
                                   corner in early_corners)
        except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
            fail(f"{corner}: {error}")
            misses += 1
    print(f"{'FAIL' if misses else 'PASS'}: views against signed-off timing, {misses} misses, "
          f"tolerance {TOLERANCE_NS * 1000:.0f} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
