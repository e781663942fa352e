include = ["signoff/modulation_engine.limits.toml", "signoff/modulation_engine.setup.toml"]
name = "modulation_engine-error_flag"
design = "build/eco/error_flag/design.json"

# The trial of the metal-only ECO stage on the signed database of the release build: the RTL, model and
# bench of eco/error_flag applied to a copy, rebuilt from free spares (make eco-trial).
[vars]
variant = "base_error_flag"
stage = "6_final"
start = "base_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/modulation_engine/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/modulation_engine/$variant/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/modulation_engine/$variant/$stage.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/modulation_engine/$start/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the cells, fill included, stay where the signed database has them, and only wires and vias may differ"
