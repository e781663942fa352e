# Cases for route_held_nets

`route_held_nets` (in `flow/scripts/eco_route.tcl`) reroutes the nets that a metal-only ECO changed, on Metal2 and Metal3, in a scratch OpenROAD session that holds every other net as special wiring, and splices the new wires into the open database. These cases rewire a copy of a routed database, call it, and check that no other net moved.

| file | what it is |
|---|---|
| `rewire.tcl` | ORFS `RUN_SCRIPT` on `6_eco_input.odb`: moves `ECO_ROUTE_MOVES` loads to nets whose drivers lie within `ECO_ROUTE_REACH` (two values in um), gives `ECO_ROUTE_SPARES` free `spare_*` gates inputs from such nets and one moved load, destroys the touched nets' wires, calls `route_held_nets` and writes `before.def`, `after.def` and `after.odb` into `ECO_ROUTE_WORK`. With `ECO_ROUTE_CASE=bad` it then moves one end of a held net's first segment by one manufacturing grid step |
| `check_held.py` | compares the two DEF files: every net whose connections stayed must keep its wiring, special nets included, and every rewired or added net may use only the layers given |
| `check_layers.py` | compares the named layers, every purpose, of two GDS files by XOR and by text |
| `run_cases.sh` | runs the cases below and prints `N passed, N failed` |

| case | must |
|---|---|
| `good` | reroute and pass `check_held.py` on Metal1, Via1, Metal2, Via2 and Metal3 |
| `narrow_layers` | fail `check_held.py` on the good case's DEF with Metal3 left out of the layers |
| `bad` | fail `check_held.py`, naming the held net that was moved |
| `gds_layers` | with `GDS` set to the start GDS: write the good case's GDS with the flow's `do-gds` and find Metal4, Via3, Via4, Metal5, TopVia1 and TopMetal1 unchanged |
| `gds_metal2` | with `GDS` set: find Metal2 changed in the same GDS |

The script takes `DESIGN_CONFIG`, `ODB` (its SDC beside it or in `SDC`), `WORK` (a scratch folder, which also serves as the flow's `WORK_HOME` with the variant `eco_route`), and optionally `MOVES`, `SPARES`, `REACH`, `GDS` and `THREADS` (4 by default). ORFS's own `gcd` on ihp-sg13g2 makes a small routed block for it:

```
make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$FLOW_HOME/designs/ihp-sg13g2/gcd/config.mk WORK_HOME=$GCD NUM_CORES=4
DESIGN_CONFIG=$FLOW_HOME/designs/ihp-sg13g2/gcd/config.mk ODB=$GCD/results/ihp-sg13g2/gcd/base/6_final.odb \
  GDS=$GCD/results/ihp-sg13g2/gcd/base/6_final.gds WORK=$SCRATCH bash tests/cases/eco_route/run_cases.sh
```

On the design's signed database, `MOVES=3 SPARES=5 REACH="300 900"` gives about 30 rerouted nets.
