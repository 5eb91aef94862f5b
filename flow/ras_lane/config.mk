# ============================================================================
# config.mk
# Place-and-route settings of the lane, ras_lane
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
KIT_DIR     := $(PROJECT_DIR)/build/flow/kit
SCRIPTS     := $(PROJECT_DIR)/flow/scripts
SKY130_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM            = sky130hd
export DESIGN_NAME         = ras_lane
export DESIGN_NICKNAME     = ras_lane
export SDC_FILE            = $(PROJECT_DIR)/constraints/ras_lane_func.sdc
export LEVEL_SDC           = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/ras_lane/results/1_synth.v

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS     = $(KIT_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS     = $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(SKY130_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Width 1743 sites, so that abutted lanes keep the top's met2 tracks, and
# 666 rows; the core keeps 12 sites and one row off the die edges. The
# regions come from scripts/floorplan_sizes.py on the synthesized netlist.
export DIE_AREA            = 0 0 801.78 1811.52
export CORE_AREA           = 5.52 2.72 796.26 1808.80
export LANE_COLUMN_X       = 334.42
export LANE_FACE_COLUMN    = 21.16
export LANE_BAND           = 209.44
export FOOTPRINT_TCL       = $(SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/lane_macros.tcl
export MACRO_PLACE_HALO    = 5 5
export TAPCELL_TCL         = $(SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(SCRIPTS)/lane_pdn.tcl
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met4
export PWR_NETS_VOLTAGES   = VPWR 1.8
export GND_NETS_VOLTAGES   = VGND 0.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_TCL = $(SCRIPTS)/store_entries.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS         = 0 1
export SCAN_CLOCK          = clk
export POST_RESIZE_TCL     = $(SCRIPTS)/place_repair.tcl
export PLACE_DENSITY       = 0.65
# Estimates from the wire RC fitted to this level's extraction, which
# flow.mk passes as LAYER_PARASITICS_FILE

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree takes the plain clock buffers and inverters of the generated
# tree list, which flow.mk passes as CTS_BUF_LIST.
# Sign-off allows 150 ps of clock-pin slew at typical, about 240 ps at ss.
# The builder's own aim of 163 ps at ss left up to 320 ps after routing, so
# it aims at 120 ps at ss, which also made every stage faster. The router
# names its own option for the aim (TREE_SLEW_OPTION).
export LANE_TREE_SLEW      = 0.12
export CTS_ARGS            = -buf_list {$(CTS_BUF_LIST)} $(if $(TREE_SLEW_OPTION),$(TREE_SLEW_OPTION) $(LANE_TREE_SLEW))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(SCRIPTS)/lane_clock_balance.tcl
export LANE_CLOCK_LATE     = 0.30
export HOLD_SLACK_MARGIN   = 0.15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export SKIP_ANTENNA_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL  = $(SCRIPTS)/lane_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/route_antennas.tcl

# ----------------------------------------------------------------------------
# Detailed route and finish
# ----------------------------------------------------------------------------
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(SCRIPTS)/route_antennas_final.tcl
export SKIP_REPORT_METRICS = 1
