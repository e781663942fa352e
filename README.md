# Onawa-MOD modulation engine

`modulation_engine` is the dual-path FM/PM/AM modulation engine of a signal generator's synthesizer ASIC, built as one flat hard macro on IHP SG13G2 at 140 MHz. An NCO with linear interpolation plays a waveform from two ping-pong table SRAMs, a deviation stage scales it to an FM or PM offset and an AM scale, and an 8-tap symmetric crossover splits it. The low band, decimated by four, goes to the fractional-N synthesizer's sigma-delta modulator. The complement is delayed by 8 to 512 samples in two SRAMs to match the loop's group delay and trimmed by a 4-tap adaptive equalizer (sign-error LMS from the instrument's detector) before the DDS port. Registers and the four SRAM windows sit on an AHB-Lite slave on its own 50 MHz clock.

![Routed design at four taps after the ECO stage, from make picture](runs/routed.png)

The block is signed off. `make signoff` rebuilt it from a fresh clone of commit ad4fe54 to GDS, through the ECO stage, in 151 minutes, the `signoff` command gave SIGNOFF PASS, and every one of the project's own scripts passed in the same run (runs/11-fresh-signoff.rst). Every bound of the plan is met after routing, including the window of 0.15 ns around the mean clock arrival for the port registers (design review, row R12), which the ECO stage closes by moving two late calibration input registers one buffer up the tree (runs/10-port-register-eco.rst). Two rows stay in `signoff/pending`, both about the cell count against the plan, and neither is a check of the command.

## RTL freeze

The RTL is frozen at commit 11fc988. The outline is fixed with it at 1494.24 x 1156.68 um (1.728 mm2), with a core of 1474.08 x 1134.00 um, which `make outline` derived from the synthesized area at 54% starting utilization and an aspect of 1.3. After the freeze an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures without another run named are from the fresh build of runs/11-fresh-signoff.rst. Its database before the ECO stage is bit for bit that of runs/06-clean-signoff.rst and runs/09-fresh-signoff.rst.

| Target | Specification | Measured |
|---|---|---|
| DDS port throughput | 140 MSa/s | 140.02 MSa/s (bench `+test=workload`) |
| Sigma-delta port throughput | 35 MSa/s | 35.004 MSa/s (bench `+test=workload`) |
| Outputs bit-exact against the model | every run, RTL and netlists | 8 of 8 runs on RTL, synthesized and final netlists (sign-off bench and gatesim) |
| NCO latency less the delay setting | constant, at most 27 cycles | 25 cycles at D = 8 and 512 (`scripts/run_latency.sh`) |
| Error input to updated tap | at most 3 cycles | 3 cycles (`scripts/run_latency.sh`) |
| Setup at slow, 1.08 V, 125 C, 5% OCV | 7.142 ns | WNS +0.131 ns, TNS 0 (func); +19.109 ns (shift) |
| Hold at every corner | met | +0.009 ns at fast (func and shift), +0.150 ns at slow |
| Insertion delay, core domain | at most 2.7 ns | 2.591 ns at slow after the tree with placement estimates, 2.295 ns routed with the sign-off extraction (`scripts/clock_report.py`) |
| Skew, core domain | at most 0.6 ns | 0.449 ns after the tree, 0.492 ns routed (`scripts/clock_report.py`) |
| Port registers from the mean arrival | 0.15 ns (plan) | -0.092 to +0.114 ns after the tree; -0.096 to +0.125 ns routed, after the ECO stage moved two late registers (`scripts/clock_report.py --spef`; sign-off 0.125 ns, limit 0.5 ns) |
| Broadcast fanout | at most 24 loads | at most 8 on 148 registers (`scripts/broadcast_fanout.py`) |
| Static IR drop | at most 3% per rail | 0.095% on VDD, 0.091% on VSS, fed over the TopMetal1 pins |
| Grid current density | technology LEF's DC limits | worst 28% of the limit, on Metal1 (`scripts/current_density.py`) |
| DRC, LVS, antennas, routing | clean | clean (DRC main deck; the extra decks are left out above 10,000 cells, and the density rules are not run, since the block carries no metal fill) |
| Scan | 8 chains | 8 chains of 534 flops shift in simulation (`scripts/run_scan_shift.sh`) |
| Cells | about 31,000 estimated at 6 taps; 42,077 planned at 4 taps (specification, section Size) | 42,077 logic cells at 4 taps |
| Outline | 1.3:1, 54% starting utilization | 1494.24 x 1156.68 um die, 64.5% after routing |
| Power | | 56.2 mW on the workload at typical |

Coverage of the RTL by the bench is 99.2% of lines and 98.7% of branches (runs/11-fresh-signoff.rst), and the bench catches 29 of 30 drawn mutants (the survivor is shown equivalent in `doc/verification.rst`) and 20 of 20 in control logic. Six faults of the design review, planted back into the RTL by the sign-off's faults check, each make their testbench run fail.

The per-stage worst slack (`make stage-slack`) of the same build:

| Stage | Setup WNS (ns) | Setup TNS (ns) | Hold WNS (ns) |
|---|---|---|---|
| detailed placement, ideal clocks | +0.069 | 0 | -0.724 (repaired after the tree) |
| global route | -0.818 | -2.782 | +0.023 |
| final, flow extraction | -0.262 | -0.262 | -0.010 |
| after the ECO, flow extraction | +0.315 | 0 | +0.010 |
| sign-off, func slow | +0.131 | 0 | +0.150 |
| sign-off, func fast | +2.769 | 0 | +0.009 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, verification |
| `rtl/` | SystemVerilog, one module per file, kit cells behind wrappers |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/` | self-checking testbench, vector generator and vectors, latency testbench |
| `flow/` | ORFS configuration, constraints by mode, floorplan, grid, scan and hook scripts |
| `scripts/` | the project's own checks (floorplan and scan targets, latency, reset, scan shift, clock tree, broadcast fanout, current density, stage slack) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with read_slang, Verilator 5, OpenROAD, and Python 3 with pytest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test command: model tests, bench with coverage and mutants, latency and four-state reset simulations, flow through global placement with its checks and early sign-off, the floorplan, clock, broadcast and stage-slack checks on bad inputs, scan shift simulation (22.6 minutes on a clean clone of 2260339) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, under `build/flow` (`EQUALIZER_TAPS=N` gives a trial variant) |
| `make check-floorplan` | holds the placed design and settings to the floorplan and scan targets |
| `make latency` | both latency bounds from a simulation that probes the registers |
| `make cts`, `make route`, `make final` | the flow on to GDS |
| `make eco` | the closing ECO on the final database against the sign-off extraction, in the variant `base_eco`: late port registers moved one buffer up the tree, then the resizer's slew, capacitance and fanout repair, a buffer at each SRAM input over its slew, and setup and hold repair |
| `make signoff` | rebuilds to GDS and through the ECO, runs `signoff` in full and the project's own scripts (151 minutes on a fresh clone of ad4fe54; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views from the ECO database: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make picture` | writes `runs/routed.png` from the ECO database |
| `make clock-report-routed`, `make broadcast-fanout`, `make current-density`, `make stage-slack` | the own checks of `make signoff`, one at a time |
| `CLOCK_TRUNK=1` | builds the planned clock trunk in place of the stock tree (not the default, see runs/07-clock-trunk.rst) |

`.ci/run` installs pytest and calls `make ci`.
