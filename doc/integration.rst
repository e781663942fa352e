Integration notes
=================

The modulation engine is delivered as one hard macro, ``modulation_engine``, with its GDS, LEF, Liberty views per corner, the scan-inserted netlist, SPEF and the constraints of both modes. This note lists what the chip level must provide around it.

Clocks
------

``core_clk`` comes from the DDS divider (2.24 GHz divided by 16) and enters at the lower-left corner of the macro, next to the DDS port. The macro's own tree is balanced from that pin. The port budgets count from the mean clock arrival at the macro's registers, which the constraints of the views name as a reference pin, so the chip must deliver the clock to the DDS core and to the sigma-delta modulator with the macro's insertion delay in mind.

.. list-table:: Clock arrival inside the macro, from its clock pin (runs/21-release-1.3.rst)
   :header-rows: 1

   * - Corner
     - ``core_clk``, mean at the registers (ns)
     - ``fabric_clk``, mean at the registers (ns)
   * - slow_1p08V_125C
     - 1.878
     - 0.459
   * - typ_1p20V_25C
     - 1.196
     - 0.291
   * - fast_1p32V_m40C
     - 0.815
     - 0.197

At the slow corner every core port register lies within 0.074 ns of the mean (``scripts/clock_report.py --spef`` on the signed database). A chip register that takes the DDS port's data on the same edge sees it change no earlier than the fast model's clock-to-output, 0.907 ns after the edge at the macro's ``core_clk`` pin (the earliest of the ``dds_*`` outputs at the 20 fF load, ``dds_offset[11]`` falling, in the fast model with the early derate). At the fast corner the clock reaches the macro's registers 0.815 ns after the pin on the mean, and the sign-off's output hold at the DDS port, against a hold budget of 0 at the reference pin, keeps +0.157 ns at ``dds_offset[11]``, the output of that earliest arc. Inside the macro, hold at the fast corner keeps 0.041 ns. The chip's hold at the DDS port is met where the DDS core's clock arrives at most that clock-to-output, less the DDS registers' own hold time, after the macro's pin.

``fabric_clk`` is the AHB-Lite clock at 50 MHz. It is asynchronous to ``core_clk`` and is never timed against it, because every crossing goes through the bridge's handshake inside the macro.

In scan shift both clocks come from the tester at 25 MHz.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low, and may be asserted independently. Each is synchronized inside the macro. The AHB master that drives the macro's slave port must be held in reset by ``fabric_rst_out_n``, the macro's synchronized fabric reset, because the bridge records no transfer before that output rises. What each reset alone does is given in the specification, section Clocks, resets and modes.

A core reset of any length, even far shorter than a core cycle, ends a transfer that meets it with ERROR, and such a transfer has no effect after the reset. Only an SRAM window write that the core had already performed keeps its effect. A fabric reset drops a pending transfer without a response, and the bridge takes no address phase while it is in reset, so a master whose outputs outlast ``fabric_rst_out_n`` by a cycle cannot start a transfer. The SRAM inputs are driven only by registers that change at ``core_clk`` edges and that take the core reset together, from a registered copy, at the second edge after its assertion, so a core reset never disturbs the SRAMs. These registers need ``core_clk`` running from the assertion of ``core_rst_n`` until at least three edges after it rises, because they are cleared from the copy and the reset synchronizer holds the reset for two edges after release.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the macro
   * - DDS port (``dds_*``)
     - bottom, left half
     - 2.5 ns output delay on ``core_clk``
   * - Sigma-delta port (``sdm_*``)
     - right, middle
     - 3.6 ns output delay on ``core_clk``
   * - Calibration input (``cal_*``)
     - left, above the clock
     - 3.2 ns input delay on ``core_clk``
   * - AHB-Lite (``ahb_*``) and ``fabric_rst_out_n``
     - top, centre
     - 9 ns in and out on ``fabric_clk``
   * - Scan (``scan_*``, ``test_mode``, ``scan_enable``)
     - left
     - 10 ns in and out in shift mode

Every port is timed with an sg13g2_buf_4 driver and a 20 fF load. Every output comes straight from a register.

Supplies and layers
-------------------

The macro's supply pins are its vertical TopMetal1 stripes, 2.2 um wide at a pitch of 75.6 um per net (19 for VDD and 20 for VSS). TopMetal2 is free for the chip's grid, which must cross the stripes and join them with TopVia2 arrays. Signals use Metal1 to Metal5 only.

The static IR drop of the specification, 3% per rail, is shared between the chip and the macro. The macro's figure assumes horizontal TopMetal2 straps 20 um wide, each net every 300 um, with the first VDD strap 75 um and the first VSS strap 225 um above the macro's lower edge, and it is fed only at their crossings with the stripes (``make feed-points``, runs/13-ir-feed-points.rst). From those crossings to the cells the macro takes 0.116% on VDD and 0.124% on VSS at 58.4 mW (runs/21-release-1.3.rst), and leaves the rest of the 3% to the chip's straps, bumps and package. A sparser pattern lengthens the run along each stripe and adds to the macro's share. Every grid segment, TopMetal1 included, is within the technology LEF's DC current limits at that power, the worst at Metal1 at 28% of its limit, with TopMetal1 at 2.1% (0.68 mA on a 2.2 um stripe, ``scripts/current_density.py``).

Metal fill
----------

The macro carries no metal or active fill, and it was extracted and timed without any. The chip's fill may enter the macro on every layer, Activ and GatPoly to TopMetal2, as the kit's fill generator draws it (floating, at its own spacing from drawn shapes), and the density rules are judged at the chip with the macro filled. The macro's timing views do not include the coupling of that fill. The worst setup slack inside the macro is +0.276 ns at the slow corner (runs/21-release-1.3.rst), and the chip's sign-off must extract the macro with its fill to confirm it.

Scan
----

Full scan uses 8 chains between ``scan_in[i]`` and ``scan_out[i]``, with ``test_mode`` and ``scan_enable`` high in shift. In functional use both must be tied or driven low. Chain 7 starts with the fabric-domain flops and passes into core flops through a lockup latch. In test mode the reset synchronizers are bypassed, so ``core_rst_n`` and ``fabric_rst_n`` control the flops directly. The 140 spare flops are of the scan type but on no chain, so a register taken from a spare in a metal-only change is not scanned. In release 1.3 the chains hold 4,293 flops, 537 in chains 0 to 4 and 536 in the others, and chain 7 starts with 102 fabric-domain flops.

Spare cells
-----------

From release 1.1 the macro carries 70 groups of spare cells on a grid of 147.4 by 141.75 um, with no standard cell more than about 110 um from a group (specification, section Spare cells). Each group holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a 2-to-1 multiplexer, an XNOR2, a buffer of drive 4, two scan flops with reset and two antenna diodes, with their ties. The listing of every spare cell, with its kind, group and location, is ``spare_listing.txt`` among the views.

No group stands in the five rows in front of an SRAM's pin edge, which hold the SRAM read registers. In the three SRAM channels, groups stand in the middle rows between those bands. Every spare cell is FIRM in the database.

The spare gates' inputs are tied low and their outputs are open. The spare flops sit on ``core_clk`` as leaves of the macro's clock tree, with data, scan data and scan enable tied low and reset tied high, so that they hold 0. They are not on a scan chain, and a register built from one is not scanned. The views time them like every other flop. Most functional registers sit behind clock gates, so the spare flops share leaves of the ungated tree with few other sinks, and most groups have a leaf buffer of their own. That, not the flops' own clock pins, is most of what the spares cost in clock power (runs/18-release-1.1.rst).

Metal-only changes
------------------

A change of logic found after the base masks are made is mended in the metal and via layers, from the spares. At commit 4300ff5, ``make eco-trial`` runs the procedure on the signed database of 1.1 from end to end, with the trial's own sign-off and its scan shift simulation, and ``make eco-trial-layout`` then runs the stricter antenna deck and the kit's extra DRC deck on its GDS. The trials are recorded in runs/17-metal-eco-trial.rst and runs/18-release-1.1.rst. The later stage that holds every other net while it routes the changed ones (commit 8b31493, runs/19-release-1.2-base-and-stage.rst) is not finished, and releases 1.2 and 1.3 keep their spares free, so a metal-only change of 1.3 starts from the procedure below on the 1.3 database.

1. The RTL, bench and document changes are written as patches in ``eco/NAME`` and applied to a copy, so that the released files stay as they are and the start database can be rebuilt.
2. The copy is synthesized with the flow's own script, in a variant of its own.
3. ``scripts/eco_patch.py`` compares the copy's netlist with the signed database's netlist, finds the registers and outputs whose next state changed, proves which nets of the database the changed cones can start from, and maps the rest onto the spare kinds. It writes the patch and stops on anything it cannot prove.
4. ``flow/scripts/spare_eco.tcl`` takes for each patch cell the free spare of its kind nearest its loads, from the changed registers back, cuts its ties and connects it. A net of the database that is already at the library's fanout limit of 8 passes the new load to the nearest net of its buffer tree that has room. Only the nets whose connections changed are rerouted, on Metal2 to Metal5, and a net that check_antennas then flags gets a free spare diode. No cell is placed, moved, resized or removed, and no fill or antenna repair runs.
5. The flow's final steps report the result and write its GDS, and ``scripts/compare_wiring.py`` lists every net whose wiring changed, since the router also moves neighbouring wires.
6. The ECO's own sign-off configuration holds the frozen base layers, pins, port order and outline against the signed database, and proves equivalence with the synthesized copy.

A new register comes from a spare flop, which keeps its place on the clock tree, so the tree's fanout and balance are those of the release.

The patch program finds cut points by function, not by timing. A change whose new logic starts at a net near the end of a critical path, such as the write strobe behind the access rules, can miss setup by the extra gates and wire. Such a change is best written so that it starts from registered signals, as the trial's clear does.

Hand-off views
--------------

``make views`` writes the views from the signed database (after the ECO stage), the sign-off extraction and the constraints as sign-off reads them, into ``build/views/base``. It then runs the view check, the clone listing, the LEF check and the per-stage slack table, each of which fails the target if it fails.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Made by
   * - ``6_final.gds``
     - layout
     - the flow's GDS of the ECO variant, with the SRAMs' GDS merged in
   * - ``modulation_engine.lef``
     - abstract
     - ``write_abstract_lef`` on the signed database (``scripts/write_view_lef.tcl``): pins on their edges, supplies on TopMetal1, obstructions over Metal1 to TopMetal1, nothing on TopMetal2
   * - ``6_final.v``
     - netlist
     - the flow, scan-inserted, without physical cells
   * - ``modulation_engine_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``, ``_fast_1p32V_m40C.spef``
     - slow (capacitance times 1.12), typical, fast (times 0.88)
     - the sign-off extraction (OpenRCX with the kit's rules, which are nominal only)
   * - ``modulation_engine_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - 1.08 V 125 C, 1.2 V 25 C, 1.32 V -40 C
     - ``scripts/write_view_liberty.py``, one corner per session with that corner's SPEF
   * - ``modulation_engine_func.sdc``, ``modulation_engine_shift.sdc``
     - functional, scan shift
     - ``scripts/write_view_sdc.py`` from the constraints of each mode
   * - ``clone_listing.txt``
     - signed database
     - ``scripts/clone_listing.py``: every register and buffer of the sample and error-sign broadcasts, with loads and location
   * - ``stage_slack.txt``
     - every stage
     - ``scripts/stage_slack.py``: worst slack by stage, from the flow's reports to sign-off

Each timing model is written in a session with only its corner loaded, because with several corners loaded the fast model takes the slow clock-to-output and hides hold misses at the chip level. ``write_timing_model`` lays out the arcs, and every setup, hold and clock-to-output figure is then timed again in the same session with the sign-off's 5% derates, because the model writer leaves the derates out and counts an output's own wire into its driver's load twice. The slow and typical models give the late clock-to-output, for setup. The fast model gives the early one, because it serves hold at the chip. The macro's arcs carry the derates already, so the chip must not derate them again. The resets' arcs (``core_rst_n``, ``fabric_rst_n``, which have no port delay) keep the model writer's figures, and the models have no separate minimum arcs.

The view check (``scripts/check_views.py``) times the signed database afresh at each corner with the sign-off extraction and compares every port arc of the DDS, sigma-delta, calibration and AHB interfaces with the model, within 5 ps. In runs/21-release-1.3.rst the largest difference was 1.4 ps, at the slow ``sdm_offset[22]`` clock-to-output, and no arc was off by more than 5 ps.

The constraints of the views stand alone. Each port budget counts from a reference pin, the register clock pin nearest the mean arrival of its clock at every corner, and the file gives that pin's latency against the mean. Sign-off picks the pin at each corner on its own, so its reference can differ from the views' by a few picoseconds. In functional use ``scan_enable`` and ``test_mode`` are held at 0. The timing models count the port budgets from the macro's pins, with the clock latency inside the macro included, so a chip-level tree should balance to the macro's ``core_clk`` pin and not to its registers.
