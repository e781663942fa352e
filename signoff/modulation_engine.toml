include = ["signoff/modulation_engine.limits.toml", "signoff/modulation_engine.setup.toml"]
design = "design.json"

[vars]
variant = "base"
stage = "6_final"
views = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/modulation_engine/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/modulation_engine/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/modulation_engine/$variant/$stage.gds"

# footprint
# Later releases keep the pins, size and obstructions of release 1.0, whose abstract is committed.
[[rebuilt]]
committed = "views/1.0/modulation_engine.lef"
built = "build/views/$views/modulation_engine.lef"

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
