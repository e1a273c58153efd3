include = ["signoff/cluster.limits.toml", "signoff/cluster_crossings.toml", "signoff/cluster_power.toml",
  "signoff/cluster_common.toml"]
design = "designs/cluster_eco.json"

# Release 1.1's routed top, unchanged, around four copies of the ECO engine
[files]
synth = "build/cluster_eco/synth/dungun_cluster.v"
def = "build/cluster_eco/final/dungun_cluster.def"
gds = "build/cluster_eco/final/dungun_cluster.gds"

[frozen]
start = "build/release_1_1/build/cluster/final/dungun_cluster.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the top's netlist, placement, clock tree and routing stay as released; only the engine's views change"

# Hardened engine partition after the ECO
[[macro]]
name = "wfa_engine"
lef = "build/engine_eco/final/wfa_engine.lef"
gds = "build/engine_eco/final/wfa_engine.gds"
lib = { slow = "build/engine_eco/final/wfa_engine_SS.lib", typical = "build/engine_eco/final/wfa_engine_TT.lib", fast = "build/engine_eco/final/wfa_engine_FF.lib" }
report = "build/signoff/engine_eco/report.json"
