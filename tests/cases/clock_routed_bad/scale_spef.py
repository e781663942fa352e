"""A copy of an extraction with every capacitance scaled, the bad input of the routed clock report."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    section = None
    scaled = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    line = f"{words[0]} {words[1]} {float(words[2]) * args.factor:.6g}\n"
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            target.write(line)
    if scaled == 0:
        raise SystemExit(f"FAIL: no capacitance in {args.spef}")
    print(f"{scaled} capacitances scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
