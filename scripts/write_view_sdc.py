#!/usr/bin/env python3
"""Write a mode's constraints for hand-off as plain SDC, as sign-off reads them."""
import argparse
import re
import sys


def read_references(path):
    pins = {}
    arrivals = {}
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "reference":
                pins[words[1]] = words[2]
            elif len(words) == 5 and words[0] == "arrival":
                arrivals.setdefault(words[1], []).append((words[2], float(words[3]), float(words[4])))
    return pins, arrivals


def reference_comment(clock, pin, arrivals):
    lines = [
        f"# {clock} budgets count from the register nearest its mean clock arrival at every corner, as",
        "# at_mean_arrival picks it on the signed database with the sign-off extraction of all corners",
        "# loaded. The pin's latency against the mean (ns):",
    ]
    lines += [f"#   {corner} {own:.3f} against {mean:.3f}" for corner, mean, own in arrivals]
    return lines


def drop_comments_above(lines):
    while lines and lines[-1].startswith("#"):
        lines.pop()


def convert(source, mode, pins, arrivals):
    output = []
    variables = {}
    references = {}
    block = None
    for number, line in enumerate(source, 1):
        text = line.rstrip("\n")
        stripped = text.strip()

        if block is not None:
            if stripped == "}":
                block = None
            elif block == "keep":
                output.append(stripped)
            continue
        if re.fullmatch(r"if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{", stripped):
            drop_comments_above(output)
            block = "keep"
            continue
        if re.fullmatch(r"if \{!\[info exists ::env\(SIGNOFF_MODE\)\]\} \{", stripped):
            drop_comments_above(output)
            block = "drop"
            continue

        if stripped == "source /opt/signoff/sdc.tcl":
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", stripped)
        if match:
            name, clock = match.groups()
            if clock not in pins:
                sys.exit(f"FAIL: no reference pin for {clock} in the references log")
            references[name] = f"-clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]"
            output.extend(reference_comment(clock, pins[clock], arrivals.get(clock, [])))
            continue
        match = re.fullmatch(r"set (\w+) (\[get_(?:ports|pins) .*\])", stripped)
        if match:
            variables[match.group(1)] = match.group(2)
            continue

        for name, words in references.items():
            text = text.replace("{*}$" + name, words)
        for name, expression in variables.items():
            text = re.sub(r"\$" + name + r"\b", lambda _: expression, text)
        if "$" in text.split("#")[0] and not re.search(r"get_pins \{[^}]*\$", text) or "{*}" in text or \
                re.match(r"\s*(if|source|proc|foreach)\b", text):
            sys.exit(f"FAIL: line {number} of the {mode} constraints is not plain SDC: {stripped}")
        output.append(text)
    if block is not None:
        sys.exit(f"FAIL: unterminated block in the {mode} constraints")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--references", required=True, help="log of scripts/view_references.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins, arrivals = read_references(args.references)
    if set(pins) != {"core_clk", "fabric_clk"}:
        sys.exit(f"FAIL: the references log {args.references} names {sorted(pins)}, not core_clk and fabric_clk")
    with open(args.sdc) as source:
        lines = convert(source, args.mode, pins, arrivals)

    header = [f"# {args.mode} mode, written by scripts/write_view_sdc.py from {args.sdc}",
              "# (make views). It stands alone and holds the constraints as sign-off reads them.", ""]
    with open(args.out, "w") as out:
        text = re.sub(r"\n{3,}", "\n\n", "\n".join(header + lines))
        out.write(text.rstrip("\n") + "\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
