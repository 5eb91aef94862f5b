# ============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ============================================================================
# Settings come from the environment, under the flow's variable names

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count [setting NUM_CORES 4]

# The slow corner comes first, since the first library sets the units
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
read_lef -tech [setting TECH_LEF]
read_lef -library [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
    read_lef -library $lef
}

set_dont_use [setting DONT_USE_CELLS]
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port
set_port_buffer sky130_fd_sc_hd__buf_4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers pair by name with the RTL, so that the rtl check can follow
# them, and none is merged across lanes or reset domains.
set_register_policy keep
set_keep_registers

set rtl_options [list -top [setting DESIGN_NAME]]
foreach {name value} [setting VERILOG_TOP_PARAMS] {
    lappend rtl_options -parameter $name=$value
}
foreach module [setting SYNTH_BLACKBOXES] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options [setting VERILOG_FILES]
link_design [setting DESIGN_NAME]

# Clock gates in the RTL stay, even where their enable is constant
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium]

write_netlist [setting SYNTH_OUTPUT]

report_results
report_cell_usage
report_wns
report_tns
