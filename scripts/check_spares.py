"""Spare cell groups of a placed or final modulation_engine: mix, spread, area, ties and clock.

Run with OpenROAD's interpreter: openroad -python -exit scripts/check_spares.py ARGS
"""

import argparse
import collections
import math
import os
import re
import sys

import odb

from spare_use import UsedError, read_used

GROUP = re.compile(r"^(spare_x\d+y\d+)_")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
MAX_DISTANCE_UM = 110.0
MAX_PITCH_UM = 150.0
AREA_PERCENT = (1.0, 3.0)
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
CLOCK_THROUGH = {"A", "CLK"}


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def counts(entries):
    mix = collections.Counter()
    for entry in entries.split():
        master, count = entry.split(":")
        mix[master] += int(count)
    return mix


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    """The port behind a clock pin, through the tree's buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inputs = [term for term in source.getInst().getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in CLOCK_THROUGH]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def source_port(net):
    """The input port that a net leads back to through buffers."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        source = driver(net)
        if source is None or not re.match(r"^sg13g2_(buf|dlygate)", source.getInst().getMaster().getName()):
            return None
        net = source.getInst().findITerm("A").getNet()
    return None


def group_tie(net, group):
    """The tie cell of the group that drives a net, if any."""
    source = driver(net) if net else None
    tie = source.getInst() if source else None
    if tie is not None and tie.getMaster().getName() in TIES and tie.getName().startswith(group + "_"):
        return tie
    return None


def has_source(net):
    return driver(net) is not None or any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())


def has_loads(net, output):
    return any(term != output for term in net.getITerms()) or any(
        bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms())


def judge_used(inst, group, role, chain, tie_fanout):
    """Faults of a spare that the ECO has used, by its role."""
    name = inst.getName()
    faults = []
    terms = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND")}
    if role == "tie":
        for iterm in terms.values():
            net = iterm.getNet()
            loads = [term for term in net.getITerms() if term != iterm] if net else []
            if not loads or len(loads) > tie_fanout:
                faults.append(f"{name} ties {len(loads)} pins")
        return faults
    if role == "diode":
        for pin, iterm in terms.items():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or not has_source(net):
                faults.append(f"{name}/{pin} is on no signal net")
            elif group_tie(net, group):
                faults.append(f"{name}/{pin} is on a tie net of its group")
        return faults

    if role == "logic" and inst.isDoNotTouch():
        faults.append(f"{name} is used and still dont_touch")
    tied = []
    for pin, iterm in sorted(terms.items()):
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is None or not has_loads(net, iterm):
                faults.append(f"{name}/{pin} drives no load")
            continue
        if role == "register" and pin == "CLK":
            if clock_root(iterm) != "core_clk":
                faults.append(f"{name}/CLK is not on the core_clk tree")
            continue
        if net is None or not has_source(net):
            faults.append(f"{name}/{pin} is not driven")
            continue
        tie = group_tie(net, group)
        if role == "register" and pin == "RESET_B":
            continue
        if role == "register" and pin in ("SCD", "SCE") and chain is None:
            if tie is None:
                faults.append(f"{name}/{pin} is not tied in its group, but the register is on no chain")
            elif pin == "SCE" and tie.getMaster().getName() != "sg13g2_tielo":
                faults.append(f"{name}/SCE is tied to the wrong level")
            continue
        if role == "register" and pin == "SCE" and source_port(net) != "scan_enable":
            faults.append(f"{name}/SCE is not driven from scan_enable, but the register is on chain {chain}")
        elif tie is not None and role == "register":
            faults.append(f"{name}/{pin} is still tied in its group")
        elif tie is not None:
            tied.append(pin)
    # A gate can keep some inputs on its group's tie, for instance a NOR2 used as an inverter.
    if role == "logic" and tied and len(tied) == sum(1 for iterm in terms.values() if iterm.isInputSignal()):
        faults.append(f"{name} is used but every input is still tied in its group")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--listing", help="write the spare listing to this file")
    parser.add_argument("--used", help="the ECO stage's list of used spares")
    args = parser.parse_args()

    settings = read_config(args.config)
    for key in ("SPARE_GATES", "SPARE_FLOP", "SPARE_DIODE", "SPARE_TIE_FANOUT"):
        if key not in settings:
            raise SystemExit(f"FAIL: {args.config} does not set {key}")
    gates = counts(settings["SPARE_GATES"])
    flops = counts(settings["SPARE_FLOP"])
    diodes = counts(settings["SPARE_DIODE"])
    tie_fanout = int(settings["SPARE_TIE_FANOUT"])

    if not os.path.isfile(args.odb):
        raise SystemExit(f"FAIL: no database {args.odb}")
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"FAIL: {args.odb} holds no design")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    used = {}
    if args.used is not None:
        try:
            used = read_used(args.used, block)
        except UsedError as error:
            for message in str(error).splitlines():
                print(f"FAIL: {message}")
            print("spare check: FAILED")
            return 1

    failures = []
    groups = collections.defaultdict(list)
    cells = []
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or FILL.match(master.getName()):
            continue
        cell_area += master.getWidth() * master.getHeight() / unit / unit
        match = GROUP.match(inst.getName())
        if match:
            groups[match.group(1)].append(inst)
        elif inst.getName().startswith("spare_"):
            failures.append(f"{inst.getName()} is named as a spare but belongs to no group")
        else:
            cells.append(inst)
    if not groups:
        raise SystemExit(f"FAIL: no spare group in {args.odb}")

    # mix, ties, dont_touch and clock, group by group
    wanted = gates + flops + diodes
    spare_area = 0.0
    for name, members in sorted(groups.items()):
        kinds = collections.Counter(inst.getMaster().getName() for inst in members)
        for master, count in sorted(wanted.items()):
            if kinds[master] != count:
                failures.append(f"{name} holds {kinds[master]} {master}, where the mix gives {count}")
        spare_area += sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members) / unit / unit
        for inst in members:
            master = inst.getMaster().getName()
            if inst.getName() in used:
                role, chain = used[inst.getName()]
                failures += judge_used(inst, name, role, chain, tie_fanout)
                continue
            is_flop = master in flops
            if inst.isDoNotTouch() == is_flop:
                failures.append(f"{inst.getName()} is {'' if is_flop else 'not '}dont_touch")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    if master in TIES:
                        loads = [term for term in net.getITerms() if term != iterm] if net else []
                        if not loads or len(loads) > tie_fanout:
                            failures.append(f"{inst.getName()} ties {len(loads)} pins")
                    elif net is not None and len(net.getITerms()) > 1:
                        failures.append(f"{inst.getName()}/{pin} drives {net.getName()}")
                    continue
                if is_flop and pin == "CLK":
                    if net is None or clock_root(iterm) != "core_clk":
                        failures.append(f"{inst.getName()}/CLK is not on the core_clk tree")
                    continue
                if master == "sg13g2_antennanp":
                    continue
                source = driver(net) if net else None
                tie = source.getInst() if source else None
                if tie is None or tie.getMaster().getName() not in TIES or not tie.getName().startswith(name + "_"):
                    failures.append(f"{inst.getName()}/{pin} is not tied in its group")
                elif is_flop and (pin == "RESET_B") != (tie.getMaster().getName() == "sg13g2_tiehi"):
                    failures.append(f"{inst.getName()}/{pin} is tied to the wrong level")

    # spread
    points = {name: [centre(inst) for inst in members] for name, members in groups.items()}
    places = {name: (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
              for name, spots in points.items()}
    farthest, farthest_cell = 0.0, None
    for inst in cells:
        x, y = centre(inst)
        distance = min(math.hypot(x - gx, y - gy) for gx, gy in places.values()) / unit
        if distance > farthest:
            farthest, farthest_cell = distance, inst
    if farthest > MAX_DISTANCE_UM:
        failures.append(f"{farthest_cell.getName()} lies {farthest:.1f} um from the nearest spare group "
                        f"(at most {MAX_DISTANCE_UM:g})")
    # The pitch is the mean spacing of consecutive groups along each row and each column of the grid,
    # by the square in each group's name. Legalization moves a group by a few um, so the spacing of one
    # pair alone is not the grid's.
    squares = {}
    for name in places:
        column, row = (int(value) for value in re.match(r"spare_x(\d+)y(\d+)", name).groups())
        squares[column, row] = places[name]
    pitches = {}
    for axis, other in ((0, 1), (1, 0)):
        lines = collections.defaultdict(list)
        for square, place in squares.items():
            lines[square[other]].append((square[axis], place[axis]))
        spacings = []
        for members in lines.values():
            members.sort()
            spacings += [(second[1] - first[1]) / unit for first, second in zip(members, members[1:])]
        pitches["xy"[axis]] = sum(spacings) / len(spacings) if spacings else math.inf
    for axis, pitch in pitches.items():
        if pitch > MAX_PITCH_UM:
            failures.append(f"the groups stand {pitch:.1f} um apart in {axis} on average (at most {MAX_PITCH_UM:g})")

    # area
    percent = 100.0 * spare_area / cell_area
    if not AREA_PERCENT[0] <= percent <= AREA_PERCENT[1]:
        failures.append(f"spare area {spare_area:.0f} um2 is {percent:.2f}% of the standard-cell area "
                        f"({AREA_PERCENT[0]:g} to {AREA_PERCENT[1]:g}%)")

    total = sum(len(members) for members in groups.values())
    print(f"{len(groups)} spare groups, {total} cells, {spare_area:.0f} um2, {percent:.2f}% of "
          f"{cell_area:.0f} um2 of standard cells (fill left out)")
    print(f"farthest cell from a group: {farthest:.1f} um ({farthest_cell.getName() if farthest_cell else '-'}); "
          f"pitch of the groups {pitches['x']:.1f} um in x and {pitches['y']:.1f} um in y")

    # used and free spares by kind
    by_kind = collections.Counter(inst.getMaster().getName() for members in groups.values() for inst in members)
    used_by_kind = collections.Counter(block.findInst(name).getMaster().getName() for name in used)
    reach = {}
    for kind in by_kind:
        free_places = [places[name] for name, members in groups.items()
                       if any(inst.getMaster().getName() == kind and inst.getName() not in used for inst in members)]
        reach[kind] = f"{farthest:.1f}"
        if not free_places:
            reach[kind] = "none"
        elif len(free_places) < len(groups):
            distance = max(min(math.hypot(x - gx, y - gy) for gx, gy in free_places) for x, y in map(centre, cells))
            reach[kind] = f"{distance / unit:.1f}"
    table = [f"{kind} {count} {used_by_kind[kind]} {count - used_by_kind[kind]} {reach[kind]}"
             for kind, count in sorted(by_kind.items())]
    if args.used is not None:
        print(f"{len(used)} spares used, {total - len(used)} free")
        print("kind cells used free farthest_um (from the nearest group with a free one)")
        print("\n".join(table))

    if args.listing:
        marked = args.used is not None
        with open(args.listing, "w") as listing:
            listing.write(f"# spare cells of {args.odb}, written by scripts/check_spares.py\n")
            if marked:
                listing.write(f"# used spares from {args.used}\n")
            listing.write("cell kind group x_um y_um" + (" use chain\n" if marked else "\n"))
            for name, members in sorted(groups.items()):
                for inst in sorted(members, key=lambda inst: inst.getName()):
                    x, y = inst.getLocation()
                    kind = inst.getMaster().getName()
                    listing.write(f"{inst.getName()} {kind} {name} {x / unit:.2f} {y / unit:.2f}")
                    if marked:
                        role, chain = used.get(inst.getName(), ("free", None))
                        listing.write(f" {role} {'-' if chain is None else chain}")
                    listing.write("\n")
            if marked:
                # farthest_um is the largest distance from a standard cell to the nearest group that
                # still holds a free cell of the kind
                listing.write("\nkind count used free farthest_um\n")
                listing.write("\n".join(table) + "\n")
                listing.write(f"total {total} {len(used)} {total - len(used)} -\n")
            else:
                listing.write("\nkind count\n")
                for kind, count in sorted(by_kind.items()):
                    listing.write(f"{kind} {count}\n")
                listing.write(f"total {total}\n")

    for message in failures[:40]:
        print(f"FAIL: {message}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print(f"spare check: {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
