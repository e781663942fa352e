Release sign-off at a1f21b1
===========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit a1f21b1 with an empty build folder and the locked limits beside the clone, so that the lock check compared them, at 8 threads. It started at 13:06 and returned 0 at 15:21, 135 minutes. It rebuilt every stage from the clean checkout through synthesis, the flow, the ECO stage with the hold fix of runs/12-hold-margin.rst and the full sign-off, with the project's own scripts after it.

The final database before the ECO is bit for bit the one of runs/06-clean-signoff.rst, runs/09-fresh-signoff.rst and runs/11-fresh-signoff.rst (SHA-1 ``7b5a4c17`` for ``6_final.odb``). The ECO stage reported the same work as in runs/12-hold-margin.rst:

::

   [INFO FLW-0963] 15 SRAM inputs buffered for slew
   [INFO FLW-0964] 1 endpoints under the hold margin on the extraction, 1 given a delay cell
   [INFO FLW-0962] 436 cells new, resized or moved, 1462 nets rerouted

The signed GDS has SHA-1 ``1c4f69f8``.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        14 of 14 items passed, 27 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 94 s
   PASS  crossings    9 of 9 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  electrical   19 of 19 items passed, 142 s
   PASS  macros       11 of 11 items passed, 142 s
   PASS  slack        42 of 42 items passed, 145 s
   PASS  corners      12 of 12 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  constrained  19 of 19 items passed, 276 s
   PASS  gatesim      20 of 20 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  sdc          21 of 21 items passed, 277 s
   PASS  power        4 of 4 items passed, 345 s
   PASS  routing      6 of 6 items passed, 507 s
   PASS  rtl          7 of 7 items passed, 537 s
   PASS  ir           2 of 2 items passed, 570 s
   PASS  lvs          11 of 11 items passed, 781 s
   PASS  drc          3 of 3 items passed, 867 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 67 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS modulation_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

The lock check compared the locked limits (``0 of 1 locked files are missing or changed``). The goals check holds the die area goal: ``die_area_um2 | 1.7284e+06 (at most 1.7284e+06)``, beside the two throughput goals. The record check is not applicable in a run with ``--record``, which renewed ``runs/signoff.csv`` with this run's 17 figures; the frozen and rebuilt checks are not applicable without an earlier frozen or rebuilt database named, and levels without a hardened block inside.

Worst slack in ns from the slack check, all path groups and output ports included:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Worst hold path
   * - func slow_1p08V_125C
     - +0.131
     - +0.150
     - ``u_crossover/u_am_delay/stage_q[141]`` to ``u_delay_line/write_pointer_q[4]``/SCD
   * - func typ_1p20V_25C
     - +2.455
     - +0.091
     - the same
   * - func fast_1p32V_m40C
     - +2.769
     - +0.031
     - ``u_equalizer/chain_q[30]`` to ``u_lms_update/g_tap[3].coefficient_q[0]``/SCD
   * - shift slow_1p08V_125C
     - +19.109
     - +0.150
     - as in func
   * - shift typ_1p20V_25C
     - +19.378
     - +0.091
     - as in func
   * - shift fast_1p32V_m40C
     - +19.531
     - +0.031
     - as in func

The worst setup path at the slow corner runs from ``u_ahb_bridge/core_address[5]`` to the clock gate of ``u_register_file/g_xover[1].u_coefficient_gate``. Every hold figure keeps the 0.02 ns asked of the ECO stage.

Other figures of the same run: static IR drop 0.11492% on VDD (1.38 mV) and 0.10683% on VSS (1.28 mV), fed only at the 76 VDD and 80 VSS crossings of the assumed chip straps (runs/13-ir-feed-points.rst); power 56.18 mW on the workload at typical; ``core_clk`` mean arrival at the registers 1.945, 1.238 and 0.846 ns at slow, typical and fast, ``fabric_clk`` 0.446, 0.283 and 0.193 ns; port registers at most 0.125 ns from the mean at slow (limit 0.5 ns); clock slew 130.1 ps at typical (limit 150 ps).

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
     - 148 broadcast registers, at most 8 loads (limit 24)
   * - ``scripts/current_density.py`` with the feed points
     - every supply segment within its layer's DC limit; worst Metal1 at 0.276 mA/um of 1 mA/um; TopMetal1 0.589 mA over 2.2 um, 1.8% of 15 mA/um
   * - ``scripts/stage_slack.py``
     - every stage reported, no negative sign-off slack

Per-stage worst slack from the same run (``scripts/stage_slack.py``; the flow's stages at their worst corner, setup at slow and hold at fast):

::

   stage                  setup WNS  setup TNS    hold WNS  worst paths at         note
   floorplan              -48.424    -201604.000  -0.852    setup slow, hold fast
   placement              0.069      0.000        -0.724    setup slow, hold fast
   clock tree             -0.656     -2.520       -2.041    setup slow, hold fast
   global route           -0.818     -2.782       0.023     setup slow, hold fast
   detailed route         -          -            -                                0 routing errors
   final                  -0.262     -0.262       -0.010    setup slow, hold fast
   after the ECO          0.315      0.000        0.029     setup slow, hold fast
   func fast_1p32V_m40C   2.769      0.000        0.031
   func slow_1p08V_125C   0.131      0.000        0.150
   func typ_1p20V_25C     2.455      0.000        0.091
   shift fast_1p32V_m40C  19.531     0.000        0.031
   shift slow_1p08V_125C  19.109     0.000        0.150
   shift typ_1p20V_25C    19.378     0.000        0.091

The floorplan stage times the netlist before any repair and is shown for completeness. The clock-tree stage's hold figure is before the hold repair that follows the tree.

Release check
-------------

``signoff run signoff/modulation_engine.toml -D variant=base_eco --release --out build/signoff/release`` then judged the same build, in 15 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  drc          3 of 3 items passed, 849 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 68 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS modulation_engine: 31 passed; not applicable: frozen, rebuilt, levels

Every check between lock and drc passed with the same item counts as in the run above. The record check compared every figure with the ``runs/signoff.csv`` that the run above had renewed. Nothing was open, so ``signoff/pending`` stays empty.

Views
-----

``make views`` then wrote the hand-off views from the same build in 25 minutes (15:22 to 15:47), into ``build/views/base``: ``6_final.gds``, ``modulation_engine.lef``, ``6_final.v``, the SPEF of each corner (byte for byte the sign-off's ``parasitics/CORNER.spef``), a Liberty model of each corner written in a session of its own, ``modulation_engine_func.sdc`` and ``modulation_engine_shift.sdc``, ``clone_listing.txt`` and ``stage_slack.txt``. The target returned 0. Its checks printed:

::

   slow_1p08V_125C dds: 49 ports, 98 arcs against core_clk, largest difference -1.9 ps at dds_offset[29] clock-to-output rise
   slow_1p08V_125C sdm: 25 ports, 50 arcs against core_clk, largest difference -1.5 ps at sdm_offset[4] clock-to-output fall
   slow_1p08V_125C cal: 17 ports, 68 arcs against core_clk, largest difference -0.0 ps at cal_error[3] hold rise
   slow_1p08V_125C ahb: 94 ports, 276 arcs against fabric_clk, largest difference -1.2 ps at ahb_hresp clock-to-output fall
   typ_1p20V_25C dds: 49 ports, 98 arcs against core_clk, largest difference -1.4 ps at dds_offset[29] clock-to-output fall
   typ_1p20V_25C sdm: 25 ports, 50 arcs against core_clk, largest difference -0.9 ps at sdm_offset[5] clock-to-output fall
   typ_1p20V_25C cal: 17 ports, 68 arcs against core_clk, largest difference -0.0 ps at cal_error[12] hold rise
   typ_1p20V_25C ahb: 94 ports, 276 arcs against fabric_clk, largest difference -0.9 ps at ahb_hresp clock-to-output fall
   fast_1p32V_m40C dds: 49 ports, 98 arcs against core_clk, largest difference -0.7 ps at dds_offset[29] clock-to-output fall
   fast_1p32V_m40C sdm: 25 ports, 50 arcs against core_clk, largest difference -0.5 ps at sdm_offset[5] clock-to-output fall
   fast_1p32V_m40C cal: 17 ports, 68 arcs against core_clk, largest difference -0.0 ps at cal_error[10] hold fall
   fast_1p32V_m40C ahb: 94 ports, 276 arcs against fabric_clk, largest difference -0.5 ps at ahb_hresp clock-to-output fall
   PASS: views against signed-off timing, 0 misses, tolerance 5 ps
   PASS: 210 pins and 6 obstruction shapes read, every statement understood
   PASS: 208 signal pins on their sides, on Metal1 to Metal5
   PASS: 39 supply shapes of VDD, VSS on TopMetal1
   PASS: obstructions cover the core on Metal1 to Metal5
   PASS: nothing on TopMetal2

The earliest ``dds_*`` clock-to-output of the fast model at the 20 fF load is 0.891 ns (``dds_offset[27]``, falling), against 1.415 ns at typical and 2.173 ns at slow (read from the three models by interpolation in their load tables). The views' constraints take ``u_lms_update/capture_error[10]$_DFF_PN0_/CLK`` as the ``core_clk`` reference (latency 1.943, 1.240 and 0.849 ns against means of 1.944, 1.238 and 0.846 ns) and ``u_ahb_bridge/ahb_hrdata[23]$_DFFE_PN0P_/CLK`` as the ``fabric_clk`` reference.

Clone listing (``clone_listing.txt``, 495 cells; its summary and the first rows of each group):

::

   group             name                                                          kind          loads     x um    y um
   crossover sample  u_crossover/g_multiplier[0].u_tap/broadcast[0]$_DFF_PN0_      RTL register      5   202.56  442.26
   crossover sample  u_crossover/g_multiplier[0].u_tap/u_multiplier/place11352     buffer            8    71.52  351.54
   crossover sample  u_crossover/g_multiplier[0].u_tap/u_multiplier/place11351     buffer            8    76.80  347.76
   crossover sample  u_crossover/g_multiplier[0].u_tap/broadcast[1]$_DFF_PN0_      RTL register      8   174.72  480.06
   ...
   error sign        u_lms_update/g_tap[0].error_negative_q$_DFF_PN0_              RTL register      8  1044.96  619.92
   error sign        place10905                                                    buffer            8  1103.52  661.50
   error sign        u_lms_update/place10904                                       buffer            8  1143.84  650.16
   error sign        u_lms_update/g_tap[1].error_negative_q$_DFF_PN0_              RTL register      7  1047.36  616.14
   ...

   crossover sample: 72 RTL registers, 0 flow clones, 164 buffers
     most loads on a register: 8, on 14 of 72, first u_crossover/g_multiplier[0].u_tap/broadcast[1]$_DFF_PN0_ (RTL register) at (174.72, 480.06)
     most loads on a buffer: 8, on 88 of 164, first u_crossover/g_multiplier[0].u_tap/u_multiplier/place11352 (buffer) at (71.52, 351.54)
   equalizer sample: 72 RTL registers, 0 flow clones, 174 buffers
     most loads on a register: 8, on 22 of 72, first u_equalizer/g_multiplier[0].u_tap/broadcast[4]$_DFF_PN0_ (RTL register) at (1028.64, 464.94)
     most loads on a buffer: 8, on 72 of 174, first u_equalizer/g_multiplier[0].u_tap/u_multiplier/place11143 (buffer) at (1268.64, 476.28)
   error sign: 4 RTL registers, 0 flow clones, 9 buffers
     most loads on a register: 8, on 2 of 4, first u_lms_update/g_tap[0].error_negative_q$_DFF_PN0_ (RTL register) at (1044.96, 619.92)
     most loads on a buffer: 8, on 7 of 9, first place10905 (buffer) at (1103.52, 661.50)
   PASS: 148 broadcast registers, none over 24 loads

The flow made no register copies; every extra driver of the broadcasts is a buffer, and none drives more than 8 loads. ``make picture`` wrote ``runs/routed.png`` and ``make picture-units`` wrote ``runs/units.png`` from this build (the unit picture is byte for byte the committed one, from the same database before the ECO).

Not checked in the views: the resets' and clock-tree arcs against sign-off (they keep the model writer's figures), output transitions and pin capacitances, and minimum arcs (the models have none).

Extra rule decks
----------------

``make drc-extra`` ran the kit's extra deck on the signed GDS of this build from 14:59 to 16:29, beside the sign-off and the views: 0 errors in 5386.69 seconds, 272 rules in the report, ``PASS: no marker`` (runs/14-extra-drc.rst).

Not run or not checked
----------------------

- The density rules, since the block carries no fill (integration notes, section Metal fill).
- Timing with the chip's fill, other chip strap patterns, dynamic drop, and the margin left at the chip level where the macro's clock driver and merged parasitics move hold by a few picoseconds.
- The items of the verification plan, section Not checked.
