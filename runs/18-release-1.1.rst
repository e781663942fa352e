Release 1.1 at 4300ff5
======================

Release 1.1 is the design of 1.0 with 70 spare groups and the metal-only ECO stage. Its first build failed on a delay SRAM output's capacitance (runs/16-spare-signoff.rst). Commit 14df2c2 fixed that at its two causes, fixed the worst setup path at its cause, and made the closing ECO reroute only the nets it changes. Commit 4300ff5 mended the first build of 14df2c2, and it is the release.

Changes
-------

- The loads of every used SRAM output, 260 read registers, are held through global placement in a band of five rows in front of their macro's pin edge, past the keep-out, each as near its pin as the band allows (``flow/scripts/sram_output_loads.tcl``), and are released for legalization after it. In the first build the placer had drawn the delay line's read registers up to 172 um along the channel. After legalization in this build every SRAM output's register lies within 46 um of its pin.
- The bands take no spare group (``flow/scripts/sram_bands.tcl``, ``flow/scripts/spare_cells.tcl``). The groups in the three channels therefore stand in the five middle rows, which are rows 7 to 9 of the delay channel's 15 and rows 5 to 7 of the table and capture channels' 15, counted from 0 at the lower SRAM, each group on the three rows nearest its square's centre. A band of six rows leaves those groups exactly the middle three, but the grid's mean spacing along the columns then reads 150.6 um against the plan's 150, so the band is five rows.
- The groups are FIRM, so that legalization moves the other cells out of their way and the grid keeps its pitch. In the first build, legalization had moved the groups enough to stretch the mean spacing along the columns by 1.4 um.
- Every clock gate whose enable driver stands more than 50 um from it after the tree gets a ``sg13g2_buf_4`` beside the driver (``flow/scripts/clock_gate_enables.tcl``). 24 of the 31 gates got one.
- The closing ECO reroutes only the nets whose cells it changed. The routed database's SRAM wires are no longer destroyed and routed again. A trial of this on the final database of the first build routed with no DRT-1010, and so did this build.
- ``scripts/report_sram_loads.tcl`` (``make sram-loads``, in ``make signoff``) holds every used SRAM output to 90% of the macro's 64 fF limit on the sign-off extraction. Its bad input, the same extraction with every capacitance tripled (``make sram-loads-bad``), must fail.

The first build of 14df2c2
--------------------------

The first fresh build of 14df2c2 stopped in detailed placement after 21 minutes:

::

   [WARNING DPL-0006] Site aligned check failed (1400).
    spare_x00y00_a21oi_1_0
   [ERROR DPL-0033] detailed placement checks failed.

Its CI run failed in the placement report's grid check at the same time, with ``PSM-0038 Unconnected shape on net VDD`` on every spare group and ``FAIL: check_power_grid VDD: PSM-0069``. As PLACED cells, the spares had been moved onto the sites and flipped to their rows' orientation by the legalizer. As FIRM cells they kept the 2 um search step of the group placement, which is not a multiple of the 0.48 um site, and the R0 orientation in every row. In every other row their rails were therefore the wrong way up. The same grid check had passed the PLACED groups of the first build with spares, which stood at the same places, so in floorplanning mode it judged only the FIRM cells, as far as these two runs show. Commit 4300ff5 steps the search by whole sites and gives each spare cell its row's orientation. With the mended script, groups inserted into the placed database of the first build with spares gave a grid check with every shape connected, and detailed placement and check_placement passed.

Fresh sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 4300ff5 with an empty build folder and the locked limits beside the clone, so that the lock check compared them, at 8 threads. It started at 02:04 and returned 0 at 04:17, 132 minutes. It rebuilt every stage from the clean checkout.

::

   [INFO FLW-0973] 260 SRAM output loads held in front of their pins, at most 11.0 um along the row from the pin
   [INFO FLW-0954] 70 spare groups of 20 cells, 1400 cells in all
   [INFO FLW-0981] 24 clock gate enables buffered beside their drivers
   [INFO FLW-0963] 12 SRAM inputs buffered for slew
   [INFO FLW-0964] 1 endpoints under the hold margin on the extraction, 1 given a delay cell
   [INFO FLW-0962] 50 cells new, resized or moved, 97 nets rerouted
   ...
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 137 s
   PASS  slack        42 of 42 items passed, 141 s
   ...
   SIGNOFF PASS modulation_engine: 31 passed; not applicable: frozen, levels, record

The final database before the closing ECO has SHA-1 ``2786bd3f``, the signed database ``e34c5f93`` and the signed GDS ``70a3caed``. Every check of the command passed. The rebuilt check found the abstract of this build byte for byte equal to the committed abstract of 1.0. The record check is not applicable in a run with ``--record``, which renewed ``runs/signoff.csv``. The closing ECO changed 50 cells and rerouted 97 nets, against 436 cells and 1,462 nets in the release build of 1.0, where every SRAM net was routed again.

Every project script in ``make signoff`` passed: latency (25 cycles at D = 8 and 512, tap update in 3), four-state reset, scan shift (8 chains of 534, 140 spare flops left out), both clock reports and the routed report's bad input (3.663 ns of insertion with the extraction tripled), the floorplan check, broadcast fanout (148 registers, none over 24), current density, stage slack, the spare check and the SRAM load check with its bad input (25 of 196 outputs over 90% with the extraction tripled).

``signoff run signoff/modulation_engine.toml -D variant=base_eco --release --out build/signoff/release`` then judged the same build, with the record renewed by the first run:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS modulation_engine: 32 passed; not applicable: frozen, levels

The renewed ``runs/signoff.csv`` is committed with this record.

``make views`` on the same build wrote the hand-off views into ``build/views/base`` in 22 minutes. The view check passed (the largest difference of a port arc against the signed timing was 2.4 ps, at ``sdm_offset[2]`` at the slow corner), and so did the clone listing, the LEF check and the stage-slack table. The spare listing gives each of the 1,400 spare cells with its kind, group and place, and a count by kind. It begins as follows, with the database's path shortened:

::

   # spare cells of .../base_eco/6_final.odb, written by scripts/check_spares.py
   cell kind group x_um y_um
   spare_x00y00_a21oi_1_0 sg13g2_a21oi_1 spare_x00y00 74.40 79.38
   spare_x00y00_buf_4_0 sg13g2_buf_4 spare_x00y00 87.84 79.38
   spare_x00y00_diode_0 sg13g2_antennanp spare_x00y00 71.52 83.16
   spare_x00y00_diode_1 sg13g2_antennanp spare_x00y00 72.96 83.16
   spare_x00y00_flop_0 sg13g2_sdfrbpq_1 spare_x00y00 63.84 75.60
   spare_x00y00_flop_1 sg13g2_sdfrbpq_1 spare_x00y00 80.64 75.60
   ...

.. list-table:: Worst slack in ns at sign-off, setup and hold
   :header-rows: 1

   * - Mode and corner
     - 1.0 (a1f21b1)
     - first build (5d5d6dd)
     - 1.1 (4300ff5)
   * - func slow_1p08V_125C
     - +0.131 / +0.150
     - +0.019 / +0.103
     - +0.302 / +0.111
   * - func typ_1p20V_25C
     - +2.455 / +0.091
     - +2.345 / +0.078
     - +2.489 / +0.080
   * - func fast_1p32V_m40C
     - +2.769 / +0.031
     - +2.742 / +0.035
     - +2.796 / +0.034
   * - shift slow_1p08V_125C
     - +19.109 / +0.150
     - +19.092 / +0.103
     - +18.970 / +0.111
   * - shift typ_1p20V_25C
     - +19.378 / +0.091
     - +19.367 / +0.078
     - +19.303 / +0.080
   * - shift fast_1p32V_m40C
     - +19.531 / +0.031
     - +19.525 / +0.035
     - +19.476 / +0.034

The worst setup path at the slow corner is now ``u_nco_source/select_2$_DFF_PN0_`` to ``u_nco_source/u_interpolation/partial_high_q[20]$_DFFE_PN0P_/D``, at +0.302 ns. The worst hold path at the fast corner is ``u_crossover/u_am_delay/stage_q[147]`` to ``u_deviation/am_scale[6]``/SCD in both modes, at +0.034 ns.

SRAM output loads
-----------------

From ``make sram-loads`` (slow corner, sign-off extraction), the ten largest loads of the first build, run by hand on its sign-off data, and of this build. The slack is the worst setup slack of a path through the pin.

.. list-table::
   :header-rows: 1

   * - First build (5d5d6dd)
     - Load (fF), slack (ns)
     - 1.1 (4300ff5)
     - Load (fF), slack (ns)
   * - ``u_delay_amplitude`` A_DOUT[10]
     - 65.82, +0.621
     - ``u_table0`` A_DOUT[22]
     - 56.39, +0.877
   * - ``u_delay_complement`` A_DOUT[14]
     - 63.73, +0.625
     - ``u_table1`` A_DOUT[26]
     - 46.93, +0.630
   * - ``u_delay_complement`` A_DOUT[17]
     - 56.20, +0.644
     - ``u_table0`` A_DOUT[21]
     - 37.64, +0.924
   * - ``u_delay_complement`` A_DOUT[9]
     - 51.41, +0.656
     - ``u_table0`` A_DOUT[20]
     - 35.76, +0.939
   * - ``u_delay_complement`` A_DOUT[6]
     - 51.37, +0.659
     - ``u_table0`` A_DOUT[19]
     - 34.99, +0.939
   * - ``u_delay_complement`` A_DOUT[22]
     - 50.45, +0.659
     - ``u_table1`` A_DOUT[27]
     - 32.99, +0.676
   * - ``u_delay_complement`` A_DOUT[16]
     - 49.61, +0.661
     - ``u_delay_complement`` A_DOUT[23]
     - 31.66, +0.831
   * - ``u_delay_complement`` A_DOUT[10]
     - 49.31, +0.663
     - ``u_table0`` A_DOUT[17]
     - 31.52, +0.950
   * - ``u_delay_amplitude`` A_DOUT[13]
     - 46.76, +0.669
     - ``u_table1`` A_DOUT[18]
     - 31.32, +0.681
   * - ``u_delay_amplitude`` A_DOUT[23]
     - 46.60, +0.670
     - ``u_table0`` A_DOUT[24]
     - 30.53, +0.945

The largest load is 88% of the limit, within the 90% bound. The delay SRAMs' outputs fell from 66 fF at most to 32 fF. The largest loads are now on the table pair, whose outputs each drive two read registers, and they come from the SRAM antenna diodes rather than the registers. The diodes are added beside each register before global routing and legalized with the rest, and in the densely filled band of ``u_table0`` the two diodes of A_DOUT[22] were legalized 133 and 132 um from the pin, while its registers stand 22 and 24 um from it. That is left as it is in this release, since the load is within its bound.

The worst path of 1.0
---------------------

The worst setup path at the slow corner in 1.0 and in the first build ran from ``u_ahb_bridge/core_address[5]$_DFFE_PN0P_`` to the enable (GATE) of ``u_register_file/g_xover[1].u_coefficient_gate/u_cell``. The figures below come from the sign-off's reports and from a rerun of the sign-off's timing on each build's signed database and slow extraction, which gave the same slacks to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Term (ns)
     - 1.0
     - first build
     - 1.1
   * - launch clock at the register
     - 2.137
     - 2.089
     - 2.092
   * - data, clock pin to GATE
     - 5.670
     - 5.877
     - 5.287
   * - capture clock at the gate, after the period
     - 1.358
     - 1.438
     - 1.430
   * - gate setup (GATE slew)
     - 0.363 (0.81)
     - 0.396 (0.97)
     - 0.131 (0.09)
   * - slack, with 0.2 ns of uncertainty
     - +0.131
     - +0.019
     - +0.863

The stages of the data path, each a driving cell with its delay (ns, in 1.0 and the first build with the wire into the next pin), output slew (ns), load (fF), routed length of the driven net (um) and place (um), in 1.0 and the first build (``rf`` is ``u_register_file``):

::

                                    | 1.0                                     | first build (5d5d6dd)
  Driver             Master         |   incr   slew   load  wire        x,y um |   incr   slew   load  wire        x,y um
  core_address[5]    sdfrbpq_1      |  0.350  0.097   11.0  25.3 906.48,871.29 |  0.354  0.101   11.6  28.6 906.48,871.29
  hold13382/13198    dlygate4sd3_1  |  0.627  0.058    3.2   7.2 913.20,867.51 |  0.643  0.071    5.7  17.7 915.60,875.07
  place11626         buf_1          |  0.683  0.816  129.9 633.8 908.16,867.51 |  0.787  0.950  151.6 642.9 910.56,863.73
  rf/_0699_          inv_1          |  0.333  0.238   14.5  19.2 844.56,784.35 |  0.357  0.259   14.4  14.8 850.80,780.57
  rf/_0779_          nor2_1         |  0.329  0.306   19.1  20.7 849.60,784.35 |  0.336  0.304   18.9  20.6 849.12,780.57
  rf/_0783_          nand3_1        |  0.461  0.377   24.2  60.6 859.44,780.57 |  0.460  0.388   24.2  62.3 859.44,780.57
  rf/_1209_          nand3_1        |  0.175  0.121    4.0   5.4 868.56,788.13 |  0.170  0.114    3.4   3.0 868.56,788.13
  rf/_1210_          nand2_1        |  0.301  0.279   28.0 146.0 872.64,791.91 |  0.349  0.341   35.2 148.9 870.24,791.91
  rf/_1247_          nor2_1         |  0.170  0.098    3.3   2.3 875.04,935.55 |  0.185  0.106    3.3   3.0 875.04,935.55
  rf/_1263_          nand2_1        |  0.123  0.091    6.8  10.4 873.12,935.55 |  0.116  0.082    5.6   3.5 873.12,935.55
  rf/_1269_          nand2_2        |  0.084  0.060   11.4  21.0 869.76,943.11 |  0.088  0.069   14.5  24.5 871.68,939.33
  rf/_1288_          nand3_1        |  0.689  0.811   58.7 205.6 867.12,943.11 |  0.581  0.666   47.7 197.3 867.60,939.33
  rf/place8852       buf_2          |  0.566  0.300  110.7 563.9 865.68,776.79 |  0.522  0.285  104.6 563.1 865.68,776.79
  rf/_1297_          nor3_1         |  0.773  0.809   37.7 158.9 443.76,716.31 |  0.920  0.973   47.9 171.8 443.76,716.31
  GATE pin wire      slgcp_1        |  0.006  0.810      -     - 290.64,720.09 |  0.008  0.973      -     - 274.80,716.31

and in 1.1, from the sign-off timing of the release database (delay of the cell alone, slew, load):

::

  Driver                 Master           incr    slew    load
  core_address[5] sdfrbpq_1        0.337   0.081     8.2
  hold13605              dlygate4sd3_1    0.613   0.055     2.7
  place12003             buf_1            0.801   0.979   156.3
  rf/_0699_              inv_1            0.342   0.257    13.9
  rf/_0779_              nor2_1           0.314   0.272    17.2
  rf/_0780_              nand3_1          0.600   0.586    38.9
  rf/_1265_              nand3_1          0.205   0.188     3.6
  rf/_1266_              nand2b_1         0.304   0.214    31.7
  rf/_1284_              nor2_1           0.252   0.172    25.5
  rf/_1285_              nor2_2           0.179   0.139    15.0
  rf/_1288_              nand3_1          0.158   0.094     3.2
  rf/place8940           buf_2            0.431   0.411   156.1
  rf/place8939           buf_1            0.261   0.079    11.0
  rf/_1297_              nor3_1           0.165   0.181     4.6
  rf/enable_buffer12769  buf_4            0.253   0.087    37.9

The cells and masters of the data path are the same in 1.0 and the first build, and no cell moved by more than 7.3 um apart from a hold cell and the gate. The spares cost this path 0.111 ns in three ways. Coupling on three of its nets rose by 46 fF and cost 0.373 ns, against 0.134 ns given back by lighter loads elsewhere, although the routed lengths grew by only 1 to 8%. About 0.06 ns of this traces to the spares directly, since the 140 spare flops gave the register tree an extra level, whose new Metal4 trunk ``clknet_2_3_0_core_clk_regs`` runs on the track beside the path's longest net. The reshaped trees then gave 0.128 ns back, the launch 0.048 ns earlier and the capture 0.080 ns later. No spare group lies on a hop of the path, and no spare flop is on its leaves.

The path's last stage carried most of its delay in every build, because the tree builder moves each clock gate to the middle of its registers. In the first build the gate of ``g_xover[1]`` stood 32 um from its enable driver after placement and 172 um from it after the tree, so a ``sg13g2_nor3_1`` drove 159 um (1.0) or 172 um (first build) of Metal5, at 0.773 and 0.920 ns with a GATE slew of 0.81 and 0.97 ns. After the tree, 26 of the 31 gates of the first build stood more than 50 um from their enable drivers, up to 661 um. Keeping the gates in place would change every gated subtree, so the fix is at the enable. In this build the nor3_1 drives only the new buffer (0.165 ns), and the buffer drives the 204 um to the gate (0.253 ns) with a slew of 0.09 ns, which also cuts the gate's setup time from 0.396 to 0.131 ns. The path now has 0.863 ns of slack.

Clock power
-----------

Clock power rose by 2.53 mW, from 19.83 mW in 1.0 to 22.36 mW in this build (2.69 mW in the first build). The split below comes from a rerun of the sign-off's power session at the typical corner with the workload's activity, which gave both builds' clock figures exactly. The clock figure holds every cell whose output is a clock, and a net's switching power is booked on its driver, so the sinks' pin capacitance is in the switching of the tree. The flops' own internal power is booked as sequential power and is not in the clock figure.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - 1.0
     - 1.1
     - Change
   * - tree buffers, internal (1,070 and 1,140 cells)
     - 12.477
     - 13.848
     - +1.371
   * - clock load cells of the tree, internal (362 and 418)
     - 1.091
     - 1.441
     - +0.350
   * - input pins of tree buffers and load cells, switching
     - 2.532
     - 2.879
     - +0.347
   * - clock wire, switching (117.8 and 131.2 mm)
     - 2.187
     - 2.564
     - +0.377
   * - the 140 spare flops' clock pins, switching
     - 0
     - 0.084
     - +0.084
   * - functional sinks, clock gate and diode pins, switching
     - 1.459
     - 1.459
     - 0
   * - clock gates, internal, and leakage
     - 0.083
     - 0.083
     - 0
   * - clock figure
     - 19.829
     - 22.356
     - +2.527

The spare flops' own clock pins are 0.084 mW, 3% of the rise, and their internal power, booked as sequential, is 0.849 mW. The rest, 2.44 mW, is the tree that serves them. Most functional registers sit behind the 31 clock gates, while the spare flops hang on the ungated register tree. Near each group that tree has few other sinks, so in the first build 51 of the 80 nets feeding spare flops were leaves that drove only the two flops of one group, and leaf nets rose from 770 to 856. The cost follows the number of group sites, not the flops per group. One flop per group would save about 0.04 mW of pin switching, a little stub wire and 0.42 mW of internal power, about 0.5 mW of the 59.8 mW in all, while the leaves and their buffers stay, and it would halve the new state that a fix can take from one group. Each group therefore keeps two flops.

What the spares cost
--------------------

Against the release build of 1.0 (runs/15-release-signoff.rst), from the same kind of run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - worst setup, func slow
     - +0.131 ns
     - +0.302 ns
   * - worst hold, func fast
     - +0.031 ns
     - +0.034 ns
   * - standard-cell area
     - 738,766 um2
     - 765,328 um2 (+3.6%)
   * - core utilization, SRAMs included
     - 64.5%
     - 66.1%
   * - power on the workload, typical
     - 56.18 mW
     - 59.78 mW (+6.4%)
   * - clock power
     - 19.83 mW
     - 22.36 mW
   * - leakage
     - 0.0108 mW
     - 0.0112 mW
   * - wire length
     - 1,815 mm
     - 1,902 mm
   * - insertion delay and skew, routed
     - 2.295 and 0.492 ns
     - 2.360 and 0.541 ns
   * - static IR drop, VDD and VSS
     - 0.115% and 0.107%
     - 0.157% and 0.122%

The spares themselves are 19,559 um2, 2.56% of the standard-cell area of the signed database, fill left out. The farthest standard cell lies 106.9 um from a group, and the groups stand 147.4 um apart along the rows and 149.9 um along the columns on average (``scripts/check_spares.py``).

Spare groups in the SRAM channels
---------------------------------

From ``spare_groups.rpt`` of this build, the ten groups whose squares have free rows only in a channel:

::

   group x_um y_um grid_x_um grid_y_um
   spare_x00y06 63.84 975.24 83.78 932.72
   spare_x01y06 211.20 975.24 231.19 932.72
   spare_x02y06 358.56 975.24 378.60 932.72
   spare_x06y01 948.00 170.10 968.23 223.97
   spare_x07y01 1095.36 170.10 1115.64 223.97
   spare_x07y06 1095.36 975.24 1115.64 932.72
   spare_x08y01 1242.72 170.10 1263.05 223.97
   spare_x08y06 1242.72 975.24 1263.05 932.72
   spare_x09y01 1390.08 170.10 1410.46 223.97
   spare_x09y06 1390.08 975.24 1410.46 932.72

.. figure:: units.png
   :width: 100%

   Standard cells by unit with the spare groups in black, on the final database of this build before the closing ECO (``make picture-units``).

Layout decks beyond the sign-off
--------------------------------

``make drc-extra`` ran the kit's extra DRC deck on the signed GDS (SHA-1 ``70a3caed``) in 87 minutes at 4 threads, beside other runs: ``272 rules in build/drc-extra/maximal.lyrdb`` and ``PASS: no marker``. ``make antenna-strict`` ran the stricter copy of the kit's antenna deck on the same GDS in 910 s: ``31 rules``, ``PASS: no marker``. The density rules were not run, since the block carries no fill.

Metal-only trial on the release database
----------------------------------------

``make eco-trial SIGNOFF_ARGS=--record`` ran in the same clone after the release sign-off, with no step run by hand, and returned 0 in 43.5 minutes (2,609 s of wall time, while the release's ``--release`` run shared the machine). It applied the ``eco/error_flag`` patches to a copy, synthesized it in the variant ``base_error_flag``, built the patch, rewired the spares of the signed database, wrote the report and GDS, compared the wiring, ran the scan shift simulation on the ECO database and the trial's sign-off.

The patch program compared 14,070 endpoints (13,809 equal by structure, 260 proved equal with z3), found the same changed endpoint and new register as in runs/17-metal-eco-trial.rst, and proved a patch of 9 cells (2 inverters, 4 NAND2, a NOR2 and 2 OAI21) from 10 cut points in 68 s. The stage took 10 spares and rewired 27 nets:

::

   register u_register_file/error_seen$_DFFE_PN0P_ on spare_x05y07_flop_0, clock net clknet_leaf_116_core_clk_regs
   [INFO FLW-0977] 10 spares used, 27 nets rewired

The cells came from groups ``spare_x05y06`` and ``spare_x05y07``, with the farthest load 140 um from its cell (the new register's output to the read multiplexer). Check_antennas flagged no rerouted net, so no spare diode was used.

::

   PASS  frozen       5 of 5 items passed, 505 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  bench        15 of 15 items passed, 44 s
   PASS  slack        42 of 42 items passed, 260 s
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  lvs          11 of 11 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1112 s
   SIGNOFF PASS modulation_engine-error_flag: 30 passed; not applicable: rebuilt, levels, faults, record

Its 17 figures went into ``runs/signoff.csv`` under the trial's own name, beside the release's rows.

.. list-table:: Trial figures
   :header-rows: 1

   * - Figure
     - Value
   * - frozen check
     - base layers, ports, pins, pin order and outline unchanged; cells added, moved and resized 0; cells removed 1; nets rerouted 98
   * - wiring comparison (``scripts/compare_wiring.py``)
     - 10 nets added, 1 removed, 17 with other connections, 73 with the same connections and other wiring (101)
   * - worst setup and hold, func slow and fast
     - +0.302 and +0.034 ns, those of the release
   * - ``hold_read_data[4]`` D, setup and hold, slow / typical / fast
     - +0.913 / +3.360 / +4.729 and +0.760 / +0.443 / +0.262 ns
   * - new register D, setup and hold, slow / typical / fast
     - +3.221 / +4.754 / +5.575 and +0.892 / +0.511 / +0.306 ns
   * - scan shift on the ECO database
     - 8 chains of 534, as in the release, with the 140 spare flops left out, the new register among them
   * - power on the workload
     - 59.78 mW, clock 22.36 mW

The two decks of ``make eco-trial-layout`` were then run on the trial's GDS (SHA-1 ``7b740065``), each by its own target with the same arguments, side by side: the stricter antenna deck in 909 s (``31 rules``, ``PASS: no marker``) and the kit's extra DRC deck in 84 minutes (``272 rules``, ``PASS: no marker``).

The frozen check's ``cells_removed 1`` is ``spare_x05y06_sg13g2_tielo_1``. The patch took all seven pins of its tie net, so the stage removed the net ``spare_x05y06_tielo_net_1`` (the one net removed in the wiring comparison) and left the tie where it was. The trial's DEF keeps it as ``spare_x05y06_sg13g2_tielo_1 sg13g2_tielo + FIXED ( 802560 933660 ) N``, and the frozen check's own instance lists of the start and the final layout both hold it at 802.56, 933.66 um, which is why base layers passed. Its netlist of the final layout writes it with no connection, ``sg13g2_tielo spare_x05y06_sg13g2_tielo_1 ();``, and that is the only instance with no connection that the start netlist lacks. So the figure counts as removed a cell that stays placed and unconnected, which the metal-only stage intends. The third trial of runs/17-metal-eco-trial.rst printed the same figure for the same tie.

Not run in this record: a build with one flop per group, and any change to the placement of the SRAM antenna diodes.
