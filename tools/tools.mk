# ============================================================================
# tools.mk
# Tool names, versions and the synthesis command
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= /usr/local/bin/laypnr
VIEWER_EXE  ?= openroad

SYNTH_SCRIPT := $(CURDIR)/tools/synth.tcl

# Fitted wire RC for the layout's estimates, with the router's own settings
FITTED_RC_SCRIPT := $(CURDIR)/tools/fitted_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis of one level
# ----------------------------------------------------------------------------
# $(call synthesize,LOG): the settings come as exported variables
# (DESIGN_NAME, VERILOG_FILES, LIB_FILES, SDC_FILE, SYNTH_OUTPUT, ...)
synthesize = $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1) 2>&1

# ----------------------------------------------------------------------------
# Run a place-and-route script
# ----------------------------------------------------------------------------
# $(call pnr_script,SCRIPT,LOG,THREADS)
pnr_script = $(PNR_EXE) -exit -no_init -threads $(3) $(1) > $(2) 2>&1

# The router's detailed route cures antennas with load gates and repeaters
# too, also on clock nets. It gets bridges alone, and the flow's hook adds
# diodes for what is left.
PNR_ANTENNA_ARGS := -bridge_antennas
PNR_ROUTE_ARGS   := -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 $(PNR_ANTENNA_ARGS)

# $(call viewer_script,SCRIPT,LOG): pictures, which the router does not draw
viewer_script = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -no_splash -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Options of laypnr's own
# ----------------------------------------------------------------------------
# The tree builder takes the slew to aim at on register clock pins, which the
# lane's CTS_ARGS give with LANE_TREE_SLEW
export TREE_SLEW_OPTION := -max_slew
