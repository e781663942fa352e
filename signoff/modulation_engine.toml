include = "signoff/modulation_engine.limits.toml"
design = "design.json"

[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/modulation_engine/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/modulation_engine/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/modulation_engine/$variant/$stage.gds"

# memories
# Both masters are timed with the PDK's SRAM Liberty, as in the flow. The platform's copy for the
# 256x48 gives A_DOUT a maximum capacitance in farads.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# The extra rule decks take over half an hour at this size, and a release of over 10,000 cells runs
# without them as well.
[decks]
extra_rules = false

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# port budgets
[[timing.port]]
name = "fabric_rst_out_n"
modes = ["func"]
output_ns = [0.0, 9.0]

# The scan ports are idle in the functional mode and carry half a core period each way.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.571]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.571]

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through u_core_reset_sync and u_fabric_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.state*"]
to = ["u_ahb_bridge.u_request_sync.*"]
reason = "the AHB request of the four-phase handshake, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.acknowledge*"]
to = ["u_ahb_bridge.u_acknowledge_sync.*"]
reason = "the core acknowledge of the four-phase handshake, into fabric_clk"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2_q"]
to = ["u_ahb_bridge.core_reset_flag"]
reason = "the core reset sets core_reset_flag asynchronously, and fabric_clk clears the flag only after u_flag_sync has passed it on"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.hold_address*", "u_ahb_bridge.hold_write*", "u_ahb_bridge.hold_format*"]
reason = "held by the fabric side while the request is up, taken by the core side after u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.hold_read_data*", "u_ahb_bridge.hold_response*"]
reason = "held by the core side while the acknowledge is up, taken by the fabric side after u_acknowledge_sync"

# scan
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch where scan chain 7 passes from fabric_clk to core_clk flops"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "burst type and protection carry no meaning for this slave, which treats SEQ like NONSEQ and BUSY like IDLE"

# design review faults
[[fault]]
name = "coefficient_rounding"
patch = "tests/cases/faults/coefficient_rounding.patch"
fails = "bench:run/test=saturation"

[[fault]]
name = "low_band_wrap"
patch = "tests/cases/faults/low_band_wrap.patch"
fails = "bench:run/test=saturation"

[[fault]]
name = "request_after_core_reset"
patch = "tests/cases/faults/request_after_core_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "stale_delay_words"
patch = "tests/cases/faults/stale_delay_words.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "pm_plain_difference"
patch = "tests/cases/faults/pm_plain_difference.patch"
fails = "bench:run/test=pm_mode"

[[fault]]
name = "shared_tap_stimulus"
patch = "tests/cases/faults/shared_tap_stimulus.patch"
fails = "bench:run/test=calibration"
