"""Copy of a list of used spares without its first spare of one role."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--used", required=True)
    parser.add_argument("--role", required=True, choices=("logic", "register", "diode", "tie"))
    parser.add_argument("--chained", action="store_true", help="only a register on a chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.used) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and not fields[0].startswith("#") and fields[1:2] == [args.role] \
                and (not args.chained or len(fields) > 2 and fields[2].startswith("chain=")):
            break
    else:
        print(f"FAIL: {args.used} lists no {'chained ' if args.chained else ''}{args.role} spare to leave out")
        return 1
    with open(args.out, "w") as out:
        out.writelines(lines[:index] + lines[index + 1:])
    print(f"left out {line.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
