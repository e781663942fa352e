Modulation engine interface
===========================

The engine has two output ports on the core clock, one calibration input on the core clock, an AHB-Lite slave port on the fabric clock, and the clock, reset and test pins. The arithmetic behind each output, the pipeline and the register map are in the specification (Modulation engine specification, sections Data path and Register map). This description gives what is seen at the pins, fully enough to verify from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - lower left
     - core clock, 140 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - lower left
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - top
     - AHB-Lite clock, 50 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - top
     - fabric reset, active low
   * - ``fabric_rst_out_n``
     - out
     - 1
     - fabric
     - top
     - fabric reset after the block's synchronizer, to hold the AHB master in reset
   * - ``dds_offset``
     - out
     - 32
     - core
     - bottom
     - frequency (FM) or phase (PM) offset word
   * - ``dds_amplitude``
     - out
     - 16
     - core
     - bottom
     - unsigned AM scale, Q0.16
   * - ``dds_valid``
     - out
     - 1
     - core
     - bottom
     - a new DDS sample in this cycle
   * - ``sdm_offset``
     - out
     - 24
     - core
     - right
     - signed fractional offset, Q1.23
   * - ``sdm_valid``
     - out
     - 1
     - core
     - right
     - a new sigma-delta sample in this cycle, at most one cycle in four
   * - ``cal_error``
     - in
     - 16
     - core
     - left
     - signed error sample from the detector path, Q1.15
   * - ``cal_valid``
     - in
     - 1
     - core
     - left
     - ``cal_error`` holds an error sample
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - see AHB-Lite
     - fabric
     - top
     - ``ahb_hsel``, ``ahb_haddr[12:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - fabric
     - top
     - AHB-Lite slave outputs
   * - ``test_mode``, ``scan_enable``
     - in
     - 1, 1
     - static, shift
     - left
     - scan test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - shift
     - left
     - scan chain ends

Output ports
------------

Every output is driven straight from a register. ``dds_valid`` is high for one cycle for each back-end advance, which in a continuous run is every cycle. While ``dds_valid`` is high, ``dds_offset`` and ``dds_amplitude`` hold beat j, counted from the core reset. The values hold, and ``dds_valid`` is low, in cycles without an advance. ``sdm_valid`` is high in the cycle that carries sigma-delta sample q, and ``sdm_offset`` holds that sample until the next one. In a continuous run ``sdm_valid`` is high exactly one cycle in four, which gives 35 MSa/s at 140 MHz.

During a core reset both valids are low and every output value is 0.

Calibration input
-----------------

``cal_error`` and ``cal_valid`` are sampled by the error input register on every rising edge of ``core_clk``. A sample is accepted when ``cal_valid`` is high while CONTROL.RUN and CONTROL.CAL_ENABLE are both 1 and the core is out of reset. Other samples are ignored. The beat to which an accepted error belongs is fixed by CAL_LATENCY, as the specification's section Tap update gives.

Saturation flags
----------------

STATUS.DEVIATION_SATURATED and STATUS.EQUALIZER_SATURATED are sticky. Each is set by a clamp in its stage, as the specification's sections Deviation, Equalizer and Saturation flags define it, and firmware clears both at once with a CONTROL write that has CLEAR_SATURATION (bit 4) set. Such a write also sets RUN, PM_MODE, CAL_ENABLE and TABLE_SELECT from its data, so firmware writes them with their current values. Only a beat that the stage delivers can set a flag. A value exactly at full scale leaves it clear, and a value one LSB beyond full scale sets it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - STATUS read
     - Returns the flags as they were in the core cycle of the access and changes nothing.
   * - CONTROL write with CLEAR_SATURATION while the engine runs
     - Clears both flags. Which beat the clear meets depends on the handshake and is free. A clamp in the cycle of the clear and every later one set their flag again.
   * - CONTROL write with CLEAR_SATURATION and RUN clear, issued while running
     - Stops the engine and clears the flags at a beat that the number N of samples issued fixes (specification, section Saturation flags). A clamp of sample N - 7 or later at the deviation stage, or of the advance of sample N - 8 or later at the equalizer, is kept.
   * - CONTROL write with CLEAR_SATURATION while stopped
     - Clears both flags. The values left in the pipeline by the stop set neither flag again, before or after the clear.
   * - Bit 4 set in a write to any other register
     - No effect on the flags.
   * - Core reset
     - Both flags are 0.
   * - Fabric reset alone
     - Both flags keep their values.

AHB-Lite transfers
------------------

The slave accepts single transfers and the beats of any burst, each handled as a single transfer (``ahb_hburst`` and ``ahb_hprot`` are not used). Every transfer that is not IDLE or BUSY is carried to the core clock domain and takes wait states, typically 8 to 10 fabric cycles. IDLE and BUSY transfers get a zero-wait OKAY.

A transfer gets an ERROR response (the two-cycle AHB-Lite response) and has no effect when any of these holds:

- ``ahb_hsize`` is not a word (0b010) or ``ahb_haddr[1:0]`` is not 0.
- The address lies in the register space but names no register, or the write goes to a read-only register (ID, STATUS, CAPTURE_COUNT, CONFIG), or the access goes to a TAPk register with k >= EQUALIZER_TAPS.
- The access goes to the active table (the window that CONTROL.TABLE_SELECT selects at the time of the access).
- The access goes to a capture window while STATUS.CAPTURE_BUSY is 1.
- The write goes to PHASE or DELAY while CONTROL.RUN is 1.
- The write goes to DELAY with a value outside 8 to 512, or to OUTPUT_SHIFT with a value above 14. Both ranges apply to the whole 32-bit word written.
- The write goes to a TAPk register while CONTROL.CAL_ENABLE is 1 or STATUS.UPDATE_PENDING is 1.
- The core-reset flag is set, or a core reset meets the transfer before its acknowledge has been seen. Such a transfer is never performed after the reset. A write to an SRAM window that the core performed just before the reset keeps its effect, although the response is ERROR, because the reset does not clear the SRAMs.

A read of CAPTURE_CONTROL returns 0, and a write with both START and ABORT set aborts. CONTROL.CLEAR_SATURATION reads as 0. Other registers keep only the bits of their fields from a write.

Requests that meet on one resource
----------------------------------

Only one AHB transfer is in flight at a time, so two register accesses never overlap. A transfer can still meet the running engine, an update, a capture run or a reset. Where the outcome below depends on the handshake, the order is free and the table says so.

.. list-table:: Tables and data path
   :header-rows: 1

   * - Case
     - Outcome
   * - Access to the active table
     - ERROR, no effect. The NCO alone reads the active table.
   * - Access to the inactive table while running
     - Performed. The NCO reads of the active table are not disturbed.
   * - Table swap (write of CONTROL.TABLE_SELECT) while running
     - The NCO reads the new table from the first sample issued after the core performs the write. Which sample that is depends on the handshake and is free. Samples already read come from the old table. The old table is open to the AHB port from the next transfer on, and the new one is refused from the next transfer on.
   * - Write to DELAY while running
     - ERROR, no effect. While stopped, the new delay applies to the next sample that enters the delay line, and the delay line output is zero for the D samples that follow.
   * - Write to PHASE while running
     - ERROR. While stopped, the next sample issued uses the new phase. A read returns the phase of the next sample to be issued, which changes every cycle while the engine runs.
   * - Write to PHASE, DELAY or any other register in the transfer right behind the one that clears CONTROL.RUN
     - Performed as a write while stopped. The front end empties within 9 core cycles of the RUN clear, and at the 50 MHz fabric clock the next transfer reaches the core later than that.
   * - Write to FREQUENCY, DEVIATION, AM_DEPTH, AM_CARRIER, XOVER_COEFF, OUTPUT_SHIFT, CAL_LATENCY, CAL_STEP or CONTROL.PM_MODE while running
     - Accepted. The new value applies from a sample whose index depends on the handshake and is free. The value never applies to part of a sample.
   * - CONTROL.RUN cleared
     - No new sample is issued. Samples in the front end finish within 9 cycles, and the back end keeps its state until the next start.

.. list-table:: Calibration and capture
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a TAPk register while CONTROL.CAL_ENABLE is 1 or STATUS.UPDATE_PENDING is 1
     - ERROR. The write has no effect, and the accumulator goes on with the updates of the accepted errors as if the write had not been made.
   * - Read of a TAPk register during calibration
     - OKAY. It returns the accumulator as it was in the core cycle of the access, so the order against updates is free.
   * - Write to a TAPk register in the transfer right behind the one that clears CONTROL.CAL_ENABLE
     - Performed after the last update, so the tap holds the written value. Every update completes within 3 core cycles of the clearing write, and at the 50 MHz fabric clock the next transfer reaches the core later than that. From the pins, UPDATE_PENDING therefore refuses a TAPk write only while CAL_ENABLE is also 1.
   * - CONTROL.CAL_ENABLE set while errors arrive
     - Errors are accepted from a cycle after the core performs the write. Which beat's error is the first one taken is free.
   * - CONTROL.CAL_ENABLE cleared with errors in flight
     - Every error accepted before the write completes its update. Errors arriving after the write are ignored.
   * - CONTROL.RUN cleared with errors in flight
     - Every error accepted before the write completes its update. Errors taken after the next start use the samples that the specification's section Tap update gives. Errors arriving after the write are ignored, and which beat's error is the last one taken is free.
   * - Access to a capture SRAM while capturing
     - ERROR, no effect, until the capture run ends.
   * - Access to a capture SRAM after the run ends
     - Performed. The transfer after a STATUS read that shows CAPTURE_BUSY = 0 finds every entry of the run written, including the last.
   * - Read of CAPTURE_COUNT while capturing
     - Returns the count in the core cycle of the access, so the order against accepted errors is free. The count never decreases within a run.
   * - CAPTURE_CONTROL.START while capturing
     - The run restarts at word 0 with CAPTURE_COUNT = 0. The error accepted in the cycle in which the restart takes effect is written to neither run.
   * - CAPTURE_CONTROL.START while no errors are accepted
     - The run opens with CAPTURE_COUNT = 0 and stays open, with the capture SRAMs refused, until it has taken 256 errors or is aborted.
   * - CAPTURE_CONTROL.ABORT while capturing
     - The run ends, and CAPTURE_COUNT keeps the number of entries written.
   * - CAPTURE_CONTROL.ABORT with no run open
     - No effect. CAPTURE_COUNT and both capture SRAMs keep their contents.

.. list-table:: Resets
   :header-rows: 1

   * - Case
     - Outcome
   * - Core reset during a transfer
     - ERROR, as the transfer rules above give. A write to an SRAM window that the core performed before the reset keeps its effect. Register writes are cleared with the rest of the core.
   * - Fabric reset during a transfer
     - A transfer cut short by the reset gets no response, never ERROR. Its write is either performed whole or not at all, depending on whether the core had taken it, and which of the two is free. An address phase that the bus presents while the bridge is in reset is not taken and has no effect. The engine runs on.
   * - Core reset during a capture run
     - The run ends and CAPTURE_COUNT is 0. Whether the entries of the errors accepted in the last 3 core cycles before the reset are written is free.

Resets and the first access after them
--------------------------------------

A core reset alone clears every core register and the data path, and leaves the fabric side working: every transfer gets ERROR until the flag clears, which takes a few fabric cycles after ``core_rst_n`` rises. The first transfer after that is performed normally. After power-up, with both resets asserted together, the flag also clears about five fabric cycles after ``fabric_rst_out_n`` rises, so firmware should read ID until it gets OKAY before it configures the engine.

A fabric reset alone leaves the engine running. ``fabric_rst_out_n`` is low from the assertion of ``fabric_rst_n`` until two fabric clock edges after its release, and the bridge accepts the first transfer that the master offers after ``fabric_rst_out_n`` rises.
