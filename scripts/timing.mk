# ============================================================================
# timing.mk
# Flat timing, stage margins and layout figures
# ============================================================================

LANES         ?= 5
TIMING_DIR    ?= build/flat
TIMING_JOBS   ?= 2
TIMING_THREADS ?= 2
TIMING_STA    ?= sta
TIMING_OPENROAD ?= openroad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Results of each level, and the folders that hold its reports/ and logs/
TIMING_TOP_RESULTS  ?= build/flow/ras/results
TIMING_LANE_RESULTS ?= build/flow/ras_lane/results
TIMING_TOP_LEVEL    ?= build/flow/ras
TIMING_LANE_LEVEL   ?= build/flow/ras_lane

TIMING_TOP_NETLIST  ?= $(TIMING_TOP_RESULTS)/6_final.v
TIMING_TOP_SPEF     ?= $(TIMING_TOP_RESULTS)/6_final_{corner}.spef
TIMING_TOP_DEF      ?= $(TIMING_TOP_RESULTS)/6_final.def
TIMING_LANE_NETLIST ?= $(TIMING_LANE_RESULTS)/6_final.v
TIMING_LANE_SPEF    ?= $(TIMING_LANE_RESULTS)/6_final_{corner}.spef
TIMING_LANE_DEF     ?= $(TIMING_LANE_RESULTS)/6_final.def
TIMING_LANE_LEF     ?= $(TIMING_LANE_RESULTS)/ras_lane.lef
TIMING_LANE_VIEWS   ?= $(TIMING_LANE_RESULTS)/ras_lane_{corner}.lib

TIMING_SRAM      ?= sky130_sram_2kbyte_1rw1r_32x512_8
TIMING_SRAM_LIB  ?= build/flow/kit/$(TIMING_SRAM)_TT_1p8V_25C.lib
TIMING_SRAM_LEF  ?= build/flow/kit/$(TIMING_SRAM).lef
TIMING_CELL_LIBS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TIMING_SLOW_LIB  ?= $(TIMING_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
TIMING_FAST_LIB  ?= $(TIMING_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TIMING_CELL_LEFS ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

TIMING_MODES   ?= func shift
TIMING_RESERVE ?= 0.10

# First stage that the levels have; an ECO level starts at routed
TIMING_START   ?=

TIMING_LANE_PATHS = $(foreach lane,$(shell seq 0 $$(($(LANES) - 1))),g_lane[$(lane)].u_lane)

.PHONY: flat-timing stage-margins layout-figures lane-margins

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both netlists in one sta session a mode and corner, each lane with the
# lane's SPEF of that corner
flat-timing:
	mkdir -p $(TIMING_DIR)
	python3 scripts/flat_timing.py --top ras --block ras_lane \
		--top-netlist $(TIMING_TOP_NETLIST) --top-spef $(TIMING_TOP_SPEF) \
		--block-netlist $(TIMING_LANE_NETLIST) --block-spef $(TIMING_LANE_SPEF) \
		--block-paths "$(TIMING_LANE_PATHS)" \
		--slow-libs "$(TIMING_SLOW_LIB) $(TIMING_SRAM_LIB)" \
		--fast-libs "$(TIMING_FAST_LIB) $(TIMING_SRAM_LIB)" \
		--typical-cells $(TIMING_SRAM) \
		$(foreach mode,$(TIMING_MODES),--sdc $(mode)=constraints/ras_$(mode).sdc) \
		--reports ras=$(TIMING_TOP_LEVEL)/reports --reports ras_lane=$(TIMING_LANE_LEVEL)/reports \
		--sta $(TIMING_STA) --jobs $(TIMING_JOBS) --threads $(TIMING_THREADS) \
		--out $(TIMING_DIR)/flat > $(TIMING_DIR)/flat_timing.txt 2>&1; \
	status=$$?; cat $(TIMING_DIR)/flat_timing.txt; exit $$status

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------
layout_figures = python3 scripts/layout_figures.py --level ras_lane --level ras --block ras_lane \
	--set "ras_lane.lefs=$(TIMING_CELL_LEFS) $(TIMING_SRAM_LEF)" \
	--set ras_lane.def=$(TIMING_LANE_DEF) --set ras_lane.spef=$(TIMING_LANE_SPEF) \
	--set ras_lane.sdc=constraints/ras_lane_func.sdc \
	--set "ras_lane.slow_libs=$(TIMING_SLOW_LIB) $(TIMING_SRAM_LIB)" \
	--set "ras_lane.fast_libs=$(TIMING_FAST_LIB) $(TIMING_SRAM_LIB)" \
	--set "ras.lefs=$(TIMING_CELL_LEFS) $(TIMING_LANE_LEF)" \
	--set ras.def=$(TIMING_TOP_DEF) --set ras.spef=$(TIMING_TOP_SPEF) \
	--set ras.sdc=constraints/ras_func.sdc \
	--set "ras.slow_libs=$(TIMING_SLOW_LIB) $(subst {corner},slow,$(TIMING_LANE_VIEWS))" \
	--set "ras.fast_libs=$(TIMING_FAST_LIB) $(subst {corner},fast,$(TIMING_LANE_VIEWS))" \
	--block-views "$(TIMING_LANE_VIEWS)" --openroad $(TIMING_OPENROAD) \
	--jobs $(TIMING_JOBS) --threads $(TIMING_THREADS) --out $(TIMING_DIR)/layout

layout-figures:
	mkdir -p $(TIMING_DIR)
	$(layout_figures) > $(TIMING_DIR)/layout_figures.txt 2>&1; \
	status=$$?; cat $(TIMING_DIR)/layout_figures.txt; exit $$status

# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------
# The table goes to stdout alone; the extracted figure of each level comes
# from a quiet run of the layout figures.
stage-margins:
	@mkdir -p $(TIMING_DIR)
	@$(layout_figures) > $(TIMING_DIR)/layout_figures.txt 2>&1 || \
		{ cat $(TIMING_DIR)/layout_figures.txt >&2; exit 1; }
	@python3 scripts/stage_margins.py --reserve $(TIMING_RESERVE) $(if $(TIMING_START),--start $(TIMING_START)) \
		--extracted $(notdir $(TIMING_LANE_LEVEL))=$(TIMING_DIR)/layout/ras_lane_slow.log \
		--extracted $(notdir $(TIMING_TOP_LEVEL))=$(TIMING_DIR)/layout/ras_slow.log \
		$(notdir $(TIMING_LANE_LEVEL))=$(TIMING_LANE_LEVEL) $(notdir $(TIMING_TOP_LEVEL))=$(TIMING_TOP_LEVEL)

# ----------------------------------------------------------------------------
# Lane margins
# ----------------------------------------------------------------------------
# The lane's setup figures at ss apart from its latches, and the latches'
# borrowing, on the parasitics that sign-off extracted. A whole sign-off run
# leaves them in its folder; LANE_MARGINS_SPEF names those of another run.
LANE_MARGINS_SPEF ?= build/signoff/ras_lane/parasitics/ss_100C_1v60.spef
LANE_MARGINS_SDC  ?= constraints/ras_lane_func.sdc

lane-margins:
	mkdir -p $(TIMING_DIR)
	MARGINS_LEFS="$(TIMING_CELL_LEFS) $(TIMING_SRAM_LEF)" \
	MARGINS_LIBS="$(TIMING_SLOW_LIB) $(TIMING_SRAM_LIB)" MARGINS_DEF=$(TIMING_LANE_DEF) \
	MARGINS_SDC=$(LANE_MARGINS_SDC) MARGINS_SPEF=$(LANE_MARGINS_SPEF) \
	$(TIMING_OPENROAD) -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/lane_margins.tcl \
		> $(TIMING_DIR)/lane_margins.log 2>&1; \
	status=$$?; grep -E '^(margins|Error)' $(TIMING_DIR)/lane_margins.log; \
	test $$status -eq 0 && grep -qx 'margins done' $(TIMING_DIR)/lane_margins.log
