Integration notes
=================

The modulation engine is delivered as one hard macro, ``modulation_engine``, with its GDS, LEF, Liberty views per corner, the scan-inserted netlist, SPEF and the constraints of both modes. This note lists what the chip level must provide around it.

Clocks
------

``core_clk`` comes from the DDS divider (2.24 GHz divided by 16) and enters at the lower-left corner of the macro, next to the DDS port. The macro's own tree is balanced from that pin, so the chip must deliver the clock to that pin with the DDS core's registers in mind: the DDS port's output budget of 2.5 ns counts from the mean clock arrival at the macro's port registers.

``fabric_clk`` is the AHB-Lite clock at 50 MHz. It is asynchronous to ``core_clk`` and is never timed against it, because every crossing goes through the bridge's handshake inside the macro.

In scan shift both clocks come from the tester at 25 MHz.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low, and may be asserted independently. Each is synchronized inside the macro. The AHB master that drives the macro's slave port must be held in reset by ``fabric_rst_out_n``, the macro's synchronized fabric reset, because the bridge records no transfer before that output rises. What each reset alone does is given in the specification, section Clocks, resets and modes.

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

The macro's supply pins are its vertical TopMetal1 stripes (VDD and VSS). TopMetal2 is free for the chip's grid, which should cross the TopMetal1 stripes and join them with vias. Signals use Metal1 to Metal5 only. The macro's own static IR drop is held within the specification's 3% per rail from its TopMetal1 pins, so the chip grid's share of the drop must be added to it.

Scan
----

Full scan uses 8 chains between ``scan_in[i]`` and ``scan_out[i]``, with ``test_mode`` and ``scan_enable`` high in shift. In functional use both must be tied or driven low. Chain 7 starts with the fabric-domain flops and passes into core flops through a lockup latch. In test mode the reset synchronizers are bypassed, so ``core_rst_n`` and ``fabric_rst_n`` control the flops directly.

Hand-off views
--------------

``make views`` writes the views from the database after the ECO stage into ``build/views/base``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``
     - layout with the SRAMs' GDS merged in
   * - ``modulation_engine.lef``
     - abstract with pins and obstructions
   * - ``modulation_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C, each written in a session with only its own corner loaded
   * - ``6_final.v``
     - scan-inserted netlist without physical cells
   * - ``6_final.spef``
     - parasitics from the flow's own extraction
   * - ``6_final.sdc``
     - constraints of the functional mode as the flow used them

Each timing model is written in a session with only its corner loaded, because with several corners loaded the fast model takes the slow clock-to-output and hides hold misses at the chip level. In the views that ``make views`` wrote from the build of runs/11-fresh-signoff.rst, as in those of runs/06-clean-signoff.rst, the clock-to-output of ``dds_valid`` at the smallest load is 2.42 ns slow, 1.55 ns typical and 1.07 ns fast.

The constraints of both modes as written are ``flow/constraints/func.sdc`` and ``flow/constraints/shift.sdc``. The timing models count the port budgets from the macro's pins, with the clock latency inside the macro included, so a chip-level tree should balance to the macro's ``core_clk`` pin and not to its registers. The SPEF is the flow's extraction with the platform's rules, while sign-off extracts again with the kit's own rules. On the final database before the ECO, the flow's extraction gave a worst setup slack of -0.262 ns where sign-off gave -0.479 ns.
