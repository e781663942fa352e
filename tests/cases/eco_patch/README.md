# Small cases for scripts/eco_patch.py

A two-module design (`src/old.v`: register block `u_regs` and read-data hold register `u_bridge`) and its patch
(`src/new.v`), which adds `error_seen`, set by `core_error`, cleared by a control write with `wdata[3]` and read
back in status bit 3, like the `error_flag` ECO. A decoy register decodes an address next to the status word.

| file | what it is |
|---|---|
| `old_final.v`, written | flat netlist of `src/old.v` in the form the flow writes after layout: scan flops stitched into one chain ending at `scan_out`, buffered clock, reset and scan enable, tie cells, 24 spare gates and 2 spare flops named `spare_*` |
| `new_synth.v`, written | hierarchical Yosys netlist of `src/new.v`, plain flops; must give a proved patch (exit 0) |
| `new_bad_port.v`, written | from `src/new_bad_port.v`: `error_seen` is cleared from a port `clear_all` the old netlist lacks; must fail as unmatched |
| `new_bad_clock.v`, written | from `src/new_bad_clock.v`: register `other` moves to the second clock; must fail as a clock change |
| `corrupt_cut.py` | the good case with one cut point of the found patch moved to a wrong net before the final proof; must fail the proof |
| `make_cases.py` | writes the four netlists from `src/` with Yosys into the folder given (`python3 make_cases.py DIR`) |
| `run_cases.sh` | runs all four and prints `N passed, N failed`; with `WORK` set to a scratch folder, where it first writes the netlists (`make eco-patch-cases`) |
