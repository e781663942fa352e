#!/usr/bin/env python3
"""Good small case with one cut point of the found patch moved to a wrong old net before the final proof."""

import argparse
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--main", required=True, help="the project's root")
parser.add_argument("--work", required=True)
parser.add_argument("--netlists", required=True, help="the folder that make_cases.py wrote")
options = parser.parse_args()
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(options.main, "scripts"))
import eco_patch  # noqa: E402

here = options.netlists
flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
sys.argv = ["eco_patch.py", "--old", os.path.join(here, "old_final.v"), "--new", os.path.join(here, "new_synth.v"),
            "--top", "eco_case", "--liberty", f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            "--kinds", "sg13g2_inv_1,sg13g2_nand2_1,sg13g2_nor2_1,sg13g2_a21oi_1,sg13g2_o21ai_1,sg13g2_mux2_1,"
            "sg13g2_xnor2_1,sg13g2_buf_4", "--flop", "sg13g2_sdfrbpq_1", "--hold", "scan_enable=0",
            "--hold", "test_mode=0", "--work", options.work, "--out", os.path.join(options.work, "patch.json")]


def corrupted_main():
    parser = argparse.ArgumentParser()
    for flag in ("--old", "--new", "--top", "--liberty", "--kinds", "--flop", "--work", "--out"):
        parser.add_argument(flag)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--inserted-port", action="append", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--max-gates", type=int, default=200)
    run = eco_patch.EcoRun(parser.parse_args())
    run.read_libraries()
    run.read_designs()
    run.compare()
    run.search()
    run.clocks()
    run.map()
    # move the first cut read by a patch gate to the next port net in name order
    ports = sorted(name for name in run.old_netlist.bit_name.values() if name.startswith(("addr[", "wdata[")))
    for gate in run.gates:
        for pin, source in gate["pins"].items():
            if "net" in source:
                wrong = next(name for name in ports if name != source["net"])
                print(f"corrupting cut: {gate['id']} {pin} reads {wrong} instead of {source['net']}", flush=True)
                source["net"] = wrong
                run.check_spares()
                run.verify()
                run.write()
                return
    raise eco_patch.Fail("the patch reads no old net, nothing to corrupt")


eco_patch.main = corrupted_main
eco_patch.entry()
