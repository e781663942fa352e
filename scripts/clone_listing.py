"""Every register and buffer of the sample and error-sign broadcasts, with its loads and place.

Run with OpenROAD's interpreter: openroad -python -exit scripts/clone_listing.py ARGS
"""

import argparse
import os
import re
import sys

from broadcast_fanout import GROUPS, load, loads

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")


def is_buffer(inst):
    return BUFFER.match(inst.getMaster().getName()) is not None


def driven_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def source(net):
    """The net above any buffers that drive this one."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            break
        inputs = [term.getNet() for term in drivers[0].getInst().getITerms()
                  if term.isInputSignal() and term.getNet() is not None]
        net = inputs[0] if len(inputs) == 1 else None
    return net


def data_net(inst):
    term = inst.findITerm("D")
    return None if term is None else term.getNet()


def buffers_below(inst):
    """Buffers in the tree below a register, depth first."""
    found, pending, seen = [], list(reversed(driven_nets(inst))), set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getITerms():
            load_inst = term.getInst()
            if term.isInputSignal() and is_buffer(load_inst):
                found.append(load_inst)
                pending.extend(reversed(driven_nets(load_inst)))
    return found


def place(block, inst):
    if not inst.isPlaced():
        return None
    x, y = inst.getLocation()
    scale = block.getDbUnitsPerMicron()
    return f"{x / scale:.2f}", f"{y / scale:.2f}"


def plain(inst):
    # odb escapes the brackets of bus bits in instance names
    return inst.getName().replace("\\", "")


def in_order(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", plain(inst))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source_group = parser.add_mutually_exclusive_group(required=True)
    source_group.add_argument("--odb")
    source_group.add_argument("--verilog", help="a structural netlist of platform cells, linked from the LEFs")
    parser.add_argument("--top", help="top module of --verilog")
    parser.add_argument("--limit", type=int, default=24, help="most loads on one register")
    parser.add_argument("--out", required=True, help="the listing to write")
    args = parser.parse_args()
    if args.verilog and not args.top:
        parser.error("--verilog needs --top")
    path = args.odb or args.verilog
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: {path} does not exist")

    # the tech and design must outlive the block
    owners, block = load(args)
    failures = []

    # registers named by synthesis
    registers = {group: [] for group, _ in GROUPS}
    for inst in block.getInsts():
        for group, pattern in GROUPS:
            if pattern.search(plain(inst)):
                if inst.getMaster().findMTerm("CLK") is None:
                    failures.append(f"{plain(inst)} matches the {group} broadcast but is a "
                                    f"{inst.getMaster().getName()}")
                else:
                    registers[group].append(inst)
                break

    # Copies the flow made of a register take their data from the same net as the register, while
    # synthesis names every register it writes with a $ in the name.
    sources = {}
    for group, found in registers.items():
        for inst in found:
            net = source(data_net(inst))
            if net is not None:
                sources.setdefault(net.getId(), group)
    clones = {group: [] for group in registers}
    for inst in block.getInsts():
        if inst.getMaster().findMTerm("CLK") is None or "$" in inst.getName():
            continue
        net = source(data_net(inst))
        if net is not None and net.getId() in sources:
            clones[sources[net.getId()]].append(inst)

    rows, summary = [], []
    for group, _ in GROUPS:
        drivers = [(inst, "RTL register") for inst in sorted(registers[group], key=in_order)]
        drivers += [(inst, "flow clone") for inst in sorted(clones[group], key=in_order)]
        if not registers[group]:
            failures.append(f"no register of the {group} broadcast was found")
        entries = []
        for inst, kind in drivers:
            entries.append((inst, kind))
            entries += [(buffer, "buffer") for buffer in buffers_below(inst)]
        for inst, kind in entries:
            # a netlist has no placement
            where = place(block, inst)
            if where is None:
                where = ("-", "-")
                if args.odb:
                    failures.append(f"{plain(inst)} is not placed")
            count = loads(inst)
            if kind != "buffer" and count > args.limit:
                failures.append(f"{plain(inst)} drives {count} loads, more than {args.limit}")
            rows.append((group, plain(inst), kind, count, *where))

        counted = [row for row in rows if row[0] == group]
        summary.append(f"{group}: {len(registers[group])} RTL registers, {len(clones[group])} flow clones, "
                       f"{len(counted) - len(drivers)} buffers")
        for label, kinds in [("register", ("RTL register", "flow clone")), ("buffer", ("buffer",))]:
            chosen = [row for row in counted if row[2] in kinds]
            if chosen:
                worst = max(chosen, key=lambda row: row[3])
                ties = sum(1 for row in chosen if row[3] == worst[3])
                summary.append(f"  most loads on a {label}: {worst[3]}, on {ties} of {len(chosen)}, first "
                               f"{worst[1]} ({worst[2]}) at ({worst[4]}, {worst[5]})")

    header = ("group", "name", "kind", "loads", "x um", "y um")
    cells = [header] + [(group, name, kind, str(count), x, y) for group, name, kind, count, x, y in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = {3, 4, 5}
    table = ["  ".join(cell.rjust(width) if column in numeric else cell.ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in cells]

    verdict = [f"FAIL: {failure}" for failure in failures]
    if not failures:
        checked = sum(1 for row in rows if row[2] != "buffer")
        verdict = [f"PASS: {checked} broadcast registers, none over {args.limit} loads"]
    origin = os.path.join(*os.path.abspath(path).split(os.sep)[-2:])
    lines = [f"broadcast registers and buffers of {origin}, written by make clone-listing",
             "x and y give the lower-left corner of the cell", ""] + table + [""] + summary + verdict

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(summary + verdict))
    print(f"listing of {len(rows)} cells written to {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
