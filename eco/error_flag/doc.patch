diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-21 16:41:31.000000000 +0000
+++ b/doc/interface.rst	2026-12-21 19:17:12.600345121 +0000
@@ -142,6 +142,8 @@
 
 A read of CAPTURE_CONTROL returns 0, and a write with both START and ABORT set aborts. Other registers keep only the bits of their fields from a write.
 
+STATUS.ERROR_SEEN is set when the register file answers a transfer with ERROR, by any of the rules above except the first and the last, which the bridge applies on its own. It is set before the next transfer can reach the core, so a STATUS read in the transfer right behind the refused one returns it. A CONTROL write with CLEAR_ERROR set clears it, and the write's other fields apply as usual. A core reset clears it too.
+
 Requests that meet on one resource
 ----------------------------------
 
diff -ru a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst	2026-12-21 16:41:31.000000000 +0000
+++ b/doc/plan.rst	2026-12-21 19:17:12.599942932 +0000
@@ -357,12 +357,12 @@
      - CONTROL
      - RW
      - 0
-     - [0] RUN, [1] PM_MODE, [2] CAL_ENABLE, [3] TABLE_SELECT (active table)
+     - [0] RUN, [1] PM_MODE, [2] CAL_ENABLE, [3] TABLE_SELECT (active table), [4] CLEAR_ERROR (write 1 to clear STATUS.ERROR_SEEN, read as 0)
    * - 0x1008
      - STATUS
      - RO
      - 0
-     - [0] SOURCE_BUSY (samples in the front end), [1] DELAY_FILLED, [2] CAPTURE_BUSY, [3] UPDATE_PENDING
+     - [0] SOURCE_BUSY (samples in the front end), [1] DELAY_FILLED, [2] CAPTURE_BUSY, [3] UPDATE_PENDING, [4] ERROR_SEEN (a transfer got ERROR from the register file since the last clear)
    * - 0x100C
      - FREQUENCY
      - RW
