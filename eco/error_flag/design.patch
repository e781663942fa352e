--- a/design.json	2026-12-21 19:21:44.421691416 +0000
+++ b/design.json	2026-12-21 19:21:44.435799607 +0000
@@ -37,7 +37,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=latency", "+test=resets", "+test=calibration", "+test=saturation", "+test=pm_mode", "+test=registers", "+test=stop_start", "+test=tap_pending", "+test=meetings"]
+    "plusargs": ["+test=workload", "+test=latency", "+test=resets", "+test=calibration", "+test=saturation", "+test=pm_mode", "+test=registers", "+test=stop_start", "+test=tap_pending", "+test=meetings", "+test=error_flag"]
   },
   "spec": "doc/plan.rst",
   "model": "model/modulation_model.py",
