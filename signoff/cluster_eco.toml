include = ["signoff/cluster.limits.toml", "signoff/cluster_crossings.toml", "signoff/cluster_power.toml",
  "signoff/cluster_common.toml"]
design = "designs/cluster_eco.json"

# Release 1.1's routed top, unchanged, around four copies of the ECO engine
[files]
synth = "build/cluster_eco/synth/dungun_cluster.v"
def = "build/cluster_eco/final/dungun_cluster.def"
gds = "build/cluster_eco/final/dungun_cluster.gds"

# The top's DEF is release 1.1's byte for byte, and the check takes a start
# equal to the final layout for an error. The start is therefore the released
# netlist, and placement, routing, pins and outline are held by the DEF itself,
# which make copies from release 1.1's rebuilt top after checking it against
# run r7's.
[frozen]
start = "build/release_1_1/build/cluster/final/dungun_cluster.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the top's netlist, placement, clock tree and routing stay as released; only the engine's views change"

# Hardened engine partition after the ECO
[[macro]]
name = "wfa_engine"
lef = "build/engine_eco/final/wfa_engine.lef"
gds = "build/engine_eco/final/wfa_engine.gds"
lib = { slow = "build/engine_eco/final/wfa_engine_SS.lib", typical = "build/engine_eco/final/wfa_engine_TT.lib", fast = "build/engine_eco/final/wfa_engine_FF.lib" }
report = "build/signoff/engine_eco/report.json"
