# Hold ECO on the routed database: detailed routing of the changed nets

# Load the ECO's placement, or a snapshot of a stopped ECO route
# `make eco ECO_ROUTE_RESUME=eco_route_iterations/drt_iterN.odb` goes on from the snapshot, because each DRT-1231
# stop of run 36's ECO route cost every iteration before it.
source $::env(SCRIPTS_DIR)/load.tcl
set snapshot_folder eco_route_iterations
set snapshot_resume [expr {[info exists ::env(ECO_ROUTE_RESUME)] ? $::env(ECO_ROUTE_RESUME) : ""}]
if {$snapshot_resume eq ""} {
  load_design 5_4_eco_placed.odb 5_4_eco_placed.sdc
} else {
  load_design $snapshot_resume 5_4_eco_placed.sdc
}
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/route_snapshots.tcl

# Route the changed nets in detail
# The nets that flow/eco.tcl changed have no wires, and the router passes by those that have.
source $::env(FLOW_DIR)/route_retry.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)]
route_clearing_pins [list -output_maze $::env(RESULTS_DIR)/eco_maze.log {*}$route_args]

# Repair antennas once, as the route stage does
if {[check_antennas]} {
  repair_antennas
  route_clearing_pins $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Violations after the ECO, on wires extracted from the saved layout
# Extraction rewrites the wires in a form that detailed routing reads as broken (flow/eco_extract.tcl), so it comes
# after the save, and the final stage extracts again from the saved database. The SPEF is read back, because
# extraction alone annotates nothing for timing.
source $::env(FLOW_DIR)/eco_classes.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
file delete $::env(DESIGN_NAME).totCap
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_classes after
