Release 1.3
===========

Release 1.3 is the engine of 1.2 with one mend of the core reset, laid out anew on the outline, pins, port order, grid and abstract of 1.0 to 1.2. Its ``make signoff`` builds main's RTL from synthesis, as for 1.2.

Mend
----

Release 1.2 had every register in front of an SRAM input take the core reset at a ``core_clk`` edge, but each of them sampled the synchronized reset, whose assertion is asynchronous, on its own. The control register with its clock gate enable and the NCO phase took it synchronously, while the bridge's core side cleared asynchronously. At the edge after an assertion the table strobe and the table select, which steers each table's address between the NCO and the window, could therefore come from opposite sides of the reset. With table 1 active and a write to table 0 word 100 in flight, an assertion that reached CONTROL before that edge and the bridge and the memory strobes after it set the strobe while table 0 became the NCO's table, and the SRAM wrote word 0 of the table that is active after the reset. The failing case comes from an event-driven simulation of the RTL with the reset into the bridge and the memory strobes' block 0.2 to 0.6 ns later than elsewhere. That simulation was not rerun here, and the project's bench has no such timed run.

Commit 0b55a54 adds ``core_sync_reset_n``, a flop without a clear that registers the synchronized core reset at every edge. Every register in front of an SRAM input, and every register whose output reaches the data or the clock gate enable of one, now takes that copy synchronously: the memory strobes, CONTROL, FREQUENCY and DELAY with their clock gates open in reset, the access pulses, the NCO phase, the deviation's valids and advance, the crossover's complement and aligned AM scale, the delay line's schedule, hold and pair registers, the capture run registers and write strobe, the tap update's valids and capture registers, and the bridge's core side. The core side's two synchronizers have no reset, and a request raised before the reset is still refused after it, because the request-seen-low bit is cleared by the reset. The memory strobes decode only the window rule, and CONTROL's gate leaves out the access rules, which a CONTROL write never meets, so neither takes the register rules' inputs. Those registers now all see an assertion at the second edge after it, and an access set up before that edge completes unchanged.

``scripts/check_sram_inputs.py`` now also traces the combinational fan-in of each register in front of an SRAM input, through its data pins and the enables of the clock gates in front of its clock pin, and fails on a flop with a live asynchronous clear or set or on a reset port there.

::

   synthesized netlist of release 1.2 (build of 24d7b6b)
   FAIL: u_core_reset_sync/stage2_q$_DFF_PN0_, with a live asynchronous clear or set, reaches the data or clock gate enable of u_capture/write_pending$_SDFF_PN0_ and 90 other registers in front of SRAM inputs
   FAIL: reset port core_rst_n reaches the data or clock gate enable of u_capture/write_pending$_SDFF_PN0_ and 90 other registers in front of SRAM inputs
   FAIL: u_ahb_bridge/core_request$_DFF_PN0_, with a live asynchronous clear or set, reaches the data or clock gate enable of u_register_file/capture_access$_SDFF_PN0_ and 3 other registers in front of SRAM inputs
   ...
   FAIL: 168 sources of a reset that is not registered in front of SRAM input flops (6 SRAMs, 1040 input pins of which 778 tied, 175 flops and 0 port bits in their fan-in, 318 start points in the fan-in of those flops)

   synthesized netlist of 0b55a54
   PASS: no flop with an asynchronous clear or set drives an SRAM input, and a reset reaches those flops only through flops without one (6 SRAMs, 1040 input pins of which 778 tied, 175 flops and 0 port bits in their fan-in, 313 start points in the fan-in of those flops)

The 168 sources were the reset synchronizer and the reset port (through the test-mode bypass) into the synchronously reset registers, the bridge's core side, FREQUENCY, DELAY, the access pulses, the capture and tap-update valids, the capture run registers and capture data, and the crossover's and delay line's data registers. The new bad netlist (``tests/cases/sram_inputs_bad/reset_edges_bad.v``) fails on its strobe reset from a reset synchronizer and its clock gate enabled from the reset port, and does not name the flop reset from a registered copy.

``signoff run --only lock,design,bench,coverage,mutants,faults`` passed on 0b55a54: 99.2% of lines, 98.8% of branches, 28 of 30 drawn mutants caught and 20 of 20 in control logic, and all six design review faults caught once their patches had been regenerated for the moved lines. The two survivors are listed in the verification document. Synthesis gave 42,955 logic cells and 4,299 registers, against 42,405 and 4,297 in 1.2: the copy, and capture_error[15], which synthesis had merged with the tap update's sign register while both had an asynchronous reset.

Release build
-------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of 0b55a54 with an empty build folder and the locked limits compared, at 8 threads, from 07:19 to 08:23, 64 minutes. It rebuilt every stage from the clean checkout, and the command gave SIGNOFF PASS (31 passed; not applicable: frozen, levels, record). Its rebuilt check found the abstract that the build writes equal to that of 1.0, with the pins fixed where 1.0 has them. Every own script in the target passed, and each bad input in it failed as it must: the routed clock report with the extraction tripled (3.376 ns insertion), the SRAM clock wires at 100 kohm (1.050 ns skew) and the SRAM loads with the extraction made eight times as large (61 of 196 outputs over 90%).

The flow needed no change. Global routing ended without overflow, with 1,312 SRAM antenna diodes placed before it and three rounds of diode repair (75, 4 and 0 violations), and detailed routing ended with no violation. The closing ECO moved 2 late port registers one buffer up the tree, buffered 9 SRAM inputs for slew and moved their pin diodes onto the buffered nets, and removed 140 SRAM output diodes further than 20 um from their gates (34 cells new, resized or moved, 175 nets rerouted).

::

   stage                  setup WNS  setup TNS    hold WNS  worst paths at         note
   floorplan              -72.666    -149659.000  -0.852    setup slow, hold fast
   placement              0.036      0.000        -0.720    setup slow, hold fast
   clock tree             -0.886     -2.980       -1.918    setup slow, hold fast
   global route           -0.188     -1.163       0.034     setup slow, hold fast
   detailed route         -          -            -                                0 routing errors
   final                  0.430      0.000        -0.054    setup slow, hold fast
   after the ECO          0.428      0.000        0.054     setup slow, hold fast
   func fast_1p32V_m40C   2.451      0.000        0.041
   func slow_1p08V_125C   0.276      0.000        0.199
   func typ_1p20V_25C     1.913      0.000        0.124
   shift fast_1p32V_m40C  19.474     0.000        0.041
   shift slow_1p08V_125C  18.978     0.000        0.199
   shift typ_1p20V_25C    19.304     0.000        0.124

The worst setup path at slow runs from ``u_lms_update/g_tap[0].coefficient_q[1]`` into the equalizer's first multiplier stage, and the worst hold path at fast is a scan data hop into ``u_crossover/u_am_delay``. The copy of the reset drives its loads through a buffer tree, and its paths are not among the worst.

.. list-table:: Release 1.2 and release 1.3, each from its release build
   :header-rows: 1

   * - Figure
     - 1.2 (runs/20-release-1.2.rst)
     - 1.3
   * - Unregistered reset sources at the registers in front of the SRAM inputs (``make sram-inputs``)
     - 168
     - 0
   * - Logic cells, registers
     - 42,405, 4,297
     - 42,955, 4,299
   * - Setup, func slow / typical / fast (ns)
     - +0.253 / +1.560 / +2.258
     - +0.276 / +1.913 / +2.451
   * - Hold, func slow / typical / fast (ns)
     - +0.179 / +0.087 / +0.030
     - +0.199 / +0.124 / +0.041
   * - Insertion delay with the SRAM clock pins, tree / routed (ns)
     - 2.516 / 2.267
     - 2.531 / 2.236
   * - Skew with the SRAM clock pins, tree / routed (ns)
     - 0.461 / 0.462
     - 0.480 / 0.453
   * - Port registers from the mean, routed (``scripts/clock_report.py --spef``)
     - -0.029 to +0.136 ns
     - +0.008 to +0.074 ns
   * - Largest SRAM output load
     - 19.94 fF (31%)
     - 19.04 fF (30%), ``u_table1`` A_DOUT[8]
   * - Power on the workload at typical, clock power
     - 59.18 mW, 21.70 mW
     - 58.41 mW, 20.88 mW
   * - Static IR drop, VDD / VSS
     - 0.132% / 0.156%
     - 0.116% / 0.124%
   * - Utilization of the core after routing, SRAMs included
     - 66.0%
     - 66.1%
   * - Scan chains
     - 537 and 536 flops
     - 537 flops in chains 0 to 4, 536 in 5 to 7, 102 fabric flops ahead of chain 7's lockup latch
   * - Closing ECO
     - 475 cells, 615 nets rerouted
     - 34 cells, 175 nets rerouted, 140 diodes removed

Other figures of the same run: ``core_clk`` mean arrival at the registers 1.878, 1.196 and 0.815 ns at slow, typical and fast, ``fabric_clk`` 0.459, 0.291 and 0.197 ns; the clocks check's worst core port register 0.127 ns from the mean at slow (limit 0.5 ns); clock slew 115.1 ps at typical; the latency script 25 cycles less D and 3 cycles for the tap update; broadcast registers at most 8 loads; grid current density at most 28% of the limit on Metal1 and TopMetal1 at 0.68 mA on a 2.2 um stripe (2.1%); 70 spare groups, the farthest cell 103.8 um from a group; the sign-off's output hold at the DDS port at fast +0.157 ns at ``dds_offset[11]``.

The DDS port's output hold at each port was read from the sign-off's own extraction and constraints in a separate OpenSTA session at the fast corner, which reproduced the sign-off's worst output hold (+0.157 ns at ``dds_offset[11]``).

Release check and layout checks
-------------------------------

``signoff run signoff/modulation_engine.toml -D variant=base_eco --release --out build/signoff/release`` then judged the same build and compared every figure with the ``runs/signoff.csv`` that the run above had renewed:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS modulation_engine: 32 passed; not applicable: frozen, levels

``make antenna-strict`` ran the stricter copy of the kit's antenna deck on the signed GDS in 452 s and found no marker. ``make drc-extra`` ran the kit's extra DRC deck on the same GDS in 42 minutes and found no marker of its 272 rules. ``make picture`` wrote ``runs/routed.png`` from the signed database.

``make views`` wrote the hand-off views from the same build into ``build/views/base`` and returned 0. Its view check printed, among its other lines:

::

   slow_1p08V_125C dds: 49 ports, 98 arcs against core_clk, largest difference -1.2 ps at dds_offset[5] clock-to-output fall
   slow_1p08V_125C sdm: 25 ports, 50 arcs against core_clk, largest difference -1.4 ps at sdm_offset[22] clock-to-output fall
   fast_1p32V_m40C dds: 49 ports, 98 arcs against core_clk, largest difference -0.5 ps at dds_offset[10] clock-to-output fall
   PASS: views against signed-off timing, 0 misses, tolerance 5 ps
   PASS: 208 signal pins on their sides, on Metal1 to Metal5
   PASS: nothing on TopMetal2

The earliest ``dds_*`` clock-to-output of the fast model at the 20 fF load is 0.907 ns (``dds_offset[11]``, falling), against 1.447 ns at typical and 2.224 ns at slow, read from the three models with the view check's own table lookup. The views' constraints take ``u_lms_update/g_tap[3].coefficient_q[3]$_DFF_PN0_/CLK`` as the ``core_clk`` reference. These are the figures that the integration notes give.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 0b55a54 in 18 minutes, run beside the release build.
