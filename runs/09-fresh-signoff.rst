Fresh make signoff at b6289ec
=============================

``make signoff`` ran in a fresh clone of commit b6289ec with an empty build folder, at 8 threads, unchanged from start to end, and took 150 minutes. It rebuilt every stage from the clean checkout, through synthesis, the flow, the ECO stage and the full sign-off, with the project's own scripts after it.

The final database before the ECO is bit for bit the one of runs/06-clean-signoff.rst (the same SHA-1, ``7b5a4c17``, for ``6_final.odb``), so the flow repeats exactly at a fixed thread count. The ECO made the same edits (15 SRAM inputs buffered, 436 cells new, resized or moved, 1,461 nets rerouted) and its routing ended with no violations.

Sign-off
--------

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        12 of 12 items passed, 37 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  macros       11 of 11 items passed, 161 s
   PASS  crossings    9 of 9 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  electrical   19 of 19 items passed, 180 s
   PASS  slack        42 of 42 items passed, 186 s
   PASS  corners      12 of 12 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  gatesim      16 of 16 items passed, 311 s
   PASS  exceptions   3 of 3 items passed, 338 s
   PASS  clocks       16 of 16 items passed, 338 s
   PASS  constrained  19 of 19 items passed, 338 s
   PASS  sdc          21 of 21 items passed, 339 s
   PASS  power        4 of 4 items passed, 443 s
   PASS  ir           2 of 2 items passed, 584 s
   PASS  routing      6 of 6 items passed, 625 s
   PASS  rtl          7 of 7 items passed, 651 s
   PASS  lvs          11 of 11 items passed, 901 s
   PASS  drc          3 of 3 items passed, 986 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS modulation_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check found no locked limits beside the clone, and the faults check had no entries at b6289ec. Every figure lies within 2% of ``runs/signoff.csv`` (record check), and the slack, outline and power figures equal those of runs/06-clean-signoff.rst.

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

Own checks
----------

Every script of the target passed, and ``make signoff`` returned 0.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/run_latency.sh``
     - NCO latency less D 25 cycles (33 at D = 8, 537 at D = 512), tap update 3 cycles
   * - ``scripts/run_reset_x.sh``
     - no unknown output after reset
   * - ``scripts/run_scan_shift.sh`` on the signed database
     - 8 chains of 534 flops shift, one lockup latch after 87 fabric flops in chain 7
   * - ``scripts/clock_report.py`` on the tree
     - insertion 2.591 ns (limit 2.7), skew 0.449 ns (limit 0.6), port registers -0.092 to +0.114 ns of the mean
   * - ``scripts/check_floorplan.py``
     - 6 groups passed, utilization 60.0% at placement
   * - ``scripts/broadcast_fanout.py``
     - 148 broadcast registers, at most 8 loads (limit 24)
   * - ``scripts/current_density.py``
     - every supply segment within its layer's DC limit, worst Metal1 at 0.275 mA/um of 1 mA/um. TopMetal1 carries no current in the solution, so its limit is not exercised
   * - ``scripts/stage_slack.py``
     - every stage reported, no negative sign-off slack

Not run here: the hand-off views (``make views``), the extra DRC decks and the density rules. The port registers after routing lie up to 0.158 ns from the mean at the slow corner (clocks check), 8 ps outside the plan's window, as in runs/06-clean-signoff.rst.

Sign-off at the current configuration
-------------------------------------

After the run, the configuration gained six planted design-review faults (commit 9fea69c) and nothing else that the build reads. ``signoff run signoff/modulation_engine.toml -D variant=base_eco --out build/signoff/head`` at commit 5c3e3de, on the same build, took 17 minutes:

::

   PASS  faults       6 of 6 items passed, 72 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS modulation_engine: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every other check gave the same result as above.
