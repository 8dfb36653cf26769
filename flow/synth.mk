# sikkim_ddp synthesis settings

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Memories
MEMORIES = fakeram7_2048x39 fakeram_256x128 fakeregfile_32x46
export MACRO_LIB_DIR ?= $(WORK_HOME)/macro_libs
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(ASAP7_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(MACRO_LIB_DIR)/$(memory).lib)

# Synthesis
# Map at the slow corner, because the platform defaults to the fast one.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 853
# Allow register arrays up to 16 kbit, because the payload FIFO and the tracker are flops by design.
export SYNTH_MEMORY_MAX_BITS = 16384

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
