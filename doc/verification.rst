Verification
============

The RTL is checked against the Python reference model (``model/modulation_model.py``), which transcribes the specification's formulas and is bit-exact at the ports, including the transposed filters' coefficient timing and the order of the tap updates. The model has its own tests (``model/test_model.py``). The testbench ``tb/modulation_engine_tb.sv`` was written from the specification and the interface description without reading the RTL. It drives the AHB-Lite port and the calibration input, and compares every DDS beat and every sigma-delta sample with vectors that ``tests/generate_vectors.py`` writes from the model for 4, 6 and 8 taps.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - 8,000 beats of FM with a sine table, a loop-replica crossover, preloaded taps, D = 200 and errors every beat; measures ``dds_msps`` and ``sdm_msps`` over 6,000 continuous beats and gives the activity for power
   * - ``latency``
     - at D = 8 and 512, the offset and the AM scale of the first sample both arrive 15 + R + D beats after the first beat
   * - ``resets``
     - 126 core resets (1, 3 and 10 cycles) and 126 fabric resets at 14 points of a transfer, including table-swap writes and reads, an access in the first free cycle after each reset, reset values read back, and the D = 512 stream bit-exact after each core reset. Then, from a stopped engine, 864 single core reset pulses of 0.1 to 13.9 ns from 40 ns before to 15 ns after the address phase of a FREQUENCY, CONTROL.RUN or table window write, and 720 FREQUENCY writes met by a second pulse of 0.1 to 2.9 ns just after the first pulse's flag clears, each write that ends with ERROR read back as having no effect. Last, 140 fabric resets falling 0.2 to 4.2 ns before the third edge of a write whose wait states overlap the next write's address phase, at 28 core clock phases, with FREQUENCY read back as written or 0 and DEVIATION as 0
   * - ``calibration``
     - closed-loop convergence from a 0.4-sample fractional delay at L = 5 and L = 23, stops with errors in flight, capture runs, START while capturing, ABORT
   * - ``saturation``
     - a constant error sign until the taps saturate, preloads of 0x7FFFF, 0x7FFFE and 0x80000, the overshooting crossover on a full-scale step, extreme register values
   * - ``pm_mode``
     - a PM square wave of 0.9 with taps 0.05 to 0.20 mirrored, and a PM sine; the bench's own running sum of the port follows the decimated low band
   * - ``registers``
     - every register and reset value, all four SRAM windows, every ERROR rule, bursts, and a table swap and a coefficient write while running, each matched to one switching sample
   * - ``stop_start``
     - 63 stops on one continuous stream, and every row of the table of register writes while stopped
   * - ``tap_pending``
     - a write to every TAPk register while errors arrive every beat with CAL_ENABLE set, each between two STATUS reads that show UPDATE_PENDING, with the stream and the taps still bit-exact afterwards. Then 16 TAPk writes right behind the write that clears CAL_ENABLE under an error on every cycle, each read back with its written value
   * - ``meetings``
     - writes and reads of the inactive table while running, a capture run whose last word is read in the transfer after STATUS shows the end, CAPTURE_COUNT while capturing, ABORT with no run open, and the register sets of ``stop_start`` written right behind each stop
   * - ``flags``
     - runs of samples one LSB inside full scale, exactly at full scale and one LSB beyond it, for the FM offset, the PM offset, the AM scale at both ends and the equalizer output at both ends, with STATUS read before and after each run and a clear after it that no clamp follows
   * - ``flag_events``
     - a clamp on every beat in both stages, with the flags held through a stop that leaves clamping values in the pipeline, cleared while stopped and still clear 3 us later, set again after the restart, still set after a clear while every beat clamps, and unchanged by bit 4 in writes to other registers and by a fabric reset, then 0 after a core reset. Then stops whose RUN-clearing write also sets CLEAR_SATURATION, until the clear has met the last clamp of each stage in its own cycle twice and has come one cycle after it twice

Every STATUS read of every run is held to the model's saturation flags. A read is accepted only where the model gives the same flags for every cycle in which the read and the clears before it can take effect, and the workload's 8,000 beats, with the 8,192 beats that ``tap_pending`` and ``meetings`` run on after them, never set a flag. Two runs change the taps at beats that the model cannot know. After the TAP writes of ``tap_pending`` the reads are accepted because the vector set shows that no coefficients at all could make the workload's equalizer clamp (the number of taps times the largest equalizer input stays within full scale). In ``calibration``, the generator shows that no mix of the cleared and the preloaded taps could make the equalizer clamp up to the second start, and the bench fails if the preload ends less than 40 beats before it. All twelve runs pass, in 5.0 s of simulation together (Verilator's wall times, from 61 us of simulated time in ``latency`` to 2 ms in ``resets``, which takes 2.3 s) against the sign-off's budget of 40 s. The bench check, with its Verilator build, took 16 s. On the RTL of commit 8b31493, before the bridge mends, ``resets`` fails on its single pulses (116 of 448 FREQUENCY, 75 of 224 CONTROL.RUN and 58 of 192 table window writes answered ERROR and performed after the reset), and its pipelined trials, run alone as ``+test=fabric_reset_pipeline``, fail in 30 of 140. On a copy of the mended bridge with the clear hold-off taken out, the double pulses fail in 46 of 720 and the single pulses pass. Every check of the bench was seen to fail on a bad input (a flipped expected bit, a missing vector file, a corrupted running-sum reference, a stub in place of the design and an unknown run name, and for the flags a read past the beats that a vector set covers, a read that the model cannot decide, a workload whose equalizer could clamp after the unfollowed TAP writes, and a second start too close to the preload).

Requests that meet
------------------

The interface description (section Requests that meet on one resource) gives the outcome of each case in which a transfer meets the running engine, an update, a capture run or a reset. Each case is covered as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - How
   * - access to the active table
     - ``registers``
     - reads and writes of both tables refused, contents unchanged
   * - access to the inactive table while running
     - ``meetings``
     - 32 writes and 32 reads, the stream bit-exact throughout
   * - table swap while running
     - ``registers``
     - the switching sample matched, then the old table read and the new one refused in the next transfers
   * - DELAY or PHASE written while running
     - ``registers``
     - refused, stream bit-exact, PHASE read while running
   * - DELAY, PHASE and the other registers written while stopped
     - ``stop_start``
     - every row of register writes while stopped, after the front end has emptied
   * - writes right behind the RUN clear
     - ``meetings``
     - the same register sets queued behind the stop, with the same expected streams
   * - XOVER_COEFF written while running
     - ``registers``
     - the switching sample matched. FREQUENCY, DEVIATION, AM_DEPTH, AM_CARRIER, OUTPUT_SHIFT, CAL_LATENCY, CAL_STEP and PM_MODE written while running are not matched to a sample
   * - RUN cleared
     - ``stop_start``
     - 63 stops, the continuous stream bit-exact
   * - TAPk write with CAL_ENABLE or UPDATE_PENDING set
     - ``registers``, ``tap_pending``
     - refused while stopped with CAL_ENABLE set, and while running with an update in flight
   * - TAPk read during calibration
     - ``tap_pending``
     - OKAY with an update in flight
   * - TAPk write right behind the CAL_ENABLE clear
     - ``tap_pending``
     - OKAY, and the written value read back
   * - CAL_ENABLE set or cleared with errors arriving
     - ``calibration``
     - taps after the clear and the first captured error after the set, each against the model's candidates
   * - RUN cleared with errors in flight
     - ``calibration``
     - taps after a stop against the model's candidates, with no error in the last L + 12 cycles
   * - capture SRAM access while capturing
     - ``registers``, ``calibration``
     - refused, contents unchanged
   * - capture SRAM access after the run ends
     - ``meetings``, ``calibration``
     - the last word read in the transfer after STATUS, and whole windows after the run
   * - CAPTURE_COUNT while capturing
     - ``meetings``
     - never decreases, 256 at the end
   * - START while capturing
     - ``calibration``
     - CAPTURE_COUNT 0, then the restarted run matched
   * - START while no errors are accepted
     - ``registers``
     - the run stays open with the SRAMs refused until ABORT
   * - ABORT with no run open
     - ``meetings``
     - CAPTURE_COUNT and the last word unchanged
   * - core reset during a transfer
     - ``resets``
     - 126 resets at 14 points of table writes, reads and swaps
   * - fabric reset during a transfer
     - ``resets``
     - 126 resets at 14 points, no ERROR, the write whole or absent

Coverage and mutants
--------------------

From ``signoff run --only coverage,mutants`` on the RTL with the shared delay, saturation, broadcast and read-port modules: 99.2% of lines (590 of 595) and 98.7% of branches (231 of 234) are covered, 29 of 30 drawn mutants are caught (one more was proved equivalent by the tool, and one was set aside by rule as touching only a RAM's idle pins), and 20 of 20 in control logic. The runs ``tap_pending`` and ``meetings`` left these figures as they were. The lines not reached are two saturation arms (the low band's clamp in ``crossover.sv`` and one arm in ``deviation.sv``) that no legal input reaches, and the test-mode arm of the reset synchronizer.

The one survivor of that draw holds bit 10 of the complement's rounded value at 0 in the lower saturation compare of ``saturating_register``. It has no effect on any output, although the tool did not prove it. For a value v at or above -131072, the low 17 bits k of v are v + 131072, and the mutant compares v - 1024 against -131072 only when bit 10 of k is set, so k is at least 1024 and the compare stays false. Below -131072 the mutant makes v smaller still, and the compare stays true.

On the RTL of release 1.3 (commit 0b55a54), ``signoff run --only lock,design,bench,coverage,mutants,faults`` gave 99.2% of lines (632 of 637) and 98.8% of branches (251 of 254), with the same lines unreached, and caught 28 of 30 drawn mutants (1 more proved equivalent) and 20 of 20 in control logic (1 set aside by rule). The two survivors are ``waveform_valid`` held at 0 in the source's busy term, which the table below gives from an earlier draw, and ``status_source_busy`` of the sequencer without its reset. The second changes STATUS.SOURCE_BUSY only during a core reset, when every transfer ends with ERROR. With ``core_clk`` running, as the reset requires, the register then takes the source's busy term, which the reset clears within two edges, so it reads 0 before any transfer can reach it. The tool did not prove it equivalent.

Four mutants of the mended bridge were also made by hand, outside the sign-off's draw, and run with ``resets`` and ``registers``. Loading the hold registers on the address phase again fails both runs, and a clear hold-off of one cycle in place of two fails the double pulses of ``resets`` (46 of 720). Two survive. Dropping the core copy of the flag from the accept term changes nothing, because the request-seen-low bit is cleared while that copy is set and can only be set again after it clears, so the term is redundant. Keeping the request-seen-low bit while the copy is set is not redundant, but it only matters when the flag's synchronizer resolves a core cycle ahead of the request's, after the fabric edge that both drops an errored request and clears the flag. A zero-delay simulation, in which both synchronizers take exactly two edges, cannot show that, and the bench has no test that forces it. This is an open weakness of the bench.

The draw at commit ffca84d, before the shared modules, left three other survivors. They are weaknesses of observability at the ports, not of the bench's checks, and none could be proved equivalent by the tool within its time.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - coefficient clock gate enable of ``lms_update`` held at 1
     - the coefficient registers reload every cycle from accumulators that have not changed
   * - read enable of table SRAM 0 held at 1 during writes, and of the error capture SRAM
     - a write then also updates the SRAM's read data, but the NCO read register and the AHB read register load only in the cycle after their own read
   * - ``waveform_valid`` held at 0 in the source's busy term
     - STATUS.SOURCE_BUSY then falls one cycle early at the end of a run, which no AHB access can resolve across the clock crossing
   * - ``status_source_busy`` of the sequencer never reset (draw of release 1.3)
     - STATUS.SOURCE_BUSY differs only while the core is in reset, when no transfer reaches it

Design review faults
--------------------

Six faults of the design review are planted again by the sign-off's faults check, each as a patch in ``tests/cases/faults`` applied to a copy of the project, and each makes its testbench run fail. In a run of ``signoff run --only faults`` (221 s) the bench reported the following first mismatches.

.. list-table::
   :header-rows: 1

   * - Row
     - Planted fault
     - Run that fails
     - First mismatch
   * - R1
     - the hold branch for 0x7FFFF and 0x7FFFE is removed from the coefficient rounding
     - ``saturation``
     - beat 76 of ``saturation_sign``, offset 0xfffe0000 for 0x0001ffff
   * - R3
     - the low band is truncated to the port's 24 bits instead of saturated
     - ``saturation``
     - sigma-delta sample 32 of ``saturation_overshoot``, 0x8fff74 for 0x7fffff
   * - R6
     - every tap takes the reference tap's stimulus
     - ``calibration``
     - beat 77 of ``calibration_l5``
   * - R7
     - the core side accepts a request without having seen it low after a core reset
     - ``resets``
     - sigma-delta sample 0 after a 1-cycle core reset during a table-swap write
   * - R9
     - the delay line output is not held at zero while the line fills
     - ``resets``
     - beat 7 of ``resets_base``, offset 0xfffffe64 for 0
   * - S1
     - in PM mode the port sends the plain saturated first difference
     - ``pm_mode``
     - sigma-delta sample 9 of ``pm_square``

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Seen to fail on
   * - ``scripts/run_latency.sh``
     - NCO latency less D is constant over D = 8 and 512, equals 24 + R and is at most 27. Tap update at most 3 cycles
     - a bound of 25 (``+nco_bound=25``)
   * - ``scripts/check_floorplan.py``
     - utilization, SRAM keep-outs, pin sides, macro orientation and corners, scan chains and the lockup latch, routing layers
     - a DEF with one SRAM turned by 90 degrees (``make check-floorplan-bad``)
   * - ``scripts/clock_report.py``
     - insertion delay and skew of ``core_clk`` at the slow corner after the tree, over the registers and the six SRAM clock pins, and every core port register within 0.15 ns of the mean register arrival. Fewer or more than six SRAM clock pins stop it
     - the placed database, which has no tree (``make clock-report-bad``)
   * - ``scripts/clock_report.py --spef``
     - the same limits on the routed database after the ECO stage, with the sign-off extraction of the slow corner. An extraction name that the database does not have fails the report
     - the signed database with the sign-off extraction's capacitances made three times as large, where the insertion delay reads 3.460 ns on the fresh build of 5d5d6dd (``make clock-report-routed-bad``). Until release 1.0 the bad input was the routed database before the ECO stage, where two calibration input registers lay 0.161 ns after the mean; in the build of 5d5d6dd that database met the window, so the target failed. The signed database with each SRAM clock pin's last wire segment at 100 kohm, where the SRAMs alone arrive late and the skew of the domain breaks its limit (``make clock-report-sram-bad``)
   * - ``scripts/broadcast_fanout.py``
     - every copy of the crossover and equalizer sample broadcasts and of the error sign drives at most 24 loads, with the listing of all copies
     - a netlist in which one broadcast register drives 30 gates (``make broadcast-fanout-bad``)
   * - ``scripts/current_density.py``
     - the current of every supply segment and via in the sign-off's IR solution against the technology LEF's DC limit of its layer, with the width or cut count read from the database
     - a solution with 90 mA on one TopMetal1 stripe (``make current-density-bad``)
   * - ``scripts/stage_slack.py``
     - the worst setup and hold slack of every flow stage, the ECO and each sign-off mode and corner, none negative at sign-off
     - metrics with one stage's figure missing (``make stage-slack-bad``)
   * - ``scripts/check_views.py``
     - every port arc of the DDS, sigma-delta, calibration and AHB interfaces in each corner's timing model against timing of the signed database with that corner's sign-off extraction, within 5 ps, and each view SPEF equal to the sign-off's
     - a cut model whose ``dds_valid`` clock-to-output is 50 ps late (``make check-views-bad``)
   * - ``scripts/check_lef.py``
     - every statement of the abstract read, each signal pin on its planned edge and on Metal1 to Metal5, supplies on TopMetal1 only, obstructions covering the core on Metal1 to Metal5, nothing on TopMetal2
     - a LEF with a DDS pin on the top edge, VSS on Metal5, a TopMetal2 obstruction and an unread statement (``make lef-check-bad``)
   * - ``scripts/clone_listing.py``
     - the listing of every register, flow clone and buffer of the broadcasts, none of the registers over 24 loads and no group empty
     - the netlist of ``make broadcast-fanout-bad``, run by hand (``FAIL: u_crossover/g_multiplier[0].u_tap/broadcast_q[3]$_DFF_PN0_ drives 30 loads, more than 24``, exit 1), not in a target
   * - ``scripts/count_markers.py``
     - no marker of the kit's extra DRC rules (``make drc-extra``) or of the stricter copy of its antenna deck (``make antenna-strict``, ``scripts/run_antenna_strict.sh``), and a report that reads to its end
     - a report with one Metal1 spacing marker (``make drc-extra-bad``)
   * - ``scripts/report_sram_loads.tcl``
     - the load on every used SRAM output at the slow corner, on the signed database with the sign-off extraction, within 90% of the macro's limit of 64 fF, listed with the setup slack of its read path (``make sram-loads``, in ``make signoff``)
     - the signed database with the sign-off extraction's capacitances made eight times as large (``make sram-loads-bad``, in ``make signoff``; three times until release 1.2, whose loads are lower), and the sign-off data of the build of 5d5d6dd, run by hand, where two outputs carry 65.82 and 63.73 fF
   * - ``scripts/check_spares.py``
     - every spare group holds the planned mix, gates, ties and diodes are dont_touch and the flops are not, every spare input is tied in its own group at the right level, every spare flop is on the ``core_clk`` tree, no standard cell lies more than 110 um from a group, the groups stand at most 150 um apart on average along the rows and columns of the grid, and spare area is 1 to 3% of the standard-cell area (fill left out). It also writes the spare listing of the views
     - the placed database with every other column of groups removed, one spare gate free of dont_touch and one spare flop off the clock (``make check-spares-bad``)
   * - ``scripts/check_floorplan.py``, scan group, and ``scripts/run_scan_shift.sh``
     - both leave the spare flops out of the scan flops by name and print their count, and then hold every other scan flop to a chain
     - the same databases with the spares counted (``make check-floorplan-spares-bad``, ``make scan-shift-spares-bad``)
   * - ``scripts/check_sram_inputs.py``
     - in the synthesized netlist, every flop in the combinational fan-in of an input pin of the six SRAMs has its asynchronous clear and set tied inactive, so that no reset changes an SRAM input between ``core_clk`` edges. The combinational fan-in of each such flop's data pins, and of the enables of the clock gates in front of its clock pin, holds no flop with a live asynchronous clear or set and no reset port, so that the reset reaches these flops only through flops that change at clock edges and all of them see it at the same edge (``make sram-inputs``, in ``make ci`` and ``make signoff``). An unread line, a missing SRAM or reset port, an unknown cell, an undriven net or a clock path through a flop or latch other than a clock gate stops it
     - two small netlists (``make sram-inputs-bad``, in ``make ci``): one with an asynchronously cleared flop in front of an SRAM enable and a reset-free one in front of an address bit, and one with an SRAM enable flop whose synchronous reset comes from a reset synchronizer flop, a flop behind a clock gate enabled from the reset port, and a flop reset from a registered copy, which must not be named. The RTL of commit 8b31493, synthesized by hand, named 175 flops of the first kind, and the synthesized netlist of release 1.2 (commit 24d7b6b) named 168 sources of the second kind: the reset synchronizer, the reset port through the test-mode bypass, the bridge's core side, FREQUENCY, DELAY, the access pulses, the capture and tap-update valids, the capture registers and the crossover's and delay line's data registers
   * - ``scripts/eco_patch.py``
     - the changed endpoints between a signed netlist and a resynthesized one, decided by structure or proved with z3, and a patch of spare kinds whose cut points and result are proved equal to the new netlist before it is written
     - three small cases (``make eco-patch-cases``): a new signal from a port the old design lacks, a register moved to another clock, and a found patch with one cut point moved to a wrong net before the final proof

Not checked
-----------

- The ERROR rule of STATUS.UPDATE_PENDING on its own. An update is in flight only while CAL_ENABLE is set or within 3 core cycles of the write that clears it, and the next transfer reaches the core later than that, so ``tap_pending`` meets an update only with CAL_ENABLE set. Without the UPDATE_PENDING term the rule would give the same responses at the pins.
- Errors accepted within L + 12 cycles before a stop. The model rejects them, so the bench sends none there.
- The drop and current density under any chip strap pattern other than the one assumed (integration notes, section Supplies and layers), and dynamic drop.
- Arcs of the timing models that the view check does not compare: the resets' arcs, the clock-tree arcs, output transitions and pin capacitances.
- Timing of the macro with the chip's metal fill in it.
- The broadcast check finds the registers by name. A copy that the resizer made under another name would not be listed.
- Equivalence of the whole netlist to the RTL. The sign-off's rtl check leaves 3 of 14,025 compare points, the top partial product bit of three multipliers, to 20,000 random cycles.
- Hold timing of the shift paths in simulation. The scan shift simulation is two-state with zero delay, so it checks connectivity and shift order only.
- The patch program proves function only. It knows no timing, placement or fanout when it picks cut points, so a patch can start from a late net (the first trial missed setup so), and the stage then moves a load off a net at the fanout limit to another net of the same buffer tree.
- A spare flop taken for a new register has no scan. The patch program does not check that the register it replaces needs none.

From release 1.1 on, ``make antenna-strict`` runs a stricter copy of the kit's antenna deck on a GDS and counts its markers (runs/18-release-1.1.rst). Before that, the same probe was run by hand: the kit's antenna deck, changed so that a net's small diodes give it no credit and only a diode over 0.16 um2 protects it, found nothing in any category in the GDS after the ECO stage of the build of runs/10-port-register-eco.rst (16 minutes in KLayout). The sign-off's antenna check and the router's own passed as well.

Gate-level simulation of the synthesized and final netlists passes every run from three random starts and from all ones, after a testbench fault was fixed that only random starts exposed (runs/04-first-signoff.rst). ``scripts/run_scan_shift.sh`` shifts a distinct pattern through all eight chains of the placed netlist, with the lengths traced from the database (537 and 536 flops in release 1.2), and fails with ``--scan-enable-low`` or a wrong ``--expect``. ``scripts/run_reset_x.sh`` runs Icarus from unknown resets and finds every output known after reset, and fails with ``+no_core_reset``.
