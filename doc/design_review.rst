Design review
=============

The architecture plan was reviewed against the statement of work before design work started, by readers who had no part in it and worked concrete cases through it. A second reading of the plan and the requirements added the cases S1 to S4. Each fault below was fixed in the plan and the specification before the RTL was written. The last column names the testbench run (``+test=NAME``), the model test or the flow run that shows the case. The faults of R1, R3, R6, R7, R9 and S1 are also planted back into the RTL by the sign-off's faults check, and each makes its testbench run fail (see the verification document, section Design review faults).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tap accumulator saturated at 0x7FFFF, or preloaded with it, rounds to 131072, which is -1.0 in 18 bits, so the reference tap flips sign and the DDS offset inverts.
     - serious
     - The coefficient rounding saturates to +131071 in the RTL and the model.
     - bench ``saturation`` (constant error sign until saturation, preload of 0x7FFFF), model test ``test_coefficient_saturation``
   * - R2
     - In PM mode the low band, a phase, went to the sigma-delta port, which takes a frequency, so a PM square wave turned into FSK.
     - serious
     - In PM mode the port sends the first difference of the decimated low band.
     - bench ``pm_mode``
   * - R3
     - A loop replica with a negative outer tap gives a low band of 1.125 on a full-deviation step, which wrapped to -0.875 in Q1.17. The complement can reach 1.6.
     - serious
     - The low band and the complement keep guard bits. The low band saturates to the port's 24 bits, the complement to Q1.17 before the delay line.
     - bench ``saturation`` (overshooting coefficients, full-scale step), model test ``test_overshoot_guard_bits``
   * - R4
     - With the reference tap rounded up to the centre, 8 taps gave 28 cycles of NCO latency, over the bound of 27.
     - moderate
     - Reference tap R = floor((T - 1) / 2), so 26 cycles at 6 taps and 27 at 8.
     - bench ``latency``, ``make latency``
   * - R5
     - The AM scale reached the DDS port A + R samples before the offset's main term.
     - moderate
     - The AM scale passes A stages before the delay line and R after it.
     - bench ``latency`` (simultaneous step on offset and AM scale)
   * - R6
     - Every tap accumulator received the same stimulus, so only the DC gain could adapt.
     - moderate
     - Tap k uses its own delayed stimulus from the stimulus line.
     - bench ``calibration`` (convergence from a fractional-delay error)
   * - R7
     - A 3-cycle core reset during a table-swap write: the core left reset, still saw the request high and swapped again after the master's retry.
     - serious
     - The core-reset flag is set asynchronously. After its reset the core side accepts a request only once its own synchronized copy of the flag has cleared and it has since seen the request low.
     - bench ``resets`` (core resets of 1, 3 and 10 cycles at each handshake phase, access in the first cycle after, and the single and double pulse trials of D1)
   * - R8
     - A fabric reset cleared the address and write data while the core sampled them, so zero was written to offset 0. A core reset cleared the read data while the fabric returned it with OKAY.
     - serious
     - The hold registers have no reset, and the fabric raises a new request only when the synchronized acknowledge is low.
     - bench ``resets`` (fabric reset at each phase, core reset during a read)
   * - R9
     - After a core reset at D = 512 the delay SRAMs held old words, so the DDS port carried stale values for 512 cycles and four-state simulation showed X.
     - moderate
     - The delay line output is forced to zero until D samples have entered since the reset or the last DELAY write.
     - bench ``resets`` (D = 512 across a core reset), four-state reset simulation
   * - R10
     - With the stimulus line gated by calibration alone, the first updates after a start used stale samples, and an update in flight at a stop was lost while the capture counted it.
     - moderate
     - The stimulus line advances with the back end. The accumulator gate stays open while an accepted error is in flight.
     - bench ``calibration`` (stop and restart with errors in flight)
   * - R11
     - A 12-bit address gave 4 KB, which the four SRAM windows filled, so no register had an address.
     - serious
     - A 13-bit address, windows in the lower 4 KB and registers in the upper 4 KB.
     - bench ``registers`` (every register and window)
   * - R12
     - Calibration input registers beside the clock entry arrived about 0.35 ns before the mean, outside sign-off's 300 ps.
     - moderate
     - Every core port register is balanced to within 0.15 ns of the mean at the slow corner. After the tree, early port registers get a pad in front of their clock pins. On the routed database, the ECO stage moves each port register that lies over 0.13 ns after the mean, by the sign-off extraction, one buffer up the tree.
     - ``scripts/clock_report.py``, after the tree with placement estimates (``make clock-report``) and on the routed database after the ECO stage with the sign-off extraction (``make clock-report-routed``). After the tree the port registers lay -0.092 to +0.114 ns from the mean, but routing put the calibration inputs ``error_q[2]`` and ``error_q[4]`` 0.161 ns after it, since their leaf buffer took the clock about 0.05 ns after the other leaves of the ungated core tree. The ECO stage moved the two registers onto the net that fed that leaf buffer and removed the buffer, which then drove only a dummy load. On the routed block after the ECO, the port registers lie -0.096 to +0.125 ns from the mean, and sign-off's clocks check gives 0.125 ns (runs/10-port-register-eco.rst, runs/11-fresh-signoff.rst). The routed database before the ECO is the routed check's bad input (``make clock-report-routed-bad``).
   * - R13
     - Horizontal Metal5 stripes over the cell rows covered Metal1 rails of the other net and dropped their via stacks.
     - moderate
     - Metal5 stripes only in macro grids over the SRAMs. The core rails join TopMetal1 directly.
     - CI's unconnected-supply check after placement, and the grid (no pin or shape cut off on either net) and ir checks of sign-off, which passed (runs/06-clean-signoff.rst, runs/11-fresh-signoff.rst, and with the grid fed only at the chip's strap crossings in runs/13-ir-feed-points.rst and runs/15-release-signoff.rst)
   * - R14
     - SRAM address and data inputs need 0.85 to 1.04 ns of hold at the slow corner, which one channel register does not give.
     - minor
     - One delay cell per SRAM address and data input is planned in the channels.
     - hold of the sign-off run at every corner, which passed with the flow's and the ECO's hold buffers in place of planned delay cells (+0.031 ns at fast, +0.150 ns at slow, runs/15-release-signoff.rst)
   * - S1
     - In PM mode the first difference of two saturated low-band samples can need 25 bits. Saturating it loses the excess for good, so the loop's phase slips every period of a PM square wave.
     - serious
     - The port sends the saturated difference between the current low band and the running sum S of what it has sent, so a clipped remainder follows in the next samples.
     - bench ``pm_mode`` (taps 0.05 to 0.20 mirrored, PM square wave of 0.9), model test ``test_pm_running_sum``
   * - S2
     - The stimulus for tap k was the equalizer input delayed by L + k, which omits the block's own latency from the broadcast register to the DDS port and the error pipeline, so every tap used a sample that had no part in the output being corrected.
     - serious
     - L is defined from the DDS port register to the error input register, and tap k uses exactly the sample that passed through it into the corrected beat.
     - bench ``calibration`` (convergence at two values of L)
   * - S3
     - The asynchronously set core-reset flag fed the bridge's state and response registers directly, so one edge could split them and hang the bus.
     - serious
     - The flag passes through a two-stage fabric synchronizer before any bridge logic uses it, and is held until the synchronized copy has been seen.
     - crossings check of sign-off (flag synchronizer listed), bench ``resets``
   * - S4
     - After ``fabric_rst_n`` rises the bridge stays in reset for two more edges, while a master released by the same reset can already offer a transfer, which is then lost with OKAY.
     - moderate
     - The synchronized fabric reset leaves the block as ``fabric_rst_out_n``, and the AHB master is held in reset by it.
     - bench ``resets`` (access in the first cycle after ``fabric_rst_out_n`` rises)

Spare cells and the metal-only ECO stage
----------------------------------------

The plan for release 1.1, spare cells and a metal-only ECO stage, had a reading of its own, hunting steps that fail in practice with this flow and kit or that a chip team would reject. The five faults below were fixed in the plan before the work started.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spare flops with a tied clock are listed by ``check_setup -no_clock`` in the placement report, which fails CI's flow check. Taking one onto a leaf in an ECO adds a ninth sink to a leaf built for eight, over the fanout limit, and a relief buffer would change the base layers.
     - serious
     - Spare flops are on ``core_clk`` before the tree is built, free of dont_touch, so the tree clusters and balances them. Their data and reset inputs are tied. An ECO rewires only data, output and reset.
     - CI's placement check with the spares in, which passed; the spare check (every spare flop on the ``core_clk`` tree) and the clocks check and fanout items of the sign-off of the build of 5d5d6dd, which passed (its electrical check failed on an SRAM output's capacitance, runs/16-spare-signoff.rst); and the trial's new register on its own spare's clock (runs/17-metal-eco-trial.rst)
   * - E2
     - Spare flops of the scan type are counted by the scan shift netlist writer and by the floorplan script's scan group, so both fail on the signed database.
     - serious
     - Spares carry a name pattern. Both scripts leave out exactly those names and print their count. The integration notes say that a register taken from a spare is outside the chains.
     - ``scripts/run_scan_shift.sh`` and ``make check-floorplan`` on the build of 5d5d6dd, which passed with 140 spare flops left out and 8 chains of 534 (runs/16-spare-signoff.rst), and ``make scan-shift-spares-bad`` and ``make check-floorplan-spares-bad`` in CI, which fail with the spares counted
   * - E3
     - Nets rebuilt from spares up to 110 um away can break antenna rules. Antenna repair inserts and legalizes diodes, and the closing ECO removes and replaces fill, so the trial fails either antenna or frozen base layers.
     - serious
     - Every group holds two antenna diode cells. The metal-only stage connects a spare diode to any net that check_antennas flags, and runs no antenna repair, placement or fill step.
     - the third trial, where check_antennas flagged one rebuilt net twice and the stage gave it two spare diodes, after which the sign-off's antenna and frozen checks passed (runs/17-metal-eco-trial.rst)
   * - E4
     - Signals route from Metal2, so a tie is not cut in Metal1 alone. The detailed router on a routed database also moves neighbouring wires, so a list of touched nets under-reports what the GDS changed.
     - moderate
     - Ties are cut in the metal and via layers. The stage reports every net whose wiring changed by comparing the ECO database with its start, beside the frozen check's nets_rerouted figure.
     - the trial's run record, with both counts: 107 nets differ in the DEF, 79 of them neighbours with the same connections, against the frozen check's nets_rerouted (runs/17-metal-eco-trial.rst)
   * - E5
     - A trial patch that keeps the function changes no register's next state, so the stage finds nothing, and the trial passes trivially or cannot be aimed.
     - serious
     - The trial is a small real change to one control register's next state, STATUS.ERROR_SEEN, with its RTL and bench changes in the eco/ patches. It is not released.
     - the trial's full sign-off with the patched bench, whose only miss is the SRAM output capacitance that it inherits from the start database (runs/17-metal-eco-trial.rst)


Completion of release 1.1
-------------------------

The first build with spares failed sign-off on one SRAM output's capacitance (runs/16-spare-signoff.rst). The plan that completed the release had a reading of its own, hunting steps that fail in practice with this flow and floorplan. The four faults below were fixed in the plan before the work started.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The spare script placed a group anywhere free in its own square, so ten groups (``spare_x06y01`` to ``spare_x09y01`` in the delay channel, ``spare_x00y06`` to ``spare_x02y06`` and ``spare_x07y06`` to ``spare_x09y06`` before the pins of ``u_table1`` and ``u_capture_stimulus``) stood in front of SRAM pins. A shift along the row fails, since the pins span 3 to 593 um of the 596 um macro, and a band wider than 6 rows leaves the 15-row delay channel no room, so channel cells end about 200 um from a group.
     - serious
     - A band of rows along each SRAM pin edge is closed to spares, and a group in a channel stands in its middle rows. The spread bound stays. The band is five rows, because six leave the channel groups only the middle three rows and stretch the grid's mean spacing along the columns to 150.6 um.
     - ``spare_groups.rpt`` of the release build, the spare check on its signed database and its electrical check (runs/18-release-1.1.rst)
   * - F2
     - A clock gate per spare group with its enable tied off leaves a spare flop used by an ECO without a clock edge, because the metal-only stage never rewires a clock. Joining flops to leaves after the tree puts a ninth sink on an 8-sink net. Gating would also save little.
     - serious
     - Both options struck. The spare flops stay clocked and balanced (E1). The only change allowed is fewer flops, at least one per group, made only if the clock power split shows the flops' own share worth it.
     - the clock power split in runs/18-release-1.1.rst, where the spare flops' own clock pins are 3% of the rise and one flop per group would save about 0.06 mW of clock power, so each group keeps two; the trial's ``make eco-trial`` sign-off on the release build
   * - F3
     - ``--record`` on the ``--release`` run leaves the fresh ``make signoff`` comparing against the committed record of 1.0, which the spares move past 2% (cell area +3.1%, power +6.3%), so it fails whatever the fixes achieve, and the release verdict then skips the comparison.
     - serious
     - A fresh ``make signoff SIGNOFF_ARGS=--record``, then ``--release`` without it, which compares the renewed record. The renewed file is committed. The trial records under its own name.
     - both verdicts of the release build, the record compared in the second (runs/18-release-1.1.rst)
   * - F4
     - A larger repair margin does not move the SRAM outputs. The closing ECO's repair saw the flow's estimate under its bar while the sign-off extraction read 61 fF, and its rerouting of every SRAM net, the workaround for DRT-1010, then made 65.8 fF.
     - serious
     - Each used SRAM output's loads are held in the band in front of its pin through global placement, before the tree and legalization. The closing ECO reroutes only the nets it changed. Loads are judged on the sign-off extraction after the last route of those nets, at 90% of the macro's limit.
     - the electrical check of the release build and ``make sram-loads`` in its ``make signoff``, with the ten largest SRAM output loads before and after (runs/18-release-1.1.rst)
   * - G1
     - ``make signoff`` and ``make views`` failed on any metal-only database, since the scan trace and the spare check judged every spare as free.
     - serious
     - The stage writes the list of spares it used, and the spare check, the scan trace and the floorplan check's scan group read it.
     - each check on a test copy of the 1.1 database with spares wired in, passing with the list and failing with one used spare left off; not yet run on a 1.2 database (runs/19-release-1.2-base-and-stage.rst)
   * - G2
     - A flag flop stitched into the nearest chain could land before chain 7's lockup latch and miss shift hold.
     - serious
     - New registers join a chain only between two core flops after the lockup latch, at a hop chosen by shift-mode hold at every corner with the spare's own clock arrival.
     - the hop tables of the 1.1 base at three corners and the chooser's cases; per-endpoint shift timing after a stitch not yet run (runs/19-release-1.2-base-and-stage.rst)
   * - G3
     - The spare choice from the endpoints back put the flags by the read multiplexer, far from the clamps, and the equalizer's registers run on a gated clock.
     - serious
     - The flags are on the ungated clock in the RTL, set by clamp and advance. Each register and its own cone take the spares nearest the cut points that only its cone reads, and the stage stops on a clock other than the patch's.
     - bench runs ``flags`` and ``flag_events``; the first stage run, which passed its clock check; the equalizer anchor is still pulled by the advance net, which stays open (runs/19-release-1.2-base-and-stage.rst)
   * - G4
     - The router moved neighbouring nets in every trial, and frozen layers were never tried.
     - serious
     - Changed nets are routed on Metal2 and Metal3 with every other net held as special wiring, and the release configuration keeps Metal4 and the layers above.
     - open: the held routing stops with 5 to 6 nets stuck at existing pins on this design (runs/19-release-1.2-base-and-stage.rst)
   * - G5
     - A rebuilt base that differs from 1.1 would become the reference of the frozen check and of the layer comparison.
     - serious
     - ``make base`` builds 4300ff5 by its own flow and stops unless both databases and the GDS are those of the 1.1 record.
     - the rebuild on a new machine with all three equal, and the check failing when the database before the closing ECO stands for the signed one; ``make base-check-bad`` not yet run (runs/19-release-1.2-base-and-stage.rst)

Release 1.2 was laid out anew rather than changed in metal, so the rows G1 to G5 stay as the metal-only attempt left them, and its stage runs at commit 8b31493.

After release 1.1, timed simulation of the RTL with short reset pulses near a transfer, and a reading of the clock report, found the four faults below. Release 1.2 carries the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A core reset pulse ending a few nanoseconds before a write's address phase: the fabric side raised the request on its synchronized flag, which still read 0, and answered ERROR a cycle later, while the core, out of reset and having seen the request low, performed the write. FREQUENCY then held the written value after the reset, and a CONTROL write with RUN set started the engine.
     - serious
     - The core side reads the flag through its own synchronizer, accepts nothing while that copy is set and needs the request seen low after it clears. The flag is not cleared twice within two fabric cycles, so a second pulse right after a clear is not cleared on the stale copy of the first.
     - bench ``resets``: 864 trials of one pulse of 0.1 to 13.9 ns from 40 ns before to 15 ns after the address phase (FREQUENCY, CONTROL.RUN and a table window word), and 720 FREQUENCY trials of a second pulse of 0.1 to 2.9 ns just after the first one's flag clears
   * - D2
     - A core reset asserted within about 1 ns of a ``core_clk`` edge cleared the registers in front of the SRAM enables, addresses and data inside the macros' setup and hold window, so a table word could be written at a partly cleared address.
     - serious
     - Every register in the fan-in of an SRAM input pin changes only at a ``core_clk`` edge: addresses and data have no reset, and enables, strobes, the table select and the phase take the core reset synchronously.
     - ``make sram-inputs`` on the synthesized netlist, and ``make sram-inputs-bad`` on a small netlist with an asynchronously cleared flop in front of an SRAM enable
   * - D3
     - A fabric reset during the wait states of write A, with write B's address phase presented at the first edge in reset: the bridge, in reset, loaded B's address into the hold registers while the core copied them for A, so A's data went to B's register.
     - serious
     - The address phase is taken into capture registers, and the hold registers that the core copies load only at the edge where the request rises, which never occurs in reset.
     - bench ``resets``: 140 trials, the reset falling 0.2 to 4.2 ns before the edge, at 28 core clock phases
   * - D4
     - The clock report judged insertion delay and skew on the registers alone, and left out the six SRAM clock pins, which are sinks of the core domain.
     - moderate
     - Both figures count the SRAM clock pins, and the report stops unless it finds six.
     - ``make clock-report`` and ``make clock-report-routed`` in ``make signoff``

After release 1.2, an event-driven simulation of the RTL in which the core reset reached the bridge and the memory strobes later than the control register showed the fault below. Release 1.3 carries the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D5
     - With table 1 active, a single word write of 0xDEADBEEF to table 0 word 100, and ``core_rst_n`` falling shortly before the edge at which the register file sets the table strobe: the synchronized reset cleared TABLE_SELECT at that edge but reached the strobe's reset term and the bridge 0.2 to 0.6 ns after it. The strobe was set while table 0 became the NCO's table, so table 0 took the NCO's address and word 0 of the table that is active after the reset was overwritten. Each register in front of an SRAM input sampled the asynchronous assertion on its own.
     - serious
     - A flop without a clear registers the synchronized core reset. Every register in front of an SRAM input, and every register whose output reaches the data or clock gate enable of one, takes that copy synchronously, so all of them see an assertion at the same edge.
     - ``make sram-inputs`` on the synthesized netlist, which also traces the data and clock gate enables of every register in front of an SRAM input, and named 168 sources of an unregistered reset on the netlist of release 1.2 and none on 1.3; ``make sram-inputs-bad`` on a small netlist with a strobe reset from a reset synchronizer and a clock gate enabled from the reset port
