#!/usr/bin/env python3
"""Write one corner's hand-off Liberty of the signed database."""
import argparse
import os
import re
import subprocess
import sys

UNCONSTRAINED = 1e20


def read_figures(path, early):
    """{(port, clock, table): value or {load: value}}"""
    figures = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words and words[0] == "input" and len(words) == 8:
                name, clock = words[1:3]
                period = float(words[3])
                slacks = [float(word) for word in words[4:]]
                for key, slack, margin in zip(
                        [("setup_rising", "rise_constraint"), ("setup_rising", "fall_constraint"),
                         ("hold_rising", "rise_constraint"), ("hold_rising", "fall_constraint")],
                        slacks, [period - slacks[0], period - slacks[1], -slacks[2], -slacks[3]]):
                    if abs(slack) < UNCONSTRAINED:
                        figures[(name, clock, *key)] = margin
            elif words and words[0] == "output" and len(words) == 9:
                name, clock = words[1:3]
                period, load = float(words[3]), float(words[4])
                # with a zero output delay, the late arrival is the period less the setup slack and the
                # early arrival is the hold slack
                slacks = words[7:9] if early else words[5:7]
                for table, slack in zip(["cell_rise", "cell_fall"], slacks):
                    if abs(float(slack)) < UNCONSTRAINED:
                        arrival = float(slack) if early else period - float(slack)
                        figures.setdefault((name, clock, "rising_edge", table), {})[load] = arrival
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    return figures


def fill(model_path, figures):
    """the model's text with every checked and clock-to-output figure replaced by the timed one"""
    lines = []
    pin = related = kind = table = index = None
    used = set()
    untimed = set()
    timed = {key[0] for key in figures}
    with open(model_path) as model:
        for number, line in enumerate(model, 1):
            text = line.strip()
            match = re.match(r'pin\("(.+)"\)\s*\{', text)
            if match:
                pin = match.group(1)
            elif text.startswith("timing()"):
                related = kind = None
            elif re.match(r'related_pin\s*:', text):
                related = re.search(r'"(.+)"', text).group(1)
            elif re.match(r"timing_type\s*:", text):
                kind = re.search(r":\s*(\w+)", text).group(1)
            elif re.match(r"\w+\(.*\)\s*\{$", text):
                table = re.match(r"(\w+)\(", text).group(1)
                index = None
            elif text.startswith("index_1("):
                index = [float(word) for word in re.search(r'"(.+)"', text).group(1).split(",")]
            elif text.startswith("values(") and kind in ("setup_rising", "hold_rising", "rising_edge") \
                    and table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                key = (pin, related, kind, table)
                if pin not in timed:
                    untimed.add(pin)
                elif key not in figures:
                    raise ValueError(f"{model_path}:{number}: {pin} {kind} {table} against {related} was not timed")
                else:
                    used.add(key)
                    value = figures[key]
                    if isinstance(value, dict):
                        if index is None or any(load not in value for load in index):
                            raise ValueError(f"{model_path}:{number}: {pin} {table} was not timed at every load of its index")
                        numbers = ",".join(f"{value[load]:.5f}" for load in index)
                    else:
                        numbers = f"{value:.5f}"
                    line = line[:line.index("values(")] + f'values("{numbers}");\n'
            lines.append(line)
    missing = sorted(set(figures) - used)
    if missing:
        pin, related, kind, table = missing[0]
        raise ValueError(f"{len(missing)} timed figures have no arc in the model, first {pin} {kind} {table} against {related}")
    return "".join(lines), sorted(untimed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the func constraints of the views")
    parser.add_argument("--liberty", required=True, help="cell and macro Liberty of the corner, comma separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--early", action="store_true",
                        help="clock-to-output from the early arrival, for a corner that serves hold")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    model, figures, log = args.out + ".model", args.out + ".tsv", args.out + ".log"
    environment = dict(os.environ, VIEW_ODB=args.odb, VIEW_SPEF=args.spef, VIEW_SDC=args.sdc,
                       VIEW_LIBERTY=" ".join(args.liberty.split(",")), VIEW_MODEL=model, VIEW_FIGURES=figures)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_view_liberty.tcl")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-threads", "4", "-no_splash", "-exit", script],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        sys.exit(f"FAIL: openroad ended with {result.returncode}, see {log}")

    try:
        text, untimed = fill(model, read_figures(figures, args.early))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {error}")
    with open(args.out, "w") as out:
        out.write(text)
    for path in (model, figures, log):
        os.remove(path)
    if untimed:
        print(f"note: the constraints give {' '.join(untimed)} no port delay, so their arcs keep write_timing_model's figures")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
