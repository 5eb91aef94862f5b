# ============================================================================
# Makefile
# Build, test and sign-off targets of the rasterizer
# ============================================================================

include flow.mk
include tools/equiv.mk
include tools/simulate.mk
include scripts/timing.mk
include scripts/checks.mk
include eco/eco.mk
include scripts/eco_checks.mk

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
LEVELS       := ras_lane ras
CHECK_DIR    := $(CURDIR)/build/check
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
CELL_LEFS    := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef

.PHONY: test function function-tone release-tone layout early routed check-floorplan signoff record own-checks cases

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks of release 1.0 and of the ECO's patched design run
# beside the layout, each on its own cores.
test:
	mkdir -p $(CHECK_DIR)
	$(MAKE) --no-print-directory function > $(CHECK_DIR)/function.log 2>&1 & \
	function_job=$$!; \
	$(MAKE) --no-print-directory function-tone > $(CHECK_DIR)/function_tone.log 2>&1 & \
	tone_job=$$!; \
	$(MAKE) --no-print-directory layout; layout_status=$$?; \
	wait $$function_job; function_status=$$?; \
	wait $$tone_job; tone_status=$$?; \
	cat $(CHECK_DIR)/function.log $(CHECK_DIR)/function_tone.log; \
	echo "layout: exit $$layout_status, function: exit $$function_status, function of the ECO: exit $$tone_status"; \
	test $$layout_status -eq 0 -a $$function_status -eq 0 -a $$tone_status -eq 0

# Release 1.0 to its routed checks, then the ECO of both levels through
# its detailed routing, timing ECO stage and finish, with the regions of
# its cells and the equivalence of its netlists
layout: flow-route
	$(MAKE) --no-print-directory early check-floorplan routed equiv-ras_lane equiv-ras scan-shift reset-sim check-cells
	$(MAKE) --no-print-directory $(ECO_TOP)-final
	$(MAKE) --no-print-directory check-floorplan-tone equiv-tone

# Lock, design rules, the bench, coverage and mutants at both levels
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function:
	$(SIGNOFF) run signoff/ras_lane.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ras_lane.function
	$(SIGNOFF) run signoff/ras.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ras.function

function-tone: eco-source
	$(SIGNOFF) run signoff/ras_lane_tone.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ras_lane_tone.function
	$(SIGNOFF) run signoff/ras_tone.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ras_tone.function

# Constraints and taps of each placed level
early:
	$(SIGNOFF) run signoff/ras_lane.toml --early build/flow/ras_lane/results/3_place.def -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/ras.toml --early build/flow/ras/results/3_place.def -j $(SIGNOFF_JOBS)

# The routed layout of each level: legal placement, macros, supply nets,
# router DRC, opens and shorts, constraints and slack in every mode and
# corner. A failure that signoff/pending lists leaves the run open.
routed:
	$(SIGNOFF) run signoff/ras_lane.toml --only $(ROUTED_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ras_lane.routed
	$(SIGNOFF) run signoff/ras.toml --only $(ROUTED_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ras.routed

ROUTED_CHECKS := placement,macros,grid,routing,constrained,slack

# Floorplan, pins, macros, layers and scan flops of each placed level
check-floorplan:
	LEVEL=ras_lane DEF=build/flow/ras_lane/results/3_place.def CONFIG=flow/ras_lane/config.mk \
	LEFS="$(CELL_LEFS) $(SRAM_LEF)" LANES=$(LANES) \
	$(call viewer_script,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan_ras_lane.log) || \
	{ cat $(CHECK_DIR)/floorplan_ras_lane.log; exit 1; }
	grep -E "^(pass|FAIL|note|FLOOR)" $(CHECK_DIR)/floorplan_ras_lane.log
	LEVEL=ras DEF=build/flow/ras/results/3_place.def CONFIG=flow/ras/config.mk \
	LANE_DEF=build/flow/ras_lane/results/3_place.def \
	LEFS="$(CELL_LEFS) $(SRAM_LEF) $(LANE_RESULTS)/ras_lane.lef" LANES=$(LANES) \
	$(call viewer_script,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan_ras.log) || \
	{ cat $(CHECK_DIR)/floorplan_ras.log; exit 1; }
	grep -E "^(pass|FAIL|note|FLOOR)" $(CHECK_DIR)/floorplan_ras.log

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------
# The committed cases are the model's output; this writes them again.
cases:
	python3 model/make_cases.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level of release 1.0 from its RTL to GDS and the hand-off views,
# and the ECO of both levels, then every check of every level, the lanes
# first, and the project's own scripts on both releases. The two releases'
# runs of a level go side by side. A failure does not stop the rest, and
# the target fails if any check did.
# SIGNOFF_FLAGS adds to every run, --record for one, and
# SIGNOFF_TONE_FLAGS to the ECO's runs alone, --release for one.
SIGNOFF_FLAGS      ?=
SIGNOFF_TONE_FLAGS ?=
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(2) \
	> build/signoff_$(1).log 2>&1

signoff: handoff eco
	status=0; \
	$(call signoff_level,ras_lane) & lane=$$!; \
	$(call signoff_level,ras_lane_tone,$(SIGNOFF_TONE_FLAGS)) & lane_tone=$$!; \
	wait $$lane || status=1; wait $$lane_tone || status=1; \
	$(call signoff_level,ras) & top=$$!; \
	$(call signoff_level,ras_tone,$(SIGNOFF_TONE_FLAGS)) & top_tone=$$!; \
	wait $$top || status=1; wait $$top_tone || status=1; \
	tail -n 3 build/signoff_ras_lane.log build/signoff_ras_lane_tone.log build/signoff_ras.log build/signoff_ras_tone.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-tone || status=1; \
	exit $$status

# The project's own checks on the routed levels. Each runs whatever the
# ones before it gave, and the target fails if any did.
OWN_CHECKS := scan-shift reset-sim check-cells check-rc flat-timing layout-figures stage-margins \
              lane-margins

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# The figures of a whole run at each level, for runs/signoff.csv
record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

# The release bars on the ECO's levels, in the build folder of a passed
# make signoff, whose lane run the top's needs
release-tone:
	$(SIGNOFF) run signoff/ras_lane_tone.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/ras_lane_tone.release
	$(SIGNOFF) run signoff/ras_tone.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/ras_tone.release
