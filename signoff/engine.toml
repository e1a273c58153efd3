include = ["signoff/engine.limits.toml", "signoff/engine_common.toml"]
design = "designs/engine.json"

[files]
synth = "build/engine/synth/wfa_engine.v"
def = "build/engine/final/wfa_engine.def"
gds = "build/engine/final/wfa_engine.gds"
