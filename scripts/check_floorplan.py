"""Floorplan, pins, scan chains and layer settings of a placed modulation_engine.

Run with OpenROAD's interpreter: openroad -python -exit scripts/check_floorplan.py ARGS
"""

import argparse
import collections
import fnmatch
import os
import re
import sys

import odb

from spare_use import UsedError, read_used

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]

CORNERS = {"u_nco_source": "top_left", "u_capture": "top_right", "u_delay_line": "bottom_right"}
MIN_CHANNEL = 80.0
MAX_UTILIZATION = 0.70
CHAINS = 8
LOCKUP = "sg13g2_dllrq_1"


class Report:
    def __init__(self):
        self.failures = collections.defaultdict(list)
        self.passed = []

    def check(self, group, condition, message):
        if not condition:
            self.failures[group].append(message)
        return condition

    def done(self, group, summary):
        if not self.failures[group]:
            self.passed.append(f"{group}: {summary}")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        db = odb.read_db(db, args.odb)
    else:
        odb.read_lef(db, os.path.join(PLATFORM, "lef/sg13g2_tech.lef"))
        odb.read_lef(db, os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef"))
        for sram in SRAMS:
            odb.read_lef(db, os.path.join(SRAM_LEF, f"{sram}.lef"))
        odb.read_def(db.getTech(), args.def_file)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit("no design in the database")
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def check_layers(report, db, block, settings):
    group = "layers"
    report.check(group, settings.get("MAX_ROUTING_LAYER") == "Metal5",
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not Metal5")
    report.check(group, settings.get("MIN_ROUTING_LAYER") == "Metal2",
                 f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not Metal2")
    top = block.getMaxRoutingLayer()
    metal5 = db.getTech().findLayer("Metal5").getRoutingLevel()
    report.check(group, top == metal5, f"the database routes signals up to level {top}, not Metal5")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [box.getTechLayer()] if not box.isVia() else []
                if box.isVia() and box.getBlockVia():
                    layers = [box.getBlockVia().getTopLayer()]
                for layer in layers:
                    report.check(group, layer.getName() != "TopMetal2",
                                 f"{net.getName()} has a TopMetal2 shape")
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                name = box.getTechLayer().getName()
                if supply:
                    report.check(group, name == "TopMetal1", f"supply pin {bterm.getName()} on {name}")
                else:
                    report.check(group, name in ("Metal2", "Metal3", "Metal4", "Metal5"),
                                 f"signal pin {bterm.getName()} on {name}")
    report.done(group, "signals on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopMetal2")


def srams_by_unit(block):
    pairs = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            pairs[re.split(r"[/.]", inst.getName())[0]].append(inst)
    return pairs


def check_macros(report, db, block, settings):
    group = "macros"
    core = block.getCoreArea()
    grid = db.getTech().getManufacturingGrid()
    site = block.getRows()[0].getSite() if block.getRows() else None
    site_width = site.getWidth() if site else 480
    row_height = site.getHeight() if site else 3780
    pairs = srams_by_unit(block)
    report.check(group, sorted(pairs) == sorted(CORNERS), f"SRAMs found in {sorted(pairs)}")
    boxes = []
    for unit, instances in sorted(pairs.items()):
        for inst in instances:
            name, box = inst.getName(), inst.getBBox()
            boxes.append((name, box))
            report.check(group, inst.getOrient() in ("R0", "MX"),
                         f"{name} has orientation {inst.getOrient()}, where only R0 and MX are allowed")
            report.check(group, inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                         f"{name} is {inst.getPlacementStatus()}, not fixed")
            report.check(group, box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                         and box.yMin() >= core.yMin() and box.yMax() <= core.yMax(),
                         f"{name} lies outside the core")
            report.check(group, box.xMin() % grid == 0 and box.yMin() % grid == 0,
                         f"{name} is off the manufacturing grid")
            report.check(group, (box.xMin() - core.xMin()) % site_width == 0,
                         f"{name} is off the site grid")
        if len(instances) != 2 or unit not in CORNERS:
            report.check(group, False, f"{unit} holds {len(instances)} SRAMs, not a pair")
            continue
        upper, lower = sorted(instances, key=lambda inst: -inst.getBBox().yMin())
        report.check(group, upper.getOrient() == "R0" and lower.getOrient() == "MX",
                     f"{unit}: the upper SRAM must be R0 and the lower MX so both pin rows face the channel")
        report.check(group, upper.getBBox().xMin() == lower.getBBox().xMin(),
                     f"{unit}: the pair is not aligned")
        channel = um(block, upper.getBBox().yMin() - lower.getBBox().yMax())
        report.check(group, channel >= MIN_CHANNEL, f"{unit}: channel of {channel:.2f} um, under {MIN_CHANNEL}")
        corner = CORNERS[unit]
        if "left" in corner:
            report.check(group, upper.getBBox().xMin() == core.xMin(), f"{unit}: not on the core's left edge")
        else:
            report.check(group, 0 <= core.xMax() - upper.getBBox().xMax() < site_width,
                         f"{unit}: not on the core's right edge")
        if "top" in corner:
            report.check(group, 0 <= core.yMax() - upper.getBBox().yMax() < row_height,
                         f"{unit}: not on the core's top edge")
        else:
            report.check(group, lower.getBBox().yMin() == core.yMin(), f"{unit}: not on the core's bottom edge")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            overlap = (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                       and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax())
            report.check(group, not overlap, f"{name} overlaps {other}")
    report.done(group, f"{len(boxes)} SRAMs in three facing pairs at their corners")


def legalized(block):
    """True once every standard cell stands on a row site."""
    rows = block.getRows()
    if not rows:
        return False
    core = block.getCoreArea()
    site = rows[0].getSite()
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if (x - core.xMin()) % site.getWidth() or (y - core.yMin()) % site.getHeight():
            return False
    return True


def check_keepouts(report, block, settings):
    group = "keep-outs"
    keepout = round(float(settings["SRAM_KEEPOUT"]) * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), max(core.xMin(), box.xMin() - keepout), max(core.yMin(), box.yMin() - keepout),
                          min(core.xMax(), box.xMax() + keepout), min(core.yMax(), box.yMax() + keepout)))
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in zones:
            report.check(group, not (box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()),
                         f"row {row.getName()} enters the keep-out of {name}")
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for name, x0, y0, x1, y1 in zones:
        report.check(group, any(box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1
                                for box in blockages),
                     f"no placement blockage covers the keep-out of {name}")

    # The global placer spreads cells by density and ignores rows, so cells are held to the keep-outs
    # only once they are legalized.
    stray = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        stray += any(x0 < x < x1 and y0 < y < y1 for _, x0, y0, x1, y1 in zones)
    if legalized(block):
        report.check(group, stray == 0, f"{stray} legalized cells stand in SRAM keep-outs")
        detail = "rows, blockages and cells"
    else:
        detail = f"rows and blockages; {stray} cells still to be legalized out of them"
    report.done(group, f"{float(settings['SRAM_KEEPOUT']):g} um around every SRAM ({detail})")


def check_utilization(report, block):
    group = "utilization"
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(
                ("sg13g2_fill", "sg13g2_decap")):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = used / core_area
    report.check(group, utilization <= MAX_UTILIZATION,
                 f"utilization {100 * utilization:.1f}% leaves no room for the tree and repairs "
                 f"(at most {100 * MAX_UTILIZATION:.0f}%)")
    report.done(group, f"{100 * utilization:.1f}% of the core, at most {100 * MAX_UTILIZATION:.0f}%")


def pin_place(block, bterm):
    die = block.getDieArea()
    pins = bterm.getBPins()
    if not pins:
        return None
    box = pins[0].getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    edges = {"left": x - die.xMin(), "right": die.xMax() - x, "bottom": y - die.yMin(), "top": die.yMax() - y}
    edge = min(edges, key=edges.get)
    along = (y - die.yMin()) / die.dy() if edge in ("left", "right") else (x - die.xMin()) / die.dx()
    return edge, along, um(block, x - die.xMin()), um(block, y - die.yMin())


def check_pins(report, block):
    group = "pins"
    rules = [
        (r"^(core_clk|core_rst_n)$", lambda edge, along, x, y: edge in ("left", "bottom") and x < 60 and y < 60,
         "in the lower-left corner"),
        (r"^cal_", lambda edge, along, x, y: edge == "left" and y >= 45 and along < 0.5, "on the left edge above the clock"),
        (r"^(test_mode|scan_enable|scan_in|scan_out)", lambda edge, along, x, y: edge == "left", "on the left edge"),
        (r"^dds_", lambda edge, along, x, y: edge == "bottom" and along <= 0.5, "on the left half of the bottom edge"),
        (r"^sdm_", lambda edge, along, x, y: edge == "right" and 1 / 3 <= along <= 2 / 3, "in the middle of the right edge"),
        (r"^(ahb_|fabric_)", lambda edge, along, x, y: edge == "top" and 1 / 4 <= along <= 3 / 4, "at the centre of the top edge"),
    ]
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        place = pin_place(block, bterm)
        if not report.check(group, place is not None, f"{bterm.getName()} is not placed"):
            continue
        for pattern, rule, where in rules:
            if re.match(pattern, bterm.getName()):
                report.check(group, rule(*place), f"{bterm.getName()} is on the {place[0]} edge at "
                             f"({place[2]:.1f}, {place[3]:.1f}), not {where}")
                count += 1
                break
        else:
            report.check(group, False, f"{bterm.getName()} has no side in the floorplan")
    report.done(group, f"{count} signal pins on their sides")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def source_port(net, through=("A",)):
    """The port that a net leads back to, through buffers and the cells whose input pin is named."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        pins = [name for name in through if inst.findITerm(name)]
        if not (is_buffer(inst) or len(through) > 1) or not pins:
            return None
        net = inst.findITerm(pins[0]).getNet()
    return None


def clock_root(iterm):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    return source_port(iterm.getNet(), through=("CLK", "A"))


def sinks(net):
    """Input pins and output ports that a net reaches, through buffers."""
    terms, ports, stack, seen = [], [], [net], set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for term in net.getITerms():
            if term.isOutputSignal():
                continue
            if is_buffer(term.getInst()):
                stack += [out.getNet() for out in term.getInst().getITerms() if out.isOutputSignal()]
            else:
                terms.append(term)
    return terms, ports


def check_scan(report, block, spare_pattern, used_path):
    group = "scan"
    used = {}
    if used_path is not None:
        try:
            used = read_used(used_path, block)
        except UsedError as error:
            for message in str(error).splitlines():
                report.check(group, False, message)
            return
    # Spare flops are of the scan type and on no chain, except those that the ECO stitched into one.
    stitched = {name: chain for name, (role, chain) in used.items() if role == "register" and chain is not None}
    scan_type = [inst for inst in block.getInsts()
                 if inst.getMaster().findMTerm("SCD") and inst.getMaster().findMTerm("SCE")]
    spares = {inst.getName() for inst in scan_type
              if spare_pattern and fnmatch.fnmatchcase(inst.getName(), spare_pattern)
              and inst.getName() not in stitched}
    scan_cells = {inst.getName(): inst for inst in scan_type if inst.getName() not in spares}
    print(f"{len(spares)} spare flops matching {spare_pattern or 'no pattern'} left out of the scan group")
    if used_path is not None:
        print(f"{len(stitched)} used spare flops on chains, from {used_path}")
    latches = [inst for inst in block.getInsts() if inst.getMaster().getName() == LOCKUP]
    report.check(group, len(latches) == 1, f"{len(latches)} lockup latches, where one is expected")
    for inst in scan_cells.values():
        if not report.check(group, source_port(inst.findITerm("SCE").getNet()) == "scan_enable",
                            f"{inst.getName()}/SCE is not driven from scan_enable"):
            break

    seen = set()
    chains = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        chain = []
        while net is not None:
            terms, ports = sinks(net)
            following = [term for term in terms
                         if (term.getMTerm().getName() == "SCD" and term.getInst().getName() in scan_cells)
                         or (term.getMTerm().getName() == "D" and term.getInst().getMaster().getName() == LOCKUP)]
            if len(following) != 1:
                report.check(group, not following and any(port.getName() == f"scan_out[{index}]"
                                                          for port in ports),
                             f"chain {index} branches or stops at net {net.getName()}")
                break
            inst = following[0].getInst()
            if not report.check(group, inst.getName() not in seen, f"chain {index} loops at {inst.getName()}"):
                break
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        chains.append(chain)

    flops = [[inst for inst in chain if inst.getMaster().getName() != LOCKUP] for chain in chains]
    lengths = [len(chain) for chain in flops]
    report.check(group, sum(lengths) == len(scan_cells),
                 f"the chains hold {sum(lengths)} of {len(scan_cells)} scan flops")

    # A used spare flop sits on its listed chain between two core flops, and the balance is the one
    # that scan insertion left before the ECO.
    chain_of = {inst.getName(): index for index, chain in enumerate(flops) for inst in chain}
    for name, index in sorted(stitched.items()):
        if not report.check(group, chain_of.get(name) == index, f"{name} is listed on chain {index} but is on "
                            + (f"chain {chain_of[name]}" if name in chain_of else "no chain")):
            continue
        chain = chains[index]
        position = [inst.getName() for inst in chain].index(name)
        neighbours = [chain[position - 1], chain[position + 1]] if 0 < position < len(chain) - 1 else []
        report.check(group, len(neighbours) == 2 and all(
            inst.getMaster().getName() != LOCKUP and inst.getName() not in stitched
            and clock_root(inst.findITerm("CLK")) == "core_clk" for inst in neighbours),
                     f"{name} does not sit between two core flops of chain {index}")
    added = collections.Counter(stitched.values())
    balance = [length - added[index] for index, length in enumerate(lengths)]
    report.check(group, lengths and max(balance) - min(balance) <= 1, f"chains are unbalanced: {lengths}")
    for index, chain in enumerate(flops):
        if chain:
            report.check(group, "stage1_q" not in chain[-1].getName(),
                         f"chain {index} ends on the synchronizer stage {chain[-1].getName()}")

    last = chains[-1] if chains else []
    positions = [position for position, inst in enumerate(last) if inst.getMaster().getName() == LOCKUP]
    if report.check(group, len(positions) == 1, f"chain {CHAINS - 1} holds {len(positions)} lockup latches"):
        latch = last[positions[0]]
        before = {clock_root(inst.findITerm("CLK")) for inst in last[:positions[0]]}
        after = {clock_root(inst.findITerm("CLK")) for inst in last[positions[0] + 1:]}
        report.check(group, before == {"fabric_clk"}, f"chain {CHAINS - 1} starts on {sorted(map(str, before))}")
        report.check(group, positions[0] > 0 and "stage1_q" not in last[positions[0] - 1].getName(),
                     "the lockup latch follows a synchronizer's first stage")
        report.check(group, after == {"core_clk"}, f"chain {CHAINS - 1} continues on {sorted(map(str, after))}")
        report.check(group, clock_root(latch.findITerm("GATE_N")) == "fabric_clk",
                     "the lockup latch is not enabled by fabric_clk")
        reset = latch.findITerm("RESET_B").getNet()
        tied = reset is not None and any(term.getInst().getMaster().getName() == "sg13g2_tiehi"
                                         for term in reset.getITerms() if term.isOutputSignal())
        report.check(group, tied, "the lockup latch's RESET_B is not tied high")
        fabric = [inst for inst in scan_cells.values() if clock_root(inst.findITerm("CLK")) == "fabric_clk"]
        report.check(group, len(fabric) == positions[0],
                     f"{len(fabric)} fabric flops, of which {positions[0]} start chain {CHAINS - 1}")
    report.done(group, f"{CHAINS} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                f"one lockup latch after {positions[0] if positions else 0} fabric flops"
                + (f", {len(stitched)} used spare flops" if used_path is not None else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--only", help="groups to check, with commas: layers, macros, keep-outs, "
                                       "utilization, pins, scan")
    parser.add_argument("--spare-pattern", help="names of the spare cells, in place of the config's SPARE_PATTERN "
                                                "(empty: none)")
    parser.add_argument("--used", help="the ECO stage's list of used spares")
    args = parser.parse_args()

    settings = read_config(args.config)
    for key in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "SRAM_KEEPOUT"):
        if key not in settings:
            raise SystemExit(f"{args.config} does not set {key}")
    db, block = load(args)
    spare_pattern = settings.get("SPARE_PATTERN", "") if args.spare_pattern is None else args.spare_pattern

    groups = {
        "layers": lambda report: check_layers(report, db, block, settings),
        "macros": lambda report: check_macros(report, db, block, settings),
        "keep-outs": lambda report: check_keepouts(report, block, settings),
        "utilization": lambda report: check_utilization(report, block),
        "pins": lambda report: check_pins(report, block),
        "scan": lambda report: check_scan(report, block, spare_pattern, args.used),
    }
    chosen = args.only.split(",") if args.only else list(groups)
    unknown = [name for name in chosen if name not in groups]
    if unknown:
        raise SystemExit(f"unknown groups: {', '.join(unknown)}")

    report = Report()
    for name in chosen:
        groups[name](report)
    for line in report.passed:
        print(f"pass  {line}")
    failed = 0
    for group, messages in report.failures.items():
        for message in messages[:20]:
            print(f"FAIL  {group}: {message}")
        if len(messages) > 20:
            print(f"FAIL  {group}: {len(messages) - 20} more")
        failed += len(messages)
    print(f"floorplan check: {'FAILED' if failed else 'passed'} ({len(chosen)} groups)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
