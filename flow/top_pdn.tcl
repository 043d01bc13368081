# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps as in the lanes, and M7 straps over the whole die, which
# are the top's supply pins and cross the lanes' M6 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6-M7 vias stand 34 nm apart, under the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MEMORIES
# Their M4 supply pins are joined by the M5 straps that cross them.
define_pdn_grid -macro -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} -name memories -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

# LANES
# Their M6 supply pins are joined by the M7 straps that cross them.
define_pdn_grid -macro -cells pktz_lane -name lanes -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
