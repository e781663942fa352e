Metal-only ECO trial
====================

The trial adds STATUS.ERROR_SEEN, bit 4 of STATUS, to a copy of the frozen RTL: set when the register file answers a transfer with ERROR, cleared by a CONTROL write with bit 4 (CLEAR_ERROR) set, and cleared by a core reset. It changes the next state of one new register and of the core-side read-data hold register of bit 4, and it is not released. Its changes are the patches of ``eco/error_flag``: the register file (``rtl.patch``), the register map and interface text (``doc.patch``), the testbench with its new run ``+test=error_flag`` (``bench.patch``) and the design description that lists that run (``design.patch``). The reference model covers the data path and no register, so it has no change.

``make eco-trial`` applies the patches to a copy in ``build/eco/error_flag``, synthesizes the copy with the flow's script in the variant ``base_error_flag``, runs ``scripts/eco_patch.py`` against the signed database's netlist, and then ``flow/scripts/spare_eco.tcl``, the flow's final report and GDS, ``scripts/compare_wiring.py`` and the trial's sign-off (``signoff/modulation_engine-error_flag.toml``, with ``[frozen]`` on base layers, ports, pins, pin order and outline against the signed database). Every try ran in the project's working build, whose final databases before and after the closing ECO are bit for bit those of the fresh build of 5d5d6dd (SHA-1 ``2ec4b75c`` and ``bbbdd1f4``), at 8 threads.

The patch
---------

The patch program compared 14,070 endpoints of the two netlists: 13,753 were equal by structure, 316 were proved equal with z3, and one had changed, beside the new register. ABC had folded the new term into an a221oi of the read multiplexer, so no net near the changed endpoint had an equal in the old netlist. The program therefore splits a changed function on the one new register it depends on: the half with the register at 0 is an existing net, and the other half is built from a few existing nets, each proved equal before use. The patch is then proved against the new netlist for every changed endpoint.

First try
---------

The first RTL cleared the flag from the write strobe itself. Its patch had 8 cells (3 inverters, 3 NAND2, 2 OAI21) and the new register, from 8 cut points. The stage placed each cell at the balance point of its neighbours, routed the changed nets and every SRAM net again, and found no antenna violation. Its sign-off gave frozen, equivalence, bench, gate simulation, routing, antenna, DRC and LVS a pass, and failed in two checks:

::

   FAIL  electrical   11 of 19 items passed, 189 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delay_line/u_delay_amplitude/u_macro/A_DOUT[10] 65.63 fF (at most 64)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst place10045/X 9 (at most 8)
   FAIL  slack        41 of 42 items passed, 196 s
           fail setup/func/slow_1p08V_125C: -0.6819 ns (at least 0), u_ahb_bridge/core_address[5]$_DFFE_PN0P_/Q to spare_x05y06_flop_1/D
   SIGNOFF FAIL modulation_engine-error_flag (not signed off): 28 passed; failed: slack, electrical

- The cut point of the clear was the write strobe of CONTROL, which arrives at 7.79 ns, through the access rules at the end of the core clock's worst path, and three more cells and 196 um of wire made it 0.68 ns late. The trial's RTL now takes the clear in the write's done cycle, from registered signals (``register_done``, the held address and write data), which is the same function at the pins, since a CONTROL write is never refused.
- The new register's reset took a net of the reset tree that already drove 8 pins. The stage now moves such a load to the nearest net of the same buffer tree with room.
- The SRAM output was over its limit in the start database already (runs/16-spare-signoff.rst); routing every SRAM net again moved it by little. The stage now routes only the changed nets, because the router read the signed database's SRAM wires without DRT-1010.
- The stage now gives each patch cell the free spare nearest its loads, from the changed registers back, which brought the farthest load of a patch cell from 196 to 133 um on the same database.

Second try
----------

The second try, with the new RTL, ran on the same signed database. Its patch had 9 cells from 10 cut points, and the new register's reset moved from ``net10036`` to ``net9885`` for the fanout limit. Check_antennas flagged one rerouted net, and the stage stopped while it looked for that net's driver. It now takes the spare diode nearest the net's loads. This try ran no sign-off.

Third try
---------

The third try ran the same patch through the stage again, from ``make eco-trial``'s own commands by hand, after the stage was mended twice (a tie net that lost its last load stayed in the list of nets to check, and a flagged net's diode went by its driver). It started from the signed database of the build of 5d5d6dd, which carries that build's miss at the delay SRAM output (runs/16-spare-signoff.rst).

The patch program compared the same 14,070 endpoints (13,760 equal by structure, 309 proved) and found the same changed endpoint and new register. The patch has 9 cells from 10 cut points, among them ``register_done``, the held address and write data, and was proved against the new netlist in 57 s:

::

   patch gates: 2 x sg13g2_inv_1, 4 x sg13g2_nand2_1, 1 x sg13g2_nor2_1, 2 x sg13g2_o21ai_1 (9 in all)
   rewire u_ahb_bridge/hold_read_data[4]$_DFFE_PP_ D <- {"gate": "p8"}

.. list-table:: Spares used (``6_spare_eco.rpt``)
   :header-rows: 1

   * - Patch cell
     - Spare
     - Place (um)
     - Farthest load (um)
   * - p0, NOR2
     - ``spare_x05y06_nor2_1_0``
     - 800.2, 931.8
     - 1.9
   * - p1, NAND2
     - ``spare_x05y06_nand2_1_1``
     - 798.2, 931.8
     - 16.5
   * - p2, OAI21
     - ``spare_x05y06_o21ai_1_0``
     - 814.3, 935.6
     - 16.1
   * - p3, inverter
     - ``spare_x05y06_inv_1_1``
     - 796.6, 931.8
     - 4.1
   * - p4, NAND2, the new register's D
     - ``spare_x05y06_nand2_1_0``
     - 798.2, 935.6
     - 132.8
   * - p5, NAND2
     - ``spare_x05y07_nand2_1_1``
     - 804.0, 1075.4
     - 11.9
   * - p6, NAND2
     - ``spare_x05y07_nand2_1_0``
     - 804.5, 1079.2
     - 13.2
   * - p7, inverter
     - ``spare_x05y07_inv_1_1``
     - 805.7, 1083.0
     - 14.9
   * - p8, OAI21, the hold register's D
     - ``spare_x05y07_o21ai_1_0``
     - 815.3, 1071.6
     - 80.3
   * - ``error_seen``, new register
     - ``spare_x05y07_flop_1``, on its own leaf ``clknet_leaf_127_core_clk_regs``
     - 809.5, 1067.9
     - 132.4

The set and clear logic sits in group ``spare_x05y06`` and the read term in ``spare_x05y07``, 140 um apart, because the register file's write data and the bridge's hold register lie that far apart. The new register's reset went from ``net10036``, which already drove 8 pins, to ``net9885`` of the same reset tree. check_antennas flagged ``u_register_file/_0347_``, a cut point that gained a load 130 um away, twice, and the stage gave it ``spare_x05y05_diode_1`` and then ``spare_x05y05_diode_0``, after which no net was flagged. So 12 spare cells were used. No cell was placed, moved or resized.

The wiring comparison of the final DEF with that of the signed database:

::

   NETS: 49563 in the start, 49572 after the ECO; 10 added, 1 removed, 17 with other connections, 79 with the same connections and other wiring

107 nets differ, 79 of them neighbours that the router moved without a change of connection. The removed net is ``spare_x05y06_tielo_net_1``, a tie net of the group whose loads were all taken by the patch.

Slack at the endpoints of the changed logic, from ``make eco-trial-timing`` with the trial sign-off's extraction, one corner a session (ns):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - ``u_ahb_bridge/hold_read_data[4]`` D
     - +1.220 / +3.606 / +4.933
     - +0.888 / +0.508 / +0.299
   * - ``spare_x05y07_flop_1`` D (``error_seen``)
     - +3.053 / +4.670 / +5.535
     - +0.983 / +0.557 / +0.328
   * - ``spare_x05y07_flop_1`` RESET_B
     - +3.580 / +4.894 / +5.649
     - +2.815 / +1.686 / +1.040

The new register's D went from -0.682 ns in the first try to +3.053 ns at the slow corner, once the clear started from registered signals.

The trial's sign-off, with the patched bench (15 runs, ``error_flag`` among them):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 38 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 140 s
   FAIL  electrical   17 of 19 items passed, 142 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delay_line/u_delay_amplitude/u_macro/A_DOUT[10] 65.82 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_delay_line/u_delay_amplitude/u_macro/A_DOUT[10] 65.82 fF (at most 64)
   PASS  crossings    9 of 9 items passed, 148 s
   PASS  corners      12 of 12 items passed, 149 s
   PASS  slack        42 of 42 items passed, 150 s
   PASS  macros       11 of 11 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  constrained  19 of 19 items passed, 267 s
   PASS  clocks       16 of 16 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 267 s
   PASS  sdc          21 of 21 items passed, 269 s
   PASS  frozen       5 of 5 items passed, 338 s
   PASS  gatesim      22 of 22 items passed, 366 s
   PASS  power        4 of 4 items passed, 543 s
   PASS  routing      6 of 6 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 650 s
   PASS  ir           2 of 2 items passed, 708 s
   PASS  lvs          11 of 11 items passed, 841 s
   PASS  drc          3 of 3 items passed, 921 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL modulation_engine-error_flag (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Every check that judges the change passed: frozen (base layers, ports, pins, pin order and outline unchanged; cells_added 0, cells_moved 0, cells_resized 0, nets_rerouted 104), equivalence with the synthesized patched copy and the rtl check, the bench with ``error_flag``, gate simulation of the ECO netlist, timing at every corner and mode, antenna, routing, DRC and LVS. The frozen check also printed cells_removed 1 while base_layers passed, which was not looked into. The one miss, the capacitance of ``u_delay_line/u_delay_amplitude/u_macro/A_DOUT[10]`` at 65.82 fF, is the start database's own, to the hundredth of a fF, and the trial did not touch that net. So the trial's sign-off is SIGNOFF FAIL, and it can give SIGNOFF PASS only on a start database that passes. The ``--record`` run wrote the trial's figures into ``runs/signoff.csv`` of the working copy, and they were not committed.

Not checked: the trial's stricter antenna probe and the kit's extra DRC deck, the scan shift simulation of the ECO netlist, and a trial on a signed-off start database. The make target as a whole (``make eco-trial``) ran through the patch step in the third try and stopped at the stage's bug; the stage, report, GDS, comparison and sign-off steps were then run by hand with the target's own commands.



The trial on the signed database of release 1.1, run by ``make eco-trial`` from end to end with its scan shift simulation, the stricter antenna deck and the kit's extra DRC deck on its GDS, is recorded in runs/18-release-1.1.rst.
