# sikkim_ddp clock tree settings

export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Repair after the tree in POST_CTS_TCL instead, once the memories are on the tree and the port budgets have moved to the mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
