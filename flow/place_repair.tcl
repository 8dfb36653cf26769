# Timing repair after detailed placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Keep the slack that placement left
set unrepaired_wns [sta::worst_slack -max]
set unrepaired_tns [sta::total_negative_slack -max]
puts [format "place_repair: before repair, worst setup slack %.1f ps, total %.1f ps" $unrepaired_wns $unrepaired_tns]

# Hold the SGE pool's bank muxes between their banks and their loads
source $::env(FLOW_DIR)/pool_mux_place.tcl
estimate_parasitics -placement
puts [format "place_repair: after the bank muxes' move, worst setup slack %.1f ps" [sta::worst_slack -max]]

# Repair slew, capacitance, fanout and wire length
# The SGE pool's read data leaves each bank on its far edge, and without a length limit a bank pin drove up to
# 323 um of unbuffered wire into the bank mux (run 14, -338.7 ps after repair). Wires over 100 um are buffered:
# on that placement this gave -261.7 ps after repair, where the resizer's own optimum of 151 um gave -330.6.
repair_design -max_wire_length 100 -verbose

# Repair setup to 20 ps over zero, which the clock tree's skew will take back
# Stop after the worst tenth of the violating endpoints, 150 passes an endpoint or 300 passes in all, because a pass
# takes about a second at this size and the worst slack of runs 3 and 4 settled before pass 200. Hold waits for the clock tree.
repair_timing -setup -setup_margin 20 -repair_tns 10 -max_passes 150 -max_iterations 300 -verbose

# Repair setup a second time
# The first call stalls on a few endpoints until its pass limit, and its closing Vt swaps gain most of the last
# tens of ps. A second call starts again from the endpoints left: on an integration netlist of run 22 it took the
# placed worst slack from -52.7 to -27.1 ps and the total from -6.5 to -0.5 ns.
repair_timing -setup -setup_margin 20 -repair_tns 10 -max_passes 150 -max_iterations 300 -verbose

# Legalize the new and resized cells
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report and save
source $::env(FLOW_DIR)/place_report.tcl
write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
