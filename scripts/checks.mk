# ============================================================================
# checks.mk
# Cell lists, cell check, layer RC fit and RC check
# ============================================================================

.PHONY: cell-lists check-cells fit-rc fit-rc-estimate check-rc pictures

CELLS_DIR      ?= $(CURDIR)/build/cells
CHECK_THREADS  ?= 4
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd
CHECK_LIBERTY  ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CHECK_LEVELS   := ras_lane ras

# ----------------------------------------------------------------------------
# Inputs of each level, the flow's results by default
# ----------------------------------------------------------------------------
define level_inputs
RESULTS_$(1)    ?= $(CURDIR)/build/flow/$(1)/results
REPORTS_$(1)    ?= $(CURDIR)/build/flow/$(1)/reports
NETLIST_$(1)    ?= $$(RESULTS_$(1))/6_final.v
SDC_$(1)        ?= $$(RESULTS_$(1))/6_final.sdc
DEF_$(1)        ?= $$(RESULTS_$(1))/final.def
GRT_ODB_$(1)    ?= $$(RESULTS_$(1))/5_1_grt.odb
GRT_REPORT_$(1) ?= $$(REPORTS_$(1))/5_1_grt_slow.rpt
GRT_ABSENT_$(1) ?=
ESTIMATE_RC_$(1) ?= $$(LAYER_RC_$(1))
FUNC_SDC_$(1)   ?= $(CURDIR)/constraints/$(1)_func.sdc
SIGNOFF_RUN_$(1) ?=
endef
$(foreach level,ras_lane ras,$(eval $(call level_inputs,$(level))))

SIGNOFF_DIR    ?= $(CURDIR)/build/signoff
RC_RULES       ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CHECK_SRAM_LEF ?= $(CURDIR)/build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
CHECK_SRAM_LIB ?= $(CURDIR)/build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
LANE_VIEW_LEF  ?= $(RESULTS_ras_lane)/ras_lane.lef
LANE_VIEW_LIB  ?= $(RESULTS_ras_lane)/ras_lane_slow.lib

MACRO_LIBS_ras_lane  = $(CHECK_SRAM_LIB)
MACRO_LIBS_ras       = $(LANE_VIEW_LIB)
CELL_CHECK_LEFS := $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
CHECK_LEFS := $(CELL_CHECK_LEFS) $(CHECK_SRAM_LEF) $(LANE_VIEW_LEF)
LEVEL_LEFS_ras_lane  = $(CELL_CHECK_LEFS) $(CHECK_SRAM_LEF)
LEVEL_LEFS_ras       = $(CELL_CHECK_LEFS) $(LANE_VIEW_LEF)

# ----------------------------------------------------------------------------
# Cell lists and the final netlists
# ----------------------------------------------------------------------------
# The lists that the flow read, generated in flow.mk
cell-lists: $(CELL_LISTS)

# Each level is checked before the target fails
check-cells: $(CELL_LISTS)
	mkdir -p $(CELLS_DIR)
	status=0; \
	$(foreach level,$(CHECK_LEVELS), \
	python3 $(CURDIR)/scripts/check_cells.py --lists $(CELL_LIST_DIR) --liberty $(CHECK_LIBERTY) \
		--macro-liberty $(MACRO_LIBS_$(level)) --netlist $(NETLIST_$(level)) --top $(level) \
		--sdc $(SDC_$(level)) > $(CELLS_DIR)/check_cells_$(level).log 2>&1 || status=1; \
	cat $(CELLS_DIR)/check_cells_$(level).log;) \
	exit $$status

# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------
# fit-rc writes the committed flow/scripts/layer_rc.tcl from the newest
# sign-off run of each level's layout, or from SIGNOFF_RUN_<level>
LAYER_RC_FILE ?= $(CURDIR)/flow/scripts/layer_rc.tcl
CHECK_RC_FILE ?= $(LAYER_RC_FILE)

# FIT_LEVELS are fitted again, and FIT_KEEP keep the values they have.
FIT_LEVELS ?= $(CHECK_LEVELS)
FIT_KEEP   ?=

fit-rc:
	python3 $(CURDIR)/scripts/fit_rc.py --lefs "$(CHECK_LEFS)" --platform-rc $(CHECK_PLATFORM)/setRC.tcl \
		$(foreach level,$(FIT_LEVELS),--level $(level) $(DEF_$(level)) \
		$(if $(SIGNOFF_RUN_$(level)),--run $(level)=$(SIGNOFF_RUN_$(level)))) \
		$(foreach level,$(FIT_KEEP),--keep $(level)) \
		--signoff-dir $(SIGNOFF_DIR) --rules $(RC_RULES) --work $(CELLS_DIR)/fit --out $(LAYER_RC_FILE)

# The flow's estimate on a level's global routes, whole and one layer at a
# time, with the level's RC script (ESTIMATE_RC_<level>)
estimate_dir = $(CELLS_DIR)/rc/$(1)/estimate
layer_estimate = rm -rf $(call estimate_dir,$(1)) && mkdir -p $(call estimate_dir,$(1)) && \
	ESTIMATE_LIBS="$(CHECK_LIBERTY) $(MACRO_LIBS_$(1))" ESTIMATE_ODB=$(GRT_ODB_$(1)) \
	ESTIMATE_RC=$(ESTIMATE_RC_$(1)) ESTIMATE_DIR=$(call estimate_dir,$(1)) ESTIMATE_LAYERS="met1 met2 met3 met4" \
	$(call pnr_script,$(CURDIR)/scripts/layer_estimate.tcl,$(call estimate_dir,$(1))/estimate.log,$(CHECK_THREADS))

# fit-rc-estimate scales each layer's capacitance in FIT_VALUES so that the
# flow's estimate of each of FIT_LEVELS equals extraction on its layout
FIT_VALUES ?= $(LAYER_RC_FILE)
FIT_OUT    ?= $(LAYER_RC_FILE)

fit-rc-estimate:
	$(foreach level,$(FIT_LEVELS),$(call layer_estimate,$(level)) &&) \
	python3 $(CURDIR)/scripts/fit_rc.py --lefs "$(CHECK_LEFS)" --platform-rc $(CHECK_PLATFORM)/setRC.tcl \
		$(foreach level,$(FIT_LEVELS),--level $(level) $(DEF_$(level)) --estimate $(level)=$(call estimate_dir,$(level)) \
		$(if $(SIGNOFF_RUN_$(level)),--run $(level)=$(SIGNOFF_RUN_$(level)))) \
		$(foreach level,$(FIT_KEEP),--keep $(level)) --values $(FIT_VALUES) \
		--signoff-dir $(SIGNOFF_DIR) --rules $(RC_RULES) --work $(CELLS_DIR)/fit --out $(FIT_OUT)

# GRT_ABSENT_<level> says why a level has no global route, such as an ECO
# level, whose check then has no estimate and no slack row. A level whose
# global-route report counts latches is timed again on sign-off's
# parasitics by scripts/lane_margins.tcl.
check-rc:
	mkdir -p $(CELLS_DIR)
	status=0; \
	$(foreach level,$(CHECK_LEVELS), \
	{ $(if $(GRT_ABSENT_$(level)),,$(call layer_estimate,$(level));) \
	python3 $(CURDIR)/scripts/check_rc.py --level $(level) --flow-def $(DEF_$(level)) \
		$(if $(GRT_ABSENT_$(level)),--no-global-route "$(GRT_ABSENT_$(level))") \
		--grt-report $(GRT_REPORT_$(level)) --grt-odb $(GRT_ODB_$(level)) --signoff-dir $(SIGNOFF_DIR) \
		$(if $(SIGNOFF_RUN_$(level)),--signoff-run $(SIGNOFF_RUN_$(level))) \
		--lefs "$(CHECK_LEFS)" --rules $(RC_RULES) --rc $(CHECK_RC_FILE) \
		--estimate-rc $(ESTIMATE_RC_$(level)) --estimate-dir $(call estimate_dir,$(level)) \
		--timing-lefs "$(LEVEL_LEFS_$(level))" --timing-libs "$(CHECK_LIBERTY) $(MACRO_LIBS_$(level))" \
		--timing-sdc $(FUNC_SDC_$(level)) \
		--work $(CELLS_DIR)/rc --threads $(CHECK_THREADS); } > $(CELLS_DIR)/check_rc_$(level).log 2>&1 || status=1; \
	cat $(CELLS_DIR)/check_rc_$(level).log;) \
	exit $$status

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# The committed pictures: each level routed, and the placed lane by unit
pictures:
	mkdir -p doc/images
	cp $(FLOW_DIR)/ras_lane/ras_lane_final.png doc/images/ras_lane_routed.png
	cp $(FLOW_DIR)/ras/ras_final.png doc/images/ras_routed.png
	python3 scripts/unit_picture.py --def $(FLOW_DIR)/ras_lane/results/3_place.def \
		--lef $(SC_LEF) $(SRAM_LEF) --png doc/images/ras_lane_units.png --width 400
