"""A copy of an extraction in which the wire segments that end at the named pins have a much larger
resistance, so that only those pins' clock arrives late. The bad input of the routed clock report's
SRAM sinks."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--pin", required=True, help="regular expression of the pin nodes, such as ':A_CLK$'")
    parser.add_argument("--ohms", type=float, required=True, help="resistance given to each such segment")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pin = re.compile(args.pin)
    names = {}
    section = None
    changed = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words and re.fullmatch(r"\*\d+", words[0]) and section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif words and words[0].startswith("*"):
                section = words[0]
            elif section == "*RES" and len(words) == 4:
                ends = []
                for node in words[1:3]:
                    head, _, tail = node.partition(":")
                    ends.append(names.get(head, head) + (":" + tail if tail else ""))
                if any(pin.search(end) for end in ends):
                    words[3] = f"{args.ohms:.6g}"
                    line = " ".join(words) + "\n"
                    changed += 1
            target.write(line)
    if changed == 0:
        raise SystemExit(f"FAIL: no resistor of {args.spef} ends at a pin matching {args.pin}")
    print(f"{changed} resistors set to {args.ohms:g} ohms")


if __name__ == "__main__":
    main()
