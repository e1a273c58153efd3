include = ["signoff/engine.limits.toml", "signoff/engine_common.toml", "signoff/engine_eco_except.toml"]
design = "designs/engine_eco.json"

# Release 1.1's routed engine with the tail-stream change carried in by the ECO stage
[files]
synth = "build/engine_eco/synth/wfa_engine.v"
def = "build/engine_eco/final/wfa_engine.def"
gds = "build/engine_eco/final/wfa_engine.gds"

[frozen]
start = "build/release_1_1/build/engine/final/wfa_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO on release 1.1's routed engine: only the changed cones, their new flops and the dead gates they leave may differ"
