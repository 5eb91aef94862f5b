# ============================================================================
# eco_checks.mk
# Own checks, floorplan and picture of the ECO levels
# ============================================================================

.PHONY: own-checks-tone check-floorplan-tone pictures-tone

# ----------------------------------------------------------------------------
# Levels and output folders
# ----------------------------------------------------------------------------
TONE_LANE_LEVEL   = $(FLOW_DIR)/$(ECO_LANE)
TONE_TOP_LEVEL    = $(FLOW_DIR)/$(ECO_TOP)
TONE_LANE_RESULTS = $(TONE_LANE_LEVEL)/results
TONE_TOP_RESULTS  = $(TONE_TOP_LEVEL)/results

TONE_CHECK_DIR   := $(CURDIR)/build/check_tone
TONE_FLAT_DIR    := $(CURDIR)/build/flat_tone
TONE_SCAN_DIR    := $(CURDIR)/build/scan_tone
TONE_CELLS_DIR   := $(CURDIR)/build/cells_tone
TONE_SIGNOFF_DIR ?= $(CURDIR)/build/signoff

# An ECO level starts from the release's routed database, so it has no
# placement, clock-tree or global-route stage.
TONE_NO_GRT = $(1) starts from the routed database of the release and has no global route

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The release's targets, each pointed at the ECO levels and at output
# folders of their own. The RC check takes the ECO's routed database in
# place of the global-route one, which it needs only for its slack row.
TONE_SETTINGS = \
	SCAN_DIR=$(TONE_SCAN_DIR) \
	SCAN_LANE_NETLIST=$(TONE_LANE_RESULTS)/6_final.v \
	SCAN_LANE_CHAINS=$(TONE_LANE_RESULTS)/scan_chains.txt \
	SCAN_TOP_NETLIST=$(TONE_TOP_RESULTS)/6_final.v \
	SCAN_TOP_CHAINS=$(TONE_TOP_RESULTS)/scan_chains.txt \
	RESET_RTL_DIR=$(ECO_SOURCE)/rtl \
	CELLS_DIR=$(TONE_CELLS_DIR) \
	RESULTS_ras_lane=$(TONE_LANE_RESULTS) REPORTS_ras_lane=$(TONE_LANE_LEVEL)/reports \
	RESULTS_ras=$(TONE_TOP_RESULTS) REPORTS_ras=$(TONE_TOP_LEVEL)/reports \
	GRT_ODB_ras_lane=$(TONE_LANE_RESULTS)/5_route.odb GRT_ODB_ras=$(TONE_TOP_RESULTS)/5_route.odb \
	'GRT_ABSENT_ras_lane=$(call TONE_NO_GRT,$(ECO_LANE))' \
	'GRT_ABSENT_ras=$(call TONE_NO_GRT,$(ECO_TOP))' \
	SIGNOFF_DIR=$(TONE_SIGNOFF_DIR) SIGNOFF_RUN_ras_lane=$(ECO_LANE) SIGNOFF_RUN_ras=$(ECO_TOP) \
	TIMING_DIR=$(TONE_FLAT_DIR) \
	TIMING_LANE_RESULTS=$(TONE_LANE_RESULTS) TIMING_LANE_LEVEL=$(TONE_LANE_LEVEL) \
	TIMING_TOP_RESULTS=$(TONE_TOP_RESULTS) TIMING_TOP_LEVEL=$(TONE_TOP_LEVEL) \
	TIMING_START=routed \
	LANE_MARGINS_SPEF=$(TONE_SIGNOFF_DIR)/$(ECO_LANE)/parasitics/ss_100C_1v60.spef

own-checks-tone:
	status=0; \
	$(foreach check,$(OWN_CHECKS),$(MAKE) --no-print-directory $(check) $(TONE_SETTINGS) || \
		{ echo "own check $(check) on the ECO: FAIL"; status=1; }; ) \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan and the ECO's cells
# ----------------------------------------------------------------------------
# The final DEF, since an ECO level has no placed one. The lane's
# utilization figures go to the check's own folder.
TONE_FLOORPLAN = LEVEL=$(1) DEF=$(2)/results/final.def CONFIG=flow/$(1)/config.mk \
	ECO_EDITS=$(2)/eco/edit.txt FIGURES=$(TONE_CHECK_DIR) LANES=$(LANES) LEFS="$(3)" \
	$(call viewer_script,scripts/check_floorplan.tcl,$(TONE_CHECK_DIR)/floorplan_$(notdir $(2)).log); \
	code=$$?; grep -E "^(pass|FAIL|note|FLOOR)" $(TONE_CHECK_DIR)/floorplan_$(notdir $(2)).log; \
	grep -q "^FLOORPLAN PASS" $(TONE_CHECK_DIR)/floorplan_$(notdir $(2)).log && test $$code -eq 0

check-floorplan-tone:
	mkdir -p $(TONE_CHECK_DIR)
	status=0; \
	($(call TONE_FLOORPLAN,ras_lane,$(TONE_LANE_LEVEL),$(CELL_LEFS) $(SRAM_LEF))) || status=1; \
	($(call TONE_FLOORPLAN,ras,$(TONE_TOP_LEVEL),$(CELL_LEFS) $(TONE_LANE_RESULTS)/ras_lane.lef)) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The routed lane by unit, with the cells that the ECO added on top
pictures-tone:
	mkdir -p doc/images
	python3 scripts/unit_picture.py --def $(TONE_LANE_RESULTS)/final.def \
		--lef $(SC_LEF) $(SRAM_LEF) --mark $(TONE_LANE_LEVEL)/eco/edit.txt \
		--png doc/images/ras_lane_tone_eco.png --width 400
