Modulation engine specification
===============================

The modulation engine produces the frequency or phase modulation and the amplitude modulation of one RF channel of the synthesizer ASIC. It runs on the 140 MHz core clock and delivers one sample per cycle to the DDS core and one sample in four to the sigma-delta modulator of the fractional-N synthesizer. The modulating waveform is split in two. The low band goes through the synthesizer loop, and the complement, delayed to match the loop's group delay and trimmed by an adaptive equalizer, goes straight to the DDS. The block is one flat hard macro, ``modulation_engine``, on IHP SG13G2.

The data path is::

   NCO + table SRAMs -> interpolation -> deviation -+-> crossover FIR -> low band -> decimate by 4 -> sdm_offset
                                                   |                 \
                                                   |                  complement -> delay line -> equalizer -> dds_offset
                                                   +-> AM scale -> alignment ---> delay line -> alignment -> dds_amplitude

Number formats
--------------

Every sample is two's complement Q1.17 (18 bits, range -1 to 1 - 2^-17) unless a field says otherwise. Every coefficient is 18-bit Q1.17. Integers below are codes, so a Q1.17 value v has the code v * 2^17.

Two operations are used at every change of precision.

``rne(v, k)``
   The integer v divided by 2^k and rounded to the nearest integer, ties to the even integer. For k = 0 it is v.

``sat(v, n)``
   v limited to the signed n-bit range, -2^(n-1) to 2^(n-1) - 1.

No other rounding or truncation happens anywhere in the data path, and every intermediate sum is kept wide enough to be exact.

Data path
---------

Samples are numbered from 0 in the order in which the NCO issues them after a core reset. Sample n of a stream is written x[n]. Where a formula reaches a negative index, the value is 0, because every pipeline register is cleared by the core reset.

Modulation source
~~~~~~~~~~~~~~~~~

The NCO keeps a 32-bit phase P. Sample n uses P_n, and P_{n+1} = (P_n + FREQUENCY) mod 2^32. P_0 is 0 after a core reset, and a write to PHASE sets the phase of the next sample issued.

The table address is P_n[31:24], and the fraction f = P_n[23:8] is unsigned. The word read from the active table holds the sample s = word[31:14] (signed, Q1.17) and the slope d = word[13:0] (signed, in units of 2^-17 per table step). The interpolated waveform is

   w[n] = sat(s + rne(d * f, 16), 18)

Deviation
~~~~~~~~~

The deviation stage gives the offset and the AM scale:

   x[n]  = sat(rne(w[n] * DEVIATION, 17), 18)

   am[n] = min(max(rne(AM_CARRIER * 2^17 + w[n] * AM_DEPTH, 18), 0), 65535)

x is Q1.17 and am is unsigned Q0.16. DEVIATION, AM_DEPTH and AM_CARRIER are signed 18-bit Q1.17 register fields.

Sample n is clamped in this stage when rne(w[n] * DEVIATION, 17) lies outside -131072 to 131071, or when rne(AM_CARRIER * 2^17 + w[n] * AM_DEPTH, 18) lies outside 0 to 65535. A value exactly at full scale is not a clamp. Each clamped sample sets STATUS.DEVIATION_SATURATED in the cycle in which it enters the stage's output registers (cycle 8). The offset can only clamp upward, since the product of two Q1.17 codes reaches 2^17 only as -1.0 times -1.0.

Crossover
~~~~~~~~~

The crossover is an 8-tap symmetric FIR with coefficients c_0 to c_7, where c_k = XOVER_COEFF[k] for k = 0 to 3 and c_{7-k} = c_k. Its exact sum and low band are

   sum[n] = c_0 * x[n] + c_1 * x[n-1] + ... + c_7 * x[n-7]       (code units of 2^-34)

   low[n] = rne(sum[n], 11)                                      (units of 2^-23, 27 bits)

and the complement, aligned by A = 4 samples, is

   comp[n] = sat(rne(x[n-4] * 2^6 - low[n], 6), 18)

low carries three guard bits, because a loop replica with a negative outer tap overshoots full scale on a full-deviation step. It is limited only where it leaves the block. The complement saturates to Q1.17 before the delay line.

Sigma-delta port
~~~~~~~~~~~~~~~~

The sigma-delta port carries the low band of every sample n with n mod 4 = 3, so its q-th sample (q = 0, 1, ...) comes from n = 4q + 3. The port value is a signed 24-bit Q1.23 number. With v = sat(low[n], 24) and S the running sum of what the port has sent (S = 0 after a core reset):

- FM mode (CONTROL.PM_MODE = 0): the port sends v, and S becomes v.
- PM mode (CONTROL.PM_MODE = 1): the port sends d = sat(v - S, 24), and S becomes S + d.

The synthesizer takes a frequency offset and its loop integrates it back to phase, so in PM mode the port sends the first difference of the decimated low band. A difference can need 25 bits. It is sent saturated, and the remainder is not lost, because the next difference is taken against S, the sum of what was actually sent. S always lies between its previous value and v, so it stays within 24 bits.

Delay line
~~~~~~~~~~

The complement and the AM scale pass through a delay of D samples, where D = DELAY is 8 to 512. The AM scale first passes A = 4 further stages so that it keeps pace with the complement's main term:

   dl[n]  = comp[n - D]        if n - D >= n0, else 0

   dla[n] = am[n - 4 - D]      if n - D >= n0, else 0

n0 is the index of the first complement sample that entered the delay line after the last core reset (n0 = 0) or after the last write to DELAY. The delay SRAMs keep old or random words, so the output is forced to zero until D samples have been written.

Equalizer
~~~~~~~~~

The equalizer is a transposed FIR of T = EQUALIZER_TAPS taps (a build parameter, 4 to 8). Its reference tap is R = floor((T - 1) / 2). Each tap k has a 20-bit accumulator acc_k (Q1.19), and its coefficient is

   h_k = min(rne(acc_k, 2), 131071)

The upper limit is needed because the two largest accumulator codes round to 2^17, which would wrap to -1.0 in 18 bits. The output and the delayed AM scale are

   e_out[n] = sat(rne(h_0 * dl[n] + h_1 * dl[n-1] + ... + h_{T-1} * dl[n-T+1], 17), 18)

   amp[n]   = dla[n - R]

In each product h_k * dl[i], h_k is the coefficient in effect when dl[i] is in the equalizer's broadcast register, because the filter is transposed. The section on the tap update gives exactly which update that is.

Output n is clamped when the rounded sum, before sat, lies outside -131072 to 131071. Each clamped output sets STATUS.EQUALIZER_SATURATED in the cycle in which it enters the rounding and saturation register (cycle 19 + D). That is the back-end advance of sample n + 10, one advance before the DDS port carries the output in beat n + 11.

DDS port
~~~~~~~~

dds_valid is asserted in the cycle after every back-end advance (see Pipeline), and beat j (j = 0, 1, ... counted from the core reset) carries

   dds_offset    = (e_out[j - 11] sign-extended to 32 bits) * 2^OUTPUT_SHIFT

   dds_amplitude = amp[j - 11]

The main term of sample n therefore appears in beat j = n + 15 + D + R.

Tap update
~~~~~~~~~~

During calibration the instrument's detector returns an error sample for each output beat on ``cal_error`` with ``cal_valid``. CAL_LATENCY = L (0 to 31) is the number of cycles from the DDS port register to the error input register: the error of beat m must be present on the calibration port so that the error input register takes it exactly L cycles after the DDS port register took beat m. An error is accepted when ``cal_valid`` is high while CONTROL.RUN = 1 and CONTROL.CAL_ENABLE = 1.

The accepted error e of beat m carries dl index i = m - 11. With step s = CAL_STEP (0 to 15), every tap k is updated at once:

   u_k = dl[i - k] * 2^(2 - s)        for s <= 2

   u_k = rne(dl[i - k], s - 2)        for s > 2

   acc_k = sat(acc_k + u_k, 20)       if e >= 0

   acc_k = sat(acc_k - u_k, 20)       if e < 0

Tap k thus uses the very sample that passed through it into beat m, whatever L is. Accepted errors are applied one at a time in the order in which they arrive, one per cycle at most. This holds in a continuous run. In general, an error that the error input register takes after A back-end advances since the core reset, an advance at the same edge included, uses i = A - L - 12, with L as it stood at the last of those advances, because the stimulus line moves only with the back end.

The update takes three cycles from the error input register: the error-sign broadcast registers beside the taps (cycle 1), the saturating add (cycle 2) and the rounded coefficient register at the multiplier (cycle 3). In a continuous run, the coefficients updated by the error of beat m first multiply dl[m + L - 3], and every later sample.

The tap accumulators can be read at any time and preloaded through the TAP registers while calibration is off and no update is in flight. After a core reset, acc_R = 0x7FFFC (h_R = 131071) and every other accumulator is 0, so the equalizer passes its input.

Capture
~~~~~~~

A capture run starts with a write of CAPTURE_CONTROL.START. Each accepted error e of beat m is then written, sign-extended to 32 bits, to the error capture SRAM at word CAPTURE_COUNT, and the reference tap's stimulus dl[m - 11 - R], sign-extended, to the stimulus capture SRAM at the same word. CAPTURE_COUNT then increases by one. The run ends after 256 entries or on a write of CAPTURE_CONTROL.ABORT.

Pipeline and latency
--------------------

Every multiply takes two register stages, split in the RTL as two partial products that are added in the second stage, because the flow does no retiming. SRAM read data is registered with no logic in front of it.

The engine issues samples while CONTROL.RUN = 1. The front end (cycles 0 to 8) carries a valid bit with each sample. The back end (cycle 9 onward) advances only when a valid sample leaves the deviation stage, so every stateful part (the filters, the delay line, the stimulus line, the decimation count and the running sum S) sees a continuous stream of samples. When RUN is cleared the front end empties into the back end within 9 cycles, and the back end holds its state until the next start, so stopping and starting never changes the sample streams. The outputs equal the model's streams beat for beat, whatever the run and stop pattern.

.. list-table:: Pipeline, in cycles of a continuous run
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - NCO phase register
   * - 1
     - table SRAM samples the address
   * - 2
     - table read register
   * - 3 to 4
     - slope times fraction
   * - 5
     - sample plus product, rounded and saturated
   * - 6 to 7
     - deviation multiplies
   * - 8
     - rounding and saturation of the offset and the AM scale
   * - 9
     - crossover broadcast registers
   * - 10 to 11
     - crossover multiplies
   * - 12
     - transposed chain output (sum)
   * - 13
     - low band rounded
   * - 14
     - complement, delay line input register, sigma-delta port register
   * - 14 + D
     - delay line output register
   * - 15 + D
     - equalizer broadcast registers
   * - 16 + D to 17 + D
     - equalizer multiplies
   * - 18 + D
     - transposed chain output
   * - 19 + D
     - rounding and saturation
   * - 20 + D
     - DDS port register (with the output shift)

The delay line's own latency is exactly D, with its pair packing, SRAM write, read and unpacking inside D. The structural latency from the phase register to the DDS port register is 20 + D cycles. The main term of a sample also passes the complement's alignment A = 4 and the equalizer's reference tap R, so the latency that the specification bounds is

   NCO latency = 20 + A + R = 24 + R cycles, plus D

which is 25 at 4 taps, 26 at 6 and 27 at 8. The bound is 27, so no stage may be added to the main path without removing another.

The tap-update latency is 3 cycles from the error input register to the updated coefficient at the multiplier, against a bound of 3.

Both latencies are measured in simulation. The testbench measures the NCO latency at the ports: with the crossover coefficients zero and the equalizer at its reset state, the first beat after a start carries the reset state, and the main term of the first sample arrives 15 + R + D beats later. It also checks the tap-update latency through bit-exact outputs, since an update that lands one cycle early or late changes e_out. The project's latency script (``make latency``) probes the phase register, the error input register and the coefficient registers directly and reports both figures in cycles.

Register writes while stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register is read by one pipeline stage, so a write takes effect for the samples that reach that stage after it. While the engine runs, that sample depends on the handshake and is free. While it is stopped after issuing N samples (N beats, once the front end has emptied), the effect is exact:

.. list-table::
   :header-rows: 1

   * - Register
     - Read at
     - First sample affected after a write while stopped
   * - FREQUENCY
     - cycle 0
     - P_{N+1} = P_N + FREQUENCY
   * - PHASE
     - cycle 0
     - P_N
   * - CONTROL.TABLE_SELECT
     - cycle 1
     - w[N]
   * - DEVIATION, AM_DEPTH, AM_CARRIER
     - cycle 6
     - x[N], am[N]
   * - XOVER_COEFF
     - cycle 10
     - products of x[N-1], the sample in the broadcast registers
   * - CONTROL.PM_MODE
     - cycle 14
     - low[N-5]
   * - DELAY
     - cycle 14
     - n0 = N - 6, the complement in the delay line input register
   * - TAPk
     - cycle 16 + D
     - products of dl[N-7], the sample in the broadcast registers
   * - OUTPUT_SHIFT
     - cycle 20 + D
     - beat N

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Sinks
   * - ``core_clk``
     - ``core_clk``, lower-left corner
     - 7.142 ns (140 MHz, the 2.24 GHz DDS clock divided by 16)
     - 40 ns
     - data path, SRAMs, register file, core side of the bridge
   * - ``fabric_clk``
     - ``fabric_clk``, top edge
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - 40 ns
     - fabric side of the AHB bridge

The two clocks are never timed against each other in functional mode, and every crossing goes through the AHB bridge. The sigma-delta port stays on ``core_clk``, and ``sdm_valid`` marks the cycle that carries a new sample, so the block has no divided clock.

Each domain has its own reset input, asserted asynchronously and released through a two-stage reset synchronizer in its own domain. In test mode the synchronizers are bypassed so that the reset ports control the flops directly. A flop without a clear, ``core_sync_reset_n``, registers the synchronized core reset at every ``core_clk`` edge. Every register that drives an SRAM input, directly or through logic, either has no reset or takes this copy synchronously, and so does every register whose output reaches the data or the clock gate enable of such a register. A reset can therefore neither change an SRAM input between clock edges nor raise an SRAM enable. All these registers see an assertion at the same edge, the second after it, so an SRAM access that was set up before that edge completes with the enable, address and data that it was set up with, and the table select never changes under a table strobe. They also leave the reset one edge after the rest of the core. The copy samples an asynchronous assertion and can resolve late at that edge, but it has most of a core cycle to settle before its loads take it.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Reset
     - Core domain
     - Fabric domain and AHB port
   * - ``core_rst_n``
     - Every register returns to its reset value, the data path and the tap accumulators are cleared, a capture run ends, the calibration port ignores its input and both output ports show zero with valid low. SRAM contents are kept.
     - The bridge's core-reset flag is set, and transfers end with ERROR until it clears, as the section AHB bridge handshake gives. The flag clears once the core is out of reset and the fabric side has seen it.
   * - ``fabric_rst_n``
     - Nothing changes. The engine keeps running. A transfer that the core side has already started completes inside the core.
     - The bridge's fabric side is cleared, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. ``fabric_rst_out_n`` follows the synchronized fabric reset, and the AHB master must be held in reset by it, so no transfer is offered before the bridge can record it.

AHB bridge handshake
~~~~~~~~~~~~~~~~~~~~

A transfer is carried across by a four-phase handshake. The fabric side takes the address phase into capture registers and holds ``ahb_hreadyout`` low in the data phase. At the edge at which it raises the request, it loads the captured address, direction and format and the write data into hold registers. The core side synchronizes the request, copies the hold registers, performs the access in one core cycle, loads the read data into its hold register and raises the acknowledge. The fabric side synchronizes the acknowledge, completes the data phase with OKAY or a two-cycle ERROR response, and drops the request. The core side drops the acknowledge when it sees the request low. The capture registers add no wait state, and the next address phase can be taken in the cycle that completes a transfer.

The hold registers for the address, direction, write data, read data and response have no reset, so that a reset of one side never changes what the other side is sampling. The fabric side loads its hold registers only at the edge that raises the request, which never comes while that side is in reset. Because the reset state drives ``ahb_hreadyout`` high, the address phase decode stays live in reset, where it loads only the capture registers. The request, the acknowledge and the core-reset flag pass through two-stage synchronizers. These rules keep the handshake safe across resets:

- The core-reset flag is set asynchronously by the core reset, so that even a short pulse is caught. The fabric side and the core side each read it through their own synchronizer. It clears at a fabric edge at which the core is out of reset and the fabric copy is set, but never within two fabric cycles of the previous clear, so that a second reset just after a clear is not cleared on the stale copy of the first.
- While its copy of the flag is set, the fabric side raises no request and ends a transfer whose acknowledge it has not seen with an ERROR response.
- After a core reset the core side accepts a request only once its copy of the flag has cleared and it has since seen the request low. A request that the fabric side ends with ERROR for that reset is dropped no later than the flag clears, so the core never performs it after the reset.
- A transfer that the core performed before the reset still ends with ERROR if the fabric copy of the flag arrives before the acknowledge. The reset clears a register write, but an SRAM write keeps its effect.
- After a fabric reset the fabric side raises a new request only when the synchronized acknowledge is low.
- A transfer pending at a fabric reset gets no response. It is performed whole or not at all, depending on whether the core side had caught the request, and an address phase presented during the reset is not taken.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_enable`` 0
     - 140 MHz and 50 MHz
   * - ``shift``
     - ``test_mode`` 1, ``scan_enable`` 1
     - both 25 MHz from the tester

Full scan uses 8 chains of balanced length. Chain 7 starts with the fabric-domain flops and continues into core flops through one lockup latch (sg13g2_dllrq_1). The clock gates' test enable is ``scan_enable``.

Clock gating
~~~~~~~~~~~~

Register banks that share an enable are clock-gated through the ``clock_gate`` wrapper (sg13g2_slgcp_1): the tap accumulators (open during calibration and while an update is in flight), the stimulus line and the filters (open while the back end advances), the capture channel, the table read registers and the register file. SRAMs are idled with their memory enable. The accumulators' gate stays open while an accepted error is in cycles 0 to 2 of the update, so no update is lost when calibration stops.

Broadcast fanout
~~~~~~~~~~~~~~~~

Each filter broadcasts its input sample to every multiplier. Every multiplier has its own copy of the broadcast register, and every tap update its own copy of the error-sign register, so that no copy drives more than 24 loads. The copies carry a keep attribute, because synthesis otherwise merges equal registers. The crossover's low-band register has a copy for the complement as well, since the sigma-delta port registers stand at the right edge and the complement registers at the delay SRAMs' channel.

Register map
------------

The AHB-Lite port has a 13-bit byte address. The lower 4 KB holds four 1 KB windows onto the SRAMs, and the upper 4 KB holds the registers. The access rules and their outcomes are in the interface description.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000 to 0x03FF
     - TABLE0
     - RW
     - kept
     - table SRAM 0, word i at 0x0000 + 4i: sample [31:14], slope [13:0]
   * - 0x0400 to 0x07FF
     - TABLE1
     - RW
     - kept
     - table SRAM 1, as TABLE0
   * - 0x0800 to 0x0BFF
     - CAPTURE_ERROR
     - RW
     - kept
     - captured error samples, sign-extended
   * - 0x0C00 to 0x0FFF
     - CAPTURE_STIMULUS
     - RW
     - kept
     - captured reference-tap stimulus, sign-extended
   * - 0x1000
     - ID
     - RO
     - 0x4D4F4431
     - block identification
   * - 0x1004
     - CONTROL
     - RW
     - 0
     - [0] RUN, [1] PM_MODE, [2] CAL_ENABLE, [3] TABLE_SELECT (active table), [4] CLEAR_SATURATION (read as 0)
   * - 0x1008
     - STATUS
     - RO
     - 0
     - [0] SOURCE_BUSY (samples in the front end), [1] DELAY_FILLED (from the back-end advance that loads dl[n0 + D], the first delay line output not forced to zero), [2] CAPTURE_BUSY, [3] UPDATE_PENDING (an accepted error is in cycles 0 to 2 of its update), [4] DEVIATION_SATURATED, [5] EQUALIZER_SATURATED
   * - 0x100C
     - FREQUENCY
     - RW
     - 0
     - [31:0] phase increment per sample
   * - 0x1010
     - PHASE
     - RW
     - 0
     - [31:0] phase of the next sample issued, read back live
   * - 0x1014
     - DEVIATION
     - RW
     - 0
     - [17:0] signed Q1.17
   * - 0x1018
     - AM_DEPTH
     - RW
     - 0
     - [17:0] signed Q1.17
   * - 0x101C
     - AM_CARRIER
     - RW
     - 0x1FFFF
     - [17:0] signed Q1.17
   * - 0x1020
     - OUTPUT_SHIFT
     - RW
     - 0
     - [3:0] 0 to 14
   * - 0x1024
     - DELAY
     - RW
     - 8
     - [9:0] 8 to 512
   * - 0x1028
     - CAL_LATENCY
     - RW
     - 0
     - [4:0] L, 0 to 31
   * - 0x102C
     - CAL_STEP
     - RW
     - 8
     - [3:0] s, 0 to 15
   * - 0x1030
     - CAPTURE_CONTROL
     - WO
     - 0
     - [0] START, [1] ABORT (read as 0)
   * - 0x1034
     - CAPTURE_COUNT
     - RO
     - 0
     - [8:0] entries written, 0 to 256
   * - 0x1038
     - CONFIG
     - RO
     - build
     - [3:0] EQUALIZER_TAPS, [7:4] R
   * - 0x1040 + 4k
     - XOVER_COEFF0 to 3
     - RW
     - 0
     - [17:0] signed Q1.17, c_k and c_{7-k}
   * - 0x1080 + 4k
     - TAP0 to TAP7
     - RW
     - see text
     - [19:0] signed tap accumulator acc_k, Q1.19

Signed fields read back sign-extended to 32 bits, and unused bits read as 0. TAPk for k >= EQUALIZER_TAPS does not exist.

Saturation flags
~~~~~~~~~~~~~~~~

From release 1.2, two sticky flags in STATUS record that the data path has clamped a sample since they were last cleared.

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Field
     - Access
     - Reset
     - Meaning
   * - CONTROL
     - 4
     - CLEAR_SATURATION
     - W, read as 0
     - 0
     - 1 clears both flags. 0 leaves them as they are.
   * - STATUS
     - 4
     - DEVIATION_SATURATED
     - RO, sticky
     - 0
     - the deviation stage has clamped the offset or the AM scale of a sample (section Deviation)
   * - STATUS
     - 5
     - EQUALIZER_SATURATED
     - RO, sticky
     - 0
     - the equalizer has clamped an output (section Equalizer)

Both flags are registers on the ungated core clock. DEVIATION_SATURATED is set only when a valid sample enters the deviation stage's output registers, and EQUALIZER_SATURATED only in a back-end advance, which opens the equalizer's gated clock. The values that stay in the pipeline while the engine is stopped are therefore never counted again, and neither are cycles without a valid sample. A flag stays set until a clear or a core reset. A fabric reset and a STATUS read change neither flag.

A CONTROL write with bit 4 set clears both flags at the end of the cycle after the core performs the write, and a clamp in that cycle leaves its flag set, so no clamp is lost. The write sets the other CONTROL fields as any CONTROL write does. Bit 4 of a write to any other register clears nothing. When the same write clears RUN, with N samples issued in all, its clear meets the delivery of sample N - 7 by the deviation stage and the equalizer output of the advance of sample N - 8, so the flags read after the stop show exactly the clamps of those samples and of the later ones.

Size
----

The statement of work estimated about 31,000 cells with six equalizer taps. Synthesis of the frozen RTL gives 42,077 logic cells at four taps, the fewest accepted, without buffers, ties and fill (``flow/scripts/count_cells.py`` on the synthesized netlist of runs/11-fresh-signoff.rst, and the same count in the size check of runs/15-release-signoff.rst). The design carries no padding and no function was cut, so 42,077 cells at four taps is the planned size. Six taps would give 49,698 (runs/01-trial-synthesis.rst).

Eleven two-stage 18 by 18 multipliers set the size. The kit has no full-adder cell, so each costs about 2,700 cells with its pipeline registers (2,685 in the synthesis statistics), where the estimate allowed about 2,000. The interpolation multiplier of the NCO is narrower (1,972).

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - At 4 taps
     - Cause of the difference
   * - Modulation source and deviation (``nco_source``, ``deviation``)
     - 6,500
     - 8,311
     - Three multipliers (interpolation, offset and AM scale) take about 7,300 of the cells.
   * - Crossover (``crossover``)
     - 9,000
     - 13,840
     - The eight symmetric taps share four 18 by 18 multipliers after the pre-adders, about 10,700 cells. The guard bits of the low band and complement widen the pre-adders, the sum and the saturation.
   * - Equalizer and tap update (``equalizer``, ``lms_update``)
     - 12,000 (6 taps)
     - 16,616
     - Four multipliers take about 10,700 cells, and the 39-bit transposed chain adds a 39-bit adder and register per tap. The stimulus line of 34 stages of 18 bits puts 612 flops into the tap update, which the estimate left out.
   * - Delay line, capture and output (``delay_line``, ``capture``, ``output_stage``)
     - 1,000
     - 1,829
     - 464 flops, mostly the pair registers that pack two samples into each delay word, the read registers at the SRAM pins and the port registers.
   * - Registers and sequencing (``ahb_bridge``, ``register_file``, ``sequencer``, top level)
     - 2,500
     - 1,481
     - Each register group is loaded through a clock gate rather than a hold multiplexer, and the register file holds 194 flops.
   * - Total
     - 31,000
     - 42,077
     -

Floorplan
---------

The outline is a rectangle 1.3 times as wide as it is tall, sized for 54% utilization of the synthesized cells and the SRAMs, and fixed at RTL freeze. The SRAMs stand in three facing pairs. In each pair the two macros face each other across an 80 um channel, one in orientation R0 and one in MX, so that both pin rows open into the channel, which holds the pair's address, write and read registers. The pairs take three corners away from the clock entry.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - top-left corner
     - table SRAM pair, channel opening to the right
   * - upper left
     - NCO, interpolation and deviation
   * - top centre
     - AHB pins, bridge, register file and sequencer
   * - top-right corner
     - capture SRAM pair
   * - centre and right
     - crossover, sigma-delta port registers at the middle of the right edge
   * - bottom-right corner
     - delay SRAM pair, channel opening to the left
   * - bottom left and centre
     - equalizer, tap update and stimulus line, DDS port registers on the left half of the bottom edge
   * - lower-left corner
     - ``core_clk`` and ``core_rst_n``, calibration pins above them on the left edge

.. figure:: ../runs/units.png
   :width: 100%

   Standard cells by unit on the final database before the ECO stage, which keeps the synthesis hierarchy, with the SRAMs named, the pins of each interface on their edge, the clock entry marked and the spare groups in black (``make picture-units`` on the release build of runs/18-release-1.1.rst).

The macros, pins and clock entry stand where the table puts them. The logic is placed without fences, and the placer arranged it by connectivity. The crossover fills the left half between the calibration pins and the table pair, and the equalizer the lower centre above the DDS pins. The tap update and stimulus line sit under the capture pair at the upper right, beside the capture logic that they feed, and the deviation stage lies between the table pair and the AHB bridge. The register file spreads along its loads, through the deviation stage and under the bridge. The output stage keeps two clusters, at the DDS pins and at the sigma-delta pins.

The clock enters at the lower-left corner. The tree must reach the crossover and equalizer, about two thirds of the flops, within 2.7 ns of insertion delay and 0.6 ns of skew, and every core port register must arrive within 0.15 ns of the mean at the slow corner.

The tree is the stock builder's, with leaf clusters of at most 8 and buffers every 200 um from the root, followed by four steps of the project's own. Any clock net left with more than 8 loads is split behind copies of its driver, the port registers that arrive early get a buffer or delay cell in front of their clock pins until they lie within 0.1 ns of the mean, clock gate enables are buffered, and timing is repaired against the port budgets counted from the built tree. The builder moves each clock gate to the middle of its registers, up to 660 um from the cell that drives its enable, which left a ``sg13g2_nor3_1`` driving 172 um of wire to the coefficient gate of ``g_xover[1]``, the worst setup path of release 1.0 and of the first build with spares. So every enable whose driver stands more than 50 um from its gate gets a ``sg13g2_buf_4`` beside the driver, which takes the long wire. Routing can move a port register after the mean by some 0.05 ns more, so the ECO stage on the routed database moves any port register over 0.13 ns after the mean, by the sign-off extraction, one buffer up the tree. That stage reroutes only the nets whose cells it changed, so the SRAM wires of the routed database stay as the router left them. A trunk from the entry to region taps was built as well and gave less insertion delay but more skew, with the DDS port registers late (runs/07-clock-trunk.rst), so it is kept only as an option.

The complement registers load only the delay line's pair registers in the channel between the delay SRAMs, while their inputs come from the crossover above the pair. They are held at the channel's open end through global placement, one to a row, because placed inside the channel their inputs would have to be routed round the upper SRAM.

The loads of every used SRAM output, its read registers, are held through global placement in a band of five rows in front of the macro's pin edge, past the keep-out, each packed along the rows as near its pin as the band allows, and then legalized with the rest. Left to the placer, the delay line's read registers were drawn up to 170 um along the channel toward their own loads, and an SRAM output then carried 66 fF against the macro's limit of 64 fF (runs/16-spare-signoff.rst). Each SRAM output must stay within 90% of that limit at sign-off. Both channels have 15 free rows, so the two bands leave five in the middle.

Signals route on Metal1 to Metal5. The power grid uses the Metal1 rails, vertical TopMetal1 stripes over the whole core, and horizontal Metal5 stripes only in macro grids over the SRAMs, where they cross each SRAM's Metal4 supply pins. TopMetal2 stays free for the chip. Static IR drop must stay within 3% on each rail.

Spare cells
~~~~~~~~~~~

From release 1.1 the macro carries spare cells, so that a fault found in the chip's verification or on silicon can be mended in the metal and via layers alone. They stand in groups on a regular grid over the rows. The core is divided into 10 by 8 squares of 147.4 by 141.75 um, under the pitch of 150 um that keeps every standard cell within about 110 um of a group, and each square gets one group at the place nearest its centre where three rows are free over 40 um, outside the bands in front of the SRAM pins. A square whose centre falls in an SRAM or its 10 um keep-out has its group moved beside the macro or into the channel, where it stands in the five rows between the two bands, and a square with no such room has none. A band of six rows would leave a channel group exactly the middle three, but the channel groups then stretch the columns of the grid to a mean spacing of 150.6 um. Ten squares lie wholly under SRAMs, so 70 groups are placed.

Every group holds the same mix, chosen from the cell usage of the release 1.0 netlist and from what a typical fix needs.

.. list-table::
   :header-rows: 1

   * - Cells
     - Use in 1.0
     - Reason
   * - 2 ``sg13g2_inv_1``
     - 4,510
     - polarity of any term, and a delay pair where a new path is short
   * - 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``
     - 7,790 and 4,612
     - the commonest gates of the netlist, and enough to build any function of a few inputs
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 3,406 and 2,182
     - an added term of an enable, a set or a clear in one cell
   * - ``sg13g2_mux2_1``
     - 191
     - a changed select, or a hold multiplexer of a new register
   * - ``sg13g2_xnor2_1``
     - 4,678
     - a comparison or a changed polarity of a count
   * - ``sg13g2_buf_4``
     - 147
     - a long new net, or a load moved off a driver at its fanout limit
   * - 2 ``sg13g2_sdfrbpq_1``
     - 4,272 scan flops with reset, of both drives
     - new state, of the kind every register of the design uses
   * - 2 ``sg13g2_antennanp``
     - 467 (SRAM nets)
     - a rebuilt net that breaks an antenna rule, without new diffusion
   * - 4 ``sg13g2_tielo``, 1 ``sg13g2_tiehi``
     -
     - the ties of the group, 7 pins each at most

Spare cells are named ``spare_xCCyRR_KIND_N`` after the column and row of their square. They are inserted after global placement as FIRM cells, so that legalization moves other cells out of their way and the grid keeps its pitch. Legalized with the rest, the groups of the first build with spares had moved enough to stretch the mean spacing along the columns by 1.4 um. Every gate input and the data, scan data and scan enable pins of the flops are tied low through the group's ties, and the flops' resets are tied high. Gates, ties and diodes are dont_touch. The flops are left free of dont_touch and hang on ``core_clk`` before the tree is built, so that the tree clusters and balances them as sinks and a fix never adds a load to a leaf. A fix rewires only data, output and reset pins. The spare flops are of the scan type but stand outside the chains, whose lengths are those of 1.0, and a register made from one is not scanned.

The 70 groups hold 1,400 cells and 19,559 um2. On the signed database of release 1.1 (runs/18-release-1.1.rst) that is 2.56% of the standard-cell area, fill left out, within the 1 to 3% planned. The farthest standard cell lies 106.9 um from a group, and the groups stand 147.4 um apart along the rows and 149.9 um along the columns on average. ``scripts/check_spares.py`` measures the mix, ties, clock, spread and area on the signed database.

The spares cost 2.5 mW of clock power on the workload. Their flops' own clock pins are 0.08 mW of it. The rest is tree, because most functional registers sit behind clock gates while the spare flops hang on the ungated register tree, which has few other sinks near a group, so most groups get a leaf buffer of their own. That cost follows the number of groups. One flop per group would save about 0.5 mW in all and halve the new state that a fix can take from one group, so each group keeps two.

The metal-only ECO procedure that uses them is given in the integration notes, section Metal-only changes.

