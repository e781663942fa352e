#!/usr/bin/env python3
"""Insertion delay and skew of the core_clk tree, and the clock arrival at the port registers."""

import argparse
import os
import re
import statistics
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C.lib"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C.lib"),
}
PORT_GROUPS = {
    "dds": ("out", "dds_offset[*] dds_amplitude[*] dds_valid"),
    "sdm": ("out", "sdm_offset[*] sdm_valid"),
    "cal": ("in", "cal_error[*] cal_valid"),
}

# Every register of core_clk is printed with its early and late arrival at the clock pin, the SRAMs'
# clock pins separately. Clock gates are left out, since they are no sinks of the tree.
MEASURE = r"""
define_corners {corner}
read_liberty -corner {corner} {stdcell_lib}
{sram_libs}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
{parasitics}

proc arrival {{pin}} {{
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {{$early eq "" || $late eq ""}} {{ error "no clock arrival at [get_full_name $pin]" }}
  return [format "%.4f %.4f" $early $late]
}}

set registers {{}}
foreach pin [all_registers -clock core_clk -clock_pins] {{
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {{[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]}} continue
  dict set registers $cell 1
  puts "sink register $cell [arrival $pin]"
}}

foreach inst [[ord::get_db_block] getInsts] {{
  if {{![[$inst getMaster] isBlock]}} continue
  set pin [get_pins -quiet "[$inst getName]/A_CLK"]
  if {{[llength $pin] != 1}} {{ error "[$inst getName] has no clock pin A_CLK" }}
  puts "sink macro [$inst getName] [arrival $pin]"
}}

foreach {{group direction patterns}} {{{groups}}} {{
  set ports [get_ports $patterns]
  if {{$direction eq "out"}} {{
    set cells [get_fanin -to $ports -startpoints_only -only_cells]
  }} else {{
    set cells [get_fanout -from $ports -endpoints_only -only_cells]
  }}
  set count 0
  foreach cell $cells {{
    set name [get_full_name $cell]
    if {{![dict exists $registers $name]}} continue
    puts "port $group $name"
    incr count
  }}
  if {{$count == 0}} {{ error "no core_clk register on the $group port" }}
}}
puts "measure done"
"""


def run_openroad(args, divider="/"):
    stdcell, sram_suffix = CORNERS[args.corner]
    sram_libs = "\n".join(
        f"read_liberty -corner {args.corner} {os.path.join(SRAM_LIB, f'{name}_{sram_suffix}')}" for name in SRAMS)
    if args.spef:
        parasitics = (f"sta::set_path_divider {{{divider}}}\n"
                      f"read_spef {os.path.abspath(args.spef)}\n"
                      f"sta::set_path_divider /")
    else:
        parasitics = f"source {PLATFORM}/setRC.tcl\nestimate_parasitics -placement"
    groups = " ".join(f"{name} {direction} {{{patterns}}}" for name, (direction, patterns) in PORT_GROUPS.items())
    script = MEASURE.format(corner=args.corner, stdcell_lib=os.path.join(PLATFORM, "lib", stdcell),
                            sram_libs=sram_libs, odb=os.path.abspath(args.odb),
                            sdc=os.path.abspath(args.sdc), parasitics=parasitics, groups=groups)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False, dir=os.environ.get("TMPDIR", "/tmp")) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", path], capture_output=True, text=True,
                                timeout=args.timeout)
    finally:
        os.unlink(path)
    if result.returncode != 0 or "measure done" not in result.stdout:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit(f"openroad stopped (exit {result.returncode}) before the arrivals were measured")
    return result.stdout


# A net or pin of the extraction that the database lacks leaves its wires out of the delays.
UNMATCHED = re.compile(r"STA-(1648|1650)")


def measure(args):
    """Runs the measurement. An extraction is read with its own hierarchy divider first: the flat
    database after the ECO stage takes it, while a database that keeps the synthesis hierarchy needs
    the default one. Any name of the extraction that neither finds fails the report."""
    if not args.spef:
        return run_openroad(args)
    with open(args.spef) as spef:
        divider = next((line.split()[1] for line in spef if line.startswith("*DIVIDER")), None)
    if divider is None:
        raise SystemExit(f"{args.spef} has no *DIVIDER line")
    counts = {}
    for choice in dict.fromkeys((divider, "/")):
        output = run_openroad(args, choice)
        counts[choice] = sum(1 for line in output.splitlines() if UNMATCHED.search(line))
        if counts[choice] == 0:
            return output
    raise SystemExit("the extraction does not match the database: "
                     + ", ".join(f"{count} names not found with divider {choice}" for choice, count in counts.items()))


def parse(output):
    registers, macros, ports = {}, {}, {}
    for line in output.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("sink", "port"):
            continue
        if fields[0] == "sink" and len(fields) == 5 and fields[1] in ("register", "macro"):
            early, late = float(fields[3]), float(fields[4])
            target = registers if fields[1] == "register" else macros
            target[fields[2]] = (early, late)
        elif fields[0] == "port" and len(fields) == 3:
            ports.setdefault(fields[1], []).append(fields[2])
        else:
            raise SystemExit(f"unparsed line from openroad: {line}")
    if not registers:
        raise SystemExit("no core_clk register was measured")
    for group in PORT_GROUPS:
        if group not in ports:
            raise SystemExit(f"no register of the {group} port was found")
    return registers, macros, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow/constraints/func.sdc"))
    parser.add_argument("--corner", choices=sorted(CORNERS), default="slow")
    parser.add_argument("--spef", help="extracted parasitics of the corner, for a routed database "
                        "(without it, wires are estimated from placement)")
    parser.add_argument("--insertion", type=float, default=2.7, help="largest insertion delay in ns")
    parser.add_argument("--skew", type=float, default=0.6, help="largest spread of register and SRAM arrivals in ns")
    parser.add_argument("--srams", type=int, default=6, help="number of SRAM clock pins on core_clk")
    parser.add_argument("--port-window", type=float, default=0.15,
                        help="largest distance of a port register from the mean arrival in ns")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    for path in (args.odb, args.sdc) + ((args.spef,) if args.spef else ()):
        if not os.path.isfile(path):
            raise SystemExit(f"{path} does not exist")

    registers, macros, ports = parse(measure(args))
    if len(macros) != args.srams:
        raise SystemExit(f"{len(macros)} SRAM clock pins were measured, {args.srams} expected")

    # Each sink's arrival is taken midway between its early and late latency, as for the port budgets.
    # The SRAM clock pins are sinks of the domain like the registers, so both figures count them.
    middle = {name: (early + late) / 2 for name, (early, late) in registers.items()}
    mean = statistics.fmean(middle.values())
    sinks = dict(middle)
    sinks.update({name: (early + late) / 2 for name, (early, late) in macros.items()})
    latest = {name: late for name, (_, late) in registers.items()}
    latest.update({name: late for name, (_, late) in macros.items()})
    insertion_sink = max(latest, key=latest.get)
    insertion = latest[insertion_sink]
    earliest_sink = min(sinks, key=sinks.get)
    last_sink = max(sinks, key=sinks.get)
    skew = sinks[last_sink] - sinks[earliest_sink]
    register_skew = max(middle.values()) - min(middle.values())

    failures = []
    source = "extracted parasitics" if args.spef else "placement estimates"
    print(f"core_clk at the {args.corner} corner, {source}: {len(registers)} registers, {len(macros)} SRAMs")
    print(f"{'figure':<34}{'value ns':>10}{'limit ns':>10}  sink")
    print(f"{'insertion delay (latest)':<34}{insertion:>10.3f}{args.insertion:>10.3f}  {insertion_sink}")
    print(f"{'skew of registers and SRAMs':<34}{skew:>10.3f}{args.skew:>10.3f}  {earliest_sink} to {last_sink}")
    print(f"{'skew of registers alone':<34}{register_skew:>10.3f}{'':>10}")
    print(f"{'mean register arrival':<34}{mean:>10.3f}{'':>10}")
    if insertion > args.insertion:
        failures.append(f"insertion delay {insertion:.3f} ns exceeds {args.insertion} ns at {insertion_sink}")
    if skew > args.skew:
        failures.append(f"skew {skew:.3f} ns of registers and SRAMs exceeds {args.skew} ns")

    print()
    print(f"{'port group':<12}{'registers':>10}{'earliest':>10}{'latest':>10}{'worst off':>10}")
    for group, names in sorted(ports.items()):
        offsets = [middle[name] - mean for name in names]
        worst = max(offsets, key=abs)
        print(f"{group:<12}{len(names):>10}{min(offsets):>+10.3f}{max(offsets):>+10.3f}{worst:>+10.3f}")
        for name in names:
            if abs(middle[name] - mean) > args.port_window:
                failures.append(f"{group} register {name} is {middle[name] - mean:+.3f} ns from the mean")

    if macros:
        print()
        print(f"{'sram':<48}{'arrival ns':>12}{'from mean':>10}")
        for name, (early, late) in sorted(macros.items()):
            arrival = (early + late) / 2
            print(f"{name:<48}{arrival:>12.3f}{arrival - mean:>+10.3f}")

    print()
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    if failures:
        return 1
    print("clock tree within its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
