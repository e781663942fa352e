# Onawa-MOD modulation engine

`modulation_engine` is the dual-path FM/PM/AM modulation engine of a signal generator's synthesizer ASIC, built as one flat hard macro on IHP SG13G2 at 140 MHz. An NCO with linear interpolation plays a waveform from two ping-pong table SRAMs, a deviation stage scales it to an FM or PM offset and an AM scale, and an 8-tap symmetric crossover splits it. The low band, decimated by four, goes to the fractional-N synthesizer's sigma-delta modulator. The complement is delayed by 8 to 512 samples in two SRAMs to match the loop's group delay and trimmed by a 4-tap adaptive equalizer (sign-error LMS from the instrument's detector) before the DDS port. Registers and the four SRAM windows sit on an AHB-Lite slave on its own 50 MHz clock.

![Routed design at four taps after the ECO stage, from make picture on the release build of 1.3, runs/21-release-1.3.rst](runs/routed.png)

The block is signed off and released as 1.3 at commit 0b55a54 (runs/21-release-1.3.rst). Release 1.3 is the engine of 1.2 with one mend of the core reset, laid out anew on the outline, pins, port order, grid and abstract of 1.0 to 1.2: every register in front of an SRAM input, and every register that feeds its data or clock gate enable, takes a registered copy of the core reset, so all of them see an assertion at the same edge and a table write set up before it can no longer land in the active table. Release 1.2 added the saturation flags of STATUS and three mends (a core reset near a transfer, a fabric reset under a pipelined write, and SRAM inputs that change only at `core_clk` edges), and the clock report counts the six SRAM clock pins in the insertion delay and skew of the core domain. Figures below are those of release 1.3, from runs/21-release-1.3.rst, unless another run is named.

The flags were first to come as a metal-only change of 1.1, whose stage stopped in its held-net routing (runs/19-release-1.2-base-and-stage.rst). The metal-only stage (`flow/scripts/spare_eco.tcl` and its helpers, `scripts/eco_patch.py`, `scripts/check_base.py`, `scripts/compare_layers.py`, `scripts/compare_wiring.py`, `scripts/eco_timing.tcl`) stays in the tree outside the build and CI. Its targets (`make base`, `make eco`, `make compare-layers`, `make eco-timing`) run at commit 8b31493, where `make eco` stops in the held routing as runs/19 records. Release 1.3 needed no ECO script or patch of its own beyond the flow's closing ECO.

## Releases

| Release | Commit | Contents | `make signoff` from a fresh clone | `signoff run --release` | Record |
|---|---|---|---|---|---|
| 1.0 | a1f21b1 | the engine at four taps | SIGNOFF PASS, 135 minutes | SIGNOFF PASS | runs/15-release-signoff.rst |
| 1.1, first build | 5d5d6dd | 1.0 and 70 spare groups (1,400 cells), same footprint and abstract | SIGNOFF FAIL, electrical (one SRAM output, 65.82 fF of 64); spare check failed | not run | runs/16-spare-signoff.rst |
| 1.1 | 4300ff5 | 1.0 and 70 spare groups, SRAM read registers before their pins, the metal-only ECO stage | SIGNOFF PASS, 132 minutes, every own script passed | SIGNOFF PASS, record compared | runs/18-release-1.1.rst |
| 1.2, metal-only attempt | 8b31493 | the flags from spares of 1.1 | not run: the metal-only stage stops in held-net routing | not run | runs/19-release-1.2-base-and-stage.rst |
| 1.2, first builds | c14921d, f98bdd1, 2d3650d, b002563, d0c86ca, f83599b | the flags and mends in a new layout | stopped in global route (GRT-0232, delay channel) three times; then SIGNOFF FAIL on the moved pins and one antenna (b002563), a stop in pin placement (d0c86ca), and SIGNOFF FAIL on one SRAM output at 64.94 fF (f83599b) | not run | runs/20-release-1.2.rst |
| 1.2 | f0a50de (built at 24d7b6b) | 1.1, the saturation flags, the bridge and SRAM input mends, a new layout on the same footprint and abstract | SIGNOFF PASS (24d7b6b), 75 minutes; every own script passed but the SRAM load check's bad input, too weak for the new loads, which f0a50de strengthens and which then fails as it must on the same build | SIGNOFF PASS, record compared | runs/20-release-1.2.rst |
| 1.3 | 0b55a54 | 1.2 with the registered core reset in front of the SRAM inputs, a new layout on the same footprint and abstract | SIGNOFF PASS, 64 minutes, every own script passed | SIGNOFF PASS, record compared | runs/21-release-1.3.rst |

Each release builds from its own commit: clone the repository, `git checkout 0b55a54` for 1.3, `git checkout f0a50de` for 1.2, `git checkout 4300ff5` for 1.1 or `git checkout a1f21b1` for 1.0, then `make signoff`, `make views` and, for the kit's extra DRC deck, `make drc-extra`. Release 1.0 has no spare cells and no `views/` folder, and the README of its commit gives its figures. The release run of each commit used `make signoff SIGNOFF_ARGS=--record`, because the commit held the record of the release before it. `runs/signoff.csv` holds the record of 1.3, and later commits that change only documents compare it with a plain `make signoff`. The metal-only trial of 1.1 (`eco/error_flag`, STATUS.ERROR_SEEN) stays buildable from 4300ff5 or 2ed6cde with `make eco-trial` after `make signoff`. The abstract of 1.0 is kept as `views/1.0/modulation_engine.lef`, which the sign-off of every later build compares with the abstract it builds.

## Closed and open

Closed in release 1.3: every target of the statement of work and every bound of the plan after routing, at every corner and in both modes, with every SRAM output within 90% of the macro's capacitance limit, and the insertion delay and skew of the core domain with the SRAM clock pins counted; `signoff/pending` is empty. The stricter copy of the kit's antenna deck found no marker on the GDS of the layout. The kit's extra DRC deck found no marker of its 272 rules on it. Release 1.2 closed the same targets, and releases 1.0 and 1.1 closed them with the clock figures of the registers alone.

Open:

- The ERROR rule of STATUS.UPDATE_PENDING alone cannot be told apart at the pins from the CAL_ENABLE rule, so the bench meets it only with CAL_ENABLE set.
- The bridge's request-seen-low bit, cleared while the core copy of the core-reset flag is set, guards against the flag's synchronizer resolving a core cycle ahead of the request's. A hand-made mutant without it passes the bench, since zero-delay simulation gives both synchronizers the same latency (Verification, section Coverage and mutants).
- The registers that take the registered core reset need `core_clk` running during the reset and for three edges after it (integration notes, section Resets).
- The fault of the release 1.2 reset, a table write landing in the active table, was shown by an event-driven simulation with delays on the reset net, which the project does not keep. The bench runs without delays and cannot show it, so the mend is held by the SRAM input check on the synthesized netlist alone.
- Two mutants of the draw on the RTL of 1.3 survive, both in STATUS.SOURCE_BUSY: one falls a cycle early at the end of a run, where no AHB read can sample it, and one differs only while the core is in reset, when every transfer ends with ERROR (Verification, section Coverage and mutants).
- The timing models carry no separate minimum arcs, and their reset and clock-tree arcs are the model writer's, not timed again against sign-off.
- The views' constraints use one reference pin for all corners, while sign-off picks one per corner (a few picoseconds apart).
- Timing with the chip's metal fill, other chip strap patterns than the one assumed, and dynamic drop are not analysed.
- The LEF's TopMetal1 obstruction covers the supply stripes; access to them from TopMetal2 was not checked at a chip.
- The delay channel's horizontal tracks are nearly full: the first builds of 1.2 overflowed there by one track, and global routing now keeps more of Metal3 and Metal5 and repairs antennas there with diodes alone (runs/20-release-1.2.rst).
- The metal-only stage for the flags was not finished, so no metal-only change has been made on a database with routed neighbours held (runs/19-release-1.2-base-and-stage.rst). The trial of 1.1 (`make eco-trial` at 4300ff5) is the only metal-only change signed off.

## RTL freeze

The RTL is frozen at commit 11fc988. The outline is fixed with it at 1494.24 x 1156.68 um (1.728 mm2), with a core of 1474.08 x 1134.00 um, which `make outline` derived from the synthesized area at 54% starting utilization and an aspect of 1.3. After the freeze an RTL change needs a reason from a report, a review or a failing test. Since then the RTL has changed three times: the saturation flags (581fc07), asked for as a feature with their own bench runs, the bridge and SRAM input mends (c14921d), each with a failing test or check, and the registered core reset of the registers in front of the SRAM inputs (0b55a54), with the SRAM input check that fails on the netlist before it.

## Targets and results

From the release build of 1.3, runs/21-release-1.3.rst, at commit 0b55a54, unless another run is named.

| Target | Specification | Measured |
|---|---|---|
| DDS port throughput | 140 MSa/s | 140.02 MSa/s (bench `+test=workload`) |
| Sigma-delta port throughput | 35 MSa/s | 35.004 MSa/s (bench `+test=workload`) |
| Outputs bit-exact against the model | every run, RTL and netlists | every run on RTL, synthesized and final netlists (sign-off bench and gatesim) |
| NCO latency less the delay setting | constant, at most 27 cycles | 25 cycles at D = 8 and 512 (`scripts/run_latency.sh`) |
| Error input to updated tap | at most 3 cycles | 3 cycles (`scripts/run_latency.sh`) |
| Setup at slow, 1.08 V, 125 C, 5% OCV | 7.142 ns | WNS +0.276 ns, TNS 0 (func); +18.978 ns (shift) |
| Hold at every corner | met | +0.041 ns at fast (func and shift), +0.124 ns at typical, +0.199 ns at slow |
| Insertion delay, core domain, registers and the six SRAM clock pins | at most 2.7 ns | 2.531 ns at slow after the tree with placement estimates, 2.236 ns routed with the sign-off extraction (`scripts/clock_report.py`) |
| Skew, core domain, registers and the six SRAM clock pins | at most 0.6 ns | 0.480 ns after the tree, 0.453 ns routed; the SRAM clock pins arrive within the registers' spread, from +0.090 to +0.203 ns of the mean routed (`scripts/clock_report.py`) |
| Port registers from the mean arrival | 0.15 ns (plan) | -0.094 to +0.081 ns after the tree; +0.008 to +0.074 ns routed, after the ECO stage (`scripts/clock_report.py --spef`); sign-off's clocks check reads 0.127 ns at the slow corner, limit 0.5 ns |
| Broadcast fanout | at most 24 loads | none over 24 on 148 registers (`scripts/broadcast_fanout.py`) |
| Static IR drop | at most 3% per rail | 0.116% on VDD, 0.124% on VSS, fed only at the crossings of the assumed chip TopMetal2 straps (20 um wide, 300 um pitch per net) |
| Grid current density | technology LEF's DC limits | worst 28% of the limit, on Metal1; TopMetal1 at 2.1% (`scripts/current_density.py`) |
| SRAM output load | at most 90% of the macro's 64 fF (plan) | 19.04 fF, 30%, at `u_table1` A_DOUT[8] (`scripts/report_sram_loads.tcl`) |
| DRC, LVS, antennas, routing | clean | clean (sign-off's main deck, the stricter antenna deck and the kit's extra DRC deck; density rules not run, since the block carries no metal fill) |
| Scan | 8 chains | 8 chains of 537 and 536 flops shift in simulation, the 140 spare flops outside them (`scripts/run_scan_shift.sh`) |
| Cells | about 31,000 estimated at 6 taps; 42,077 planned at 4 taps (specification, section Size) | 42,955 logic cells at 4 taps, and 1,400 spare cells |
| Outline | 1.3:1, 54% starting utilization; die area goal at most 1,728,400 um2 | 1494.24 x 1156.68 um die (1,728,358 um2), 66.1% of the core after routing, SRAMs included |
| Power | | 58.4 mW on the workload at typical, 20.9 mW of it in the clock |

Coverage of the RTL by the bench is 99.2% of lines and 98.8% of branches, and the bench catches 28 of 30 drawn mutants and 20 of 20 in control logic. The two survivors both change STATUS.SOURCE_BUSY where no transfer can read it, and four hand-made mutants of the mended bridge leave two survivors, one redundant and one that zero-delay simulation cannot show (Verification, section Coverage and mutants). Six faults of the design review, planted back into the RTL by the sign-off's faults check, each make their testbench run fail.

The per-stage worst slack (`make stage-slack`) of the same build:

| Stage | Setup WNS (ns) | Setup TNS (ns) | Hold WNS (ns) |
|---|---|---|---|
| detailed placement, ideal clocks | +0.036 | 0 | -0.720 (repaired after the tree) |
| clock tree, read before the step's own repair | -0.886 | -2.980 | -1.918 |
| global route | -0.188 | -1.163 | +0.034 |
| final, flow extraction | +0.430 | 0 | -0.054 |
| after the ECO, flow extraction | +0.428 | 0 | +0.054 |
| sign-off, func slow | +0.276 | 0 | +0.199 |
| sign-off, func typical | +1.913 | 0 | +0.124 |
| sign-off, func fast | +2.451 | 0 | +0.041 |
| sign-off, shift slow / typical / fast | +18.978 / +19.304 / +19.474 | 0 | +0.199 / +0.124 / +0.041 |

The closing ECO of 1.3 changed 34 cells and rerouted 175 nets. It moved 2 late port registers one buffer up the tree, buffered 9 SRAM inputs for slew and moved their pin diodes onto the buffered nets, and removed 140 SRAM output diodes that legalization had left more than 20 um from their gates (runs/21-release-1.3.rst). The same stage took the largest SRAM output load of the build before 1.2 from 64.94 fF (101%) to 19.94 fF (runs/20-release-1.2.rst).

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

| Item | 1.0 | 1.1 | 1.2 | 1.3 |
|---|---|---|---|---|
| Commit | a1f21b1 | 4300ff5 | 24d7b6b built; f0a50de to check out (the SRAM load check's bad input made stronger) | 0b55a54, built and checked out |
| `make signoff` | fresh clone, empty build folder, locked limits compared, 8 threads, 135 minutes: SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt, levels, record), own scripts passed, `runs/signoff.csv` renewed with `--record` | fresh clone, empty build folder, locked limits compared, 8 threads, 132 minutes: SIGNOFF PASS (31 passed; not applicable: frozen, levels, record), own scripts passed, `runs/signoff.csv` renewed with `--record` | fresh clone of 24d7b6b, empty build folder, locked limits compared, 8 threads, 75 minutes: SIGNOFF PASS (31 passed; not applicable: frozen, levels, record), `runs/signoff.csv` renewed with `--record`; own scripts passed but `sram-loads-bad`, rerun with the target of f0a50de on the same build, where it fails as it must (57 of 196 outputs over) | fresh clone of 0b55a54, empty build folder, locked limits compared, 8 threads, 64 minutes: SIGNOFF PASS (31 passed; not applicable: frozen, levels, record), own scripts passed, `runs/signoff.csv` renewed with `--record` |
| `signoff run --release` | on the same build: SIGNOFF PASS (31 passed; not applicable: frozen, rebuilt, levels) | on the same build, the renewed record compared: SIGNOFF PASS (32 passed; not applicable: frozen, levels) | on the same build, the renewed record compared: SIGNOFF PASS (32 passed; not applicable: frozen, levels) | on the same build, the renewed record compared: SIGNOFF PASS (32 passed; not applicable: frozen, levels) |
| Extra DRC deck | no marker (runs/14-extra-drc.rst) | no marker of its 272 rules on the release GDS, 87 minutes (runs/18-release-1.1.rst) | not run | no marker of its 272 rules on the release GDS, 42 minutes (runs/21-release-1.3.rst) |
| Views | `make views` writes into `build/views/base`: GDS, LEF, Liberty per corner (slow, typical, fast), the scan-inserted netlist, SPEF per corner, the SDC of the functional and the scan shift mode, the clone listing and the per-stage slack table; the view check passed (1.9 ps at most) | the same views and the spare listing; the view check passed (2.4 ps at most) | `make views` on the copy build of the same layout (runs/20-release-1.2.rst): the same views and the spare listing; the view check passed (1.6 ps at most) | `make views` on the release build: the same views and the spare listing; the view check passed (1.4 ps at most) |
| Integration | Integration notes: clocks and insertion delay, resets, port budgets, supplies and strap pattern, metal fill, scan, the views | the same, with the spare cells and the metal-only procedure | the same, with the reset rules of the mended bridge and the SRAM inputs | the same, with the registered core reset and the figures of this layout |

To build a release: clone its commit, `make signoff` (about 135 minutes at 8 threads for 1.0 and 1.1, about 80 for 1.2, about 65 for 1.3), then `make views` and, for the extra deck, `make drc-extra` (90 minutes on the release GDS, mostly on one core). For 1.1, `make eco-trial` then runs the metal-only trial on the signed database, and `make eco-trial-layout` runs the stricter antenna deck and the extra DRC deck on the trial's GDS.

Checks skipped or left out, with the reason:

- The kit's extra DRC deck on the GDS of 1.2: not run, for lack of time in its release session (it takes about 90 minutes). The sign-off's main deck passed.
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
| `scripts/` | the project's own checks and view writers (floorplan and scan targets, latency, reset, scan shift, clock tree, SRAM inputs, broadcast fanout, current density, feed points, stage slack, views, LEF, clone listing, DRC markers, spare cells, pictures), and the metal-only stage's patch program, base check, layer and wiring comparisons, which run at commit 8b31493 |
| `signoff/` | sign-off configuration of the release, its shared settings, locked limits, open items |
| `views/` | the abstract of release 1.0, against which later builds are compared |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, Verilator 5, OpenROAD, KLayout (and the klayout module of the Python named by `$PYTHON_EXE`), and Python 3 with pytest. The metal-only stage at commit 8b31493 also needs the z3 solver (Debian package z3), with which its patch program proves its cut points.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test command: model tests, bench with coverage and mutants, latency and four-state reset simulations, flow through global placement with its checks and early sign-off, the floorplan, clock, broadcast, stage-slack, LEF, view and DRC-marker checks on bad inputs, the SRAM input check on the synthesized netlist and on its bad input, the spare check on the placed database and on its bad copy, the scan and floorplan checks with the spares counted, scan shift simulation (18 minutes on a clean clone of 0b55a54 with an empty HOME, beside the release build of 1.3) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, under `build/flow` (`EQUALIZER_TAPS=N` gives a trial variant) |
| `make check-floorplan` | holds the placed design and settings to the floorplan and scan targets |
| `make latency` | both latency bounds from a simulation that probes the registers |
| `make cts`, `make route`, `make final` | the flow on to GDS |
| `make eco` | the closing ECO stage on a copy of the final database, in the variant `base_eco`, against the sign-off extraction, then the flow's report and GDS |
| `make signoff` | builds every stage and the closing ECO, writes the abstract that the sign-off compares with that of 1.0, runs `signoff` in full and the project's own scripts, the SRAM input check, both clock reports with their failing cases on the routed database, the spare check and the SRAM load check among them (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views from the ECO database, then the view check, clone listing, LEF check, stage-slack table and spare listing |
| `make drc-extra` | the kit's extra DRC deck on the signed GDS, in `build/drc-extra`, with its markers counted |
| `make feed-points` | the `[power]` feed points of the sign-off configuration at the assumed chip strap crossings |
| `make picture`, `make picture-units` | `runs/routed.png` from the ECO database; `runs/units.png`, cells coloured by unit with the spare groups in black, from the database before the ECO |
| `make clock-report-routed`, `make broadcast-fanout`, `make current-density`, `make stage-slack`, `make clone-listing`, `make lef-check` | the own checks, one at a time |
| `make check-spares`, `make spare-listing` | the spare check on the signed database (in `make signoff`; `SPARE_DB=` names another), and the spare listing of the views |
| `make sram-loads`, `make sram-loads-bad` | every used SRAM output's load and read-path slack on the sign-off data, each within 90% of its limit, and the same with the extraction's capacitances made eight times as large, which must fail (both in `make signoff`) |
| `make antenna-strict` | the stricter copy of the kit's antenna deck on the signed GDS (`ANTENNA_GDS=` names another), with its markers counted |
| `make sram-inputs`, `make sram-inputs-bad` | no asynchronously cleared or set flop in the fan-in of an SRAM input, and no such flop or reset port in the fan-in of those flops' data and clock gate enables, on the synthesized netlist and on two small bad netlists, which must fail (in `make ci`; the first also in `make signoff`) |
| `make clock-report-sram-bad` | the routed clock report with the wire into each SRAM clock pin at 100 kohm, which must fail on skew (in `make signoff`) |
| `make eco-patch-cases` | the metal-only patch program's small cases (not in `make ci` from release 1.2; they need z3) |
| `CLOCK_TRUNK=1` | builds the planned clock trunk in place of the stock tree (not the default, see runs/07-clock-trunk.rst) |

`.ci/run` installs pytest and calls `make ci`.
