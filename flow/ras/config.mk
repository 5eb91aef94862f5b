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
# A 119.6 um west strip, the lanes abutted and a 29.9 um east margin, which
# only ends the grid (at 24.8 um the grid builder left out the power straps
# there); a 59.84 um south channel and a 27.2 um north strip for the port
# buffers, since every stream wire runs straight down to its lane. Every
# edge lies on the site grid, so the lanes' pins stay on the top's tracks.
TOP_WIDTH  := $(shell awk 'BEGIN { print 119.6 + $(LANES) * 801.78 + 29.9 }')
TOP_HEIGHT := 1898.56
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
# Estimates from the wire RC fitted to this level's extraction
export LAYER_PARASITICS_FILE = $(SCRIPTS)/layer_rc.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS         = $(shell echo $$((2 * $(LANES))))
export SCAN_CLOCK          = ctrl_clk
export POST_RESIZE_TCL     = $(SCRIPTS)/place_repair.tcl
export PLACE_DENSITY       = 0.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The lanes' clock comes along the south channel from a trunk that the
# first hook builds by query, with a tap for each side of lanes. The tree
# builder builds only the control registers' tree, of the generated tree
# list's cells (CTS_BUF_LIST from flow.mk), below taps that the same hook
# places. ctrl_clk is then delayed
# at its root until the control registers see the lanes' mean arrival,
# which the lane's view writing records.
export PRE_CTS_TCL         = $(SCRIPTS)/top_clock_tree.tcl
export LANE_ARRIVAL        = $(LANE_VIEWS)/ras_lane_slow.arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(SCRIPTS)/top_clock_balance.tcl
# The repair times each corner in a mode of its own. In one mode, hold at
# ss was timed 3.7 ns short, and the hold delay that the repair put on the
# lanes' inputs cost them up to 1.7 ns of setup after routing.
export HOLD_SLACK_MARGIN   = 0.10
export SETUP_SLACK_MARGIN  = 0.30

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The estimate at global route put the lanes' input hold up to 0.8 ns below
# the extracted figure, and the hold delay that its repair added (812 cells)
# cost setup after extraction. Timing is repaired after the tree only.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/top_lane_diodes.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/route_antennas.tcl

# ----------------------------------------------------------------------------
# Detailed route and finish
# ----------------------------------------------------------------------------
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(SCRIPTS)/route_antennas_final.tcl
export SKIP_REPORT_METRICS = 1
