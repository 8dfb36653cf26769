# sikkim_ddp routing and finishing settings

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scan_out_gate.tcl
# Skip the repair at global route, because its setup repair has no pass limit and thousands of endpoints still fail
# after the tree. Setup and hold are repaired after the tree, and what global route adds is left to the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# Detailed routing
# Stop after 20 iterations and allow one antenna round, to bound the stage's time at about 170,000 cells. What is
# left goes to the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# Finishing
# The register file has no layout in the kit, so its cell stays empty in the GDS, as the fakerams' do.
export GDS_ALLOW_EMPTY = fake.*
