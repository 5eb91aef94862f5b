# ============================================================================
# flow.mk
# Synthesis and place-and-route targets of both levels
# ============================================================================

include tools/tools.mk

LANES     ?= 5
NUM_CORES ?= 8

FLOW_DIR  := $(CURDIR)/build/flow
KIT_DIR   := $(FLOW_DIR)/kit

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SC_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB     := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB     := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB  := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# Extraction rules of each corner, as sign-off extracts
RCX_DIR      := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_slow     := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_fast     := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
RCX_typical  := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre

# Wire RC of the estimates, fitted to each level's extraction. Both levels'
# script holds the router's crowding factors at 1, since the fitted values
# hold the coupling of crowded wires already. With the factors, the top's
# estimate at global route read the parameter bus along the south channel
# 0.8 ns slower than extracted (R71).
FITTED_RC         := $(CURDIR)/flow/scripts/layer_rc.tcl
LAYER_RC_ras      := $(FITTED_RC_SCRIPT)
LAYER_RC_ras_lane := $(FITTED_RC_SCRIPT)

SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF     := $(KIT_DIR)/$(SRAM).lef
PLACE_HOOKS  := $(addprefix $(CURDIR)/flow/scripts/,scan_stitch.tcl place_repair.tcl)
CTS_HOOKS    := $(CURDIR)/flow/scripts/post_cts.tcl
GRT_HOOKS    := $(CURDIR)/flow/scripts/route_antennas.tcl
ROUTE_HOOKS  := $(CURDIR)/flow/scripts/route_antennas_final.tcl
FLOORPLAN_SECTIONS := preamble,Design,Views,Floorplan
SRAM_LIB     := $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib

# The RTL of each level as its design file lists it
rtl_files = $(addprefix $(CURDIR)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

# Stage of the lane that the top's views are written from: 4_cts, or
# 6_final once the lane is routed
LANE_VIEW_STAGE ?= 6_final

.PHONY: flow-place flow-cts flow-grt flow-route ras_lane-synth ras_lane-place \
	ras_lane-views ras-synth ras-place $(foreach level,ras_lane ras,\
	$(addprefix $(level)-,cts grt route eco final))

flow-place: ras_lane-place ras-place
flow-cts:   ras_lane-cts ras-cts
flow-grt:   ras_lane-grt ras-grt
flow-route: ras_lane-final ras-final

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Replace a file by FILE.new only where the content differs
update = if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi

# $(call stage_key,LEVEL,STAGE,FIRST_RESULT,FILES,WORDS): a stage runs again
# when the content of its inputs changes, not their dates. Its first result
# is removed, and the flow's own rules redo it and every later stage.
stage_key = mkdir -p $(FLOW_DIR)/$(1)/keys; \
	key=$$( (cat $(4); echo "$(5)") | sha256sum | cut -d' ' -f1); \
	if [ "$$key" != "$$(cat $(FLOW_DIR)/$(1)/keys/$(2) 2>/dev/null)" ]; then \
		echo "$(1): inputs of $(2) changed"; rm -f $(3); \
		echo $$key > $(FLOW_DIR)/$(1)/keys/$(2); \
	fi

# $(call when_changed,LEVEL,NAME,INPUTS,COMMANDS): COMMANDS run unless
# INPUTS hold the content that they last succeeded on. A missing input fails.
when_changed = ( mkdir -p $(FLOW_DIR)/$(1)/keys && \
	key=$$(cat $(3) | sha256sum | cut -d' ' -f1) && \
	if [ "$$key" != "$$(cat $(FLOW_DIR)/$(1)/keys/$(2) 2>/dev/null)" ]; then \
		rm -f $(FLOW_DIR)/$(1)/keys/$(2) && { $(4); } && echo $$key > $(FLOW_DIR)/$(1)/keys/$(2); \
	fi )

# $(call section_key,CONFIG,SECTIONS): hash of the named sections of a
# config.mk (its lines ahead of the first section are named "preamble"), so
# that a setting restarts the flow only at its own stage
section_key = $(shell awk -v want='$(2)' 'BEGIN { section = "preamble" } \
	/^\# -+$$/ { header = !header; next } \
	header { sub(/^\# /, ""); section = $$0; next } \
	index("," want ",", "," section ",") { print }' $(1) | sha256sum | cut -c1-16)

# $(call orfs,LEVEL,FILES): the stock flow on one level, with the generated
# cell lists. Its inputs are given with -o, since stage_key decides on them
# by content.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_DIR)/$(1) \
	RESULTS_DIR=$(FLOW_DIR)/$(1)/results LOG_DIR=$(FLOW_DIR)/$(1)/logs \
	REPORTS_DIR=$(FLOW_DIR)/$(1)/reports OBJECTS_DIR=$(FLOW_DIR)/$(1)/objects \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) LANES=$(LANES) RCX_RULES=$(RCX_slow) \
	DETAILED_ROUTE_ARGS="$(PNR_ROUTE_ARGS)" \
	DONT_USE_CELLS="$(call cell_list,dont_use)" CTS_BUF_LIST="$(call cell_list,tree)" \
	LAYER_PARASITICS_FILE=$(LAYER_RC_$(1)) $(foreach file,$(2),-o $(file))

# $(call install_synth,LEVEL,SDC): the netlist and SDC where the flow's own
# synthesis would leave them
install_synth = mkdir -p $(FLOW_DIR)/$(1)/results && \
	cp $(FLOW_DIR)/$(1)/synth/$(1).v $(FLOW_DIR)/$(1)/results/1_synth.v && \
	cp $(FLOW_DIR)/$(1)/synth/$(1).v $(FLOW_DIR)/$(1)/results/1_2_yosys.v && \
	cp $(2) $(FLOW_DIR)/$(1)/results/1_2_yosys.sdc

# $(call outputs,LEVEL,LEFS,SLOW_LIBS,SDC): DEF, picture and summary of the
# placed level
outputs = $(call when_changed,$(1),place_outputs,$(FLOW_DIR)/$(1)/results/3_place.odb $(4) \
		$(addprefix $(CURDIR)/flow/scripts/,write_def.tcl report_place.tcl save_image.tcl), \
		STAGE_ODB=$(FLOW_DIR)/$(1)/results/3_place.odb STAGE_DEF=$(FLOW_DIR)/$(1)/results/3_place.def \
		$(call pnr_script,$(CURDIR)/flow/scripts/write_def.tcl,$(FLOW_DIR)/$(1)/logs/write_def.log,$(NUM_CORES)) && \
		STAGE_ODB=$(FLOW_DIR)/$(1)/results/3_place.odb REPORT_LIBS="$(3)" LEVEL_SDC=$(4) \
		DESIGN_NAME=$(1) LAYER_PARASITICS_FILE=$(LAYER_RC_$(1)) \
		PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call pnr_script,$(CURDIR)/flow/scripts/report_place.tcl,$(FLOW_DIR)/$(1)/reports/place_slow.rpt,$(NUM_CORES)) && \
		grep '^summary' $(FLOW_DIR)/$(1)/reports/place_slow.rpt && \
		IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(2)" IMAGE_DEF=$(FLOW_DIR)/$(1)/results/3_place.def \
		IMAGE_PNG=$(FLOW_DIR)/$(1)/$(1)_place.png \
		$(call viewer_script,$(CURDIR)/flow/scripts/save_image.tcl,$(FLOW_DIR)/$(1)/logs/save_image.log))

# $(call finals,LEVEL,LEFS): final.def and final.gds, whose pin shapes
# are copied from datatype 16 to 20, and a picture of the routed level
finals = $(call when_changed,$(1),finals,$(addprefix $(FLOW_DIR)/$(1)/results/,6_final.gds 6_final.def) \
		$(addprefix $(CURDIR)/flow/scripts/,gds_pins.py save_image.tcl), \
		cp $(FLOW_DIR)/$(1)/results/6_final.def $(FLOW_DIR)/$(1)/results/final.def && \
		$(PYTHON_EXE) $(CURDIR)/flow/scripts/gds_pins.py $(FLOW_DIR)/$(1)/results/6_final.gds \
			$(FLOW_DIR)/$(1)/results/final.gds.new && \
		mv $(FLOW_DIR)/$(1)/results/final.gds.new $(FLOW_DIR)/$(1)/results/final.gds && \
		IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(2)" IMAGE_DEF=$(FLOW_DIR)/$(1)/results/final.def \
		IMAGE_PNG=$(FLOW_DIR)/$(1)/$(1)_final.png \
		$(call viewer_script,$(CURDIR)/flow/scripts/save_image.tcl,$(FLOW_DIR)/$(1)/logs/save_image_final.log))

# $(call stage_def,LEVEL,STAGE): DEF of a saved stage, for pictures and checks
stage_def = $(call when_changed,$(1),def_$(2),$(FLOW_DIR)/$(1)/results/$(2).odb $(CURDIR)/flow/scripts/write_def.tcl, \
		STAGE_ODB=$(FLOW_DIR)/$(1)/results/$(2).odb STAGE_DEF=$(FLOW_DIR)/$(1)/results/$(2).def \
		$(call pnr_script,$(CURDIR)/flow/scripts/write_def.tcl,$(FLOW_DIR)/$(1)/logs/write_def_$(2).log,$(NUM_CORES)))

# $(call timing,LEVEL,STAGE,PARASITICS,SDC,CORNER,LIBS): setup and hold of a
# saved stage at one corner, in reports/STAGE_CORNER.rpt
timing = STAGE_ODB=$(FLOW_DIR)/$(1)/results/$(2).odb STAGE_PARASITICS=$(3) LEVEL_SDC=$(4) \
	DESIGN_NAME=$(1) LAYER_PARASITICS_FILE=$(LAYER_RC_$(1)) \
	EXTRACT_RULES=$(RCX_$(5)) \
	REPORT_CORNER=$(5) REPORT_LIBS="$(6)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call pnr_script,$(CURDIR)/flow/scripts/report_timing.tcl,$(FLOW_DIR)/$(1)/reports/$(2)_$(5).rpt,$(NUM_CORES)) && \
	grep '^summary' $(FLOW_DIR)/$(1)/reports/$(2)_$(5).rpt

# $(call extract,LEVEL,CORNER): parasitics of a routed level at one corner,
# 6_final_CORNER.spef, extracted from its DEF as sign-off extracts. The
# router's own extraction left the wires out of the timer.
extract = $(call when_changed,$(1),extract_$(2),$(FLOW_DIR)/$(1)/results/final.def $(LEFS_$(1)) $(RCX_$(2)) \
	$(CURDIR)/flow/scripts/extract.tcl, \
	EXTRACT_DEF=$(FLOW_DIR)/$(1)/results/final.def EXTRACT_LEFS="$(LEFS_$(1))" \
	EXTRACT_RULES=$(RCX_$(2)) EXTRACT_SPEF=$(FLOW_DIR)/$(1)/results/6_final_$(2).spef \
	$(call viewer_script,$(CURDIR)/flow/scripts/extract.tcl,$(FLOW_DIR)/$(1)/logs/extract_$(2).log))

# $(call view,LEVEL,STAGE,SDC,CORNER,LIBS,EXTRA): one timing view of a level,
# in a session of its own, with the corner's extracted parasitics once routed
view = VIEW_LIBS="$(5)" VIEW_ODB=$(FLOW_DIR)/$(1)/results/$(2).odb LEVEL_SDC=$(3) \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBRARY=$(1)_$(4) \
	VIEW_PARASITICS=$(if $(filter 6_final,$(2)),extract,placement) \
	VIEW_SPEF=$(FLOW_DIR)/$(1)/results/6_final_$(4).spef \
	VIEW_LIB=$(FLOW_DIR)/$(1)/results/$(1)_$(4).lib.new \
	VIEW_ARRIVAL=$(FLOW_DIR)/$(1)/results/$(1)_$(4).arrival.new $(6) \
	$(call pnr_script,$(CURDIR)/flow/scripts/write_views.tcl,$(FLOW_DIR)/$(1)/logs/views_$(4).log,$(NUM_CORES))

# $(call routed_timing,LEVEL,SDC,CORNER,LIBS): setup and hold of a routed
# level with its extracted parasitics
routed_timing = $(call extract,$(1),$(3)) && \
	STAGE_ODB=$(FLOW_DIR)/$(1)/results/6_final.odb STAGE_PARASITICS=extract \
	STAGE_SPEF=$(FLOW_DIR)/$(1)/results/6_final_$(3).spef LEVEL_SDC=$(2) \
	REPORT_CORNER=$(3) REPORT_LIBS="$(4)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call pnr_script,$(CURDIR)/flow/scripts/report_timing.tcl,$(FLOW_DIR)/$(1)/reports/6_final_$(3).rpt,$(NUM_CORES)) && \
	grep '^summary' $(FLOW_DIR)/$(1)/reports/6_final_$(3).rpt

# $(call eco,LEVEL,SDC,SLOW_LIBS,FAST_LIBS): the timing ECO on the routed
# database. 5_route.odb is extracted at both corners as sign-off extracts
# and replaced only where the ECO changed it. The key holds the content of
# the database that the ECO left, and the ECO's own inputs are in the key of
# the route stage, so that a change to them routes again from clean.
# ECO_KEEP_ORIGINS is in the ECO's key alone, since a functional ECO must
# not route its level again.
ECO_DIR = $(FLOW_DIR)/$(1)/eco
ECO_HOOKS := $(addprefix $(CURDIR)/flow/scripts/,eco_timing.tcl setup_figures.tcl corner_modes.tcl \
	write_def.tcl extract.tcl)
eco_key = ( sha256sum < $(FLOW_DIR)/$(1)/results/5_route.odb; echo "$(ECO_KEEP_ORIGINS)" ) | sha256sum | cut -d' ' -f1
eco = ( mkdir -p $(FLOW_DIR)/$(1)/keys && \
	key=$$( $(call eco_key,$(1)) ) && \
	if [ "$$key" != "$$(cat $(FLOW_DIR)/$(1)/keys/eco 2>/dev/null)" ]; then \
	rm -f $(FLOW_DIR)/$(1)/keys/eco && mkdir -p $(ECO_DIR) && rm -f $(ECO_DIR)/5_route_eco.odb && \
	STAGE_ODB=$(FLOW_DIR)/$(1)/results/5_route.odb STAGE_DEF=$(ECO_DIR)/5_route.def \
	$(call pnr_script,$(CURDIR)/flow/scripts/write_def.tcl,$(ECO_DIR)/write_def.log,$(NUM_CORES)) && \
	$(foreach corner,slow fast,EXTRACT_DEF=$(ECO_DIR)/5_route.def EXTRACT_LEFS="$(LEFS_$(1))" \
		EXTRACT_RULES=$(RCX_$(corner)) EXTRACT_SPEF=$(ECO_DIR)/5_route_$(corner).spef \
		$(call viewer_script,$(CURDIR)/flow/scripts/extract.tcl,$(ECO_DIR)/extract_$(corner).log) && ) \
	ECO_ODB=$(FLOW_DIR)/$(1)/results/5_route.odb ECO_OUT=$(ECO_DIR)/5_route_eco.odb \
	ECO_SLOW_LIBS="$(3)" ECO_FAST_LIBS="$(4)" LEVEL_SDC=$(2) \
	ECO_SLOW_SPEF=$(ECO_DIR)/5_route_slow.spef ECO_FAST_SPEF=$(ECO_DIR)/5_route_fast.spef \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_CORNER_MODES=$(ECO_CORNER_MODES_$(1)) ECO_KEEP_ORIGINS=$(ECO_KEEP_ORIGINS) \
	ECO_DRC_REPORT=$(ECO_DIR)/eco_drc.rpt LAYER_PARASITICS_FILE=$(LAYER_RC_$(1)) \
	PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
	FILL_CELLS="$(FILL_CELLS)" ECO_ROUTE_ARGS="$(PNR_ANTENNA_ARGS)" DONT_USE_CELLS="$(call cell_list,dont_use)" \
	$(call pnr_script,$(CURDIR)/flow/scripts/eco_timing.tcl,$(ECO_DIR)/eco.log,$(NUM_CORES)) && \
	grep '^eco' $(ECO_DIR)/eco.log && \
	if [ -f $(ECO_DIR)/5_route_eco.odb ]; then mv $(ECO_DIR)/5_route_eco.odb $(FLOW_DIR)/$(1)/results/5_route.odb; fi && \
	$(call eco_key,$(1)) > $(FLOW_DIR)/$(1)/keys/eco; \
	fi )

# Margins that the ECO mends to, at the sign-off corners and extraction.
# The setup margin holds for the endpoints other than latches and for each
# latch's borrowing against the most that it may borrow.
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN  ?= 0.03
FILL_CELLS       := $(addprefix sky130_fd_sc_hd__fill_,1 2 4 8)

# 1 for a functional ECO on a released layout: every cell keeps its origin
ECO_KEEP_ORIGINS ?=

# The top's clk ports count from the control registers' mean, a number of
# each corner, so its ECO times each corner in a mode of its own
ECO_CORNER_MODES_ras_lane := 0
ECO_CORNER_MODES_ras      := 1

LEFS_ras_lane = $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
LEFS_ras      = $(TECH_LEF) $(SC_LEF) $(LANE_RESULTS)/ras_lane.lef

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------
# Don't-use, clock, tree and hold-fix cells, generated from the installed
# slow Liberty at build time. DONT_USE adds to the platform's own list and
# never takes a cell off it. Synthesis and the flow read the lists, not
# these patterns, so that a cell the kit drops stops the build.
DONT_USE      := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
CELL_LIST_DIR := $(KIT_DIR)/lists
CELL_LISTS    := $(addprefix $(CELL_LIST_DIR)/,dont_use.txt clock.txt tree.txt hold.txt)

# $(call cell_list,NAME): the cells of one list, read when a recipe runs
cell_list = $(or $(shell sed '/^\#/d' $(CELL_LIST_DIR)/$(1).txt 2>/dev/null),\
	$(error no $(1) cell list in $(CELL_LIST_DIR)))

$(CELL_LISTS) &: $(CURDIR)/scripts/cell_lists.py $(SLOW_LIB) $(PLATFORM_DIR)/config.mk $(CURDIR)/flow.mk
	python3 $(CURDIR)/scripts/cell_lists.py --liberty $(SLOW_LIB) --platform-config $(PLATFORM_DIR)/config.mk \
		--project-make $(CURDIR)/flow.mk --out $(CELL_LIST_DIR)

# ----------------------------------------------------------------------------
# Run copies of the SRAM views
# ----------------------------------------------------------------------------
# The Liberty limits address and mask pins to a 0.04 ns slew that no cell
# meets, and the LEF has no antenna values. The SDC sets the slew limit.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@.new
	$(call update,$@)

$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.new
	$(call update,$@)

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
LANE_DIR     := $(FLOW_DIR)/ras_lane
LANE_RESULTS := $(LANE_DIR)/results
LANE_RTL     := $(call rtl_files,ras_lane)
LANE_SDC     := $(CURDIR)/constraints/ras_lane_func.sdc
LANE_SDCS    := $(LANE_SDC) $(CURDIR)/constraints/ras_lane_ports.sdc
LANE_CONFIG  := $(CURDIR)/flow/ras_lane/config.mk
LANE_HOOKS   := $(addprefix $(CURDIR)/flow/scripts/,lane_pins.tcl scan_swap.tcl \
                lane_macros.tcl lane_regions.tcl tapcell.tcl lane_pdn.tcl)
LANE_VIEWS   := $(addprefix $(LANE_RESULTS)/ras_lane,.lef _slow.lib _fast.lib _typical.lib \
                _slow.arrival _fast.arrival _typical.arrival)
LANE_PLACE_HOOKS := $(CURDIR)/flow/scripts/store_entries.tcl $(PLACE_HOOKS)

# The settings of synthesis are in flow.mk and the tools' make include,
# which are part of its key.
ras_lane-synth: $(SRAM_LIB) $(SRAM_LEF) $(CELL_LISTS)
	@$(call when_changed,ras_lane,synthesis,$(LANE_RTL) $(LANE_SDCS) $(SYNTH_SCRIPT) $(SRAM_LIB) $(SRAM_LEF) \
		$(CELL_LIST_DIR)/dont_use.txt $(CURDIR)/flow.mk $(CURDIR)/tools/tools.mk, \
		mkdir -p $(LANE_DIR)/synth && \
		DESIGN_NAME=ras_lane VERILOG_FILES="$(LANE_RTL)" \
		LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
		ADDITIONAL_LEFS=$(SRAM_LEF) DONT_USE_CELLS="$(call cell_list,dont_use)" SDC_FILE=$(LANE_SDC) \
		NUM_CORES=$(NUM_CORES) SYNTH_OUTPUT=$(LANE_DIR)/synth/ras_lane.v.new \
		$(call synthesize,$(LANE_DIR)/synth/synth.log) && \
		$(call update,$(LANE_DIR)/synth/ras_lane.v))

ras_lane-place: ras_lane-synth
	$(call install_synth,ras_lane,$(LANE_SDC))
	@$(call stage_key,ras_lane,synth,$(LANE_RESULTS)/1_synth.odb,$(LANE_DIR)/synth/ras_lane.v $(LANE_SDCS) $(SRAM_LIB) $(SRAM_LEF))
	@$(call stage_key,ras_lane,floorplan,$(LANE_RESULTS)/2_1_floorplan.odb,$(LANE_HOOKS) $(CELL_LIST_DIR)/dont_use.txt,$(call section_key,$(LANE_CONFIG),$(FLOORPLAN_SECTIONS)))
	@$(call stage_key,ras_lane,place,$(LANE_RESULTS)/3_1_place_gp_skip_io.odb,$(LANE_PLACE_HOOKS) $(LAYER_RC_ras_lane) $(FITTED_RC),$(call section_key,$(LANE_CONFIG),Placement))
	$(call orfs,ras_lane,$(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc \
		$(LANE_HOOKS) $(LANE_PLACE_HOOKS) $(SRAM_LIB) $(SRAM_LEF)) place
	@$(call outputs,ras_lane,$(SRAM_LEF),$(SLOW_LIB) $(SRAM_LIB),$(LANE_SDC))

# Clock tree, global route, detailed route and fill, final DEF and GDS
LANE_CTS_HOOKS   := $(CTS_HOOKS) $(CURDIR)/flow/scripts/lane_clock_balance.tcl
LANE_GRT_HOOKS   := $(GRT_HOOKS) $(CURDIR)/flow/scripts/lane_route.tcl
LANE_ORFS_INPUTS := $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc \
	$(LANE_HOOKS) $(LANE_PLACE_HOOKS) $(LANE_CTS_HOOKS) $(LANE_GRT_HOOKS) $(ROUTE_HOOKS) $(SRAM_LIB) $(SRAM_LEF)

ras_lane-cts: ras_lane-place
	@$(call stage_key,ras_lane,cts,$(LANE_RESULTS)/4_1_cts.odb,$(LANE_CTS_HOOKS) $(CELL_LIST_DIR)/tree.txt,$(call section_key,$(LANE_CONFIG),Clock tree))
	$(call orfs,ras_lane,$(LANE_ORFS_INPUTS)) cts
	@$(call stage_def,ras_lane,4_cts)

ras_lane-grt: ras_lane-cts
	@$(call stage_key,ras_lane,grt,$(LANE_RESULTS)/5_1_grt.odb,$(LANE_GRT_HOOKS),$(call section_key,$(LANE_CONFIG),Global route))
	$(call orfs,ras_lane,$(LANE_ORFS_INPUTS)) grt
	@$(call stage_def,ras_lane,5_1_grt)
	@$(call timing,ras_lane,5_1_grt,global,$(LANE_SDC),slow,$(SLOW_LIB) $(SRAM_LIB))
	@$(call timing,ras_lane,5_1_grt,global,$(LANE_SDC),fast,$(FAST_LIB) $(SRAM_LIB))

ras_lane-route: ras_lane-grt
	@$(call stage_key,ras_lane,route,$(LANE_RESULTS)/5_2_route.odb,$(ROUTE_HOOKS) $(ECO_HOOKS),$(call section_key,$(LANE_CONFIG),Detailed route and finish) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CORNER_MODES_ras_lane))
	$(call orfs,ras_lane,$(LANE_ORFS_INPUTS)) route

ras_lane-eco: ras_lane-route
	@$(call eco,ras_lane,$(LANE_SDC),$(SLOW_LIB) $(SRAM_LIB),$(FAST_LIB) $(SRAM_LIB))

ras_lane-final: ras_lane-eco
	$(call orfs,ras_lane,$(LANE_ORFS_INPUTS)) finish
	@$(call finals,ras_lane,$(SRAM_LEF))
	@$(call routed_timing,ras_lane,$(LANE_SDC),slow,$(SLOW_LIB) $(SRAM_LIB))
	@$(call routed_timing,ras_lane,$(LANE_SDC),fast,$(FAST_LIB) $(SRAM_LIB))

# The top reads the lane through its abstract and one timing view a
# corner, each written in a session of its own.
ras_lane-views: $(if $(filter 6_final,$(LANE_VIEW_STAGE)),ras_lane-final,ras_lane-cts)
	$(foreach corner,slow fast typical,$(call extract,ras_lane,$(corner)) && ) \
	$(call when_changed,ras_lane,views,$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb \
		$(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_RESULTS)/6_final_*.spef) \
		$(LANE_SDCS) $(SLOW_LIB) $(FAST_LIB) $(TYPICAL_LIB) $(SRAM_LIB) $(CURDIR)/flow/scripts/write_views.tcl, \
		$(call view,ras_lane,$(LANE_VIEW_STAGE),$(LANE_SDC),slow,$(SLOW_LIB) $(SRAM_LIB),VIEW_LEF=$(LANE_RESULTS)/ras_lane.lef.new) && \
		$(call view,ras_lane,$(LANE_VIEW_STAGE),$(LANE_SDC),fast,$(FAST_LIB) $(SRAM_LIB)) && \
		$(call view,ras_lane,$(LANE_VIEW_STAGE),$(LANE_SDC),typical,$(TYPICAL_LIB) $(SRAM_LIB)) && \
		for file in $(LANE_VIEWS); do $(call update,$$file); done)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_DIR     := $(FLOW_DIR)/ras
TOP_RESULTS := $(TOP_DIR)/results
TOP_RTL     := $(call rtl_files,ras)
TOP_SDC     := $(CURDIR)/constraints/ras_func.sdc
TOP_SDCS    := $(TOP_SDC) $(CURDIR)/constraints/ras_ports.sdc
TOP_CONFIG  := $(CURDIR)/flow/ras/config.mk
TOP_HOOKS   := $(addprefix $(CURDIR)/flow/scripts/,top_pins.tcl scan_swap.tcl \
               top_macros.tcl tapcell.tcl top_pdn.tcl top_pdn_ends.tcl)

# Synthesis of the top takes seconds, so it runs each time; the netlist is
# replaced only where it changed.
ras-synth: ras_lane-views $(CELL_LISTS)
	mkdir -p $(TOP_DIR)/synth
	DESIGN_NAME=ras VERILOG_FILES="$(TOP_RTL)" VERILOG_TOP_PARAMS="LANES $(LANES)" \
	SYNTH_BLACKBOXES=ras_lane LIB_FILES="$(SLOW_LIB) $(LANE_RESULTS)/ras_lane_slow.lib" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS=$(LANE_RESULTS)/ras_lane.lef \
	DONT_USE_CELLS="$(call cell_list,dont_use)" SDC_FILE=$(TOP_SDC) \
	NUM_CORES=$(NUM_CORES) SYNTH_OUTPUT=$(TOP_DIR)/synth/ras.v.new \
	$(call synthesize,$(TOP_DIR)/synth/synth.log)
	$(call update,$(TOP_DIR)/synth/ras.v)

ras-place: ras-synth
	$(call install_synth,ras,$(TOP_SDC))
	@$(call stage_key,ras,synth,$(TOP_RESULTS)/1_synth.odb,$(TOP_DIR)/synth/ras.v $(TOP_SDCS) $(LANE_VIEWS))
	@$(call stage_key,ras,floorplan,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_HOOKS) $(CELL_LIST_DIR)/dont_use.txt,LANES=$(LANES) $(call section_key,$(TOP_CONFIG),$(FLOORPLAN_SECTIONS)))
	@$(call stage_key,ras,place,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb,$(PLACE_HOOKS) $(LAYER_RC_ras) $(FITTED_RC),$(call section_key,$(TOP_CONFIG),Placement))
	$(call orfs,ras,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
		$(TOP_HOOKS) $(PLACE_HOOKS) $(LANE_VIEWS)) place
	@$(call outputs,ras,$(LANE_RESULTS)/ras_lane.lef,$(SLOW_LIB) $(LANE_RESULTS)/ras_lane_slow.lib,$(TOP_SDC))

TOP_CTS_HOOKS   := $(addprefix $(CURDIR)/flow/scripts/,top_clock_tree.tcl top_clock_balance.tcl \
                   corner_modes.tcl)
TOP_GRT_HOOKS   := $(GRT_HOOKS) $(CURDIR)/flow/scripts/top_lane_diodes.tcl
TOP_ORFS_INPUTS := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
	$(TOP_HOOKS) $(PLACE_HOOKS) $(TOP_CTS_HOOKS) $(TOP_GRT_HOOKS) $(ROUTE_HOOKS) $(LANE_VIEWS)

ras-cts: ras-place
	@$(call stage_key,ras,cts,$(TOP_RESULTS)/4_1_cts.odb,$(TOP_CTS_HOOKS) $(CELL_LIST_DIR)/tree.txt,$(call section_key,$(TOP_CONFIG),Clock tree))
	$(call orfs,ras,$(TOP_ORFS_INPUTS)) cts
	@$(call stage_def,ras,4_cts)

ras-grt: ras-cts
	@$(call stage_key,ras,grt,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_GRT_HOOKS),$(call section_key,$(TOP_CONFIG),Global route))
	$(call orfs,ras,$(TOP_ORFS_INPUTS)) grt
	@$(call stage_def,ras,5_1_grt)
	@$(call timing,ras,5_1_grt,global,$(TOP_SDC),slow,$(SLOW_LIB) $(LANE_RESULTS)/ras_lane_slow.lib)
	@$(call timing,ras,5_1_grt,global,$(TOP_SDC),fast,$(FAST_LIB) $(LANE_RESULTS)/ras_lane_fast.lib)

ras-route: ras-grt
	@$(call stage_key,ras,route,$(TOP_RESULTS)/5_2_route.odb,$(ROUTE_HOOKS) $(ECO_HOOKS),$(call section_key,$(TOP_CONFIG),Detailed route and finish) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CORNER_MODES_ras))
	$(call orfs,ras,$(TOP_ORFS_INPUTS)) route

# The top's GDS takes in the lane's final GDS
ras-eco: ras-route
	@$(call eco,ras,$(TOP_SDC),$(SLOW_LIB) $(LANE_RESULTS)/ras_lane_slow.lib,$(FAST_LIB) $(LANE_RESULTS)/ras_lane_fast.lib)

ras-final: ras-eco ras_lane-final
	$(call orfs,ras,$(TOP_ORFS_INPUTS) $(LANE_RESULTS)/final.gds) finish
	@$(call finals,ras,$(LANE_RESULTS)/ras_lane.lef)
	@$(call routed_timing,ras,$(TOP_SDC),slow,$(SLOW_LIB) $(LANE_RESULTS)/ras_lane_slow.lib)
	@$(call routed_timing,ras,$(TOP_SDC),fast,$(FAST_LIB) $(LANE_RESULTS)/ras_lane_fast.lib)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The block as the chip receives it: GDS, abstract LEF, one timing view a
# corner, netlists and parasitics of both levels, and the constraints
HANDOFF_DIR := $(CURDIR)/build/handoff
TOP_VIEWS   := $(addprefix $(TOP_RESULTS)/ras,.lef _slow.lib _fast.lib _typical.lib \
               _slow.arrival _fast.arrival _typical.arrival)

.PHONY: ras-views handoff

ras-views: ras-final
	$(foreach corner,slow fast typical,$(call extract,ras,$(corner)) && ) \
	$(call when_changed,ras,views,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final_*.spef $(TOP_SDCS) \
		$(SLOW_LIB) $(FAST_LIB) $(TYPICAL_LIB) $(LANE_VIEWS) $(CURDIR)/flow/scripts/write_views.tcl, \
		$(call view,ras,6_final,$(TOP_SDC),slow,$(SLOW_LIB) $(LANE_RESULTS)/ras_lane_slow.lib,VIEW_LEF=$(TOP_RESULTS)/ras.lef.new) && \
		$(call view,ras,6_final,$(TOP_SDC),fast,$(FAST_LIB) $(LANE_RESULTS)/ras_lane_fast.lib) && \
		$(call view,ras,6_final,$(TOP_SDC),typical,$(TYPICAL_LIB) $(LANE_RESULTS)/ras_lane_typical.lib) && \
		for file in $(TOP_VIEWS); do $(call update,$$file); done)

# $(call resolved_sdc,LEVEL,MODE,CORNER): the mode's constraints written out
# on the final layout at one corner, with the budgets as numbers
VIEW_LIBS_ras_lane = $(SRAM_LIB)
VIEW_LIBS_ras      = $(LANE_RESULTS)/ras_lane_$(1).lib
LIB_slow    := $(SLOW_LIB)
LIB_fast    := $(FAST_LIB)
LIB_typical := $(TYPICAL_LIB)
resolved_sdc = VIEW_LIBS="$(LIB_$(3)) $(call VIEW_LIBS_$(1),$(3))" \
	VIEW_ODB=$(FLOW_DIR)/$(1)/results/6_final.odb VIEW_SPEF=$(FLOW_DIR)/$(1)/results/6_final_$(3).spef \
	LEVEL_SDC=$(CURDIR)/constraints/$(1)_$(2).sdc RESOLVED_SDC=$(HANDOFF_DIR)/sdc/resolved/$(1)_$(2)_$(3).sdc \
	$(call pnr_script,$(CURDIR)/flow/scripts/write_sdc.tcl,$(HANDOFF_DIR)/sdc/resolved/$(1)_$(2)_$(3).log,$(NUM_CORES)) && \
	rm $(HANDOFF_DIR)/sdc/resolved/$(1)_$(2)_$(3).log

handoff: ras-views
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef \
		$(HANDOFF_DIR)/lib $(HANDOFF_DIR)/verilog $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc
	cp $(TOP_RESULTS)/final.gds $(HANDOFF_DIR)/gds/ras.gds
	cp $(TOP_RESULTS)/ras.lef $(LANE_RESULTS)/ras_lane.lef $(HANDOFF_DIR)/lef/
	cp $(filter %.lib %.arrival,$(TOP_VIEWS) $(LANE_VIEWS)) $(HANDOFF_DIR)/lib/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/verilog/ras.v
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF_DIR)/verilog/ras_lane.v
	for corner in slow fast typical; do \
		cp $(TOP_RESULTS)/6_final_$$corner.spef $(HANDOFF_DIR)/spef/ras_$$corner.spef && \
		cp $(LANE_RESULTS)/6_final_$$corner.spef $(HANDOFF_DIR)/spef/ras_lane_$$corner.spef; \
	done
	cp $(TOP_SDCS) $(CURDIR)/constraints/ras_shift.sdc $(HANDOFF_DIR)/sdc/
	cp $(LANE_SDCS) $(CURDIR)/constraints/ras_lane_shift.sdc $(HANDOFF_DIR)/sdc/
	mkdir -p $(HANDOFF_DIR)/sdc/resolved
	$(foreach level,ras_lane ras,$(foreach mode,func shift,$(foreach corner,slow fast typical,\
		$(call resolved_sdc,$(level),$(mode),$(corner)) && ))) true
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	cat $(HANDOFF_DIR)/MANIFEST
