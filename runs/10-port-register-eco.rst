Late port registers moved in the ECO stage
==========================================

The design review's row R12 asks for every core port register within 0.15 ns of the mean clock arrival at the slow corner. After the tree the port registers lay -0.092 to +0.114 ns from the mean, but on the routed block sign-off measured 0.158 ns (runs/09-fresh-signoff.rst). These runs closed that gap in the ECO stage and added a check of the window on the routed database.

All runs below used the build of the fresh clone of runs/09-fresh-signoff.rst. Its final database before the ECO is the one that ``make signoff`` builds from a clean checkout (runs/09-fresh-signoff.rst, the same SHA-1 as in runs/06-clean-signoff.rst), and no stage before the ECO changed. Each ECO run started from that database again, at 8 threads.

Cause
-----

With the sign-off extraction of the database before the ECO, the two latest port registers are the calibration inputs ``u_lms_update/error_q[2]`` and ``error_q[4]``, 0.161 ns after the mean. They are the only registers on the leaf ``clkbuf_leaf_114_core_clk_regs`` besides one dummy load of the tree builder. That leaf stands 180 um left of and 178 um below its driver, ``clkbuf_5_0_0_core_clk_regs``, whose other three leaves stand within 81 um of it, so the leaf's input arrives late. The leaf buffer adds 0.149 ns. Padding can only delay a register, and the next latest port registers (``error_q[5]`` and the sigma-delta port) lay at +0.126 ns and below.

The step
--------

``lift_late_port_registers`` (``flow/scripts/port_clock.tcl``) runs at the start of ``flow/scripts/eco.tcl``, on the sign-off extraction. It measures with the helper that the port budgets count from (midway between early and late latency, at the slow corner). Each port register over ``PORT_CLOCK_LATE`` (0.13 ns) after the mean moves onto the net that feeds its leaf buffer, provided that it would land no more than the window of 0.1 ns before the mean there. A leaf buffer left with only dummy loads is removed with them, and the nets that changed are rerouted with those of the repairs.

.. list-table::
   :header-rows: 1

   * - ECO run (commit of ``eco.tcl``)
     - Result
   * - 9254a63, the move after the first parasitic estimate
     - stopped in ``repair_design`` with EST-0104 (inconsistent parasitics state), after moving the two registers
   * - 9254a63 with the estimates and the extraction read again after the move (not committed)
     - stopped with EST-0104 again
   * - two test scripts that ended after ``repair_design``: one left the leaf buffer in place, one made the edits through the timer's commands in place of the database's
     - both stopped with EST-0104
   * - 3b5e9df, the move before any estimate
     - completed in 35 minutes with the report and GDS steps

In the completed run both registers moved (0.161 ns after the mean, 0.029 ns at the feeding net before the move) and the leaf buffer was removed with its dummy load. The repairs then made the same kinds of edits as before: 15 SRAM inputs buffered for slew, 7 buffers for slew, fanout and capacitance, 1 setup buffer and 16 hold buffers, 435 cells new, resized or moved and 1,460 nets rerouted. Detailed routing ended with 0 violations, and antenna repair with 0 net and 0 pin violations after 3 diodes.

Sign-off
--------

``signoff run signoff/modulation_engine.toml -D variant=base_eco --out build/signoff/r12`` at commit ad4fe54 on that database took 17.5 minutes and gave SIGNOFF PASS, 30 passed, with lock, frozen, rebuilt and levels not applicable. The record check passed against the unchanged ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow_1p08V_125C
     - +0.131
     - +0.150
   * - func
     - typ_1p20V_25C
     - +2.455
     - +0.085
   * - func
     - fast_1p32V_m40C
     - +2.769
     - +0.009
   * - shift
     - slow_1p08V_125C
     - +19.109
     - +0.150
   * - shift
     - typ_1p20V_25C
     - +19.378
     - +0.085
   * - shift
     - fast_1p32V_m40C
     - +19.531
     - +0.009

The setup figures are the run's own (``setup_slack_MODE_CORNER_ns``), which count the output ports too: in shift the worst is the reset output ``fabric_rst_out_n``, while the worst register path there has +19.463 ns at slow. Hold is the worst of register and output paths alike.

The clocks check puts the worst core port register 0.125 ns after the mean at the slow corner (``error_q[5]``), 0.079 ns at typical and 0.057 ns at fast, where runs/09-fresh-signoff.rst had 0.158, 0.090 and 0.063 ns. Power is 56.17 mW against 56.21 mW.

Routed clock report
-------------------

``scripts/clock_report.py`` gained ``--spef``, which reads an extraction in place of the placement estimates. The database after the ECO takes the extraction's own hierarchy divider, while the one before the ECO still keeps the synthesis hierarchy and needs the default one; the report tries both and fails if either leaves a name of the extraction unfound. A first reading of the database before the ECO with the extraction's divider alone left 2,002 names unfound, and the clock nets behind the gates without their wires, which is why that rule exists.

.. list-table::
   :header-rows: 1

   * - Database
     - Insertion (ns)
     - Skew (ns)
     - Port registers from the mean (ns)
     - Result
   * - after the ECO, sign-off extraction of the run above (``make clock-report-routed``)
     - 2.295
     - 0.492
     - -0.096 to +0.125
     - passed
   * - before the ECO, its own extraction (``make clock-report-routed-bad``)
     - 2.293
     - 0.492
     - -0.098 to +0.161
     - failed on ``error_q[2]`` and ``error_q[4]``, as the target expects

Both figures count the midway latency over 4,191 core registers, as the clocks check does, and on the database after the ECO the report's mean (1.945 ns) and worst port register agree with sign-off's.

Antenna probe
-------------

The kit's antenna deck, changed so that a small diode gives its net no credit and only a diode over 0.16 um2 protects it, ran on the GDS of the ECO run above (``klayout -b -r`` on ``6_final.gds`` with the SRAMs merged in, 16 minutes). Its report holds no item in any category. The change to the deck is three substitutions in a run-time copy outside the repository; the deck itself was not changed.
