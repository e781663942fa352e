Release 1.2
===========

Release 1.2 is the engine of 1.1 with the saturation flags of STATUS and three mends of the RTL, laid out anew on the outline, pins, port order, grid and abstract of 1.0 and 1.1. The flags were first to come as a metal-only change of 1.1, whose stage stopped in its held-net routing (runs/19-release-1.2-base-and-stage.rst). With the mends in the bridge and in the resets of the SRAM inputs, which touch registers all over the core, a new layout was the shorter way, so ``make signoff`` builds main's RTL again from synthesis. The metal-only stage, the base rebuild and the patch program stay in the tree and run at commit 8b31493.

Mends
-----

- Core reset near a write. With the fabric clock at 50 MHz, a ``core_rst_n`` pulse ending a few nanoseconds before a write's address phase let the fabric side raise the request on its synchronized core-reset flag, which still read 0, and answer ERROR a cycle later, while the core, out of reset and having seen the request low, performed the write. The core side now reads the flag through its own synchronizer, accepts nothing while that copy is set and needs the request seen low again after it clears. A second pulse just after a clear could still have been cleared on the stale synchronized copy of the first, so the flag is not cleared twice within two fabric cycles.
- Fabric reset under a pipelined write. The address phase decode stays live in reset, because the reset state drives ``ahb_hreadyout`` high, so the hold registers took write B's address while the core copied them for write A. The address phase now goes into capture registers, and the hold registers load only at the edge that raises the request, which never comes in reset. No wait state is added.
- SRAM inputs. The registers in front of the SRAM enables, addresses and data were cleared asynchronously by the core reset, so a reset near a ``core_clk`` edge could move the SRAM inputs inside the macros' setup and hold window. Each of them now changes only at a ``core_clk`` edge. Addresses and data have no reset, and enables, strobes, the table select, the NCO phase, the delay line's access schedule and pair registers and the deviation's advance take the core reset synchronously. ``scripts/check_sram_inputs.py`` traces every SRAM input pin back to its flops in the synthesized netlist. On the RTL of 8b31493 it named 175 flops with an asynchronous clear, and on this release none.
- Clock figures. The clock report now counts the six SRAM clock pins in the insertion delay and the skew of ``core_clk``, and stops unless it finds six.

The bench's ``resets`` run places 864 single core reset pulses and 720 double pulses around writes, and 140 fabric resets under a pipelined write. On the RTL of 8b31493 it fails with 116 of 448 FREQUENCY, 75 of 224 CONTROL.RUN and 58 of 192 table window writes answered ERROR and performed after the reset, and the pipelined trials alone fail in 30 of 140. On the mended bridge with the clear hold-off taken out, the double pulses fail in 46 of 720. All pass on this release. ``signoff run --only lock,design,bench,coverage,mutants,faults`` passed on c14921d, and the fault of design review R7 now drops both guards of the new accept term.

The first fresh builds
----------------------

The first fresh ``make signoff`` of c14921d stopped in global route after 40 minutes, in the reroute after the stage's setup repair (298 buffers inserted, 411 cells resized):

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route had no overflow. After the repair, 24 cells of 7.2 um had one track more than their horizontal capacity, all in the delay channel between the two delay SRAMs (x from 1116 to 1160 um, y from 122 to 209 um), where every delay SRAM pin is reached along the channel on Metal3 and Metal5. The channel held 48.5% of its area in cells after the tree, 23 of its 24 overflowing cells named delay line nets, and Metal5 there was already full, while Metal3 gave global routing only half of its tracks. Commit f98bdd1 gives Metal3 60% of its tracks. Global routing rerun from the same tree database then passed that reroute, and failed in the flow's own antenna repair instead: it found 45 violations, inserted 27 jumpers on 26 nets and 42 diodes, and the reroute overflowed by one track in three cells at x = 1152 um, beside a supply stripe's via stack. Jumpers lift a wire to a higher layer, and in the channel that is Metal5, which has no room. Commit 2d3650d turns the flow's repair off at this stage and runs ``repair_antennas -diode_only`` in the stage's closing hook (``flow/scripts/post_global_route.tcl``).

Commit b002563 also gives Metal5 95% of its tracks, where it had 85%, and lets the diode-only repair go on past a track of overflow. Global routing from the same tree database then ended with no overflow, 97 diodes placed in two rounds, and no antenna violation left. Its fresh build routed with no violation and met timing before the closing ECO (+0.255 ns setup and +0.020 ns hold on the flow's extraction). The sign-off then failed two checks:

::

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail views/1.0/modulation_engine.lef: differs from build/views/base/modulation_engine.lef
   FAIL  antenna      0 of 1 items passed, 49 s
           fail nets: 1 nets break an antenna rule: u_delay_line/u_delay_complement/sram_input_net13949 on Metal3 at u_delay_line/u_delay_complement/u_macro/A_DIN[19] (ratio 224.25, at most 200.00)

The pin placer follows the netlist, and with the changed netlist it had moved every signal pin along its edge, within the planned regions. Commit d0c86ca placed every signal pin from the committed abstract of 1.0 in the floorplan, as the flow's FOOTPRINT_TCL. The flow erases that variable in its placement stage, so the pin placer still ran, found every pin placed and stopped with SIGABRT (``ppl::IOPlacer::initConstraints``) in the fresh build and in CI. Commit f83599b lets the pin placer run as before and then moves and fixes every signal pin to its place in the abstract of 1.0 before global placement (``flow/scripts/fixed_pins.tcl`` as PRE_GLOBAL_PLACE_TCL). On a placement database of the earlier flow, the abstract written after that equalled the committed one line for line.

The closing ECO buffers SRAM inputs whose slew breaks the macro's limit, and places each buffer at its pin, from where legalization can move it tens of microns. The diode that global routing placed beside the pin stayed on the buffer's input net, so the new wire into the pin had none, and three rounds of the stage's antenna repair left that net at a ratio of 224. Commits 70c1c7c and 6d07037 move each buffered pin's diode onto the pin's own net before the reroute. Rerun from the ECO input of b002563, the stage moved 19 diodes, and its antenna check found 7 violations before the repair and none after one round.

Each of these builds stopped before the sign-off's own later checks, and the sign-off of b002563 was cut short by hand after its antenna result, so its DRC, LVS, power and IR checks did not finish.

The fresh build of f83599b passed every check of the command but one:

::

   FAIL  electrical   17 of 19 items passed, 68 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delay_line/u_delay_complement/u_macro/A_DOUT[17] 64.94 fF (at most 64)
   SIGNOFF FAIL modulation_engine (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, record

The SRAM load check gave 3 of 196 outputs over 90% (64.94, 59.58 and 58.51 fF, all on the complement delay SRAM). Each of those nets had its read register within 16 um of the pin, as the hold through placement gives, and its antenna diode, placed beside that register before global routing, between 178 and 212 um away after legalization and the closing ECO, with 216 to 269 um of wire. Commit 24d7b6b removes in the closing ECO every SRAM output diode further than 20 um from every gate on its net (``SRAM_DIODE_REACH``). Such a diode protects no gate, and the SRAM output's diffusion protects the net. Rerun from that build's ECO input, the stage removed 136 diodes, the sign-off's antenna and electrical checks passed, and the largest SRAM output load fell to 19.94 fF (31%).

All other figures of the f83599b build met their limits: setup +0.253 ns at slow, hold +0.030 ns at fast, both clock reports with the SRAM clock pins counted (2.516 ns and 0.461 ns after the tree, 2.269 ns and 0.464 ns routed), the scan shift of 8 chains of 537 and 536 flops, and the pins of 1.0.

Release build
-------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 24d7b6b with an empty build folder and the locked limits compared, at 8 threads, from 04:59 to 06:14, 75 minutes. It rebuilt every stage from the clean checkout, and the command gave SIGNOFF PASS (31 passed; not applicable: frozen, levels, record).

Every stage before the closing ECO reproduced that of f83599b file for file (the same placement, tree and routing databases by their flow hashes), since nothing they read had changed. The database after the closing ECO (``6_1_fill.odb``, SHA-1 ``d9c08dca``) equals that of the copy build described next. The same closing ECO, sign-off and scripts had been run ahead, on a copy of the f83599b build with the ECO stage of 24d7b6b rerun: that sign-off passed, and its figures below are those of the release build.

::

   [INFO FLW-0954] 13 late port registers moved one buffer up
   [INFO FLW-0963] 19 SRAM inputs buffered for slew
   [INFO FLW-0967] 19 SRAM pin diodes moved onto the buffered pin nets
   [INFO FLW-0968] 136 SRAM output diodes further than 20 um from their gates removed
   [INFO FLW-0962] 475 cells new, resized or moved, 615 nets rerouted
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   SIGNOFF PASS modulation_engine: 31 passed; not applicable: frozen, levels, record

Of the project's scripts in ``make signoff``, all passed but the SRAM load check's bad input: with the extraction tripled, every SRAM output stayed within 90%, since the largest load is now 19.94 fF. Commit f0a50de scales that bad input by 8, and on the same build it failed as it must, with 57 of 196 outputs over. The others: latency (25 cycles at D = 8 and 512, tap update in 3), four-state reset, the SRAM input check (175 flops in the fan-in of 1,040 SRAM input pins, none with an asynchronous clear or set), scan shift (8 chains of 537 and 536 flops, 140 spare flops left out), both clock reports and their bad inputs (the tripled extraction reads 3.530 ns of insertion, and 100 kohm into each SRAM clock pin reads 0.858 ns of skew), the floorplan check, broadcast fanout, current density, stage slack, the spare check and the SRAM load check.

``signoff run signoff/modulation_engine.toml -D variant=base_eco --release --out build/signoff/release`` then judged the same build, with the record renewed by the first run:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS modulation_engine: 32 passed; not applicable: frozen, levels

The renewed ``runs/signoff.csv`` is committed with this record. It equals the record of the copy build line for line.

.. list-table:: Worst slack in ns at sign-off, setup and hold
   :header-rows: 1

   * - Mode and corner
     - 1.1 (4300ff5)
     - 1.2
   * - func slow_1p08V_125C
     - +0.302 / +0.111
     - +0.253 / +0.179
   * - func typ_1p20V_25C
     - +2.489 / +0.080
     - +1.560 / +0.087
   * - func fast_1p32V_m40C
     - +2.796 / +0.034
     - +2.258 / +0.030
   * - shift slow_1p08V_125C
     - +18.970 / +0.111
     - +18.939 / +0.180
   * - shift typ_1p20V_25C
     - +19.303 / +0.080
     - +19.282 / +0.087
   * - shift fast_1p32V_m40C
     - +19.476 / +0.034
     - +19.461 / +0.030

Clock of the core domain
------------------------

From ``scripts/clock_report.py`` at the slow corner, with the six SRAM clock pins counted in both figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree, placement estimates
     - routed, sign-off extraction
     - limit
   * - insertion delay (latest sink)
     - 2.516 ns
     - 2.267 ns
     - 2.7 ns
   * - skew of registers and SRAMs
     - 0.461 ns
     - 0.462 ns
     - 0.6 ns
   * - skew of registers alone
     - 0.461 ns
     - 0.462 ns
     -
   * - SRAM clock pins from the mean register arrival
     - -0.039 to +0.193 ns
     - -0.015 to +0.232 ns
     -

The SRAM clock pins arrive inside the registers' spread, so counting them leaves both figures as they are. The latest SRAM is ``u_delay_amplitude``, 0.232 ns after the mean when routed.

Other figures
-------------

Power on the workload at typical is 59.2 mW (21.7 mW in the clock, 0.011 mW leakage), against 59.8 mW for 1.1. Static IR drop is 0.132% on VDD and 0.156% on VSS. The standard cells take 763,256 um2, 66.0% of the core with the SRAMs. The largest SRAM output loads are now on the table SRAMs, at most 19.94 fF (``u_table1`` A_DOUT[26], 31%), against 56.39 fF in 1.1, where diodes left far from their gates loaded ``u_table0``.

Not run on this release: the kit's extra DRC deck (about 90 minutes). On the copy build, ``make antenna-strict`` found no marker of the stricter antenna deck's 31 rules (561 s), and ``make views`` wrote the views, whose check passed with 1.6 ps at most (``sdm_offset[11]`` at the slow corner).
