# sikkim_ddp flow settings

export DESIGN_NAME = sikkim_ddp
export PLATFORM = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

include $(FLOW_DIR)/synth.mk

# Floorplan
export TARGET_UTILIZATION = 48
export TARGET_ASPECT_RATIO = 3.5
# Core fixed at the RTL freeze of 29d4cc2, whose synthesis gave it at 48% utilization
export FROZEN_CORE_UM = 146.934 514.080
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export NORTH_BAND_UM = 170
export SOUTH_BAND_UM = 90
export SGE_CHANNEL_UM = 8
export BUS_SPAN_UM = 150
# Set the context regfiles 14 um in from the west edge, so that the stream pins reach the input registers on M4 beside them rather than over them.
export CONTEXT_INSET_UM = 14
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_payload.tcl
# Skip the floorplan's timing repair, because it sees no wires and timing is repaired after placement. Timing-driven global placement strips these buffers anyway.
export REMOVE_ABC_BUFFERS = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Wire estimates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/connect.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/connect.tcl
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl


# Clock tree, routing and finishing
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
