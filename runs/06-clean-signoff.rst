Clean-clone sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 11fc988 with an empty build folder, at 8 threads, and took 157 minutes. The ECO script and its settings were brought to commit 22ab06a in that clone before the run reached the ECO stage (buffers at SRAM inputs over the slew limit, antenna repair after the ECO's routing, named buffers). Every stage before it was built from 11fc988, and the RTL did not change between the two commits.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - global placement, ideal clocks
     - +0.092
     - 0.0
     -
     - complement registers held at x = 850.7 um
   * - detailed placement
     - +0.069
     - 0.0
     - -0.724
     - hold is repaired after the tree
   * - clock tree, after the post-tree repair
     - +0.014
     - 0.0
     - +0.031
     - 4 small roots split, 3 port leaf nets padded, 396 hold buffers
   * - global route, end of the stage
     - -0.818
     - -2.782
     - +0.023
     - no overflow (Metal2 55%, Metal3 50%, Metal4 12%, Metal5 10%)
   * - detailed route
     -
     -
     -
     - 0 violations in 39 minutes
   * - final, sign-off extraction
     - -0.479
     - -0.479
     - -0.008
     - one endpoint each, read by the ECO
   * - after the ECO, sign-off
     - +0.131
     - 0.0
     - +0.005 (fast)
     - 6 cells upsized, 15 SRAM inputs and 17 hold buffers added

The ECO read the sign-off extraction of the final database (``signoff run --only parasitics``), and before its repairs it saw exactly the sign-off's figures. Before the ECO, the delay SRAMs' shared A_ADDR[2] reached 0.86 ns of slew, two table data inputs 0.80 ns, and two nets had fanouts of 14 and 11. ``repair_design`` mended the fanouts, the buffers beside the SRAM pins the slew, and ``repair_timing`` the one setup and the hold misses. It then rerouted 1,461 nets (every SRAM net among them, because the router reads its own jogs to the off-grid SRAM pins back as non-orthogonal wires), found 2 antenna violations, repaired them and routed again to 0 violations.

Sign-off
--------

The sign-off run passed every check that applies, and failed only on the pending rows of the first run, under which nothing failed any more:

::

   FAIL  electrical   19 of 22 items passed
         fail pending/slew/*: nothing fails under the pending row modulation_engine:electrical:slew/*: remove the row
   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...
   FAIL  record       0 of 1 items passed
         note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL modulation_engine (not signed off): 26 passed; failed: slack, electrical, record

The rows were removed (commit a8ad676), and ``signoff run signoff/modulation_engine.toml -D variant=base_eco --out build/signoff/final`` ran again on the same build, in 15 minutes:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  bench        12 of 12 items passed, 30 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  crossings    9 of 9 items passed, 127 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  electrical   19 of 19 items passed, 139 s
   PASS  macros       11 of 11 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  slack        42 of 42 items passed, 143 s
   PASS  corners      12 of 12 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 147 s
   PASS  clocks       16 of 16 items passed, 244 s
   PASS  constrained  19 of 19 items passed, 244 s
   PASS  exceptions   3 of 3 items passed, 244 s
   PASS  gatesim      16 of 16 items passed, 263 s
   PASS  sdc          21 of 21 items passed, 263 s
   PASS  power        4 of 4 items passed, 415 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  routing      6 of 6 items passed, 550 s
   PASS  rtl          7 of 7 items passed, 579 s
   PASS  lvs          11 of 11 items passed, 832 s
   PASS  drc          3 of 3 items passed, 890 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS modulation_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

DRC ran the main deck without the extra rules and without the density rules, since the block carries no metal fill.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow_1p08V_125C
     - +0.131
     - +0.148
   * - func
     - typ_1p20V_25C
     - +2.454
     - +0.079
   * - func
     - fast_1p32V_m40C
     - +2.769
     - +0.005
   * - shift
     - slow_1p08V_125C
     - +19.109
     - +0.148
   * - shift
     - typ_1p20V_25C
     - +19.378
     - +0.079
   * - shift
     - fast_1p32V_m40C
     - +19.531
     - +0.005

Other figures of the run: 42,077 logic cells (50,666 instances without fill), 64.5% utilization of the 1,474.08 by 1,134.00 um core, 1.815 m of signal wire, 56.2 mW on the workload at the typical corner, static IR drop 0.095% on VDD and 0.091% on VSS, clock pin slew 130 ps at typical, port registers of ``core_clk`` within 0.158 ns of their mean at the slow corner. DRC (main deck, without the extra rules) and LVS were clean, in 15 and 14 minutes.

The worst setup path runs from the AHB bridge's core address register to the enable of a coefficient clock gate in the register file. The worst hold, 5 ps at the fast corner, is a scan path from a DDS port register into the delay line's pair register, which the flow's hold margin of 0.03 ns at its own extraction left thinner at sign-off.

Own checks of the run
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/run_latency.sh``
     - NCO latency less D 25 cycles at D = 8 and 512, tap update 3 cycles
   * - ``scripts/run_reset_x.sh``
     - no unknown output after reset
   * - ``scripts/run_scan_shift.sh`` on the signed database
     - 8 chains of 534 flops shift, lockup latch in chain 7
   * - ``scripts/clock_report.py`` on the tree
     - insertion 2.591 ns, skew 0.449 ns, port registers -0.092 to +0.114 ns of the mean
   * - ``scripts/check_floorplan.py``
     - 6 groups passed
   * - ``scripts/broadcast_fanout.py``
     - failed, since it looked for ``broadcast_q`` and the synthesized registers of ``broadcast_tap`` are named ``broadcast``. After the fix (commit a8ad676) it passes on the same database: 148 registers, at most 8 loads
   * - ``scripts/current_density.py``
     - every supply segment within the DC limit; worst Metal1 at 28% of it. TopMetal1 carries no current in the solution, because the IR analysis feeds the grid along its whole TopMetal1 pins, so that layer's limit is not exercised
   * - ``scripts/stage_slack.py``
     - every stage reported, no negative sign-off slack

Not run in this run: the hand-off views, which ``make views`` wrote afterwards from the same database, and the extra DRC decks.
