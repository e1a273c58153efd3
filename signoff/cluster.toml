include = ["signoff/cluster.limits.toml", "signoff/cluster_crossings.toml", "signoff/cluster_power.toml",
  "signoff/cluster_common.toml"]
design = "designs/cluster.json"

[vars]
layout = "build/cluster"

[files]
synth = "build/cluster/synth/dungun_cluster.v"
def = "$layout/final/dungun_cluster.def"
gds = "$layout/final/dungun_cluster.gds"

# Hardened engine partition
[[macro]]
name = "wfa_engine"
lef = "build/engine/final/wfa_engine.lef"
gds = "build/engine/final/wfa_engine.gds"
lib = { slow = "build/engine/final/wfa_engine_SS.lib", typical = "build/engine/final/wfa_engine_TT.lib", fast = "build/engine/final/wfa_engine_FF.lib" }
