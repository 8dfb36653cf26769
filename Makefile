# sikkim_ddp build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_VARIANT ?= base
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

BUILD = $(CURDIR)/build/flow
RESULTS = $(BUILD)/results/asap7/sikkim_ddp/$(FLOW_VARIANT)
REPORTS = $(BUILD)/reports/asap7/sikkim_ddp/$(FLOW_VARIANT)
LOGS = $(BUILD)/logs/asap7/sikkim_ddp/$(FLOW_VARIANT)
STAMPS = $(BUILD)/stamps/$(FLOW_VARIANT)
MACRO_LIBS = $(BUILD)/macro_libs

# DFFHQx4 has no scan twin. The platform sets this list itself, so it goes on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synchronizer stages stay plain flops. Yosys names the second stage after the output port.
SCAN_EXCLUDE = *.stage1* *.sync_out* *.rst_n?_DFF_PN0_

# Threads of the ECO's detailed routing
# Runs 4, 14 and 22 found the router's peak memory about the same at 8, 12 and 14 threads (run 24), because it keeps
# every work unit of a batch until the batch ends. Run 33's ECO routing at 12 threads reached 47.7 GB on a machine
# of 47 GB, part of it kept from a failed attempt, with up to 29.6 GB of swap, and its restart from the split stage
# at 8 threads reached 45.0 GB at a fifth of its first iteration, so fewer threads do not make room either. The
# count is hashed into the stage, since a route repeats exactly only at a fixed count.
ECO_CORES ?= $(NUM_CORES)

# CI places its own variant at 8 threads
# Its global placement is neither timing- nor routability-driven, because none of its checks judges slack or congestion.
CI_VARIANT = ci
CI_CORES ?= 8
CI = $(MAKE) --no-print-directory FLOW_VARIANT=$(CI_VARIANT) NUM_CORES=$(CI_CORES)
CI_DB = $(BUILD)/results/asap7/sikkim_ddp/$(CI_VARIANT)/3_3_place_gp.odb
ifeq ($(FLOW_VARIANT),$(CI_VARIANT))
PLACE_SETTINGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SCAN_EXCLUDE="$(SCAN_EXCLUDE)" \
	MACRO_LIB_DIR=$(MACRO_LIBS) \
	$(PLACE_SETTINGS)

TOOLS = $(shell yosys -V; openroad -version 2>/dev/null | head -1)
SYNTH_DB = $(RESULTS)/1_synth.odb
FLOORPLAN_DB = $(RESULTS)/2_floorplan.odb
GLOBAL_DB = $(RESULTS)/3_3_place_gp.odb
DETAIL_DB = $(RESULTS)/3_5_place_dp.odb
PLACE_DB = $(RESULTS)/3_place.odb
CTS_DB = $(RESULTS)/4_cts.odb
GRT_DB = $(RESULTS)/5_1_grt.odb
ROUTE_DB = $(RESULTS)/5_route.odb
ECO_PLACED_DB = $(RESULTS)/5_4_eco_placed.odb
ECO_DB = $(RESULTS)/5_4_eco.odb
FINAL_DB = $(RESULTS)/6_final.odb
GDS = $(RESULTS)/6_final.gds
PICTURE = $(REPORTS)/layout_small.png

.PHONY: synth floorplan global place cts grt route eco final gds handoff picture ci-flow ci-checks early signoff check check-selftest test clean-flow FORCE model route-window

synth: $(SYNTH_DB)
floorplan: $(FLOORPLAN_DB)
global: $(GLOBAL_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(GDS)
picture: $(PICTURE)

# Stage inputs, hashed by content
$(STAMPS)/synth.hash: FORCE
	@scripts/stage_hash.sh $@ $(RTL_FILES) flow/synth.mk flow/synth_keep.tcl flow/flow.sdc constraints/func.sdc scripts/macro_libs.sh -- "$(TOOLS)" "$(FLOW_HOME)" "$(DONT_USE_CELLS)"

$(STAMPS)/floorplan.hash: $(SYNTH_DB) FORCE
	@scripts/stage_hash.sh $@ $(RESULTS)/1_2_yosys.v flow/config.mk flow/wire_rc.tcl flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_payload.tcl -- "$(SCAN_EXCLUDE)"

$(STAMPS)/global.hash: $(FLOORPLAN_DB) FORCE
	@scripts/stage_hash.sh $@ $(STAMPS)/floorplan.hash flow/connect.tcl flow/scan_stitch.tcl flow/scan_trace.tcl -- "$(PLACE_SETTINGS)"

$(STAMPS)/detail.hash: $(GLOBAL_DB) FORCE
	@scripts/stage_hash.sh $@ $(STAMPS)/global.hash

$(STAMPS)/place.hash: $(DETAIL_DB) FORCE
	@scripts/stage_hash.sh $@ $(STAMPS)/detail.hash flow/place_repair.tcl flow/pool_mux_place.tcl flow/place_report.tcl scripts/slack_by_unit.tcl scripts/cell_report.tcl

$(STAMPS)/cts.hash: $(PLACE_DB) FORCE
	@scripts/stage_hash.sh $@ $(STAMPS)/place.hash flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/port_registers.tcl flow/scan_reorder.tcl flow/scan_trace.tcl scripts/clock_report.tcl

$(STAMPS)/grt.hash: $(CTS_DB) FORCE
	@scripts/stage_hash.sh $@ $(STAMPS)/cts.hash flow/route.mk flow/route_pre.tcl flow/clock_rules.tcl flow/route_post.tcl flow/scan_out_gate.tcl

$(STAMPS)/route.hash: $(GRT_DB) FORCE
	@scripts/stage_hash.sh $@ $(STAMPS)/grt.hash flow/finish.mk flow/route_snapshots.tcl flow/route_resume.tcl flow/route_retry.tcl -- "$(DRAFT_ROUTE)"

$(STAMPS)/eco.hash: $(ROUTE_DB) FORCE
	@scripts/stage_hash.sh $@ $(STAMPS)/route.hash flow/eco_extract.tcl flow/eco.tcl flow/eco_classes.tcl flow/eco_clocks.tcl flow/port_registers.tcl -- "$(DRAFT_ROUTE)"

$(STAMPS)/eco_route.hash: $(ECO_PLACED_DB) FORCE
	@scripts/stage_hash.sh $@ $(STAMPS)/eco.hash flow/eco_route.tcl flow/eco_classes.tcl flow/route_retry.tcl flow/route_snapshots.tcl -- "$(DRAFT_ROUTE)" "$(ECO_CORES)"

$(STAMPS)/final.hash: $(ECO_DB) FORCE
	@scripts/stage_hash.sh $@ $(STAMPS)/eco_route.hash

# Synthesis at the slow corner
$(SYNTH_DB): $(STAMPS)/synth.hash
	scripts/macro_libs.sh $(MACRO_LIBS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | head -2

# Outline, memories, pins, scan flops, taps and power grid
$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	@cat $(REPORTS)/floorplan_size.txt $(REPORTS)/scan_swap.txt | grep -v "^  "

# Global placement
# Copy the floorplan over the two pin steps, which find every pin placed by pins.tcl and change nothing.
$(GLOBAL_DB): $(STAMPS)/global.hash
	cp $(FLOORPLAN_DB) $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

# Resizing and detailed placement
$(DETAIL_DB): $(STAMPS)/detail.hash
	$(ORFS) do-3_4_place_resized do-3_5_place_dp

# Timing repair, with slack by unit and the cell mix
$(PLACE_DB): $(STAMPS)/place.hash
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(RESULTS)/3_6_place_repair.odb $@
	$(ORFS) do-3_place.sdc
	scripts/slack_by_unit.tcl $@ > $(REPORTS)/3_place_slack_by_unit.txt
	scripts/cell_report.tcl $@ > $(REPORTS)/3_place_cells.txt
	@cat $(REPORTS)/3_place_summary.txt
	@grep -E "^ *(SLVT|planned size)" $(REPORTS)/3_place_cells.txt
	@head -16 $(REPORTS)/3_place_slack_by_unit.txt | grep -v "^slack_by_unit:"

# Clock trees, memory clocks on the register tree, and timing repair with the port budgets at the mean arrival
$(CTS_DB): $(STAMPS)/cts.hash
	$(ORFS) do-cts
	@cat $(REPORTS)/4_cts_clock.txt

# Global routing with repair and antenna diodes
$(GRT_DB): $(STAMPS)/grt.hash
	$(ORFS) do-5_1_grt
	@grep -A12 "Final congestion report" $(LOGS)/5_1_grt.log | tail -12 || true

# Detailed routing and fill cells
# ROUTE_RESUME names one of the router's snapshots to go on from, relative to the results folder, in place of a
# route from the start.
ROUTE_RESUME ?=
$(ROUTE_DB): $(STAMPS)/route.hash
ifeq ($(ROUTE_RESUME),)
	$(ORFS) do-5_2_route
else
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume ROUTE_RESUME=$(ROUTE_RESUME)
endif
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Hold repair on extracted wires, with incremental placement and routing
# A draft route goes on unchanged, because the ECO's detailed routing would start its first iteration again.
# The repair and placement save the database with the changed nets unrouted, so that a stopped ECO route starts
# again from there.
$(ECO_PLACED_DB): $(STAMPS)/eco.hash
ifeq ($(DRAFT_ROUTE),1)
	cp $(ROUTE_DB) $@
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_4_eco_placed.sdc
else
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@grep "^eco:" $(LOGS)/5_4_eco.log
endif

# ECO_ROUTE_RESUME names a snapshot of the ECO's route to go on from, relative to the results folder.
ECO_ROUTE_RESUME ?=
$(ECO_DB): $(STAMPS)/eco_route.hash
ifeq ($(DRAFT_ROUTE),1)
	cp $(ECO_PLACED_DB) $@
	cp $(RESULTS)/5_4_eco_placed.sdc $(RESULTS)/5_4_eco.sdc
else
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route NUM_CORES=$(ECO_CORES) \
	  ECO_ROUTE_RESUME=$(ECO_ROUTE_RESUME)
	@grep "^eco:" $(LOGS)/5_4_eco_route.log
endif

# Final report, netlist and GDS, from the ECO's database
# The kit has no metal fill rules, so the fill step would only copy its input.
$(FINAL_DB): $(STAMPS)/final.hash
	cp $(ECO_DB) $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds

$(GDS): $(FINAL_DB)

# Hand-off views and reports, from the database that integration receives
# HANDOFF_STAGE is 6_final once the block signs off, or the best routed stage while misses stand. Only 6_final is
# brought up to date through the flow, and another stage is taken as it stands in the variant's results.
HANDOFF_STAGE ?= 6_final
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_DB = $(RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_STAMPS = $(STAMPS)/handoff
HANDOFF_WORK = $(BUILD)/handoff/$(FLOW_VARIANT)
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_RUN = $(ORFS) run HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK)
MACRO_LIB_FILES = $(foreach memory,fakeram7_2048x39 fakeram_256x128 fakeregfile_32x46,$(MACRO_LIBS)/$(memory).lib)
ifeq ($(HANDOFF_STAGE),6_final)
HANDOFF_SOURCE = $(FINAL_DB) $(GDS)
endif

HANDOFF_VIEWS = $(HANDOFF)/sikkim_ddp.gds $(HANDOFF)/sikkim_ddp.lef $(HANDOFF)/sikkim_ddp.v $(HANDOFF)/sikkim_ddp_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sikkim_ddp_$(corner).spef) \
	$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/sikkim_ddp_$(session).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sikkim_ddp_$(mode).sdc)
HANDOFF_REPORTS = $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/reports/timing_$(session).txt) \
	$(HANDOFF)/reports/ir.txt $(HANDOFF)/reports/ir.png

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@ls -l $(HANDOFF) $(HANDOFF)/reports

# Hand-off inputs, hashed by content
.SECONDARY: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_STAMPS)/timing_$(session).hash)
$(HANDOFF_STAMPS)/database.hash: $(HANDOFF_SOURCE) FORCE
	@scripts/stage_hash.sh $@ $(HANDOFF_DB) -- "$(TOOLS)" "$(FLOW_HOME)"

$(HANDOFF_STAMPS)/gds.hash: $(HANDOFF_STAMPS)/database.hash FORCE
	@scripts/stage_hash.sh $@ $(HANDOFF_STAMPS)/database.hash flow/handoff_def.tcl flow/finish.mk

$(HANDOFF_STAMPS)/lef.hash: $(HANDOFF_STAMPS)/database.hash FORCE
	@scripts/stage_hash.sh $@ $(HANDOFF_STAMPS)/database.hash flow/handoff_lef.tcl

$(HANDOFF_STAMPS)/netlist.hash: $(HANDOFF_STAMPS)/database.hash FORCE
	@scripts/stage_hash.sh $@ $(HANDOFF_STAMPS)/database.hash flow/handoff_netlist.tcl

$(HANDOFF_STAMPS)/spef.hash: $(HANDOFF_STAMPS)/database.hash FORCE
	@scripts/stage_hash.sh $@ $(HANDOFF_STAMPS)/database.hash flow/handoff_load.tcl flow/handoff_spef.tcl flow/wire_rc.tcl

$(HANDOFF_STAMPS)/timing_%.hash: $(HANDOFF_STAMPS)/spef.hash FORCE
	@scripts/stage_hash.sh $@ $(HANDOFF_STAMPS)/spef.hash flow/handoff_load.tcl flow/handoff_timing.tcl \
	  constraints/$(word 1,$(subst _, ,$*)).sdc scripts/macro_libs.sh -- $*

$(HANDOFF_STAMPS)/ir.hash: $(HANDOFF_STAMPS)/spef.hash $(HANDOFF_STAMPS)/netlist.hash FORCE
	@scripts/stage_hash.sh $@ $(HANDOFF_STAMPS)/spef.hash $(HANDOFF_STAMPS)/netlist.hash flow/handoff_load.tcl \
	  flow/handoff_ir.tcl flow/layer_rc.tcl constraints/func.sdc scripts/peak_activity.sh scripts/saif_pins.py \
	  scripts/power_config.py scripts/macro_libs.sh signoff/sikkim_ddp.toml signoff/sikkim_ddp.limits.toml \
	  design.json $(RTL_FILES) tb/*.sv tb/models/*.sv

$(MACRO_LIB_FILES) &: scripts/macro_libs.sh
	scripts/macro_libs.sh $(MACRO_LIBS)

# GDS: the flow's own for 6_final, or a stream of the stage's DEF through the flow's KLayout setup
# The DEF goes beside the flow's results, because the KLayout setup finds its LEFs relative to that folder, and a
# DEF elsewhere streams without its vias with only a warning.
HANDOFF_STREAM = handoff-stream: ; $$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$$(DESIGN_NAME) \
	-rd in_def=$(RESULTS)/$(HANDOFF_STAGE).def -rd in_files="$$(GDSOAS_FILES)" -rd seal_file="" \
	-rd out_file=$(HANDOFF)/sikkim_ddp.gds -rd tech_file=$$(OBJECTS_DIR)/klayout.lyt -rd layer_map=$$(GDS_LAYER_MAP) \
	-r $$(UTILS_DIR)/def2stream.py
$(HANDOFF)/sikkim_ddp.gds: $(HANDOFF_STAMPS)/gds.hash
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
ifeq ($(HANDOFF_STAGE),6_final)
	cp $(GDS) $@
else
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_def.tcl RUN_LOG_NAME_STEM=handoff_def \
	  HANDOFF_DEF=$(RESULTS)/$(HANDOFF_STAGE).def
	$(ORFS) do-klayout_tech do-klayout handoff-stream --eval='$(HANDOFF_STREAM)'
endif
	@ls -l $@

# Abstract LEF with the M8 and M9 straps as supply pins
$(HANDOFF)/sikkim_ddp.lef: $(HANDOFF_STAMPS)/lef.hash
	@mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef HANDOFF_LEF=$@

# Netlists with and without the physical-only cells
$(HANDOFF)/sikkim_ddp.v $(HANDOFF)/sikkim_ddp_physical.v &: $(HANDOFF_STAMPS)/netlist.hash
	@mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	  HANDOFF_NETLIST=$(HANDOFF)/sikkim_ddp.v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/sikkim_ddp_physical.v

# Parasitics
# The kit has one set of extraction rules, so the TT and FF files are copies of the one extraction.
$(HANDOFF)/sikkim_ddp_ss.spef: $(HANDOFF_STAMPS)/spef.hash $(MACRO_LIB_FILES)
	@mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_spef.tcl RUN_LOG_NAME_STEM=handoff_spef HANDOFF_CORNER=ss \
	  HANDOFF_SPEF=$@

$(HANDOFF)/sikkim_ddp_tt.spef $(HANDOFF)/sikkim_ddp_ff.spef: $(HANDOFF)/sikkim_ddp_ss.spef
	cp $< $@

# Liberty view and timing report of one mode at one corner, in a session of its own, with the mode's written
# constraints from the SS session
# With several corners loaded, the fast view would get the slow corner's clock-to-output.
$(HANDOFF)/sikkim_ddp_%.lib $(HANDOFF)/reports/timing_%.txt: $(HANDOFF_STAMPS)/timing_%.hash \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sikkim_ddp_$(corner).spef) $(MACRO_LIB_FILES)
	@mkdir -p $(HANDOFF)/reports
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_timing_$* \
	  HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_SPEF=$(HANDOFF)/sikkim_ddp_$(word 2,$(subst _, ,$*)).spef HANDOFF_LIB=$(HANDOFF)/sikkim_ddp_$*.lib \
	  HANDOFF_REPORT=$(HANDOFF)/reports/timing_$*.txt \
	  $(if $(filter %_ss,$*),HANDOFF_SDC=$(HANDOFF)/sikkim_ddp_$(word 1,$(subst _, ,$*)).sdc)
	@grep -E "^(check|setup|hold) " $(HANDOFF)/reports/timing_$*.txt

$(HANDOFF)/sikkim_ddp_%.sdc: $(HANDOFF)/sikkim_ddp_%_ss.lib
	@test -s $@ || (echo "handoff: the SS session of mode $* wrote no $@"; exit 1)

# Static IR drop at the peak workload, with a map of each rail
$(HANDOFF)/reports/ir.txt $(HANDOFF)/reports/ir.png &: $(HANDOFF_STAMPS)/ir.hash $(HANDOFF)/sikkim_ddp.v \
  $(HANDOFF)/sikkim_ddp_ss.spef $(MACRO_LIB_FILES)
	@mkdir -p $(HANDOFF)/reports $(HANDOFF_WORK)
	NUM_CORES=$(NUM_CORES) scripts/peak_activity.sh $(HANDOFF)/sikkim_ddp.v $(HANDOFF_WORK)/peak.saif
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_ir.tcl RUN_LOG_NAME_STEM=handoff_ir HANDOFF_CORNER=ss \
	  HANDOFF_SPEF=$(HANDOFF)/sikkim_ddp_ss.spef HANDOFF_ACTIVITY=$(HANDOFF_WORK)/peak.saif \
	  HANDOFF_REPORT=$(HANDOFF)/reports/ir.txt
	convert $(HANDOFF_WORK)/ir_VDD.png $(HANDOFF_WORK)/ir_VSS.png -resize x480 +append -colors 64 \
	  PNG8:$(HANDOFF)/reports/ir.png
	@grep -E "^(cell|macro|total|rail|VDD|VSS) " $(HANDOFF)/reports/ir.txt

# Layout picture for the README, 240 pixels wide in a 32-colour palette, with the memories outlined
# Draw the final layout, or another stage's with PICTURE_STAGE=3_place
PICTURE_STAGE ?= 6_final
$(PICTURE): $(RESULTS)/$(PICTURE_STAGE).odb flow/picture.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture PICTURE_STAGE=$(PICTURE_STAGE)
	convert $(REPORTS)/layout.png -fill none -stroke yellow -strokewidth 4 -draw "$$(cat $(REPORTS)/layout_macros.txt)" \
	  -resize 240x -colors 32 PNG8:$@
	@ls -l $@

# Flow gate for every landing: through global placement, then the constraint and floorplan checks
ci-flow:
	$(CI) ci-checks

ci-checks: $(GLOBAL_DB)
	scripts/check_constraints $(GLOBAL_DB)
	scripts/check_floorplan $(GLOBAL_DB)

# Bring CI's placed database up to date from any other variant
ifneq ($(FLOW_VARIANT),$(CI_VARIANT))
$(CI_DB): FORCE
	$(CI) global
endif

# Constraints and taps at sign-off's rules, on CI's placed database unless told otherwise
EARLY_DB ?= $(CI_DB)
early: $(EARLY_DB)
	signoff run signoff/sikkim_ddp.toml --early $(EARLY_DB)

# Every stage to GDS, then the sign-off command and the project's own checks
signoff: $(FINAL_DB)
	NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) scripts/signoff.sh

check: $(PLACE_DB)
	scripts/check_floorplan $(PLACE_DB)

check-selftest: $(CI_DB)
	scripts/check_constraints --selftest $(CI_DB)
	scripts/check_floorplan --selftest $(CI_DB)

test: check-selftest
	scripts/unit_cells.tcl --selftest
	ROUTE_RETRY_DB=$(CI_DB) openroad -no_init -exit scripts/route_retry_selftest.tcl

clean-flow:
	rm -rf $(BUILD)/results/asap7/sikkim_ddp/$(FLOW_VARIANT) $(BUILD)/logs/asap7/sikkim_ddp/$(FLOW_VARIANT) $(REPORTS) $(BUILD)/objects/asap7/sikkim_ddp/$(FLOW_VARIANT) $(STAMPS)

FORCE:

# Protocol models, outside CI
model:
	command -v rumur > /dev/null || (apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur)
	$(MAKE) -C model

# Trial route of one window of a routed stage's database, to judge a routing change before a full route
# make route-window WINDOW="x1 y1 x2 y2" WINDOW_NAME=name [WINDOW_TCL=change.tcl] [WINDOW_SOURCE=4_cts.odb]
WINDOW_SOURCE ?= 5_1_grt.odb
WINDOW_LAST_ITERATION ?= 19
WINDOW_TCL ?=
WINDOW_SETTINGS = WINDOW="$(WINDOW)" WINDOW_NAME=$(WINDOW_NAME) WINDOW_SOURCE=$(WINDOW_SOURCE)
route-window:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_window_cut.tcl RUN_LOG_NAME_STEM=window_cut_$(WINDOW_NAME) $(WINDOW_SETTINGS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_window.tcl RUN_LOG_NAME_STEM=window_$(WINDOW_NAME) $(WINDOW_SETTINGS) \
	  WINDOW_TCL=$(abspath $(WINDOW_TCL)) WINDOW_LAST_ITERATION=$(WINDOW_LAST_ITERATION)

# Any flow step by name, for a rerun by hand (make orfs-do-cts FLOW_VARIANT=...)
orfs-%:
	$(ORFS) $*
