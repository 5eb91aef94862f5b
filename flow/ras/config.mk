# ============================================================================
# config.mk
# Place-and-route settings of the top, ras
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
LANE_VIEWS  := $(PROJECT_DIR)/build/flow/ras_lane/results
SCRIPTS     := $(PROJECT_DIR)/flow/scripts
SKY130_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LANES       ?= 5

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM            = sky130hd
export DESIGN_NAME         = ras
export DESIGN_NICKNAME     = ras
export SDC_FILE            = $(PROJECT_DIR)/constraints/ras_func.sdc
export LEVEL_SDC           = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/ras/results/1_synth.v

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS     = $(LANE_VIEWS)/ras_lane.lef
export ADDITIONAL_LIBS     = $(LANE_VIEWS)/ras_lane_typical.lib
export ADDITIONAL_GDS      = $(LANE_VIEWS)/final.gds
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(LANE_VIEWS)/ras_lane_slow.lib
export FAST_LIB_FILES      = $(SKY130_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(LANE_VIEWS)/ras_lane_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A 119.6 um west strip, the lanes abutted, a 29.9 um east margin; a 59.84 um
# south channel and north strip. Every edge lies on the site grid, so the
# lanes' pins stay on the top's tracks.
TOP_WIDTH  := $(shell awk 'BEGIN { print 119.6 + $(LANES) * 649.98 + 29.9 }')
TOP_HEIGHT := 1583.04
export DIE_AREA            = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA           = 5.52 2.72 $(shell awk 'BEGIN { print $(TOP_WIDTH) - 5.52, $(TOP_HEIGHT) - 2.72 }')
export FOOTPRINT_TCL       = $(SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO    = 5 5
export TAPCELL_TCL         = $(SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(SCRIPTS)/top_pdn_ends.tcl
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met4
export PWR_NETS_VOLTAGES   = VPWR 1.8
export GND_NETS_VOLTAGES   = VGND 0.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS         = $(shell echo $$((2 * $(LANES))))
export SCAN_CLOCK          = ctrl_clk
export POST_RESIZE_TCL     = $(SCRIPTS)/place_repair.tcl
export PLACE_DENSITY       = 0.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(SCRIPTS)/post_cts.tcl
# The lanes' clock pins arrived 0.3 to 0.5 ns earlier once the routed top
# was extracted than the estimates after the tree had them, and parameter
# paths into the lanes then missed hold by up to 0.22 ns. The margin covers
# that gap.
export HOLD_SLACK_MARGIN   = 0.50

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/route_antennas.tcl

# ----------------------------------------------------------------------------
# Detailed route and finish
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
