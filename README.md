# Onawa-MOD modulation engine

`modulation_engine` is the dual-path FM/PM/AM modulation engine of a signal generator's synthesizer ASIC, built as one flat hard macro on IHP SG13G2 at 140 MHz. An NCO with linear interpolation plays a waveform from two ping-pong table SRAMs, a deviation stage scales it to an FM or PM offset and an AM scale, and an 8-tap symmetric crossover splits it. The low band, decimated by four, goes to the fractional-N synthesizer's sigma-delta modulator. The complement is delayed by 8 to 512 samples in two SRAMs to match the loop's group delay and trimmed by a 4-tap adaptive equalizer (sign-error LMS from the instrument's detector) before the DDS port. Registers and the four SRAM windows sit on an AHB-Lite slave on its own 50 MHz clock.

![Routed design at four taps after the ECO stage, from make picture on the release 1.1 build of runs/18-release-1.1.rst](runs/routed.png)

The block is signed off and released as 1.1 at commit 4300ff5 (runs/18-release-1.1.rst). Release 1.1 is the engine of release 1.0 (a1f21b1, runs/15-release-signoff.rst) with 70 groups of spare cells for metal-only changes, on the same outline, pins, port order, grid and abstract, and a metal-only ECO stage that uses them. Its first build, 5d5d6dd, failed on one delay SRAM output's capacitance (runs/16-spare-signoff.rst). The release holds each SRAM output's read registers in front of its pins through placement and keeps the spare groups out of those rows, buffers the clock gate enables that the tree moves far from their drivers, and reroutes only changed nets in the closing ECO. Figures below are those of release 1.1, from runs/18-release-1.1.rst, unless another run is named. Release 1.2, the saturation flags of STATUS as a metal-only change of 1.1, is in progress on main and not released: its RTL, model, bench and specification are done, `make base` rebuilds 1.1 exactly, and the metal-only stage stops in its held-net routing (runs/19-release-1.2-base-and-stage.rst).

## Releases

| Release | Commit | Contents | `make signoff` from a fresh clone | `signoff run --release` | Record |
|---|---|---|---|---|---|
| 1.0 | a1f21b1 | the engine at four taps | SIGNOFF PASS, 135 minutes | SIGNOFF PASS | runs/15-release-signoff.rst |
| 1.1, first build | 5d5d6dd | 1.0 and 70 spare groups (1,400 cells), same footprint and abstract | SIGNOFF FAIL, electrical (one SRAM output, 65.82 fF of 64); spare check failed | not run | runs/16-spare-signoff.rst |
| 1.1 | 4300ff5 | 1.0 and 70 spare groups, SRAM read registers before their pins, the metal-only ECO stage | SIGNOFF PASS, 132 minutes, every own script passed | SIGNOFF PASS, record compared | runs/18-release-1.1.rst
| 1.2, in progress | not released | 1.1 and STATUS.DEVIATION_SATURATED, EQUALIZER_SATURATED and CONTROL.CLEAR_SATURATION from spares, metal and vias below Metal4 only | not run: the metal-only stage stops in held-net routing | not run | runs/19-release-1.2-base-and-stage.rst |

Each release builds from its own commit: clone the repository, `git checkout 4300ff5` for 1.1 or `git checkout a1f21b1` for 1.0, then `make signoff`, `make views` and, for the kit's extra DRC deck, `make drc-extra`. Release 1.0 has no spare cells and no `views/` folder, and the README of its commit gives its figures. `runs/signoff.csv` holds the record of 1.1 and of its metal-only trial. Commit 4300ff5 still holds the record of 1.0, so its release run used `make signoff SIGNOFF_ARGS=--record`; commits up to 2ed6cde change only documents, records and pictures, and their plain `make signoff` rebuilds 1.1 and compares the record of 1.1. From 581fc07 on, main holds the RTL of 1.2, and `make signoff` builds 1.1 in `build/base` by the 1.1 commit's own flow before the metal-only change. The metal-only trial of 1.1 (`eco/error_flag`, STATUS.ERROR_SEEN) is retired on main, because its patches apply to the 1.1 RTL and its start database is the one that main now builds in `build/base`. It stays buildable from 4300ff5 or 2ed6cde with `make eco-trial` after `make signoff`. The abstract of 1.0 is kept as `views/1.0/modulation_engine.lef`, which the sign-off of every later build compares with the abstract it builds.

## Closed and open

Closed in release 1.1: every target of the statement of work and every bound of the plan after routing, at every corner and in both modes, with every SRAM output within 90% of the macro's capacitance limit; `signoff/pending` is empty. The kit's extra DRC deck, which the sign-off leaves out above 10,000 cells, and the stricter copy of its antenna deck found no marker on the release GDS. The metal-only trial on the release database gave SIGNOFF PASS (runs/18-release-1.1.rst). Release 1.0 closed the same targets without spares.

Open:

- The ERROR rule of STATUS.UPDATE_PENDING alone cannot be told apart at the pins from the CAL_ENABLE rule, so the bench meets it only with CAL_ENABLE set.
- The timing models carry no separate minimum arcs, and their reset and clock-tree arcs are the model writer's, not timed again against sign-off.
- The views' constraints use one reference pin for all corners, while sign-off picks one per corner (a few picoseconds apart).
- Timing with the chip's metal fill, other chip strap patterns than the one assumed, and dynamic drop are not analysed.
- The LEF's TopMetal1 obstruction covers the supply stripes; access to them from TopMetal2 was not checked at a chip.
- The SRAM antenna diodes are legalized with the other cells, and in the densely filled band of the table SRAM `u_table0` two of them stand 133 um from their pin. That output carries 56.4 fF, 88% of its limit, the largest SRAM load of the release (runs/18-release-1.1.rst).
- Release 1.2 is not built. Its metal-only stage routes the changed nets on Metal2 and Metal3 with every other net held as special wiring, and on this design 5 to 6 nets then stay stuck at pins of existing cells that their old wires reached. The splice, the wiring and per-layer comparisons, the scan shift simulation and spare checks on a 1.2 database and its sign-off have not run (runs/19-release-1.2-base-and-stage.rst).
- The equalizer flag's spares are anchored at the mean of its own cut points, which the advance net, 850 um from the output clamp, pulls away from the clamp. A hop short on its capture side would get its inverter pair on the wrong side of the new register.
- The default mutant draw puts no mutant on the new flag lines. Seeded draws and hand-made mutants of those lines were all killed, outside the sign-off's own draw.

## RTL freeze

The RTL is frozen at commit 11fc988. The outline is fixed with it at 1494.24 x 1156.68 um (1.728 mm2), with a core of 1474.08 x 1134.00 um, which `make outline` derived from the synthesized area at 54% starting utilization and an aspect of 1.3. After the freeze an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

From the release run of 1.1, runs/18-release-1.1.rst, at commit 4300ff5, unless another run is named.

| Target | Specification | Measured |
|---|---|---|
| DDS port throughput | 140 MSa/s | 140.02 MSa/s (bench `+test=workload`) |
| Sigma-delta port throughput | 35 MSa/s | 35.004 MSa/s (bench `+test=workload`) |
| Outputs bit-exact against the model | every run, RTL and netlists | every run on RTL, synthesized and final netlists (sign-off bench and gatesim) |
| NCO latency less the delay setting | constant, at most 27 cycles | 25 cycles at D = 8 and 512 (`scripts/run_latency.sh`) |
| Error input to updated tap | at most 3 cycles | 3 cycles (`scripts/run_latency.sh`) |
| Setup at slow, 1.08 V, 125 C, 5% OCV | 7.142 ns | WNS +0.302 ns, TNS 0 (func); +18.970 ns (shift) |
| Hold at every corner | met | +0.034 ns at fast (func and shift), +0.080 ns at typical, +0.111 ns at slow; the ECO stage keeps at least 0.02 ns (runs/12-hold-margin.rst) |
| Insertion delay, core domain | at most 2.7 ns | 2.627 ns at slow after the tree with placement estimates, 2.360 ns routed with the sign-off extraction (`scripts/clock_report.py`) |
| Skew, core domain | at most 0.6 ns | 0.501 ns after the tree, 0.541 ns routed (`scripts/clock_report.py`) |
| Port registers from the mean arrival | 0.15 ns (plan) | -0.095 to +0.058 ns after the tree; +0.022 to +0.096 ns routed, after the ECO stage (`scripts/clock_report.py --spef`); sign-off's clocks check reads 0.191 ns at the register that ends scan chain 7 and drives `scan_out[7]`, limit 0.5 ns |
| Broadcast fanout | at most 24 loads | at most 8 on 148 registers (`scripts/broadcast_fanout.py`, clone listing of the views) |
| Static IR drop | at most 3% per rail | 0.157% on VDD, 0.122% on VSS, fed only at the crossings of the assumed chip TopMetal2 straps (20 um wide, 300 um pitch per net) |
| Grid current density | technology LEF's DC limits | worst 22% of the limit, on Metal1; TopMetal1 at 2.0% (`scripts/current_density.py`) |
| SRAM output load | at most 90% of the macro's 64 fF (plan) | 56.39 fF, 88%, at `u_table0` A_DOUT[22] (`scripts/report_sram_loads.tcl`) |
| DRC, LVS, antennas, routing | clean | clean (sign-off's main deck; extra deck with no marker on the release GDS; density rules not run, since the block carries no metal fill) |
| Scan | 8 chains | 8 chains of 534 flops shift in simulation, the 140 spare flops outside them (`scripts/run_scan_shift.sh`) |
| Cells | about 31,000 estimated at 6 taps; 42,077 planned at 4 taps (specification, section Size) | 42,077 logic cells at 4 taps, and 1,400 spare cells |
| Outline | 1.3:1, 54% starting utilization; die area goal at most 1,728,400 um2 | 1494.24 x 1156.68 um die (1,728,358 um2), 66.1% of the core after routing, SRAMs included (flow report) |
| Power | | 59.8 mW on the workload at typical |

Coverage of the RTL by the bench is 99.2% of lines and 98.7% of branches, and the bench catches 29 of 30 drawn mutants (the one survivor is argued to change no output in Verification, section Coverage and mutants; the tool did not prove it) and 20 of 20 in control logic. Six faults of the design review, planted back into the RTL by the sign-off's faults check, each make their testbench run fail.

The per-stage worst slack (`make stage-slack`) of the same build:

| Stage | Setup WNS (ns) | Setup TNS (ns) | Hold WNS (ns) |
|---|---|---|---|
| detailed placement, ideal clocks | +0.278 | 0 | -0.713 (repaired after the tree) |
| clock tree, read before the step's own repair | -0.439 | -2.334 | -2.031 |
| global route | -0.222 | -2.359 | +0.032 |
| final, flow extraction | +0.447 | 0 | -0.046 |
| after the ECO, flow extraction | +0.446 | 0 | +0.036 |
| sign-off, func slow | +0.302 | 0 | +0.111 |
| sign-off, func typical | +2.489 | 0 | +0.080 |
| sign-off, func fast | +2.796 | 0 | +0.034 |
| sign-off, shift slow / typical / fast | +18.970 / +19.303 / +19.476 | 0 | +0.111 / +0.080 / +0.034 |

## Release 1.1, spare cells and metal-only changes

Release 1.1 places 70 spare groups after global placement on a grid of 10 by 8 squares (147.4 by 141.75 um), each with two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a multiplexer, an XNOR2, a buffer of drive 4, two scan flops with reset and two antenna diodes, with their ties (specification, section Spare cells). The groups are FIRM, stay out of the five rows in front of each SRAM's pins, which hold the SRAM read registers, and stand in the middle rows of the SRAM channels. The spare flops are clock sinks on `core_clk` and stand outside the scan chains. The 1,400 spare cells take 19,559 um2.

The placement picture `runs/units.png` (`make picture-units` on the release build) shows the spare groups over the units and SRAMs, and the specification shows it in its section Floorplan.

From the fresh builds of 1.0 (runs/15-release-signoff.rst), of 5d5d6dd (runs/16-spare-signoff.rst) and of 1.1 (runs/18-release-1.1.rst):

| Figure | 1.0 | 5d5d6dd | 1.1 |
|---|---|---|---|
| Setup, func slow / typical / fast (ns) | +0.131 / +2.455 / +2.769 | +0.019 / +2.345 / +2.742 | +0.302 / +2.489 / +2.796 |
| Hold, func slow / typical / fast (ns) | +0.150 / +0.091 / +0.031 | +0.103 / +0.078 / +0.035 | +0.111 / +0.080 / +0.034 |
| Largest SRAM output load | | 65.82 fF (103%) | 56.39 fF (88%) |
| Standard-cell area, core utilization | 738,766 um2, 64.5% | 761,384 um2, 65.9% | 765,328 um2, 66.1% |
| Power on the workload, clock power | 56.18 mW, 19.83 mW | 59.73 mW, 22.52 mW | 59.78 mW, 22.36 mW |
| Leakage | 0.0108 mW | 0.0111 mW | 0.0112 mW |
| Spare area, farthest cell from a group, mean spacing of the groups | | 2.57%, 103.8 um, 147.6 by 148.2 um | 2.56%, 106.9 um, 147.4 by 149.9 um (`scripts/check_spares.py`) |
| Abstract | | byte for byte that of 1.0 | byte for byte that of 1.0 (sign-off's rebuilt check) |
| Scan | 8 chains of 534 | 8 chains of 534, 140 spare flops left out | 8 chains of 534, 140 spare flops left out |

The old worst path, from `u_ahb_bridge/core_address[5]` to the enable of the coefficient clock gate of `g_xover[1]`, went from +0.131 (1.0) and +0.019 ns (5d5d6dd) to +0.863 ns, because its enable now has a buffer beside its driver. Of the 2.53 mW of added clock power, the spare flops' own clock pins take 0.084 mW, and the rest is tree that the ungated spare groups need, leaf buffers and wire. One flop per group would save about 0.5 mW in all, so each group keeps two (runs/18-release-1.1.rst).

A metal-only change is written as patches in `eco/NAME`, and `make eco-trial` builds it from the spares on the signed database, in the metal and via layers only, and judges it with its own sign-off configuration (integration notes, section Metal-only changes). On the release database, `make eco-trial` built STATUS.ERROR_SEEN from 10 spare cells (9 gates and a flop) in 43.5 minutes with no step run by hand, and its sign-off gave SIGNOFF PASS (30 passed), with frozen base layers, equivalence, the patched bench, timing at every corner (new register D +3.221 ns setup at slow, +0.306 ns hold at fast), antenna, DRC and LVS; the scan shift simulation of its database passed with 8 chains of 534. On its GDS, the stricter antenna deck and the kit's extra DRC deck found no marker (runs/18-release-1.1.rst).

## Release details

| Item | 1.0 | 1.1 |
|---|---|---|
| Commit | a1f21b1 | 4300ff5 |
| `make signoff` | fresh clone, empty build folder, locked limits compared, 8 threads, 135 minutes: SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt, levels, record), own scripts passed, `runs/signoff.csv` renewed with `--record` | fresh clone, empty build folder, locked limits compared, 8 threads, 132 minutes: SIGNOFF PASS (31 passed; not applicable: frozen, levels, record), own scripts passed, `runs/signoff.csv` renewed with `--record` |
| `signoff run --release` | on the same build: SIGNOFF PASS (31 passed; not applicable: frozen, rebuilt, levels) | on the same build, the renewed record compared: SIGNOFF PASS (32 passed; not applicable: frozen, levels) |
| Extra DRC deck | no marker (runs/14-extra-drc.rst) | no marker of its 272 rules on the release GDS, 87 minutes (runs/18-release-1.1.rst) |
| Views | `make views` writes into `build/views/base`: GDS, LEF, Liberty per corner (slow, typical, fast), the scan-inserted netlist, SPEF per corner, the SDC of the functional and the scan shift mode, the clone listing and the per-stage slack table; the view check passed (1.9 ps at most) | the same views and the spare listing; the view check passed (2.4 ps at most) |
| Integration | Integration notes: clocks and insertion delay, resets, port budgets, supplies and strap pattern, metal fill, scan, the views | the same, with the spare cells and the metal-only procedure |

To build a release: clone its commit, `make signoff` (about 135 minutes at 8 threads), then `make views` and, for the extra deck, `make drc-extra` (90 minutes on the release GDS, mostly on one core). For 1.1, `make eco-trial` then runs the metal-only trial on the signed database, and `make eco-trial-layout` runs the stricter antenna deck and the extra DRC deck on the trial's GDS.

Checks skipped or left out, with the reason:

- The kit's density rules: the block carries no fill, and density is judged at the chip with its fill (integration notes, section Metal fill).
- The extra DRC deck inside `make signoff`: the sign-off leaves it out above 10,000 cells; it runs as `make drc-extra` on its own (runs/14-extra-drc.rst).
- Sign-off checks not applicable to this block, as the command reports them: frozen (the release configuration freezes nothing), levels (no hardened block inside), rebuilt in 1.0 (no rebuilt view was listed), and record in the `--record` run, which writes the figures rather than compares them. In the trial's sign-off, rebuilt, levels, faults and record are not applicable.
- The clone listing's bad input runs by hand, not in a target (Verification, section Own checks).
- The items listed under Closed and open above.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, verification |
| `rtl/` | SystemVerilog, one module per file, kit cells behind wrappers |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/` | self-checking testbench, vector generator and vectors, latency testbench, bad inputs of the own checks |
| `flow/` | ORFS configuration, constraints by mode, floorplan, grid, scan, ECO and hook scripts |
| `scripts/` | the project's own checks and view writers (floorplan and scan targets, latency, reset, scan shift, clock tree, broadcast fanout, current density, feed points, stage slack, views, LEF, clone listing, DRC markers, spare cells, pictures) and the metal-only ECO's patch program and wiring comparison |
| `signoff/` | sign-off configuration of the release (1.2 with its `[frozen]` table), its shared settings, locked limits, open items |
| `views/` | the abstract of release 1.0, against which later builds are compared |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, Verilator 5, OpenROAD, KLayout (and the klayout module of the Python named by `$PYTHON_EXE`), and Python 3 with pytest, and the z3 solver (Debian package z3), with which the ECO patch program proves its cut points.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test command: model tests, bench with coverage and mutants, latency and four-state reset simulations, flow through global placement with its checks and early sign-off, the floorplan, clock, broadcast, stage-slack, LEF, view and DRC-marker checks on bad inputs, the spare check on the placed database and on its bad copy, the scan and floorplan checks with the spares counted, the ECO patch program's small cases, scan shift simulation (22 minutes on a clean clone of 4300ff5 with an empty HOME, beside the release build) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, under `build/flow` (`EQUALIZER_TAPS=N` gives a trial variant) |
| `make check-floorplan` | holds the placed design and settings to the floorplan and scan targets |
| `make latency` | both latency bounds from a simulation that probes the registers |
| `make cts`, `make route`, `make final` | the flow on to GDS |
| `make base` | builds 4300ff5 (release 1.1) by its own flow in `build/base` and stops unless its databases and GDS are those of `flow/base_1.1.sha1` (`make base-check-bad` must fail on another base) |
| `make eco` | the metal-only change of 1.2 on the signed 1.1 database: synthesis of the RTL in the variant `flags`, net slack and scan hop tables on the base's extraction, the patch program, the spare stage with its list of used spares, the flow's report and GDS, the wiring comparison and `make compare-layers` against the 1.1 GDS |
| `make signoff` | builds the base and the metal-only change, writes the abstract that the sign-off compares with that of 1.0, runs `signoff` in full and the project's own scripts, the base check's and layer comparison's failing cases, the spare check, scan shift simulation and floorplan check with the list of used spares and their failing cases, and the SRAM load check among them (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views from the ECO database, then the view check, clone listing, LEF check, stage-slack table and spare listing |
| `make drc-extra` | the kit's extra DRC deck on the signed GDS, in `build/drc-extra`, with its markers counted |
| `make feed-points` | the `[power]` feed points of the sign-off configuration at the assumed chip strap crossings |
| `make picture`, `make picture-units` | `runs/routed.png` from the ECO database; `runs/units.png`, cells coloured by unit with the spare groups in black, from the database before the ECO |
| `make clock-report-routed`, `make broadcast-fanout`, `make current-density`, `make stage-slack`, `make clone-listing`, `make lef-check` | the own checks, one at a time |
| `make check-spares`, `make spare-listing` | the spare check on the signed database (in `make signoff`; `SPARE_DB=` names another), and the spare listing of the views |
| `make eco-timing`, `make compare-layers`, `make compare-layers-bad` | setup and hold at the changed endpoints and new scan data pins in both modes, one corner a session; the per-layer GDS comparison and its failing case |
| `make sram-loads`, `make sram-loads-bad` | every used SRAM output's load and read-path slack on the sign-off data, each within 90% of its limit, and the same with the extraction tripled, which must fail (both in `make signoff`) |
| `make antenna-strict` | the stricter copy of the kit's antenna deck on the signed GDS (`ANTENNA_GDS=` names another), with its markers counted |
| `make eco-patch-cases` | the patch program's small cases (in `make ci`) |
| `CLOCK_TRUNK=1` | builds the planned clock trunk in place of the stock tree (not the default, see runs/07-clock-trunk.rst) |

`.ci/run` installs pytest, and z3 where it is missing, and calls `make ci`.
