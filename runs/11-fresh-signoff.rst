Fresh make signoff at ad4fe54
=============================

``make signoff`` ran in a fresh clone of commit ad4fe54 with an empty build folder, at 8 threads, and took 151 minutes. It rebuilt every stage from the clean checkout through synthesis, the flow, the ECO stage with the move of late port registers (runs/10-port-register-eco.rst) and the full sign-off, with the project's own scripts after it, and returned 0.

The final database before the ECO is bit for bit the one of runs/06-clean-signoff.rst and runs/09-fresh-signoff.rst (SHA-1 ``7b5a4c17`` for ``6_final.odb``), and the database after the ECO is bit for bit that of the ECO run of runs/10-port-register-eco.rst (SHA-1 ``8ca11811``). The ECO moved the same two registers, removed the same leaf buffer, buffered 15 SRAM inputs and changed 435 cells and 1,460 nets.

Sign-off
--------

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        12 of 12 items passed, 26 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  crossings    9 of 9 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  macros       11 of 11 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   19 of 19 items passed, 149 s
   PASS  slack        42 of 42 items passed, 151 s
   PASS  corners      12 of 12 items passed, 152 s
   PASS  gatesim      16 of 16 items passed, 281 s
   PASS  exceptions   3 of 3 items passed, 287 s
   PASS  constrained  19 of 19 items passed, 288 s
   PASS  clocks       16 of 16 items passed, 288 s
   PASS  sdc          21 of 21 items passed, 289 s
   PASS  power        4 of 4 items passed, 362 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  routing      6 of 6 items passed, 543 s
   PASS  rtl          7 of 7 items passed, 572 s
   PASS  lvs          11 of 11 items passed, 807 s
   PASS  drc          3 of 3 items passed, 885 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 60 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS modulation_engine: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check found no locked limits beside the clone. Every figure lies within the record check's bounds of ``runs/signoff.csv``. The slack, clock and power figures equal those of the sign-off in runs/10-port-register-eco.rst: setup +0.131 ns (func slow) and hold +0.009 ns (fast), the worst core port register 0.125 ns after the mean at the slow corner, 56.17 mW.

Own checks
----------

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
   * - ``scripts/clock_report.py`` on the signed database, sign-off extraction
     - insertion 2.295 ns, skew 0.492 ns, port registers -0.096 to +0.125 ns of the mean
   * - the same on the database before the ECO (bad input)
     - failed as expected, ``error_q[2]`` and ``error_q[4]`` at +0.161 ns
   * - ``scripts/check_floorplan.py``
     - 6 groups passed, utilization 60.0% at placement
   * - ``scripts/broadcast_fanout.py``
     - 148 broadcast registers, none over 24 loads
   * - ``scripts/current_density.py``
     - every supply segment within its layer's DC limit, worst Metal1 at 0.275 mA/um of 1 mA/um. TopMetal1 carries no current in the solution, so its limit is not exercised
   * - ``scripts/stage_slack.py``
     - every stage reported, no negative sign-off slack

Per-stage worst slack from the same run (``scripts/stage_slack.py``; the flow's stages at their worst corner, setup at slow and hold at fast):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - placement
     - +0.069
     - 0
     - -0.724
   * - global route
     - -0.818
     - -2.782
     - +0.023
   * - final, flow extraction
     - -0.262
     - -0.262
     - -0.010
   * - after the ECO, flow extraction
     - +0.315
     - 0
     - +0.010
   * - sign-off func slow
     - +0.131
     - 0
     - +0.150
   * - sign-off func fast
     - +2.769
     - 0
     - +0.009

Not run in the target: the extra DRC decks and the density rules (the block carries no metal fill). Afterwards ``make views`` wrote the hand-off views from this build, each timing model in a session of its own (``dds_valid`` clock-to-output at the smallest load 2.42, 1.55 and 1.07 ns at slow, typical and fast), and ``make picture`` wrote ``runs/routed.png``; both together took 6 minutes.
