# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid, fed from the bumps on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Lay the cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strap up to M7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Lay M7 pairs 10.8 um apart. pdn_payload.tcl then removes every second pair over the payload band, whose buses need most of its vertical tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 5.0

# Mesh M8 and M9 for power only
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart, because the default array breaks the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts 114 nm apart, because the default array cannot be written to GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the memories' M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Strap the register files on M5 every 1.08 um
# A register file is 6 um wide, so the core grid crosses each of its M4 supply rails with one M5 strap of a net, and
# the file's 2 mW reached the grid through a single via on each rail.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
