# The placer prices the registers' clock pins and lines registers up for
# their clock, which shortens the engine's leaf clock wiring.
set_opt_config -area_per_power 1
