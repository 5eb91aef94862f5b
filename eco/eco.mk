# ============================================================================
# eco.mk
# Tone reversal as a functional ECO on the released layouts
# ============================================================================

ECO_NAME     := tone
ECO_PATCH    := $(CURDIR)/eco/$(ECO_NAME).patch
ECO_SOURCE   := $(CURDIR)/build/eco/$(ECO_NAME)
ECO_COPIED   := rtl model tb tests designs
ECO_SCRIPTS  := $(addprefix $(CURDIR)/flow/scripts/,eco_function.tcl write_def.tcl)
ECO_LANE     := ras_lane_$(ECO_NAME)
ECO_TOP      := ras_$(ECO_NAME)

.PHONY: eco eco-source eco-frozen $(foreach level,$(ECO_LANE) $(ECO_TOP),\
	$(addprefix $(level)-,synth apply eco final views))

eco: $(ECO_TOP)-views

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The release's sources are copied and the patch is applied to the copy, so
# that the release itself still builds from the tree as it stands. The
# patched model must write the patch's cases again, byte for byte.
eco-source:
	@$(call when_changed,eco,source,$(ECO_PATCH) $(foreach dir,$(ECO_COPIED),$(shell find $(dir) -type f | sort)), \
		rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
		cp -r $(ECO_COPIED) $(ECO_SOURCE)/ && \
		patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH) && \
		( cd $(ECO_SOURCE) && python3 model/make_cases.py --out cases.check > /dev/null ) && \
		diff -r -q $(ECO_SOURCE)/tests/cases $(ECO_SOURCE)/cases.check && \
		rm -rf $(ECO_SOURCE)/cases.check && \
		python3 scripts/eco_design.py --source build/eco/$(ECO_NAME) \
			--out build/eco/$(ECO_NAME)/designs)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The release's synthesis script and settings, on the patched copy
eco_rtl = $(addprefix $(CURDIR)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE)/designs/$(1).json))

$(ECO_LANE)-synth: eco-source ras_lane-final
	@$(call when_changed,$(ECO_LANE),synthesis,$(call eco_rtl,ras_lane) $(LANE_SDCS) $(SYNTH_SCRIPT) \
		$(SRAM_LIB) $(SRAM_LEF) $(CELL_LIST_DIR)/dont_use.txt $(CURDIR)/flow.mk $(CURDIR)/tools/tools.mk, \
		mkdir -p $(FLOW_DIR)/$(ECO_LANE)/synth && \
		DESIGN_NAME=ras_lane VERILOG_FILES="$(call eco_rtl,ras_lane)" \
		LIB_FILES="$(SLOW_LIB) $(SRAM_LIB)" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
		ADDITIONAL_LEFS=$(SRAM_LEF) DONT_USE_CELLS="$(call cell_list,dont_use)" SDC_FILE=$(LANE_SDC) \
		NUM_CORES=$(NUM_CORES) SYNTH_OUTPUT=$(FLOW_DIR)/$(ECO_LANE)/synth/ras_lane.v.new \
		$(call synthesize,$(FLOW_DIR)/$(ECO_LANE)/synth/synth.log) && \
		$(call update,$(FLOW_DIR)/$(ECO_LANE)/synth/ras_lane.v))

# ----------------------------------------------------------------------------
# Plan and edit of the lane
# ----------------------------------------------------------------------------
# The plan compares the two netlists; the edit applies it to a copy of the
# release's final database, routes the changed nets and writes the flow's
# routed database of the ECO, ahead of its timing ECO stage and finish.
ECO_LEFS := $(SC_LEF) $(SRAM_LEF)

# $(call eco_plan,LEVEL,RELEASE,DESIGN,LEFS)
eco_plan = mkdir -p $(FLOW_DIR)/$(1)/eco && \
	python3 scripts/eco_cones.py --old $(FLOW_DIR)/$(2)/results/1_synth.v \
		--new $(FLOW_DIR)/$(1)/synth/$(3).v --layout $(FLOW_DIR)/$(2)/results/6_final.v \
		--lef $(4) --liberty $(SLOW_LIB) \
		--plan $(FLOW_DIR)/$(1)/eco/plan.tcl --summary $(FLOW_DIR)/$(1)/eco/plan.txt

# $(call eco_apply,LEVEL,RELEASE,SLOW_LIBS,SDC)
eco_apply = mkdir -p $(FLOW_DIR)/$(1)/results $(FLOW_DIR)/$(1)/logs && \
	cp $(FLOW_DIR)/$(2)/results/6_final.odb $(FLOW_DIR)/$(1)/eco/start.odb && \
	cp $(FLOW_DIR)/$(2)/results/final.def $(FLOW_DIR)/$(1)/eco/start.def && \
	ECO_ODB=$(FLOW_DIR)/$(1)/eco/start.odb ECO_PLAN=$(FLOW_DIR)/$(1)/eco/plan.tcl \
	ECO_REPORT=$(FLOW_DIR)/$(1)/eco/edit.txt ECO_OUT=$(FLOW_DIR)/$(1)/results/5_route.odb.new \
	ECO_CHAINS_IN=$(FLOW_DIR)/$(2)/results/scan_chains.txt \
	ECO_CHAINS_OUT=$(FLOW_DIR)/$(1)/results/scan_chains.txt \
	ECO_DRC_REPORT=$(FLOW_DIR)/$(1)/eco/edit_drc.rpt \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 FILL_CELLS="$(FILL_CELLS)" \
	ECO_ROUTE_ARGS="$(PNR_ANTENNA_ARGS)" ECO_SLOW_LIBS="$(3)" LEVEL_SDC=$(4) \
	LAYER_PARASITICS_FILE=$(LAYER_RC_$(2)) DONT_USE_CELLS="$(call cell_list,dont_use)" \
	$(call pnr_script,$(CURDIR)/flow/scripts/eco_function.tcl,$(FLOW_DIR)/$(1)/eco/edit.log,$(NUM_CORES)) && \
	grep '^eco' $(FLOW_DIR)/$(1)/eco/edit.log && \
	mv $(FLOW_DIR)/$(1)/results/5_route.odb.new $(FLOW_DIR)/$(1)/results/5_route.odb && \
	cp $(FLOW_DIR)/$(2)/results/6_final.sdc $(FLOW_DIR)/$(1)/results/5_route.sdc

$(ECO_LANE)-apply: $(ECO_LANE)-synth
	@$(call when_changed,$(ECO_LANE),apply,$(FLOW_DIR)/$(ECO_LANE)/synth/ras_lane.v \
		$(LANE_RESULTS)/1_synth.v $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/scan_chains.txt \
		$(CURDIR)/scripts/eco_cones.py $(ECO_SCRIPTS), \
		$(call eco_plan,$(ECO_LANE),ras_lane,ras_lane,$(ECO_LEFS)) && \
		$(call eco_apply,$(ECO_LANE),ras_lane,$(SLOW_LIB) $(SRAM_LIB),$(LANE_SDC)))

# ----------------------------------------------------------------------------
# Timing ECO stage, finish and views of the lane
# ----------------------------------------------------------------------------
# The ECO's databases stand in a level folder of their own, and the flow's
# own stages run there with the release's settings.
LEFS_$(ECO_LANE)             = $(LEFS_ras_lane)
LEFS_$(ECO_TOP)              = $(TECH_LEF) $(SC_LEF) $(FLOW_DIR)/$(ECO_LANE)/results/ras_lane.lef
LAYER_RC_$(ECO_LANE)         = $(LAYER_RC_ras_lane)
LAYER_RC_$(ECO_TOP)          = $(LAYER_RC_ras)
ECO_CORNER_MODES_$(ECO_LANE) = $(ECO_CORNER_MODES_ras_lane)
ECO_CORNER_MODES_$(ECO_TOP)  = $(ECO_CORNER_MODES_ras)
VIEW_LIBS_$(ECO_LANE)        = $(SRAM_LIB)
VIEW_LIBS_$(ECO_TOP)         = $(FLOW_DIR)/$(ECO_LANE)/results/ras_lane_$(1).lib
ECO_LANE_RESULTS            := $(FLOW_DIR)/$(ECO_LANE)/results
ECO_TOP_RESULTS             := $(FLOW_DIR)/$(ECO_TOP)/results

# $(call eco_orfs,LEVEL,RELEASE,EXTRA): the stock flow's finish in the ECO's
# folder, with the release's settings
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(FLOW_DIR)/$(1) \
	RESULTS_DIR=$(FLOW_DIR)/$(1)/results LOG_DIR=$(FLOW_DIR)/$(1)/logs \
	REPORTS_DIR=$(FLOW_DIR)/$(1)/reports OBJECTS_DIR=$(FLOW_DIR)/$(1)/objects \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) LANES=$(LANES) RCX_RULES=$(RCX_slow) \
	LAYER_PARASITICS_FILE=$(LAYER_RC_$(2)) $(3) do-finish do-gds

# The timing ECO stage keeps every cell of the release at its origin. The
# setting is private, so that the release's own stage, a prerequisite,
# runs as before.
$(ECO_LANE)-eco $(ECO_TOP)-eco: private ECO_KEEP_ORIGINS := 1

$(ECO_LANE)-eco: $(ECO_LANE)-apply
	@$(call eco,$(ECO_LANE),$(LANE_SDC),$(SLOW_LIB) $(SRAM_LIB),$(FAST_LIB) $(SRAM_LIB))

$(ECO_LANE)-final: $(ECO_LANE)-eco
	@$(call when_changed,$(ECO_LANE),finish,$(ECO_LANE_RESULTS)/5_route.odb, \
		$(call eco_orfs,$(ECO_LANE),ras_lane))
	@$(call finals,$(ECO_LANE),$(SRAM_LEF))
	@$(call routed_timing,$(ECO_LANE),$(LANE_SDC),slow,$(SLOW_LIB) $(SRAM_LIB))
	@$(call routed_timing,$(ECO_LANE),$(LANE_SDC),fast,$(FAST_LIB) $(SRAM_LIB))

ECO_LANE_VIEWS := $(addprefix $(ECO_LANE_RESULTS)/ras_lane,.lef _slow.lib _fast.lib _typical.lib \
	_slow.arrival _fast.arrival _typical.arrival)

# The lane's views are written under the lane's own name, as the release's.
# Its abstract keeps the release's pins; only the antenna figures of the
# nets routed again may differ.
$(ECO_LANE)-views: $(ECO_LANE)-final
	$(foreach corner,slow fast typical,$(call extract,$(ECO_LANE),$(corner)) && ) \
	$(call when_changed,$(ECO_LANE),views,$(ECO_LANE_RESULTS)/6_final.odb $(ECO_LANE_RESULTS)/6_final_*.spef \
		$(LANE_SDCS) $(SLOW_LIB) $(FAST_LIB) $(TYPICAL_LIB) $(SRAM_LIB) $(CURDIR)/flow/scripts/write_views.tcl, \
		$(call eco_view,slow,$(SLOW_LIB) $(SRAM_LIB),VIEW_LEF=$(ECO_LANE_RESULTS)/ras_lane.lef.new) && \
		$(call eco_view,fast,$(FAST_LIB) $(SRAM_LIB)) && \
		$(call eco_view,typical,$(TYPICAL_LIB) $(SRAM_LIB)) && \
		for file in $(ECO_LANE_VIEWS); do $(call update,$$file); done)
	grep -v ANTENNA $(ECO_LANE_RESULTS)/ras_lane.lef > $(FLOW_DIR)/$(ECO_LANE)/eco/lef_pins.txt
	grep -v ANTENNA $(LANE_RESULTS)/ras_lane.lef | diff - $(FLOW_DIR)/$(ECO_LANE)/eco/lef_pins.txt

# $(call eco_view,CORNER,LIBS,EXTRA): one view of the ECO's lane
eco_view = VIEW_LIBS="$(2)" VIEW_ODB=$(ECO_LANE_RESULTS)/6_final.odb LEVEL_SDC=$(LANE_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBRARY=ras_lane_$(1) VIEW_PARASITICS=extract \
	VIEW_SPEF=$(ECO_LANE_RESULTS)/6_final_$(1).spef \
	VIEW_LIB=$(ECO_LANE_RESULTS)/ras_lane_$(1).lib.new \
	VIEW_ARRIVAL=$(ECO_LANE_RESULTS)/ras_lane_$(1).arrival.new $(3) \
	$(call pnr_script,$(CURDIR)/flow/scripts/write_views.tcl,$(FLOW_DIR)/$(ECO_LANE)/logs/views_$(1).log,$(NUM_CORES))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top's register block changes, and it takes the ECO's lane views and
# GDS in place of the release's.
ECO_TOP_LIBS = $(ECO_LANE_RESULTS)/ras_lane_$(1).lib
ECO_TOP_ORFS = LANE_VIEWS=$(ECO_LANE_RESULTS)

$(ECO_TOP)-synth: eco-source $(ECO_LANE)-views ras-final
	mkdir -p $(FLOW_DIR)/$(ECO_TOP)/synth
	DESIGN_NAME=ras VERILOG_FILES="$(call eco_rtl,ras)" VERILOG_TOP_PARAMS="LANES $(LANES)" \
	SYNTH_BLACKBOXES=ras_lane LIB_FILES="$(SLOW_LIB) $(call ECO_TOP_LIBS,slow)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS=$(ECO_LANE_RESULTS)/ras_lane.lef \
	DONT_USE_CELLS="$(call cell_list,dont_use)" SDC_FILE=$(TOP_SDC) \
	NUM_CORES=$(NUM_CORES) SYNTH_OUTPUT=$(FLOW_DIR)/$(ECO_TOP)/synth/ras.v.new \
	$(call synthesize,$(FLOW_DIR)/$(ECO_TOP)/synth/synth.log)
	$(call update,$(FLOW_DIR)/$(ECO_TOP)/synth/ras.v)

$(ECO_TOP)-apply: $(ECO_TOP)-synth
	@$(call when_changed,$(ECO_TOP),apply,$(FLOW_DIR)/$(ECO_TOP)/synth/ras.v \
		$(TOP_RESULTS)/1_synth.v $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/scan_chains.txt \
		$(CURDIR)/scripts/eco_cones.py $(ECO_SCRIPTS), \
		$(call eco_plan,$(ECO_TOP),ras,ras,$(SC_LEF) $(ECO_LANE_RESULTS)/ras_lane.lef) && \
		$(call eco_apply,$(ECO_TOP),ras,$(SLOW_LIB) $(call ECO_TOP_LIBS,slow),$(TOP_SDC)))

$(ECO_TOP)-eco: $(ECO_TOP)-apply
	@$(call eco,$(ECO_TOP),$(TOP_SDC),$(SLOW_LIB) $(call ECO_TOP_LIBS,slow),$(FAST_LIB) $(call ECO_TOP_LIBS,fast))

$(ECO_TOP)-final: $(ECO_TOP)-eco
	@$(call when_changed,$(ECO_TOP),finish,$(ECO_TOP_RESULTS)/5_route.odb $(ECO_LANE_RESULTS)/final.gds, \
		$(call eco_orfs,$(ECO_TOP),ras,$(ECO_TOP_ORFS)))
	@$(call finals,$(ECO_TOP),$(ECO_LANE_RESULTS)/ras_lane.lef)
	@$(call routed_timing,$(ECO_TOP),$(TOP_SDC),slow,$(SLOW_LIB) $(call ECO_TOP_LIBS,slow))
	@$(call routed_timing,$(ECO_TOP),$(TOP_SDC),fast,$(FAST_LIB) $(call ECO_TOP_LIBS,fast))

ECO_TOP_VIEWS := $(addprefix $(ECO_TOP_RESULTS)/ras,.lef _slow.lib _fast.lib _typical.lib \
	_slow.arrival _fast.arrival _typical.arrival)

# $(call eco_top_view,CORNER,LIBS,EXTRA): one view of the ECO's top
eco_top_view = VIEW_LIBS="$(2)" VIEW_ODB=$(ECO_TOP_RESULTS)/6_final.odb LEVEL_SDC=$(TOP_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBRARY=ras_$(1) VIEW_PARASITICS=extract \
	VIEW_SPEF=$(ECO_TOP_RESULTS)/6_final_$(1).spef \
	VIEW_LIB=$(ECO_TOP_RESULTS)/ras_$(1).lib.new \
	VIEW_ARRIVAL=$(ECO_TOP_RESULTS)/ras_$(1).arrival.new $(3) \
	$(call pnr_script,$(CURDIR)/flow/scripts/write_views.tcl,$(FLOW_DIR)/$(ECO_TOP)/logs/views_$(1).log,$(NUM_CORES))

$(ECO_TOP)-views: $(ECO_TOP)-final
	$(foreach corner,slow fast typical,$(call extract,$(ECO_TOP),$(corner)) && ) \
	$(call when_changed,$(ECO_TOP),views,$(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final_*.spef \
		$(TOP_SDCS) $(SLOW_LIB) $(FAST_LIB) $(TYPICAL_LIB) $(ECO_LANE_VIEWS) $(CURDIR)/flow/scripts/write_views.tcl, \
		$(call eco_top_view,slow,$(SLOW_LIB) $(call ECO_TOP_LIBS,slow),VIEW_LEF=$(ECO_TOP_RESULTS)/ras.lef.new) && \
		$(call eco_top_view,fast,$(FAST_LIB) $(call ECO_TOP_LIBS,fast)) && \
		$(call eco_top_view,typical,$(TYPICAL_LIB) $(call ECO_TOP_LIBS,typical)) && \
		for file in $(ECO_TOP_VIEWS); do $(call update,$$file); done)

# ----------------------------------------------------------------------------
# Frozen tables
# ----------------------------------------------------------------------------
# The sign-off configurations of the ECO include these committed tables,
# which list the registers that the ECO adds and the gates that it removes.
# This writes them again from the edit reports, after a change to the ECO.
eco-frozen: $(ECO_TOP)-final
	python3 scripts/eco_frozen.py --report $(FLOW_DIR)/$(ECO_LANE)/eco/edit.txt \
		--start build/flow/$(ECO_LANE)/eco/start.def \
		--change "tone reversal is added to the released lane" \
		--out signoff/$(ECO_LANE).frozen.toml
	python3 scripts/eco_frozen.py --report $(FLOW_DIR)/$(ECO_TOP)/eco/edit.txt \
		--start build/flow/$(ECO_TOP)/eco/start.def \
		--change "the TONE register and ID version 2 are added to the released top, which takes the ECO's lane" \
		--out signoff/$(ECO_TOP).frozen.toml
