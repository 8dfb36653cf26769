# sikkim_ddp global routing settings

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
# Skip the repair at global route, because its setup repair has no pass limit and thousands of endpoints still fail
# after the tree. Setup and hold are repaired after the tree, and what global route adds is left to the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# Detailed routing and finishing, which only the later stages hash
include $(FLOW_DIR)/finish.mk
