--- a/tb/modulation_engine_tb.sv	2026-12-21 19:23:50.704150777 +0000
+++ b/tb/modulation_engine_tb.sv	2026-12-21 19:23:50.709944430 +0000
@@ -36,10 +36,12 @@
   localparam logic [31:0] PM_MODE = 32'h2;
   localparam logic [31:0] CAL_ENABLE = 32'h4;
   localparam logic [31:0] TABLE_SELECT = 32'h8;
+  localparam logic [31:0] CLEAR_ERROR = 32'h10;
   localparam logic [31:0] SOURCE_BUSY = 32'h1;
   localparam logic [31:0] DELAY_FILLED = 32'h2;
   localparam logic [31:0] CAPTURE_BUSY = 32'h4;
   localparam logic [31:0] UPDATE_PENDING = 32'h8;
+  localparam logic [31:0] ERROR_SEEN = 32'h10;
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] ABORT = 32'h2;
 
@@ -1801,7 +1803,7 @@
     ahb_expect_error(1'b1, CAPTURE_COUNT, 32'h55, WORD, " to a read-only register");
     ahb_expect_error(1'b1, CONFIG, 32'h0, WORD, " to a read-only register");
     ahb_check(ID, ID_VALUE, " after a refused write");
-    ahb_check(STATUS, 32'h0, " after a refused write");
+    check_status(~ERROR_SEEN, 32'h0, "after a refused write");
     ahb_check(CAPTURE_COUNT, 32'h0, " after a refused write");
     ahb_check(CONFIG, 32'(equalizer_taps) | 32'(reference) << 4, " after a refused write");
 
@@ -2193,6 +2195,145 @@
     stop_events(1'b1);
   endtask
 
+  // error flag
+  task automatic check_error_seen(input logic write, input logic [12:0] address, input logic [31:0] data,
+                                  input logic [31:0] control, input string why);
+    string access;
+    access = $sformatf("%s of %04h %s", write ? "write" : "read", address, why);
+    queue_clear();
+    queue_transfer(1'b0, STATUS, '0);
+    queue_transfer(write, address, data);
+    queue_transfer(1'b0, STATUS, '0);
+    queue_transfer(1'b1, CONTROL, control | CLEAR_ERROR);
+    queue_transfer(1'b0, STATUS, '0);
+    queue_transfer(1'b0, CONTROL, '0);
+    ahb_run();
+    for (int i = 0; i < 6; i++)
+      if (i != 1 && result_response[i] != OKAY)
+        fail($sformatf("%s of %04h around the %s got %s", queue_write[i] ? "write" : "read", queue_address[i], access,
+                       response_text(result_response[i])));
+    if (result_response[1] != ERROR)
+      fail($sformatf("%s got %s, expected ERROR", access, response_text(result_response[1])));
+    if (result_data[0] & ERROR_SEEN)
+      fail($sformatf("STATUS reads %08h before the %s, expected ERROR_SEEN clear", result_data[0], access));
+    if (!(result_data[2] & ERROR_SEEN))
+      fail($sformatf("STATUS reads %08h right behind the %s, expected ERROR_SEEN", result_data[2], access));
+    if (result_data[4] & ERROR_SEEN)
+      fail($sformatf("STATUS reads %08h after a CONTROL write of %08h, expected ERROR_SEEN clear", result_data[4],
+                     control | CLEAR_ERROR));
+    if (result_data[5] !== control)
+      fail($sformatf("CONTROL reads %08h after a write of %08h, expected %08h", result_data[5], control | CLEAR_ERROR,
+                     control));
+  endtask
+
+  // the bridge refuses these on its own, so the register file never sees them
+  task automatic check_error_clear(input logic write, input logic [12:0] address, input logic [2:0] size,
+                                   input string why);
+    string access;
+    access = $sformatf("%s of %04h (size %0d) %s", write ? "write" : "read", address, size, why);
+    queue_clear();
+    queue_transfer(write, address, 32'hFFFFFFFF, size);
+    queue_transfer(1'b0, STATUS, '0);
+    ahb_run();
+    if (result_response[0] != ERROR)
+      fail($sformatf("%s got %s, expected ERROR", access, response_text(result_response[0])));
+    if (result_response[1] != OKAY || (result_data[1] & ERROR_SEEN))
+      fail($sformatf("STATUS read right behind the %s got %s %08h, expected ERROR_SEEN clear", access,
+                     response_text(result_response[1]), result_data[1]));
+  endtask
+
+  task automatic test_error_flag();
+    logic [31:0] value;
+    int errors;
+    int first_beat;
+
+    // reset value
+    ahb_check(STATUS, 32'h0, " after power-up");
+
+    // refusals by the register file
+    check_error_seen(1'b1, ID, 32'h0, 32'h0, "to a read-only register");
+    check_error_seen(1'b1, STATUS, 32'hFFFFFFFF, 32'h0, "to a read-only register");
+    check_error_seen(1'b1, CAPTURE_COUNT, 32'h55, 32'h0, "to a read-only register");
+    check_error_seen(1'b1, CONFIG, 32'h0, 32'h0, "to a read-only register");
+    check_error_seen(1'b0, 13'h1050, '0, 32'h0, "to an unmapped address");
+    check_error_seen(1'b1, 13'h1FFC, 32'hFFFFFFFF, 32'h0, "to an unmapped address");
+    if (equalizer_taps < 8)
+      check_error_seen(1'b1, TAP + 13'(4 * equalizer_taps), 32'h1, 32'h0, "to a TAP beyond EQUALIZER_TAPS");
+    check_error_seen(1'b1, DELAY, 32'd7, 32'h0, "below the range");
+    check_error_seen(1'b1, DELAY, 32'd513, 32'h0, "above the range");
+    check_error_seen(1'b1, OUTPUT_SHIFT, 32'd15, 32'h0, "above the range");
+    check_error_seen(1'b0, TABLE0 + 13'h40, '0, 32'h0, "to the active table");
+    ahb_write(CONTROL, TABLE_SELECT);
+    check_error_seen(1'b1, TABLE1 + 13'h40, 32'hDEAD0001, TABLE_SELECT, "to the active table");
+    ahb_write(CONTROL, 32'h0);
+
+    ahb_write(CAPTURE_CONTROL, START);
+    check_status(CAPTURE_BUSY, CAPTURE_BUSY, "after START");
+    check_error_seen(1'b0, CAPTURE_ERROR + 13'h8, '0, 32'h0, "while capturing");
+    check_error_seen(1'b1, CAPTURE_STIMULUS, 32'h1, 32'h0, "while capturing");
+    ahb_write(CAPTURE_CONTROL, ABORT);
+
+    ahb_write(CONTROL, CAL_ENABLE);
+    check_error_seen(1'b1, TAP, 32'h1, CAL_ENABLE, "while CAL_ENABLE is set");
+    ahb_write(CONTROL, RUN);
+    check_error_seen(1'b1, PHASE, 32'h12345678, RUN, "while running");
+    check_error_seen(1'b1, DELAY, 32'd64, RUN, "while running");
+    ahb_write(CONTROL, 32'h0);
+
+    // sticky over okay transfers
+    ahb_expect_error(1'b1, CONFIG, 32'h0, WORD, " to a read-only register");
+    queue_clear();
+    queue_transfer(1'b1, FREQUENCY, 32'h01234567);
+    queue_transfer(1'b0, ID, '0);
+    queue_transfer(1'b1, TABLE1 + 13'h40, 32'hCAFE0001);
+    queue_transfer(1'b0, TABLE1 + 13'h40, '0);
+    queue_transfer(1'b0, STATUS, '0);
+    queue_transfer(1'b1, CONTROL, PM_MODE);
+    queue_transfer(1'b0, CONTROL, '0);
+    queue_transfer(1'b0, STATUS, '0);
+    ahb_run_okay("OKAY transfers behind a refused write");
+    if (!(result_data[4] & ERROR_SEEN))
+      fail($sformatf("STATUS reads %08h after OKAY transfers behind a refused write, expected ERROR_SEEN",
+                     result_data[4]));
+    if (result_data[6] !== PM_MODE)
+      fail($sformatf("CONTROL reads %08h after a write of %08h", result_data[6], PM_MODE));
+    if (!(result_data[7] & ERROR_SEEN))
+      fail($sformatf("STATUS reads %08h after a CONTROL write without CLEAR_ERROR, expected ERROR_SEEN",
+                     result_data[7]));
+
+    // clear with every other field set
+    ahb_write(CONTROL, RUN | PM_MODE | CAL_ENABLE | TABLE_SELECT | CLEAR_ERROR);
+    first_beat = beats;
+    ahb_check(CONTROL, RUN | PM_MODE | CAL_ENABLE | TABLE_SELECT, " after a write with CLEAR_ERROR");
+    check_status(ERROR_SEEN, 32'h0, "after a CONTROL write with CLEAR_ERROR");
+    ahb_read(TABLE0 + 13'h40, value);
+    ahb_expect_error(1'b0, TABLE1 + 13'h40, '0, WORD, " to the active table");
+    ahb_expect_error(1'b1, TAP, 32'h1, WORD, " while CAL_ENABLE is set");
+    check_status(ERROR_SEEN, ERROR_SEEN, "after refusals with every CONTROL field set");
+    wait_beats(first_beat + 16);
+    ahb_write(CONTROL, CLEAR_ERROR);
+    ahb_check(CONTROL, 32'h0, " after a write of CLEAR_ERROR alone");
+    check_status(ERROR_SEEN, 32'h0, "after a write of CLEAR_ERROR alone");
+
+    // refusals by the bridge
+    check_error_clear(1'b1, DEVIATION + 13'h1, WORD, "unaligned");
+    check_error_clear(1'b0, 13'h1052, WORD, "unaligned to an unmapped address");
+    check_error_clear(1'b1, STATUS, 3'b000, "with a size other than a word");
+    check_error_clear(1'b0, ID, 3'b001, "with a size other than a word");
+    check_error_clear(1'b1, TABLE1 + 13'h40, 3'b011, "with a size other than a word");
+
+    // resets
+    ahb_expect_error(1'b1, ID, 32'h0, WORD, " to a read-only register");
+    fabric_reset_pulse(33.3);
+    check_status(ERROR_SEEN, ERROR_SEEN, "after a fabric reset");
+    core_reset();
+    wait_flag_clear(errors);
+    if (errors == 0)
+      fail("no transfer was refused on the core-reset flag");
+    ahb_check(STATUS, 32'h0, $sformatf(" after a core reset and %0d refusals on its flag", errors));
+    $display("error_flag: ERROR_SEEN set by each register file refusal, left clear by %0d bridge refusals", 5 + errors);
+  endtask
+
   // run selection, each run in its own process to keep the compiled functions small
   real watchdog_us = 3000.0;
   int selected = 0;
@@ -2259,6 +2400,12 @@
   end
 
   initial begin
+    wait (selected == 11);
+    test_error_flag();
+    finished = 1'b1;
+  end
+
+  initial begin
     logic [31:0] value;
     $timeformat(-9, 3, " ns", 10);
     if (!$value$plusargs("test=%s", test_name))
@@ -2274,6 +2421,7 @@
       "stop_start": watchdog_us = 700.0;
       "tap_pending": watchdog_us = 400.0;
       "meetings": watchdog_us = 700.0;
+      "error_flag": watchdog_us = 100.0;
       default: ;
     endcase
     clear_calibration();
@@ -2309,6 +2457,7 @@
       "stop_start": selected = 8;
       "tap_pending": selected = 9;
       "meetings": selected = 10;
+      "error_flag": selected = 11;
       default: fail($sformatf("no run named %s", test_name));
     endcase
     wait (finished);
