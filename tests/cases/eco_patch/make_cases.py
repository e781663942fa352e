#!/usr/bin/env python3
"""Small netlists for eco_patch.py: a scan-stitched, buffered old netlist and plain Yosys new netlists."""

import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
MAP = "dfflibmap -liberty {lib}; abc -liberty {lib}{abc}; " \
      "hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; opt_clean; autoname"


def yosys(commands):
    run = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(run.stderr or run.stdout)


def synthesize(source, stage):
    """Generic synthesis with each flop named after its Q bit, as the flow names them."""
    yosys(f"read_verilog {source}; synth -top eco_case; write_json {stage}.json; write_rtlil {stage}.il")
    design = json.load(open(f"{stage}.json"))["modules"]
    commands = [f"read_rtlil {stage}.il"]
    for module, content in sorted(design.items()):
        names = {}
        for name, info in content["netnames"].items():
            if info.get("hide_name"):
                continue
            for index, bit in enumerate(info["bits"]):
                names.setdefault(bit, name if len(info["bits"]) == 1 else f"{name}[{index}]")
        for name, cell in sorted(content["cells"].items()):
            if cell["type"].startswith("$_") and "DFF" in cell["type"]:
                wanted = f"{names[cell['connections']['Q'][0]]}{cell['type']}"
                commands.append(f"cd {module}; rename {name} {wanted}; cd ..")
    os.remove(f"{stage}.json")
    return "; ".join(commands)


def new_netlist(source, target):
    stage = target + ".stage"
    yosys(synthesize(source, stage) + "; " + MAP.format(lib=LIBERTY, abc="") + f"; write_verilog -noattr {target}")
    os.remove(stage + ".il")


def escape(name):
    return name if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


def old_netlist(source, target):
    """Flat netlist in the form OpenROAD writes, after scan stitching, tree buffering and spare insertion."""
    scratch = target + ".json"
    stage = target + ".stage"
    yosys(synthesize(source, stage) + "; " + MAP.format(lib=LIBERTY, abc=" -D 5000") +
          f"; flatten; opt_clean; autoname; write_json {scratch}")
    os.remove(stage + ".il")
    module = json.load(open(scratch))["modules"]["eco_case"]
    os.remove(scratch)
    ports = module["ports"]
    names = {}
    for name, info in sorted(module["netnames"].items(), key=lambda item: item[0] not in ports):
        for index, bit in enumerate(info["bits"]):
            if not isinstance(bit, int) or bit in names:
                continue
            if name in ports:
                names[bit] = name if len(info["bits"]) == 1 else f"{name}[{index}]"
            else:
                local = name.replace(".", "/", 1) if name.startswith(("u_regs.", "u_bridge.")) else name
                names[bit] = escape(local if len(info["bits"]) == 1 else f"{local}[{index}]")
    count = [0]

    def fresh():
        count[0] += 1
        return f"net{count[0]}"

    wires = []
    cells = []
    tie_low, tie_high = fresh(), fresh()
    wires += [tie_low, tie_high]
    cells.append(f" sg13g2_tielo tie_low (.L_LO({tie_low}));")
    cells.append(f" sg13g2_tiehi tie_high (.L_HI({tie_high}));")

    def net(bit):
        if bit == "0":
            return tie_low
        if bit == "1":
            return tie_high
        if bit not in names:
            names[bit] = fresh()
        return names[bit]

    scan_enable_net, clock_net, reset_net = fresh(), "clknet_0_clk", fresh()
    wires += [scan_enable_net, clock_net, reset_net]
    cells.append(f" sg13g2_buf_1 scan_enable_buffer (.A(scan_enable), .X({scan_enable_net}));")
    cells.append(f" sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X({clock_net}));")
    cells.append(f" sg13g2_buf_2 reset_buffer (.A(rst_n), .X({reset_net}));")
    chain = tie_low
    for name, cell in sorted(module["cells"].items()):
        if cell["type"].startswith("$"):
            continue
        local = name.replace(".", "/", 1) if name.startswith(("u_regs.", "u_bridge.")) else name
        pins = {pin: net(bits[0]) for pin, bits in cell["connections"].items()}
        kind = cell["type"]
        if kind == "sg13g2_dfrbpq_1":
            kind = "sg13g2_sdfrbpq_1"
            pins["SCE"] = scan_enable_net
            pins["SCD"] = chain
            chain = pins["Q"]
            if pins["CLK"] == "clk":
                pins["CLK"] = clock_net
            if pins["RESET_B"] == "rst_n":
                pins["RESET_B"] = reset_net
        text = ",\n    ".join(f".{pin}({value})" for pin, value in pins.items())
        cells.append(f" {kind} {escape(local)} ({text});")
    # the stitched chain ends at scan_out, whose RTL value is a constant
    cells = [line for line in cells if "(.L_LO(scan_out))" not in line]
    cells.append(f" sg13g2_buf_1 scan_out_buffer (.A({chain}), .X(scan_out));")
    for index, kind in enumerate(["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1",
                                  "sg13g2_o21ai_1", "sg13g2_mux2_1", "sg13g2_xnor2_1", "sg13g2_buf_4"] * 3):
        pins = {"sg13g2_inv_1": "A", "sg13g2_buf_4": "A", "sg13g2_nand2_1": "A B", "sg13g2_nor2_1": "A B",
                "sg13g2_xnor2_1": "A B", "sg13g2_a21oi_1": "A1 A2 B1", "sg13g2_o21ai_1": "A1 A2 B1",
                "sg13g2_mux2_1": "A0 A1 S"}[kind].split()
        text = ", ".join(f".{pin}({tie_low})" for pin in pins)
        cells.append(f" {kind} spare_x{index % 3}y0_{index} ({text});")
    for index in range(2):
        cells.append(f" sg13g2_sdfrbpq_1 spare_x{index}y0_flop (.D({tie_low}), .SCD({tie_low}), .SCE({tie_low}), "
                     f".RESET_B({tie_high}), .CLK({tie_low}));")
    declared = set(wires)
    for bit, name in names.items():
        if name not in declared and not re.match(r"[A-Za-z_]\w*\[\d+\]$", name) and name not in ports:
            declared.add(name)
            wires.append(name)
    lines = [f"module eco_case ({', '.join(sorted(ports))});"]
    for name, info in sorted(ports.items()):
        width = len(info["bits"])
        lines.append(f" {info['direction']} {'' if width == 1 else f'[{width - 1}:0] '}{name};")
    lines += [f" wire {wire};" for wire in wires]
    lines += cells
    lines.append("endmodule")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    source = os.path.join(HERE, "src")
    target = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(target, exist_ok=True)
    old_netlist(os.path.join(source, "old.v"), os.path.join(target, "old_final.v"))
    new_netlist(os.path.join(source, "new.v"), os.path.join(target, "new_synth.v"))
    new_netlist(os.path.join(source, "new_bad_port.v"), os.path.join(target, "new_bad_port.v"))
    new_netlist(os.path.join(source, "new_bad_clock.v"), os.path.join(target, "new_bad_clock.v"))


if __name__ == "__main__":
    main()
