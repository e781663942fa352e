{
  "top": "modulation_engine",
  "files": [
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/broadcast_tap.sv",
    "rtl/delay_chain.sv",
    "rtl/saturating_register.sv",
    "rtl/memory_read_port.sv",
    "rtl/nco_source.sv",
    "rtl/deviation.sv",
    "rtl/crossover.sv",
    "rtl/delay_line.sv",
    "rtl/equalizer.sv",
    "rtl/lms_update.sv",
    "rtl/capture.sv",
    "rtl/output_stage.sv",
    "rtl/ahb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/sequencer.sv",
    "rtl/modulation_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "fabric_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "modulation_engine_tb",
    "files": ["tb/modulation_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=resets", "+test=calibration", "+test=saturation", "+test=pm_mode", "+test=registers", "+test=stop_start", "+test=tap_pending", "+test=meetings", "+test=flags", "+test=flag_events"]
  },
  "spec": "doc/plan.rst",
  "model": "model/modulation_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_dds_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
