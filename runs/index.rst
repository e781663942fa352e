Runs
====

Every run that decided something is listed here, failed ones too, with a short record beside this table. Figures at placement are from global placement with ideal clocks, at the slow corner (slow_1p08V_125C) with 5% derates and 0.2 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Logic cells
     - Core utilization
   * - trial synthesis, 4 to 8 taps
     - 7c8de5e
     - synthesis
     -
     -
     -
     -
     -
     - 41,970 to 57,371
     -
   * - first placement, 4 taps
     - 84722f3
     - global placement
     - -6.654
     - -6.7
     - not read
     - not run
     - not run
     - 41,970
     - 60%
   * - placement, 4 taps
     - 88c24ff
     - global placement
     - +0.042
     - 0.0
     - not read
     - not run
     - not run
     - 41,970
     - 60%
   * - clock tree, buffer distance 100 um
     - 88c24ff
     - clock tree (global route stopped)
     - -0.651
     - -76
     - +0.031
     - not run
     - not run
     - 41,970
     - 63%
   * - clock tree, buffer distance 200 um
     - 88c24ff
     - clock tree
     - +0.010
     - 0.0
     - +0.030
     - not run
     - not run
     - 41,970
     - 63%
   * - global route
     - 88c24ff
     - global route
     - -0.178
     - not read
     - -0.041
     - 0
     - not run
     - 41,970
     - 64%
   * - detailed route and first full sign-off
     - 88c24ff
     - GDS, sign-off OPEN items
     - -0.944
     - -2.823
     - +0.017 (fast)
     - 0
     - 0 (router)
     - 41,970
     - 64%
   * - placement in CI, clean clone
     - 447a77d
     - global placement
     - +0.187
     - 0.0
     - not read
     - not run
     - not run
     - 41,970
     - 60%
   * - complement registers held, one low-band register (runs/05-complement-placement.rst)
     - ecb3bd4
     - detailed placement (stopped)
     - -0.693
     - -27.7
     - not read
     - not run
     - not run
     - 42,094
     - 60%
   * - first ECO on the routed database of 88c24ff (runs/08-first-eco.rst)
     - 11fc988
     - ECO and GDS; setup met, SRAM slew and 2 antennas failed, DRC clean
     - +0.026
     - 0.0
     - +0.031
     - not read
     - 0
     - 41,970
     - 64%
   * - clock trunk v1 to v3 against the stock tree (runs/07-clock-trunk.rst)
     - ecb3bd4
     - clock tree, placement parasitics
     - -0.675 to -1.556 before repair
     - not read
     - -0.595 to -0.777 before repair
     - not run
     - not run
     - 42,094
     -
   * - clean-clone make signoff (runs/06-clean-signoff.rst)
     - 11fc988, ECO of 22ab06a
     - GDS after the ECO, sign-off PASS after removing stale rows
     - +0.131
     - 0.0
     - +0.005 (fast)
     - 0
     - 0
     - 42,077
     - 64.5%
   * - fresh make signoff (runs/09-fresh-signoff.rst)
     - b6289ec
     - GDS after the ECO, sign-off PASS, own scripts passed
     - +0.131
     - 0.0
     - +0.005 (fast)
     - 0
     - 0
     - 42,077
     - 64.5%
   * - late port registers moved in the ECO stage (runs/10-port-register-eco.rst)
     - ad4fe54 on the build of b6289ec
     - GDS after the ECO, sign-off PASS, routed clock report passed
     - +0.131
     - 0.0
     - +0.009 (fast)
     - 0
     - 0
     - 42,077
     - 64.5%
   * - fresh make signoff (runs/11-fresh-signoff.rst)
     - ad4fe54
     - GDS after the ECO, sign-off PASS, own scripts passed
     - +0.131
     - 0.0
     - +0.009 (fast)
     - 0
     - 0
     - 42,077
     - 64.5%
   * - hold fix of the ECO stage on the final database of ad4fe54 (runs/12-hold-margin.rst)
     - fc7decb on the build of ad4fe54
     - GDS after the ECO, sign-off checks of timing, clocks, routing and layout passed
     - +0.131
     - 0.0
     - +0.031 (fast)
     - 0
     - 0
     - 42,077
     - 64.5%
   * - IR drop fed at the assumed chip strap crossings (runs/13-ir-feed-points.rst)
     - 3fd6c51 on the signed database of ad4fe54
     - ir and current density passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 42,077
     - 64.5%
   * - extra DRC deck on the signed GDS (runs/14-extra-drc.rst)
     - ad4fe54; a1f21b1
     - extra deck, no marker
     - not run
     - not run
     - not run
     - not run
     - 0 (extra deck)
     - 42,077
     - 64.5%
   * - release: fresh make signoff with the locked limits compared, and --release (runs/15-release-signoff.rst)
     - a1f21b1
     - GDS after the ECO, sign-off PASS and release PASS, own scripts passed, views checked
     - +0.131
     - 0.0
     - +0.031 (fast)
     - 0
     - 0
     - 42,077
     - 64.5%
   * - spare cells, fresh make signoff with the locked limits compared (runs/16-spare-signoff.rst)
     - 5d5d6dd
     - GDS after the ECO, sign-off FAIL on one SRAM output's capacitance, spare check and routed clock bad input failed
     - +0.019
     - 0.0
     - +0.035 (fast)
     - 0
     - 0
     - 42,077
     - 65.9%
   * - SRAM output buffers in the closing ECO, on the final database of 5d5d6dd (runs/16-spare-signoff.rst)
     - d5d8c5c
     - ECO and GDS, sign-off stopped after capacitance (132.9 fF) and setup failed; taken back
     - -0.030
     - not read
     - not read
     - 0
     - not run
     - 42,077
     - not read
   * - metal-only ECO trial, first and second try (runs/17-metal-eco-trial.rst)
     - b4b891b; d5d8c5c
     - first: sign-off FAIL, setup at the new register and fanout; second: stopped at the antenna step
     - -0.682
     - not read
     - +0.035 (fast)
     - 0
     - 0
     - 42,077
     - 65.9%
   * - metal-only ECO trial, third try (runs/17-metal-eco-trial.rst)
     - 1bb5186, the stage's steps by hand at 8b702f5
     - ECO and GDS, sign-off FAIL only on the start database's SRAM output capacitance; frozen, equivalence, bench, timing, antenna, DRC and LVS passed
     - +0.019
     - 0.0
     - +0.035 (fast)
     - 0
     - 0
     - 42,077
     - 65.9%
   * - SRAM read registers before their pins, FIRM spare groups, fresh make signoff (runs/18-release-1.1.rst)
     - 14df2c2
     - detailed placement, stopped (DPL-0006, 1,400 spare cells off the sites); CI's grid check failed (PSM-0069)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 42,077
     - not read
   * - release 1.1: fresh make signoff with the locked limits compared, and --release (runs/18-release-1.1.rst)
     - 4300ff5
     - GDS after the ECO, sign-off PASS and release PASS with the renewed record compared, own scripts passed
     - +0.302
     - 0.0
     - +0.034 (fast)
     - 0
     - 0
     - 42,077
     - 66.1%
   * - metal-only ECO trial on the release database, make eco-trial (runs/18-release-1.1.rst)
     - 4300ff5
     - ECO and GDS, sign-off PASS, scan shift passed
     - +0.302
     - 0.0
     - +0.034 (fast)
     - 0
     - 0
     - 42,077
     - 66.1%
   * - release 1.2 base: 4300ff5 rebuilt by make base on a new machine (runs/19-release-1.2-base-and-stage.rst)
     - 4300ff5
     - GDS after the closing ECO, both databases and the GDS equal to those of 1.1
     - not read
     - not read
     - not read
     - not read
     - not read
     - 42,077
     - not read
   * - release 1.2, first metal-only stage (runs/19-release-1.2-base-and-stage.rst)
     - 957de6a
     - stopped in held-net routing, 6 nets not routed on Metal2 and Metal3
     - not run
     - not run
     - not run
     - not run
     - not read
     - 42,077 and 26 spares
     - not read
   * - release 1.2, first fresh build (runs/20-release-1.2.rst)
     - c14921d
     - global route, GRT-0232 in the reroute after the setup repair
     - -0.092 (after the global-route repair)
     - -0.4 (endpoints)
     - +0.032
     - 24 cells of 1 track, delay channel
     - not run
     - 42,405
     - not read
   * - release 1.2, global route again from the same tree database, Metal3 at 60%, then diodes only (runs/20-release-1.2.rst)
     - f98bdd1, 2d3650d
     - global route, GRT-0232 in the antenna repair's reroute
     - -0.092
     - -0.4
     - +0.032
     - 3 cells, then 7 cells of 1 track, delay channel
     - not run
     - 42,405
     - not read
   * - release 1.2, fresh build of b002563 (runs/20-release-1.2.rst)
     - b002563
     - GDS after the ECO, sign-off FAIL (rebuilt: pins moved; antenna: one SRAM input net at 224 of 200)
     - not read
     - not read
     - not read
     - 0
     - 0
     - 42,405
     - not read
   * - release 1.2, fresh build of f83599b (runs/20-release-1.2.rst)
     - f83599b
     - GDS after the ECO, sign-off FAIL (electrical: one SRAM output at 64.94 fF of 64), every other check passed
     - +0.253
     - 0.0
     - +0.030 (fast)
     - 0
     - 0
     - 42,405
     - 66.0%
   * - release 1.2: fresh make signoff with the locked limits compared, and --release (runs/20-release-1.2.rst)
     - 24d7b6b
     - GDS after the ECO, sign-off PASS and release PASS with the renewed record compared, own scripts passed but the SRAM load bad input, strengthened in f0a50de
     - +0.253
     - 0.0
     - +0.030 (fast)
     - 0
     - 0
     - 42,405
     - 66.0%
   * - release 1.3: fresh make signoff with the locked limits compared, and --release (runs/21-release-1.3.rst)
     - 0b55a54
     - GDS after the ECO, sign-off PASS and release PASS with the renewed record compared, own scripts passed
     - +0.276
     - 0.0
     - +0.041 (fast)
     - 0
     - 0
     - 42,955
     - 66.1%

The placement in CI gains 0.145 ns over the first one. Two changes came between them, the flow-only budget of ``scan_enable`` moved to the whole period (runs/03-clock-tree.rst) and the bridge fix of commit ffca84d, and which of them moved the figure was not separated.

The first routed database was built from the RTL of commit 88c24ff. The clean-clone run of runs/06-clean-signoff.rst rebuilt everything from synthesis at the frozen RTL.
