add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M2 doubles the M1 rails as in the kit's stock grid, which gives the stacked
# vias up to M5 a landing on every row.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The memories' supply pins are horizontal M4 stripes, so each macro gets its
# own M5 straps, tied down to M4 and up to the core grid's M6. Each register
# file draws 2 mW, and the four wavefront macros side by side draw 8 mW. The
# vias from M6 down to these straps carried most of the drop, so the straps
# stand at 1.08 um, twice as dense as the core's.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
