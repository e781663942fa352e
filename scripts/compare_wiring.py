"""Nets whose connections or wiring differ between two DEF files of one design."""

import argparse
import re
import sys

ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def read_nets(path, section):
    """Connections and wiring of every net in one section (NETS or SPECIALNETS)."""
    nets = {}
    inside = False
    name, text = None, []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(f"{section} "):
                    inside = True
                continue
            if stripped.startswith(f"END {section}"):
                break
            if name is None:
                if not stripped.startswith("- "):
                    continue
                name = stripped[2:].split()[0]
                text = [stripped[2 + len(name):]]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                body = " ".join(text)
                match = ROUTING.search(body)
                connections = body[:match.start()] if match else body
                wiring = body[match.start():] if match else ""
                nets[name] = (" ".join(connections.split()), " ".join(wiring.split()))
                name = None
    if not inside:
        raise SystemExit(f"FAIL: {path} has no {section} section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", help="write the list of changed nets here")
    args = parser.parse_args()

    lines = []
    for section in ("NETS", "SPECIALNETS"):
        start = read_nets(args.start, section)
        eco = read_nets(args.eco, section)
        added = sorted(set(eco) - set(start))
        removed = sorted(set(start) - set(eco))
        connected = sorted(name for name in set(start) & set(eco) if start[name][0] != eco[name][0])
        rewired = sorted(name for name in set(start) & set(eco)
                         if start[name][0] == eco[name][0] and start[name][1] != eco[name][1])
        print(f"{section}: {len(start)} in the start, {len(eco)} after the ECO; {len(added)} added, "
              f"{len(removed)} removed, {len(connected)} with other connections, "
              f"{len(rewired)} with the same connections and other wiring")
        for kind, names in (("added", added), ("removed", removed), ("connections", connected),
                            ("wiring", rewired)):
            lines += [f"{section} {kind} {name}" for name in names]

    if args.out:
        with open(args.out, "w") as handle:
            handle.write("section change net\n")
            handle.write("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
